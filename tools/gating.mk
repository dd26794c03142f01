GATING_BUDGET_S ?= 900

# the design in generic gates right after bit blasting, every register kept under its name; the netlist's name
# must end in .gates.v, which selects the generic gates:
# $(call gating_lower,netlist,file list,log)
define gating_lower
env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) GATING_TOP=$(TOP) GATING_FILES=$(2) GATING_OUT=$(abspath $(1)) \
    $(SYNTHESIS) tools/gating/lower.tcl > $(3) 2>&1
endef

# reference of the rtl, word cells and nothing optimised: $(call gating_reference,file,file list,log)
define gating_reference
$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) -o $(1) --findings $(1).findings $$(cat $(2)) > $(3) 2>&1
endef

# Registers paired by name, scan_en held low. The checker refuses a path through a link and inputs in its
# working folder, so it runs in the real folder with the inputs one folder below. Only exit 0 passes.
# $(call gating_prove,folder,reference,netlist in generic gates,as_cells or as_enables)
define gating_prove
rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/golden.v && cp $(2).boxes $(1)/in/golden.v.boxes && \
cp $(3) $(1)/in/candidate.v && \
liberty=$$(for file in $(EQUIV_LIBERTY); do printf "'%s', " "$$(realpath $$file)"; done); \
sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@CLOCK_GATES@|$(4)|" -e "s|@THREADS@|$(THREADS)|" \
    -e "s|@BUDGET@|$(GATING_BUDGET_S)|" tools/gating/job.yaml > $(1)/job.yaml && \
start=$$(date +%s); status=0; ( cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 ) || status=$$?; \
grep -m 1 'Verdict:' $(1)/run.log | sed 's/.*Verdict: //' > $(1)/verdict.txt; \
echo "$(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s: $$(cut -c 1-160 $(1)/verdict.txt)"; \
echo $$status > $(1)/status
endef
