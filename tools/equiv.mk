comma := ,
empty :=
space := $(empty) $(empty)

# the chains drive scan_out only in the netlist, so the port is taken off both sides
STRIP_SCAN_OUT := perl -0pe ' \
	s/(module\s+teq\s*\()(.*?)(\);)/my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
		$$ports =~ s{\s*,\s*scan_out\b|\bscan_out\s*,\s*}{}; "$$head$$ports$$tail"/se; \
		s/\boutput\s+\[7:0\]\s+scan_out\s*;/wire [7:0] scan_out;/'

# cells without function, which the checker drops
PHYSICAL_CELLS := TAPCELL_|FILLER|DECAP|sg13g2_fill_|sg13g2_decap_

# prove $(2) against the rtl in $(1)
define prove_netlist
	@echo "equiv $(KIT): $(2) in $(1)"
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@gatesyn ref --top teq $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
		--findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
		|| { tail -20 $(1)/reference.log; exit 1; }
	@$(STRIP_SCAN_OUT) $(2) > $(1)/in/netlist.v
	@grep -q 'wire \[7:0\] scan_out;' $(1)/in/netlist.v || { echo "equiv: no scan_out output in $(2)"; exit 1; }
	@cp -r $(KIT_BUILD)/synth/stages $(1)/in/stages
	@sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBERTY)))|" tools/equiv.yaml > $(1)/job.yaml
	@cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status; }
	@dropped=$$(grep -o 'instances dropped: [0-9]* in the golden, [0-9]* in the candidate' $(1)/eqcheck.out | awk '{print $$3 + $$7}'); \
		physical=$$(grep -c -E '^\s*($(PHYSICAL_CELLS))\S* ' $(1)/in/netlist.v); \
		[ "$${dropped:-0}" -eq "$$physical" ] || { echo "equiv: $${dropped:-0} instances dropped, but only $$physical are physical cells"; exit 1; }
endef

EQUIV_DIR := $(KIT_BUILD)/equiv

# the last netlist of the flow that ci runs, from global placement with the chains stitched
PLACED_NETLIST := $(KIT_BUILD)/layout/place.v

.PHONY: equiv equiv-placed equiv-final
equiv: $(KIT_BUILD)/synth/teq.v
	$(call prove_netlist,$(EQUIV_DIR)/synth,$<)

equiv-placed: $(PLACED_NETLIST) $(KIT_BUILD)/synth/teq.v
	$(call prove_netlist,$(EQUIV_DIR)/placed,$<)

# the routed netlist, which for a revision is the netlist after its ECO
equiv-final: $(KIT_BUILD)/layout/final.v $(KIT_BUILD)/synth/teq.v
	$(call prove_netlist,$(EQUIV_DIR)/final,$<)
