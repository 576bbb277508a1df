# project checks beside sign-off: four-state reset, scan flush, hand-off views and the two-instance row

CHECKS_DIR := $(BUILD)/checks/$(KIT)$(REV_SUFFIX)
CHECKS_THREADS := 4
CHECKS_LAYOUT := $(KIT_BUILD)/layout
CHECKS_PERIODS = $(shell python3 -c 'import json, sys; \
	print(*(round(1000 * clock["period_ns"]) for clock in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))

# Zero-delay four-state runs of the simulator. The run scripts add the top
# module's name, the source list and the plusargs.
CHECKS_SIM := poppy sim --threads 1 --build-threads $(CHECKS_THREADS) --seed 1 -nospecify --top

# The router's timer takes the inputs of a gate that carry one signal (two
# pins of a cell on one net) as switching together, and the sign-off timer
# takes them one by one. Left so, the router wrote the hold arcs of ahb_sel,
# ahb_trans[1] and ahb_ready about 10% short on ASAP7 and 6% on IHP.
CHECKS_LAYOUT_TOOL := laypnr -exit
CHECKS_LAYOUT_ENV = KIT=$(KIT) THREADS=$(CHECKS_THREADS) TIMER_SETUP='set_joint_inputs 0'

# Sign-off extracts and times the macro with OpenROAD. The router's own
# extraction gave 10% more wire capacitance on ASAP7 and 2% more on IHP than
# OpenROAD's on the same rules files, so OpenROAD extracts the hand-off
# parasitics. It also times the macro and its views for the comparison, in
# sessions apart from the views' writer.
CHECKS_OPEN_TOOL := openroad -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_OPEN_ENV = KIT=$(KIT) THREADS=$(CHECKS_THREADS)

ifeq ($(KIT_FAMILY),asap7)
CHECKS_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_MODEL_SOURCES := $(addprefix $(CHECKS_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v empty.v)
CHECKS_MODEL_OPTIONS := --rename _ASAP7_75t_R:_ASAP7_75t_L,_ASAP7_75t_SL
CHECKS_SCAN_PINS := SI SE
CHECKS_SHIFT_PS := 10000
VIEW_CORNERS := SS TT FF
FLAT_CORNERS := SS FF
else
CHECKS_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECKS_MODEL_SOURCES := $(CHECKS_MODEL_DIR)/sg13g2_stdcell.v $(CHECKS_MODEL_DIR)/sg13g2_udp.v
CHECKS_MODEL_OPTIONS :=
CHECKS_SCAN_PINS := SCD SCE
CHECKS_SHIFT_PS := 40000
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
endif

.PHONY: checks checks-force reset-x reset-x-synth reset-x-final reset-x-cases scan-flush scan-flush-cases \
	views views-cases handoff-views update-views flat-two flat-two-cases handoff

checks: reset-x reset-x-cases reset-x-synth reset-x-final scan-flush scan-flush-cases views views-cases flat-two flat-two-cases

checks-force:

# cell models with delayed flop outputs
$(CHECKS_DIR)/models/models.txt: tests/scan_flush/cell_models.py $(CHECKS_MODEL_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 tests/scan_flush/cell_models.py --out $(@D) $(CHECKS_MODEL_OPTIONS) $(CHECKS_MODEL_SOURCES) > $@.new
	mv $@.new $@

# four-state reset: $(1) run folder, $(2) design sources
define reset_x_run
	@mkdir -p $(1)
	@{ echo tests/reset_x/teq_reset_x_tb.sv; printf '%s\n' $(2); sed 's/^/-v /' $(CHECKS_DIR)/models/models.txt; } > $(1)/sources.f
	@echo "reset_x: $(1)"
	@bash tests/reset_x/run_reset_x.sh $(1) $(1)/sources.f $(word 1,$(CHECKS_PERIODS)) $(word 2,$(CHECKS_PERIODS)) $(CHECKS_SIM)
endef

RESET_X_SYNTH ?= $(KIT_BUILD)/synth/teq.v
RESET_X_FINAL ?= $(CHECKS_LAYOUT)/final.v

reset-x: $(CHECKS_DIR)/models/models.txt
	$(call reset_x_run,$(CHECKS_DIR)/reset_x/rtl,$(RTL_FILES))

reset-x-synth: $(CHECKS_DIR)/models/models.txt
	@test -s $(RESET_X_SYNTH) || { echo "reset_x: no netlist $(RESET_X_SYNTH) (make synth)"; exit 1; }
	$(call reset_x_run,$(CHECKS_DIR)/reset_x/synth,$(RESET_X_SYNTH))

reset-x-final: $(CHECKS_DIR)/models/models.txt
	@test -s $(RESET_X_FINAL) || { echo "reset_x: no netlist $(RESET_X_FINAL) (make finish)"; exit 1; }
	$(call reset_x_run,$(CHECKS_DIR)/reset_x/final,$(RESET_X_FINAL))

# Each case edits the design's teq_NAME.sv, named by the case file, in a
# copy. The check must fail on every one.
reset-x-cases: $(CHECKS_DIR)/models/models.txt
	@for case in tests/cases/reset_x_*.sed; do \
		name=$$(basename $$case .sed); module=$${name#reset_x_}; module=$${module%%_*}; \
		dir=$(CHECKS_DIR)/reset_x/$$name; mkdir -p $$dir; \
		source=$$(printf '%s\n' $(RTL_FILES) | grep "/teq_$$module.sv$$"); \
		sed -f $$case $$source > $$dir/teq_$$module.sv; \
		if cmp -s $$source $$dir/teq_$$module.sv; then echo "$$case: changes nothing in $$source"; exit 1; fi; \
		{ echo tests/reset_x/teq_reset_x_tb.sv; printf '%s\n' $(RTL_FILES) | sed "s|^$$source$$|$$dir/teq_$$module.sv|"; \
			sed 's/^/-v /' $(CHECKS_DIR)/models/models.txt; } > $$dir/sources.f; \
		bash tests/reset_x/run_reset_x.sh $$dir $$dir/sources.f $(word 1,$(CHECKS_PERIODS)) $(word 2,$(CHECKS_PERIODS)) \
			$(CHECKS_SIM) > $$dir/result.txt 2>&1; \
		bash tests/reject.sh $$case $$? $$dir/result.txt 'unknown:' || exit 1; \
	done

# scan flush through every chain of the stitched netlist
SCAN_NETLIST ?= $(CHECKS_LAYOUT)/final.v
SCAN_REPORT ?= $(CHECKS_LAYOUT)/$(if $(REV),eco,place).log
SCAN_DIR := $(CHECKS_DIR)/scan_flush

scan-flush: $(CHECKS_DIR)/models/models.txt
	@bash tests/scan_flush/run_scan_flush.sh $(SCAN_DIR)/netlist $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECKS_SHIFT_PS) \
		$(CHECKS_SCAN_PINS) $(CHECKS_DIR)/models/models.txt $(CHECKS_SIM)

scan-flush-cases: $(CHECKS_DIR)/models/models.txt
	@test -s $(SCAN_DIR)/netlist/chains.txt || { echo "scan_flush: run make scan-flush first"; exit 1; }
	@mkdir -p $(SCAN_DIR)/rewire
	@python3 tests/cases/scan_flush_rewire.py $(SCAN_NETLIST) $(SCAN_DIR)/netlist/chains.txt \
		$(word 1,$(CHECKS_SCAN_PINS)) $(SCAN_DIR)/rewire/teq.v
	@bash tests/scan_flush/run_scan_flush.sh $(SCAN_DIR)/rewire $(SCAN_DIR)/rewire/teq.v $(SCAN_REPORT) \
		$(CHECKS_SHIFT_PS) $(CHECKS_SCAN_PINS) $(CHECKS_DIR)/models/models.txt $(CHECKS_SIM) > $(SCAN_DIR)/rewire/result.txt 2>&1; \
	bash tests/reject.sh tests/cases/scan_flush_rewire.py $$? $(SCAN_DIR)/rewire/result.txt 'scan_flush: chain [0-9]*: FAIL'

# hand-off views of the routed macro
HANDOFF_DIR := $(CHECKS_DIR)/handoff
HANDOFF_DB ?= $(CHECKS_LAYOUT)/finish.odb
HANDOFF_DEF ?= $(CHECKS_LAYOUT)/final.def
HANDOFF_NETLIST ?= $(CHECKS_LAYOUT)/final.v
HANDOFF_SCRIPTS := handoff/setup.tcl $(filter flow/%,$(KIT_SETTINGS))
HANDOFF_INPUTS := $(HANDOFF_DIR)/layout.sha256
VIEW_MODES := func shift
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/teq_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/teq_$(KIT)_$(corner).lib)
VIEW_MODE_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(mode)/teq_$(KIT)_$(corner).lib))
VIEW_MODE_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(mode)/macro_$(corner).tsv))
VIEW_TABLES := $(filter $(HANDOFF_DIR)/func/%,$(VIEW_MODE_TABLES))
VIEW_HOLD_UNCERTAINTY = $(shell echo 'source constraints/$(KIT).tcl; puts $$hold_uncertainty' | tclsh)

