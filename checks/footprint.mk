# every level's outline, pins, pin order, macro places, channels and power
# grid held to a released layout, whose records are kept in checks/footprint
# as LEVEL-REVISION.json
FOOTPRINT_RECORDS ?= checks/footprint
FOOTPRINT_MACROS := $(MACROS) $(PARTITIONS)
FOOTPRINT_PARTITIONS_fragaria_sic := $(PARTITIONS)

# the 46.08 MS/s variant holds every level to the same records but for the
# slice's SRAMs: their places, and the supply pin shapes and grid in their
# area, are held to the slice's own record LEVEL_46-REVISION.json, which
# also keeps the released grid outside that area
FOOTPRINT_VARIANT_LEVELS := canceller_slice
FOOTPRINT_VARIANT_SRAMS := fakeram7_128x64
$(foreach level,$(FOOTPRINT_VARIANT_LEVELS),$(eval FOOTPRINT_VARIANT_$(level) := \
  $(if $(VARIANT_SUFFIX),$(FOOTPRINT_RECORDS)/$(level)$(VARIANT_SUFFIX)-$(REVISION).json)))

.PHONY: check-footprint
check-footprint: $(addprefix check-footprint-,$(LEVELS))

define footprint_rules
.PHONY: check-footprint-$(1)
check-footprint-$(1):
	@echo "footprint of $(1) ($(REVISION)) against $(FOOTPRINT_RECORDS)/$(1)-$(REVISION).json$(if $(FOOTPRINT_VARIANT_$(1)), and $(FOOTPRINT_VARIANT_$(1)))"
	@python3 checks/compare_revisions.py $(1) $($(1)_DIR)/final.def --record $(FOOTPRINT_RECORDS)/$(1)-$(REVISION).json \
	  $(if $(FOOTPRINT_VARIANT_$(1)),--variant-record $(FOOTPRINT_VARIANT_$(1))) \
	  $(addprefix --macro ,$(FOOTPRINT_MACROS)) $(foreach name,$(FOOTPRINT_PARTITIONS_$(1)),--partition $($(name)_DIR)/final.def)
endef
$(foreach level,$(LEVELS),$(eval $(call footprint_rules,$(level))))

# records written from the final layouts of a release build; release 1.2
# changed the slice and the top in metal, so their layouts are taken from
# the LEVEL-metal and LEVEL-final-metal folders of its build
FOOTPRINT_FROM ?= build
FOOTPRINT_SOURCE ?= release 1.2 (commit ab430c5)
FOOTPRINT_METAL_LEVELS ?= canceller_slice fragaria_sic
FOOTPRINT_OUT ?= $(FOOTPRINT_RECORDS)

# $(call footprint_source,LEVEL,REVISION)
footprint_source = $(FOOTPRINT_FROM)/$(1)$(if $(filter final,$(2)),-final)$(if $(filter $(1),$(FOOTPRINT_METAL_LEVELS)),-metal)/final.def

.PHONY: footprint-records
footprint-records: $(foreach revision,base final,$(addprefix footprint-record-,$(LEVELS:%=%-$(revision))))

define footprint_record_rules
.PHONY: footprint-record-$(1)-$(2)
footprint-record-$(1)-$(2):
	@mkdir -p $(FOOTPRINT_OUT)
	@python3 checks/compare_revisions.py $(1) $(call footprint_source,$(1),$(2)) --write-record $(FOOTPRINT_OUT)/$(1)-$(2).json \
	  --revision $(2) --source "$(FOOTPRINT_SOURCE)" $(addprefix --macro ,$(FOOTPRINT_MACROS)) \
	  $(foreach name,$(FOOTPRINT_PARTITIONS_$(1)),--partition $(call footprint_source,$(name),$(2)))
endef
$(foreach revision,base final,$(foreach level,$(LEVELS),$(eval $(call footprint_record_rules,$(level),$(revision)))))

# the slice's own records of the 46.08 MS/s variant, from the final layouts
# of its build (FOOTPRINT_VARIANT_FROM); the released grid outside the
# SRAMs' area is taken from a layout of the 30.72 MS/s variant
# (FOOTPRINT_RELEASED_FROM), which the script accepts only if its whole grid
# is the released record's. The SRAMs' area is each SRAM with its 2 um
# keep-out and 1 um more, so that the rails of the rows that end at the
# keep-out, which are shorter than the released ones, count with the area.
FOOTPRINT_VARIANT_FROM ?= build
FOOTPRINT_VARIANT_SOURCE ?= the 46.08 MS/s variant
FOOTPRINT_RELEASED_FROM ?= build
FOOTPRINT_SRAM_MARGIN := 3.0

.PHONY: footprint-variant-records
footprint-variant-records: $(foreach revision,base final,$(FOOTPRINT_VARIANT_LEVELS:%=footprint-record-%_46-$(revision)))

define footprint_variant_rules
.PHONY: footprint-record-$(1)_46-$(2)
footprint-record-$(1)_46-$(2):
	@mkdir -p $(FOOTPRINT_OUT)
	@python3 checks/compare_revisions.py $(1) $(FOOTPRINT_VARIANT_FROM)/$(1)_46$(if $(filter final,$(2)),-final)/final.def \
	  --write-record $(FOOTPRINT_OUT)/$(1)_46-$(2).json --revision $(2) --source "$(FOOTPRINT_VARIANT_SOURCE)" \
	  $(addprefix --macro ,$(sort $(FOOTPRINT_MACROS) $(FOOTPRINT_VARIANT_SRAMS))) $(addprefix --srams ,$(FOOTPRINT_VARIANT_SRAMS)) \
	  $(FOOTPRINT_VARIANT_SRAMS:%=--lef $(PLATFORM_DIR)/lef/%.lef) --sram-margin $(FOOTPRINT_SRAM_MARGIN) \
	  --released-record $(FOOTPRINT_RECORDS)/$(1)-$(2).json \
	  --released-layout $(FOOTPRINT_RELEASED_FROM)/$(1)$(if $(filter final,$(2)),-final)/final.def
