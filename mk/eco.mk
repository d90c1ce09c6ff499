# =============================================================================
# eco.mk : sources patched from the frozen release 1.3
# =============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The frozen RTL, testbench and SRAM models are copied and the patches in
# eco/ applied to the copy, which is made again whenever a patch or a
# frozen source changes.
$(ECO_DIR)/src.sha: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(wildcard rtl/*/*.sv rtl/*/*.py tb/*.sv tb/*.f model/sram/*.v),eco sources)

$(ECO_SRC)/.patched: $(ECO_DIR)/src.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch \
	        || { echo "eco: $$patch does not apply"; exit 1; }; \
	    echo "eco: applied $$patch"; \
	done
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.patched
