# the partitions enter the top as macros, from their abstracts and the
# timing views of each corner
fragaria_sic_LEFS ?= $(foreach name,$(PARTITIONS),$($(name)_DIR)/$(name).lef)
fragaria_sic_LIBS ?= $(foreach name,$(PARTITIONS),$($(name)_DIR)/$(name)_SS.lib)
fragaria_sic_LIBS_TT ?= $(foreach name,$(PARTITIONS),$($(name)_DIR)/$(name)_TT.lib)
fragaria_sic_LIBS_FF ?= $(foreach name,$(PARTITIONS),$($(name)_DIR)/$(name)_FF.lib)
fragaria_sic_VIEWS := $(fragaria_sic_LEFS) $(fragaria_sic_LIBS)
fragaria_sic_FLOORPLAN := flow/common/pins.tcl flow/fragaria_sic/floorplan.tcl flow/common/pdn.tcl flow/fragaria_sic/pins.tcl

# stages of the top's own: $(call top_stage_rules,STAGE,INPUT,OUTPUT,SCRIPTS)
define top_stage_rules
.PHONY: $(1)-fragaria_sic
$(1)-fragaria_sic: $(fragaria_sic_DIR)/$(3)

$(fragaria_sic_DIR)/stamps/$(1).sig: $(fragaria_sic_DIR)/$(2) FORCE
	@$$(call signature,$(fragaria_sic_DIR)/$(2) $(fragaria_sic_SDC) flow/common/setup.tcl flow/fragaria_sic/$(1).tcl $(4),$(layout_version))

$(fragaria_sic_DIR)/$(3): $(fragaria_sic_DIR)/stamps/$(1).sig
	@mkdir -p $(fragaria_sic_DIR)/reports $(fragaria_sic_DIR)/logs
	@echo "$(1) of fragaria_sic ($(REVISION))"
	@$(call level_env,fragaria_sic) $$(call run_layout,flow/fragaria_sic/$(1).tcl,$(fragaria_sic_DIR)/logs/$(1).log)
endef

# stages from the clock tree on, timed at the slow and the fast corner:
# $(call tree_stage_rules,STAGE,INPUT,OUTPUT,SCRIPTS)
define tree_stage_rules
.PHONY: $(1)-fragaria_sic
$(1)-fragaria_sic: $(fragaria_sic_DIR)/$(3)

$(fragaria_sic_DIR)/stamps/$(1).sig: $(fragaria_sic_DIR)/$(2) FORCE
	@$$(call signature,$(fragaria_sic_DIR)/$(2) $(fragaria_sic_SDC) flow/fragaria_sic/setup.tcl flow/fragaria_sic/estimates.tcl flow/fragaria_sic/$(1).tcl $(fragaria_sic_TREE_VIEWS) $(4),$(layout_version))

$(fragaria_sic_DIR)/$(3): $(fragaria_sic_DIR)/stamps/$(1).sig
	@mkdir -p $(fragaria_sic_DIR)/reports $(fragaria_sic_DIR)/logs
	@echo "$(1) of fragaria_sic ($(REVISION))"
	@$(call level_env,fragaria_sic) $$(call run_layout,flow/fragaria_sic/$(1).tcl,$(fragaria_sic_DIR)/logs/$(1).log)
	@cat $(fragaria_sic_DIR)/reports/$(1)_slack.txt 2>/dev/null || true
endef

# both revisions size the outline from the final revision's area
$(eval $(call stage_rules,fragaria_sic,floorplan,synth.v,2_floorplan.odb,$(fragaria_sic_FLOORPLAN) $(fragaria_sic_VIEWS) $(fragaria_sic_final_DIR)/synth_area.txt))
$(fragaria_sic_DIR)/stamps/floorplan.sig: $(fragaria_sic_LEFS) $(fragaria_sic_final_DIR)/synth.v
$(fragaria_sic_DIR)/2_floorplan.odb: export SIZING_AREA := $(fragaria_sic_final_DIR)/synth_area.txt

