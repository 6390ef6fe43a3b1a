Node streamer design plan
=========================

The node streamer fetches tree nodes for the ray-tracing cores of a GPU shader
cluster. The GPU has 24 clusters, and each holds four ray-tracing cores and one
streamer. The streamer takes node requests from the traversal units of the four
cores, sorts and merges them by child group in four sort slices, fetches each
group from the L1 as one burst of up to four 64-byte lines, and returns each
line to every ray that waits for it. A predictor prefetches likely child groups
into a 64-line buffer, which answers a request without an L1 access.

The block is built in the ASAP7 PDK for a core clock of 1.05 GHz at the slow
corner (SS, 0.63 V, 100 C). It has two levels. The top level ``nst_top`` holds
the ports, the prefetch path, both crossbars and the L1 interface. The sort
slice ``nst_slice`` is hardened once and placed four times, as ``u_slice0`` to
``u_slice3``. The ports, registers and ordering rules of both levels are given
in the interface specification, which the testbenches check.

Function
--------

Request and fill paths
~~~~~~~~~~~~~~~~~~~~~~

A request is registered at its port and looked up in the prefetch tags. A
request whose line is valid in the prefetch buffer is answered from the buffer
and never reaches a slice. A miss is sent by the intake crossbar to the slice
that bits 1:0 of its group address select. The slice merges it into the window
entry that holds its group, or inserts a new entry in address order, and writes
a waiter record for it. The lowest entry pops as a burst, and the issue arbiter
sends one burst per cycle to the L1.

A demand fill is written to a staging line at the top, and its tag goes to the
slice that issued the burst. The slice walks the waiter list of that line and
sends one drain record for each waiter. The return crossbar moves each record,
with its line read from staging, into the response buffer of its port. A
prefetch fill is written to the prefetch buffer.

The outcomes where requests meet on one group, line or resource are given in
the interface specification, section Request path.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - content
   * - ``nst_port_in``
     - request registers at the traversal pins and the miss queue of each port
   * - ``nst_port_out``
     - response registers and a two-entry response buffer for each port
   * - ``nst_pf_tags``
     - 16 group tags with the state of each line, in flops, with four lookups
       per cycle, round-robin replacement and the invalidation walk
   * - ``nst_intake_xbar``
     - one grant per slice per cycle, round-robin among the ports, the
       registered stall of each slice and the crossbar register
   * - ``nst_pf_buffer``
     - two 64x256 macros side by side as one buffer of 64 lines, one access per
       cycle with fills first, and a four-entry hit queue for each port
   * - ``nst_predictor``
     - one 256x64 macro indexed by a hash of the group address, a written bit
       for each of its words, and the group of the last request of each port
   * - ``nst_issue_arb``
     - a two-entry burst queue for each slice, the prefetch burst queue, and one
       burst per cycle to the L1 with demand bursts first
   * - ``nst_l1_if``
     - L1 request and fill registers, and the fill router that sends demand
       fills to staging and prefetch fills to the buffer
   * - ``nst_return_xbar``
     - 16 staging lines of 512 bits, a queue of six drain records and one
       parking register for each slice with credits back to the slice, and
       for each port a round-robin choice among the parked records, then
       among the four queue heads, and the prefetch hits. Four credits
       against a credit loop of five cycles held each slice to 0.8 records a
       cycle and the workload to 0.857 fill lines a cycle, six gave 0.913,
       and the parking registers 0.951
   * - ``nst_ring_station``
     - the top's ring station, first on the ring, with the top's registers

Slice units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - content
   * - ``nst_sort_window``
     - ``WINDOW_DEPTH`` entries in flops, each with valid, age flag, group
       address (40 bits), line mask (4) and one list head (9) for each line,
       82 bits in all
   * - ``nst_waiter_alloc``
     - free lists and registered free counts of both waiter banks, the
       registered fill-pending flag and the intake stall, placed at the waiter
       macros' pins
   * - ``nst_waiter_store``
     - two 256x64 banks. A record holds port, ray slot, depth, offset and next
       pointer. Lists are prepended, so a merge is one write
   * - ``nst_burst_table``
     - the two-port 128x64, one word per burst slot with the list heads, line
       mask, first line and length of the popped entry, and a valid bit per
       slot in flops
   * - ``nst_fill_drain``
     - the fill tag queue (16 entries, one per staging line), the list walk and
       the drain output with its credits
   * - ``nst_ring_station``
     - the slice's ring station with its configuration and counters

