run,level,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
001,meq_cluster,synthesis,func,-49,,,,,19052,132042,estimate of synthesis
001,meq_top,synthesis,func,4,,,,,5195,36596,estimate of synthesis
002,meq_cluster,detail_place,func,2.9,0,,,,26194,205938,placed setup repair (before -259.1)
002,meq_top,detail_place,func,5.8,0,,,,8219,62727,placed setup repair (before -200.1)
003,meq_cluster,detail_place,func,12.9,0,,,,23696,183142,SLVT held at 22.1%
004,meq_cluster,detail_place,func,-0.4,-0.4,,,,23798,186868,SLVT 24.0%
004,meq_top,detail_place,func,41.5,0,,,,8478,63462,reset arcs out of the partition view (before -38.5)
005,meq_cluster,detail_place,all,,,,,,23798,186868,early sign-off: all checks pass
005,meq_top,detail_place,all,,,,,,8478,63462,early sign-off: all checks pass
006,meq_top,detail_place,func,30.9,0,,,,8481,63603,five clk chains and one clk_reg chain (before 41.5)
007,meq_cluster,cts,func,-1.0,-1.0,-50.1,,,25339,201942,hold is shift-mode reset removal; func hold +10.1 fast
008,meq_cluster,final,func,-3.3,-11.8,-43.5,0,0,25811,210496,routed M2-M6; trunk 99.5% on M5-M6; func hold +9.3 fast
009,meq_top,cts,func,-286.2,-29738.4,-33.8,,,8808,67718,reset bound counts the 800 ps tree
009,meq_top,final,func,-181.8,-24590.4,-87.1,0,99,8944,68994,routed M2-M7; trunk 99.1% on M6-M7; not a candidate
010,meq_cluster,final,func,9.0,0,9.4,0,0,25574,203323,LVT tree 351-372 ps; test-mode reset removal cut; long-wire repeaters; 4 clock pins at 40.0-41.4 ps
011,meq_top,grt,func,0.4,0,-15.9,0,,,,route gate passed; partitions on their own feed; 7 delay buffers; lead 100 ps
011,meq_top,final,func,2.2,0,-19.1,0,0,8786,68112,hold misses only at the distributor's sample pin registers (-15.4 fast); fast setup +101.8
013,meq_top,grt,func,0.0,0,-21.8,0,,,,sample pin registers one level up the tree (-24.0 to +6.6 ps from the mean); hold margin 4 ps; not kept
014,meq_cluster,signoff,all,14.0,0,9.0,0,0,25574,,first whole sign-off: 23 pass; gatesim crossings ir electrical record fail
015,meq_cluster,final,func,13.3,0,9.7,0,0,25468,201400,SLVT tree 298.8-309.6 ps; test_mode buffered; M5 straps 2.7 um; SLVT share 27.2% to 24.0% on the routed layout
016,meq_top,final,func,2.9,0,2.4,0,0,8817,68267,SLVT feed; junction west of the weight macros; routed hold repair (FF hold -9.7 to +2.4 ps); flat setup -0.5 ps; skew across the hierarchy 118.7 ps
017,meq_cluster,signoff,all,16.7,0,9.6,0,0,25468,201400,whole sign-off: SIGNOFF PASS (27 checks)
017,meq_top,signoff,all,-2.0,-4.4,3.1,0,,8817,68267,whole sign-off: slack ir lvs fail (ir 8.68%; the partition cell differs in the GDS); drc not seen to end
018,meq_cluster,signoff,all,16.7,0,9.6,0,0,25468,201400,supply pins in 5.4 um pieces; whole sign-off SIGNOFF PASS (28 checks)
018,meq_top,final,func,4.3,0,0.7,0,0,8732,67337,M8/M9 2.0 um every 10 um; GDS merge keeps the partition's own; port budgets read after the wires; flat setup +4.3 ps; skew across the hierarchy 120.2 ps
018,meq_top,signoff,all,2.7,0,0.1,0,0,8732,67337,whole sign-off SIGNOFF PASS (29 checks): ir 1.38%; lvs and drc pass
019,meq_cluster,final,func,12.0,0,10.0,0,0,25226,198196,not landed: clock gates at their registers; SRAM feeds hung higher; tree 287.4-301.7 ps (from 298.8-309.6)
019,meq_top,final,func,-25.0,-25.0,1.7,0,0,8782,68200,not landed: on the run 019 partition views; est_ready path -25.0 ps; flat setup -22.1 ps; sample pins +0.9 ps flat; skew across the hierarchy 141.2 ps
020,meq_top,final,func,,,0.6,0,0,,67838,stamps: the partition's timing views now rerun the top from its floorplan; incremental and empty-folder DEF hashes equal at every stage of both levels
021,meq_top,final,func,5.1,0,-0.1,0,0,8732,67275,021a: feed branches chosen by the timer; register delay trimmed to the lead; lead 89 ps; flat skew across the hierarchy 110.4 ps; top latency +8.3 ps; hold FF -0.1 ps at a sample pin
021,meq_top,final,func,3.8,0,-0.4,0,0,8734,67421,021b: lead 93 ps; flat skew across the hierarchy 114.4 ps SS / 112.4 ps FF; hold FF -0.4 ps at a sample pin
021,meq_top,final,func,4.2,0,0.1,0,0,8734,67421,021c: capture flops of the last hold endpoints stepped to SLVT (18) after the routed repair; the sign-off slack check read hold -0.045 ps on this layout (021d alike)
021,meq_top,final,func,3.7,0,0.7,0,0,8734,67421,021e: last buffer flavour steps keep 3 ps of setup; flat setup +3.7 ps SS; hold +0.7 ps FF; skew across the hierarchy 114.4 ps SS / 112.4 ps FF
021,meq_cluster,signoff,all,16.7,0,9.6,0,0,25468,201400,release 1.0: signoff --release SIGNOFF PASS (29 checks) on a clean checkout of c244b10; layout of run 018
021,meq_top,signoff,all,4.4,0,0.2,0,0,8734,67421,release 1.0: signoff --release SIGNOFF PASS (30 checks) on a clean checkout of c244b10; ir 1.38%; lvs and drc pass
022,meq_cluster,signoff,all,16.7,0,9.6,0,0,25468,201400,release 1.0.1: make signoff --release as one command from an empty build folder at 639d5eb; SIGNOFF PASS (28 checks; lock N/A outside the project's checkout); DEF of every stage equal to run 021
022,meq_top,signoff,all,4.4,0,0.2,0,0,8734,67421,release 1.0.1: SIGNOFF PASS (29 checks; lock N/A); own checks pass; port comparison: top within 4.2 ps; partition functional groups within 3.1 ps; its scan outputs 6.5 ps late (safe side; fails the 5 ps tolerance)
023,meq_cluster,signoff,all,16.7,0,9.6,0,0,25468,201400,release 1.1: make signoff --release as one command from an empty build folder at 67b068a; SIGNOFF PASS (28 checks; lock N/A); layout of run 022 (DEF of every stage equal)
023,meq_top_eco,eco,func,6.6,0,1.4,0,0,8750,67559,release 1.1 ECO on the routed top: 184 cells added, 46 removed, 0 moved or resized, 474 nets rerouted; flat setup SS +6.6 ps and hold FF +1.4 ps; skew across the hierarchy 117.0 ps SS / 113.5 ps FF; proved equal to the patched RTL
023,meq_top_eco,signoff,all,4.3,0,0.3,0,0,8750,67559,release 1.1: SIGNOFF PASS (30 checks; lock N/A) with [frozen] against the rebuilt release top; own checks pass; port comparison of the ECO top within 3.5 ps; partition scan outputs open as listed
024,meq_cluster,final,func,6.5,0,10.1,0,0,25870,204999,release 1.2: commit copy ordered against the reads; routed setup-repair round after the slew repair's reroute (-21.4 to +6.5 ps)
024,meq_top,final,func,5.0,0,2.1,0,0,8869,68431,release 1.2: commits in any cycle; rst_n gating of est_ready and out_valid with test_mode; flat setup SS +5.0 ps and hold FF +2.1 ps; skew across the hierarchy 126.5 ps SS (missed) / 117.8 ps FF
024,meq_top,signoff,all,4.6,0,1.2,0,,8869,68431,release 1.2 in the build folder without drc: 26 checks passed; failed lock (15 locked files changed) and levels (run ended before the partition's own run); drop 1.19%; figures recorded
024,meq_cluster,signoff,all,10.5,0,9.3,0,0,25870,204999,release 1.2 from the patched sources: whole run with --record; SIGNOFF PASS in 28 checks; drop 0.34%; latency 298.2 ps; skew 29.0 ps
024,meq_top,signoff,all,4.6,0,1.2,0,0,8869,68431,release 1.2 from the patched sources: whole run with --record and drc; SIGNOFF PASS in 29 checks; drop 1.27% VSS / 1.04% VDD; power 711.3 mW with the partitions
025,meq_cluster,final,func,6.5,0,10.1,0,0,25870,204999,release 1.2: layout of run 024 rebuilt in an empty build folder with equal DEF at every stage
025,meq_top,final,func,2.1,0,1.9,0,0,8819,67833,025a: register delay aimed at the partitions' latest registers with a lead of 113 ps; out_valid reset gate on a repeater line (placed -31.0 ps); flat skew across the hierarchy 122.9 ps SS; not kept
025,meq_top,final,func,4.4,0,1.8,0,0,8784,67484,025: lead 107 ps; SLVT flops behind the sample inputs; placed -35.4 ps; flat skew across the hierarchy 117.5 ps SS / 108.8 ps FF; flat setup SS +4.4 ps and hold FF +1.8 ps
025,meq_cluster,signoff,all,10.5,0,9.3,0,0,25870,204999,release 1.2: make signoff --release as one command from a clean clone of f736452 and an empty build folder; SIGNOFF PASS (28 checks; lock N/A outside the project's checkout); a first attempt with --record was refused
025,meq_top,signoff,all,2.5,0,1.85,0,0,8784,67484,release 1.2: same command; SIGNOFF PASS (29 checks; lock N/A); drop 1.10% VDD / 1.05% VSS; power 711.2 mW; own checks, hand-off and reports pass; port comparison open on the partition's scan outputs only
026,meq_cluster,signoff,all,13.3,0,9.7,0,0,25737,,release 1.2.1: partition tree aimed at 34 ps and SRAM feeds halfway; make signoff --record in a checkout of 8f2f4c9; SIGNOFF PASS (27 checks); slew check worst clock pin 35.44 ps SS
026,meq_top,signoff,all,-3.25,-3.25,1.37,0,0,8735,67555,release 1.2.1: clk_reg span repeaters and routed driver steps; SIGNOFF FAIL on one setup endpoint (u_cluster_3/est_ready to room[3]); slew check worst clock pin 37.57 ps SS; flat +3.7/+2.0 ps; skew across the hierarchy 116.2/106.7 ps
027,meq_cluster,signoff,all,4.1,0,9.7,0,0,25738,199522,release 1.2.1: routed repair and final parasitics on OpenROAD's extraction (sign-off's); flow of 399795b on run 026's build; whole sign-off with --record; SIGNOFF PASS (27 checks); the repair's slew step on 18 pins cost 9.2 ps of setup
027,meq_top,signoff,all,1.8,0,1.89,0,0,8740,67314,release 1.2.1: top laid out again on the new partition views; SIGNOFF PASS (28 checks) with --record; drop 1.12% VSS / 0.96% VDD; 712.1 mW; flat +1.7/+1.4 ps; skew across the hierarchy 114.2/106.5 ps; slew check worst clock pin 37.14 ps; port comparison 5.4 ps on the register port outputs
028,meq_cluster,signoff,all,4.1,0,9.7,0,0,25738,199522,release 1.2.1: make signoff --release as one command from a clean clone of bd887d2 and an empty build folder; SIGNOFF PASS (28 checks; lock N/A outside the project's checkout); every stage's DEF equals run 027's
028,meq_top,signoff,all,1.8,0,1.89,0,0,8740,67314,release 1.2.1: same command; SIGNOFF PASS (29 checks; lock N/A); drop 1.12% VSS / 0.96% VDD; 712.1 mW; own checks pass; port comparison open at both levels (listed); make check 20 passed on the same commit
