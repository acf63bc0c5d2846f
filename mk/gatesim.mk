.PHONY: scan-sim occ-sim-netlist

# zero-delay scan shift through every chain of the netlist and through its clock gates, and damaged copies that it must reject
scan-sim:
	bash scripts/scan_sim.sh
	bash scripts/scan_sim_bad/run.sh

# the occ simulation on both occs, the pclk test multiplexer and a clock gate behind each occ as cut from the netlist,
# with their damaged copies
occ-sim-netlist:
	bash scripts/occ_sim_netlist.sh