# the grid: supply pins on M7 over M5 and M6 straps, and the partitions'
# own M5 grid joined from M6, without a halo. Settings of the top's stages
# are private, so that partitions built on the way keep their own.
$(fragaria_sic_DIR)/2_floorplan.odb: private export PDN_PIN_LAYER := M7
$(fragaria_sic_DIR)/2_floorplan.odb: private export PDN_MACRO_LAYERS := M5 M6
$(fragaria_sic_DIR)/2_floorplan.odb: private export PDN_MACRO_HALO :=
$(eval $(call stage_rules,fragaria_sic,scan,2_floorplan.odb,3_scan.odb,$(fragaria_sic_VIEWS)))
$(eval $(call top_stage_rules,gplace,3_scan.odb,4_gplace.odb,flow/common/scan_chains.tcl flow/fragaria_sic/estimates.tcl $(fragaria_sic_VIEWS)))
$(eval $(call stage_rules,fragaria_sic,place,4_gplace.odb,5_place.odb,flow/common/spares.tcl $(fragaria_sic_VIEWS)))

# placement as in the partitions, except that slew and load repair keep
# scan_en under its case analysis, and that the spare cells stay 8 um clear
# of the core's edge, out of the port strips and the north and south bands
$(fragaria_sic_DIR)/5_place.odb: private export PLACE_REPAIR_SCAN_ENABLE := 0
$(fragaria_sic_DIR)/5_place.odb: private export SPARE_EDGE_MARGIN := 8.0
$(eval $(call top_stage_rules,congestion,5_place.odb,reports/place_routed_slack.txt,flow/fragaria_sic/estimates.tcl $(fragaria_sic_VIEWS)))

place-fragaria_sic: congestion-fragaria_sic

fragaria_sic_TREE_VIEWS := $(fragaria_sic_VIEWS) $(fragaria_sic_LIBS_TT) $(fragaria_sic_LIBS_FF)
$(eval $(call tree_stage_rules,cts,5_place.odb,6_cts.odb,))
$(eval $(call tree_stage_rules,route,6_cts.odb,7_route.odb,))
$(eval $(call tree_stage_rules,eco,7_route.odb,8_eco.odb,constraints/fragaria_sic.shift.sdc tools/tools.mk))
$(eval $(call tree_stage_rules,finish,8_eco.odb,final.odb,))

# the stream: the routed top with the layouts of the cells and of the
# partitions, which hold the SRAMs' own
fragaria_sic_LAYOUTS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach name,$(PARTITIONS),$($(name)_DIR)/final.gds)

finish-fragaria_sic: $(fragaria_sic_DIR)/final.gds

$(fragaria_sic_DIR)/final.gds: $(fragaria_sic_DIR)/final.odb $(fragaria_sic_LAYOUTS) flow/common/gds.py
	@echo "stream of fragaria_sic ($(REVISION))"
	@klayout -zz -r flow/common/gds.py -rd design=fragaria_sic -rd design_def=$(abspath $(fragaria_sic_DIR)/final.def) \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(fragaria_sic_LEFS))" \
	  -rd cells="$(abspath $(fragaria_sic_LAYOUTS))" -rd out=$(abspath $@) -rd empty='$(subst $(space),|,$(strip $(MACROS)))' \
	  > $(fragaria_sic_DIR)/logs/gds.log 2>&1 || { tail -20 $(fragaria_sic_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(fragaria_sic_DIR)/logs/gds.log

# hand-off views: the abstract and a timing view of each corner, each corner
# in a session of its own
.PHONY: views-fragaria_sic
views-fragaria_sic: $(fragaria_sic_DIR)/fragaria_sic.lef

$(fragaria_sic_DIR)/stamps/views.sig: $(fragaria_sic_DIR)/final.odb FORCE
	@$(call signature,$(fragaria_sic_DIR)/final.odb $(fragaria_sic_SDC) flow/fragaria_sic/setup.tcl flow/fragaria_sic/views.tcl $(fragaria_sic_TREE_VIEWS),$(layout_version))

$(fragaria_sic_DIR)/fragaria_sic.lef: $(fragaria_sic_DIR)/stamps/views.sig
	@echo "views of fragaria_sic ($(REVISION))"
	@$(call level_env,fragaria_sic) CORNER=FF $(call run_layout,flow/fragaria_sic/views.tcl,$(fragaria_sic_DIR)/logs/views_FF.log)
	@$(call level_env,fragaria_sic) CORNER=TT $(call run_layout,flow/fragaria_sic/views.tcl,$(fragaria_sic_DIR)/logs/views_TT.log)
	@$(call level_env,fragaria_sic) CORNER=SS $(call run_layout,flow/fragaria_sic/views.tcl,$(fragaria_sic_DIR)/logs/views_SS.log)

