eco: 34 flops
eco: Scan chain 0: +2 flops by the ECO
eco: Scan chain 1: +1 flops by the ECO
