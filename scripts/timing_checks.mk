# Flat timing, clock and lane reports, layout figures

TIMING_DIR := build/timingchecks
TIMING_LEVEL ?= xbar
TIMING_PORT_RUN ?= build/signoff/port
TIMING_XBAR_RUN ?= build/signoff/xbar
TIMING_MODES ?= func shift
TIMING_CORNERS ?= slow fast
TIMING_TIMEOUT ?= 1800
FLAT_STRICT ?= 1
LANE_RUN ?= $(if $(filter xbar,$(TIMING_LEVEL)),$(TIMING_XBAR_RUN),$(TIMING_PORT_RUN))
LANE_TABLE ?= $(if $(filter xbar,$(TIMING_LEVEL)),doc/lane_table.rst,$(TIMING_DIR)/port/lane_table.rst)

# Run one flat session: timing_session LEVEL MODE CORNER REPORTS [SETTING=VALUE ...]
# The session's log and reports go to $(TIMING_DIR)/LEVEL/REPORTS/MODE_CORNER, or to TIMING_OUT where that is set,
# which is emptied first. Its progress lines are shown as it runs. Timing alone runs in the open timer, which
# reads reference-pin budgets as sign-off does; the clock, lane and shift proof reports run in the router's
# timer, since the open timer did not end a report of the paths from one receive lane input in five minutes.
TIMING_SESSION = timing_session() { \
	local level=$$1 mode=$$2 corner=$$3 reports=$$4; shift 4; \
	local run=$(TIMING_XBAR_RUN) code out=$${TIMING_OUT:-$(TIMING_DIR)/$$level/$${reports// /_}/$${mode}_$$corner}; \
	local timer="$(PNR_CMD)"; case $$reports in timing|scan) timer="$(TIMER_CMD)" ;; esac; \
	[ "$$level" = port ] && run=$(TIMING_PORT_RUN); \
	case $$corner in slow) code=SS ;; typical) code=TT ;; fast) code=FF ;; *) code=$$corner ;; esac; \
	rm -rf $$out; mkdir -p $$out; \
	echo "flat_timing: $$level $$mode $$corner ($$reports) started, log in $$out/log"; \
	{ env FLAT_LEVEL=$$level FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS="$$reports" FLAT_OUT=$$out \
		FLAT_STRICT=$(FLAT_STRICT) FLAT_NETLIST=$$run/layout/final.v FLAT_SPEF=$$run/parasitics/$$code.spef \
		FLAT_PORT_NETLIST=$(TIMING_PORT_RUN)/layout/final.v FLAT_PORT_SPEF=$(TIMING_PORT_RUN)/parasitics/$$code.spef \
		FLAT_REFERENCE_SDC=$$run/timing/$$mode/$$code/effective.sdc \
		FLAT_PORT_REFERENCE_SDC=$(TIMING_PORT_RUN)/timing/$$mode/$$code/effective.sdc \
		"$$@" timeout $(TIMING_TIMEOUT) $$timer scripts/flat_timing.tcl 2>&1; echo $$? > $$out/status; } \
		| tee $$out/log | grep --line-buffered -E '^(flat_timing|clock_report):|^Error'; \
	local status=$$(cat $$out/status); \
	[ "$$status" = 124 ] && echo "flat_timing: $$level $$mode $$corner timed out after $(TIMING_TIMEOUT) s"; \
	[ "$$status" = 0 ] || echo "flat_timing: $$level $$mode $$corner failed, status $$status"; \
	return $$status; \
}

