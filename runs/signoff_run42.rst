Sign-off of slice run 34 and top run 42
=======================================

Both levels were rebuilt on a new machine from commit ``50b351b`` and again
at ``70c4dac``, where the top's DEF came out byte for byte the same. The
sign-off command then ran on copies of the layouts, so that later builds in
``build/`` could not change its inputs.

Slice, whole run
----------------

The whole run of the slice (2 cores, patience 2) passed every group that it
finished in 66 minutes::

    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  lvs          7 of 7 items passed, 190 s
    PASS  placement    4 of 4 items passed, 1725 s
    PASS  equiv        6 of 6 items passed, 1741 s

It was then ended by signal 9. A second sign-off run of the slice had been
started beside it, by a dry run of ``make signoff`` whose loop make runs even
under ``-n`` because it calls ``$(MAKE)``, and memory ran out. The slice has
no new whole run, and its row in ``runs/signoff.csv`` stays that of the run
on slice run 34 in the earlier sign-off record. The four checks that wait for
the constraint audit keep their pending rows with the times seen before.

Top, whole run
--------------

The whole run of the top (2 cores) passed the following groups in 86
minutes::

    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  crossings    7 of 7 items passed, 690 s
    PASS  rtl          6 of 6 items passed, 2398 s
    PASS  placement    4 of 4 items passed, 2475 s
    PASS  coverage     3 of 3 items passed, 3052 s
    PASS  lvs          7 of 7 items passed, 3175 s
    PASS  grid         7 of 7 items passed, 3344 s
    PASS  bench        16 of 16 items passed, 3389 s
    PASS  power        4 of 4 items passed, 4339 s
    PASS  parasitics   3 of 3 items passed, 4646 s
    PASS  electrical   13 of 13 items passed, 4646 s
    PASS  slack        48 of 48 items passed, 4649 s
    PASS  corners      11 of 11 items passed, 4649 s
    PASS  ir           2 of 2 items passed, 4772 s
    PASS  macros       15 of 15 items passed, 5130 s

The command's worst slacks, read from its timing tables:

==================  ===========================  ==========================================
mode and corner     setup                        hold
==================  ===========================  ==========================================
func, SS            +1.6 ps, ``u_l1_if``         +32.6 ps, scan input in ``u_return_xbar``
                    ``fill_data[30]``
func, FF            +211.0 ps                    +10.9 ps, scan input in ``g_port[2]``
shift, SS           +284.2 ps                    +32.6 ps
shift, FF           +621.3 ps                    +10.9 ps
==================  ===========================  ==========================================

The functional setup path is the one that flat timing reads at +3.4 ps: the
L1 fill input, whose input delay counts from the clock's mean arrival, into
its register in ``u_l1_if``. The flow reads the same path at +12.9 ps in the
top alone, 11.3 ps more than the command. The input delay follows the mean
clock arrival that the SDC's helper computes in each session, so a small
change in that mean moves every input path, but the split of the 11.3 ps was
not traced in this record.

The IR check now passes against the top's share of 2.0 %, with 7.05 mV
(1.01 %) on ``VDD`` and 7.10 mV (1.01 %) on ``VSS`` at the 589 and 608 feed
points. On run 38 the same check had read 1.71 % against the old share of
1.5 %. Its pending row was taken off. This run counted each slice with its
Liberty view's power alone, because the slice's whole run had not yet written
its report into the build folder. Run again with that report in place, the
check read 1.71 % on ``VDD`` at the slices' middle nodes (record *Constraint
audit of both levels*).

The drc check ran its windows one at a time, because the constraint audit
held the run's other core, and after 70 minutes 36 of its 256 windows had
ended. At that rate the run would not have ended within the session, so it
was stopped after the groups above, with the audit 18 minutes into the
functional mode at the slow corner. The drc check was then run alone.

Run alone on 6 cores, the drc check passed in 51 minutes::

    PASS  drc          3 of 3 items passed, 3053 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
            note: the deck ran on 256 of the die's 1280 windows; --seed draws others
            note: 156097 markers lie in 15 rules that stock blocks break too, and are not judged

This is the first time that the top's drc check has ended. As the command
states, it judged a draw of 256 of the die's 1,280 windows, and the other
windows were not run.

What was not run
----------------

The top's groups that the stopped whole run had not reached (mutants, gatesim,
routing, goals, faults, levels and record) were started in a run of their own
on one core, with ``--record``, because the top's two mutant proofs take up
to 29 GB each and one was ended by the kernel for want of memory when the two
ran side by side. Its routing group passed::

    PASS  routing      6 of 6 items passed, 4821 s

Its gate-level group failed on the routed netlist::

    FAIL  gatesim      12 of 24 items passed, 5640 s
            fail final/test=workload: fails from seed1: %Error: nst_fill_drain.sv:296: Assertion failed in
              nst_top_tb.dut.u_u_slice0.u_drain: 'assert' failed.

All 12 runs of the synthesized top passed, and all 12 runs of the routed top
stopped at 1 ns, in the first cycle after reset, on the drain's check that no
credit comes back while all six are held. At the top the slices run as RTL
inside the top's netlist. The cause was not traced before this record was
written. The top's credit register and the slice's reset stage are both
loaded in the first clock edges of a random start, and the routed netlist adds
clock tree and clock gate cells, which a simulation without delays can order
differently from the synthesized one. Until the cause is shown, the miss
stands in the pending list. The other groups of that run had not ended when
this record was written, and have no result on run 42 here.

The constraint audit of either level was not run to its end, and the slice
has no whole run on these layouts. Revision B's configurations were run in
part only (lock, frozen, equiv, electrical and slack), as the ECO record
gives.
