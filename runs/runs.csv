run,level,stage,outline_um,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,flat_utilization_pct,commit,record
bank_place_1,rse_bank,detailed placement,25.92 x 48.06,0.000,0.000,0.000,not routed,not routed,129.6,,uncommitted,bank_place_1.rst
top_place_1,rse,detailed placement,332.64 x 66.42,-0.509,-1088.753,0.002,not routed,not routed,8494.0,71.2,uncommitted,top_place_1.rst
top_place_2,rse,detailed placement,367.2 x 73.44,-0.468,-972.317,0.015,not routed,not routed,8599.9,58.7,uncommitted,top_place_1.rst
top_place_3,rse,detailed placement,379.296 x 75.87,-0.488,-992.209,0.015,not routed,not routed,8620.3,55.1,uncommitted,top_place_1.rst
top_place_4,rse,detailed placement,410.4 x 82.08,-0.054,-6.325,0.005,not routed,not routed,10236.4,51.9,uncommitted (about 4e411ac),top_place_4.rst
top_place_5,rse,detailed placement,410.4 x 82.08,-0.041,-0.764,0.005,not routed,not routed,10269.3,52.0,4fd6790,top_place_5.rst
clock_stock_top,rse,GDS,410.4 x 82.08,0.000,0.000,0.013,0,0,11074.3,,ba456e2,clock_trunk.rst
clock_trunk_top_1,rse,GDS,410.4 x 82.08,-0.171,-67.776,not measured,0,0,11271.3,,ad40fa1,clock_trunk.rst
clock_trunk_top_2,rse,GDS,410.4 x 82.08,0.000,0.000,0.013,0,0,11113.3,,612edaa,clock_trunk.rst
clock_trunk_bank,rse_bank,GDS,25.92 x 48.06,0.000,0.000,0.011,0,0,128.2,,612edaa,clock_trunk.rst
route_1_bank,rse_bank,GDS,25.92 x 48.06,0.000,0.000,not recorded,0,0,not recorded,,uncommitted (before 4b6e8eb),route_1.rst
route_1_top,rse,GDS,410.4 x 82.08,0.000,0.000,not recorded,0,0,not recorded,,uncommitted (before 4b6e8eb),route_1.rst
route_2_bank,rse_bank,GDS,25.92 x 48.06,0.000,0.000,0.013,0,0,143.3,,ba456e2,route_2.rst
route_2_top,rse,GDS,410.4 x 82.08,0.000,0.000,-0.0002,0,0,11150.3,,ba456e2,route_2.rst
route_3_top,rse,GDS,410.4 x 82.08,0.000,0.000,0.013,0,0,11170.9,,dfdc7c1,route_3.rst
route_4_bank,rse_bank,GDS,25.92 x 48.06,0.000,0.000,0.012,0,0,133.0,,e7eea52,route_3.rst
route_4_top,rse,GDS,410.4 x 82.08,0.000,0.000,0.013,0,0,11126.5,,e7eea52,route_3.rst
orders_1,rse,GDS,410.4 x 82.08,-0.068,-6.444,not recorded,0,not recorded,not recorded,,uncommitted (e7eea52 with sixteen orders),route_5.rst
orders_2,rse,GDS,410.4 x 82.08,0.000,0.000,not recorded,0,not recorded,not recorded,,uncommitted (e7eea52 with sixteen fill orders),route_5.rst
fix_1,rse,GDS,410.4 x 82.08,-0.176,-15.087,not recorded,0,not recorded,not recorded,,uncommitted (b4d2df8 alone),route_5.rst
route_5_top,rse,GDS,410.4 x 82.08,0.000,0.000,0.013,0,0,11180.9,,5017ce6,route_5.rst
fill_1,rse,GDS,410.4 x 82.08,-0.079,-10.237,not recorded,0,not recorded,not recorded,,uncommitted (5017ce6 with sixteen fill orders),route_5.rst
fill_2,rse,global route,410.4 x 82.08,not routed,not routed,not recorded,133104,not routed,not recorded,,uncommitted (fill_1 with a front-end region),route_5.rst
fill_3,rse,GDS,410.4 x 82.08,-0.008,-0.027,0.014,0,not recorded,11955.3,,uncommitted (fill_1 with unmasked cancel count),route_5.rst
fill_5,rse,GDS,410.4 x 82.08,-0.174,-27.067,not recorded,0,not recorded,not recorded,,uncommitted (fill_3 with decision registers fixed at the west edge),route_5.rst
fill_6,rse,global route,410.4 x 82.08,not routed,not routed,not recorded,2369,not routed,not recorded,,uncommitted (fill_3 with a fence for the checkpoint tops),route_5.rst
fill_7,rse,GDS,410.4 x 82.08,-0.012,-0.071,not recorded,0,not recorded,not recorded,,uncommitted (fill_3 with the retire decoded on the register side),route_5.rst
outline_1,rse,global route,375.516 x 75.06,not routed,not routed,not recorded,7323,not routed,not recorded,,uncommitted (a62bc36 on the new outline),outline.rst
outline_2,rse,GDS,375.516 x 75.06,0.000,0.000,0.014,0,0,10540.1,,uncommitted (outline_1 without repair after global routing),outline.rst
outline_3,rse,GDS,375.516 x 75.06,0.000,0.000,0.013,0,0,9573.1,,uncommitted (0829cda),outline.rst
outline_4,rse,GDS,375.516 x 75.06,0.000,0.000,not recorded,0,0,9504.1,,uncommitted (0829cda with 3d825b9),outline.rst
outline_5,rse,GDS,375.516 x 75.06,0.000,0.000,0.006,0,0,10355.1,,uncommitted (fbed721 with 4a02261),outline.rst
route_6_bank,rse_bank,GDS,25.92 x 48.06,0.000,0.000,0.012,0,0,133.0,,de14f25,outline.rst
route_6_top,rse,GDS,375.516 x 75.06,0.000,0.000,0.006,0,0,10355.1,60.8,de14f25,outline.rst
halo_1,rse,GDS,375.516 x 75.06,0.000,0.000,0.013,0,0,10272.0,60.8,ca2b37a,halo.rst
release_1_1_bank,rse_bank,GDS,25.92 x 48.06,0.000,0.000,0.012,0,0,133.0,,5b34acb,release_1.1.rst
release_1_1_top,rse,GDS,375.516 x 75.06,0.000,0.000,0.015,0,0,10545.9,61.4,5b34acb,release_1.1.rst
eco_1,rse,GDS (ECO on release 1.1),375.516 x 75.06,0.000,0.000,0.015,3745 (scratch route; 1 edge in the ECO's route),0,10561,61.5,e7e4da1,eco_1.rst
eco_1_dont_touch,rse,GDS (ECO on release 1.1),375.516 x 75.06,not recorded,not recorded,not recorded,not recorded,0,10561,61.5,uncommitted (e7e4da1 with dont_touch on the other nets),eco_1.rst
eco_1_held_1,rse,detailed route stopped (pin without access),375.516 x 75.06,not routed,not routed,not routed,5 edges in the ECO's route,not routed,10561,61.5,uncommitted (slots as e7e4da1; other nets held),eco_1.rst
eco_1_held_2,rse,detailed route (26 violations left),375.516 x 75.06,not recorded,not recorded,not recorded,4 edges in the ECO's route,26,10561,61.5,uncommitted (slots with a free track over each M1 pin),eco_1.rst
eco_1_held_3,rse,GDS (ECO on release 1.1),375.516 x 75.06,0.000,0.000,0.015,3711 (scratch route; 4 edges in the ECO's route),0,10561,61.5,9de7123,eco_1.rst
release_1_2_eco,rse,GDS (ECO on release 1.1),375.516 x 75.06,0.000,0.000,0.015,3711 (scratch route; 4 edges in the ECO's route),0,10561,61.5,7eb1957,release_1.2.rst
release_1_2,rse,GDS (ECO on release 1.1),375.516 x 75.06,0.000,0.000,0.015,3711 (scratch route; 4 edges in the ECO's route),0,10561,61.5,fea8fad,release_1.2.rst
final_2,rse,GDS (gates and spare cells without gate taps),375.516 x 75.06,0.006,0.000,0.010,3931,0,,,eacb1b0,release_1.3.rst
x1_density60,rse,global route (placement density 0.60),375.516 x 75.06,,,,4532,not routed,,,eacb1b0 with PLACE_DENSITY=0.60,release_1.3.rst
x2_gatetaps,rse,global route (gate taps without copies),375.516 x 75.06,,,,3331,not routed,,,uncommitted,release_1.3.rst
x3_m6pitch,rse,global route (M6 straps at 10.8 um),375.516 x 75.06,,,,3311,not routed,,,uncommitted,release_1.3.rst
release_1_3,rse,GDS,375.516 x 75.06,0.000,0.000,0.013,3435,0,10196,,7216a62,release_1.3.rst
repair_1,rse,GDS (repairs before the review; chain ends behind clock gates),375.516 x 75.06,0.000,0.000,0.013,1370,0,10286,,987316b,release_1.4.rst
release_1_4,rse,GDS,375.516 x 75.06,0.000,0.000,0.004,2920,0,10017,,94cda4a,release_1.4.rst
release_1_4,rse_bank,GDS,25.92 x 48.06,0.000,0.000,0.017,0,0,133.6,,94cda4a,release_1.4.rst
release_1_5,rse,GDS,375.516 x 75.06,0.000,0.000,0.013,1792,0,10104,,c8f1fa2,release_1.5.rst
release_1_5,rse_bank,GDS,25.92 x 48.06,0.000,0.000,0.017,0,0,133.6,,c8f1fa2,release_1.5.rst
