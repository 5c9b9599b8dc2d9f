# Fragaria-XBAR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/port.mk
-include flow/xbar.mk
include flow/handoff.mk
include scripts/sim_checks.mk
include scripts/timing_checks.mk
include scripts/ir_pins.mk
include scripts/boundary.mk
include scripts/view_check.mk
include scripts/plane_view_check.mk
include scripts/hold_cells.mk

SIGNOFF := signoff

.PHONY: help ci bench mutants early model check-floorplan signoff-port signoff-xbar signoff

help:
	@echo "make ci          continuous integration: bench, placement, equivalence, early sign-off, floorplan check"
	@echo "make bench       the testbench on the RTL, through sign-off's design and bench checks"
	@echo "make place       both levels through placement"
	@echo "make model       the protocol models (not in CI)"
	@echo "make handoff     the hand-off views of both levels from their final layouts, with a manifest"
	@echo "make signoff     every level from RTL to GDS, then the full sign-off and the project's own checks"

# Continuous integration, each step counted
ci:
	@scripts/ci.sh

bench:
	$(SIGNOFF) run signoff/xbar.toml --only lock,design,bench

mutants:
	$(SIGNOFF) run signoff/xbar.toml --only lock,design,bench,mutants

# Constraints and taps of each level before routing
early: place-port
	$(SIGNOFF) run signoff/port.toml --early $(PORT_DIR)/place.def

model:
	$(MAKE) -C model

# Full sign-off of each level, one run at a time, the partition first since the top's levels check
# reads its run
signoff-port: layout-port
	$(SIGNOFF) run signoff/port.toml

signoff-xbar: layout-xbar
	$(SIGNOFF) run signoff/xbar.toml

# Every level from RTL to GDS, sign-off, and the checks that sign-off leaves to the project
# Each command runs even when an earlier one failed, and the target fails if any did.
signoff:
	@failed=0; \
	for target in signoff-port signoff-xbar scan-shift-port scan-shift-xbar test-scan-shift reset-x test-reset-x \
		grant-latency test-grant-latency lock-probe \
		"flat-timing TIMING_LEVEL=port" "clock-report TIMING_LEVEL=port" "lane-table TIMING_LEVEL=port" \
		"layout-figures TIMING_LEVEL=port" shift-quiet-inputs flat-timing clock-report lane-table layout-figures scan-inputs \
		ir-standin ir-pins test-ir-pins boundary-check test-boundary-check view-check test-view-check test-timing-checks; do \
		echo "signoff: make $$target"; \
		$(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "signoff: make $$target failed"; }; \
	done; \
	echo "signoff: $$failed targets failed"; [ $$failed -eq 0 ]

