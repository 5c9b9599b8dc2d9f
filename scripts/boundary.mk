# Partition boundary budgets against the top

BOUNDARY_DIR ?= build/boundary
BOUNDARY_XBAR_RUN ?= build/signoff/xbar
BOUNDARY_PORT_RUN ?= build/signoff/port
BOUNDARY_NETLIST ?= $(BOUNDARY_XBAR_RUN)/layout/final.v
BOUNDARY_SPEF_DIR ?= $(BOUNDARY_XBAR_RUN)/parasitics
BOUNDARY_VIEW_DIR ?= build/port/views
BOUNDARY_TOP_SDC_DIR ?= constraints
BOUNDARY_FUNC_SDC ?= constraints/port.func.sdc
BOUNDARY_SHIFT_SDC ?= constraints/port.shift.sdc
BOUNDARY_MODES ?= func shift
BOUNDARY_CORNERS ?= slow typical fast
BOUNDARY_NOT_JUDGED ?= test_mode scan_en
BOUNDARY_TIMEOUT ?= 900

# Run one session of the timer: boundary_session MODE CORNER [LEVEL]
# Its log and pin table go to $(BOUNDARY_DIR)/MODE_CORNER, or port_MODE_CORNER for the partition alone on its
# own constraints, which is emptied first.
BOUNDARY_SESSION = boundary_session() { \
	local mode=$$1 corner=$$2 level=$${3:-xbar} code out=$(BOUNDARY_DIR)/$$1_$$2; \
	local netlist=$(BOUNDARY_NETLIST) spefs=$(BOUNDARY_SPEF_DIR) sdc=$(BOUNDARY_TOP_SDC_DIR)/xbar.$$1.sdc; \
	[ "$$level" = port ] && { out=$(BOUNDARY_DIR)/port_$$1_$$2; netlist=$(BOUNDARY_PORT_RUN)/layout/final.v; \
		spefs=$(BOUNDARY_PORT_RUN)/parasitics; sdc=$$( [ $$1 = func ] && echo $(BOUNDARY_FUNC_SDC) || echo $(BOUNDARY_SHIFT_SDC) ); }; \
	case $$corner in slow) code=SS ;; typical) code=TT ;; fast) code=FF ;; *) code=$$corner ;; esac; \
	rm -rf $$out; mkdir -p $$out; \
	echo "boundary: $$level $$mode $$corner session started, log in $$out/log"; \
	{ env BOUNDARY_LEVEL=$$level BOUNDARY_MODE=$$mode BOUNDARY_CORNER=$$corner BOUNDARY_OUT=$$out BOUNDARY_NETLIST=$$netlist \
		BOUNDARY_SPEF=$$spefs/$$code.spef BOUNDARY_VIEW=$(BOUNDARY_VIEW_DIR)/xbar_port_$$corner.lib \
		BOUNDARY_SDC=$$sdc \
		timeout $(BOUNDARY_TIMEOUT) $(TIMER_CMD) scripts/boundary.tcl 2>&1; echo $$? > $$out/status; } \
		| tee $$out/log | grep --line-buffered -E '^boundary:|^Error'; \
	local status=$$(cat $$out/status); \
	[ "$$status" = 124 ] && echo "boundary: $$level $$mode $$corner timed out after $(BOUNDARY_TIMEOUT) s"; \
	[ "$$status" = 0 ] || echo "boundary: $$level $$mode $$corner failed, status $$status"; \
	return $$status; \
}

# Compare the pin tables with the budgets: $(call boundary_compare,PINS,OUTPUT[,FUNC_SDC[,SHIFT_SDC]])
# An input that a driving cell drives takes the slew that the partition's own sessions give it.
boundary_compare = python3 scripts/boundary.py --view $(BOUNDARY_VIEW_DIR)/xbar_port_slow.lib \
	$(foreach assumed,$(BOUNDARY_ASSUMED),--assumed $(assumed)) \
	--constraints func=$(or $(3),$(BOUNDARY_FUNC_SDC)) --constraints shift=$(or $(4),$(BOUNDARY_SHIFT_SDC)) \
	--corners $(BOUNDARY_CORNERS) --not-judged $(BOUNDARY_NOT_JUDGED) $(foreach pins,$(1),--pins $(pins)) --output $(2)

