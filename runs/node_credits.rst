Node credits against batch time
===============================

The top synthesizes to 43,423 cells, well above the 16,000 of the plan. Most
of its flops sit in the merge stops, which hold NODE_CREDITS records of 241
bits for each partition (7,712 flops at 4 credits), and in the ring stops'
injection buffers (4,000 flops at RING_OUT_DEPTH = 2). We tried fewer node
credits to see what the batch time gives back.

Each trial built the testbench and RTL with Verilator, with only
NODE_CREDITS changed in a copy of the package under build/, and ran the
workload and deepest-chain runs.

=============  ==================  =======================  ===============
NODE_CREDITS   workload cycles     deepest chain cycles     result
=============  ==================  =======================  ===============
4              2,382               2,723                    all runs pass
3              none                none                     node 0 sent twice
2              2,565               2,903                    runs pass
=============  ==================  =======================  ===============

With two credits the partitions wait for credits in the load window, and
the deepest chain keeps only 97 cycles of margin to 3,000, below the 150
that the batch timing needs. We keep 4 credits and carry the top's size as an
open item.

Three credits give a duplicated node. The credit counter or the merge
buffer assumes a power-of-two depth, which is a latent fault of the RTL at a
depth that is not used. It is listed as open and not fixed yet.
