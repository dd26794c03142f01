# Release 2.0's RTL against release 1.2's, each added clock gate modelled as the load enable that it replaces.
include tools/gating.mk

ifeq ($(RELEASE)$(ECO_LAYOUT),)

GATING := build/gating_2_0
# gates whose flops release 1.2 loads at every edge, proved to close only where the flops would keep their value
GATING_HELD := vl_select.g_warp.u_mask_gate vl_select.g_warp.u_group_gate vl_select.u_hold_copy_gate \
    vl_select.g_slice.u_clone_gate vl_vrf_bank.g_macro.u_read_gate
GATING_HELD_TIMEOUT_S ?= 3600

gating_files = printf '%s\n' $(addprefix $(1)/,$(ECO_SOURCES)) > $(2)

# $(call gating_held,folder,netlist in generic gates,gates): each held gate's assertions proved on the netlist, one
# proof for each name, which keeps each proof small
define gating_held
rm -rf $(1) && mkdir -p $(1) && status=0; \
for gate in $(3); do \
    mkdir -p $(1)/$$gate && cp tests/gating/held_formal.sv $(1)/$$gate/ && \
    sed "s/@TIMEOUT@/$(GATING_HELD_TIMEOUT_S)/" tests/gating/held.sby > $(1)/$$gate/held.sby && \
    python3 tests/gating/held_model.py $(2) $(1)/$$gate/model.v $$gate > $(1)/$$gate/model.log || status=1; \
    start=$$(date +%s); ( cd $(1)/$$gate && sby -f held.sby > sby.log 2>&1 ) || status=1; \
    echo "held $$gate: $$(cut -d , -f 3 $(1)/$$gate/model.log), after $$(( $$(date +%s) - start )) s:" \
        "$$(grep -m 1 'DONE' $(1)/$$gate/sby.log | sed 's/.*DONE/DONE/')" \
        "$$(grep -m 1 -o '(.*) returned [A-Z]*' $(1)/$$gate/sby.log)"; \
done; \
echo $$status > $(1)/status
endef

.PHONY: equiv-gating equiv-gating-bad
equiv-gating: $(ECO12_SRC)/design.json $(R2_SRC)/design.json
	@rm -rf $(GATING) && mkdir -p $(GATING)/lists $(GATING)/logs $(GATING)/reference $(GATING)/lowered
	@python3 tests/gating/open_gates.py $(R2_SRC) $(ECO12_SRC) $(GATING)/opened $(GATING_HELD)
	@$(call gating_files,$(ECO12_SRC),$(GATING)/lists/1_2)
	@$(call gating_files,$(R2_SRC),$(GATING)/lists/2_0)
	@$(call gating_files,$(GATING)/opened,$(GATING)/lists/opened)
	@set -e; for design in 1_2 2_0 opened; do \
	    $(call gating_reference,$(GATING)/reference/$$design.v,$(GATING)/lists/$$design,$(GATING)/logs/reference_$$design.log); \
	done
	@set -e; for design in 2_0 opened; do \
	    $(call gating_lower,$(GATING)/lowered/$$design.gates.v,$(GATING)/lists/$$design,$(GATING)/logs/lower_$$design.log); \
	done
	@$(call gating_prove,$(GATING)/lower_2_0,$(GATING)/reference/2_0.v,$(GATING)/lowered/2_0.gates.v,as_cells)
	@$(call gating_prove,$(GATING)/lower_opened,$(GATING)/reference/opened.v,$(GATING)/lowered/opened.gates.v,as_cells)
	@$(call gating_prove,$(GATING)/enables,$(GATING)/reference/1_2.v,$(GATING)/lowered/opened.gates.v,as_enables)
	@$(call gating_held,$(GATING)/held,$(GATING)/lowered/2_0.gates.v,$(GATING_HELD))
	@failed=0; for step in lower_2_0 lower_opened enables held; do \
	    test "$$(cat $(GATING)/$$step/status)" = 0 || { echo "$$step failed"; failed=1; }; \
	done; \
	if [ $$failed = 0 ]; then echo "release 2.0 equals release 1.2 with the gates as load enables"; fi; \
	exit $$failed

# A covering gate that misses a load fails the enable proof, which names the gate, and a held gate that misses a
# change fails the held proof with a trace that breaks the gate's assertion.
equiv-gating-bad: $(ECO12_SRC)/design.json $(R2_SRC)/design.json
	@rm -rf $(GATING)/bad && mkdir -p $(GATING)/bad/lists $(GATING)/bad/logs
	@python3 tests/gating/open_gates.py $(R2_SRC) $(ECO12_SRC) $(GATING)/bad/weak_enable
	@patch -p1 -F 0 --no-backup-if-mismatch -s -d $(GATING)/bad/weak_enable < tests/cases/gating_weak_enable.patch
	@python3 tests/gating/open_gates.py $(GATING)/bad/weak_enable $(ECO12_SRC) $(GATING)/bad/weak_enable_opened $(GATING_HELD)
	@python3 tests/gating/open_gates.py $(R2_SRC) $(ECO12_SRC) $(GATING)/bad/weak_held
	@patch -p1 -F 0 --no-backup-if-mismatch -s -d $(GATING)/bad/weak_held < tests/cases/gating_weak_held.patch
	@$(call gating_files,$(ECO12_SRC),$(GATING)/bad/lists/1_2)
	@$(call gating_files,$(GATING)/bad/weak_enable_opened,$(GATING)/bad/lists/weak_enable)
	@$(call gating_files,$(GATING)/bad/weak_held,$(GATING)/bad/lists/weak_held)
	@$(call gating_reference,$(GATING)/bad/1_2.v,$(GATING)/bad/lists/1_2,$(GATING)/bad/logs/reference_1_2.log)
	@$(call gating_lower,$(GATING)/bad/weak_enable.gates.v,$(GATING)/bad/lists/weak_enable,$(GATING)/bad/logs/lower_weak_enable.log)
	@$(call gating_lower,$(GATING)/bad/weak_held.gates.v,$(GATING)/bad/lists/weak_held,$(GATING)/bad/logs/lower_weak_held.log)
	@$(call gating_prove,$(GATING)/bad/enables,$(GATING)/bad/1_2.v,$(GATING)/bad/weak_enable.gates.v,as_enables)
	@$(call gating_held,$(GATING)/bad/held,$(GATING)/bad/weak_held.gates.v,vl_select.g_warp.u_mask_gate)
	@failed=0; \
	if [ "$$(cat $(GATING)/bad/enables/status)" = 1 ] && grep -q 'suspect: u_issue.u_hold_gate' $(GATING)/bad/enables/run.log; then \
	    echo "the enable proof failed on the weakened hold gate, as it must"; \
	else echo "the enable proof did not find the weakened hold gate"; failed=1; fi; \
	log=$(GATING)/bad/held/vl_select.g_warp.u_mask_gate/sby.log; \
	if grep -q 'DONE (FAIL' $$log && grep -q 'Assert failed.*held_u_select_g_warp.*u_mask_gate' $$log; then \
	    echo "the held proof failed on the weakened mask gate, as it must"; \
	else echo "the held proof did not find the weakened mask gate"; failed=1; fi; \
	exit $$failed

