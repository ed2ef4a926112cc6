# planted faults of the slice's kept coefficient words, each in a copy of rtl/
# and tb/; the slice unit bench must fail on each, in both revisions, with the
# fault's own message, and the coefficient reset bench on the faults that a
# core reset shows
KEPT_WORDS_OUT := build/checks/kept-words-faults
KEPT_WORDS_FAULTS := $(basename $(notdir $(sort $(wildcard tests/cases/kept_words_faults/*.patch))))

# the message that each fault must raise in the slice unit bench
KEPT_WORDS_STALE := chain [ab] multiplies entry [0-9]+ by [0-9a-fx]+, but word [0-9]+ of set [0-7] gave [0-9a-f]+ when it was read
KEPT_WORDS_FAULT_write_invalidation_removed := $(KEPT_WORDS_STALE)
KEPT_WORDS_FAULT_refill_survives_write := $(KEPT_WORDS_STALE)
KEPT_WORDS_FAULT_tag_compare_removed := $(KEPT_WORDS_STALE)
KEPT_WORDS_FAULT_valid_at_first_word := SRAM enables \(B, A\) 00, expected 11 on the read of word [1-9][0-9]* of set [0-7] from the SRAMs
KEPT_WORDS_FAULT_kept_read_enables_sram := SRAM enables \(B, A\) 11, expected 00 on the read of word [0-9]+ of set [0-7] served by the kept set
KEPT_WORDS_FAULT_reset_sets_valid := SRAM enables \(B, A\) 00, expected 11 on the read of word [0-9]+ of set 0 from the SRAMs

# the faults that the coefficient reset bench must fail too, with their messages
KEPT_WORDS_RESET_FAULTS := reset_sets_valid kept_read_enables_sram valid_at_first_word
KEPT_WORDS_RESET_reset_sets_valid := slice [0-3] read word [0-9]+ of set 0 with SRAM enables \(B, A\) 00 in its first frame after the core reset, expected 11
KEPT_WORDS_RESET_kept_read_enables_sram := slice [0-3] served no read by the kept set in the frame of the core reset
KEPT_WORDS_RESET_valid_at_first_word := kept set: 0 RX samples with a nonzero estimate checked against set 0 after the core reset

# the slice unit bench with neither directed nor random frames, whose counts
# of the kept words must fail
KEPT_WORDS_EMPTY_DEFINES := SLICE_RANDOM_FRAMES=0 SLICE_DIRECTED=0

# $(call kept_words_copy,FAULT): the copy with the fault applied
kept_words_copy = copy=$(KEPT_WORDS_OUT)/$(1)/source; \
  rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb $$copy/ || exit 1; \
  patch -s -p1 -d $$copy < tests/cases/kept_words_faults/$(1).patch || { echo "tests/cases/kept_words_faults/$(1).patch does not apply"; exit 1; }

# $(call kept_words_slice,FOLDER,SOURCE,REVISION,DEFINES,MESSAGE,LABEL): the
# slice unit bench of the sources in SOURCE must fail with the message
kept_words_slice = folder=$(1); mkdir -p $$folder; \
  echo "slice unit bench with $(6) ($(3)), which must fail"; \
  printf '%s\n' $($(3)_DEFINES:%=+define+%) $(4:%=+define+%) \
    $(addprefix $(2)/,rtl/fragaria_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv tb/models/*.sv)) tb/unit/slice_tb.sv) \
    > $$folder/files.f; \
  ! ( $(call run_four_state,$$folder/files.f,slice_tb,$$folder/run.log) ) > /dev/null \
    || { echo "the slice unit bench missed $(6) ($(3))"; exit 1; }; \
  grep -m 1 -E '$(5)' $$folder/run.log \
    || { echo "the slice unit bench failed $(6) ($(3)) without the message '$(5)'"; tail -3 $$folder/run.log; exit 1; }

# $(call kept_words_reset,FAULT,REVISION): the coefficient reset bench must fail with the message
kept_words_reset = folder=$(KEPT_WORDS_OUT)/$(1)/reset-$(2); mkdir -p $$folder; \
  echo "coefficient reset bench with tests/cases/kept_words_faults/$(1).patch ($(2)), which must fail"; \
  printf '%s\n' $($(2)_DEFINES:%=+define+%) +incdir+$(KEPT_WORDS_OUT)/$(1)/source/tb \
    $(addprefix $(KEPT_WORDS_OUT)/$(1)/source/,$(COEFFICIENT_RESET_SOURCES)) > $$folder/files.f; \
  ! ( $(call run_four_state,$$folder/files.f,coefficient_reset_tb,$$folder/run.log) ) > /dev/null \
    || { echo "the coefficient reset bench missed $(1) ($(2))"; exit 1; }; \
  grep -m 1 -E '$(KEPT_WORDS_RESET_$(1))' $$folder/run.log \
    || { echo "the coefficient reset bench failed $(1) ($(2)) without the message '$(KEPT_WORDS_RESET_$(1))'"; tail -3 $$folder/run.log; exit 1; }

.PHONY: check-kept-words-bad
check-kept-words-bad:
	@$(if $(run_four_state),,echo "FAIL kept_words: tools/tools.mk defines no run_four_state"; exit 1)
	@$(if $(COEFFICIENT_RESET_SOURCES),,echo "FAIL kept_words: no COEFFICIENT_RESET_SOURCES from checks/checks.mk"; exit 1)
	@$(if $(KEPT_WORDS_FAULTS),,echo "tests/cases/kept_words_faults holds no patch"; exit 1)
	@$(foreach fault,$(KEPT_WORDS_FAULTS),$(if $(KEPT_WORDS_FAULT_$(fault)),,echo "checks/kept_words.mk names no message for $(fault)"; exit 1;) \
	  $(call kept_words_copy,$(fault)); \
	  $(foreach revision,base final,$(call kept_words_slice,$(KEPT_WORDS_OUT)/$(fault)/slice-$(revision),$(KEPT_WORDS_OUT)/$(fault)/source,$(revision),,$(KEPT_WORDS_FAULT_$(fault)),tests/cases/kept_words_faults/$(fault).patch);))
	@$(foreach fault,$(KEPT_WORDS_RESET_FAULTS),$(if $(filter $(fault),$(KEPT_WORDS_FAULTS)),,echo "tests/cases/kept_words_faults holds no $(fault).patch"; exit 1;) \
	  $(foreach revision,base final,$(call kept_words_reset,$(fault),$(revision));))
	@$(foreach revision,base final,$(call kept_words_slice,$(KEPT_WORDS_OUT)/empty-$(revision),.,$(revision),$(KEPT_WORDS_EMPTY_DEFINES),no read was served by the kept set,no frames); \
	  grep -q 'no refill of the kept set completed' $(KEPT_WORDS_OUT)/empty-$(revision)/run.log \
	    && grep -q 'no write invalidated the kept set' $(KEPT_WORDS_OUT)/empty-$(revision)/run.log \
	    || { echo "the slice unit bench without frames did not fail every count of the kept words ($(revision))"; exit 1; };)
	@echo "the slice unit bench failed every planted fault of the kept words in both revisions, and so did the coefficient reset bench on $(KEPT_WORDS_RESET_FAULTS)"
