# hand-off views of both revisions of one variant
HANDOFF_ROOT ?= build/handoff$(VARIANT_SUFFIX)
HANDOFF_SOURCE ?= build
HANDOFF_RUNS ?= $(SIGNOFF_RUNS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
handoff_suffix_base := $(VARIANT_SUFFIX)
handoff_suffix_final := $(VARIANT_SUFFIX)-final

# a level shipped as changed in metal is read from its folders and sign-off
# run with the suffix -metal; every level is laid out in full in this release
handoff_change_canceller_slice :=
handoff_change_reference_unit :=
handoff_change_fragaria_sic :=

# routing layers and supply pin layer of each level
canceller_slice_HANDOFF_LAYERS := 5
reference_unit_HANDOFF_LAYERS := 5
fragaria_sic_HANDOFF_LAYERS := 7
canceller_slice_HANDOFF_MACROS := $(if $(VARIANT_SUFFIX),fakeram7_128x64,fakeram_256x64)
reference_unit_HANDOFF_MACROS := fakeram_256x64
fragaria_sic_HANDOFF_MACROS := $(PARTITIONS)
fragaria_sic_HANDOFF_LEF_CHECKS := --reserved

# header lines of the views that rest on the SRAM's typical view or on the
# partitions' abstracts, as Tcl lists
sram_note = {the SRAM $(1) has a typical view only, which serves every corner with a 10% derate}
partition_note := {the partitions canceller_slice and reference_unit enter as their own hand-off views}
estimate_note := {every timing figure in this file is therefore an estimate}
$(foreach name,$(PARTITIONS),$(eval $(name)_HANDOFF_LIBERTY_NOTE := $(call sram_note,$($(name)_HANDOFF_MACROS)) $(estimate_note)))
$(foreach name,$(PARTITIONS),$(eval $(name)_HANDOFF_NETLIST_NOTE := {the SRAMs are instances of the macro $($(name)_HANDOFF_MACROS)}))
fragaria_sic_HANDOFF_LIBERTY_NOTE := $(partition_note) $(foreach macro,$(MACROS),$(call sram_note,$(macro))) $(estimate_note)
fragaria_sic_HANDOFF_SPEF_NOTE := {the partitions are abstracts here, so couplings to their own wires are missing} \
  {and every figure in this file is an estimate}
fragaria_sic_HANDOFF_NETLIST_NOTE := {the partitions are instances, and their netlists are delivered beside this one}
canceller_slice_HANDOFF_LEF_NOTE := abstract of canceller_slice: pins, obstructions on M1 to M5, supply pins on the M5 straps
reference_unit_HANDOFF_LEF_NOTE := abstract of reference_unit: pins, obstructions on M1 to M5, supply pins on the M5 straps
fragaria_sic_HANDOFF_LEF_NOTE := abstract of fragaria_sic: pins, obstructions on M1 to M7 outside the reserved M7 bands, \
  supply pins on the M7 straps; over the partitions the obstructions rest on their abstracts

# the on-chip variation of every level's constraints, which the delivered
# models carry on every arc
HANDOFF_DERATES := 0.95 1.05

# $(call handoff_libraries,LEVEL,REVISION,CORNER)
# the top reads the partitions' models as written, with nominal delays,
# because its own constraints derate them like any cell
handoff_libraries = $(call cell_libs,$(3)) \
  $(if $(filter fragaria_sic,$(1)),$(foreach name,$(PARTITIONS),$(HANDOFF_ROOT)/work/$(2)/$(name)_$(3).lib),$(MACRO_LIBS))

# $(call handoff_session,LEVEL,REVISION,SCRIPT,LOG,SETTINGS)
handoff_session = HANDOFF_LEVEL=$(1) HANDOFF_DATABASE=$(handoff_$(1)_$(2)_SOURCE)/final.odb \
  HANDOFF_OUT=$(HANDOFF_ROOT)/$(2) HANDOFF_WORK=$(HANDOFF_ROOT)/work/$(2) $(5) \
  $(call run_layout,$(3),$(HANDOFF_ROOT)/work/$(2)/$(4))

# one level in one revision: $(call handoff_rules,LEVEL,REVISION)
define handoff_rules
handoff_$(1)_$(2)_SOURCE := $(HANDOFF_SOURCE)/$(1)$(handoff_suffix_$(2))$(handoff_change_$(1))
handoff_$(1)_$(2)_RUN := $(HANDOFF_RUNS)/$(1)$(handoff_suffix_$(2))$(handoff_change_$(1))
handoff_$(1)_$(2)_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_ROOT)/$(2)/$(1)_$(corner).,lib spef)) \
  $(addprefix $(HANDOFF_ROOT)/$(2)/$(1),.v .pg.v .lef .gds $(HANDOFF_MODES:%=.%.sdc))
