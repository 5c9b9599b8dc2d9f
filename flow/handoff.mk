# Hand-off of both levels

HANDOFF_DIR := build/handoff
HANDOFF_STAMP := $(HANDOFF_DIR)/stamp
HANDOFF_LOG := $(HANDOFF_DIR)/log
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.rst

# Stage keys
# Each level's key hashes the keys of the layout stages whose files it packs, together with the hand-off's
# own scripts and the constraints it copies.
handoff_key = $(shell { echo '$(1)'; cat $(2); } | sha256sum | cut -c1-16)

HANDOFF_PORT_KEY := $(call handoff_key,$(PORT_ECO_KEY) $(PORT_VIEWS_KEY) $(PORT_GDS_KEY),flow/handoff/views.tcl flow/view_checks.py tools/timer_hooks.tcl \
	scripts/handoff_manifest.py $(PORT_SDC) /opt/signoff/sdc.tcl)
HANDOFF_XBAR_KEY := $(call handoff_key,$(XBAR_ECO_KEY) $(XBAR_GDS_KEY),flow/handoff/views.tcl flow/view_checks.py tools/timer_hooks.tcl \
	scripts/handoff_manifest.py $(XBAR_SDC) /opt/signoff/sdc.tcl)

# Layout stages that each level's files come from
HANDOFF_PORT_STAMPS := $(PORT_STAMP)/eco.$(PORT_ECO_KEY) $(PORT_STAMP)/views.$(PORT_VIEWS_KEY) $(PORT_STAMP)/gds.$(PORT_GDS_KEY)
HANDOFF_XBAR_STAMPS := $(XBAR_STAMP)/eco.$(XBAR_ECO_KEY) $(XBAR_STAMP)/gds.$(XBAR_GDS_KEY)

# Run one step into its log, with its time, and show the log's end if it fails
# $(call handoff_stage,NAME,COMMAND)
define handoff_stage
	@mkdir -p $(HANDOFF_STAMP) $(HANDOFF_LOG) $(HANDOFF_WORK)
	@echo "handoff: $(1) started, log in $(HANDOFF_LOG)/$(1).log"
	@start=$$(date +%s); { $(2); } > $(HANDOFF_LOG)/$(1).log 2>&1 || \
		{ tail -n 40 $(HANDOFF_LOG)/$(1).log; echo "handoff: $(1) failed"; exit 1; }; \
		echo "handoff: $(1) done in $$(($$(date +%s) - start)) s"
	@rm -f $(HANDOFF_STAMP)/$(1).*
	@touch $@
endef

# One session of the router on a level at a corner
# $(call handoff_session,LEVEL,CORNER)
handoff_session = HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUTPUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_PARASITICS=$(if $(filter port,$(1)),$(PORT_DIR)/views_parasitics,$(XBAR_DIR)/final_parasitics)/parasitics \
	PORT_VIEWS=$(PORT_VIEWS) $(PNR_CMD) flow/handoff/views.tcl

# Record the commit, the database and the layout stamps, then empty the level's folder
# $(call handoff_origin,LEVEL,DATABASE,STAMPS)
handoff_origin = python3 scripts/handoff_manifest.py origin --level $(1) --database $(2) \
	$(foreach stamp,$(3),--stamp $(stamp)) --output $(HANDOFF_DIR)/$(1).origin \
	&& rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)

.PHONY: handoff handoff-port handoff-xbar

handoff-port: $(HANDOFF_STAMP)/port.$(HANDOFF_PORT_KEY)
handoff-xbar: $(HANDOFF_STAMP)/xbar.$(HANDOFF_XBAR_KEY)

# The layout stamps are checked and never built, so that a stale layout stops the hand-off instead of
# starting the layout stages under it.

# Copy the partition's GDS, abstract, timing views and constraints, and write its netlist and SPEF
$(HANDOFF_STAMP)/port.$(HANDOFF_PORT_KEY):
	$(call handoff_stage,port,$(call handoff_origin,port,$(PORT_DIR)/eco.odb,$(HANDOFF_PORT_STAMPS)) \
		&& cp $(PORT_DIR)/final.gds $(HANDOFF_DIR)/port/xbar_port.gds \
		&& cp $(PORT_VIEWS)/xbar_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(PORT_VIEWS)/xbar_port_$(corner).lib) \
			$(PORT_SDC) /opt/signoff/sdc.tcl $(HANDOFF_DIR)/port \
		$(foreach corner,$(HANDOFF_CORNERS),&& $(call handoff_session,port,$(corner))))

# Copy the top's GDS and constraints, and write its netlist, abstract, timing models and SPEF
$(HANDOFF_STAMP)/xbar.$(HANDOFF_XBAR_KEY):
	$(call handoff_stage,xbar,$(call handoff_origin,xbar,$(XBAR_DIR)/eco.odb,$(HANDOFF_XBAR_STAMPS)) \
		&& cp $(XBAR_DIR)/final.gds $(HANDOFF_DIR)/xbar/fragaria_xbar.gds \
		&& cp $(XBAR_SDC) /opt/signoff/sdc.tcl $(HANDOFF_DIR)/xbar \
		$(foreach corner,$(HANDOFF_CORNERS),&& $(call handoff_session,xbar,$(corner))))

