Node streamer interface
=======================

The node streamer (``nst_top``) accepts node requests from four traversal
ports, sorts and merges them in four sort slices (``nst_slice``), issues one
burst of up to four 64-byte lines per cycle to the L1, and returns each line to
every request that waits for it. A child-group predictor prefetches into a
64-line buffer, which answers a request without an L1 access. This manual gives
what is seen at the ports and registers of both levels. The rules below are
the ones that the testbenches check.

Conventions
-----------

Every transfer is a valid/ready handshake that completes at a rising clock
edge where both are high. Once valid is high it stays high, with the same data,
until the transfer completes. Ready may rise and fall at any time.
``clk`` and ``ring_clk`` are asynchronous. All ports are synchronous to
``clk`` except the ring ports, which are synchronous to ``ring_clk``.

Addresses
~~~~~~~~~

A node byte address has 48 bits. It splits as follows.

=================  ============  ===========================================
field              address bits  use
=================  ============  ===========================================
group address      47:8          sort key, 40 bits, one 256-byte child group
line index         7:6           line within the group
byte offset        5:0           returned with the response
slice              9:8           group address bits 1:0, selects the slice
=================  ============  ===========================================

A line address is the byte address bits 47:6 (42 bits), which is the group
address followed by the line index.

Top ports
---------

Traversal ports
~~~~~~~~~~~~~~~

There are four traversal ports, ``p`` = 0 to 3, on the west edge.

=====================  =====  ===  ==============================================
port                   width  dir  content
=====================  =====  ===  ==============================================
``trv<p>_req_valid``   1      in   request valid
``trv<p>_req_ready``   1      out  request ready, driven from a register
``trv<p>_req_data``    64     in   byte address [63:16], ray slot [15:6], depth [5:0]
``trv<p>_rsp_valid``   1      out  response valid, driven from a register
``trv<p>_rsp_ready``   1      in   response ready
``trv<p>_rsp_data``    512    out  the 64-byte line, byte 0 in bits 7:0
``trv<p>_rsp_slot``    10     out  ray slot of the request
``trv<p>_rsp_depth``   6      out  depth of the request
``trv<p>_rsp_offset``  6      out  byte offset of the request
=====================  =====  ===  ==============================================

Every accepted request receives exactly one response on the port that sent
it, carrying the line at its line address and its own slot, depth and offset.
Responses on one port may come in any order. A core reset discards every
request that was accepted before it, and those requests receive no response.

A core must accept every response within a bounded time, even while its own
``req_ready`` is low. A core that turns each response into its next request
needs storage for those requests, because the streamer holds fewer waiters
(2,048) than the ports can name ray slots (4,096). A core that stops taking
responses because its request output is blocked can deadlock with the
streamer, and this use is not supported.

L1 ports
~~~~~~~~

=====================  =====  ===  ==============================================
port                   width  dir  content
=====================  =====  ===  ==============================================
``l1_req_valid``       1      out  burst request valid, driven from a register
``l1_req_ready``       1      in   burst request ready
``l1_req_addr``        42     out  line address of the first line
``l1_req_len``         2      out  number of lines minus one
``l1_req_tag``         10     out  burst tag
``l1_fill_valid``      1      in   fill valid
``l1_fill_ready``      1      out  fill ready, driven from registers only
``l1_fill_data``       512    in   one line
``l1_fill_tag``        12     in   burst tag [11:2] and line index [1:0]
=====================  =====  ===  ==============================================

A burst covers ``l1_req_len`` + 1 contiguous lines of one group, starting at
``l1_req_addr``, and never crosses a group. The L1 returns every line of every
burst exactly once, as one fill each, with the burst's tag in
``l1_fill_tag[11:2]`` and the line index within the group (address bits 7:6)
in ``l1_fill_tag[1:0]``. Lines may return in any order and bursts may
interleave.

The burst tag is encoded as follows.

==========  ==================================================================
tag bits    content
==========  ==================================================================
9           0 for a demand burst, 1 for a prefetch
8:7         demand: slice index. Prefetch: 0
6:0         demand: burst slot within the slice. Prefetch: [3:0] is the
            prefetch buffer group, [6:4] are 0
==========  ==================================================================

