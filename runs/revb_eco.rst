Revision B by ECO on the routed slice
=====================================

Revision B changes the slice's intake stall: while a fill for the slice is
pending, the intake stalls when fewer than 8 waiter slots are free in either
bank, in place of 4. The change is the patch of ``nst_waiter_alloc`` in
``eco/``, and the layout change is ``flow/nst_slice/revb_eco.tcl`` on the
routed slice of revision A (run 34). ``make revb-slice`` applies both, and
``make revb-slice-views``, ``make revb-top`` and ``make revb-checks`` build
and check the rest. The figures below come from those targets on slice run
34 and top run 42 (commit ``68df98a``).

The change
----------

The script finds the allocator's free-slot counts and the stall's next-state
net by query and wires seven of the 64 spare cells placed beside the
allocator. The allocator's centre lies about 150 um from the stall logic, and
the stall path could not pay for that wire twice, so the seven spares were
sized up and moved next to the stall logic. No flop was added, so no clock
leaf or scan chain changed.

========================================  ======================================
spare                                     function in revision B
========================================  ======================================
``spare_6``, ``spare_14``                 NOR3, bank 0 below 8 (two halves)
``spare_22``, ``spare_30``                NOR3, bank 1 below 8 (two halves)
``spare_3``                               AOI22, no bank below 8
``spare_2``                               inverter
``spare_4``                               OAI22 into the stall's next state
========================================  ======================================

The script's own count::

    cells added 22 moved 7 resized 7 removed 36, changed 29 of at most 300
    router violations 0, unrouted nets 0

The 22 cells added are fill cells placed where the moved spares left gaps, and
the 36 removed are fill cells under the spares' new places. The count stops
the script above 300. Its bad case (``revb-eco-bad``) runs it with a limit of
10 and must see it stop with that verdict, which it did. The script took 9.5 s
and 1.5 GB.

Timing before and after
-----------------------

Each figure is the flow's timing of the routed slice with its parasitics,
one mode a session (``make revb-slice``).

============================  ===========  ===========
figure                        revision A   revision B
============================  ===========  ===========
func setup, slow              +22.0 ps     +22.0 ps
func hold, fast               +6.7 ps      +6.7 ps
func setup, fast              +244.0 ps    +244.0 ps
func hold, slow               +20.4 ps     +20.4 ps
shift setup, slow             +204.4 ps    +204.4 ps
shift hold, fast              +6.7 ps      +6.7 ps
============================  ===========  ===========

The views of revision B
(``make revb-slice-views``) keep the pins and obstructions of revision A. At
the slow corner 63 of 458 arcs differ, all but one by 0.27 ps or less. The setup of
the ``fill_valid`` input rose by 39.8 ps (25.8 ps at the fast corner),
because the fill-pending bit that the input sets now feeds the stall, and the
clock's minimum period arc rose by 22.3 ps at the typical and 18.5 ps at the
fast corner. Insertion delays moved by at most 0.1 ps. At the top, with
revision B's views, setup and hold are those of run 42 to the 0.1 ps in both
modes (+10.5 ps and +11.0 ps in the functional mode), so the paths into
``fill_valid`` keep at least that, and the stall paths from the slices'
``req_stall`` pins keep +337.2 ps of setup and +57.1 ps of hold
(``make revb-top``).

Equivalence and checks
----------------------

``make equiv-revb-slice`` proved the routed slice of revision B equal to the
patched RTL, as synthesized again (60,151 cells), in 49 s and 1.2 GB. Its bad
case, revision A's routed slice against the same RTL, was found unequal in
4 min 54 s.

``make revb-checks`` ran revision A's checks on the revision B layouts, and
all six passed: flat timing (func setup +3.4 ps, hold +6.7 ps, skew 67.9 ps
slow and 34.1 ps fast), scan shift through all 16 slice and 90 top chains,
reset from unknown, idle power (9.0 %), IR drop (slice 0.42 %, top 1.04 %,
both together 1.40 %) and the targets.

Sign-off
--------

The sign-off command ran on revision B's configurations in part (``--only``,
one core). The slice passed::

    PASS  frozen       7 of 7 items passed, 115 s
            note: placement: frozen.except allows 7 changes
    PASS  equiv        6 of 6 items passed, 1903 s
    PASS  electrical   13 of 13 items passed, 4120 s
    PASS  slack        36 of 36 items passed, 4121 s
    figures: period_ns=0.952 setup_slack_ns=0.027853 hold_slack_ns=0.006709 cells_added_and_moved=7

The command counts 7 cells added and moved, since it does not count fill
cells. Its goals check ended in an error only because the die area is not
measured in a run without the placement groups. The top passed equiv (6 of
6), electrical and slack (48 of 48, +1.6 ps of setup and +10.9 ps of hold).
Its frozen check could not run::

    ERROR frozen       0 of 1 items passed, 38 s
            error run: frozen.start is the final layout itself

The ECO leaves the top unchanged, so its final DEF equals revision A's, and
the command refuses such a start. The row stands in the pending list as a
fault of the command. Revision B's other groups were run later at commit
``31ff48a`` (record *Constraint audit of both levels*): the slice's bench,
coverage, gate-level, mutant, rtl, crossings, placement, routing, power and
IR drop groups, the top's bench, and the constraint audit of the top, which
passed.

Directed test
-------------

The directed test of the case that the rule is for (``fill_margin``) shows
no fill that waits on allocation in either revision, because the walk of a
fill has priority over a waiter bank in both: a new waiter goes to the bank
that the drain does not read in that cycle. What revision B removes is the
intake's wait on an empty bank 0 while the walk reads bank 1. The test now
counts those cycles: 95, 94, 93 and 92 at 4 to 7 free slots in revision A
(374 in all) and none in revision B, where bank 0 keeps at least 2 slots. The
sign-off command's bench check passed on both revisions with it (16 of 16
items each). A fill that waits in revision A, as the case was first described, is
therefore not what the test shows; the testbench notes give the mechanism.
With this version the command's coverage, mutant and gate-level checks
passed on both revisions of the slice (record *Constraint audit of both
levels*).
