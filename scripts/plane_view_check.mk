# Plane views against flat timing

PLANE_VIEW_CHECK_DIR ?= build/planeview
PLANE_VIEW_CHECK_BUILD ?= build
PLANE_VIEW_CHECK_VIEWS ?= $(PLANE_VIEW_CHECK_BUILD)/handoff/xbar
PLANE_VIEW_CHECK_XBAR_RUN ?= $(PLANE_VIEW_CHECK_BUILD)/signoff/xbar
PLANE_VIEW_CHECK_PORT_RUN ?= $(PLANE_VIEW_CHECK_BUILD)/signoff/port
PLANE_VIEW_CHECK_KINDS ?= view flat parts handoff
PLANE_VIEW_CHECK_MODES ?= func shift
PLANE_VIEW_CHECK_CORNERS ?= slow fast
PLANE_VIEW_CHECK_SLEW ?= 40
PLANE_VIEW_CHECK_LOADS ?= 10 20
PLANE_VIEW_CHECK_TOLERANCE ?= 3
PLANE_VIEW_CHECK_CHECK_ARCS ?= derated
PLANE_VIEW_CHECK_GROUND_COUPLING ?= 1
PLANE_VIEW_CHECK_TIMEOUT ?= 2400

# Inputs of each session, where {corner} and {code} stand for slow and SS and the like
PLANE_VIEW_CHECK_LIBERTY ?= $(PLANE_VIEW_CHECK_VIEWS)/fragaria_xbar_{corner}.lib
PLANE_VIEW_CHECK_NETLIST ?= $(PLANE_VIEW_CHECK_XBAR_RUN)/layout/final.v
PLANE_VIEW_CHECK_SPEF ?= $(PLANE_VIEW_CHECK_XBAR_RUN)/parasitics/{code}.spef
PLANE_VIEW_CHECK_PORT_NETLIST ?= $(PLANE_VIEW_CHECK_PORT_RUN)/layout/final.v
PLANE_VIEW_CHECK_PORT_SPEF ?= $(PLANE_VIEW_CHECK_PORT_RUN)/parasitics/{code}.spef

# Inputs of the sessions that time the top over the partition's views, with sign-off's parasitics of the
# top and with the hand-off's own extraction, as the view script does
PLANE_VIEW_CHECK_PORT_LIBERTY ?= $(PLANE_VIEW_CHECK_BUILD)/port/views/xbar_port_{corner}.lib
PLANE_VIEW_CHECK_HANDOFF_SPEF ?= $(PLANE_VIEW_CHECK_VIEWS)/fragaria_xbar_{corner}.spef

# Run one session: plane_view_check_session KIND MODE CORNER OUTPUT [SETTING=VALUE ...]
# The folder is emptied first, and the session's log and figures go there. Its progress lines are shown
# as it runs.
PLANE_VIEW_CHECK_SESSION = plane_view_check_session() { \
	local kind=$$1 mode=$$2 corner=$$3 out=$$4; shift 4; \
	rm -rf $$out; mkdir -p $$out; \
	echo "plane_view_check: $$kind $$mode $$corner started, log in $$out/log"; \
	local started=$$SECONDS; \
	{ env PLANE_VIEW_CHECK_KIND=$$kind PLANE_VIEW_CHECK_MODE=$$mode PLANE_VIEW_CHECK_CORNER=$$corner \
		PLANE_VIEW_CHECK_OUT=$$out PLANE_VIEW_CHECK_SLEW='$(PLANE_VIEW_CHECK_SLEW)' \
		PLANE_VIEW_CHECK_LOADS='$(PLANE_VIEW_CHECK_LOADS)' PLANE_VIEW_CHECK_LIBERTY='$(PLANE_VIEW_CHECK_LIBERTY)' \
		PLANE_VIEW_CHECK_NETLIST='$(PLANE_VIEW_CHECK_NETLIST)' PLANE_VIEW_CHECK_SPEF='$(PLANE_VIEW_CHECK_SPEF)' \
		PLANE_VIEW_CHECK_PORT_NETLIST='$(PLANE_VIEW_CHECK_PORT_NETLIST)' \
		PLANE_VIEW_CHECK_PORT_SPEF='$(PLANE_VIEW_CHECK_PORT_SPEF)' \
		PLANE_VIEW_CHECK_PORT_LIBERTY='$(PLANE_VIEW_CHECK_PORT_LIBERTY)' \
		PLANE_VIEW_CHECK_HANDOFF_SPEF='$(PLANE_VIEW_CHECK_HANDOFF_SPEF)' \
		PLANE_VIEW_CHECK_GROUND_COUPLING=$(PLANE_VIEW_CHECK_GROUND_COUPLING) \
		"$$@" timeout $(PLANE_VIEW_CHECK_TIMEOUT) $(TIMER_CMD) scripts/plane_view_check.tcl 2>&1; \
		echo $$? > $$out/status; } \
		| tee $$out/log | grep --line-buffered -E '^plane_view_check:|^Error'; \
	local status=$$(cat $$out/status); \
	[ "$$status" = 124 ] && echo "plane_view_check: $$kind $$mode $$corner timed out after $(PLANE_VIEW_CHECK_TIMEOUT) s"; \
	[ "$$status" = 0 ] || echo "plane_view_check: $$kind $$mode $$corner failed, status $$status"; \
	echo "plane_view_check: $$kind $$mode $$corner took $$((SECONDS - started)) s"; \
	return $$status; \
}