``l1_fill_ready`` is high when a fill can be taken whatever its tag, so it does
not depend on ``l1_fill_valid`` or the tag.

A core reset clears every outstanding burst. The L1 side of the link must be
reset with the core, and must have dropped every fill that it still owes
before ``l1_fill_ready`` first rises after the reset. A fill for a demand
burst slot that is not valid is accepted, dropped and counted
(``FILLS_DROPPED`` of that slice), and no response is made from it. This
catches an old fill only until its slot is reused, because a fill for a reused
slot cannot be told from a new one.

Ring ports
~~~~~~~~~~

=====================  =====  ===  ==============================================
port                   width  dir  content
=====================  =====  ===  ==============================================
``ring_in_valid``      1      in   ring byte valid
``ring_in_data``       8      in   ring byte
``ring_out_valid``     1      out  ring byte valid, driven from a register
``ring_out_data``      8      out  ring byte, driven from a register
=====================  =====  ===  ==============================================

The ring carries no back-pressure. See `Register ring`_.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===  ==============================================
port                   width  dir  content
=====================  =====  ===  ==============================================
``clk``                1      in   core clock, 1.05 GHz (period 0.952 ns)
``rst_n``              1      in   core reset, active low, asynchronous
``ring_clk``           1      in   ring clock, 200 MHz
``ring_rst_n``         1      in   ring reset, active low, asynchronous
``scan_en``            1      in   scan shift enable
``test_mode``          1      in   test mode: resets come straight from the pins
``scan_in``            90     in   scan chain inputs
``scan_out``           90     out  scan chain outputs
=====================  =====  ===  ==============================================

Chains 16s to 16s+15 belong to slice ``s`` (its chain 15 is clocked by
``ring_clk``). Chains 64 to 88 are the top's own ``clk`` chains and chain 89
is the top's ``ring_clk`` chain. In functional mode ``scan_en`` and
``test_mode`` are 0.

Resets
------

Each reset is synchronized once at the top, asserted at once and released on
its own clock.

==============  ===============================  ===============================================
reset           minimum length                   what it does alone
==============  ===============================  ===============================================
``rst_n``       16 cycles of ``clk``             Clears every request, burst, fill, waiter,
                                                 prefetch line, counter and configuration
                                                 register of both levels, and empties the
                                                 predictor. Ring stations keep their ring side.
                                                 A ring access that is pending completes after
                                                 the reset ends.
``ring_rst_n``  8 cycles of ``ring_clk``         Clears the ring side of every station: byte
                                                 counters, pending accesses and fetch results.
                                                 Frames on the ring are lost. The core side,
                                                 configuration and counters keep their values.
==============  ===============================  ===============================================

At power-up, with ``rst_n`` low, ``trv<p>_req_ready``, ``l1_fill_ready``,
``trv<p>_rsp_valid`` and ``l1_req_valid`` are 0 from the first rising edge of
``clk``. When ``rst_n`` falls later, they are 0 from the second rising edge of
``clk`` after the fall until the core side leaves reset, because a fall
shortly before an edge can miss that edge, and the fall reaches the registers
behind these outputs within one period of ``clk``. ``trv<p>_req_ready`` rises within 8 cycles of ``clk`` after ``rst_n``
rises.
Every slice leaves reset in the same cycle as the top. The synchronized core
reset opens every functional clock gate, so a slice whose clock was stopped is
reset too. While ``ring_rst_n`` is low, and at the first six rising edges of
``ring_clk`` after it rises, ``ring_out_valid`` is 0. ``ring_in`` bytes are
ignored while ``ring_rst_n`` is low and at the first five of these edges, and
may be ignored at the sixth, so the first frame must start at the seventh edge
or later. ``ring_out_valid`` is 0 from the second rising edge of ``ring_clk``
after ``ring_rst_n`` falls.

Latency and throughput
----------------------

With no other traffic, a request that hits a valid prefetch line gives
``rsp_valid`` on its port no later than 7 cycles after the cycle in which it
was accepted, and a request that misses gives ``l1_req_valid`` for its burst
no later than 9 cycles after its acceptance.

The block accepts one request per slice per cycle when the four ports send to
four different slices. It takes just under one fill line per cycle when each
line has up to four waiters spread over the ports and the ports take their
responses. The top testbench's ``workload`` test, whose lines have one to four waiters, measures 0.922 to
0.983 lines per cycle over seeds 1 to 40 at commit ``e37c5b5`` (0.951 on seed
1).

