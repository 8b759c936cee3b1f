# Lugano-CAL build

SHELL := /bin/bash
CONFIG := signoff/lugano_cal.toml
SIGNOFF := signoff run $(CONFIG) -j 8
PYTHON := python3
CHECK_ODB := build/flow/5_place.odb

include flow/flow.mk
include flow/views.mk
include eco/mask.mk

.PHONY: ci ci-function ci-flow signoff signoff-run bench mutants coverage early cases unit

# Continuous integration: function of release 1.0 and of release 1.2 with release 1.2's unit tests, reset
# simulations, flow through placement, early sign-off, floorplan and cell checks
# The function checks and the flow run side by side, and each runs even when the other fails.
ci:
	$(MAKE) --no-print-directory --keep-going --jobs 2 --output-sync=target ci-function ci-flow

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory mask-source
	$(MASK_SIGNOFF) --only design,bench,coverage,mutants --out build/signoff/ci_mask
	$(MASK_MAKE) reset-sim
	$(MASK_MAKE) unit

ci-flow:
	$(MAKE) reset-sim
	$(MAKE) place
	$(SIGNOFF) --early $(FLOW_DIR)/5_place.odb --out build/signoff/ci_early
	$(MAKE) check-floorplan
	$(MAKE) cell-share

# Sign-off: the flow from the committed files to GDS, the whole signoff run, the project's own checks and the views,
# for release 1.0 and then for release 1.2, the patched design laid out again from synthesis
# The block is one flat level, so this run is the run at every level. Release 1.0's checks and views run beside
# release 1.2's flow, three checks at a time; release 1.2's checks and views follow. Each runs even when another
# fails, and the target fails if any of them did. SIGNOFF_ARGS=--record renews runs/signoff.csv.
FINAL_ODB := $(FLOW_DIR)/6_final.odb
OWN_CHECKS := check-floorplan cell-share reset-sim clock-report gating-depth power-ratio scan-flush rx-latency
signoff: $(FLOW_DIR)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory --keep-going --jobs 2 --output-sync=target release-checks mask || status=1; \
	$(MAKE) --no-print-directory --keep-going --jobs 3 --output-sync=target mask-signoff-run mask-checks || status=1; \
	$(MAKE) --no-print-directory mask-views || status=1; \
	exit $$status

.PHONY: release-checks
release-checks:
	@status=0; \
	$(MAKE) --no-print-directory --keep-going --jobs 3 --output-sync=target signoff-run $(OWN_CHECKS) \
	  CHECK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/full

bench:
	$(SIGNOFF) --only design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: $(FLOW_DIR)/5_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/5_place.odb --out build/signoff/early

# Regenerate the bench's cases from the reference model
cases:
	$(PYTHON) model/cases.py

# Unit tests of the units against the model
unit:
	$(PYTHON) tests/unit/channelizer/test_channelizer.py
	$(PYTHON) tests/unit/accumulator/test_accumulator.py
	$(PYTHON) tests/unit/solver/test_solver.py
	$(PYTHON) tests/unit/control/run_unit.py

.PHONY: reset-sim cell-share

# Four-state reset simulation at the specification's reset lengths
reset-sim:
	$(PYTHON) scripts/reset_simulation.py

# Threshold voltage shares and utilization of the database CHECK_ODB
cell-share: $(CHECK_ODB)
	openroad -python scripts/cell_share.py $(CHECK_ODB)

.PHONY: rx-latency

# Receive latency from the pins to the channelizer over rx_clk phases
rx-latency:
	$(PYTHON) tests/latency/run.py

.PHONY: clock-report scan-flush

# Clock insertion, skew, lane skew and clock-pin slew at both corners and in both modes
# The kit has one set of extraction rules, so both corners read the one extracted SPEF.
CLOCK_SPEF = $(if $(filter $(FINAL_ODB),$(CHECK_ODB)),--slow-spef $(FLOW_DIR)/6_final.spef --fast-spef $(FLOW_DIR)/6_final.spef)
clock-report: $(CHECK_ODB)
	$(PYTHON) scripts/clock_report.py $(CHECK_ODB) $(CLOCK_SPEF) --json build/clock_report/clock_report.json

# Scan flush simulation of the layout netlist through every chain
SCAN_NETLIST = $(if $(filter $(FINAL_ODB),$(CHECK_ODB)),$(FLOW_DIR)/6_final.v,$(FLOW_DIR)/5_place.v)
scan-flush: $(SCAN_NETLIST) $(FLOW_DIR)/scan_chains.json
	$(PYTHON) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(FLOW_DIR)/scan_chains.json --build build/scan_flush/$(basename $(notdir $(SCAN_NETLIST)))

.PHONY: gating-depth power-ratio

# Share of clk_core flip-flops behind a clock gate in the first two levels of the tree
gating-depth: $(CHECK_ODB)
	openroad -python scripts/gating_depth.py $(CHECK_ODB)

# Idle over full-load standard-cell power from the workload's activity on the layout netlist
POWER_INPUTS = $(if $(filter $(FINAL_ODB),$(CHECK_ODB)),--netlist $(FLOW_DIR)/6_final.v --spef $(FLOW_DIR)/6_final.spef,--netlist $(FLOW_DIR)/5_place.v)
power-ratio: $(CHECK_ODB)
	$(PYTHON) scripts/power_ratio.py $(POWER_INPUTS) --database $(CHECK_ODB) --mode func

.PHONY: pictures

# Pictures of the final layout: cells by unit from the database, and every layer from the GDS
pictures: $(FLOW_DIR)/6_final.gds
	openroad -python scripts/layout_picture.py $(FLOW_DIR)/6_final.odb runs/route.png
	$(PYTHON_EXE) scripts/gds_picture.py $(FLOW_DIR)/6_final.gds runs/route_gds.png
