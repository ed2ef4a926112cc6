# the testbench and model of both variants, patched from the locked ones into
# build/bench-46, where the 46.08 MS/s designs name them; the patched bench
# must pass every run in both variants and both revisions
BENCH_VARIANT_OUT ?= build/bench-46
BENCH_VARIANT_RUNS := workload sets core_reset axi_reset reset_length history phase overrun fullscale registers backpressure metal

# the RTL and SRAM models of each variant's runs
variant_30_DEFINES :=
variant_46_DEFINES := FRAGARIA_46
variant_30_RTL ?= rtl
variant_46_RTL ?= rtl
variant_30_MODELS ?= tb/models
variant_46_MODELS ?= tb/models

# $(call bench_variant_apply,FOLDER,SOURCE): the locked bench and model of
# SOURCE/tb with their patches, written into FOLDER; a patch must apply
# exactly. The patched file goes to the standard output, since patch refuses
# an output path through a symbolic link such as a linked build folder
bench_variant_apply = mkdir -p $(1) && rm -f $(1)/fragaria_model.sv $(1)/fragaria_tb.sv || exit 1; \
  for name in fragaria_model fragaria_tb; do \
    patch -s -f -F 0 -r - -p1 -o - $(2)/tb/$$name.sv < tb/variant_46/$$name.patch > $(1)/$$name.sv \
      || { echo "FAIL bench_variant: tb/variant_46/$$name.patch does not apply to $(2)/tb/$$name.sv"; rm -f $(1)/$$name.sv; exit 1; }; \
  done

# $(call bench_variant_sources,VARIANT)
bench_variant_sources = $(variant_$(1)_RTL)/fragaria_pkg.sv \
  $(sort $(wildcard $(addprefix $(variant_$(1)_RTL)/,common/*.sv reference/*.sv slice/*.sv top/*.sv))) \
  $(sort $(wildcard $(variant_$(1)_MODELS)/*.sv))

# $(call bench_variant_run,VARIANT,REVISION,RUN): the run's log must end in BENCH PASS
bench_variant_run = folder=$(BENCH_VARIANT_OUT)/$(1)-$(2); mkdir -p $$folder; \
  printf '%s\n' $(variant_$(1)_DEFINES:%=+define+%) $(if $(filter final,$(2)),+define+FRAGARIA_FINAL) +incdir+$(BENCH_VARIANT_OUT) \
    $(call bench_variant_sources,$(1)) $(BENCH_VARIANT_OUT)/fragaria_model.sv $(BENCH_VARIANT_OUT)/fragaria_tb.sv \
    +test=$(3) > $$folder/$(3).f; \
  ( $(call run_four_state,$$folder/$(3).f,fragaria_tb,$$folder/$(3).log) ) > /dev/null; \
  if ! tail -n 1 $$folder/$(3).log | grep -qx 'BENCH PASS'; then \
    echo "FAIL bench_variant $(1) $(2) $(3): $$(tail -n 1 $$folder/$(3).log)"; grep -m 5 '^ERROR' $$folder/$(3).log; exit 1; fi; \
  echo "$(1) $(2) $(3): BENCH PASS $$(grep -E '^FIGURE' $$folder/$(3).log | tr '\n' ' ')"

.PHONY: bench-variant-sources check-bench-variant check-bench-variant-30 check-bench-variant-46
bench-variant-sources:
	@$(call bench_variant_apply,$(BENCH_VARIANT_OUT),.)
	@echo "patched testbench and model in $(BENCH_VARIANT_OUT)"

check-bench-variant: check-bench-variant-30 check-bench-variant-46

check-bench-variant-30 check-bench-variant-46: check-bench-variant-%: bench-variant-sources
	@$(if $(run_four_state),,echo "FAIL bench_variant: tools/tools.mk defines no run_four_state"; exit 1)
	@$(foreach revision,base final,$(foreach run,$(BENCH_VARIANT_RUNS),$(call bench_variant_run,$*,$(revision),$(run));))
	@echo "the patched testbench passed its $(words $(BENCH_VARIANT_RUNS)) runs in both revisions at variant $*"
