ECOs on the routed databases
============================

Partition: clock gate copies (partition-eco-1, partition-eco-2)
---------------------------------------------------------------

The partition's sign-off run on partition-route-3 failed the clock slew at
TT, 95.9 ps against 60 on 423 of 9,260 flop clock pins. We listed every
clock gate with its flops' spread and its worst slew at TT on the final
SPEF. The failing pins all sit behind the delta-register gates that drive
their six flops directly, and the slew follows the spread of the flops
(half perimeter of their bounding box):

.. list-table::
   :header-rows: 1

   * - Flop spread
     - Gates
     - Over 60 ps
     - Worst slew at TT
   * - 20 to 30 um
     - 54
     - 0
     - 47.6 ps
   * - 30 to 40 um
     - 41
     - 1
     - 64.0 ps
   * - 40 to 50 um
     - 48
     - 13
     - 87.2 ps
   * - 50 to 60 um
     - 56
     - 49
     - 86.6 ps
   * - 60 to 70 um
     - 24
     - 21
     - 91.1 ps

A larger gate does not cure it (ICGx8DC still gave 69 ps in STA), so the
ECO in ``flow/bvh_partition/eco.tcl`` halves each gate's flops along the
longer side until every group spans at most 30 um, gives each further group
a copy of the gate on the same clock, enable and test enable, and moves the
original to its own group. On partition-route-3 that made 279 copies for 170
gates. The new cells were legalized with every other cell locked (449 cells,
largest move 4.7 um), and the 798 changed nets lost their wires.

The incremental global route took 17 minutes on one thread. Detailed
routing then stopped in its first pass, in both runs::

    [ERROR DRT-1231] Pin loader/_14370_/SE does not have access point

The second run kept two free sites on each side of every new or moved cell,
which did not change the failing pin. The pin belongs to a scan flop in the
loader whose net was not edited. The next step is to find the cell that
lands beside it, or to take that net's wires off as well and route again.
Until then ``make partition-eco`` is outside the chain to 6_final, the
partition keeps the partition-route-3 database, and the slew miss stays in
signoff/pending.

Top: setup and hold repair (top-eco-1)
--------------------------------------

On the extracted top (top-route-1) the worst setup path was the func budget
of scan_out[16] at -6.4 ps and hold -13.4 ps at FF. Repair with 10 ps of
setup margin resized seven cells on that path (+2.1 ps), and hold repair with
6 ps of margin added 147 buffers (421 at 10 ps). The resized cells were at
first locked during legalization and overlapped their neighbours
(DPL-0033), so ``eco_end`` now treats a cell whose master changed as moved.

The incremental detailed route of 297 nets then ended its first pass after
47 minutes with 2,769,281 violations, against 0 on the same database before
the ECO. We stopped it without finding the cause and did not keep the
script. The top's final stage reads top-route-1 with only the clone names
changed (below), and its setup and hold misses are listed in
signoff/pending.

Top: clone names
----------------

Repair had copied two merge-buffer clock gates under the names
``clone_1_u_merge_1/g_west...``. The timer reads the part before the slash as
a module that does not exist, so 133 pins of the final SPEF were not
annotated (STA-1648, STA-1650). ``flow/bvh_top/names.tcl`` turns the slashes
of those four names into underscores, and the final stage read every net.

A first attempt rebuilt the database from its DEF with the routed
partition's abstract, so that the ``macros`` check would compare the same
LEF. The DEF holds a flat netlist, every hierarchical name then failed the
same way, and hold read -53 ps, so that database was discarded.
