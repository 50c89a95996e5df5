eco_check: hold 0.1010 ns, setup 2.2800 ns
