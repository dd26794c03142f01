include tools/route.mk

# release 2.2 is a functional ECO on release 2.1's routed layout, from its own build folder
ECO_START ?= build/$(TOP)_2_1
STAGE_COMMON := $(FLOW)/corners.tcl $(FLOW_COMMON) $(FUNC_SDC) $(wildcard flow21/*.tcl) tools/layout_options.tcl
GDS_FLAVOURS := L SL
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# the register files have no layout and stay black boxes
GDS_EMPTY := fakeregfile_*

.PHONY: eco final gds
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/8_final.odb $(REPORTS)/8_final_summary.txt
gds: $(BUILD)/final.gds $(REPORTS)/8_final_summary.txt $(BUILD)/1_synth.v

# the repairs' cells added to release 2.1's final layout and only their nets routed again
$(SUMS)/7_eco.sum: $(ECO_START)/8_final.odb $(ECO_START)/final.spef $(FLOW)/eco.tcl $(STAGE_COMMON)
$(SUMS)/8_final.sum: $(BUILD)/7_eco.odb $(FLOW)/finish.tcl $(STAGE_COMMON)
$(SUMS)/final_spef.sum: $(BUILD)/final.def scripts/extract.tcl tools/tools.mk
$(SUMS)/8_final_report.sum: $(BUILD)/8_final.odb $(BUILD)/final.spef $(BUILD)/7_eco.odb $(FLOW)/report.tcl $(STAGE_COMMON)
$(SUMS)/final_gds.sum: $(BUILD)/final.def scripts/gds.py tools/route.mk $(FLOW)/stages.mk

$(BUILD)/7_eco.odb: $(SUMS)/7_eco.sum
	env ECO_START=$(ECO_START) $(call lay_out,$(FLOW)/eco.tcl,$(BUILD)/logs/7_eco.log)

$(BUILD)/8_final.odb: $(SUMS)/8_final.sum
	$(call lay_out,$(FLOW)/finish.tcl,$(BUILD)/logs/8_final.log)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/8_final.odb
	@test -f $@

# parasitics from sign-off's extractor and rules
$(BUILD)/final.spef: $(SUMS)/final_spef.sum
	$(call extract_rc,$(BUILD)/final.def,$@,$(BUILD)/logs/final_spef.log)

# timing of the final layout
$(REPORTS)/8_final_summary.txt: $(SUMS)/8_final_report.sum
	$(call lay_out,$(FLOW)/report.tcl,$(BUILD)/logs/8_final_report.log)

$(BUILD)/final.gds: $(SUMS)/final_gds.sum
	$(call stream,$(BUILD)/final.def,$@,$(BUILD)/logs/final_gds.log)
