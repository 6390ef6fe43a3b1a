Node streamer integration notes
===============================

The node streamer ``nst_top`` is delivered as one hard block for each shader
cluster of the GPU, built in the ASAP7 PDK. It contains four placed copies of
the hardened sort slice ``nst_slice`` (``u_slice0`` to ``u_slice3``, a 2 by 2
array in the north-east of the block) and three SRAM macros of its own, and
each slice holds three more. The chip connects the traversal ports of the
cluster's four ray-tracing cores on the west edge, the L1 on the east edge,
and the register ring, clocks, resets and scan on the south edge. What the
ports carry and the rules of their handshakes are given in the interface
specification, section Top ports.

Every figure below names the run of the run table, or the check, that made
it. The slice's figures are those of slice run 34. The top's are those of top
run 48, which was built from the RTL with the predictor's written bits and
whose route stage ends with an ECO on five L1 fill inputs and on the clock
pins of three L1 port registers (the run record Predictor emptied by the core
reset), unless a figure names an earlier run. The SRAM macros have timing views for the typical
corner only, derated by 10% at every corner, and no power model. Every
timing, power and IR figure therefore rests on those models and is an
estimate until characterized views replace them. The block is not signed off
(see `Status`_).

Outline and layers
------------------

Both levels are rectangles with a core margin of 1.08 um. The slice's core is
sized from its netlist at 58% utilization and a height of 1.22 times its
width. The top's core is as wide as the 60 um west column and the slice array
(two slices, an 11.8 um channel and 2 um halos), and 1.25 times as tall as it
is wide.

==============  ======================  ======================  ============
level           die                     core                    run
==============  ======================  ======================  ============
``nst_top``     317.736 x 396.900 um    315.576 x 394.740 um    top run 48
                (126,107 um2)
``nst_slice``   119.880 x 145.800 um    117.720 x 143.640 um    slice run 34
                (17,478.5 um2)
==============  ======================  ======================  ============

The outline is frozen with the RTL (the design plan, section RTL freeze). It
is larger than the specification's goal of 107,000 um2, because the 2,048
response wires between the staging lines and the port registers need the
60 um column. A column of 33 um overflowed global routing in every floorplan
that was tried (top runs 18, 39 and 40). The top's own cells therefore fill
little of its area. On top run 48 they cover 15,699.4 um2, 6.4% of them are
SLVT cells, and the top's own utilization is 26.7% at the start and 36.2%
routed, against a target of 60% that stands in the pending list
(``make check-targets``).

Pins
~~~~

All 3,194 signal pins of the top lie on three edges. The north edge has
none. The pins are placed by the flow inside their regions, at least 2 um
from the corners, so their exact positions are those of the LEF abstract of
each build. Revision B keeps the pins of revision A in place.

==========  ========================================================  =====  ===========
edge        ports                                                     pins   layers
==========  ========================================================  =====  ===========
west        ``trv0_*`` to ``trv3_*``, requests and responses          2,408  M4 and M6
east        ``l1_req_*`` and ``l1_fill_*``, within 87.4 um of the     582    M4 and M6
            south-east corner, beside the band below the slices
south       ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,          204    M5
            ``ring_in_*``, ``ring_out_*``, ``scan_en``,
            ``test_mode``, ``scan_in[89:0]``, ``scan_out[89:0]``
==========  ========================================================  =====  ===========

Each slice has its 225 signal pins on its south edge on M5. They connect only
to the top's own wiring.

Metal layers
~~~~~~~~~~~~

==============  ===============  ===============  ===============================
level           signal routing   clock routing    supply
==============  ===============  ===============  ===============================
``nst_slice``   M2 to M6         M4 to M6         M1 and M2 rails, M5 and M6
                                                  straps, pins on M6
``nst_top``     M2 to M7         M4 to M7         M1 and M2 rails, M5, M6 and M7
                                                  straps, pins on M7
==============  ===============  ===============  ===============================

