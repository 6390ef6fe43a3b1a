Constraint audit of both levels
===============================

The sign-off command's clocks, sdc, constrained and exceptions checks wait
for its constraint audit. The audit times every port again in each mode at
the slow corner, first with the SDC's exceptions held back and then with
them, and lists what each exception changes. In the slice's whole run
(record *Whole sign-off run of the slice and the top's groups*) the audit of
func had not ended after its time-out of 120 minutes, and the top's audit
had never been run to its end. Both were run again at commit ``31ff48a`` on
the unchanged layouts (slice run 34, top run 42), in runs of these four
groups alone.

Top
---

The top's run (one core, patience 2) passed all four groups in 1 h 35 min
and 5.2 GB::

    PASS  exceptions   3 of 3 items passed, 5699 s
    PASS  clocks       16 of 16 items passed, 5699 s
    PASS  constrained  19 of 19 items passed, 5699 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n
    PASS  sdc          21 of 21 items passed, 5701 s
    figures: timed_endpoints=81573 exceptions=18 excepted_endpoints=346 max_delays_ns=5.952

The audit of each mode took about 31 minutes for the top's 3,188 ports,
after the six timing runs of the modes and corners. Port skew at the port
registers is 29.1 ps against the command's bound of 47.6 ps in func at the
slow corner (3,289 port registers), and clock skew is 69.0 ps. Every one of
the 18 exceptions has a reason and matches paths, and no endpoint is
unconstrained in either mode. The note on ``ring_rst_n`` is expected: the
ring reset is asynchronous and has a maximum delay to its synchronizer and
no input delay.

The earlier estimate, which had the top's audit at about a minute a port,
came from the slice.

Revision B's top
----------------

Revision B's top (the top of run 42 with revision B's slice views) passed
the same four groups in a run of its own (one core, patience 2, 1 h 37 min)
with the same figures and notes as revision A's top.

Slice
-----

The slice's first run gave the command patience 5, so that each of its tools
may run for 300 minutes, on two cores. The six timing runs of the modes and
corners took 38 minutes, and the command then ran the audits of the two
modes one after the other. The audit of func took 3 h 28 min, and the run
was stopped 1 h 08 min into the audit of shift, at the end of a working
session. The audit of func spent 18 minutes before its first census, about
85 minutes on the census with the exceptions held back, about 40 minutes on
the search between the registers of ``clk`` with the exceptions applied
(where the whole run's audit stood at its time-out of 120 minutes), and the
rest on the second census.

On four cores the command runs the two audits side by side. The second run,
at the same commit and patience on the same layout, passed all four groups
in 4 h 27 min and 8.2 GB::

    PASS  clocks       16 of 16 items passed, 16039 s
    PASS  constrained  19 of 19 items passed, 16040 s
    PASS  exceptions   3 of 3 items passed, 16040 s
    PASS  sdc          21 of 21 items passed, 16040 s
    figures: timed_endpoints=42372 exceptions=12 excepted_endpoints=1466 max_delays_ns=5.952

========================  ===================  ===================
step                      started              ended
========================  ===================  ===================
timing runs (4 at once)   21:07                21:33
audit of func             21:33                01:04 (3 h 31 min)
audit of shift            21:33                01:34 (4 h 01 min)
========================  ===================  ===================

Port skew at the slice's 458 port registers of ``clk`` is 10.3 ps in func
at the slow corner, against the command's bound of 47.6 ps, and 2.7 ps at
the 68 of ``ring_clk`` against 250 ps. Every one of the 12 exceptions has a
reason and matches paths, no endpoint is unconstrained in either mode, and
no port is timed for setup with its hold cut. The four pending rows of
these groups were taken off. The slice still has no whole run that passes,
since the whole run at ``a44b4eb`` timed out in this audit, so the top's
levels check stays open until one is made.

Where the slice's time goes
---------------------------

A timing session of the project's own on the routed slice (slow corner,
extracted parasitics, functional SDC, one thread) timed the timer's search
for every path from one port, setup and hold together, as the audit asks for
each port:

=======================================  ==========
search                                   time
=======================================  ==========
first full update of the slice           616 s
from ``req_group[5]``                    14 s
from ``slice_id[0]``, ``fill_slot[2]``,  9 to 10 s
``burst_credit``, ``drain_credit``,
``ring_in_data[3]``
from ``test_mode``                       433 s
from ``rst_n``                           399 s
from ``req_group[5]`` after ``rst_n``    387 s
from ``burst_credit`` after that         10 s
=======================================  ==========

Each search is some ten seconds in the slice against a fraction of a second
at the top, and a search from a port whose fan-out covers the slice (the
reset and the test mode) costs as much as a full update, once for itself and
once for the search after it. The top reaches its slices through their
timing models, so its searches stay small.

Other groups run beside the audit
---------------------------------

With the audit on one core, the command's other groups ran at commit
``31ff48a`` on the current RTL and testbench (the slice's checks starting
after a reset from the pin, and the fill-margin test that counts cycles on
an empty bank):

=========================  ===============================================
configuration              groups and result
=========================  ===============================================
slice, revision A          bench 16 of 16, coverage (99.6 % of lines,
                           98.8 % of branches), gatesim 24 of 24, mutants
                           (28 of 30 and 16 of 20); 15 min on 4 cores
