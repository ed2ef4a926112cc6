# stage whose netlists the scan and SLVT checks read, and the partitions'
# stage below a top
CHECK_STAGE ?= 5_place
CHECK_PARTITION_STAGE ?= 5_place

fragaria_sic_CHECK_NETLISTS = $(fragaria_sic_DIR)/$(CHECK_STAGE).v \
  $(foreach name,$(PARTITIONS),$($(name)_DIR)/$(CHECK_PARTITION_STAGE).v)
canceller_slice_CHECK_NETLISTS = $(canceller_slice_DIR)/$(CHECK_STAGE).v
reference_unit_CHECK_NETLISTS = $(reference_unit_DIR)/$(CHECK_STAGE).v

# the floorplan check reads a partition at detailed placement, where its
# utilization is defined, and the routed top with its abstract, so that
# wires and obstructions in the reserved M7 bands are seen too; an earlier
# stage of the top is checked without the abstract
canceller_slice_FLOORPLAN_STAGE ?= 5_place
reference_unit_FLOORPLAN_STAGE ?= 5_place
fragaria_sic_FLOORPLAN_STAGE ?= final
fragaria_sic_FLOORPLAN_ABSTRACT = $(if $(filter final,$(fragaria_sic_FLOORPLAN_STAGE)),$(fragaria_sic_DIR)/fragaria_sic.lef)

define check_rules
.PHONY: check-floorplan-$(1) check-slvt-$(1)
check-floorplan-$(1): $($(1)_DIR)/$($(1)_FLOORPLAN_STAGE).odb $($(1)_FLOORPLAN_ABSTRACT)
	@mkdir -p $($(1)_DIR)/reports $($(1)_DIR)/logs
	@echo "floorplan and scan check of $(1) at $($(1)_FLOORPLAN_STAGE) ($(REVISION))"
	@rm -f $($(1)_DIR)/reports/floorplan_scan.txt
	@CHECK_LEVEL=$(1) CHECK_REVISION=$(REVISION) CHECK_VARIANT=$(VARIANT) CHECK_LAYOUT=$($(1)_DIR)/$($(1)_FLOORPLAN_STAGE).odb \
	  $(if $($(1)_FLOORPLAN_ABSTRACT),CHECK_ABSTRACT=$($(1)_FLOORPLAN_ABSTRACT)) \
	  CHECK_REPORT=$($(1)_DIR)/reports/floorplan_scan.txt \
	  $$(call run_layout,checks/floorplan_scan.tcl,$($(1)_DIR)/logs/floorplan_scan.log)
	@grep -E -v '^PASS (keep_out|pins|layers|macros|chains|m7_bands)\b' $($(1)_DIR)/reports/floorplan_scan.txt

