# Release 2.1: release 2.0's netlist on a new layout, its clock gates copied into the clock tree and the gates'
# test enables on a scan_en tree of their own. Its sources are release 2.0's; its flow is flow21/, which runs
# release 2.0's scripts for the floorplan, power grid, scan and fill.
R21 := build/vlane_2_1
R21_SRC := $(R21)/src
R21_DESIGN_FILES := $(addprefix $(R21_SRC)/,$(ECO_SOURCES))

ifeq ($(RELEASE)$(ECO_LAYOUT),)
.PHONY: r21-src
r21-src: $(R21_SRC)/design.json

$(R21)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(R21)/sums/src.sum: design.json $(ECO_SOURCES) $(ECO_BENCH) $(R2_PATCHES) flow21/release.mk
$(R21_SRC)/design.json: $(R21)/sums/src.sum
	@test -n "$(ECO_SOURCES)" || { echo "no design files: design.json is missing"; exit 1; }
	@rm -rf $(R21_SRC)
	@mkdir -p $(R21_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_BENCH) $(R21_SRC)/
	@set -e; for patch in $(R2_PATCHES); do patch -p1 -F 0 --no-backup-if-mismatch -d $(R21_SRC) < $$patch; done
	python3 -c 'import json, sys; folder = sys.argv[1]; design = json.load(open("design.json")); \
	    design["files"] = [folder + "/" + name for name in design["files"]]; \
	    bench = design["bench"]; bench["files"] = [folder + "/" + name for name in bench["files"]]; \
	    bench["inc"] = [folder + "/" + name for name in bench["inc"]]; bench["plusargs"] += sys.argv[3:]; \
	    design["flow"]["config"] = "flow21/settings.tcl"; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(R21_SRC) $@ $(R2_TESTS)
endif

R21_MAKE = $(MAKE) --no-print-directory RELEASE=2.1 FLOW=flow21 BUILD=$(R21) SCAN=$(R21)/scan \
    SCAN_BENCH=$(R21_SRC)/tb/scan SIGNOFF_NAME=$(TOP)_2_1 DESIGN_FILES="$(R21_DESIGN_FILES)"

ifeq ($(RELEASE)$(ECO_LAYOUT),)
# release 2.1's layout to its GDS, and any other target of its build folder as r21-step-TARGET
.PHONY: r21-layout signoff-2-1
r21-layout: r21-src
	@$(R21_MAKE) gds

r21-step-%: r21-src
	@$(R21_MAKE) $*

# Release 2.0's layout and views, which the frozen check and the abstract comparison read, and release 2.1's,
# side by side, then release 2.1's sign-off with the project's own checks. SIGNOFF_ARGS=--record renews its
# rows of runs/signoff.csv.
.PHONY: r20-views
r20-views: r2-src
	@$(R2_MAKE) gds views

signoff-2-1:
	@$(MAKE) --no-print-directory -j 2 r20-views r21-layout
	@$(R21_MAKE) signoff
endif

