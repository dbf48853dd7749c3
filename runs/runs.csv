run,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,cells,note
2026-12-22-synth,5f3a1c1,synthesis,-274,-215,,,,24574,94396,ideal clocks at SS; unplaced; before the re-pipelining of gather writer and refit
2026-12-22-lanes-trial,5f3a1c1,synthesis,,,,,,24712,94857,LANES 2 3 4 give 92000 94321 94857 cells
2026-12-23-ci-place,1ed6e28,detailed placement,-717,-767.5,-88,,,29146,,CI quick flow: global placement without timing and repair_design only (no repair_timing); ideal clocks; SS; 58% utilisation after repair
2026-12-23-mutants,ada6a3c,rtl,,,,,,,,mutants caught 93.3% general and 90.0% control; 4 survivors listed in the first-integration record
2026-12-23-ci-place-2,70b008d,detailed placement,-1105,-827.2,-87,,,29420,,CI quick flow on the current RTL: global placement without timing stopped at 20% overflow and repair_design only; ideal clocks; SS; 59% utilisation after repair; not a timing figure of the design
2026-12-23-place-regions,db7b38c,legalisation failed,-51,-1.19,,0.243,,,,timing-driven global placement diverged (GPL-0323) with the inclusive lane regions; repair_timing -564 to -51 ps before legalisation; DPL-0036 on 93 cells; runs/2026-12-23-lane-regions.rst
2026-12-23-synth,db7b38c,synthesis,,,,,,26093,101532,current RTL; 25437 flip-flops after scan swap
2026-12-23-place,eff1d5a,detailed placement,-4.8,-0.025,-59.8,0.0996,,28791,104703,timing-driven placement without the inclusive regions and repair_timing at SS; ideal clocks; 57% utilisation; target -42 ps met
2026-12-23-cts,1caf546,clock tree,-106.4,-4.84,-83.0,,,31208,,setup and hold repaired at SS and FF with placement parasitics; hold -58.6 ps at SS and -83.0 ps at FF left at SRAM data pins; 13881 hold buffers; register latency 370 to 518 ps at SS; runs/2026-12-23-clock-tree.rst
2026-12-23-grt,5e1535c,global route,-188.0,-44.68,-97.5,0,,31208,,no repair at this stage; hold -79.6 ps at SS and -97.5 ps at FF; 1.51 m of wire; M2 at 52% and M4 at 49% of capacity
2026-12-23-route-stopped,5e1535c,detailed route (stopped),,,,0,13116,31208,,stopped in the third pass to rebuild with the split clock gates; 56344 violations after the first pass and 13116 after the second at 12 threads; runs/2026-12-23-first-route.rst
2026-12-23-place-frozen,96fcb70,detailed placement,-4.8,-0.025,-59.8,0.0996,,28791,104703,placement repeated with the fixed outline of the RTL freeze at 8 threads; same figures as 2026-12-23-place
2026-12-23-cts-split,31a1026,clock tree,-36.3,-0.53,-58.6,,,,,clock gates over 32 pins cloned (84 split into 515 clones) and one leaf per SRAM; hold -39.9 ps at SS and -58.6 ps at FF; 10773 hold buffers; SLVT 1.34%; main build at 8 threads on the fixed-outline placement; runs/2026-12-23-clock-tree.rst
2026-12-23-grt-split,31a1026,global route,-311.3,-65.09,-232.3,0,,,,split tree; no repair in the stage; hold -232.3 ps at SS and -141.6 ps at FF; worst hold at node_data registers with -329 ps of hold skew
2026-12-23-route-old-tree,31a1026,detailed route (stopped),,,,0,2,,,split tree of 31a1026 without repair at global route; 56334 violations after the first pass and 69 after the 12th; 2 from the 28th to the 58th pass (stubborn-tile passes of up to 35 minutes); stopped after 3 h 25 min at 12 threads to route the rebuilt tree; runs/2026-12-23-global-route-loss.rst
2026-12-23-cts-rebuild,1a7d8c8,clock tree,-14.6,-0.07,-89.8,,,,,pin groups cut at macros (93 gates into 722 clones); repair at the platform clock RC x1.28 capacitance; hold -34.0 ps at SS and -89.8 ps at FF; 3 threads; runs/2026-12-23-tree-rebuild.rst
2026-12-23-grt-rebuild,1a7d8c8,global route,-25.4,-0.25,-1.7,0,,,,repair_design and setup and hold repair at global-route parasitics; hold 0.0 ps at SS and -1.7 ps at FF; 14108 hold buffers; SLVT 1.48%; overflow 0 before repair (not measured after); 3 threads; runs/2026-12-23-tree-rebuild.rst
2026-12-23-route,7316fc4,detailed route,-71.2,-4.18,-5.1,,6,31706,,rebuilt tree of 1a7d8c8; 20 passes at 14 threads in 1 h 50 min (peak 40.4 GB); 61932 violations after the first pass; 6 left (5 shorts and 1 spacing to the grid); 0 antenna violations; timing from the finish stage's extraction without ECO: hold 0.0 ps at SS and -5.1 ps at FF; 1.30 m of wire
2026-12-23-first-signoff,7316fc4,sign-off,-71.2,-4.18,-5.1,,6,19531,,SIGNOFF FAIL: 22 passed; routing lvs slack clocks electrical ir failed; 166.7 mW; IR 18.9% VDD 14.4% VSS; 1741 slew misses at SS; 277 port registers over the skew limit; no ECO; runs/2026-12-23-first-signoff.rst
2026-12-23-synth-lanes,4f641e0,synthesis,,,,,,26102,101872,lanes kept as modules until mapping; 25440 flip-flops; 209 clock gates; equivalence 6 of 6 against the route of 7316fc4
2026-12-23-place-lanes,a88bf87,detailed placement,-49.6,-0.25,-90.4,,,28955,,four lane regions round the sensor; ideal clocks; SS; 58% utilisation; lane centroid +0.01/+0.25 um from the sensor centre; same figures at 4 and 8 threads; runs/2026-12-23-closure-rebuild.rst
2026-12-23-cts-lanes,a88bf87,clock tree,-188.4,-38.1,-106.5,,,,,10-sink clusters and port balance; worst at clock-gate enables of u_fetch.record_load; hold -18.3 ps at SS and -106.5 ps at FF; 8 threads
2026-12-23-grt-lanes,a88bf87,global route (stopped),-249.7,-102.2,-76.3,0,,31762,,overflow 0 after 15 extra passes; figures after repair_design; stopped twice with GRT-0228 at the end of the incremental route after setup and hold repair
2026-12-23-grt-lanes-2,e50cde6,global route (unfinished),-216.9,-47.5,,0,,,,setup repair outside an incremental route on global-route parasitics; 1427 endpoints; worst u_fetch.record_load gate clones; 2.06% SLVT; hold repair and reroute unfinished at the record
2026-12-23-grt-lanes-3,e50cde6,global route,-354.3,-52.1,-25.8,0,,32191,,end of stage after hold repair and a full reroute; hold -4.6 ps at SS; 2.02% SLVT; not routed further
2026-12-24-gatesim-lanes,b31ea30,gate-level simulation,,,,,,,,signoff run --only gatesim on the synthesised netlist with the lane hierarchy: 11 of 11 bench runs pass; final-netlist item not run (no final database)
2026-12-24-cts-gate-leaves,1e35ddd,clock tree,-137.1,-7.43,-64.1,,,30787,,tree on the port clock nets with every clock gate a sink (32-pin groups; ICGx2 to x5); hold -26.0 ps at SS; 12495 hold buffers; 176 port registers beyond 41.65 ps; 2655 clock pins over 60 ps at TT; runs/2026-12-24-gate-leaves.rst
2026-12-24-cts-trial-macro-clusters,1e35ddd,clock tree (scratch),-131.0,-5.90,-64.1,,,,,gates clustered 10 within 25 um and no level correction; 0 port registers beyond 41.65 ps; 2678 clock pins over 60 ps at TT
2026-12-24-cts-trial-16,1e35ddd,clock tree (scratch),-173.3,-44.4,-65.2,,,,,16-pin groups with larger gates; 66 port registers beyond; 45 clock pins over 60 ps at TT
2026-12-24-cts-trial-dc,1e35ddd,clock tree (scratch),-210.9,-33.0,-65.1,,,,,32-pin groups on ICGx4 to ICGx8DC; 18 port registers beyond; 402 clock pins over 60 ps at TT
2026-12-24-grt-gate-leaves,7fd4ff1,global route,-136.9,-14.08,-51.7,0,,31119,,repair outside an incremental route with a second setup round and a full route after each; -204.1 ps before repair; -251.9 ps after the first round; hold -38.7 ps at SS; 13904 hold buffers; SLVT 2.06%; 0 antenna violations
2026-12-24-route-gate-leaves,7e4fe0e,detailed route,,,,,53,,,global route of commit 7fd4ff1 at 14 threads; 2 h 20 min; peak 27.1 GB; 37 of 53 violations touch VDD or VSS (34 on M3); 0 antenna violations; 1.323 m of wire; runs/2026-12-24-routed-rebuild.rst
2026-12-24-eco-routed-gate-leaves,7e4fe0e,ECO (routed extraction),-151.8,-17.32,-53.3,,,,,routed parasitics before repair; hold -43.8 ps at SS; 188 slew and 9 capacitance misses found by repair_design
2026-12-24-eco-repaired-gate-leaves,7e4fe0e,ECO (after repair; estimate),-57.2,-1.11,0.0,,,,,repair estimate before the ECO route; hold 0.0 ps at SS and FF; 1404 cells new or changed; 8527 nets to reroute; SLVT 2.18%
2026-12-24-ir-routed-gate-leaves,7e4fe0e,ir (routed),,,,,,,,signoff --only ir on the route before ECO: VDD 6.52% and VSS 4.62% against 2% (18.9% and 14.4% on the earlier grid); 3204 VDD nodes over 2% east of the last VDD bump column
2026-12-24-place-presplit,7e4fe0e,placement (scratch),-37.8,-0.26,,,,,,clock gates split to 16 pins before timing-driven placement; -80 ps latency modelled at every gate clock pin; 1546 gates
2026-12-24-cts-presplit,7e4fe0e,clock tree (scratch),-30.1,-0.88,-66.2,,,,,tree on the scratch placement; hold -23.9 ps at SS; 58 port registers beyond 41.65 ps; 77 clock pins over 60 ps at TT
2026-12-24-eco-route-gate-leaves,7e4fe0e,ECO (detailed route),,,,,,,,failed: 22844 pin-not-visited guide errors then checkConnectivity break on bus_in[117] and a segmentation fault; no ECO database
2026-12-24-cts-flow-presplit,0ef92d5,clock tree,-30.1,-0.88,-66.2,,,,,flow's own run of the gate split of 2230ac5 at 8 threads; same figures as the scratch run; 58 port registers beyond 41.65 ps; 77 clock pins over 60 ps at TT
2026-12-24-ir-grid-joints-scratch,936eb4f,ir (routed; scratch grid),,,,,,,,signoff --only ir on the rebuild's route with M8/V8/M9 redrawn by the new grid code: VDD 1.67% and VSS 1.85% against 2%; sensor 0.49% per rail
2026-12-24-eco-route-old-grid,173b95b,ECO (detailed route),,,,,50,,,route of the old grid and tree rerouted on its guides after repair; 50 violations after 20 passes all at VDD/VSS (46 M3; 4 M6); 0 antenna; 1335229 um; 3 h 13 min at 8 threads; 30.5 GB
2026-12-24-final-old-grid,173b95b,final (extracted),-346.6,-23.2,-19.0,,50,,,finish on that ECO database; hold -11.8 ps SS; worst paths end in ECO hold buffers (HB4xp67) driving 21 to 25 fF
2026-12-24-place-new-grid,c8d91d0,placement,-71.3,-0.21,,,,,,grid of f1536c2; global placement identical to the earlier run; legalisation moved cells 82211 um against 74344 um
2026-12-24-cts-new-grid,c8d91d0,clock tree,-32.8,-0.94,-67.4,,,,,hold -26.4 ps at SS; port skew 0 beyond the port mean and 5 beyond the all-register mean; 3 clock pins at 60.3 to 60.6 ps at TT
2026-12-25-grt-new-grid,0b8d28b,global route,-150.1,-4.51,-38.6,0,,,,inputs of c8d91d0; hold -14.3 ps SS; -271.1 ps after the first repair's full route; 1 h 56 min at 8 threads
2026-12-25-eco-repair-old-grid,7286cc3,ECO (repair only),-111.4,-2.15,0.0,,,,,old-grid route; scratch; new nets estimated from placement for hold repair; 77 long-route buffers; 362 hold buffers; not routed
2026-12-25-route-new-grid,049306d,detailed route,,,,,7,,,inputs of c8d91d0; 7 violations all M6 at macro-stack fill shapes against VDD/VSS (5 spacing 2 shorts); 0 antenna; 1368174 um; 2 h 21 min at 12 threads; 26.3 GB
2026-12-25-eco-repair-new-grid,f79cb16,ECO (repair only),-25.0,-0.30,-58.4,,,,,route of the new grid; scratch; routed extraction -153.9 ps (TNS -12.0 ns) hold -17.8 SS -43.0 FF; setup repair to 0.0; hold repair stops with RSZ-0064 at wr_ready input paths
2026-12-25-eco-repair-placement-source,6cedc56,ECO (repair estimate),-27.3,-0.57,0.0,,,,,route of the new grid; placement source set before repair so edited nets are estimated; routed extraction -153.9 ps; 134 long-route buffers; 246 hold buffers; 1009 cells new resized or moved; second setup round in scratch gave -23.4 ps but TNS -0.45 ns and was dropped
2026-12-25-eco-route,6cedc56,ECO (detailed route),,,,,2,31251,,all wires destroyed and routed on guides; 54561 violations after the first pass and 2 after the last; both M6 spacing at macro-stack fill; no short; 0 antenna; 1357453 um; 1 h 38 min at 12 threads; 29.9 GB
2026-12-25-final-eco,6cedc56,finish,-102.8,-5.66,0.0,,2,31251,124562,flow report on the extraction of the finished ECO database; hold met at SS and FF; worst through hold buffer hold32920 driving 23.4 fF round the output staging macro
2026-12-25-eco2-repair,6cedc56,ECO second repair (scratch),-18.1,-0.18,0.0,,,,,repair only on the finished ECO database; 22 slew misses; 12 long-route buffers; 31 hold buffers; repair_design after hold repair found 1 slew miss and changed no figure; not routed
2026-12-25-place-grid-m6,a6b0bc5,detailed placement,-71.3,-0.21,,,,,,stack V5 and V6 on M6 tracks without M6 fill; same placement figures as on the grid of c8d91d0; not routed
2026-12-25-signoff-eco,6cedc56,sign-off (stopped),-102.8,-5.63,met,,2,31251,124562,make signoff THREADS=12 on the build folder; stopped after 2 h 25 min in the func SS timing audit with no verdict; passed bench equiv gatesim (22 of 22) drc power placement grid crossings; failed slack (setup 301 endpoints) and electrical (171 slew and 1 capacitance at SS); lvs only on a stale pending row; routing antenna ir clocks sdc not reported
2026-12-25-ir-eco,6cedc56,ir (ECO route),,,,,,,,signoff run --only ir on the finished database of the ECO route: VDD 1.65% VSS 1.52% against 2%; sensor 0.493% and 0.492% per rail (checks/sensor_drop.py)
2026-12-25-cts-crossings,348fb21,clock tree (trial),-29.6,-1.75,-67.4,,,,,gate clones at macros and tree-net copies fed one level up; mean arrival 462.5 ps; 252 port registers beyond 41.65 ps; dropped; runs/2026-12-25-tree-crossings.rst
2026-12-25-cts-grid-m6,348fb21,clock tree,-32.8,-0.94,-67.4,,,,,tree stage of commit c8d91d0 on the placement of the grid of a6b0bc5; same figures as on the old grid
2026-12-25-grt-grid-m6,348fb21,global route (failed at its end),-141.9,-5.57,-17.9,0,,,,stopped at the detour list with no database; -309.3 ps after the first repair's route; -167.1 ps after the second round; slew step took 392 misses to 337; 2 h 15 min at 8 threads
2026-12-25-clock-routes-grid-m6,6119cfc,first global route (scratch),-171.6,-33.2,-43.8,0,,,,detour list on the first route of the same stage: 7 clock nets detoured; 307 port registers beyond 41.65 ps (worst +70.8 ps)
2026-12-25-cts-gate-groups,6e574ef,clock tree,-19.5,-0.41,-67.2,,,,,wide groups by spanning tree over 50 um (147 clones); gate clones across macros (36); lone gates buffered (3); tree balance added none; 0 port registers beyond 41.65 ps; 0 clock pins over 60 ps at TT (worst 49.0); hold -40.2 ps SS
2026-12-25-clock-routes-gate-groups,6e574ef,first global route (make clock-routes),-137.3,-22.2,-46.5,0,,,,failed: 2 clock nets detoured (clknet_6_34__leaf_clk_regs and clknet_1_1_0_clk); 264 port registers beyond 41.65 ps (worst +77.5 ps) mostly whole _156988/_156989 gate groups
2026-12-25-cts-pockets-a,6cff245,clock tree,-10.0,-0.03,-67.2,,,,,pocket trees (5 pockets; trunk stages of 40 um; offsets -9.3 to +20.2 ps); useful skew 15 gates; 75 hold buffers moved (20 onto SRAM origins); make port-skew 9 port registers beyond (north edge); 0 clock pins over 60 ps at TT (worst 50.6)
2026-12-25-clock-routes-pockets-a,6cff245,first global route (make clock-routes),-156.5,-32.9,-51.2,0,,,,"failed: 86 port registers beyond 41.65 ps (worst +53.9 ps; was 264); 3 detours: the output staging pocket's trunk to its mouth buffer (moved by the tree builder into the channel), another trunk, clknet_0_clk_regs across the sensor"
2026-12-25-cts-pockets-b,7d5a62a,clock tree,-8.5,-0.04,-67.2,,,,,mouth buffers back at the mouths; trunk stages of 80 um; pocket offsets -8.8 to +2.5 ps; useful skew 13 gates; 71 hold buffers moved onto their loads' pins; make port-skew 16 port registers beyond (north-edge u_fetch.skid_data up to +45.4 ps); 0 clock pins over 60 ps at TT (worst 50.6)
2026-12-25-clock-routes-pockets-b,7d5a62a,first global route (make clock-routes),-162.0,-33.5,-53.4,0,,,,"passed: 0 port registers beyond 41.65 ps (worst +33.7 ps, mean 391.3 ps); 1 detour (clknet_leaf_31_clk 92.3 against 41.3 um)"
2026-12-25-cts-late-leaves,8071b37,clock tree,-8.5,-0.04,-67.2,,,,,7 late leaves fed from one level higher (all from clknet_5_15_0_clk_regs); make port-skew 34 port registers beyond (north-edge u_fetch.skid_data up to +46.7 ps; 16 before); reverted in 6d61a5b
2026-12-25-clock-routes-late-leaves,8071b37,first global route (make clock-routes),-244.6,-31.7,-53.7,0,,,,"failed: 6 port registers beyond 41.65 ps (clknet_leaf_242_clk_regs, worst +43.4 ps); 4 detours (clknet_0_clk, the output staging pocket's first trunk net, clknet_0_clk_regs, _157028__split3_wide1_gclk)"
2026-12-26-cts,e711e47,clock tree,-8.5,-0.04,-67.2,,,,,make cts THREADS=10 on the placement of a6b0bc5 (build folder laid anew): the tree of 7d5a62a again figure for figure; port check 16 beyond the all-register mean (u_fetch.skid_data up to +45.4 ps)
2026-12-26-grt-full-routes,e711e47,global route,-194.7,-9.50,-43.7,0,,31102,,make global-route THREADS=8 (1 h 46 min): the fourth full route detoured clknet_0_clk round the sensor (149.3 against 71.5 um); 163 port registers beyond 41.65 ps on the global routes (worst +48.0 ps); hold -38.1 ps SS; the second round's setup repair removed 26 buffers (FF hold TNS -1.99 to -9.36 ns)
2026-12-26-route,e711e47,detailed route,,,,,0,,,make route THREADS=12 on that global route (1 h 30 min; 1 h 19 min in the router; 26.0 GB peak): 0 violations after 12 passes; 0 antenna; 1371868 um; signoff --only routing passes but for the stale pending row; sensor placement PASS (+0.03 / +0.26 um)
2026-12-26-grt-incremental-trial,e711e47,global route (scratch),-123.0,-10.4,0.0,0,,30952,,two repair rounds inside incremental routes on the tree of 7d5a62a (3 threads): clock routes kept (0 port registers beyond; worst +33.7 ps; 1 detour as on the first route); hold met at SS and FF; each round about 100 ps worse after its route than on its placement estimate
2026-12-26-grt-incremental-stage,6a49bf8,global route (scratch),-123.0,-10.4,0.0,0,,30952,,the committed stage script run whole in a scratch folder (3 threads; 34.6 min): trial's figures repeated; no overflow read from either incremental route; 0 antenna; 255 slew and capacitance misses at the end (310 in the old stage)
2026-12-26-place-die16-repair-first,117cbea,placement (scratch),-101.8,-0.78,,,,29288,,netlist of 22f6fbe on the 1.6:1 die; gate model -80 ps also reaching gated registers; setup repair before legalisation (-14.7 ps before it; 471 cells moved over 10 um); make place THREADS=8 37 min
2026-12-26-place-legal-first,117cbea,placement (scratch),-21.9,-0.40,,,,29319,,netlist of 22f6fbe; gate model on gate clock pins only; legalise then repair then legalise (5.7 um at most); 6 threads
2026-12-26-layoutA-place,117cbea,placement,-114.3,-0.12,,,,29262,101538,layout A (RTL of 117cbea without the fit rewrite); one endpoint u_encode.e3_fit; make place THREADS=8 31 min
2026-12-26-layoutA-cts,117cbea,clock tree,-85.5,-1.32,-64.7,,,,,layout A; hold -21.2 ps SS; worst u_encode.e3_fit; make cts THREADS=8 30 min
2026-12-26-layoutA-grt,117cbea,global route,-294.0,-22.9,0.0,0,,30906,,layout A with the rounds on placement estimates: first route -292.1 ps; rounds -72.4 and -74.6 ps unrouted; fit-test net of 145 um at 593 ps slew never buffered; 244 port registers beyond 41.65 ps; make global-route THREADS=8 21 min
2026-12-26-grt-routed-source-trial,117cbea,global route (scratch),-90.3,-7.81,,,,,,repair_design on global-route parasitics inside an incremental route on layout A's stage end (no wire scale; -260.9 ps before): 66 slew and 2 capacitance violations; 120 buffers; 6 threads
2026-12-26-layoutB-place,117cbea,placement,-0.08,-0.00,,,,29316,101957,layout B (RTL of 117cbea); repair ended at +0.15 ps before the second legalisation; make place THREADS=6 30 min
2026-12-26-layoutB-cts,117cbea,clock tree,-3.5,-0.01,-65.8,,,,,layout B; hold -47.1 ps SS; make port-skew 21 port registers beyond the all-register mean (u_fetch.skid_data up to +46.2 ps) and no clock pin over 60 ps at TT; make cts THREADS=8 29 min
2026-12-26-layoutB-grt-routed-source,117cbea,global route (stopped),-116.1,-41.0,,0,,30851,,layout B (stage script between 117cbea and a6f2061) with every repair of a round on routed parasitics: first route -195.5 ps; repair_design 586 buffers for 349 slew and 7 capacitance violations; setup repair stopped on GRT-0229 and with the placement source set after repair_design crashed in GlobalRouter::removeNet
2026-12-26-layoutB-grt,a6f2061,global route,-57.6,-4.21,0.0,0,,30963,,layout B; slew and capacitance rounds on routed parasitics before each timing round; no overflow; 0 antenna; 1 clock net detoured; 0 port registers beyond (worst +39.7 ps); worst wr_ready into gate _157241 enables; make global-route THREADS=8 31 min
2026-12-26-layoutB-route,ec815df,detailed route,-74.2,-7.37,-7.9,,0,,,layout B; extracted at the start of the ECO stage; 13 passes; 0 antenna; 1352415 um; make route THREADS=12 59 min in the router; peak 25.9 GB
2026-12-26-layoutB-eco,ec815df,ECO and final,-67.8,-9.43,0.0,,0,31029,121859,layout B; ECO stage of a6f2061: -13.5 ps as its repair saw it; 63 long-route and load-group buffers; 57 hold buffers; full reroute 15 passes; make gds THREADS=12 1 h 5 min
2026-12-26-layoutB-signoff,763939f,sign-off,-68.6,-9.51,2.4,,15,18848,121859,make signoff THREADS=12: SIGNOFF FAIL; drc M8.S.5 15 markers; clock slew 7 pins (108.9 ps); port skew 1 of 3403 at SS (+45.9 ps); 11 slew pins; IR 1.55%/1.44%; 161.3 mW; cell area without fill and taps
2026-12-26-layoutB-drc-mend,a427859,final (scratch),,,,,0,,,final stage with M8 strap ends extended (33) on the ECO database of layout B; signoff run --only drc -j 2: 3 of 3 pass
2026-12-26-layoutB-eco-extraction,56e90ad,ECO before route (by hand),-42.7,-0.39,0.0,,,,,layout B routed database; ECO stage reading the extraction again after each repair; three setup rounds -43.0/-50.8/-42.7 ps; 10 threads; second build folder
2026-12-26-layoutB-eco-extraction-final,56e90ad,ECO and final (by hand),-56.7,-3.66,0.0,,0,,,layout B; ECO stage reading the extraction again after each repair; route 15 passes 59 min at 10 threads; final stage of a427859 (33 M8 straps extended); second build folder
2026-12-26-layoutB-eco-extraction-signoff,1efd338,sign-off (partial),-56.8,-3.67,,,0,,,signoff run -j 12 --record on that database: drc lvs gatesim equiv crossings pass; 259 setup endpoints; 11 slew pins; clocks ir routing not printed when recorded
2026-12-27-eco-incremental-probe,f8effb4,ECO route probe (scratch),,,,,947,,,route of layout B with 40 buffers resized and 10 inserted; kept wires; violations after the first pass; stopped in the second pass; 8 threads
2026-12-27-eco-skew-estimate,bac5fa3,ECO before route,-27.5,-0.41,0.0,,,,,make gds THREADS=12: three setup rounds -43.0/-50.8/-42.7 ps; useful skew (12 buffers) -19.4 ps; fourth setup round -27.5 ps; 1505 nets left to route; route stopped three times on DRT-1231 at scan-enable SE pins and the run was stopped
2026-12-27-eco-incremental-final,791b533,ECO route and final (by hand),-64.0,-6.10,0.0,,0,18851,121878,route of 2839 nets (edited and scan-enable tree) from the stage's database before routing; 7 passes; 0 antenna; 1345593 um; 12 threads; final and GDS by hand with the commands of flow/backend.mk
2026-12-27-eco-incremental-signoff,791b533,sign-off,-63.8,-6.08,2.5,,0,18851,121878,signoff run -j 12 --record: SIGNOFF OPEN; 25 pass; 318 setup endpoints; 1 slew pin; 7 clock pins over 60 ps at TT (104.0 ps); 15 port registers beyond at SS (+44.2 ps)
2026-12-27-eco-gates-estimate,26c9a7c,ECO before route,-41.5,-1.77,0.0,,,,,make eco THREADS=12: all-register port mean; 9 clock buffers to SLVT; 15 gates sized (_157173__split15 ICGx2 to ICGx6p67DC); no pin swaps; three setup rounds -56.0/-55.9/-55.9 ps; useful skew (15 buffers) -40.1 ps; 2893 nets left to route
2026-12-27-eco-gates-route-dropped,26c9a7c,ECO route (dropped),,,,,1542,,,two DRT-1231 stops at SI pins beside u_refit.u_pnode_bank1; third try in the same session flat at 1542 violations from its fifth iteration; 81 min; 12 threads
2026-12-27-eco-gates-final,bb1f033,ECO route and final,-64.0,-3.97,0.0,,0,18852,121879,fresh route tries (8915b77): try 1 stopped at wdata_q[47] SI; try 2 with the nets round wdata_q[52] listed by hand routed clean; 0 antenna; 1346573 um; stamped by make build/rfu/eco.sha then make gds THREADS=12; 18 slew misses at SS
2026-12-27-eco-gates-signoff,bb1f033,sign-off,-63.95,-4.01,2.6,,0,18852,121879,signoff run -j 12 --record in a worktree: 24 pass; clocks failed only on its two stale pending rows (0 clock pins over 60 ps at TT and worst 46.8 ps; 0 port registers beyond and worst +37.5 ps); 268 setup endpoints; 18 slew pins at SS and 4 at TT and FF
2026-12-27-eco-pass2-final,bb1f033,ECO second pass and final (by hand),-54.4,-2.41,0.0,,0,,,RFU_ECO_PASS=2 on the first pass's route: -46.5 ps after slew repair and -45.9 ps after three setup rounds; 101 cells touched; 1535 nets routed in one try; final stage by hand into a second build folder; no slew miss; not signed off; 12 threads
2026-12-27-eco-pass2-signoff,68b2bbc,sign-off,-52.85,-2.32,2.7,,0,18859,121933,make signoff THREADS=12 (signoff run -j 12 --record and own steps) on the second ECO pass: 26 pass; electrical failed only on its stale slew row; 137 setup endpoints; no slew miss; rate and the tree stage's port skew fail as before
2026-12-27-path-placement-scratch,68b2bbc,ECO path placement (scratch; dropped),-54.4,-2.39,,,,,,on the second pass's route; per-group moves judged on placement estimates: 1 group of 3 cells kept; all groups at once -119.8 ps; not committed; 6 threads
2026-12-27-eco-pass3-try1,68b2bbc,ECO third pass try 1 (stopped before route),-66.9,-2.96,0.0,,,,,scratch ECO script on commit 68b2bbc (not committed): gate skew with three setup rounds; rounds took the stage's own figure from -54.4 to -64.1 ps; 131 skew buffers; stopped; 12 threads
2026-12-27-eco-pass3-try2,68b2bbc,ECO third pass try 2 (stopped before route),-54.3,-1.27,0.0,,,,,scratch ECO script on commit 68b2bbc (not committed): no setup rounds; the gate of the SDC's reference register was delayed and every input budget moved 21 ps; 172 skew buffers; stopped; 12 threads
2026-12-27-eco-pass3,680b313,ECO third pass and final,-30.2,-0.52,-2.3,,0,,,RFU_ECO_PASS=3 by hand on the second pass's route: -27.7 ps and -0.37 ns before its route; 91 gates and 2 registers delayed; 337 hold buffers; 2135 nets routed in one try; final stage by make signoff; 1 slew miss; 12 threads
2026-12-27-eco-pass3-signoff,680b313,sign-off,-29.88,-0.51,-2.3,,0,18904,122365,make signoff THREADS=12: 25 pass; slack (80 setup endpoints; hold -2.3 ps FF on 2 scan endpoints in both modes); electrical (1 slew pin at 320.03 ps); clocks (12 port registers beyond at SS; worst +42.4 ps); own steps as before
2026-12-27-eco-pass4,680b313,ECO fourth pass and final (by hand),-29.5,-0.41,0.0,,0,,,RFU_ECO_PASS=4 on the third pass's route: hold and slew repaired; 13 more skew buffers; 27 port registers late with no tree buffer to speed up; first route killed by the out-of-memory killer beside the sign-off run; second try 0 violations; 8 threads
2026-12-27-eco-pass4-signoff,6eb41ab,sign-off,-29.59,-0.41,2.6,,0,18914,122461,make signoff THREADS=12: 25 pass; slack and electrical failed only on their stale hold and slew rows; clocks open (12 port registers beyond at SS; worst +42.3 ps); 67 setup endpoints
2026-12-27-eco-pass5,78d76a4,ECO fifth pass and final,-23.9,-0.18,0.0,,0,,,RFU_ECO_PASS=5 by hand on the fourth pass's route: 2 gates of late port registers and 38 gates of failing enables to LVT; -23.9 ps and -0.17 ns before its route; 1443 nets routed in one try; final stage by make signoff; 12 threads
2026-12-27-eco-pass5-signoff,8f8a777,sign-off,-23.91,-0.14,2.7,,0,18914.5,122470,make signoff THREADS=12: 26 pass; slack open (33 setup endpoints; worst u_encode.e3_fit); clocks failed only on its stale port-skew row (worst port register +37.2 ps at SS); own steps as before
2026-12-27-eco-pass6,1481609,ECO sixth pass and final (by hand),-23.8,-0.12,0.0,,0,,,RFU_ECO_PASS=6 by hand on the fifth pass's route: one setup round that only resizes (24 cells); -23.9 ps and -0.07 ns before its route; 1386 nets routed in one try; final stage by hand at 3 threads into a second build folder; 12 threads
2026-12-27-eco-pass7,9e381a2,ECO seventh pass and final (dropped),-33.0,-0.09,0.0,,0,,,RFU_ECO_PASS=7 by hand on the sixth pass's route: buffer halfway along net14421 (142 um); -13.7 ps and -0.06 ns before its route; 1365 nets routed in one try; the route laid both halves on M2 to M4 and the final stage of make signoff read -33.0 ps; sign-off run stopped; step removed in 829e0db
2026-12-27-eco-pass6-signoff,829e0db,sign-off,-23.85,-0.13,2.6,,0,18915.2,122471,make signoff THREADS=12: SIGNOFF OPEN; 27 pass; slack open (23 setup endpoints; worst u_encode.e3_fit); port skew met (+37.2 ps at SS); own steps as before
