Clock trees and routing
======================

Runs 9 to 24 of the run table belong to this record. They take both levels
from placement through the clock tree and routing to their GDS. Slack is at
the slow corner for setup and at the fast corner for hold, with the SDC's
derates and uncertainty. Placed and clocked stages are timed on estimated
wires, global routes on their own estimate, and routed levels on extracted
wires.

Clock gate test enables
-----------------------

Synthesis ties the test enable of each inferred clock gate to a tie-low cell,
so the registers behind such a gate stop while the chains shift. The scan step
now moves every gate's SE pin to ``scan_en`` after the chains are stitched.
Gates instantiated from ``nst_icg`` are already there and are left alone. A tie
cell is removed only when nothing else reads it, and in both netlists the
tie-low net also feeds other constant pins, so no tie cell was removed::

    scan: 12 clock gate test enables moved to scan_en, 1 already on it, 0 tie cells removed
    scan: 526 clock gate test enables moved to scan_en, 25 already on it, 0 tie cells removed

The floorplan check now follows ``scan_en`` through buffers and an even number
of inverters to every clock gate and scan flop. The case
``floorplan_icg_tied`` ties one gate low again, and the check rejects it::

    FAIL clock gate test enables: 13 gates, 1 not on scan_en u_root_icg.u_cell

Repair puts clock inverters (``CKINVDCx16``) on some scan paths, which the
check and the stitching now take as inverters too.

Every stage now runs ``global_connect`` before it saves its database, so the
30 scan output buffers of the top and the cells that repair adds have their
supply pins on VDD and VSS.

Slice views
-----------

The views were written from the placed slice with ideal clocks. They carried
no insertion delay (``max_clock_tree_path`` of 0) and a pulse-width limit of
63 ns on ``clk``. They are now written from the routed slice with propagated
clocks and extracted wires, one corner a session, and the slice's mean
register latency at the slow corner goes to ``insertion_SS.txt``. The top's
synthesis still times the slice with ideal clocks, so it reads a view of the
placed slice (``abstract/ideal``). Before its tree the top takes the slice
clock pins that much early (``set_clock_latency`` of -353.9 ps in run 24), as
the tree will clock them.

The extracted wires reach the timer only through SPEF. Without that step the
routed slice was timed with no wires at all. Its tree then read 248 to 302 ps
and hold failed by 25 ps, and a first set of views took an insertion of 245 ps.

Slice congestion
----------------

Global routing of the slice with the window fenced at 64% density overflowed
in a band along the fence's south edge, where every net between the window
and the logic above the memories crosses. Moving the fence north or lowering
its density only moved the band. Without the fence the placer spreads the
window, global routing closes, and timing improves as well.

===  ==========================  ========  ===========  =================
run  window                      core      overflow     die above 100 %
===  ==========================  ========  ===========  =================
10   fenced at 64 %              58 %      17,234       23.4 %
11   fenced at 62 %, north edge  54 %      24,312       22.2 %
12   fenced at 50 %              54 %      20,101       15.8 %
13   no fence                    54 %      0            0
14   no fence                    58 %      0            0
===  ==========================  ========  ===========  =================

Overflow is the router's total over all gcell edges. In run 10 the global
routes left 296 ps of setup before repair. The clocked stages of runs 12 and
13 gave -87.9 ps and +19.9 ps. Run 14 keeps the core at 58% and routes with
a tightest gcell at 88% of the detailed router's capacity::

    [INFO GRT-9011] Tightest area (60.4, 10.3) (62.7, 12.5) um: 88% of what detailed routing can fill; 0.0% of the die is above 100%.

Top clock tree
--------------

In run 8 the paths from the traversal ports into the gates' enables missed by
up to 74 ps after repair and by 280 ps before it. Each response register
bank (``u_port_out.u_head_icg``, ``u_skid_icg``) and each staging line
(``u_return_xbar.g_stage[*].u_icg``) is gated by one cell for 512 to 534
registers, which the placer spread over 210 x 300 um of the column, the band
and the channels. The tree below such a gate is deep, so the gate sat about
190 ps from the root, while the port budgets count from the registers' mean
arrival of about 530 ps.

The clock step now copies each gate with 96 or more registers, one copy for a
cluster of about 64 registers placed at its centre, with the same clock,
enable and test enable. The 25 large gates got 183 copies. The gates now sit
at about 454 ps, and the same paths miss by 17 ps before global routing. The
SRAM clock pins came out on the register tree at both levels, within 10 ps of
the registers' mean, so they were left on it. The top's tree is balanced to
the slice's insertion delay from its Liberty view. Hold is repaired with both
corners loaded.

