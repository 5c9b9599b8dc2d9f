# Static drop at the partitions' supply pins of the top

IR_PINS_DIR := build/irpins
IR_PINS_KIT ?= $(FLOW_HOME)/platforms/asap7
IR_PINS_DEF ?= build/xbar/final.def
IR_PINS_PORT_LEF ?= build/port/views/xbar_port.lef
IR_PINS_PORT_DEF ?= build/port/final.def
IR_PINS_PORT_RUN ?= build/signoff/port
IR_PINS_XBAR_RUN ?= build/signoff/xbar
IR_PINS_POWER ?= $(IR_PINS_XBAR_RUN)/power/instances.tsv
IR_PINS_CONFIG ?= signoff/xbar.toml
IR_PINS_LEFS ?= $(foreach vt,L R SL,$(IR_PINS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(IR_PINS_KIT)/lef/fakeregfile_128x64.lef

IR_PINS = python3 scripts/ir_pins.py --run --tech-lef $(IR_PINS_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach lef,$(IR_PINS_LEFS),--lef $(lef)) --set-rc $(IR_PINS_KIT)/setRC.tcl \
	--rc-rules $(IR_PINS_KIT)/rcx_patterns.rules --partition-lef $(IR_PINS_PORT_LEF) \
	--partition-def $(IR_PINS_PORT_DEF) --partition-run $(IR_PINS_PORT_RUN) --signoff-run $(IR_PINS_XBAR_RUN) \
	--power $(IR_PINS_POWER) --config $(IR_PINS_CONFIG)

.PHONY: ir-pins test-ir-pins

# Judge the drop at each partition's pins, with the partition's current spread as in its own run, and
# calibrate the same model against sign-off's loading of the partitions
ir-pins:
	@mkdir -p $(IR_PINS_DIR)
	@set -o pipefail; $(IR_PINS) --def $(IR_PINS_DEF) --out $(IR_PINS_DIR) --calibrate | tee $(IR_PINS_DIR)/ir_pins.log

# Run a case that must fail, and check that it failed for the reason given
# $(call ir_pins_failure,NAME,COMMAND,PATTERN)
define ir_pins_failure
	@echo "ir_pins checks: $(1), expected to fail"
	@if ( $(2) ) > $(IR_PINS_DIR)/cases/$(1).log 2>&1; then \
		echo "ir_pins checks: $(1) passed, but must fail"; exit 1; \
	fi
	@grep -E -q '$(3)' $(IR_PINS_DIR)/cases/$(1).log || \
		{ tail -n 5 $(IR_PINS_DIR)/cases/$(1).log; echo "ir_pins checks: $(1) failed for another reason"; exit 1; }
	@grep -E -m 1 '$(3)' $(IR_PINS_DIR)/cases/$(1).log
	@echo "ir_pins checks: $(1) failed as it must"
endef

# The bad layouts are made from the routed top at test time, since no layout is committed
test-ir-pins:
	@rm -rf $(IR_PINS_DIR)/cases
	@mkdir -p $(IR_PINS_DIR)/cases/port_run_no_currents
	@python3 tests/cases/ir_pins/cut_straps.py --def $(IR_PINS_DEF) --lef $(IR_PINS_PORT_LEF) --instance u_port5 \
		--out $(IR_PINS_DIR)/cases/cut_straps.def
	$(call ir_pins_failure,cut_straps,$(IR_PINS) --def $(IR_PINS_DIR)/cases/cut_straps.def \
		--out $(IR_PINS_DIR)/cases/cut_straps,FAIL pins/VSS/u_port5 [0-9.]+% )
	$(call ir_pins_failure,missing_def,$(IR_PINS) --def $(IR_PINS_DIR)/cases/no_such.def \
		--out $(IR_PINS_DIR)/cases/missing_def,FAIL cannot read DEF .*no_such.def)
	$(call ir_pins_failure,missing_partition_report,$(IR_PINS) --def $(IR_PINS_DEF) \
		--partition-run $(IR_PINS_DIR)/cases/no_such_run --out $(IR_PINS_DIR)/cases/missing_partition_report,FAIL \
		cannot read the partition.s power and drop from .*no_such_run/report.json)
	@cp $(IR_PINS_PORT_RUN)/report.json $(IR_PINS_DIR)/cases/port_run_no_currents/
	$(call ir_pins_failure,missing_pin_currents,$(IR_PINS) --def $(IR_PINS_DEF) --split current \
		--partition-run $(IR_PINS_DIR)/cases/port_run_no_currents --out $(IR_PINS_DIR)/cases/missing_pin_currents,FAIL \
		VDD: the partition.s pin currents cannot be used: cannot read)
	@echo "ir_pins checks: area split where the partition's pin currents are missing, expected to pass"
	@$(IR_PINS) --def $(IR_PINS_DEF) --partition-run $(IR_PINS_DIR)/cases/port_run_no_currents \
		--out $(IR_PINS_DIR)/cases/area_split > $(IR_PINS_DIR)/cases/area_split.log 2>&1 || \
		{ tail -n 5 $(IR_PINS_DIR)/cases/area_split.log; echo "ir_pins checks: area_split failed"; exit 1; }
	@grep -c "split by the area of the cells" $(IR_PINS_DIR)/cases/area_split.log | grep -q '^2$$' || \
		{ echo "ir_pins checks: area_split did not share the current by area on both nets"; exit 1; }
	@grep -E "^ir_pins: (PASS|FAIL) pins/V(DD|SS)/u_port7 " $(IR_PINS_DIR)/cases/area_split.log
	@echo "ir_pins checks: every bad input failed as it must"
