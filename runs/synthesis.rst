Partition synthesis
===================

We synthesise bvh_partition at the slow corner (SS, 0.63 V, 100 C) with RVT
flops and RVT or LVT logic, no SLVT view present, and a 1,250 ps target for
ABC. The units keep their own hierarchy and everything below them is
flattened into them. The count below is from::

   make partition-synth
   python3 flow/common/synth_table.py build/bvh_partition/reports/synth_stat.json \
       build/platform/asap7/lib/NLDM/fakeram_256x64.lib \
       build/platform/asap7/lib/NLDM/fakeregfile_128x64.lib

The make target writes the same table to
``build/bvh_partition/reports/synth_modules.rst``. Areas are Liberty areas in
um2, flops are plain DFFHQNx1 before the scan swap, and clock gates are the
ICGx1 cells that the RTL instantiates.

==================  ======  =====  =====  ===========  ==========
module              copies  cells  flops  clock gates  area (um2)
==================  ======  =====  =====  ===========  ==========
leaf_loader         1       8696   2269   264          1332
node_emitter        1       3799   2086   9            793
ring_port           1       4143   1771   7            736
climb_arbiter       1       3621   1528   6            679
climb_exchange      1       4550   1324   10           624
climb_union         1       2521   278    1            275
bvh_partition       1       14     4      0            2
total                       27344  9260   297          4440
fakeram_256x64      6                                  4128
fakeregfile_128x64  1                                  275
==================  ======  =====  =====  ===========  ==========

Of the 27,344 cells, 25,166 are RVT and 2,178 LVT (8%). The 9,260 flops are
close to the 9,000 of the specification's size estimate, and the 27,344 cells
are 14% over its 24,000. Besides the flops, the largest groups are 3,777
inverters, 2,671 buffers and 1,584 AO21 cells.

Why the wrappers are flattened
------------------------------

The first synthesis kept every module, the register and clock gate wrappers
too. It gave 35,412 cells and 4,858 um2, of which ``gated_register`` alone
(288 copies) held 17,298 cells for 8,649 flops. ASAP7's plain flops have a QN
output only, so dfflibmap adds an inverter after every flop. Inside a
288-flop wrapper ABC has no logic to fold that inverter into, so all of them
stayed. With only the six units kept (``synth_keep_modules`` in
``flow/bvh_partition/synthesis.tcl``) the same RTL gave 28,693 cells and
4,561 um2. The table above is from a later RTL with the same script.

============================  ======  ==========  =====
hierarchy                     cells   area (um2)  flops
============================  ======  ==========  =====
every module kept             35,412  4,858       9,241
units kept, wrappers flat     28,693  4,561       9,238
============================  ======  ==========  =====

Segment size
------------

L stays at 256 leaves a segment. At 27,344 cells the partition is already
14% over its 24,000, so a larger L would move it further away, and the
256-word memories and the 128-word pending store hold exactly 256 leaves and
256 slots. A smaller L would bring the cell count down (the delta registers
and occupancy bits scale with it) but misses its own batch bound: the cycle
model gives 1,554 cycles for the deepest crossing chain at L = 128 against a
bound of 1,500, because the tail does not shrink with L (model run record,
Cycle model).

Top level
---------

The top synthesizes to 43,423 cells (``make top-synth``, RVT 96%) against
16,000 planned and a 32,000 ceiling for its own logic. Its flops sit mostly
in the merge stops (four records of 241 bits a partition) and the ring
stops' injection buffers (two packets of 250 bits a stop). The node credit
trial in the run records shows why the merge buffers stay at four records.
