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

Repair ECO on both levels (partition-eco-3 to -6, top-eco-2 to -4)
-------------------------------------------------------------------

Sign-off on the routed levels left misses that the flow had met at global
route: hold at FF on a few scan links (partition -1.2 ps, top -4.7 ps) and
slew at SS on long wires (partition 331.6 ps on 18 loader pins, top
367.8 ps on 20 deal-bus pins). ``flow/common/eco_repair.tcl`` is now a
stage of both levels between the routed database and the final stage
(``5_4_eco``). It reads the routed database and its extracted parasitics,
runs ``repair_design`` with a 10% slew and capacitance margin and
``repair_timing -hold`` (partition 8 ps, top 10 ps of margin), legalizes the
new and resized cells with every other cell locked, takes the wires off
each net whose pins changed, and routes again (``flow/common/eco.tcl``).

On the routed databases the flow's timer read the misses that sign-off
read::

    partition-route-7: 5_4_eco_before: setup WNS 3.2 ps, TNS 0.0 ps, hold WNS -3.2 ps
                       5_4_eco_before: 18 slew and capacitance violations
    top-route-5:       5_4_eco_before: setup WNS 63.3 ps, TNS 0.0 ps, hold WNS -4.8 ps
                       5_4_eco_before: 20 slew and capacitance violations

Cause of the detailed-route blow-ups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version extracted the database in the ECO session itself, ahead
of the edits, as top-eco-1 had done. In partition-eco-3 (65 new cells, 128
nets to route again) the first pass of detailed routing then read 775,784
violations at 40% and 1,249,409 at 60%, the same blow-up as top-eco-1's
2,769,281. The final stage already notes that extraction drops the router's
patches from the wires in memory: the router then starts from wires that
have lost their patches everywhere. Extraction now runs in a session of
its own (``flow/common/extract.tcl``), and the ECO session reads its SPEF,
saves the database before it extracts the result, and routes nothing after
that. With that change the same partition ECO read 0 violations at 10% and
20% of the first pass, and the top ECO 24 at 10%.

DRT-1231
~~~~~~~~

Both levels then stopped in the first pass with a pin without access
point, on a scan flop's SE pin::

    [ERROR DRT-1231] Pin loader/_14667_/SE does not have access point      (partition-eco-4 to -8)
    [ERROR DRT-1231] Pin u_merge_3/_7073_/SE does not have access point    (top-eco-5 and -6, on top-route-6)
    [ERROR DRT-1231] Pin u_merge_0/_5462_/SE does not have access point    (top-eco-3, on top-route-5)

A retry in the same session (``eco_detailed_route``: the pin's net loses its
wires and the route starts again) passed the pin each time. In
partition-eco-5, whose edits also resized 137 clock gates, the second
attempt later stopped on ``loader/_15326_/SI``. We first took the failing
pins for victims of the new cells beside them, and routed again every net at
the pins of the cells within 3 um and one row of a new cell, SE and SI nets
at any fanout (partition-eco-7 and -8: 1,598 and 1,980 nets instead of
128). The same pin failed again, so that was not the cause, and the change
was dropped. Routing in a session of its own, from the saved database
after the edits (``flow/common/eco_route.tcl``, partition-eco-9 and
top-eco-7), failed on the same pins in its first attempt as well. The
failing net of the partition, ``net3268``, is an old net: the loader's scan
enable from the placement buffer ``place3268`` to 29 SE pins, routed and not
edited, and no new cell stands within 2 um of ``loader/_14667_``. We did not
find the cause. The retry, in which that net loses its wires and is routed
again whole, passes the pin, so the ECO keeps it, at the cost of one
partial pass (about 6 minutes at the partition, 17 at the top).

Partition: detailed route stuck at 279 violations (partition-eco-9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 8 ps of hold margin and 10% of slew margin, repair on partition-route-7
added 60 hold buffers and 5 slew buffers (65 new cells, 128 nets to route
again). The second attempt of detailed routing went 805, 343, 310, 281,
280 and then stood at 279 or 280 violations for the other 60 passes,
most of them taking under a second. The violations (126 shorts, 93
end-of-line keep-outs, 26 spacing and the rest on cuts, 134 of them on M2)
sit on the nets that repair had split and their neighbours in the loader
patch: the loader's 52-pin net ``loader/net2685`` and its new parts
(``net6903``, ``net6904``, ``loader/net6905``) and the scan enable nets
``net2311`` and ``net2302``. The router ended without an error, so the
repair stage now fails on any violation left in its report; partition-eco-9
would have stopped there with 279.

All 18 slew pins hang on ``loader/net2685``, driven by the placement buffer
``loader/place2685`` (BUFx6f, RVT). In the timer on partition-route-7's
SPEF at SS its farthest load read 331.6 ps, and with the driver swapped in
place: BUFx8 RVT 311.7, BUFx10 298.8, BUFx12f 290.1, and in LVT BUFx6f
313.7, BUFx8 298.0, BUFx12f 281.6 ps. The kit's RVT and LVT twins differ
only in their implant layers (the LEF macros differ in the RVTN/RVTP and
LVTN/LVTP obstructions alone), so the LVT BUFx6f needs no move and no new
wire. The partition's ECO now swaps the driver of each slew miss to its LVT
twin before repair (``eco_vt_swap``) and keeps 4 ps of hold margin, twice
the gap between the flow's timer (-3.2 ps) and sign-off (-1.2 ps) on the
routed partition.

With the swap (partition-eco-10) the 18 slew pins read 0 violations before
repair. Repair with its 10% margin still put 4 buffers on 4 loader nets,
and hold repair at 4 ps added 8 buffers (12 new cells, 23 nets to route
again). The first attempt stopped with DRT-1231 on the same pin, and the
second went 776, 314, 293 and then 283 violations for the other 61 passes.
The stage failed on them, as it now must. The nets with the most violations
were again the loader's select nets (``loader/net2688`` 65 times,
``loader/net2685`` 39) and the scan enables ``net2302`` and ``net2311``.

