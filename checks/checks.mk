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

# scan shift simulation through every chain of a level's stitched netlist,
# with the partitions' netlists below the top
.PHONY: check-scan
check-scan: $(addprefix check-scan-,$(LEVELS))

define scan_rules
.PHONY: check-scan-$(1)
check-scan-$(1): $($(1)_CHECK_NETLISTS)
	@echo "scan shift simulation of $(1) at $(CHECK_STAGE)"
	@python3 checks/scan_shift.py $(1) $($(1)_CHECK_NETLISTS) --model tb/models/fakeram_256x64.sv \
	  --out build/checks/scan/$(1)$(BUILD_SUFFIX) --threads $(THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# four-state simulation of the top after reset: no control output may be
# unknown; the simulator's command comes from tools/tools.mk
FOUR_STATE_SOURCES = rtl/fragaria_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/reference/*.sv rtl/slice/*.sv rtl/top/*.sv)) \
  $(sort $(wildcard tb/models/*.sv)) tb/four_state_tb.sv

# $(call four_state_list,FOLDER,RTL)
four_state_list = mkdir -p $(1); printf '%s\n' $(RTL_DEFINES:%=+define+%) $(patsubst rtl/%,$(2)/%,$(FOUR_STATE_SOURCES)) > $(1)/files.f

.PHONY: check-four-state
check-four-state:
	@echo "four-state simulation of fragaria_sic after reset ($(REVISION))"
	@$(if $(run_four_state),,echo "FAIL four_state: tools/tools.mk defines no run_four_state"; exit 1)
	@$(call four_state_list,build/checks/four_state$(BUILD_SUFFIX),rtl)
	@$(call run_four_state,build/checks/four_state$(BUILD_SUFFIX)/files.f,four_state_tb,build/checks/four_state$(BUILD_SUFFIX)/run.log)
	@grep '^FOUR-STATE' build/checks/four_state$(BUILD_SUFFIX)/run.log

# the checks on inputs with planted faults: each must fail, and on the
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
	@echo "scan shift simulation of tests/cases/scan_shift_bad, which must fail"
	@! python3 checks/scan_shift.py canceller_slice tests/cases/scan_shift_bad/canceller_slice.v \
	  --out build/checks/scan_bad --threads $(THREADS) > build/checks/scan_bad.txt
	@grep -q '^FAIL chains/2: the pattern never came out' build/checks/scan_bad.txt
	@grep -q '^FAIL chains/every_flop: 5 flops shifted through 4 chains, 8 scan flops' build/checks/scan_bad.txt
	@grep '^FAIL' build/checks/scan_bad.txt
	@echo "every check failed its bad input as planted"

# the four-state check on the RTL with a flop left without reset, which must fail
.PHONY: check-four-state-bad
check-four-state-bad:
	@echo "four-state simulation with tests/cases/four_state_bad, which must fail"
	@$(if $(run_four_state),,echo "FAIL four_state: tools/tools.mk defines no run_four_state"; exit 1)
	@rm -rf build/checks/four_state_bad && mkdir -p build/checks/four_state_bad && cp -r rtl build/checks/four_state_bad/rtl
	@patch -s -d build/checks/four_state_bad -p1 < tests/cases/four_state_bad/unreset_bvalid.patch
	@$(call four_state_list,build/checks/four_state_bad,build/checks/four_state_bad/rtl)
	@! ( $(call run_four_state,build/checks/four_state_bad/files.f,four_state_tb,build/checks/four_state_bad/run.log) ) > /dev/null
	@grep 'FOUR-STATE FAIL' build/checks/four_state_bad/run.log

# the sign-off command's mutant and coverage checks of the RTL, which CI adds
# to its bench run
.PHONY: ci-function
ci-function:
	$(SIGNOFF) run signoff/fragaria_sic.toml $(signoff_revision) -j $(THREADS) --only mutants,coverage --out build/signoff/function

# continuous integration: the main partition as far as it is placed
.PHONY: ci-checks
ci-checks: check-floorplan-canceller_slice check-slvt-canceller_slice check-scan-canceller_slice check-four-state check-four-state-bad check-bad-inputs ci-function
