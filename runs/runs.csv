run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,record
001a,alu_tile,2189220 (default carry map),place,-17.4,-38.8,-9.2,,,,,runs/001_tile_placement.rst
001b,alu_tile,2189220,place,69.5,0.0,-7.4,,,2276.3,17737,runs/001_tile_placement.rst
002,alu_top,ff6c900 (stand-in tile views),place,-216.2,-138826.8,-6.9,0,,61009.1,57685,runs/002_top_placement.rst
003,alu_top,2f8fd3e (tile views from 4_cts),place,-297.1,-24688.7,-6.9,,,60631.2,56668,runs/003_top_real_tile_views.rst
004a,alu_top,d89d430,place,-185.1,-1421.1,-6.9,,,60746.9,57988,runs/004_top_read_pipeline.rst
004b,alu_top,26c554f,place,-77.1,-7235.4,-6.9,,,60749.7,58291,runs/004_top_read_pipeline.rst
004c,alu_top,a586be7,place,-70.9,-322.2,-6.9,,,60716.6,56744,runs/004_top_read_pipeline.rst
004d,alu_top,(this commit),place,-69.1,-69.1,-6.9,,,60737.7,56815,runs/004_top_read_pipeline.rst
005a,alu_top,16ffb8d,place,-81.5,-229.1,-6.9,,,,57016,runs/005_top_placement_closed.rst
005b,alu_top,04f0769,place,12.9,0.0,-6.9,,,,57798,runs/005_top_placement_closed.rst
006,alu_tile,9a0e016,route,-21.9,-49.3,-12.6,0,0,2449.1,18985,runs/006_tile_route.rst
007,alu_top,11b0503,cts,-147.3,-4436.2,-40.7,,,,,runs/007_top_clock_tree.rst
008,alu_top,11b0503,global route (stopped),,,-57.6,53,,,,runs/008_top_route_first.rst
009,alu_tile,11b0503,signoff (before ECO),-17.5,-44.9,-12.6,0,0,2431.4,18985,runs/009_tile_signoff.rst
010,alu_tile,52b8257,grid estimate (clock-tree database),,,,,,,,runs/010_tile_grid_estimate.rst
011,alu_tile,dc4602d,signoff (after ECO),6.5,0.0,8.0,0,0,2424.7,19704,runs/011_tile_final.rst
012,alu_top,f430e26,global route (no repair; detailed route unfinished),-472.5,-142140.5,-24.9,0,,60738.1,55670,runs/012_top_second_pass.rst
013,alu_top,8b477ab,signoff (second pass; whole run),-337.2,-104600,-30.6,0,0,61940.5,66285,runs/013_top_final.rst
014,alu_top,1690af2,final (third pass; flow figures),-381.0,-80734.4,-66.3,0,1,62060.5,66839,runs/014_top_third_pass.rst
015,alu_tile,dc4602d,signoff (whole; IR fed at the M7 straps of the fourth top pass),6.5,0.0,8.0,0,0,2424.7,19704,runs/015_tile_signoff.rst
016,alu_top,1690af2,signoff (third pass; whole run with --record),-381.0,-80830,-66.3,0,0,62060.5,66839,runs/016_top_third_pass_signoff.rst
017,alu_top,e394eef,global route (fourth pass; detailed route stopped),-238.7,-175246.6,-52.4,0,,,,runs/017_top_fourth_pass.rst
018,alu_tile,4dce1e8,signoff (rebuilt; whole; IR fed at the fifth top pass's M7 straps),6.5,0.0,8.0,0,0,2424.7,19704,runs/018_tile_signoff.rst
019,alu_top,e17b18b,clock tree figures; global route with 303 overflow (fifth pass; stopped in slew repair),-129.2,-4126.1,1.5,303,,62695.0,68343,runs/019_top_fifth_pass.rst
020,alu_top,60e1629,global route (sixth pass; tile final views; stopped before detailed route),-225.0,-145542.9,-32.4,0,,,,runs/020_top_sixth_pass.rst
021,alu_top,9d01b17,global route (seventh pass; stage 3 copied for each tile column; clock balance at global route; detailed route running),-152.3,-76036.5,-75.0,0,,,77551,runs/021_top_seventh_pass.rst
022,alu_top,8bce812,final (eighth pass; hold delay cells judged at each corner; routed; top ECO; flow figures on the extraction),-22.9,-166.6,-1.9,0,0,66050.1,91823,runs/022_top_eighth_pass.rst
023,alu_top,8bce812,signoff (eighth pass; whole run with --record; hold figure is shift mode's),-22.6,-156.7,-44.8,0,0,,91823,runs/023_top_eighth_pass_signoff.rst
024,alu_top,ca70f71,final (ninth pass; top ECO rewritten; flow figures on the extraction; partial sign-off slack and electrical),-87.7,-269.2,-20.8,0,0,66059.0,91913,runs/024_top_ninth_pass_eco.rst
025,alu_top,92ec393,route (tenth pass; 12 threads; tile rebuilt and signed off again; detailed route in its own session; extracted before the ECO),-66.1,-8322.8,-31.1,0,0,,,runs/025_top_tenth_pass.rst
026,alu_top,7a55ea7,final (tenth pass; ECO main round then touch-up round in a session of its own; flow figures on the extraction),-72.5,-846.9,-25.1,0,0,66101.0,92289,runs/026_top_tenth_pass_eco.rst
027,alu_top,7a55ea7,signoff (tenth pass; runs/026's database; stopped before its clock checks; IR passes; no verdict),-72.5,-833.2,-25.1,0,0,,92289,runs/027_top_tenth_pass_signoff.rst
028,alu_top,1214a3d,final (tenth pass; touch-up round again with SRAM clock buffers; flow figures on the extraction),-17.6,-17.9,-7.3,0,0,66105.6,92299,runs/028_top_tenth_pass_sram_clock.rst
029,alu_top,d3a5fd3,route (eleventh pass; 12 threads; clock-pin offset and capture-mode reset constraints of a3625de; rebuilt with the tile on a new machine; extracted before the ECO; ECO stopped in its detailed route),-95.6,-11226.5,-26.1,0,0,,,runs/029_top_eleventh_pass.rst
030,alu_top,cc0c036,final (eleventh pass; 12 threads; ECO tries of the detailed route in sessions of their own; extracted),-92.8,-5664.4,-14.9,0,0,66107.6,92214,runs/030_top_eleventh_pass_final.rst
031,alu_top,7c1f63d,ECO trial (two touch-up rounds with routed estimates; tile clock buffer; launch moves; delay cells at loads; not kept),-72.6,-5319.2,-46.4,0,0,,,runs/031_top_touch_up_trial.rst
032,alu_top,42e88ba,final (twelfth pass; 12 threads; fanout trees; roots; launch moves; slew splits; tile clock edits; two touch-up rounds; extracted; not the block's result),0.4,0.0,-9.9,0,0,66152.1,92577,runs/032_top_twelfth_pass.rst