handoff_$(2)_VIEWS += $$(handoff_$(1)_$(2)_VIEWS)

# the databases, abstracts and sign-off runs that make signoff leaves are
# tested, never built, so that a missing or stale one stops the hand-off
$(HANDOFF_ROOT)/work/$(2)/$(1).sig: FORCE | handoff-bad-inputs
	@mkdir -p $(HANDOFF_ROOT)/$(2) $(HANDOFF_ROOT)/work/$(2)
	@python3 flow/handoff/inputs.py $(1) $$(handoff_$(1)_$(2)_SOURCE) $$(handoff_$(1)_$(2)_RUN) \
	  $(if $(filter fragaria_sic,$(1)),$(foreach name,$(PARTITIONS),--partition $(name)=$(HANDOFF_SOURCE)/$(name)$(handoff_suffix_$(2))$(handoff_change_$(name)))) \
	  $(if $(handoff_change_$(1)),--routed-stamp metal.sig) --command "make signoff"
	@$$(call signature,$$(addprefix $$(handoff_$(1)_$(2)_SOURCE)/,final.odb final.def final.gds $(1).lef) \
	  $$(foreach corner,$(HANDOFF_CORNERS),$$(handoff_$(1)_$(2)_RUN)/parasitics/$$(corner).spef) \
	  $(HANDOFF_MODES:%=constraints/$(1).%.sdc),$(layout_version))

# timing model and parasitics of each corner, and at SS the netlists
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(2)/$(1)_$(corner).lib $(HANDOFF_ROOT)/$(2)/$(1)_$(corner).spef) \
$(HANDOFF_ROOT)/$(2)/$(1).v $(HANDOFF_ROOT)/$(2)/$(1).pg.v &: $(HANDOFF_ROOT)/work/$(2)/$(1).sig \
  $(if $(filter fragaria_sic,$(1)),$(foreach name,$(PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(2)/$(name)_$(corner).lib))) \
  flow/handoff/views.tcl flow/handoff/header.tcl flow/handoff.mk
	@echo "timing views of $(1) ($(2))"
	@$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_session,$(1),$(2),flow/handoff/views.tcl,$(1)_$(corner).log,\
	  HANDOFF_CORNER=$(corner) HANDOFF_SDC=constraints/$(1).func.sdc HANDOFF_DERATES="$(HANDOFF_DERATES)" \
	  HANDOFF_PARASITICS=$$(handoff_$(1)_$(2)_RUN)/parasitics/$(corner).spef \
	  HANDOFF_LIBRARIES="$(call handoff_libraries,$(1),$(2),$(corner))" \
	  HANDOFF_LIBERTY_NOTE='$$($(1)_HANDOFF_LIBERTY_NOTE)' HANDOFF_SPEF_NOTE='$$($(1)_HANDOFF_SPEF_NOTE)' \
	  HANDOFF_NETLIST_NOTE='$$($(1)_HANDOFF_NETLIST_NOTE)') &&) true

