# the partitions enter the top as macros, from the abstracts and slow-corner
# timing views written after their placement
fragaria_sic_LEFS ?= $(foreach name,$(PARTITIONS),$($(name)_DIR)/$(name).lef)
fragaria_sic_LIBS ?= $(foreach name,$(PARTITIONS),$($(name)_DIR)/$(name)_SS.lib)
fragaria_sic_VIEWS := $(fragaria_sic_LEFS) $(fragaria_sic_LIBS)
fragaria_sic_FLOORPLAN := flow/common/pins.tcl flow/fragaria_sic/floorplan.tcl flow/fragaria_sic/pdn.tcl flow/fragaria_sic/pins.tcl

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

# both revisions size the outline from the final revision's area
$(eval $(call stage_rules,fragaria_sic,floorplan,synth.v,2_floorplan.odb,$(fragaria_sic_FLOORPLAN) $(fragaria_sic_VIEWS) $(fragaria_sic_final_DIR)/synth_area.txt))
$(fragaria_sic_DIR)/stamps/floorplan.sig: $(fragaria_sic_LEFS) $(fragaria_sic_final_DIR)/synth.v
$(fragaria_sic_DIR)/2_floorplan.odb: export SIZING_AREA := $(fragaria_sic_final_DIR)/synth_area.txt
$(eval $(call stage_rules,fragaria_sic,scan,2_floorplan.odb,3_scan.odb,$(fragaria_sic_VIEWS)))
$(eval $(call top_stage_rules,gplace,3_scan.odb,4_gplace.odb,flow/fragaria_sic/scan_chains.tcl flow/fragaria_sic/estimates.tcl $(fragaria_sic_VIEWS)))
$(eval $(call stage_rules,fragaria_sic,place,4_gplace.odb,5_place.odb,$(fragaria_sic_VIEWS)))
$(eval $(call top_stage_rules,congestion,5_place.odb,reports/place_routed_slack.txt,flow/fragaria_sic/estimates.tcl $(fragaria_sic_VIEWS)))

place-fragaria_sic: congestion-fragaria_sic

fragaria_sic_STAGES := $(addprefix $(fragaria_sic_DIR)/,2_floorplan.odb 3_scan.odb 4_gplace.odb 5_place.odb \
  reports/place_routed_slack.txt)
$(fragaria_sic_STAGES): private ADDITIONAL_LEFS := $(fragaria_sic_LEFS)
$(fragaria_sic_STAGES): private MACRO_LIB_FILES := $(fragaria_sic_LIBS)

# pictures of the floorplan and the placed top
.PHONY: picture-fragaria_sic
picture-fragaria_sic: $(fragaria_sic_DIR)/reports/2_floorplan.png $(fragaria_sic_DIR)/reports/5_place.png

$(fragaria_sic_DIR)/reports/%.png: $(fragaria_sic_DIR)/%.odb flow/fragaria_sic/picture.tcl
	@QT_QPA_PLATFORM=offscreen ADDITIONAL_LEFS="$(fragaria_sic_LEFS)" PICTURE_DEF=$(fragaria_sic_DIR)/$*.def \
	  PICTURE_PNG=$(abspath $@) openroad -no_init -no_splash -exit flow/fragaria_sic/picture.tcl \
	  > $(fragaria_sic_DIR)/logs/picture_$*.log 2>&1 || { tail -20 $(fragaria_sic_DIR)/logs/picture_$*.log; exit 1; }
	@echo "wrote $@"
