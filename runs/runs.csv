run,date,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,router_drc,cell_area_um2,record
place-1,2026-12-23,e48b2ac,place,-0.1537,-33.264,,,,,2026-12-23-placement.rst
place-5,2026-12-23,e5b20c6,place,0.0219,0.0,,0,,14839.5,2026-12-23-placement.rst
