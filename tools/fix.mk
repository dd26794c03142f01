EQUIVALENCE ?= eqcheck
FIX_BUDGET_S ?= 600

# The nets of a netlist that a metal-only fix reads, proved equal to the expressions of the RTL registers that
# they must carry, by a combinational comparison of the two, the netlist's cones written by scripts/fix_cones.py:
# $(call prove_nets,expressions,netlist,folder,LEF files)
define prove_nets
rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/golden.sv && \
python3 scripts/fix_cones.py --netlist $(2) --expressions $(1) $(addprefix --lef ,$(4)) --out $(3)/in/candidate.v && \
$(SYNTHESIS) ref --top fix_nets $(addprefix --lib ,$(EQUIV_LIBERTY)) -o $(3)/in/ref.v --findings $(3)/ref.findings \
    $(3)/in/golden.sv > $(3)/ref.log 2>&1 && \
liberty=$$(for file in $(EQUIV_LIBERTY); do printf "'%s', " "$$(realpath $$file)"; done); \
sed -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(FIX_BUDGET_S)|" \
    tools/fix/nets.yaml > $(3)/job.yaml && \
( cd "$$(realpath $(3))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > status ); \
grep -m 1 'Verdict:' $(3)/run.log | sed 's/.*Verdict: //'; test "$$(cat $(3)/status 2>/dev/null)" = 0
endef
