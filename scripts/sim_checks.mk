# Scan shift and four-state reset simulations

SIM_CHECKS_DIR := build/simchecks
PYTHON ?= python3

# The partition's routed netlist, or its placed one until routing has written it
SCAN_PORT_NETLIST ?= $(if $(wildcard build/port/final.v),build/port/final.v,build/port/place.v)
SCAN_XBAR_NETLIST ?= build/xbar/final.v
SCAN_XBAR_PARTITION ?= build/port/final.v

SCAN_SHIFT = SIM_RUN='$(SIM_RUN)' $(PYTHON) scripts/scan_shift.py
RESET_CHECK = SIM_RUN='$(SIM_RUN)' $(PYTHON) scripts/reset_check.py
GRANT_LATENCY = SIM_RUN='$(SIM_RUN)' $(PYTHON) scripts/grant_latency.py
LOCK_PROBE = SIM_RUN='$(SIM_RUN)' $(PYTHON) scripts/lock_probe.py

.PHONY: scan-shift-port scan-shift-xbar test-scan-shift reset-x test-reset-x sim-checks grant-latency test-grant-latency \
	lock-probe lock-probe-verilator

sim-checks: scan-shift-port reset-x

scan-shift-port:
	@$(SCAN_SHIFT) --level port --netlist $(SCAN_PORT_NETLIST) --out $(SIM_CHECKS_DIR)/scan_port

scan-shift-xbar:
	@$(SCAN_SHIFT) --level xbar --netlist $(SCAN_XBAR_NETLIST) --partition $(SCAN_XBAR_PARTITION) \
		--out $(SIM_CHECKS_DIR)/scan_xbar

# Each broken copy of the partition must fail, for the reason that its case gives
# $(call scan_case,CASE,MESSAGE[,SECOND]) writes the copy, runs the check on it and looks for MESSAGE, and SECOND if
# given, in its log.
scan_case = echo "scan_shift: case $(1), expected to fail"; \
	$(PYTHON) tests/cases/scan_break.py $(1) $(SCAN_PORT_NETLIST) $(SIM_CHECKS_DIR)/scan_case_$(1).v || exit 1; \
	if $(SCAN_SHIFT) --level port --netlist $(SIM_CHECKS_DIR)/scan_case_$(1).v --out $(SIM_CHECKS_DIR)/scan_case_$(1) \
		> $(SIM_CHECKS_DIR)/scan_case_$(1).log 2>&1; then \
		echo "scan_shift: case $(1) passed"; exit 1; \
	fi; \
	for pattern in '$(2)' $(if $(3),'$(3)'); do \
		grep -m 1 -E "$$pattern" $(SIM_CHECKS_DIR)/scan_case_$(1).log || \
			{ tail -n 5 $(SIM_CHECKS_DIR)/scan_case_$(1).log; echo "scan_shift: case $(1) failed for another reason"; \
			exit 1; }; \
	done; \
	echo "scan_shift: case $(1) failed as it must"

test-scan-shift:
	@mkdir -p $(SIM_CHECKS_DIR)
	@echo "scan_shift: intact partition, expected to pass"
	@$(SCAN_SHIFT) --level port --netlist $(SCAN_PORT_NETLIST) --out $(SIM_CHECKS_DIR)/scan_port
	@$(call scan_case,swap,FAIL: port: chain 1 from scan_in\[1\] ends at scan_out\[2\])
	@$(call scan_case,tie,FAIL: port: chain 2 is broken after)
	@$(call scan_case,enable,port chain 3: FAIL)
	@$(call scan_case,lockup,FAIL: port: chain 0 changes from .* with no lockup latch)
	@$(call scan_case,select,not clocked by test_clk alone in shift mode \(\[0. 0\]\),port chain 0: FAIL)
	@$(call scan_case,select-or,not clocked by test_clk alone in shift mode \(\[None. 1\]\),port chain 0: FAIL)

reset-x:
	@$(RESET_CHECK) --out $(SIM_CHECKS_DIR)/reset_x

# Each RTL copy with one reset removed must leave an output unknown in the run that its case names
# $(call reset_case,CASE,RUN,MESSAGE)
reset_case = echo "reset_x: case $(1), expected to fail in run $(2)"; \
	$(PYTHON) tests/cases/reset_drop.py $(1) $(SIM_CHECKS_DIR)/reset_case_$(1)/rtl || exit 1; \
	if $(RESET_CHECK) --out $(SIM_CHECKS_DIR)/reset_case_$(1) --rtl-dir $(SIM_CHECKS_DIR)/reset_case_$(1)/rtl \
		--scenario $(2) > $(SIM_CHECKS_DIR)/reset_case_$(1).log 2>&1; then \
		echo "reset_x: case $(1) passed"; exit 1; \
	fi; \
	grep -E '$(3)' $(SIM_CHECKS_DIR)/reset_case_$(1).log || \
		{ tail -n 5 $(SIM_CHECKS_DIR)/reset_case_$(1).log; echo "reset_x: case $(1) failed for another reason"; exit 1; }; \
	echo "reset_x: case $(1) failed as it must"

test-reset-x:
	@mkdir -p $(SIM_CHECKS_DIR)
	@$(call reset_case,tx-init-seq,stopped-port,UNKNOWN tx_data)
	@$(call reset_case,ring-node-counter,stopped-port,UNKNOWN dut.u_port0.ring_out_data)
	@$(call reset_case,rx-held-desc,links-up,UNKNOWN tx_data)
	@$(call reset_case,sched-request-open,open-packet,UNKNOWN dut.u_port[0-6].lk_req_valid)

# The first word of a granted packet, registered in the output partition within 6 cycles of the grant
grant-latency:
	@$(GRANT_LATENCY) --out $(SIM_CHECKS_DIR)/grant_latency

# A scheduler that lets a pending whole free go ahead of a packet's first segment must miss the bound
test-grant-latency:
	@echo "grant_latency: scheduler that frees ahead of a first segment, expected to fail"
	@rm -rf $(SIM_CHECKS_DIR)/grant_case && mkdir -p $(SIM_CHECKS_DIR)/grant_case/rtl && cp rtl/*.sv $(SIM_CHECKS_DIR)/grant_case/rtl/
	@$(PYTHON) tests/cases/free_first.py rtl/out_sched.sv $(SIM_CHECKS_DIR)/grant_case/rtl/out_sched.sv
	@if $(GRANT_LATENCY) --rtl-dir $(SIM_CHECKS_DIR)/grant_case/rtl --out $(SIM_CHECKS_DIR)/grant_case/run \
		> $(SIM_CHECKS_DIR)/grant_case.log 2>&1; then echo "grant_latency: case passed, but must fail"; exit 1; fi
	@grep -E 'FAIL collide [0-7]: .*7 cycles after the grant' $(SIM_CHECKS_DIR)/grant_case.log || \
		{ tail -n 5 $(SIM_CHECKS_DIR)/grant_case.log; echo "grant_latency: case failed for another reason"; exit 1; }
	@echo "grant_latency: case failed as it must"

# The testbench's lock runs with the lock probe on the partitions' pins, in the simulator and in Verilator
lock-probe:
	@$(LOCK_PROBE) --out $(SIM_CHECKS_DIR)/lock_probe

lock-probe-verilator:
	@$(LOCK_PROBE) --verilator --out $(SIM_CHECKS_DIR)/lock_probe_verilator
