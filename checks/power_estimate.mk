# power of every level in both revisions with full-scale coefficients and
# every chain busy (tb/power_estimate_tb.sv), measured by sign-off's power
# check on the routed databases under POWER_ESTIMATE_BUILD, next to the
# figures of that build's own sign-off runs on the bench's workload
POWER_ESTIMATE_BUILD ?= build
POWER_ESTIMATE_DIR ?= build/power-estimate
POWER_ESTIMATE_TABLE ?= runs/power_estimate_table.rst
POWER_ESTIMATE_FRAMES ?= 400

power_estimate_revisions := base final
power_estimate_suffix = $(if $(filter final,$(1)),-final)

# sign-off takes its workload only from the bench that the design description
# names, so each scratch description is the level's own with the estimate
# bench in place of the sign-off bench
define power_estimate_design
$(POWER_ESTIMATE_DIR)/designs/$(1)$(2).json: designs/$(1)$(2).json tb/power_estimate_tb.sv checks/power_estimate.mk
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	  bench["files"] = [name for name in bench["files"] if not name.startswith("tb/")] + ["tb/power_estimate_tb.sv"]; \
	  bench.update(top="power_estimate_tb", inc=["tb"], plusargs=["+frames=$(POWER_ESTIMATE_FRAMES)"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $$< $$@
endef

# each scratch configuration is the level's own with the scratch description.
# Power is counted only over the frames in which every chain is busy, which
# the bench prints, and the top counts each partition at its estimate
define power_estimate_config
$(POWER_ESTIMATE_DIR)/config/$(1)$(2).toml: signoff/$(1).toml checks/power_estimate.mk $(if $(filter fragaria_sic,$(1)),$(foreach name,$(PARTITIONS),$(POWER_ESTIMATE_DIR)/$(name)$(2)/report.json))
	@mkdir -p $$(@D)
	@sed -e 's|^design = "designs/|design = "$(POWER_ESTIMATE_DIR)/designs/|' $$< > $$@.new
	@grep -q '^design = "$(POWER_ESTIMATE_DIR)/designs/' $$@.new || { echo "$$<: no design line to replace"; exit 1; }
	@{ echo; echo "[power]"; echo 'from_ns = "busy_from_ns"'; echo 'to_ns = "busy_to_ns"'; \
	  $(if $(filter fragaria_sic,$(1)),$(foreach name,$(PARTITIONS),echo "macro_mw.$(name) = $$$$($(call power_figure,$(POWER_ESTIMATE_DIR)/$(name)$(2)/report.json))" &&)) true; } >> $$@.new
	@mv $$@.new $$@
endef

power_figure = python3 -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["figures"]["power_mw"], 4))' $(1)

power_estimate_paths = -D build=$(POWER_ESTIMATE_BUILD)/$(1)$(2) -D base_build=$(POWER_ESTIMATE_BUILD)/$(1) \
  $(if $(filter fragaria_sic,$(1)),-D slice=$(POWER_ESTIMATE_BUILD)/canceller_slice$(2) -D reference=$(POWER_ESTIMATE_BUILD)/reference_unit$(2) \
    -D slice_run=$(POWER_ESTIMATE_BUILD)/signoff-runs/canceller_slice$(2) -D reference_run=$(POWER_ESTIMATE_BUILD)/signoff-runs/reference_unit$(2))

# one --only power run a level and revision, under the machine's sign-off lock
define power_estimate_run
$(POWER_ESTIMATE_DIR)/stamps/$(1)$(2).sig: $(POWER_ESTIMATE_DIR)/designs/$(1)$(2).json $(POWER_ESTIMATE_DIR)/config/$(1)$(2).toml FORCE
	@$$(call signature,$$(filter-out FORCE,$$^) tb/power_estimate_tb.sv signoff/$(1).limits.toml signoff/revisions/$(3).toml \
	  $(wildcard signoff/common/$(1).toml) $(POWER_ESTIMATE_BUILD)/$(1)$(2)/final.def,$(call power_estimate_paths,$(1),$(2)))

