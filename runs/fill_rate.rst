Fill rate of the workload
=========================

At RTL freeze the workload run of the top testbench gave 0.913 fill lines per
cycle on seed 1, against the goal of 0.95, and 0.912 to 0.944 on seeds 2 to
5. The workload keeps its bursts of four lines with four waiters a line and
its other traffic in every run below.

Cause
-----

The trace of seed 1 was cut into the cycles in which ``l1_fill_ready`` was low
(no free staging line), and each staging line held in those cycles was
charged to the resource that it waited for.

===============================================  =====================
staging line held in ``l1_fill_ready`` low       cycles of 38 (seed 1)
===============================================  =====================
its own slice's walk, one drain record a cycle   26.5
a record queue head blocked at its port, with    9 to 11
free ports for the records behind it
===============================================  =====================

The rest of the 38 cycles was not split further. The walk is the slice's one
record a cycle, which the top cannot shorten, so the fix had to act on the
blocked queue heads.

Attempts
--------

1. Eight drain credits for each slice in place of six, in simulation. The
   rate did not change, to the cycle (0.913 on seed 1), since the queues were
   not short of entries.
2. The entry behind each queue head offered to the ports as well, with eight
   credits. Seed 1 reached 0.962 in simulation, but a trial synthesis of the
   return crossbar added about 45 ps to the port choice, which sits on a
   full-cycle path, so the change was not built.
3. A parking register for each slice's record queue. A head that no port
   takes moves into it and the next record is offered in the next cycle.
   Parked records go first at their ports through a second round-robin
   choice fed only from registers, and a line's last record waits while a
   record of its line is parked, so that a staging line is never released
   while a record still reads it. The change was read against the interface
   specification before it was built (the design review, section Parking
   registers of the record queues) and the message model was run again with
   the parking register and a mutation of its guard.

Figures
-------

Attempt 3, the simulator's workload run (Verilator), fill lines per cycle:

======  ==========  ==========
seed    before      after
======  ==========  ==========
1       0.913       0.951
2       0.932       0.960
3       0.912       0.964
4       0.944       0.969
5       0.937       0.970
======  ==========  ==========

Over seeds 1 to 40 the mean is 0.964, and 5 of the 40 seeds stay below 0.95
(lowest 0.922). The goal is judged by the sign-off command's bench on seed 1,
which read on the changed RTL (``--only lock,design,bench,coverage``)::

    PASS  bench        16 of 16 items passed, 329 s
    figures: ... bench_intake_per_cycle=3.992 bench_fill_per_cycle=0.951 ...

The change adds about 140 flops and 1,100 cells: the top's synthesis now
gives 65,340 cells with 18,357 flops. Run 42 is the top's layout with it, at
the outline of run 38 and with the flow of run 41.

=======================================  ===========  ===========
figure                                   run 41       run 42
=======================================  ===========  ===========
setup, slow corner                       +10.9 ps     +10.5 ps
hold, fast corner                        +11.5 ps     +11.0 ps
flat setup, func, slow                   +10.8 ps     +3.4 ps
flat hold, func and shift, fast          +6.7 ps      +6.7 ps
flat skew, slow / fast                   80.9 / 43.6  67.9 / 34.1
overflow after the global-route repair   749          622
router violations, unrouted nets         0, 0         0, 0
cell area                                15,535.2     15,349.3 um2
=======================================  ===========  ===========

The flat setup path of run 42 runs from the L1 fill input ``l1_fill_data[30]``
into ``u_l1_if``, which has +12.9 ps in the top alone. Its input delay is counted from the clock's mean arrival at the
registers, which flat timing takes over the slices' own registers as well:
741.5 ps there against 732.1 ps in the top alone, 9.4 ps of the 9.5 ps
that the path loses. The flat hold of 6.7 ps is the slice's own scan hop in ``u_alloc``, as
in run 41.
