THREADS ?= 8
TOP := vlane
BUILD := build/$(TOP)
REPORTS := $(BUILD)/reports
SUMS := $(BUILD)/sums
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FUNC_SDC := constraints/func.sdc
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl tools/tools.mk

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place picture check-floorplan check-floorplan-bad clean-flow FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb

# content sums: a stage runs again only when the sum of its inputs changes
$(SUMS)/%.sum: FORCE
	@mkdir -p $(@D) $(REPORTS) $(BUILD)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(SUMS)/1_synth.sum: $(DESIGN_FILES) $(wildcard design.json) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
$(SUMS)/2_floorplan.sum: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC)
$(SUMS)/3_pdn.sum: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
$(SUMS)/4_scan.sum: $(BUILD)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON) $(FUNC_SDC)
$(SUMS)/5_place.sum: $(BUILD)/4_scan.odb flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(BUILD)/1_synth.v: $(SUMS)/1_synth.sum
	@test -n "$(DESIGN_FILES)" || { echo "no design files: design.json is missing"; exit 1; }
	@printf '%s\n' $(DESIGN_FILES) > $(BUILD)/1_synth.files
	$(call synthesize,$@,$(BUILD)/1_synth.files,$(BUILD)/logs/1_synth.log)

$(BUILD)/2_floorplan.odb: $(SUMS)/2_floorplan.sum
	$(call lay_out,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)

$(BUILD)/3_pdn.odb: $(SUMS)/3_pdn.sum
	$(call lay_out,flow/pdn.tcl,$(BUILD)/logs/3_pdn.log)

$(BUILD)/4_scan.odb: $(SUMS)/4_scan.sum
	$(call lay_out,flow/scan.tcl,$(BUILD)/logs/4_scan.log)

$(BUILD)/5_place.odb: $(SUMS)/5_place.sum
	$(call lay_out,flow/place.tcl,$(BUILD)/logs/5_place.log)

$(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@

# layout picture of the last placed stage
picture: $(BUILD)/$(TOP).png
$(BUILD)/$(TOP).png: $(BUILD)/5_place.def scripts/picture.tcl
	$(call draw,scripts/picture.tcl,$(BUILD)/logs/picture.log)

# floorplan targets on the placed design, and the same check on a known bad case
check-floorplan: $(BUILD)/5_place.odb
	@$(call lay_out,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan.log); status=$$?; \
	grep -E '^(FAIL|PASS)' $(BUILD)/logs/check_floorplan.log; exit $$status

check-floorplan-bad: $(BUILD)/5_place.odb
	@if env CHECK_CASE=tests/cases/floorplan_bad.tcl $(call lay_out,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan_bad.log); \
	then echo "the check passed a bad floorplan"; exit 1; \
	else grep '^FAIL' $(BUILD)/logs/check_floorplan_bad.log; echo "the check failed on the bad case, as it must"; fi

clean-flow:
	rm -rf $(BUILD)
