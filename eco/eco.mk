# ============================================================================
# eco.mk : sources of releases 1.3 and 1.4, patched from release 1.2
# ============================================================================

# The frozen RTL and testbench stay as they are, so that the flow rebuilds
# release 1.2's layout. Each later release is simulated, synthesized and
# proved from a patched copy, its own patches applied after those of the
# release before it.
ECO_SRC        := build/eco/src
ECO_PATCHES    := eco/rtl.patch eco/tb.patch
ECO14_SRC      := build/eco14/src
ECO14_PATCHES  := $(ECO_PATCHES) eco/rtl_1.4.patch eco/tb_1.4.patch
ECO_BASE_FILES := $(sort $(wildcard rtl/*/*.sv tb/*.sv))

# Copy and patch: $(call eco_sources,FOLDER,PATCHES)
define eco_sources
$(1).sum: $(ECO_BASE_FILES) $(2) eco/eco.mk FORCE
	@mkdir -p $$(@D)
	@md5sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/done: $(1).sum
	@rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$$$patch || exit 1; done
	@touch $$@
endef

$(eval $(call eco_sources,$(ECO_SRC),$(ECO_PATCHES)))
$(eval $(call eco_sources,$(ECO14_SRC),$(ECO14_PATCHES)))

eco-sources: $(ECO_SRC)/done $(ECO14_SRC)/done
.PHONY: eco-sources
