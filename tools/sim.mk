# testbench runs: four-state in poppy, and in Verilator the way sign-off builds and runs them

# TOP=teq_pair selects the row of two instances, which is built from revision 1's RTL
TOP ?= teq
BENCH_LEVEL := $(TOP)_$(KIT)$(REV_SUFFIX)
BENCH_JSON ?= designs/$(BENCH_LEVEL).json
BENCH_DIR := $(BUILD)/bench/$(if $(filter teq,$(TOP)),$(KIT)$(REV_SUFFIX),$(BENCH_LEVEL))
BENCH_SOURCE := $(if $(or $(REV),$(filter-out teq,$(TOP))),eco-source)
BENCH_THREADS := 4
BENCH_QUERY := python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	q = sys.argv[2]; \
	print(*(d["files"] + b["files"] if q == "files" else b["plusargs"] if q == "runs" else [b["top"]] if q == "top" \
	else [d["clocks"][0]["period_ns"]]), sep="\n")' \
	$(BENCH_JSON)

# models of the kit cells that rtl/kit instantiates: the kits' own for poppy; Verilator can't
# run their UDPs, so it gets models built from the Liberty functions, plus a latch model for the
# integrated clock gate, which has no function there
ifeq ($(KIT_FAMILY),asap7)
BENCH_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
	SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
BENCH_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	SEQ_RVT_TT_nldm_220123.lib SIMPLE_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz \
	AO_RVT_TT_nldm_211120.lib.gz)
BENCH_CELL_NAMES := [A-Za-z0-9]*_ASAP7_75t_[RLS]*
BENCH_CLOCK_GATE := ICGx1_ASAP7_75t_R CLK ENA SE GCLK
else
BENCH_CELLS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v)
BENCH_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BENCH_CELL_NAMES := sg13g2_[a-z0-9_]*
BENCH_CLOCK_GATE := sg13g2_slgcp_1 CLK GATE SCE GCLK
endif

BENCH_SECONDS = elapsed=$$((($$(date +%s%N) - start) / 1000000)); \
	seconds=$$((elapsed / 1000)).$$(printf '%03d' $$((elapsed % 1000)))

# a run passes when it exits 0, prints no BENCH FAIL and its last line of bench output is BENCH PASS
BENCH_JUDGE = if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log \
		&& [ "$$(grep -v '^- \|^%\|^[[:space:]]*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "pass  $$seconds s  $$run"; else echo "FAIL  $$seconds s  $$run  ($$log)"; failed=$$((failed + 1)); fi

.PHONY: bench bench-verilator bench-lists

# file and run lists come from the design description on every call
bench-lists: $(BENCH_SOURCE)
	mkdir -p $(BENCH_DIR)
	{ $(BENCH_QUERY) files | grep -v '^tb/'; printf '%s\n' $(BENCH_CELLS); $(BENCH_QUERY) files | grep '^tb/' || true; } \
		> $(BENCH_DIR)/files.f
	$(BENCH_QUERY) runs | grep -v '^[[:space:]]*$$' > $(BENCH_DIR)/runs.txt || true

$(BENCH_DIR)/cells/cells.v: rtl/kit/teq_cells_$(KIT).sv
	mkdir -p $(@D)
	for library in $(BENCH_LIBERTY); do zcat -f $$library > $(@D)/$$(basename $$library .gz); done
	yosys -q -p "$(foreach library,$(BENCH_LIBERTY),read_liberty -ignore_miss_func $(@D)/$(notdir $(library:.gz=));) \
		select -none; select -add $$(grep -o '$(BENCH_CELL_NAMES)' $< | sort -u | tr '\n' ' '); \
		write_verilog -noattr -selected $@.new" > $(@D)/yosys.log 2>&1 || { cat $(@D)/yosys.log; exit 1; }
	set -- $(BENCH_CLOCK_GATE); printf '%s\n' "module $$1 (input $$2, input $$3, input $$4, output $$5);" \
		"  logic enable;" "  always_latch if (!$$2) enable = $$3 | $$4;" "  assign $$5 = $$2 & enable;" \
		"endmodule" >> $@.new
	mv $@.new $@

bench: bench-lists
	@mkdir -p $(BENCH_DIR)/poppy
	@period=$$($(BENCH_QUERY) period); top=$$($(BENCH_QUERY) top); failed=0; index=0; \
	while read -r run; do \
		index=$$((index + 1)); log=$(BENCH_DIR)/poppy/run$$index.log; start=$$(date +%s%N); \
		poppy sim -f $(BENCH_DIR)/files.f --top $$top --seed $$index --threads 1 \
			--build-threads $(BENCH_THREADS) --timescale 1ns/1ps -nospecify $$run +period_ns=$$period > $$log 2>&1; \
		status=$$?; $(BENCH_SECONDS); \
		$(BENCH_JUDGE); \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$index runs, $$failed failed"; [ $$index -gt 0 ] && [ $$failed -eq 0 ]

bench-verilator: bench-lists $(BENCH_DIR)/cells/cells.v
	@mkdir -p $(BENCH_DIR)/verilator
	{ grep -v '^/' $(BENCH_DIR)/files.f | grep -v '^tb/'; echo $(BENCH_DIR)/cells/cells.v; grep '^tb/' $(BENCH_DIR)/files.f || true; } \
		> $(BENCH_DIR)/verilator/files.f
	top=$$($(BENCH_QUERY) top); verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $$top \
		-j $(BENCH_THREADS) -Mdir $(BENCH_DIR)/verilator -o $$top -f $(BENCH_DIR)/verilator/files.f \
		> $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/verilator/build.log; exit 1; }
	@period=$$($(BENCH_QUERY) period); top=$$($(BENCH_QUERY) top); failed=0; index=0; total=0; \
	while read -r run; do \
		index=$$((index + 1)); log=$(BENCH_DIR)/verilator/run$$index.log; start=$$(date +%s%N); \
		$(BENCH_DIR)/verilator/$$top $$run +period_ns=$$period > $$log 2>&1; \
		status=$$?; $(BENCH_SECONDS); total=$$((total + elapsed)); \
		$(BENCH_JUDGE); \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$index runs, $$failed failed, $$((total / 1000)).$$(printf '%03d' $$((total % 1000))) s in all"; \
	[ $$index -gt 0 ] && [ $$failed -eq 0 ]
