include tools/route.mk
include tools/eco.mk

# the start: release 1.0's layout in its own build folder
ECO_START ?= build/$(TOP)
STAGE_COMMON := flow/corners.tcl $(FLOW_COMMON) $(FUNC_SDC)
GDS_FLAVOURS := L SL
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_EMPTY := fakeregfile_*

.PHONY: changed cones final gds
changed: $(BUILD)/changed.txt
cones: $(BUILD)/9_1_cones.odb
final: $(BUILD)/8_final.odb $(REPORTS)/8_final_summary.txt
gds: $(BUILD)/final.gds $(REPORTS)/8_final_summary.txt

# registers whose next state the patch changed: the start's netlist against the patched one, register by register
$(SUMS)/changed.sum: $(ECO_START)/1_synth.v $(BUILD)/1_synth.v tools/eco.mk tools/eco/job.yaml tools/eco/changed.py
$(BUILD)/changed.txt: $(SUMS)/changed.sum
	@$(call changed_registers,$(ECO_START)/1_synth.v,$(BUILD)/1_synth.v,$(BUILD)/changed,$@)

# their fan-in cones in the patched netlist
$(SUMS)/cones.sum: $(BUILD)/1_synth.v $(BUILD)/changed.txt scripts/eco_cones.py
$(BUILD)/cones.tcl: $(SUMS)/cones.sum
	python3 scripts/eco_cones.py --netlist $(BUILD)/1_synth.v --changed $(BUILD)/changed.txt \
	    $(addprefix --lef ,$(wordlist 2,$(words $(GDS_LEFS)),$(GDS_LEFS))) --out $@ | tee $(BUILD)/logs/cones.log

# the cones in the start layout, the dead gates out, the new cells and the spare field placed
$(SUMS)/9_1_cones.sum: $(ECO_START)/8_final.odb $(BUILD)/cones.tcl flow/eco_cones.tcl flow/eco_settings.tcl \
    flow/eco_spares.tcl $(FLOW_COMMON)
$(BUILD)/9_1_cones.odb: $(SUMS)/9_1_cones.sum
	env ECO_START=$(ECO_START) ECO_CONES=$(BUILD)/cones.tcl $(call lay_out,flow/eco_cones.tcl,$(BUILD)/logs/9_1_cones.log)

# the changed nets routed again
$(SUMS)/9_2_route.sum: $(BUILD)/9_1_cones.odb flow/eco_route.tcl $(FLOW_COMMON)
$(BUILD)/9_2_route.odb: $(SUMS)/9_2_route.sum
	$(call lay_out,flow/eco_route.tcl,$(BUILD)/logs/9_2_route.log)

$(SUMS)/9_2_route_rc.sum: $(BUILD)/9_2_route.def scripts/extract.tcl tools/tools.mk
$(BUILD)/9_2_route.spef: $(SUMS)/9_2_route_rc.sum
	$(call extract_rc,$(BUILD)/9_2_route.def,$@,$(BUILD)/logs/9_2_route_rc.log)

# repair of what the change broke, on sign-off's extraction
$(SUMS)/9_3_repair.sum: $(BUILD)/9_2_route.odb $(BUILD)/9_2_route.spef flow/eco_repair.tcl $(STAGE_COMMON)
$(BUILD)/9_3_repair.odb: $(SUMS)/9_3_repair.sum
	$(call lay_out,flow/eco_repair.tcl,$(BUILD)/logs/9_3_repair.log)

$(SUMS)/8_final.sum: $(BUILD)/9_3_repair.odb flow/eco_finish.tcl $(STAGE_COMMON)
$(BUILD)/8_final.odb: $(SUMS)/8_final.sum
	$(call lay_out,flow/eco_finish.tcl,$(BUILD)/logs/8_final.log)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/8_final.odb
	@test -f $@

$(SUMS)/final_spef.sum: $(BUILD)/final.def scripts/extract.tcl tools/tools.mk
$(BUILD)/final.spef: $(SUMS)/final_spef.sum
	$(call extract_rc,$(BUILD)/final.def,$@,$(BUILD)/logs/final_spef.log)

$(SUMS)/8_final_report.sum: $(BUILD)/8_final.odb $(BUILD)/final.spef $(BUILD)/9_3_repair.odb flow/eco_report.tcl \
    $(STAGE_COMMON)
$(REPORTS)/8_final_summary.txt: $(SUMS)/8_final_report.sum
	$(call lay_out,flow/eco_report.tcl,$(BUILD)/logs/8_final_report.log)

$(SUMS)/final_gds.sum: $(BUILD)/final.def scripts/gds.py tools/route.mk eco/stages.mk
$(BUILD)/final.gds: $(SUMS)/final_gds.sum
	$(call stream,$(BUILD)/final.def,$@,$(BUILD)/logs/final_gds.log)