ifeq ($(RELEASE),2.1)
# the stages that flow21/ hands to release 2.0's scripts read these too
FLOW2_READ := $(wildcard flow2/*.tcl) flow/settings.tcl flow/eco_settings.tcl flow/eco_spares.tcl
$(addprefix $(SUMS)/,2_floorplan.sum 3_pdn.sum 4_scan.sum 5_place.sum 6_cts.sum 7_route.sum 7_eco.sum 8_final.sum \
    8_final_report.sum): $(FLOW2_READ)
$(SUMS)/6_cts.sum: flow21/clock_sizes.tcl tools/clock_tree.tcl
$(SUMS)/7_route.sum: flow21/clock_sizes.tcl tools/layout_options.tcl
$(SUMS)/7_eco.sum: tools/layout_options.tcl
HANDOFF_SETTINGS += $(FLOW2_READ) scripts/pin_places.py eco/rtl_2_0.patch $(wildcard flow21/*.tcl flow21/*.mk) \
    tools/clock_tree.tcl tools/layout_options.tcl signoff/$(TOP)_2_1.toml
endif

ifeq ($(RELEASE),2.1)
# the clock report's bad case: the clk tree buffer with the most clock pins cut to the smallest size, since
# release 2.1's axi_clk root drives too little for release 2.0's case to break the limit
CLOCK_BAD_CASE := tests/cases/clock_slew_bad_2_1.tcl
CLOCK_BAD_CLOCK := clk

# the proof of the routed netlist against the RTL, open while signoff/pending lists it
.PHONY: check-equiv
check-equiv:
	@status=0; $(MAKE) --no-print-directory equiv || status=1; $(call own_pending,equiv); exit $$status
endif

ifeq ($(RELEASE),2.1)
# the layout picture and the placed cells by unit of release 2.1, for its record
.PHONY: record-pictures
record-pictures: $(BUILD)/$(TOP).png $(BUILD)/final.def scripts/unit_picture.py
	convert $< -resize 800x -colors 64 +profile '*' -define png:exclude-chunk=date,time \
	    -set comment 'made by scripts/picture.tcl (make r21-step-record-pictures)' runs/$(TOP)_2_1.png
	python3 scripts/unit_picture.py --def $(BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef --out runs/$(TOP)_2_1_units.png
endif

ifeq ($(RELEASE)$(ECO_LAYOUT),)
# release 2.1's function checks, for make check
.PHONY: check-function-2-1
check-function-2-1: r21-src
	@mkdir -p $(CHECK)
	@{ signoff run signoff/$(TOP)_2_1.toml -j $(THREADS) --only $(CHECK_FUNCTION) --out $(CHECK)/function_2_1; \
	    echo $$? > $(CHECK)/function_2_1.status; } 2>&1 | tee $(CHECK)/function_2_1.log
	$(call judge_signoff,function_2_1)
endif

ifneq ($(filter 2.0 2.1,$(RELEASE)),)
# scan_en's arrival at the clock gates' test enables and the macros' enables
.PHONY: scan-en-arrival
scan-en-arrival: $(BUILD)/8_final.odb $(BUILD)/final.spef
	@mkdir -p $(BUILD)/logs
	@env ARRIVAL_INPUT=$< $(call lay_out,scripts/scan_en_arrival.tcl,$(BUILD)/logs/scan_en_arrival.log); status=$$?; \
	if grep -q '^scan_en at SS' $(BUILD)/logs/scan_en_arrival.log; then sed -n '/^scan_en at SS/,$$p' $(BUILD)/logs/scan_en_arrival.log; \
	else tail -n 5 $(BUILD)/logs/scan_en_arrival.log; status=1; fi; exit $$status

# the ten clock-tree nets whose routed wire most exceeds the estimate that the tree was sized on
.PHONY: clock-wire
clock-wire: $(BUILD)/6_cts.def $(BUILD)/final.def scripts/clock_wire.py
	@python3 scripts/clock_wire.py --estimate $(BUILD)/6_cts.def --routed $(BUILD)/final.def

# clock arrival of the clock gates and of the gated and ungated flops against the flops' mean, at each corner
.PHONY: gate-arrivals
gate-arrivals: $(BUILD)/8_final.odb $(BUILD)/final.spef
	@mkdir -p $(BUILD)/logs
	@env ARRIVAL_INPUT=$< $(call lay_out,scripts/gate_arrivals.tcl,$(BUILD)/logs/gate_arrivals.log); status=$$?; \
	if grep -q '^clock arrival of clk' $(BUILD)/logs/gate_arrivals.log; then sed -n '/^clock arrival of clk/,$$p' $(BUILD)/logs/gate_arrivals.log; \
	else tail -n 5 $(BUILD)/logs/gate_arrivals.log; fi; exit $$status
endif

# the slack share against release 2.0's and the extra bench's own runs (flow21/checks.mk); the test enables and the
# scan shift with the gates' enables held low (flow21/test_enable.mk)
include flow21/checks.mk
include flow21/test_enable.mk

ifeq ($(RELEASE),2.1)
SIGNOFF_OWN += gate-arrivals slack-share-bar slack-share-bad leakage check-test-enable check-test-enable-bad \
    check-scan-gates-closed check-scan-gates-closed-bad
endif
