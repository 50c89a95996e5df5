func u_a/CLK 1.001 1.102
shift u_a/CLK 2.000 2.103
