# a change in metal alone on the routed databases of the slice and the top,
# in folders of their own (LEVEL-metal, or LEVEL-final-metal), each with the
# files that sign-off and the top read. METAL_FROM names the build that holds
# the released databases. A change brings each level's change script
# (METAL_CHANGE_LEVEL, which maps the new logic onto spare gates), the
# changed RTL under METAL_RTL_ROOT, and its sign-off configurations
# signoff/LEVEL-metal.toml; release 1.2's change is the example (commit ab430c5).
METAL_FROM ?= build
METAL_RTL_ROOT ?= .
METAL_LEVELS := canceller_slice fragaria_sic
$(foreach level,$(METAL_LEVELS),$(eval METAL_CHANGE_$(level) ?= flow/$(level)/metal_change.tcl))

# the router draws every touched net anew, on M2 to M4 between pins; the
# layers from V4 up stay as released. A net of the change that already runs
# on a held layer stops the change, and then its level's held layers are
# narrowed for that change alone
METAL_LAYERS := M2-M4
METAL_HELD_canceller_slice := V4 M5
METAL_HELD_fragaria_sic := V4 M5 V5 M6 V6 M7
METAL_TOP_LAYER_canceller_slice := M5
METAL_TOP_LAYER_fragaria_sic := M7

$(foreach level,$(METAL_LEVELS),$(eval $(level)_metal_DIR := build/$(level)$(BUILD_SUFFIX)-metal))
$(foreach level,$(METAL_LEVELS),$(eval $(level)_metal_START := $(METAL_FROM)/$(level)$(BUILD_SUFFIX)/final.odb))

# the top is timed with the changed slice's views and the released
# reference unit's; the readiness check below takes both from the build
# that holds the released top
METAL_SLICE_VIEWS ?= $(canceller_slice_metal_DIR)
METAL_REFERENCE_VIEWS ?= $(reference_unit_DIR)
METAL_VIEWS_fragaria_sic := $(METAL_SLICE_VIEWS)/canceller_slice.lef $(METAL_REFERENCE_VIEWS)/reference_unit.lef \
  $(foreach corner,SS TT FF,$(METAL_SLICE_VIEWS)/canceller_slice_$(corner).lib $(METAL_REFERENCE_VIEWS)/reference_unit_$(corner).lib)
$(fragaria_sic_metal_DIR)/final.odb $(fragaria_sic_metal_DIR)/fragaria_sic.lef paths-metal-fragaria_sic: private ADDITIONAL_LEFS := \
  $(METAL_SLICE_VIEWS)/canceller_slice.lef $(METAL_REFERENCE_VIEWS)/reference_unit.lef
$(fragaria_sic_metal_DIR)/final.odb $(fragaria_sic_metal_DIR)/fragaria_sic.lef paths-metal-fragaria_sic: private MACRO_LIB_FILES := \
  $(METAL_SLICE_VIEWS)/canceller_slice_SS.lib $(METAL_REFERENCE_VIEWS)/reference_unit_SS.lib
$(fragaria_sic_metal_DIR)/final.odb $(fragaria_sic_metal_DIR)/fragaria_sic.lef paths-metal-fragaria_sic: private MACRO_LIB_FILES_TT := \
  $(METAL_SLICE_VIEWS)/canceller_slice_TT.lib $(METAL_REFERENCE_VIEWS)/reference_unit_TT.lib
$(fragaria_sic_metal_DIR)/final.odb $(fragaria_sic_metal_DIR)/fragaria_sic.lef paths-metal-fragaria_sic: private MACRO_LIB_FILES_FF := \
  $(METAL_SLICE_VIEWS)/canceller_slice_FF.lib $(METAL_REFERENCE_VIEWS)/reference_unit_FF.lib

# $(call metal_env,LEVEL)
metal_env = DESIGN_NAME=$(1) RESULTS_DIR=$($(1)_metal_DIR) REPORTS_DIR=$($(1)_metal_DIR)/reports \
  SDC_FILE=$($(1)_SDC) REVISION=$(REVISION) METAL_START=$($(1)_metal_START) METAL_LAYERS=$(METAL_LAYERS) \
  METAL_TOP_LAYER=$(METAL_TOP_LAYER_$(1)) METAL_HELD="$(METAL_HELD_$(1))" METAL_CHANGE=$(METAL_CHANGE_$(1))

