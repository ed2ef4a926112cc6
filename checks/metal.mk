# release 1.2 benches on the copy that make eco-sources patches, tb/ included
METAL_OUT := build/checks
METAL_BENCH_RUNS := workload sets core_reset axi_reset reset_length history phase overrun fullscale registers \
  backpressure metal
METAL_FAULTS := $(basename $(notdir $(sort $(wildcard tests/cases/metal_faults/*.patch))))

# the message that each planted fault must raise
METAL_FAULT_chain_b_q_kept := rx chain [1357] Q leaves as -2048
METAL_FAULT_metal_revision_zero := STATUS METAL_REVISION reads 0, expected 1

METAL_BENCH_SOURCES = rtl/fragaria_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/reference/*.sv rtl/slice/*.sv rtl/top/*.sv)) \
  $(sort $(wildcard tb/models/*.sv)) tb/fragaria_model.sv tb/fragaria_tb.sv

# $(call metal_tb,FOLDER,SOURCE): the list's tb/ files from the copy
metal_tb = sed -i -e 's|^tb/|$(2)/tb/|' -e 's|^+incdir+tb$$|+incdir+$(2)/tb|' $(1)/files.f

# $(call metal_bench_list,FOLDER,SOURCE,REVISION)
metal_bench_list = mkdir -p $(1); printf '%s\n' $($(3)_DEFINES:%=+define+%) +incdir+$(2)/tb \
  $(addprefix $(2)/,$(METAL_BENCH_SOURCES)) > $(1)/files.f

# $(call metal_bench_runs,FOLDER): every run, each with its own plusarg and
# judged by its last line
metal_bench_runs = failed=0; for run in $(METAL_BENCH_RUNS); do \
  printf '%s\n' "-f $(1)/files.f" "+test=$$run" > $(1)/$$run.f; \
  if ( $(call run_four_state,$(1)/$$run.f,fragaria_tb,$(1)/$$run.log) ) > /dev/null && tail -n 1 $(1)/$$run.log | grep -qx 'BENCH PASS'; then \
    echo "PASS $$run"; \
  else \
    echo "FAIL $$run: $$(tail -n 1 $(1)/$$run.log)"; grep -m 3 '^ERROR' $(1)/$$run.log; failed=1; \
  fi; \
done; exit $$failed

.PHONY: check-metal check-metal-bench-bad check-metal-four-state

define metal_revision_rules
.PHONY: check-metal-bench-$(1) check-metal-coefficient-reset-$(1) check-metal-units-$(1)
check-metal-bench-$(1): eco-sources
	@echo "testbench of release 1.2 on $(ECO_SRC) ($(1))"
	@$$(call metal_bench_list,$(METAL_OUT)/metal-bench-$(1),$(ECO_SRC),$(1))
	@$$(call metal_bench_runs,$(METAL_OUT)/metal-bench-$(1))

check-metal-coefficient-reset-$(1): eco-sources
	@echo "coefficient memory across core resets on $(ECO_SRC) ($(1))"
	@$$(call coefficient_reset_list,$(METAL_OUT)/metal-coefficient-reset-$(1),$(ECO_SRC)/rtl,$(1))
	@$$(call metal_tb,$(METAL_OUT)/metal-coefficient-reset-$(1),$(ECO_SRC))
	@$$(call run_four_state,$(METAL_OUT)/metal-coefficient-reset-$(1)/files.f,coefficient_reset_tb,$(METAL_OUT)/metal-coefficient-reset-$(1)/run.log)
	@grep -E '^(COEFFICIENT-RESET|[0-9]+ experiments)' $(METAL_OUT)/metal-coefficient-reset-$(1)/run.log
	@grep -q '^COEFFICIENT-RESET PASS' $(METAL_OUT)/metal-coefficient-reset-$(1)/run.log
	@echo "the same with every core reset $(COEFFICIENT_RESET_LONG) cycles long"
	@$$(call coefficient_reset_list,$(METAL_OUT)/metal-coefficient-reset-$(1)-long,$(ECO_SRC)/rtl,$(1),CORE_RESET_LENGTH=$(COEFFICIENT_RESET_LONG))
	@$$(call metal_tb,$(METAL_OUT)/metal-coefficient-reset-$(1)-long,$(ECO_SRC))
	@$$(call run_four_state,$(METAL_OUT)/metal-coefficient-reset-$(1)-long/files.f,coefficient_reset_tb,$(METAL_OUT)/metal-coefficient-reset-$(1)-long/run.log)
	@grep -E '^COEFFICIENT-RESET' $(METAL_OUT)/metal-coefficient-reset-$(1)-long/run.log
	@grep -q '^COEFFICIENT-RESET PASS' $(METAL_OUT)/metal-coefficient-reset-$(1)-long/run.log
	@for seed in $(COEFFICIENT_RESET_SEEDS); do \
	  echo "the same from a random start state, seed $$$$seed"; \
	  $$(call run_random_start,$(METAL_OUT)/metal-coefficient-reset-$(1)/files.f,coefficient_reset_tb,$(METAL_OUT)/metal-coefficient-reset-$(1)/random-$$$$seed.log,$$$$seed,fragaria_sic); \
	  grep -E '^COEFFICIENT-RESET PASS' $(METAL_OUT)/metal-coefficient-reset-$(1)/random-$$$$seed.log || exit 1; \
	done

check-metal-units-$(1): $(foreach bench,slice reference top_units,check-metal-unit-$(bench)-$(1))
endef
$(foreach revision,base final,$(eval $(call metal_revision_rules,$(revision))))

# $(call metal_unit_rules,BENCH,REVISION)
define metal_unit_rules
.PHONY: check-metal-unit-$(1)-$(2)
check-metal-unit-$(1)-$(2): eco-sources
	@mkdir -p $(METAL_OUT)/metal-units/$(1)-$(2)
	@printf '%s\n' $$($(2)_DEFINES:%=+define+%) \
	  $$(patsubst rtl/%,$(ECO_SRC)/rtl/%,rtl/fragaria_pkg.sv $$(sort $$(wildcard rtl/common/*.sv $$(unit_$(1)_RTL) tb/models/*.sv))) \
	  $(ECO_SRC)/tb/unit/$(1)_tb.sv > $(METAL_OUT)/metal-units/$(1)-$(2)/files.f
	@$$(call metal_tb,$(METAL_OUT)/metal-units/$(1)-$(2),$(ECO_SRC))
	@$$(call run_four_state,$(METAL_OUT)/metal-units/$(1)-$(2)/files.f,$(1)_tb,$(METAL_OUT)/metal-units/$(1)-$(2)/run.log)
	@grep '^$(1)_tb: PASS' $(METAL_OUT)/metal-units/$(1)-$(2)/run.log
endef
$(foreach bench,slice reference top_units,$(foreach revision,base final,$(eval $(call metal_unit_rules,$(bench),$(revision)))))

# four-state run of the patched top after reset, in the revision of REVISION
check-metal-four-state: eco-sources
	@echo "four-state simulation of fragaria_sic on $(ECO_SRC) after reset ($(REVISION))"
	@$(call four_state_list,$(METAL_OUT)/metal-four-state$(BUILD_SUFFIX),$(ECO_SRC)/rtl)
	@$(call metal_tb,$(METAL_OUT)/metal-four-state$(BUILD_SUFFIX),$(ECO_SRC))
	@$(call run_four_state,$(METAL_OUT)/metal-four-state$(BUILD_SUFFIX)/files.f,four_state_tb,$(METAL_OUT)/metal-four-state$(BUILD_SUFFIX)/run.log)
	@grep '^FOUR-STATE' $(METAL_OUT)/metal-four-state$(BUILD_SUFFIX)/run.log
	@grep -q '^FOUR-STATE PASS' $(METAL_OUT)/metal-four-state$(BUILD_SUFFIX)/run.log

# each planted fault in a copy of the patched sources, laid out as under the
# project's root because the faults name their files from there; the
# testbench must fail in both revisions, and the run metal with the fault's
# own message
check-metal-bench-bad: eco-sources
	@$(if $(METAL_FAULTS),,echo "FAIL metal faults: tests/cases/metal_faults holds no patch"; exit 1)
	@for fault in $(METAL_FAULTS); do \
	  copy=$(METAL_OUT)/metal-bad/$$fault; \
	  rm -rf $$copy && mkdir -p $$copy/$(ECO_SRC) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$copy/$(ECO_SRC)/ || exit 1; \
	  patch -s -p1 -d $$copy < tests/cases/metal_faults/$$fault.patch || { echo "FAIL $$fault does not apply"; exit 1; }; \
	done
	@$(foreach fault,$(METAL_FAULTS),$(foreach revision,base final,\
	  echo "testbench with tests/cases/metal_faults/$(fault).patch ($(revision)), which must fail"; \
	  $(call metal_bench_list,$(METAL_OUT)/metal-bad/$(fault)/$(revision),$(METAL_OUT)/metal-bad/$(fault)/$(ECO_SRC),$(revision)); \
	  ! ( $(call metal_bench_runs,$(METAL_OUT)/metal-bad/$(fault)/$(revision)) ) > $(METAL_OUT)/metal-bad/$(fault)/$(revision)/summary.txt \
	    || { echo "the testbench missed $(fault) ($(revision))"; exit 1; }; \
	  grep -h '^FAIL' $(METAL_OUT)/metal-bad/$(fault)/$(revision)/summary.txt; \
	  $(if $(METAL_FAULT_$(fault)),,echo "checks/metal.mk names no message for $(fault)"; exit 1;) \
	  grep -q -E '^ERROR cycle [0-9]+: $(METAL_FAULT_$(fault))' $(METAL_OUT)/metal-bad/$(fault)/$(revision)/metal.log \
	    || { echo "the run metal failed $(fault) ($(revision)) without the message '$(METAL_FAULT_$(fault))'"; exit 1; }; \
	  awk -v pattern='^ERROR cycle [0-9]+: $(METAL_FAULT_$(fault))' '$$0 ~ pattern { print; exit }' \
	    $(METAL_OUT)/metal-bad/$(fault)/$(revision)/metal.log;))
	@echo "the testbench failed every planted fault in both revisions"

# the unit bench of the changed unit on each fault's copy, in both revisions
METAL_UNIT_chain_b_q_kept := slice
METAL_UNIT_metal_revision_zero := top_units

# $(call metal_unit_bad,FAULT,BENCH,REVISION): the bench must run and fail its checks
metal_unit_bad = echo "$(2) unit bench with tests/cases/metal_faults/$(1).patch ($(3)), which must fail"; \
  mkdir -p $(METAL_OUT)/metal-bad/$(1)/$(2)-$(3) && printf '%s\n' $($(3)_DEFINES:%=+define+%) \
    $(patsubst rtl/%,$(METAL_OUT)/metal-bad/$(1)/$(ECO_SRC)/rtl/%,rtl/fragaria_pkg.sv $(sort $(wildcard rtl/common/*.sv $(unit_$(2)_RTL) tb/models/*.sv))) \
    $(METAL_OUT)/metal-bad/$(1)/$(ECO_SRC)/tb/unit/$(2)_tb.sv > $(METAL_OUT)/metal-bad/$(1)/$(2)-$(3)/files.f \
    && $(call metal_tb,$(METAL_OUT)/metal-bad/$(1)/$(2)-$(3),$(METAL_OUT)/metal-bad/$(1)/$(ECO_SRC)) || exit 1; \
  ! ( $(call run_four_state,$(METAL_OUT)/metal-bad/$(1)/$(2)-$(3)/files.f,$(2)_tb,$(METAL_OUT)/metal-bad/$(1)/$(2)-$(3)/run.log) ) > /dev/null \
    || { echo "the $(2) unit bench missed $(1) ($(3))"; exit 1; }; \
  grep -q -E '$(METAL_UNIT_FAILURE_$(2))' $(METAL_OUT)/metal-bad/$(1)/$(2)-$(3)/run.log \
    || { echo "the $(2) unit bench did not fail on its checks with $(1) ($(3))"; tail -3 $(METAL_OUT)/metal-bad/$(1)/$(2)-$(3)/run.log; exit 1; }; \
  grep -m 1 -E '$(METAL_UNIT_FAILURE_$(2))' $(METAL_OUT)/metal-bad/$(1)/$(2)-$(3)/run.log;

# what each unit bench prints when a check fails
METAL_UNIT_FAILURE_slice := rx_out_data [0-9a-f]+, expected
METAL_UNIT_FAILURE_top_units := top_units_tb: error in cycle [0-9]+: read 008 gave 0000

.PHONY: check-metal-units-bad
check-metal-units-bad: check-metal-bench-bad
	@$(foreach fault,$(METAL_FAULTS),$(if $(METAL_UNIT_$(fault)),,echo "checks/metal.mk names no unit bench for $(fault)"; exit 1;) \
	  $(foreach revision,base final,$(call metal_unit_bad,$(fault),$(METAL_UNIT_$(fault)),$(revision))))
	@echo "the unit benches failed every planted fault in both revisions"

check-metal: check-metal-bench-base check-metal-bench-final check-metal-bench-bad check-metal-units-bad \
  check-metal-coefficient-reset-base check-metal-coefficient-reset-final check-metal-units-base check-metal-units-final
	@$(MAKE) --no-print-directory REVISION=base check-metal-four-state
	@$(MAKE) --no-print-directory REVISION=final check-metal-four-state
