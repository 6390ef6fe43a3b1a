run,level,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,core_area_um2,utilization_pct,slvt_pct,record
1,nst_slice,WINDOW_DEPTH 64 (67808 cells),place,0.055,0.000,-0.001,-,-,10648.2,18779.0,66.1,14.2,first_placement.rst
2,nst_slice,WINDOW_DEPTH 53 (62442 cells),place,-0.013,-0.029,-0.000,-,-,9627.5,17415.5,65.4,8.7,first_placement.rst
3,nst_top,synthesized before the slice view of run 2,place,-0.066,-11.090,0.001,-,-,12459.8,105345.5,84.0,12.2,first_placement.rst
4,nst_top,59601 cells with the slice view of run 2,place,-0.041,-2.238,0.004,-,-,12462.2,105345.5,84.0,12.9,first_placement.rst
5,nst_slice,WINDOW_DEPTH 53 (62442 cells),clock,0.003,0.000,0.005,-,-,9689.4,17415.5,65.8,9.4,first_placement.rst
6,nst_top,synthesized against the slice view of run 2,clock,-0.138,-25.106,-0.033,-,-,14299.4,105345.5,85.7,11.8,first_placement.rst
7,nst_top,59073 cells after the top RTL change,place,0.020,0.000,0.002,-,-,12798.5,105345.5,84.3,12.6,first_placement.rst
8,nst_top,59073 cells after the top RTL change,clock,-0.073,-6.742,-0.027,-,-,14407.1,105345.5,85.8,10.6,first_placement.rst
9,nst_slice,test enables on scan_en; window fenced at 64 %,clock,0.002,0.000,0.001,-,-,9693.3,17415.5,65.8,13.9,clock_and_routing.rst
10,nst_slice,as run 9,groute,-0.296,-736.151,-,17234,-,9693.3,17415.5,65.8,13.9,clock_and_routing.rst
11,nst_slice,window against the north edge at 62 %; core at 54 %,groute,-,-,-,24312,-,9760.7,18646.9,61.8,13.8,clock_and_routing.rst
12,nst_slice,window at 50 %; core at 54 %,groute,-,-,-,20101,-,9595.9,18646.9,60.9,8.6,clock_and_routing.rst
13,nst_slice,no window fence; core at 54 %,groute,-,-,-,0,-,9582.9,18646.9,60.9,8.0,clock_and_routing.rst
14,nst_slice,no window fence; core at 58 %,groute,0.048,0.000,0.006,0,-,9556.2,17415.5,65.0,9.1,clock_and_routing.rst
15,nst_slice,as run 14,route,0.066,0.000,0.007,0,0,9556.2,17415.5,65.0,9.1,clock_and_routing.rst
16,nst_top,gate copies; slice views from the clocked slice,clock,0.003,0.000,0.005,-,-,13510.6,105345.5,85.0,16.3,clock_and_routing.rst
17,nst_top,gate copies; slice views from the routed slice,clock,-0.017,-0.046,0.003,-,-,13675.6,105345.5,85.1,9.4,clock_and_routing.rst
18,nst_top,as run 17,groute,-,-,-,272028,-,13675.6,105345.5,85.1,9.4,clock_and_routing.rst
19,nst_top,column 60 um; slice channels 11.8 um,groute,-0.025,-0.286,0.001,4871,-,14273.7,127312.9,70.9,11.0,clock_and_routing.rst
20,nst_top,as run 19 with 30 um between the buffer halves,groute,-0.042,-0.243,0.006,515,-,14112.1,127312.9,70.8,10.3,clock_and_routing.rst
21,nst_top,as run 20 with placement density 0.45,groute,-0.012,-0.088,0.005,1511,-,14862.2,124570.5,71.3,14.5,clock_and_routing.rst
22,nst_top,as run 20 on new netlists (slice 59963 cells),groute,-0.002,-0.002,0.007,412,-,14096.9,124570.5,70.8,10.2,clock_and_routing.rst
23,nst_slice,59963 cells after the window RTL change,route,0.020,0.000,0.008,0,0,9252.5,16909.3,65.2,7.4,clock_and_routing.rst
24,nst_top,as run 22 with the views of run 23,route,0.000,0.000,0.005,412,0,14285.1,124570.5,70.9,11.7,clock_and_routing.rst
25,nst_slice,60563 cells with six drain credits and the ring station change,groute,-,-,-,1,-,-,16909.3,-,-,second_pass.rst
26,nst_slice,as run 25 with up to 20 markers passed on,route,0.030,0.000,0.004,0,0,9216.6,16909.3,64.9,8.0,second_pass.rst
27,nst_top,58726 cells; u_slice2 north-west and u_slice3 north-east; views of run 26,route,-0.001,-0.001,0.005,1363,0,14704.8,124570.5,71.2,6.5,second_pass.rst
28,nst_slice,run 26 with 64 spare cells beside the allocator,route,0.026,0.000,0.007,0,0,9240.6,16909.3,65.1,6.8,second_pass.rst
29,nst_top,58778 cells with the views of run 28,groute,-,-,-,3748,-,-,124570.5,-,-,second_pass.rst
30,nst_top,as run 29 with up to 6000 markers passed on,route,0.015,0.000,0.009,2128,0,14663.2,124570.5,71.2,7.1,second_pass.rst
31,nst_slice,as run 28 with the scan enable freed in the flow,route,0.041,0.000,0.007,0,0,9239.9,16909.3,65.1,7.3,first_full_pass.rst
32,nst_top,as run 30 with the scan enable freed and the views of run 31,route,-0.052,-2.666,0.009,-,-,14479.7,124570.5,71.0,7.9,first_full_pass.rst
33,nst_top,one-hot staging-line select with the views of run 31,route,-0.060,-0.810,0.009,2144,0,14991.2,124570.5,71.4,7.8,first_full_pass.rst
34,nst_slice,as run 31 with M5 straps every 2.7 um,route,0.022,0.000,0.007,1,0,9219.1,16909.3,65.0,7.7,first_full_pass.rst
35,nst_top,as run 33 with the views of run 34,route,-0.069,-1.630,0.008,2693,0,15362.1,124570.5,71.7,8.1,first_full_pass.rst
36,nst_top,fill handshake from registered line counts; repair rounds on routed wires,route,0.013,0.000,0.007,2100,0,14951.7,124570.5,71.4,7.4,top_closure.rst
37,nst_top,intake and fill tag registers loaded on ready,route,-0.009,-0.047,0.003,-,0,16270.7,124570.5,72.5,8.5,top_closure.rst
38,nst_top,as run 37 with clock repeaters every 80 um and single-width clock wires,route,0.008,0.000,0.003,679,0,15027.9,124570.5,71.5,7.3,top_closure.rst
39,nst_top,frozen outline; staging fenced beside the buffer halves; pins grouped by port,place,-0.229,-51.844,-0.299,2166754,-,-,104095.1,-,-,top_outline.rst
40,nst_top,frozen outline; staging fenced under the column; buffer halves east of it,place,-0.182,-10.590,-0.291,1741194,-,13921.3,104095.1,84.4,8.6,top_outline.rst
41,nst_top,as run 38 with repairs aimed at 10 ps of hold and routed rounds at 10 ps of setup,route,0.011,0.000,0.012,749,0,15535.2,124570.5,71.9,6.9,top_hold_margin.rst
42,nst_top,parking registers in the record queues (65340 cells),route,0.011,0.000,0.011,622,0,15349.3,124570.5,71.7,6.5,fill_rate.rst
43,nst_top,written bit for each predictor word (65692 cells),route,0.0118,0.000,0.0124,663,0,15699.0,124570.5,72.0,6.4,predictor_reset.rst
44,nst_top,prefetch registers loaded from written words only (65794 cells),route,-0.0431,-0.3774,0.0113,721,0,15757.3,124570.5,72.0,6.9,predictor_reset.rst
45,nst_top,as run 44 with the top's repair area weight at 20,route,-0.0245,-0.1854,0.0120,867,0,15978.5,124570.5,72.2,7.8,predictor_reset.rst
46,nst_top,as run 45 with the narrow-miss rounds on routed wires,route,-0.0246,-0.0931,0.0120,867,0,15979.8,124570.5,72.2,7.8,predictor_reset.rst
47,nst_top,run 43 with the input ECO of five L1 fill inputs (19 buffers upsized),route,0.0119,0.000,0.0124,663,0,15699.7,124570.5,72.0,6.4,predictor_reset.rst
48,nst_top,run 47 with the clock ECO of three L1 port registers (3 leaf buffers removed),route,0.0119,0.000,0.0124,663,0,15699.4,124570.5,72.0,6.4,predictor_reset.rst
