# row of two abutted instances (teq_pair) on the kit of KIT: synthesis of the
# row around the revision-1 macro, the layout stages and the GDS merge
PAIR_KIT := pair_$(KIT_FAMILY)
PAIR_BUILD := $(BUILD)/$(PAIR_KIT)
PAIR_SYNTH := $(PAIR_BUILD)/synth
PAIR_LAYOUT := $(PAIR_BUILD)/layout
PAIR_NETLIST := $(PAIR_SYNTH)/teq_pair.v
PAIR_SDC := constraints/teq_pair_func.sdc
PAIR_THREADS ?= 4
PAIR_STAGES := floorplan place cts route finish
PAIR_VIEWS := $(wildcard views/r1/teq_$(KIT_FAMILY).lef views/r1/teq_$(KIT_FAMILY)_*.lib)
PAIR_MACRO_SLOW_LIB := $(firstword $(filter %_SS.lib %_slow_1p08V_125C.lib,$(PAIR_VIEWS)))
PAIR_SETTINGS := flow/$(PAIR_KIT).tcl flow/$(KIT_FAMILY).tcl flow/setup.tcl flow/reports.tcl \
	constraints/$(PAIR_KIT).tcl constraints/$(KIT_FAMILY).tcl constraints/$(PAIR_KIT)_arrival.tcl \
	constraints/teq_pair_budget.tcl $(PAIR_SDC) $(PAIR_VIEWS)

PAIR_ENV = KIT=$(PAIR_KIT) RESULTS=$(abspath $(PAIR_LAYOUT)) THREADS=$(PAIR_THREADS) \
	NETLIST=$(abspath $(PAIR_NETLIST)) SDC="$(abspath $(PAIR_SDC))"

.PHONY: pair-synth pair-layout pair-arrival pair-port-bounds pair-table-cases $(addprefix pair-,$(PAIR_STAGES))

pair-synth: $(PAIR_NETLIST)
pair-layout: $(PAIR_LAYOUT)/final.gds

