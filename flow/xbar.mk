# Top level flow

XBAR_DIR := build/xbar
XBAR_RTL := $(sort $(wildcard rtl/*.sv))
XBAR_SDC := constraints/xbar.func.sdc constraints/xbar.shift.sdc
XBAR_STAMP := $(XBAR_DIR)/stamp
XBAR_LOG := $(XBAR_DIR)/log

# The top reads the partition by its abstract and timing views
PORT_VIEWS ?= build/port/views

# Stage keys
# Each key hashes the content of the stage's own inputs together with the key before it, and the
# partition's views come in through the partition's own key. A stage reruns only when something
# upstream changed in content, so a fresh checkout over an intact build folder reruns nothing.
xbar_key = $(shell { echo '$(1)'; cat $(2); } | sha256sum | cut -c1-16)

XBAR_SYNTH_KEY := $(call xbar_key,$(TOOL_VERSIONS) $(PORT_VIEWS_KEY),$(XBAR_RTL) tools/synth.tcl constraints/xbar.func.sdc /opt/signoff/sdc.tcl)
XBAR_FLOORPLAN_KEY := $(call xbar_key,$(XBAR_SYNTH_KEY),flow/common.tcl flow/xbar/floorplan.tcl $(XBAR_SDC))
XBAR_PDN_KEY := $(call xbar_key,$(XBAR_FLOORPLAN_KEY),flow/xbar/pdn.tcl)
XBAR_SCAN_KEY := $(call xbar_key,$(XBAR_PDN_KEY),flow/xbar/scan.tcl)
XBAR_PLACE_KEY := $(call xbar_key,$(XBAR_SCAN_KEY),flow/xbar/place.tcl)
XBAR_PICTURE_KEY := $(call xbar_key,$(XBAR_PLACE_KEY),scripts/picture.tcl)
XBAR_CTS_KEY := $(call xbar_key,$(XBAR_PLACE_KEY),flow/xbar/cts.tcl)
XBAR_ROUTE_KEY := $(call xbar_key,$(XBAR_CTS_KEY),flow/xbar/route.tcl tools/route_hooks.tcl)
XBAR_ECO_KEY := $(call xbar_key,$(XBAR_ROUTE_KEY),flow/xbar/eco.tcl)
XBAR_GDS_KEY := $(call xbar_key,$(XBAR_ECO_KEY) $(PORT_GDS_KEY),flow/port/gds.py scripts/picture.tcl)

# Run one stage into its log, and show the log's end if it fails
# $(call xbar_stage,NAME,COMMAND)
define xbar_stage
	@mkdir -p $(XBAR_STAMP) $(XBAR_LOG)
	@echo "xbar: $(1) started, log in $(XBAR_LOG)/$(1).log"
	@{ $(2); } > $(XBAR_LOG)/$(1).log 2>&1 || { tail -n 40 $(XBAR_LOG)/$(1).log; echo "xbar: $(1) failed"; exit 1; }
	@rm -f $(XBAR_STAMP)/$(1).*
	@touch $@
	@echo "xbar: $(1) done"
endef

.PHONY: synth-xbar floorplan-xbar pdn-xbar scan-xbar place-xbar cts-xbar route-xbar eco-xbar gds-xbar layout-xbar layout \
	picture-xbar picture-port picture place

synth-xbar: $(XBAR_STAMP)/synth.$(XBAR_SYNTH_KEY)
floorplan-xbar: $(XBAR_STAMP)/floorplan.$(XBAR_FLOORPLAN_KEY)
pdn-xbar: $(XBAR_STAMP)/pdn.$(XBAR_PDN_KEY)
scan-xbar: $(XBAR_STAMP)/scan.$(XBAR_SCAN_KEY)
place-xbar: $(XBAR_STAMP)/place.$(XBAR_PLACE_KEY)
cts-xbar: $(XBAR_STAMP)/cts.$(XBAR_CTS_KEY)
route-xbar: $(XBAR_STAMP)/route.$(XBAR_ROUTE_KEY)
eco-xbar: $(XBAR_STAMP)/eco.$(XBAR_ECO_KEY)
gds-xbar: $(XBAR_STAMP)/gds.$(XBAR_GDS_KEY)
layout-xbar: gds-xbar
layout: layout-port layout-xbar
picture-xbar: $(XBAR_STAMP)/picture.$(XBAR_PICTURE_KEY)
place: place-xbar
picture: picture-xbar picture-port

# Synthesize the top against the partition's slow view
$(XBAR_STAMP)/synth.$(XBAR_SYNTH_KEY): | views-port
	$(call xbar_stage,synth,$(SYNTH_CMD) fragaria_xbar $(XBAR_DIR)/synth)
	@grep -E '^(cells|registers|area|worst slack)' $(XBAR_DIR)/synth/results.txt

$(XBAR_STAMP)/floorplan.$(XBAR_FLOORPLAN_KEY): | $(XBAR_STAMP)/synth.$(XBAR_SYNTH_KEY)
	$(call xbar_stage,floorplan,PORT_VIEWS=$(PORT_VIEWS) $(PNR_CMD) flow/xbar/floorplan.tcl)
	@grep -E '^floorplan:' $(XBAR_LOG)/floorplan.log

$(XBAR_STAMP)/pdn.$(XBAR_PDN_KEY): | $(XBAR_STAMP)/floorplan.$(XBAR_FLOORPLAN_KEY)
	$(call xbar_stage,pdn,$(PNR_CMD) flow/xbar/pdn.tcl)

$(XBAR_STAMP)/scan.$(XBAR_SCAN_KEY): | $(XBAR_STAMP)/pdn.$(XBAR_PDN_KEY)
	$(call xbar_stage,scan,$(PNR_CMD) flow/xbar/scan.tcl)

$(XBAR_STAMP)/place.$(XBAR_PLACE_KEY): | $(XBAR_STAMP)/scan.$(XBAR_SCAN_KEY)
	$(call xbar_stage,place,PORT_VIEWS=$(PORT_VIEWS) $(PNR_CMD) flow/xbar/place.tcl)
	@grep -E '^(scan:|place:|Design area|worst slack|tns)' $(XBAR_LOG)/place.log

comma := ,

# Build the trunks, delay lines and the top's own trees, and repair timing against them
$(XBAR_STAMP)/cts.$(XBAR_CTS_KEY): | $(XBAR_STAMP)/place.$(XBAR_PLACE_KEY)
	$(call xbar_stage,cts,PORT_VIEWS=$(PORT_VIEWS) $(PNR_CMD) flow/xbar/cts.tcl)
	@grep -E '^(cts:|Design area|tns)' $(XBAR_LOG)/cts.log

# Route, then time the routed top at each corner in a session of its own
$(XBAR_STAMP)/route.$(XBAR_ROUTE_KEY): | $(XBAR_STAMP)/cts.$(XBAR_CTS_KEY)
	$(call xbar_stage,route,PORT_VIEWS=$(PORT_VIEWS) $(PNR_CMD) flow/xbar/route.tcl \
		&& REPORT_CORNER=slow PORT_VIEWS=$(PORT_VIEWS) $(PNR_CMD) flow/xbar/route.tcl \
		&& REPORT_CORNER=fast PORT_VIEWS=$(PORT_VIEWS) $(PNR_CMD) flow/xbar/route.tcl)
	@grep -E '^(route:|Design area|tns|Total +[0-9])' $(XBAR_LOG)/route.log

# One round of the ECO's pin buffers on an extraction: $(call xbar_limits,PARASITICS_FOLDER,ROUND)
xbar_limits = { true $(foreach corner,slow typical fast,&& ECO_STEP=decide_limits ECO_CORNER=$(corner) PORT_VIEWS=$(PORT_VIEWS) \
	ECO_PARASITICS=$(XBAR_DIR)/$(1)/parasitics/$(if $(filter slow,$(corner)),SS,$(if $(filter fast,$(corner)),FF,TT)).spef \
	$(PNR_CMD) flow/xbar/eco.tcl) && ECO_STEP=buffer_limits ECO_ROUND=$(2) PORT_VIEWS=$(PORT_VIEWS) $(PNR_CMD) flow/xbar/eco.tcl; }

# Swap cells to faster twins on the paths that miss setup, and buffer the partition pins near their
# limits, on sign-off's extraction of the routed DEF, then check both corners and extract the result
# The stage starts from the route stage's own DEF, so that a second run judges the routed top again. The
# pin buffers take three rounds, each on a new extraction, since each round's routes move other pins of the
# same classes: after one round, extraction read a notice input 6% over its limit that had stood below 95%
# of it, and after two, three inputs of one class stood up to 10% over at FF.
$(XBAR_STAMP)/eco.$(XBAR_ECO_KEY): | $(XBAR_STAMP)/route.$(XBAR_ROUTE_KEY)
	$(call xbar_stage,eco,cp $(XBAR_DIR)/route.def $(XBAR_DIR)/final.def \
		&& $(SIGNOFF) run signoff/xbar.toml --only parasitics --out $(XBAR_DIR)/eco_parasitics \
		&& ECO_STEP=decide ECO_PARASITICS=$(XBAR_DIR)/eco_parasitics/parasitics/SS.spef PORT_VIEWS=$(PORT_VIEWS) \
		$(PNR_CMD) flow/xbar/eco.tcl && ECO_STEP=apply PORT_VIEWS=$(PORT_VIEWS) $(PNR_CMD) flow/xbar/eco.tcl \
		&& $(call xbar_limits,eco_parasitics,1) \
		&& $(SIGNOFF) run signoff/xbar.toml --only parasitics --out $(XBAR_DIR)/final_parasitics \
		&& $(call xbar_limits,final_parasitics,2) \
		&& $(SIGNOFF) run signoff/xbar.toml --only parasitics --out $(XBAR_DIR)/final_parasitics \
		&& $(call xbar_limits,final_parasitics,3) \
		&& ECO_STEP=check ECO_CORNER=slow PORT_VIEWS=$(PORT_VIEWS) $(PNR_CMD) flow/xbar/eco.tcl \
		&& ECO_STEP=check ECO_CORNER=fast PORT_VIEWS=$(PORT_VIEWS) $(PNR_CMD) flow/xbar/eco.tcl \
		&& $(SIGNOFF) run signoff/xbar.toml --only parasitics --out $(XBAR_DIR)/final_parasitics)
	@grep -E '^eco:' $(XBAR_LOG)/eco.log

# Stream the routed top into GDS with the partition's GDS, the crosspoint macros left as black boxes, and draw it
$(XBAR_STAMP)/gds.$(XBAR_GDS_KEY): | $(XBAR_STAMP)/eco.$(XBAR_ECO_KEY) gds-port
	$(call xbar_stage,gds,$(GDS_CMD) flow/port/gds.py -rd def_file=$(XBAR_DIR)/final.def -rd gds_file=$(XBAR_DIR)/final.gds \
		-rd top=fragaria_xbar -rd blocks=$(PORT_DIR)/final.gds -rd black_boxes=fakeregfile_128x64 \
		-rd lefs=$(PORT_VIEWS)/xbar_port.lef$(comma)$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
		&& PICTURE_DEF=$(XBAR_DIR)/final.def PICTURE_PNG=$(XBAR_DIR)/final.png PICTURE_LEFS=$(PORT_VIEWS)/xbar_port.lef \
		$(XBAR_FINAL_PICTURE) $(PICTURE))
	@grep -E '^(gds|picture):' $(XBAR_LOG)/gds.log

# Draw the placed top and the placed partition from their DEFs
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit scripts/picture.tcl

# Draw the routed top as its blocks, with the core clock trunk and the lock arbiter marked
XBAR_FINAL_PICTURE = PICTURE_ROUTING=0 PICTURE_CELLS=0 PICTURE_PINS=0 PICTURE_INSTS='u_lock_arbiter*' \
	PICTURE_NETS='core_trunk_* core_delay* transmit_clock_* transmit_delay_*'

$(XBAR_STAMP)/picture.$(XBAR_PICTURE_KEY): | $(XBAR_STAMP)/place.$(XBAR_PLACE_KEY)
	$(call xbar_stage,picture,PICTURE_DEF=$(XBAR_DIR)/place.def PICTURE_PNG=$(XBAR_DIR)/place.png PICTURE_LEFS=$(PORT_VIEWS)/xbar_port.lef $(PICTURE))

picture-port: place-port
	@mkdir -p $(XBAR_LOG)
	@PICTURE_DEF=$(PORT_DIR)/place.def PICTURE_PNG=$(XBAR_DIR)/port_place.png $(PICTURE) > $(XBAR_LOG)/picture_port.log 2>&1 || \
		{ tail -n 20 $(XBAR_LOG)/picture_port.log; echo "xbar: partition picture failed"; exit 1; }
	@echo "xbar: partition picture in $(XBAR_DIR)/port_place.png"

# Floorplan and scan check of a placed level
# $(call check_floorplan,LOG,SETTINGS) runs the check with the settings given and keeps its status.
CHECK_FLOORPLAN = openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl
check_floorplan = mkdir -p $(XBAR_LOG); $(2) $(CHECK_FLOORPLAN) > $(XBAR_LOG)/$(1).log 2>&1; status=$$?; \
	grep '^check_floorplan:' $(XBAR_LOG)/$(1).log; exit $$status
CHECK_XBAR_SETTINGS = CHECK_LEVEL=xbar CHECK_DEF=$(XBAR_DIR)/place.def CHECK_LEFS=$(PORT_VIEWS)/xbar_port.lef

.PHONY: check-floorplan check-floorplan-port check-floorplan-xbar test-check-floorplan

check-floorplan-port: place-port
	@$(call check_floorplan,check_port,CHECK_LEVEL=port CHECK_DEF=$(PORT_DIR)/place.def)

check-floorplan-xbar: place-xbar
	@$(call check_floorplan,check_xbar,$(CHECK_XBAR_SETTINGS))

# Check the top as well when its placement is current, since CI places only the partition
check-floorplan: check-floorplan-port
	@if [ -e $(XBAR_STAMP)/place.$(XBAR_PLACE_KEY) ]; then \
		$(call check_floorplan,check_xbar,$(CHECK_XBAR_SETTINGS)); \
	else \
		echo "check_floorplan: the top has no current placement and is not checked"; \
	fi

# The check must pass on a partition's pins in place and fail once tx_data[5] moves to the inner edge
test-check-floorplan:
	@echo "check_floorplan: pins in place, expected to pass"
	@$(call check_floorplan,check_case_good,CHECK_LEVEL=port CHECK_ONLY=pins CHECK_DEF=tests/cases/floorplan_pins.def)
	@echo "check_floorplan: tx_data[5] on the inner edge, expected to fail"
	@if ( $(call check_floorplan,check_case_bad,CHECK_LEVEL=port CHECK_ONLY=pins CHECK_DEF=tests/cases/floorplan_pin_wrong_edge.def) ); then \
		echo "check_floorplan: the bad case passed"; exit 1; \
	fi
	@grep -q 'FAIL pins .*tx_data\[5\] on the south edge' $(XBAR_LOG)/check_case_bad.log || \
		{ echo "check_floorplan: the bad case failed for another reason"; exit 1; }
	@echo "check_floorplan: the bad case failed as it must"
