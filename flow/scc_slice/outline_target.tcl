# The specification fixes the outline at 50% utilization of the scan netlist. The check reads the
# floorplan, where the flops already have their scan twins and no buffer has been added.
source flow/scc_slice/setup.tcl
set utilization_min 0.49
set utilization_max 0.51
