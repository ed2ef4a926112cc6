# release 1.2: the RTL, model and bench with eco/*.patch applied, in a copy
# under build/eco/src, so that rtl/ and tb/ keep building release 1.1
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC := build/eco/src
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*.svh tb/*/*.sv))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/stamps/sources.sig: FORCE
	@$(call signature,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/stamps/sources.sig
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC) -name '*.orig' -delete
	@printf '%s\n' $(ECO_PATCHES) > $@
	@echo "applied $(ECO_PATCHES) in $(ECO_SRC)"