# the change, the final database, DEF and netlist: $(call metal_rules,LEVEL)
define metal_rules
.PHONY: metal-$(1)
metal-$(1): $($(1)_metal_DIR)/final.odb

$($(1)_metal_DIR)/stamps/metal.sig: $($(1)_metal_START) $(METAL_CHANGE_$(1)) $(filter %.lef,$(METAL_VIEWS_$(1))) FORCE
	@$$(call signature,$($(1)_metal_START) $($(1)_SDC) flow/common/setup.tcl $(wildcard flow/$(1)/setup.tcl) flow/metal/eco.tcl \
	  flow/metal/spares.tcl $(wildcard flow/$(1)/estimates.tcl) $(METAL_CHANGE_$(1)) $(METAL_VIEWS_$(1)),$(METAL_LAYERS) $(METAL_HELD_$(1)) $(layout_version))

$($(1)_metal_DIR)/final.odb: $($(1)_metal_DIR)/stamps/metal.sig
	@mkdir -p $($(1)_metal_DIR)/reports $($(1)_metal_DIR)/logs
	@echo "metal change of $(1) ($(REVISION))"
	@$(call metal_env,$(1)) TIMING_CORNERS="SS FF" $$(call run_layout,flow/metal/eco.tcl,$($(1)_metal_DIR)/logs/metal.log)
	@grep '^metal change:' $($(1)_metal_DIR)/logs/metal.log | tail -3
endef
$(foreach level,$(METAL_LEVELS),$(eval $(call metal_rules,$(level))))

# the synthesized changed RTL, which the changed netlist is proved equal to
$(foreach level,$(METAL_LEVELS),$(eval $(level)_metal_RTL := $(addprefix $(METAL_RTL_ROOT)/,$(RTL_COMMON) $($(level)_RTL))))

define metal_synthesis_rules
$($(1)_metal_DIR)/stamps/synth.sig: FORCE
	@$$(call signature,$($(1)_metal_RTL) $($(1)_SDC) tools/synth.tcl $(LIB_FILES) $(MACRO_LIBS),$(RTL_DEFINES) $($(1)_BLACKBOXES) $($(1)_RESETS) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(synthesis_version))

$($(1)_metal_DIR)/synth.v: $($(1)_metal_DIR)/stamps/synth.sig
	@mkdir -p $($(1)_metal_DIR)/reports $($(1)_metal_DIR)/logs
	@echo "synthesis of the changed $(1) ($(REVISION))"
	@DESIGN_NAME=$(1) RESULTS_DIR=$($(1)_metal_DIR) REPORTS_DIR=$($(1)_metal_DIR)/reports SDC_FILE=$($(1)_SDC) \
	  RTL_FILES="$($(1)_metal_RTL)" RTL_DEFINES="$(RTL_DEFINES)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	  RESET_INPUTS="$($(1)_RESETS)" $$(call run_synthesis,$($(1)_metal_DIR)/logs/1_synth.log)
endef
$(foreach level,$(METAL_LEVELS),$(eval $(call metal_synthesis_rules,$(level))))

# the slice's stream, sign-off's parasitics and the views for the top
$(canceller_slice_metal_DIR)/final.gds: $(canceller_slice_metal_DIR)/final.odb flow/common/gds.py
	@echo "GDS of the changed canceller_slice ($(REVISION))"
	@klayout -zz -r flow/common/gds.py -rd design=canceller_slice -rd design_def=$(canceller_slice_metal_DIR)/final.def -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd empty='$(subst $(space),|,$(strip $(MACROS)))' > $(canceller_slice_metal_DIR)/logs/gds.log 2>&1 || { tail -20 $(canceller_slice_metal_DIR)/logs/gds.log; exit 1; }

$(canceller_slice_metal_DIR)/stamps/parasitics.sig: $(canceller_slice_metal_DIR)/final.odb FORCE
	@$(call signature,$(canceller_slice_metal_DIR)/final.def signoff/canceller_slice-metal.toml signoff/canceller_slice.limits.toml $(wildcard signoff/metal/canceller_slice-$(REVISION).toml),$(shell $(SIGNOFF) --version))

