commit,level,comparators,cells,logic_cells,registers,macros,area_um2,lvt_pct,slvt_pct,slack_ps,settings
b4c71a2,trex,,10802,10795,3045,5,1615.581,4.5,0.0,2,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"
b4c71a2,trex_engine,,36931,36926,8441,1,7102.484,17.4,0.0,1,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"
b4c71a2,trex_bank,4,23684,23677,5049,4,9139.622,18.9,0.0,10,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"
b4c71a2,trex_bank,2,19068,19061,4305,4,8370.557,19.8,0.0,12,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort, COMPARATORS default set to 2 in a trial copy of the bank RTL"
b4c71a2,trex_bank,3,22074,22067,4801,4,8816.515,19.8,0.0,2,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort, COMPARATORS default set to 3 in a trial copy of the bank RTL"
fd0b0f5,trex_bank,4,24607,24600,5049,4,9169.628,18.7,0.0,5,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"
fd0b0f5,trex_bank,2,18401,18394,4305,4,8358.980,15.9,0.0,7,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort, COMPARATORS default set to 2 in a trial copy of the bank RTL"
fd0b0f5,trex_bank,3,21998,21991,4801,4,8816.675,16.5,0.0,4,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort, COMPARATORS default set to 3 in a trial copy of the bank RTL"
56f43d1,trex_bank,2,18510,18503,4245,4,8349.838,18.0,0.0,3,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"
a31b65e,trex,,11410,11403,3225,5,1718.063,2.5,0.0,2,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"
a31b65e,trex_engine,,29010,29006,8193,1,6165.792,18.2,0.0,2,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"
a31b65e,trex_bank,2,18510,18503,4245,4,8349.838,18.0,0.0,3,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"
2c000dc,trex,,11410,11403,3225,5,1718.063,2.5,0.0,2,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"
2c000dc,trex_engine,,29421,29417,8225,1,6213.760,17.2,0.0,4,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"
2c000dc,trex_bank,2,18510,18503,4245,4,8349.838,18.0,0.0,3,"SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"