# Take the cells' LEF files as the flow reads them, and the partition's abstract at the top
TIMING_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TIMING_LEFS = $(foreach vt,L R SL,--lef $(TIMING_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(TIMING_LEF_DIR)/fakeregfile_128x64.lef
TIMING_PORT_LEF ?= build/port/views/xbar_port.lef
LAYOUT_STAGES ?= floorplan placed routed
layout_def = $(if $(filter floorplan,$(2)),build/$(1)/floorplan.def,$(if $(filter placed,$(2)),build/$(1)/place.def,build/$(1)/final.def))
LAYOUT_ARGS_port = $(foreach stage,$(LAYOUT_STAGES),--stage $(stage)=$(call layout_def,port,$(stage))) $(TIMING_LEFS)
LAYOUT_ARGS_xbar = $(foreach stage,$(LAYOUT_STAGES),--stage $(stage)=$(call layout_def,xbar,$(stage))) $(TIMING_LEFS) \
	--lef $(TIMING_PORT_LEF) --partition-def build/port/final.def

.PHONY: flat-timing clock-report lane-table layout-figures shift-quiet-inputs scan-inputs ir-standin test-timing-checks

# Time every mode at every corner; a session whose worst slack falls below its margin fails the target
# (FLAT_STRICT=0 only reports it, for a look at every session while working)
flat-timing:
	@$(TIMING_SESSION); failed=0; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
		timing_session $(TIMING_LEVEL) $$mode $$corner timing || failed=$$((failed + 1)); \
	done; done; \
	echo "flat_timing: $$failed sessions failed"; [ $$failed -eq 0 ]

clock-report:
	@$(TIMING_SESSION); failed=0; \
	for corner in $(TIMING_CORNERS); do \
		timing_session $(TIMING_LEVEL) func $$corner clocks || failed=$$((failed + 1)); \
	done; \
	echo "clock_report: $$failed sessions failed"; [ $$failed -eq 0 ]

# Write the lane table from every corner's lane figures, even where a lane misses
lane-table:
	@$(TIMING_SESSION); failed=0; \
	for corner in $(TIMING_CORNERS); do \
		timing_session $(TIMING_LEVEL) func $$corner lanes || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "lane_table: $$failed sessions failed"; exit 1; }
	@python3 scripts/lane_table.py --run "$(LANE_RUN)" --output $(LANE_TABLE) \
		$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(TIMING_LEVEL)/lanes/func_$(corner)/lanes.tsv)

# The proof of the top's one false path in shift: in the partition's own netlist, timed flat in shift at
# each corner with scan_en held, the receive lane inputs reach no timing check
shift-quiet-inputs:
	@$(TIMING_SESSION); failed=0; \
	for corner in $(TIMING_CORNERS); do \
		timing_session port shift $$corner quiet FLAT_QUIET_PORTS="rx_data* rx_ctl*" || failed=$$((failed + 1)); \
	done; \
	echo "flat_timing: $$failed quiet sessions failed"; [ $$failed -eq 0 ]

# The top's worst shift checks from each partition's scan inputs, flat and through the partition's views
# Both sessions take sign-off's reference registers, so that the two differ only in the partition's model.
SCAN_VIEWS ?= build/port/views
scan-inputs:
	@$(TIMING_SESSION); failed=0; \
	for corner in $(TIMING_CORNERS); do \
		TIMING_OUT=$(TIMING_DIR)/xbar/scan/flat_$$corner timing_session xbar shift $$corner scan || failed=$$((failed + 1)); \
		TIMING_OUT=$(TIMING_DIR)/xbar/scan/view_$$corner timing_session xbar shift $$corner scan \
			FLAT_VIEW=$(SCAN_VIEWS)/xbar_port_$$corner.lib || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "scan_inputs: $$failed sessions failed"; exit 1; }
	@python3 scripts/scan_inputs.py --output $(TIMING_DIR)/xbar/scan/scan_inputs.rst \
		$(foreach corner,$(TIMING_CORNERS),--corner $(corner)=$(TIMING_DIR)/xbar/scan/flat_$(corner)/scan_inputs.tsv,$(TIMING_DIR)/xbar/scan/view_$(corner)/scan_inputs.tsv)

# The top's static drop at its own cells and macros, from sign-off's voltage files, which stands in for
# sign-off's drop check while that check loads each partition at one node (signoff/pending)
ir-standin:
	@python3 scripts/ir_standin.py --run $(TIMING_XBAR_RUN)

layout-figures:
	@mkdir -p $(TIMING_DIR)/$(TIMING_LEVEL)
	@python3 scripts/layout_figures.py --level $(TIMING_LEVEL) $(LAYOUT_ARGS_$(TIMING_LEVEL)) \
		--output $(TIMING_DIR)/$(TIMING_LEVEL)/layout_figures.txt

comma := ,

