First placement of both levels
==============================

Both levels were taken from the synthesized netlist through floorplan, power
grid, scan insertion and placement, and then through a first clock tree.
Slack is at the slow corner with estimated wires, the SDC's derates and
uncertainty, and ideal clocks unless the stage is ``clock``. Runs 1 to 8 of the
run table belong to this record.

Slice outline
-------------

The core holds the netlist's cells, 1% for taps and the three memories at 58%.
With ``WINDOW_DEPTH`` at 53 the netlist has 8,295.5 um2 of cells and
1,685.4 um2 of macros, which gives 17,351 um2. The core is 1.22 times as tall
as wide, which is just below the top's ratio of 1.25, so that the top's band
and column come out close to their least sizes (see below). Snapped to four
sites and two rows, the core is 119.448 x 145.800 um and the die, with a
margin of 1.08 um, is 121.608 x 147.960 um.

The two banks stand on the south edge and face each other across a 20 um
channel that holds the allocator and the drain. The burst table stands east of
bank 1 and faces it across a 12 um channel for the fill logic. The window is
fenced in the middle of the core above the macros, sized for 64% density
(28,869 cells, 91 x 75 um). All 225 pins are on the south edge on M5, where
1,244 places are free.

Top outline
-----------

The top's own cells (9,777.0 um2 in run 4), its three memories (3,814.4 um2)
and 1% for taps need 22,815 um2 at 60%. The slice array, with a 10 um channel
and 2 um halos, is a = 255.2 um wide and b = 309.9 um tall. With a column of
width x and a band of height y, the own area is x (y + b) + a y and the ratio
asks for y + b = 1.25 (x + a). Solved for the area this gives x = 29.2 um and
y = 48.1 um. The band must hold the 46.8 um prefetch buffer halves with their
halos, so y was raised to 52.8 um and x follows from the ratio.

==================  ==========================  =====================
figure              value                       note
==================  ==========================  =====================
core                290.304 x 362.880 um
die                 292.464 x 365.040 um        ratio 1.248
column              33.1 um                     29.2 um by area
band                53.0 um                     48.1 um by area
own area            25,629 um2
own utilization     53.4 %                      target 60 %
==================  ==========================  =====================

The pin and bus room was counted on every other track for pins and on half of
the tracks for buses.

===============================  =====  ======
edge or bus                      need   room
===============================  =====  ======
west pins, M4 and M6             2,408  6,615
east pins in the band            582    965
south pins, M5                   204    3,023
fill bus along the band          512    965
fill bus up the column           512    1,062
responses across the column      2,048  5,649
===============================  =====  ======

Results
-------

===  =========  ===========================  ========  ========  =========  ======
run  level      netlist                      WNS (ns)  TNS (ns)  hold (ns)  SLVT
===  =========  ===========================  ========  ========  =========  ======
1    nst_slice  depth 64, 67,808 cells       +0.055    0         -0.001     14.2 %
2    nst_slice  depth 53, 62,442 cells       -0.013    -0.029    -0.000     8.7 %
3    nst_top    netlist before run 2's view  -0.066    -11.090   +0.001     12.2 %
4    nst_top    slice view of run 2          -0.041    -2.238    +0.004     12.9 %
5    nst_slice  run 2 with its clock tree    +0.003    0         +0.005     9.4 %
6    nst_top    run 4 with its clock tree    -0.138    -25.106   -0.033     11.8 %
7    nst_top    new top RTL, 59,073 cells    +0.020    0         +0.002     12.6 %
8    nst_top    run 7 with its clock tree    -0.073    -6.742    -0.027     10.6 %
===  =========  ===========================  ========  ========  =========  ======

Both levels meet the placement bound of -0.048 ns. Run 7 took a changed top
RTL, whose own cells (9,765.7 um2) left the outline as it was. The slice's
worst path runs from the drain's queue pointer to the burst table's free slot
(``u_drain.queue_read[2]`` to ``u_bursts.free_slot[0]``, -12.7 ps). The window
loop has 20.0 ps to spare after placement and 5.3 ps after the clock tree. At
the top the worst paths run from the return crossbar's read pointer to the
response registers of a port, a select that fans out to 512 bits down the
column. In run 4 they failed::

    Startpoint: u_return_xbar.read_pointer[4]$_DFFE_PP_
    Endpoint: g_port[1].u_port_out.rsp_data[229]$_DFF_P_
                                    -40.98   slack (VIOLATED)

In run 7 the same kind of path has 19.9 ps to spare
(``u_return_xbar.read_pointer[6]`` to ``g_port[0].u_port_out.rsp_data[153]``).

The slice's tree has latencies of 396 to 428 ps and a skew of 31 ps. Placed
utilization is 65.4% for the slice and 50.4% of the top's own core. Each stage
took under 45 s on 8 threads and 1.5 GB, and both levels from netlist to
placement about 3 minutes.

Open points
-----------

* Nothing was routed, so overflow and DRC counts are missing, and slack rests
  on estimated wires.
* Repair buffers fill the channels between the slices. Global routing will
  show whether these need soft blockages.
* The top's own utilization stays at 53% because the band is set by the
  buffer halves' height. A narrower column at 60% would crowd the return
  crossbar, which already holds the worst paths.
* Hold before the clock tree means little.
* The top's tree (runs 6 and 8) gives latencies of 502 to 557 ps at the
  registers, but the clock gates sit near the root (about 190 ps in run 6).
  Port paths into the gates' enables, such as ``trv1_rsp_ready`` into
  ``g_port[1].u_port_out.u_head_icg``, then miss by up to 74 ps in run 8,
  because the port delays count from the registers' mean arrival. The gates
  need a later tap on the tree or the ports an earlier one, and hold (-27 ps)
  needs repair.
* The power grid passed the connectivity check only. Drop was not analysed.
