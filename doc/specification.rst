Jointer-BVH specification
=========================

Jointer-BVH builds a linear bounding volume hierarchy from a batch of
primitives that arrive sorted by 32-bit Morton key. It is one block of the
GPU, one per graphics cluster, and runs at 800 MHz on ASAP7 with RVT and LVT
cells only, because the die it goes on has no SLVT mask. The block is one top
level (``bvh_top``) holding its own logic and eight copies of one hardened
partition (``bvh_partition``). Each partition owns one segment of L = 256
consecutive leaves, so a batch holds up to 2,048 primitives. The block holds
56 SRAM macros and is planned at about 208,000 cells.

What is seen at the ports and registers is specified in *Jointer-BVH
interface*. Figures marked as planned are estimates, and measured figures
replace them as runs give them.

Algorithm
---------

We build the tree bottom-up in one pass over the sorted leaves, in the way
that the usual linear BVH builders do, with two changes that make it safe in
hardware: augmented keys and a pending slot per internal node.

Keys and deltas
~~~~~~~~~~~~~~~

Leaves are numbered 0 to n-1 in input order and internal nodes 0 to n-2.
Node p always splits between leaf p and leaf p+1. For every leaf we form the
43-bit augmented key ``A(i) = {key(i), i[10:0]}``. The index in the low bits
makes every augmented key distinct, so a run of equal Morton keys still
builds a balanced subtree instead of a chain.

For each adjacent pair the input stage computes the delta
``d(i) = 1 + clz43(A(i) xor A(i+1))``, which is 1 to 43. The batch edges are
``d(-1) = d(n-1) = 0``. All values fit in 6 bits.

For example, four leaves that all carry key 7 give ``A(i) = 7 << 11 | i``.
Then ``d(0) = 43``, ``d(1) = 42`` and ``d(2) = 43``, and the tree is node 0
over leaves 0 and 1, node 2 over leaves 2 and 3, and the root node 1 over
both. With plain keys all three deltas would be equal and the tree would
depend on tie-breaking.

Climbing
~~~~~~~~

A climber stands for a finished subtree. It carries its child reference, its
leaf range ``[l, r]``, the two outer deltas ``d(l-1)`` and ``d(r)``, and its
box. Every leaf starts one climber with range ``[i, i]``. A climber's parent
is node r if ``d(r) > d(l-1)`` and node l-1 otherwise, so a tie goes to l-1.
A climber whose outer deltas are both 0 covers the whole batch and retires
as the root.

Node p belongs to the partition whose segment holds leaf p. When a climber
reaches p it exchanges with p's pending slot.

* If the slot is empty, the climber parks. It writes its far range end, its
  outer delta and its own reference into the slot, writes its box into the
  node store at p, and stops.
* If the slot is full, the climber merges. It takes the parked fields, reads
  the parked box, forms the union box, emits node p, and climbs on with the
  merged range ``[l_left, r_right]`` and the two outer deltas of that range.

Every internal node is reached exactly twice in a batch, once from each
child, so every slot is empty again when the batch ends and nothing needs to
be cleared between batches.

Here is the four-leaf example of *Jointer-BVH interface*, section "The tree"
(keys 1, 2, 4, 5, deltas 31, 30, 32), traced for one arrival order.

.. list-table::
   :header-rows: 1

   * - Climber
     - Range
     - d(l-1), d(r)
     - Parent
     - At the slot
   * - leaf 0
     - [0, 0]
     - 0, 31
     - node 0
     - parks at 0
   * - leaf 2
     - [2, 2]
     - 30, 32
     - node 2
     - parks at 2
   * - leaf 1
     - [1, 1]
     - 31, 30
     - node 0
     - merges, emits node 0
   * - node 0
     - [0, 1]
     - 0, 30
     - node 1
     - parks at 1
   * - leaf 3
     - [3, 3]
     - 32, 0
     - node 2
     - merges, emits node 2
   * - node 2
     - [2, 3]
     - 30, 0
     - node 1
     - merges, emits the root node 1

Any other arrival order parks and merges at the same nodes in a different
order and gives the same node set.

Depth bound
~~~~~~~~~~~

With distinct sorted keys, two equal deltas always have a smaller one
between them, so a node's split delta is larger than both of its outer
deltas, and the delta strictly decreases on the way from a leaf to the root.
Deltas run from 43 down to 1, so no path holds more than 43 internal nodes,
whatever the keys. This bounds the recirculation of any one climber and the
serial part of the batch tail.

Segment boundaries
~~~~~~~~~~~~~~~~~~

The first leaf of a segment needs the delta on its left, which was computed
from the last leaf of the previous segment. The deal bus therefore carries
``d(i-1)`` and ``d(i)`` with every leaf, and each partition keeps ``d(i-1)``
of its first leaf. For example, with ``d(255) = 12`` and ``d(256) = 5``, leaf
256 (the first leaf of P1) has parent node 255, which belongs to P0, so it
leaves P1 on the ring at once.

