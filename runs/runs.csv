run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,record
r01a,486a86d,synthesis,-163,,,,,24293.8,r01_slvt_price.rst
r01b,486a86d,synthesis,-62,,,,,24340.3,r01_slvt_price.rst
r02,27dc300,detailed placement,-10.4,-333.8,-12.4,,,25951,r02_scan_enable.rst
r03a,bbf0f6a,detailed placement,-151.4,-63215.8,-15.0,,,25775,r03_unit_hierarchy.rst
r03b,bbf0f6a,detailed placement,-63.9,-16310.0,-14.4,,,25549,r03_unit_hierarchy.rst
r03c,bbf0f6a,synthesis,2,,,,,22747.5,r03_unit_hierarchy.rst
r04s,5b20f95,synthesis,1,,,,,23111.9,r04_trial.rst
r04a,5b20f95,detailed placement,-1719.9,-59189.7,-15.0,,,25812,r04_trial.rst
r04b,5b20f95,detailed placement,13.4,0.0,-15.2,,,25451,r04_trial.rst
r06,c622d00,detailed placement,21.8,0.0,-10.0,,,25265,r06_place_repair.rst
r07a,ed0486a,detailed routing (stopped),-53.5,-859.7,8.8,10170,631,25107,r07_route.rst
r07b,07671e7,global routing (stopped),14.0,0.0,3.1,1350,,25140,r07_route.rst
r07c,07671e7,detailed routing (trial; stopped),14.0,0.0,3.1,1350,823,25140,r07_route.rst
r07d,41cadd8,detailed routing (trial; stopped),-17.5,-248.1,9.2,959,560,25690,r07_route.rst
r07f,99f1d72,detailed routing (trial; no extraction),-56.0,-475.6,9.8,743,27,25842,r07_route.rst
r08,bed21fb,detailed placement,10.0,0.0,-9.9,,,23885,r08_slvt_recovery.rst
r09e0,449da7e,global routing (stopped),-28.0,-318.7,9.6,363,,,r09_route_convergence.rst
r09e1,d2df717,global routing (stopped),3.7,0.0,10.5,891,,,r09_route_convergence.rst
r09e2,83e6ef9,global routing (stopped),-7.4,-21.0,10.0,106,,,r09_route_convergence.rst
r09e3,cc3b2b7,detailed routing (trial past the stop),10.7,0.0,10.1,173,0,,r09_route_convergence.rst
r09e4,cc3b2b7,global routing (stopped; density 0.50),2.5,0.0,10.2,172,,,r09_route_convergence.rst
r09e5,b47e6fc,detailed routing (trial past the stop),11.2,0.0,10.2,71,0,,r09_route_convergence.rst
r09e6,b47e6fc,detailed routing (trial past the stop),9.5,0.0,10.1,46,0,,r09_route_convergence.rst
r09e7,636a159,global routing (stopped),9.3,0.0,10.5,11,,,r09_route_convergence.rst
r09e8,636a159,global routing (stopped; density 0.52),11.4,0.0,10.1,24,,,r09_route_convergence.rst
r10,84074ef,sign-off (whole; FAIL: crossings since fixed and ir),9.5,0.0,12.2,8,0,24507,r10_signoff.rst
r11t1,uncommitted (3c6e8f3 and 2161ec8 with the register file straps 0.4 um from the pins),detailed routing (stopped: 3 router violations at register file pins),,,,19,3,,r11_routing.rst
r11t2,uncommitted (r11t1 with stacks spread evenly),global routing (stopped),,,,39,,,r11_routing.rst
r11g1,uncommitted (r11t1 tree with the M2 reserve at 15%),global routing,,,,18,,,r11_routing.rst
r11g2,uncommitted (r11t1 tree with the M2 reserve at 15% over the slot region),global routing (stopped),,,,89,,,r11_routing.rst
r11t3,uncommitted (57fc894 with the SRAM clock move; 6 threads),final (flow extraction),3.3,0.0,12.4,15,0,,r11_clock_hold.rst
r11c1,c888d63,global routing (stopped; 2 tracks over),,,,30,,,r11_routing.rst
r11c2,57fc894,global routing (stopped at the limit of 20 edges),,,,21,,,r11_routing.rst
r11c3,7c45be9,sign-off (whole; FAIL: ir on its stale pending row),13.3,0.0,9.9,21,0,24408,r12_signoff.rst
r12,f78e57b,sign-off (whole; closing run; SIGNOFF PASS),13.3,0.0,9.9,21,0,24408,r12_signoff.rst
r11ir,3c6e8f3,static IR solve of the r10 layout with the rebuilt grid (probe; 12.9 mV VDD and 10.7 mV VSS for the grid of r12),,,,,,,r11_power_grid.rst
r11x,9541b2d,sign-off --only crossings on the r10 layout (pass),,,,,,,r11_crossings.rst
r11size,db350f3,size by unit on the r10 netlist and DEF,,,,,,,r11_size.rst
r11m,f78e57b,sign-off slack of r12 against r10 (setup +13.3 ps at SS; hold +9.9 ps at FF),13.3,0.0,9.9,,,,r11_margins.rst
r12rel,f78e57b,sign-off --release on r12 (SIGNOFF PASS; record compared),13.3,0.0,9.9,21,0,24408,r12_signoff.rst
r12pwr,f78e57b,power by part of the r12 sign-off run (118.35 mW at TT; SRAM clock pins 28.75 mW),,,,,,,r12_power.rst
r13t1,8e8c8cd,trial: SRAM clock gates; global routing (stopped; 644 router violations past the stop),-0.6,-0.6,8.9,19,644,,r13_trials.rst
r13t3,71c59fe,trial: gates and stored polarity; global routing (stopped),5.2,0.0,4.1,24,,,r13_trials.rst
r13t4,71c59fe,trial: t3 without placement repair buffers; global routing (stopped),8.5,0.0,-0.3,108,,,r13_trials.rst
r13t5,ea669b0,trial: fusion rows true; global routing (routed past the stop),4.3,0.0,0.2,32,0,,r13_trials.rst
r13t5f,ea669b0,trial: t5 final stage (110385 cells),10.0,,12.4,32,0,,r13_trials.rst
r13t6,ea669b0,trial: t5 placement with SRAM gates fed higher; clock tree only,,,,,,,r13_trials.rst
r13,e4ca4f4,sign-off (whole; SIGNOFF PASS at 97.09 mW; superseded: the outline followed the netlist to 299.16 x 149.58 um),,,,,0,,r14_signoff.rst
r14a,a23d94b,sign-off (whole; SIGNOFF PASS; machine stopped during the clock check),12.2,0.0,6.8,9,0,24129,r14_signoff.rst
r14,a23d94b,sign-off (whole; closing run of release 1.1; SIGNOFF PASS),12.2,0.0,6.8,9,0,24129,r14_signoff.rst
r14pwr,a23d94b,power by part of the r14 sign-off run (96.15 mW at TT; SRAM clock pins 6.92 mW),,,,,,,r14_power.rst
r14rel,a23d94b,sign-off --release on r14 (SIGNOFF PASS; record compared),12.2,0.0,6.8,9,0,24129,r14_signoff.rst
r15h,f23d794,final stage with the hold repair on sign-off's extraction on r14's routed database; sign-off --only slack (PASS),10.8,0.0,10.7,9,0,,r15_hold_ports.rst
r15p,f78e57b,r12 rebuilt to the final DEF and SPEF at 4 threads for the port timing trace (flow figures equal r12's),10.5,,11.9,21,0,,r15_hold_ports.rst
r16t0,2c7dbf3,trial of release 1.2; global routing (stopped at 3 tracks over),6.4,0.0,9.8,35,,,r16_column_straps.rst
r16t1,2c7dbf3,r16t0 routed past the stop in a trial (0 router violations) to GDS; sign-off --only slack electrical clocks (PASS); views from the extraction of sign-off 64 of 64,6.4,0.0,10.9,35,0,,r16_column_straps.rst
r16s,60c0e20,core M5 pairs off the slot column boundaries; final stage,9.2,0.0,9.4,18,0,,r16_column_straps.rst
r17e1,b89f38c,metal-only ECO rehearsal on r14 (pin swaps; 3 cells and 6 nets; frozen equiv structure routing PASS),9.7,,11.9,,0,,r17_eco_rehearsal.rst
r17e2,df51887,metal-only ECO trial on the integrated layout of 2c7dbf3 (metal revision 1 and REVISION[4] access error flag; 9 cells and 5 spares; 15 nets rerouted; frozen equiv structure routing PASS),8.8,,11.2,,0,,r17_eco_rehearsal.rst
r18,084fe05,sign-off (whole; closing run of release 1.2; SIGNOFF PASS),10.8,0.0,10.8,18,0,24522,r18_signoff.rst
r18rel,084fe05,sign-off --release on r18 (SIGNOFF PASS; record compared 16 of 16),10.8,0.0,10.8,18,0,24522,r18_signoff.rst
r19a,084fe05,metal-only ECO trial on r18 (metal revision 1 and REVISION[4] access error flag; 9 cells reconnected; 15 nets rerouted); whole ECO sign-off (SIGNOFF FAIL on record alone: no recorded figures),10.8,0.0,8.1,,0,24522,r19_eco_trial.rst
r19,084fe05,the same ECO sign-off with --record (SIGNOFF PASS; frozen 0 changes),10.8,0.0,8.1,,0,24522,r19_eco_trial.rst
r20,128cc35,rebuild of release 1.2 in a fresh clone (make gds; routed DEF and final report byte for byte r18's; GDS layers all equal); whole sign-off SIGNOFF PASS 30 checks with record 16 of 16 and 83 of 84 figures equal to r18's,9.2,0.0,9.4,18,0,24522,r20_base_rebuild.rst
r21t1,-,ECO description trial on r20 (0x016 decoded from the address register with weak inverters as sources; flow timing),-704.2,,,,0,,r21_signoff.rst
r21t2,-,ECO description trial on r20 (decode from the address register into the ~command_valid inputs; -97.3 ps at the access counter's clock gate; a restructured decode then -81.0 ps at the match vector SRAM's clock gate; flow timing),-97.3,,9.4,,0,,r21_signoff.rst
r21t3,-,ECO description trial on r20 (decode a cycle early into a spare flip-flop; a buffer on each link out of a new flip-flop only: hold 3.5 ps on a link into one; with both links buffered 12 slew violations from weak sources of command_valid and command_write; flow timing),9.1,,3.5,,0,,r21_signoff.rst
r21t4,586cf05,ECO of metal revision 1 on r20 (36 spares; scan links buffered; flow timing; 0 slew violations),9.1,,9.4,,0,,r21_signoff.rst
r21,da657d1,sign-off (whole; closing run of release 1.2.1: base rebuilt and held to r18; metal revision 1 applied; SIGNOFF PASS; frozen 0 changes),10.8,0.0,10.9,18,0,24522,r21_signoff.rst
r21rel,da657d1,sign-off --release on r21 (SIGNOFF PASS; 31 checks; record compared 16 of 16),10.8,0.0,10.9,18,0,24522,r21_signoff.rst
r22t1,-,GDS; sign-off slack and ir alone (planned grid with a pair in every second slot column; vertical clock branch; release 1.2.1's margins; IR 11.1 / 10.9 mV),14.0,0.0,11.7,12,0,24650,r22_signoff.rst
r22t2,-,GDS; sign-off slack and ir alone (r22t1 with repair at 20 ps and the SLVT recovery stopped at 25 ps; IR 9.9 / 11.1 mV),23.3,0.0,12.2,7,0,24946,r22_signoff.rst
r22t3,-,placement (pairs only in the columns with a gap; lost when the disk filled),,,,,,,r22_signoff.rst
r22t4,-,GDS; sign-off slack and ir alone (a pair in every slot column; one rerouting round left 3 violations and three rounds none; IR 7.35 / 6.93 mV),28.0,0.0,11.7,10,0,24887,r22_signoff.rst
r22,8cfea4a,sign-off (whole; closing run of release 1.3; SIGNOFF PASS; frozen 0 changes against the frame of r21),28.0,0.0,11.7,10,0,24887,r22_signoff.rst
r22rel,8cfea4a,sign-off --release on r22 (SIGNOFF PASS; 31 checks; record compared 16 of 16),28.0,0.0,11.7,10,0,24887,r22_signoff.rst
r22eco,1d2f76c,ECO trial on a rebuild of r22 (make signoff-eco; metal revision 1 by tie rewiring; SIGNOFF PASS; 29 checks; frozen 0 changes; eco-checks 0 of 10),28.0,0.0,11.7,10,0,24887,r22_eco_trial.rst
r22x,6033983,GDS; rebuild of release 1.3 (routed DEF equal to r22's by sha256; base of the runs on r22's layout below),28.0,0.0,11.7,10,0,24887,r23_signoff.rst
r22sram,1b84f14,sign-off timing alone on r22x with the SRAM corner scales of release 1.4 (SIGNOFF FAIL on slack; estimate file read data at SS),-70.7,,-0.3,10,,24887,r23_signoff.rst
r22shift,4e9f4b5,sign-off timing alone on r22x with release 1.4's shift mode and 1.3's SRAM derates (8 of 8 timing checks pass; scan_en timed),28.0,0.0,11.7,10,,24887,r23_signoff.rst
r23s,-,GDS; sign-off slack and equivalence alone (best-of-four synthesis with release 1.3's scripts; 93,450 synthesized cells),28.0,0.0,10.4,,,,r23_signoff.rst
r23t1,17097a6,sign-off (whole; M9 at 20.088 um and REVISION 0x4A530500 with 1.3's constraints; SIGNOFF FAIL on faults alone: floorplan utilization 52.97% in the clean run),28.0,0.0,12.3,14,0,24841,r23_signoff.rst
r23t2,288afa5,GDS; sign-off slack alone (SRAM corner scales in the flow and sign-off),20.0,0.0,12.4,3,0,24845,r23_signoff.rst
r23t3,c87ad24,GDS; sign-off timing alone (r23t2 with the read clock gates fed higher where read data are short of slack),22.0,0.0,11.6,5,0,24869,r23_signoff.rst
r23t4,5743e73,sign-off (whole) on the layout of 39d2181 (routed DEF equal to r23t3's; SIGNOFF FAIL on crossings in the shift mode and on record),22.0,0.0,11.6,5,0,24869,r23_signoff.rst
r23,2c19978,sign-off (whole; closing run of release 1.4; SIGNOFF PASS; frozen 0 changes against the frame of r22; checks 0 of 7; clock 0 of 2; SRAM and shift reports passed),22.0,0.0,11.6,5,0,24869,r23_signoff.rst
r23rel,2c19978,sign-off --release on r23 (SIGNOFF PASS; 31 checks; record compared 16 of 16),22.0,0.0,11.6,5,0,24869,r23_signoff.rst
r23eco,2c19978,ECO trial on r23 (make signoff-eco; metal revision 1 by tie rewiring; SIGNOFF PASS; 29 checks; frozen 0 changes; eco-checks 0 of 10; the first sign-off attempt was killed by the memory limit),22.0,0.0,11.6,5,0,24869,r23_eco_trial.rst
r24t1,65d8d12,GDS; sign-off slack and electrical alone (the RTL of 65d8d12 on the scripts of d3ee7b6; routed DEF equal to r24's by sha256),21.5,0.0,10.6,4,0,24685,r24_signoff.rst
r24t2,65d8d12,GDS; sign-off slack and electrical alone (the RTL of 65d8d12 on the scripts of d7a8956; routed DEF equal to r24t1's),21.5,0.0,10.6,4,0,24685,r24_signoff.rst
r24,30ffeb3,sign-off (whole; closing run of release 1.5; SIGNOFF PASS; frozen 0 changes against the frame of r22; checks 0 of 7; clock 0 of 2; SRAM and shift reports passed),21.5,0.0,10.6,4,0,24685,r24_signoff.rst
r24rel,30ffeb3,sign-off --release on r24 (SIGNOFF PASS; 31 checks; record compared 16 of 16),21.5,0.0,10.6,4,0,24685,r24_signoff.rst
r24eco,74d2de5,ECO trial on r24 (make signoff-eco; metal revision 1 by tie rewiring; SIGNOFF PASS; 29 checks; frozen 0 changes; eco-checks 0 of 10; test-eco 0 of 7; test-eco-checks 9 caught),21.5,0.0,10.6,4,0,24685,r24_eco_trial.rst