Request path
------------

Prefetch lookup
~~~~~~~~~~~~~~~

Each accepted request is looked up in the prefetch tags. A request whose line is
valid in the prefetch buffer is a hit. It is queued on its port's hit queue
(four entries) and answered from the buffer, and it never reaches a slice. A
hit whose port hit queue is full is sent to its slice as a miss. A line whose
prefetch is still in flight counts as a miss, so the same line can be fetched
twice, once by the prefetch and once by the demand burst. Both fills arrive,
the prefetch fill goes to the buffer and the demand fill answers the request.

The buffer takes one access per cycle. Fills are written first. Reads are
taken round-robin from the heads of the port hit queues, and one read serves
every port whose queue head names the same line in that cycle, if that port's
response buffer has space.

Intake crossbar
~~~~~~~~~~~~~~~

A miss goes to the slice that its group address bits 1:0 select. For each
slice, the crossbar grants one request per cycle, round-robin among the ports
whose oldest miss goes to that slice, and grants nothing while the slice's
stall is high. Requests from one port reach the slices in the order accepted.
Two ports that send the same group in one cycle are granted in consecutive
cycles. The second merges into the entry of the first if it is still in the
window, and otherwise becomes a new entry. Both receive their responses, in
either order.

Sort slice
~~~~~~~~~~

Each slice keeps up to ``WINDOW_DEPTH`` (53) entries sorted by group address,
lowest first. Each entry holds a group address, a line mask and one waiter list
head for each line. In one cycle a slice can take one request and pop one
entry.

* A request whose group is held by an entry that is not popping in that cycle
  merges into it: its waiter record is prepended to that line's list and the
  line's mask bit is set.
* A request whose group is held only by the entry that pops in the same cycle
  does not merge. It becomes a new entry and is fetched by a later burst.
* Otherwise the request is inserted at its sorted place.
* The lowest entry pops when the slice holds a burst credit and one of its 128
  burst slots is free. The burst covers the lowest to the highest line in its
  mask.

Every request takes one waiter slot. The waiter store has two banks of 256
slots. The drain has priority over a bank. A new waiter goes to the bank that
the drain does not read in that cycle, and to the bank with more free slots
when no drain reads (bank 0 on a tie). A drained waiter's slot counts as free
from the cycle in which its record is on ``drain_valid``.

Intake stall
~~~~~~~~~~~~

The slice's stall output is registered from next-state counts that include
the cycle's allocation, insert, pop and frees. It is high when

* either waiter bank has fewer free slots than the waiter threshold below,
* fewer than 4 window entries are free,
* an age drain is in progress (see below), or
* the slice is in reset.

The top registers the stall once before the crossbar's grant. When the stall
rises, at most three more requests reach the slice: one granted in the cycle in
which the top's register still showed no stall, one in the crossbar register
and one in the slice's input register. The threshold of 4 leaves room for
them.

Revision B of the slice raises the waiter threshold while a fill for the slice
is pending, so that a fill never waits on waiter allocation.

========  ======================  ===================
revision  threshold, no fill      threshold, fill
          pending                 pending
========  ======================  ===================
A         4 free slots            4 free slots
B         4 free slots            8 free slots
========  ======================  ===================

A fill is pending in a cycle when, with that cycle's changes counted, a fill tag
is queued in the slice, the tag at the head of the queue has not been taken, a
waiter list walk waits for a drain credit, or a waiter record read is issued.
Like the counts, this is a next-state value. A tag that arrives on
``fill_valid`` in cycle ``t`` is counted in the stall that ``req_stall``
shows in cycle ``t+1``. The fill stays pending through the cycle in which the
read of its last waiter record is issued, or, for a fill that sends a record
without data, up to the cycle in which its tag is taken from the head of the
queue. ``STATUS`` bit 27 is registered from the same value as the stall, so it
is high in exactly the cycles whose stall was judged against the threshold of
8.

At the ports, revision B differs only in ``req_stall``, which rises below 8
free slots in a bank rather than below 4 while a fill is pending, and in the
stall counters (``STALL_CYCLES``, ``STALL_FILL_CYCLES``), which count the extra cycles.