Every macro sits behind a wrapper (``nst_sram_256x64``, ``nst_sram_128x64_2p``,
``nst_sram_64x256``), and every clock gate behind ``nst_icg``. Synchronizers
are behind their own wrapper.

Slice pipeline
~~~~~~~~~~~~~~

1. The request is captured in the input register at the slice pins.
2. In the window cycle the group address is broadcast to every entry and
   compared for equality and order over 40 bits. The request merges into the
   entry that holds its group or is inserted at its sorted place, with the
   entries above it shifting up. The lowest entry can pop in the same cycle,
   with every entry shifting down. The waiter record is written in this cycle.
3. A popped entry becomes a burst from its lowest to its highest requested
   line. Its record is written to the burst table and the burst leaves through
   a registered output.
4. A fill tag reads the burst record, and the waiter list of its line is walked
   at one record per cycle. Each record frees its waiter slot and leaves as a
   drain record while the slice holds a drain credit. The burst slot is freed
   after the last line of its burst.

Insert, merge and pop must finish in one cycle, because a second cycle would
reorder back-to-back requests.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 28 10 20 12

   * - use
     - macro
     - count
     - size (um)
     - level
   * - waiter banks
     - ``fakeram_256x64``
     - 2 per slice
     - 16.72 x 42.0
     - slice
   * - burst table
     - ``fakeregfile_128x64``
     - 1 per slice
     - 8.36 x 33.6
     - slice
   * - predictor
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - top
   * - prefetch buffer
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - top

The block has 15 macros. Their pins are on M4. Their timing views exist for
the typical corner only, so they are derated by 10%, and every figure that
rests on them is an estimate until a characterized view replaces them.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 32

   * - level
     - standard cells
     - macros
     - flops
   * - ``nst_slice``, each
     - about 62,000
     - 3
     - about 7,000
   * - ``nst_top``, own logic
     - about 30,000
     - 3
     - about 17,000
   * - whole block
     - about 278,000
     - 15
     - about 45,000

All figures are estimates. The slice's flops are mostly the window (64 entries
of 82 bits, 5,248 flops). The top's are mostly the staging lines (8,192) and
the port registers with their response buffers (4,528). The top's cell estimate
was made for eight staging lines, and the sixteen now planned add 4,096 flops
and their read selects. Trial synthesis measures both levels, and the figures
are fixed at RTL freeze.

Window depth
~~~~~~~~~~~~

``WINDOW_DEPTH`` is the sizing parameter of ``nst_slice``, accepted from 16 to
80. The depth sets how far ahead requests are sorted and merged, not the
throughput. The first synthesis of the slice at the slow corner gave the
following counts, with scan-ready flops and registers kept.

=============  ==========  ============
depth          cells       SLVT share
=============  ==========  ============
48             56,790      14.8%
52             61,488      14.0%
53             62,442      13.9%
54             63,269      17.2%
56             64,473      16.6%
64             67,808      15.3%
=============  ==========  ============

Each entry costs about 690 cells. A depth of 53 comes nearest the estimate of
62,000 cells per slice, so ``WINDOW_DEPTH`` is 53. At 80 entries the slice
would stay well inside the 110,000 synthesized cells that one level may have in
sign-off.
The chosen depth is reported in the slice's ``ID`` register.

Throughput and latency
----------------------

Intake
~~~~~~

The crossbar grants one request per slice per cycle and each slice takes one,
so four ports that send to four different slices give four requests per cycle.
Hits are served from the hit queues beside this path. The workload run reports
the rate as ``FIGURE intake_per_cycle``, and its goal is at least 3.9.

Fill and staging count
~~~~~~~~~~~~~~~~~~~~~~

A staging line is held from the fill's acceptance until its last drain record
enters a response buffer. With no contention a line with ``w`` waiters is held
for ``7 + w`` cycles:

=================================================  ======
step                                               cycles
=================================================  ======
fill accepted to its tag at the slice              1
tag to the first waiter-list read                  2
first read to the drain record at the top          3
first to last record                               w - 1
last record into the port's record register        1
record register to the line being free again       1
=================================================  ======