Records
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Record
     - Bits
     - Fields
   * - Pending slot
     - 32
     - far end (11), outer delta (6), first child reference (12), spare (3)
   * - Climber
     - 238
     - reference (12), l (11), r (11), d(l-1) (6), d(r) (6), box (192)
   * - Ring packet
     - 250
     - climber, parent p (11), side (1)
   * - Node record
     - 241
     - node index, left and right references (16 each), root flag, box (192)

A climber carries a 12-bit reference, a leaf flag and an 11-bit position or
node index. Node records carry the 16-bit references of the output beat and
keep its bit layout, so the output stage only adds the aborted flag and
TLAST. Bit positions of the ring packet are fixed in the common package of
the RTL.

A leaf reference is the primitive's position in the sorted batch, so the
consumer finds the primitive ID in the sorted array that the sort unit has
already written. We do not carry the ID through the engine, which would cost
8,192 flops in every partition.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Work
   * - Register block
     - ctrl_clk
     - AXI4-Lite slave and the registers of *Jointer-BVH interface*,
       section "Register access"
   * - Input stage
     - core_clk
     - skid register on s_axis, delta unit (43-bit xor and leading-zero
       count in two stages), batch framing, deal bus source
   * - Deal bus
     - core_clk
     - one leaf a cycle along the spine with its index, ``d(i-1)`` and
       ``d(i)``, one register stage per column, each column decoding the
       valids of its two partitions from the index
   * - Climber ring
     - core_clk
     - slotted ring with one stop per partition in the order P7, P6, ...,
       P0, P7
   * - Output merger
     - core_clk
     - one merge stop per column, then the m_axis register in the east
       column
   * - Reset and clock
     - both
     - reset synchronizers, equal-depth reset distribution, clock gate
       wrappers

Batch framing counts leaves, sets ``d(n-1) = 0`` on the last one, and cuts a
packet at 2,048 beats as the interface requires. One batch is in the engine
at a time. After TLAST the input stage holds ``s_axis_tready`` low until the
batch's last output beat has been accepted, so nodes of two batches never
mix.

A ring stop ejects a packet for its own partition when the partition grants
(a ring_in credit is free), injects a waiting climber into an empty slot,
and passes every other packet on. A refused packet goes round again, so the
ring itself never blocks. A stop can inject into the slot that it has just
emptied by ejecting.

A merge stop takes its two partitions and the stream from the west by
weighted round-robin, so that every partition gets an equal share of the
output. For example, the stop of the third column takes P2, P5 and the
stream that carries P0, P7, P1 and P6, with weights 1, 1 and 4. The east
column holds the m_axis register, counts ``max(n-1, 1)`` beats and raises
TLAST. A batch of one leaf emits a single root beat with the null reference
on the right, so the count is never zero.

Partition
---------

A partition loads its segment's leaves, climbs them through a five-stage
pipeline, parks and merges at the pending slots of its own nodes, and sends
node records to the merger and climbers for other segments to the ring.

Leaf launch
~~~~~~~~~~~

A dealt leaf goes straight into C0 whenever C0 is free, whether or not older
leaves are waiting, because the exchange does not depend on the order of
arrival. A leaf that loses C0 is written into the leaf store, its deltas are
kept in registers indexed by leaf (``d(i)`` for every leaf and ``d(i-1)`` of
the first), and a waiting bit marks it. The launcher reads waiting leaves
back in cycles in which no leaf arrives. The loader and the launcher never
use the single-port leaf store in the same cycle, and C0 stays busy in every
cycle of the load window.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C0 entry
     - picks a recirculating climber, then a ring arrival, then a new leaf,
       and admits it only with a free credit in the node FIFO and in the
       ring FIFO
   * - C1 parent
     - compares the deltas, finds p, side and owner, and issues the pending
       store read. A climber for another segment goes straight to the
       ring_out register with p and side, or through the ring FIFO when
       ring_out is occupied. A ring arrival enters here, in the place that
       C0 left empty for it, since its p and side are already known.
   * - C2 exchange
     - reads the occupancy bit, takes the slot's word from the macro or from
       the write issued one cycle before, decides park or merge, writes the
       whole word and the occupancy bit, and makes the one node store
       access (write when parking, read when merging)
   * - C3 union
     - six FP32 min and max units on the node store data
   * - C4 emit
     - node record into the node FIFO (8 entries), merged climber back to
       C0

A level inside a partition takes five cycles without contention, against the
seven allowed, which leaves two register slices for wires to far macros. A
recirculation buffer as deep as the pipeline holds climbers while credits
are short. Clock gates sit on the stage registers (enabled by stage valid)
and on every macro clock.

The union follows IEEE 754-2019 minimumNumber and maximumNumber, as given in
*Jointer-BVH interface*, section "The tree".

Pending-store hazards
~~~~~~~~~~~~~~~~~~~~~

