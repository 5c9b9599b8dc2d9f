# Partition views against flat timing

VIEW_CHECK_DIR := build/viewcheck
VIEW_CHECK_VIEWS ?= build/port/views
VIEW_CHECK_PORT_RUN ?= build/signoff/port
VIEW_CHECK_XBAR_RUN ?= build/signoff/xbar
VIEW_CHECK_MODES ?= func shift
VIEW_CHECK_CORNERS ?= slow fast
VIEW_CHECK_TOLERANCE ?= 3
VIEW_CHECK_WORST ?= 3
VIEW_CHECK_CHECK_ARCS ?= auto
VIEW_CHECK_GROUND_COUPLING ?= 1
VIEW_CHECK_TIMEOUT ?= 2400
VIEW_CHECK_LISTED ?= scripts/view_check_listed.tsv

# Inputs of each session, where {corner}, {code} and {mode} stand for slow, SS and func and the like
VIEW_CHECK_LIBERTY ?= $(VIEW_CHECK_VIEWS)/xbar_port_{corner}.lib
VIEW_CHECK_NETLIST ?= $(VIEW_CHECK_XBAR_RUN)/layout/final.v
VIEW_CHECK_SPEF ?= $(VIEW_CHECK_XBAR_RUN)/parasitics/{code}.spef
VIEW_CHECK_REFERENCE_SDC ?= $(VIEW_CHECK_XBAR_RUN)/timing/{mode}/{code}/effective.sdc
VIEW_CHECK_PORT_NETLIST ?= $(VIEW_CHECK_PORT_RUN)/layout/final.v
VIEW_CHECK_PORT_SPEF ?= $(VIEW_CHECK_PORT_RUN)/parasitics/{code}.spef

# Run one session: view_check_session KIND MODE CORNER OUTPUT [SETTING=VALUE ...]
# The folder is emptied first, and the session's log and figures go there. Its progress lines are shown
# as it runs.
VIEW_CHECK_SESSION = view_check_session() { \
	local kind=$$1 mode=$$2 corner=$$3 out=$$4; shift 4; \
	rm -rf $$out; mkdir -p $$out; \
	echo "view_check: $$kind $$mode $$corner started, log in $$out/log"; \
	local started=$$SECONDS; \
	{ env VIEW_CHECK_KIND=$$kind VIEW_CHECK_MODE=$$mode VIEW_CHECK_CORNER=$$corner VIEW_CHECK_OUT=$$out \
		VIEW_CHECK_LIBERTY='$(VIEW_CHECK_LIBERTY)' VIEW_CHECK_NETLIST='$(VIEW_CHECK_NETLIST)' \
		VIEW_CHECK_SPEF='$(VIEW_CHECK_SPEF)' VIEW_CHECK_REFERENCE_SDC='$(VIEW_CHECK_REFERENCE_SDC)' \
		VIEW_CHECK_PORT_NETLIST='$(VIEW_CHECK_PORT_NETLIST)' VIEW_CHECK_PORT_SPEF='$(VIEW_CHECK_PORT_SPEF)' \
		VIEW_CHECK_GROUND_COUPLING=$(VIEW_CHECK_GROUND_COUPLING) \
		"$$@" timeout $(VIEW_CHECK_TIMEOUT) $(TIMER_CMD) scripts/view_check.tcl 2>&1; echo $$? > $$out/status; } \
		| tee $$out/log | grep --line-buffered -E '^view_check:|^Error'; \
	local status=$$(cat $$out/status); \
	[ "$$status" = 124 ] && echo "view_check: $$kind $$mode $$corner timed out after $(VIEW_CHECK_TIMEOUT) s"; \
	[ "$$status" = 0 ] || echo "view_check: $$kind $$mode $$corner failed, status $$status"; \
	echo "view_check: $$kind $$mode $$corner took $$((SECONDS - started)) s"; \
	return $$status; \
}

VIEW_CHECK_FIGURES = $(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
	$(foreach kind,view flat,$(VIEW_CHECK_DIR)/$(kind)/$(mode)_$(corner)/figures.tsv)))

.PHONY: view-check test-view-check

# Time each mode at each corner through the views and flat, then compare the two
view-check:
	@$(VIEW_CHECK_SESSION); failed=0; \
	for mode in $(VIEW_CHECK_MODES); do for corner in $(VIEW_CHECK_CORNERS); do for kind in view flat; do \
		view_check_session $$kind $$mode $$corner $(VIEW_CHECK_DIR)/$$kind/$${mode}_$$corner || failed=$$((failed + 1)); \
	done; done; done; \
	[ $$failed -eq 0 ] || { echo "view_check: $$failed sessions failed"; exit 1; }
	@python3 scripts/view_check.py --tolerance $(VIEW_CHECK_TOLERANCE) --worst $(VIEW_CHECK_WORST) \
		--check-arcs $(VIEW_CHECK_CHECK_ARCS) --listed $(VIEW_CHECK_LISTED) --output $(VIEW_CHECK_DIR)/view_check.rst \
		$(VIEW_CHECK_FIGURES)

