Partition floorplan and placement
=================================

.. image:: bvh_partition_placed.png
   :width: 600

The placed partition (north up, as in R0): scan flops dark blue, other cells
light blue, taps grey, memories orange and signal pins red along the north
edge. The leaf stores are the three memories at the west end, the pending
store is the short one in the middle.

Every run below was made with ``make partition-place`` and judged with
``make partition-check``, on 8 threads. Timing is at SS with the SDC's 5%
derate (10% on the memories), 40 ps setup uncertainty and ideal clocks, with
wire parasitics estimated from placement. Hold is not repaired before the
clock tree, so the hold column only shows where it starts.

Outline
-------

We fixed the width from the memory row and the height from 53% utilization.
The row holds six 16.72 um fakeram_256x64, one 8.36 um fakeregfile_128x64,
three pin channels of 11 um, one 9.3 um channel at the east edge and three
2 um gaps between backs, which fills a core of 158.87 um. A pin channel of
11 um leaves 9 um of rows between the halos, 378 um2 beside each 42 um tall
memory. A pair's 148 memory inputs with five BUFx2 hold buffers each need
65 um2, so the channel holds them at 17% of its rows.

The height came from the synthesis that set the outline:

=====================================================  =========
item                                                   um2
=====================================================  =========
cells after the scan swap, taps included                  5,314
hold buffers, 588 memory inputs x 5 x BUFx2 (0.0875)        257
memories, LEF outlines                                    4,494
total                                                    10,065
core at 53%                                              18,991
=====================================================  =========

18,991 um2 over 158.87 um is 119.5 um of core, rounded up to 444 rows
(119.88 um). With 2.16 um margins north and south, the die is 161.028 x
124.2 um. Both sides are whole sites and whole row pairs, so mirrored copies
at the top keep their rails in step. The RTL has shrunk since, and the latest
synthesis gives 5,194 um2 at floorplan, 50.9% without the hold buffers and
52.2% with them. ``scripts/check_floorplan.tcl`` holds the floorplan to
50% to 56%.

Floorplan
---------

The memories stand flush with the core's south edge, west to east: three
leaf stores, one node store, the pending store, two node stores. Each pair is
MY then R0, so its pins face one channel, and the last node store (MY) faces
the east channel. Rows stop 1 um from every memory, and tapcell puts a tap at
each end of every row piece, so the short rows in the channels are tapped.
Pins are on M3 and M5 on the north edge only: 216 leaf pins from 2.0 to
24.7 um, 504 ring pins to 77.5 um, core_clk, rst_n and segment_id between
77.5 and 83.5 um, 258 node pins and then the 10 test pins at the east end.
The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, the memories' M4
rails joined by the M5 straps over them, and the M6 straps as the block's
supply pins.

Every flop is swapped for its SDFH twin after the floorplan, with SE on
scan_en. After global placement the flops are stitched by location into four
chains of 2,315. Each takes the next quarter of the flops from west to east
and runs down the west half of that stripe and back up its east half. SDFH has only QN, so SI of each flop takes the
inverted state of the one before it: a pattern shifted in comes out inverted
after every odd number of flops.

First placement: the port that wasn't registered
------------------------------------------------

The first placement of the real RTL missed setup by 92 ps, and
``repair_timing`` spent 590 s on 1,814 endpoints::

   [INFO RSZ-0099] Repairing 1814 out of 1814 (100.00%) violating endpoints...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   3_2_place: setup WNS -91.8 ps, TNS -50409.9 ps, hold WNS -6.2 ps, std cells 5428 um2

The ten worst paths all started at ``segment_id[0]``, which then went into
the loader's owner comparison without a port register: 750 ps outside, then
18 cells (XNOR, AND, AO21 into the arbiter, an OR4, then back into the
loader through an AND5) to ``loader/_18874_/D``, ending at 1,260.7 ps
against 1,169.0 required. The next group was test_mode to the 296 clock
gates' SE pins (-70 ps), a path that the flow times only because it lifts
the case analysis on test_mode. Between registers the worst path was -4.3 ps
(``loader/_18501_`` to ``loader/_18990_``, 18 cells behind a fanout of 44).

