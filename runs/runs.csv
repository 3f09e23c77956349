run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,3_3_place_gp,-59.2,-1170.0,17.5,,,18731
002,3_3_place_gp,15.7,0.0,16.7,,,16708
003,3_3_place_gp,63.9,0.0,16.6,,,16809
003,3_5_place_dp,63.3,0.0,17.0,,,16810
004,4_1_cts,0.5,0.0,3.5,,,18044
004,5_1_grt,-9.3,-9.6,0.5,0,,18085
005,4_1_cts,8.5,0.0,5.0,,,
005,5_1_grt,6.4,0.0,4.2,0,,
005,6_final_signoff,30.7,0.0,-0.7,0,3529,
006,3_5_place_dp,44.4,0.0,14.9,,,
006,4_1_cts,4.8,0.0,5.0,,,
007,4_1_cts,3.7,0.0,3.1,,,
007,5_1_grt,0.2,0.0,5.0,0,,
007,6_final_signoff,-6.5,-13.9,-3.5,0,0,10170
008,6_final_signoff,1.0,0.0,1.3,0,0,
009,4_1_cts,8.2,0.0,3.2,,,
009,5_1_grt,0.2,0.0,4.9,0,,
009,6_final_signoff,14.0,0.0,3.1,0,0,
010a,4_1_cts,8.2,0.0,3.2,,,
010a,5_1_grt,0.2,0.0,4.9,0,,
010b,4_1_cts,8.8,0.0,3.4,,,
010b,5_1_grt,0.5,0.0,5.0,0,,
010c,4_1_cts,1.4,0.0,2.9,,,
010d,4_1_cts,3.1,0.0,3.4,,,
010d,5_1_grt,0.5,0.0,5.0,0,,
011,4_1_cts,5.0,0.0,4.4,,,
011,5_1_grt,-3.4,-3.4,4.1,0,,
011,5_4_eco,2.9,0.0,2.9,,0,
011,6_final_signoff,2.9,0.0,2.9,0,0,10177
012,6_final_signoff,2.9,0.0,2.9,0,0,10177
013a,5_1_grt,2.0,0.0,4.8,0,,
013b,5_1_grt,4.1,0.0,4.1,0,,
013c,5_1_grt,0.5,0.0,-0.6,0,,
013d,5_1_grt,6.2,0.0,5.0,0,,
014a,6_final_signoff,5.4,0.0,,0,0,
014b,6_final_signoff,5.4,0.0,-2.0,0,0,9990
014,6_final_signoff,5.4,0.0,3.0,0,0,9990
015,6_final_signoff,29.4,0.0,3.0,0,0,9942
