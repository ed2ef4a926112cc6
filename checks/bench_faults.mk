# planted faults of the symmetric saturation and of STATUS.METAL_REVISION,
# each in a copy of rtl/ and tb/; the testbench's run metal and the unit
# bench of the changed unit must fail on each, in both revisions, with the
# fault's own message
BENCH_FAULTS_OUT := build/checks/bench-faults
BENCH_FAULTS := $(basename $(notdir $(sort $(wildcard tests/cases/bench_faults/*.patch))))

# the message that each planted fault must raise
BENCH_FAULT_chain_b_q_kept := rx chain [1357] Q leaves as -2048
BENCH_FAULT_metal_revision_zero := STATUS METAL_REVISION reads 0, expected 1

# the unit bench of each fault's unit, and what it prints when a check fails
BENCH_FAULT_UNIT_chain_b_q_kept := slice
BENCH_FAULT_UNIT_metal_revision_zero := top_units
UNIT_FAILURE_slice := rx_out_data [0-9a-f]+, expected
UNIT_FAILURE_top_units := top_units_tb: error in cycle [0-9]+: read 008 gave 0000

BENCH_FAULT_SOURCES = rtl/fragaria_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/reference/*.sv rtl/slice/*.sv rtl/top/*.sv)) \
  $(sort $(wildcard tb/models/*.sv)) tb/fragaria_model.sv tb/fragaria_tb.sv

# $(call bench_fault_copy,FAULT): the copy with the fault applied
bench_fault_copy = copy=$(BENCH_FAULTS_OUT)/$(1)/source; \
  rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb $$copy/ || exit 1; \
  patch -s -p1 -d $$copy < tests/cases/bench_faults/$(1).patch || { echo "tests/cases/bench_faults/$(1).patch does not apply"; exit 1; }

# $(call bench_fault_run,FAULT,REVISION): the run metal must fail with the message
bench_fault_run = folder=$(BENCH_FAULTS_OUT)/$(1)/$(2); mkdir -p $$folder; \
  echo "testbench run metal with tests/cases/bench_faults/$(1).patch ($(2)), which must fail"; \
  printf '%s\n' $($(2)_DEFINES:%=+define+%) +incdir+$(BENCH_FAULTS_OUT)/$(1)/source/tb \
    $(addprefix $(BENCH_FAULTS_OUT)/$(1)/source/,$(BENCH_FAULT_SOURCES)) +test=metal > $$folder/files.f; \
  if ( $(call run_four_state,$$folder/files.f,fragaria_tb,$$folder/metal.log) ) > /dev/null && tail -n 1 $$folder/metal.log | grep -qx 'BENCH PASS'; then \
    echo "the testbench missed $(1) ($(2))"; exit 1; fi; \
  grep -m 1 -E '^ERROR cycle [0-9]+: $(BENCH_FAULT_$(1))' $$folder/metal.log \
    || { echo "the run metal failed $(1) ($(2)) without the message '$(BENCH_FAULT_$(1))'"; exit 1; }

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
	@$(foreach fault,$(BENCH_FAULTS),$(if $(BENCH_FAULT_$(fault)),,echo "checks/bench_faults.mk names no message for $(fault)"; exit 1;) \
	  $(if $(BENCH_FAULT_UNIT_$(fault)),,echo "checks/bench_faults.mk names no unit bench for $(fault)"; exit 1;) \
	  $(call bench_fault_copy,$(fault)); \
	  $(foreach revision,base final,$(call bench_fault_run,$(fault),$(revision)); \
	    $(call bench_fault_unit,$(fault),$(BENCH_FAULT_UNIT_$(fault)),$(revision));))
	@echo "the testbench and the unit benches failed every planted fault in both revisions"