BOUNDARY_PINS = $(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(BOUNDARY_DIR)/$(mode)_$(corner)/pins.tsv))
BOUNDARY_ASSUMED = $(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(BOUNDARY_DIR)/port_$(mode)_$(corner)/assumed.tsv))

.PHONY: boundary-check test-boundary-check

# Read the pins in both modes, since the partition budgets test_clk and scan_in in shift only, then compare
BOUNDARY_RUN = boundary_run() { \
	local failed=0 started=$$(date +%s) mode corner; \
	for mode in $(BOUNDARY_MODES); do for corner in $(BOUNDARY_CORNERS); do \
		boundary_session $$mode $$corner || failed=$$((failed + 1)); \
		boundary_session $$mode $$corner port || failed=$$((failed + 1)); \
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

# Each bad input must fail the comparison once, and loose budgets must pass
# The cases read the real run's pin tables, so they run whatever the real run's verdict, which
# boundary-check gives.
test-boundary-check:
	@mkdir -p $(BOUNDARY_DIR); $(BOUNDARY_SESSION); $(BOUNDARY_RUN); boundary_run || true
	@rm -rf $(BOUNDARY_DIR)/cases; mkdir -p $(BOUNDARY_DIR)/cases

# Tighten the crosspoint write data's load below the top's figure, and loosen every budget far above it
	@sed 's/^set_load [0-9]* \(\[get_ports {.*xw_data\)/set_load 1 \1/' $(BOUNDARY_FUNC_SDC) > $(BOUNDARY_DIR)/cases/tight.func.sdc
	@grep -q '^set_load 1 \[get_ports {.*xw_data' $(BOUNDARY_DIR)/cases/tight.func.sdc || \
		{ echo "boundary checks: the output load was not found to tighten"; exit 1; }
	$(call boundary_failure,tight_budget,$(call boundary_compare,$(BOUNDARY_PINS),$(BOUNDARY_DIR)/cases/tight.rst,$(BOUNDARY_DIR)/cases/tight.func.sdc),FAIL xw_data: .* budget 1/)
	@for mode in func shift; do \
		sed -e 's/^\( *\)set_driving_cell .*\[all_inputs\]$$/\1set_input_transition 1000 [all_inputs]/' \
			-e '/^ \+set_load /d' -e 's/^set_load [0-9]* /set_load 1000 /' constraints/port.$$mode.sdc \
			> $(BOUNDARY_DIR)/cases/loose.$$mode.sdc; \
	done
	@echo "boundary checks: loose budgets, expected to pass"
	@$(call boundary_compare,$(BOUNDARY_PINS),$(BOUNDARY_DIR)/cases/loose.rst,$(BOUNDARY_DIR)/cases/loose.func.sdc,$(BOUNDARY_DIR)/cases/loose.shift.sdc) \
		> $(BOUNDARY_DIR)/cases/loose.log || { tail -n 5 $(BOUNDARY_DIR)/cases/loose.log; echo "boundary checks: loose budgets failed"; exit 1; }

# Leave out the shift session at FF
	$(call boundary_failure,missing_pins,$(call boundary_compare,$(filter-out %/shift_fast/pins.tsv,$(BOUNDARY_PINS)) \
		$(BOUNDARY_DIR)/cases/no_such_session/pins.tsv,$(BOUNDARY_DIR)/cases/missing.rst),cannot read .*no_such_session/pins.tsv)

# Add a driver that names a cell by another form
	@{ cat $(BOUNDARY_FUNC_SDC); echo 'set_driving_cell -cell BUFx4_ASAP7_75t_L [all_inputs]'; } \
		> $(BOUNDARY_DIR)/cases/driver.func.sdc
	$(call boundary_failure,unparsed_line,$(call boundary_compare,$(BOUNDARY_PINS),$(BOUNDARY_DIR)/cases/driver.rst,$(BOUNDARY_DIR)/cases/driver.func.sdc),cannot parse .set_driving_cell)

# Give the slow corner only
	$(call boundary_failure,missing_corner,$(call boundary_compare,$(filter %_slow/pins.tsv,$(BOUNDARY_PINS)),$(BOUNDARY_DIR)/cases/corner.rst),sessions missing: func at typical)
	@echo "boundary checks: every bad input failed as it must"
