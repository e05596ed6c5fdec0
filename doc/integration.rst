Jointer-BVH integration notes
=============================

Jointer-BVH is delivered as one hard block, ``bvh_top``, on ASAP7 without the
SLVT mask. It holds eight copies of the hardened partition ``bvh_partition``
and 56 SRAM macros, in a routed outline of 744.660 x 298.08 um (top-route-11).
The GPU places one block in each graphics cluster, between the sort unit,
which feeds the input stream from the west, and the L2 write port, which takes
the output stream across the cluster to the east. The ports and registers are
specified in *Jointer-BVH interface*, and the design in *Jointer-BVH
specification*.

Deliverables
------------

Chip integration uses the views of ``bvh_top``. Those of ``bvh_partition``
serve the hierarchical timing and the sign-off of each level. ``make views``
builds both sets from a clean checkout and the installed tools, as described
under "Hand-off views" below.

.. list-table::
   :header-rows: 1

   * - View
     - ``bvh_top``
     - ``bvh_partition``
     - Contents
   * - GDS
     - yes
     - yes
     - layout, with the partitions and macros merged into the top
   * - LEF
     - yes
     - yes
     - abstract with outline, pins and blockages
   * - Liberty
     - yes
     - yes
     - timing model at SS, TT and FF
   * - Netlist
     - yes
     - yes
     - routed Verilog netlist, partitions as instances in the top
   * - SPEF
     - yes
     - yes
     - extracted parasitics
   * - SDC
     - func, shift
     - func, shift
     - constraints for each mode and corner
   * - Technology setup
     - one script for both
     -
     - the SLVT-free copy of the kit (see "SLVT-free platform" below)

The SRAM views of the kit are typical-only, so every timing and power figure
that rests on the macros is an estimate.

Outline and pins
----------------

The partitions stand in two rows of four around a horizontal spine, and the
north row is mirrored so that every partition's pin edge faces the spine. A
column on the west side holds the register block, the input stage and the
reset synchronizers, and one on the east side holds the output stage. The
channels between partition columns carry power only.

The outline follows from the partition's outline at 53% utilization,
162.216 x 118.8 um (partition-route-9, the database that partition-signoff-8
judged).

.. list-table:: Outline of top-route-11 (um)
   :header-rows: 1

   * - Direction
     - Parts
     - Total
   * - Width
     - margin 2.052, west column 28.044, three column pitches of 174.096
       (partition 162.216 and channel 11.880), last partition 162.216, east
       column 28.008, margin 2.052
     - 744.660
   * - Height
     - margin 2.16, south row 118.8, spine 56.16, north row 118.8, margin
       2.16
     - 298.08

That is 221,968 um2, within the 224,000 um2 that the block's limits allow.

Every pin of the block sits on the west, south or east edge. On the side
edges the pins stand 0.288 um apart on M4 tracks, in dictionary order of
their names within each group, and the stream groups are centred on the
spine. The LEF gives every pin's exact shape.

.. list-table:: Pins of top-route-11 (x from the west edge, y from the south edge, in um)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
   * - West
     - ``s_axil_*``
     - 106
     - M4
     - y 188.3 to 218.6
   * - West
     - ``s_axis_*``
     - 259
     - M4
     - y 111.8 to 186.1
   * - West
     - ``scan_in[42:0]``, ``scan_out[42:0]``, ``scan_en``, ``test_mode``
     - 88
     - M4
     - y 84.4 to 109.5
   * - South, under the west column
     - ``core_clk``, ``ctrl_clk``, ``core_rst_n``, ``ctrl_rst_n``
     - 4
     - M5
     - x 6.06, 12.06, 18.06 and 24.06, in that order
   * - East
     - ``m_axis_*``
     - 259
     - M4
     - y 111.8 to 186.1
   * - North
     - none
     -
     -
     -

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``bvh_partition``
     - M1 to M6
     - rails, M6 straps
   * - ``bvh_top``
     - M1 to M7, crossing partitions only on M7
     - M5 to M7 straps, M8 and M9 mesh

M8 and M9 carry power only. Chip-level signals must not be routed over the
block, because M1 to M7 are used by the block and M8 and M9 hold its power
mesh.

Clocks
------

Both clocks enter on the south edge at the southwest corner, under the west
column. ``core_clk`` runs at 800 MHz and ``ctrl_clk`` at 400 MHz, and in scan
shift both run at 100 MHz. Inside, the ``core_clk`` trunk runs north through
the west column and east along the spine to taps that feed each column's
partitions and registers.

