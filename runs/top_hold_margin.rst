Hold margin at the top
======================

Run 38 met hold at the top by 2.9 ps, alone and in flat timing, on a scan hop
between two response registers of the west column::

    hold path: 2.9 ps from g_port[1].u_port_out.rsp_data[50]$_DFF_P_/QN to g_port[0].u_port_out.rsp_data[89]$_DFF_P_/SI

Revision B is signed off at the top with new slice views, and the closing
notes of the command report hold inside a block 4 to 6 ps worse in flat timing
than alone, so 2.9 ps was too thin. The flow's hold repairs aimed at 0 ps. In
run 41 every hold repair of the top (after the tree, at global route, after
detailed routing and in the repair rounds on routed wires) aims at 10 ps, set
as ``hold_margin`` in the top's settings. The slice keeps a margin of 0, since
its hold of 6.7 ps alone is also its worst hold in flat timing.

The hold cells took setup from +8.1 to +3.9 ps, so the repair rounds on routed
wires now also aim at 10 ps of setup (``setup_margin``). Run 41 started from
the placement of run 38, which the change does not touch, and was routed in
an experiment build with the slice of run 34.

=======================================  ===========  ==========  ============
figure                                   run 38       run 41 (a)  run 41
=======================================  ===========  ==========  ============
setup, slow corner                       +8.1 ps      +3.9 ps     +10.9 ps
hold, fast corner                        +2.9 ps      +11.5 ps    +11.5 ps
flat setup, func, slow                   +8.1 ps      +3.9 ps     +10.8 ps
flat hold, func and shift, fast          +2.9 ps      +6.7 ps     +6.7 ps
flat skew, slow / fast                   63.2 / 34.8  80.9 / 43.6 80.9 / 43.6
overflow after the global-route repair   840          749         749
router violations, unrouted nets         0, 0         0, 0        0, 0
cell area                                15,027.9     -           15,535.2 um2
=======================================  ===========  ==========  ============

Run 41 (a) is the route stage with the hold margin alone, and run 41 the same
stage routed again with the setup margin as well. The flat hold of 6.7 ps is
now a slice path (a scan hop in ``u_alloc`` of every slice), and the top's
own worst hold is 11.5 ps. The skew rose by 17.7 ps with the delay cells on
the leaves' paths and stays under the limit of 120 ps.

Not checked on run 41 in this record: the command's sign-off checks, which
follow in the sign-off records.
