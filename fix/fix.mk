# ==============================================================================
# fix.mk    Patched sources of releases 1.5, 2.5.1 and 3.4.1
# ==============================================================================

# The RTL and bench of 1.0 and the patch of 1.1 are released as they stand, so
# the changes since 1.1 are patches of their own, applied after it: 1.2 mends
# the refill engine and adds the window, 1.3, 1.4 and 1.5 mend the window.
FIX_BUILD   = build/fix
FIX_SRC     = $(FIX_BUILD)/src
FIX_KEYS    = $(FIX_BUILD)/keys
FIX_PATCHES = eco/pifo_1.1.patch fix/pifo_1.2.patch fix/pifo_1.3.patch fix/pifo_1.4.patch fix/pifo_1.5.patch
FIX_SOURCES = rtl tb tests design.json

.PHONY: fix-sources

fix-sources: $(FIX_SRC)/design.json fix/design.json grade/design.json

# The copy is made afresh and patched in a scratch folder, so a patch that
# does not apply leaves no half-patched sources behind.
$(FIX_KEYS)/src.key: FORCE
	@mkdir -p $(@D)
	$(call write_key,sha256sum $(FIX_PATCHES) $$(find $(FIX_SOURCES) -type f | LC_ALL=C sort))

$(FIX_SRC)/design.json: $(FIX_KEYS)/src.key
	@echo "patched sources in $(FIX_SRC)"
	@rm -rf $(FIX_SRC) $(FIX_SRC).new
	@mkdir -p $(FIX_SRC).new
	@cp -r $(FIX_SOURCES) $(FIX_SRC).new/
	@for patch in $(FIX_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch --quiet -d $(FIX_SRC).new -i $(CURDIR)/$$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	@mv $(FIX_SRC).new $(FIX_SRC)

# The design descriptions of the sign-off, with paths into the patched sources
# and the constraints of the releases: fix/design.json at 893 MHz and
# grade/design.json at the grade's 1 GHz. Both are generated and committed.
fix/design.json grade/design.json &: $(FIX_SRC)/design.json fix/design.py
	@$(PYTHON) fix/design.py --sources $(FIX_SRC) --out fix/design.json --sdc constraints/pifo_func.sdc
	@$(PYTHON) fix/design.py --sources $(FIX_SRC) --out grade/design.json --period 1.0 --sdc constraints/1g/pifo_func.sdc
