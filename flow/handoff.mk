# hand-off views of every level for chip integration: GDS, abstract, timing
# views by corner, final netlist, parasitics and the constraints by mode
HANDOFF_DIR = build/handoff$(BUILD_SUFFIX)

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$($(level)_DIR)/final.gds $($(level)_DIR)/$(level).lef)
	@mkdir -p $(HANDOFF_DIR)
	@for level in $(LEVELS); do \
	  dir=build/$$level$(BUILD_SUFFIX); \
	  cp $$dir/final.gds $(HANDOFF_DIR)/$$level.gds; \
	  cp $$dir/$$level.lef $$dir/$${level}_SS.lib $$dir/$${level}_TT.lib $$dir/$${level}_FF.lib $(HANDOFF_DIR)/; \
	  cp $$dir/final.v $(HANDOFF_DIR)/$$level.v; \
	  cp $$dir/final.spef $(HANDOFF_DIR)/$$level.spef; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF_DIR)/; \
	done
	@ls $(HANDOFF_DIR)
