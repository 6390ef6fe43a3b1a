Equivalence of the top with the RTL
===================================

The top is proved equal to the RTL in two steps. The routed netlist is
proved equal to the synthesized one register by register, and the
synthesized netlist is proved equal to the RTL with free registers, the four
slices and the three macros of the top compared at their pins. The second
step had ended without an answer in every earlier run, from a free start and
from both resets held for 16 cycles. All runs below
read the synthesized netlist of top run 42 (65,340 cells, 18,357 registers,
561 clock gates) and used 4 threads unless the table says otherwise.

Cause
-----

Synthesis writes the design at its inner stages, from the RTL as read down
to the sized netlist, and hands them to the equivalence checker as hints. The
checker leads its proof along a chain of these stages and falls back to a
plain search of the whole design when the chain spends its share of the
budget. On the top the chain spent its share in every run, and the plain
search found no relation between the registers.

The checker's diagnosis named 573 registers of the two designs without a
partner. These are the 536 clock gates that synthesis inferred on register
enables and 37 unread RTL bits that synthesis dropped (bits 3 to 31 of the
ring station's ``access_data`` and four bits each of the return crossbar's
``park_entry`` and ``pick_record``). Neither is a fault. The list of open proof
goals showed 64,011 of 77,366 goals proved under the relation that register
names give. The first goal that failed, at a pin of the prefetch buffer's
memory, failed only in a state that no run from reset reaches.

Attempts
--------

1. The inferred clock gates were taken out of the question. A netlist of the
   same RTL was synthesized in a separate folder without clock gating (68,133
   cells, 25 clock gates, all of them instances of the RTL). Its proof ended
   the same way after 129 s, with 76,830 goals undecided, so the clock gates
   are not the cause. A sixfold budget (3,600 s, 2 threads) did not
   help either: the chain spent its larger share and the run ended without an
   answer after 792 s.
2. The chain was cut down to find the stage that it could not pass. Only
   the three stages named as guides were kept, and then pairs of them. Every
   chain that held the cell stage or the adder stage, the two stages before
   mapping, spent its share of the budget. The chain through the mapped
   netlist alone, the last stage before sizing, proved the netlist equal to
   the RTL in 12 s.

The fix is attempt 2. The hints are only a guide to the checker, and nothing
in them is taken on trust, so a shorter chain weakens nothing that a pass
claims. The proof keeps a free start, where the earlier jobs held both resets
for 16 cycles, so it now holds from any power-up state of the netlist. A unit
by unit proof was not needed and was not tried.

The RTL step now has a bad case of its own: the first AND2 gate of the L1
interface in the synthesized netlist made an OR2. The checker found it unequal
and named the changed gate as the cause.

Results
-------

===========================================  ==========  =========  ===========
run                                          answer      wall time  peak memory
===========================================  ==========  =========  ===========
whole chain, free start, 600 s budget        none        140 s      1.88 GB
whole chain, free start, 3,600 s budget,     none        792 s      1.85 GB
2 threads
netlist without clock gating, whole chain    none        129 s      1.92 GB
cell, adder and mapped stages, 2 threads     none        91 s       1.20 GB
cell and mapped stages, 2 threads            none        229 s      1.13 GB
adder and mapped stages, 2 threads           none        224 s      0.95 GB
mapped stage alone (``make equiv-top``)      equal       11.8 s     0.68 GB
bad case, mapped stage alone                 unequal     52.5 s     1.06 GB
===========================================  ==========  =========  ===========

The whole ``make equiv-top`` took 83 s, with the layout step's bad case
(6.5 s) and proof (5.2 s) unchanged. ``make equiv-slice`` on slice run 34
still proves the slice in 15.5 s after its bad case. The checker's own lines
for these runs are quoted in the tools notes, section Equivalence.

Not checked
-----------

The proof still holds the scan enable and test mode low and does not check
the crossings between ``clk`` and ``ring_clk``, as before. Where the RTL
leaves a value open (the return crossbar's reads past the end of its
six-entry queues), the netlist may take any value. A proof that asks the
netlist to agree for every such value ends without an answer on the mapped
stage alone as well (77 s), so that freedom stays. The runs from both resets
were not repeated on run 42, and the routed top was not proved against the
RTL directly, since the layout step covers it.