The pending store packs two slots into one 64-bit word (word p div 2, half p
mod 2). A read in C1 and a write from C2 to the same word in the same cycle
is the one case that needs forwarding, and it happens in two ways: siblings
back to back at one node, and two unrelated nodes p and p xor 1 that share a
word. The 1R1W macro returns no defined data for a read that meets a write
to its word, and forwarding by slot alone would miss the second way.

So the writer always writes the whole word, built from its own forwarded
read with its slot replaced, and a reader that meets a write to its word
takes the whole word from the write in flight. For example, climber A parks
at node 10 in C2 in cycle t, while climber B, bound for node 11, reads word 5
in C1 in the same cycle. B takes A's word in cycle t+1 and writes word 5
back with slot 11 replaced and A's slot 10 intact.

The occupancy bits (256 a partition) are flops, written in C2, so two
climbers reaching one node in consecutive cycles see each other and the
second one merges.

Stores
~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Word
     - Written
     - Read
   * - Leaf store
     - 3 x fakeram_256x64
     - one leaf's box
     - by the loader, when a leaf loses C0
     - by the launcher, once for that leaf
   * - Node store
     - 3 x fakeram_256x64
     - box parked at node p
     - in C2, when a climber parks at p
     - in C2, when the second child reaches p
   * - Pending store
     - 1 x fakeregfile_128x64
     - two slots, word p div 2
     - whole word, in C2, on the write port
     - in C1, on the read port

Each climber step makes exactly one node store access, so the single-port
node store never sees a conflict. Macro contents are never reset. The
occupancy bits decide whether a slot holds data, and within a batch every
box is written before it is read. A partition holds seven macros, and the
block 56.

Batch timing
------------

The stated target is that a batch of 2,048 primitives completes within 3,000
cycles of its first input beat, with input at one beat a cycle and
``m_axis_tready`` held high.

Partition s receives its leaves in cycles 256s to 256s+255. It has about
2L = 512 climber steps to make at one a cycle, so P7, which starts last,
finishes its own steps near cycle 1,792 + 512 = 2,304. The levels above are
serial, and their cost sets the tail.

A level inside a partition costs 5 cycles. A level whose parent is in
another segment costs 8 + h cycles, where h is the number of ring hops.

.. list-table:: Crossing level, from C2 at the child to C2 at the parent
   :header-rows: 1

   * - Where
     - Registers
     - Cycles
   * - Source partition
     - C3, C4, C0, C1
     - 4
   * - Partition boundary
     - ring_out
     - 1
   * - Ring
     - one slot per hop
     - h
   * - Owner partition
     - ring_in, C1, C2
     - 3

The slot register of a stop feeds both the next stop and the next
partition's ring_in port, so the slot that a packet is injected into is
already its first hop. A packet that finds its stop's injection buffer empty
goes from ring_out straight into a free slot, which is the case counted
here.

The ring runs P7, P6, ..., P0, so a climber going to the next lower segment
takes one hop and one going to the next higher takes seven. A deep chain of
crossings alternates in direction, so h averages 4 and a crossing level
costs about 12 cycles.

Deltas above 32 come only from the index bits of equal keys, which form
balanced subtrees, so a chain of crossing levels is at most about 32 long.

.. list-table:: Planned batch time, 2,048 primitives
   :header-rows: 1

   * - Case
     - P7 done
     - Tail
     - Input and output latency
     - End (planned)
   * - Random keys
     - 2,304
     - about 150
     - about 12
     - about 2,470
   * - Deepest crossing chain
     - 2,304
     - 32 x 12 = 384
     - about 12
     - about 2,700

The cycle model of the pipeline, ring and merger must confirm both cases
with at least 150 cycles of margin before the ring RTL is written. If it
does not, the fallback is a second ring running the other way, which costs
about 25 um more spine.

The bound scales as 3,000 x L / 256, but the tail does not shrink with L. At
L = 128 the bound is 1,500 cycles, P7 is done near 896 + 256 = 1,152, and the
deepest chain takes it to about 1,550, past its own bound. L = 512 would
need twice the macros in every store, since a macro holds 256 words. L
therefore stays at 256, the top of its usable range, unless the cycle model
shows otherwise.

Batch released after a stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``m_axis_tready`` is low, the node FIFOs and node credits fill, C0
stops admitting new leaves, and the leaves dealt after that wait in the leaf
stores. When the sink opens, every waiting leaf is read back and climbs, so
the pipelines of the loaded partitions, and not the output, set the pace. For
example, a batch of 512 leaves fills P0 and P1. Each of them then makes about
2 x 256 climber steps at one a cycle, while the output needs 511 beats, so
the batch ends a little over 511 cycles after the sink opens.

For this case the design guarantees the following. A batch of 512 random
sorted keys, loaded at one beat a cycle with ``m_axis_tready`` low from its
first beat until after TLAST, and drained with ``m_axis_tready`` high from
then on, delivers its last beat within 730 cycles of the first cycle in
which ``m_axis_tready`` is high, both cycles counted, whatever the delay
after TLAST.

