run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,record
001a,alu_tile,2189220 (default carry map),place,-17.4,-38.8,-9.2,,,1967.3,,runs/001_tile_placement.rst
001b,alu_tile,2189220,place,69.5,0.0,-7.4,,,2276.3,17737,runs/001_tile_placement.rst
