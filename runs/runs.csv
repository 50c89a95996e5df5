run,commit,level,stage,WNS,TNS,hold,overflow,DRC,area,utilization,notes
