# planted faults of the symmetric saturation and of STATUS.METAL_REVISION,
# each in a copy of rtl/ and tb/; the testbench's run metal and the unit
# bench of the changed unit must fail on each, in both revisions, with the
# fault's own message, and so must the run metal of the bench patched for
# the 46.08 MS/s variant (checks/bench_variant.mk) in that variant
BENCH_FAULTS_OUT := build/checks/bench-faults
BENCH_FAULTS := $(basename $(notdir $(sort $(wildcard tests/cases/bench_faults/*.patch))))

# the message that each planted fault must raise
BENCH_FAULT_chain_b_q_kept := rx chain [1357] Q leaves as -2048
BENCH_FAULT_metal_revision_zero := STATUS METAL_REVISION reads 0, expected 1

# faults that only the 46.08 MS/s variant shows, each with the run and the
# revisions in which the patched testbench must fail; in the base revision
# the early shift leaves the select time to spare and the reads block every
# cycle in which a word would wait, so neither shows at the ports there
BENCH_VARIANT_FAULTS := $(basename $(notdir $(sort $(wildcard tests/cases/bench_faults/variant_46/*.patch))))
BENCH_FAULT_window_shift_at_sweep_start := rx chain [0-7], sample in at cycle [0-9]+, frame at cycle [0-9]+: got
BENCH_FAULT_RUN_window_shift_at_sweep_start := fullscale
BENCH_FAULT_REVISIONS_window_shift_at_sweep_start := final
BENCH_FAULT_sweep_wait_removed := STATUS WRITES_PENDING 0 in cycle [0-9]+, expected 1
BENCH_FAULT_RUN_sweep_wait_removed := sets
BENCH_FAULT_REVISIONS_sweep_wait_removed := final

# the unit bench of each fault's unit, and what it prints when a check fails
BENCH_FAULT_UNIT_chain_b_q_kept := slice
BENCH_FAULT_UNIT_metal_revision_zero := top_units
UNIT_FAILURE_slice := rx_out_data [0-9a-f]+, expected
UNIT_FAILURE_top_units := top_units_tb: error in cycle [0-9]+: read 008 gave 0000

BENCH_FAULT_RTL = rtl/fragaria_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/reference/*.sv rtl/slice/*.sv rtl/top/*.sv)) \
  $(sort $(wildcard tb/models/*.sv))
BENCH_FAULT_SOURCES = $(BENCH_FAULT_RTL) tb/fragaria_model.sv tb/fragaria_tb.sv

# $(call bench_fault_copy,FAULT,PATCH): the copy with the fault applied, and
# the copy's bench and model patched for the 46.08 MS/s variant
bench_fault_copy = copy=$(BENCH_FAULTS_OUT)/$(1)/source; \
  rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb $$copy/ || exit 1; \
  patch -s -p1 -d $$copy < $(2) || { echo "$(2) does not apply"; exit 1; }; \
  $(call bench_variant_apply,$(BENCH_FAULTS_OUT)/$(1)/bench-46,$$copy)

# $(call bench_fault_run,FAULT,REVISION): the run metal must fail with the message
bench_fault_run = folder=$(BENCH_FAULTS_OUT)/$(1)/$(2); mkdir -p $$folder; \
  echo "testbench run metal with tests/cases/bench_faults/$(1).patch ($(2)), which must fail"; \
  printf '%s\n' $($(2)_DEFINES:%=+define+%) +incdir+$(BENCH_FAULTS_OUT)/$(1)/source/tb \
    $(addprefix $(BENCH_FAULTS_OUT)/$(1)/source/,$(BENCH_FAULT_SOURCES)) +test=metal > $$folder/files.f; \
  if ( $(call run_four_state,$$folder/files.f,fragaria_tb,$$folder/metal.log) ) > /dev/null && tail -n 1 $$folder/metal.log | grep -qx 'BENCH PASS'; then \
    echo "the testbench missed $(1) ($(2))"; exit 1; fi; \
  grep -m 1 -E '^ERROR cycle [0-9]+: $(BENCH_FAULT_$(1))' $$folder/metal.log \
    || { echo "the run metal failed $(1) ($(2)) without the message '$(BENCH_FAULT_$(1))'"; exit 1; }

# $(call bench_fault_variant,FAULT,REVISION,RUN): the patched bench's run at
# 46.08 MS/s must fail with the message
bench_fault_variant = folder=$(BENCH_FAULTS_OUT)/$(1)/46-$(2); bench=$(BENCH_FAULTS_OUT)/$(1)/bench-46; mkdir -p $$folder; \
  echo "patched testbench run $(3) at 46.08 MS/s with the fault $(1) ($(2)), which must fail"; \
  printf '%s\n' $(variant_46_DEFINES:%=+define+%) $($(2)_DEFINES:%=+define+%) +incdir+$$bench \
    $(addprefix $(BENCH_FAULTS_OUT)/$(1)/source/,$(BENCH_FAULT_RTL)) $$bench/fragaria_model.sv $$bench/fragaria_tb.sv +test=$(3) > $$folder/files.f; \
  if ( $(call run_four_state,$$folder/files.f,fragaria_tb,$$folder/$(3).log) ) > /dev/null && tail -n 1 $$folder/$(3).log | grep -qx 'BENCH PASS'; then \
    echo "the patched testbench missed $(1) at 46.08 MS/s ($(2))"; exit 1; fi; \
  grep -m 1 -E '^ERROR cycle [0-9]+: $(BENCH_FAULT_$(1))' $$folder/$(3).log \
    || { echo "the patched run $(3) failed $(1) at 46.08 MS/s ($(2)) without the message '$(BENCH_FAULT_$(1))'"; \
      grep -m 3 '^ERROR' $$folder/$(3).log; exit 1; }

# $(call bench_fault_unit,FAULT,BENCH,REVISION): the unit bench must fail its checks
bench_fault_unit = folder=$(BENCH_FAULTS_OUT)/$(1)/$(2)-$(3); mkdir -p $$folder; \
  echo "$(2) unit bench with tests/cases/bench_faults/$(1).patch ($(3)), which must fail"; \
  printf '%s\n' $($(3)_DEFINES:%=+define+%) \
    $(addprefix $(BENCH_FAULTS_OUT)/$(1)/source/,rtl/fragaria_pkg.sv $(sort $(wildcard rtl/common/*.sv $(unit_$(2)_RTL) tb/models/*.sv)) tb/unit/$(2)_tb.sv) \
    > $$folder/files.f; \
  ! ( $(call run_four_state,$$folder/files.f,$(2)_tb,$$folder/run.log) ) > /dev/null \
    || { echo "the $(2) unit bench missed $(1) ($(3))"; exit 1; }; \
  grep -m 1 -E '$(UNIT_FAILURE_$(2))' $$folder/run.log \
    || { echo "the $(2) unit bench did not fail on its checks with $(1) ($(3))"; tail -3 $$folder/run.log; exit 1; }

.PHONY: check-bench-faults
check-bench-faults:
	@$(if $(BENCH_FAULTS),,echo "tests/cases/bench_faults holds no patch"; exit 1)
	@$(if $(bench_variant_apply),,echo "checks/bench_variant.mk is not included, so the faults cannot run at 46.08 MS/s"; exit 1)
	@$(foreach fault,$(BENCH_FAULTS),$(if $(BENCH_FAULT_$(fault)),,echo "checks/bench_faults.mk names no message for $(fault)"; exit 1;) \
	  $(if $(BENCH_FAULT_UNIT_$(fault)),,echo "checks/bench_faults.mk names no unit bench for $(fault)"; exit 1;) \
	  $(call bench_fault_copy,$(fault),tests/cases/bench_faults/$(fault).patch); \
	  $(foreach revision,base final,$(call bench_fault_run,$(fault),$(revision)); \
	    $(call bench_fault_unit,$(fault),$(BENCH_FAULT_UNIT_$(fault)),$(revision)); \
	    $(call bench_fault_variant,$(fault),$(revision),metal);))
	@$(if $(BENCH_VARIANT_FAULTS),,echo "tests/cases/bench_faults/variant_46 holds no patch"; exit 1)
	@$(foreach fault,$(BENCH_VARIANT_FAULTS),$(if $(BENCH_FAULT_$(fault)),,echo "checks/bench_faults.mk names no message for $(fault)"; exit 1;) \
	  $(if $(BENCH_FAULT_RUN_$(fault)),,echo "checks/bench_faults.mk names no run for $(fault)"; exit 1;) \
	  $(if $(BENCH_FAULT_REVISIONS_$(fault)),,echo "checks/bench_faults.mk names no revision for $(fault)"; exit 1;) \
	  $(call bench_fault_copy,$(fault),tests/cases/bench_faults/variant_46/$(fault).patch); \
	  $(foreach revision,$(BENCH_FAULT_REVISIONS_$(fault)),$(call bench_fault_variant,$(fault),$(revision),$(BENCH_FAULT_RUN_$(fault)));))
	@echo "the testbench and the unit benches failed every planted fault in both revisions, and the patched testbench at 46.08 MS/s too"
