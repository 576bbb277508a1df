# kit: asap7 or ihp
KIT ?= asap7
# a speed grade of a kit (asap7_1g2) has settings of its own that start from the kit's
KIT_FAMILY := $(firstword $(subst _, ,$(KIT)))
KIT_GRADE := $(patsubst $(KIT_FAMILY)_%,%,$(filter-out $(KIT_FAMILY),$(KIT)))
KIT_SETTINGS := $(sort constraints/$(KIT_FAMILY).tcl constraints/$(KIT).tcl flow/$(KIT_FAMILY).tcl flow/$(KIT).tcl)
THREADS ?= 8
export KIT

# revision: empty for revision 0 (release 1.0), r1 for revision 1, which is
# an ECO on the routed layout of revision 0
REV ?=
REV_SUFFIX := $(if $(REV),_$(REV))

BUILD := build
KIT_BUILD := $(BUILD)/$(KIT)$(if $(REV),/$(REV))
RELEASE_BUILD := $(BUILD)/$(KIT)
CI_DIR := $(BUILD)/ci

.PHONY: all
all: place

# Revision 1 is built from a copy of the RTL and testbench with the ECO's
# patch applied. A file of the copy is written only when its content
# changes, so what is built from it is redone only then.
ECO_PATCH := eco/hold_target.patch
ECO_SOURCE := $(BUILD)/r1/src
ECO_BASE := $(wildcard rtl/*.sv rtl/kit/*.sv tb/*.sv)

.PHONY: eco-source
eco-source: $(ECO_PATCH) $(ECO_BASE)
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -r rtl tb $(ECO_SOURCE).new/
	@patch -d $(ECO_SOURCE).new -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	@cd $(ECO_SOURCE).new && find . -type f -printf "%P\n" | sort | while read -r file; do \
		target=../src/$$file; \
		if ! cmp -s $$file $$target; then mkdir -p $$(dirname $$target); cp $$file $$target; echo "eco-source: $$file"; fi; \
	done
	@rm -rf $(ECO_SOURCE).new

$(ECO_SOURCE)/%:
	$(MAKE) eco-source

.DELETE_ON_ERROR:

include $(sort $(wildcard tools/*.mk))

# checks of every landing: rtl and bench of five levels, then each kit and
# the speed grade through global placement. Each function run keeps about
# four cores busy, so they run side by side, and so do the layouts; each one's
# output is printed whole when it ends. The rows carry revision 1's RTL in
# both instances, so their benches, mutants and coverage stand for the
# revision's in CI, and the revision-1 levels' own function checks run in
# their whole sign-off. Seven function runs side by side were not tried: five
# took 768 s of CI's 20 minutes at the last landing, and a row's mutants
# alone took about nine minutes. Revision 1 is not placed in CI, so its early sign-off reads the
# synthesized netlist of the patched RTL and judges no taps. Each row is
# placed around the committed views of revision 1 and gets the early
# sign-off too.
CI_LEVELS := asap7 ihp asap7_1g2 pair_asap7 pair_ihp
CI_KITS := asap7 ihp asap7_1g2
CI_PAIRS := asap7 ihp
.PHONY: ci ci-kit ci-pair $(addprefix ci-function-,$(CI_LEVELS)) $(addprefix ci-kit-,$(CI_KITS)) \
	$(addprefix ci-pair-,$(CI_PAIRS))
ci: eco-source
	$(MAKE) -j$(words $(CI_LEVELS)) --output-sync=target $(addprefix ci-function-,$(CI_LEVELS))
	$(MAKE) -j$(words $(CI_KITS) $(CI_PAIRS)) --output-sync=target $(addprefix ci-kit-,$(CI_KITS)) \
		$(addprefix ci-pair-,$(CI_PAIRS))

$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	signoff run signoff/teq_$*.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/$*/function

$(addprefix ci-kit-,$(CI_KITS)): ci-kit-%:
	$(MAKE) ci-kit KIT=$*

ci-kit:
	$(MAKE) synth floorplan place
	$(MAKE) equiv-placed
	signoff run signoff/teq_$(KIT).toml --early $(KIT_BUILD)/layout/place.def --out $(CI_DIR)/$(KIT)/early
ifeq ($(KIT),$(KIT_FAMILY))
	$(MAKE) REV=r1 synth
	signoff run signoff/teq_$(KIT)_r1.toml --early $(RELEASE_BUILD)/r1/synth/teq.v --out $(CI_DIR)/$(KIT)_r1/early
endif
	$(MAKE) check-floorplan check-floorplan-cases check-flow check-flow-cases $(if $(filter ihp,$(KIT)),antenna-strict-cases)

$(addprefix ci-pair-,$(CI_PAIRS)): ci-pair-%:
	$(MAKE) ci-pair KIT=$*

ci-pair:
	$(MAKE) pair-port-bounds pair-table-cases pair-synth pair-place
	signoff run signoff/teq_pair_$(KIT).toml --early $(BUILD)/pair_$(KIT)/layout/place.def --out $(CI_DIR)/pair_$(KIT)/early

# small layout pictures for the documents
.PHONY: picture
picture: doc/images/teq_$(KIT)$(REV_SUFFIX).png

doc/images/teq_$(KIT)$(REV_SUFFIX).png: $(KIT_BUILD)/layout/final_floorplan.png
	@mkdir -p $(@D)
	cp $< $@

# every level from the committed files to GDS, then sign-off one level at a time and the project's own checks
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-pair-asap7 signoff-pair-ihp signoff-asap7 signoff-ihp signoff-asap7-r1 signoff-ihp-r1 signoff-asap7_1g2
signoff:
	$(MAKE) -k signoff-asap7 signoff-ihp signoff-asap7-r1 signoff-ihp-r1 signoff-asap7_1g2 signoff-pair-asap7 \
		signoff-pair-ihp record-figures-cases

signoff-asap7 signoff-ihp: signoff-%:
	$(MAKE) KIT=$* finish picture handoff-views
	signoff run signoff/teq_$*.toml $(SIGNOFF_FLAGS)
	$(MAKE) KIT=$* checks clock-targets closure-cases strap-crossings-check strap-crossings-cases supply-windows-cases \
		$(if $(filter ihp,$*),antenna-strict antenna-strict-cases)

# the speed grade, a layout of its own from the patched RTL, whose footprint
# and pins must equal those of teq_asap7
signoff-asap7_1g2: eco-source
	$(MAKE) KIT=asap7_1g2 finish picture handoff-views
	signoff run signoff/teq_asap7_1g2.toml $(SIGNOFF_FLAGS)
	$(MAKE) KIT=asap7_1g2 checks clock-targets closure-cases equiv-final lef-compare-cases strap-crossings-check \
		strap-crossings-cases supply-windows-cases

# revision 1 from the routed layout of revision 0, and its ECO netlist
# proved equal to a synthesis of the patched RTL
signoff-asap7-r1 signoff-ihp-r1: signoff-%-r1: eco-source
	$(MAKE) KIT=$* REV=r1 synth finish handoff-views
	signoff run signoff/teq_$*_r1.toml $(SIGNOFF_FLAGS)
	$(MAKE) KIT=$* pair-layout
	$(MAKE) KIT=$* REV=r1 checks clock-targets equiv-final strap-crossings-check supply-windows-cases \
		$(if $(filter ihp,$*),antenna-strict)

# the row of two instances of revision 1, after its instance's level
signoff-pair-asap7 signoff-pair-ihp: signoff-pair-%: eco-source
	$(MAKE) KIT=$* pair-layout
	signoff run signoff/teq_pair_$*.toml $(SIGNOFF_FLAGS)
	$(MAKE) KIT=$* pair-seam pair-seam-cases pair-clock-targets pair-port-bounds pair-table-cases \
		$(if $(filter ihp,$*),pair-antenna-strict)

# closure record of a level from its last sign-off, renewed by hand like the views
SIGNOFF_DIR = $(BUILD)/signoff/teq_$(KIT)$(REV_SUFFIX)
CLOSURE_CASE_DIR = $(CHECKS_DIR)/closure
.PHONY: closure closure-cases record-figures record-figures-cases
closure:
	python3 runs/closure_record.py $(SIGNOFF_DIR) runs/closure_$(KIT)$(REV_SUFFIX).rst

# the level's rows of the runs table from its last sign-off, renewed by hand
record-figures:
	python3 runs/record_figures.py $(SIGNOFF_DIR)/report.json runs/signoff.csv

# the case's report is read into a copy of the table, which a wrong pass would rewrite
RECORD_CASE_DIR = $(CHECKS_DIR)/record_figures
record-figures-cases:
	@rm -rf $(RECORD_CASE_DIR) && mkdir -p $(RECORD_CASE_DIR)
	python3 tests/cases/record_figures_unreadable.py $(RECORD_CASE_DIR)
	@cp runs/signoff.csv $(RECORD_CASE_DIR)/signoff.csv
	@python3 runs/record_figures.py $(RECORD_CASE_DIR)/report.json $(RECORD_CASE_DIR)/signoff.csv \
		> $(RECORD_CASE_DIR)/result.txt 2>&1; \
		bash tests/reject.sh tests/cases/record_figures_unreadable.py $$? $(RECORD_CASE_DIR)/result.txt '^record_figures: error:'

closure-cases:
	@rm -rf $(CLOSURE_CASE_DIR) && mkdir -p $(CLOSURE_CASE_DIR)
	python3 tests/cases/closure_hold_truncated.py $(SIGNOFF_DIR) $(CLOSURE_CASE_DIR)/hold_truncated
	@python3 runs/closure_record.py $(CLOSURE_CASE_DIR)/hold_truncated $(CLOSURE_CASE_DIR)/record.rst \
		> $(CLOSURE_CASE_DIR)/result.txt 2>&1; \
		bash tests/reject.sh tests/cases/closure_hold_truncated.py $$? $(CLOSURE_CASE_DIR)/result.txt '^closure_record: error:'

# Feed points of the level's static-drop run, where the chip's straps cross
# its top straps. Revision 1 keeps the straps of revision 0, so it is checked
# against the file of revision 0 and has none of its own.
CROSSINGS_FILE := signoff/teq_$(KIT).crossings.toml
CROSSINGS_DEF := $(KIT_BUILD)/layout/final.def
CROSSINGS_DIR = $(CHECKS_DIR)/strap_crossings
CROSSINGS := python3 handoff/strap_crossings.py --kit $(KIT_FAMILY) --command "make strap-crossings KIT=$(KIT)"
.PHONY: strap-crossings strap-crossings-check strap-crossings-cases
strap-crossings:
	@test -z "$(REV)" || { echo "strap_crossings: error: revision $(REV) uses $(CROSSINGS_FILE) of revision 0"; exit 1; }
	$(CROSSINGS) $(CROSSINGS_DEF) $(CROSSINGS_FILE)

strap-crossings-check:
	@rm -rf $(CROSSINGS_DIR) && mkdir -p $(CROSSINGS_DIR)
	$(CROSSINGS) $(CROSSINGS_DEF) $(CROSSINGS_DIR)/crossings.toml
	@diff $(CROSSINGS_FILE) $(CROSSINGS_DIR)/crossings.toml > $(CROSSINGS_DIR)/diff.txt \
		|| { echo "strap_crossings: FAIL: $(CROSSINGS_FILE) differs from $(CROSSINGS_DEF)"; head -10 $(CROSSINGS_DIR)/diff.txt; exit 1; }
	@echo "strap_crossings: $(CROSSINGS_FILE) matches $(CROSSINGS_DEF)"

# The committed view's supply pins are the windows at those feed points
# (specification, Abstract). Each case edits a copy of the view.
WINDOWS_VIEW = $(VIEWS_COMMITTED_DIR)/teq_$(KIT).lef
WINDOWS := python3 handoff/supply_windows.py $(CROSSINGS_FILE)
.PHONY: supply-windows supply-windows-cases
supply-windows:
	$(WINDOWS) $(WINDOWS_VIEW) $(KIT_FAMILY)

supply-windows-cases: supply-windows $(wildcard tests/cases/supply_windows_*.py)
	@for case in tests/cases/supply_windows_*.py; do \
		dir=$(CROSSINGS_DIR)/$$(basename $$case .py); rm -rf $$dir; mkdir -p $$dir; \
		python3 $$case $(WINDOWS_VIEW) $$dir/teq.lef || exit 1; \
		if cmp -s $(WINDOWS_VIEW) $$dir/teq.lef; then echo "$$case: changes nothing"; exit 1; fi; \
		$(WINDOWS) $$dir/teq.lef $(KIT_FAMILY) > $$dir/result.txt 2>&1; \
		bash tests/reject.sh $$case $$? $$dir/result.txt '^supply_windows: FAIL' || exit 1; \
	done

strap-crossings-cases: $(wildcard tests/cases/strap_crossings_*.py)
	@for case in tests/cases/strap_crossings_*.py; do \
		dir=$(CROSSINGS_DIR)/$$(basename $$case .py); rm -rf $$dir; mkdir -p $$dir; \
		python3 $$case $(KIT_FAMILY) $(CROSSINGS_DEF) $$dir/final.def || exit 1; \
		if cmp -s $(CROSSINGS_DEF) $$dir/final.def; then echo "$$case: changes nothing"; exit 1; fi; \
		$(CROSSINGS) $$dir/final.def $$dir/crossings.toml > $$dir/result.txt 2>&1; \
		bash tests/reject.sh $$case $$? $$dir/result.txt '^strap_crossings: error:' || exit 1; \
	done

# Footprint of a level's hand-off LEF against the committed LEF of its kit's
# first level (teq_asap7 or teq_ihp): outline, pins and obstructions. Each
# case edits a copy of the compared LEF, which must itself pass first.
LEF_COMPARE_REFERENCE := views/teq_$(KIT_FAMILY).lef
LEF_COMPARE_VIEW = $(HANDOFF_VIEWS_DIR)/teq_$(KIT).lef
LEF_COMPARE_CASE_DIR = $(CHECKS_DIR)/lef_compare
.PHONY: lef-compare lef-compare-cases
lef-compare:
	python3 handoff/compare_lef.py $(LEF_COMPARE_REFERENCE) $(LEF_COMPARE_VIEW)

lef-compare-cases: lef-compare
	@for case in tests/cases/lef_compare_*.py; do \
		dir=$(LEF_COMPARE_CASE_DIR)/$$(basename $$case .py); rm -rf $$dir; mkdir -p $$dir; \
		python3 $$case $(LEF_COMPARE_VIEW) $$dir/teq.lef || exit 1; \
		if cmp -s $(LEF_COMPARE_VIEW) $$dir/teq.lef; then echo "$$case: changes nothing"; exit 1; fi; \
		python3 handoff/compare_lef.py $(LEF_COMPARE_REFERENCE) $$dir/teq.lef > $$dir/result.txt 2>&1; \
		bash tests/reject.sh $$case $$? $$dir/result.txt '^lef_compare: FAIL' '.' || exit 1; \
	done

# Hold endpoints of the routed layout by class at the fast corner, before
# the eco stage (or after it, with HOLD_CLASS_STAGE=eco), and the cells that
# the stage spent on each class
HOLD_CLASS_LAYOUT ?= $(KIT_BUILD)/layout
HOLD_CLASS_STAGE ?= route
HOLD_CLASS_DIR = $(HOLD_CLASS_LAYOUT)/hold_classes$(if $(filter-out route,$(HOLD_CLASS_STAGE)),_$(HOLD_CLASS_STAGE))
# one value of the kit settings, which read FLOW_HOME
kit_setting = $(shell echo 'source flow/$(KIT).tcl; puts $$$(1)' | FLOW_HOME=$(FLOW_HOME) tclsh)
HOLD_CLASS_TARGET = $(call kit_setting,eco_hold_target)
HOLD_CLASS_CORNER = $(call kit_setting,eco_corner(fast))
HOLD_CLASS_SLACK = $(if $(filter asap7,$(KIT_FAMILY)),30,0.15)
.PHONY: hold-classes
hold-classes:
	@test -n "$(HOLD_CLASS_CORNER)" -a -n "$(HOLD_CLASS_TARGET)" \
		|| { echo "hold_classes: error: no eco_corner(fast) or eco_hold_target in flow/$(KIT).tcl"; exit 1; }
	@rm -rf $(HOLD_CLASS_DIR) && mkdir -p $(HOLD_CLASS_DIR)
	@for mode in func shift; do \
		KIT=$(KIT) THREADS=1 CORNER=$(HOLD_CLASS_CORNER) MODE=$$mode SLACK_MAX=$(HOLD_CLASS_SLACK) \
			DEF=$(abspath $(HOLD_CLASS_LAYOUT))/eco_$(HOLD_CLASS_STAGE).def \
			SPEF=$(abspath $(HOLD_CLASS_LAYOUT))/eco_$(HOLD_CLASS_STAGE)_fast.spef \
			OUT=$(abspath $(HOLD_CLASS_DIR))/paths_$$mode.tsv \
			openroad -no_splash -threads 1 -exit runs/hold_classes.tcl > $(HOLD_CLASS_DIR)/paths_$$mode.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; \
	for stage in route eco; do \
		KIT=$(KIT) THREADS=1 DEF=$(abspath $(HOLD_CLASS_LAYOUT))/eco_$$stage.def OUT=$(abspath $(HOLD_CLASS_DIR))/cells_$$stage.tsv \
			openroad -no_splash -threads 1 -exit runs/hold_classes.tcl > $(HOLD_CLASS_DIR)/cells_$$stage.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	grep -h '^hold_classes' $(HOLD_CLASS_DIR)/*.log; exit $$status
	python3 runs/hold_classes.py $(KIT_FAMILY) $(HOLD_CLASS_DIR) $(HOLD_CLASS_TARGET) > $(HOLD_CLASS_DIR)/table.rst
	@tail -1 $(HOLD_CLASS_DIR)/table.rst

# Setup endpoints of a routed layout after its eco stage under the constraints
# of KIT (a speed grade), at the slow corner, by path class
SPEED_GRADE_LAYOUT ?= $(RELEASE_BUILD)/layout
SPEED_GRADE_DIR ?= $(BUILD)/speed_grade/$(KIT)
SPEED_GRADE_SLACK ?= 0
.PHONY: speed-grade
speed-grade:
	@rm -rf $(SPEED_GRADE_DIR) && mkdir -p $(SPEED_GRADE_DIR)
	KIT=$(KIT) THREADS=4 CORNER=$(if $(filter asap7,$(KIT_FAMILY)),SS,slow_1p08V_125C) SLACK_MAX=$(SPEED_GRADE_SLACK) \
		DEF=$(abspath $(SPEED_GRADE_LAYOUT))/eco_eco.def SPEF=$(abspath $(SPEED_GRADE_LAYOUT))/eco_eco_slow.spef \
		OUT=$(abspath $(SPEED_GRADE_DIR))/paths.tsv \
		openroad -no_splash -threads 4 -exit runs/speed_grade.tcl > $(SPEED_GRADE_DIR)/paths.log 2>&1 \
		|| { tail -5 $(SPEED_GRADE_DIR)/paths.log; exit 1; }
	@grep -E '^(tns|worst slack|speed_grade)' $(SPEED_GRADE_DIR)/paths.log
	python3 runs/speed_grade.py $(SPEED_GRADE_DIR)/paths.tsv > $(SPEED_GRADE_DIR)/table.rst

# Insertion delay, skew and port-register skew of both clocks at every
# corner, from the macro's own timing. Bad tables in the kit's time unit
# carry the kit in their name.
CLOCK_TARGET_CASES = $(filter-out %_asap7.tsv %_ihp.tsv,$(wildcard tests/cases/clock_targets_*.tsv)) \
	$(wildcard tests/cases/clock_targets_*_$(KIT_FAMILY).tsv)
.PHONY: clock-targets
clock-targets: $(VIEW_TABLES)
	python3 tests/clock_targets/clock_targets.py $(KIT_FAMILY) $(DESIGN_JSON) $(VIEW_TABLES)
	@for case in $(CLOCK_TARGET_CASES); do \
		python3 tests/clock_targets/clock_targets.py $(KIT_FAMILY) $(DESIGN_JSON) $$case > $(CHECKS_DIR)/clock_targets_case.log 2>&1; \
		bash tests/reject.sh $$case $$? $(CHECKS_DIR)/clock_targets_case.log 'clock_targets: FAIL,' || exit 1; \
	done

# hand-off package for chip integration: GDS, LEF, Liberty, netlists, SPEF and standalone SDC of one kit
DELIVER_DIR := $(KIT_BUILD)/deliver
DELIVER_LAYOUT = $(dir $(HANDOFF_NETLIST))
DELIVER_TARGET = make deliver KIT=$(KIT)$(if $(REV), REV=$(REV))

# Standalone constraints for each mode and corner, with the port budgets as
# numbers from the clock port. The budgets count from the clock tree's mean
# arrival, which differs between corners, so each corner has its own file.
STANDALONE_DIR := $(HANDOFF_DIR)/standalone
STANDALONE_MODES := func shift
STANDALONE_SDCS := $(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(STANDALONE_DIR)/teq_$(KIT)_$(mode)_$(corner).sdc))
STANDALONE_TARGET = make standalone-sdc KIT=$(KIT)$(if $(REV), REV=$(REV))

.PHONY: deliver deliver-package standalone-sdc standalone-sdc-check standalone-sdc-cases

define standalone_sdc_rule
$(STANDALONE_DIR)/teq_$(KIT)_$(1)_%.sdc: $(HANDOFF_INPUTS) $(HANDOFF_DIR)/teq_%.spef constraints/teq_$(1).sdc \
		constraints/$(KIT).tcl handoff/standalone_sdc.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	$(CHECKS_OPEN_ENV) MODE=$(1) CORNER=$$* NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_DIR)/teq_$$*.spef OUT=$$@ \
		COMMAND="$(STANDALONE_TARGET)" $(CHECKS_OPEN_TOOL) handoff/standalone_sdc.tcl > $$(@D)/writer_$(1)_$$*.log 2>&1 \
		|| { tail -5 $$(@D)/writer_$(1)_$$*.log; rm -f $$@; exit 1; }
	@grep '^standalone_sdc' $$(@D)/writer_$(1)_$$*.log
endef

$(foreach mode,$(STANDALONE_MODES),$(eval $(call standalone_sdc_rule,$(mode))))

standalone-sdc: $(STANDALONE_SDCS)

# one fresh session for each mode, corner and constraints file: $(1) mode,
# $(2) corner, $(3) committed or standalone, $(4) constraints, $(5) log
standalone_session = $(CHECKS_OPEN_ENV) MODE=$(1) CORNER=$(2) SDC_KIND=$(3) SDC=$(4) NETLIST=$(HANDOFF_NETLIST) \
	SPEF=$(HANDOFF_DIR)/teq_$(2).spef $(CHECKS_OPEN_TOOL) handoff/standalone_sdc_check.tcl > $(5) 2>&1

# A session that stops leaves no result in its log, which the comparison
# fails, so the loop goes on past it.
standalone-sdc-check: $(STANDALONE_SDCS) handoff/standalone_sdc_check.tcl handoff/standalone_sdc_compare.tcl
	@logs=; for mode in $(STANDALONE_MODES); do for corner in $(VIEW_CORNERS); do \
		base=$(STANDALONE_DIR)/check_$${mode}_$$corner; \
		echo "standalone_sdc: $$mode $$corner"; \
		sdc=$(STANDALONE_DIR)/teq_$(KIT)_$${mode}_$$corner.sdc; \
		$(call standalone_session,$$mode,$$corner,committed,constraints/teq_$$mode.sdc,$$base.committed.log); \
		$(call standalone_session,$$mode,$$corner,standalone,$$sdc,$$base.standalone.log); \
		logs="$$logs $$base.committed.log $$base.standalone.log"; \
	done; done; \
	tclsh handoff/standalone_sdc_compare.tcl $$logs > $(STANDALONE_DIR)/check.txt; status=$$?; \
	cat $(STANDALONE_DIR)/check.txt; exit $$status

# Each case edits a copy of the standalone file of the first mode and corner,
# which is timed again and held to the committed session of the check.
STANDALONE_CASE_MODE := $(word 1,$(STANDALONE_MODES))
STANDALONE_CASE_CORNER := $(word 1,$(VIEW_CORNERS))
STANDALONE_CASE_SDC := $(STANDALONE_DIR)/teq_$(KIT)_$(STANDALONE_CASE_MODE)_$(STANDALONE_CASE_CORNER).sdc
STANDALONE_CASE_REFERENCE := $(STANDALONE_DIR)/check_$(STANDALONE_CASE_MODE)_$(STANDALONE_CASE_CORNER).committed.log

standalone-sdc-cases: $(STANDALONE_CASE_SDC) $(wildcard tests/cases/standalone_sdc_*.tcl)
	@test -s $(STANDALONE_CASE_REFERENCE) || { echo "standalone_sdc: run make standalone-sdc-check first"; exit 1; }
	@for case in tests/cases/standalone_sdc_*.tcl; do \
		dir=$(STANDALONE_DIR)/cases/$$(basename $$case .tcl); mkdir -p $$dir; \
		tclsh $$case $(STANDALONE_CASE_SDC) $$dir/teq.sdc || exit 1; \
		if cmp -s $(STANDALONE_CASE_SDC) $$dir/teq.sdc; then echo "$$case: changes nothing"; exit 1; fi; \
		$(call standalone_session,$(STANDALONE_CASE_MODE),$(STANDALONE_CASE_CORNER),standalone,$$dir/teq.sdc,$$dir/check.log); \
		tclsh handoff/standalone_sdc_compare.tcl $(STANDALONE_CASE_REFERENCE) $$dir/check.log > $$dir/result.txt 2>&1; \
		bash tests/reject.sh $$case $$? $$dir/result.txt '^standalone_sdc: .*FAIL' || exit 1; \
	done

# The layout is built first, and the package is gathered from it by a make
# of its own, which also serves a layout that is already routed.
deliver: finish
	$(MAKE) deliver-package

deliver-package: handoff-views handoff standalone-sdc-check standalone-sdc-cases
	@rm -rf $(DELIVER_DIR)
	@mkdir -p $(DELIVER_DIR)
	cp $(DELIVER_LAYOUT)final.gds $(DELIVER_DIR)/teq_$(KIT).gds
	cp $(HANDOFF_VIEWS_DIR)/teq_$(KIT).lef $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_VIEWS_DIR)/%,$(VIEW_LIBS)) $(DELIVER_DIR)/
	cp $(HANDOFF_NETLIST) $(DELIVER_DIR)/teq_$(KIT).v
	cp $(DELIVER_LAYOUT)final_pg.v $(DELIVER_DIR)/teq_$(KIT)_pg.v
	cp $(VIEW_SPEFS) $(STANDALONE_SDCS) $(DELIVER_DIR)/
	@commit=$$(git describe --always --dirty 2>/dev/null || echo unknown); cd $(DELIVER_DIR) && { \
		echo "# $(DELIVER_TARGET) at commit $$commit"; \
		printf 'file\tbytes\tsha256\n'; \
		for file in *; do \
			test $$file = manifest.tsv && continue; \
			printf '%s\t%s\t%s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
		done; \
	} > manifest.tsv
	@cat $(DELIVER_DIR)/manifest.tsv

# DRC windows of the ASAP7 levels. Sign-off's deck checks a share of the die's
# windows in each run, and each --seed draws another. The draws run one at a
# time, since each keeps every core busy, and runs/drc_windows*.rst, which
# this target writes, says which windows they reached.
DRC_GRADE := $(if $(KIT_GRADE),_$(KIT_GRADE))
DRC_LEVEL := teq_$(KIT)$(REV_SUFFIX)
DRC_PREFIX := $(BUILD)/drc/$(or $(REV),$(KIT_GRADE),r0)
DRC_DRAWS := default $(addprefix seed,1 2 3 4 5 6 7 8 $(if $(REV),,9 10 11))
DRC_GDS := $(KIT_BUILD)/layout/final.gds
DRC_RECORD := runs/drc_windows$(DRC_GRADE)$(REV_SUFFIX).rst
DRC_CASE_DIR := $(BUILD)/drc/cases$(DRC_GRADE)$(REV_SUFFIX)
PYTHON_KLAYOUT := $(or $(PYTHON_EXE),python3)
.PHONY: drc-windows drc-windows-cases

# A draw whose deck finds markers still writes its report, which the record
# then fails on; a draw without a report fails here.
$(DRC_PREFIX)_%/report.json: $(DRC_GDS)
	@test "$(KIT_FAMILY)" = asap7 || { echo "drc-windows: ASAP7 only"; exit 1; }
	@mkdir -p $(dir $(@D))
	signoff run signoff/$(DRC_LEVEL).toml --only drc $(if $(filter default,$*),,--seed $(*:seed%=%)) --out $(@D) \
		> $(@D).log 2>&1; test -s $@ || { tail -5 $(@D).log; exit 1; }

drc-windows: $(foreach draw,$(DRC_DRAWS),$(DRC_PREFIX)_$(draw)/report.json) runs/drc_windows.py
	$(PYTHON_KLAYOUT) runs/drc_windows.py --title "DRC windows of $(DRC_LEVEL)" --out $(DRC_RECORD) \
		$(foreach draw,$(DRC_DRAWS),$(draw)=$(DRC_PREFIX)_$(draw))

DRC_CASES := $(filter-out tests/cases/drc_windows_seam_%,$(wildcard tests/cases/drc_windows_*.py))
drc-windows-cases: $(DRC_PREFIX)_default/report.json runs/drc_windows.py $(DRC_CASES)
	@for case in $(DRC_CASES); do \
		dir=$(DRC_CASE_DIR)/$$(basename $$case .py); mkdir -p $$dir; \
		python3 $$case $(DRC_PREFIX)_default $$dir/draw || exit 1; \
		$(PYTHON_KLAYOUT) runs/drc_windows.py --title case --out $$dir/record.rst default=$(DRC_PREFIX)_default \
			bad=$$dir/draw > $$dir/result.txt 2>&1; \
		bash tests/reject.sh $$case $$? $$dir/result.txt '^drc_windows: (error|FAIL)' || exit 1; \
	done

# DRC windows of the ASAP7 row. Each draw runs on one core, so make -j5
# pair-drc-windows runs five side by side. The draw favours squares with the
# row's own signal wires, and the seam between the instances has none, so
# seeds were tried until every window on the seam was reached. A draw writes
# its window files a few minutes after it starts, long before the deck ends,
# so a seed that reached no new seam window was stopped there.
PAIR_DRC_PREFIX := $(BUILD)/drc/pair
PAIR_DRC_DRAWS := default $(addprefix seed,1 2 7 9 11 12 20 23 29)
PAIR_DRC_NOTE := The seeds were chosen on an earlier layout of the row, before its ring got M8 pairs \
	and M5 straps: of seeds 1 to 31 started there, each listed draw reached a window on the seam that \
	no draw before it had, and the others were stopped once sign-off had cut their windows. The same \
	ten draws were then run to the end on this layout.
PAIR_DRC_LAYOUT := $(BUILD)/pair_asap7/layout
PAIR_DRC_SEAM := $(PAIR_DRC_LAYOUT)/final.def views/r1/teq_asap7.lef
PAIR_DRC_ARGS := --gds $(PAIR_DRC_LAYOUT)/final.gds --seam $(PAIR_DRC_SEAM)
PAIR_DRC_CASE_DIR := $(BUILD)/drc/cases_pair
.PHONY: pair-drc-windows pair-drc-windows-cases

$(PAIR_DRC_PREFIX)_%/report.json: $(PAIR_DRC_LAYOUT)/final.gds
	@mkdir -p $(dir $(@D))
	signoff run signoff/teq_pair_asap7.toml -j 1 --only drc $(if $(filter default,$*),,--seed $(*:seed%=%)) --out $(@D) \
		> $(@D).log 2>&1; test -s $@ || { tail -5 $(@D).log; exit 1; }

pair-drc-windows: $(foreach draw,$(PAIR_DRC_DRAWS),$(PAIR_DRC_PREFIX)_$(draw)/report.json) runs/drc_windows.py
	$(PYTHON_KLAYOUT) runs/drc_windows.py --title "DRC windows of teq_pair_asap7" --command "make pair-drc-windows" \
		--note "$(strip $(PAIR_DRC_NOTE))" --out runs/drc_windows_pair.rst $(PAIR_DRC_ARGS) \
		$(foreach draw,$(PAIR_DRC_DRAWS),$(draw)=$(PAIR_DRC_PREFIX)_$(draw))

# Each bad draw is recorded beside the default one. The seam's coverage alone
# fails that pair of draws too, so a case must end in an error or in markers.
pair-drc-windows-cases: $(PAIR_DRC_PREFIX)_default/report.json runs/drc_windows.py $(wildcard tests/cases/drc_windows_*.py)
	@mkdir -p $(PAIR_DRC_CASE_DIR)
	@$(PYTHON_KLAYOUT) runs/drc_windows.py --title case --out $(PAIR_DRC_CASE_DIR)/record.rst $(PAIR_DRC_ARGS) \
		default=$(PAIR_DRC_PREFIX)_default > $(PAIR_DRC_CASE_DIR)/result.txt 2>&1; \
		if grep -q '^drc_windows: error' $(PAIR_DRC_CASE_DIR)/result.txt; then cat $(PAIR_DRC_CASE_DIR)/result.txt; exit 1; fi
	@for case in tests/cases/drc_windows_*.py; do \
		dir=$(PAIR_DRC_CASE_DIR)/$$(basename $$case .py); mkdir -p $$dir; \
		$(PYTHON_KLAYOUT) $$case $(PAIR_DRC_PREFIX)_default $$dir/draw $(PAIR_DRC_ARGS) || exit 1; \
		$(PYTHON_KLAYOUT) runs/drc_windows.py --title case --out $$dir/record.rst $(PAIR_DRC_ARGS) \
			default=$(PAIR_DRC_PREFIX)_default bad=$$dir/draw > $$dir/result.txt 2>&1; \
		bash tests/reject.sh $$case $$? $$dir/result.txt '^drc_windows: (error|FAIL, markers)' || exit 1; \
	done