# Run a case that must fail, and check that it failed for the reason given
# $(call view_check_failure,NAME,COMMAND,PATTERN)
define view_check_failure
	@echo "view checks: $(1), expected to fail"
	@if ( $(2) ) > $(VIEW_CHECK_DIR)/cases/$(1).log 2>&1; then \
		echo "view checks: $(1) passed, but must fail"; exit 1; \
	fi
	@grep -E -q '$(3)' $(VIEW_CHECK_DIR)/cases/$(1).log || \
		{ tail -n 5 $(VIEW_CHECK_DIR)/cases/$(1).log; echo "view checks: $(1) failed for another reason"; exit 1; }
	@echo "view checks: $(1) failed as it must"
endef

VIEW_CHECK_CASES = $(VIEW_CHECK_DIR)/cases
VIEW_CHECK_COMPARE = python3 scripts/view_check.py --tolerance $(VIEW_CHECK_TOLERANCE) --worst 2 \
	--listed $(VIEW_CHECK_LISTED)

# Copy a scan input's setup figure as the setup figures of u_port4/ring_in_data[0] and [2]
VIEW_CHECK_RING_ROWS = awk -F '\t' -v OFS='\t' '{ print } $$2 == "u_port5/scan_in[2]" && $$3 == "setup_slack" { \
	$$1 = "ring"; for (bit = 0; bit <= 2; bit += 2) { $$2 = "u_port4/ring_in_data[" bit "]"; print } }'

