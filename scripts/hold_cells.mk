# The top's hold cells by class of path, against flat timing

HOLD_CELLS_DIR ?= build/holdcells
HOLD_CELLS_BUILD ?= build
HOLD_CELLS_XBAR_RUN ?= $(HOLD_CELLS_BUILD)/signoff/xbar
HOLD_CELLS_PORT_RUN ?= $(HOLD_CELLS_BUILD)/signoff/port
HOLD_CELLS_NETLIST ?= $(HOLD_CELLS_XBAR_RUN)/layout/final.v
HOLD_CELLS_VIEW ?= $(HOLD_CELLS_BUILD)/port/views/xbar_port_fast.lib
HOLD_CELLS_MARGIN ?= 0
HOLD_CELLS_OUTPUT ?= $(HOLD_CELLS_DIR)/hold_cells.rst
HOLD_CELLS_TIMEOUT ?= 2400
HOLD_CELLS_FLAT_SCRIPT ?= scripts/flat_timing.tcl

# Read the FF cells as flat timing does, and the crosspoint macro
HOLD_CELLS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HOLD_CELLS_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach file,AO_$(vt)_FF_nldm_211120.lib.gz \
	INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib \
	SIMPLE_$(vt)_FF_nldm_211120.lib.gz,--liberty $(HOLD_CELLS_LIB_DIR)/asap7sc7p5t_$(file))) \
	--liberty $(HOLD_CELLS_LIB_DIR)/fakeregfile_128x64.lib

# Trace the chains of hold cells: $(call hold_cells_trace,NETLIST,OUTPUT)
hold_cells_trace = python3 scripts/hold_cells.py trace --netlist $(1) $(HOLD_CELLS_LIBERTY) \
	--view $(HOLD_CELLS_VIEW) --output $(2)

# Write the table of classes: $(call hold_cells_table,CHAINS,SESSION_FOLDER,OUTPUT)
hold_cells_table = python3 scripts/hold_cells.py table --chains $(1) \
	$(foreach mode,func shift,--slacks $(mode)=$(2)/$(mode)_fast/slacks.tsv) \
	--margin $(HOLD_CELLS_MARGIN) --build $(HOLD_CELLS_BUILD) --output $(3)

# Run one flat session at FF: hold_cells_session MODE CHAINS OUTPUT [SETTING=VALUE ...]
# The folder is emptied first, and the session's log, flat timing's reports and the slacks go there.
HOLD_CELLS_SESSION = hold_cells_session() { \
	local mode=$$1 chains=$$2 out=$$3; shift 3; \
	rm -rf $$out; mkdir -p $$out; \
	echo "hold_cells: $$mode session at FF started, log in $$out/log"; \
	local started=$$SECONDS; \
	{ env FLAT_LEVEL=xbar FLAT_MODE=$$mode FLAT_CORNER=fast FLAT_REPORTS=timing FLAT_OUT=$$out FLAT_STRICT=0 \
		FLAT_NETLIST=$(HOLD_CELLS_NETLIST) FLAT_SPEF=$(HOLD_CELLS_XBAR_RUN)/parasitics/FF.spef \
		FLAT_PORT_NETLIST=$(HOLD_CELLS_PORT_RUN)/layout/final.v FLAT_PORT_SPEF=$(HOLD_CELLS_PORT_RUN)/parasitics/FF.spef \
		FLAT_REFERENCE_SDC=$(HOLD_CELLS_XBAR_RUN)/timing/$$mode/FF/effective.sdc \
		HOLD_CELLS_CHAINS=$$chains HOLD_CELLS_SLACKS=$$out/slacks.tsv HOLD_CELLS_FLAT_SCRIPT=$(HOLD_CELLS_FLAT_SCRIPT) \
		"$$@" timeout $(HOLD_CELLS_TIMEOUT) $(TIMER_CMD) scripts/hold_cells.tcl 2>&1; echo $$? > $$out/status; } \
		| tee $$out/log | grep --line-buffered -E '^(hold_cells|flat_timing):|^Error'; \
	local status=$$(cat $$out/status); \
	[ "$$status" = 124 ] && echo "hold_cells: $$mode session timed out after $(HOLD_CELLS_TIMEOUT) s"; \
	[ "$$status" = 0 ] || echo "hold_cells: $$mode session failed, status $$status"; \
	echo "hold_cells: $$mode session took $$((SECONDS - started)) s"; \
	return $$status; \
}

.PHONY: hold-cells test-hold-cells

# Trace the chains, time them flat in each mode, one session at a time, then write the table
hold-cells:
	@mkdir -p $(HOLD_CELLS_DIR)
	@$(call hold_cells_trace,$(HOLD_CELLS_NETLIST),$(HOLD_CELLS_DIR)/chains.tsv)
	@$(HOLD_CELLS_SESSION); failed=0; \
	for mode in func shift; do \
		hold_cells_session $$mode $(HOLD_CELLS_DIR)/chains.tsv $(HOLD_CELLS_DIR)/$${mode}_fast || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "hold_cells: $$failed sessions failed"; exit 1; }
	@$(call hold_cells_table,$(HOLD_CELLS_DIR)/chains.tsv,$(HOLD_CELLS_DIR),$(HOLD_CELLS_OUTPUT))

