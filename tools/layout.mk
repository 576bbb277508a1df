LAYOUT_DIR := $(KIT_BUILD)/layout
LAYOUT_NETLIST ?= $(KIT_BUILD)/synth/teq.v
LAYOUT_SDC ?= constraints/teq_func.sdc
LAYOUT_THREADS ?= 4
LAYOUT_TOOL ?= laypnr
LAYOUT_STAGES := floorplan place cts route eco finish
RELEASE_LAYOUT := $(RELEASE_BUILD)/layout

LAYOUT_ENV = KIT=$(KIT) \
	RESULTS=$(abspath $(LAYOUT_DIR)) \
	THREADS=$(LAYOUT_THREADS) \
	NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	SDC="$(abspath $(LAYOUT_SDC))"

LAYOUT_COMMON := flow/setup.tcl flow/$(KIT).tcl flow/reports.tcl $(LAYOUT_SDC) constraints/$(KIT).tcl \
	$(filter-out flow/$(KIT).tcl constraints/$(KIT).tcl,$(KIT_SETTINGS))

# a speed grade's floorplan takes its pins from the LEF named in its settings
LAYOUT_PIN_REFERENCE := $(shell sed -n 's/^set pin_reference //p' $(filter flow/%,$(KIT_SETTINGS)))

layout_inputs.floorplan := $(LAYOUT_COMMON) $(LAYOUT_NETLIST) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/regions.tcl \
	$(LAYOUT_PIN_REFERENCE)
layout_inputs.place := $(LAYOUT_COMMON) $(LAYOUT_DIR)/floorplan.odb flow/place.tcl flow/scan.tcl
layout_inputs.cts := $(LAYOUT_COMMON) $(LAYOUT_DIR)/place.odb flow/cts.tcl flow/scan.tcl
layout_inputs.route := $(LAYOUT_COMMON) $(LAYOUT_DIR)/cts.odb flow/route.tcl flow/diodes.tcl
layout_inputs.eco := $(LAYOUT_COMMON) $(LAYOUT_DIR)/route.odb flow/eco.tcl flow/eco_timing.tcl \
	handoff/extract.tcl handoff/setup.tcl
layout_inputs.finish := $(LAYOUT_COMMON) $(LAYOUT_DIR)/eco.odb flow/finish.tcl flow/layout_gds.py

# A revision starts from the routed database of revision 0 after its eco
# stage: its own eco stage is the revision's script, and finish follows.
ifneq ($(REV),)
LAYOUT_STAGES := eco finish
layout_inputs.eco := $(LAYOUT_COMMON) $(RELEASE_LAYOUT)/eco.odb $(RELEASE_LAYOUT)/route_drc.rpt eco/hold_target.tcl \
	eco/$(KIT).tcl flow/eco_timing.tcl handoff/extract.tcl handoff/setup.tcl
layout_script.eco := eco/hold_target.tcl
layout_env.eco := START=$(abspath $(RELEASE_LAYOUT)/eco.odb)

$(RELEASE_LAYOUT)/eco.odb $(RELEASE_LAYOUT)/route_drc.rpt: FORCE
	$(MAKE) REV= eco
endif

.PHONY: $(LAYOUT_STAGES) layout-clean check-floorplan check-floorplan-cases check-flow check-flow-cases

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
finish: $(LAYOUT_DIR)/final.gds

# The digest file is rewritten only when the digests differ, so a stage is
# redone when the content of an input changes, not its time stamp.
define layout_stage
$(LAYOUT_DIR)/$(1).inputs: $$(layout_inputs.$(1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(layout_inputs.$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs
	@echo "layout $(KIT) $(1): $(LAYOUT_DIR)/$(1).log"
	@rm -f $$@
	@$(LAYOUT_ENV) $$(layout_env.$(1)) $(LAYOUT_TOOL) -exit $$(or $$(layout_script.$(1)),flow/$(1).tcl) \
		> $(LAYOUT_DIR)/$(1).log 2>&1 || \
		{ grep -E '^(FAIL|Error)|\[ERROR' $(LAYOUT_DIR)/$(1).log | tail -20; rm -f $$@; exit 1; }
	@grep -E '^(worst slack|tns|utilization|vt share|region|scan: chain|eco|revision)' $(LAYOUT_DIR)/$(1).log || true
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# GDS merge and layout picture by KLayout
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/finish.odb flow/layout_gds.py
	@cd $(LAYOUT_DIR) && klayout -zz -rd views=views.txt -rd layout_def=final.def -rd layout_gds=final.gds \
		-rd picture=final.png -r $(abspath flow/layout_gds.py) > layout_gds.log 2>&1 || \
		{ tail -5 layout_gds.log; rm -f final.gds; exit 1; }
	@grep '^layout_gds' $(LAYOUT_DIR)/layout_gds.log

# floorplan picture by KLayout, from the DEF and the cell LEFs
$(LAYOUT_DIR)/final_floorplan.png: $(LAYOUT_DIR)/finish.odb flow/layout_picture.py
	@cd $(LAYOUT_DIR) && klayout -zz -rd views=views.txt -rd layout_def=final.def \
		-rd picture=final_floorplan.png -r $(abspath flow/layout_picture.py) > layout_picture.log 2>&1 || \
		{ tail -5 layout_picture.log; rm -f final_floorplan.png; exit 1; }
	@grep '^layout_picture' $(LAYOUT_DIR)/layout_picture.log

layout-clean:
	rm -rf $(LAYOUT_DIR)

# floorplan and scan checks, and their bad inputs
check-floorplan: $(LAYOUT_DIR)/place.odb
	@$(LAYOUT_ENV) openroad -exit -no_splash tests/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1 || \
		{ grep -E '^(PASS|FAIL|chain|check_floorplan)|Error' $(LAYOUT_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL|chain|check_floorplan)' $(LAYOUT_DIR)/check_floorplan.log

check-floorplan-cases: $(LAYOUT_DIR)/place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
		log=$(LAYOUT_DIR)/$$(basename $$case .tcl).log; \
		$(LAYOUT_ENV) CASE=$(abspath $$case) openroad -exit -no_splash tests/check_floorplan.tcl > $$log 2>&1; \
		bash tests/reject.sh $$case $$? $$log '^FAIL' || exit 1; \
	done

# the placement stage's checks on its database, and their bad inputs
check-flow: $(LAYOUT_DIR)/place.odb
	@$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit tests/check_flow.tcl > $(LAYOUT_DIR)/check_flow.log 2>&1 || \
		{ grep -E '^(FAIL|check_flow|Error)|\[ERROR' $(LAYOUT_DIR)/check_flow.log; exit 1; }
	@grep '^check_flow' $(LAYOUT_DIR)/check_flow.log

check-flow-cases: $(LAYOUT_DIR)/place.odb
	@for case in tests/cases/flow_*.tcl; do \
		log=$(LAYOUT_DIR)/$$(basename $$case .tcl).log; \
		$(LAYOUT_ENV) CASE=$(abspath $$case) $(LAYOUT_TOOL) -exit tests/check_flow.tcl > $$log 2>&1; \
		bash tests/reject.sh $$case $$? $$log '^FAIL' || exit 1; \
	done

FORCE:
