Top clock trees and scan chains
===============================

These runs took the placed top through its clock trees. The partitions
were read through views written from the partition's clock-tree stage
(4_cts, estimated parasitics), because the routed partition was not ready;
their clock_tree_path arcs put 305 to 366 ps between a partition's clock
pin and its flops at SS.

Scan chains
-----------

The first stitching cut the top's flops into chains by x, so that chain 41
ran in the east end of the spine and its scan output crossed the block.
With a fifth of the period outside, that output missed setup by 271 ps at
placement::

    scan_out[41] (output)                 960.0 1231.0 -271.0 (VIOLATED)

The chains now run in bands across the spine, east along one half of a band
and back west along the other, so both ends of every chain lie at the west
edge. The worst scan output at placement became the partition chain out of
u_partition_3 (-36.6 ps, ideal clocks). The chains are 10 of 1,889 to 1,890
``core_clk`` flops and one of 44 ``ctrl_clk`` flops.

Trunk and tree
--------------

The trunk runs from the ``core_clk`` pin north through the west column to
the spine and then east to the block's middle, seven BUFx16f (LVT) 100 um
apart, with 308 ps at the last trunk buffer. The tree builder works below
it on the listed nets only (the trunk's last net, ``ctrl_clk`` and the 65
gated nets), so that it keeps the trunk as built. Two tool faults came up
on the way: the builder stops with CTS-0118 on its dummy loads, which are
switched off, and it does not find a net in ``-clk_nets`` whose name has an
escaped bracket when the list is passed as a Tcl list (CTS-0056), so the
names go in as one plain string.

The builder treats the eight partitions and the top's clock gates as
macros with insertion delay. It built a separate register tree and delayed
it with a chain of 21 BUFx16f (about 420 ps) to meet the partitions, and
the arrival at the top's flops came out like this (run top-cts-1, SS,
estimated parasitics, flops counted in 100 ps bins):

.. list-table::
   :header-rows: 1

   * - Unit
     - Arrivals
   * - deal registers
     - 600 to 700 ps
   * - input stage
     - 600 to 700 and 1,000 to 1,100 ps
   * - merge stops
     - 1,000 to 1,100 ps (9,800 flops)
   * - ring stops
     - 600 ps and 1,000 to 1,100 ps
   * - partition flops (pin plus 335 ps inside)
     - 850 to 950 ps

The top's gated branches sit about 100 ps after its free flops, and the
deal registers and part of the ring stops hang on the macro tree ahead of
the delay chain. Leaf balancing then delays every early leaf driver,
counting a partition's clock pin with the 335 ps inside it. Its first
version let the target move with each pass and overshot: three passes took
the target from 1,142 to 1,697 ps with 22,363 buffers. With the target fixed
on the first pass and a step of one buffer's delay (run top-cts-2):

.. list-table::
   :header-rows: 1

   * - Pass
     - Leaves delayed
     - Arrivals at leaves
   * - before
     - 
     - 615 to 1,160 ps
   * - 1
     - 744
     - 1,055 to 1,305 ps
   * - 2
     - 317
     - 1,112 to 1,331 ps
   * - 3
     - 12
     - 

That run added 4,757 delay buffers. ``ctrl_clk`` was 610 ps ahead of
``core_clk`` at the register block and took 23 BUFx4 at its root to meet it
within 21 ps.

What this leaves
----------------

Latency at the top's flops of 1.1 to 1.3 ns is twice the specification's
595 ps, and about 220 ps of spread is more than its 100 ps of skew. The
cause is structural: the builder's register tree waits on its macro tree,
whose gated branches it does not balance, and the trunk alone takes 308 ps
to the block's middle. The next step is an H-tree of our own from the
spine's middle with one tap per column, the partitions' clock pins and the
gates on matched branches, and leaf delay only for the remainder.