Age bound
~~~~~~~~~

A high group could wait without limit while lower groups keep arriving. Each
entry therefore carries an age flag. The slice counts pops in epochs of
``AGE_EPOCH`` + 1 pops (register ``CONTROL``, reset 128 pops). At the end of an
epoch, if any entry still has its age flag set, the slice starts an age drain:
intake stalls until every flagged entry has popped. Then, and at the end of an
epoch with no flagged entry, every valid entry gets its age flag set. New
entries start with the flag clear. An entry that arrives just before an age
drain stays unflagged through it, so an entry pops within
2 x (``AGE_EPOCH`` + 1) + 2 x ``WINDOW_DEPTH`` + 3 pops of its insertion,
counting its own pop. Pop order stays lowest address first.

Fill and drain
~~~~~~~~~~~~~~

A demand fill is accepted only when one of the 16 staging lines is free.
``l1_fill_ready`` follows from the number of lines that are free in the next
cycle, counting the lines freed and the fill accepted in this cycle. Both
counts, with and without a fill taken, are registered, and the registered
acceptance selects one of them through a single multiplexer.
The fill takes the lowest free staging line as it is accepted, its tag goes to
the slice at once, and its data is written one cycle later. The slice reads
the burst record and walks the waiter list of that line at one record per
cycle, so the records of one line reach the top back to back, the one marked
last at the end. Each record becomes a drain record to the top, which holds a
queue of six records for each slice, with credits back to the slice, and one
parking register for each slice.

Each port has a record register, which takes a record when it is empty or
when its record moves into the port's response buffer in the same cycle. A
record moves on into the response buffer when the buffer is empty, or holds
one response and no prefetch hit waits for the port, and no buffer read owns
the port in that cycle. The record's data is read from its staging line as it
moves. For each port, the top takes a parked record first, round-robin among
the slices whose parking register holds a record for that port, and otherwise
chooses round-robin among the heads of the four slice queues.

A queue head that no port takes in a cycle moves into its slice's parking
register when that register is empty or is emptied in the same cycle, so that
the record behind it is offered in the next cycle. A record without data is
never parked. While a record that is not its line's last is parked, the last
record of that line is not offered. Responses on one port can therefore
arrive in another order than the slice sent their records, which the ports
allow. A credit returns to the slice for every record that leaves the queue,
to a record register, as a record without data or into the parking register,
so the top holds up to seven records of a slice.

A staging line is freed when the record marked last enters its port's
response buffer. A fill whose line has no waiters (a line in the burst's span
with an empty list), or whose slot or line is not outstanding, sends one record
without data, which frees the staging line when it is offered at the head of
its queue. The last record of a line leaves its queue only after every other
record of the line has left the parking register, and it holds its record
register until those records have read the line, so a staging line is never
freed while a record that reads it waits. The burst slot is freed after all
lines of its burst have been filled.

Prefetch
--------

Predictor
~~~~~~~~~

The predictor is one 256x64 memory indexed by an 8-bit hash of the group
address, the exclusive-or of its five bytes. A word holds a 16-bit partial tag
(group address bits 23:8), a 40-bit successor group, a 4-bit line mask and a
2-bit confidence. A core reset empties the predictor. A word that training
has not written since the last core reset is empty, so a lookup of it misses
and training writes it as a new entry.

For each port the top keeps the group of the last request that the port
sent, hit or miss. When a port sends a request for group B after a request for
group A, with B not equal to A, the predictor trains entry A. With the same
tag and successor B the confidence rises by one (up to 3) and B's line is
added to the mask. With the same tag and another successor the confidence
falls by one, and when it reaches 0 the successor is replaced by B with a mask
of B's line and confidence 1. An empty entry, or one with another tag, is
replaced by tag A, successor B, B's line and confidence 1. Each accepted request also looks up its own group. A hit on the
partial tag with confidence at least the threshold (``PF_CONTROL``, reset 2)
asks for a prefetch of the successor and its mask. The predictor has one
memory access per cycle and drops training and lookups that it cannot serve
within a few cycles. With at most one request every four cycles nothing is
dropped.

Prefetch buffer
~~~~~~~~~~~~~~~

