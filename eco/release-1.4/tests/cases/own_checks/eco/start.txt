func u_a/CLK 1.000 1.100
func u_b/CLK 1.010 1.120
shift u_a/CLK 2.000 2.100
