run,level,commit,sig_w,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,slvt_pct,record
tile-synth-3vt,fep_tile,before first commit of the flow,18,synthesis,,,,,,,,,45,tile_place.rst
tile-place-18,fep_tile,before first commit of the flow,18,detailed placement with repair,0,0,,,,32349,4522,51.4,0.1,tile_place.rst
tile-place-16,fep_tile,ed8dde3,16,detailed placement with repair,0,0,,,,27971,3976,51.4,0.08,tile_place.rst
tile-place-16-stitched,fep_tile,9e8bd03,16,detailed placement with repair and scan chains,0,0,,,,28003,,51.4,0.08,tile_place.rst
top-place-pins-south,fep_engine,before the tile pins moved,16,detailed placement,8,0,,0,,26693,3871,,,top_place.rst
top-place-pins-north,fep_engine,9e8bd03,16,detailed placement,-13.8 (scan_en free) / +50.5 (func),-591 / 0,,not run,,26674,3872,,0.03,top_place.rst
tile-cts-leaf-sram,fep_tile,before f019750 (SRAM clock pins on the nearest free leaf),16,clock tree and hold repair,,,-75.7 (RSZ-0060 at 6153 buffers),,,,,,,tile_cts.rst
tile-cts-sram-buffers,fep_tile,f019750,16,clock tree and hold repair,+70 (estimated),0,+6.25 (estimated),,,,,,,tile_cts.rst
tile-route-off-track,fep_tile,before the macros moved onto the tracks,16,detailed routing stopped at 10103 violations,,,,0,10103,,,,,tile_cts.rst
tile-route-16,fep_tile,6ff7683,16,GDS and full sign-off,+61.2 (SS),0,+6.4 (FF),0,0,31974,4335.7,54.5,0.40,tile_cts.rst
top-route-first,fep_engine,f25ab92,16,detailed routing stopped at 63 violations,-299.7 (GRT),-8989 (GRT),+10.0 (GRT),0,63,,,,,top_route.rst
tile-route-slew-margin,fep_tile,b32d24e,16,GDS,+71.5 (SS),0,,0,0,,,,,tile_cts.rst
top-route-halo,fep_engine,68e704b (RTL of 81c0013),16,GDS,-312.8 (GRT),-437.6 (GRT),+9.9 (CTS),0,0,,,,,top_route.rst
tile-route-freeze,fep_tile,1bf0e12,16,GDS and full sign-off,+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,0.45,tile_cts.rst
top-route-reset,fep_engine,1bf0e12,16,GDS and full sign-off,+4.0 (SS),0,-0.25 (FF),0,0,32232,4424.5,78.6,0.85,top_route.rst
top-route-ports,fep_engine,ba8e3e7,16,GDS and full sign-off,-10.2 (SS),-16.8 (SS),-8.3 (FF),0,0,32181,4420.8,,0.89,top_route.rst
top-route-grid,fep_engine,2dab311,16,detailed routing (stopped: repaired nets left unrouted),+19.2 (SS),0,+4.2,0,,,,,,top_route.rst
top-route-repair,fep_engine,0a768a1,16,GDS and full sign-off,+14.9 (SS),0,-0.4 (FF),0,27786,32307,4434.3,,0.88,top_route.rst
top-route-eco,fep_engine,f8e8b4d,16,GDS and full sign-off (route repair as an ECO stage),+14.7 (SS),0,+3.1 (FF),0,0,32364,4438.5,,,top_closure.rst
release-1-tile,fep_tile,0b2eb77 (started at 685bcb2),16,GDS and full sign-off under the release bars,+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,,make_signoff.rst
release-1-tile-eco,fep_tile,0b2eb77 (started at 685bcb2),16,ECO to GDS and full sign-off (recorded and under the release bars),+63.3 (SS),0,+4.0 (FF; 10 ps hold uncertainty),0,0,31183,4252.5,53.9,,eco.rst
release-1-top,fep_engine,0b2eb77 (started at 685bcb2),16,GDS and full sign-off under the release bars: FAIL (hold at FF),+9.8 (SS),0,-0.4 (FF),0,0,32316,4435.2,78.6,,top_closure.rst
top-repair-margin,fep_engine,77da5ad (on release-1's routed top),16,route repair with a 10 ps hold margin and full sign-off: FAIL (hold at TT and FF),+0.4 (SS),0,-5.6 (FF),0,0,32532,4450.9,,,top_closure.rst
release-2-tile,fep_tile,dffff2b (tile stages built at 500a0d4; same inputs),16,GDS and full sign-off under the release bars,+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,0.45,make_signoff.rst
release-2-tile-eco,fep_tile,dffff2b,16,ECO to GDS and full sign-off under the release bars,+63.3 (SS),0,+4.0 (FF; 10 ps hold uncertainty),0,0,31183,4252.5,53.9,,eco.rst
release-2-top,fep_engine,dffff2b,16,GDS and full sign-off under the release bars (attempt 3),+17.2 (SS),0,+5.0 (FF),0,0,32492,4444.4,78.6,0.87,top_closure.rst
release-2-top-eco,fep_engine,dffff2b,16,ECO to GDS and full sign-off under the release bars: FAIL (hold at FF),+9.8 (SS),0,-0.2 (FF; 10 ps hold uncertainty),0,0,32729,4476.8,78.6,,eco.rst
release-2-eco10,fep_engine,3bb5f0e (on release-2's build),16,ECO to GDS with a 10 ps hold target and full sign-off under the release bars (PASS); make eco-checks: one data net at 134.4 ps over 130,+12.8 (SS),0,+7.4 (FF; 10 ps hold uncertainty),0,0,33399,4525.7,78.7,,eco.rst
release-3-tile,fep_tile,3bb5f0e,16,GDS and full sign-off under the release bars (make signoff in a clean clone),+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,0.45,make_signoff.rst
release-3-tile-eco,fep_tile,3bb5f0e,16,ECO to GDS and full sign-off under the release bars,+63.3 (SS),0,+4.0 (FF; 10 ps hold uncertainty),0,0,31183,4252.5,53.9,,make_signoff.rst
release-3-top,fep_engine,3bb5f0e,16,GDS and full sign-off under the release bars (make signoff in a clean clone),+9.1 (SS),0,+5.2 (FF),0,0,32561,4451.5,78.6,0.90,make_signoff.rst
release-3-top-eco,fep_engine,3bb5f0e,16,ECO killed by the out-of-memory killer in its detailed route,,,,,,,,,,make_signoff.rst
release-2-eco-slew,fep_engine,b849516 (on release-2's build),16,ECO with sizing on the extraction to GDS and full sign-off under the release bars (PASS); make eco-checks: two data nets over 130 (136.0 ps at SS),+10.7 (SS),0,+7.4 (FF; 10 ps hold uncertainty),0,0,33331,4512.5,,,eco.rst
release-2-eco-slew-tile,fep_tile,b849516 (on release-2's build),16,ECO with sizing on the extraction to GDS and full sign-off under the release bars,+63.3 (SS),0,+4.4 (FF; 10 ps hold uncertainty),0,0,31173,4250.0,,,eco.rst
eco3-top,fep_engine,de736ba (on release-2-eco-slew's build),16,ECO with the split of wire-bound data nets to a routed database; flow extraction only (no sign-off run): worst data net 124.8 ps at SS,+9.7 (SS; flow),,+7.2 (FF; flow; 10 ps hold uncertainty),0,0,,,,,eco.rst
eco3-tile,fep_tile,de736ba (on release-2-eco-slew's build),16,ECO with the split of wire-bound data nets to a routed database; flow extraction only (no sign-off run): worst data net 121.3 ps at SS,+60.1 (SS; flow),,+4.3 (FF; flow; 10 ps hold uncertainty),0,0,,,,,eco.rst
release-4-tile,fep_tile,fcae8dc,16,GDS and full sign-off under the release bars (make signoff in a clean clone),+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,,make_signoff.rst
release-4-top,fep_engine,fcae8dc,16,GDS and full sign-off under the release bars (make signoff in a clean clone),+13.4 (SS),0,+4.1 (FF),0,0,32508,4446.0,78.6,,make_signoff.rst
release-4-tile-eco,fep_tile,fcae8dc,16,ECO to GDS and full sign-off under the release bars (make signoff in a clean clone); worst data net 124.0 ps at SS,+63.3 (SS),0,+4.4 (FF; 10 ps hold uncertainty),0,0,31173,4250.0,,,make_signoff.rst
release-4-top-eco,fep_engine,fcae8dc,16,ECO to GDS and full sign-off under the release bars (make signoff in a clean clone); worst data net 129.2 ps at SS,+4.7 (SS),0,+7.1 (FF; 10 ps hold uncertainty),0,0,33294,4510.5,,,make_signoff.rst
release-5-tile,fep_tile,2698ef7,16,GDS and full sign-off under the release bars (make signoff in a clean clone),+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,,make_signoff.rst
release-5-top,fep_engine,2698ef7,16,GDS and full sign-off under the release bars (make signoff in a clean clone); SIGNOFF FAIL on setup at SS (pair_data[43]),-3.4 (SS),-3.4,+2.3 (FF),0,0,32598,4453.3,78.6,,make_signoff.rst
release-5-tile-eco,fep_tile,2698ef7,16,ECO with the split of wire-bound data nets to GDS and full sign-off under the release bars (make signoff in a clean clone),+59.7 (SS),0,+4.3 (FF; 10 ps hold uncertainty),0,0,31194,4252.8,53.9,,make_signoff.rst
release-5-top-eco,fep_engine,2698ef7,16,ECO with the split of wire-bound data nets to GDS and full sign-off under the release bars (make signoff in a clean clone),+1.8 (SS),0,+7.4 (FF; 10 ps hold uncertainty),0,0,33398,4524.6,78.7,,make_signoff.rst
window-1-top,fep_engine,8efe098,16,route repair with the pair link's inputs repaired apart on release-5's routed top (dev run) and full sign-off without the release bars; SIGNOFF FAIL on hold at FF (u_link_rx/word_valid SI),+7.8 (SS),0,-0.5 (FF),0,0,32552,4450,78.6,,top_closure.rst
release-6-tile,fep_tile,4203547,16,GDS and full sign-off under the release bars (make signoff in a clean clone),+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,,make_signoff.rst
release-6-top,fep_engine,4203547 (sign-off at f5565bb),16,GDS and route repair with the pair link's inputs repaired apart (make signoff in a clean clone); full sign-off under the release bars by hand after the run's race,+28.0 (SS),0,+8.1 (FF),0,0,32507,4447.5,78.6,,make_signoff.rst
release-6-top-eco,fep_engine,4203547 (sign-off at a05484d),16,ECO with the sizing of driver-bound nets to GDS by hand on release-6's repaired top; sign-off by hand fails only levels and record (the tile ECO's own sign-off missing); worst data net 128.8 ps at SS on sign-off's export,+3.9 (SS),0,+8.5 (FF),0,0,33329,4523.1,,,make_signoff.rst
release-7-tile,fep_tile,a05484d,16,GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS),+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,0.45,make_signoff.rst
release-7-tile-eco,fep_tile,a05484d,16,second stepping: ECO to GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); worst data net 121.3 ps at SS,+59.7 (SS),0,+4.3 (FF; 10 ps hold uncertainty),0,0,31194,4252.8,53.9,,make_signoff.rst
release-7-top,fep_engine,a05484d,16,GDS and route repair with a 15 ps hold target and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS),+26.5 (SS),0,+7.6 (FF),0,0,33058,4486.3,78.6,0.84,make_signoff.rst
release-7-top-eco,fep_engine,a05484d,16,second stepping: ECO to GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); worst data net 127.8 ps at SS,+11.6 (SS),0,+7.8 (FF; 10 ps hold uncertainty),0,0,33217,4513.1,78.7,,make_signoff.rst
place-repeat-a,fep_engine,f30842e,16,placement again from release-7's floorplan database at 8 threads: a different legalized top,,,,,,,,,,top_place.rst
place-repeat-b,fep_engine,84309b8,16,placement (fence members by name) clock tree and global route from release-7's floorplan database at 8 threads,,,,0,,31828,,,,top_place.rst
place-repeat-c,fep_engine,84309b8,16,the same as place-repeat-b: the same databases at every step,,,,0,,31828,,,,top_place.rst
release-8-tile,fep_tile,84309b8,16,GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); the same tile as release-7,+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,0.45,make_signoff.rst
release-8-tile-eco,fep_tile,84309b8,16,second stepping: ECO to GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); worst data net 121.3 ps at SS,+59.7 (SS),0,+4.3 (FF; 10 ps hold uncertainty),0,0,31194,4252.8,53.9,,make_signoff.rst
release-8-top,fep_engine,84309b8,16,GDS and route repair from the repeatable placement and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS),+16.8 (SS),0,+6.5 (FF),0,0,33125,4490.7,78.6,0.87,make_signoff.rst
release-8-top-eco,fep_engine,84309b8,16,second stepping: ECO to GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); worst data net 125.4 ps at SS,+10.8 (SS),0,+5.0 (FF; 10 ps hold uncertainty),0,0,33342,4523.2,78.7,,make_signoff.rst
release-9-tile,fep_tile,587e22f,16,GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); the same tile as release-8,+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,,make_signoff.rst
release-9-tile-eco,fep_tile,587e22f,16,second stepping: ECO to GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS),+59.7 (SS),0,+4.3 (FF; 10 ps hold uncertainty),0,0,31194,4252.8,53.9,,make_signoff.rst
release-9-top,fep_engine,587e22f,16,"GDS, route repair and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF FAIL: 37 nets of the pair link's west mouth routed about 450 um around the north-west tile, transition 2.19 ns)",-969.1 (SS),-16150 (SS),+7.0 (FF),0,0,33616,4537.1,78.7,,make_signoff.rst
release-9-top-eco,fep_engine,587e22f,16,"second stepping: ECO to GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF FAIL: five nets of the pair link's mouth still routed around the north-west tile, transition 1.59 ns)",-298.2 (SS),-298.2 (SS),+7.8 (FF; 10 ps hold uncertainty),0,0,33870,4575.4,78.7,,make_signoff.rst
repair-replay-incremental,fep_engine,587e22f,16,"route repair of release-9's top cut after its incremental global route (4 threads): 34 nets' guides 218 to 232 um outside their pins' box",,,,,,,,,,make_signoff.rst
repair-replay-full,fep_engine,f9faeb1,16,"the same cut with a global route of every net with the flow's arguments: no overflow, farthest guide 9.7 um outside its pins' box",,,,0,,,,,,make_signoff.rst
repair-fix-1,fep_engine,f9faeb1,16,"route repair with the global route of every net in release-9's build folder: clean route, no detour; the same database as release-10's repair",,,,0,0,33616,,,,make_signoff.rst
release-10-tile,fep_tile,8f9e404,16,GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); the same tile as release-8,+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,,make_signoff.rst
release-10-tile-eco,fep_tile,8f9e404,16,second stepping: ECO with the global route of every net to GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS),+60.1 (SS),0,+1.7 (FF; 10 ps hold uncertainty),0,0,31194,4252.8,53.9,,make_signoff.rst
release-10-top,fep_engine,8f9e404,16,"GDS, route repair with the global route of every net and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF FAIL only on release-9's pending rows left in place, every item passed)",+17.9 (SS),0,+3.6 (FF),0,0,33616,4537.1,78.7,,make_signoff.rst
release-10-top-eco,fep_engine,8f9e404,16,"second stepping: ECO with the global route of every net to GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF FAIL: setup on the frame banks' write data)",-34.7 (SS),-72.5 (SS),+0.8 (FF; 10 ps hold uncertainty),0,0,,,,,make_signoff.rst
release-11-tile,fep_tile,fcd42ac,16,GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); the same tile as release-8,+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,,make_signoff.rst
release-11-tile-eco,fep_tile,fcd42ac,16,second stepping: ECO with the incremental global route to GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); the same database as release-9's,+59.7 (SS),0,+4.3 (FF; 10 ps hold uncertainty),0,0,31194,4252.8,53.9,,make_signoff.rst
release-11-top,fep_engine,fcd42ac,16,"GDS, route repair with the global route of every net (its incremental route detoured) and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); the same database as release-10's",+17.9 (SS),0,+3.6 (FF),0,0,33616,4537.1,78.7,,make_signoff.rst
release-11-top-eco,fep_engine,fcd42ac,16,"second stepping: ECO with the incremental global route to GDS (clean route, no detour) and sign-off under the release bars, ended by hand after its timing (make signoff in a clean clone; setup missed on the frame banks' write data)",-18.6 (SS),-18.6 (SS),+4.8 (FF; 10 ps hold uncertainty),0,0,,,,,make_signoff.rst
eco-split-cut,fep_engine,4878659,16,"second stepping: the ECO stage alone from release-11's repaired top and tile ECO views, with the split kept off nets under 80 ps of setup slack; flow's own timing after the route, no sign-off",+10.3 (SS; flow),0,no violation (flow),0,0,,,,,make_signoff.rst
release-12-tile,fep_tile,4878659,16,GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); the same tile as release-8,+60.8 (SS),0,+5.5 (FF),0,0,31054,4237.5,53.7,,make_signoff.rst
release-12-tile-eco,fep_tile,4878659,16,second stepping: ECO with the incremental global route to GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); the same database as release-9's and release-11's,+59.7 (SS),0,+4.3 (FF; 10 ps hold uncertainty),0,0,31194,4252.8,53.9,,make_signoff.rst
release-12-top,fep_engine,4878659,16,"GDS, route repair with the global route of every net (its incremental route detoured) and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS); the same database as release-10's and release-11's",+17.9 (SS),0,+3.6 (FF),0,0,33616,4537.1,78.7,,make_signoff.rst
release-12-top-eco,fep_engine,4878659,16,"second stepping: ECO with the split kept off nets under 80 ps of setup slack and the incremental global route, to GDS and full sign-off under the release bars (make signoff in a clean clone; SIGNOFF PASS; make signoff exit 0)",+10.3 (SS),0,+4.9 (FF; 10 ps hold uncertainty),0,0,33928,4577.4,78.7,,make_signoff.rst
