run,flow,rtl,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
bank-place-4-comparators,6142aaa,b4c71a2,bank,place,-3.5,-3.5,,,,4167,runs/placement-bank.rst
top-place-scan-corner,6142aaa,5c06992,top,place,-306.0,-3772.6,,,,2145,runs/placement-top.rst
top-place-scan-channel,7ad3940,5c06992,top,place,-201.7,-2687.0,,,,2129,runs/placement-top.rst
engine-floorplan-square-bank,a8be725,2b2d4ba,engine,floorplan,,,,,,,runs/placement-engine.rst
bank-place-2-comparators,a8b53f4,56f43d1,bank,place,-2.1,-3.0,,,,3293,runs/placement-bank.rst
engine-place,a8b53f4,2b2d4ba,engine,place,-12.2,-29.4,,,,6427,runs/placement-engine.rst
top-place,a8b53f4,5c06992,top,place,-228.9,-3975.2,,,,2159,runs/placement-top.rst
