Top sign-off
============

The first `signoff run` on the routed top (top-signoff-1) read top-route-1's
final database and GDS, with the partition from partition-route-3. It took
2 hours 15 minutes at 8 cores, most of it in DRC (8,108 s) and routing
(7,654 s). Both modes (func, shift) were timed at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, size, equiv, rtl, crossings
     - pass
     - batch 2,382 cycles, deepest chain 2,723; 100% lines and branches
   * - placement, grid, routing, power, drc, lvs
     - pass
     - 0 router markers, 0 DRC violations; 236.6 mW (217.5 mW in the eight partitions)
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass
     -
   * - mutants
     - open
     - 25 of 30 (bar 85%), as listed in signoff/pending
   * - gatesim
     - fail
     - 0 of 24: a partition assertion fired at 1 us in every run
   * - structure
     - fail
     - 68 unread inputs and 16 constant outputs not listed
   * - macros
     - fail
     - the database holds the placed partition's abstract
   * - slack
     - fail
     - setup -4.2 ps (func SS, scan_out[16]); hold -16.9 ps (FF, 11 endpoints)
   * - clocks
     - fail
     - slew at TT 193 ps on 24 pins in u_merge_1; skew 131 ps
   * - electrical
     - fail
     - slew at SS up to 406 ps against 320 on 33 scan inputs in u_ring_stop_4
   * - ir
     - fail
     - VDD 6.07% (42.5 mV), VSS 4.43% against 1.5%
   * - levels, record
     - fail
     - the partition has no passing run; no recorded row

Gate-level simulation
---------------------

Every run stopped at the same line::

    %Error: node_emitter.sv:92: Assertion failed in bvh_top_tb.dut.u_u_partition_0.emitter:
    more node credits returned than sent

At the top the partitions are simulated from their RTL inside the top's
netlist, whose flops start at random or at one. The partition's reset
register could therefore read as released before the first reset reached
it, with a credit counter of 7. The RTL's simulation checks now start
with the first reset. The netlist is unchanged, and `signoff run --only
gatesim` on the top then passed 24 of 24 (top-gatesim).

Structure
---------

The unread inputs are the two low address bits of each AXI4-Lite channel,
wdata bits 31 to 3, wstrb bits 3 to 1 and the input beat's primitive ID
(bits 63 to 32). The constant outputs are the 14 undefined flag bits of the
output beat and bit 0 of bresp and rresp. All are listed under ``[[allow]]``
in signoff/bvh_top.toml with their reasons.

Partition abstract
------------------

The top was placed on the placed partition's abstract
(build/pviews_place), whose obstructions start at y = 2.137 um. The routed
partition's abstract starts them at 1.669 um, because its routing uses the
south margin. The ``macros`` check compares the database's copy with the
LEF named under ``[[macro]]``. Rebuilding the database from its DEF with
the new abstract flattened the hierarchy and broke the SPEF names
(runs/eco.rst), so the fix is to floorplan the top again on the routed
partition's abstract. DRC and LVS of the merged GDS passed, so no top wire
meets the partition's wires in that band.

IR drop
-------

The worst drop is at the centre of each partition (5.3% to 6.1% on VDD),
where the check feeds the partition's whole power (27.19 mW), and the top's
own cells in the spine reach 4.1%. The top mesh alone therefore takes about
4%, with one feed point for each bump on a 1.6 um M9 strap every 50 um, and
the partition's current adds 1 to 2% through the M7 straps (0.544 um every
10.8 um) that land on its M6 straps. The limit for the top is 1.5%. Wider
M8 and M9 straps, feed points spread over the bump's pad, and more M7 straps
over the partitions need a new floorplan of the top and were not tried.

Timing and clocks
-----------------

The setup miss is the func-mode budget of scan_out[16], a partition 4 chain
end that crosses 745 um to the west edge. The worst hold miss is a scan
input at FF, from u_merge_1/_8712_ to u_deal_2/_536_/SI in the next
column. The clock slew at TT is on 24 flops
of u_merge_1 (worst u_merge_1/_9056_/CLK), and its cause has not been
traced yet. The electrical misses are 33 scan inputs in ring stop 4.
Each needs cells and routing on the routed top. The scripted ECO on
the top (top-eco-1, runs/eco.rst) did not finish its detailed route, so
these misses are listed in signoff/pending with the figures above.

Second whole run on the new grid (top-signoff-3)
------------------------------------------------

The build cache was lost with the machine, so both levels were built again
from the committed files (partition-route-4, runs/partition_route.rst). The
top was built twice. The committed flow (top-route-2) reproduced
top-route-1's tree and global route, and its global-route repair buffered
the scan_out[16] net into -75.7 ps, so its detailed route was stopped. The
second build (top-route-3) took in the changes that top-signoff-1 called
for:

* the new power grid and bump feed (runs/top_grid.rst), at the floorplan
  stage, which also puts the routed partition's abstract into the database,
* copies of the builder's wide clock clusters (runs/top_clock.rst),
* repair margins of 10 ps setup and 20 ps hold, and 25% slew and
  capacitance margin at global route.