M1 carries the cells' own pins at both levels. The top routes signals on M7
over the slices as well as over its own area, beside the M7 supply straps.
The LEF abstract of the top blocks every layer from M1 to M7 over the whole
outline, so the chip may route over the block on M8 and above only.

Supplies and IR drop
--------------------

The block has one supply domain with the nets ``VDD`` and ``VSS``. The top
takes its supply on its M7 straps, and each slice takes its supply from the
top's grid on its own M6 straps.

==============  ======  =====================================================
level           layer   supply pins
==============  ======  =====================================================
``nst_top``     M7      vertical straps 0.544 um wide over the core height,
                        ``VDD`` every 10 um from x = 8.08 um to 308.08 um
                        (31 straps), ``VSS`` every 10 um from x = 3.08 um to
                        313.08 um (32 straps)
``nst_slice``   M6      horizontal straps 0.288 um wide at a pitch of 5.4 um
                        over the core width, 27 for each net, joined to the
                        top's M7 straps by V6 arrays
==============  ======  =====================================================

The block is fed where the chip's M8 straps cross its M7 straps. Both IR
analyses assume a crossing on every M7 strap of each net at y = 20, 40 and so
on up to 380 um, which gives 589 feed points on ``VDD`` and 608 on ``VSS``
(``make power-sources`` writes them from the routed top into the top's
sign-off configuration). The chip's M8 grid must therefore cross the block
with a strap of each net at least every 20 um over the whole outline. The drop
in the chip's grid above M8 is outside the block's budget.

The specification's limit is a static drop of 2.5% on each rail for the whole
block. The drops of the two levels add, because the slices' current flows
through the top's grid, so the two levels split the limit into shares of 0.5%
for the slice and 2.0% for the top. ``make ir-drop`` judges each level against
its share and fails as well when the two levels together exceed 2.5% on
either rail (verdict ``ir_drop_sum``). The figures below are those of
``make ir-drop`` on slice run 34 and top run 48.

==============  ======  ===========================  ===========================
level           share   worst drop on ``VDD``        worst drop on ``VSS``
==============  ======  ===========================  ===========================
``nst_slice``   0.5%    0.35% (2.48 mV)              0.42% (2.93 mV)
``nst_top``     2.0%    1.05% (7.33 mV)              0.95% (6.64 mV)
together        2.5%    1.40%                        1.37%
==============  ======  ===========================  ===========================

The slice's row is the worst of the four slices, each fed over its own M6
pins. The top's analysis spreads each slice's current over the top's vias to
those pins. ``make ir-drop`` is a static analysis at the typical corner
(0.70 V), with each slice's power taken from its activity in the top's
workload run. It counts 4 mW for each 256x64 or 128x64 macro and 7 mW for
each 64x256 macro, because the macros have no power model, so every IR
figure is an estimate.

The sign-off command runs an IR check of its own. With a whole run of the
slice in place, it draws that run's 41.15 mW for each slice at one node in the
slice's middle. On top run 48 it read 1.71% on ``VDD`` and 1.39% on ``VSS``
at those nodes, against the top's share of 2.0%. With the slice's 0.41% those
figures add up to 2.12%, within 2.5%. Drawn by the slices' Liberty views
alone, which leaves out the slices' own power, the same top read 1.01% on
``VDD`` and 1.02% on ``VSS``, at the prefetch buffer.

The standard cells of the whole block draw 117.34 mW in the top's workload
run at the typical corner and 11.10 mW when the block is idle. Idle power is
thus 9.5% of full load, within the specification's limit of 15%
(``make idle-power``, top run 48).

Clocks
------

Both clocks enter on the south edge. They are asynchronous, and the block
needs no phase relation between them.

================  ============  ==========  =================================
clock pin         frequency     period      clocks
================  ============  ==========  =================================
``clk``           1.05 GHz      0.952 ns    the core logic of both levels
``ring_clk``      200 MHz       5 ns        the ring side of every station
both, in shift    100 MHz       10 ns       every chain, with ``scan_en`` = 1
================  ============  ==========  =================================

