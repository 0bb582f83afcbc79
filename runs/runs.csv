run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
pdn-channels,2026-12-20,f49d457,pdn,,,,,,,
pdn-rotated-macros,2026-12-20,f49d457,pdn,,,,,,,
first-route,2026-12-20,f49d457,final,0.395,0.000,0.037,0,0,1538041,54668
tie-and-port-cells,2026-12-20,f49d457,final,0.682,0.000,0.054,0,0,1541679,54969
signoff-full1,2026-12-20,8a1991b,signoff,0.764,0.000,0.091,0,0,1541679,54969
