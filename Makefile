THREADS ?= 8
TOP := vlane
BUILD := build/$(TOP)
REPORTS := $(BUILD)/reports
SUMS := $(BUILD)/sums
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FUNC_SDC := constraints/func.sdc
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
# release 2.0 builds with its own flow scripts (FLOW=flow2), releases 2.1 and 2.2 with flow21/; the earlier
# releases keep flow/
FLOW ?= flow
FLOW21_RELEASES := 2.1 2.2
FLOW_COMMON := $(FLOW)/settings.tcl $(FLOW)/setup.tcl tools/tools.mk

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
$(SUMS)/2_floorplan.sum: $(BUILD)/1_synth.v $(FLOW)/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC)
$(SUMS)/3_pdn.sum: $(BUILD)/2_floorplan.odb $(FLOW)/pdn.tcl $(FLOW_COMMON)
$(SUMS)/4_scan.sum: $(BUILD)/3_pdn.odb $(FLOW)/scan.tcl $(FLOW_COMMON) $(FUNC_SDC)
$(SUMS)/5_place.sum: $(BUILD)/4_scan.odb $(FLOW)/place.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(BUILD)/1_synth.v: $(SUMS)/1_synth.sum
	@test -n "$(DESIGN_FILES)" || { echo "no design files: design.json is missing"; exit 1; }
	@printf '%s\n' $(DESIGN_FILES) > $(BUILD)/1_synth.files
	$(call synthesize,$@,$(BUILD)/1_synth.files,$(BUILD)/logs/1_synth.log)

$(BUILD)/2_floorplan.odb: $(SUMS)/2_floorplan.sum
	$(call lay_out,$(FLOW)/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)

$(BUILD)/3_pdn.odb: $(SUMS)/3_pdn.sum
	$(call lay_out,$(FLOW)/pdn.tcl,$(BUILD)/logs/3_pdn.log)

$(BUILD)/4_scan.odb: $(SUMS)/4_scan.sum
	$(call lay_out,$(FLOW)/scan.tcl,$(BUILD)/logs/4_scan.log)

$(BUILD)/5_place.odb: $(SUMS)/5_place.sum
	$(call lay_out,$(FLOW)/place.tcl,$(BUILD)/logs/5_place.log)

