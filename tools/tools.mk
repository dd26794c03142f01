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

TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) --version
