# power of every level on the full-scale testbench, judged by sign-off's
# power check against the goals of the bench's workload
FULL_SCALE_OUT := build/checks/full_scale
FULL_SCALE_TABLE ?= runs/full_scale_table$(subst _,-,$(VARIANT_SUFFIX)).rst
FULL_SCALE_REVISIONS := base final

# extra options of a level's runs, such as -D build=FOLDER for a layout
# outside build/
$(foreach level,$(LEVELS),$(eval $(level)_FULL_SCALE_FLAGS ?=))

full_scale_suffix = $(if $(filter final,$(1)),-final)
full_scale_run = $(SIGNOFF_RUNS)/$(1)$(VARIANT_SUFFIX)-full-scale$(call full_scale_suffix,$(2))

# sign-off did not count a partition at the power of a --only run that its
# [[macro]] report names, so the top's run takes the partitions' full-scale
# figures as power.macro_mw, from a configuration that includes the top's own:
# $(call full_scale_config,LEVEL,REVISION)
full_scale_config = $(if $(filter fragaria_sic,$(1)),$(FULL_SCALE_OUT)/config/$(1)$(VARIANT_SUFFIX)-full-scale$(call full_scale_suffix,$(2)).toml,\
  signoff/$(1)$(VARIANT_SUFFIX)-full-scale.toml)
full_scale_partition_reports = $(if $(filter fragaria_sic,$(1)),$(foreach name,$(PARTITIONS),$(call full_scale_run,$(name),$(2))/report.json))
full_scale_partition_runs = $(if $(filter fragaria_sic,$(1)),\
  -D slice_run=$(call full_scale_run,canceller_slice,$(2)) -D reference_run=$(call full_scale_run,reference_unit,$(2)))

# design descriptions of both variants, written from each level's own
FULL_SCALE_DESIGNS := $(LEVELS) $(addsuffix _46,$(LEVELS))

.PHONY: full-scale-designs check-full-scale-designs
full-scale-designs:
	@python3 checks/full_scale.py designs $(FULL_SCALE_DESIGNS)

check-full-scale-designs:
	@python3 checks/full_scale.py designs --check $(FULL_SCALE_DESIGNS)

# one power and goals run of a level and revision: $(call full_scale_rules,LEVEL,REVISION).
# A goal that fails still leaves the report, which the top and the table read
define full_scale_rules
$(FULL_SCALE_OUT)/stamps/$(1)$(VARIANT_SUFFIX)$(call full_scale_suffix,$(2)).sig: $(call full_scale_partition_reports,$(1),$(2)) FORCE
	@$$(call signature,signoff/$(1)$(VARIANT_SUFFIX)-full-scale.toml signoff/$(1)$(VARIANT_SUFFIX).limits.toml $(wildcard signoff/common/$(1).toml signoff/common/sram_*.toml) \
	  signoff/revisions/$(2).toml designs/$(1)$(VARIANT_SUFFIX)-full-scale$(call full_scale_suffix,$(2)).json tb/full_scale_tb.sv \
	  tb/fragaria_dut.svh $(RTL_COMMON) $(fragaria_sic_RTL) $(call full_scale_partition_reports,$(1),$(2)) \
	  $(wildcard build/$(1)$(VARIANT_SUFFIX)$(call full_scale_suffix,$(2))/final.def),$($(1)_FULL_SCALE_FLAGS))

# a configuration of the checkout counts by its content, in the signature,
# so that a new checkout of an old build redoes no run; the top's, written
# into the build, counts by its date
$(call full_scale_run,$(1),$(2))/report.json: $(FULL_SCALE_OUT)/stamps/$(1)$(VARIANT_SUFFIX)$(call full_scale_suffix,$(2)).sig \
  $(filter $(FULL_SCALE_OUT)/%,$(call full_scale_config,$(1),$(2))) | $(BENCH_SOURCES)
	@mkdir -p $(FULL_SCALE_OUT)/logs
	@echo "full-scale power of $(1)$(VARIANT_SUFFIX) ($(2))"
	@flock $(SIGNOFF_LOCK) $(SIGNOFF) run $(call full_scale_config,$(1),$(2)) -D revision=$(2) $(call full_scale_partition_runs,$(1),$(2)) \
	  $($(1)_FULL_SCALE_FLAGS) -j $(THREADS) --only power,goals --out $(call full_scale_run,$(1),$(2)) \
	  > $(FULL_SCALE_OUT)/logs/$(1)$(VARIANT_SUFFIX)$(call full_scale_suffix,$(2)).log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -gt 1 ] || [ ! -f $$@ ]; then \
	    tail -n 20 $(FULL_SCALE_OUT)/logs/$(1)$(VARIANT_SUFFIX)$(call full_scale_suffix,$(2)).log; echo "$$@: no report"; exit 1; fi