# constraints of each mode, resolved on the routed layout
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ROOT)/$(2)/$(1).$(mode).sdc) &: $(HANDOFF_ROOT)/work/$(2)/$(1).sig \
  $(if $(filter fragaria_sic,$(1)),$(foreach name,$(PARTITIONS),$(HANDOFF_ROOT)/$(2)/$(name)_SS.lib)) \
  flow/handoff/constraints.tcl flow/handoff/header.tcl flow/handoff.mk
	@echo "constraints of $(1) ($(2))"
	@$(foreach mode,$(HANDOFF_MODES),$$(call handoff_session,$(1),$(2),flow/handoff/constraints.tcl,$(1)_$(mode).log,\
	  HANDOFF_MODE=$(mode) HANDOFF_SDC=constraints/$(1).$(mode).sdc \
	  HANDOFF_PARASITICS=$$(handoff_$(1)_$(2)_RUN)/parasitics/SS.spef \
	  HANDOFF_LIBRARIES="$(call handoff_libraries,$(1),$(2),SS)") &&) true

# the abstract, checked, and the merged GDS
$(HANDOFF_ROOT)/$(2)/$(1).lef: $(HANDOFF_ROOT)/work/$(2)/$(1).sig flow/handoff/check_lef.py flow/handoff.mk
	@python3 flow/handoff/check_lef.py $(1) $$(handoff_$(1)_$(2)_SOURCE)/$(1).lef $$(handoff_$(1)_$(2)_SOURCE)/final.def $$@ \
	  --top-layer $($(1)_HANDOFF_LAYERS) --supply-layer M$($(1)_HANDOFF_LAYERS) $($(1)_HANDOFF_LEF_CHECKS) \
	  --note "$($(1)_HANDOFF_LEF_NOTE)"

$(HANDOFF_ROOT)/$(2)/$(1).gds: $(HANDOFF_ROOT)/work/$(2)/$(1).sig
	@cp $$(handoff_$(1)_$(2)_SOURCE)/final.gds $$@
endef
$(foreach revision,base final,$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level),$(revision)))))

# outlines, pins, macro places and supply grids of the two revisions
$(HANDOFF_ROOT)/revisions.txt: $(foreach revision,base final,$(LEVELS:%=$(HANDOFF_ROOT)/work/$(revision)/%.sig)) \
  checks/compare_revisions.py
	@$(foreach level,$(LEVELS),python3 checks/compare_revisions.py $(level) \
	  $(handoff_$(level)_base_SOURCE)/final.def $(handoff_$(level)_final_SOURCE)/final.def \
	  $(addprefix --macro ,$($(level)_HANDOFF_MACROS)) >> $@.new || { cat $@.new; rm $@.new; exit 1; };) mv $@.new $@
	@cat $@

.PHONY: handoff
handoff: $(handoff_base_VIEWS) $(handoff_final_VIEWS) $(HANDOFF_ROOT)/revisions.txt
	@echo "hand-off views in $(HANDOFF_ROOT)/base and $(HANDOFF_ROOT)/final"

# the hand-off's checks on inputs with planted faults, which run before any
# view is written: each check must fail with exactly the FAIL lines that its
# case lists, FOLDER standing for the scratch folder
HANDOFF_BAD := $(HANDOFF_ROOT)/bad_inputs
handoff_cases := tests/cases

# $(call handoff_planted,REPORT,FAILURES)
handoff_planted = diff <(grep '^FAIL' $(1)) <(sed 's|FOLDER|$(HANDOFF_BAD)|' $(2)) \
  || { echo "the check did not fail as planted in $(2)"; exit 1; }

# a level's inputs as stand-ins, with the stale stamps and sign-off report of
# the case: $(call handoff_stand_ins,FOLDER)
handoff_stand_ins = mkdir -p $(1)/fragaria_sic-final/stamps $(1)/canceller_slice-final $(1)/run/parasitics; \
  for file in $(addprefix fragaria_sic-final/,final.odb final.def final.gds fragaria_sic.lef) \
    $(addprefix canceller_slice-final/,canceller_slice.lef $(HANDOFF_CORNERS:%=canceller_slice_%.lib)) \
    $(HANDOFF_CORNERS:%=run/parasitics/%.spef); do \
    cp $(handoff_cases)/handoff_inputs_bad/stand_in.txt $(1)/$$file; \
  done; \
  cp $(handoff_cases)/handoff_inputs_bad/views.sig $(handoff_cases)/handoff_inputs_bad/finish.sig $(1)/fragaria_sic-final/stamps; \
  cp $(handoff_cases)/handoff_inputs_bad/report.json $(1)/run; \
  touch -d 2000-01-01 $(1)/fragaria_sic-final/final.gds

