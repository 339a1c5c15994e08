// compiled only by make copy-timing, since the sign-off bench may not reach inside the design
bind scc_apb scc_tb_copy_timing copy_timing (.*);
