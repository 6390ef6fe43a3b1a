Whole sign-off run of the slice and the top's groups
====================================================

The layouts are those of slice run 34 and top run 42, unchanged since the
record *Sign-off of slice run 34 and top run 42*. The command ran on frozen
copies of them in work trees of the project.

Slice, whole run
----------------

The whole run of the slice (commit ``a44b4eb``, 2 cores, patience 2,
``--record``) took 4 h 59 min and 26.9 GB at most, and ended::

    SIGNOFF OPEN nst_slice (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions
    OPEN  clocks       0 of 1 items passed, 17878 s
            error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out)

Every check passed but the four that wait for the constraint audit: lock,
size, structure, design, lvs, equiv, placement, grid, rtl, crossings, power,
coverage, ir, macros, drc (36 of 180 windows), gatesim (24 of 24), mutants,
routing, bench, electrical, slack (36 of 36, +27.9 ps setup, +6.7 ps hold),
corners, parasitics and goals. The audit of func at SS printed the warning
that clk and ring_clk have no common period for each port and had not ended
after its time-out of 120 minutes. The run wrote the slice's figures to
``runs/signoff.csv``.

The slice's checks were changed afterwards to start only after a reset from
the pin (record *Gate-level simulation of the routed top*). Synthesis ignores
them and the netlists are byte-identical, but the RTL files differ, so the
top's levels check does not take this run::

    OPEN  levels       0 of 1 items passed, 25 s
            fail nst_slice: build/signoff/nst_slice/report.json says OPEN, but changed since: rtl/nst_sort_window.sv, ...

The slice's bench passed on the new RTL (16 of 16 items, both revisions).

Slice, whole run at 36467bd
---------------------------

A whole run on slice run 34 at commit ``36467bd`` (four cores, patience 5,
``--record``) took 6 h 01 min. Partial runs of revision B's top ran beside
it for about 2 h 30 min, and the machine had 28 GB of swap, into which about
17 GB of the run's idle main process went while the audits ran. It ended::

    SIGNOFF FAIL nst_slice (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions
    ERROR clocks       0 of 1 items passed, 21661 s
            error run: openroad had not finished after 300 minutes (patience = 3 triples every time-out)

The 24 groups passed: lock, size, design, placement, structure, grid, lvs,
power, routing, macros, crossings, bench (16 of 16), equiv, coverage, ir,
rtl, drc, gatesim (24 of 24), mutants, electrical, parasitics, slack (36 of
36, +27.9 ps setup, +6.7 ps hold), corners and goals. The audits of func and
shift at the slow corner started about an hour into the run, side by side,
and the one of func was still running at its time-out. The run wrote the
slice's figures to ``runs/signoff.csv``. An earlier start of the same run,
alone on the machine without swap, was ended by the kernel for memory after
28 minutes, when its main process held 26.8 GB beside a mutant proof, timing
runs and drc windows.

Slice, whole run at 2593d30
---------------------------

The same layout (slice run 34, rebuilt by ``make`` on a new machine from the
same synthesized netlist, SHA-256 ``bf7c2f019e55``, with run 34's routed
slack) ran again at commit ``2593d30`` with patience 6, so that each tool may
run for 360 minutes, on four cores with ``--record``. Nothing else ran on the
machine from the start of the constraint audit to the end, and the machine
had 28 GB of swap, of which none was used. The run took 3 h 53 min and
27.7 GB at most, and ended::

    PASS  constrained  19 of 19 items passed, 13925 s
    PASS  clocks       16 of 16 items passed, 13926 s
    PASS  exceptions   3 of 3 items passed, 13926 s
    PASS  sdc          21 of 21 items passed, 13926 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS nst_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 24 groups passed as in the run at ``36467bd``, with bench 16 of
16, gatesim 24 of 24, slack 36 of 36 (+27.9 ps of setup, +6.7 ps of hold),
coverage 99.6 % of lines and 98.8 % of branches, mutants 93.3 % and 80.0 %,
power 41.15 mW and IR drop 0.41 %. Port skew is 10.3 ps at the port
registers of ``clk``, and the audit found 12 exceptions over 1,466 of 42,372
timed endpoints.

========================  ==================  ==================
step                      run at 36467bd      run at 2593d30
========================  ==================  ==================
audits started            about 1 h in        28 min in
other groups done         after 1 h 01 min    after 52 min
audit of func at SS       over 300 min        3 h 00 min
audit of shift at SS      not recorded        3 h 24 min
whole run                 6 h 01 min, FAIL    3 h 53 min, PASS
========================  ==================  ==================

The audits took about as long as in the run of their own at ``31ff48a``
(3 h 31 min and 4 h 01 min). In the run at ``36467bd`` partial runs of the
top of 18.3 GB ran beside them for about 2 h 30 min, and about 17 GB of the
idle main process went to swap. That load is the only difference seen
between the two runs, so it is the likely cause of the time-out, though the
run at ``36467bd`` was not repeated to show it. The top's levels check
passed on this run at revision A (``signoff run signoff/nst_top.toml --only
levels``, 28 s).

Revision B's slice, whole run at cdaad5e
----------------------------------------

Revision B's slice (slice run 34 with its ECO, rebuilt by ``make`` on a new
machine) ran whole at commit ``cdaad5e`` with patience 6, on four
cores with ``--record``, and nothing else on the machine but one partial run
of the top's frozen check of 45 s in its first minutes. The machine had
52 GB of swap, of which about 1 GB was used. The first attempt stopped at
once, since the patched testbench of revision B had not been built
(``make revb-tb``). The second started at 18:04.