.PHONY: handoff-bad-inputs
handoff-bad-inputs:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@echo "abstract check of $(handoff_cases)/handoff_lef_bad, with M7 shapes in the reserved bands"
	@! python3 flow/handoff/check_lef.py fragaria_sic $(handoff_cases)/handoff_lef_bad/fragaria_sic.lef \
	  $(handoff_cases)/handoff_lef_bad/fragaria_sic.def $(HANDOFF_BAD)/fragaria_sic.lef --top-layer 7 --supply-layer M7 \
	  --reserved > $(HANDOFF_BAD)/lef.txt
	@$(call handoff_planted,$(HANDOFF_BAD)/lef.txt,$(handoff_cases)/handoff_lef_bad/failures.txt)
	@echo "input test of $(handoff_cases)/handoff_inputs_bad, stale and with a missing parasitics file"
	@$(call handoff_stand_ins,$(HANDOFF_BAD)/stale)
	@$(call handoff_stand_ins,$(HANDOFF_BAD)/missing)
	@rm $(HANDOFF_BAD)/missing/run/parasitics/TT.spef
	@for case in stale missing; do \
	  ! python3 flow/handoff/inputs.py fragaria_sic $(HANDOFF_BAD)/$$case/fragaria_sic-final $(HANDOFF_BAD)/$$case/run \
	    --partition canceller_slice=$(HANDOFF_BAD)/$$case/canceller_slice-final --command "make signoff" \
	    > $(HANDOFF_BAD)/inputs_$$case.txt || exit 1; \
	  $(call handoff_planted,$(HANDOFF_BAD)/inputs_$$case.txt,$(handoff_cases)/handoff_inputs_bad/failures_$$case.txt); \
	done
	@echo "Liberty comparison of $(handoff_cases)/handoff_liberty_bad, whose delays lack the derate"
	@! python3 flow/handoff/compare_liberty.py compare $(handoff_cases)/handoff_liberty_bad/model_SS.lib \
	  $(handoff_cases)/handoff_liberty_bad/layout_SS.tsv $(HANDOFF_BAD)/liberty.txt --corner SS > /dev/null
	@$(call handoff_planted,$(HANDOFF_BAD)/liberty.txt,$(handoff_cases)/handoff_liberty_bad/failures.txt)
	@grep -q '^clock_to_output_max .* largest difference   20.0 ps' $(HANDOFF_BAD)/liberty.txt
	@! grep -E '^(setup|hold) .* largest difference +[1-9]' $(HANDOFF_BAD)/liberty.txt
	@echo "the same model with its delays derated, which must pass"
	@python3 flow/handoff/derate_liberty.py $(handoff_cases)/handoff_liberty_bad/model_SS.lib $(HANDOFF_BAD)/derated_SS.lib \
	  --early $(word 1,$(HANDOFF_DERATES)) --late $(word 2,$(HANDOFF_DERATES)) > /dev/null
	@python3 flow/handoff/compare_liberty.py compare $(HANDOFF_BAD)/derated_SS.lib \
	  $(handoff_cases)/handoff_liberty_bad/layout_SS.tsv $(HANDOFF_BAD)/liberty_derated.txt --corner SS
	@grep -h '^FAIL' $(HANDOFF_BAD)/lef.txt $(HANDOFF_BAD)/inputs_*.txt $(HANDOFF_BAD)/liberty.txt
	@echo "every hand-off check failed its bad input as planted"

