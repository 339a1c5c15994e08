source flow/scc/setup.tcl

# the case holds no flops
set scan_chain_ports {}
