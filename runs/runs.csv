run,stage,corner,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
free,6_detail,SS,20.1,0.0,3.4,0.0998,,11690,no regions; sample registers 70 um and gain codes 52 um in from their edges
input_registers,6_detail,SS,8.7,0.0,4.8,0.0995,,11714,sample and tracker registers held to the west 15 um
port_registers,6_detail,SS,20.1,0.0,,,,11692,gain and status port registers also held to the east band; east 25 um left empty
edge_bands,6_detail,SS,38.6,0.0,-9.1,0.0967,,11813,registers and their input cones held to both edge bands; kept
ring_region,6_detail,SS,-57.1,-96.8,,,,11728,ring node and register file also held to the north edge; dropped
taps5,6_detail,SS,10.7,0.0,,0.147,,11570,TAPS = 5 on the edge-band floorplan; global placement -33.5 ps, repair +16.1 ps
