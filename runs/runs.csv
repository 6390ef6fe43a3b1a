run,level,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,core_area_um2,utilization_pct,slvt_pct,record
1,nst_slice,WINDOW_DEPTH 64 (67808 cells),place,0.055,0.000,-0.001,-,-,10648.2,18779.0,66.1,14.2,first_placement.rst
2,nst_slice,WINDOW_DEPTH 53 (62442 cells),place,-0.013,-0.029,-0.000,-,-,9627.5,17415.5,65.4,8.7,first_placement.rst
3,nst_top,synthesized before the slice view of run 2,place,-0.066,-11.090,0.001,-,-,12459.8,105345.5,84.0,12.2,first_placement.rst
4,nst_top,59601 cells with the slice view of run 2,place,-0.041,-2.238,0.004,-,-,12462.2,105345.5,84.0,12.9,first_placement.rst
5,nst_slice,WINDOW_DEPTH 53 (62442 cells),clock,0.003,0.000,0.005,-,-,9689.4,17415.5,65.8,9.4,first_placement.rst
6,nst_top,synthesized against the slice view of run 2,clock,-0.138,-25.106,-0.033,-,-,14299.4,105345.5,85.7,11.8,first_placement.rst
7,nst_top,59073 cells after the top RTL change,place,0.020,0.000,0.002,-,-,12798.5,105345.5,84.3,12.6,first_placement.rst
8,nst_top,59073 cells after the top RTL change,clock,-0.073,-6.742,-0.027,-,-,14407.1,105345.5,85.8,10.6,first_placement.rst