fragaria_sic_STAGES := $(addprefix $(fragaria_sic_DIR)/,2_floorplan.odb 3_scan.odb 4_gplace.odb 5_place.odb \
  reports/place_routed_slack.txt 6_cts.odb 7_route.odb 8_eco.odb final.odb fragaria_sic.lef)
$(fragaria_sic_STAGES): private ADDITIONAL_LEFS := $(fragaria_sic_LEFS)
$(fragaria_sic_STAGES): private MACRO_LIB_FILES := $(fragaria_sic_LIBS)
$(fragaria_sic_STAGES): private MACRO_LIB_FILES_TT := $(fragaria_sic_LIBS_TT)
$(fragaria_sic_STAGES): private MACRO_LIB_FILES_FF := $(fragaria_sic_LIBS_FF)
export MACRO_LIB_FILES_TT MACRO_LIB_FILES_FF

# pictures of the floorplan, the placed and the routed top
PICTURE_WIDTH ?= 1000
.PHONY: picture-fragaria_sic
picture-fragaria_sic: $(addprefix $(fragaria_sic_DIR)/reports/,2_floorplan.png 5_place.png final.png)

$(fragaria_sic_DIR)/reports/%.png: $(fragaria_sic_DIR)/%.odb flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen ADDITIONAL_LEFS="$(fragaria_sic_LEFS)" PICTURE_DEF=$(fragaria_sic_DIR)/$*.def PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_HIDDEN="Misc/Instances/*" \
	  PICTURE_PNG=$(abspath $@) openroad -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(fragaria_sic_DIR)/logs/picture_$*.log 2>&1 || { tail -20 $(fragaria_sic_DIR)/logs/picture_$*.log; exit 1; }
	@echo "wrote $@"

# sign-off of the top, whole; one whole run at a time on the machine, and
# the partitions' own whole runs first; SIGNOFF_FLAGS=--record renews the
# recorded figures
SIGNOFF_RUNS ?= build/signoff-runs
SIGNOFF_LOCK ?= /tmp/fragaria-signoff.lock
SIGNOFF_FLAGS ?=
.PHONY: signoff-fragaria_sic
signoff-fragaria_sic: $(fragaria_sic_DIR)/final.gds $(fragaria_sic_DIR)/fragaria_sic.lef | $(BENCH_SOURCES)
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run $(fragaria_sic_CONFIG) $(signoff_revision) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_RUNS)/fragaria_sic$(BUILD_SUFFIX)

# flat timing of the whole block from the final netlists and parasitics
# that each level's whole sign-off run wrote, in both modes at the slow and
# the fast corner; in both modes it also measures each input class's need
# against the hold margin that the top's ECO takes for it. FLAT_TIGHTEN=PS raises
# the setup uncertainty, to see the check fail
FLAT_TIGHTEN ?= 0
FLAT_OUT ?= $(fragaria_sic_DIR)
FLAT_TOP_OUT ?= $(SIGNOFF_RUNS)/fragaria_sic$(BUILD_SUFFIX)
FLAT_SLICE_OUT ?= $(SIGNOFF_RUNS)/canceller_slice$(BUILD_SUFFIX)
FLAT_REFERENCE_OUT ?= $(SIGNOFF_RUNS)/reference_unit$(BUILD_SUFFIX)
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)/reports $(FLAT_OUT)/logs
	@failed=0; for mode in func shift; do for corner in SS FF; do \
	  report=$(FLAT_OUT)/reports/flat_$${mode}_$$corner.txt; rm -f $$report; \
	  ( export FLAT_MODE=$$mode CORNER=$$corner FLAT_REPORT=$$report FLAT_TIGHTEN=$(FLAT_TIGHTEN) \
	    FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) FLAT_REFERENCE_OUT=$(FLAT_REFERENCE_OUT) \
	    SRAM_LIB_FILES="$(MACRO_LIBS)"; \
	    $(call run_layout,flow/fragaria_sic/flat_timing.tcl,$(FLAT_OUT)/logs/flat_$${mode}_$$corner.log) ) \
	    > /dev/null || failed=1; \
	  cat $$report 2>/dev/null || echo "FAIL flat $$mode $$corner: no result"; \
	done; done; exit $$failed
