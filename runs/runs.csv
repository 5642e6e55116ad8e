run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_1,place,-0.436,-16.7,-0.006,702,not run,41513
