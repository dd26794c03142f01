SYNTHESIS := gatesyn
LAYOUT := laypnr
VIEWER := openroad

# synthesis: $(call synthesize,netlist,file list,log)
define synthesize
env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES=$(2) SYNTH_SDC=$(FUNC_SDC) \
    SYNTH_OUT=$(REPORTS) SYNTH_NETLIST=$(1) $(SYNTHESIS) tools/synth.tcl > $(3) 2>&1
endef

# layout stage: $(call lay_out,script,log)
define lay_out
env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(BUILD) THREADS=$(THREADS) $(LAYOUT) -exit -no_init -no_splash \
    -threads $(THREADS) $(1) > $(2) 2>&1
endef

# picture: $(call draw,script,log)
define draw
env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(BUILD) THREADS=$(THREADS) $(VIEWER) -exit -no_init -no_splash \
    -threads $(THREADS) $(1) > $(2) 2>&1
endef

# parasitics of a routed layout with the open extractor that sign-off uses: $(call extract_rc,def,spef,log)
EXTRACTOR := openroad
define extract_rc
env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(BUILD) THREADS=$(THREADS) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(EXTRACTOR) -exit \
    -no_init -no_splash -threads $(THREADS) scripts/extract.tcl > $(3) 2>&1
endef

TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version
