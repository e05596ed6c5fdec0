Models before the exchange and ring RTL
=======================================

We ran the reference model, the cycle model and the two Murphi models with
``make model`` (the ``model`` target of ``model/model.mk``). Everything passed.
The single ring direction keeps 291 cycles of margin in the deepest crossing
chain at L = 256, so the ring RTL can be written with one direction. The tool
versions were Python 3.11, rumur 2025.02.02 and gcc 12.4 (``-O2 -mcx16``), and
the Murphi checkers ran on 4 threads. The whole target, mutants included,
takes about 5.5 minutes.

Reference model
---------------

``python3 model/bvh_reference.py --self-test`` passes its 10 tests (the
four-key example of Jointer-BVH interface, The tree, then n = 1, 2 and 3,
equal keys, a tie, 200 unsorted batches, order independence, full random
batches, NaN, signed zeros and subnormals, and the deep chain). With
``--tie-to-right`` the tie test fails, as it must::

   FAIL test_tie_rule: line 390: assert shape(build([0, 1, 0], leaf_boxes(3))) == {
   9 passed, 1 failed

Ties occur only in unsorted batches. For sorted, distinct augmented keys,
``d(i) = d(i+1)`` is impossible, so a sorted batch never exercises the tie rule.
Keys 0, 1, 0 give ``d(0) = d(1) = 32``, and leaf 1 must go to node 0.

``python3 model/bvh_reference.py --deep-chain tests/cases/deep_chain.hex``
writes the deepest crossing chain. A run of equal keys from leaf 1,791 to leaf
2,031 puts its top node at 1,791 in P6 (the index bits of 1,791 end in eight
ones), so the core's right part, which holds most of P7's leaves, crosses to
P6 once. Above it, 32 key levels alternate between nodes 2,031 to 2,046 in P7
and 1,790 to 1,775 in P6, with deltas 32 down to 1. That is 33 crossing
levels, 17 of them P7 to P6 (1 hop) and 16 of them P6 to P7 (7 hops). We tried
the same chain at other boundaries, and the one between P6 and P7 is the
worst, because only P7's core finishes late.

=========== ====================== ======= =========================
boundary    crossing levels        depth   cycles (one direction)
=========== ====================== ======= =========================
P0 and P1   33                     41      2,389
P4 and P5   33                     41      2,372
P5 and P6   33                     41      2,453
P6 and P7   33                     41      2,709
=========== ====================== ======= =========================

Random keys (seeds 1 and 7) give 8 crossing levels and a depth of 14 to 15.

Cycle model
-----------

``python3 model/cycle_model.py --leaves 128,256,512 --rings 1,2`` runs 10
random sorted batches (``random.Random(seed)``, seeds 1 to 10, 32-bit keys)
and the deepest crossing chain, and checks every node set against the
reference model. The parameters are those at the top of the file:

=================================== =====================================
parameter                           value
=================================== =====================================
input stage, beat to column 0       4 cycles, then 1 a column and 1 port
level inside a partition (C2 to C2) 5 cycles
crossing level (C2 to C2)           8 + h cycles
node FIFO, ring FIFO                8, 4 entries
ring_in, stop injection             4, 2 entries
node credits, west merge input      4, 2 entries
credit return                       1 cycle
output merger                       1 cycle a column, 1 output stage
=================================== =====================================

A crossing level is C3, C4, C0 and C1 at the source, the ring_out register,
h slots, the ring_in register, C1 and C2 at the owner. The slot that a packet
is injected into is its first hop, and a packet passes straight through an
empty injection buffer. We measured the chain at 15 cycles for each P6 to P7
level and 9 for each P7 to P6 level.

Our first version kept every packet one cycle in the injection buffer, which
gave 9 + h a crossing level. The specification counts the straight path, and
the model now follows it:

============================ ============ ============
deepest chain, one direction 9 + h        8 + h
============================ ============ ============
L = 128                      1,587        1,554
L = 256                      2,742        2,709
L = 512                      5,050        5,017
============================ ============ ============

===== ======= ============== ======== ======= ======== =======
L     rings   workload       cycles   bound   margin   tail
===== ======= ============== ======== ======= ======== =======
128   1       random mean    1,212    1,500   288      188
128   1       random worst   1,221    1,500   279      197
128   1       deepest chain  1,554    1,500   -54      530
128   2       deepest chain  1,458    1,500   42       434
256   1       random mean    2,365    3,000   635      317
256   1       random worst   2,371    3,000   629      323
256   1       deepest chain  2,709    3,000   291      661
256   2       deepest chain  2,613    3,000   387      565
512   1       random worst   4,689    6,000   1,311    593
512   1       deepest chain  5,017    6,000   983      921
512   2       deepest chain  4,921    6,000   1,079    825
===== ======= ============== ======== ======= ======== =======

Cycles run from the first input beat to the last output beat, both included,
and the tail is what follows the last input beat (cycles minus 8L). A second
ring direction does not change the random figures. The random worst cases
were seeds 4, 7 and 9 for L = 128, 256 and 512.

The chain itself costs about 393 cycles at every L (17 levels of 9 and 16 of
15), and it starts when P7's core completes, near cycle 2,318 at L = 256. So
the tail does not shrink with L. At L = 128 the deepest chain misses its
1,500-cycle bound by 54 cycles with one ring direction and passes by only 42
with two, which confirms that L stays at 256. Random keys end near 2,370
cycles, about 100 cycles earlier than the specification's estimate of 2,470,
and the deepest chain ends at 2,709 against the estimated 2,700. At L = 512
the batch has 4,096 leaves, and the model then uses a 12-bit index in the
augmented key.

With the two register slices that a level may still take (7 cycles a level)
the deepest chain at L = 256 reaches 2,788 cycles, and with 2 more cycles a
crossing as well it reaches 2,854, a margin of 146, just short of 150. A
second direction would then bring it to 2,758. So the RTL should keep a
crossing level within 8 + h plus the two slices, and the cycle model must be
rerun with the measured latencies.

At most 3 climbers were on the ring path at once in the random batches and 1
in the chain, and no stop ever refused a packet.

``python3 model/cycle_model.py --leaves 256 --rings 1 --require`` passes
(smallest margin 291). With ``--leaves 128`` the same check fails, as it
must, with a margin of -54.

Pending-slot model
------------------

``model/murphi/pending_slot.m`` has six leaves in three partitions of two, so
five nodes, with nodes 0 and 1 (and 2 and 3) sharing a pending-store word. A
ring of three slots (one a stop) carries climbers from P2 to P1 to P0 to P2.
Buffers are one entry each (ring FIFO, injection, ring_in) and the node FIFO
holds two. The start states are all 42 tree shapes over six leaves. The
checker explored 943,985 states in 116 s with no error. Its checks are:

* ownership: a slot is parked once and merged once, from the other side
* data: each merge gives the expected range, children and outer deltas, and a
  parked slot always holds its first child's far end and reference
* order: any rule may fire at any time, so every arrival order is covered
* deadlock: from every reachable state a state with every climber absorbed is
  still reachable (a rumur liveness property)
* live climbers cover disjoint ranges, and there is at most one climber a
  segment boundary on the ring path (a climber crossing boundary B holds leaf
  B)
* the ring path is never full

Covers were hit for a refused packet going round (6,992 states), two packets
on the ring (4,405) and both slots of one word parked (33,053).

The buffer sizes of the design can never all be full. Because at most one
climber a boundary can be on the ring path, at most 7 are on it at once (an
earlier draft of Ring progress allowed 14), at most 2 can be bound for one
partition and at most 2 can leave one partition. A ring_in buffer of 4
therefore never refuses a packet, and the ring never goes round in the real
design. The ring slots (8), injection buffers (2 each) and ring FIFOs (4 each)
each hold at least as many climbers as can reach them.

Exchange pipeline model
-----------------------

``model/murphi/exchange_pipeline.m`` runs C1 to C3 cycle by cycle for four
nodes in two pending-store words. The occupancy bits are registers, the
pending store is a 1R1W macro whose read gives unknown data when a write to
its word is in the same cycle, and the node store is written when a child
parks and read when the second arrives. Each cycle one child (of any node,
not yet sent) or nothing enters C1. Writes are of the whole word, built from
the writer's own forwarded read, and a C2 read takes the whole word from the
write issued one cycle before when the word matches. There is no stall. The
checker explored 38,905 states in 1 s with no error, and covers were hit for
siblings back to back (3,400 states) and for nodes p and p xor 1 back to back
(5,760).

Counterexamples
---------------

Each of these came from a model with one rule broken. ``make model`` builds
all of them again and fails unless each one is caught. The safety errors are
found within 7 s (the state counts at the error vary from run to run with 4
threads), and the lost packet only after the full search.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Broken rule
     - Case
     - Rule that follows
   * - C2 forwards only from a write to the same slot
     - Child 0 enters C1 at cycle 1 and child 2 (node 1) at cycle 2. In cycle 3 child 0 parks at node 0 and writes word 0 while child 2 reads word 0. Child 2 gets unknown data, is not forwarded, parks and writes {unknown, 2}, and node 0's parked child is lost.
     - A reader takes the whole word from any write to its word in the previous cycle.
   * - The writer builds its word from the macro data
     - Children 2 and 0 back to back. Child 0 gets node 1's slot by forwarding but writes the other half from the macro read, so node 1's parked child is lost.
     - The write is built from the forwarded word.
   * - No forwarding
     - Children 0 and 3 back to back, with the same loss.
     - As above.
   * - A parked slot keeps the near end
     - A left child parks p, the near end of its range, and the merged range is wrong.
     - The slot holds the far end and the outer delta beyond it.
   * - A stop ejects any packet when its ring_in has room
     - Deltas 1, 4, 3, 4, 2. Node 1's climber [1, 2] leaves P0 for node 2 in P1 and passes the P2 stop first, which takes it.
     - A stop ejects only packets whose parent its partition owns, and a partition checks p of every arrival.
   * - A refused packet leaves the ring (935,789 states, 130 s)
     - Deltas 1, 5, 4, 3, 2. Node 1's climber [1, 2] reaches the P1 stop while leaf 4's packet fills P1's one-entry ring_in. It is refused and lost, and the liveness check fails.
     - A refused packet goes round again.

While writing the pending-slot model we first used two partitions of four
leaves. The two ring mutants then passed unnoticed (301,266 states, 22 s),
because with one boundary only one climber can be on the ring, so no packet
passes a foreign stop or meets a full ring_in. That led to three partitions
and to the one-climber-a-boundary rule above. We also found that rumur counts
a cover that is never hit as an error and then reports no liveness result, so
a mutant must keep the covers reachable.

These should become bench tests: the two children of one node in consecutive
cycles, nodes p and p xor 1 in consecutive cycles (both in either order), and
the deepest crossing chain. The bench should also assert that every ring_in
packet's p is owned by its partition and that a stop never refuses a packet.
The go-round path therefore cannot be reached in the RTL at these depths and
is checked only by the model.

Decisions in the models
-----------------------

* A ring arrival needs only a node credit at C0, since it never goes back to
  the ring. Leaves and recirculating climbers need a node credit and a ring
  FIFO credit.
* A merge does not write the pending store. Clearing the occupancy bit frees
  the slot, and the stale word is never used.
* The ring FIFO depth is not given in the specification. We took 4 entries,
  the most climbers that can leave one partition at once.
* The pending-slot model takes the partition as an admission step and one
  atomic parent and exchange step, with no priority at C0. That allows more
  orders than the RTL, not fewer.
* Tree shapes come from deltas set to depth plus one, which never tie. The
  tie rule is checked by the reference model only.
* Boxes are not in the pending-slot model. Its data are ranges, references
  and outer deltas, and the exchange pipeline model carries the node store.
* In the exchange pipeline model, children enter in any order and with any
  spacing, which includes orders that the real pipeline cannot make. Macro
  contents start unknown, because they are never reset, and any use of an
  unknown value is an error.
* The liveness check is reachability of the end state from every state. It
  does not assume fairness, so it would not catch a schedule that starves a
  climber for ever while another path still exists.

Not checked
-----------

The cycle model's latencies are the plan's, not the RTL's. The merger's
round-robin and the credit return delay are simplified, and m_axis_tready is
held high. The Murphi models are at reduced sizes (six leaves, one-entry
buffers) and leave out C0 priority, the recirculation buffer depth and the
output merger. The pending-slot model does not model the same-word macro
hazard, which the exchange pipeline model covers.
