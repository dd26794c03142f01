include tools/route.mk

STAGE_COMMON := $(FLOW)/corners.tcl $(FLOW_COMMON) $(FUNC_SDC)
GDS_FLAVOURS := L SL
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# the register files have no layout and stay black boxes
GDS_EMPTY := fakeregfile_*

.PHONY: cts route eco final gds
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/8_final.odb $(REPORTS)/8_final_summary.txt
gds: $(BUILD)/final.gds $(REPORTS)/8_final_summary.txt

$(SUMS)/6_cts.sum: $(BUILD)/5_place.odb $(FLOW)/cts.tcl $(STAGE_COMMON)
$(SUMS)/7_route.sum: $(BUILD)/6_cts.odb $(FLOW)/route.tcl $(STAGE_COMMON)
$(SUMS)/7_route_rc.sum: $(BUILD)/7_route.def scripts/extract.tcl tools/tools.mk
$(SUMS)/7_eco.sum: $(BUILD)/7_route.odb $(BUILD)/7_route_rc.spef $(FLOW)/eco.tcl $(STAGE_COMMON)
$(SUMS)/8_final.sum: $(BUILD)/7_eco.odb $(FLOW)/finish.tcl $(STAGE_COMMON)
$(SUMS)/final_spef.sum: $(BUILD)/final.def scripts/extract.tcl tools/tools.mk
$(SUMS)/8_final_report.sum: $(BUILD)/8_final.odb $(BUILD)/final.spef $(BUILD)/7_eco.odb $(FLOW)/report.tcl $(STAGE_COMMON)
$(SUMS)/final_gds.sum: $(BUILD)/final.def scripts/gds.py tools/route.mk $(FLOW)/stages.mk

$(BUILD)/6_cts.odb: $(SUMS)/6_cts.sum
	$(call lay_out,$(FLOW)/cts.tcl,$(BUILD)/logs/6_cts.log)

$(BUILD)/7_route.odb: $(SUMS)/7_route.sum
	$(call lay_out,$(FLOW)/route.tcl,$(BUILD)/logs/7_route.log)

# parasitics of the routed layouts, from sign-off's extractor and rules
$(BUILD)/7_route_rc.spef: $(SUMS)/7_route_rc.sum
	$(call extract_rc,$(BUILD)/7_route.def,$@,$(BUILD)/logs/7_route_rc.log)

$(BUILD)/final.spef: $(SUMS)/final_spef.sum
	$(call extract_rc,$(BUILD)/final.def,$@,$(BUILD)/logs/final_spef.log)

# the last violations are mended on the routed database
$(BUILD)/7_eco.odb: $(SUMS)/7_eco.sum
	$(call lay_out,$(FLOW)/eco.tcl,$(BUILD)/logs/7_eco.log)

$(BUILD)/8_final.odb: $(SUMS)/8_final.sum
	$(call lay_out,$(FLOW)/finish.tcl,$(BUILD)/logs/8_final.log)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/8_final.odb
	@test -f $@

# timing of the final layout
$(REPORTS)/8_final_summary.txt: $(SUMS)/8_final_report.sum
	$(call lay_out,$(FLOW)/report.tcl,$(BUILD)/logs/8_final_report.log)

$(BUILD)/final.gds: $(SUMS)/final_gds.sum
	$(call stream,$(BUILD)/final.def,$@,$(BUILD)/logs/final_gds.log)
