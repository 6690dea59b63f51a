# ECO 1 (release 1.2.1): the patched RTL and bench, and the metal-only change
# on release 1.2's routed database. The frozen RTL, bench and flow scripts
# are read as they stand; the patches are applied to a copy.

ECO1 ?= build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
TB_FILES = $(sort $(wildcard tb/*.sv tb/model/*.sv))

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/patched

$(ECO1_SRC)/patched: $(call stamp,$(ECO1_PATCHES) $(RTL) $(wildcard rtl/models/*.sv) $(TB_FILES))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@