$(foreach corner,SS TT FF,$(canceller_slice_metal_DIR)/signoff-parasitics/parasitics/$(corner).spef) &: \
  $(canceller_slice_metal_DIR)/stamps/parasitics.sig $(canceller_slice_metal_DIR)/synth.v
	@echo "parasitics of the changed canceller_slice ($(REVISION))"
	@$(SIGNOFF) run signoff/canceller_slice-metal.toml $(signoff_revision) -j $(THREADS) --only parasitics \
	  --out $(canceller_slice_metal_DIR)/signoff-parasitics > $(canceller_slice_metal_DIR)/logs/parasitics.log 2>&1 \
	  || { tail -20 $(canceller_slice_metal_DIR)/logs/parasitics.log; exit 1; }

$(canceller_slice_metal_DIR)/stamps/views.sig: $(canceller_slice_metal_DIR)/final.odb \
  $(foreach corner,SS TT FF,$(canceller_slice_metal_DIR)/signoff-parasitics/parasitics/$(corner).spef) FORCE
	@$(call signature,$(canceller_slice_metal_DIR)/final.odb $(foreach corner,SS TT FF,$(canceller_slice_metal_DIR)/signoff-parasitics/parasitics/$(corner).spef) \
	  $(canceller_slice_SDC) flow/common/setup.tcl flow/common/abstract.tcl,$(layout_version))

$(canceller_slice_metal_DIR)/canceller_slice.lef $(foreach corner,SS TT FF,$(canceller_slice_metal_DIR)/canceller_slice_$(corner).lib) &: \
  $(canceller_slice_metal_DIR)/stamps/views.sig
	@echo "views of the changed canceller_slice ($(REVISION))"
	@for corner in FF TT SS; do \
	  $(call metal_env,canceller_slice) CORNER=$$corner VIEW_PARASITICS=$(canceller_slice_metal_DIR)/signoff-parasitics/parasitics/$$corner.spef \
	    $(call run_layout,flow/common/abstract.tcl,$(canceller_slice_metal_DIR)/logs/abstract_$$corner.log) || exit 1; \
	done

# the top's stream and views
fragaria_sic_metal_LAYOUTS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(canceller_slice_metal_DIR)/final.gds $(reference_unit_DIR)/final.gds

$(fragaria_sic_metal_DIR)/final.gds: $(fragaria_sic_metal_DIR)/final.odb $(fragaria_sic_metal_LAYOUTS) flow/common/gds.py
	@echo "stream of the changed fragaria_sic ($(REVISION))"
	@klayout -zz -r flow/common/gds.py -rd design=fragaria_sic -rd design_def=$(abspath $(fragaria_sic_metal_DIR)/final.def) \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(canceller_slice_metal_DIR)/canceller_slice.lef $(reference_unit_DIR)/reference_unit.lef)" \
	  -rd cells="$(abspath $(fragaria_sic_metal_LAYOUTS))" -rd out=$(abspath $@) -rd empty='$(subst $(space),|,$(strip $(MACROS)))' \
	  > $(fragaria_sic_metal_DIR)/logs/gds.log 2>&1 || { tail -20 $(fragaria_sic_metal_DIR)/logs/gds.log; exit 1; }

$(fragaria_sic_metal_DIR)/stamps/views.sig: $(fragaria_sic_metal_DIR)/final.odb FORCE
	@$(call signature,$(fragaria_sic_metal_DIR)/final.odb $(fragaria_sic_SDC) flow/fragaria_sic/setup.tcl flow/fragaria_sic/views.tcl \
	  $(METAL_VIEWS_fragaria_sic),$(layout_version))

$(fragaria_sic_metal_DIR)/fragaria_sic.lef: $(fragaria_sic_metal_DIR)/stamps/views.sig
	@echo "views of the changed fragaria_sic ($(REVISION))"
	@for corner in FF TT SS; do \
	  $(call metal_env,fragaria_sic) CORNER=$$corner $(call run_layout,flow/fragaria_sic/views.tcl,$(fragaria_sic_metal_DIR)/logs/views_$$corner.log) || exit 1; \
	done

