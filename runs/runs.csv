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
