# Release 1.2: the element mask and the interface repairs

# The frozen sources are copied and patched under build/eco/src, which then holds the changed design as if
# it were a checkout of its own. The flow lays it out from synthesis there, and the own checks run there,
# through this Makefile, so that no frozen file changes. The scripts are copied, not linked, because they find
# the design from their own path. The patches apply in the order listed: the element mask, the interface
# repairs, and the clock tree corrections of release 1.2's layout.
MASK_DIR := build/eco
MASK_SRC := $(MASK_DIR)/src
MASK_FLOW := $(MASK_SRC)/build/flow
MASK_PATCH_FILES := eco/mask.patch eco/repair.patch eco/layout.patch
MASK_COPIED := rtl tb model tests scripts constraints flow design.json
MASK_LINKED := eco doc signoff
MASK_MAKE := $(MAKE) --no-print-directory -C $(MASK_SRC) -f $(CURDIR)/Makefile
MASK_SIGNOFF := signoff run signoff/lugano_cal_mask.toml -j 8
MASK_KEEP := $(foreach name,7_2_route.odb 6_final.odb 6_final.v 6_final.spef 6_final.def 6_final.gds,-o build/flow/$(name))

.PHONY: mask mask-source mask-synth mask-signoff-run mask-checks mask-views mask-pin-tables

mask: $(MASK_FLOW)/6_final.gds
mask-source: $(MASK_SRC)/patched.stamp
mask-synth: $(MASK_FLOW)/1_synth.v

# Copy the frozen sources, apply the patches and write the testbench cases from the patched model
# The copy's build folder is kept, so that its stages are redone only where their inputs' content changed.
$(MASK_DIR)/source.stamp: FORCE
	$(call content_stamp,$(MASK_PATCH_FILES) $(shell find $(MASK_COPIED) -type f -not -path '*/__pycache__/*' | sort))
$(MASK_SRC)/patched.stamp: $(MASK_DIR)/source.stamp
	mkdir -p $(MASK_SRC)
	find $(MASK_SRC) -mindepth 1 -maxdepth 1 -not -name build -exec rm -rf {} +
	cp -r $(MASK_COPIED) $(MASK_SRC)/
	find $(MASK_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for file in $(MASK_PATCH_FILES); do patch -p1 --no-backup-if-mismatch -d $(MASK_SRC) < $$file || exit 1; done
	for name in $(MASK_LINKED); do ln -s $(CURDIR)/$$name $(MASK_SRC)/$$name; done
	cd $(MASK_SRC) && mkdir -p build && $(PYTHON) model/cases.py > build/cases.log
	touch $@

# Synthesize the changed RTL with the frozen flow
$(MASK_FLOW)/1_synth.v: $(MASK_SRC)/patched.stamp FORCE
	$(MASK_MAKE) build/flow/1_synth.v

# Lay out the changed design with the frozen flow from its synthesis, inside the copy
$(MASK_FLOW)/6_final.gds: $(MASK_SRC)/patched.stamp FORCE
	$(MASK_MAKE) build/flow/6_final.gds

# Sign off the changed design, run the own checks on its database and build its views into its own folder
mask-signoff-run:
	$(MASK_SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/mask

mask-checks:
	$(MASK_MAKE) --keep-going --jobs 3 --output-sync=target $(OWN_CHECKS) $(MASK_KEEP) CHECK_ODB=build/flow/6_final.odb

mask-views:
	$(MASK_MAKE) views $(MASK_KEEP)

# Generate the link pin order and scan chain tables of the integration notes' Release 1.2 section from its final
# database; RUN names the run that built it
mask-pin-tables:
	@if [ -z "$(RUN)" ]; then echo "mask-pin-tables: name the run of $(MASK_FLOW)/6_final.odb, e.g. RUN=mask-1"; exit 1; fi
	openroad -python scripts/pin_table.py $(MASK_FLOW)/6_final.odb --chains $(MASK_FLOW)/scan_chains.json \
	  --run $(RUN) --pins doc/link_pins_mask.inc --scan doc/scan_chains_mask.inc