.PHONY: finish-metal-canceller_slice finish-metal-fragaria_sic
finish-metal-canceller_slice: $(canceller_slice_metal_DIR)/final.gds $(canceller_slice_metal_DIR)/canceller_slice.lef
finish-metal-fragaria_sic: $(fragaria_sic_metal_DIR)/final.gds $(fragaria_sic_metal_DIR)/fragaria_sic.lef $(fragaria_sic_metal_DIR)/synth.v

# sign-off of the changed levels, one whole run at a time
.PHONY: signoff-metal-canceller_slice signoff-metal-fragaria_sic
signoff-metal-canceller_slice: finish-metal-canceller_slice $(canceller_slice_metal_DIR)/synth.v
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/canceller_slice-metal.toml $(signoff_revision) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_RUNS)/canceller_slice$(BUILD_SUFFIX)-metal

signoff-metal-fragaria_sic: finish-metal-fragaria_sic
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/fragaria_sic-metal.toml $(signoff_revision) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_RUNS)/fragaria_sic$(BUILD_SUFFIX)-metal

# the floorplan check of the changed top with its abstract
.PHONY: check-floorplan-metal-fragaria_sic
check-floorplan-metal-fragaria_sic: $(fragaria_sic_metal_DIR)/final.odb $(fragaria_sic_metal_DIR)/fragaria_sic.lef
	@echo "floorplan and scan check of the changed fragaria_sic ($(REVISION))"
	@rm -f $(fragaria_sic_metal_DIR)/reports/floorplan_scan.txt
	@CHECK_LEVEL=fragaria_sic CHECK_REVISION=$(REVISION) CHECK_LAYOUT=$(fragaria_sic_metal_DIR)/final.odb \
	  CHECK_ABSTRACT=$(fragaria_sic_metal_DIR)/fragaria_sic.lef CHECK_REPORT=$(fragaria_sic_metal_DIR)/reports/floorplan_scan.txt \
	  $(call run_layout,checks/floorplan_scan.tcl,$(fragaria_sic_metal_DIR)/logs/floorplan_scan.log)
	@grep -E -v '^PASS (keep_out|pins|layers|macros|chains|m7_bands)\b' $(fragaria_sic_metal_DIR)/reports/floorplan_scan.txt

# pictures: the routed change of a level, its new and touched nets
# highlighted, and the routed top as in the top's own picture
.PHONY: picture-metal-canceller_slice picture-metal-fragaria_sic
picture-metal-canceller_slice: $(canceller_slice_metal_DIR)/final.odb
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(canceller_slice_metal_DIR)/final.def \
	  PICTURE_NETS=$(canceller_slice_metal_DIR)/reports/metal_nets.txt PICTURE_PNG=$(abspath $(canceller_slice_metal_DIR)/reports/change.png) \
	  openroad -no_init -no_splash -exit flow/metal/picture.tcl > $(canceller_slice_metal_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(canceller_slice_metal_DIR)/logs/picture.log; exit 1; }
	@convert $(canceller_slice_metal_DIR)/reports/change.png -colors 32 runs/canceller_slice$(BUILD_SUFFIX)-metal.png
	@echo "wrote runs/canceller_slice$(BUILD_SUFFIX)-metal.png"

picture-metal-fragaria_sic: $(fragaria_sic_metal_DIR)/final.odb
	@QT_QPA_PLATFORM=offscreen ADDITIONAL_LEFS="$(canceller_slice_metal_DIR)/canceller_slice.lef $(reference_unit_DIR)/reference_unit.lef" \
	  PICTURE_DEF=$(fragaria_sic_metal_DIR)/final.def PICTURE_WIDTH=1000 PICTURE_HIDDEN="Misc/Instances/*" \
	  PICTURE_PNG=$(abspath $(fragaria_sic_metal_DIR)/reports/final.png) openroad -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(fragaria_sic_metal_DIR)/logs/picture.log 2>&1 || { tail -20 $(fragaria_sic_metal_DIR)/logs/picture.log; exit 1; }
	@convert $(fragaria_sic_metal_DIR)/reports/final.png -colors 32 runs/fragaria_sic.png
	@echo "wrote runs/fragaria_sic.png"