The constraints of every mode carry 30 ps of setup uncertainty, 8 ps of hold
uncertainty and 5% of on-chip variation on cells and wires. The slow corner
is SS at 0.63 V and 100 C. The top's ``clk`` tree is balanced to the slices'
insertion delay, which the slice's timing views carry, and the Liberty views
of each level carry the level's own insertion delay in every clock arc.

=============================================  ==================  ==================
figure at the slow corner                      slice, run 34       top, run 48
=============================================  ==================  ==================
``clk`` insertion, mean register arrival       360.5 ps (355.0     735.3 ps (716.5
                                               to 368.9 ps)        to 773.8 ps)
``clk`` mean arrival at the memories           ..                  742.2 ps
``clk`` arrival at the slices' clock pins      ..                  731.5 ps (718.2
                                                                   to 742.1 ps)
``ring_clk`` insertion, mean register arrival  133.9 ps            515.3 ps (497.1
                                                                   to 516.7 ps)
``clk`` skew of the level alone                13.9 ps             57.3 ps
``ring_clk`` skew of the level alone           ..                  32.5 ps
``clk`` skew across both levels, slow / fast   ..                  57.3 / 34.2 ps
=============================================  ==================  ==================

The slice's insertion figures are those of its timing views. The top's come
from the route stage of top run 48. Its register arrivals cover the top's own
registers, and its skew over all sinks counts the slices' trees from their
views. The skew across both levels is that of ``make flat-timing``, against
the specification's limit of 120 ps. The port budgets below count from the
mean ``clk`` register arrival, which is 735.3 ps in the top alone. With 5%
derates on both sides of a port path, an insertion of that size costs the
port paths about 74 ps of their budget.

Resets
------

Both resets are asynchronous and active low. Each is synchronized once at the
top, asserted at once and released on its own clock. The two resets can be
driven independently, and their minimum lengths are those of the interface
specification, section Resets.

==============  ============  ===================================  ==============================
reset           clock         synchronization                      minimum assertion
==============  ============  ===================================  ==============================
``rst_n``       ``clk``       two-stage synchronizer, then two     16 cycles of ``clk``
                              register stages to the top's logic,
                              and one to each slice, which
                              registers it once more
``ring_rst_n``  ``ring_clk``  two-stage synchronizer, then two     8 cycles of ``ring_clk``
                              register stages to the top's
                              station, and one to each slice
==============  ============  ===================================  ==============================

The core reset on its own empties the block. Requests, bursts, fills,
waiters, prefetch lines, the predictor, the counters and the configuration of
both levels are cleared. The ring side of the stations is untouched, so a ring access in
progress completes once the reset ends. The ring reset on its own clears only
the ring side of the stations and loses the frames on the ring, while the
core side, the configuration and the counters keep their values. All four
slices leave reset in the same cycle as the top, and the synchronized core
reset forces every functional clock gate open, so an idle slice with its
clock stopped is reset as well.

No port accepts a transfer while the logic behind it is in reset. The core
ports hold ``trv<p>_req_ready``, ``trv<p>_rsp_valid``, ``l1_req_valid`` and
``l1_fill_ready`` at 0 from the first ``clk`` edge at power-up with ``rst_n``
low, and from the second ``clk`` edge after a later fall of ``rst_n``, until
the core side leaves reset. ``make flat-timing`` reads the fall of ``rst_n``
through the clear arcs of the reset synchronizer and pipeline to the
registers behind these outputs, against the constraints' bound of one period.
At the slow corner the least slack is 45.6 ps, at the response valid register
of port 0. ``l1_fill_ready`` selects one of two ready registers (131.2 and
140.2 ps) by a third that can miss the edge (-50.6 ps), so it is 0 once both
ready registers are. ``trv<p>_req_ready`` rises at most 8 cycles of ``clk``
after ``rst_n`` rises. The ring ports hold ``ring_out_valid`` at 0 from the
second ``ring_clk`` edge after ``ring_rst_n`` falls until six edges after it
rises. They ignore ``ring_in`` while ``ring_rst_n`` is low and at the first
five ``ring_clk`` edges after it rises, and may ignore it at the sixth, so the
first frame must start at the seventh edge or later.

