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

# ports, arcs and corner order of the views and the abstract's pins, edges and M7 tracks, and the same check
# on views with a port dropped, the slow and fast corners swapped and a pin moved to the north edge
check-views: $(VIEW_FILES)
	@env VIEW_DIR=$(VIEWS) $(call lay_out,scripts/check_views.tcl,$(BUILD)/logs/check_views.log); status=$$?; \
	grep -E '^(FAIL|PASS|abstract:|inputs that|corner|slow|typical|fast|clock-to-output)' $(BUILD)/logs/check_views.log; exit $$status

check-views-bad: $(VIEW_FILES)
	@rm -rf $(BUILD)/views_bad
	@tclsh tests/cases/views_bad.tcl $(VIEWS) $(BUILD)/views_bad
	@if env VIEW_DIR=$(BUILD)/views_bad $(call lay_out,scripts/check_views.tcl,$(BUILD)/logs/check_views_bad.log); \
	then echo "the views check passed bad views"; exit 1; \
	elif grep -q '^FAIL: slow: no pin msk_vote' $(BUILD)/logs/check_views_bad.log && \
	    grep -q '^FAIL: clock-to-output of .* not ordered' $(BUILD)/logs/check_views_bad.log && \
	    grep -q '^FAIL: abstract: pins on the north edge: mem_a_valid$$' $(BUILD)/logs/check_views_bad.log; \
	then grep '^FAIL' $(BUILD)/logs/check_views_bad.log; echo "the views check failed on the bad case, as it must"; \
	else tail -n 5 $(BUILD)/logs/check_views_bad.log; echo "the views check stopped without a verdict"; exit 1; fi

# The hand-off constraints of each mode and corner: the committed ones as the timer holds them on the routed
# block, read as sign-off reads them with the one corner loaded and the kit's LEF, with each port delay's
# reference register named. The same session records the committed constraints' slacks for the hand-off check.
MODES := func shift
OPENROAD := openroad
STA := sta
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_CASES := $(foreach mode,$(MODES),$(VIEW_CORNERS:%=$(mode)_%))
HANDOFF_SDCS := $(HANDOFF_CASES:%=$(VIEWS)/$(TOP)_%.sdc)
case_mode = $(firstword $(subst _, ,$(1)))
case_corner = $(lastword $(subst _, ,$(1)))
.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDCS)

# $(call time_block,timer,case,netlist and parasitics,constraints,result without suffix,script)
define time_block
env PLATFORM_DIR=$(PLATFORM_DIR) SLACK_MODE=$(call case_mode,$(2)) SLACK_CORNER=$(call case_corner,$(2)) \
    SLACK_NETLIST=$(word 1,$(3)) SLACK_SPEF=$(word 2,$(3)) SLACK_SDC=$(4) SLACK_RESULT=$(5).txt $(1) -exit -no_init \
    -no_splash -threads 1 $(6) > $(5).log 2>&1 || { tail -n 5 $(5).log; exit 1; }
endef
BLOCK_ROUTED := $(BUILD)/8_final.v $(BUILD)/final.spef

WRITER := scripts/handoff_sdc.tcl
COMMITTED_SDC = constraints/$(call case_mode,$*).sdc
COMMITTED = $(HANDOFF_CHECK)/committed_$*
$(foreach case,$(HANDOFF_CASES),$(eval $(SUMS)/handoff_sdc_$(case).sum: $(WRITER) $(BLOCK_ROUTED) \
    scripts/handoff_slack.tcl constraints/$(call case_mode,$(case)).sdc))
$(HANDOFF_CHECK)/committed_%.txt $(VIEWS)/$(TOP)_%.sdc: $(SUMS)/handoff_sdc_%.sum
	@mkdir -p $(VIEWS) $(HANDOFF_CHECK)
	@env HANDOFF_SDC=$(VIEWS)/$(TOP)_$*.sdc $(call time_block,$(OPENROAD),$*,$(BLOCK_ROUTED),$(COMMITTED_SDC),$(COMMITTED),$(WRITER))
	@grep -E '^(reference|handoff):' $(COMMITTED).log

