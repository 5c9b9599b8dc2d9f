# Port partition flow

PORT_DIR := build/port
PORT_RTL := $(sort $(wildcard rtl/*.sv))
PORT_SDC := constraints/port.func.sdc constraints/port.shift.sdc

# Stage keys
# A key hashes the content of a stage's own inputs together with the key of the stage before it, so a
# stage reruns only when something upstream changed in content, whatever the files' dates. A fresh
# checkout over an intact build folder reruns nothing.
port_key = $(shell { echo '$(1)'; cat $(2); } | sha256sum | cut -c1-16)

PORT_SYNTH_KEY := $(call port_key,$(TOOL_VERSIONS),$(PORT_RTL) tools/synth.tcl constraints/port.func.sdc /opt/signoff/sdc.tcl)
PORT_FLOORPLAN_KEY := $(call port_key,$(PORT_SYNTH_KEY),flow/common.tcl flow/port/floorplan.tcl $(PORT_SDC))
PORT_PDN_KEY := $(call port_key,$(PORT_FLOORPLAN_KEY),flow/port/pdn.tcl)
PORT_SCAN_KEY := $(call port_key,$(PORT_PDN_KEY),flow/port/scan.tcl)
PORT_PLACE_KEY := $(call port_key,$(PORT_SCAN_KEY),flow/port/place.tcl)
PORT_CTS_KEY := $(call port_key,$(PORT_PLACE_KEY),flow/port/cts.tcl)
PORT_ROUTE_KEY := $(call port_key,$(PORT_CTS_KEY),flow/port/route.tcl)
PORT_ECO_KEY := $(call port_key,$(PORT_ROUTE_KEY),flow/port/eco.tcl)
PORT_GDS_KEY := $(call port_key,$(PORT_ECO_KEY),flow/port/gds.py scripts/picture.tcl)
PORT_VIEWS_KEY := $(call port_key,$(PORT_ECO_KEY),flow/port/views.tcl flow/port/budgets.tcl flow/view_checks.py tools/timer_hooks.tcl)
PORT_EQUIV_KEY := $(call port_key,$(PORT_PLACE_KEY) $(PORT_SYNTH_KEY),tools/equiv.sh)

PORT_STAMP := $(PORT_DIR)/stamp
PORT_LOG := $(PORT_DIR)/log

# Run one stage into its log, and show the log's end if it fails
# $(call port_stage,NAME,COMMAND)
define port_stage
	@mkdir -p $(PORT_STAMP) $(PORT_LOG)
	@echo "port: $(1) started, log in $(PORT_LOG)/$(1).log"
	@{ $(2); } > $(PORT_LOG)/$(1).log 2>&1 || { tail -n 40 $(PORT_LOG)/$(1).log; echo "port: $(1) failed"; exit 1; }
	@rm -f $(PORT_STAMP)/$(1).*
	@touch $@
	@echo "port: $(1) done"
endef

.PHONY: synth-port floorplan-port pdn-port scan-port place-port cts-port route-port eco-port gds-port views-port equiv-port \
	layout-port place

synth-port: $(PORT_STAMP)/synth.$(PORT_SYNTH_KEY)
floorplan-port: $(PORT_STAMP)/floorplan.$(PORT_FLOORPLAN_KEY)
pdn-port: $(PORT_STAMP)/pdn.$(PORT_PDN_KEY)
scan-port: $(PORT_STAMP)/scan.$(PORT_SCAN_KEY)
place-port: $(PORT_STAMP)/place.$(PORT_PLACE_KEY)
cts-port: $(PORT_STAMP)/cts.$(PORT_CTS_KEY)
route-port: $(PORT_STAMP)/route.$(PORT_ROUTE_KEY)
eco-port: $(PORT_STAMP)/eco.$(PORT_ECO_KEY)
gds-port: $(PORT_STAMP)/gds.$(PORT_GDS_KEY)
views-port: $(PORT_STAMP)/views.$(PORT_VIEWS_KEY)
equiv-port: $(PORT_STAMP)/equiv.$(PORT_EQUIV_KEY)
layout-port: gds-port views-port
place: place-port

$(PORT_STAMP)/synth.$(PORT_SYNTH_KEY):
	$(call port_stage,synth,$(SYNTH_CMD) xbar_port $(PORT_DIR)/synth)
	@grep -E '^(cells|registers|area|worst slack)' $(PORT_DIR)/synth/results.txt

$(PORT_STAMP)/floorplan.$(PORT_FLOORPLAN_KEY): | $(PORT_STAMP)/synth.$(PORT_SYNTH_KEY)
	$(call port_stage,floorplan,$(PNR_CMD) flow/port/floorplan.tcl)

$(PORT_STAMP)/pdn.$(PORT_PDN_KEY): | $(PORT_STAMP)/floorplan.$(PORT_FLOORPLAN_KEY)
	$(call port_stage,pdn,$(PNR_CMD) flow/port/pdn.tcl)

$(PORT_STAMP)/scan.$(PORT_SCAN_KEY): | $(PORT_STAMP)/pdn.$(PORT_PDN_KEY)
	$(call port_stage,scan,$(PNR_CMD) flow/port/scan.tcl)

$(PORT_STAMP)/place.$(PORT_PLACE_KEY): | $(PORT_STAMP)/scan.$(PORT_SCAN_KEY)
	$(call port_stage,place,$(PNR_CMD) flow/port/place.tcl)
	@grep -E '^(Design area|worst slack|tns)' $(PORT_LOG)/place.log

# Build the clock trees and repair timing against them
$(PORT_STAMP)/cts.$(PORT_CTS_KEY): | $(PORT_STAMP)/place.$(PORT_PLACE_KEY)
	$(call port_stage,cts,$(PNR_CMD) flow/port/cts.tcl)
	@grep -E '^(cts:|Design area|tns)' $(PORT_LOG)/cts.log

# Route, then time the routed partition at each corner in a session of its own
$(PORT_STAMP)/route.$(PORT_ROUTE_KEY): | $(PORT_STAMP)/cts.$(PORT_CTS_KEY)
	$(call port_stage,route,$(PNR_CMD) flow/port/route.tcl && REPORT_CORNER=slow $(PNR_CMD) flow/port/route.tcl \
		&& REPORT_CORNER=fast $(PNR_CMD) flow/port/route.tcl)
	@grep -E '^(route:|Design area|tns|Total +[0-9])' $(PORT_LOG)/route.log

# Trim the transmit window and repair the scan inputs' shift hold on the routed database, both on
# sign-off's extraction of the routed DEF, then check both corners
$(PORT_STAMP)/eco.$(PORT_ECO_KEY): | $(PORT_STAMP)/route.$(PORT_ROUTE_KEY)
	$(call port_stage,eco,$(SIGNOFF) run signoff/port.toml --only parasitics --out $(PORT_DIR)/eco_parasitics \
		&& ECO_STEP=decide ECO_PARASITICS=$(PORT_DIR)/eco_parasitics/parasitics/SS.spef $(PNR_CMD) flow/port/eco.tcl \
		&& ECO_STEP=decide_hold ECO_PARASITICS=$(PORT_DIR)/eco_parasitics/parasitics/FF.spef $(PNR_CMD) flow/port/eco.tcl \
		&& ECO_STEP=apply $(PNR_CMD) flow/port/eco.tcl \
		&& ECO_STEP=check ECO_CORNER=slow $(PNR_CMD) flow/port/eco.tcl && ECO_STEP=check ECO_CORNER=fast $(PNR_CMD) flow/port/eco.tcl)
	@grep -E '^eco:' $(PORT_LOG)/eco.log

# Stream the routed partition into GDS with the cells' own layout, and draw it
$(PORT_STAMP)/gds.$(PORT_GDS_KEY): | $(PORT_STAMP)/eco.$(PORT_ECO_KEY)
	$(call port_stage,gds,$(GDS_CMD) flow/port/gds.py -rd def_file=$(PORT_DIR)/final.def -rd gds_file=$(PORT_DIR)/final.gds \
		-rd top=xbar_port && PICTURE_DEF=$(PORT_DIR)/final.def PICTURE_PNG=$(PORT_DIR)/final.png $(PICTURE_CMD))
	@grep -E '^(gds|picture):' $(PORT_LOG)/gds.log

# Write each corner's view in a session of its own, on sign-off's extraction of the routed DEF
$(PORT_STAMP)/views.$(PORT_VIEWS_KEY): | $(PORT_STAMP)/eco.$(PORT_ECO_KEY)
	$(call port_stage,views,$(SIGNOFF) run signoff/port.toml --only parasitics --out $(PORT_DIR)/views_parasitics \
		&& VIEW_PARASITICS=$(PORT_DIR)/views_parasitics/parasitics VIEW_CORNER=slow $(TIMER_CMD) flow/port/budgets.tcl \
		&& VIEW_PARASITICS=$(PORT_DIR)/views_parasitics/parasitics VIEW_CORNER=slow $(PNR_CMD) flow/port/views.tcl \
		&& VIEW_PARASITICS=$(PORT_DIR)/views_parasitics/parasitics VIEW_CORNER=typical $(TIMER_CMD) flow/port/budgets.tcl \
		&& VIEW_PARASITICS=$(PORT_DIR)/views_parasitics/parasitics VIEW_CORNER=typical $(PNR_CMD) flow/port/views.tcl \
		&& VIEW_PARASITICS=$(PORT_DIR)/views_parasitics/parasitics VIEW_CORNER=fast $(TIMER_CMD) flow/port/budgets.tcl \
		&& VIEW_PARASITICS=$(PORT_DIR)/views_parasitics/parasitics VIEW_CORNER=fast $(PNR_CMD) flow/port/views.tcl)

$(PORT_STAMP)/equiv.$(PORT_EQUIV_KEY): | $(PORT_STAMP)/place.$(PORT_PLACE_KEY)
	$(call port_stage,equiv,$(EQUIV_CMD) xbar_port $(PORT_DIR)/synth $(PORT_DIR)/place.v $(PORT_DIR)/equiv)