The bound comes from the cycle model, run with ``m_axis_tready`` low until
the release, the output stage limited to its three records (skid buffer and
m_axis register) and NODE_CREDITS at 3. Over 200 batches of 512 random keys,
each released 1, 100 and 200 cycles after TLAST, the model gives 532 to 665
cycles. On 120 of those batches the RTL took 560 to 632 cycles, between 71
cycles less and 64 cycles more than the model for the same keys, because the
model's merger and credit return are simplified. The bound is the model's
worst case plus the largest excess of the RTL over it, 665 + 64 = 729,
rounded up to 730.

The bound holds only if a read-back leaf whose parent is in its own segment
stays in its partition. One sent round the ring still gives the right node
set, but it takes all eight hops and a second C0 slot, and many such batches
then take 780 to 830 cycles.

Ring progress
-------------

A climber needs the ring when its parent lies across a segment boundary. A
climber that crosses boundary B holds leaf B in its range, and live climbers
(those not parked) cover disjoint leaf ranges, so at most one of them is on
the ring path for each of the seven boundaries, and at most 7 at once. The
batch edge between P0 and P7 is never crossed. The slot-protocol model
checks this bound in every state, and the cycle model never saw more than 3
on the ring path in random batches (run record Models).

The places that hold such climbers are the 8 ring slots, a 4-entry ring_in
buffer in each partition, a 2-entry injection buffer at each stop, and each
partition's ring_out register and ring FIFO. For the ring to stop moving,
every slot must hold a packet that its destination refuses, and a refusing
destination must be stuck as well, with a full ring_in buffer and its
pipeline stalled on ring credits behind a full ring FIFO, ring_out register
and injection buffer. That takes at least 16 climbers (8 in the slots, 4 in
the ring_in buffer, at least 1 in the ring FIFO, 1 in ring_out and 2 in the
injection buffer), more than the 7 that can exist, so the ring cannot
deadlock.

A stop that keeps seeing full slots is not starved for long either, because
a batch holds a finite number of climbers and each parks or reaches the root
within 43 levels, which frees the slots in front of it. Back-pressure on
``m_axis`` can hold the engine through the node credits. That is a wait on
the neighbour, not a cycle inside the block, and the engine resumes when
``m_axis_tready`` returns.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``core_clk`` (800 MHz) and ``ctrl_clk`` (400 MHz) enter at the southwest
corner, edge-aligned. Paths between them are timed as synchronous, so there
are no synchronizers between the two domains. Uncertainty is 40 ps for setup
and 8 ps for hold in every mode.

A core event for the ctrl domain is held for two core cycles, and any two
consecutive core cycles contain exactly one ctrl edge, so the event is seen
once. In the other direction only CTRL.enable crosses, as a level that the
input stage reads when a batch would start, so the core needs no ctrl phase.

Resets
~~~~~~

``core_rst_n`` and ``ctrl_rst_n`` are asynchronous and active low. Each goes
through a two-flop synchronizer in its own domain, and no functional flop has
an asynchronous reset. The core reset then runs through a pipelined
synchronous distribution of equal depth to every core register, the
partitions included, padded in the west column and in the nearer spine
columns, so that every core register enters and leaves reset in the same
cycle. The ctrl domain is small and sits in the west column, so its
registers take the synchronizer output directly.

``ctrl_rst_n`` is also synchronized on ``core_clk``. Together with the core
reset it forms the both-resets line, which follows the core distribution to
the stream-port flags and the m_axis register. The line is asserted only from
the ninth consecutive core cycle in which both synchronized resets are low. A
reset that catches the last few cycles of the other, which the stream
neighbours do not see as a joint reset, then acts as two resets alone and
keeps the flags and the held beat. An overlap of at least 10 cycles at the
pins always reaches the ninth cycle, and one of under 8 never does, since
each pin edge can be sampled one cycle early or late.

.. list-table:: Reset length
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Distribution
     - Latency
     - Minimum assertion
   * - ``core_rst_n``
     - 2 core cycles
     - 5 core cycles
     - 7 core cycles
     - 16 core cycles (20 ns)
   * - ``ctrl_rst_n``
     - 2 ctrl cycles
     - none
     - 2 ctrl cycles
     - 8 ctrl cycles (20 ns)

The core minimum keeps the pin asserted until the reset has fully taken
effect. That is one cycle to sample the asynchronous edge, seven to reach
every register, and eight more in reset, because the abort decision waits
seven cycles so that a done pulse already on its way to the west column
(it lands within five) is counted before the batch is declared aborted. In
all that is 1 + 7 + 8 = 16 cycles.

A ctrl reset alone needs only its sampling cycle and the two synchronizer
stages. We give it the same 20 ns as the core reset, because the
both-resets line is formed in the core domain. Two resets asserted together
for their minimum length, with falling edges at most 5 core cycles apart,
then overlap for at least 11 core cycles, two more than the nine that the
line waits for. The line then reaches the m_axis
register four spine stages and one port register later, so a held beat is
withdrawn from the 17th core edge after the later pin falls.

