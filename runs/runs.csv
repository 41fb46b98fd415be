run,rtl,store_entries,stage,cells,cells_without_buffers_and_ties,flops,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth-12,30f8bbf,12,synthesis,48568,44657,8958,6588,,,,,,,store-entries.rst
synth-16,30f8bbf,16,synthesis,53840,49593,10446,7511,,,,,,,store-entries.rst
synth-20,30f8bbf,20,synthesis,60260,55363,11946,8519,,,,,,,store-entries.rst
place-16,30f8bbf,16,detailed placement,55818,49577,10446,9124,55.4,-153.4,-74488,not timed,0,not routed,store-entries.rst
place-12,30f8bbf,12,detailed placement,49658,44640,8958,7846,54.4,-143.1,-51207,not timed,0,not routed,placement-timing.rst
place-12-pins-right,83b4473,12,detailed placement,52414,46899,9409,8313,56.9,-194.8,-67343,not timed,0,not routed,placement-timing.rst
place-12-port-buffers,83b4473,12,detailed placement,53180,46899,9409,8368,57.2,-194.8,-67355,not timed,0,not routed,placement-timing.rst
place-12-pins-inner,83b4473,12,detailed placement,53020,46899,9409,8348,57.1,-131.9,-28418,not timed,0,not routed,placement-timing.rst
place-12-drain-ready-registered,daea541,12,detailed placement,53427,48854,9656,8283,54.8,7.0,0,not timed,0,not routed,placement-timing.rst
place-12-final,a30e454,12,detailed placement,52511,47463,9691,8367,56.4,43.4,0,not timed,0,not routed,placement-timing.rst
tree-stock,a30e454,12,clock tree,55029,48011,9691,9083,60.3,-162.6,-1039,not timed,,not routed,clock-tree.rst
tree-slvt-clusters,a30e454,12,clock tree,54748,,9691,,,-144.9,,not timed,,not routed,clock-tree.rst
cts-slvt-clusters,a30e454,12,clock tree and repair,59902,47943,9691,9416,62.1,3.4,0,5.0,,not routed,clock-tree.rst
route-stock-layers,a30e454,12,global route,59902,,9691,,62.1,-928.4,-274647,not timed,0,not routed,clock-tree.rst
route-resistance-aware,a30e454,12,global route,59902,,9691,,62.1,-47.8,-1199,not timed,0,not routed,clock-tree.rst
place-12-9a765f2,9a765f2,12,detailed placement,51904,47415,9709,8184,55.4,14.1,0,not timed,0,not routed,first-pass.rst
cts-9a765f2,9a765f2,12,clock tree and repair,59327,47932,9709,9243,61.1,4.6,0,5.0,,not routed,first-pass.rst
grt-9a765f2,9a765f2,12,global route and repair,60036,47932,9709,9300,61.5,-0.9,-0.9,5.0,0,not routed,first-pass.rst
route-9a765f2,9a765f2,12,detailed route iteration 0 (stopped),60036,47932,9709,9300,61.5,,,,0,105775,first-pass.rst
trial2-density-hold-cells,9a765f2,12,clock tree and repair,58125,,9709,,61.2,2.8,0,5.0,,not routed,first-pass.rst
cts-97bbe72,97bbe72,12,clock tree and repair,57856,47916,9709,9239,61.1,-0.8,-1.4,-3.0,,not routed,second-pass.rst
gate-order-97bbe72,97bbe72,12,clock tree and repair,54928,47912,9709,8940,59.5,3.2,0,2.5,,not routed,second-pass.rst
grt-gate-order-97bbe72,97bbe72,12,global route and repair,55084,47912,9709,8962,59.6,-30.5,-288.5,-15.4,0,not routed,second-pass.rst
nn-order-97bbe72,97bbe72,12,clock tree and repair,54953,47917,9709,8943,59.5,5.7,0,2.5,,not routed,second-pass.rst
grt-nn-order-97bbe72,97bbe72,12,global route and repair,55088,47917,9709,8960,59.6,-49.0,-613.3,-77.1,0,not routed,second-pass.rst
route-nn-order-97bbe72,97bbe72,12,detailed route iteration 0,55088,47917,9709,8960,59.6,,,,0,110897,second-pass.rst
u45-97bbe72,97bbe72,12,clock tree and repair (45% starting utilization trial),55374,47913,9709,,54.7,3.6,0,,overflow with adjustment 0.25,not routed,second-pass.rst
third-pass-c,9a765f2,12,global route and repair (clock tree c by hand),54976,47917,9709,8691,58.1,-27.7,-199.2,-5.5,0,not routed,third-pass.rst
third-pass-c-route,9a765f2,12,detailed route iteration 0 (clock tree c by hand),54976,47917,9709,8691,58.1,,,,0,60200,third-pass.rst
third-pass-cts,9a765f2,12,clock tree and repair,54870,47971,9709,8690,58.1,3.1,0,4.4,,not routed,third-pass.rst
third-pass-grt,9a765f2,12,global route and repair,54972,47971,9709,8702,58.2,-38.6,-352.5,-0.5,0,not routed,third-pass.rst
third-pass-route,9a765f2,12,detailed route iterations 0 and 1,54972,47971,9709,8702,58.2,,,,0,30141,third-pass.rst
third-pass-final,9a765f2,12,final database (extracted wires at SS),54972,47971,9709,8702,58.2,-182.3,-12376.2,,0,30141,third-pass.rst
cam-placement-place,9a765f2,12,detailed placement,54022,47415,9709,8535,57.3,2.7,0,not timed,0,not routed,cam-placement.rst
cam-placement-cts,9a765f2,12,clock tree and repair,57000,47871,9709,9047,60.1,-3.1,-3.1,3.1,,not routed,cam-placement.rst
cam-placement-grt,9a765f2,12,global route and repair,57081,47871,9709,9059,60.1,0.3,0,2.1,0,not routed,cam-placement.rst
cam-placement-route,9a765f2,12,detailed route iterations 0 and 1 (designed CAM),57081,47871,9709,9059,60.1,,,,0,28698,closure-1.rst
closure-1-synth,6ae347c,12,synthesis,52227,47714,9713,7046,,,,,,,closure-1.rst
closure-1-place,6ae347c,12,detailed placement,54536,47696,9713,8576,57.5,1.7,0,not timed,,not routed,closure-1.rst
closure-1-cts,6ae347c,12,clock tree and repair,57842,48139,9713,9127,60.5,0.7,0,3.2,,not routed,closure-1.rst
closure-1-grt,6ae347c,12,global route and repair,57969,48140,9713,9145,60.6,-46.8,-290.1,-1.3,0,not routed,closure-1.rst
closure-1-route,6ae347c,12,detailed route iterations 0 to 8 (uncapped route still running),57969,48140,9713,9145,60.6,,,,0,5770,closure-1.rst
closure-1-grt-cam04,6ae347c,12,global route with 0.4 of M2 to M4 held back over the CAM (trial),,,,,,,,,136002,not routed,closure-1.rst
closure-2a-synth,854f0df,12,synthesis (one kept drain read per thread),55716,51339,9713,8997,,,,,,,closure-2.rst
closure-2a-place,854f0df,12,detailed placement,56680,51321,9713,8538,57.3,2.1,0,not timed,,not routed,closure-2.rst
closure-2a-cts,854f0df,12,clock tree and repair,59757,51731,9713,9057,60.1,5.4,0,,,not routed,closure-2.rst
closure-2a-grt,854f0df,12,global route (50 extra iterations; stopped with GRT-0116),,,,,,,,,98,not routed,closure-2.rst
closure-2-synth,87dc19a,12,synthesis (drain read in kept groups of four),56000,51628,9713,9014,,,,,,,closure-2.rst
closure-2-place,87dc19a,12,detailed placement,56679,51610,9713,8537,57.3,9.2,0,not timed,,not routed,closure-2.rst
closure-2-cts,87dc19a,12,clock tree and repair,59632,52031,9713,9043,60.1,3.7,0,3.3,,not routed,closure-2.rst
closure-2-grt,87dc19a,12,global route and repair,59687,52031,9713,9048,60.1,-17.5,-17.5,-2.2,0,not routed,closure-2.rst
closure-2-route,87dc19a,12,detailed route uncapped (stopped in iteration 13),59687,52031,9713,9048,60.1,,,,0,74,closure-2.rst
closure-2-route11,87dc19a,12,detailed route iterations 0 to 11,59687,52031,9713,9048,60.1,,,,0,89,closure-2.rst
closure-2-trunks,87dc19a,12,clock trunks alone (make flow-trunks),,,,,,,,,,293,closure-2.rst
closure-2-final,87dc19a,12,final database from closure-2-route11 (extracted SS),59687,52031,9713,9048,,-102.9,-1183.1,13.0,0,89,closure-2.rst
closure-3-grt,87dc19a,12,global route with repair (bank dropped 6.48 um),60172,52031,9713,9087,60.3,-2.8,-5.6,,0,,closure-3.rst
closure-3-route,87dc19a,12,detailed route stopped in iteration 6 (twelve threads),60172,52031,9713,9087,60.3,,,,0,55,closure-3.rst
closure-4a-grt,87dc19a,12,global route with repair (gate copies at 50 um and delay buffers taken out),60114,52026,9713,9095,60.3,0.4,0.0,,0,,closure-4.rst
closure-4a-route,87dc19a,12,detailed route stopped in iteration 2 (six threads),60114,52026,9713,9095,60.3,,,,0,3312,closure-4.rst
closure-4-grt,87dc19a,12,global route with repair (and 4.32 um keep-out left of the bank),60359,52029,9713,9130,60.5,1.1,0.0,,0,,closure-4.rst
closure-4-place,87dc19a,12,placement,56954,51610,9713,8556,57.4,2.4,0.0,,,,closure-4.rst
closure-4-route,87dc19a,12,detailed route uncapped (twelve threads),60359,52029,9713,9130,60.5,,,,0,0,closure-4.rst
closure-4-final,87dc19a,12,timing ECO and final database (extracted SS),,52029,9713,9173,,-14.3,-34.6,-41.2,0,0,closure-4.rst
closure-4-eco2,87dc19a,12,second timing ECO pass on closure-4's first pass (six threads),,,9713,,,-3.5,,3.3,,0,closure-5.rst
closure-4-trunkpost,87dc19a,12,trunk nets rerouted alone after the route with blockages (stopped in iteration 0),,,9713,,,,,,,714196,closure-5.rst
closure-4-trunkm5,87dc19a,12,trunk nets rerouted alone on M5 to M7 after the route (DRT-0255 in 156 windows),,,9713,,,,,,,,closure-5.rst
closure-5-place,87dc19a,12,placement,56744,51610,9713,8531.7,57.3,5.6,0.0,,,,closure-5.rst
closure-5-grt,87dc19a,12,global route with repair,59883,52053,9713,9076.2,60.2,-8.1,-44.8,,0,,closure-5.rst
closure-5-route,87dc19a,12,detailed route uncapped (twelve threads),59883,52053,9713,9076.2,60.2,,,,0,0,closure-5.rst
closure-5-final,87dc19a,12,two timing ECO passes and final database (extracted SS),59915,52053,9713,9082.1,,11.6,0.0,3.8,0,1,closure-5.rst
closure-6-final,87dc19a,12,two timing ECO passes with the marker reroute and final database (signoff SS),,,9713,9120.9,,-2.5,-7.4,4.7,0,1,closure-6.rst
closure-7-place,87dc19a,12,placement,56744,51610,9713,8531.7,57.3,5.6,0.0,,,,closure-7.rst
closure-7-grt,87dc19a,12,global route with repair,59884,52053,9713,9076.9,60.2,-11.0,-15.8,,0,,closure-7.rst
closure-7-route,87dc19a,12,detailed route uncapped (twelve threads),59884,52053,9713,9076.9,60.2,,,,0,0,closure-7.rst
closure-7-final,87dc19a,12,two timing ECO passes and final database (signoff SS),59912,52053,9713,9081.6,,12.1,0.0,3.7,0,0,closure-7.rst
closure-8-grt,87dc19a,12,global route with repair (release run),59887,52053,9713,9076.9,60.2,-0.9,-1.7,,0,,closure-8.rst
closure-8-final,87dc19a,12,two timing ECO passes and final database (signoff SS; release run),59919,52053,9713,9081.9,,5.8,0.0,5.2,0,0,closure-8.rst
trunk-stage-study,87dc19a,12,trunk stage and detailed route from closure-8's global route (study),59887,52053,9713,9076.9,60.2,,,,0,0,trunk-stage.rst
closure-9-grt,87dc19a,12,global route with repair,59895,52052,9713,9077.7,60.2,-4.8,-32.6,,0,,trunk-stage.rst
closure-9-route,87dc19a,12,trunk stage and detailed route (run stopped in its first ECO pass),59895,52052,9713,9077.7,60.2,,,,0,2,trunk-stage.rst
closure-10-grt,87dc19a,12,global route with repair (release 1.1 run),59889,52051,9713,9077.6,60.2,1.4,0.0,,0,,closure-10.rst
closure-10-route,87dc19a,12,trunk stage and detailed route from it (twelve threads),59889,52051,9713,9077.6,60.2,,,,0,0,closure-10.rst
closure-10-final,87dc19a,12,two timing ECO passes and final database (signoff SS; release 1.1 run),59918,52051,9713,9081.3,,4.8,0.0,4.5,0,0,closure-10.rst
prerelease-route,87dc19a,12,flow of 60f0cf2 through the detailed route (two runs identical); first ECO pass stopped by DRT-1231,60017,51907,9713,9094.0,60.3,,,,0,0,release-1.2-rebuilds.rst
closure-11-grt,87dc19a,12,global route with repair (d641808),60017,51907,9713,9094.0,60.3,0.1,0.0,,0,,release-1.2-rebuilds.rst
closure-11-route,87dc19a,12,trunk stage and detailed route from it (twelve threads),60017,51907,9713,9094.0,60.3,,,,0,0,release-1.2-rebuilds.rst
closure-11-final,87dc19a,12,two timing ECO passes and final database (signoff SS),60088,51907,9713,9099.7,,14.9,0.0,4.1,0,0,release-1.2-rebuilds.rst
closure-12-final,87dc19a,12,second whole run of d641808: every stage database identical to closure-11,60088,51907,9713,9099.7,,14.9,0.0,4.1,0,0,release-1.2-rebuilds.rst
closure-13-final,87dc19a,12,make signoff of ebac8b3 (0.88 um M8 and M9 straps); release 1.2 run,60089,51907,9713,9099.8,,15.4,0.0,4.1,0,0,release-1.2-rebuilds.rst
closure-14-final,87dc19a,12,second whole run of ebac8b3: every stage database identical to closure-13,60089,51907,9713,9099.8,,15.4,0.0,4.1,0,0,release-1.2-rebuilds.rst