top, revision A            mutants (27 of 30 and 16 of 20, 90.0 % and
                           80.0 %) in 1 h 04 min on one core and 30.4 GB;
                           antenna, rebuilt and faults not applicable
slice, revision B          bench 16 of 16, coverage (99.6 %, 98.8 %),
                           gatesim 24 of 24, mutants (27 of 30 and 16 of
                           20), rtl, crossings; placement, size, routing,
                           power, IR drop, macros, electrical, parasitics,
                           corners, slack (36 of 36, +27.9 ps and +6.7 ps),
                           drc (36 of 180 windows), die area 17,479 um2;
                           before its first run was ended, also lock,
                           grid, structure, design, frozen, lvs and equiv
top, revision B            bench 16 of 16 (3.992 requests and 0.951 fill
                           lines per cycle, as revision A), size,
                           placement; die area open as in revision A;
                           coverage (99.8 %, 99.0 %), structure,
                           crossings, grid, lvs, macros, power, IR drop
                           (1.71 % VDD, 1.39 % VSS), parasitics, corners
=========================  ===============================================

The first run of revision B's slice, with all these groups on three cores,
was ended by the kernel for want of memory when its main process reached
23.6 GB beside the two audits, after nine groups had passed; the other groups
were then run in two smaller runs. The goals check of the second ended in an
error on the count of cells added and moved, which only the frozen check
measures (7 in the ECO record).

Revision B's top read an IR drop of 1.71 % on VDD against the top's share
of 2.0 %, where revision A's top had read 1.01 % in run 42's record row. The
notes of the two power checks give the cause. The run of revision A's power
and IR checks ended at 11:32, 40 minutes before the slice's whole run wrote
its report into the same build folder, so it counted each slice with the
power that the slice's Liberty view states and no more (42.9 mW for the whole
top). Revision B's run counted each slice with the 41.15 mW of the slice's own
run (207.5 mW in all). The command draws each slice's power at one node in
the slice's middle, as the record *Sign-off of runs 34 and 38 on a clean
machine* found, so the four slices' nodes are the worst of the top.

Revision A's power and IR checks were run again at commit ``31ff48a`` on
run 42, now with the slice's report in place, and read the same as
revision B::

    PASS  power        4 of 4 items passed, 1084 s
            note: each nst_slice counts with the 41.15 mW of its own run
    PASS  ir           2 of 2 items passed, 1560 s
    drop/VDD 1.7086 % (at most 2), 12 mV at u_slice2 (123.06, 320.197)
    drop/VSS 1.3899 % (at most 2), 9.73 mV at u_slice3 (254.724, 319.813)

The worst node that is not a slice's middle is at the prefetch buffer, at
7.05 mV (1.01 %), the figure of run 42's row. With the slice's 0.41 % from
its own run, the command's figures add up to 2.12 % on VDD, within the
specification's 2.5 %. ``make ir-drop`` spreads each slice's current over
the top's vias to its M6 pins and reads 1.04 % at the top and 1.40 % for
both levels together.

In the top run of mutants the goals and record checks ended in errors because the
groups chosen measure none of their figures; they are not results.

The slice's survivors are those listed in the record *Sign-off of runs 34
and 38 on a clean machine*, with one more in revision B's draw: the waiter
store's write stuck at 1 (``u_store.write``), which writes the slot that the
write pointer names in every cycle. That slot is the head of a bank's free
list, and it holds a live record only when the bank has no free slot. A
later study on copies of the RTL with this one connection tied high found
that revision A's ``fill_margin`` and ``long_drain`` runs fail with it,
because revision A's walk can empty bank 0, while every run of revision B
passes. The ``waiter_floor`` test was then added: it drives bank 0 to the
lowest count that revision B's stall allows, 1 free slot, and fails unless it
reaches exactly that. The argument that no bank can fall lower in revision B,
so that the mutant changes no record there, is given in ``tb/README.rst``.
The mutant stays listed as a survivor that no test can catch in revision B.

Groups run beside the second audit
----------------------------------

These groups ran at commits ``c3817ed`` (the slice bench with
``waiter_floor``) and ``31ff48a`` (the top), on the same layouts:

=========================  ===============================================
configuration              groups and result
=========================  ===============================================
slice, revision A          bench 16 of 16 (``waiter_floor`` gives 1),
                           coverage (99.6 %, 98.8 %), gatesim 24 of 24,
                           mutants (28 of 30 and 16 of 20); 19 min on 3
                           cores
slice, revision B          bench 16 of 16 (``waiter_floor`` gives 1,
                           ``fill_margin`` floor 2 with no cycle on an
                           empty bank), coverage (99.6 %, 98.8 %), gatesim
                           24 of 24, mutants (27 of 30 and 16 of 20, the
                           waiter store's write among the survivors); 20 min
top, revision A            power and IR drop with the slice's own run in
                           place (above)
top, revision B            routing, gatesim 24 of 24 and drc (256 of 1,280
                           windows, 156,097 markers in the 15 rules that
                           stock blocks break too) in 1 h 54 min on 3 cores;
                           mutants (27 of 30 and 16 of 20, 90 % and 80 %) in
                           59 min on one core and 30.4 GB
=========================  ===============================================

The survivors of revision B's top draw are of the kinds listed for
revision A in the record *First full pass*: bit 63 of the burst table's read,
a waiter bank's write enable stuck at 1 in the SRAM model, the test enable of
a response clock gate, and lost resets of window groups and heads.