No port accepts a transfer while the logic behind it is in reset. The ready
outputs come from registers on the same distribution, so they are low in
every cycle in which that logic is in reset.

Three flags at the stream ports hold the state of the two packets: input
open, output open and batch running. They are ``core_clk`` flops at the
ports, and they are cleared, like the m_axis output register, only when both
resets are in effect together. Keeping them in the core domain matters. A
flag in the ctrl domain would learn of an accepted beat two core cycles late
and can miss a beat that a core reset clears in between (see *Jointer-BVH
design review*, case 9).

.. list-table:: What each reset does
   :header-rows: 1

   * - Part
     - ``core_rst_n`` alone
     - ``ctrl_rst_n`` alone
     - Both
   * - Engine, ring, merger, input stage
     - cleared, the batch is abandoned
     - keep running and finish the batch
     - cleared
   * - Stream-port flags
     - kept
     - kept
     - cleared
   * - m_axis register
     - kept, an offered beat stays offered until accepted
     - kept
     - cleared
   * - Registers
     - CYCLES, ROOT and COUNT cleared, STATUS bit 1 set during reset,
       ERROR.aborted set if a batch was running
     - CTRL and ERROR to reset values, so CTRL.enable is 0. CYCLES, ROOT
       and COUNT are kept in the core domain and keep their values
     - reset values
   * - AXI4-Lite
     - unaffected
     - ready signals low, an accepted access is lost
     - ready signals low

After a core reset alone the block closes what the neighbours still have
open. The held m_axis beat is sent first. If the output packet is still
open, one closing beat follows with the aborted flag and TLAST. If the input
packet was open, the input stage accepts and drops beats up to and including
the next TLAST. The batch-running flag clears when both are done, and only
then can a new batch start.

For example, the reset lands after the sort unit has sent 1,000 of 2,048
beats and the L2 port has taken 600 nodes, with beat 601 offered and
``m_axis_tready`` low. Beat 601 stays on the port through the reset. Once it
is accepted the closing beat is sent, the input stage drops beats 1,000 to
2,047, and ERROR.aborted is set.

After a ctrl reset alone the core finishes the batch in flight and, with
CTRL.enable at 0, takes no new one. An AXI4-Lite access that was accepted but
not answered is lost, so the AXI4-Lite master must be reset by the same
``ctrl_rst_n``. When both resets are asserted together the stream
neighbours are expected to be reset too, since the m_axis register is then
cleared with its beat.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - scan_en
     - test_mode
   * - func
     - core_clk 1.25 ns, ctrl_clk 2.5 ns
     - 0
     - 0
   * - shift
     - both 10 ns
     - 1
     - 1

Scan
----

Scan is full, so every flop is a scan flop. Chains stay within one clock
domain, and no chain ends on the first stage of a synchronizer. A partition
has four chains of 2,314 or 2,315 flops. The top brings out 43 chains:
chains 4k to 4k+3 run through partition k, chains 32 to 41 hold the top's
17,041 ``core_clk`` flops (1,704 or 1,705 each) and chain 42 its 44
``ctrl_clk`` flops. The top's chains are stitched after placement in bands across the
spine, east along one half of a band and back west along the other, so that
both ends of every chain lie at the west edge. Once the clock tree is built
each chain is reordered leaf by leaf, so that neighbours in a chain share a
clock buffer and the shift paths need few hold buffers.

In shift ``test_mode`` opens every clock gate and ``scan_en`` holds the macro
chip enables off, so that shifting writes no store. Neither signal is
registered at either level. A registered ``scan_en`` is itself a scan flop,
so on the first shift edge it loads its chain neighbour and the partition
leaves shift on the second edge. Both are buffered trees and are held
constant by case analysis in each mode.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and limits name
     - Clocks
     - Modes
   * - Partition
     - ``bvh_partition``
     - core_clk
     - func, shift
   * - Top
     - ``bvh_top``
     - core_clk, ctrl_clk
     - func, shift

.. list-table:: Partition ports
   :header-rows: 1

   * - Ports
     - Direction
     - Content
     - Bits
   * - ``leaf_*``
     - in
     - valid, index in the batch, ``d(i-1)``, ``d(i)``, box
     - 216
   * - ``ring_in_*``
     - in, credit out
     - valid, ring packet, credit
     - 252
   * - ``ring_out_*``
     - out, credit in
     - valid, ring packet, credit
     - 252
   * - ``node_*``
     - out, credit in
     - valid, node record in the output beat layout, credit
     - 258
   * - ``scan_*``, ``test_mode``
     - in, out
     - 4 chains in and out, scan_en, test_mode
     - 10
   * - ``core_clk``, ``rst_n``, ``segment_id[2:0]``
     - in
     - clock, synchronous reset, copy number tied at the top
     - 5

