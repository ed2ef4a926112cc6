# power of every level on the full-scale testbench, judged by sign-off's
# power check against the goals of the bench's workload
FULL_SCALE_OUT := build/checks/full_scale
FULL_SCALE_TABLE ?= runs/full_scale_table.rst
FULL_SCALE_REVISIONS := base final

# extra options of a level's runs, such as -D build=FOLDER for a layout
# outside build/
$(foreach level,$(LEVELS),$(eval $(level)_FULL_SCALE_FLAGS ?=))

full_scale_suffix = $(if $(filter final,$(1)),-final)
full_scale_run = $(SIGNOFF_RUNS)/$(1)-full-scale$(call full_scale_suffix,$(2))

# sign-off did not count a partition at the power of a --only run that its
# [[macro]] report names, so the top's run takes the partitions' full-scale
# figures as power.macro_mw, from a configuration that includes the top's own:
# $(call full_scale_config,LEVEL,REVISION)
full_scale_config = $(if $(filter fragaria_sic,$(1)),$(FULL_SCALE_OUT)/config/$(1)-full-scale$(call full_scale_suffix,$(2)).toml,signoff/$(1)-full-scale.toml)
full_scale_partition_reports = $(if $(filter fragaria_sic,$(1)),$(foreach name,$(PARTITIONS),$(call full_scale_run,$(name),$(2))/report.json))
full_scale_partition_runs = $(if $(filter fragaria_sic,$(1)),\
  -D slice_run=$(call full_scale_run,canceller_slice,$(2)) -D reference_run=$(call full_scale_run,reference_unit,$(2)))

# design descriptions, written from each level's own
.PHONY: full-scale-designs check-full-scale-designs
full-scale-designs:
	@python3 checks/full_scale.py designs $(LEVELS)

check-full-scale-designs:
	@python3 checks/full_scale.py designs --check $(LEVELS)

# one power and goals run of a level and revision: $(call full_scale_rules,LEVEL,REVISION).
# A goal that fails still leaves the report, which the top and the table read
define full_scale_rules
$(FULL_SCALE_OUT)/stamps/$(1)$(call full_scale_suffix,$(2)).sig: $(call full_scale_partition_reports,$(1),$(2)) FORCE
	@$$(call signature,signoff/$(1)-full-scale.toml signoff/$(1).limits.toml $(wildcard signoff/common/$(1).toml) \
	  signoff/revisions/$(2).toml designs/$(1)-full-scale$(call full_scale_suffix,$(2)).json tb/full_scale_tb.sv \
	  tb/fragaria_dut.svh $(RTL_COMMON) $(fragaria_sic_RTL) $(call full_scale_partition_reports,$(1),$(2)) \
	  $(wildcard build/$(1)$(call full_scale_suffix,$(2))/final.def),$($(1)_FULL_SCALE_FLAGS))

$(call full_scale_run,$(1),$(2))/report.json: $(FULL_SCALE_OUT)/stamps/$(1)$(call full_scale_suffix,$(2)).sig $(call full_scale_config,$(1),$(2))
	@mkdir -p $(FULL_SCALE_OUT)/logs
	@echo "full-scale power of $(1) ($(2))"
	@flock $(SIGNOFF_LOCK) $(SIGNOFF) run $(call full_scale_config,$(1),$(2)) -D revision=$(2) $(call full_scale_partition_runs,$(1),$(2)) \
	  $($(1)_FULL_SCALE_FLAGS) -j $(THREADS) --only power,goals --out $(call full_scale_run,$(1),$(2)) \
	  > $(FULL_SCALE_OUT)/logs/$(1)$(call full_scale_suffix,$(2)).log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -gt 1 ] || [ ! -f $$@ ]; then \
	    tail -n 20 $(FULL_SCALE_OUT)/logs/$(1)$(call full_scale_suffix,$(2)).log; echo "$$@: no report"; exit 1; fi
endef
$(foreach level,$(LEVELS),$(foreach revision,$(FULL_SCALE_REVISIONS),$(eval $(call full_scale_rules,$(level),$(revision)))))

$(foreach revision,$(FULL_SCALE_REVISIONS),$(call full_scale_config,fragaria_sic,$(revision))): \
  $(FULL_SCALE_OUT)/config/fragaria_sic-full-scale%.toml: $(SIGNOFF_RUNS)/canceller_slice-full-scale%/report.json \
  $(SIGNOFF_RUNS)/reference_unit-full-scale%/report.json
	@mkdir -p $(@D)
	@python3 checks/full_scale.py top-config $^ $@

# a level's run in REVISION, which fails when its power or a goal fails
.PHONY: $(addprefix full-scale-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval full-scale-$(level): check-full-scale-designs $(call full_scale_run,$(level),$(REVISION))/report.json))
$(addprefix full-scale-,$(LEVELS)):
	@python3 checks/full_scale.py judge $(patsubst full-scale-%,%,$@) $(REVISION) \
	  $(call full_scale_run,$(patsubst full-scale-%,%,$@),$(REVISION))/report.json \
	  $(if $(filter full-scale-fragaria_sic,$@),--partitions $(call full_scale_partition_reports,fragaria_sic,$(REVISION)))

# both revisions' figures beside those of the bench's workload, from each
# level's own sign-off run
.PHONY: full-scale-table
full-scale-table: check-full-scale-designs $(foreach level,$(LEVELS),$(foreach revision,$(FULL_SCALE_REVISIONS),\
  $(call full_scale_run,$(level),$(revision))/report.json))
	@python3 checks/full_scale.py table $(SIGNOFF_RUNS) $(FULL_SCALE_TABLE)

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
