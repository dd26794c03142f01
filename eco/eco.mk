# The patched copy of the sources: release 1.0's RTL, model and testbench with the patches of eco/ applied,
# and a design description that names the copy. rtl/ itself is never patched.
ECO := build/vlane_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_BENCH := model/vl_model_pkg.sv tb/vlane_tb.sv tb/vlane_tb_tests.svh $(wildcard tb/scan/*)
ECO_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ECO_DESIGN_FILES := $(addprefix $(ECO_SRC)/,$(ECO_SOURCES))
ECO_TESTS := +test=saturation

ifeq ($(ECO_LAYOUT),)
.PHONY: eco-src signoff-eco
eco-src: $(ECO_SRC)/design.json

$(ECO)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# the patches must apply without fuzz, so that a change to the released sources near a patch stops the build
$(ECO)/sums/src.sum: design.json $(ECO_SOURCES) $(ECO_BENCH) $(ECO_PATCHES) eco/eco.mk
$(ECO_SRC)/design.json: $(ECO)/sums/src.sum
	@test -n "$(ECO_SOURCES)" || { echo "no design files: design.json is missing"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_BENCH) $(ECO_SRC)/
	@set -e; for patch in $(ECO_PATCHES); do patch -p1 -F 0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	python3 -c 'import json, sys; folder = sys.argv[1]; design = json.load(open("design.json")); \
	    design["files"] = [folder + "/" + name for name in design["files"]]; \
	    bench = design["bench"]; bench["files"] = [folder + "/" + name for name in bench["files"]]; \
	    bench["inc"] = [folder + "/" + name for name in bench["inc"]]; bench["plusargs"] += sys.argv[3:]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@ $(ECO_TESTS)

# Release 1.0's layout and abstract are made from the committed files, then the ECO on it and the ECO's
# sign-off with the project's own checks. SIGNOFF_ARGS=--record renews the ECO's rows of runs/signoff.csv.
signoff-eco:
	@$(MAKE) --no-print-directory gds views
	@$(MAKE) --no-print-directory eco-src
	@$(ECO_MAKE) signoff

# the ECO's layout alone, to its GDS, on release 1.0's layout as it stands, and any other target of the
# ECO's build folder as eco-step-TARGET (eco-step-handoff, eco-step-check-spares)
ECO_MAKE = $(MAKE) --no-print-directory ECO_LAYOUT=1 BUILD=$(ECO) SCAN=$(ECO)/scan SCAN_BENCH=$(ECO_SRC)/tb/scan SIGNOFF_NAME=$(TOP)_eco \
    DESIGN_FILES="$(ECO_DESIGN_FILES)"
.PHONY: eco-layout
eco-layout: eco-src
	@$(ECO_MAKE) gds

eco-step-%: eco-src
	@$(ECO_MAKE) $*

# the abstract comparison reads release 1.0's abstract as well
eco-step-compare-abstract eco-step-compare-abstract-bad: views
else
# every spare with its inputs tied and its outputs open, in the counts and spread of the specification, and the
# same check on a field with a spare's output on a net, an input untied, a spare free to touch and a cluster gone
.PHONY: check-spares check-spares-bad
check-spares: $(BUILD)/8_final.odb
	@env CHECK_STAGE=8_final $(call lay_out,scripts/check_spares.tcl,$(BUILD)/logs/check_spares.log); status=$$?; \
	grep -E '^(FAIL|PASS)' $(BUILD)/logs/check_spares.log; exit $$status

check-spares-bad: $(BUILD)/8_final.odb
	@if env CHECK_STAGE=8_final CHECK_CASE=tests/cases/spares_bad.tcl \
	    $(call lay_out,scripts/check_spares.tcl,$(BUILD)/logs/check_spares_bad.log); \
	then echo "the spare check passed a bad field"; exit 1; \
	elif grep -q '^FAIL  every spare output is open' $(BUILD)/logs/check_spares_bad.log && \
	    grep -q '^FAIL  every spare input is on its cluster' $(BUILD)/logs/check_spares_bad.log && \
	    grep -q '^FAIL  every spare, tie cell and tie net is dont_touch' $(BUILD)/logs/check_spares_bad.log; \
	then grep '^FAIL' $(BUILD)/logs/check_spares_bad.log | head -n 8; echo "the spare check failed on the bad case, as it must"; \
	else tail -n 5 $(BUILD)/logs/check_spares_bad.log; echo "the spare check stopped without a verdict"; exit 1; fi

# the ECO's abstract against release 1.0's, as the cluster reads them, and the same comparison with a pin of the
# ECO's abstract moved and an obstruction dropped
ABSTRACT_START = $(ECO_START)/views/$(TOP).lef
ABSTRACT_BAD := $(BUILD)/abstract_bad/$(TOP).lef
.PHONY: compare-abstract compare-abstract-bad spare-picture
compare-abstract: $(VIEWS)/$(TOP).lef
	@mkdir -p $(BUILD)/logs
	@tclsh scripts/compare_abstract.tcl $(ABSTRACT_START) $< > $(BUILD)/logs/compare_abstract.log 2>&1; status=$$?; \
	cat $(BUILD)/logs/compare_abstract.log; exit $$status

compare-abstract-bad: $(VIEWS)/$(TOP).lef
	@mkdir -p $(BUILD)/logs $(dir $(ABSTRACT_BAD))
	@tclsh tests/cases/abstract_bad.tcl $< $(ABSTRACT_BAD)
	@if tclsh scripts/compare_abstract.tcl $(ABSTRACT_START) $(ABSTRACT_BAD) > $(BUILD)/logs/compare_abstract_bad.log 2>&1; \
	then echo "the abstract comparison passed a changed abstract"; exit 1; \
	elif grep -q '^FAIL: pin shapes: mem_a_valid .* only in the first$$' $(BUILD)/logs/compare_abstract_bad.log && \
	    grep -q '^FAIL: pin shapes: mem_a_valid .* only in the second$$' $(BUILD)/logs/compare_abstract_bad.log && \
	    grep -q '^FAIL: obstructions: M4 .* only in the first$$' $(BUILD)/logs/compare_abstract_bad.log; \
	then grep '^FAIL' $(BUILD)/logs/compare_abstract_bad.log; echo "the abstract comparison failed on the bad case, as it must"; \
	else tail -n 5 $(BUILD)/logs/compare_abstract_bad.log; echo "the abstract comparison stopped without a verdict"; exit 1; fi

# the spare field and the cells that the ECO added, on its final layout, for the run records
spare-picture: $(BUILD)/final.def scripts/spare_picture.py scripts/unit_picture.py
	python3 scripts/spare_picture.py --def $(BUILD)/final.def --start-def $(ECO_START)/final.def \
	    --lef-dir $(PLATFORM_DIR)/lef --out runs/eco_1_1_spares.png

# the frozen table's exceptions of the ECO configuration, from this layout's list of removed cells
.PHONY: frozen-except
frozen-except: $(BUILD)/9_1_cones.odb
	python3 scripts/eco_except.py signoff/$(TOP)_eco.toml $(REPORTS)/9_1_cones_removed.txt

# the spare field and the abstract among the own steps, and the ECO's own files in the hand-off's settings
SIGNOFF_OWN += check-spares check-spares-bad compare-abstract compare-abstract-bad
HANDOFF_SETTINGS += $(ECO_PATCHES) eco/eco.mk eco/stages.mk tools/eco.mk tools/eco/job.yaml tools/eco/changed.py \
    scripts/eco_cones.py scripts/eco_except.py $(wildcard flow/eco_*.tcl) signoff/$(TOP)_eco.toml
endif