In test mode (``test_mode`` = 1) both resets reach the registers straight
from the pins. The tester must hold both resets released while the chains
shift, because the shift mode's constraints carry no removal check from the
reset pins.

Scan
----

The block has 90 scan chains, each from ``scan_in[n]`` to ``scan_out[n]`` on
the south edge. A chain never mixes the two clocks, and every flop but those
of the reset synchronizers is a scan flop. Each slice has 16 chains of
its own, and the top passes them straight from its pins to the slice's pins,
with no flop of the top on them.

==========  ================  ====================  ====================
top chains  flops             slice chains          ``ring_clk`` chain
==========  ================  ====================  ====================
0 to 15     ``u_slice0``      0 to 15               15
16 to 31    ``u_slice1``      0 to 15               31
32 to 47    ``u_slice2``      0 to 15               47
48 to 63    ``u_slice3``      0 to 15               63
64 to 89    the top's own     ..                    89
==========  ================  ====================  ====================

Every other chain is on ``clk``.

The chains hold 63 to 732 flops each (``make scan-shift`` on slice run 34 and
top run 48: 692 to 693 on the slices' ``clk`` chains, 68 on their ring chains,
741 to 742 on the top's ``clk`` chains and 63 on its ring chain), so one load
takes 742 shift cycles. The check traces every chain
of the routed netlists against this numbering and shifts a pattern through
each of them in simulation.

To shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 100 MHz and
both resets are held high. ``scan_en`` also drives the test enable of every
clock gate, so every gate is open while the chains shift. In functional
operation ``scan_en`` and ``test_mode`` must be tied to 0. The constraints
cover the functional and the shift mode only, so capture with ``test_mode`` =
1 and ``scan_en`` = 0 is not timed. No test patterns or fault coverage exist
for the block yet.

Port budgets and timing views
-----------------------------

Each budget is the chip's part of the path, given as the input or output delay
at the block's pins, and counted from the clock at the block's own registers
(the register nearest the mean arrival of its clock). Every input is driven
by a ``BUFx2_ASAP7_75t_R`` in the block's timing, and every output drives the
load in the table. The minimum delay of every port is 0.

=============================================  ============  ==============  ============  =======
ports                                          clock         chip's part     left inside   load
=============================================  ============  ==============  ============  =======
``trv*``, traversal                            ``clk``       380 ps          about 540 ps  10 fF
``l1_*``, L1 request and fill                  ``clk``       475 ps          about 445 ps  20 fF
``ring_in_*``, ``ring_out_*``                  ``ring_clk``  2.25 ns         about 2.7 ns  10 fF
``scan_in``, ``scan_out`` in functional mode   own clock     20% (190 ps,    ..            10 fF
                                                             1.0 ns on
                                                             ``ring_clk``)
every port in shift mode                       shift clocks  5 ns (50%)      ..            10 fF
=============================================  ============  ==============  ============  =======

The space left inside is the period less the setup uncertainty and the chip's
part. The traversal budget assumes that the cores sit next to the block, and
the L1 budget that the L1 sits across the cluster. ``rst_n`` and
``ring_rst_n`` reach only their synchronizers, and each is bounded from its
pin by one period of its own clock (952 ps and 5 ns), with no hold check.

The levels meet their constraints with the following slack.

=================================================  ==================  ==============
figure                                             slice, run 34       top, run 48
=================================================  ==================  ==============
setup, slow corner, functional mode                +22.0 ps            +11.9 ps
hold, fast corner, functional mode                 +6.7 ps             +12.4 ps
setup, fast corner, functional mode                +244.0 ps           +196.1 ps
hold, slow corner, functional mode                 +20.4 ps            +28.4 ps
setup, slow corner, shift mode                     +204.4 ps           ..
hold, fast corner, shift mode                      +6.7 ps             ..
setup across both levels, functional mode, slow    ..                  +6.8 ps
setup across both levels, shift mode, slow         ..                  +204.4 ps
hold across both levels, both modes, fast          ..                  +6.7 ps
=================================================  ==================  ==============

The functional figures of each level alone come from the flow's route stage,
the slice's shift-mode figures from the flow's timing of the routed slice in
``make revb-slice``, and those across both levels from ``make flat-timing``.
All of them are estimates, because they rest on the typical-only SRAM views.

The worst setup across both levels runs from ``l1_fill_data[333]`` into
``u_l1_if`` (+6.8 ps). The input delays count from the clock's mean arrival,
which flat timing takes over the slices' registers too (737.9 ps at its
reference register), so the L1 inputs hold less slack across both levels
than in the top alone. The worst hold across both levels is the slice's own
scan hop in the waiter allocator ``u_alloc`` of every slice.

