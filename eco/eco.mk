# Functional ECO of the AHB reset on the routed database of release 1.2

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl constraints tb tests/cases -type f | sort) design.json eco/design_json.py

.PHONY: eco-src

# Patched copy of the RTL, constraints, testbench and test data
$(ECO_DIR)/stamps/src.hash: FORCE
	$(call stamp,eco_src,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src.hash
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl constraints tb design.json $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "[eco-src] applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 eco/design_json.py $(ECO_SRC) > $(ECO_DIR)/design.json

eco-src: $(ECO_SRC)/design.json