The specification allows at most 595 ps of insertion delay at SS from the
``core_clk`` port to any register, with at most 100 ps of skew across the
hierarchy. Neither target is met yet. Flat timing links every partition to
its own routed netlist and takes the late arrival, with the 5% derate, at
every register clock pin:

.. list-table:: Clock arrival across the hierarchy at SS, flat timing on top-eco-11 with partition-route-9 (ps)
   :header-rows: 1

   * - Clock
     - Clock pins
     - Least arrival
     - Greatest arrival
     - Skew
     - Target
   * - ``core_clk``
     - 91,169, of which 74,128 in the partitions
     - 738.5 (merge stop 1)
     - 846.1 (partition 0)
     - 107.6
     - 595 insertion, 100 skew
   * - ``ctrl_clk``
     - 44
     - 744.5
     - 751.5
     - 7.0
     - 595 insertion, 100 skew

The partitions' registers arrive at 768.9 to 846.1 ps, and the top's at
738.5 to 830.8 ps.

The flat check takes arrivals at SS only. It times setup and hold at FF
without recording arrivals there, and it was not run at TT, so insertion and
skew across the hierarchy are not measured at TT or FF. The sign-off run
gives the mean arrival at the top's registers at every corner, with the
partitions read through their timing models. The port budgets count from
these means (see "Port timing").