Every functional partition port is registered inside the partition, and its
partner in the spine is a register too. ``scan_en`` and ``test_mode`` are not
registered, and ``scan_in`` and ``scan_out`` are chain ends. The
partition's constraints give 60% of the period to the outside, which leaves
500 ps for the pin-to-register path inside. The credit depths across the
boundary are 4 for ring_in, 2 for the injection buffer and 3 for node
records (NODE_CREDITS).

Each node credit costs a 241-bit buffer entry for every partition in the
merge stops, so we keep the fewest credits that still leave 150 cycles of
margin to the batch bound. In the testbench three credits give 2,419 cycles
for random keys and 2,770 for the deepest crossing chain, a margin of 230.
Four give 2,382 and 2,723, and two give 2,565 and 2,903, which leaves only 97.

Floorplan
---------

Partition
~~~~~~~~~

A partition holds about 5,500 um2 of cells and 4,494 um2 of macros, about
10,000 um2 in all. At the starting utilization of 53% that needs about
18,900 um2, which we lay out as 161 x 118 um.

.. list-table:: Macros of one partition
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x64
     - 16.72 x 42.0
     - 6
     - 4,213
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 1
     - 281

The seven macros line the outer edge, away from the spine. Their pins are on
one side edge, so they stand in pairs (MY and R0) facing each other across a
pin channel. Together they take about 109 um of the 161 um edge and 42 um of
the depth, which leaves a band of about 76 um between them and the pin edge
for the logic. The leaf store is at the west end, where leaves arrive. The
node and pending stores sit in the middle, beside the exchange and union
logic. Pins are on the spine edge on M3 and M5, from west to east as
``leaf_``, ``ring_``, ``core_clk`` at the middle, ``node_`` and ``scan_``.

Top
~~~

The plan was 740 x 296 um, 2.5 to 1, from a partition of 161 x 118 um. The
trial placement uses the placed partition's abstract, which is 161.028 x
124.2 um, so the outline is 740.016 x 308.88 um (2.4 to 1). It is fixed at
RTL freeze from the partition's measured area.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - um
   * - Width
     - margin 2.05, west column 28.04, four partitions 4 x 161.03, three
       channels 3 x 11.92, east column 28.01, margin 2.05
     - 740.02
   * - Height
     - margin 2.16, south row 124.2, spine 56.16, north row 124.2, margin
       2.16
     - 308.88

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

At freeze we set the outline from the partition as measured after its clock
tree, hold repair and global route (run partition-route-1), not from the
synthesis estimate. The partition then holds 34,382 standard cells of
6,158.9 um2, 78.9 um2 of taps and 4,494.3 um2 of memories, 10,732 um2 in all,
which is 56.4% of its 158.87 x 119.88 um core. At 53% it needs a core of
20,249 um2. We keep the height, which the memory pairs and the pin band set,
and widen the core to 168.91 um (3,128 sites), so the partition becomes
171.072 x 124.2 um.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - um
   * - Partition width
     - core 168.912, margins 2 x 1.08
     - 171.072
   * - Partition height
     - core 119.88, margins 2 x 2.16
     - 124.2
   * - Top width
     - margin 2.052, west column 28.044, column pitch 3 x 183.024 (partition
       plus an 11.952 um channel), last partition 171.072, east column 28.0
       rounded up to the site, margin 2.052
     - 780.300
   * - Top height
     - margin 2.16, two rows 2 x 124.2, spine 56.16, margin 2.16
     - 308.88

The outline is 780.300 x 308.88 um (2.53 to 1) and die_area_um2 is 241,019.
The spine keeps its planned 56.16 um, since the top's global route, which
would measure it, has not run on the frozen netlist. The partition's
floorplan built this outline from run partition-place-4 to release 1.1.

Outline at 53%
^^^^^^^^^^^^^^

The freeze outline starts the partition at 47.8% of its core, because the
tree change of partition-cts-5 removed about 2,400 clock and hold buffers
after the outline was set. Sized again from the partition at its floorplan,
with 5,189 um2 of standard cells and taps and 4,494 um2 of memories
(9,683 um2, partition-route-6), 53% needs a core of 18,270 um2. The memory
row sets the width (seven macros, three pin channels of 11 um and an east
channel of at least 8.8 um, so at least 158.8 um), and the row and the logic
band above it set the height. A core of 160.056 x 114.48 um (2,964 sites,
424 rows) gives 18,323 um2 and 52.8%.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - um
   * - Partition width
     - core 160.056, margins 2 x 1.08
     - 162.216
   * - Partition height
     - core 114.48, margins 2 x 2.16
     - 118.8
   * - Top width
     - margin 2.052, west column 28.044, column pitch 3 x 174.096 (partition
       plus an 11.88 um channel), last partition 162.216, east column 28.0
       rounded up to the site, margin 2.052
     - 744.660
   * - Top height
     - margin 2.16, two rows 2 x 118.8, spine 56.16, margin 2.16
     - 298.08