endef
$(foreach level,$(LEVELS),$(foreach revision,$(FULL_SCALE_REVISIONS),$(eval $(call full_scale_rules,$(level),$(revision)))))

$(foreach revision,$(FULL_SCALE_REVISIONS),$(call full_scale_config,fragaria_sic,$(revision))): \
  $(FULL_SCALE_OUT)/config/fragaria_sic$(VARIANT_SUFFIX)-full-scale%.toml: $(SIGNOFF_RUNS)/canceller_slice$(VARIANT_SUFFIX)-full-scale%/report.json \
  $(SIGNOFF_RUNS)/reference_unit$(VARIANT_SUFFIX)-full-scale%/report.json
	@mkdir -p $(@D)
	@python3 checks/full_scale.py top-config --include signoff/fragaria_sic$(VARIANT_SUFFIX)-full-scale.toml $^ $@

# a level's run in REVISION, which fails when its power or a goal fails
.PHONY: $(addprefix full-scale-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval full-scale-$(level): check-full-scale-designs $(call full_scale_run,$(level),$(REVISION))/report.json))
$(addprefix full-scale-,$(LEVELS)):
	@python3 checks/full_scale.py judge $(patsubst full-scale-%,%,$@)$(VARIANT_SUFFIX) $(REVISION) \
	  $(call full_scale_run,$(patsubst full-scale-%,%,$@),$(REVISION))/report.json \
	  $(if $(filter full-scale-fragaria_sic,$@),--partitions $(call full_scale_partition_reports,fragaria_sic,$(REVISION)))

# both revisions' figures beside those of the bench's workload, from each
# level's own sign-off run
.PHONY: full-scale-table
full-scale-table: check-full-scale-designs $(foreach level,$(LEVELS),$(foreach revision,$(FULL_SCALE_REVISIONS),\
  $(call full_scale_run,$(level),$(revision))/report.json))
	@python3 checks/full_scale.py table $(SIGNOFF_RUNS) $(FULL_SCALE_TABLE) --variant $(VARIANT)

