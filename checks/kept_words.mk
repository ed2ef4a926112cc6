# planted faults of the slice's kept coefficient words, each in a copy of rtl/
# and tb/; the slice unit bench must fail on each, in both revisions, with the
# fault's own message, and the coefficient reset bench on the faults that a
# core reset shows. Every fault runs in both variants, and the faults in
# variant_46/ run at 46.08 MS/s only, since they concern the word pairs
KEPT_WORDS_OUT := build/checks/kept-words-faults
KEPT_WORDS_FAULTS := $(basename $(notdir $(sort $(wildcard tests/cases/kept_words_faults/*.patch))))
KEPT_WORDS_PAIR_FAULTS := $(addprefix variant_46/,$(basename $(notdir $(sort $(wildcard tests/cases/kept_words_faults/variant_46/*.patch)))))

# the variants' output folders and defines, whatever VARIANT the make runs with
kept_words_30_OUT := $(KEPT_WORDS_OUT)
kept_words_46_OUT := $(KEPT_WORDS_OUT)_46
kept_words_30_base_DEFINES :=
kept_words_30_final_DEFINES := FRAGARIA_FINAL
kept_words_46_base_DEFINES := FRAGARIA_46
kept_words_46_final_DEFINES := FRAGARIA_46 FRAGARIA_FINAL

# the message that each fault must raise in the slice unit bench
KEPT_WORDS_STALE := chain [ab] multiplies entry [0-9]+ by [0-9a-fx]+, but word [0-9]+ of set [0-7] gave [0-9a-f]+ when it was read
KEPT_WORDS_FAULT_write_invalidation_removed := $(KEPT_WORDS_STALE)
KEPT_WORDS_FAULT_refill_survives_write := $(KEPT_WORDS_STALE)
KEPT_WORDS_FAULT_tag_compare_removed := $(KEPT_WORDS_STALE)
KEPT_WORDS_FAULT_valid_at_first_word := SRAM enables \(B, A\) 00, expected 11 on the read of word [1-9][0-9]* of set [0-7] from the SRAMs
KEPT_WORDS_FAULT_kept_read_enables_sram := SRAM enables \(B, A\) 11, expected 00 on the read of word [0-9]+ of set [0-7] served by the kept set
KEPT_WORDS_FAULT_reset_sets_valid := SRAM enables \(B, A\) 00, expected 11 on the read of word [0-9]+ of set 0 from the SRAMs

# the same at 46.08 MS/s, where the bench names the four banks and the word
# pair of each read; a write to bank 1 that leaves the kept set valid shows
# as an odd word multiplied stale, and a refill that waits for word 15, which
# no pair read names, as SRAM enables on the first read of the kept set
KEPT_WORDS_46_ENABLES := SRAM enables \(B1, B0, A1, A0\)
KEPT_WORDS_46_FAULT_write_invalidation_removed := $(KEPT_WORDS_STALE)
KEPT_WORDS_46_FAULT_refill_survives_write := $(KEPT_WORDS_STALE)
KEPT_WORDS_46_FAULT_tag_compare_removed := $(KEPT_WORDS_STALE)
KEPT_WORDS_46_FAULT_valid_at_first_word := $(KEPT_WORDS_46_ENABLES) 0000, expected 1111 on the read of words [1-9][0-9]* and [0-9]+ of set [0-7] from the SRAMs
KEPT_WORDS_46_FAULT_kept_read_enables_sram := $(KEPT_WORDS_46_ENABLES) 1111, expected 0000 on the read of words [0-9]+ and [0-9]+ of set [0-7] served by the kept set
KEPT_WORDS_46_FAULT_reset_sets_valid := $(KEPT_WORDS_46_ENABLES) 0000, expected 1111 on the read of words [0-9]+ and [0-9]+ of set 0 from the SRAMs
KEPT_WORDS_46_FAULT_bank_one_write_kept := chain [ab] multiplies entry [0-9]+ by [0-9a-fx]+, but word [0-9]*[13579] of set [0-7] gave [0-9a-f]+ when it was read
KEPT_WORDS_46_FAULT_refill_completes_at_last_word := $(KEPT_WORDS_46_ENABLES) 1111, expected 0000 on the read of words 0 and 1 of set [0-7] served by the kept set

# the faults that the coefficient reset bench must fail too, with their messages
KEPT_WORDS_RESET_FAULTS := reset_sets_valid kept_read_enables_sram valid_at_first_word
KEPT_WORDS_RESET_reset_sets_valid := slice [0-3] read word [0-9]+ of set 0 with SRAM enables \(B, A\) 00 in its first frame after the core reset, expected 11
KEPT_WORDS_RESET_kept_read_enables_sram := slice [0-3] served no read by the kept set in the frame of the core reset
KEPT_WORDS_RESET_valid_at_first_word := kept set: 0 RX samples with a nonzero estimate checked against set 0 after the core reset

# that bench prints both banks of a chain at 46.08 MS/s
KEPT_WORDS_46_RESET_reset_sets_valid := slice [0-3] read word [0-9]+ of set 0 with SRAM enables \(B, A\) 0+ in its first frame after the core reset, expected 1+
KEPT_WORDS_46_RESET_kept_read_enables_sram := $(KEPT_WORDS_RESET_kept_read_enables_sram)
KEPT_WORDS_46_RESET_valid_at_first_word := $(KEPT_WORDS_RESET_valid_at_first_word)

# the slice unit bench with neither directed nor random frames, whose counts
# of the kept words must fail
KEPT_WORDS_EMPTY_DEFINES := SLICE_RANDOM_FRAMES=0 SLICE_DIRECTED=0

# $(call kept_words_copy,FAULT,OUT): the copy with the fault applied
kept_words_copy = copy=$(2)/$(1)/source; \
  rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb $$copy/ || exit 1; \
  patch -s -p1 -d $$copy < tests/cases/kept_words_faults/$(1).patch || { echo "tests/cases/kept_words_faults/$(1).patch does not apply"; exit 1; }

# $(call kept_words_slice,FOLDER,SOURCE,RUN,DEFINES,MESSAGE,LABEL): the slice
# unit bench of the sources in SOURCE must fail with the message; RUN is the
# revision, or the variant and revision at 46.08 MS/s
kept_words_slice = folder=$(1); mkdir -p $$folder; \
  echo "slice unit bench with $(6) ($(3)), which must fail"; \
  printf '%s\n' $(4:%=+define+%) \
    $(addprefix $(2)/,rtl/fragaria_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv tb/models/*.sv)) tb/unit/slice_tb.sv) \
    > $$folder/files.f; \
  ! ( $(call run_four_state,$$folder/files.f,slice_tb,$$folder/run.log) ) > /dev/null \
    || { echo "the slice unit bench missed $(6) ($(3))"; exit 1; }; \
  grep -m 1 -E '$(5)' $$folder/run.log \
    || { echo "the slice unit bench failed $(6) ($(3)) without the message '$(5)'"; tail -3 $$folder/run.log; exit 1; }

# $(call kept_words_reset,FAULT,OUT,RUN,DEFINES,MESSAGE): the coefficient reset
# bench must fail with the message
kept_words_reset = folder=$(2)/$(1)/reset-$(lastword $(3)); mkdir -p $$folder; \
  echo "coefficient reset bench with tests/cases/kept_words_faults/$(1).patch ($(3)), which must fail"; \
  printf '%s\n' $(4:%=+define+%) +incdir+$(2)/$(1)/source/tb \
    $(addprefix $(2)/$(1)/source/,$(COEFFICIENT_RESET_SOURCES)) > $$folder/files.f; \
  ! ( $(call run_four_state,$$folder/files.f,coefficient_reset_tb,$$folder/run.log) ) > /dev/null \
    || { echo "the coefficient reset bench missed $(1) ($(3))"; exit 1; }; \
  grep -m 1 -E '$(5)' $$folder/run.log \
    || { echo "the coefficient reset bench failed $(1) ($(3)) without the message '$(5)'"; tail -3 $$folder/run.log; exit 1; }

.PHONY: check-kept-words-bad check-kept-words-bad-30 check-kept-words-bad-46
check-kept-words-bad: check-kept-words-bad-30 check-kept-words-bad-46

check-kept-words-bad-30:
	@$(if $(run_four_state),,echo "FAIL kept_words: tools/tools.mk defines no run_four_state"; exit 1)
	@$(if $(COEFFICIENT_RESET_SOURCES),,echo "FAIL kept_words: no COEFFICIENT_RESET_SOURCES from checks/checks.mk"; exit 1)
	@$(if $(KEPT_WORDS_FAULTS),,echo "tests/cases/kept_words_faults holds no patch"; exit 1)
	@$(foreach fault,$(KEPT_WORDS_FAULTS),$(if $(KEPT_WORDS_FAULT_$(fault)),,echo "checks/kept_words.mk names no message for $(fault)"; exit 1;) \
	  $(call kept_words_copy,$(fault),$(kept_words_30_OUT)); \
	  $(foreach revision,base final,$(call kept_words_slice,$(kept_words_30_OUT)/$(fault)/slice-$(revision),$(kept_words_30_OUT)/$(fault)/source,$(revision),$(kept_words_30_$(revision)_DEFINES),$(KEPT_WORDS_FAULT_$(fault)),tests/cases/kept_words_faults/$(fault).patch);))
	@$(foreach fault,$(KEPT_WORDS_RESET_FAULTS),$(if $(filter $(fault),$(KEPT_WORDS_FAULTS)),,echo "tests/cases/kept_words_faults holds no $(fault).patch"; exit 1;) \
	  $(foreach revision,base final,$(call kept_words_reset,$(fault),$(kept_words_30_OUT),$(revision),$(kept_words_30_$(revision)_DEFINES),$(KEPT_WORDS_RESET_$(fault)));))
	@$(foreach revision,base final,$(call kept_words_slice,$(kept_words_30_OUT)/empty-$(revision),.,$(revision),$(kept_words_30_$(revision)_DEFINES) $(KEPT_WORDS_EMPTY_DEFINES),no read was served by the kept set,no frames); \
	  grep -q 'no refill of the kept set completed' $(kept_words_30_OUT)/empty-$(revision)/run.log \
	    && grep -q 'no write invalidated the kept set' $(kept_words_30_OUT)/empty-$(revision)/run.log \
	    || { echo "the slice unit bench without frames did not fail every count of the kept words ($(revision))"; exit 1; };)
	@echo "the slice unit bench failed every planted fault of the kept words in both revisions, and so did the coefficient reset bench on $(KEPT_WORDS_RESET_FAULTS)"

check-kept-words-bad-46:
	@$(if $(run_four_state),,echo "FAIL kept_words: tools/tools.mk defines no run_four_state"; exit 1)
	@$(if $(COEFFICIENT_RESET_SOURCES),,echo "FAIL kept_words: no COEFFICIENT_RESET_SOURCES from checks/checks.mk"; exit 1)
	@$(if $(KEPT_WORDS_PAIR_FAULTS),,echo "tests/cases/kept_words_faults/variant_46 holds no patch"; exit 1)
	@$(foreach fault,$(KEPT_WORDS_FAULTS) $(KEPT_WORDS_PAIR_FAULTS),$(if $(KEPT_WORDS_46_FAULT_$(notdir $(fault))),,echo "checks/kept_words.mk names no message for $(fault) at 46.08 MS/s"; exit 1;) \
	  $(call kept_words_copy,$(fault),$(kept_words_46_OUT)); \
	  $(foreach revision,base final,$(call kept_words_slice,$(kept_words_46_OUT)/$(fault)/slice-$(revision),$(kept_words_46_OUT)/$(fault)/source,46 $(revision),$(kept_words_46_$(revision)_DEFINES),$(KEPT_WORDS_46_FAULT_$(notdir $(fault))),tests/cases/kept_words_faults/$(fault).patch);))
	@$(foreach fault,$(KEPT_WORDS_RESET_FAULTS),\
	  $(foreach revision,base final,$(call kept_words_reset,$(fault),$(kept_words_46_OUT),46 $(revision),$(kept_words_46_$(revision)_DEFINES),$(KEPT_WORDS_46_RESET_$(fault)));))
	@$(foreach revision,base final,$(call kept_words_slice,$(kept_words_46_OUT)/empty-$(revision),.,46 $(revision),$(kept_words_46_$(revision)_DEFINES) $(KEPT_WORDS_EMPTY_DEFINES),no read was served by the kept set,no frames); \
	  grep -q 'no refill of the kept set completed' $(kept_words_46_OUT)/empty-$(revision)/run.log \
	    && grep -q 'no write invalidated the kept set' $(kept_words_46_OUT)/empty-$(revision)/run.log \
	    && grep -q 'no write to one of the banks invalidated the kept set' $(kept_words_46_OUT)/empty-$(revision)/run.log \
	    || { echo "the slice unit bench without frames did not fail every count of the kept words (46 $(revision))"; exit 1; };)
	@echo "the slice unit bench failed every planted fault of the kept words in both revisions at 46.08 MS/s, and so did the coefficient reset bench on $(KEPT_WORDS_RESET_FAULTS)"
