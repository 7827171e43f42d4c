run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,date,commit
partition_trial_1,fec_partition,global_place,-820,,,,,7578,2026-12-20,3eecf93+
partition_trial_2,fec_partition,place,20.0,0,-41.9,0,,6944,2026-12-20,f1ad41e+
partition_trial_3,fec_partition,place,22.6,0,-42.0,0,,6944,2026-12-20,072432c+
partition_trial_4,fec_partition,place,42.0,0,-41.9,0,,7011,2026-12-20,ca610f8+
