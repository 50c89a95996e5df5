eco_check: hold -0.0100 ns, setup 2.2800 ns
eco_check: done