# Run a case that must fail, and check that it failed for the reason given
# $(call hold_cells_failure,NAME,COMMAND,PATTERN)
define hold_cells_failure
	@echo "hold cells checks: $(1), expected to fail"
	@if ( $(2) ) > $(HOLD_CELLS_DIR)/cases/$(1).log 2>&1; then \
		echo "hold cells checks: $(1) passed, but must fail"; exit 1; \
	fi
	@grep -E -q '$(3)' $(HOLD_CELLS_DIR)/cases/$(1).log || \
		{ tail -n 5 $(HOLD_CELLS_DIR)/cases/$(1).log; echo "hold cells checks: $(1) failed for another reason"; exit 1; }
	@grep -E '$(3)' $(HOLD_CELLS_DIR)/cases/$(1).log | head -n 1
	@echo "hold cells checks: $(1) failed as it must"
endef

HOLD_CELLS_CASES = $(HOLD_CELLS_DIR)/cases

# The trace, the session and the table each fail once on a bad input, and the trace and the table pass on a
# good one
# The table's cases start from the sessions of hold-cells, which must have run on this build.
test-hold-cells:
	@rm -rf $(HOLD_CELLS_CASES); mkdir -p $(HOLD_CELLS_CASES)
	@echo "hold cells checks: trace of the routed top, expected to pass"
	@$(call hold_cells_trace,$(HOLD_CELLS_NETLIST),$(HOLD_CELLS_CASES)/chains.tsv) > $(HOLD_CELLS_CASES)/trace.log
	$(call hold_cells_failure,trace_missing_netlist,$(call hold_cells_trace,$(HOLD_CELLS_CASES)/no_such.v,$(HOLD_CELLS_CASES)/missing.tsv),cannot read .*no_such.v)
	@sed '0,/^ BUFx[0-9]*_ASAP7_75t_[RLS]* hold/s//  NO_SUCH_BUF hold/' $(HOLD_CELLS_NETLIST) > $(HOLD_CELLS_CASES)/unknown_cell.v
	@grep -q '^  NO_SUCH_BUF hold' $(HOLD_CELLS_CASES)/unknown_cell.v || \
		{ echo "hold cells checks: no hold cell found to rename"; exit 1; }
	$(call hold_cells_failure,trace_unknown_cell,$(call hold_cells_trace,$(HOLD_CELLS_CASES)/unknown_cell.v,$(HOLD_CELLS_CASES)/unknown.tsv),instance hold[0-9]+ is of the unknown cell NO_SUCH_BUF)
	@sed '0,/^ BUFx[0-9]*_ASAP7_75t_\([RLS]*\) hold/s//  INVx2_ASAP7_75t_\1 hold/' $(HOLD_CELLS_NETLIST) > $(HOLD_CELLS_CASES)/inverter.v
	$(call hold_cells_failure,trace_hold_inverter,$(call hold_cells_trace,$(HOLD_CELLS_CASES)/inverter.v,$(HOLD_CELLS_CASES)/inverter.tsv),hold[0-9]+ is named as a hold cell.* INVx2_ASAP7_75t_[RLS]* is no buffer)
	$(call hold_cells_failure,session_missing_chains,$(HOLD_CELLS_SESSION); hold_cells_session func \
		$(HOLD_CELLS_CASES)/no_such_chains.tsv $(HOLD_CELLS_CASES)/session,chain table .*no_such_chains.tsv is missing)
	@echo "hold cells checks: table of the hold-cells sessions, expected to pass"
	@$(call hold_cells_table,$(HOLD_CELLS_DIR)/chains.tsv,$(HOLD_CELLS_DIR),$(HOLD_CELLS_CASES)/good.rst) > $(HOLD_CELLS_CASES)/good.log
	@mkdir -p $(HOLD_CELLS_CASES)/short/func_fast $(HOLD_CELLS_CASES)/short/shift_fast
	@cp $(HOLD_CELLS_DIR)/shift_fast/slacks.tsv $(HOLD_CELLS_CASES)/short/shift_fast/slacks.tsv
	@awk -F '\t' '$$1 != "3"' $(HOLD_CELLS_DIR)/func_fast/slacks.tsv > $(HOLD_CELLS_CASES)/short/func_fast/slacks.tsv
	$(call hold_cells_failure,table_missing_chain,$(call hold_cells_table,$(HOLD_CELLS_DIR)/chains.tsv,$(HOLD_CELLS_CASES)/short,$(HOLD_CELLS_CASES)/short.rst),chains \[.3.\] not timed)
	$(call hold_cells_failure,table_missing_session,$(call hold_cells_table,$(HOLD_CELLS_DIR)/chains.tsv,$(HOLD_CELLS_CASES)/no_such_folder,$(HOLD_CELLS_CASES)/missing.rst),cannot read .*no_such_folder/func_fast/slacks.tsv)
	@echo "hold cells checks: every bad input failed as it must"
