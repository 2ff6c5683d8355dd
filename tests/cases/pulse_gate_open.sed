# clk_core controller with its clock gate held open
/u_core_clock\.u_gate\.u_icg /,/;/ s/\.ENA([^)]*)/.ENA(1'b1)/
