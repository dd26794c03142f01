EQUIVALENCE ?= eqcheck
ECO_BUDGET_S ?= 1800

# Registers whose next state differs between two synthesized netlists, from an equivalence search over every
# compare point with the registers paired by name: $(call changed_registers,start netlist,patched netlist,folder,list)
# The checker refuses a path through a link, so it runs in the real folder.
define changed_registers
rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/golden.v && cp $(2) $(3)/in/candidate.v && \
liberty=$$(for file in $(EQUIV_LIBERTY); do printf "'%s', " "$$(realpath $$file)"; done); \
sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@THREADS@|$(THREADS)|" \
    -e "s|@BUDGET@|$(ECO_BUDGET_S)|" tools/eco/job.yaml > $(3)/job.yaml && \
( cd "$$(realpath $(3))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > status ); \
grep -m 1 'Verdict:' $(3)/run.log | sed 's/.*Verdict: //'; \
python3 tools/eco/changed.py $(3)/report.json $(4)
endef