Global route had no overflow (M7 carries 0.03% of its capacity in signals),
and detailed routing reached 0 violations in six passes, 68 minutes on 8
threads::

    Number of violations = 26654.
    Number of violations = 4453.
    Number of violations = 2845.
    Number of violations = 108.
    Number of violations = 9.
    Number of violations = 0.

The final stage read setup -5.5 ps and hold -28.3 ps. ``signoff run``
(-j 10, with ``--record``) then took 74 minutes, the longest check being
routing (4,416 s), and passed 22 checks. It recorded the top's figures in
runs/signoff.csv (among them 237.8 mW, 10,449.8 um2 of cells and
1,012,200 um of wire) and gave:

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-1
     - top-signoff-3
   * - ir
     - VDD 6.07%, VSS 4.43%
     - pass, VDD 0.65% (4.54 mV), VSS 0.94% (6.55 mV)
   * - clocks
     - TT slew 193 ps on 24 flops, skew 131 ps
     - pass
   * - macros
     - placed partition's abstract in the database
     - pass
   * - slack
     - setup -4.2 ps, hold -16.9 ps on 11 endpoints
     - setup -3.9 ps (scan_out[16]), hold -30.0 ps on 1 endpoint
   * - electrical
     - 33 scan inputs up to 406 ps against 320
     - 8 deal-register drivers in column 3 up to 343.6 ps
   * - drc, lvs, routing, grid, equiv, gatesim, power, sdc, constrained, exceptions
     - pass
     - pass
   * - record
     - no whole recorded run
     - recorded
   * - mutants
     - 25 of 30
     - 25 of 30

The new hold miss is a ctrl_clk to core_clk path at FF::

    u_registers/_447_/QN to u_input/_2606_/D  -0.030021 ns, 1 of 41719 endpoints

ctrl_clk meets core_clk at the register block through 23 BUFx4 at its root,
matched at SS. At FF those take 13.4 ps each, while core_clk's trunk is
mostly wire and speeds up less, so ctrl_clk reaches the register block
about 160 ps early at FF. Hold repair covered that at global route with its
20 ps margin, and routing moved the two clock arrivals by about 50 ps. A
ctrl_clk delay built from the same trunk buffers and wire as core_clk, so
that the two track over the corners, is the fix to try next. The setup miss
is the same func budget of scan_out[16] as before. The slew misses are the
drivers of the deal bus's box fields into column 3.


Sign-off on top-route-5 (top-signoff-4)
---------------------------------------

``signoff run --record`` on top-route-5 with partition-route-7 (10 cores)
passed 22 checks in 95 minutes, among them bench, coverage, mutants (27 of
30), equiv, LVS, DRC (774,965 markers in the 17 rules that stock blocks
break too, not judged), routing, IR, power (244.0 mW), clocks, sdc,
constrained, exceptions and corners. Worst setup is +36.1 ps. Setup now passes in every
mode and corner, and the hold miss of top-signoff-3 from ctrl_clk to
core_clk is gone.

===========================  ============================  ===============================
check                        top-signoff-3                 top-signoff-4
===========================  ============================  ===============================
setup                        -3.9 ps (scan_out[16])        met in every mode and corner
hold at FF                   -30.0 ps (ctrl_clk to core)   -4.7 ps, 2 scan links
slew at SS                   343.6 ps, 8 pins              367.8 ps, 20 pins
===========================  ============================  ===============================

It also failed three checks that the state of the run explains:

* gatesim, 12 of 24: every run from one power-up seed of the synthesized
  netlist stopped at 4 ns on ``more ring_out credits returned than sent``.
  The top's seven-cycle reset pipeline powered up at random and pulsed the
  partitions' reset, which armed their checks on random state. The same
  binary passed with seeds 3 and 4, and the routed netlist passed all 12.
  The checks now arm after eight cycles of reset, and a rebuild of that
  simulation passed workload, deep and keys from the failing seed.
* crossings: the scan_in ports, untimed for setup in func, read as
  asynchronous inputs with no entry. They are listed as static in func, and
  ``signoff run --only crossings`` then passed 4 of 4.
* macros: the top was built on the partition LEF of partition-route-4, with
  the same pins and outline but other obstructions. The top needs building
  again on the views of partition-route-7.

The remaining hold misses are scan links from u_merge_1 into u_deal_2,
whose registers are clocked about 87 ps later, and the slew misses are
BUFx2 buffers that placement repair put on the deal bus (deal_box[72] and
[73]). Both are listed in signoff/pending.


Sign-off on top-route-6 (top-signoff-5)
---------------------------------------

top-route-6 is the top built again on partition-route-7's views
(runs/top_closure.rst). The repair ECO did not route (runs/eco.rst), so its
final stage reads the routed database with the clone names made plain.
``signoff run --record`` on it with partition-route-7 (12 cores, 76 minutes)
passed 24 checks and gave:

===========================  ===============================  ===============================
check                        top-signoff-4 (top-route-5)      top-signoff-5 (top-route-6)
===========================  ===============================  ===============================
setup                        +36.1 ps, every mode and corner  +17.5 ps (func SS), every mode and corner
hold                         -4.7 ps at FF, 2 scan links      +1.4 ps at FF, every mode and corner
slew                         367.8 ps at SS, 20 pins          350.4 ps at SS, 40 pins (u_merge_2)
macros                       partition LEF of route-4         passes
gatesim                      12 of 24 (power-up reset)        24 of 24
crossings                    scan_in unlisted                 4 of 4
===========================  ===============================  ===============================

slack and macros are marked FAIL in that run only because their rows were
still in signoff/pending ("nothing fails under the pending row ...: remove
the row"); both rows are removed. The slew misses are the A inputs of
u_merge_2 cells, on nets that the ECO's ``repair_design`` buffered before
its detailed route stalled.


Sign-off on the routed top of this RTL (top-signoff-7 and -8)
-------------------------------------------------------------

top-signoff-7 judged top-route-10 and top-signoff-8 judged the same
database after the Vt swaps of top-eco-10 (both ``signoff run --record``
at 8 jobs, about 85 minutes each, with partition-route-9). The records of
the layout, the Vt stage and the bump points are in runs/top_closure.rst.

===========================  ===============================  ===============================
check                        top-signoff-7 (top-route-10)     top-signoff-8 (top-eco-10)
===========================  ===============================  ===============================
setup                        +31.3 ps (func SS)               +31.3 ps (func SS), every mode and corner
hold                         +8.2 ps at FF                    +8.2 ps at FF, every mode and corner
slew                         351.0 ps at SS, 8 pins           313.4 ps at SS, 0 pins over
clock slew at TT             71.7 ps, 1 of 17,085 pins        71.7 ps, 1 of 17,085 pins
ir                           error: bump points off the die   VDD 0.81%, VSS 0.97%
outline                      221,968 um2                      221,968 um2
power                        241.1 mW                         241.1 mW
verdict                      FAIL, 23 passed                  FAIL, 24 passed
===========================  ===============================  ===============================

In top-signoff-8 electrical and goals are marked FAIL only because their
rows were still in signoff/pending ("nothing fails under the pending row
...: remove the row"), and both rows are removed. The clock slew miss gets
a row of its own (``bvh_top:clocks``), and size and levels stay open. The
ir figures of top-signoff-7 come from ``signoff run --only ir`` after the
bump points were written again. The run after the Vt swaps was not
repeated with the rows removed.

Sign-off on the top with leaf registers (top-signoff-9)
-------------------------------------------------------

top-signoff-9 (``signoff run --record``, 8 jobs, 90 minutes) judged
top-eco-11, the top rebuilt with every register moved off the upper tree
nets and with the setup Vt swaps (runs/top_closure.rst). A first start on
top-route-11 before the setup swaps was stopped after 20 minutes, when flat
timing showed the setup miss, and is not recorded.

===========================  ===============================  ===============================
check                        top-signoff-8 (top-eco-10)       top-signoff-9 (top-eco-11)
===========================  ===============================  ===============================
setup                        +31.3 ps (func SS)               +25.9 ps (func SS), every mode and corner
hold                         +8.2 ps at FF                    +6.8 ps at FF, every mode and corner
slew                         313.4 ps at SS, 0 pins over      310.8 ps at SS, 0 pins over
clock slew at TT             71.7 ps, 1 of 17,085 pins        29.8 ps, 0 pins over
top register skew            96.3 ps                          82.8 ps
mean arrival, core_clk SS    746.7 ps                         735.0 ps
outline                      221,968 um2                      221,968 um2
verdict                      FAIL, 24 passed                  FAIL, 26 passed
===========================  ===============================  ===============================

The clock slew at TT now passes at every top clock pin, and ``clocks``
fails only on its own pending row ("nothing fails under the pending row
bvh_top:clocks: remove the row"), which this commit removes. Size and levels
stay open.

Two figures of this run are not comparable with top-signoff-8. Its levels
check found no sign-off run of the partition ("no run of its own has judged
this GDS"), because the build folder kept partition-signoff-8 outside
``build/signoff``, so the block's power counts the top's own cells only
(21.3 mW, against 21.35 mW of the top's own cells and 241.1 mW with the
eight partitions in top-signoff-8), and the IR drop (0.47%) leaves out the
partitions' current. With ``build/signoff/bvh_partition`` linked to
partition-signoff-8, ``signoff run --only clocks,levels,goals,power,ir``
ran again on the same database (top-signoff-9b, 56 minutes) with the
pending row removed::

    PASS  clocks       16 of 16 items passed, 2062 s
    PASS  power        4 of 4 items passed, 2218 s
    PASS  ir           2 of 2 items passed, 3353 s
    OPEN  levels       0 of 1 items passed, 0 s

It gives 241.0 mW for the block (21.3 mW of the top's own cells and eight
partitions at partition-signoff-8's figure) and an IR drop of 0.81% on VDD
and 0.97% on VSS, the same as top-signoff-8. Its goals check stopped with
an error, because with ``--only`` no check measured the batch cycles or
the die area; top-signoff-9 passed both goals.
