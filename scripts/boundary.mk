# Partition boundary budgets against the top

BOUNDARY_DIR ?= build/boundary
BOUNDARY_XBAR_RUN ?= build/signoff/xbar
BOUNDARY_NETLIST ?= $(BOUNDARY_XBAR_RUN)/layout/final.v
BOUNDARY_SPEF_DIR ?= $(BOUNDARY_XBAR_RUN)/parasitics
BOUNDARY_VIEW_DIR ?= build/port/views
BOUNDARY_TOP_SDC_DIR ?= constraints
BOUNDARY_FUNC_SDC ?= constraints/port.func.sdc
BOUNDARY_SHIFT_SDC ?= constraints/port.shift.sdc
BOUNDARY_MODES ?= func shift
BOUNDARY_CORNERS ?= slow fast
BOUNDARY_NOT_JUDGED ?= test_mode scan_en
BOUNDARY_TIMEOUT ?= 900

# Run one session of the timer: boundary_session MODE CORNER
# Its log and pin table go to $(BOUNDARY_DIR)/MODE_CORNER, which is emptied first.
BOUNDARY_SESSION = boundary_session() { \
	local mode=$$1 corner=$$2 code out=$(BOUNDARY_DIR)/$$1_$$2; \
	case $$corner in slow) code=SS ;; fast) code=FF ;; *) code=$$corner ;; esac; \
	rm -rf $$out; mkdir -p $$out; \
	echo "boundary: $$mode $$corner session started, log in $$out/log"; \
	{ env BOUNDARY_MODE=$$mode BOUNDARY_CORNER=$$corner BOUNDARY_OUT=$$out BOUNDARY_NETLIST=$(BOUNDARY_NETLIST) \
		BOUNDARY_SPEF=$(BOUNDARY_SPEF_DIR)/$$code.spef BOUNDARY_VIEW=$(BOUNDARY_VIEW_DIR)/xbar_port_$$corner.lib \
		BOUNDARY_SDC=$(BOUNDARY_TOP_SDC_DIR)/xbar.$$mode.sdc \
		timeout $(BOUNDARY_TIMEOUT) $(TIMER_CMD) scripts/boundary.tcl 2>&1; echo $$? > $$out/status; } \
		| tee $$out/log | grep --line-buffered -E '^boundary:|^Error'; \
	local status=$$(cat $$out/status); \
	[ "$$status" = 124 ] && echo "boundary: $$mode $$corner timed out after $(BOUNDARY_TIMEOUT) s"; \
	[ "$$status" = 0 ] || echo "boundary: $$mode $$corner failed, status $$status"; \
	return $$status; \
}

# Compare the pin tables with the budgets: $(call boundary_compare,PINS,OUTPUT[,FUNC_SDC[,SHIFT_SDC]])
boundary_compare = python3 scripts/boundary.py --view $(BOUNDARY_VIEW_DIR)/xbar_port_slow.lib \
	--constraints func=$(or $(3),$(BOUNDARY_FUNC_SDC)) --constraints shift=$(or $(4),$(BOUNDARY_SHIFT_SDC)) \
	--corners $(BOUNDARY_CORNERS) --not-judged $(BOUNDARY_NOT_JUDGED) $(foreach pins,$(1),--pins $(pins)) --output $(2)

BOUNDARY_PINS = $(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(BOUNDARY_DIR)/$(mode)_$(corner)/pins.tsv))

.PHONY: boundary-check test-boundary-check

# Read the pins in both modes, since the partition budgets test_clk and scan_in in shift only, then compare
BOUNDARY_RUN = boundary_run() { \
	local failed=0 started=$$(date +%s) mode corner; \
	for mode in $(BOUNDARY_MODES); do for corner in $(BOUNDARY_CORNERS); do \
		boundary_session $$mode $$corner || failed=$$((failed + 1)); \
	done; done; \
	echo "boundary: $$failed sessions failed, $$(( $$(date +%s) - started )) s"; \
	[ $$failed -eq 0 ] && $(call boundary_compare,$(BOUNDARY_PINS),$(BOUNDARY_DIR)/boundary.rst); \
}

