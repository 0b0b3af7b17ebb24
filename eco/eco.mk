# ============================================================================
# eco.mk    Release 1.1 sources, patched from the frozen ones
# ============================================================================

ECO_DIR      ?= build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_ORIGINAL := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.svh))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

# The frozen RTL and testbench are copied and patched afresh whenever the
# patches or the originals change, so 1.0 stays buildable from rtl/ and tb/.
$(ECO_SRC)/stamp: FORCE
	@mkdir -p $(ECO_SRC)
	@$(call update_stamp,$@,$(ECO_PATCHES) $(ECO_ORIGINAL),patch -p0 --no-backup-if-mismatch)

$(ECO_SRC)/patched: $(ECO_SRC)/stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  patch -p0 --no-backup-if-mismatch --forward -s -d $(ECO_SRC) < $$file || exit 1; \
	done
	touch $@