check-slvt-$(1): $($(1)_CHECK_NETLISTS)
	@python3 checks/slvt_share.py $(1) $($(1)_CHECK_NETLISTS) $(MACROS:%=--macro %)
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
	@python3 checks/scan_shift.py $(1) $($(1)_CHECK_NETLISTS) $(MACROS:%=--model tb/models/%.sv) \
	  --out build/checks/scan/$(1)$(BUILD_SUFFIX) --threads $(THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# both revisions' layouts of a level compared: outline, pins, macros and
# power grid must be the same
REVISIONS_STAGE ?= final
REVISION_MACROS := $(MACROS) $(PARTITIONS)

.PHONY: check-revisions
check-revisions: $(addprefix check-revisions-,$(LEVELS))

define revision_rules
.PHONY: check-revisions-$(1)
check-revisions-$(1):
	@echo "comparison of both revisions of $(1) at $(REVISIONS_STAGE)"
	@python3 checks/compare_revisions.py $(1) $($(1)_base_DIR)/$(REVISIONS_STAGE).def \
	  $($(1)_final_DIR)/$(REVISIONS_STAGE).def $(addprefix --macro ,$(REVISION_MACROS))
endef
$(foreach level,$(LEVELS),$(eval $(call revision_rules,$(level))))

# four-state simulation of the top after reset: no control output may be
# unknown; the simulator's command comes from tools/tools.mk
FOUR_STATE_SOURCES = rtl/fragaria_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/reference/*.sv rtl/slice/*.sv rtl/top/*.sv)) \
  $(sort $(wildcard tb/models/*.sv)) tb/four_state_tb.sv

# $(call four_state_list,FOLDER,RTL)
four_state_list = mkdir -p $(1); printf '%s\n' $(RTL_DEFINES:%=+define+%) +incdir+tb $(patsubst rtl/%,$(2)/%,$(FOUR_STATE_SOURCES)) > $(1)/files.f

.PHONY: check-four-state
check-four-state:
	@echo "four-state simulation of fragaria_sic after reset ($(REVISION))"
	@$(if $(run_four_state),,echo "FAIL four_state: tools/tools.mk defines no run_four_state"; exit 1)
	@$(call four_state_list,build/checks/four_state$(BUILD_SUFFIX),rtl)
	@$(call run_four_state,build/checks/four_state$(BUILD_SUFFIX)/files.f,four_state_tb,build/checks/four_state$(BUILD_SUFFIX)/run.log)
	@grep '^FOUR-STATE' build/checks/four_state$(BUILD_SUFFIX)/run.log

# the checks on inputs with planted faults: each must fail, and on the
# faults that were planted; the slice's utilization is planted above both
# revisions' bounds
BAD_LAYOUT_FAULTS := utilization macros/orientation macros/corners keep_out pins/sides pins/clear_of_srams \
  layers/shapes chains/1 chains/2
BAD_TOP_FAULTS := outline/aspect channels m7_bands/wires m7_bands/straps m7_bands/pins m7_bands/blocked \
  m7_bands/abstract

# $(call bad_layout,LEVEL,FOLDER,REVISION,REPORT,LEFS[,ABSTRACT[,VARIANT]])
bad_layout = ! ( CHECK_LEVEL=$(1) CHECK_REVISION=$(3) CHECK_LAYOUT=$(2)/$(1).def CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(5)" \
  $(if $(6),CHECK_ABSTRACT=$(6)) $(if $(7),CHECK_VARIANT=$(7)) CHECK_REPORT=$(4) \
  $(call run_layout,checks/floorplan_scan.tcl,$(4:.txt=.log)) ) > /dev/null

# $(call planted,REPORT,ITEMS)
planted = for item in $(2); do \
  grep -q "^FAIL $$item:" $(1) || { echo "the check missed $$item in $(1)"; exit 1; }; \
done

.PHONY: check-bad-inputs
check-bad-inputs:
	@mkdir -p build/checks
	@rm -f build/checks/floorplan_bad*.txt build/checks/floorplan_top_bad.txt build/checks/slvt_bad.txt
	@echo "floorplan and scan check of tests/cases/floorplan_bad, which must fail in both revisions"
	@$(call bad_layout,canceller_slice,tests/cases/floorplan_bad,final,build/checks/floorplan_bad.txt,$(MACRO_LEFS))
	@$(call planted,build/checks/floorplan_bad.txt,$(BAD_LAYOUT_FAULTS))
	@grep '^FAIL' build/checks/floorplan_bad.txt
	@$(call bad_layout,canceller_slice,tests/cases/floorplan_bad,base,build/checks/floorplan_bad_base.txt,$(MACRO_LEFS))
	@$(call planted,build/checks/floorplan_bad_base.txt,utilization)
	@grep '^FAIL utilization' build/checks/floorplan_bad_base.txt
	@echo "floorplan and scan check of tests/cases/floorplan_bad_46, whose bank a1 is unmirrored and bank b1 one M4 pitch high, which must fail at 46.08 MS/s"
	@$(call bad_layout,canceller_slice,tests/cases/floorplan_bad_46,final,build/checks/floorplan_bad_46.txt,$(PLATFORM_DIR)/lef/fakeram7_128x64.lef,,46)
	@$(call planted,build/checks/floorplan_bad_46.txt,macros/orientation macros/corners)
	@grep '^FAIL macros' build/checks/floorplan_bad_46.txt
	@echo "floorplan check of tests/cases/floorplan_top_bad, which must fail"
	@$(call bad_layout,fragaria_sic,tests/cases/floorplan_top_bad,final,build/checks/floorplan_top_bad.txt,\
	  tests/cases/floorplan_top_bad/partitions.lef,tests/cases/floorplan_top_bad/fragaria_sic.lef)
	@$(call planted,build/checks/floorplan_top_bad.txt,$(BAD_TOP_FAULTS))
	@grep '^FAIL' build/checks/floorplan_top_bad.txt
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

# the revision comparison against a copy of a slice's DEF in which one SRAM
# is moved by 0.54 um, which must fail on the macros alone
REVISIONS_BAD_DEF ?= $(canceller_slice_base_DIR)/final.def

.PHONY: check-revisions-bad
check-revisions-bad:
	@echo "comparison of $(REVISIONS_BAD_DEF) with a copy in which one SRAM is moved, which must fail"
	@mkdir -p build/checks/revisions_bad
	@awk '!moved && $$3 == "fakeram_256x64" && ($$5 == "FIXED" || $$5 == "PLACED") { $$7 += 540; moved = 1 } { print } \
	  END { exit !moved }' $(REVISIONS_BAD_DEF) > build/checks/revisions_bad/moved.def
	@! python3 checks/compare_revisions.py canceller_slice $(REVISIONS_BAD_DEF) build/checks/revisions_bad/moved.def \
	  $(addprefix --macro ,$(REVISION_MACROS)) > build/checks/revisions_bad/report.txt
	@grep -q '^FAIL revisions/canceller_slice/macros: 2 and 2 macros, 1 differ' build/checks/revisions_bad/report.txt
	@! grep -E '^FAIL revisions/[^ ]*/(outline|pins|power_grid):' build/checks/revisions_bad/report.txt
	@grep '^FAIL' build/checks/revisions_bad/report.txt

# flat timing with a clock taken away, whose registers must show as reached
# by no clock, with the setup uncertainty raised by a whole cycle, and in
# shift mode with the reference of the inputs that the top's ECO takes early
# moved 50 ps earlier, past its margin and their hold slack
FLAT_BAD_OUT ?= build/checks/flat_bad$(BUILD_SUFFIX)
.PHONY: check-flat-timing-bad
check-flat-timing-bad:
	@echo "flat timing of fragaria_sic with axi_clk removed, with 904 ps more uncertainty and with the ECO's early inputs 50 ps earlier, which must fail"
	@mkdir -p $(FLAT_BAD_OUT)
	@for knob in FLAT_REMOVE_CLOCK=axi_clk FLAT_TIGHTEN=904; do \
	  report=$(FLAT_BAD_OUT)/$${knob%%=*}.txt; rm -f $$report; \
	  ! ( export $$knob FLAT_MODE=func CORNER=SS FLAT_REPORT=$$report FLAT_TOP_OUT=$(FLAT_TOP_OUT) \
	    FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) FLAT_REFERENCE_OUT=$(FLAT_REFERENCE_OUT) SRAM_LIB_FILES="$(MACRO_LIBS)"; \
	    $(call run_layout,flow/fragaria_sic/flat_timing.tcl,$${report%.txt}.log) ) > /dev/null || exit 1; \
	done
	@grep -q '^FAIL clocks func SS: [1-9][0-9]* of [0-9]* registers reached by no' $(FLAT_BAD_OUT)/FLAT_REMOVE_CLOCK.txt
	@report=$(FLAT_BAD_OUT)/FLAT_REFERENCE_EARLY.txt; rm -f $$report; \
	  ! ( export FLAT_REFERENCE_EARLY=50 FLAT_MODE=shift CORNER=FF FLAT_REPORT=$$report FLAT_TOP_OUT=$(FLAT_TOP_OUT) \
	    FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) FLAT_REFERENCE_OUT=$(FLAT_REFERENCE_OUT) SRAM_LIB_FILES="$(MACRO_LIBS)"; \
	    $(call run_layout,flow/fragaria_sic/flat_timing.tcl,$${report%.txt}.log) ) > /dev/null
	@grep -q '^FAIL flat func SS: setup wns -' $(FLAT_BAD_OUT)/FLAT_TIGHTEN.txt
	@grep -q '^FAIL margin shift FF: .* need [0-9.]* ps against [0-9.]* ps taken .*, hold wns -' \
	  $(FLAT_BAD_OUT)/FLAT_REFERENCE_EARLY.txt
	@grep -h '^FAIL' $(FLAT_BAD_OUT)/*.txt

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

# the coefficient memory across core resets, judged by the RX output, in
# both revisions
COEFFICIENT_RESET_SOURCES = rtl/fragaria_pkg.sv tb/fragaria_model.sv \
  $(sort $(wildcard rtl/common/*.sv rtl/reference/*.sv rtl/slice/*.sv rtl/top/*.sv)) \
  $(sort $(wildcard tb/models/*.sv)) tb/coefficient_reset_tb.sv
COEFFICIENT_RESET_OUT ?= build/checks/coefficient_reset$(VARIANT_SUFFIX)

COEFFICIENT_RESET_LONG ?= 40
COEFFICIENT_RESET_SEEDS ?= 1 2 3

# $(call coefficient_reset_list,FOLDER,RTL,REVISION[,DEFINES])
coefficient_reset_list = mkdir -p $(1); printf '%s\n' $($(3)_DEFINES:%=+define+%) $(4:%=+define+%) +incdir+tb \
  $(patsubst rtl/%,$(2)/%,$(COEFFICIENT_RESET_SOURCES)) > $(1)/files.f

define coefficient_reset_rules
.PHONY: check-coefficient-reset-$(1) check-coefficient-reset-bad-$(1)
check-coefficient-reset-$(1):
	@echo "coefficient memory across core resets ($(1))"
	@$$(if $$(run_four_state),,echo "FAIL coefficient_reset: tools/tools.mk defines no run_four_state"; exit 1)
	@$$(if $$(run_random_start),,echo "FAIL coefficient_reset: tools/tools.mk defines no run_random_start"; exit 1)
	@$$(call coefficient_reset_list,$(COEFFICIENT_RESET_OUT)/$(1),rtl,$(1))
	@$$(call run_four_state,$(COEFFICIENT_RESET_OUT)/$(1)/files.f,coefficient_reset_tb,$(COEFFICIENT_RESET_OUT)/$(1)/run.log)
	@grep -E '^(COEFFICIENT-RESET|[0-9]+ experiments)' $(COEFFICIENT_RESET_OUT)/$(1)/run.log
	@echo "the same with every core reset $(COEFFICIENT_RESET_LONG) cycles long"
	@$$(call coefficient_reset_list,$(COEFFICIENT_RESET_OUT)/$(1)-long,rtl,$(1),CORE_RESET_LENGTH=$(COEFFICIENT_RESET_LONG))
	@$$(call run_four_state,$(COEFFICIENT_RESET_OUT)/$(1)-long/files.f,coefficient_reset_tb,$(COEFFICIENT_RESET_OUT)/$(1)-long/run.log)
	@grep -E '^COEFFICIENT-RESET' $(COEFFICIENT_RESET_OUT)/$(1)-long/run.log
	@for seed in $(COEFFICIENT_RESET_SEEDS); do \
	  echo "the same from a random start state, seed $$$$seed"; \
	  $$(call run_random_start,$(COEFFICIENT_RESET_OUT)/$(1)/files.f,coefficient_reset_tb,$(COEFFICIENT_RESET_OUT)/$(1)/random-$$$$seed.log,$$$$seed,fragaria_sic); \
	  grep -E '^COEFFICIENT-RESET' $(COEFFICIENT_RESET_OUT)/$(1)/random-$$$$seed.log || exit 1; \
	done

# the RTL with the coefficient port reset from the reference unit's branch, a
# cycle late, which must fail on the word taken in the reset's first cycle
check-coefficient-reset-bad-$(1):
	@echo "coefficient memory across core resets with tests/cases/coefficient_reset_bad ($(1)), which must fail"
	@$$(if $$(run_four_state),,echo "FAIL coefficient_reset: tools/tools.mk defines no run_four_state"; exit 1)
	@rm -rf $(COEFFICIENT_RESET_OUT)/bad-$(1) && mkdir -p $(COEFFICIENT_RESET_OUT)/bad-$(1) && cp -r rtl $(COEFFICIENT_RESET_OUT)/bad-$(1)/rtl
	@patch -s -d $(COEFFICIENT_RESET_OUT)/bad-$(1) -p1 < tests/cases/coefficient_reset_bad/late_port_reset.patch
	@$$(call coefficient_reset_list,$(COEFFICIENT_RESET_OUT)/bad-$(1),$(COEFFICIENT_RESET_OUT)/bad-$(1)/rtl,$(1))
	@! ( $$(call run_four_state,$(COEFFICIENT_RESET_OUT)/bad-$(1)/files.f,coefficient_reset_tb,$(COEFFICIENT_RESET_OUT)/bad-$(1)/run.log) ) > /dev/null
	@grep -q '^experiment 2 (one word taken in f + 0,.*FAILED' $(COEFFICIENT_RESET_OUT)/bad-$(1)/run.log
	@grep -E '^experiment .*FAILED|COEFFICIENT-RESET FAIL' $(COEFFICIENT_RESET_OUT)/bad-$(1)/run.log
	@echo "the same with tests/cases/coefficient_reset_bad/drop_masked_in_reset.patch, which writes the words that a reset's first two cycles should drop"
	@rm -rf $(COEFFICIENT_RESET_OUT)/drop-$(1) && mkdir -p $(COEFFICIENT_RESET_OUT)/drop-$(1) && cp -r rtl $(COEFFICIENT_RESET_OUT)/drop-$(1)/rtl
	@patch -s -d $(COEFFICIENT_RESET_OUT)/drop-$(1) -p1 < tests/cases/coefficient_reset_bad/drop_masked_in_reset.patch
	@$$(call coefficient_reset_list,$(COEFFICIENT_RESET_OUT)/drop-$(1),$(COEFFICIENT_RESET_OUT)/drop-$(1)/rtl,$(1))
	@! ( $$(call run_four_state,$(COEFFICIENT_RESET_OUT)/drop-$(1)/files.f,coefficient_reset_tb,$(COEFFICIENT_RESET_OUT)/drop-$(1)/run.log) ) > /dev/null
	@test $$$$(grep -c '^experiment .*its turn in f + [01],.*FAILED' $(COEFFICIENT_RESET_OUT)/drop-$(1)/run.log) -eq 4
	@test $$$$(grep -c '^experiment .*FAILED' $(COEFFICIENT_RESET_OUT)/drop-$(1)/run.log) -eq 4
	@grep -E '^experiment .*FAILED' $(COEFFICIENT_RESET_OUT)/drop-$(1)/run.log
endef
$(foreach revision,base final,$(eval $(call coefficient_reset_rules,$(revision))))

.PHONY: check-coefficient-reset check-coefficient-reset-bad
check-coefficient-reset: check-coefficient-reset-base check-coefficient-reset-final
check-coefficient-reset-bad: check-coefficient-reset-bad-base check-coefficient-reset-bad-final

# the unit benches of each level's own units, in both revisions of the
# variant, each variant in a folder of its own
UNIT_OUT ?= build/checks/units
UNIT_FOLDER = $(UNIT_OUT)$(VARIANT_SUFFIX)
UNIT_BENCHES := slice reference top_units
unit_slice_RTL = rtl/slice/*.sv
unit_reference_RTL = rtl/reference/*.sv
unit_top_units_RTL = rtl/top/*.sv

# $(call unit_rules,BENCH,REVISION)
define unit_rules
.PHONY: check-unit-$(1)-$(2)
check-unit-$(1)-$(2):
	@$$(if $$(run_four_state),,echo "FAIL units: tools/tools.mk defines no run_four_state"; exit 1)
	@mkdir -p $(UNIT_FOLDER)/$(1)-$(2)
	@printf '%s\n' $$($(2)_DEFINES:%=+define+%) rtl/fragaria_pkg.sv $$(sort $$(wildcard rtl/common/*.sv $$(unit_$(1)_RTL) tb/models/*.sv)) \
	  tb/unit/$(1)_tb.sv > $(UNIT_FOLDER)/$(1)-$(2)/files.f
	@$$(call run_four_state,$(UNIT_FOLDER)/$(1)-$(2)/files.f,$(1)_tb,$(UNIT_FOLDER)/$(1)-$(2)/run.log)
	@echo "$(1)_tb, variant $(VARIANT), $(2): $$$$(tail -n 1 $(UNIT_FOLDER)/$(1)-$(2)/run.log)"
	@grep -q '^$(1)_tb: PASS' $(UNIT_FOLDER)/$(1)-$(2)/run.log
endef
$(foreach bench,$(UNIT_BENCHES),$(foreach revision,base final,$(eval $(call unit_rules,$(bench),$(revision)))))

.PHONY: check-units
check-units: $(foreach bench,$(UNIT_BENCHES),$(foreach revision,base final,check-unit-$(bench)-$(revision)))

# the sign-off command's mutant and coverage checks of the RTL, which CI adds
# to its bench run
.PHONY: ci-function
ci-function: | $(BENCH_SOURCES)
	$(SIGNOFF) run $(fragaria_sic_CONFIG) $(signoff_revision) -j $(THREADS) --only mutants,coverage --out build/signoff/function$(BUILD_SUFFIX)

# continuous integration: the main partition as far as it is placed, in
# both revisions, whose placed layouts must agree like the routed ones
.PHONY: ci-checks ci-revisions
ci-checks: check-floorplan-canceller_slice check-slvt-canceller_slice check-scan-canceller_slice ci-revisions \
  check-four-state check-four-state-bad check-coefficient-reset check-coefficient-reset-bad check-units check-bench-faults \
  check-kept-words-bad check-full-scale-designs check-full-scale-bench-bad check-bad-inputs \
  ci-function

ci-revisions: $(canceller_slice_base_DIR)/5_place.odb
	@$(MAKE) --no-print-directory REVISION=final place-canceller_slice check-floorplan-canceller_slice
	@$(MAKE) --no-print-directory check-revisions-canceller_slice REVISIONS_STAGE=5_place
	@$(MAKE) --no-print-directory check-revisions-bad REVISIONS_BAD_DEF=$(canceller_slice_base_DIR)/5_place.def
