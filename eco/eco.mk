# ============================================================================
# eco.mk : sources of release 1.3, patched from release 1.2
# ============================================================================

# The frozen RTL and testbench stay as they are, so that the flow rebuilds
# release 1.2's layout. Release 1.3 is simulated, synthesized and proved from
# a patched copy.
ECO_SRC      := build/eco/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_INPUTS   := $(sort $(wildcard rtl/*/*.sv tb/*.sv)) $(ECO_PATCHES)

$(ECO_SRC).sum: $(ECO_INPUTS) eco/eco.mk FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/done: $(ECO_SRC).sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

eco-sources: $(ECO_SRC)/done
.PHONY: eco-sources
