# Flat timing across both levels

FLAT_WORK ?= build/flat
FLAT_PART ?= build/signoff/mps_part
FLAT_TOP ?= build/signoff/mps_top
FLAT_PART_NETLIST ?= $(FLAT_PART)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v
FLAT_PART_SPEF_SS ?= $(FLAT_PART)/parasitics/SS.spef
FLAT_PART_SPEF_FF ?= $(FLAT_PART)/parasitics/FF.spef
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP)/parasitics/FF.spef
FLAT_BUDGETS ?= signoff/mps_part.toml

# FLAT_NO_PARASITICS=1 times netlists without SPEF while they are being
# built, and always ends in FLAT FAIL
FLAT_NO_PARASITICS ?= 0

.PHONY: flat-sta
flat-sta:
	@mkdir -p $(FLAT_WORK)
	FLAT_WORK=$(FLAT_WORK) FLAT_BUDGETS=$(FLAT_BUDGETS) \
	  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_PART_SPEF_SS=$(FLAT_PART_SPEF_SS) FLAT_PART_SPEF_FF=$(FLAT_PART_SPEF_FF) \
	  FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
	  FLAT_NO_PARASITICS=$(FLAT_NO_PARASITICS) \
	  sta -no_init -exit scripts/flat_sta.tcl