PLANE_VIEW_CHECK_FIGURES = $(foreach mode,$(PLANE_VIEW_CHECK_MODES),$(foreach corner,$(PLANE_VIEW_CHECK_CORNERS),\
	$(foreach kind,$(PLANE_VIEW_CHECK_KINDS),$(PLANE_VIEW_CHECK_DIR)/$(kind)/$(mode)_$(corner)/figures.tsv)))
PLANE_VIEW_CHECK_COMPARE = python3 scripts/plane_view_check.py --tolerance $(PLANE_VIEW_CHECK_TOLERANCE) \
	--check-arcs $(PLANE_VIEW_CHECK_CHECK_ARCS) --build $(PLANE_VIEW_CHECK_BUILD)

.PHONY: plane-view-check test-plane-view-check

# Time each mode at each corner through the plane's view, flat and twice over the partition's views, one
# session at a time, then compare
plane-view-check:
	@$(PLANE_VIEW_CHECK_SESSION); failed=0; \
	for mode in $(PLANE_VIEW_CHECK_MODES); do for corner in $(PLANE_VIEW_CHECK_CORNERS); do \
	for kind in $(PLANE_VIEW_CHECK_KINDS); do \
		plane_view_check_session $$kind $$mode $$corner $(PLANE_VIEW_CHECK_DIR)/$$kind/$${mode}_$$corner || \
			failed=$$((failed + 1)); \
	done; done; done; \
	[ $$failed -eq 0 ] || { echo "plane_view_check: $$failed sessions failed"; exit 1; }
	@$(PLANE_VIEW_CHECK_COMPARE) --output $(PLANE_VIEW_CHECK_DIR)/plane_view_check.rst \
		--table $(PLANE_VIEW_CHECK_DIR)/plane_view_check.tsv $(PLANE_VIEW_CHECK_FIGURES)

# Run a case that must fail, and check that it failed for the reason given
# $(call plane_view_check_failure,NAME,COMMAND,PATTERN)
define plane_view_check_failure
	@echo "plane view checks: $(1), expected to fail"
	@if ( $(2) ) > $(PLANE_VIEW_CHECK_CASES)/$(1).log 2>&1; then \
		echo "plane view checks: $(1) passed, but must fail"; exit 1; \
	fi
	@grep -E -q '$(3)' $(PLANE_VIEW_CHECK_CASES)/$(1).log || \
		{ tail -n 5 $(PLANE_VIEW_CHECK_CASES)/$(1).log; echo "plane view checks: $(1) failed for another reason"; exit 1; }
	@echo "plane view checks: $(1) failed as it must"
endef

PLANE_VIEW_CHECK_CASES = $(PLANE_VIEW_CHECK_DIR)/cases
PLANE_VIEW_CHECK_CASE_COMPARE = python3 scripts/plane_view_check.py --tolerance $(PLANE_VIEW_CHECK_TOLERANCE) \
	--check-arcs derated --build $(PLANE_VIEW_CHECK_BUILD)
PLANE_VIEW_CHECK_FAST_LIBERTY = $(subst {corner},fast,$(PLANE_VIEW_CHECK_LIBERTY))

