func u_a/CLK 1.001 1.102
func u_b/CLK 1.010 1.121
shift u_a/CLK 2.000 2.103
