THREADS ?= 4
REVISION ?= base
VARIANT ?= 30

PARTITIONS := canceller_slice reference_unit
LEVELS := $(PARTITIONS) fragaria_sic

include tools/tools.mk

SHELL := bash
empty :=
space := $(empty) $(empty)
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# the sample rate's variant (30.72 or 46.08 MS/s) names its build folders and
# configurations, and the revision follows it
ifeq ($(VARIANT),30)
VARIANT_SUFFIX :=
VARIANT_DEFINES :=
else ifeq ($(VARIANT),46)
VARIANT_SUFFIX := _46
VARIANT_DEFINES := FRAGARIA_46
else
$(error VARIANT must be 30 or 46)
endif
ifeq ($(REVISION),base)
REVISION_SUFFIX :=
else ifeq ($(REVISION),final)
REVISION_SUFFIX := -final
else
$(error REVISION must be base or final)
endif
BUILD_SUFFIX := $(VARIANT_SUFFIX)$(REVISION_SUFFIX)
base_DEFINES := $(VARIANT_DEFINES)
final_DEFINES := $(VARIANT_DEFINES) FRAGARIA_FINAL
RTL_DEFINES := $($(REVISION)_DEFINES)

# platform and libraries
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# the 46.08 MS/s variant's slices hold fakeram7_128x64 beside the reference
# unit's fakeram_256x64
MACROS := fakeram_256x64 $(if $(VARIANT_SUFFIX),fakeram7_128x64)
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
VOLTAGE_THRESHOLDS := LVT RVT SLVT

