KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# gds merge with the cells' layouts: $(call stream,def,gds,log)
define stream
env PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) scripts/gds.py $(1) $(2) $(addprefix --lef ,$(GDS_LEFS)) \
    $(addprefix --cells ,$(GDS_CELLS)) $(addprefix --allow-empty ,$(GDS_EMPTY)) > $(3) 2>&1
endef
