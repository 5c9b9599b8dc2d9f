# Fragaria-XBAR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/port.mk
-include flow/xbar.mk
include scripts/sim_checks.mk
include scripts/timing_checks.mk

SIGNOFF := signoff

.PHONY: help ci bench mutants early model check-floorplan signoff-port signoff-xbar signoff

help:
	@echo "make ci          continuous integration: bench, placement, equivalence, early sign-off, floorplan check"
	@echo "make bench       the testbench on the RTL, through sign-off's design and bench checks"
	@echo "make place       both levels through placement"
	@echo "make model       the protocol models (not in CI)"
	@echo "make signoff     every level from RTL to GDS, then the full sign-off"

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