==========================  ===================  =====================
step                        revision A, 2593d30  revision B, cdaad5e
==========================  ===================  =====================
audits started              28 min in            43 min in
other groups done           after 52 min         after 1 h 09 min
audit of func at SS         3 h 00 min           4 h 12 min
audit of shift at SS        3 h 24 min           4 h 39 min
whole run                   3 h 53 min, PASS     5 h 23 min, PASS
==========================  ===================  =====================

The run ended::

    PASS  exceptions   3 of 3 items passed, 19360 s
    PASS  clocks       16 of 16 items passed, 19361 s
    PASS  constrained  19 of 19 items passed, 19361 s
    PASS  sdc          21 of 21 items passed, 19361 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS nst_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other 24 groups were lock, placement, size, structure, grid, design,
frozen (7 changes within ``frozen.except``), lvs, equiv, crossings, rtl,
coverage, power (41.15 mW), parasitics, electrical, slack (36 of 36, +27.9 ps
of setup, +6.7 ps of hold), macros, corners, bench (16 of 16), ir, drc (3 of 3
on 36 of 180 windows), routing (6 of 6), gatesim (24 of 24) and mutants (2 of
2, with the waiter store's write stuck at 1 among the survivors). The audit
found 12 exceptions over 1,466 of 42,372 timed endpoints, as in revision A.
The audits took longer than in revision A's run (4 h 12 min against 3 h 00 min
for func), with nothing but the run itself on the machine; the cause was not
looked for. With this report in place, revision B's top (run 48) passed the
levels check (``signoff run signoff/nst_top_revb.toml --only levels``, 37 s).
The first levels run failed only on the pending row that it had made stale.

Top, levels, power and IR drop at 2593d30
-----------------------------------------

With that report in place, revision A's top (run 48) ran the levels check
and then power and IR drop in partial runs::

    PASS  levels       1 of 1 items passed, 28 s
    PASS  power        4 of 4 items passed, 1096 s
            note: each nst_slice counts with the 41.15 mW of its own run
    PASS  ir           2 of 2 items passed, 1737 s
    drop/VDD 1.7086 % (at most 2), 12 mV at u_slice2 (123.06, 320.197)
    drop/VSS 1.39 % (at most 2), 9.73 mV at u_slice3 (254.724, 319.813)

The top draws 208.24 mW in all. The IR figures equal those that run 42 gave
with the slice's own power, at the same two nodes in the slices' middles,
where the command draws each slice's power. The first
levels run failed only on the pending row that it had made stale, which
now names revision B's top alone.

Top, groups in runs of their own
--------------------------------

With the slice's run taking most of the memory, the top's groups ran in
three partial runs on one core with ``--record`` (commits ``3c68872`` and
``1aba6f3``), which wrote the top's figures to ``runs/signoff.csv``:

==========================================  ===============================
run                                         result
==========================================  ===============================
lock, bench, gatesim, size, goals           passed, gatesim 24 of 24; goals
                                            open on die area alone
placement, goals                            placement passed; die area
                                            126,109 um2 against 107,000
design, structure, crossings, rtl, equiv,   13 of 13 passed in 67 min,
macros, grid, power, ir, parasitics,        setup +1.6 ps, hold +10.9 ps,
electrical, slack, corners                  48 of 48 slack items
==========================================  ===============================

The top's drc (3 of 3 on 256 of 1,280 windows) and routing (6 of 6) passed
on the same layout in the earlier record. Its mutant group was not run here,
because its two proofs take up to 29 GB each and the slice's run held 27 GB;
it runs in the test command. The audit groups were left out, since the
slice's audit alone outlasted its time-out. The top therefore has no whole
run, and every group but mutants, levels and the audit has passed on run 42.