The top is then 744.660 x 298.08 um (2.50 to 1), 221,968 um2 against the
224,000 of the limits, and the partition 19,272 um2 against 19,500 (the
sign-off counts 19,271). The spine keeps 56.16 um, at which the top's global
route on the frozen netlist (top-route-3) left no overflow. The flow builds
this outline from partition-route-8 on, which routed it with no violation
(runs/partition_route.rst). Release 1.1 and the releases before it keep the
freeze outline.

The north row holds P0 to P3 from west to east, mirrored (MX) so that their
pin edge faces the spine. The south row holds P4 to P7 from east to west,
unmirrored, with the pin edge facing the spine. The ring then runs from P7
to P4 along the south lane, up at the east end, from P3 to P0 along the north
lane and down at the west end, and every hop joins neighbours. The channels
between columns are 12 um wide and carry only power.

The west column holds the register block, the input stage and the reset
synchronizers, with the ``s_axis``, ``s_axil`` and scan pins on the west
edge and the clocks and resets at its south end. The east column holds the
output stage, with the ``m_axis`` pins on the east edge. The ring stops,
deal registers and merge stop of each column are placed beside that column's
partition pins.

Spine
~~~~~

The spine is the only horizontal route across the block, so we size it from
its wires.

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - From
   * - Deal bus
     - 217
     - box 192, two deltas 12, index 11, valid, last
   * - Ring, two lanes
     - 504
     - 2 x (250-bit packet, valid, eject)
   * - Output chain
     - 243
     - 241-bit node record, valid, ready
   * - Batch status, east to west
     - 18
     - done, closed, root reference
   * - Reset lines
     - 2
     - core reset, both resets
   * - Total
     - 984
     -

About 980 wires run on M4 and M6. Across 56 um there are 1,166 M4 tracks at
48 nm pitch and 875 M6 tracks at 64 nm, so the buses take about half of the
tracks and leave the rest for power straps and the local wiring of the spine
registers. Partitions are crossed only on M7.

Clock tree
----------

The ``core_clk`` trunk runs north in the west column to the spine and then
east as a balanced tree with one tap per column, about 900 um from the port
to the east column. Each tap feeds the clock pins of the north and south
partitions, which face each other across the spine, and that column's spine
registers. The west and east columns hang on branches matched to the same
latency. The trunk uses LVT buffers (BUFx12f and BUFx16f) on M6 and M7 at
double width and spacing. SRAM clock pins hang on the register tree.

.. list-table:: Insertion delay at SS (planned)
   :header-rows: 1

   * - Part
     - ps
   * - ``core_clk`` port to partition clock pin
     - 320
   * - Partition clock pin to register
     - 210
   * - Total
     - 530
   * - With 5% derate
     - about 560
   * - Limit
     - 595

.. list-table:: Skew across the hierarchy (planned)
   :header-rows: 1

   * - Part
     - ps
   * - Inside a partition
     - 40
   * - Between partition clock pins
     - 30
   * - Between top and partition registers
     - 30
   * - Total, against the limit of 100
     - 100

``ctrl_clk`` has a small tree in the west column. Its root is delayed to
meet the core tree's latency at the register block within 30 ps, so the
synchronous paths between the domains see the two clocks aligned.

Power
-----

Static IR drop is limited to 2% per rail. Since the drops of the two levels
add, we give 0.5% to a partition and 1.5% to the top (3.5 mV and 10.5 mV at
the 0.7 V nominal supply). Partitions bring their supply out as M6 straps.
The top's M7 straps land on them, and M8 and M9 form a mesh fed at the
cluster's bumps, assumed on a 50 um grid.

The top carries about 337 mA at 236 mW, or about 3.5 mA for each bump of a
rail, and 10.5 mV then allows only about 3 ohm from a bump to the cells.
The mesh therefore takes the kit's widest M8 and M9 straps (2 um) with one
strap of each rail every 8 um, so that a 25 um bump pad covers three straps
of its net, and the M7 straps stand every 5.4 um, the pitch of the
partitions' M6 straps. A first grid of 1.6 um straps every 25 um with M7
every 10.8 um dropped 6.07% (top-signoff-1), most of it in the mesh, and
this grid drops 0.65% on VDD and 0.94% on VSS (top-signoff-3,
runs/top_grid.rst).

For IR analysis each fakeram_256x64 draws 2.5 mW and each fakeregfile_128x64
2.0 mW, which is 17 mW of macro power in a partition and 136 mW in the
block.

Size and Vt
-----------

ASAP7 has no flop with an enable, so a register that holds its value costs
a mux unless its group has a clock gate. We gate the FIFO entries, the delta
registers and the port registers by group, which saves about 7,000 muxes in
a partition. The top's m_axis beat register is the exception. Its load
follows m_axis_tready within the cycle, and a clock gate's clock runs about
230 ps ahead of the registers it gates, more than the 625 ps port budget
leaves, so that register holds through muxes.