The sign-off command reads the same inputs tighter than the flow, because it
takes the mean clock arrival from its own extraction. On top run 43 it read
``l1_fill_data[371]`` at -3.3 ps and four more fill inputs under 10 ps. The
top's route stage therefore ends with an ECO on the routed database that
takes the buffer chains of those five inputs from BUFx2 to BUFx4f (19 cells),
and the command reads run 48 at +13.4 ps of setup and +11.5 ps of hold over
both modes and every corner. The same route stage takes three L1 port
registers off the single-sink leaf buffers that their clock gate's tree gave
them, so that the clock reaches every port register within 5% of the period
of the mean arrival, as the command's clocks check asks (39.2 ps against
47.6 ps on run 48).

Views
~~~~~

Each level is delivered with the views below, and ``make views`` writes those
of revision A to ``build/views/nst_slice/`` and ``build/views/nst_top/``, with
a ``MANIFEST`` of their checksums. ``make`` alone builds both levels through
GDS and then these views.

========================================  ==================================================
view                                      content
========================================  ==================================================
``<level>.gds``                           layout, merged from the final DEF, and for the
                                          top with the slice's layout inside
``<level>.odb``                           routed database of the final stage
``<level>.lef``                           abstract with pins, supply pins and blockages
``<level>_SS.lib``, ``_TT.lib``,          Liberty of the functional mode at SS (0.63 V,
``_FF.lib``                               100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
                                          each written in a session of its own
``<level>_func.sdc``, ``_shift.sdc``      constraints of each mode
``<level>.spef``                          parasitics of the route stage, one extraction for
                                          every corner
``<level>.v``                             routed netlist
========================================  ==================================================

The Liberty views are written from the functional constraints without their
driving cell, so no driver delay is counted into the arcs. The shift mode is
given by its SDC only. The slice's LEF and Liberty are those that the top was
built with.

Both levels are proved equal from the RTL to the routed netlist
(``make equiv``). The routed netlist of each level is proved equal to its
synthesized netlist, and the synthesized netlist to the RTL. The top's second
step holds for top run 48 from any power-up state (the run record Equivalence
of the top with the RTL, section Results).

``make revb-views`` writes the views of revision B in the same form, with a
``MANIFEST`` in each folder, and builds the targets below first where needed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - folder
     - views
   * - ``build/views/revb/nst_slice/``
     - the slice after the ECO, with LEF and the Liberty of SS, TT and FF
       written by revision A's abstract stage on the ECO layout, and its
       database, GDS, netlist, SPEF and the SDC of each mode
   * - ``build/views/revb/nst_top/``
     - the frozen top, with its database, GDS, netlist, SPEF and the SDC of
       each mode, and its LEF and Liberty written again on revision B's
       slice views, one corner a session

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - target
     - folder
     - content
   * - ``make revb-slice``
     - ``build/revb/nst_slice/final/``
     - the routed slice after the ECO, as GDS, DEF, netlist and SPEF
   * - ``make revb-slice-views``
     - ``build/revb/nst_slice/abstract/``
     - LEF and the Liberty of each corner
   * - ``make revb-top``
     - ``build/revb/nst_top/``
     - GDS with revision B's slice inside (``final/``), and revision A's
       routed top copied unchanged (netlist and DEF in ``final/``, SPEF in
       ``route/``)

Revision B uses the constraints of revision A. Its top is revision A's routed
top, and only the top's LEF and Liberty are written again for it.

``make handoff-reports`` copies the sign-off command's timing, power and IR
reports of the four configurations (``nst_slice``, ``nst_top``,
``nst_slice_revb`` and ``nst_top_revb``) from ``build/signoff/<config>/`` to
``build/views/reports/<config>/``. It fails for every configuration that has
no report, so a hand-off cannot go out without them.

Rules for the chip and software
-------------------------------

The block relies on the following rules, which nothing inside it enforces.

* A traversal core must accept every response within a bounded time, also
  while its own ``req_ready`` is low. The block holds fewer waiters than the
  ports can name ray slots, so a core that stops taking responses because its
  request output is blocked can deadlock with the block (the interface
  specification, section Traversal ports).
* The L1 side of the link must be reset with the core, and must have dropped
  every fill that it still owes before ``l1_fill_ready`` first rises after the
  reset, because a fill for a reused burst slot cannot be told from a new one
  (the interface specification, section L1 ports). Requests that a core sent
  before a core reset receive no response.
* Software must write 1 to ``PF_INVALIDATE`` after node data in memory
  changes and before the next ray-tracing pass, while no requests are
  outstanding, and wait until the register reads 0 (the interface
  specification, section Prefetch buffer).
* The ring has no back-pressure. A ring access follows the frame and status
  rules of the interface specification, section Frames.
* Responses on one port may arrive in any order (the interface
  specification, section Traversal ports).

Revisions
---------

Two revisions are delivered. Revision A is the frozen design. Revision B
changes only the intake stall of the slice, so that a fill never waits on
waiter allocation, which removes a rare livelock. The chip takes revision B
only for a stepping that adopts the change. The stall rule is given in the
interface specification, section Intake stall.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - revision A
     - revision B
   * - intake stall of a slice
     - fewer than 4 free waiter slots in either bank
     - fewer than 8 free slots in either bank while a fill for that slice is
       pending, fewer than 4 otherwise
   * - seen at the ports
     - as specified
     - ``trv<p>_req_ready`` can fall earlier under heavy fill traffic, and
       ``STALL_CYCLES`` and ``STALL_FILL_CYCLES`` count the extra cycles
   * - ports, registers and ``ID`` values, outline, pins, supply and clock
       tree
     - ..
     - the same as revision A
   * - slice layout
     - slice run 34
     - slice run 34 with one ECO, 29 cells changed in each slice and 36 fill
       cells removed (``make revb-slice``)
   * - slice setup and hold
     - functional +22.0 ps and +6.7 ps, shift +204.4 ps and +6.7 ps
     - unchanged in both modes (``make revb-slice``)
   * - slice views
     - slice run 34
     - pins and obstructions identical, 63 of 458 arcs differ at SS
       (``make revb-slice-views``)
   * - top layout
     - top run 48
     - top run 48, unchanged
   * - top alone, setup and hold
     - +11.9 ps and +12.4 ps
     - +11.9 ps and +12.4 ps on revision B's slice views, and +160.0 ps of
       setup and +54.5 ps of hold on the paths from the slices' ``req_stall``
       pins (``make revb-top``)
   * - the project's checks across both levels
     - all six pass with the figures given above (flat timing, scan shift,
       reset from unknown, idle power, IR drop and targets)
     - all six pass with the figures of revision A (``make revb-checks``)
   * - routed slice against the RTL
     - equal (``make equiv``)
     - equal to the patched RTL (``make equiv-revb-slice``)

The ECO wires seven of the 64 spare cells that revision A placed in each
slice's allocator, sizes them up and moves them beside the stall logic,
because their first place lies about 150 um away. Every other cell stays
locked, so the other 22 of the 29 are fill cells placed in the sites that the
move leaves open, and the 36 fill cells under the spares' new places are
removed. The sign-off configuration of revision B freezes each level against
revision A's routed layout and allows at most 300 cells added and moved. The
slice's timing is the flow's timing of the routed slice of each revision,
which gives the same setup and hold in both modes.

All but one of the arcs that differ of the slice's views moved by 0.27 ps or
less. The setup of the ``fill_valid`` input rose by 39.8 ps at SS (25.8 ps at
FF), because the fill-pending bit that it sets now feeds the stall. The
minimum period arc of the clock rose by 22.3 ps at TT and 18.5 ps at FF, and
the insertion delays moved by at most 0.1 ps. The top keeps its figures of
run 48 on these views, so the paths into ``fill_valid`` keep at least
+11.9 ps.

``make revb-checks`` runs the six checks of revision A on revision B's slice
inside top run 42. All six pass with the figures of revision A: flat timing
as given above, scan shift through the 16 chains of the slice and the 90 of
the top, reset from unknown, idle power at 9.0% of full load, IR drop as in
the table above, and the targets. ``make equiv-revb-slice`` proved the routed
slice of revision B equal to the patched RTL in 49 s, after its bad case,
revision A's routed slice against the same RTL, was found unequal. The
sign-off command's figures of revision B are given under `Status`_.

Status
------

The block is not signed off. Revision A's slice passed a whole run of the
sign-off command on run 34 (SIGNOFF PASS, 28 groups, 3 h 53 min on four
cores), with slack of +27.9 ps for setup and +6.7 ps for hold, 41.15 mW and
an IR drop of 0.41 %. Revision B's slice has passed every group in partial
runs. Its whole run at ``cdaad5e`` said SIGNOFF PASS (29 groups,
5 h 23 min on four cores), and revision B's top then passed its levels check.

On top run 48 (run 47 with the clock ECO of three L1 port registers) the
command ran in partial runs only. Revision A's top passed size, structure,
equivalence, crossings, placement, grid, lvs, gate-level runs, parasitics,
electrical, slack (48 of 48, +13.4 ps of setup and +11.5 ps of hold),
corners, macros, power, IR drop (1.01 % on ``VDD`` and 1.02 % on ``VSS``,
with each slice drawn by its Liberty view), routing, drc (256 of the die's
1,280 windows) and the four checks of the constraint audit (clocks, sdc,
constrained and exceptions; port skew 39.2 ps against 47.6 ps at the slow
corner). Its RTL groups (design, bench, coverage, mutants and rtl) passed on
the unchanged RTL and bench. After the slice's whole run, its levels check
passed, and power and IR drop passed again with each slice at its own run's
41.15 mW (208.24 mW in all, 1.71 % on ``VDD`` and 1.39 % on ``VSS``). On run 47 its constraint audit had failed the
clocks check on the port skew of three L1 port registers, which the clock
ECO answers. Both levels are proved equal to their RTL (``make equiv``).
Revision B's slice passed the command's frozen, equivalence, bench,
coverage, gate-level, mutant, layout, IR drop and slack checks on run 34
with its ECO. Revision B's top passed mutants on its RTL, and every group
that reads the layout on run 48: size, structure, equivalence, crossings,
placement, grid, lvs, macros, gate-level runs, power, IR drop (the figures of
revision A), routing, drc, slack (48 of 48, +13.4 ps of setup and +11.5 ps of
hold), electrical, parasitics, corners and the constraint audit. Its frozen
check can't run, because the command refuses a start equal to the final
layout. The runs are recorded in the sign-off records, the ECO record and
the record of the predictor change. Every open item stands in the pending list with its best
figure.