A slice walks one record per cycle, so the lines of one burst wait for each
other. The hardest sustained case is a stream of four-line bursts with four
waiters on every line, spread over the ports and the slices. With one fill per
cycle the four lines of a burst are held for 11, 14, 17 and 20 cycles, a mean
of 15.5, and at the peak 17 lines are held at once, one more than the 16
staging lines.

Contention adds to this. In the workload run of seed 1 a line with four waiters
was held for 19.8 cycles on average, 9.2 of them in the slice's fill tag queue.
While ``l1_fill_ready`` was low, the held lines waited mostly for their own
slice's walk (26.5 of 38 cycles in seed 1), which the top cannot shorten, and
next for a queue head that had lost its port while the records behind it had
free ports (9 to 11 cycles). More drain credits alone did not change the rate,
to the cycle. Offering the entry behind each head as well reached 0.962 fill
per cycle in simulation, but added about 45 ps to the port choice in a trial
synthesis. Each slice's queue therefore has a parking register: a head that
no port takes moves into it, and the next record is offered in the next cycle.
Parked records go first at their ports through a second round-robin choice
fed only from registers, and a line's last record waits while a record of its
line is parked. This took the workload to 0.951, 0.960, 0.964, 0.969 and 0.970
fill lines per cycle over seeds 1 to 5 (0.913, 0.932, 0.912, 0.944 and 0.937
before), and to a mean of 0.964 over seeds 1 to 40, where 5 of the 40 seeds
stay below 0.95 (lowest 0.922). It costs about 140 flops and 1,100 cells.

The workload run includes such bursts and reports ``FIGURE fill_per_cycle``
over lines of one to four waiters, and its goal is at least 0.95.

Latency
~~~~~~~

The latencies without other traffic are counted through the planned registers.
Cycle 0 is the cycle in which the request is accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - prefetch hit
     - miss
   * - 1
     - port register, tag lookup
     - port register, tag lookup
   * - 2
     - hit queue head, buffer read granted
     - miss queue head, crossbar grant
   * - 3
     - buffer macro read
     - crossbar register
   * - 4
     - read data registered at the macro
     - slice input register, window cycle
   * - 5
     - response buffer, ``rsp_valid`` high
     - entry pops
   * - 6
     -
     - burst output register, ``burst_valid`` high
   * - 7
     -
     - burst queue, issue arbiter
   * - 8
     -
     - ``l1_req_valid`` high

The hit returns in 5 cycles against the limit of 7, and the burst is issued in
8 cycles against the limit of 9 (the interface specification, section Latency
and throughput). The register at the buffer macro's output is there because
the 512-bit read data crosses the west column. The testbench measures both
latencies.

Intake stall margin
~~~~~~~~~~~~~~~~~~~