# $(call cell_libs,CORNER) with CORNER one of SS, TT, FF
cell_libs = $(foreach vt,$(VOLTAGE_THRESHOLDS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# the SRAMs have a typical view only, which serves every corner
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)

# fractional drive strengths crowd the pins; DFFHQx4 has no scan twin;
# scan flops and clock gates come only from the scan stage and the RTL
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

SIGNOFF ?= signoff
SIGNOFF_LOCK ?= /tmp/fragaria-signoff.lock
signoff_revision = -D revision=$(REVISION)

# levels
canceller_slice_RTL := $(sort $(wildcard rtl/slice/*.sv))
reference_unit_RTL := $(sort $(wildcard rtl/reference/*.sv))
fragaria_sic_RTL := $(canceller_slice_RTL) $(reference_unit_RTL) $(sort $(wildcard rtl/top/*.sv))
fragaria_sic_BLACKBOXES := $(PARTITIONS)
$(foreach level,$(LEVELS),$(eval $(level)_RESETS := core_rst_n))
fragaria_sic_RESETS += axi_rst_n
RTL_COMMON := rtl/fragaria_pkg.sv $(sort $(wildcard rtl/common/*.sv))

$(foreach level,$(LEVELS),$(eval $(level)_SDC ?= constraints/$(level).func.sdc))
$(foreach level,$(LEVELS),$(eval $(level)_DIR := build/$(level)$(BUILD_SUFFIX)))
$(foreach level,$(LEVELS),$(eval $(level)_base_DIR := build/$(level)$(VARIANT_SUFFIX)))
$(foreach level,$(LEVELS),$(eval $(level)_final_DIR := build/$(level)$(VARIANT_SUFFIX)-final))
$(foreach level,$(LEVELS),$(eval $(level)_CONFIG := signoff/$(level)$(VARIANT_SUFFIX).toml))

# the 46.08 MS/s variant's designs name the testbench and model patched from
# the locked ones, which every sign-off run of that variant needs first
BENCH_SOURCES := $(if $(VARIANT_SUFFIX),bench-variant-sources)

# settings of every stage, exported to the tools
export PLATFORM_DIR TECH_LEF SC_LEF DONT_USE_CELLS SYNTH_EFFORT
export ADDITIONAL_LEFS := $(MACRO_LEFS)
export MACRO_LIB_FILES := $(MACRO_LIBS)
export LIB_FILES := $(call cell_libs,SS)
export LIB_FILES_TT := $(call cell_libs,TT)
export LIB_FILES_FF := $(call cell_libs,FF)
export SDC_READ_DIR := /opt/signoff
export NUM_CORES := $(THREADS)
export TMPDIR := /tmp

# $(call level_env,LEVEL)
level_env = DESIGN_NAME=$(1) RESULTS_DIR=$($(1)_DIR) REPORTS_DIR=$($(1)_DIR)/reports \
  SDC_FILE=$($(1)_SDC) REVISION=$(REVISION) VARIANT=$(VARIANT)

# $(call signature,FILES,WORDS) rewrites $@ only when the content changes,
# so that a stage reruns on a change of its inputs and never on a date alone;
# the scratch file is the shell's own, since makes of both revisions can
# test a shared stamp at once
signature = mkdir -p $(@D); \
  { sha256sum $(1); echo '$(2)'; } > $@.$$$$.new; \
  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

.PHONY: FORCE help
FORCE:

help:
	@echo "make synth-LEVEL       synthesis; LEVEL is $(LEVELS)"
	@echo "make floorplan-NAME    outline, macros, pins, taps and grid; NAME is $(PARTITIONS)"
	@echo "make scan-NAME         scan flops in place of the plain ones"
	@echo "make gplace-NAME       global placement and scan chains"
	@echo "make place-NAME        detailed placement and timing at the slow corner"
	@echo "make cts-NAME          clock tree, setup and hold repair at the slow and fast corners"
	@echo "make groute-NAME       global route, its congestion and repair"
	@echo "make route-NAME        detailed route, decap and filler cells"
	@echo "make eco-NAME          repair of what the extracted routed design still misses"
	@echo "make finish-NAME       final database, DEF, netlist and GDS"
	@echo "make views-NAME        abstract and timing views for the top"
	@echo "make signoff-NAME      the sign-off run of a partition"
	@echo "make signoff           both revisions of every level to GDS, their sign-off runs and checks"
	@echo "make ci-flow           flow of canceller_slice through detailed placement, with its checks"
	@echo "make ci-equivalence    that netlist against the RTL"
	@echo "make ci                every check of continuous integration"
	@echo "variables: REVISION=$(REVISION) (base or final), THREADS=$(THREADS)"

# synthesis of one level in one revision: $(call synthesis_rules,LEVEL,REVISION)
define synthesis_rules
$($(1)_$(2)_DIR)/stamps/synth.sig: FORCE
	@$$(call signature,$(RTL_COMMON) $($(1)_RTL) $($(1)_SDC) tools/synth.tcl $(LIB_FILES) $(MACRO_LIBS),$($(2)_DEFINES) $($(1)_BLACKBOXES) $($(1)_RESETS) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(synthesis_version))

$($(1)_$(2)_DIR)/synth.v: $($(1)_$(2)_DIR)/stamps/synth.sig
	@mkdir -p $($(1)_$(2)_DIR)/reports $($(1)_$(2)_DIR)/logs
	@echo "synthesis of $(1) ($(2))"
	@DESIGN_NAME=$(1) RESULTS_DIR=$($(1)_$(2)_DIR) REPORTS_DIR=$($(1)_$(2)_DIR)/reports SDC_FILE=$($(1)_SDC) \
	  RTL_FILES="$(RTL_COMMON) $($(1)_RTL)" RTL_DEFINES="$($(2)_DEFINES)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	  RESET_INPUTS="$($(1)_RESETS)" $$(call run_synthesis,$($(1)_$(2)_DIR)/logs/1_synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $($(1)_$(2)_DIR)/reports/synth_results.txt
endef
$(foreach level,$(LEVELS),$(foreach revision,base final,$(eval $(call synthesis_rules,$(level),$(revision)))))
$(foreach level,$(LEVELS),$(eval synth-$(level): $($(level)_DIR)/synth.v))
.PHONY: $(addprefix synth-,$(LEVELS))

# layout stages: $(call stage_rules,NAME,STAGE,INPUT,OUTPUT,SCRIPTS[,SCRIPT]);
# SCRIPT is flow/common/STAGE.tcl unless given, and a level's estimates.tcl
# counts among the inputs of every stage
define stage_rules
.PHONY: $(2)-$(1)
$(2)-$(1): $($(1)_DIR)/$(4)

$($(1)_DIR)/stamps/$(2).sig: $($(1)_DIR)/$(3) FORCE
	@$$(call signature,$($(1)_DIR)/$(3) $($(1)_SDC) flow/common/setup.tcl $(or $(6),flow/common/$(2).tcl) $(wildcard flow/$(1)/estimates.tcl) $(5),$(layout_version))

$($(1)_DIR)/$(4): $($(1)_DIR)/stamps/$(2).sig
	@mkdir -p $($(1)_DIR)/reports $($(1)_DIR)/logs
	@echo "$(2) of $(1) ($(REVISION))"
	@$(call level_env,$(1)) $$(call run_layout,$(or $(6),flow/common/$(2).tcl),$($(1)_DIR)/logs/$(2).log)
endef

# kit views that the GDS is merged from
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# both revisions size the outline from the final revision's area, so that
# outlines, pins and macros are the same in both; from the clock tree on,
# the stages time the slow and the fast corner together
define partition_rules
$(call stage_rules,$(1),floorplan,synth.v,2_floorplan.odb,flow/common/pins.tcl flow/common/pdn.tcl $(wildcard flow/$(1)/floorplan.tcl) $($(1)_final_DIR)/synth_area.txt)
$($(1)_DIR)/stamps/floorplan.sig: $($(1)_final_DIR)/synth.v
$($(1)_DIR)/2_floorplan.odb: export SIZING_AREA := $($(1)_final_DIR)/synth_area.txt
$(call stage_rules,$(1),scan,2_floorplan.odb,3_scan.odb,)
$(call stage_rules,$(1),gplace,3_scan.odb,4_gplace.odb,flow/common/scan_chains.tcl $(wildcard flow/$(1)/regions.tcl))
$(call stage_rules,$(1),place,4_gplace.odb,5_place.odb,flow/common/spares.tcl)
$(call stage_rules,$(1),cts,5_place.odb,6_cts.odb,tools/tools.mk constraints/$(1).shift.sdc)
$(call stage_rules,$(1),groute,6_cts.odb,7_groute.odb,flow/common/useful_skew.tcl constraints/$(1).shift.sdc)
$(call stage_rules,$(1),route,7_groute.odb,8_route.odb,)
$(call stage_rules,$(1),eco,8_route.odb,9_eco.odb,constraints/$(1).shift.sdc)
$(call stage_rules,$(1),finish,9_eco.odb,final.odb,)
# every timed stage from global placement on sees both corners; set on the
# later stages alone, it reached the earlier ones only when make built them on
# the way, so a stage's result depended on the target that was asked for
$(addprefix $($(1)_DIR)/,4_gplace.odb 5_place.odb 6_cts.odb 7_groute.odb 8_route.odb 9_eco.odb final.odb): export TIMING_CORNERS := SS FF

# the GDS: the routed design with the kit's cells merged in
.PHONY: gds-$(1)
finish-$(1): $($(1)_DIR)/final.gds
gds-$(1): $($(1)_DIR)/final.gds

$($(1)_DIR)/final.gds: $($(1)_DIR)/final.odb flow/common/gds.py
	@echo "GDS of $(1) ($(REVISION))"
	@klayout -zz -r flow/common/gds.py -rd design=$(1) -rd design_def=$($(1)_DIR)/final.def -rd out=$$@ \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd empty='$(subst $(space),|,$(strip $(MACROS)))' > $($(1)_DIR)/logs/gds.log 2>&1 || { tail -20 $($(1)_DIR)/logs/gds.log; exit 1; }

# sign-off's parasitics of the routed design, from its extraction alone,
# so that the top times each partition by the wires that sign-off sees
.PHONY: parasitics-$(1)
parasitics-$(1): $($(1)_DIR)/signoff-parasitics/parasitics/SS.spef

$($(1)_DIR)/stamps/parasitics.sig: $($(1)_DIR)/final.odb FORCE
	@$$(call signature,$($(1)_DIR)/final.def $($(1)_CONFIG) $($(1)_CONFIG:.toml=.limits.toml) signoff/revisions/$(REVISION).toml,$$(shell $(SIGNOFF) --version))

$(foreach corner,SS TT FF,$($(1)_DIR)/signoff-parasitics/parasitics/$(corner).spef) &: $($(1)_DIR)/stamps/parasitics.sig | $(BENCH_SOURCES)
	@echo "parasitics of $(1) ($(REVISION))"
	@$(SIGNOFF) run $($(1)_CONFIG) $(signoff_revision) -D build=$($(1)_DIR) -j $(THREADS) --only parasitics \
	  --out $($(1)_DIR)/signoff-parasitics > $($(1)_DIR)/logs/parasitics.log 2>&1 || { tail -20 $($(1)_DIR)/logs/parasitics.log; exit 1; }

# abstract and timing views for the top from the routed design and those
# parasitics, each corner in a session of its own
.PHONY: views-$(1) abstract-$(1)
views-$(1): $($(1)_DIR)/$(1).lef
abstract-$(1): views-$(1)

$($(1)_DIR)/stamps/views.sig: $($(1)_DIR)/final.odb $(foreach corner,SS TT FF,$($(1)_DIR)/signoff-parasitics/parasitics/$(corner).spef) FORCE
	@$$(call signature,$($(1)_DIR)/final.odb $(foreach corner,SS TT FF,$($(1)_DIR)/signoff-parasitics/parasitics/$(corner).spef) \
	  $($(1)_SDC) flow/common/setup.tcl flow/common/abstract.tcl,$(layout_version))

$($(1)_DIR)/$(1).lef: $($(1)_DIR)/stamps/views.sig
	@echo "views of $(1) ($(REVISION))"
	@$(call level_env,$(1)) CORNER=FF VIEW_PARASITICS=$($(1)_DIR)/signoff-parasitics/parasitics/FF.spef \
	  $$(call run_layout,flow/common/abstract.tcl,$($(1)_DIR)/logs/abstract_FF.log)
	@$(call level_env,$(1)) CORNER=TT VIEW_PARASITICS=$($(1)_DIR)/signoff-parasitics/parasitics/TT.spef \
	  $$(call run_layout,flow/common/abstract.tcl,$($(1)_DIR)/logs/abstract_TT.log)
	@$(call level_env,$(1)) CORNER=SS VIEW_PARASITICS=$($(1)_DIR)/signoff-parasitics/parasitics/SS.spef \
	  $$(call run_layout,flow/common/abstract.tcl,$($(1)_DIR)/logs/abstract_SS.log)

# a small picture of the routed partition for runs/, in 32 colours
.PHONY: picture-$(1)
picture-$(1): $($(1)_DIR)/final.odb
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$($(1)_DIR)/final.def PICTURE_HIDDEN=Nets/Signal PICTURE_PNG=$(abspath $($(1)_DIR)/reports/final.png) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl > $($(1)_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $($(1)_DIR)/logs/picture.log; exit 1; }
	@convert $($(1)_DIR)/reports/final.png -colors 32 runs/$(1)$(BUILD_SUFFIX).png
	@echo "wrote runs/$(1)$(BUILD_SUFFIX).png"

# sign-off, one whole run on the machine at a time
.PHONY: signoff-$(1)
signoff-$(1): $($(1)_DIR)/final.gds | $(BENCH_SOURCES)
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run $($(1)_CONFIG) $(signoff_revision) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-runs/$(1)$(BUILD_SUFFIX)

.PHONY: check-gplace-$(1) equivalence-$(1)
check-gplace-$(1): $($(1)_DIR)/4_gplace.odb
	@echo "checks of $(1) after global placement"
	@$(call level_env,$(1)) $$(call run_layout,flow/common/check_gplace.tcl,$($(1)_DIR)/logs/check_gplace.log)
	@tail -n 8 $($(1)_DIR)/reports/check_gplace.txt

equivalence-$(1): $($(1)_DIR)/5_place.odb
	@echo "equivalence of $(1) after detailed placement against the RTL"
	@$(call level_env,$(1)) RTL_FILES="$(RTL_COMMON) $($(1)_RTL)" RTL_DEFINES="$(RTL_DEFINES)" \
	  $$(call run_equivalence,$(1),$($(1)_DIR)/5_place.v,$($(1)_DIR)/equivalence)
endef
$(foreach name,$(PARTITIONS),$(eval $(call partition_rules,$(name))))

# sign-off of both variants in both revisions: every level laid out from the
# RTL to GDS, its whole sign-off run, its power on the full-scale workload and
# the project's own checks, the footprint of release 1.3 among them.
# A run is named VARIANT-REVISION (30-base, 30-final, 46-base, 46-final). The
# two revisions of a variant run side by side at every step, and in each the
# partitions' layouts and sign-off runs too, each with THREADS threads; the
# 46.08 MS/s variant follows the 30.72 MS/s one at each step. Every item runs
# in a make of its own and adds one line to the summary; an item whose layout
# failed is not run and counts as failed.
SIGNOFF_SUMMARY_DIR := build/signoff-summary
SIGNOFF_SUMMARY := $(SIGNOFF_SUMMARY_DIR)/summary.txt
SIGNOFF_VARIANTS := 30 46

# each item's output goes to its log, except in a dry run (make -n)
signoff_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

# a run's variant and revision
run_variant = $(firstword $(subst -, ,$(1)))
run_revision = $(lastword $(subst -, ,$(1)))

# $(call signoff_item,RUN,ITEM,NEEDED,GOALS[,VARIABLES]); NEEDED lists
# items as RUN:ITEM
signoff_item = log=$(SIGNOFF_SUMMARY_DIR)/$(1)-$(subst /,-,$(2)).log; \
  blocked=""; for need in $(3); do \
    grep -q "^FAIL $${need/:/ }\( \|:\|$$\)" $(SIGNOFF_SUMMARY) && blocked="$$blocked $${need/:/ }"; \
  done; \
  if [ -n "$$blocked" ]; then line="FAIL $(1) $(2): not run, as$$blocked failed"; \
  elif $(MAKE) --no-print-directory VARIANT=$(call run_variant,$(1)) REVISION=$(call run_revision,$(1)) THREADS=$(THREADS) $(5) $(4) \
    $(if $(signoff_dry_run),,> $$log 2>&1); then line="PASS $(1) $(2)"; \
  else line="FAIL $(1) $(2): see $$log"; fi; \
  echo "$$line" >> $(SIGNOFF_SUMMARY); echo "$$line"

# a whole sign-off run of a level here takes at most about 5 GB, so the
# runs of both revisions go side by side, each under a lock of its own:
# $(call run_lock,RUN,LEVEL)
run_lock = SIGNOFF_LOCK=$(basename $(SIGNOFF_LOCK))-$(2)-$(1).lock

# the scan and SLVT checks read the routed netlists
final_netlists = CHECK_STAGE=final CHECK_PARTITION_STAGE=final

# the layouts of one run: $(call run_layouts,RUN)
define run_layouts
( $(call signoff_item,$(1),layout/canceller_slice,,finish-canceller_slice views-canceller_slice) ) & \
  ( $(call signoff_item,$(1),layout/reference_unit,,finish-reference_unit views-reference_unit) ) & wait; \
  $(call signoff_item,$(1),layout/fragaria_sic,$(1):layout/canceller_slice $(1):layout/reference_unit,finish-fragaria_sic views-fragaria_sic)
endef

# the whole sign-off runs of one run, the partitions' side by side, each
# under a lock of its own: $(call run_signoffs,RUN)
define run_signoffs
( $(call signoff_item,$(1),signoff/reference_unit,$(1):layout/reference_unit,signoff-reference_unit,$(call run_lock,$(1),reference_unit)) ) & \
  ( $(call signoff_item,$(1),signoff/canceller_slice,$(1):layout/canceller_slice,signoff-canceller_slice,$(call run_lock,$(1),canceller_slice)) ) & wait; \
  $(call signoff_item,$(1),signoff/fragaria_sic,$(1):layout/fragaria_sic,signoff-fragaria_sic,$(call run_lock,$(1),fragaria_sic))
endef

# each level's power on the full-scale workload, judged by sign-off's power
# and goals checks against the locked goals; the top counts the partitions'
# full-scale figures: $(call run_full_scale,RUN)
define run_full_scale
( $(call signoff_item,$(1),full_scale/reference_unit,$(1):layout/reference_unit,full-scale-reference_unit,$(call run_lock,$(1),reference_unit)) ) & \
  ( $(call signoff_item,$(1),full_scale/canceller_slice,$(1):layout/canceller_slice,full-scale-canceller_slice,$(call run_lock,$(1),canceller_slice)) ) & wait; \
  $(call signoff_item,$(1),full_scale/fragaria_sic,$(1):layout/fragaria_sic $(1):full_scale/reference_unit $(1):full_scale/canceller_slice,full-scale-fragaria_sic,$(call run_lock,$(1),fragaria_sic))
endef

# the own checks of one run: $(call run_checks,RUN)
define run_checks
$(call signoff_item,$(1),flat_timing,$(1):signoff/fragaria_sic,flat-timing); \
  $(call signoff_item,$(1),flat_timing_bad,$(1):signoff/fragaria_sic,check-flat-timing-bad); \
  $(foreach level,$(LEVELS),$(call signoff_item,$(1),scan/$(level),$(1):layout/fragaria_sic,check-scan-$(level),$(final_netlists));) \
  $(call signoff_item,$(1),four_state,,check-four-state); \
  $(call signoff_item,$(1),coefficient_reset,,check-coefficient-reset-$(call run_revision,$(1))); \
  $(call signoff_item,$(1),units,,$(foreach bench,slice reference top_units,check-unit-$(bench)-$(call run_revision,$(1)))); \
  $(foreach level,$(LEVELS),$(call signoff_item,$(1),floorplan/$(level),$(1):layout/$(level),check-floorplan-$(level));) \
  $(foreach level,$(LEVELS),$(call signoff_item,$(1),footprint/$(level),$(1):layout/fragaria_sic,check-footprint-$(level));) \
  $(foreach level,$(LEVELS),$(call signoff_item,$(1),slvt/$(level),$(1):layout/fragaria_sic,check-slvt-$(level),$(final_netlists));) \
  $(call signoff_item,$(1),metal_ready,$(1):layout/canceller_slice,check-metal-ready); \
  $(call signoff_item,$(1),metal_ready_top,$(1):layout/fragaria_sic,check-metal-ready-top)
endef

# the items of a variant that compare or test both of its revisions:
# $(call variant_items,VARIANT)
define variant_items
$(call signoff_item,$(1)-final,full_scale_table,$(1)-base:full_scale/fragaria_sic $(1)-final:full_scale/fragaria_sic,full-scale-table); \
  $(foreach level,$(LEVELS),$(call signoff_item,$(1)-final,revisions/$(level),$(1)-base:layout/$(level) $(1)-final:layout/$(level),check-revisions-$(level));)
endef

# one step for every run, the revisions of a variant side by side:
# $(call each_run,STEP)
each_run = $(foreach variant,$(SIGNOFF_VARIANTS),( $(call $(1),$(variant)-base) ) & ( $(call $(1),$(variant)-final) ) & wait;)

.PHONY: signoff
signoff:
	+@rm -f $(SIGNOFF_SUMMARY) && mkdir -p $(SIGNOFF_SUMMARY_DIR) && touch $(SIGNOFF_SUMMARY)
	+@$(foreach variant,$(SIGNOFF_VARIANTS),$(foreach revision,base final,\
	  ( $(MAKE) --no-print-directory VARIANT=$(variant) REVISION=$(revision) $(addprefix synth-,$(LEVELS)) \
	    > $(SIGNOFF_SUMMARY_DIR)/$(variant)-$(revision)-synthesis.log 2>&1 ) &)) wait
	+@$(call each_run,run_layouts)
	+@$(call each_run,run_signoffs)
	+@$(call each_run,run_full_scale)
	+@$(call each_run,run_checks)
	+@$(foreach variant,$(SIGNOFF_VARIANTS),$(call variant_items,$(variant)))
	+@$(call signoff_item,30-final,bench_variant,,check-bench-variant)
	+@$(call signoff_item,30-final,bench_faults,,check-bench-faults)
	+@$(call signoff_item,30-final,kept_words_faults,,check-kept-words-bad)
	+@$(call signoff_item,30-final,full_scale_bench_bad,,check-full-scale-bench-bad)
	+@$(call signoff_item,30-final,revisions_bad,30-base:layout/canceller_slice,check-revisions-bad)
	+@$(call signoff_item,30-final,footprint_bad,30-base:layout/canceller_slice,check-footprint-bad)
	+@$(call signoff_item,46-final,footprint_bad,46-base:layout/canceller_slice,check-footprint-bad)
	+@$(call signoff_item,30-final,metal_ready_bad,30-final:layout/fragaria_sic,check-metal-ready-bad)
	+@echo "make signoff: $$(grep -c '^PASS' $(SIGNOFF_SUMMARY)) passed, $$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)) failed"; \
	  ! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# continuous integration: the main partition through detailed placement in
# both revisions and its equivalence, the early sign-off run of every
# level, the floorplan, scan and revision checks of checks/checks.mk, and
# sign-off's lock, design and bench checks; then the 46.08 MS/s variant's
# sign-off lock, design, bench, mutant and coverage checks, its benches and
# the early sign-off run of every level from its synthesized netlist

.PHONY: ci ci-tools ci-signoff ci-flow ci-equivalence ci-early ci-early-synthesis ci-variant
# the variant's part runs beside the rest with a log of its own, since its
# folders are its own
ci: ci-tools
	@mkdir -p build/logs
	@( $(MAKE) --no-print-directory THREADS=$(THREADS) ci-variant > build/logs/ci-variant.log 2>&1; \
	  echo $$? > build/logs/ci-variant.status ) & \
	  $(MAKE) --no-print-directory THREADS=$(THREADS) ci-flow ci-equivalence ci-early ci-checks ci-signoff; status=$$?; wait; \
	  echo "the 46.08 MS/s variant's part of CI (build/logs/ci-variant.log):"; tail -n 25 build/logs/ci-variant.log; \
	  [ "$$(cat build/logs/ci-variant.status 2>/dev/null)" = 0 ] || { echo "FAIL ci-variant"; exit 1; }; exit $$status

ci-variant:
	@$(MAKE) --no-print-directory VARIANT=46 REVISION=final ci-signoff ci-function ci-early-synthesis check-units \
	  check-coefficient-reset check-four-state check-bench-variant

# the flow's tools, which tools/tools.mk names, come with the machine
ci-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "CI needs $$tool on PATH"; exit 1; }; \
	done

ci-signoff: | $(BENCH_SOURCES)
	$(SIGNOFF) run $(fragaria_sic_CONFIG) $(signoff_revision) -j $(THREADS) --only lock,design,bench

ci-flow: check-gplace-canceller_slice place-canceller_slice

ci-equivalence: equivalence-canceller_slice

# the three levels' early runs side by side, each with its own log
ci-early-synthesis: $(foreach level,$(LEVELS),$($(level)_DIR)/synth.v) | $(BENCH_SOURCES)
	@$(foreach level,$(LEVELS),( $(SIGNOFF) run $($(level)_CONFIG) $(signoff_revision) -j $(THREADS) --early $($(level)_DIR)/synth.v \
	  > $($(level)_DIR)/logs/early.log 2>&1; echo $$? > $($(level)_DIR)/logs/early.status ) &) wait
	@status=0; for level in $(LEVELS); do dir=build/$${level}$(BUILD_SUFFIX); grep '^SIGNOFF' $$dir/logs/early.log || echo "FAIL $$level: no verdict"; \
	  [ "$$(cat $$dir/logs/early.status)" = 0 ] || { tail -n 20 $$dir/logs/early.log; status=1; }; done; exit $$status

ci-early: $(canceller_slice_DIR)/5_place.odb $(reference_unit_DIR)/synth.v $(fragaria_sic_DIR)/synth.v | $(BENCH_SOURCES)
	$(SIGNOFF) run $(canceller_slice_CONFIG) $(signoff_revision) -j $(THREADS) --early $(canceller_slice_DIR)/5_place.def
	$(SIGNOFF) run $(reference_unit_CONFIG) $(signoff_revision) -j $(THREADS) --early $(reference_unit_DIR)/synth.v
	$(SIGNOFF) run $(fragaria_sic_CONFIG) $(signoff_revision) -j $(THREADS) --early $(fragaria_sic_DIR)/synth.v

include flow/fragaria_sic/top.mk
include checks/checks.mk
include checks/footprint.mk
include checks/power.mk

include flow/handoff.mk
include flow/metal/metal.mk
include checks/bench_faults.mk
include checks/kept_words.mk
include checks/full_scale.mk
include checks/bench_variant.mk