# Run a case that must fail, and check that it failed for the reason given
# $(call expect_failure,NAME,COMMAND,PATTERN)
define expect_failure
	@echo "timing checks: $(1), expected to fail"
	@mkdir -p $(TIMING_DIR)/cases
	@if ( $(2) ) > $(TIMING_DIR)/cases/$(1).log 2>&1; then \
		echo "timing checks: $(1) passed, but must fail"; exit 1; \
	fi
	@grep -E -q '$(3)' $(TIMING_DIR)/cases/$(1).log || \
		{ tail -n 5 $(TIMING_DIR)/cases/$(1).log; echo "timing checks: $(1) failed for another reason"; exit 1; }
	@echo "timing checks: $(1) failed as it must"
endef

# Each check passes on a good input and fails once on a bad one; the timer's cases take the partition's run, whose
# fast corner meets every limit
test-timing-checks:
	@echo "timing checks: lane table of good lane figures, expected to pass"
	@mkdir -p $(TIMING_DIR)/cases
	@python3 scripts/lane_table.py --run tests/cases --output $(TIMING_DIR)/cases/lane_table_good.rst \
		tests/cases/timing_lanes_good_slow.tsv tests/cases/timing_lanes_good_fast.tsv > $(TIMING_DIR)/cases/lane_good.log
	$(call expect_failure,lane_over_window,python3 scripts/lane_table.py --run tests/cases \
		--output $(TIMING_DIR)/cases/lane_table_bad.rst tests/cases/timing_lanes_over_window_slow.tsv \
		tests/cases/timing_lanes_good_fast.tsv,FAIL tx lane 2: pin skew 46.2 ps outside 40 ps at SS; setup slack -6.1 ps at SS)
	$(call expect_failure,lane_missing,python3 scripts/lane_table.py --run tests/cases \
		--output $(TIMING_DIR)/cases/lane_table_missing.rst tests/cases/timing_lanes_missing_slow.tsv \
		tests/cases/timing_lanes_good_fast.tsv,lanes missing \[\(.rx.$(comma) 3\)\])
	$(call expect_failure,lane_spread_limit,python3 scripts/lane_table.py --run tests/cases --spread 1 \
		--output $(TIMING_DIR)/cases/lane_table_spread.rst tests/cases/timing_lanes_good_slow.tsv \
		tests/cases/timing_lanes_good_fast.tsv,FAIL rx lane 0: capture spread 1.1 ps over 1 ps at SS)
	@echo "timing checks: layout figures of good DEFs, expected to pass"
	@python3 tests/cases/layout_cases.py $(TIMING_DIR)/cases > /dev/null
	@python3 scripts/layout_figures.py --level port --stage floorplan=$(TIMING_DIR)/cases/layout_port_good.def \
		$(TIMING_LEFS) > $(TIMING_DIR)/cases/layout_port_good.log
	@python3 scripts/layout_figures.py --level xbar --stage routed=$(TIMING_DIR)/cases/layout_xbar_good.def \
		$(TIMING_LEFS) > $(TIMING_DIR)/cases/layout_xbar_good.log
	$(call expect_failure,layout_slvt_heavy,python3 scripts/layout_figures.py --level port \
		--stage floorplan=$(TIMING_DIR)/cases/layout_port_slvt_heavy.def $(TIMING_LEFS),FAIL slvt/floorplan 40.0%)
	$(call expect_failure,layout_utilization_high,python3 scripts/layout_figures.py --level port \
		--stage floorplan=$(TIMING_DIR)/cases/layout_port_utilization_high.def $(TIMING_LEFS),FAIL utilization/floorplan 70.0%)
	$(call expect_failure,layout_wide_channel,python3 scripts/layout_figures.py --level xbar \
		--stage routed=$(TIMING_DIR)/cases/layout_xbar_wide_channel.def $(TIMING_LEFS),FAIL channels/routed .* 13.60 um)
	$(call expect_failure,layout_slvt_limit,python3 scripts/layout_figures.py --level port --slvt-limit 1 \
		--stage floorplan=$(TIMING_DIR)/cases/layout_port_good.def $(TIMING_LEFS),FAIL slvt/floorplan 10.0%)
	$(call expect_failure,flat_missing_spef,$(TIMING_SESSION); TIMING_OUT=$(TIMING_DIR)/cases/flat_missing_spef \
		timing_session port func slow timing FLAT_SPEF=$(TIMING_DIR)/cases/no_such.spef,no_such.spef is missing)
	$(call expect_failure,flat_missing_reference,$(TIMING_SESSION); TIMING_OUT=$(TIMING_DIR)/cases/flat_missing_reference \
		timing_session port shift fast timing FLAT_REFERENCE_SDC=$(TIMING_DIR)/cases/no_such.sdc,no_such.sdc are missing)
	@sed 's/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {no_such_flop\/CLK}]/' \
		$(TIMING_PORT_RUN)/timing/shift/FF/effective.sdc > $(TIMING_DIR)/cases/wrong_reference.sdc
	$(call expect_failure,flat_wrong_reference,$(TIMING_SESSION); TIMING_OUT=$(TIMING_DIR)/cases/flat_wrong_reference \
		timing_session port shift fast timing FLAT_REFERENCE_SDC=$(TIMING_DIR)/cases/wrong_reference.sdc,no_such_flop/CLK is not in this netlist)
	@awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } !(cap && NF == 4)' \
		$(TIMING_PORT_RUN)/parasitics/FF.spef > $(TIMING_DIR)/cases/no_coupling.spef
	$(call expect_failure,flat_no_coupling,$(TIMING_SESSION); TIMING_OUT=$(TIMING_DIR)/cases/flat_no_coupling \
		timing_session xbar func fast timing FLAT_PORT_SPEF=$(TIMING_DIR)/cases/no_coupling.spef,FAIL coupling: none on the [0-9]+ boundary nets)
	@echo "timing checks: IR drop stand-in on good voltages, expected to pass"
	@python3 scripts/ir_standin.py --run tests/cases/ir_good > $(TIMING_DIR)/cases/ir_good.log
	$(call expect_failure,ir_cell_over_limit,python3 scripts/ir_standin.py --run tests/cases/ir_bad,FAIL drop/VDD 2.50%)
	$(call expect_failure,ir_missing_file,python3 scripts/ir_standin.py --run tests/cases/no_such_run,cannot read)
	$(call expect_failure,quiet_scan_en_free,$(TIMING_SESSION); TIMING_OUT=$(TIMING_DIR)/cases/quiet_scan_en_free \
		timing_session port shift fast quiet FLAT_QUIET_PORTS="rx_data* rx_ctl*" FLAT_FREE_SCAN_EN=1,FAIL quiet: [0-9]+ of [0-9]+ checks)
	$(call expect_failure,scan_inputs_missing,python3 scripts/scan_inputs.py --output $(TIMING_DIR)/cases/scan_inputs.rst \
		--corner fast=$(TIMING_DIR)/cases/no_such_flat.tsv$(comma)$(TIMING_DIR)/cases/no_such_view.tsv,cannot read .*no_such_flat.tsv)
	@echo "timing checks: partition at FF with strict flat timing and its clock report, expected to pass"
	@$(TIMING_SESSION); TIMING_OUT=$(TIMING_DIR)/cases/flat_good timing_session port func fast "timing clocks" \
		FLAT_STRICT=1 > $(TIMING_DIR)/cases/flat_good.log
	$(call expect_failure,flat_setup_margin,$(TIMING_SESSION); TIMING_OUT=$(TIMING_DIR)/cases/flat_setup_margin \
		timing_session port func fast timing FLAT_STRICT=1 FLAT_SETUP_MARGIN=500,FAIL port func fast)
	$(call expect_failure,clock_skew_limit,$(TIMING_SESSION); TIMING_OUT=$(TIMING_DIR)/cases/clock_skew_limit \
		timing_session port func fast clocks CLOCK_SKEW_LIMIT=5,FAIL core skew .* limit 5 ps)
	$(call expect_failure,clock_insertion_limit,$(TIMING_SESSION); TIMING_OUT=$(TIMING_DIR)/cases/clock_insertion_limit \
		timing_session port func fast clocks CLOCK_INSERTION_LIMIT=100,FAIL core insertion .* budget 100 ps)
	$(call expect_failure,clock_spread_limit,$(TIMING_SESSION); TIMING_OUT=$(TIMING_DIR)/cases/clock_spread_limit \
		timing_session port func fast clocks LANE_SPREAD_LIMIT=0.5,FAIL receive lane 0 capture spread .* limit 0.5 ps)
	$(call expect_failure,tx_latency_bound,$(TIMING_SESSION); TIMING_OUT=$(TIMING_DIR)/cases/tx_latency_bound \
		timing_session xbar func fast clocks TX_LATENCY_NARROW=50,FAIL u_port.*core_clk_tx.*bounds)
	@echo "timing checks: every bad input failed as it must"
