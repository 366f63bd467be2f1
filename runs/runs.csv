run,date,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,router_drc,cell_area_um2,record