# the hand-off set for the cluster: layout, abstract, timing models, netlist without physical cells,
# parasitics, the constraints of both modes at each corner, the settings of every stage, the tool versions and a manifest
HANDOFF := $(BUILD)/handoff
HANDOFF_SETTINGS := Makefile design.json tools/tools.mk tools/route.mk tools/synth.tcl $(wildcard flow/*.tcl flow/*.mk) \
    $(MODES:%=constraints/%.sdc) scripts/netlist.tcl scripts/extract.tcl scripts/gds.py scripts/views.tcl \
    scripts/abstract.tcl scripts/handoff_sdc.tcl signoff/$(TOP).toml signoff/$(TOP).limits.toml
HANDOFF_KIT := $(GDS_LEFS) $(GDS_CELLS) $(wildcard $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_*_nldm_2*.lib*)) \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_*_nldm_2*.lib*) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl
HANDOFF_VERSIONS = $(TOOL_VERSIONS); echo "openroad $$($(OPENROAD) -version)"; echo "sta $$($(STA) -version)"; \
    echo "klayout $$($(KLAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)') (Python module)"; signoff --version
HANDOFF_FILES := $(VIEW_FILES) $(HANDOFF_SDCS) $(BUILD)/final.gds $(BUILD)/8_final.v $(BUILD)/final.spef $(HANDOFF_SETTINGS)
# the hand-off's timing sessions each take one thread, so they run four at a time
HANDOFF_JOBS := 4
.PHONY: handoff handoff-compare
handoff:
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF)/SHA256SUMS

$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF) $(HANDOFF).new && mkdir -p $(HANDOFF).new/settings
	@cp $(VIEW_FILES) $(HANDOFF_SDCS) $(HANDOFF).new/
	@cp $(BUILD)/final.gds $(HANDOFF).new/$(TOP).gds
	@cp $(BUILD)/8_final.v $(HANDOFF).new/$(TOP).v
	@cp $(BUILD)/final.spef $(HANDOFF).new/$(TOP).spef
	@cp --parents $(HANDOFF_SETTINGS) $(HANDOFF).new/settings/
	@set -e; { echo "source $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	    git status --porcelain --untracked-files=no -- $(HANDOFF_SETTINGS) 2>/dev/null | sed 's/^.. /  changed: /'; \
	    $(HANDOFF_VERSIONS); echo "kit $(PLATFORM_DIR)"; sha256sum $(HANDOFF_KIT) | sed 's/^/  /'; } \
	    > $(HANDOFF).new/versions.txt
	@cd $(HANDOFF).new && find . -type f ! -name 'SHA256SUMS*' -printf '%P\n' | LC_ALL=C sort | xargs sha256sum \
	    > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@mv $(HANDOFF).new $(HANDOFF) && ls -l $(HANDOFF) && sed -n '1,/^kit /p' $(HANDOFF)/versions.txt

# Each hand-off constraint file in a fresh sta session with the hand-off netlist and parasitics and the kit's
# Liberty alone, against the committed constraints' slacks.
BLOCK_HANDOFF := $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef
$(HANDOFF_CHECK)/handoff_%.txt: $(HANDOFF)/SHA256SUMS scripts/handoff_slack.tcl
	@mkdir -p $(@D)
	@$(call time_block,$(STA),$*,$(BLOCK_HANDOFF),$(HANDOFF)/$(TOP)_$*.sdc,$(basename $@),scripts/handoff_slack.tcl)

.PHONY: check-handoff check-handoff-bad
check-handoff:
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-compare

handoff-compare: $(HANDOFF_CASES:%=$(HANDOFF_CHECK)/committed_%.txt) $(HANDOFF_CASES:%=$(HANDOFF_CHECK)/handoff_%.txt)
	@tclsh scripts/check_handoff.tcl $(HANDOFF) $(HANDOFF_CHECK) $(HANDOFF_CHECK) $(HANDOFF_CASES) \
	    > $(HANDOFF_CHECK)/check.log 2>&1; status=$$?; cat $(HANDOFF_CHECK)/check.log; exit $$status

# the same check on func constraints with the setup delay of iss_valid dropped and a load on a port that
# does not exist, at the slow corner
BAD_SDC := $(HANDOFF_CHECK)/bad/$(TOP)_func_slow.sdc
check-handoff-bad: $(HANDOFF)/SHA256SUMS $(HANDOFF_CHECK)/committed_func_slow.txt
	@rm -rf $(HANDOFF_CHECK)/bad && mkdir -p $(HANDOFF_CHECK)/bad
	@tclsh tests/cases/handoff_bad.tcl $(HANDOFF)/$(TOP)_func_slow.sdc $(BAD_SDC)
	@$(call time_block,$(STA),func_slow,$(BLOCK_HANDOFF),$(BAD_SDC),$(HANDOFF_CHECK)/bad/handoff_func_slow,scripts/handoff_slack.tcl)
	@if tclsh scripts/check_handoff.tcl $(HANDOFF) $(HANDOFF_CHECK) $(HANDOFF_CHECK)/bad func_slow \
	    > $(HANDOFF_CHECK)/bad/check.log 2>&1; \
	then echo "the hand-off check passed bad constraints"; exit 1; \
	elif grep -q '^FAIL: func slow: iss_valid setup' $(HANDOFF_CHECK)/bad/check.log && \
	    grep -q '^FAIL: func slow: reading the hand-off constraints warned' $(HANDOFF_CHECK)/bad/check.log; \
	then grep '^FAIL' $(HANDOFF_CHECK)/bad/check.log; echo "the hand-off check failed on the bad case, as it must"; \
	else tail -n 5 $(HANDOFF_CHECK)/bad/check.log; echo "the hand-off check stopped without a verdict"; exit 1; fi