$(POWER_ESTIMATE_DIR)/$(1)$(2)/report.json: $(POWER_ESTIMATE_DIR)/stamps/$(1)$(2).sig
	@mkdir -p $(POWER_ESTIMATE_DIR)/logs
	@echo "power estimate of $(1) ($(3)) on $(POWER_ESTIMATE_BUILD)"
	@flock $(SIGNOFF_LOCK) $(SIGNOFF) run $(POWER_ESTIMATE_DIR)/config/$(1)$(2).toml -D revision=$(3) $(call power_estimate_paths,$(1),$(2)) \
	  -j $(THREADS) --only power --out $(POWER_ESTIMATE_DIR)/$(1)$(2) > $(POWER_ESTIMATE_DIR)/logs/$(1)$(2).log 2>&1 \
	  || { tail -20 $(POWER_ESTIMATE_DIR)/logs/$(1)$(2).log; exit 1; }
	@$(call power_figure,$$@) > /dev/null || { echo "$$@: no power figure"; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach revision,$(power_estimate_revisions),\
  $(eval $(call power_estimate_design,$(level),$(call power_estimate_suffix,$(revision))))\
  $(eval $(call power_estimate_config,$(level),$(call power_estimate_suffix,$(revision))))\
  $(eval $(call power_estimate_run,$(level),$(call power_estimate_suffix,$(revision)),$(revision)))))

power_estimate_reports := $(foreach level,$(LEVELS),$(foreach revision,$(power_estimate_revisions),\
  $(POWER_ESTIMATE_DIR)/$(level)$(call power_estimate_suffix,$(revision))/report.json))

# table of both revisions: each level's figure on the bench's workload from
# the build's own sign-off run, its estimate, and the goal of its limits; the
# top's own logic is the block less four slices and the reference unit
power_goal = python3 -c 'import sys, tomllib; \
  print(next(goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb"))["goal"] if goal["figure"] == "power_mw"))' $(1)
power_own = python3 -c 'import sys; block, slice, reference = map(float, sys.argv[1:]); print(round(block - 4 * slice - reference, 4))' $(1) $(2) $(3)
power_estimate_row = printf '   * - %s\n     - %s\n     - %.2f\n     - %.2f\n     - %s\n' $(1) $(2) $(3) $(4) $(5)

.PHONY: power-estimate
power-estimate: $(power_estimate_reports)
	@{ echo ".. generated by make power-estimate (checks/power_estimate.mk) at commit $$(git rev-parse --short HEAD)"; \
	  echo ".. from the routed databases and sign-off runs in $(POWER_ESTIMATE_BUILD)"; echo; \
	  echo ".. list-table::"; echo "   :header-rows: 1"; echo; \
	  printf '   * - %s\n     - %s\n     - %s\n     - %s\n     - %s\n' level revision "bench's workload, mW" "full-scale estimate, mW" "goal, mW"; \
	  slice_goal=$$($(call power_goal,signoff/canceller_slice.limits.toml)) && \
	  reference_goal=$$($(call power_goal,signoff/reference_unit.limits.toml)) && \
	  block_goal=$$($(call power_goal,signoff/fragaria_sic.limits.toml)) || exit 1; \
	  for revision in $(power_estimate_revisions); do \
	    suffix=$$([ $$revision = final ] && echo -final); \
	    slice_locked=$$($(call power_figure,$(POWER_ESTIMATE_BUILD)/signoff-runs/canceller_slice$$suffix/report.json)) && \
	    slice_estimate=$$($(call power_figure,$(POWER_ESTIMATE_DIR)/canceller_slice$$suffix/report.json)) && \
	    reference_locked=$$($(call power_figure,$(POWER_ESTIMATE_BUILD)/signoff-runs/reference_unit$$suffix/report.json)) && \
	    reference_estimate=$$($(call power_figure,$(POWER_ESTIMATE_DIR)/reference_unit$$suffix/report.json)) && \
	    block_locked=$$($(call power_figure,$(POWER_ESTIMATE_BUILD)/signoff-runs/fragaria_sic$$suffix/report.json)) && \
	    block_estimate=$$($(call power_figure,$(POWER_ESTIMATE_DIR)/fragaria_sic$$suffix/report.json)) && \
	    own_locked=$$($(call power_own,$$block_locked,$$slice_locked,$$reference_locked)) && \
	    own_estimate=$$($(call power_own,$$block_estimate,$$slice_estimate,$$reference_estimate)) || exit 1; \
	    $(call power_estimate_row,canceller_slice,$$revision,$$slice_locked,$$slice_estimate,$$slice_goal); \
	    $(call power_estimate_row,reference_unit,$$revision,$$reference_locked,$$reference_estimate,$$reference_goal); \
	    $(call power_estimate_row,"top's own logic",$$revision,$$own_locked,$$own_estimate,none); \
	    $(call power_estimate_row,"fragaria_sic (block)",$$revision,$$block_locked,$$block_estimate,$$block_goal); \
	  done; } > $(POWER_ESTIMATE_TABLE).new
	@mv $(POWER_ESTIMATE_TABLE).new $(POWER_ESTIMATE_TABLE)
	@echo "wrote $(POWER_ESTIMATE_TABLE)"