# a level's timing model, the top's unless COMPARE_LEVEL names another,
# against the routed level at SS and FF, in the conditions that the model is
# written in, derates included. Below the top the partitions enter with the
# nominal delays that the top's constraints derate.
COMPARE_LEVEL ?= fragaria_sic
COMPARE_REVISION ?= $(REVISION)
COMPARE_MODEL ?= $(HANDOFF_ROOT)/$(COMPARE_REVISION)/$(COMPARE_LEVEL)
COMPARE_PARTITION_VIEWS ?= $(HANDOFF_ROOT)/work/$(COMPARE_REVISION)
COMPARE_PARASITICS ?= $(handoff_$(COMPARE_LEVEL)_$(COMPARE_REVISION)_RUN)/parasitics/CORNER.spef
COMPARE_OUT ?= $(HANDOFF_ROOT)/compare/$(COMPARE_REVISION)/$(COMPARE_LEVEL)
compare_macro_libs = $(if $(filter fragaria_sic,$(COMPARE_LEVEL)),$(foreach name,$(PARTITIONS),$(COMPARE_PARTITION_VIEWS)/$(name)_$${corner}.lib),$(MACRO_LIBS))
COMPARE_LIMIT ?= 5
COMPARE_SLEW ?= 0

.PHONY: compare-liberty
compare-liberty:
	@mkdir -p $(COMPARE_OUT)
	@failed=0; for corner in SS FF; do \
	  model=$(COMPARE_MODEL)_$$corner.lib; \
	  test -f $$model || { echo "compare_liberty: $$model is missing; make handoff writes it"; exit 1; }; \
	  python3 flow/handoff/compare_liberty.py ports $$model $(COMPARE_OUT)/ports_$$corner.tsv > /dev/null || exit 1; \
	  libraries="$(call cell_libs,$${corner}) $(compare_macro_libs)"; \
	  ( export COMPARE_CORNER=$$corner COMPARE_SLEW=$(COMPARE_SLEW) COMPARE_OUT=$(COMPARE_OUT) COMPARE_LIBRARIES="$$libraries" \
	    COMPARE_DATABASE=$(handoff_$(COMPARE_LEVEL)_$(COMPARE_REVISION)_SOURCE)/final.odb \
	    COMPARE_PARASITICS=$(subst CORNER,$${corner},$(COMPARE_PARASITICS)) \
	    COMPARE_SDC=constraints/$(COMPARE_LEVEL).func.sdc COMPARE_PORTS=$(COMPARE_OUT)/ports_$$corner.tsv; \
	    $(call run_layout,flow/handoff/compare_liberty.tcl,$(COMPARE_OUT)/layout_$$corner.log) ) || exit 1; \
	  python3 flow/handoff/compare_liberty.py compare $$model $(COMPARE_OUT)/layout_$$corner.tsv \
	    $(COMPARE_OUT)/liberty_$$corner.txt --corner $$corner --slew $(COMPARE_SLEW) --limit $(COMPARE_LIMIT) || failed=1; \
	done; exit $$failed

# generated tables of the integration notes; INTEGRATION_MADE_BY names the
# runs that made the databases, and INTEGRATION_FLAGS=--allow-missing marks
# a figure without a source instead of stopping
INTEGRATION_TABLES ?= doc/integration_tables$(VARIANT_SUFFIX).rst
INTEGRATION_FLAGS ?=

.PHONY: integration-notes
integration-notes:
	@$(if $(INTEGRATION_MADE_BY),,echo "integration-notes: name the runs that made the databases in INTEGRATION_MADE_BY"; exit 1)
	@python3 flow/handoff/integration_tables.py --handoff $(HANDOFF_ROOT) --source $(HANDOFF_SOURCE) --runs $(HANDOFF_RUNS) \
	  $(foreach level,$(LEVELS),$(if $(handoff_change_$(level)),--change $(level)=$(handoff_change_$(level)))) \
	  --variant "$(VARIANT_SUFFIX)" --made-by "$(INTEGRATION_MADE_BY)" --pending tb/pending --out $(INTEGRATION_TABLES) $(INTEGRATION_FLAGS)
