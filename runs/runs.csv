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