.. list-table:: Mean clock arrival at the registers, top-signoff-9 (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 735.0
     - 588.4
     - 503.7
   * - ``ctrl_clk``
     - 703.6
     - 575.0
     - 497.9

Control clock
~~~~~~~~~~~~~

``ctrl_clk`` must come from the same source as ``core_clk`` at half its
frequency, with every rising edge of ``ctrl_clk`` reaching its port together
with a rising edge of ``core_clk``. Paths between the two domains are timed
as synchronous and have no synchronizers. The constraints assume no offset
between the clocks at the ports, so any offset counts against the block's
clock uncertainty (40 ps for setup and 8 ps for hold) on those paths. No
phase or enable signal is needed. Only CTRL.enable crosses from ``ctrl_clk``
to ``core_clk``, as a level, so the core needs no ``ctrl_clk`` phase.

Inside the block, ``ctrl_clk`` now runs a copy of ``core_clk``'s trunk path
to the register block, with the same buffers at the same steps a few um
beside its wires, and then takes a few delay buffers at its root until it
meets ``core_clk`` there within one buffer. Its latency then follows
``core_clk``'s from corner to corner.

The clock figures above come from top-eco-11, which has this path. There
``ctrl_clk`` reaches the registers 31.4 ps ahead of ``core_clk`` on average
at SS and 5.8 ps ahead at FF, and top-signoff-9 meets hold in every mode
and corner (+6.8 ps at FF), against -30.0 ps with the older match of 23
BUFx4 sized at SS (top-signoff-3).

Port timing
-----------

Every budget is an input or output delay outside the block, counted from the
mean clock arrival at the block's registers in the table above, not from the
clock port. The minimum outside is 0 ps on every port. In the constraints
every port is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Outside, maximum
     - Inside, after 40 ps uncertainty
   * - ``s_axis_*``
     - core_clk
     - func
     - 500 ps
     - 710 ps
   * - ``m_axis_*``
     - core_clk
     - func
     - 625 ps
     - 585 ps
   * - ``s_axil_*``
     - ctrl_clk
     - func
     - 1.1 ns
     - 1.36 ns
   * - ``scan_in[41:0]``, ``scan_out[41:0]``
     - core_clk
     - func
     - setup not timed, hold timed
     -
   * - ``scan_in[42]``, ``scan_out[42]``
     - ctrl_clk
     - func
     - setup not timed, hold timed
     -
   * - ``scan_in[42:0]``, ``scan_out[42:0]``
     - as in func
     - shift
     - 2 ns
     - 7.96 ns
   * - ``scan_en``, ``test_mode``
     -
     - both
     - constant in each mode (see "Scan and test")
     -
   * - ``core_rst_n``, ``ctrl_rst_n``
     - none
     - both
     - asynchronous (see "Resets")
     -

The functional ports keep their func budgets in shift, where the 10 ns
period leaves them ample margin.

Since the budgets count from the mean arrival, the cluster clock must reach
each neighbour's registers at the same time as the block's registers, for
example 770.6 ps after the ``core_clk`` port at SS (top-signoff-3). A
neighbour clocked earlier than that loses the difference from the setup
budget of every block output and from the hold margin of every block input.
A neighbour clocked later loses it from the setup budget of the inputs and
the hold margin of the outputs. The minimum of 0 ps means that a neighbour's
output must not change before the balanced edge. The block's own port
registers sit close to the mean. At SS those of ``core_clk`` are within
18.2 ps of it and those of ``ctrl_clk`` within 2.3 ps (top-signoff-3). Both
streams are registered just inside the block edge, by a skid register on
``s_axis`` and the ``m_axis`` output register.

In func the scan chain ends carry no data. ``scan_en`` is 0, so every scan
flop loads its functional input and no ``scan_in`` bit reaches a register,
and the chip must ignore ``scan_out``. Setup through the chain ends is
therefore not timed in func, while hold stays timed as on every port. The
chip can drive ``scan_in`` with any value there. The testbench drives random
data on every ``scan_in`` bit in each functional run and still checks every
result. In shift, at 100 MHz, the tester gets a fifth of the period (2 ns)
outside on each side of every chain end.

Resets
------

Both resets are asynchronous and active low, and each is synchronized inside
the block, so the chip can assert and release them at any time without
regard to either clock. The figures below come from *Jointer-BVH interface*,
section "Clocks and resets", and *Jointer-BVH specification*, section
"Resets". Clock edges are counted from the first rising edge of the port's
own clock after the reset pin falls, which is edge 1, and a transfer that
completes before the listed edge counts as done.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Held after the pin falls
     - Ready after the pin rises
   * - ``core_rst_n`` alone
     - 16 core_clk cycles (20 ns)
     - ``s_axis_tready`` low from edge 3, and no new ``m_axis`` beat offered
       from edge 8
     - ``s_axis_tready`` within 8 core_clk cycles. After a reset that
       abandoned a batch whose input was complete, 15 cycles after
       ``core_rst_n`` rises, or 8 cycles after the last held or closing
       beat is accepted if that is later.
   * - ``ctrl_rst_n`` alone
     - 8 ctrl_clk cycles (20 ns)
     - every AXI4-Lite ready and valid output low from edge 3
     - the AXI4-Lite ready signals within 4 ctrl_clk cycles
   * - Both
     - each for at least its own minimum, and both low together for at
       least 10 core_clk cycles (12.5 ns). Under 8 cycles together they act
       as two resets alone. From 8 cycles up to 10 they can act either way,
       and the chip must avoid that band, because the stream neighbours
       cannot know which outcome to follow.
     - as for each alone, and ``m_axis_tvalid`` low from edge 17 after the
       later pin falls
     - as for each alone

.. list-table:: What each reset does at the ports
   :header-rows: 1

   * - Reset
     - The block
     - The neighbours
   * - ``core_rst_n`` alone
     - Abandons the batch but keeps its stream-port flags and its
       ``m_axis`` register. A beat offered on ``m_axis`` stays offered until
       it is accepted. Then an open output packet is closed with one aborted
       beat, the rest of an open input packet is accepted and dropped up to
       its TLAST, and ERROR.aborted is set if a batch was running.
     - The sort unit and the L2 write port are not reset with it. The sort
       unit can go on sending. The L2 port must accept the held beat and the
       closing beat, and treat a packet that ends in an aborted beat as lost.
   * - ``ctrl_rst_n`` alone
     - Returns CTRL and ERROR to their reset values (CTRL.enable 0) and
       holds the AXI4-Lite ready signals low. CYCLES, ROOT and COUNT keep
       their values. The streams go on, and the core
       finishes the batch in flight and then, with CTRL.enable at 0, takes
       no new one.
     - The AXI4-Lite master must be reset by the same ``ctrl_rst_n``,
       because an access accepted before the reset is never answered.
       Software sets CTRL.enable again.
   * - Both
     - Returns to its reset state. The stream-port flags and the ``m_axis``
       register are cleared, so a beat offered on ``m_axis`` is withdrawn.
     - The sort unit and the L2 port must be reset too, because AXI4-Stream
       allows a beat to be withdrawn only when the receiver is in reset as
       well.

The closing beat carries node index ``0xFFFF``, both references ``0xFFFF``,
the aborted flag, a zero box and TLAST. No new batch starts until the held
beat, the closing beat and the dropped input have all been dealt with.

Power
-----

The block's supply comes in through its M8 and M9 mesh, fed at the cluster's
bumps. The analysis assumes a bump of each rail on a 50 um grid over the
whole outline, with the VSS grid offset by half a pitch from the VDD grid.
Each bump is assumed to stand on a 25 um square pad, a usual size for a
50 um bump pitch, which contacts every M9 strap of its net that it covers.
The M9 straps are 2 um wide with one strap of each rail every 8 um, so a pad
covers three straps of its net, and the IR analysis feeds each of them at
three points under the pad.

The static IR drop limit is 2% per rail (14 mV at the 0.7 V nominal supply),
from the bumps to the cell rails, and drop in the package and bumps is
outside it. Because the drops of the two levels add, a partition gets 0.5%
and the top 1.5%. For IR analysis each fakeram_256x64 draws 2.5 mW and each
fakeregfile_128x64 2.0 mW. The partition's analysis feeds its 23 M6 pin
shapes of each rail as ideal supplies, and the top's feeds the bump points
with each partition drawing its whole power.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share of 2%
     - VDD
     - VSS
     - Run
   * - ``bvh_partition``
     - 0.5% (3.5 mV)
     - 0.351% (2.46 mV)
     - 0.372% (2.61 mV)
     - partition-signoff-3
   * - ``bvh_top``
     - 1.5% (10.5 mV)
     - 0.648% (4.54 mV)
     - 0.936% (6.55 mV)
     - top-signoff-3

Added up, the worst drops of the two levels come to at most 1.0% on VDD and
1.3% on VSS. On this commit's layout the partition reads 0.32% and 0.33%
(partition-signoff-8) and the top 0.81% and 0.97% (top-signoff-9b), 1.1% and
1.3% added up.

Power is taken at TT in func with ``core_clk`` at 1.25 ns and ``ctrl_clk``
at 2.5 ns, from the activity of the testbench's workload run
(``+test=workload``, random keys, 6.09 us simulated). That activity comes
from a simulation without cell delays, so glitch power is left out.

.. list-table:: Power at TT
   :header-rows: 1

   * - Level
     - Total
     - Made up of
     - Run
   * - ``bvh_partition``
     - 27.19 mW
     - memories 21.28 mW, clock 3.76 mW, registers 1.27 mW, logic 0.87 mW
     - partition-signoff-3
   * - ``bvh_top``, the whole block
     - 237.8 mW
     - eight partitions at 27.19 mW each (217.5 mW), and the top's own
       clock 5.85 mW, registers 7.67 mW and logic 6.74 mW
     - top-signoff-3

At 0.7 V the block draws about 340 mA (top-signoff-3). On this commit's
layout the totals are 27.47 mW for a partition (partition-signoff-8) and
241.0 mW for the block (top-signoff-9b), which were not broken down.

Scan and test
-------------

Scan is full, and every flop is a scan flop.

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - shift
   * - ``scan_en``
     - 0
     - 1, and the memory chip enables held off, so shifting writes no
       memory
   * - ``test_mode``
     - 0
     - 1, every clock gate open
   * - ``scan_in[42:0]``, ``scan_out[42:0]``
     - ``scan_in`` any value, ``scan_out`` undefined
     - chain ends
   * - ``core_clk``, ``ctrl_clk``
     - 800 MHz and 400 MHz
     - both 100 MHz

``scan_en`` and ``test_mode`` are not registered inside the block, and the
constraints hold them constant by case analysis in each mode. The chip must
change them only with both clocks stopped.

A chain stays within one clock domain. The lengths and polarities below
come from the scan shift simulation of partition-route-9 and of the routed
top of top-eco-11 (``make scan-shift-top``), which passed on all 43
chains (91,157 flops). On an inverted chain ``scan_out`` gives the
complement of the bit shifted in.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops each
     - scan_out
   * - 4k (0, 4, ..., 28), the first of partition k
     - partition
     - core_clk
     - 2,314
     - true
   * - 4k+1 to 4k+3
     - partition
     - core_clk
     - 2,315
     - inverted
   * - 32 to 40
     - top
     - core_clk
     - 1,704
     - true
   * - 41
     - top
     - core_clk
     - 1,705
     - inverted
   * - 42
     - top
     - ctrl_clk
     - 44
     - true

The longest chain sets a full load at 2,315 shift cycles, 23.15 us at
100 MHz.

Open items
----------

The block is not signed off. The current list, with its figures, is kept in
the README, section "Open items", and in ``signoff/pending``, which the
sign-off command reads. These items matter for integration:

* clock insertion delay and skew across the hierarchy above the
  specification's targets (see "Clocks"),
* clock slew at TT above 60 ps in the partition (104.9 ps on 480 flop clock
  pins),
* no passing sign-off run of the partition, which the top's run needs.

Flat timing of top-eco-11 with partition-route-9 meets setup and hold at
SS and FF, and each level meets them on its own.

Release 1.0 (commit 52f960d) was built and checked from a clean clone, and
its figures are those given in this document. Release 1.1 (commit 1f5fbd8)
adds the partition's repair ECO, with one hold buffer on the scan_in[2]
link. That changes the partition's scan_in[2] arcs by up to 27 ps at SS,
and every other arc by at most 0.011 ps. After release 1.1 the partition
moved to the 53% outline (162.216 x 118.8 um, partition-route-8).

Hand-off views
--------------

The views of each level are built from its routed database by ``make
views``, or one level at a time by ``make views-partition`` and ``make
views-top``. From a clean checkout these targets first take the level
through its final stage. The views then come from the same final-stage
database that sign-off reads. LEVEL below is ``bvh_partition`` or
``bvh_top``.

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
     - Lands in
     - How it is made
   * - GDS
     - ``views-partition``, ``views-top``
     - ``LEVEL.gds``
     - ``build/handoff/LEVEL``
     - The final stage's GDS is already merged with the standard cells, and
       the top's with the partition's GDS. It is checked and copied. The
       check fails if any cell under the top has no layout or is SLVT. The
       kit has no layout for fakeram_256x64 and fakeregfile_128x64, so
       those two cells are empty and their LEF stands for them.
   * - LEF abstract
     - as above
     - ``LEVEL.lef``
     - ``build/handoff/LEVEL/views``
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session of
       the timing model: pins, and an obstruction on every layer the level
       uses.
   * - Liberty
     - as above
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``build/handoff/LEVEL/views``
     - ``write_timing_model`` on the routed database with its SPEF and
       built tree, one corner per session, from the func SDC without
       ``set_driving_cell`` (the flow's own view script). The top reads the
       partitions by their hand-off models.
   * - Functional netlist
     - as above
     - ``LEVEL.v``
     - ``build/handoff/LEVEL``
     - ``write_verilog`` without fill, decap and tap cells (every master
       that has supply pins only)
   * - Physical netlist
     - as above
     - ``LEVEL.phys.v``
     - ``build/handoff/LEVEL``
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - SPEF
     - as above
     - ``LEVEL.spef``
     - ``build/handoff/LEVEL``
     - the final stage's extraction, which serves every corner
   * - SDC
     - as above
     - ``LEVEL.MODE.CORNER.sdc``
     - ``build/handoff/LEVEL/sdc``
     - the project SDC of the mode, read on the routed database with its
       SPEF and built tree at one corner, and written back by OpenSTA's
       ``write_sdc``

The kit has one set of extraction rules (``rcx_patterns.rules``), so the
final stage extracts once and the same SPEF serves SS, TT and FF. Its
values are those of the sign-off's own extraction, and only the escaping of
some clock net names differs.

The project SDC counts every port budget from the register nearest the
mean clock arrival, which it measures with a procedure from the sign-off
command's installation. The plain SDC holds the outcome and reads in any
timer without that procedure. Each budget is a number, with ``-reference_pin``
on the clock pin of that register. The register is chosen at one corner,
as sign-off does, and it is not the same at every corner (in the partition
``arbiter/_5667_/CLK`` at SS, ``ring/_6673_/CLK`` at TT and
``emitter/_6527_/CLK`` at FF). That is why there is one file for each mode
and corner. Times are in ps and loads in fF.

In OpenSTA a clock gate of the kit (``ICGx*``) whose SE is held at 1, as
in shift, passes no clock edge while its CLK to GCLK arc carries the
condition ``(ENA) + (!ENA * SE)``, and every register behind it goes
untimed. Read that way, the partition's shift figures missed sign-off by up
to 186 ps. The sign-off command times those registers. To match it, the
SDC is written and read back with copies of the kit's SEQ Liberty that lack
this one condition in each clock gate (``build/handoff/liberty``, every
other file linked to the platform copy). Anyone who times shift in OpenSTA
needs the same copies. Func mode gives the same figures with either
Liberty.

``make views-check`` reads every plain SDC back in OpenSTA on the level's
functional netlist and SPEF, with the SS, TT and FF Liberty and, at the top,
the partition's hand-off models. It compares the worst setup and hold slack
of each mode and corner, over all endpoints and at the output ports, with
those of a sign-off run (``HANDOFF_SIGNOFF_PARTITION`` and
``HANDOFF_SIGNOFF_TOP``, by default where ``make signoff`` writes). It fails
on a difference of more than 1 ps, on any warning while the SPEF or the SDC
is read, on a missing figure, and when the run judged another database or
SDC than the one on disk. ``make views-check-bad`` runs the same check on a
copy of the partition's func SDC at FF with the ``scan_out[0]`` budget
5 ps longer, and the GDS check on a copy with one cell emptied, where each
must fail.

On partition-signoff-3 every figure of both modes at SS, TT and FF matched
within 0.001 ps. top-signoff-3 judged the top's func SDC from before the
scan ports were taken out of func setup, and the top's check fails on that
difference until a new top sign-off run. With the func SDC that run judged,
every top figure matched within 0.001 ps as well.

SLVT-free platform
------------------

The die has no SLVT implant mask, so no SLVT view of the ASAP7 kit may
reach any tool. ``flow/setup_platform.sh`` makes a copy of the installed kit
(``$FLOW_HOME/platforms/asap7``, by default under ``/opt/orfs/flow``)
without them, and every flow step reads that copy. It is handed off with
the views, because any chip-level step that adds cells in or next to the
block must use the same copy.

.. code-block:: sh

   flow/setup_platform.sh [TARGET]         # copy into TARGET (default build/platform/asap7) and check it
   flow/setup_platform.sh --check DIR      # check an existing copy only

.. list-table::
   :header-rows: 1

   * - Item of the kit
     - In the copy
   * - Liberty, LEF, GDS and Verilog files of SLVT (names with ``SLVT``,
       ``_SL_`` or ending ``_SL.v``)
     - left out
   * - SLVT macros in the mixed multi-bit flop LEFs (``asap7sc7p5t_DF*.lef``)
     - cut out
   * - packed Liberty (``.lib.gz``)
     - unpacked, and ``config.mk`` names the ``.lib`` files
   * - ``config.mk``
     - stops when ``ASAP7_USE_VT`` names SLVT, and adds
       ``*_ASAP7_75t_SL`` to ``DONT_USE_CELLS``

The copy is built in a staging folder, checked, and only then moved into
place and given its ``.complete`` stamp. The check, which ``--check`` runs
alone, exits 1 with a list of findings if the folder holds a file named as
SLVT, a cell name ending ``_ASAP7_75t_SL`` in any Liberty, LEF, GDS, Yosys
or Verilog file, a packed Liberty file, or a ``config.mk`` that names one of
them. For example, ``flow/setup_platform.sh --check build/platform/asap7``
prints ``holds no SLVT view`` and exits 0, while the installed kit fails
with 29 SLVT files, 21 files that contain SLVT cells and 48 packed Liberty
files.

That every step reads the copy was checked in the make files and scripts:

* ``flow/common/common.mk`` sets ``PLATFORM_DIR`` to
  ``build/platform/asap7``, and its stamp ``.complete`` is made only by
  ``flow/setup_platform.sh``.
* Every synthesis and openroad stage of both levels gets
  ``PLATFORM_DIR`` in its environment (``PARTITION_ENV``, ``TOP_ENV``) and
  depends on the stamp (``PARTITION_SETUP``, ``TOP_SETUP``).
* ``flow/common/platform.tcl``, which every stage sources, takes every
  Liberty, LEF, track, RC and extraction file from ``PLATFORM_DIR`` and
  stops when the copy has no stamp. Synthesis also asserts that no
  ``*_ASAP7_75t_SL`` cell is mapped.
* GDS writing takes the LEFs, cell GDS and KLayout technology from
  ``PLATFORM_DIR``. Only the converter scripts come from ``$FLOW_HOME``.
* The project checks (``scripts/checks.mk``, ``tb/checks.mk``) and the
  hand-off targets default to the same copy, and the hand-off's Liberty
  copies link to it.
* No flow file apart from ``flow/setup_platform.sh`` names the installed
  kit.

Note that the stamp depends on the script's date, not on its content. A
fresh checkout or an edit of the script therefore rebuilds the copy and then
every stage of both levels.
