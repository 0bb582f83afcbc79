run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
pdn-channels,2026-12-20,f49d457,pdn,,,,,,,
pdn-rotated-macros,2026-12-20,f49d457,pdn,,,,,,,
first-route,2026-12-20,f49d457,final,0.395,0.000,0.037,0,0,1538041,54668
tie-and-port-cells,2026-12-20,f49d457,final,0.682,0.000,0.054,0,0,1541679,54969
signoff-full1,2026-12-20,8a1991b,signoff,0.764,0.000,0.091,0,0,1541679,54969
placement-checks,2026-12-20,7e1a75d,place,,,,,,,
rtl-freeze-unlifted,2026-12-20,7e1a75d,final,0.437,0.000,0.030,0,0,1546081,55607
rtl-freeze-lift-offtrack,2026-12-20,7e1a75d,final,0.412,0.000,0.073,0,1,1543421,55343
rtl-freeze-no-margin,2026-12-20,7e1a75d,final,0.306,0.000,0.068,0,0,1546928,55666
rtl-freeze,2026-12-20,7e1a75d,final,0.308,0.000,0.060,0,0,1544321,55631
signoff-final,2026-12-20,0c74f2f,signoff,0.842,0.000,0.102,0,0,1544321,55631
cell-count,2026-12-20,8a1991b,synth,,,,,,,47593
trial-synthesis,2026-12-20,e6bd26f,synth,,,,,,,36967
provisional-seven,2026-12-20,aab95e3,final,0.781,0.000,0.042,0,0,1405470,44160
rtl-refreeze,2026-12-20,4b060fe,final,0.282,0.000,0.048,0,0,1404510,44867
signoff-refreeze-first,2026-12-20,4b060fe,signoff,0.577,0.000,0.084,0,0,1404510,44867
refreeze-eco-exp1,2026-12-20,4b060fe,final,0.244,0.000,0.048,0,0,1404550,44872
refreeze-eco-exp3,2026-12-20,46e0185,final,0.282,0.000,0.048,0,0,1404670,44889
signoff-refreeze,2026-12-20,46e0185,signoff,0.576,0.000,0.084,0,0,1404670,44889
release-1.0,2026-12-20,cac003c,signoff,0.576,0.000,0.084,0,0,1404670,44889
fold-place,2026-12-21,uncommitted,place,0.804,0.000,-0.172,,,1300600,37650
fold-freeze,2026-12-21,uncommitted,final,0.445,0.000,0.041,0,0,1329808,39360
fold7-provisional,2026-12-21,dbc4150,route,0.676,0.000,0.034,0,0,1293055,35901
refreeze-fold,2026-12-21,032645a,final,0.450,0.000,0.038,0,0,1297430,36816
closure-1.1,2026-12-21,182e794,signoff,0.534,0.000,0.086,0,0,1297430,36816
closure-1.1-clean,2026-12-21,5ac7f42,signoff,0.534,0.000,0.086,0,0,1297430,36816
review-fold,2026-12-21,77257b3,review,,,,,,,
release-1.1-preflight,2026-12-21,71788e7,signoff,0.534,0.000,0.086,0,0,1297430,36816
release-1.1,2026-12-21,c103f27,signoff,0.534,0.000,0.086,0,0,1297430,36816
eco-1.2,2026-12-21,a2d0a99,signoff,0.310,0.000,0.086,0,0,1297755,36841
release-1.2,2026-12-21,accf853,signoff,0.310,0.000,0.086,0,0,1297755,36841
eco-1.2-no-edits,2026-12-21,accf853,eco,,,,,0,1297430,36816
baseline-1.3,2026-12-21,2d191d6,signoff,0.805,0.000,0.103,0,0,1298946,36830
power-m5,2026-12-21,f69f3c6,signoff,0.886,0.000,0.073,0,,,
power-1.3a,2026-12-21,f134ed7,signoff,0.828,0.000,0.103,0,0,1283616,35056
power-1.3,2026-12-21,df75b90,signoff,0.911,0.000,0.068,0,0,1280251,34891
release-1.3-first,2026-12-21,67e316f,signoff,0.965,0.000,0.089,0,0,1282095,35239
release-1.3,2026-12-21,24e695c,signoff,0.965,0.000,0.089,0,0,1282095,35239
spares-1.4,2026-12-21,f8517db,signoff,0.897,0.000,0.087,0,0,1290933,35512
eco-1.4.1,2026-12-21,0be67db,signoff,0.748,0.000,0.087,0,0,1290933,35512
release-1.4,2026-12-21,5be6fde,signoff,0.897,0.000,0.087,0,0,1290933,35512
release-1.4.1,2026-12-21,0be67db,signoff,0.748,0.000,0.087,0,0,1290933,35512
respin-pre,2026-12-21,5a63972,signoff,0.869,0.000,0.069,0,0,1283209,34999
uhd-trial,2026-12-21,935cc58,place,1.680,0.000,-0.377,1,,1806925,34214
respin-2.0-ci,2026-12-21,f6ece91,place,0.762,0.000,-0.413,,,1268556,34298
uhd-first-pass,2026-12-21,57b60e7,signoff,1.659,0.000,0.086,0,0,1827032,35459
respin-2.0,2026-12-21,4c6289d,signoff,0.869,0.000,0.069,0,0,1283209,34999
uhd-rtl-freeze,2026-12-21,4c6289d,signoff,1.688,0.000,0.075,0,0,1826999,35399
release-2.0,2026-12-21,a85fbcf,signoff,0.869,0.000,0.069,0,0,1283209,34999
release-2.0-uhd,2026-12-21,a85fbcf,signoff,1.688,0.000,0.075,0,0,1826999,35399
release-2.1,2026-12-22,47c66dd,signoff,0.869,0.000,0.069,0,0,1283209,34999
release-2.1-uhd,2026-12-22,47c66dd,signoff,1.688,0.000,0.075,0,0,1826999,35399
field-logic,2026-12-22,c7eedb9,signoff,0.711,0.000,0.091,0,0,1285665,35273
field-logic-uhd,2026-12-22,c7eedb9,signoff,1.506,0.000,0.088,0,0,1827115,35324