# paths through the change on sign-off's parasitics: $(call metal_paths_rules,LEVEL,RUN)
define metal_paths_rules
.PHONY: paths-metal-$(1)
paths-metal-$(1): $($(1)_metal_DIR)/final.odb
	@for corner in SS FF; do \
	  $(call metal_env,$(1)) CORNER=$$$$corner PATHS_PARASITICS=$(2)/parasitics/$$$$corner.spef \
	    $(call run_layout,flow/metal/paths.tcl,$($(1)_metal_DIR)/logs/paths_$$$$corner.log) || exit 1; \
	  grep -m 1 'slack' $($(1)_metal_DIR)/reports/metal_paths_$$$$corner.txt; \
	done
endef
$(eval $(call metal_paths_rules,canceller_slice,$(SIGNOFF_RUNS)/canceller_slice$(BUILD_SUFFIX)-metal))
$(eval $(call metal_paths_rules,fragaria_sic,$(SIGNOFF_RUNS)/fragaria_sic$(BUILD_SUFFIX)-metal))

# the change scripts on this release's routed slice and top with a change
# that maps nothing: the script must route, keep every cell and held layer,
# and leave the database's dont_touch nets as it found them. The top is timed
# with the partitions' views of the build that holds it.
METAL_READY_CHANGE ?= tests/cases/metal_empty_change.tcl
metal_ready_slice_DIR := build/checks/metal_ready$(BUILD_SUFFIX)
metal_ready_top_DIR := build/checks/metal_ready_top$(BUILD_SUFFIX)

.PHONY: check-metal-ready check-metal-ready-top
check-metal-ready: $(canceller_slice_metal_START)
	@$(MAKE) --no-print-directory METAL_FROM=$(METAL_FROM) METAL_CHANGE_canceller_slice=$(METAL_READY_CHANGE) \
	  canceller_slice_metal_DIR=$(metal_ready_slice_DIR) metal-canceller_slice
	@grep -x 'metal change: 0 spare gates used, 0 nets routed' $(metal_ready_slice_DIR)/logs/metal.log

check-metal-ready-top: $(fragaria_sic_metal_START) $(METAL_FROM)/canceller_slice$(BUILD_SUFFIX)/canceller_slice.lef \
  $(METAL_FROM)/reference_unit$(BUILD_SUFFIX)/reference_unit.lef
	@$(MAKE) --no-print-directory METAL_FROM=$(METAL_FROM) METAL_CHANGE_fragaria_sic=$(METAL_READY_CHANGE) \
	  METAL_SLICE_VIEWS=$(METAL_FROM)/canceller_slice$(BUILD_SUFFIX) METAL_REFERENCE_VIEWS=$(METAL_FROM)/reference_unit$(BUILD_SUFFIX) \
	  fragaria_sic_metal_DIR=$(metal_ready_top_DIR) metal-fragaria_sic
	@grep -x 'metal change: 0 spare gates used, 0 nets routed' $(metal_ready_top_DIR)/logs/metal.log

# the top's check with a change that maps one inverter, which must fail on
# that count
.PHONY: check-metal-ready-bad
check-metal-ready-bad: $(fragaria_sic_metal_START) $(METAL_FROM)/canceller_slice$(BUILD_SUFFIX)/canceller_slice.lef \
  $(METAL_FROM)/reference_unit$(BUILD_SUFFIX)/reference_unit.lef
	@echo "readiness check of the routed top with a change that maps one gate, which must fail"
	@! $(MAKE) --no-print-directory METAL_FROM=$(METAL_FROM) METAL_READY_CHANGE=tests/cases/metal_one_gate_change.tcl \
	  metal_ready_top_DIR=build/checks/metal_ready_bad$(BUILD_SUFFIX) check-metal-ready-top > /dev/null 2>&1
	@grep -x 'metal change: 1 spare gates used, 2 nets routed' build/checks/metal_ready_bad$(BUILD_SUFFIX)/logs/metal.log
