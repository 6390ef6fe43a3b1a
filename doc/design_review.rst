Design review
=============

The plan was checked before design work by working concrete cases through it
and recomputing its budgets. Each row below is a case that failed on the plan
as first written, with the change that the plan and the interface
specification now carry. No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A write takes a bank's free count from 4 to 3. The slice's stall
       register sets a cycle later and the top's copy a cycle after that, so
       the crossbar grants two more requests, and with the one already in the
       slice four writes meet three free slots. The window stall had no margin
       at all.
     - high
     - The stall is registered from next-state counts, with one register
       between it and the grant. Waiter and window stalls both start below 4
       free.
     - Slice pipeline model (no lost write). Slice bench ``test=waiter_stall``
       and ``test=window_stall`` at one request per cycle into each threshold.
   * - DR-2
     - Six staging lines, each held 6 + w cycles, carry at most 0.86 fill per
       cycle with one waiter per line and 0.6 with three.
     - high
     - Drain records reach the port choice with no extra top register. A
       line with w waiters is held 7 + w cycles without contention, and the
       lines of one burst wait for each other (design plan, section Fill and
       staging count). Staging grew to eight lines, and to 16 after R-2.
     - ``test=workload``, ``FIGURE fill_per_cycle``.
   * - DR-3
     - A west strip of 8 to 20 um cannot hold the port registers (1,652 um2
       of scan flops in 2,176 um2) or bring 2,100 pins to the band. A 40 um
       band cannot hold the turned prefetch macros with their 1,042 pins and
       also carry 1,040 bus wires past them.
     - high
     - The top's region is an L. The west column holds the port side, the
       staging and the prefetch macros, and the south band holds the L1 side
       and carries the fill bus once. Widths follow trial synthesis.
     - Floorplan check script (pins against edge tracks, buses against band
       and column tracks). Global route of the top.
   * - DR-4
     - A long drain in bank 0 sends every new waiter to bank 1 until it is
       full while the total free count is still 252. A write then meets a full
       bank 1 and a busy bank 0, and either the write is lost or the fill
       waits about 245 cycles and holds up fills for every slice.
     - high
     - Free counts per bank beside the macro pins. Intake stalls when either
       bank has fewer than 4 free slots (8 in revision B while a fill is
       pending), and the drain keeps priority.
     - Slice pipeline model in both revisions. Slice bench ``test=long_drain``.
   * - DR-5
     - Drain records that lose the port choice have nowhere to wait, and two or
       three more are in flight behind a loser when the hold reaches the slice.
     - medium
     - A queue of drain records for each slice at the top (six entries, for
       throughput), with credits back to the slice.
     - Top bench ``test=backpressure`` (four slices draining to one port with
       ``rsp_ready`` low).
   * - DR-6
     - A ring access to an idle slice never completes, because the station's
       ``clk`` side sits below the closed root gate.
     - medium
     - The station's ``clk`` side sits above the root gate, and the gate opens
       while a ring access is pending.
     - Top bench ``test=ring_idle`` and the idle power run ``test=idle``.
   * - DR-7
     - After a core reset burst slot 0 is reused while the L1 still holds a
       fill for the old slot 0, which is then delivered to the new group's
       waiters.
     - medium
     - The core reset clears every outstanding burst and the L1 side is reset
       with the core. Fills for a slot that is not valid are dropped and
       counted.
     - Top bench ``test=reset_core`` (fills held by the L1 model across the
       reset are dropped and counted).
   * - DR-8
     - Four cores hit one prefetched group in one cycle. One read per cycle
       serves them in four cycles, and the queues fill and stop intake.
     - medium
     - One read serves every port whose queue head names that line. A hit
       whose port queue is full goes to its slice as a miss.
     - Top bench ``test=prefetch`` (four ports on one line, then four lines).
   * - R-1
     - A staging line is freed when the slice reports its last record, while
       records that read it still wait in the top's record queue. It is
       refilled and a ray receives another line's data.
     - high
     - The line is freed when the record marked last enters its port's
       response buffer. Only a record for an empty list or a dropped fill
       frees it directly.
     - Top bench ``test=backpressure`` and the message model.
   * - R-2
     - Four-line bursts with four waiters on each line hold a staging line
       about 12.5 cycles on average, and 14 lines are held at the peak. Eight
       lines give about 0.67 fill per cycle.
     - high
     - 16 staging lines. The workload includes such bursts.
     - ``test=workload``, ``FIGURE fill_per_cycle``.
   * - R-3
     - Node data is rebuilt in place between passes. The prefetch tags survive
       and a prefetch in flight can install the old node data.
     - medium
     - The top register ``PF_INVALIDATE`` invalidates every group and discards
       prefetch fills in flight, and reports when it is done. Software uses it
       after node data changes.
     - Top bench ``test=invalidate``.
   * - R-4
     - A high group waits without limit while newer lower groups keep
       arriving.
     - medium
     - Age bound. Pops are counted in epochs of ``AGE_EPOCH`` + 1, and at the
       end of an epoch with flagged entries left, intake stalls until they
       have popped (an age drain).
     - Slice bench ``test=age`` with endless lower traffic, and the slice
       pipeline model.
   * - R-5
     - A synchronous reset does not reach a slice whose root gate is closed,
       so old configuration and counters survive. A random power-up state
       can close the gate.
     - high
     - The synchronized core reset forces every functional clock gate open,
       and the minimum reset length includes it.
     - Top bench ``test=reset_both`` and slice bench ``test=reset_idle`` (an
       idle slice reset). The command's gate-level group runs the top's 12
       tests from three random start states and from all ones on both
       netlists: 24 of 24 passed on top run 42 once the slice's checks waited
       for a reset from the pin (record: gate-level simulation of the routed
       top).
   * - R-6
     - The block holds 2,048 waiters and the ports name 4,096 ray slots. A
       core that stops taking responses while its own request is blocked
       deadlocks with the block.
     - medium
     - None inside the block, which would need storage for every ray slot. A
       core must accept every response within bounded time, even while its
       ``req_ready`` is low. The integration notes repeat the rule.
     - Top bench ``test=coupled`` (a legal coupled core, no deadlock).

