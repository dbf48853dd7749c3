run,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,cells,note
2026-12-22-synth,5f3a1c1,synthesis,-274,-215,,,,24574,94396,ideal clocks at SS; unplaced; before the re-pipelining of gather writer and refit
2026-12-22-lanes-trial,5f3a1c1,synthesis,,,,,,24712,94857,LANES 2 3 4 give 92000 94321 94857 cells
