SIMULATOR := poppy
SIM_THREADS ?= 4

# gate-level run in four states from X, the cell models untimed: $(call simulate_netlist,top,file list,include folders,log)
define simulate_netlist
$(SIMULATOR) sim -f $(2) $(addprefix +incdir+,$(3)) --top $(1) -nospecify --timescale 1ns/1ps --seed 1 \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(4) 2>&1
endef
