Predictor emptied by the core reset
===================================

The predictor's 256x64 memory has no reset. Before this change a lookup of a
word that no training had written since power-up could match its 16-bit
partial tag and send an L1 burst with the prefetch tag for a group that no
port sent, and training read and rewrote whatever word it found. In a
four-state simulation of the top with requests after reset, the first lookup
made ``l1_req_valid`` unknown. The reset-from-unknown simulation of the time
sent no request, so it never read the memory.

Fix
---

A written bit for each word, in flops, is cleared by the core reset and set
by each training write. A lookup hits only a written word, and training takes
an unwritten word as empty (commit ``e37c5b5``). The prefetch group and mask
registers still load from every word that a lookup reads. Nothing uses them
unless ``prefetch_valid`` is high, which needs a written word, but the
prefetch tags compare the group with every held group in each cycle, and the
assertion ``single_holder`` failed on the unknown group in the four-state
RTL run from 931.5 ns. The assertion now holds at every valid prefetch
(commit ``43f10be``).

Loading the two registers from written words only was tried first (commit
``091b3e7``). It left the top's logic as it was, but moved its placement, and
the top missed setup in three runs, so it was taken back, and the layout of
run 43 stands with the input ECO below (run 47).

===  ==============================================  ========  ======  ======  ========
run  change                                          setup     TNS     hold    overflow
                                                     (ps)      (ps)    (ps)    (global)
===  ==============================================  ========  ======  ======  ========
42   before this change                              +10.5     0       +11.0   622
43   written bits (``e37c5b5``), 65,692 cells        +11.8     0       +12.4   663
44   prefetch registers from written words only      -43.1     -377.4  +11.3   721
45   as 44, repair area weight 20                    -24.5     -185.4  +12.0   867
46   as 45, narrow-miss rounds on routed wires       -24.6     -93.1   +12.0   867
47   run 43 with the input ECO                       +11.9     0       +12.4   663
48   run 47 with the clock ECO                       +11.9     0       +12.4   663
===  ==============================================  ========  ======  ======  ========

Run 44 failed on 23 endpoints of the return crossbar, on drain paths from
slice 3 (``drain_nodata`` and ``drain_valid`` to ``drain_credit[0]`` and
``queue_valid[18..23]``), where the repairs of every stage stopped because a
further step cost more area than it gained. Runs 45 and 46 let the repairs
spend more area and took the router's steps for a narrow miss, and failed on
12 and 8 endpoints: port 1's skid valid through the return crossbar to port
2's skid clock gate copies, and drain paths from slices 1 and 3 to the
crossbar's queue and read pointers. Each run rebuilt the top from synthesis,
so every figure includes a new placement. Run 43 was rebuilt in a second build
folder at ``e37c5b5`` with the same figures, and at ``43f10be`` synthesis
gives the same netlist, so run 47 starts from its database. The router
reported 0 violations and 0 unrouted nets in all five runs.

Input ECO
---------

The sign-off command's slack check on run 43 (func, SS) failed on one of
39,002 endpoints, 47 of 48 items passed::

    fail setup/func/SS: -0.003305 ns (at least 0), l1_fill_data[371] to u_l1_if.fill_data[371]$_DFF_P_/D

Four more L1 fill inputs read under 10 ps (``fill_data[283]`` +1.4 ps,
``[417]`` +5.9 ps, ``[442]`` +6.8 ps and ``[352]`` +9.1 ps), the next one
+16.7 ps. The flow read all five above its 10 ps aim. The command times the
inputs from the mean clock arrival of its own extraction (743.9 ps at a
staging register), and the capture registers sit behind copies of the fill
clock gate at 658.7 ps, early derate. Each path is a chain of six BUFx2 cells
from the east pins, and the last drove 18.3 fF at 105 ps of slew, which cost
52.3 ps of setup time at the register.

The top's route stage now ends with a scripted ECO on the routed database
(run 47). It walks back from the five registers, takes every BUFx2 or BUFx3 of
their chains to BUFx4f of the same threshold voltage (19 cells), legalizes,
and routes the changed nets again. The flow's figures stayed at +11.9 ps of
setup and +12.4 ps of hold, with 0 router violations and 0 unrouted nets.

Clock ECO
---------

The sign-off command's constraint audit on run 47 (both revisions, commit
``6ac6029``) failed one item of its clocks check::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.052969 ns (at most 0.0476), u_l1_if.fill_index_q[5]$_DFFE_PP_/CLK at 0.7505, mean 0.6976; 3 of 3288 port registers over