Top: repair ECO on top-route-6 (top-eco-5 to -7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On top-route-6 the flow read setup +25.0 ps, hold -0.1 ps at FF and 40
slew lines (the A inputs of u_merge_2 cells, up to 350.4 ps). Repair found
15 slew violations and put 8 buffers on 15 nets, among them the reset
distribution of ``u_reset``, and hold repair at 10 ps added 28 buffers (36
new cells, 71 nets). Detailed routing stopped twice with DRT-1231
(``u_merge_3/_7073_/SE``, then ``u_ring_stop_2/_3273_/SE``), and the third
attempt went 918, 512, 499 and then 487 violations for the other 61
passes: 317 shorts, most on the reset nets that repair had split
(``u_reset/net24894`` 78 times, ``net24895`` 58, ``u_reset/net15017`` 54)
and on VDD. In the timer that database read setup +25.0 ps, hold +10.0 ps
and one slew line (place15065/Y, 323.6 ps), so the edits themselves did
what they were meant to.

What the five routes show
~~~~~~~~~~~~~~~~~~~~~~~~~

In every run the passes after the fourth took under a second and changed
nothing, and the violations left sat on the large nets that
``repair_design`` had split on the routed database (loader select nets,
scan enables, resets), not on the hold buffers. The repair stage is
therefore outside the chain to 6_final on both levels (``make
partition-eco-repair``, ``make top-eco``), and the final stages read the
routed databases as before (partition-route-7 and top-route-6). The next
trial keeps the parts that need no new wire or only short ones: the LVT
twin for each slew driver, and hold buffers alone, with no buffering by
``repair_design``.

Repair ECO with Vt swaps after the route (partition-eco-11 to -14, top-eco-9)
-----------------------------------------------------------------------------

The next four partition runs took the buffering by ``repair_design`` out
and kept its parts one at a time, on partition-route-7 and its extracted
SPEF, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Edits before the route
     - Nets routed again
     - Detailed route
   * - partition-eco-11
     - LVT twin for the loader's slew driver, 8 hold buffers at 4 ps
     - 16
     - 398, 198, 173, then 164 for 60 passes
   * - partition-eco-12
     - 8 hold buffers at 4 ps
     - 16
     - 104, 59, 51, then 44 for 60 passes
   * - partition-eco-13
     - one hold buffer at 0.5 ps, the two Vt swaps made and undone
     - 2
     - 327, 154, 129, then 126 for 60 passes
   * - partition-eco-14
     - one hold buffer at 0.5 ps, the two Vt swaps chosen after the save
     - 2
     - 11 in the first pass, then 0 (27 minutes)

Each run first stopped with DRT-1231 on ``loader/_14667_/SE`` and passed it
in the second attempt, as before. The remaining violations pointed at two
separate causes:

* New cells in the loader patch do not route. The flow's timer reads hold
  below 4 ps on eight endpoints, seven of them loader registers, and their
  buffers left 44 violations on the loader nets around them
  (``loader/_00716_`` 12 times, ``loader/net6905`` 11). At 0.5 ps of
  margin only the scan_in[2] link to ``ring/_5576_/SI`` gets a buffer
  (flow -3.2 ps, sign-off -1.2 ps), outside the loader.
* A changed master makes the router take up the cell's nets again, even
  for a twin with the same pin shapes. With the LVT twin of
  ``loader/place2685`` the violations sat on its output net
  ``loader/net2685`` (52 pins) and its input net ``loader/net2688``: 120
  of 164 in partition-eco-11. partition-eco-13 swapped the master back
  before saving, and the router still took up both nets (126 of 126).
  Without any swap (partition-eco-12) neither net had a violation.

So the Vt swaps are chosen after the repair session has saved its
database, written to ``5_4_eco_placed.vt``, and applied by the route
session after the detailed route and fill, with no routing after them
(``eco_write_vt_swaps`` and ``eco_apply_vt_swaps`` in
``flow/common/eco.tcl``). The twins differ only in their implant
obstructions, so every wire stays valid.

The partition's swaps are the LVT twin of ``loader/place2685`` (the 18
loader pins go from 331.6 to 313.7 ps in the timer) and, named in the
closure settings, the RVT twin of ``clock_delay_284``. That BUFx4 sits in
the delay chain before ``loader/deltas[31]``'s gate, which clocks
``loader/_14124_``, the launch flop of sign-off's second hold miss
(``loader/_14124_`` to ``loader/_15020_/SI``, -0.9 ps at FF). The RVT
twin clocks that gate's six flops 2.3 ps later. In the flow's timer the
link goes from +1.7 to +4.1 ps, the six flops keep at least 4.1 ps of hold
on their inputs, and setup is unchanged (+3.2 ps). A larger flop or a
slower Vt on the data path would not have served: the data path is one
RVT flop to the next, and the LVT twin of ``ring/_5576_`` made its hold
worse (-6.4 ps).