The buffer holds 64 lines as 16 groups of four lines. A group entry holds a
group address, and each of its lines is invalid, in flight or valid. A prefetch
of group G is dropped when G is already held by an entry, when prefetch is
disabled, or when no entry can be replaced. Otherwise the next entry in
round-robin order that has no line in flight and no queued read is taken, its
lines become invalid, and the lines from the lowest to the highest of the mask
become in flight. One burst with the prefetch tag is queued for the L1, behind
every demand burst. A prefetch burst leaves the issue arbiter only when no
demand burst waits there. Once it is in the two-entry L1 request stage, later
demand bursts follow it. A prefetch fill makes its line valid.

Writing 1 to ``PF_INVALIDATE`` invalidates every group and marks every line in
flight to be discarded. Discarded fills are accepted and dropped. The register
reads 1 until the last discarded fill has arrived. A line to be discarded
still counts as in flight, so its group entry is not replaced before its fill
has arrived. Software must invalidate
after node data in memory changes and before the next ray-tracing pass, while
no requests are outstanding. Requests accepted while the invalidation runs may
be answered with old data.

Register ring
-------------

Frames
~~~~~~

The stations form one chain: ``ring_in``, the top's station (id 0), then the
stations of slices 0 to 3 (ids 1 to 4), then ``ring_out``. Each station passes
every byte on one ``ring_clk`` cycle later. A frame is six bytes with
``ring_in_valid`` high in six consecutive cycles, and frames are separated by at
least one cycle with valid low.

======  ======================================================================
byte    content
======  ======================================================================
0       header: [7:5] station id, [4:3] command, [2:0] status
1       register address
2 to 5  data, least significant byte first
======  ======================================================================

=======  ===========  ==========================================================
command  name         action of the addressed station
=======  ===========  ==========================================================
0        ``NOP``      none
1        ``WRITE``    writes the data to the register
2        ``READ``     reads the register into the station's result
3        ``FETCH``    replaces the data bytes with the result of the last read
=======  ===========  ==========================================================

Status bits are set by the addressed station as the header passes. Bit 0
(accept) is set when the station takes a ``WRITE`` or ``READ``. Bit 1 (busy)
is set on a ``WRITE``, ``READ`` or ``FETCH`` while the station still has an
access in progress. The command is then
ignored and must be sent again. Bit 2 (done) is set on a ``FETCH`` when the last
access has completed, and the data bytes then carry the read value. A frame
with another station id passes unchanged. Software sends a ``READ`` and then
``FETCH`` frames until one returns done. An access takes at most 12 cycles of
``ring_clk`` at the stated clocks.

Each station moves an access to its ``clk`` side with a four-phase request and
acknowledge handshake through two-stage synchronizers. A slice's ``clk`` side
sits above its root clock gate, and the gate opens while an access is pending.

Slice registers
~~~~~~~~~~~~~~~

All registers are 32 bits. Counters count up, wrap, and are cleared by the core
reset and by ``COUNTER_CLEAR``. Addresses that are not listed read 0 and
ignore writes. Bits outside the listed fields read 0 and ignore writes.

=======  =====================  ======  ==========  ==================================
address  name                   access  reset       content
=======  =====================  ======  ==========  ==================================
0x00     ``ID``                 RO      fixed       [31:24] 0x5C, [23:16] WINDOW_DEPTH,
                                                    [1:0] slice index
0x01     ``CONTROL``            RW      0x0000007F  [7:0] AGE_EPOCH, pops per epoch
                                                    minus one
0x02     ``STATUS``             RO                  [7:0] window entries used,
                                                    [16:8] bank 0 free slots,
                                                    [25:17] bank 1 free slots,
                                                    [26] intake stall, [27] fill
                                                    pending, [28] age drain
0x03     ``REQUESTS``           RO      0           requests taken
0x04     ``MERGES``             RO      0           requests merged into an entry
0x05     ``BURSTS``             RO      0           entries popped as bursts
0x06     ``FILLS``              RO      0           fill tags received
0x07     ``FILLS_DROPPED``      RO      0           fills for a slot or line that
                                                    was not outstanding
0x08     ``RECORDS``            RO      0           drain records with data
0x09     ``STALL_CYCLES``       RO      0           cycles with the stall high
0x0A     ``STALL_FILL_CYCLES``  RO      0           cycles with the stall high while
                                                    a fill is pending
