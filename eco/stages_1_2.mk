include tools/route.mk
include tools/fix.mk

# the start: release 1.1's layout in its own build folder
ECO_START ?= build/$(TOP)_eco
FIX := eco/fix_1_2.txt
STAGE_COMMON := flow/corners.tcl $(FLOW_COMMON) $(FUNC_SDC)
GDS_FLAVOURS := L SL
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_EMPTY := fakeregfile_*

.PHONY: fix route final gds
fix: $(BUILD)/10_1_fix.odb
route: $(BUILD)/10_2_route.odb
final: $(BUILD)/8_final.odb $(REPORTS)/8_final_summary.txt
gds: $(BUILD)/final.gds $(REPORTS)/8_final_summary.txt $(BUILD)/1_synth.v

# the fix file's pins moved on release 1.1's layout, no cell added, moved or changed
$(SUMS)/10_1_fix.sum: $(ECO_START)/8_final.odb $(FIX) flow/fix_apply.tcl flow/eco_settings.tcl $(FLOW_COMMON)
$(BUILD)/10_1_fix.odb: $(SUMS)/10_1_fix.sum
	env ECO_START=$(ECO_START) FIX_FILE=$(FIX) $(call lay_out,flow/fix_apply.tcl,$(BUILD)/logs/10_1_fix.log)

# only the changed nets routed, on the layers that the fix allows
$(SUMS)/10_2_route.sum: $(BUILD)/10_1_fix.odb flow/fix_route.tcl $(FLOW_COMMON)
$(BUILD)/10_2_route.odb: $(SUMS)/10_2_route.sum
	$(call lay_out,flow/fix_route.tcl,$(BUILD)/logs/10_2_route.log)

$(SUMS)/8_final.sum: $(BUILD)/10_2_route.odb flow/fix_finish.tcl $(FLOW_COMMON)
$(BUILD)/8_final.odb: $(SUMS)/8_final.sum
	$(call lay_out,flow/fix_finish.tcl,$(BUILD)/logs/8_final.log)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/8_final.odb
	@test -f $@

$(SUMS)/final_spef.sum: $(BUILD)/final.def scripts/extract.tcl tools/tools.mk
$(BUILD)/final.spef: $(SUMS)/final_spef.sum
	$(call extract_rc,$(BUILD)/final.def,$@,$(BUILD)/logs/final_spef.log)

$(SUMS)/8_final_report.sum: $(BUILD)/8_final.odb $(BUILD)/final.spef flow/fix_report.tcl $(STAGE_COMMON)
$(REPORTS)/8_final_summary.txt: $(SUMS)/8_final_report.sum
	$(call lay_out,flow/fix_report.tcl,$(BUILD)/logs/8_final_report.log)

$(SUMS)/final_gds.sum: $(BUILD)/final.def scripts/gds.py tools/route.mk eco/stages_1_2.mk
$(BUILD)/final.gds: $(SUMS)/final_gds.sum
	$(call stream,$(BUILD)/final.def,$@,$(BUILD)/logs/final_gds.log)

# the nets of release 1.1 that the fix reads, proved equal to their RTL expressions, and the same proof failing
# on an expression with one bit of a counter term left out
FIX_NETS := eco/fix_1_2_nets.sv
.PHONY: fix-nets fix-nets-bad
fix-nets: $(ECO_START)/8_final.v
	@$(call prove_nets,$(FIX_NETS),$<,$(BUILD)/fix_nets,$(GDS_LEFS))

fix-nets-bad: $(ECO_START)/8_final.v
	@mkdir -p $(BUILD)/fix_nets_case
	@sed 's/assign eco_net_345  = ~&counter\[2\]\[31:8\];/assign eco_net_345  = ~\&counter[2][31:9];/' $(FIX_NETS) \
	    > $(BUILD)/fix_nets_case/nets.sv
	@if cmp -s $(FIX_NETS) $(BUILD)/fix_nets_case/nets.sv; then echo "the bad case changed nothing"; exit 1; fi
	@if $(call prove_nets,$(BUILD)/fix_nets_case/nets.sv,$<,$(BUILD)/fix_nets_bad,$(GDS_LEFS)); \
	then echo "the net proof passed a wrong expression"; exit 1; \
	elif grep -q 'Verdict: NOT-EQUIVALENT' $(BUILD)/fix_nets_bad/run.log; then echo "the net proof failed on the bad case, as it must"; \
	else tail -n 5 $(BUILD)/fix_nets_bad/run.log; echo "the net proof stopped without a verdict"; exit 1; fi

# the SAT register's data input and read path at SS and FF, for the run record
.PHONY: fix-paths
fix-paths: $(BUILD)/8_final.odb $(BUILD)/final.spef
	@$(call lay_out,scripts/fix_paths.tcl,$(BUILD)/logs/fix_paths.log); status=$$?; \
	grep -E '^(Startpoint|Endpoint|Corner|Path Type)|slack' $(BUILD)/logs/fix_paths.log; exit $$status
