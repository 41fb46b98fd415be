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