handoff: $(HANDOFF_DIR)/teq.lef $(VIEW_SPEFS) $(VIEW_MODE_LIBS) $(VIEW_LIBS)

# The routed layout is taken as it stands and never rebuilt from here. Its
# digest changes only with its content, and the views follow it.
$(HANDOFF_INPUTS): checks-force
	@for file in $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_NETLIST); do \
		test -s $$file || { echo "handoff: $$file is missing (make finish)"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# parasitics of each corner
$(HANDOFF_DIR)/teq_%.spef: $(HANDOFF_INPUTS) handoff/extract.tcl $(HANDOFF_SCRIPTS)
	$(CHECKS_OPEN_ENV) CORNER=$* DEF=$(HANDOFF_DEF) SPEF=$@ $(CHECKS_OPEN_TOOL) handoff/extract.tcl \
		> $(@D)/extract_$*.log 2>&1 || { tail -5 $(@D)/extract_$*.log; rm -f $@; exit 1; }
	@test -s $@

# the writer's pins, each supply pin cut to its windows at the chip's strap
# crossings, with obstructions drawn from the outline, the pins and the
# technology's spacings
HANDOFF_TECH_LEF = $(shell echo 'source flow/$(KIT).tcl; puts $$tech_lef' | FLOW_HOME=$(FLOW_HOME) tclsh)

$(HANDOFF_DIR)/teq.lef: $(HANDOFF_INPUTS) handoff/abstract.tcl handoff/abstract_outline.py handoff/strap_crossings.py \
		$(HANDOFF_SCRIPTS)
	$(CHECKS_LAYOUT_ENV) DATABASE=$(HANDOFF_DB) LEF=$(@D)/abstract.lef $(CHECKS_LAYOUT_TOOL) handoff/abstract.tcl \
		> $(@D)/abstract.log 2>&1 || { tail -5 $(@D)/abstract.log; exit 1; }
	@test -s "$(HANDOFF_TECH_LEF)" || { echo "handoff: no technology LEF for $(KIT)"; exit 1; }
	python3 handoff/abstract_outline.py $(@D)/abstract.lef $(HANDOFF_DEF) $(HANDOFF_TECH_LEF) $(KIT_FAMILY) $@

# Views are written from each mode's constraints less the driving cells,
# since a driving cell on the clock port would enter every arc.
$(HANDOFF_DIR)/sdc/teq_%.sdc: constraints/teq_%.sdc $(filter constraints/%,$(KIT_SETTINGS))
	@mkdir -p $(@D)
	cp $(filter constraints/%,$(KIT_SETTINGS)) $(@D)/
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(HANDOFF_DIR)/teq_view.v: $(HANDOFF_INPUTS) handoff/wrappers.py
	python3 handoff/wrappers.py view $(HANDOFF_NETLIST) teq $@

$(HANDOFF_DIR)/teq_pair.v: $(HANDOFF_INPUTS) handoff/wrappers.py
	python3 handoff/wrappers.py pair $(HANDOFF_NETLIST) teq $@

# The model of each mode at each corner, in a session of its own with only
# that corner's Liberty loaded: $(1) mode
define view_mode_model
$(HANDOFF_DIR)/$(1)/teq_$(KIT)_%.lib: $(HANDOFF_INPUTS) $(HANDOFF_DIR)/teq_%.spef $(HANDOFF_DIR)/sdc/teq_$(1).sdc \
		handoff/timing_view.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	$$(CHECKS_LAYOUT_ENV) CORNER=$$* MODE=$(1) LIB=$$@ DATABASE=$(HANDOFF_DB) SPEF=$(HANDOFF_DIR)/teq_$$*.spef \
		VIEW_SDC=$(HANDOFF_DIR)/sdc/teq_$(1).sdc $$(CHECKS_LAYOUT_TOOL) handoff/timing_view.tcl > $$(@D)/writer_$$*.log 2>&1 \
		|| { tail -5 $$(@D)/writer_$$*.log; rm -f $$@; exit 1; }
	@test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode_model,$(mode))))