.. list-table:: Partition flops (estimate)
   :header-rows: 1

   * - Group
     - Flops
   * - Pipeline stages
     - 1,200
   * - FIFOs (node FIFO 8 x 241, ring_in buffer 4 x 250, ring FIFO
       2 x 250, recirculation 5 x 238)
     - 4,600
   * - Delta registers (256 x 6)
     - 1,500
   * - Occupancy and waiting bits
     - 512
   * - Port and macro registers
     - 2,000
   * - Total
     - about 9,800

With about 15,000 logic cells a partition comes to about 25,000 cells,
against the 24,000 planned. After
the clock tree, hold buffers on the 588 macro inputs (74 on each
fakeram_256x64 and 144 on the fakeregfile_128x64) add up to 3,000 cells,
because every corner needs about 50 ps of hold delay there. The outline at
freeze counts them.

.. list-table:: Top cells and flops by unit, synthesized, NODE_CREDITS = 3
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - What sets the size
   * - Merge stops, 4
     - 15,059
     - 8,152
     - Two buffers of NODE_CREDITS records for the column's partitions, a
       two-entry skid buffer for the west stream (columns 1 to 3) and the
       241-bit output register. A partition record stores 232 bits, since
       bits 15 to 11 of the node index and 14 to 11 of the left reference
       are always 0. Most of the logic is the one-hot head select of each
       buffer and the three-way output select, one or two cells a bit.
   * - Ring stops, 8
     - 17,469
     - 6,096
     - 762 flops each: the 252-bit slot register (packet, valid, eject),
       the two-entry injection buffer of 250-bit packets and the credit
       counters. The slot takes the passing packet, the buffer head or the
       ring_out port, a three-way select on every bit.
   * - Deal registers, 4
     - 1,824
     - 900
     - The 217-bit leaf bus register of each column and its stages of the
       reset lines, padded more in the nearer columns (222 to 228 flops)
   * - Input stage
     - 2,220
     - 967
     - The beat's key and box are held three times on the way to the deal
       bus (s_axis register, held beat, delta stage), and the delta unit
       adds the 43-bit xor and leading-zero count
   * - Output stage
     - 2,386
     - 794
     - Two-entry skid buffer and m_axis register of 241 bits each, the beat
       count and the closing beat
   * - Register block
     - 248
     - 42
     - AXI4-Lite slave on ctrl_clk. CYCLES, ROOT and COUNT are kept in the
       reset unit.
   * - Reset
     - 480
     - 134
     - Synchronizers, the equal-depth reset distribution, the batch-running
       flag and the batch record (cycles 32, root 16, count 12 bits)
   * - Top level
     - 21
     - 0
     - Buffers and tie cells between the units
   * - Total
     - 39,707
     - 17,085
     -

The counts come from the synthesis report of the top at this RTL
(hierarchical, one module per unit instance). The top level's 21 cells
include the eight partitions. The output stage holds its m_axis beat
register through muxes (see above), and the reset unit's 134 flops include
the eight-cycle history of the both-resets line.

The top was planned at 16,000 cells, and the estimate from the record widths
was 18,800 flops with about 26,000 cells. The flops come out close to that
estimate, but the buffers' select logic and the fan-out buffers take more
than one cell for every flop, so the top is about 2.5 times its plan. More
than four fifths of it are the merge and ring stops.

Flops are RVT. Logic and the clock tree may use LVT. RVT must be at least
30% of the standard cells at each level, and in a partition the flops alone
give about a third once the hold buffers are in. A Vt recovery step after
routing swaps LVT cells with positive slack back to RVT to keep the share.
No SLVT cell is used at any level, and the technology setup removes the SLVT
libraries and LEF from the kit before any step runs.

Verification
------------

The reference model runs the algorithm sequentially and gives the node set,
which is fixed by the keys while the output order is free. Two Murphi models
come before the exchange RTL. One covers the pending-slot protocol with
local and ring climbers, the other covers the C1 to C3 pipeline cycle by
cycle with its forwarding. A cycle model of the pipeline, ring and merger
gives the batch time for random keys and for the deepest crossing chain
before the ring RTL is written. The self-checking testbench is written from
*Jointer-BVH interface* alone, checks node sets against its own model of the
algorithm and reports the cycles of a 2,048-primitive workload. RTL
assertions in the partition check the leaf launch and forwarding rules, and
a scan shift simulation runs through every chain.

Risks
-----

* The clock must cross about 900 um to the far partitions and the east
  output registers without SLVT buffers.
* The spine is the only horizontal route and is sized from its wire count,
  with half its tracks left.
* The deepest crossing chain brings the batch within about 300 cycles of
  the bound. A second ring direction is the fallback.
* LVT used for timing competes with the RVT share, which the flops alone
  only just meet in a partition.
* fakeram pins need hold buffering, and its views are typical-only, so
  figures that rest on them are estimates.
* The top's size is set by the merge and ring buffers, and at about 39,000
  cells it is more than twice the planned 16,000 (see Size and Vt).