Two cases were checked and found to hold. The window loop closes only with
low-Vt cells on its path, so the first placement measures the slice's Vt mix
against the SLVT limit. The hit and request-to-burst latencies, counted through
the planned registers, fit their limits.

Parking registers of the record queues
--------------------------------------

After RTL freeze the fill rate stood at 0.913 lines per cycle against 0.95.
A trace of the workload run showed that while ``l1_fill_ready`` was low the
held staging lines waited mostly for their slice's walk of one record per
cycle, which the top cannot change, and next for a record queue whose head
was blocked at its port while records behind it had free ports. Each record
queue at the top therefore gained one parking register. The change was read
against the interface specification before it was built, by working its cases
cycle by cycle and by a random testbench of the return crossbar alone (20,000
to 60,000 cycles a run, with core resets, stalled ports and buffer reads).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P-1
     - The message model's change added no mutation for its new guard, so a
       later weakening of the staging assertion would pass unseen.
     - low
     - Mutation ``park_no_hold`` (the guard made true), which the model must
       catch.
     - ``make -C model mutations``
   * - P-2
     - The model's guard held back records without data behind an open
       parked record, and the RTL does not. No reachable state differs,
       because a walk ends before the next one starts.
     - low
     - The model's guard now takes only records with data, as the RTL does.
     - Message model runs
   * - P-3
     - The hold on a parked line's last record is correct only because a
       slice sends a line's records back to back, which neither the
       interface specification nor a check stated.
     - low
     - The specification states the order, and an assertion
       (``park_same_line``) checks that the record behind an open parked
       record is of the same line and has data.
     - Both benches, with the assertion

The cases that held: several waiters of one line on one port and on several
ports, a line's last record behind its parked record, records without data
while a record is parked, a buffer read owning a port, a core holding
``rsp_ready`` low, a core reset with a record parked, the credit count (at
most six queued and one parked, none lost or returned twice), fairness of both
round-robin choices, and the order of responses on a port, which may change
and which the ports allow. The sentence that a record register loads only when
the response buffer has space was wrong before the change as well, and was
rewritten.
