# ECO revision of vce

# The ECO starts from the base's final database and writes its own stages here.
ECO_BUILD ?= build/$(DESIGN)_eco
ECO_FINAL := $(ECO_BUILD)/final
SDC_ECO_FUNC ?= constraints/vce_eco_func.sdc constraints/vce_scan.sdc
SDC_ECO_SHIFT ?= $(SDC_SHIFT)