partition-eco-14 ended with no violation::

    eco: 1 new cells, 0 moved, 2 nets to route again
    eco: Vt loader/place2685 BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L
    eco: Vt clock_delay_284 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
    eco: detailed route left no violation
    eco: 2 Vt swaps applied
    5_4_eco: setup WNS 3.2 ps, TNS 0.0 ps, hold WNS 2.1 ps
    5_4_eco: 0 slew and capacitance violations

The stage is now in the chain to the partition's 6_final.

Sign-off on the repaired partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --record`` on the partition's final stage from
partition-eco-14 (partition-signoff-5, 4 jobs) passed 24 checks. slack and
electrical failed only because their pending rows had nothing left to
hold, and the rows were removed. clocks (97.0 ps at TT) and the outline
goal stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-signoff-4 (partition-route-7)
     - partition-signoff-5 (partition-eco-14)
   * - setup, SS
     - +3.17 ps
     - +3.17 ps
   * - hold, FF
     - -1.2 ps (scan_in[2] to ring/_5576_/SI)
     - +1.5 ps (loader/_14124_ to loader/_15020_/SI)
   * - worst slew, SS
     - 331.6 ps on 18 loader pins
     - 318.2 ps (loader/_14913_/D), no pin over 320
   * - clock slew, TT
     - 97.0 ps on 448 flops
     - 97.0 ps on 448 flops
   * - power
     - 27.8 mW
     - 27.8 mW

The timing views written from the repaired partition differ from those of
partition-route-7 on the scan_in[2] arcs, by up to 27.0 ps at SS (the new
hold buffer), on scan_in[0] by up to 0.17 ps, and on every other arc by at
most 0.011 ps.

Top: one driver resized (top-eco-9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On top-route-6 the 40 slew pins of top-signoff-5 hang on
``u_merge_2/net16463``, 69 pins from ``u_merge_2/place16464`` (BUFx6f,
RVT). In the timer its farthest load read 350.4 ps, 333.2 ps with the LVT
twin, 310.4 ps with a BUFx12f and 300.9 ps with a BUFx16f, so the wire
dominates. The top's ECO (``eco_size_margin`` 5%, no repair_design, no
hold repair) resized that driver to a BUFx16f and ``place15065`` from a
BUFx2 to a BUFx3, and left 0 slew lines in the timer, with 6 nets to
route again::

    eco: u_merge_2/place16464 BUFx6f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
    eco: place15065 BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
    eco: 0 new cells, 0 moved, 6 nets to route again

The first attempt of detailed routing stopped with DRT-1231 on
``u_merge_3/_7073_/SE`` about 35 minutes and 70% into its first pass. The
second attempt was at 60% of its first pass with 83 violations when the
kernel ended it for lack of memory, beside the release run's two top
sign-off runs (the ECO ran at the lowest priority on purpose). The top's
ECO therefore stays outside the chain, and the top's final stage reads
5_3_names as before. At 4 threads each attempt costs about 35 minutes of
first pass, because the router walks the whole top whatever few nets
changed.

Partition in the 53% outline (partition-eco-15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same settings, less the named swap of the freeze outline's database, ran
on partition-route-8. On extracted parasitics the flow's timer read hold
+0.4 ps on ``loader/_14640_/SI``, under the 0.5 ps margin, and one slew
line::

    Inserted 1 hold buffers.
    eco: 1 new cells, 0 moved, 2 nets to route again
    eco: Vt input3811 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L

The detailed route of the two nets ended clean in its first attempt (2
violations in the first pass, 0 in the second). partition-signoff-6 then
passed slack (hold +0.06 ps at FF on an emitter scan link that the flow's
timer reads at +0.9 ps) and electrical (310.5 ps).

Top of this RTL: Vt swaps only (top-eco-10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

top-signoff-7 found 8 drivers over the slew limit on top-route-10, all
placement buffers on deal-bus nets into partitions 3 and 4, and none of the
u_merge_2 pins that ``make top-eco`` was written for. Since every route
after a changed master or a new cell had cost a detailed route of the whole
top, the top's chain now only swaps the drivers of slew misses to their LVT
twins (``flow/bvh_top/vt_swap.tcl``, stage 5_4_vt), with no edit that a
router must see::

    vt: place14412 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
    vt: 8 drivers swapped, slew and capacitance violations 8 before, 0 after

The worst of them fell from 351.0 to 286.1 ps in the flow's timer at SS.
``make top-eco`` stays outside the chain, last run at commit 3352c7d on
top-route-6.
