SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_EFFORT ?= medium

# the tree builder's own options: a skew bound, which keeps it from spending
# skew on timing and holds the port registers within sign-off's 30 ps of the
# mean, and a sink slew that stays under 60 ps at the typical corner when it
# is met at the slow one
export CTS_ARGS := -max_skew 25 -max_sink_slew 50

# hold repair pads only the ends under its margin; by default it also pads
# ends that meet the margin narrowly
export HOLD_REPAIR_ARGS := -hold_missed_only

EQUIV_BUDGET_S ?= 1800

# $(call run_synthesis,LOG)
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# $(call run_layout,SCRIPT,LOG)
run_layout = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# simulations run on a pinned number of threads, several side by side
SIM_THREADS ?= 2

# $(call run_four_state,FILE_LIST,TOP,LOG)
run_four_state = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# $(call run_random_start,FILE_LIST,TOP,LOG,SEED,MODULE): MODULE in two states,
# its start values drawn at random from SEED
run_random_start = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) --two-state=random:$(4) --two-state-module $(5) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }

# $(call run_equivalence,LEVEL,NETLIST,FOLDER)
run_equivalence = EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equivalence.sh $(1) $(2) $(3)

synthesis_version = $(shell $(SYNTH_TOOL) --version 2>/dev/null)
layout_version = $(shell $(PNR_TOOL) --version 2>/dev/null | head -1)
