SYNTH_DIR := $(KIT_BUILD)/synth
DESIGN_JSON := designs/teq_$(KIT)$(REV_SUFFIX).json
RTL_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON))

# slow-corner libraries, every vt flavour on asap7 with rvt first
ifeq ($(KIT_FAMILY),asap7)
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_LIBERTY := $(foreach vt,RVT LVT SLVT, \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
SYNTH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
else ifeq ($(KIT_FAMILY),ihp)
IHP_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_LIBERTY := $(IHP_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_LEF := $(IHP_DIR)/lef/sg13g2_tech.lef $(IHP_DIR)/lef/sg13g2_stdcell.lef
else
$(error KIT must be asap7 or ihp)
endif

# share of SLVT cells in a netlist, limited to 32% of all cells
SLVT_LIMIT := 32
VT_SHARE := awk -v limit=$(SLVT_LIMIT) ' \
	$$1 ~ /_ASAP7_75t_(R|L|SL)$$/ { n = split($$1, part, "_"); count[part[n]]++; total++ } \
	END { \
		if (!total) { print "vt share: no ASAP7 cells found"; exit 1 } \
		share = 100 * count["SL"] / total; \
		printf "cells %d rvt %d lvt %d slvt %d slvt_share %.1f%%\n", total, count["R"], count["L"], count["SL"], share; \
		if (share > limit) { print "vt share: SLVT above " limit "% of cells"; exit 1 } \
	}'

.PHONY: synth
synth: $(SYNTH_DIR)/teq.v

$(SYNTH_DIR)/teq.v: $(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl tools/synth.mk constraints/teq_func.sdc $(KIT_SETTINGS)
	@echo "synth $(KIT): $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_LIBERTY="$(strip $(SYNTH_LIBERTY))" SYNTH_LEF="$(strip $(SYNTH_LEF))" \
		gatesyn tools/synth.tcl $(KIT) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { grep -E 'ERROR|Error' $(SYNTH_DIR)/synth.log | tail -20; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cp constraints/teq_func.sdc $(filter constraints/%,$(KIT_SETTINGS)) $(SYNTH_DIR)/
ifeq ($(KIT_FAMILY),asap7)
	@$(VT_SHARE) $@ > $(SYNTH_DIR)/vt.txt || { cat $(SYNTH_DIR)/vt.txt; exit 1; }
	@cat $(SYNTH_DIR)/vt.txt
endif
