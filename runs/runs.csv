run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_1,place,-0.436,-16.7,-0.006,702,not run,41513
place_2,place,-0.118,-0.18,-0.007,not run,not run,41512
cts_1a,cts,-0.114,-42.4,-0.388,not run,not run,43334
cts_1b,cts,-0.136,-0.70,0.007,not run,not run,42234
cts_1c,cts,-0.166,-3.80,0.001,not run,not run,not recorded
route_1a,detailed_route,-0.087,-0.31,0.009,620,33,not recorded
route_1b,detailed_route,-0.111,-0.98,0.006,not recorded,3,not recorded
route_1,final,-0.080,-0.17,0.004,734,0,42113
place_3,place,0.007,0,-0.011,not run,not run,45136
route_2,detailed_route,0.022,0,0.006,229,6,45882
route_3,final,0.0185,0,0.0072,361,0,46213
route_4_s5,final,0.0086,0,0.0090,not recorded,0,not recorded
route_4_s6,final,0.0269,0,0.0090,333,1,not recorded
route_4_s7,final,-0.0296,-0.240,0.0071,not recorded,0,not recorded
route_4_s8,final,0.0326,0,0.0088,not recorded,0,not recorded
route_4_s9,final,0.0164,0,0.0043,455,0,45925
route_4_s10,final,-0.0152,-0.0195,0.0093,not recorded,0,not recorded
route_4_s11,final,0.0038,0,0.0098,not recorded,0,not recorded
route_4_s12,final,0.0482,0,0.0089,230,0,45968
signoff_1,signoff (s9),0 (slack check passed),0,0 (slack check passed),not run,31 (DRC deck),not recorded
route_5_s13,final,0.0426,0,0.0063,263,0,45872
ir_1_s14,final,-0.0467,-0.1196,0.0024,not recorded,0 (after two router rounds),not recorded
ir_1_s15,final,0.0052,0,0.0098,not recorded,0,not recorded
ir_1_s16,final,0.0186,0,0.0102,not recorded,0,not recorded
signoff_2,signoff (s13),0.0437,0,0.0088,not run,3 (DRC deck),16150 (standard cells only)
signoff_3,signoff (s13),0.0437,0,0.0088,not run,3 (DRC deck),16150 (standard cells only)
cts_2_s17,final,-0.0268,-0.1305,0.0085,675,0,46248
cts_2_s18,final,0.0443,0,0.0091,373,0,46106
cts_2_s19,final,0.0338,0,0.0092,350,0,46080
route_6_s20,final,0.0228,0,0.0095,392,0,46046
route_6_s21,final,0.0240,0,0.0067,347,0,46073
eco_a,eco on s20,0.0228,0,0.0095,not run,0 (router),46046
eco_b,eco on eco_a,0.0149,0,0.0095,not run,0 (router),46046
route_6_s22,final,0.0329,0,0.0089,319,0,46003
route_6_s23,final,0.0350,0,0.0088,319,0,46011
signoff_4,signoff (s22),0.0391,0,0.0087,not run,0 (DRC deck),16281 (standard cells only)
timing_1_s23,report (s23),0.0411,0,0.0089,not run,not run,not run
timing_1_eco_b,report (eco_b on s22),0.0123,0,0.0087,not run,not run,not run
timing_1_s24,report (s24),0.0443,0,0.0092,not run,not run,not run
route_7_s24,final,0.0338,0,0.0095,420,0,45924
eco_a_s23,eco on s23,0.0350,0,0.0088,not run,0 (router),not recorded
eco_b_s23,eco on eco_a_s23,0.0049,0,0.0088,not run,0 (router),not recorded
eco_a_s24,eco on s24,0.0338,0,0.0095,not run,0 (router),not recorded
eco_b_s24,eco on eco_a_s24,0.0280,0,0.0095,not run,0 (router),not recorded
signoff_5,signoff (s24),0.0443,0,0.0092,not run,0 (DRC deck),16202 (standard cells only)
eco_a_s24_report,report (eco_a on s24),0.0444,0,0.0092,not run,not run,not run
eco_b_s24_report,report (eco_b on s24),0.0444,0,0.0092,not run,not run,not run
signoff_6_eco_a,signoff (eco_a on s24),0.0444,0,0.0092,not run,0 (DRC deck),16202 (standard cells only)
signoff_6_eco_b,signoff (eco_b on s24),0.0444,0,0.0092,not run,0 (DRC deck),16202 (standard cells only)
signoff_7_base,signoff release (s24),0.0443,0,0.0092,not run,0 (DRC deck),16202 (standard cells only)
signoff_7_eco_a,signoff release (eco_a on s24),0.0444,0,0.0092,not run,0 (DRC deck),16202 (standard cells only)
signoff_7_eco_b,signoff release (eco_b on s24),0.0444,0,0.0092,not run,0 (DRC deck),16202 (standard cells only)
g5600_1,place (grade; release RTL),-0.2721,-5.27,-0.0058,not run,not run,45320
g5600_1,tree (grade; release RTL),-0.3141,-9.93,0.0031,not run,not run,not recorded
g5600_1_x2,route (grade; orn_ inputs set aside by a scratch constraint),0.0301,0,0.0084,0 edges short,0 (router),not recorded
g5600_2,route (grade; port registers),-0.0051,-0.0235,0.0081,0 edges short,0 (router),not recorded
g5600_2,report (grade; port registers),-0.0078,-0.0616,0.0072,not run,not run,not run
g5600_2_x6,report (grade; repair margins),0.0320,0,0.0069,0 edges short,0 (router),not recorded
g5600_3,place (grade g3),0.0241,0,-0.0054,not run,not run,45672
g5600_3,route (grade g3),0.0454,0,0.0063,0 edges short,0 (router),46530
g5600_3,report (grade g3),0.0488,0,0.0063,not run,not run,not run
signoff_g1,signoff record (grade g3),0.0478,0,0.0045,not run,0 (DRC deck),16807 (standard cells only)
