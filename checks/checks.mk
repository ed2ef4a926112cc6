# stage whose layout and netlist the checks read, and the partitions' stage
# below a top
CHECK_STAGE ?= 4_gplace
CHECK_PARTITION_STAGE ?= 5_place

fragaria_sic_CHECK_NETLISTS = $(fragaria_sic_DIR)/$(CHECK_STAGE).v \
  $(foreach name,$(PARTITIONS),$($(name)_DIR)/$(CHECK_PARTITION_STAGE).v)
canceller_slice_CHECK_NETLISTS = $(canceller_slice_DIR)/$(CHECK_STAGE).v
reference_unit_CHECK_NETLISTS = $(reference_unit_DIR)/$(CHECK_STAGE).v

define check_rules
.PHONY: check-floorplan-$(1) check-slvt-$(1)
check-floorplan-$(1): $($(1)_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $($(1)_DIR)/reports $($(1)_DIR)/logs
	@echo "floorplan and scan check of $(1) at $(CHECK_STAGE)"
	@rm -f $($(1)_DIR)/reports/floorplan_scan.txt
	@CHECK_LEVEL=$(1) CHECK_LAYOUT=$($(1)_DIR)/$(CHECK_STAGE).odb CHECK_REPORT=$($(1)_DIR)/reports/floorplan_scan.txt \
	  $$(call run_layout,checks/floorplan_scan.tcl,$($(1)_DIR)/logs/floorplan_scan.log)
	@grep -v '^PASS' $($(1)_DIR)/reports/floorplan_scan.txt

check-slvt-$(1): $($(1)_CHECK_NETLISTS)
	@python3 checks/slvt_share.py $(1) $($(1)_CHECK_NETLISTS) --macro fakeram_256x64
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# both checks on inputs with planted faults: each must fail, and on the
# faults that were planted
BAD_LAYOUT_FAULTS := macros/orientation keep_out pins/sides layers/shapes chains/1 chains/2

.PHONY: check-bad-inputs
check-bad-inputs:
	@mkdir -p build/checks
	@rm -f build/checks/floorplan_bad.txt build/checks/slvt_bad.txt
	@echo "floorplan and scan check of tests/cases/floorplan_bad, which must fail"
	@! ( CHECK_LEVEL=canceller_slice CHECK_LAYOUT=tests/cases/floorplan_bad/canceller_slice.def \
	  CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" CHECK_REPORT=build/checks/floorplan_bad.txt \
	  $(call run_layout,checks/floorplan_scan.tcl,build/checks/floorplan_bad.log) ) > /dev/null
	@for item in $(BAD_LAYOUT_FAULTS); do \
	  grep -q "^FAIL $$item:" build/checks/floorplan_bad.txt || { echo "the check missed $$item"; exit 1; }; \
	done
	@grep '^FAIL' build/checks/floorplan_bad.txt
	@echo "SLVT share check of tests/cases/slvt_bad, which must fail"
	@! python3 checks/slvt_share.py fragaria_sic tests/cases/slvt_bad/fragaria_sic.v \
	  tests/cases/slvt_bad/canceller_slice.v --macro fakeram_256x64 > build/checks/slvt_bad.txt
	@grep '^FAIL slvt_share: 66.7% of 9 cells' build/checks/slvt_bad.txt
	@echo "both checks failed their bad inputs as planted"

# continuous integration: the main partition as far as it is placed
.PHONY: ci-checks
ci-checks: check-floorplan-canceller_slice check-slvt-canceller_slice check-bad-inputs
