# Scan shift simulation of both levels

SCAN_SIM_PART_NETLIST ?= $(FLOW_WORK)/mps_part/results/asap7/mps_part/eco/6_final.v
SCAN_SIM_TOP_NETLIST ?= $(FLOW_WORK)/mps_top/results/asap7/mps_top/eco/6_final.v
SCAN_SIM_PART_OUT ?= build/scan-sim/mps_part
SCAN_SIM_TOP_OUT ?= build/scan-sim/mps_top

.PHONY: scan-sim-mps_part scan-sim-mps_top scan-sim
scan-sim-mps_part:
	SCAN_SIM_OUT=$(SCAN_SIM_PART_OUT) scripts/scan_sim.sh mps_part $(SCAN_SIM_PART_NETLIST)

# The top netlist holds the partitions as instances, so both are read
scan-sim-mps_top:
	SCAN_SIM_OUT=$(SCAN_SIM_TOP_OUT) scripts/scan_sim.sh mps_top $(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_PART_NETLIST)

scan-sim: scan-sim-mps_part scan-sim-mps_top