The command holds the clock arrival at every register on a port path within
5% of the period (47.6 ps) of their mean. A timing session of the project's
own on the routed top (slow corner, the route stage's extraction) found the
three registers over it: ``fill_index_q[5]``, ``fill_line_q[0]`` and
``fill_line_q[1]`` of ``u_l1_if``, at 49.1 to 52.1 ps after the mean of the
top's port registers. They capture ``l1_fill_tag``. All three sit behind the
clock gate ``u_l1_if.clockgate$_2`` at (81, 87) um, which clocks five
registers: two 100 um to the north and these three 93 um to the east. The tree
under the gate gave each of the three a leaf buffer of its own, the fifth
buffer behind the gate. On run 42 the command had read 29.1 ps of port skew;
run 43 was rebuilt from synthesis with the written bits, with a placement
and a tree of its own, and runs 47 and 48 keep them.

The route stage's ECO round now also moves each of the three from its leaf
buffer to the net that fed it and removes the buffer, in the same incremental
route as the input ECO (``flow/nst_top/clock_eco.tcl``, commit ``8d49346``).
This is run 48. In the flow's extraction the three clock pins moved from 780.5
to 783.5 ps to 746.8 to 747.1 ps, the top's register latency now spans 716.5
to 773.8 ps (57.3 ps of skew, against 67.0 ps), and setup (+11.9 ps) and hold
(+12.4 ps) are unchanged. The router reported 0 violations and 0 unrouted
nets. Every path through the three registers keeps at least +58.7 ps of
setup and +18.9 ps of hold.

The project's own checks all pass on run 48 at ``8d49346``: flat timing
(+6.8 ps of setup and +6.7 ps of hold, 57.3 and 34.2 ps of skew), the
equivalence proofs of both levels, scan shift, reset from unknown with
traffic, idle power (9.5%), IR drop (1.05% at the top, 1.40% together), the
floorplan, routing, constraint, supply and target checks, and the six checks
of revision B (``make revb-checks``).

Tests
-----

``predictor_cold`` in the top testbench preloads the memory model (with
``PREDICTOR_PRELOAD``) so that eight words hold the tag of their group, a
successor that no port sends, every line and confidence 3, sends every group
at threshold 0, and resets the core in mid-run after training a pair. Every
prefetch burst of every test must name a group sent since the last core
reset. The reset-from-unknown testbench now runs a traffic phase after its
idle cycles, on the RTL (``make reset-x-rtl``) and on the routed netlists
(``make reset-x``).

``predictor_cold`` on the RTL without written bits (commit ``60510a0``) fails. It
passes with a written bit for each word in flops, cleared by the core reset and
set by each training write, so that a lookup hits only a written word and
training takes an unwritten word as empty. The results below come from runs of
the test alone on seed 1 in the simulator, with registers starting at zero.

====================  =========  =======  ========================  ==============
predictor             preloaded  verdict  prefetch bursts before    first error at
                                          training (preloaded       cycle
                                          successors)
====================  =========  =======  ========================  ==============
without written bits  yes        fail     125 (8 of 8)              256
without written bits  no         fail     0                         3,299
with written bits     yes        pass     0                         none
with written bits     no         pass     0                         none
====================  =========  =======  ========================  ==============

Every failing run starts with a line of the following kind, here from the
preloaded run::

    ERROR 244000 cycle 256: prefetch burst for group c4632c74c4, which no port has sent since the core reset

Without written bits the request for the group trained before the reset in
mid-run gives 1 prefetch burst, and 248 prefetch bursts follow the reset in all
(253 without the preload). With written bits the request gives none, and the
only prefetch after the reset is the one that training after the reset asks
for. The preloaded test also failed without written bits on seeds 2 to 6 (119
to 132 prefetch bursts before training, 8 of 8 preloaded successors among them)
and passed on all five with them. Each part of the change left out alone made
the test fail in a copy outside the project, preloaded or not: the written bit
in the lookup, the written bit in training, and the clearing of the bits by the
core reset.

In the sign-off command's bench check, whose Verilator runs do not preload, the
run ``test=predictor_cold,prefetch`` fails without written bits with the error
at cycle 3,299 (15 of 16 items passed), and with written bits all 16 items
pass. The figures of the other runs are unchanged. The same builds, with the
test run alone from random register and memory contents
(``+verilator+rand+reset+2``), give the same verdicts.

Sign-off on run 48
------------------

The sign-off command ran on run 48 at ``8d49346`` in partial runs, beside
each other on this machine (no whole run). Revision A's top::

    PASS  size, structure, equiv, crossings, placement, grid, lvs, macros
    PASS  gatesim      24 of 24 items passed
    PASS  parasitics, electrical, corners
    PASS  slack        48 of 48 items passed   (setup +13.4 ps, hold +11.5 ps)
    PASS  power        4 of 4 items passed     (43.64 mW, slices by their Liberty views)
    PASS  ir           2 of 2 items passed     (1.0081 % VDD, 1.0157 % VSS)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed     (256 of 1,280 windows, 1 h 37 min, -j 5)
    PASS  clocks       16 of 16 items passed   (port skew 39.2 ps, at most 47.6)
    PASS  sdc, constrained, exceptions         (audit 2 h 01 min, -j 2)

The port skew's worst register is now ``u_l1_if.fill_slot_q[1]`` at
+39.2 ps in func at the slow corner, with 0 of 3,288 port registers over.
Revision B's top passed slack (48 of 48, +13.4 ps and +11.5 ps),
electrical, parasitics, corners and the four audit checks (the same port
skew) on run 48, and mutants on its RTL at ``6ac6029`` (90 % and 80 %, 27
of 30 and 16 of 20, the seven survivors of revision A's draw, 1 h 25 min,
30.4 GB). Its other layout groups ran on run 48 at ``36467bd``, beside a
whole run of the slice (record *Whole sign-off run of the slice and the top's
groups*)::

    PASS  size, structure, equiv, crossings, placement, grid, lvs, macros
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed     (43.64 mW, slices by their Liberty views)
    PASS  ir           2 of 2 items passed     (1.0081 % VDD, 1.0157 % VSS)
    PASS  routing      6 of 6 items passed     (these 12 groups: 51 min, -j 4, 18.3 GB)
    PASS  drc          3 of 3 items passed     (256 of 1,280 windows, 1 h 41 min, -j 5, 7.9 GB)

Revision A's RTL groups (design, bench, coverage, mutants, rtl) passed at
``e4ac433`` on the same RTL and bench, as recorded below.

On run 47 at ``6ac6029`` routing (6 of 6) and drc (3 of 3) passed at both
revisions, and the constraint audit failed clocks at both (section Clock
ECO). A whole run of the slice, started beside the top's audit at
``6ac6029`` (patience 5, four cores), was ended by the kernel for memory
after 42 minutes, when its main process held 26.5 GB beside its two audits
(7.5 and 5.4 GB); the top's first audit run, in the same minute, was ended
with it and was run again. Revision A's routing and drc run was also ended
once for memory, 5 minutes in, beside the slice's run.

Sign-off on run 47
------------------

The sign-off command ran on run 47 at ``e4ac433`` in partial runs, beside
each other on this machine (no whole run). Revision A's top::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed     (lines 99.836 %, branches 99.012 %)
    PASS  mutants      2 of 2 items passed     (90 % and 80 %, 1 h 12 min, 30.4 GB)
    PASS  gatesim      24 of 24 items passed
    PASS  slack        48 of 48 items passed   (setup +13.6 ps, hold +11.5 ps)
    PASS  ir           2 of 2 items passed     (1.0081 % VDD, 1.0157 % VSS)
    OPEN  levels       0 of 1 items passed
    OPEN  goals        2 of 3 items passed     (die_area_um2, listed)

Size, structure, equivalence, rtl, crossings, placement, grid, lvs, macros,
electrical, parasitics, corners, design and power passed as well. The
constraint audit (clocks, sdc, constrained and exceptions), routing and drc
were started at 14:38 beside the other runs and had not finished when the
session had to land: by 16:47 the audit of func had run over an hour, and drc
had drawn 98 of its 256 windows. They are not judged on run 47 here.

The power and IR checks drew each slice by its Liberty view (43.65 mW for the
whole top), because the slice's only report in the build folder came from a
run of its power and IR checks alone, which judged no GDS. Run 42 read 1.71 %
with the slice's whole-run report in place. ``make ir-drop``, which counts
each slice's own activity, reads 1.05 % at the top and 1.40 % together.

Revision B's top passed design, bench (16 of 16), coverage, gate-level runs,
power and IR drop (1.0157 %), size, structure, equivalence, rtl and placement.
Its first layout run was ended by the kernel for memory after 6 min 46 s,
beside revision A's mutant proofs (30 GB), and the second, without the
constraint audit and drc, passed crossings, grid, lvs, macros, electrical,
parasitics, corners and slack (48 of 48, +13.6 ps of setup and +11.5 ps of
hold, the same as revision A), with routing still running at the end. Its goals and record checks fail in
partial runs, since such a run measures neither the die area nor the cells
that the ECO changed, and ``runs/signoff.csv`` has no row for revision B's
top. Revision B's top mutants were not run on this RTL.