# the row holds no logic of its own: the two macros, joined by wires
$(PAIR_NETLIST): rtl/teq_pair.sv $(PAIR_MACRO_SLOW_LIB) tools/pair.mk
	@mkdir -p $(@D)
	@gatesyn --top teq_pair $(addprefix --lib ,$(SYNTH_LIBERTY)) --lib $(PAIR_MACRO_SLOW_LIB) --threads 4 \
		-o $@ rtl/teq_pair.sv > $(PAIR_SYNTH)/synth.log 2>&1 || { grep -E 'ERROR|Error' $(PAIR_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -E 'FLOW-040' $(PAIR_SYNTH)/synth.log

# stages are redone when the content of an input changes
pair_inputs.floorplan := $(PAIR_SETTINGS) $(PAIR_NETLIST) flow/row/floorplan.tcl flow/row/pdn.tcl
pair_inputs.place := $(PAIR_SETTINGS) $(PAIR_LAYOUT)/floorplan.odb flow/row/place.tcl
pair_inputs.cts := $(PAIR_SETTINGS) $(PAIR_LAYOUT)/place.odb flow/row/cts.tcl
pair_inputs.route := $(PAIR_SETTINGS) $(PAIR_LAYOUT)/cts.odb flow/row/route.tcl
pair_inputs.finish := $(PAIR_SETTINGS) $(PAIR_LAYOUT)/route.odb flow/row/finish.tcl

define pair_stage
pair-$(1): $(PAIR_LAYOUT)/$(1).odb
$(PAIR_LAYOUT)/$(1).inputs: $$(pair_inputs.$(1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(pair_inputs.$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PAIR_LAYOUT)/$(1).odb: $(PAIR_LAYOUT)/$(1).inputs
	@echo "layout $(PAIR_KIT) $(1): $(PAIR_LAYOUT)/$(1).log"
	@rm -f $$@
	@$(PAIR_ENV) laypnr -exit flow/row/$(1).tcl > $(PAIR_LAYOUT)/$(1).log 2>&1 || \
		{ grep -E '^(FAIL|Error)|\[ERROR' $(PAIR_LAYOUT)/$(1).log | tail -20; rm -f $$@; exit 1; }
	@grep -E '^(row|worst slack|tns)|violations = ' $(PAIR_LAYOUT)/$(1).log | tail -4 || true
endef

$(foreach stage,$(PAIR_STAGES),$(eval $(call pair_stage,$(stage))))

# GDS merge with the instances' signed-off GDS, and the picture
$(PAIR_LAYOUT)/final.gds: $(PAIR_LAYOUT)/finish.odb flow/layout_gds.py
	@cd $(PAIR_LAYOUT) && klayout -zz -rd views=views.txt -rd layout_def=final.def -rd layout_gds=final.gds \
		-rd picture=final.png -r $(abspath flow/layout_gds.py) > layout_gds.log 2>&1 || \
		{ tail -5 layout_gds.log; rm -f final.gds; exit 1; }
	@grep '^layout_gds' $(PAIR_LAYOUT)/layout_gds.log

# The row's constraints take each instance's clock arrival from the
# standalone constraints of the revision-1 level; the committed table must
# equal the one made from them.
PAIR_ARRIVAL_LOGS = $(wildcard $(BUILD)/checks/$(KIT_FAMILY)_r1/handoff/standalone/writer_*.log)
pair-arrival:
	$(MAKE) REV=r1 standalone-sdc
	@mkdir -p $(PAIR_BUILD)
	python3 handoff/pair_arrival.py $(PAIR_BUILD)/arrival.tcl "make pair-arrival KIT=$(KIT_FAMILY)" \
		teq_$(KIT_FAMILY)_r1 $(PAIR_ARRIVAL_LOGS)
	@cmp -s $(PAIR_BUILD)/arrival.tcl constraints/$(PAIR_KIT)_arrival.tcl || \
		{ echo "pair-arrival: constraints/$(PAIR_KIT)_arrival.tcl differs from $(PAIR_BUILD)/arrival.tcl"; exit 1; }
	@echo "pair-arrival: constraints/$(PAIR_KIT)_arrival.tcl is current"

# The row's port bounds for sign-off follow from the same table; the
# committed file must equal the one made from it.
pair-port-bounds:
	@mkdir -p $(PAIR_BUILD)
	python3 handoff/pair_port_bounds.py constraints/$(PAIR_KIT)_arrival.tcl constraints/$(KIT_FAMILY).tcl \
		$(PAIR_BUILD)/ports.toml "make pair-port-bounds KIT=$(KIT_FAMILY)" $(if $(filter asap7,$(KIT_FAMILY)),0.001,1)
	@cmp -s $(PAIR_BUILD)/ports.toml signoff/teq_$(PAIR_KIT).ports.toml || \
		{ echo "pair-port-bounds: signoff/teq_$(PAIR_KIT).ports.toml differs from $(PAIR_BUILD)/ports.toml"; exit 1; }
	@echo "pair-port-bounds: signoff/teq_$(PAIR_KIT).ports.toml is current"

# bad inputs of both generators: a cut log line, a log with one clock, a
# table entry without its early arrival
pair-table-cases:
	@mkdir -p $(PAIR_BUILD)/cases
	@for case in tests/cases/pair_arrival_*.log; do \
		log=$(PAIR_BUILD)/cases/$$(basename $$case .log).txt; \
		python3 handoff/pair_arrival.py $(PAIR_BUILD)/cases/arrival.tcl case teq $$case > $$log 2>&1; \
		bash tests/reject.sh $$case $$? $$log '^pair_arrival: error:' || exit 1; \
	done
	@for case in tests/cases/pair_port_bounds_*.tcl; do \
		log=$(PAIR_BUILD)/cases/$$(basename $$case .tcl).txt; \
		python3 handoff/pair_port_bounds.py $$case constraints/$(KIT_FAMILY).tcl $(PAIR_BUILD)/cases/ports.toml case 1 > $$log 2>&1; \
		bash tests/reject.sh $$case $$? $$log '^pair_port_bounds: error:' || exit 1; \
	done

# The seam nets join pin to pin, each with a wire that lies on its two pins'
# shapes alone. The cases move the east instance by one site, give one seam
# net a wire of its own across the row, lengthen one seam net's wire past
# its pins, and extend one wire's first end past its pin.
PAIR_MACRO_LEF := views/r1/teq_$(KIT_FAMILY).lef
.PHONY: pair-seam pair-seam-cases
pair-seam: $(PAIR_LAYOUT)/final.gds
	python3 handoff/seam_check.py $(PAIR_LAYOUT)/final.def $(PAIR_MACRO_LEF) $(PAIR_TECH_LEF)

pair-seam-cases: $(PAIR_LAYOUT)/final.gds
	@mkdir -p $(PAIR_BUILD)/cases
	@for case in tests/cases/seam_*.py; do \
		name=$$(basename $$case .py); \
		python3 $$case $(PAIR_LAYOUT)/final.def $(PAIR_BUILD)/cases/$$name.def || exit 1; \
		python3 handoff/seam_check.py $(PAIR_BUILD)/cases/$$name.def $(PAIR_MACRO_LEF) $(PAIR_TECH_LEF) > $(PAIR_BUILD)/cases/$$name.txt 2>&1; \
		bash tests/reject.sh $$case $$? $(PAIR_BUILD)/cases/$$name.txt '^seam_check: FAIL' || exit 1; \
	done

# the kit's antenna deck in a stricter copy on the row's GDS, the instances'
# own cells and wires included (about ten minutes, mostly on one core)
.PHONY: pair-antenna-strict
pair-antenna-strict: $(PAIR_LAYOUT)/final.gds
	$(ANTENNA_STRICT) $< teq_pair $(PAIR_BUILD)/checks/antenna_strict $(CHECKS_THREADS)

# Insertion delay from the row's clock port to both instances' registers,
# and skew across both, at every corner: the row's own arrival at each
# instance's clock pin, in a session a corner with the row's extracted
# wires, plus the instance's register latency from its macro tables.
PAIR_CORNERS = $(if $(filter asap7,$(KIT_FAMILY)),SS TT FF,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
PAIR_INSTANCE_TABLES = $(foreach corner,$(PAIR_CORNERS),$(corner) $(firstword $(wildcard \
	$(BUILD)/checks/$(KIT_FAMILY)_r1/handoff/func/macro_$(corner).tsv $(BUILD)/checks/$(KIT_FAMILY)_r1/handoff/macro_$(corner).tsv)))
.PHONY: pair-clock-targets
pair-clock-targets: $(PAIR_LAYOUT)/final.gds
	@rm -f $(PAIR_BUILD)/clocks.log
	@for corner in $(PAIR_CORNERS); do \
		KIT=$(KIT_FAMILY) THREADS=4 CORNER=$$corner MACRO_LEF=$(PAIR_MACRO_LEF) \
		MACRO_LIB=views/r1/teq_$(KIT_FAMILY)_$$corner.lib DEF=$(PAIR_LAYOUT)/final.def SDC=$(PAIR_SDC) \
		openroad -no_splash -exit handoff/pair_clocks.tcl >> $(PAIR_BUILD)/clocks.log 2>&1 || \
		{ tail -5 $(PAIR_BUILD)/clocks.log; exit 1; }; \
	done
	python3 tests/clock_targets/pair_targets.py $(KIT_FAMILY) $(PAIR_BUILD)/clocks.log $(PAIR_INSTANCE_TABLES)
	@for case in tests/cases/pair_clocks_*_$(KIT_FAMILY).log; do \
		python3 tests/clock_targets/pair_targets.py $(KIT_FAMILY) $$case $(PAIR_INSTANCE_TABLES) > $(PAIR_BUILD)/clock_case.log 2>&1; \
		bash tests/reject.sh $$case $$? $(PAIR_BUILD)/clock_case.log '^pair_targets: FAIL' || exit 1; \
	done

# the row's layout picture for the documents, from the GDS merge
.PHONY: pair-picture
pair-picture: doc/images/teq_$(PAIR_KIT).png

doc/images/teq_$(PAIR_KIT).png: $(PAIR_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $(PAIR_LAYOUT)/final.png $@

# The row's own static drop from its supply pins down to where the chip's
# straps cross each instance's top straps. Each instance draws its current
# at its crossings as its own level's drop run, fed there, took it, and the
# row's cells draw theirs at their rails. The platform gives ASAP7's
# resistances in kilohms and the technology LEF none, so the set_layer_rc
# script is read with a factor of 1000.
PAIR_DROP_LEVEL = $(BUILD)/signoff/teq_$(KIT_FAMILY)_r1
PAIR_DROP_ROW = $(BUILD)/signoff/teq_$(PAIR_KIT)
PAIR_DROP_CURRENTS ?= $(PAIR_DROP_LEVEL)/ir
PAIR_TECH_LEF = $(shell echo 'source flow/$(KIT_FAMILY).tcl; puts $$tech_lef' | FLOW_HOME=$(FLOW_HOME) tclsh)
PAIR_DROP_RC = $(if $(filter asap7,$(KIT_FAMILY)),--rc $(shell echo 'source flow/asap7.tcl; puts $$rc_script' | FLOW_HOME=$(FLOW_HOME) tclsh) --rc-unit 1000)
PAIR_DROP = python3 handoff/row_drop.py --kit $(KIT_FAMILY) --tech $(PAIR_TECH_LEF) $(PAIR_DROP_RC) \
	--macro-lef $(PAIR_MACRO_LEF) --crossings signoff/teq_$(KIT_FAMILY).crossings.toml \
	--instance-report $(PAIR_DROP_LEVEL)/report.json --row-power $(PAIR_DROP_ROW)/power/instances.tsv \
	--volts $(if $(filter asap7,$(KIT_FAMILY)),0.7,1.2)
.PHONY: pair-drop pair-drop-cases
pair-drop:
	$(PAIR_DROP) $(if $(PAIR_DROP_CURRENTS),--currents $(PAIR_DROP_CURRENTS)) $(PAIR_LAYOUT)/final.def

# bad inputs drawn on the ASAP7 row: no straps over the east instance, one
# strap at a tenth of its width, a current file cut short
pair-drop-cases:
	@test "$(KIT_FAMILY)" = asap7 || { echo "pair-drop-cases: the cases are drawn on the ASAP7 row"; exit 1; }
	@mkdir -p $(PAIR_BUILD)/cases
	@for case in tests/cases/row_drop_*.py; do \
		name=$$(basename $$case .py); dir=$(PAIR_BUILD)/cases/$$name; rm -rf $$dir; \
		verdict=$$(sed -n 's/^VERDICT = "\(.*\)"$$/\1/p' $$case); \
		python3 $$case $(PAIR_LAYOUT)/final.def $(PAIR_DROP_LEVEL)/ir $$dir || exit 1; \
		$(PAIR_DROP) --currents $$dir/ir $$dir/final.def > $$dir.txt 2>&1; \
		bash tests/reject.sh $$case $$? $$dir.txt "$${verdict:?no VERDICT in $$case}" || exit 1; \
	done
