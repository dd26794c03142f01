EQUIVALENCE := eqcheck
EQUIV := $(BUILD)/equiv
EQUIV_SUMS := $(EQUIV)/sums
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBERTY := $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
# the checker's verdict with no answer, which the pending list can hold, and its verdict on a fault
EQUIV_NO_ANSWER := INCONCLUSIVE
EQUIV_FAULT := NOT-EQUIVALENT
# ports that scan insertion rewires, left out of both sides
EQUIV_DROPPED_PORTS := scan_out

# synthesis with parameter overrides or inner stages: $(call synthesize_variant,netlist,file list,log,reports,parameters,stages)
define synthesize_variant
env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES=$(2) SYNTH_SDC=$(FUNC_SDC) \
    SYNTH_OUT=$(4) SYNTH_NETLIST=$(1) SYNTH_PARAMETERS='$(5)' SYNTH_STAGES=$(6) $(SYNTHESIS) tools/synth_variant.tcl > $(3) 2>&1
endef

# reference of the rtl: $(call reference,file,findings,file list,log)
define reference
$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(EQUIV_DROPPED_PORTS)) \
    -o $(1) --findings $(2) $$(cat $(3)) > $(4) 2>&1
endef

# the proof's inputs by content, beside the proof, so that a proof of another netlist has a folder of its own
$(EQUIV_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the proof's $* changed"; fi

# stages of the flow's synthesis, which must give the flow's netlist byte for byte
$(EQUIV_SUMS)/synth.sum: $(DESIGN_FILES) $(wildcard design.json) tools/synth.tcl tools/synth_variant.tcl tools/equiv.mk \
    $(FUNC_SDC)
$(EQUIV)/in/synth.v: $(EQUIV_SUMS)/synth.sum $(BUILD)/1_synth.v
	@rm -rf $(EQUIV)/in/stages $(EQUIV)/reports
	@mkdir -p $(EQUIV)/in $(EQUIV)/reports
	$(call synthesize_variant,$@,$(BUILD)/1_synth.files,$(EQUIV)/synth.log,$(EQUIV)/reports,,$(EQUIV)/in/stages)
	@cmp -s $@ $(BUILD)/1_synth.v || { echo "synthesis with stages gave another netlist than $(BUILD)/1_synth.v"; exit 1; }

$(EQUIV_SUMS)/reference.sum: $(DESIGN_FILES) tools/equiv.mk
$(EQUIV)/in/ref.v: $(EQUIV_SUMS)/reference.sum
	@mkdir -p $(EQUIV)/in
	@printf '%s\n' $(DESIGN_FILES) > $(EQUIV)/reference.files
	$(call reference,$@,$(EQUIV)/reference.findings,$(EQUIV)/reference.files,$(EQUIV)/reference.log)
	@if grep -q '^stop ' $(EQUIV)/reference.findings; then grep '^stop ' $(EQUIV)/reference.findings; exit 1; fi

# the netlist under proof, less the scan outputs
$(EQUIV_SUMS)/netlist.sum: $(EQUIV_NETLIST) tools/equiv/drop_ports.tcl tools/equiv.mk
$(EQUIV)/in/net.v: $(EQUIV_SUMS)/netlist.sum
	@mkdir -p $(EQUIV)/in
	tclsh tools/equiv/drop_ports.tcl $(EQUIV_NETLIST) $@ $(EQUIV_DROPPED_PORTS)

# an x or an open net in the reference may take any value, as the reference findings ask
$(EQUIV_SUMS)/job.sum: tools/equiv/job.yaml $(EQUIV)/in/ref.v tools/equiv.mk
$(EQUIV)/job.yaml: $(EQUIV_SUMS)/job.sum
	@golden_x=free; \
	if grep -qE '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV)/reference.findings; then golden_x=dont_care; fi; \
	liberty=$$(for file in $(EQUIV_LIBERTY); do printf "'%s', " "$$(realpath $$file)"; done); \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv/job.yaml > $@; \
	echo "equivalence job: golden_x $$golden_x"

# the checker refuses a path through a link, so it runs in the real folder
$(EQUIV_SUMS)/proof.sum: $(EQUIV)/in/ref.v $(EQUIV)/in/net.v $(EQUIV)/in/synth.v $(EQUIV)/job.yaml
$(EQUIV)/equivalent: $(EQUIV_SUMS)/proof.sum
	@rm -f $@ $(EQUIV)/status.txt $(EQUIV)/verdict.txt
	@start=$$(date +%s); cd "$$(realpath $(EQUIV))" || exit 1; \
	$(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; echo $$status > status.txt; \
	grep -m 1 'Verdict:' run.log | sed 's/.*Verdict: //' | tee verdict.txt; \
	echo "equivalence exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && cp verdict.txt equivalent