endef
$(foreach revision,base final,$(foreach level,$(FOOTPRINT_VARIANT_LEVELS),$(eval $(call footprint_variant_rules,$(level),$(revision)))))

# records of a slice's layout against a copy in which the first signal pin
# is moved along its edge by one track of its layer, the grid that pins are
# placed on, which must fail on the pins alone; in the 46.08 MS/s variant
# the records are a released one and the slice's own, both written from the
# layout, and a second copy, in which the first SRAM is moved up by one M4
# pitch, must fail on the macros alone
FOOTPRINT_BAD_DEF ?= $(canceller_slice_base_DIR)/final.def
FOOTPRINT_BAD_OUT := build/checks/footprint_bad$(VARIANT_SUFFIX)
FOOTPRINT_BAD_VARIANT = $(if $(VARIANT_SUFFIX),--variant-record $(FOOTPRINT_BAD_OUT)/variant.json)

# $(call footprint_bad,COPY,ITEM)
footprint_bad = ! python3 checks/compare_revisions.py canceller_slice $(FOOTPRINT_BAD_OUT)/$(1).def \
    --record $(FOOTPRINT_BAD_OUT)/record.json $(FOOTPRINT_BAD_VARIANT) $(addprefix --macro ,$(FOOTPRINT_MACROS)) \
    > $(FOOTPRINT_BAD_OUT)/$(1).txt; \
  grep -q '^FAIL footprint/canceller_slice/$(2): ' $(FOOTPRINT_BAD_OUT)/$(1).txt && \
  test "$$(grep -c '^FAIL' $(FOOTPRINT_BAD_OUT)/$(1).txt)" = 1 && grep '^FAIL' $(FOOTPRINT_BAD_OUT)/$(1).txt

.PHONY: check-footprint-bad
check-footprint-bad:
	@echo "footprint of a copy of $(FOOTPRINT_BAD_DEF) with one pin moved by one track$(if $(VARIANT_SUFFIX), and of one with an SRAM moved), which must fail"
	@rm -rf $(FOOTPRINT_BAD_OUT) && mkdir -p $(FOOTPRINT_BAD_OUT)
	@python3 checks/compare_revisions.py canceller_slice $(FOOTPRINT_BAD_DEF) --write-record $(FOOTPRINT_BAD_OUT)/record.json \
	  --revision base --source "the layout under test" $(addprefix --macro ,$(FOOTPRINT_MACROS)) > /dev/null
	$(if $(VARIANT_SUFFIX),@python3 checks/compare_revisions.py canceller_slice $(FOOTPRINT_BAD_DEF) \
	  --write-record $(FOOTPRINT_BAD_OUT)/variant.json --revision base --source "the layout under test" \
	  $(addprefix --macro ,$(FOOTPRINT_MACROS)) $(addprefix --srams ,$(FOOTPRINT_VARIANT_SRAMS)) \
	  $(FOOTPRINT_VARIANT_SRAMS:%=--lef $(PLATFORM_DIR)/lef/%.lef) --sram-margin $(FOOTPRINT_SRAM_MARGIN) \
	  --released-record $(FOOTPRINT_BAD_OUT)/record.json --released-layout $(FOOTPRINT_BAD_DEF) > /dev/null)
	@awk '$$1 == "DIEAREA" { width = $$7; height = $$8 } \
	  $$1 == "TRACKS" && !(($$2 " " $$9) in step) { step[$$2 " " $$9] = $$7 } \
	  $$1 == "PINS" { pins = 1 } $$1 == "END" && $$2 == "PINS" { pins = 0 } \
	  pins && !moved && $$1 == "-" { candidate = / USE SIGNAL/ } \
	  candidate && $$2 == "LAYER" { layer = $$3 } \
	  candidate && ($$2 == "FIXED" || $$2 == "PLACED") { \
	    across = ($$4 < width - $$4 ? $$4 : width - $$4) < ($$5 < height - $$5 ? $$5 : height - $$5); \
	    axis = across ? "Y" : "X"; if (!step[axis " " layer]) exit 2; \
	    if (across) $$5 += step[axis " " layer]; else $$4 += step[axis " " layer]; \
	    print "moved " name " by " step[axis " " layer] " along " axis > "/dev/stderr"; moved = 1; candidate = 0 } \
	  $$1 == "-" { name = $$2 } { print } END { exit !moved }' $(FOOTPRINT_BAD_DEF) > $(FOOTPRINT_BAD_OUT)/moved.def
	@$(call footprint_bad,moved,pins)
	$(if $(VARIANT_SUFFIX),@awk '$$1 == "UNITS" { pitch = 0.048 * $$4 } \
	  !moved && $$1 == "-" && $$3 == "$(firstword $(FOOTPRINT_VARIANT_SRAMS))" && ($$5 == "FIXED" || $$5 == "PLACED") \
	  { $$8 += pitch; moved = 1; print "moved " $$2 " up by " pitch > "/dev/stderr" } { print } END { exit !moved }' \
	  $(FOOTPRINT_BAD_DEF) > $(FOOTPRINT_BAD_OUT)/sram.def)
	$(if $(VARIANT_SUFFIX),@$(call footprint_bad,sram,macros))
