Gate-level simulation of the routed top
=======================================

The sign-off command's gate-level group on top run 42 (commit 0e7e0cc,
record *Sign-off runs on slice run 34 and top run 42*) passed all 12 runs of
the synthesized top and failed all 12 runs of the routed top::

    FAIL  gatesim      12 of 24 items passed, 5640 s
            fail final/test=workload: fails from seed1: %Error: nst_fill_drain.sv:296: Assertion failed in
              nst_top_tb.dut.u_u_slice0.u_drain: 'assert' failed.

Which runs failed
-----------------

The group runs each of the top bench's 12 tests three times on each netlist:
with every register starting at one, and with random start states from seeds
1, 2 and 3. On the routed top only the runs of seed 1 failed, all on the same
check in the first clock cycles; the runs from all ones and from seeds 2 and
3 passed. A random start state is drawn per register, so the synthesized and
the routed netlists get different start states from the same seed, and the
synthesized netlist passing seed 1 says nothing about ordering.

Cause
-----

The command's own bench binary of the routed top was run again with seed 1
and then built once more with a monitor bound into the slice and its drain
(a scratch build outside the repository, not kept). It printed, for slice 0:

- at the first rising edge of ``clk`` the bench still drives ``rst_n`` high
  (it drives pins on the falling edge, and the first one comes after the
  first rising edge);
- the slice's reset register (``reset_hold``, which registers the slice's
  ``rst_n`` pin once more) had started at 0, so the drain saw its reset for
  that one edge: the check's start flag ``reset_seen`` was set and the drain's
  credit count was loaded with six;
- the top's slice reset register had started at 1 and the top's reset
  synchronizer was released, so the top did not reset, and the return
  crossbar's ``drain_credit`` register kept its random start value of 1;
- at the second rising edge the drain was out of reset with all six credits
  and a credit coming back, and the check fired.

So the check took a power-up value of the slice's own reset register for a
reset. Before any reset from the pin the top's credit registers are
arbitrary, and the credit invariant holds only once both sides have been
reset together. The design is not at fault: the interface specification asks
for a core reset of at least 16 cycles before use, and no run from such a
reset reached the state. The same start state can arise in RTL simulation
from a random start; the top bench's RTL runs had not drawn it.

The reset that a check sees can read low by chance for at most two edges
without a reset of the top: the top's slice reset register and the slice's
reset register. A chance low further up, in the top's reset synchronizer,
resets the top's registers in the same edges. A reset from the pin holds it
low for at least 15 edges at the drain (16 cycles at the pin, one edge lost
at most where the slice's root clock gate opens).

Fix
---

The checks of the four slice modules whose inputs come from the top's
registers (the drain's credit and fill queue checks, the burst table's
credit checks, the sort window's capacity and order checks and the waiter
allocator's count checks) now start after four low reset edges in a row,
where they started after one. The waiter store's checks see only the slice's
own requests and keep their start. Synthesis ignores these checks: the synthesized netlists of both
levels are byte-identical before and after (SHA-256 ``bf7c2f019e55`` for the
slice and ``18ba41f5588a`` for the top), so every layout, view and sign-off
input is unchanged. Revision B's patch only moved in line number; its ECO
gave the same 29 cells and the same timing.

``make check-guard`` simulates the burst table alone: after a reset of two
edges an extra credit passes unchecked, and after a reset of 16 cycles the
same credit fails the check. Run on the old start, it failed on the first
step (the check fired after two edges), so it can tell the two apart.

With the fix, the scratch build of the routed top passed all 12 tests from
seed 1. The slice and top benches of the command passed on the new RTL (16
of 16 each; fill 0.951 and intake 3.992 per cycle at the top, intake 0.949 in
the slice).

Sign-off
--------

The command's gate-level group on the new RTL and the unchanged run 42
layout:

    FAIL  gatesim      24 of 25 items passed, 981 s
            fail pending/*: nothing fails under the pending row nst_top*:gatesim: remove the row

All 24 runs passed, the 12 of the routed netlist among them, and the only
failing item is the command's note that the pending row for this miss is no
longer needed; the row was removed. The run used the command's ``--only
gatesim`` with 2 cores on commit 82b98d6, with the layout files of top run 42
and the slice of run 34 unchanged.