The window cycle cannot slip, so a request that reaches it must find a waiter
slot and, unless it merges, a window entry. The slice's stall is registered
from the next-state counts, and the top registers it once more before the
crossbar's grant. Suppose that in cycle ``t`` an allocation leaves 3 free slots
in a bank. The slice's stall register is high in cycle ``t+1`` and the top's in
cycle ``t+2``. Three more requests can still reach the slice: the one in its
input register, the one in the crossbar register and the one granted in cycle
``t+1``. They take the last three slots. A threshold of 4 free slots is
therefore the least that loses no write, and the window entries use the same
threshold for the same reason. Revision B raises the waiter threshold to 8
while a fill for the slice is pending (see `Revision B`_).

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` runs at 1.05 GHz and ``ring_clk`` at 200 MHz, asynchronous to it. The
block has two modes.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - mode
     - ``clk``
     - ``ring_clk``
     - conditions
   * - ``func``
     - 0.952 ns
     - 5 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1

Configuration and counters live in the ``clk`` domain. Each ring station
moves a register access across with a four-phase request and acknowledge
through two-stage synchronizers. These are the only crossings between the
clocks.

A clock gate near each slice's clock root stops the slice when it has no
request, burst, fill or ring access. Finer gates on the window entries, the
staging lines and the response registers follow their valid bits. These gates
meet the idle power limit. The station's ``clk`` side sits above the root gate,
and the gate opens while a ring access is pending, so a ring access completes
in an idle slice. The test enable of every gate is driven by ``scan_en``.

Resets
~~~~~~

Every flop has a synchronous reset, except the reset synchronizers, because no
ASAP7 scan flop has an asynchronous reset. Each reset is synchronized once at
the top, asserted at once and released on its own clock. The released core
reset reaches every slice through the same number of register stages, so all
slices leave reset in the same cycle. In test mode the resets come straight
from the pins.

A synchronous reset acts only on a running clock. The synchronized core reset
therefore forces every functional clock gate open, because a slice whose root
gate is closed, or was left closed by the power-up state, would otherwise keep
its old configuration and counters. The minimum core reset of 16 cycles covers
the synchronizer, the stages to the slices, the cycle in which the forced
enable passes the gate's latch and the clearing edge, with margin. The reset
lengths and what each reset does alone are given in the interface
specification, section Resets.

Scan
~~~~

Scan insertion replaces every flop but the synchronizers with a scan flop.
Chains never mix the two clocks, each slice has its own chains, and every chain
end is a top port. A chain holds fewer than 1,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - level
     - ``clk`` chains
     - ``ring_clk`` chains
     - flops per chain, routed
   * - ``nst_slice``, each
     - 15
     - 1
     - 692 to 693 on ``clk``, 68 on ``ring_clk``
   * - ``nst_top``, own logic
     - 25
     - 1
     - 716 to 717 on ``clk``, 63 on ``ring_clk``

The top's chains are the longest and set the shift time. They stay about 28%
below the limit. Chain
numbering is given in the interface specification, section Clocks, resets and
test.

Floorplan
---------

Arrangement
~~~~~~~~~~~

.. code-block:: text

                          north
    +------+----------------+---+----------------+
    |      |    u_slice2    |   |    u_slice3    |
    |      |      (NW)      | c |      (NE)      |
    | west +----------------+---+----------------+
    | col- |            channel c                |
    | umn  +----------------+---+----------------+
    |      |    u_slice0    | c |    u_slice1    |
    |      |      (SW)      |   |      (SE)      |
    |      +----------------+---+----------------+
    |      |  south band: fill bus, L1 registers,|
    |      |  issue arbiter, predictor           |
    +------+-------------------------------------+
      west: traversal pins    east: L1 pins
      south: ring, clocks, resets, scan

The top's own region is an L. The west column runs from the south edge to the
north edge and holds the traversal port registers and response buffers beside
their pins, the return crossbar, the staging lines, the prefetch tags, the
intake crossbar and the two prefetch buffer macros near the corner of the L.
The south band holds the L1 registers, the fill router, the issue arbiter and
the predictor macro. The 512-bit fill bus runs once along the band, from the L1
registers at its east end to the staging in the column.

The four slices form a 2 by 2 array in the north-east, all in R0, with
channels of 11.8 um. Every slice pin is on the slice's south edge. The south
slices face the band and the north slices face the middle channel. Requests,
drain records and fill tags run along the band and the middle channel between
the column and the slices. Macros stand with their pin edge toward the logic
that they serve, with halos of 2 um kept free of cells. In each slice the two
waiter macros stand on the south edge and face each other across a 20 um
channel that holds the allocator and the drain, and the burst table faces the
second bank across 12 um.

The window array is not fenced. A fence at 64% density around the window in
the middle of the slice overflowed global routing by 17,234 along its south
edge, where every net between the window and the logic at the macros crosses,
and moving the fence or lowering its density only moved the band. Without the
fence the placer keeps the window in the middle, routing has no overflow and
the window loop has 59 ps of slack after routing.

Layers
~~~~~~

The slices route on M1 to M6 and bring their supply out on M6. The top routes
on M1 to M7. Over the slices only M7 is free, and it is vertical, so east-west
wiring of the top runs in the band and the channels. North-south wiring to the
north slices runs on M7 over the south slices.

Outline
~~~~~~~

The outline is a rectangle about 1.25 times as tall as it is wide. Its first
estimate follows from the slice area and from what the column and the band
must carry.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - derivation
   * - slice cells
     - 62,000 cells at a mean of 0.09 um2 gives 5,580 um2
   * - slice macros
     - two 256x64 and one 128x64 give 1,685 um2
   * - slice
     - 7,265 um2 at 58% utilization gives 12,500 um2, taken as 100 x 126 um
   * - slice array
     - two slices and a 12 um channel each way give 212 x 264 um
   * - west column
     - the 33.25 um prefetch macro and its halos give 38 um
   * - south band
     - about 1,040 east-west wires on M4 and M6, at 60% of their tracks,
       give 48 um
   * - die
     - 250 x 312 um, a ratio of 1.25

The mean cell area assumes a netlist of about one flop in nine at 0.36 um2 and
small gates of about 0.055 um2 otherwise. The column and the band are sized by
the macros and the wires rather than by their cells.

The outline was fixed at RTL freeze from the slice of trial synthesis and the
height of the prefetch buffer halves.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - derivation
   * - slice
     - 119.88 x 145.80 um (17,478 um2), 60,563 cells after synthesis at 58.0%
       of the core, so at most 17,500 um2
   * - slice array
     - two slices, an 11.8 um channel and 2 um halos give 255.56 x 307.40 um
   * - south band
     - the 46.8 um buffer halves, their halos and 2 um give 52.8 um
   * - core
     - 360.2 um tall with the band, 288.2 um wide at 1.25
   * - west column
     - the rest of the width, 32.6 um
   * - die
     - about 290.3 x 362.4 um with the core margins, 105,200 um2, so at most
       107,000 um2

The top's own cells and macros of run 38's netlist use the own area of that
outline to 55% at the start, so the band's height, not the 60% of the
specification, sets it. The top did not route at the frozen outline. Three
floorplans were tried in it (runs 18, 39 and 40): the 2,048 response wires
between the staging lines and the port registers overflowed global routing by
272,028 to 2,166,754 at the corner where the 33 um column meets the band. The
top is therefore built at the outline below, which the slices and the
column's wires set, and the die-area goal and the 60% utilization stand open.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - slice
     - 119.88 x 145.80 um, 60,563 cells after synthesis, 58.0% at the start
       and 65.0% routed
   * - west column
     - 60 um, which carries the response wires with an overflow of 1,038
       before repair (run 38)
   * - prefetch buffer halves
     - 30 um apart, for the fill bus and the read data between them
   * - slice channels
     - 11.8 um
   * - die
     - 317.736 x 396.900 um (126,107 um2), a ratio of 1.249
   * - top's own utilization
     - 26.2% of the own area at the start and 34.9% routed. The column is
       sized by its wires, not by its cells, so the specification's 60% is not
       met

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 35

   * - edge
     - ports
     - pins
     - tracks used
   * - west
     - traversal ports
     - 2,408
     - about 21% of M4 and M6 over 312 um
   * - east
     - L1 ports
     - 582
     - about 33% of M4 and M6 beside the band
   * - south
     - ring, clocks, resets, scan
     - 204
     - below 5% of M5 and M7
   * - slice south
     - all slice ports
     - 225
     - about 11% of M5 over 100 um

The L1 pins are kept beside the band, because east-edge pins beside the slices
could reach the band only on M7.

Power grid and IR drop
----------------------

The static drop is within 2.5% on each rail for the whole block. The drops of
the two levels add, because the slices' current flows through the top's grid,
so the limit is shared.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - level
     - share
     - path
   * - ``nst_top``
     - 2.0%
     - from the M7 straps, fed where the chip's M8 straps cross them, to the
       slices' M6 supply pins and the top's own cells
   * - ``nst_slice``
     - 0.5%
     - from the M6 supply pins to the slice's cells and macros

The shares were set at RTL freeze from the slice's measured drop of 0.41% on
each rail, which leaves the slice a margin of a fifth of its share and gives
the top the rest of the 2.5%. The top carries the current of all four slices
as well as its own. The chip's M8 straps are taken to cross the top's M7
straps every 20 um.

For the IR analysis each 256x64 or 128x64 macro counts 4 mW and each 64x256
counts 7 mW. A slice's macros count 12 mW, the top's own 18 mW and the whole
block's 66 mW. Cell power comes from the power analysis at the workload run's
activity.

Timing budgets
--------------

Clock and corners
~~~~~~~~~~~~~~~~~

The core clock period is 0.952 ns at the slow corner, with 30 ps of setup
uncertainty, 8 ps of hold uncertainty and 5% OCV. The core-clock skew is within
120 ps across every register and macro clock pin of both levels. The top's
tree is balanced to the slices' insertion delay, which the slice views give,
and flat timing across both levels measures the skew.

Ports of the top
~~~~~~~~~~~~~~~~

Inside the block a port path gets the period less the uncertainty and the
external delay.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - ports
     - external delay
     - left inside
   * - traversal
     - 380 ps
     - 952 - 30 - 380, about 540 ps
   * - L1 request and fill
     - 475 ps
     - 952 - 30 - 475, about 445 ps
   * - ring
     - 2.25 ns
     - 5,000 - 30 - 2,250, about 2.7 ns

The port registers sit beside their pins in the column and the band, so the
traversal and L1 paths need only a short wire and a little handshake logic
inside the block.

Between the levels
~~~~~~~~~~~~~~~~~~

Every slice output leaves from a register. For most slice ports the top's part
of the path is 40% of the period (381 ps), which leaves about 540 ps inside the
slice. The stall is registered by the top next to the slice's pins
(``stall_q`` of the intake crossbar), so the top's part is a short wire, a
buffer and a setup, 20% of the period (190 ps). The drain record goes without
another register to the port choice in the west column and selects its
staging line there. For the drain outputs the top gets 60% of the period
(571 ps), which leaves the slice 351 ps for the drain register, its output
buffer and the wire to the slice's edge.
The slice's ring ports get 40% of the ring period on each side.

Window loop
~~~~~~~~~~~

The window cycle is estimated at about 850 ps with SLVT cells on its path and
1,260 ps in RVT. It closes only with low-Vt cells, so the slice's Vt mix is
measured against the limit of 35% SLVT cells at the first placement.

Revision B
----------

After netlist freeze the slice's intake stall is changed. Revision A stalls
when either waiter bank has fewer than 4 free slots. Revision B also stalls
when either bank has fewer than 8 free slots while a fill for the slice is
pending, so fills never wait on waiter allocation. This removes a rare
livelock. Both revisions are delivered, because the change is taken only for a
later stepping.

The change lies in ``nst_waiter_alloc``, at the waiter macros' pins, on the
stall path back to the top's intake. Revision A is built for it:

* the bank free counts and the fill-pending flag are registered beside the
  macro pins from the start, so the change needs no new flop,
* 64 spare cells (eight each of two- and three-input NAND and NOR,
  inverters, AOI22, OAI22 and AO22), tied low by one tie cell and kept from
  repair, are placed at the centre of the allocator after global placement,
  about three times the logic that the change needs. They hold no flop,
  because the change needs none and a kept spare flop stops the clock tree
  builder,
* the stall path keeps at least 15% of the period (143 ps) as slack after
  placement.

The allocator's centre lies among its free-list flops, about 150 um from the
free-count, fill-pending and stall registers at the waiter macros' pins. Wired
where they stood, the spares missed setup by 59.6 ps, so the change moves the
seven spares that it uses beside the stall logic and sizes them up. The other
spares stay in place.

The floorplan, the clock tree and the placement are frozen, except that at
most 300 cells may be added or moved in each slice. A flop that the change
adds joins an existing clock leaf and scan chain. The change is one script on
the routed slice database, and its netlist is proved equivalent to the changed
RTL. The frozen RTL and scripts stay as they are, so revision A is rebuilt
unchanged, and the RTL change is a patch applied to a copy. All four slice
instances and the top are signed off again for revision B.

Verification
------------

The specification and a reference model come before the RTL. The message
protocol (sorted pop, merges, fill to waiter delivery, staging release and
prefetch lines in flight) is model-checked in Murphi before the slice RTL is
written, at the smallest size at which requests collide. One model covers the
messages between the units and checks ownership of staging lines and burst
slots, data, order and deadlock. A second model follows the slice pipeline
cycle by cycle, with the stalls and bypasses stated here, in both revisions.
The models are run by ``make model`` outside CI, and each must finish within
five minutes.

The slice testbench covers the window and the allocator. The top testbench is
self-checking, written from the interface specification by an author other
than the RTL's, and checks every response against a reference model.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - run
     - bench
     - case
   * - ``test=waiter_stall``, ``test=window_stall``
     - slice
     - one request per cycle into the waiter and the window threshold, with
       no failed allocation
   * - ``test=long_drain``
     - slice
     - a long list draining from one bank under full intake
   * - ``test=age``
     - slice
     - endless traffic below a high group, which must pop within the age bound
   * - ``test=workload``
     - top
     - sustained traffic with four-line bursts of four waiters per line. It
       prints both figures and gives the activity for power
   * - ``test=backpressure``
     - top
     - four slices draining to one port while the core holds ``rsp_ready`` low,
       then the pop order of groups that share long address prefixes, full
       windows read over the ring, and every burst slot held and freed in
       random order
   * - ``test=prefetch``
     - top
     - four ports hitting one prefetched line in a cycle, then four lines, then
       all 16 buffer groups hit from every port, and replacement that skips a
       group with a queued read
   * - ``test=invalidate``
     - top
     - node data rebuilt in place with prefetches in flight, then
       ``PF_INVALIDATE``
   * - ``test=reset_core``
     - top
     - core reset in mid-traffic while the L1 model still holds fills, which
       are dropped and counted
   * - ``test=reset_both``
     - top
     - both resets together, including a slice that was idle with its gate
       closed
   * - ``test=ring_idle``
     - top
     - reads and writes of every slice's registers with no traffic
   * - ``test=idle``
     - top
     - no requests with the ring clock running, for the idle power figure
   * - ``test=coupled``
     - top
     - cores that turn each response into a request and keep taking
       responses while blocked, with no deadlock

Each reset is also tested alone, in mid-traffic and at its minimum length,
with an access in the first cycle after it ends, and in every cycle of a ring
access between the clocks. Every counterexample found by a model becomes a
test. The netlists run the testbench from random start states. A scan shift
simulation passes a pattern through every chain, and a short four-state
simulation shows that no control output is unknown after reset. The
sign-off command runs the netlists, and ``make scan-shift`` and
``make reset-x`` the other two on the routed netlists. The models found no
counterexample on the stated rules.

RTL freeze
----------

The RTL of revision A is frozen at the commit that records this section. The
last changes before the freeze came from the first full pass: the one-hot
staging-line select of the return crossbar (a setup miss of 52 ps at the top's
route), the free scan enable in the flow (a slew miss at sign-off), and the
shift-mode bounds in the constraints. A later RTL change needs a reason from a
report, a review or a failing test.

Changes after the freeze, each with the report that called for it:

=======================================  ===============================================
change                                   reason
=======================================  ===============================================
fill ready selected from two registered  top setup miss of 68.6 ps from ``l1_fill_valid``
line counts, free line cleared one       into the fill clock gate and ``stage_free``
cycle late, fill registers loaded on     (run 35)
ready, response skid loaded while its
head is held
intake head and skid loaded on ready,    flat setup miss of 11.6 ps on the fill tag and
one copy of the slice fill registers     intake enable paths (run 36)
a written bit for each predictor word,   a four-state simulation with requests after
cleared by the core reset                reset: a lookup of a word that no training had
                                         written could hit and send a prefetch burst for
                                         a group that no port sent
=======================================  ===============================================

The first two change no cycle behaviour at a port of the top. The third
changes only which prefetch bursts are sent, since a core reset now empties
the predictor. The slice is unchanged.

The outline is frozen with the RTL.

=======================  =====================================================
item                     frozen value
=======================  =====================================================
die                      317.736 x 396.900 um, a ratio of 1.249
slice                    119.88 x 145.80 um, placed four times in R0
slice origins            u_slice0 (63.120, 90.420), u_slice1 (194.784, 90.420),
                         u_slice2 (63.120, 248.020), u_slice3 (194.784, 248.020)
                         um, channels of 11.8 um
west column              60 um
=======================  =====================================================

The die follows from the slice size at 58% and the column and band that the
wires need. At 60% of the top's own cells and macros the own area would be
about 23,000 um2 against the 54,657 um2 of the frozen outline. That
utilization is not reached, because the west column carries 2,408 traversal
pins and 2,048 response wires, and a 33 um column overflowed global routing by
272,028. The miss stays in the pending list.

Sign-off
--------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
``nst_slice`` and ``nst_top`` and, for revision B, for each level again with
the same limits and a table of what is frozen. The limits files are locked and
are never relaxed. Every timing exception carries a written reason.

The project's own scripts cover the scan shift simulation, the four-state
simulation, flat timing across both levels and the targets that the command
does not measure, such as the SLVT share, the idle power ratio, the channel
widths and the outline ratio. A target that is not met yet stands in the
pending list with its figure. The block is signed off when one run from a clean
checkout passes at every level, for both revisions, and those scripts pass.