The RTL has since registered segment_id at the port. In the flow,
``read_constraints`` now sets a setup false path from scan_en and test_mode
after lifting their case analysis. Both are held constant in each sign-off
mode, so their own setup is never judged there, while the scan inputs of the
flops stay timed for hold.

=====================  ==============  ==============
placement              first           second
=====================  ==============  ==============
setup WNS at SS        -91.8 ps        +88.9 ps
setup TNS              -50,410 ps      0
hold WNS (ideal)       -6.2 ps         -5.9 ps
cells area             5,428 um2       5,313 um2
repair_timing          590 s           none needed
=====================  ==============  ==============

Second placement
----------------

The worst setup path now meets by 88.9 ps. It runs from
``arbiter/_6702_`` to ``arbiter/_5190_/D`` through 19 cells, out to the
exchange and back: an inverter pair, two placement buffers driving fanouts
of 32 and 34, four OA21 in a row, AO221, NAND3, AOI22, OA211, then MAJ, XOR,
XNOR, AND2, NOR2 and OA21 in the arbiter. It arrives at 1,080.7 ps against
1,169.6 required. No RTL change is needed for it at this stage, but it is the
first candidate once the clock tree and wires take their share.

==============================  ==========
group                           worst slack
==============================  ==========
register to register            +88.9 ps
input to register               +227.0 ps
register to output              +154.1 ps
register to memory input        +740.2 ps
==============================  ==========

Of the 27,412 placed cells (taps left out), 26,704 are RVT. The port buffers
add 479 inputs and 489 outputs. Global placement reported 617 overflowed
tiles (1.0%) in its last routability pass.

Checks
------

``make partition-ci`` and ``make check-floorplan`` (through global placement)
and ``make partition-check`` (the placed database) pass every item: SDC read without a warning,
``check_setup`` clean, memories fixed inside the core and apart, every supply
pin on its net and every memory reached by V4 vias, and the floorplan and
scan targets of ``scripts/check_floorplan.tcl``. Each check was seen to fail
on a real fault or a spoiled copy:

* On a stand-in, the port buffers had no supply connection, and
  ``check_stage.tcl`` listed 1,946 of their pins as not on a supply net. The
  placement stage now runs ``global_connect`` before it saves.
* A false path from segment_id, tried while the port was unregistered, left
  three port registers unconstrained once the RTL registered the port, and
  ``check constrained`` failed on ``_11_/D``, ``_12_/D`` and ``_13_/D``. The
  false path was removed.
* ``make partition-check-bad`` (and ``make check-floorplan-bad`` on the
  globally placed database) moves scan_en to the west edge of a copy in
  memory, and the check fails with ``scan_en at 0.000 62.100, off the north
  edge``. ``BREAK=layers`` fails it on ``config routes up to M7, not M6``.

``flow/setup_platform.sh --check`` passes the platform copy, and fails a copy
with ``asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib`` added under another name
(``SLVT cell in: .../seq_extra.lib``) or with the kit's mixed
``asap7sc7p5t_DFHV2X.lef`` put back.

``signoff run --early`` on the placed database, with a trial configuration
that gives the port budgets of the SDC as ``[[timing.port]]`` entries, passed
lock, taps, sdc, constrained and exceptions (SIGNOFF PARTIAL). Without those
entries sdc fails, because the partition's limits file gives no port budget.

Run time
--------

=====================  ======
stage                  seconds
=====================  ======
synthesis                  47
floorplan                  23
global placement          308
placement                  77
stage checks               39
floorplan checks           13
views, SS and FF       18, 21
=====================  ======

From an empty build folder, ``make partition-ci check-floorplan
check-floorplan-bad`` took 6 min 34 s (synthesis 37 s, floorplan 17 s, global
placement 297 s, checks 31 s and 7 s).

Not checked
-----------

Hold is not repaired, and all timing uses ideal clocks and placement
estimates. The memories have typical views only, so every figure on a path
into or out of them is an estimate. The views under
``build/bvh_partition/views`` come from this placed database, so they carry
no clock tree latency. The FF Liberty of the kit's RVT SIMPLE cells is a newer
release than the SS one, and OpenSTA reports 28 arcs of HA, XOR and XNOR
cells that it can't match between the corners (STA-1111), which may leave
those arcs untimed at FF.
