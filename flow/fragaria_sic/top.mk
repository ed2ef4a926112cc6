# the partitions enter the top as macros, from the abstracts and slow-corner
# timing views written after their placement
fragaria_sic_LEFS ?= $(foreach name,$(PARTITIONS),$($(name)_DIR)/$(name).lef)
fragaria_sic_LIBS ?= $(foreach name,$(PARTITIONS),$($(name)_DIR)/$(name)_SS.lib)
fragaria_sic_SCRIPTS := $(wildcard flow/fragaria_sic/*.tcl)

$(eval $(call stage_rules,fragaria_sic,floorplan,synth.v,2_floorplan.odb,flow/common/pins.tcl $(fragaria_sic_SCRIPTS) $(fragaria_sic_LEFS) $(fragaria_sic_LIBS)))

$(fragaria_sic_DIR)/stamps/floorplan.sig: $(fragaria_sic_LEFS) $(fragaria_sic_LIBS)

fragaria_sic_STAGES := $(addprefix $(fragaria_sic_DIR)/,2_floorplan.odb)
$(fragaria_sic_STAGES): private ADDITIONAL_LEFS := $(fragaria_sic_LEFS)
$(fragaria_sic_STAGES): private MACRO_LIB_FILES := $(fragaria_sic_LIBS)