# List every file with its size and checksum, on every call
# A layout stage that runs again with unchanged inputs keeps its key, so the levels' stamps cannot tell
# that their database changed. The manifest compares each database with its checksum at the hand-off
# instead, which takes a few seconds.
handoff: $(HANDOFF_STAMP)/port.$(HANDOFF_PORT_KEY) $(HANDOFF_STAMP)/xbar.$(HANDOFF_XBAR_KEY)
	@mkdir -p $(HANDOFF_LOG)
	@python3 scripts/handoff_manifest.py manifest --root $(HANDOFF_DIR) --output $(HANDOFF_MANIFEST) \
		> $(HANDOFF_LOG)/manifest.log 2>&1 || { tail -n 5 $(HANDOFF_LOG)/manifest.log; \
		echo "handoff: the manifest failed. If a layout stage ran again, remove $(HANDOFF_STAMP) and make handoff again."; exit 1; }
	@echo "handoff: files in $(HANDOFF_DIR), listed in $(HANDOFF_MANIFEST)"

# Run a case that must fail, and check that it failed for the reason given
# $(call handoff_expect_failure,NAME,COMMAND,PATTERN)
define handoff_expect_failure
	@echo "handoff: $(1), expected to fail"
	@if ( $(2) ) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
		echo "handoff: $(1) passed, but must fail"; exit 1; \
	fi
	@grep -E -q '$(3)' $(HANDOFF_CASES)/$(1).log || \
		{ tail -n 5 $(HANDOFF_CASES)/$(1).log; echo "handoff: $(1) failed for another reason"; exit 1; }
	@echo "handoff: $(1) failed as it must"
endef

# Copy the made hand-off into a case folder, by hard links, and list it there
# A case replaces a file by removing its link first, so the hand-off itself is never changed.
HANDOFF_CASES := $(HANDOFF_WORK)/cases
handoff_case = rm -rf $(HANDOFF_CASES)/$(1) && mkdir -p $(HANDOFF_CASES)/$(1) \
	&& cp -al $(HANDOFF_DIR)/port $(HANDOFF_DIR)/xbar $(HANDOFF_CASES)/$(1) && cp $(HANDOFF_DIR)/*.origin $(HANDOFF_CASES)/$(1)
handoff_case_manifest = python3 scripts/handoff_manifest.py manifest --root $(HANDOFF_CASES)/$(1) \
	--output $(HANDOFF_CASES)/$(1)/MANIFEST.rst
PIN_TABLE_DEF := $(XBAR_DIR)/final.def

# Bad inputs: core_clk moved 5 um inside the die, and bit 0 of lane 0 moved to the south edge
PINS_OFF_EDGE := /^    - core_clk /,/FIXED/ s/FIXED \( [0-9]+ /FIXED ( 5000 /
PINS_LANE_SPLIT := /^    - rx_data\[0\] /,/FIXED/ s/FIXED \( ([0-9]+) [0-9]+ /FIXED ( \1 42 /

.PHONY: test-handoff

# The manifest and the pin table each pass on the real files and fail once on a bad one
test-handoff: handoff
	@mkdir -p $(HANDOFF_CASES)
	@echo "handoff: manifest of the hand-off as made, expected to pass"
	@$(call handoff_case,good) && $(call handoff_case_manifest,good) > $(HANDOFF_CASES)/good.log 2>&1 || \
		{ tail -n 5 $(HANDOFF_CASES)/good.log; echo "handoff: the hand-off as made failed its manifest"; exit 1; }
	$(call handoff_expect_failure,manifest_missing_lib,$(call handoff_case,missing_lib) \
		&& rm $(HANDOFF_CASES)/missing_lib/xbar/fragaria_xbar_typical.lib \
		&& $(call handoff_case_manifest,missing_lib),FAIL .*/xbar lacks fragaria_xbar_typical.lib)
	$(call handoff_expect_failure,manifest_wrong_corner,$(call handoff_case,wrong_corner) \
		&& rm $(HANDOFF_CASES)/wrong_corner/port/xbar_port_fast.lib \
		&& cp $(HANDOFF_DIR)/port/xbar_port_slow.lib $(HANDOFF_CASES)/wrong_corner/port/xbar_port_fast.lib \
		&& $(call handoff_case_manifest,wrong_corner),does not hold .library \(xbar_port_fast\).)
	$(call handoff_expect_failure,manifest_database_changed,$(call handoff_case,database_changed) \
		&& sed -i -E 's/("database_sha256": ")[0-9a-f]+/\1changed/' $(HANDOFF_CASES)/database_changed/xbar.origin \
		&& $(call handoff_case_manifest,database_changed),eco.odb changed after the xbar hand-off was made)
	@echo "handoff: pin table of $(PIN_TABLE_DEF), expected to pass"
	@python3 scripts/pin_table.py $(PIN_TABLE_DEF) --run case > $(HANDOFF_CASES)/pins_good.log 2>&1 || \
		{ tail -n 5 $(HANDOFF_CASES)/pins_good.log; echo "handoff: the pin table failed on $(PIN_TABLE_DEF)"; exit 1; }
	$(call handoff_expect_failure,pins_off_edge,sed -E '$(PINS_OFF_EDGE)' $(PIN_TABLE_DEF) > $(HANDOFF_CASES)/pins_off_edge.def \
		&& python3 scripts/pin_table.py $(HANDOFF_CASES)/pins_off_edge.def --run case,pin core_clk touches 0 die edges)
	$(call handoff_expect_failure,pins_lane_split,sed -E '$(PINS_LANE_SPLIT)' $(PIN_TABLE_DEF) > $(HANDOFF_CASES)/pins_lane_split.def \
		&& python3 scripts/pin_table.py $(HANDOFF_CASES)/pins_lane_split.def --run case,port 0 has 144 lane pins on north.*south)
	@echo "handoff: 2 passing and 5 failing cases as they must"