# Each covering and held gate stuck on, with the held gates open, against release 1.2. Such a gate's flops keep
# their exact load in the data input, so the copy must equal release 1.2. Two gates listed as exact also belong
# here, because their data input still holds the value when the gate is closed (STATUS bits 23:0 and the AXI
# read data).
GATING_COVERING := vl_issue.u_hold_gate vl_issue.g_entry.u_gate vl_mem.u_address_out_gate vl_mem.u_data_out_gate \
    vl_rstack.u_else_gate vl_rstack.g_warp.u_top_gate vl_csr.g_ten.u_gate vl_csr.u_read_gate vl_csr.u_sticky_gate \
    vl_axi.u_response_gate

.PHONY: equiv-gating-on
equiv-gating-on: $(ECO12_SRC)/design.json $(R2_SRC)/design.json
	@rm -rf $(GATING)/on && mkdir -p $(GATING)/on/lists $(GATING)/on/logs
	@$(call gating_files,$(ECO12_SRC),$(GATING)/on/lists/1_2)
	@$(call gating_reference,$(GATING)/on/1_2.v,$(GATING)/on/lists/1_2,$(GATING)/on/logs/reference_1_2.log)
	@for gate in $(GATING_COVERING) $(GATING_HELD); do \
	    python3 tests/gating/open_gates.py $(R2_SRC) $(ECO12_SRC) $(GATING)/on/$$gate/src $$gate $(GATING_HELD) > /dev/null && \
	    $(call gating_files,$(GATING)/on/$$gate/src,$(GATING)/on/lists/$$gate) && \
	    $(call gating_lower,$(GATING)/on/$$gate/lowered.gates.v,$(GATING)/on/lists/$$gate,$(GATING)/on/logs/lower_$$gate.log) && \
	    { $(call gating_prove,$(GATING)/on/$$gate/proof,$(GATING)/on/1_2.v,$(GATING)/on/$$gate/lowered.gates.v,as_enables); } \
	        | sed "s/^proof/$$gate stuck on/"; \
	    rm -rf $(GATING)/on/$$gate/src $(GATING)/on/$$gate/lowered.gates.v; \
	done
	@failed=0; for gate in $(GATING_COVERING) $(GATING_HELD); do \
	    test "$$(cat $(GATING)/on/$$gate/proof/status 2>/dev/null)" = 0 || { echo "$$gate stuck on is not proved equal"; failed=1; }; \
	done; \
	if [ $$failed = 0 ]; then echo "every covering and held gate stuck on equals release 1.2"; fi; \
	exit $$failed

# The hand mutants of the added gates on sign-off's bench check, three at a time, and the survivors on the extra
# bench. Outside CI: about 90 minutes for 72 mutants.
.PHONY: gating-mutants
gating-mutants: $(ECO12_SRC)/design.json $(R2_SRC)/design.json
	python3 tests/gating/mutants.py $(GATING)/mutants --jobs 3
	python3 tests/gating/mutants.py $(GATING)/survivors --extra --jobs 3 \
	    --only $$(awk -F '\t' '$$3 == "survived" && $$1 != "none" {print $$1}' $(GATING)/mutants/mutants.tsv)

# The extra bench's assertions on the group gate taken one cycle late, which the bench's own runs pass.
.PHONY: gating-checks-bad
gating-checks-bad: $(ECO12_SRC)/design.json $(R2_SRC)/design.json
	@rm -rf $(GATING)/checks_bad && mkdir -p $(GATING)/checks_bad
	@python3 tests/gating/open_gates.py $(R2_SRC) $(ECO12_SRC) $(GATING)/checks_bad/src
	@patch -p1 -F 0 --no-backup-if-mismatch -s -d $(GATING)/checks_bad/src < tests/cases/gating_late_group.patch
	@python3 tests/gating/extra_bench.py $(GATING)/checks_bad/src/design.json $(GATING)/checks_bad/run +test=masks; \
	if grep -q 'Assertion failed.*group_follows_mask' $(GATING)/checks_bad/run/run.test=masks.log; then \
	    echo "the gating checks failed on the late group gate, as they must"; \
	else echo "the gating checks passed the late group gate"; exit 1; fi
endif
