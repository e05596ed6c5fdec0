Top floorplan and placement
===========================

.. image:: bvh_top_placed.png
   :width: 700

The placed top, north up: partitions dark blue, channels yellow, ring stops
red, merge stops magenta, deal registers green, the west column's units cyan,
the output stage orange and other cells grey.

Every figure below comes from ``make top-place`` on 8 threads, with the
partition as its placed abstract (LEF, and Liberty at SS and FF). Timing is
at SS with the SDC's 5% derate, 40 ps setup uncertainty and ideal clocks,
with wire parasitics estimated from placement. Hold is not repaired before
the clock tree. The partition's views come from a partition without a clock
tree, so every figure on a path into or out of a partition is an estimate.

Outline
-------

The outline follows from the partition's LEF, 161.028 x 124.2 um. The
partition came out 6.2 um taller than the 118 um that the specification's
floorplan was sized with, so the outline is 308.88 um tall instead of 296
and the ratio is 2.40 to 1 instead of 2.5.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - um
   * - Width
     - margin 2.052, west column 28.044, four partitions 4 x 161.028,
       three channels 3 x 11.916, east column 28.008, margin 2.052
     - 740.016
   * - Height
     - margin 2.16, south row 124.2, spine 56.16, north row 124.2, margin 2.16
     - 308.88

The margins are whole sites (0.054 um) and whole rows (0.27 um). Partition
origins sit on a 0.144 um grid, where the M3 and M5 tracks of their pins
meet, so the column pitch is 172.944 um and the channels are 11.916 um
rather than 12. The spine takes what the row grid leaves, 56.16 um. Column c
starts at x = 30.096 + 172.944 c, the south row at y = 2.16 and the north row
at y = 182.52.

Floorplan
---------

P0 to P3 stand in the north row (MX) and P7 to P4 in the south row (R0), so
every pin edge faces the spine. The channels get a placement blockage and
obstructions on M1 to M7 that spare supply nets, and their short rows and
taps are taken out after ``tapcell``. Pins are on M4 at a 0.288 um pitch: the
input stream is centred on the spine on the west edge, the register port
above it and the scan ports below, the output stream centred on the east edge.
The clocks and resets are on M5 on the south edge under the west column, 6 um
apart.

The grid has M1 and M2 rails, M5 and M6 straps where the top has rows, M7
straps (0.544 um at 10.8 um) over everything, and an M8 and M9 mesh (1.6 um
at 25 um) whose M9 straps are the supply pins. The top's M7 meets the
partitions' M6 straps through a macro grid. M6 to M7 vias use a 0.078 um cut
pitch and M8 to M9 vias 0.114 um.

Each spine unit has a guide over the partition pins that it drives: deal over
the ``leaf_`` pins, the two stops over the ``ring_`` pins (north stop in the
upper half of the spine, south stop in the lower half) and merge from the
``node_`` pins to the column's east end. The guides are regions without a
group, which the placers don't enforce, and the placed stage reports how many
cells keep to them (see below).

Runs
----

Fences instead of guides
~~~~~~~~~~~~~~~~~~~~~~~~

The guides were first made fences (a region with a group for each unit).
Global placement then counted every cell outside a region against that
region's free area and stopped::

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density -0.1700.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Fences that cover the spine also leave no room for the repeaters that join
no unit, so we kept the guides as plain regions and measure them instead.

Routability-driven placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``-routability_driven`` the placer read the partitions' obstructions as
overflow on 38% of the tiles (``GPL-0042 Number of overflowed tiles: 259452
(38.44%)``) and took 30 minutes for a placement no better than without it.
It is left off, and congestion is left to global routing.

The partition's clock-to-output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement against the real abstract reported a clock-to-output of
-1146 ps at every partition output::

   0.0    0.0 ^ u_partition_1/core_clk (bvh_partition)
   -1137.7 -1137.7 v u_partition_1/ring_out_valid (bvh_partition)

The abstract was written before the partition's clock tree, and its
``max_clock_tree_path`` arc holds the unbuffered clock net, 1,314 ps at SS.
With ideal clocks OpenSTA takes that off every output arrival. The top now
reads copies of the partition Liberty without the two clock-tree-path arcs
(``flow/bvh_top/ideal_clock_view.awk``), and the arc reads 168 ps, as in the
partition's own table. The copies serve only until the partition's views
come from its built tree.