$(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@

# layout picture of the routed block: macros, placed cells and pins
PICTURE_STAGE := final
PICTURE_DEF = $(BUILD)/$(PICTURE_STAGE).def
picture: $(BUILD)/$(TOP).png
$(BUILD)/$(TOP).png: $(PICTURE_DEF) scripts/picture.tcl
	@mkdir -p $(BUILD)/logs
	env PICTURE_DEF=$(PICTURE_DEF) $(call draw,scripts/picture.tcl,$(BUILD)/logs/picture.log)

# the README's copy, 640 pixels wide in 64 colours
.PHONY: doc-picture unit-picture
doc-picture: $(BUILD)/$(TOP).png
	convert $< -resize 640x -colors 64 +profile '*' -define png:exclude-chunk=date,time \
	    -set comment 'made by scripts/picture.tcl (make doc-picture)' doc/$(TOP).png

# placed cells coloured by unit, for the run records
unit-picture: $(PICTURE_DEF) scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $(PICTURE_DEF) --lef-dir $(PLATFORM_DIR)/lef --out runs/$(TOP)_units.png

# floorplan targets, taps, the M7 reservation and the scan chains on the final layout, and the same check on a
# known bad case
FLOORPLAN_STAGE := 8_final
check-floorplan: $(BUILD)/$(FLOORPLAN_STAGE).odb
	@env CHECK_STAGE=$(FLOORPLAN_STAGE) $(call lay_out,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan.log); status=$$?; \
	grep -E '^(FAIL|PASS)' $(BUILD)/logs/check_floorplan.log; exit $$status

check-floorplan-bad: $(BUILD)/$(FLOORPLAN_STAGE).odb
	@if env CHECK_STAGE=$(FLOORPLAN_STAGE) CHECK_CASE=tests/cases/floorplan_bad.tcl $(call lay_out,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan_bad.log); \
	then echo "the check passed a bad floorplan"; exit 1; \
	else grep '^FAIL' $(BUILD)/logs/check_floorplan_bad.log; echo "the check failed on the bad case, as it must"; fi

clean-flow:
	rm -rf $(BUILD)

# slack, router violations, unrouted nets and check_setup of the final layout, against zero unless signoff/pending
# lists the figure, and the same check, with no pending list, on a summary with a negative slack
.PHONY: check-flow check-flow-bad
check-flow: $(REPORTS)/8_final_summary.txt
	@tclsh scripts/check_flow.tcl $< signoff/pending

check-flow-bad: $(REPORTS)/8_final_summary.txt
	@sed 's/^setup_wns_slow_ps .*/setup_wns_slow_ps -1.0/' $< > $(REPORTS)/8_final_summary_bad.txt
	@if tclsh scripts/check_flow.tcl $(REPORTS)/8_final_summary_bad.txt /dev/null; \
	then echo "the flow check passed a negative slack"; exit 1; \
	elif tclsh scripts/check_flow.tcl $(REPORTS)/8_final_summary_bad.txt /dev/null | grep -q '^FAIL: setup_wns_slow_ps'; \
	then echo "the flow check failed on the bad case, as it must"; \
	else echo "the flow check stopped without a verdict"; exit 1; fi

# netlists of layout stages, without taps, fill and decaps
NETLIST_STAGES := 5_place 8_final
$(foreach stage,$(NETLIST_STAGES),$(eval $(SUMS)/$(stage)_netlist.sum: $(BUILD)/$(stage).odb scripts/netlist.tcl $(FLOW_COMMON)))
$(NETLIST_STAGES:%=$(BUILD)/%.v): $(BUILD)/%.v: $(SUMS)/%_netlist.sum
	env NETLIST_STAGE=$* $(call lay_out,scripts/netlist.tcl,$(BUILD)/logs/$*_netlist.log)

# equivalence of the routed netlist with the rtl
EQUIV_NETLIST := $(BUILD)/8_final.v
include tools/equiv.mk

.PHONY: check check-function check-early check-vt check-vt-bad equiv count-pipes
equiv: $(EQUIV)/equivalent
	@cat $<

# slvt share of the standard cells, and the same check on a known bad case
VT_STAGE := 8_final
check-vt: $(BUILD)/$(VT_STAGE).odb
	@env VT_INPUT=$< $(call lay_out,scripts/vt_share.tcl,$(BUILD)/logs/vt_share.log); status=$$?; \
	grep -E '^(PASS|FAIL)' $(BUILD)/logs/vt_share.log; exit $$status

check-vt-bad: $(BUILD)/$(VT_STAGE).odb
	@if env VT_INPUT=$< VT_CASE=tests/cases/vt_share_bad.tcl $(call lay_out,scripts/vt_share.tcl,$(BUILD)/logs/vt_share_bad.log); \
	then echo "the check passed a bad mix"; exit 1; \
	elif grep '^FAIL: SLVT' $(BUILD)/logs/vt_share_bad.log; then echo "the check failed on the bad case, as it must"; \
	else echo "the check stopped without a verdict"; exit 1; fi

# cell count at two and four pipes, each synthesized on its own
COUNT_PIPES := 2 4
$(foreach pipes,$(COUNT_PIPES),$(eval $(SUMS)/count_p$(pipes).sum: $(DESIGN_FILES) $(wildcard design.json) \
    tools/synth.tcl tools/synth_variant.tcl tools/equiv.mk $(FUNC_SDC)))
build/count-p%/synth.v: $(SUMS)/count_p%.sum
	@mkdir -p $(@D)
	@printf '%s\n' $(DESIGN_FILES) > $(@D)/synth.files
	$(call synthesize_variant,$@,$(@D)/synth.files,$(@D)/synth.log,$(@D),PIPES=$*,)

count-pipes: $(foreach pipes,$(COUNT_PIPES),build/count-p$(pipes)/synth.v)
	@for pipes in $(COUNT_PIPES); do \
	    awk -v pipes=$$pipes '$$NF == "cells" { cells = $$1; area = $$2 } /fakeregfile/ { macros += $$2 } \
	        END { printf "PIPES = %d: %d cells, %.1f um2, %.1f um2 without the macros\n", pipes, cells, area, area - macros }' \
	        build/count-p$$pipes/synth_cells.txt; \
	done

# scan shift through every chain, and no unknown control output after reset, on the routed netlist
SIM_NETLIST := $(BUILD)/8_final.v
SCAN := build/scan
SIM_KIT := $(PLATFORM_DIR)/verilog/stdcell
SIM_MACROS := sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v
SCAN_BENCH ?= tb/scan
include tools/sim.mk

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad

# lvt and slvt cell models, renamed from the kit's rvt ones
$(SCAN)/models/made: scripts/sim_models.tcl $(wildcard $(SIM_KIT)/asap7sc7p5t_*_RVT_*.v)
	@rm -rf $(@D)
	tclsh scripts/sim_models.tcl $(SIM_KIT) $(@D)
	@touch $@

# the flow may write its netlist again while a check runs, so the checks read a copy
$(SCAN)/netlist.v: $(SIM_NETLIST)
	@mkdir -p $(@D)
	@cp $< $@.new && mv $@.new $@

# $(call shift_chains,netlist,folder): trace the chains in the netlist, then shift a pattern through them
define shift_chains
mkdir -p $(2) && rm -f $(2)/chains.svh; \
tclsh scripts/scan_trace.tcl $(1) $(2)/chains.svh $(SCAN)/models/*.v $(SIM_MACROS) > $(2)/trace.log 2>&1; traced=$$?; \
cat $(2)/trace.log; \
printf '%s\n' $(SCAN)/models/*.v $(SIM_MACROS) $(1) $(SCAN_BENCH)/vlane_scan_tb.sv > $(2)/shift.f; \
$(call simulate_netlist,vlane_scan_tb,$(2)/shift.f,$(SCAN_BENCH) $(2),$(2)/shift.log); shifted=$$?; \
grep -E '^(chain|FAIL|PASS)' $(2)/shift.log; \
test $$traced -eq 0 && test $$shifted -eq 0 && grep -q '^PASS' $(2)/shift.log
endef

# $(call run_from_x,netlist,folder): reset from X at the minimum lengths, a little traffic, no control output unknown
define run_from_x
mkdir -p $(2); \
printf '%s\n' $(SCAN)/models/*.v $(SIM_MACROS) $(1) $(SCAN_BENCH)/vlane_xprop_tb.sv > $(2)/xprop.f; \
$(call simulate_netlist,vlane_xprop_tb,$(2)/xprop.f,$(SCAN_BENCH),$(2)/xprop.log); status=$$?; \
grep -E '^(ID|vote|no |FAIL|PASS)|unknown| is [xz]' $(2)/xprop.log; \
test $$status -eq 0 && grep -q '^PASS' $(2)/xprop.log
endef

check-scan: $(SCAN)/models/made $(SCAN)/netlist.v
	@start=$$(date +%s); $(call shift_chains,$(SCAN)/netlist.v,$(SCAN)/chains); status=$$?; \
	echo "scan check after $$(( $$(date +%s) - start )) s"; exit $$status

check-scan-bad: $(SCAN)/models/made $(SCAN)/netlist.v
	@mkdir -p $(SCAN)/swapped
	@tclsh tests/cases/scan_swap.tcl $(SCAN)/netlist.v $(SCAN)/swapped/netlist.v $(SCAN)/models/*.v $(SIM_MACROS)
	@if $(call shift_chains,$(SCAN)/swapped/netlist.v,$(SCAN)/swapped); \
	then echo "the scan check passed swapped chains"; exit 1; \
	elif grep -q '^FAIL: chain' $(SCAN)/swapped/shift.log; then echo "the scan check failed on the bad case, as it must"; \
	else echo "the scan check stopped without a verdict"; exit 1; fi

check-xprop: $(SCAN)/models/made $(SCAN)/netlist.v
	@start=$$(date +%s); $(call run_from_x,$(SCAN)/netlist.v,$(SCAN)/xprop); status=$$?; \
	echo "four-state reset check after $$(( $$(date +%s) - start )) s"; exit $$status

check-xprop-bad: $(SCAN)/models/made $(SCAN)/netlist.v
	@mkdir -p $(SCAN)/unreset
	@tclsh tests/cases/xprop_no_reset.tcl $(SCAN)/netlist.v $(SCAN)/unreset/netlist.v $(SCAN)/models/*.v $(SIM_MACROS)
	@if $(call run_from_x,$(SCAN)/unreset/netlist.v,$(SCAN)/unreset); \
	then echo "the four-state check passed a register without reset"; exit 1; \
	elif grep -q '^FAIL: msk_valid unknown' $(SCAN)/unreset/xprop.log; then echo "the four-state check failed on the bad case, as it must"; \
	else echo "the four-state check stopped without a verdict"; exit 1; fi

# formal proofs of the two mutants that no test kills and the three branches that no input reaches, outside CI
.PHONY: proofs
proofs:
	tests/proofs/run.sh build/proofs

# continuous integration, in order, to the first failure
CHECK := build/check
# release 2.2's function checks and the extra bench's runs on its RTL (flow22/release.mk) with the bad case on
# release 2.0's, release 2.1's layout with release 2.2's ECO on it, the constraints and taps of release 2.1's
# placement, which release 2.2 keeps, and release 2.2's checks (flow21/release.mk); the benches and layouts of
# the earlier releases are signed off and run outside this list
CHECK_FUNCTION := lock,design,bench,coverage,mutants
CHECK_STEPS := check-function-2-2 gating-checks-2-2 gating-checks-bad r22-layout r21-step-check-early \
    $(addprefix r22-step-,check-flow check-flow-bad check-floorplan check-floorplan-bad check-vt check-vt-bad \
    check-equiv check-equiv-bad check-scan check-scan-bad check-xprop check-xprop-bad clock-report clock-report-bad \
    check-insertion-bad check-hold-buffers check-hold-buffers-bad check-spares check-spares-bad check-test-enable \
    check-test-enable-bad check-scan-gates-closed check-scan-gates-closed-bad slack-share-bar slack-share-bad)

# $(call run_steps,name,steps,stop): make each step, to the first failure when stop is 1
define run_steps
@passed=0; failed=0; left=""; \
for step in $(2); do \
    if [ $$failed -gt 0 ] && [ $(3) -eq 1 ]; then left="$$left $$step"; continue; fi; \
    start=$$(date +%s); echo "$(1): $$step"; \
    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
    else failed=$$((failed + 1)); result=failed; fi; \
    echo "$(1): $$step $$result after $$(( $$(date +%s) - start )) s"; \
done; \
if [ -n "$$left" ]; then echo "$(1): not run after the failure:$$left"; fi; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

check:
	$(call run_steps,check,$(CHECK_STEPS),1)

# a sign-off run passes on exit 0 with PASS, PARTIAL for a part, or OPEN for the pending list alone
define judge_signoff
@verdict=$$(tail -n 1 $(CHECK)/$(1).log); status=$$(cat $(CHECK)/$(1).status); \
case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) test "$$status" = 0 ;; *) false ;; esac
endef

check-function:
	@mkdir -p $(CHECK)
	@{ signoff run signoff/$(TOP).toml -j $(THREADS) --only $(CHECK_FUNCTION) --out $(CHECK)/function; \
	    echo $$? > $(CHECK)/function.status; } 2>&1 | tee $(CHECK)/function.log
	$(call judge_signoff,function)

check-early: $(BUILD)/5_place.def
	@mkdir -p $(CHECK)
	@{ signoff run signoff/$(SIGNOFF_NAME).toml -j $(THREADS) --early $< --out $(CHECK)/early; \
	    echo $$? > $(CHECK)/early.status; } 2>&1 | tee $(CHECK)/early.log
	$(call judge_signoff,early)

# an ECO's layout takes the place of the flow's stages after routing (eco/stages.mk)
ifneq ($(RELEASE),)
include $(FLOW)/stages.mk
else ifeq ($(ECO_LAYOUT),)
include flow/stages.mk
else ifeq ($(ECO_LAYOUT),1.2)
include eco/stages_1_2.mk
else
include eco/stages.mk
endif
include flow/views.mk

# setup slack of the FMA stages and clone groups, and the clock trees, on the final layout, and the clock
# report once more on a known bad case
REPORT_STAGE := 8_final
.PHONY: stage-slack clock-report clock-report-bad
stage-slack: $(BUILD)/$(REPORT_STAGE).odb
	@mkdir -p $(BUILD)/logs
	@env REPORT_INPUT=$< $(call lay_out,scripts/stage_slack.tcl,$(BUILD)/logs/stage_slack.log); status=$$?; \
	if grep -q '^setup slack at' $(BUILD)/logs/stage_slack.log; then sed -n '/^setup slack at/,$$p' $(BUILD)/logs/stage_slack.log; \
	else tail -n 5 $(BUILD)/logs/stage_slack.log; fi; exit $$status

# A check that fails while signoff/pending lists it (key own:$(SIGNOFF_NAME):NAME) is open only when its failure
# is the outcome that the row records: the log holds FAIL lines and every one of them matches the pattern. It then
# prints its failure and the pending row, and does not stop the steps after it. Any other failure stands.
# $(call own_pending,name,log,pattern of the recorded FAIL lines)
define own_pending
if [ $$status -ne 0 ] && grep -q '^own:$(SIGNOFF_NAME):$(1) ' signoff/pending; then \
    if grep -q '^FAIL' $(2) && ! grep '^FAIL' $(2) | grep -qvE '$(3)'; then \
        echo "OPEN: $(1) is on the pending list:"; grep '^own:$(SIGNOFF_NAME):$(1) ' signoff/pending; status=0; \
    else echo "FAIL: $(1) is on the pending list, but not with this failure"; fi; fi
endef

clock-report: $(BUILD)/$(REPORT_STAGE).odb $(BUILD)/final.spef
	@mkdir -p $(BUILD)/logs
	@env REPORT_INPUT=$< $(call lay_out,scripts/clock_report.tcl,$(BUILD)/logs/clock_report.log); status=$$?; \
	if grep -q '^clock insertion delay' $(BUILD)/logs/clock_report.log; then sed -n '/^clock insertion delay/,$$p' $(BUILD)/logs/clock_report.log; \
	else tail -n 5 $(BUILD)/logs/clock_report.log; fi; \
	$(call own_pending,clock_report,$(BUILD)/logs/clock_report.log,^FAIL: [a-z]+ [A-Z]+ [a-z_]+: [0-9]+ tree pins over the [0-9.]+ ps slew limit); \
	exit $$status

CLOCK_BAD_CASE := tests/cases/clock_slew_bad.tcl
CLOCK_BAD_CLOCK := axi_clk
clock-report-bad: $(BUILD)/$(REPORT_STAGE).odb $(BUILD)/final.spef
	@mkdir -p $(BUILD)/logs
	@if env REPORT_INPUT=$< CLOCK_CASE=$(CLOCK_BAD_CASE) $(call lay_out,scripts/clock_report.tcl,$(BUILD)/logs/clock_report_bad.log); \
	then echo "the report passed a weakened clock tree"; exit 1; \
	elif grep '^FAIL: [a-z]* [A-Z]* $(CLOCK_BAD_CLOCK): .* slew limit' $(BUILD)/logs/clock_report_bad.log; then echo "the report failed on the bad case, as it must"; \
	else echo "the report stopped without a verdict"; exit 1; fi

# The whole sign-off of the final layout in both modes and at every corner, then the project's own checks on
# the same layout. Every own step runs, whatever the verdict; SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_NAME ?= $(TOP)
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)
SIGNOFF_OWN := check-flow check-flow-bad check-floorplan check-floorplan-bad check-vt check-vt-bad stage-slack clock-report \
    clock-report-bad check-scan check-scan-bad check-xprop check-xprop-bad check-views check-views-bad handoff check-handoff check-handoff-bad
.PHONY: signoff signoff-run signoff-own
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; exit $$status

signoff-run: gds picture
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@{ signoff run signoff/$(SIGNOFF_NAME).toml -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); \
	    echo $$? > $(SIGNOFF_OUT).status; } 2>&1 | tee $(SIGNOFF_OUT).log
	@verdict=$$(tail -n 1 $(SIGNOFF_OUT).log); status=$$(cat $(SIGNOFF_OUT).status); \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) test "$$status" = 0 ;; *) false ;; esac

signoff-own: gds
	$(call run_steps,signoff,$(SIGNOFF_OWN),0)

# the layout without the clones, and the clone record's figures
include runs/cloning/cloning.mk

# release 1.1: the functional ECO on the release 1.0 layout
include eco/eco.mk
# release 1.2: the metal-only fix on the release 1.1 layout
include eco/eco_1_2.mk
# release 2.0: clock gating and a new layout of release 1.2's function
include flow2/release.mk
# the proof of release 2.0's clock gates and their hand mutants
include flow2/gating.mk
# release 2.1: release 2.0's netlist, its clock gates copied into the clock tree
include flow21/release.mk
# release 2.2: release 2.0's RTL with two repairs, on release 2.1's flow
include flow22/release.mk