# One view of each corner holds both modes. scan_mode alone selects a mode's
# own arcs, since these differ only where it switches the reset bypass, and a
# chip that leaves scan_en free, as in capture, then still sees one mode.
VIEW_MODE_PORTS_func := scan_mode=0
VIEW_MODE_PORTS_shift := scan_mode=1

$(HANDOFF_DIR)/teq_$(KIT)_%.lib: $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(mode)/teq_$(KIT)_%.lib) handoff/merge_modes.py
	python3 handoff/merge_modes.py $(foreach mode,$(VIEW_MODES),--mode $(mode) $(VIEW_MODE_PORTS_$(mode)) \
		$(HANDOFF_DIR)/$(mode)/teq_$(KIT)_$*.lib) $@ || { rm -f $@; exit 1; }

# Each corner's grid of port conditions spans the tables of its own view.
VIEW_GRIDS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/grid_$(corner).tsv)

$(HANDOFF_DIR)/grid_%.tsv: $(HANDOFF_DIR)/teq_$(KIT)_%.lib handoff/compare_views.py
	python3 handoff/compare_views.py grid $< $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The macro's own port timing, read from the DEF as sign-off reads it. Every
# mode, corner and condition is a session of its own on one thread, four at
# a time, and the ideal ones go first because they also measure port skew.
VIEW_SESSIONS := 4
VIEW_OPEN_TOOL := openroad -no_splash -threads 1 -exit
macro_session = dir=$(HANDOFF_DIR)/$$1/macro/$$2; \
	KIT=$(KIT) THREADS=1 MODE=$$1 CORNER=$$2 POINT=$$3 GRID=$(HANDOFF_DIR)/grid_$$2.tsv TABLE=$$dir/$$3.tsv \
	DEF=$(HANDOFF_DEF) SPEF=$(HANDOFF_DIR)/teq_$$2.spef VIEW_SDC=$(HANDOFF_DIR)/sdc/teq_$$1.sdc \
	$(VIEW_OPEN_TOOL) handoff/macro_timing.tcl > $$dir/$$3.log 2>&1 || { tail -5 $$dir/$$3.log; exit 1; }