Tie cells, supplies and scan ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis left one tie cell per unit, and the idle ``scan_out`` ends of the
top's own chains had eleven buffers on one tie net at 1,384 ps of slew. The
floorplan now gives every tie load its own cell (``repair_tie_fanout``, 40
low and 12 high). The port and repair buffers had no supply connection until
``global_connect`` was added after each placement step.

The scan ports first had false paths outside shift. That left the
partitions' ``scan_in`` pins as unconstrained endpoints, so the ports now
keep a fifth of the period in every mode, and ``scan_en`` and ``test_mode``
get the same budget so that the flow, which frees them, times their trees.
Timing the chain ends at 800 MHz moved the worst path from the output stream
to ``scan_out``. The RTL changed between some of the runs below, so only
large differences between rows mean anything.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - WNS after repair_design (ps)
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - stand-in abstract (380 ps clock-to-output)
     - stand-in
     - -95.0
     - +18.5
     - 0
   * - real abstract as given
     - partition
     - -93.7
     - +13.7 (outputs at -1146 ps)
     - 0
   * - clock-tree arcs removed
     - partition, filtered
     - +36.4
     - +37.2
     - 0
   * - scan ports and controls budgeted
     - partition, filtered
     - -105.0
     - +5.2
     - 0

Placed result
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, global placement / placed (SS)
     - -105.1 ps / +5.2 ps
   * - setup TNS, global placement / placed (SS)
     - -500.0 ps / 0
   * - hold WNS, ideal clocks (SS)
     - +6.3 ps
   * - cells after synthesis / placed
     - 42,965 / 46,114 (taps and ties included)
   * - cell area after synthesis / placed
     - 7,705 / 8,358 um2
   * - slew, capacitance and fanout violations
     - 0
   * - ``check_placement``
     - clean

.. list-table:: Worst path of each kind, placed, SS
   :header-rows: 1

   * - Kind
     - Endpoint
     - Slack (ps)
     - Cause
   * - register to port
     - ``scan_out[12]`` from P3
     - +5.2
     - 600 um from the east end of the north row to the west edge, six
       BUFx6f, against a 250 ps budget at 800 MHz
   * - port to register
     - ``u_output`` flop from ``m_axis_tready``
     - +33.7
     - 625 ps budget, then the output stage's ready logic (OR4, OR5 chains)
   * - spine to partition
     - ``u_partition_3/scan_in[0]``
     - +55.9
     - chain end from the west edge; the functional ``leaf_`` pins had
       +727 in the run before the scan budgets
   * - partition to spine
     - ``u_ring_stop_3`` slot flop
     - +355
     - ``ring_out`` pin through the stop's slot choice
   * - ring stop to ring stop
     - ``u_ring_stop_2`` slot flop
     - +296
     - slot choice and ejection compare of the next stop

The guides hold 68% to 82% of each merge stop's cells (48% for merge 1), 40%
to 68% of each ring stop's and 80% of the west units'. The deal registers
keep to their guides least (6% to 80%), because the next column's deal
register pulls each one east.

.. list-table:: Run time on 8 threads
   :header-rows: 1

   * - Target
     - Stage
     - Seconds
     - Database
   * - ``make top-synth``
     - synthesis
     - 33
     - ``build/bvh_top/1_synth.v``
   * - ``make top-floorplan``
     - floorplan, pins, taps, grid
     - 38
     - ``build/bvh_top/2_floorplan.odb``
   * - ``make top-global``
     - global placement
     - 1,008
     - ``build/bvh_top/3_1_global.odb``
   * - ``make top-place``
     - repair and detailed placement
     - 83
     - ``build/bvh_top/3_2_place.odb``

Global placement takes most of the time. Reports are under ``build/bvh_top/reports`` (``3_2_place``
timing, kinds, guides and electrical).

Open items
----------

- 288 merge-stop flops are unconstrained in both modes. They capture
  ``node_data`` bits that the partition drives from constants (24 outputs
  each), and its Liberty has no arc for them. ``make top-ci`` and the early
  sign-off run fail on them, and every other item of the early run passes.
- The top has 42,965 cells after synthesis against its ceiling of 32,000.
  The four merge stops hold 18,830 of them.
- Placement is timed against views of a partition without a clock tree and
  with its clock-tree arcs removed. Nothing here checks the top against the
  built partition, nor hold, nor the fast corner.
- The grid is not checked for drop, and global routing has not been run.