# The session and the comparison each pass on a good input and fail once on a bad one
# The comparison's cases start from one view session of shift at FF, whose figures, taken as both kinds of
# session, must agree. A copy with one arc 20 ps late must fail, and one whose flat check has a partition
# share behind it that a derate explains must pass when the arcs are taken as plain. A ring input's setup
# figure, copied from a scan input's, must pass 10 ps pessimistic at u_port4/ring_in_data[2], whose port_id[2]
# the top ties to 1, and fail 10 ps optimistic there or 10 ps pessimistic at ring_in_data[0], tied to 0.
test-view-check:
	@mkdir -p $(VIEW_CHECK_CASES)
	@echo "view checks: view session of shift at FF, expected to pass"
	@$(VIEW_CHECK_SESSION); view_check_session view shift fast $(VIEW_CHECK_CASES)/session > $(VIEW_CHECK_CASES)/session.log
	$(call view_check_failure,session_missing_spef,$(VIEW_CHECK_SESSION); view_check_session view shift fast \
		$(VIEW_CHECK_CASES)/missing_spef VIEW_CHECK_SPEF=$(VIEW_CHECK_CASES)/no_such.spef,no_such.spef is missing)
	$(call view_check_failure,session_wrong_corner,$(VIEW_CHECK_SESSION); view_check_session view shift fast \
		$(VIEW_CHECK_CASES)/wrong_corner VIEW_CHECK_LIBERTY=$(subst {corner},slow,$(VIEW_CHECK_LIBERTY)),\
		no cell xbar_port in a library xbar_port_fast)
	@sed 's/^# kind\tview$$/# kind\tflat/' $(VIEW_CHECK_CASES)/session/figures.tsv > $(VIEW_CHECK_CASES)/flat_same.tsv
	@echo "view checks: comparison of equal figures, expected to pass"
	@$(VIEW_CHECK_COMPARE) --output $(VIEW_CHECK_CASES)/equal.rst $(VIEW_CHECK_CASES)/session/figures.tsv \
		$(VIEW_CHECK_CASES)/flat_same.tsv > $(VIEW_CHECK_CASES)/equal.log
	@awk -F '\t' -v OFS='\t' '$$2 == "u_port2/scan_out[1]" && $$3 == "arrival_max" { $$4 = sprintf("%.3f", $$4 + 20) } \
		{ print }' $(VIEW_CHECK_CASES)/session/figures.tsv > $(VIEW_CHECK_CASES)/view_late.tsv
	$(call view_check_failure,compare_late_arc,$(VIEW_CHECK_COMPARE) --output $(VIEW_CHECK_CASES)/late.rst \
		$(VIEW_CHECK_CASES)/view_late.tsv $(VIEW_CHECK_CASES)/flat_same.tsv,FAIL u_port2/scan_out\[1\] late arrival at FF: .* \+20.0 ps unexplained)
	@awk -F '\t' -v OFS='\t' '$$1 == "class" { for (i = 1; i <= NF; i++) column[$$i] = i } \
		$$2 == "u_port5/scan_in[2]" && $$3 == "hold_slack" { $$column["data_inside"] = "380.000"; $$column["clock_inside"] = "0.000" } \
		{ print }' $(VIEW_CHECK_CASES)/flat_same.tsv > $(VIEW_CHECK_CASES)/flat_inside.tsv
	@awk -F '\t' -v OFS='\t' '$$2 == "u_port5/scan_in[2]" && $$3 == "hold_slack" { $$4 = sprintf("%.3f", $$4 + 20) } \
		{ print }' $(VIEW_CHECK_CASES)/session/figures.tsv > $(VIEW_CHECK_CASES)/view_plain.tsv
	@echo "view checks: a hold arc without the partition's derate, taken as plain, expected to pass"
	@$(VIEW_CHECK_COMPARE) --check-arcs plain --output $(VIEW_CHECK_CASES)/plain.rst \
		$(VIEW_CHECK_CASES)/view_plain.tsv $(VIEW_CHECK_CASES)/flat_inside.tsv > $(VIEW_CHECK_CASES)/plain.log
	$(call view_check_failure,compare_plain_as_derated,$(VIEW_CHECK_COMPARE) --check-arcs derated \
		--output $(VIEW_CHECK_CASES)/plain_as_derated.rst $(VIEW_CHECK_CASES)/view_plain.tsv \
		$(VIEW_CHECK_CASES)/flat_inside.tsv,FAIL u_port5/scan_in\[2\] hold slack at FF: .* \+20.0 ps unexplained)
	$(call view_check_failure,compare_missing_file,$(VIEW_CHECK_COMPARE) --output $(VIEW_CHECK_CASES)/missing.rst \
		$(VIEW_CHECK_CASES)/session/figures.tsv $(VIEW_CHECK_CASES)/no_such.tsv,cannot read .*no_such.tsv)
	@grep -v -F 'u_port7/scan_in[3]' $(VIEW_CHECK_CASES)/flat_same.tsv > $(VIEW_CHECK_CASES)/flat_short.tsv
	$(call view_check_failure,compare_missing_pin,$(VIEW_CHECK_COMPARE) --output $(VIEW_CHECK_CASES)/short.rst \
		$(VIEW_CHECK_CASES)/session/figures.tsv $(VIEW_CHECK_CASES)/flat_short.tsv,2 figures only in the view session)
	@$(VIEW_CHECK_RING_ROWS) $(VIEW_CHECK_CASES)/session/figures.tsv > $(VIEW_CHECK_CASES)/view_ring.tsv
	@$(VIEW_CHECK_RING_ROWS) $(VIEW_CHECK_CASES)/flat_same.tsv > $(VIEW_CHECK_CASES)/flat_ring.tsv
	@awk -F '\t' -v OFS='\t' '$$2 == "u_port4/ring_in_data[2]" && $$3 == "setup_slack" { $$4 = sprintf("%.3f", $$4 - 10) } \
		{ print }' $(VIEW_CHECK_CASES)/view_ring.tsv > $(VIEW_CHECK_CASES)/view_listed.tsv
	@echo "view checks: a listed figure on the pessimistic side at a copy with port_id[2] tied 1, expected to pass"
	@$(VIEW_CHECK_COMPARE) --output $(VIEW_CHECK_CASES)/listed.rst $(VIEW_CHECK_CASES)/view_listed.tsv \
		$(VIEW_CHECK_CASES)/flat_ring.tsv > $(VIEW_CHECK_CASES)/listed.log
	@grep -q 'listed 1 figure under line' $(VIEW_CHECK_CASES)/listed.log || \
		{ tail -n 5 $(VIEW_CHECK_CASES)/listed.log; echo "view checks: the listed figure was not listed"; exit 1; }
	@awk -F '\t' -v OFS='\t' '$$2 == "u_port4/ring_in_data[2]" && $$3 == "setup_slack" { $$4 = sprintf("%.3f", $$4 + 10) } \
		{ print }' $(VIEW_CHECK_CASES)/view_ring.tsv > $(VIEW_CHECK_CASES)/view_optimistic.tsv
	$(call view_check_failure,compare_listed_optimistic,$(VIEW_CHECK_COMPARE) \
		--output $(VIEW_CHECK_CASES)/listed_optimistic.rst $(VIEW_CHECK_CASES)/view_optimistic.tsv \
		$(VIEW_CHECK_CASES)/flat_ring.tsv,FAIL u_port4/ring_in_data\[2\] setup slack at FF: .* \+10.0 ps unexplained .*pessimistic side only)
	@awk -F '\t' -v OFS='\t' '$$2 == "u_port4/ring_in_data[0]" && $$3 == "setup_slack" { $$4 = sprintf("%.3f", $$4 - 10) } \
		{ print }' $(VIEW_CHECK_CASES)/view_ring.tsv > $(VIEW_CHECK_CASES)/view_tied_low.tsv
	$(call view_check_failure,compare_listed_tied_low,$(VIEW_CHECK_COMPARE) \
		--output $(VIEW_CHECK_CASES)/listed_tied_low.rst $(VIEW_CHECK_CASES)/view_tied_low.tsv \
		$(VIEW_CHECK_CASES)/flat_ring.tsv,FAIL u_port4/ring_in_data\[0\] setup slack at FF: .* -10.0 ps unexplained .*port_id\[0\] tied 1.* is tied 0)
	@echo "view checks: every bad input failed as it must"
