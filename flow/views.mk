# timing views of the routed block, each corner in a session of its own, and its abstract from the typical one
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib) $(VIEWS)/$(TOP).lef

.PHONY: views check-views check-views-bad
views: $(VIEW_FILES)

$(foreach corner,$(VIEW_CORNERS),$(eval $(SUMS)/views_$(corner).sum: $(BUILD)/8_final.odb $(BUILD)/final.spef \
    scripts/views.tcl scripts/abstract.tcl $(FLOW_COMMON) $(FUNC_SDC)))
$(VIEWS)/$(TOP)_%.lib: $(SUMS)/views_%.sum
	@mkdir -p $(@D)
	env VIEW_CORNER=$* $(call lay_out,scripts/views.tcl,$(BUILD)/logs/views_$*.log)

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_typical.lib
	@test -f $@

# ports, arcs and corner order of the views and the abstract's pins and M7 tracks, and the same check on
# views with a port dropped and the slow and fast corners swapped
check-views: $(VIEW_FILES)
	@env VIEW_DIR=$(VIEWS) $(call lay_out,scripts/check_views.tcl,$(BUILD)/logs/check_views.log); status=$$?; \
	grep -E '^(FAIL|PASS|abstract:|inputs that|corner|slow|typical|fast|clock-to-output)' $(BUILD)/logs/check_views.log; exit $$status

check-views-bad: $(VIEW_FILES)
	@rm -rf $(BUILD)/views_bad
	@tclsh tests/cases/views_bad.tcl $(VIEWS) $(BUILD)/views_bad
	@if env VIEW_DIR=$(BUILD)/views_bad $(call lay_out,scripts/check_views.tcl,$(BUILD)/logs/check_views_bad.log); \
	then echo "the views check passed bad views"; exit 1; \
	elif grep -q '^FAIL: slow: no pin msk_vote' $(BUILD)/logs/check_views_bad.log && \
	    grep -q '^FAIL: clock-to-output of .* not ordered' $(BUILD)/logs/check_views_bad.log; \
	then grep '^FAIL' $(BUILD)/logs/check_views_bad.log; echo "the views check failed on the bad case, as it must"; \
	else tail -n 5 $(BUILD)/logs/check_views_bad.log; echo "the views check stopped without a verdict"; exit 1; fi

# the hand-off set for the cluster: layout, abstract, timing models, netlist without physical cells,
# parasitics and the constraints of both modes
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(VIEW_FILES) $(BUILD)/final.gds $(BUILD)/8_final.v $(BUILD)/final.spef constraints/func.sdc \
    constraints/shift.sdc
.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@cp $(VIEW_FILES) $(HANDOFF)/
	@cp $(BUILD)/final.gds $(HANDOFF)/$(TOP).gds
	@cp $(BUILD)/8_final.v $(HANDOFF)/$(TOP).v
	@cp $(BUILD)/final.spef $(HANDOFF)/$(TOP).spef
	@cp constraints/func.sdc $(HANDOFF)/$(TOP)_func.sdc
	@cp constraints/shift.sdc $(HANDOFF)/$(TOP)_shift.sdc
	@cd $(HANDOFF) && sha256sum * > SHA256SUMS && ls -l