=========================  ==========  ==========  ==========  ==========
figure                     run 8       run 16      run 17      slice, 15
=========================  ==========  ==========  ==========  ==========
slice views from           placement   clock tree  routing     ..
setup, slow                -73.5 ps    +2.6 ps     -16.6 ps    +65.5 ps
hold, fast                 -26.9 ps    +5.2 ps     +3.0 ps     +6.6 ps
hold, slow                 ..          +11.9 ps    +16.7 ps    +20.2 ps
register latency           502-548 ps  644-685 ps  637-684 ps  372-389 ps
slice registers            ..          668-704 ps  632-673 ps  ..
skew over all sinks        ..          60.7 ps     51.9 ps     16.1 ps
SLVT share                 10.6 %      16.3 %      9.4 %       9.1 %
=========================  ==========  ==========  ==========  ==========

At the top the skew counts the top's registers, its three SRAM clock pins and
each slice's registers (the slice pin's arrival plus the slice's own range).
Latencies of the top are at the slow corner with late derates. In run 17 the
six failing paths all run from ``trv0_rsp_ready``, ``trv2_rsp_ready`` and
``trv3_rsp_ready`` into gate enables, where the enable reaches up to nine
copies over a chain of buffers::

    Startpoint: trv2_rsp_ready (input port clocked by clk)
    Endpoint: g_port[2].u_port_out.u_skid_icg.u_cell
                                    -16.63   slack (VIOLATED)

Routing
-------

The slice is routed on M2 to M6 and the top on M2 to M7, with clocks from M4
up. After the first detailed route each level is repaired on extracted wires,
routed again where the repair changed it, and filled. Runs 23 and 24 are the
last of both levels, on the netlists that followed a change of the window's
RTL (59,963 cells in the slice, 59,163 at the top). The GDS merge finds every
cell but the memories, which have no drawn layout.

=====================  ==================  ==================
figure                 slice, run 23       top, run 24
=====================  ==================  ==================
setup, slow / fast     +20.3 / +239.1 ps   +0.2 / +201.8 ps
hold, fast / slow      +8.0 / +22.5 ps     +5.1 / +15.6 ps
register latency       364-382 ps          633-672 ps
skew over all sinks    17.9 ps             38.9 ps
global route overflow  0                   412
router violations      0                   0
unrouted nets          0                   0
antenna violations     0                   0
utilization            65.2 %              70.9 %
SLVT share             7.4 %               11.7 %
hold buffers at route  1                   434
=====================  ==================  ==================

The top's skew counts the slices' registers through their pin arrival plus
the slice's own range, and the top's figure at the routed stage takes the
slice views of run 23. Utilization at the top counts the slices as macros.

The top overflowed by far in run 18 and was not routed in detail::

    Total          5701982       2861328           50.18%            29 / 18 / 272028
    [INFO GRT-9011] Tightest area (68.4, 55.9) (70.7, 58.1) um: 489% of what detailed routing can fill; 28.7% of the die is above 100%.

Its own area holds the staging lines, the return crossbar and the response
registers, whose wires need far more room than their cell area suggests. The
overflow lay in the band above the prefetch buffer halves, along the whole
channel between the slice columns, and in the channel between the slice rows.
The column was widened from 33 to 60 um (``column_min``), which raises the
band to 87 um by the outline's ratio, and the slice channels went from 10 to
11.8 um. The two buffer halves face each other with about 530 pins each, so
the channel between them went from 12 to 30 um.

===  =====================================  ========  =================
run  top floorplan                          overflow  die above 100 %
===  =====================================  ========  =================
18   column 33 um, channels 10 um           272,028   28.7 %
19   column 60 um, channels 11.8 um         4,871     1.6 %
20   and 30 um between the buffer halves    515       0.5 %
21   and placement density 0.45             1,511     0.5 %
22   run 20 on new netlists                 412       0.5 %
===  =====================================  ========  =================

The die grew from 292.5 x 365.0 um to 317.7 x 396.9 um, and the own area is
used to 30% by cells. A lower placement density spread the cells but
lengthened their wires (run 21), so it stays at 0.66. The overflow left in
run 22 sits above the prefetch buffer halves, at a tightest gcell of 110%.
A trial detailed route of run 22 cleared it with no violation and no
unrouted net, with +21.2 ps of setup and +1.2 ps of hold on extracted wires,
so the top's route stage accepts up to 2,500 overflow markers, where the slice
accepts none.

Run times on 8 threads, with about 8 more threads of other work on the
machine: the slice from its netlist to its GDS in about 2 minutes (detailed
routing with its repair 14 s), its four views in 1 minute, and the top from
its netlist to its GDS in about 5 minutes (detailed routing with its repair
73 s).

Open points
-----------

* The top's outline is now set by its wires. A floorplan that keeps the
  staging lines together near the return crossbar could take the column
  back towards its size by area.
* The top meets setup by 0.2 ps on the flow's extraction, which leaves no
  margin for sign-off's own.
* No whole sign-off run was made of either routed level. Sign-off's slack,
  clock slew, pulse width, IR drop and the decks are unchecked.
* Power was not analysed, and the grid passed the connectivity check only.
