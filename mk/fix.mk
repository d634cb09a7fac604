# release 1.3: the flush fix as a metal-only change on the spare cells of the
# top. The RTL and testbench of release 1.2 are copied, patched with both
# releases' patches, and left as they are in rtl/ and tb/.
FIX_DIR ?= build/fix
FIX_PATCH ?= eco/release_1_3.patch
FIX_SRC := $(FIX_DIR)/src

.PHONY: fix-source

fix-source: $(FIX_SRC)/patch.done

$(FIX_SRC)/patch.done: $(ECO_PATCH) $(FIX_PATCH) $(TOP_RTL) $(wildcard tb/*)
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	cd $(FIX_SRC) && for file in $(abspath $(ECO_PATCH) $(FIX_PATCH)); do \
	  patch -p1 --forward --batch --no-backup-if-mismatch < $$file >> patch.log || { cat patch.log; exit 1; }; done
	@cat $(FIX_SRC)/patch.log
	@touch $@
