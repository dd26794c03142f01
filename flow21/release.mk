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

ifneq ($(filter $(FLOW21_RELEASES),$(RELEASE)),)
# the stages that flow21/ hands to release 2.0's scripts read these too
FLOW2_READ := $(wildcard flow2/*.tcl) flow/settings.tcl flow/eco_settings.tcl flow/eco_spares.tcl
$(addprefix $(SUMS)/,2_floorplan.sum 3_pdn.sum 4_scan.sum 5_place.sum 6_cts.sum 7_route.sum 7_eco.sum 8_final.sum \
    8_final_report.sum): $(FLOW2_READ)
$(SUMS)/6_cts.sum: flow21/clock_sizes.tcl tools/clock_tree.tcl
$(SUMS)/7_route.sum: flow21/clock_sizes.tcl tools/layout_options.tcl
$(SUMS)/7_eco.sum: tools/layout_options.tcl
HANDOFF_SETTINGS += $(FLOW2_READ) scripts/pin_places.py eco/rtl_2_0.patch $(wildcard flow21/*.tcl flow21/*.mk) \
    tools/clock_tree.tcl tools/layout_options.tcl signoff/$(SIGNOFF_NAME).toml
endif

ifneq ($(filter $(FLOW21_RELEASES),$(RELEASE)),)
# the clock report's bad case: the clk tree buffer with the most clock pins cut to the smallest size, since
# release 2.1's axi_clk root drives too little for release 2.0's case to break the limit
CLOCK_BAD_CASE := tests/cases/clock_slew_bad_2_1.tcl
CLOCK_BAD_CLOCK := clk

# The proof of the routed netlist against the RTL. The pending list can hold only the checker's end with no
# answer (exit 2 with its verdict line); any other end fails, as does a stop before the checker.
.PHONY: check-equiv
check-equiv:
	@rm -f $(EQUIV)/status.txt $(EQUIV)/verdict.txt $(EQUIV)/outcome.log; mkdir -p $(EQUIV); \
	status=0; $(MAKE) --no-print-directory equiv || status=1; \
	if [ $$status -ne 0 ]; then \
	    if [ -s $(EQUIV)/status.txt ] && [ -s $(EQUIV)/verdict.txt ]; then \
	        echo "FAIL: the equivalence checker ended with exit $$(cat $(EQUIV)/status.txt): $$(cat $(EQUIV)/verdict.txt)"; \
	    elif [ -s $(EQUIV)/status.txt ]; then \
	        echo "FAIL: the equivalence checker ended with exit $$(cat $(EQUIV)/status.txt) and no verdict line"; \
	    else echo "FAIL: the proof stopped before the equivalence checker ended"; fi > $(EQUIV)/outcome.log; \
	    cat $(EQUIV)/outcome.log; fi; \
	$(call own_pending,equiv,$(EQUIV)/outcome.log,^FAIL: the equivalence checker ended with exit 2: $(EQUIV_NO_ANSWER)([[:space:]]|$$)); \
	exit $$status

# The same step on the routed netlist with the buffer of one output port made an inverter, in a folder of its
# own: the checker must find the fault, and the step must fail while the pending list holds the proof's row.
EQUIV_BAD := $(BUILD)/equiv_bad
.PHONY: check-equiv-bad
check-equiv-bad: $(BUILD)/8_final.v
	@mkdir -p $(EQUIV_BAD)
	@python3 tests/cases/equiv_inverted_port.py $< $(EQUIV_BAD)/netlist.v s_axi_rvalid
	@if $(MAKE) --no-print-directory check-equiv EQUIV=$(EQUIV_BAD)/proof EQUIV_NETLIST=$(EQUIV_BAD)/netlist.v \
	    > $(EQUIV_BAD)/check.log 2>&1; \
	then tail -n 5 $(EQUIV_BAD)/check.log; echo "the proof step passed a netlist with an inverted output"; exit 1; \
	elif grep -qE '^FAIL: the equivalence checker ended with exit [0-9]+: $(EQUIV_FAULT)([[:space:]]|$$)' $(EQUIV_BAD)/check.log; \
	then grep '^FAIL' $(EQUIV_BAD)/check.log; echo "the proof step failed on the bad case, as it must"; \
	else tail -n 5 $(EQUIV_BAD)/check.log; echo "the proof step stopped without a verdict"; exit 1; fi
endif

ifneq ($(filter $(FLOW21_RELEASES),$(RELEASE)),)
# the layout picture and the placed cells by unit of the release, for its record
RECORD_NAME = $(TOP)_$(subst .,_,$(RELEASE))
.PHONY: record-pictures
record-pictures: $(BUILD)/$(TOP).png $(BUILD)/final.def scripts/unit_picture.py
	convert $< -resize 800x -colors 64 +profile '*' -define png:exclude-chunk=date,time \
	    -set comment 'made by scripts/picture.tcl (make r$(subst .,,$(RELEASE))-step-record-pictures)' runs/$(RECORD_NAME).png
	python3 scripts/unit_picture.py --def $(BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef --out runs/$(RECORD_NAME)_units.png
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

ifneq ($(filter 2.0 $(FLOW21_RELEASES),$(RELEASE)),)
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

ifneq ($(filter $(FLOW21_RELEASES),$(RELEASE)),)
SIGNOFF_OWN += gate-arrivals slack-share-bar slack-share-bad leakage check-test-enable check-test-enable-bad \
    check-scan-gates-closed check-scan-gates-closed-bad
endif
