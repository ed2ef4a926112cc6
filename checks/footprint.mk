# every level's outline, pins, pin order, macro places, channels and power
# grid held to a released layout, whose records are kept in checks/footprint
# as LEVEL-REVISION.json
FOOTPRINT_RECORDS ?= checks/footprint
FOOTPRINT_MACROS := fakeram_256x64 $(PARTITIONS)
FOOTPRINT_PARTITIONS_fragaria_sic := $(PARTITIONS)

.PHONY: check-footprint
check-footprint: $(addprefix check-footprint-,$(LEVELS))

define footprint_rules
.PHONY: check-footprint-$(1)
check-footprint-$(1):
	@echo "footprint of $(1) ($(REVISION)) against $(FOOTPRINT_RECORDS)/$(1)-$(REVISION).json"
	@python3 checks/compare_revisions.py $(1) $($(1)_DIR)/final.def --record $(FOOTPRINT_RECORDS)/$(1)-$(REVISION).json \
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

# a record of a slice's layout against a copy in which the first signal pin
# is moved along its edge by one track of its layer, the grid that pins are
# placed on, which must fail on the pins alone
FOOTPRINT_BAD_DEF ?= $(canceller_slice_base_DIR)/final.def
FOOTPRINT_BAD_OUT := build/checks/footprint_bad

.PHONY: check-footprint-bad
check-footprint-bad:
	@echo "footprint of a copy of $(FOOTPRINT_BAD_DEF) with one pin moved by one track, which must fail"
	@rm -rf $(FOOTPRINT_BAD_OUT) && mkdir -p $(FOOTPRINT_BAD_OUT)
	@python3 checks/compare_revisions.py canceller_slice $(FOOTPRINT_BAD_DEF) --write-record $(FOOTPRINT_BAD_OUT)/record.json \
	  --revision base --source "the layout under test" $(addprefix --macro ,$(FOOTPRINT_MACROS)) > /dev/null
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
	@! python3 checks/compare_revisions.py canceller_slice $(FOOTPRINT_BAD_OUT)/moved.def --record $(FOOTPRINT_BAD_OUT)/record.json \
	  $(addprefix --macro ,$(FOOTPRINT_MACROS)) > $(FOOTPRINT_BAD_OUT)/report.txt
	@grep -q '^FAIL footprint/canceller_slice/pins: [0-9]* pins in the record and [0-9]* in the layout, 1 differ' $(FOOTPRINT_BAD_OUT)/report.txt
	@test "$$(grep -c '^FAIL' $(FOOTPRINT_BAD_OUT)/report.txt)" = 1
	@grep '^FAIL' $(FOOTPRINT_BAD_OUT)/report.txt
