run,commit,level,stage,WNS,TNS,hold,overflow,DRC,area,utilization,notes
core-place-1,c87197d,ldpc_core,place,0.890,0.000,-0.700,,,637638,52.7,"first full-size placement; ideal clocks; hold before repair (fast -0.291); 6545 flops; 31821 cells, 31592 without ties; die 1640 x 2056.32 um"
