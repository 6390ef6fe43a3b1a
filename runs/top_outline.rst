Top at the frozen outline
=========================

The outline was fixed at RTL freeze at a die of at most 107,000 um2 for the
top, which is what the slice array, the band as tall as the prefetch buffer
halves and a height of 1.25 times the width give: a core of 288.576 x
360.720 um, a die of 290.736 x 362.880 um (105,503 um2), a column of 33.0 um
and a band of 53.3 um. The top's own area is then 25,536 um2, and the
synthesized netlist of run 38 (63,153 logic cells, 10,232 um2 of cells and
3,814 um2 of macros) uses it to 55.4% at the start. Three different
floorplans were tried in it, each judged at placement and global route on the
slice views of run 34. None came near a route, so the top stays at the outline
of run 38 (317.736 x 396.900 um, 126,107 um2), and ``die_area_um2`` and
``top_own_utilization`` stay listed.

The global route of each trial was judged before any repair on global-route
wires, with the flow's layers and adjustments. The overflow is the router's
total congestion.

====  ====================================================  ============  ================  ===========  ==============
run   floorplan                                             placed WNS    placed TNS        overflow     die over 100 %
====  ====================================================  ============  ================  ===========  ==============
18    staging, return crossbar and responses in the column  -             -                 272,028      28.7 %
39    staging fenced beside the buffer halves, ports        -229.2 ps     -51,844 ps        2,166,754    40.3 %
      grouped by port along the column
40    staging fenced under the column, buffer halves east,  -182.3 ps     -10,590 ps        1,741,194    33.7 %
      response pins of each port stacked low
38    column 60 um (today's outline), for comparison        -113.1 ps     -1,691 ps         1,038        0.5 %
====  ====================================================  ============  ================  ===========  ==============

Run 18 is the first attempt, recorded in the record of the clock and routing
runs. Its overflow lay over the buffer halves, along the channel between the
slice columns and along the channel between the slice rows.

Run 39: staging beside the buffer halves
----------------------------------------

The staging lines and the port choice of ``u_return_xbar`` were fenced in the
band east of the buffer halves and the predictor (x 120 to 245 um), where the
fill bus arrives from the L1 registers, and the traversal pins were grouped by
port, each port's pins in a quarter of the west edge above the band. Soft
blockages kept the placer out of the slice channels. A fence made before the
scan flops were swapped lost the 8,192 staging flops, because the swap makes
new instances; the fence was then made after the swap.

With the staging in the band the port registers spread along the lower column
and around the fence, away from their pins. Fencing each port's response
buffers and request registers beside its own pins did not place: the request
registers of all four ports, the prefetch tags and the intake crossbar need
2,316 um2 beside the request pins, and the top-level glue that synthesis
leaves between the units (about 9,400 cells) had no place in a region. With
the four request registers fenced together and the glue joined to the region
of its neighbours, the tag lookup of every port ran through cells spread over
the column (-1.93 ns at global placement). Without the port fences the
placement reached -229.2 ps, 10,461 buffers went into long nets, and the
clock tree came out with 571.7 ps of skew. Global routing::

    M2   147.86 %    M4   125.60 %    M6   147.23 %
    M3    86.00 %    M5    83.89 %    M7    48.37 %
    Total  5787088  5471215  94.54 %  385 / 152 / 2166754
    Tightest area (152.8, 57.0) (155.0, 59.3) um: 3870% of what detailed routing can fill

The four response buses (2,048 wires) leave the staging in the band for the
column at the south-west corner of ``u_slice0``, where only the 33 um of the
column and M7 over the slice run north, and the horizontal layers there and
along the band overflow. M7 over the slices stayed at 48 %.

Run 40: staging under the column
--------------------------------

The staging fence moved to the west end of the band (x 1 to 126 um), under the
column that the response buses climb, and the buffer halves and the predictor
moved east of it, so that only the fill bus crosses over the buffer halves on
M6 and M7. The response pins of ports 0 to 3 were stacked in 40 um segments
from the band upward, nearest the staging, and the request pins of every port
above them. Placement improved to -182.3 ps, with 7,537 buffers. Global
routing::

    M2    87.11 %    M4    92.95 %    M6   107.53 %
    M3   101.34 %    M5    77.99 %    M7    45.45 %
    Total  5791024  4586335  79.20 %  341 / 152 / 1741194
    Tightest area (36.5, 57.0) (38.8, 59.3) um: 4174% of what detailed routing can fill

The tightest area moved to the corner of the band and the column. Every
response wire, the requests to the south slices and the slices' drain records
pass there, through a 33 um column beside a 53 um band. This is the cause that
all three attempts share. At the frozen outline the top's own area is used to
55% by cells and macros at the start, and the column and the band can hold
the cells, but not the wires that join the band to the column. At 60 um the
column carries them with an overflow of 1,038 (run 38).

What was not tried
------------------

No trial reached the clock tree with timing met, so none was routed in
detail. Narrower response buses, fewer staging lines or a second port choice
per port would change the RTL after freeze and the cycle behaviour at the
ports, and were not tried. The outline stays at that of run 38, and the top's
closure goes on there.
