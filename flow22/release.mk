# Release 2.2: release 2.0's RTL with the repairs of the forced-slot mark and of the AXI response valids in
# reset, and the bench's checks of both, as a functional ECO on release 2.1's routed layout. Its sources are
# release 2.0's with release 2.2's patches applied to a copy, synthesized as the reference of the equivalence
# checks; its ECO stage is flow22/eco.tcl, and the stages after it are release 2.1's.
R22 := build/vlane_2_2
R22_SRC := $(R22)/src
R22_PATCHES := $(R2_PATCHES) eco/rtl_2_2.patch eco/bench_2_2.patch
R22_DESIGN_FILES := $(addprefix $(R22_SRC)/,$(ECO_SOURCES))

ifeq ($(RELEASE)$(ECO_LAYOUT),)
.PHONY: r22-src
r22-src: $(R22_SRC)/design.json

$(R22)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(R22)/sums/src.sum: design.json $(ECO_SOURCES) $(ECO_BENCH) $(R22_PATCHES) flow22/release.mk
$(R22_SRC)/design.json: $(R22)/sums/src.sum
	@test -n "$(ECO_SOURCES)" || { echo "no design files: design.json is missing"; exit 1; }
	@rm -rf $(R22_SRC)
	@mkdir -p $(R22_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_BENCH) $(R22_SRC)/
	@set -e; for patch in $(R22_PATCHES); do patch -p1 -F 0 --no-backup-if-mismatch -d $(R22_SRC) < $$patch; done
	python3 -c 'import json, sys; folder = sys.argv[1]; design = json.load(open("design.json")); \
	    design["files"] = [folder + "/" + name for name in design["files"]]; \
	    bench = design["bench"]; bench["files"] = [folder + "/" + name for name in bench["files"]]; \
	    bench["inc"] = [folder + "/" + name for name in bench["inc"]]; bench["plusargs"] += sys.argv[3:]; \
	    design["flow"]["config"] = "flow21/settings.tcl"; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(R22_SRC) $@ $(R2_TESTS)
endif

R22_MAKE = $(MAKE) --no-print-directory RELEASE=2.2 FLOW=flow22 BUILD=$(R22) SCAN=$(R22)/scan \
    SCAN_BENCH=$(R22_SRC)/tb/scan SIGNOFF_NAME=$(TOP)_2_2 DESIGN_FILES="$(R22_DESIGN_FILES)" ECO_START=$(R21)

ifeq ($(RELEASE)$(ECO_LAYOUT),)
# release 2.1's layout, then release 2.2's ECO on it to its GDS, and any other target of release 2.2's build
# folder as r22-step-TARGET
.PHONY: r22-layout signoff-2-2
r22-layout: r21-src r22-src
	@$(R21_MAKE) gds
	@$(R22_MAKE) gds

r22-step-%: r22-src
	@$(R22_MAKE) $*

# Release 2.1's layout and views, which the ECO starts from and the frozen check and the abstract comparison
# read, release 2.2's ECO, then release 2.2's sign-off with the project's own checks. SIGNOFF_ARGS=--record
# renews its rows of runs/signoff.csv.
signoff-2-2: r21-src r22-src
	@$(R21_MAKE) gds views
	@$(R22_MAKE) signoff

# release 2.2's function checks, and the extra bench's runs on its RTL, for make check
.PHONY: check-function-2-2 gating-checks-2-2
check-function-2-2: r22-src
	@mkdir -p $(CHECK)
	@{ signoff run signoff/$(TOP)_2_2.toml -j $(THREADS) --only $(CHECK_FUNCTION) --out $(CHECK)/function_2_2; \
	    echo $$? > $(CHECK)/function_2_2.status; } 2>&1 | tee $(CHECK)/function_2_2.log
	$(call judge_signoff,function_2_2)

gating-checks-2-2: $(R22_SRC)/design.json
	$(call gating_checks,$<,$(GATING)/checks_2_2)
endif

ifeq ($(RELEASE),2.2)
HANDOFF_SETTINGS += eco/rtl_2_2.patch eco/bench_2_2.patch $(wildcard flow22/*.tcl flow22/*.mk)
endif
