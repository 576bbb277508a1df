# kit: asap7 or ihp
KIT ?= asap7
THREADS ?= 8
export KIT

BUILD := build
KIT_BUILD := $(BUILD)/$(KIT)
CI_DIR := $(BUILD)/ci

.PHONY: all
all: place

.DELETE_ON_ERROR:

include $(sort $(wildcard tools/*.mk))

# checks of every landing: rtl and bench of both levels, then each kit through global placement
.PHONY: ci ci-kit
ci:
	signoff run signoff/teq_asap7.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/asap7/function
	signoff run signoff/teq_ihp.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/ihp/function
	$(MAKE) ci-kit KIT=asap7
	$(MAKE) ci-kit KIT=ihp

ci-kit:
	$(MAKE) synth floorplan place
	$(MAKE) equiv-placed
	signoff run signoff/teq_$(KIT).toml --early $(KIT_BUILD)/layout/place.def --out $(CI_DIR)/$(KIT)/early
	$(MAKE) check-floorplan check-floorplan-cases check-flow check-flow-cases

# small layout pictures for the documents
.PHONY: picture
picture: doc/images/teq_$(KIT).png

doc/images/teq_$(KIT).png: $(KIT_BUILD)/layout/final_floorplan.png
	@mkdir -p $(@D)
	cp $< $@

# every level from the committed files to GDS, then sign-off one level at a time and the project's own checks
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-asap7 signoff-ihp
signoff:
	$(MAKE) -k signoff-asap7 signoff-ihp

signoff-asap7 signoff-ihp: signoff-%:
	$(MAKE) KIT=$* finish picture handoff-views
	signoff run signoff/teq_$*.toml $(SIGNOFF_FLAGS)
	$(MAKE) KIT=$* checks clock-targets closure-cases

# closure record of a level from its last sign-off, renewed by hand like the views
SIGNOFF_DIR = $(BUILD)/signoff/teq_$(KIT)
CLOSURE_CASE_DIR = $(BUILD)/checks/$(KIT)/closure
.PHONY: closure closure-cases
closure:
	python3 runs/closure_record.py $(SIGNOFF_DIR) runs/closure_$(KIT).rst

closure-cases:
	@rm -rf $(CLOSURE_CASE_DIR) && mkdir -p $(CLOSURE_CASE_DIR)
	python3 tests/cases/closure_hold_truncated.py $(SIGNOFF_DIR) $(CLOSURE_CASE_DIR)/hold_truncated
	@python3 runs/closure_record.py $(CLOSURE_CASE_DIR)/hold_truncated $(CLOSURE_CASE_DIR)/record.rst \
		> $(CLOSURE_CASE_DIR)/result.txt 2>&1; \
		bash tests/reject.sh tests/cases/closure_hold_truncated.py $$? $(CLOSURE_CASE_DIR)/result.txt '^closure_record: error:'

# Insertion delay, skew and port-register skew of both clocks at every
# corner, from the macro's own timing. Bad tables in the kit's time unit
# carry the kit in their name.
CLOCK_TARGET_CASES = $(filter-out %_asap7.tsv %_ihp.tsv,$(wildcard tests/cases/clock_targets_*.tsv)) \
	$(wildcard tests/cases/clock_targets_*_$(KIT).tsv)
.PHONY: clock-targets
clock-targets: $(VIEW_TABLES)
	python3 tests/clock_targets/clock_targets.py $(KIT) $(VIEW_TABLES)
	@for case in $(CLOCK_TARGET_CASES); do \
		python3 tests/clock_targets/clock_targets.py $(KIT) $$case > $(CHECKS_DIR)/clock_targets_case.log 2>&1; \
		bash tests/reject.sh $$case $$? $(CHECKS_DIR)/clock_targets_case.log 'clock_targets: FAIL,' || exit 1; \
	done

# hand-off package for chip integration: GDS, LEF, Liberty, netlist, SPEF and SDC of one kit
DELIVER_DIR := $(KIT_BUILD)/deliver
.PHONY: deliver
deliver: finish handoff-views handoff
	@rm -rf $(DELIVER_DIR)
	@mkdir -p $(DELIVER_DIR)/sdc
	cp $(KIT_BUILD)/layout/final.gds $(DELIVER_DIR)/teq_$(KIT).gds
	cp $(KIT_BUILD)/layout/final.v $(DELIVER_DIR)/teq_$(KIT).v
	cp $(CHECKS_DIR)/views/teq_$(KIT).lef $(CHECKS_DIR)/views/teq_$(KIT)_*.lib $(DELIVER_DIR)/
	cp $(VIEW_SPEFS) $(DELIVER_DIR)/
	cp constraints/teq_func.sdc constraints/teq_shift.sdc constraints/$(KIT).tcl $(DELIVER_DIR)/sdc/
	@ls $(DELIVER_DIR) $(DELIVER_DIR)/sdc