# the testbench on the RTL of REVISION, and with its coefficient writer
# stopped after frame 100, where it must fail on that frame
FULL_SCALE_SOURCES = rtl/fragaria_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/reference/*.sv rtl/slice/*.sv rtl/top/*.sv)) \
  $(sort $(wildcard tb/models/*.sv))

# $(call full_scale_list,FOLDER,TB)
full_scale_list = mkdir -p $(1); printf '%s\n' $(RTL_DEFINES:%=+define+%) +incdir+$(2) $(FULL_SCALE_SOURCES) $(2)/full_scale_tb.sv > $(1)/files.f

.PHONY: check-full-scale-bench check-full-scale-bench-bad
check-full-scale-bench:
	@echo "full-scale testbench on the RTL ($(REVISION))"
	@$(if $(run_four_state),,echo "FAIL full_scale: tools/tools.mk defines no run_four_state"; exit 1)
	@$(call full_scale_list,$(FULL_SCALE_OUT)/bench$(BUILD_SUFFIX),tb)
	@$(call run_four_state,$(FULL_SCALE_OUT)/bench$(BUILD_SUFFIX)/files.f,full_scale_tb,$(FULL_SCALE_OUT)/bench$(BUILD_SUFFIX)/run.log)
	@grep -E '^(ERROR|[0-9]+ coefficient words|FIGURE busy)' $(FULL_SCALE_OUT)/bench$(BUILD_SUFFIX)/run.log
	@test $$(grep -c '^FIGURE busy_\(from\|to\)_ns ' $(FULL_SCALE_OUT)/bench$(BUILD_SUFFIX)/run.log) = 2 \
	  || { echo "FAIL full_scale: the testbench printed no busy span"; exit 1; }
	@tail -n 1 $(FULL_SCALE_OUT)/bench$(BUILD_SUFFIX)/run.log | grep -x 'BENCH PASS'

check-full-scale-bench-bad:
	@echo "full-scale testbench with tests/cases/full_scale_bad ($(REVISION)), which must fail"
	@$(if $(run_four_state),,echo "FAIL full_scale: tools/tools.mk defines no run_four_state"; exit 1)
	@rm -rf $(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX) && mkdir -p $(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX) && cp -r tb $(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/tb
	@patch -s -p1 -d $(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX) < tests/cases/full_scale_bad/writer_stops.patch
	@$(call full_scale_list,$(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX),$(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/tb)
	@if ( $(call run_four_state,$(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/files.f,full_scale_tb,$(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/run.log) ) > /dev/null \
	  && tail -n 1 $(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/run.log | grep -qx 'BENCH PASS'; then \
	  echo "the testbench missed the stopped writer"; exit 1; fi
	@grep -m 1 -E '^ERROR cycle [0-9]+: coefficient writes stopped: frame 100 accepted no word$$' $(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/run.log \
	  || { echo "the testbench failed without the stopped writer's message"; exit 1; }
	@echo "the same with a set switch in every frame, which must fail too"
	@cp $(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/files.f $(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/switch.f && echo +switch_frames=1 >> $(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/switch.f
	@if ( $(call run_four_state,$(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/switch.f,full_scale_tb,$(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/switch.log) ) > /dev/null \
	  && tail -n 1 $(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/switch.log | grep -qx 'BENCH PASS'; then \
	  echo "the switching testbench missed the stopped writer"; exit 1; fi
	@grep -m 1 -E '^ERROR cycle [0-9]+: coefficient writes stopped: frame 100 accepted no word$$' $(FULL_SCALE_OUT)/bad$(BUILD_SUFFIX)/switch.log \
	  || { echo "the switching testbench failed without the stopped writer's message"; exit 1; }

# power with a set switch every few frames, for each rate in SET_SWITCH_RATES
# (frames between switches). The figures are listed against the goals by
# make set-switch-table and are not held to them
SET_SWITCH_RATES ?= 1 2 4 8
set_switch_run = $(SIGNOFF_RUNS)/$(1)$(VARIANT_SUFFIX)-set-switch-$(3)$(call full_scale_suffix,$(2))
set_switch_config = $(if $(filter fragaria_sic,$(1)),$(FULL_SCALE_OUT)/config/$(1)$(VARIANT_SUFFIX)-set-switch-$(3)$(call full_scale_suffix,$(2)).toml,\
  signoff/$(1)$(VARIANT_SUFFIX)-set-switch.toml)
set_switch_partition_reports = $(if $(filter fragaria_sic,$(1)),$(foreach name,$(PARTITIONS),$(call set_switch_run,$(name),$(2),$(3))/report.json))
set_switch_partition_runs = $(if $(filter fragaria_sic,$(1)),\
  -D slice_run=$(call set_switch_run,canceller_slice,$(2),$(3)) -D reference_run=$(call set_switch_run,reference_unit,$(2),$(3)))

# one run of a level, revision and rate: $(call set_switch_rules,LEVEL,REVISION,RATE)
define set_switch_rules
$(FULL_SCALE_OUT)/stamps/$(1)$(VARIANT_SUFFIX)-set-switch-$(3)$(call full_scale_suffix,$(2)).sig: $(call set_switch_partition_reports,$(1),$(2),$(3)) FORCE
	@$$(call signature,signoff/$(1)$(VARIANT_SUFFIX)-set-switch.toml signoff/$(1)$(VARIANT_SUFFIX).limits.toml $(wildcard signoff/common/$(1).toml signoff/common/sram_*.toml) \
	  signoff/revisions/$(2).toml designs/$(1)$(VARIANT_SUFFIX)-set-switch$(call full_scale_suffix,$(2)).json tb/full_scale_tb.sv \
	  tb/fragaria_dut.svh $(RTL_COMMON) $(fragaria_sic_RTL) $(call set_switch_partition_reports,$(1),$(2),$(3)) \
	  $(wildcard build/$(1)$(VARIANT_SUFFIX)$(call full_scale_suffix,$(2))/final.def),$($(1)_FULL_SCALE_FLAGS))

$(call set_switch_run,$(1),$(2),$(3))/report.json: $(FULL_SCALE_OUT)/stamps/$(1)$(VARIANT_SUFFIX)-set-switch-$(3)$(call full_scale_suffix,$(2)).sig \
  $(filter $(FULL_SCALE_OUT)/%,$(call set_switch_config,$(1),$(2),$(3))) | $(BENCH_SOURCES)
	@mkdir -p $(FULL_SCALE_OUT)/logs
	@echo "power of $(1)$(VARIANT_SUFFIX) ($(2)) with a set switch every $(3) frames"
	@flock $(SIGNOFF_LOCK) $(SIGNOFF) run $(call set_switch_config,$(1),$(2),$(3)) -D revision=$(2) -D rate=$(3) \
	  $(call set_switch_partition_runs,$(1),$(2),$(3)) $($(1)_FULL_SCALE_FLAGS) -j $(THREADS) --only power,goals \
	  --out $(call set_switch_run,$(1),$(2),$(3)) > $(FULL_SCALE_OUT)/logs/$(1)$(VARIANT_SUFFIX)-set-switch-$(3)$(call full_scale_suffix,$(2)).log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -gt 1 ] || [ ! -f $$@ ]; then \
	    tail -n 20 $(FULL_SCALE_OUT)/logs/$(1)$(VARIANT_SUFFIX)-set-switch-$(3)$(call full_scale_suffix,$(2)).log; echo "$$@: no report"; exit 1; fi
endef
$(foreach level,$(LEVELS),$(foreach revision,$(FULL_SCALE_REVISIONS),$(foreach rate,$(SET_SWITCH_RATES),\
  $(eval $(call set_switch_rules,$(level),$(revision),$(rate))))))

$(foreach revision,$(FULL_SCALE_REVISIONS),$(foreach rate,$(SET_SWITCH_RATES),$(call set_switch_config,fragaria_sic,$(revision),$(rate)))): \
  $(FULL_SCALE_OUT)/config/fragaria_sic$(VARIANT_SUFFIX)-set-switch-%.toml: $(SIGNOFF_RUNS)/canceller_slice$(VARIANT_SUFFIX)-set-switch-%/report.json \
  $(SIGNOFF_RUNS)/reference_unit$(VARIANT_SUFFIX)-set-switch-%/report.json
	@mkdir -p $(@D)
	@python3 checks/full_scale.py top-config --include signoff/fragaria_sic$(VARIANT_SUFFIX)-set-switch.toml $^ $@

# every rate of a level in REVISION, and the table of all levels and revisions
.PHONY: $(addprefix set-switch-,$(LEVELS)) set-switch-table
$(foreach level,$(LEVELS),$(eval set-switch-$(level): check-full-scale-designs \
  $(foreach rate,$(SET_SWITCH_RATES),$(call set_switch_run,$(level),$(REVISION),$(rate))/report.json)))

set-switch-table: check-full-scale-designs $(foreach level,$(LEVELS),$(foreach revision,$(FULL_SCALE_REVISIONS),\
  $(foreach rate,$(SET_SWITCH_RATES),$(call set_switch_run,$(level),$(revision),$(rate))/report.json)))
	@python3 checks/full_scale.py switch-table $(SIGNOFF_RUNS) $(SET_SWITCH_RATES) --variant $(VARIANT)

# the testbench on the RTL of REVISION at every rate, where STATUS must show
# each switch at the staging start after its request
.PHONY: check-set-switch-bench
check-set-switch-bench:
	@$(if $(run_four_state),,echo "FAIL full_scale: tools/tools.mk defines no run_four_state"; exit 1)
	@$(foreach rate,$(SET_SWITCH_RATES),echo "full-scale testbench with a set switch every $(rate) frames on the RTL ($(REVISION))"; \
	  folder=$(FULL_SCALE_OUT)/switch-$(rate)$(BUILD_SUFFIX); $(call full_scale_list,$$folder,tb); \
	  echo +switch_frames=$(rate) >> $$folder/files.f; \
	  $(call run_four_state,$$folder/files.f,full_scale_tb,$$folder/run.log); \
	  grep -E '^(ERROR|[0-9]+ set switches)' $$folder/run.log; \
	  tail -n 1 $$folder/run.log | grep -x 'BENCH PASS' || exit 1;)
