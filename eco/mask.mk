# Release 1.2: the element mask and the interface repairs

# The frozen sources are copied and patched under build/eco/src, which then holds the changed design as if
# it were a checkout of its own. The frozen flow lays it out from synthesis there, and the own checks run
# there, through this Makefile, so that no frozen script changes. The scripts are copied, not linked,
# because they find the design from their own path. The patches apply in the order listed.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_SRC)/build/flow
ECO_PATCH_FILES := eco/mask.patch eco/repair.patch
ECO_COPIED := rtl tb model tests scripts constraints design.json
ECO_LINKED := flow eco doc signoff
ECO_MAKE := $(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/Makefile
ECO_SIGNOFF := signoff run signoff/lugano_cal_mask.toml -j 8
ECO_KEEP := $(foreach name,7_2_route.odb 6_final.odb 6_final.v 6_final.spef 6_final.def 6_final.gds,-o build/flow/$(name))

.PHONY: eco eco-source eco-synth eco-signoff-run eco-checks eco-views eco-pin-tables

eco: $(ECO_FLOW)/6_final.gds
eco-source: $(ECO_SRC)/patched.stamp
eco-synth: $(ECO_FLOW)/1_synth.v

# Copy the frozen sources, apply the patches and write the testbench cases from the patched model
# The copy's build folder is kept, so that its stages are redone only where their inputs' content changed.
$(ECO_DIR)/source.stamp: FORCE
	$(call content_stamp,$(ECO_PATCH_FILES) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))
$(ECO_SRC)/patched.stamp: $(ECO_DIR)/source.stamp
	mkdir -p $(ECO_SRC)
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 -not -name build -exec rm -rf {} +
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for file in $(ECO_PATCH_FILES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$file || exit 1; done
	for name in $(ECO_LINKED); do ln -s $(CURDIR)/$$name $(ECO_SRC)/$$name; done
	cd $(ECO_SRC) && mkdir -p build && $(PYTHON) model/cases.py > build/cases.log
	touch $@

# Synthesize the changed RTL with the frozen flow
$(ECO_FLOW)/1_synth.v: $(ECO_SRC)/patched.stamp FORCE
	$(ECO_MAKE) build/flow/1_synth.v

# Lay out the changed design with the frozen flow from its synthesis, inside the copy
$(ECO_FLOW)/6_final.gds: $(ECO_SRC)/patched.stamp FORCE
	$(ECO_MAKE) build/flow/6_final.gds

# Sign off the changed design, run the own checks on its database and build its views into its own folder
eco-signoff-run:
	$(ECO_SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/mask

eco-checks:
	$(ECO_MAKE) --keep-going --jobs 3 --output-sync=target $(OWN_CHECKS) $(ECO_KEEP) CHECK_ODB=build/flow/6_final.odb

eco-views:
	$(ECO_MAKE) views $(ECO_KEEP)

# Generate the link pin order and scan chain tables of the integration notes' Release 1.1 section from the ECO's
# final database; RUN names the run that built it
eco-pin-tables:
	@if [ -z "$(RUN)" ]; then echo "eco-pin-tables: name the run of $(ECO_FLOW)/6_final.odb, e.g. RUN=eco-2"; exit 1; fi
	openroad -python scripts/pin_table.py $(ECO_FLOW)/6_final.odb --chains $(ECO_FLOW)/scan_chains.json \
	  --run $(RUN) --pins doc/link_pins_mask.inc --scan doc/scan_chains_mask.inc
