# REVISION B SOURCES
# Revision B's RTL and testbench are the base files with the patches of eco/ applied, in a copy
# under the level's build folder. Its design description is the level's with its paths moved to that copy.
REVB_DIR := $(BUILD)/revb
REVB_PATCHES := eco/revb_rtl.patch eco/revb_bench.patch
REVB_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(DESIGN)
REVB_CONFIG := signoff/$(LEVEL)_revb.toml

.PHONY: revb-src revb-bench ci-revb

revb-src: $(REVB_DIR)/design.json

$(REVB_DIR)/design.json: $(REVB_PATCHES) $(REVB_SOURCES)
	rm -rf $(REVB_DIR) $(REVB_DIR).tmp
	mkdir -p $(REVB_DIR).tmp
	cp -r rtl tb $(REVB_DIR).tmp/
	for patch_file in $(REVB_PATCHES); do \
	  patch -p1 -s --batch --forward --no-backup-if-mismatch -d $(REVB_DIR).tmp < $$patch_file || exit 1; \
	done
	sed -e 's|"rtl/|"$(REVB_DIR)/rtl/|g' -e 's|"tb/|"$(REVB_DIR)/tb/|g' $(DESIGN) > $(REVB_DIR).tmp/design.json
	mv $(REVB_DIR).tmp $(REVB_DIR)

# FUNCTION
revb-bench: revb-src
	signoff run $(REVB_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/revb-bench

ci-revb: revb-src
	signoff run $(REVB_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-revb
