eco: 14 flops
eco: Scan chain 5: +1 flops by the ECO
