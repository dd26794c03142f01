# Release 2.0: release 1.2's function with clock gating, on a new layout. Its sources are release 1.0's with
# the patches of releases 1.1 and 1.2 and then release 2.0's applied to a copy; its flow is flow2/.
R2 := build/vlane_2_0
R2_SRC := $(R2)/src
R2_PATCHES := $(ECO12_PATCHES) eco/rtl_2_0.patch
R2_TESTS := $(ECO12_TESTS)
R2_DESIGN_FILES := $(addprefix $(R2_SRC)/,$(ECO_SOURCES))

ifeq ($(RELEASE)$(ECO_LAYOUT),)
.PHONY: r2-src
r2-src: $(R2_SRC)/design.json

$(R2)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(R2)/sums/src.sum: design.json $(ECO_SOURCES) $(ECO_BENCH) $(R2_PATCHES) flow2/release.mk
$(R2_SRC)/design.json: $(R2)/sums/src.sum
	@test -n "$(ECO_SOURCES)" || { echo "no design files: design.json is missing"; exit 1; }
	@rm -rf $(R2_SRC)
	@mkdir -p $(R2_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_BENCH) $(R2_SRC)/
	@set -e; for patch in $(R2_PATCHES); do patch -p1 -F 0 --no-backup-if-mismatch -d $(R2_SRC) < $$patch; done
	python3 -c 'import json, sys; folder = sys.argv[1]; design = json.load(open("design.json")); \
	    design["files"] = [folder + "/" + name for name in design["files"]]; \
	    bench = design["bench"]; bench["files"] = [folder + "/" + name for name in bench["files"]]; \
	    bench["inc"] = [folder + "/" + name for name in bench["inc"]]; bench["plusargs"] += sys.argv[3:]; \
	    design["flow"]["config"] = "flow2/settings.tcl"; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(R2_SRC) $@ $(R2_TESTS)
endif

R2_MAKE = $(MAKE) --no-print-directory RELEASE=2.0 FLOW=flow2 BUILD=$(R2) SCAN=$(R2)/scan SCAN_BENCH=$(R2_SRC)/tb/scan \
    SIGNOFF_NAME=$(TOP)_2_0 DESIGN_FILES="$(R2_DESIGN_FILES)"

ifeq ($(RELEASE)$(ECO_LAYOUT),)
# release 2.0's layout to its GDS, and any other target of its build folder as r2-step-TARGET
.PHONY: r2-layout signoff-2-0
r2-layout: r2-src
	@$(R2_MAKE) gds

r2-step-%: r2-src
	@$(R2_MAKE) $*

# Release 1.2's layout, which the frozen check reads, and release 2.0's, then release 2.0's sign-off with the
# project's own checks. SIGNOFF_ARGS=--record renews its rows of runs/signoff.csv.
signoff-2-0:
	@$(MAKE) --no-print-directory gds
	@$(MAKE) --no-print-directory eco-src
	@$(ECO_MAKE) gds
	@$(MAKE) --no-print-directory eco-1-2-src
	@$(ECO12_MAKE) gds
	@$(MAKE) --no-print-directory r2-src
	@$(R2_MAKE) signoff
endif

ifeq ($(RELEASE),2.0)
HANDOFF_SETTINGS += eco/rtl_2_0.patch flow2/release.mk $(wildcard flow2/*.tcl flow2/*.mk) signoff/$(TOP)_2_0.toml
endif
