# The lane without the clones of the clone map is built from a patched copy of the released sources, through
# the same flow, in a build folder of its own. rtl/ itself is never patched.
UNCLONE := build/unclone
UNCLONE_PATCH := runs/cloning/unclone.patch
UNCLONE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
UNCLONE_FILES := $(addprefix $(UNCLONE)/,$(UNCLONE_SOURCES))

.PHONY: unclone-rtl unclone-bench unclone cloning-report cloning-report-bad
unclone-rtl: $(UNCLONE)/design.json

# The patch must apply without fuzz, so that a change to the released sources near a clone stops the build.
$(UNCLONE)/design.json: design.json $(UNCLONE_SOURCES) $(UNCLONE_PATCH) runs/cloning/cloning.mk
	@test -n "$(UNCLONE_SOURCES)" || { echo "no design files: design.json is missing"; exit 1; }
	@rm -rf $(UNCLONE)/rtl $@
	@mkdir -p $(UNCLONE)
	cp --parents $(UNCLONE_SOURCES) $(UNCLONE)/
	patch -p1 -F 0 --no-backup-if-mismatch -d $(UNCLONE) < $(UNCLONE_PATCH)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(UNCLONE) $@

# testbench on the patched copy, from a copy of the sign-off configuration that names it
unclone-bench: $(UNCLONE)/design.json
	@sed 's|^design = "design.json"$$|design = "$(UNCLONE)/design.json"|' signoff/$(TOP).toml > $(UNCLONE)/$(TOP).toml
	@grep -q '^design = "$(UNCLONE)/design.json"$$' $(UNCLONE)/$(TOP).toml || \
	    { echo "no design line in signoff/$(TOP).toml"; exit 1; }
	@{ signoff run $(UNCLONE)/$(TOP).toml -D build=$(UNCLONE) -j $(THREADS) --only bench --out $(UNCLONE)/bench; \
	    echo $$? > $(UNCLONE)/bench.status; } 2>&1 | tee $(UNCLONE)/bench.log
	@verdict=$$(tail -n 1 $(UNCLONE)/bench.log); \
	case "$$verdict" in "SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) test "$$(cat $(UNCLONE)/bench.status)" = 0 ;; *) false ;; esac

# every stage to the finished layout; the commit and the state of the flow's sources are kept beside it
unclone: $(UNCLONE)/design.json
	@mkdir -p $(UNCLONE)/logs
	@{ git rev-parse HEAD; git status --short -- flow constraints tools scripts rtl design.json; } > $(UNCLONE)/logs/source.txt
	@git diff -- flow constraints tools scripts > $(UNCLONE)/logs/source.diff
	$(MAKE) --no-print-directory BUILD=$(UNCLONE) DESIGN_FILES="$(UNCLONE_FILES)" final

# Stage and clone-group slack, fan-out and worst paths of both finished layouts, and the tables of the record.
# CLONED is the layout with the clones; a copy of the release's can be named there, since the report rebuilds
# neither layout.
CLONED ?= $(BUILD)
CLONING_TABLES := runs/cloning/tables.rst
cloning-report:
	@for layout in $(UNCLONE) $(CLONED); do \
	    test -f $$layout/8_final.odb || { echo "$$layout/8_final.odb is missing"; exit 1; }; \
	done
	@mkdir -p $(UNCLONE)/logs $(UNCLONE)/cloning
	@status=0; for side in uncloned cloned; do \
	    if [ $$side = uncloned ]; then layout=$(UNCLONE); else layout=$(CLONED); fi; \
	    log=$(UNCLONE)/logs/cloning_$$side.log; \
	    env REPORT_INPUT=$$layout/8_final.odb REPORT_DIR=$(UNCLONE)/cloning/$$side \
	        $(call lay_out,scripts/stage_slack.tcl,$$log) || status=1; \
	    if grep -q '^setup slack at' $$log; then sed -n '/^setup slack at/,$$p' $$log; else tail -n 5 $$log; fi; \
	done; exit $$status
	tclsh scripts/cloning_tables.tcl $(UNCLONE)/cloning/uncloned $(UNCLONE)/cloning/cloned > $(UNCLONE)/cloning/tables.rst
	cp $(UNCLONE)/cloning/tables.rst $(CLONING_TABLES)

# the same report on the layout with the clones, whose warp-field clones are renamed, must fail
cloning-report-bad:
	@test -f $(CLONED)/8_final.odb || { echo "$(CLONED)/8_final.odb is missing"; exit 1; }
	@mkdir -p $(UNCLONE)/logs
	@if env REPORT_INPUT=$(CLONED)/8_final.odb REPORT_DIR=$(UNCLONE)/cloning/mixed REPORT_CASE=tests/cases/stage_slack_mixed.tcl \
	    $(call lay_out,scripts/stage_slack.tcl,$(UNCLONE)/logs/cloning_mixed.log); \
	then echo "the report passed clone groups in both forms"; exit 1; \
	elif grep '^FAIL: clone groups in both forms' $(UNCLONE)/logs/cloning_mixed.log; then echo "the report failed on the bad case, as it must"; \
	else echo "the report stopped without a verdict"; exit 1; fi