$(VIEW_MODE_TABLES) &: $(HANDOFF_INPUTS) $(VIEW_SPEFS) $(VIEW_GRIDS) $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/sdc/teq_$(mode).sdc) \
		handoff/macro_timing.tcl handoff/port_timing.tcl $(HANDOFF_SCRIPTS)
	rm -rf $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(mode)/macro) $(VIEW_MODE_TABLES)
	mkdir -p $(foreach mode,$(VIEW_MODES),$(addprefix $(HANDOFF_DIR)/$(mode)/macro/,$(VIEW_CORNERS)))
	{ for mode in $(VIEW_MODES); do printf "$$mode %s ideal\n" $(VIEW_CORNERS); done; \
		for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
			cut -f1 $(HANDOFF_DIR)/grid_$$corner.tsv | uniq | sed "s/^/$$mode $$corner /"; \
		done; done; } | xargs -P $(VIEW_SESSIONS) -L 1 sh -c '$(macro_session)' session
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		cat $(HANDOFF_DIR)/$$mode/macro/$$corner/*.tsv > $(HANDOFF_DIR)/$$mode/macro_$$corner.tsv; \
	done; done

# View of one corner against the macro in one mode at every condition of its
# grid, in one session: $(1) view, $(2) corner of the macro, $(3) mode, $(4)
# folder. In func rst_n is an asynchronous input bounded by a maximum delay
# that ignores clock latency, which a Liberty arc cannot state, so its arcs
# are left out there.
VIEW_SKIP_func := --skip rst_n
view_check = mkdir -p $(4)/$(3); rm -f $(4)/$(3)/view_$(2).tsv; \
	{ KIT=$(KIT) THREADS=1 MODE=$(3) VIEW=$(1) GRID=$(HANDOFF_DIR)/grid_$(2).tsv TABLE=$(4)/$(3)/view_$(2).tsv \
	WRAPPER=$(HANDOFF_DIR)/teq_view.v MACRO_LEF=$(HANDOFF_DIR)/teq.lef $(VIEW_OPEN_TOOL) handoff/check_view.tcl \
	> $(4)/$(3)/check_$(2).log 2>&1 || { tail -5 $(4)/$(3)/check_$(2).log; false; }; } \
	&& python3 handoff/compare_views.py check --corner $(2) --mode $(3) $(VIEW_SKIP_$(3)) \
		--hold-uncertainty $(VIEW_HOLD_UNCERTAINTY) --grid $(HANDOFF_DIR)/grid_$(2).tsv \
		$(HANDOFF_DIR)/$(3)/macro_$(2).tsv $(4)/$(3)/view_$(2).tsv

# one view in every mode: $(1) view, $(2) corner of the macro, $(3) folder
view_modes_check = failed=0; \
	$(foreach mode,$(VIEW_MODES),{ $(call view_check,$(1),$(2),$(mode),$(3)); } || failed=1;) \
	test $$failed = 0

VIEW_CHECK_INPUTS := $(VIEW_LIBS) $(VIEW_MODE_TABLES) $(VIEW_GRIDS) $(HANDOFF_DIR)/teq_view.v $(HANDOFF_DIR)/teq.lef \
	handoff/check_view.tcl handoff/port_timing.tcl handoff/compare_views.py

views: $(VIEW_CHECK_INPUTS)
	@failed=0; for corner in $(VIEW_CORNERS); do \
		( $(call view_modes_check,$(HANDOFF_DIR)/teq_$(KIT)_$$corner.lib,$$corner,$(HANDOFF_DIR)) ) || failed=1; \
	done; exit $$failed

# A bad view must be judged in every mode and rejected: $(1) label, $(2)
# view, $(3) corner of the macro, $(4) folder
define view_case
	( $(call view_modes_check,$(2),$(3),$(4)) ) > $(4)/result.txt 2>&1; \
	bash tests/reject.sh "$(1)" $$? $(4)/result.txt '^views: .*: FAIL$$' 'FAIL:'
endef

# The view of the second corner, held to the macro's timing at the first,
# stands for a view that does not belong to its macro. Each case file edits
# a copy of the first corner's view.
VIEW_CASE_DIR := $(HANDOFF_DIR)/cases
VIEW_CASE_CORNER := $(word 1,$(VIEW_CORNERS))
VIEW_CASE_LIB := $(HANDOFF_DIR)/teq_$(KIT)_$(VIEW_CASE_CORNER).lib
VIEW_OTHER_CORNER := $(word 2,$(VIEW_CORNERS))
VIEW_OTHER_LIB := $(HANDOFF_DIR)/teq_$(KIT)_$(VIEW_OTHER_CORNER).lib
VIEW_OTHER_LABEL := the $(VIEW_OTHER_CORNER) view held to the $(VIEW_CASE_CORNER) macro

views-cases: $(VIEW_CHECK_INPUTS) $(wildcard tests/cases/views_*.py)
	@mkdir -p $(VIEW_CASE_DIR)/other_corner
	@$(call view_case,$(VIEW_OTHER_LABEL),$(VIEW_OTHER_LIB),$(VIEW_CASE_CORNER),$(VIEW_CASE_DIR)/other_corner)
	@for case in tests/cases/views_*.py; do \
		dir=$(VIEW_CASE_DIR)/$$(basename $$case .py); mkdir -p $$dir; \
		python3 $$case $(VIEW_CASE_LIB) $$dir/teq.lib || exit 1; \
		$(call view_case,$$case,$$dir/teq.lib,$(VIEW_CASE_CORNER),$$dir) || exit 1; \
	done

# Checked views for the chip, each with a first line that names this target.
# views/ holds the copies that are committed.
HANDOFF_VIEWS_DIR := $(CHECKS_DIR)/views
HANDOFF_VIEWS_TARGET := make update-views KIT=$(KIT)$(if $(REV), REV=$(REV))
VIEWS_COMMITTED_DIR := views$(if $(REV),/$(REV))$(if $(KIT_GRADE),/$(KIT_GRADE))

handoff-views: views
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	python3 handoff/stamp_view.py "$(HANDOFF_VIEWS_TARGET)" $(HANDOFF_DIR)/teq.lef $(HANDOFF_VIEWS_DIR)/teq_$(KIT).lef
	@for corner in $(VIEW_CORNERS); do \
		python3 handoff/stamp_view.py "$(HANDOFF_VIEWS_TARGET)" $(HANDOFF_DIR)/teq_$(KIT)_$$corner.lib \
			$(HANDOFF_VIEWS_DIR)/teq_$(KIT)_$$corner.lib || exit 1; \
	done

# sign-off holds the committed copies to a fresh build, so they are renewed only by hand
update-views: handoff-views
	@mkdir -p $(VIEWS_COMMITTED_DIR)
	cp $(HANDOFF_VIEWS_DIR)/teq_$(KIT).lef $(HANDOFF_VIEWS_DIR)/teq_$(KIT)_*.lib $(VIEWS_COMMITTED_DIR)/

# two abutted instances, flat: the routed row of revision 1 with its own
# parasitics, or for a level that no row holds, a generated wrapper with each
# instance's parasitics alone
FLAT_DIR := $(HANDOFF_DIR)/flat_two
FLAT_SPEFS := $(foreach corner,$(FLAT_CORNERS),$(HANDOFF_DIR)/teq_$(corner).spef)
FLAT_CASE_PATTERN := '^FAIL: .* across the seam misses'

ifeq ($(REV)_$(KIT),r1_$(KIT_FAMILY))
FLAT_ROW := $(BUILD)/pair_$(KIT)
FLAT_ROW_SPEFS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_ROW)/parasitics/teq_pair_$(corner).spef)
FLAT_MODES := func shift

# The row's layout is taken as it stands (make pair-layout), as the
# instance's is for the hand-off.
$(FLAT_ROW)/layout/final.def $(FLAT_ROW)/layout/final.v:
	@echo "flat_two: $@ is missing (make pair-layout KIT=$(KIT))"; exit 1

# the row's own wires of each corner, around the instances' abstracts
$(FLAT_ROW)/parasitics/teq_pair_%.spef: $(FLAT_ROW)/layout/final.def handoff/row_extract.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(CHECKS_OPEN_ENV) CORNER=$* MACRO_LEF=views/r1/teq_$(KIT).lef DEF=$< SPEF=$@ $(CHECKS_OPEN_TOOL) \
		handoff/row_extract.tcl > $(@D)/extract_$*.log 2>&1 || { tail -5 $(@D)/extract_$*.log; rm -f $@; exit 1; }
	@test -s $@

# $(1) corner, $(2) mode, $(3) case file or empty
define flat_two_run
	$(CHECKS_LAYOUT_ENV) CORNER=$(1) MODE=$(2) CASE=$(3) NETLIST=$(HANDOFF_NETLIST) ROW=$(FLAT_ROW)/layout/final.v \
		ROW_SPEF=$(FLAT_ROW)/parasitics/teq_pair_$(1).spef SPEF=$(HANDOFF_DIR)/teq_$(1).spef \
		$(CHECKS_LAYOUT_TOOL) handoff/flat_two.tcl
endef
FLAT_INPUTS := $(FLAT_SPEFS) $(FLAT_ROW_SPEFS) $(FLAT_ROW)/layout/final.v handoff/flat_two.tcl
else
FLAT_MODES := func

# $(1) corner, $(2) mode (func alone), $(3) case file or empty
define flat_two_run
	$(CHECKS_LAYOUT_ENV) CORNER=$(1) CASE=$(3) NETLIST=$(HANDOFF_NETLIST) PAIR=$(HANDOFF_DIR)/teq_pair.v \
		SPEF=$(HANDOFF_DIR)/teq_$(1).spef $(CHECKS_LAYOUT_TOOL) handoff/flat_wrapper.tcl
endef
FLAT_INPUTS := $(FLAT_SPEFS) $(HANDOFF_DIR)/teq_pair.v handoff/flat_wrapper.tcl
endif

flat-two: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@failed=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
		log=$(FLAT_DIR)/$${corner}_$$mode.log; \
		$(call flat_two_run,$$corner,$$mode,) > $$log 2>&1 || failed=1; \
		grep -E '^(flat_two|FAIL)' $$log || { echo "flat_two: $$corner $$mode: no result in $$log"; failed=1; }; \
	done; done; exit $$failed

flat-two-cases: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@for case in tests/cases/flat_two_*.tcl; do \
		log=$(FLAT_DIR)/$$(basename $$case .tcl).log; \
		$(call flat_two_run,$(word 1,$(FLAT_CORNERS)),func,$$case) > $$log 2>&1; \
		bash tests/reject.sh $$case $$? $$log $(FLAT_CASE_PATTERN) || exit 1; \
	done

# The kit's antenna deck in a stricter copy on an IHP level's final GDS
# (specification, Antennas at the pins): the macro levels here, the row by
# make pair-antenna-strict. About ten minutes for a macro, on one core.
# The cases are two single gates, one on a long Metal1 wire and one whose
# diode joins only through Metal2, which the kit's own deck passes.
ANTENNA_STRICT := python3 handoff/antenna_strict.py
ANTENNA_CASE_DIR := $(BUILD)/checks/antenna_strict_cases
.PHONY: antenna-strict antenna-strict-cases
antenna-strict: $(CHECKS_LAYOUT)/final.gds
	$(ANTENNA_STRICT) $< teq $(CHECKS_DIR)/antenna_strict $(CHECKS_THREADS)

antenna-strict-cases: handoff/antenna_strict.py $(wildcard tests/cases/antenna_strict_*.py)
	@rm -rf $(ANTENNA_CASE_DIR) && mkdir -p $(ANTENNA_CASE_DIR)
	@for case in tests/cases/antenna_strict_*.py; do \
		dir=$(ANTENNA_CASE_DIR)/$$(basename $$case .py); mkdir -p $$dir; \
		python3 $$case $$dir/case.gds || exit 1; \
		$(ANTENNA_STRICT) $$dir/case.gds antenna_case $$dir > $$dir/result.txt 2>&1; \
		bash tests/reject.sh $$case $$? $$dir/result.txt '^antenna_strict: FAIL' 'ratio' || exit 1; \
	done