# Bad view: the hold arc of rx_data[5] against rx_clk[0] 10 ps larger at every table point
PLANE_VIEW_CHECK_ALTER = /^ *pin\(/ { inside = ($$0 ~ /pin\("rx_data\[5\]"\)/) } \
	/^ *timing\(\) *\{/ { related = 0; hold = 0 } \
	inside && /related_pin : "rx_clk\[0\]"/ { related = 1 } \
	inside && /timing_type : hold_rising/ { hold = 1 } \
	inside && related && hold && /^ *(values\(|")/ { \
		line = $$0; text = ""; \
		while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
			text = text substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 10); \
			line = substr(line, RSTART + RLENGTH) } \
		$$0 = text line; altered++ } \
	{ print } END { if (altered != 16) { print "altered " altered " table rows" > "/dev/stderr"; exit 1 } }

# The session and the comparison each pass on a good input and fail once on a bad one
# The comparison's cases start from a view session of func at FF, whose figures, taken as both kinds of
# session, must agree. A view with one hold arc 10 ps larger must fail, and so must a session whose view
# or figures are missing.
test-plane-view-check:
	@mkdir -p $(PLANE_VIEW_CHECK_CASES)
	@echo "plane view checks: view session of func at FF, expected to pass"
	@$(PLANE_VIEW_CHECK_SESSION); plane_view_check_session view func fast $(PLANE_VIEW_CHECK_CASES)/session \
		> $(PLANE_VIEW_CHECK_CASES)/session.log
	@sed 's/^# kind\tview$$/# kind\tflat/' $(PLANE_VIEW_CHECK_CASES)/session/figures.tsv \
		> $(PLANE_VIEW_CHECK_CASES)/flat_same.tsv
	@echo "plane view checks: comparison of equal figures, expected to pass"
	@$(PLANE_VIEW_CHECK_CASE_COMPARE) --output $(PLANE_VIEW_CHECK_CASES)/equal.rst \
		$(PLANE_VIEW_CHECK_CASES)/session/figures.tsv $(PLANE_VIEW_CHECK_CASES)/flat_same.tsv \
		> $(PLANE_VIEW_CHECK_CASES)/equal.log
	@echo "plane view checks: a view with the hold arc of rx_data[5] 10 ps larger"
	@awk '$(PLANE_VIEW_CHECK_ALTER)' $(PLANE_VIEW_CHECK_FAST_LIBERTY) > $(PLANE_VIEW_CHECK_CASES)/altered_fast.lib
	@$(PLANE_VIEW_CHECK_SESSION); plane_view_check_session view func fast $(PLANE_VIEW_CHECK_CASES)/altered \
		PLANE_VIEW_CHECK_LIBERTY=$(PLANE_VIEW_CHECK_CASES)/altered_{corner}.lib > $(PLANE_VIEW_CHECK_CASES)/altered.log
	$(call plane_view_check_failure,compare_altered_arc,$(PLANE_VIEW_CHECK_CASE_COMPARE) \
		--output $(PLANE_VIEW_CHECK_CASES)/altered.rst $(PLANE_VIEW_CHECK_CASES)/altered/figures.tsv \
		$(PLANE_VIEW_CHECK_CASES)/flat_same.tsv,FAIL rx_data\[5\] hold slack, rising data, func at FF: .* -10.0 ps unexplained)
	@awk -F '\t' -v OFS='\t' '$$2 == "rx_data[5]" && $$3 == "hold_rise" { $$6 = sprintf("%.3f", $$6 + 10) } \
		{ print }' $(PLANE_VIEW_CHECK_CASES)/session/figures.tsv > $(PLANE_VIEW_CHECK_CASES)/view_gains.tsv
	$(call plane_view_check_failure,compare_margin_gained,$(PLANE_VIEW_CHECK_CASE_COMPARE) \
		--output $(PLANE_VIEW_CHECK_CASES)/gains.rst $(PLANE_VIEW_CHECK_CASES)/view_gains.tsv \
		$(PLANE_VIEW_CHECK_CASES)/flat_same.tsv,FAIL rx_data\[5\] hold slack, rising data, func at FF: .*view reads 10.0 ps more margin)
	$(call plane_view_check_failure,session_missing_view,$(PLANE_VIEW_CHECK_SESSION); plane_view_check_session \
		view func fast $(PLANE_VIEW_CHECK_CASES)/missing_view \
		PLANE_VIEW_CHECK_LIBERTY=$(PLANE_VIEW_CHECK_CASES)/no_such_{corner}.lib,no_such_fast.lib is missing)
	$(call plane_view_check_failure,session_wrong_corner,$(PLANE_VIEW_CHECK_SESSION); plane_view_check_session \
		view func fast $(PLANE_VIEW_CHECK_CASES)/wrong_corner \
		PLANE_VIEW_CHECK_LIBERTY=$(subst {corner},slow,$(PLANE_VIEW_CHECK_LIBERTY)),\
		no cell fragaria_xbar in a library fragaria_xbar_fast)
	$(call plane_view_check_failure,compare_missing_file,$(PLANE_VIEW_CHECK_CASE_COMPARE) \
		--output $(PLANE_VIEW_CHECK_CASES)/missing.rst $(PLANE_VIEW_CHECK_CASES)/session/figures.tsv \
		$(PLANE_VIEW_CHECK_CASES)/no_such.tsv,cannot read .*no_such.tsv)
	@grep -v -F -e 'tx_data[7]' $(PLANE_VIEW_CHECK_CASES)/flat_same.tsv > $(PLANE_VIEW_CHECK_CASES)/flat_short.tsv
	$(call plane_view_check_failure,compare_missing_pin,$(PLANE_VIEW_CHECK_CASE_COMPARE) \
		--output $(PLANE_VIEW_CHECK_CASES)/short.rst $(PLANE_VIEW_CHECK_CASES)/session/figures.tsv \
		$(PLANE_VIEW_CHECK_CASES)/flat_short.tsv,8 figures only in the view session)
	@echo "plane view checks: every bad input failed as it must"