boundary-check:
	@$(BOUNDARY_SESSION); $(BOUNDARY_RUN); boundary_run

# Run a case that must fail, and check that it failed for the reason given
# $(call boundary_failure,NAME,COMMAND,PATTERN)
define boundary_failure
	@echo "boundary checks: $(1), expected to fail"
	@if ( $(2) ) > $(BOUNDARY_DIR)/cases/$(1).log 2>&1; then \
		echo "boundary checks: $(1) passed, but must fail"; exit 1; \
	fi
	@grep -E -q '$(3)' $(BOUNDARY_DIR)/cases/$(1).log || \
		{ tail -n 5 $(BOUNDARY_DIR)/cases/$(1).log; echo "boundary checks: $(1) failed for another reason"; exit 1; }
	@grep -E '$(3)' $(BOUNDARY_DIR)/cases/$(1).log | head -n 1
	@echo "boundary checks: $(1) failed as it must"
endef

# The real run must pass, and each bad input must fail the comparison once
# The cases read the real run's pin tables, so they run even where the real run misses a budget, and
# the target fails at its end on that miss.
test-boundary-check:
	@mkdir -p $(BOUNDARY_DIR); $(BOUNDARY_SESSION); $(BOUNDARY_RUN); boundary_run; echo $$? > $(BOUNDARY_DIR)/real_status
	@rm -rf $(BOUNDARY_DIR)/cases; mkdir -p $(BOUNDARY_DIR)/cases

# Tighten the core clock's budget below the top's figure
	@sed 's/^\( *set_input_transition -max\) [0-9]* \(\[get_ports core_clk\]\)$$/\1 50 \2/' $(BOUNDARY_FUNC_SDC) \
		> $(BOUNDARY_DIR)/cases/tight.func.sdc
	@grep -q -- '-max 50 \[get_ports core_clk\]' $(BOUNDARY_DIR)/cases/tight.func.sdc || \
		{ echo "boundary checks: the core clock budget was not found to tighten"; exit 1; }
	$(call boundary_failure,tight_budget,$(call boundary_compare,$(BOUNDARY_PINS),$(BOUNDARY_DIR)/cases/tight.rst,$(BOUNDARY_DIR)/cases/tight.func.sdc),FAIL core_clk: .* budget 50/)

# Leave out the shift session at FF
	$(call boundary_failure,missing_pins,$(call boundary_compare,$(filter-out %/shift_fast/pins.tsv,$(BOUNDARY_PINS)) \
		$(BOUNDARY_DIR)/cases/no_such_session/pins.tsv,$(BOUNDARY_DIR)/cases/missing.rst),cannot read .*no_such_session/pins.tsv)

# Add the old port drivers, which name a cell and no transition
	@{ cat $(BOUNDARY_FUNC_SDC); echo 'set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]'; } \
		> $(BOUNDARY_DIR)/cases/driver.func.sdc
	$(call boundary_failure,unparsed_line,$(call boundary_compare,$(BOUNDARY_PINS),$(BOUNDARY_DIR)/cases/driver.rst,$(BOUNDARY_DIR)/cases/driver.func.sdc),cannot parse .set_driving_cell)

# Give the slow corner only
	$(call boundary_failure,missing_corner,$(call boundary_compare,$(filter %_slow/pins.tsv,$(BOUNDARY_PINS)),$(BOUNDARY_DIR)/cases/corner.rst),sessions missing: func at fast)
	@echo "boundary checks: every bad input failed as it must"
	@[ "$$(cat $(BOUNDARY_DIR)/real_status)" = 0 ] || { echo "boundary checks: FAIL, the real run misses its budgets"; exit 1; }
	@echo "boundary checks: PASS, the real run meets its budgets"
