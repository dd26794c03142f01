# Release 1.2: the metal-only fix on the release 1.1 layout. Its sources are release 1.0's with the patches of
# release 1.1 and then those of release 1.2 applied to a copy; the copy is synthesized only as the reference of
# the equivalence checks, and none of its cells goes into the layout.
ECO12 := build/vlane_eco_1_2
ECO12_SRC := $(ECO12)/src
ECO12_PATCHES := eco/rtl.patch eco/bench.patch eco/rtl_1_2.patch eco/bench_1_2.patch
ECO12_TESTS := +test=sat
ECO12_DESIGN_FILES := $(addprefix $(ECO12_SRC)/,$(ECO_SOURCES))

ifeq ($(ECO_LAYOUT),)
.PHONY: eco-1-2-src
eco-1-2-src: $(ECO12_SRC)/design.json

$(ECO12)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# the patches in order, each without fuzz
$(ECO12)/sums/src.sum: design.json $(ECO_SOURCES) $(ECO_BENCH) $(ECO12_PATCHES) eco/eco_1_2.mk
$(ECO12_SRC)/design.json: $(ECO12)/sums/src.sum
	@test -n "$(ECO_SOURCES)" || { echo "no design files: design.json is missing"; exit 1; }
	@rm -rf $(ECO12_SRC)
	@mkdir -p $(ECO12_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_BENCH) $(ECO12_SRC)/
	@set -e; for patch in $(ECO12_PATCHES); do patch -p1 -F 0 --no-backup-if-mismatch -d $(ECO12_SRC) < $$patch; done
	python3 -c 'import json, sys; folder = sys.argv[1]; design = json.load(open("design.json")); \
	    design["files"] = [folder + "/" + name for name in design["files"]]; \
	    bench = design["bench"]; bench["files"] = [folder + "/" + name for name in bench["files"]]; \
	    bench["inc"] = [folder + "/" + name for name in bench["inc"]]; bench["plusargs"] += sys.argv[3:]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO12_SRC) $@ $(ECO12_TESTS)
endif

ECO12_MAKE = $(MAKE) --no-print-directory ECO_LAYOUT=1.2 BUILD=$(ECO12) SCAN=$(ECO12)/scan SCAN_BENCH=$(ECO12_SRC)/tb/scan \
    SIGNOFF_NAME=$(TOP)_eco_1_2 DESIGN_FILES="$(ECO12_DESIGN_FILES)"

ifeq ($(ECO_LAYOUT),)
# the fix's layout alone, to its GDS, on release 1.1's layout, and any other target of its build folder as
# eco-1-2-step-TARGET
.PHONY: eco-1-2-layout
eco-1-2-layout: eco-1-2-src
	@$(ECO_MAKE) gds
	@$(ECO12_MAKE) gds

eco-1-2-step-%: eco-1-2-src
	@$(ECO12_MAKE) $*

# the benches of releases 1.1 and 1.2 on their patched RTL, simulation only, for make check
.PHONY: bench-eco bench-eco-1-2
bench-eco: eco-src
	@mkdir -p $(CHECK)
	@{ signoff run signoff/$(TOP)_eco.toml -j $(THREADS) --only bench --out $(CHECK)/bench_eco; \
	    echo $$? > $(CHECK)/bench_eco.status; } 2>&1 | tee $(CHECK)/bench_eco.log
	$(call judge_signoff,bench_eco)

bench-eco-1-2: eco-1-2-src
	@mkdir -p $(CHECK)
	@{ signoff run signoff/$(TOP)_eco_1_2.toml -j $(THREADS) --only bench --out $(CHECK)/bench_eco_1_2; \
	    echo $$? > $(CHECK)/bench_eco_1_2.status; } 2>&1 | tee $(CHECK)/bench_eco_1_2.log
	$(call judge_signoff,bench_eco_1_2)

# Release 1.0's layout, release 1.1's ECO on it with its abstract and netlist, and release 1.2's fix on that, then the fix's
# sign-off with the project's own checks. SIGNOFF_ARGS=--record renews the fix's rows of runs/signoff.csv.
.PHONY: signoff-eco-1-2
signoff-eco-1-2:
	@$(MAKE) --no-print-directory gds
	@$(MAKE) --no-print-directory eco-src
	@$(ECO_MAKE) gds views $(ECO)/8_final.v
	@$(MAKE) --no-print-directory eco-1-2-src
	@$(ECO12_MAKE) signoff
endif

ifeq ($(ECO_LAYOUT),1.2)
# the spare check of release 1.1 (eco/eco.mk) reads the fix file here, and the same check refuses a used spare with
# a pin left on its tie net and an unused spare with a pin on a signal net
export SPARE_FIX := eco/fix_1_2.txt

# the spares that the fix uses and the wires of its nets, on its final layout, for the run records
.PHONY: spare-picture-1-2
spare-picture-1-2: $(BUILD)/final.def $(SPARE_FIX) scripts/spare_picture.py scripts/unit_picture.py
	python3 scripts/spare_picture.py --def $(BUILD)/final.def --start-def $(ECO_START)/final.def \
	    --lef-dir $(PLATFORM_DIR)/lef --fix $(SPARE_FIX) --out runs/eco_1_2_spares.png
.PHONY: check-spares-fix-bad check-spares-fix-bad-tied check-spares-fix-bad-signal
check-spares-fix-bad: check-spares-fix-bad-tied check-spares-fix-bad-signal
check-spares-fix-bad-tied: SPARE_FAULT := no pin of a used spare is on a tie net
check-spares-fix-bad-signal: SPARE_FAULT := every spare input is on its cluster
check-spares-fix-bad-tied check-spares-fix-bad-signal: check-spares-fix-bad-%: $(BUILD)/8_final.odb $(SPARE_FIX)
	@if env CHECK_STAGE=8_final CHECK_CASE=tests/cases/spares_fix_$*.tcl \
	    $(call lay_out,scripts/check_spares.tcl,$(BUILD)/logs/check_spares_fix_$*.log); \
	then echo "the spare check passed a fixed field with the $* fault"; exit 1; \
	elif grep -q '^FAIL  $(SPARE_FAULT)' $(BUILD)/logs/check_spares_fix_$*.log; \
	then grep '^FAIL' $(BUILD)/logs/check_spares_fix_$*.log; echo "the spare check failed on the $* fault, as it must"; \
	else tail -n 5 $(BUILD)/logs/check_spares_fix_$*.log; echo "the spare check stopped without a verdict"; exit 1; fi

SIGNOFF_OWN += check-spares-fix-bad fix-nets fix-nets-bad
HANDOFF_SETTINGS += eco/rtl_1_2.patch eco/bench_1_2.patch $(SPARE_FIX) eco/fix_1_2_nets.sv eco/eco_1_2.mk eco/stages_1_2.mk \
    $(wildcard flow/fix_*.tcl) scripts/fix_cones.py tools/fix.mk tools/fix/nets.yaml signoff/$(TOP)_eco_1_2.toml
endif

ifeq ($(ECO_LAYOUT),)
# the thinnest setup path of release 1.0, scan_en into bank 1's first macro, compared stage by stage between
# releases 1.0 and 1.1 and between 1.1 and 1.2 (run record ECO 1.2, The scan_en path)
.PHONY: compare-scan-en
compare-scan-en:
	scripts/path_compare/compare.sh build/$(TOP) $(ECO) build/path_compare/release_1_0_1_1 | tail -n 1
	CHANGED_NETS=$(ECO12)/10_1_fix_nets.txt scripts/path_compare/compare.sh $(ECO) $(ECO12) \
	    build/path_compare/release_1_1_1_2 | tail -n 1
endif