0x0B     ``AGE_DRAINS``         RO      0           age drains started
0x0F     ``COUNTER_CLEAR``      WO                  any write clears the counters
=======  =====================  ======  ==========  ==================================

Top registers
~~~~~~~~~~~~~

The top's registers follow the same rules as the slice's. Addresses that are
not listed, and bits outside the listed fields, read 0 and ignore writes.

=======  =====================  ======  ==========  ==================================
address  name                   access  reset       content
=======  =====================  ======  ==========  ==================================
0x00     ``ID``                 RO      fixed       [31:24] 0x70, [3:0] 4 (slices)
0x01     ``PF_CONTROL``         RW      0x00000005  [0] prefetch enable, [2:1]
                                                    confidence threshold
0x02     ``PF_INVALIDATE``      RW      0           write [0] = 1 to invalidate; reads
                                                    [0] = 1 while in progress
0x03     ``REQUESTS``           RO      0           requests that have left the
                                                    port's input registers (up to
                                                    two a port are accepted and
                                                    not yet counted)
0x04     ``PF_HITS``            RO      0           requests answered from the buffer
0x05     ``PF_ISSUED``          RO      0           prefetch bursts sent
0x06     ``L1_BURSTS``          RO      0           bursts sent, demand and prefetch
0x07     ``L1_FILLS``           RO      0           fill lines accepted
0x08     ``PF_FILLS_DROPPED``   RO      0           prefetch fills discarded
0x09     ``RESPONSES``          RO      0           responses delivered
0x0F     ``COUNTER_CLEAR``      WO                  any write clears the counters
=======  =====================  ======  ==========  ==================================

Slice ports
-----------

The slice is hardened once and placed four times. Every output leaves from a
register. Inputs come from registers at the top, so the top's part of each path
is 40% of the period, except ``req_stall`` and the drain outputs, which the
top uses without another register (see the constraints).

=====================  =====  ===  ==============================================
port                   width  dir  content
=====================  =====  ===  ==============================================
``clk``                1      in   core clock, ungated
``rst_n``              1      in   core reset, synchronous, from the top's
                                   reset pipeline
``ring_clk``           1      in   ring clock
``ring_rst_n``         1      in   ring reset, synchronous to ``ring_clk``
``slice_id``           2      in   slice index, tied at the top
``scan_en``            1      in   scan shift enable
``test_mode``          1      in   test mode
``scan_in``            16     in   chain inputs (chain 15 on ``ring_clk``)
``scan_out``           16     out  chain outputs
``req_valid``          1      in   request from the crossbar, no handshake
``req_group``          40     in   group address
``req_line``           2      in   line index
``req_offset``         6      in   byte offset
``req_port``           2      in   port of the request
``req_slot``           10     in   ray slot
``req_depth``          6      in   depth
``req_stall``          1      out  intake stall
``burst_valid``        1      out  burst, one cycle per burst
``burst_group``        40     out  group address
``burst_line``         2      out  first line
``burst_len``          2      out  lines minus one
``burst_slot``         7      out  burst slot
``burst_credit``       1      in   one cycle per burst that left the top's queue
``fill_valid``         1      in   fill tag, no handshake
``fill_slot``          7      in   burst slot
``fill_line``          2      in   line index
``fill_stage``         4      in   staging line that holds the data
``drain_valid``        1      out  drain record, one cycle each
``drain_port``         2      out  port
``drain_slot``         10     out  ray slot
``drain_depth``        6      out  depth
``drain_offset``       6      out  byte offset
``drain_stage``        4      out  staging line
``drain_last``         1      out  last record of the staging line
``drain_nodata``       1      out  record that only frees the staging line
``drain_credit``       1      in   one cycle per record that left the top's queue (parking counts)
``ring_in_valid``      1      in   ring byte valid
``ring_in_data``       8      in   ring byte
``ring_out_valid``     1      out  ring byte valid
``ring_out_data``      8      out  ring byte
=====================  =====  ===  ==============================================

The slice starts with 2 burst credits and 6 drain credits after reset, and
sends a burst or a record only while it holds a credit. The top never sends a
request while the registered stall it sees is high, and never has more than 16
fills pending on one slice, because each holds a staging line.
