Top closure: scan ports, ctrl_clk, deal stages and port paths
=============================================================

top-signoff-3 left the top with four misses: setup -3.9 ps on the func
budget of scan_out[16], hold -30.0 ps at FF from u_registers to u_input
(ctrl_clk to core_clk), slew up to 343.6 ps on eight drivers of column 3's
deal stage, and the mutants. Each was taken at its cause. The changes were
judged at global route on a trial with the old partition views
(top-route-4), then built with the netlist at three node credits
(top-route-5, on the views of partition-route-4, whose pins and outline are
the same as those of partition-route-6).

Scan ports in func
------------------

The SDC gave scan_in and scan_out a fifth of the period in func. The chains
carry data only in shift, at 100 MHz. In func scan_en is 0, so every scan
flop loads D and no scan_in bit reaches a register, and the chip ignores
scan_out. Setup through the chain ends is now left out in func (hold stays
timed, since a port keeps its hold check), with that reason beside the
exception. Every functional testbench run now drives random data on all 43
scan_in bits and still checks every result against the model, which is the
exception's testbench assertion.

Stitching each chain so that its ends lie near their pins was not changed.
The partitions' chains end at the partitions' pins, whatever the top does,
and in shift a chain end has 2 ns on each side of a 10 ns period.

ctrl_clk
--------

ctrl_clk met core_clk at the register block through 23 BUFx4 at its root,
matched at SS. At FF those run 13.4 ps each while core_clk's wire-heavy
trunk speeds up less, so ctrl_clk came about 160 ps early and hold from
u_registers to u_input failed by 30.0 ps. ctrl_clk now runs a copy of
core_clk's path to the register block: the same BUFx16f at the same steps
up the west column, along the spine to the middle and back west, 3 um
beside core_clk's wires and with the same wire rule. Its delay then scales
with core_clk's from corner to corner.

========================================  ==========  ==========
tree stage                                before      after
========================================  ==========  ==========
ctrl_clk trunk buffers                    none        9
gap to core_clk before delay buffers      not built   174.1 ps
delay buffers at ctrl_clk's root          23 BUFx4    6 BUFx4
gap left at the register block (SS)       under 26    22.2 ps
========================================  ==========  ==========

The six BUFx4 that remain stand against core_clk's own register delay in
the west column (BUFx4 as well), so both clocks hold about the same mix of
wire and small buffers.

Deal stage of column 3
----------------------

The guides that keep each unit beside its pins are soft, and the placer had
put 95.5% of column 3's deal stage 160 um west of its partitions' leaf pins,
next to column 2 (guide report of top-route-3: ``guide deal_3 449 cells,
4.5% inside``). Its inverters then drove 160 um of wire to the pins of P3
and P4, and routing took their slew to 343.6 ps. After global placement
every deal stage is now pulled into its guide (689 cells moved in
top-route-5), so the long wire of the bus is the hop from one column's
register to the next.

Port paths
----------

In the first trial (top-route-4) global route read setup -15.6 ps on
m_axis_tready. Repair had put a hold buffer in the middle of the port's
105 um wire, where placement estimates had timed it as met. A setup round
after hold repair changed nothing, because the estimate still read met.
Repair rounds on the routed buffers (global route, repair, incremental
route, twice) brought it to -6.5 ps after one round.

Pulling the output stage into the east column as well made placement worse
(-26.4 ps at placement on the same port, since half the stage then sat in
the column and half beside the last merge stop), and it was dropped.

With the new netlist (top-route-5) the same port read -53.4 ps after the
tree. The placer had pulled m_axis_tready's port buffer 147 um from its pin
toward its loads, so the port's own driver took 125 ps over that wire. Every
port buffer now goes back beside its pin after global placement (608
buffers), and the port path read -29.1 ps after the tree, now bounded by the
early clock of u_output's beat gate (about 210 ps ahead of the mean arrival
that the budget counts from).

========================  ===========  ===========  ===========
stage                     top-route-3  top-route-4  top-route-5
========================  ===========  ===========  ===========
placement setup (ps)      (not kept)   +16.1        +36.3
tree setup (ps)           (not kept)   +7.8         -29.1
global route setup (ps)   -3.8         -6.5         +14.0
global route hold (ps)    -6.1         +19.9        +20.0
========================  ===========  ===========  ===========

The late roots of the register delay
------------------------------------

At three node credits the entry gates of column 1's merge buffer end 47 to
49 ps past the register target on their own trees, which delay cannot pull
in, and the tree stage stopped on its 25 ps tolerance. A late root may now
stand up to 60 ps off, while an early one keeps the 25 ps.

Routed result
-------------

Detailed routing of top-route-5 reached 0 violations (85 minutes at 7
threads, beside the partition's runs). On extracted parasitics the final
stage reads:

=====================  =================  =================
final stage            top-route-3        top-route-5
=====================  =================  =================
setup at SS (ps)       -5.5               +36.6
hold at FF (ps)        -28.3              -4.6
=====================  =================  =================

The hold misses left are scan links at FF from u_merge_1 to u_deal_2 and
u_merge_2 (QN to SI, -4.6 and -4.5 ps), where the next unit's registers are
clocked about 87 ps later. They need hold buffers on those SI pins, either
by a routed-database ECO or by stitching that keeps a chain within one
clock root.

top-route-6: the top on partition-route-7's views
-------------------------------------------------

top-signoff-4 failed the ``macros`` check because top-route-5 had been
placed and routed with the partition LEF of partition-route-4 (same pins
and outline, other obstructions). top-route-6 is the same flow built again
from synthesis with the views of partition-route-7, in a worktree of its
own at 7 threads (``make top-route PARTITION_VIEWS=...`` on a copy of
those views, identical by checksum to build/bvh_partition/views). Its
stages, from the flow's log:

==========================  ================  ================
stage                       top-route-5       top-route-6
==========================  ================  ================
placement setup (ps)        +36.3             +29.6
tree setup (ps)             -29.1             -7.9
global route setup (ps)     +14.0             +20.1
global route hold (ps)      +20.0             +20.0
detailed route              0 violations,     0 violations,
                            85 min            64 min
routed, extracted setup     +36.6 (final)     +25.0 (ECO input)
final stage setup           +36.6             +17.7
final stage hold            -4.6              -0.1
slew and capacitance lines  20 (sign-off)     40 (ECO input)
==========================  ================  ================

The ECO input figures are those that the repair ECO read on the routed and
extracted database in its own session before it edited anything
(runs/eco.rst); the final stage reads both corners in one session. The 40
slew lines are the A inputs of u_merge_2 cells at up to 350.4 ps at SS,
against 320. The repair ECO's detailed route did not converge (487
violations, top-eco-7), so the final stage reads top-route-6 as routed,
with the clone names made plain. That final stage and the GDS were made
with ``make -o`` on the routed stages, since the ECO settings had since
been added to the top's closure settings, whose content the stages hash.

The top on the 53% partition (top-route-7, to global route)
-----------------------------------------------------------

The top was built on the views of partition-route-8 (after its ECO) through
global route, at 7 threads beside the release 1.1 run, to judge the new
outline before a detailed route. The floorplan derives it from the
partition's LEF: 744.660 x 298.08 um, 221,968 um2, 74.1% of the core
effective. The trunk needs 20 buffers instead of 22, and the tree's
estimate puts the partition pins at 483.7 to 487.6 ps against 500.2 to
538.3 ps for release 1.1's top, and the latency inside a partition at
307.0 ps against 335.3 ps. The latest estimated arrival falls from 873.6 to
794.5 ps.

======================  =========================  ========================
stage                   release 1.1 top (freeze)   top-route-7 (53%)
======================  =========================  ========================
placement setup (ps)    +28.9                      +6.2
tree setup (ps)         -8.9                       -68.1
global route setup      +22.3                      -47.1
global route hold       +20.0                      +20.0
overflow                0                          0
======================  =========================  ========================

The one failing endpoint is again the enable of u_output's beat gate from
m_axis_tready. Its clock arrives 439.8 ps after the edge, about 230 ps
ahead of the registers' mean arrival (671 ps) from which the port budget
counts, and the port's path to the gate takes 335 ps::

    625.0 1296.0 ^ input external delay
     22.1 1324.9 ^ input64/Y (BUFx12f_ASAP7_75t_L)
     69.1 1394.0 ^ u_output/wire16522/Y (BUFx16f_ASAP7_75t_L)
     30.2 1424.1 v u_output/_2451_/Y (NOR2x2_ASAP7_75t_L)
     80.2 1504.3 v u_output/_2452_/Y (OR5x1_ASAP7_75t_L)
     63.7 1625.6 ^ u_output/_2659_/Y (NAND3x2_ASAP7_75t_L)
     12.0 1637.6 ^ u_output/u_beat_gate.gate/ENA (ICGx3_ASAP7_75t_L)
          1590.5   data required time

The repair rounds at global route moved it by 6 ps only, because the
ready input passes four levels of logic before the gate. The fix belongs
in the output stage: the beat gate's enable must take m_axis_tready in its
last gate, with every other term from registers, and the gate's clock must
not run far ahead of the registers it gates. That RTL change also removes
the flat-timing miss of release 1.0 on the same path. The detailed route of
top-route-7 waits for it.

The beat register of u_output now holds through muxes instead of its clock
gate, so that its load is timed against the registers' own clock. A trial
synthesis gave 188 more top cells. ``signoff run --only
lock,design,bench,coverage,mutants`` on the changed RTL passed all five (27
of 30 mutants killed, the same three survivors as before, batch figures
2,419 and 2,770 cycles). The top has not been placed with it yet, so its
effect on the port path is not measured.

The top with the beat muxes, the overlap reset line and the trunk rule (top-route-9)
------------------------------------------------------------------------------------

This run rebuilt both levels from a clean build folder at this commit's
flow. The partition came out as partition-route-8 and partition-eco-15 did,
pass for pass (run name partition-route-9), and partition-signoff-8 gave
SIGNOFF OPEN with 27 checks passed and only the clock slew at TT open. The
top was then built on its views with three changes: the output stage's
beat register on hold muxes, the both-resets line taken from the ninth
cycle of overlap, and two flow changes. The tree builder now reads the
latency inside a partition from the view it links instead of a typed
266 ps::

    partition clock latency: 272.8 ps (238.6 to 307.0 ps, bvh_partition_ss.lib)
    register skew: top mean 758.8 ps, partition mean 757.9 ps, skew across both 71.4 ps

and the detailed route keeps the trunk's rule of twice the width and
spacing (``keep_clock_rules``), which it used to take off.

======================  =======================  ========================
stage                   top-route-7 (gate)       top-route-9 (muxes)
======================  =======================  ========================
placement setup (ps)    +6.2                     +2.0
tree setup (ps)         -68.1                    +6.2
tree hold (ps)          n/a                      +17.9
global route setup      -47.1                    +10.6
global route hold       +20.0                    +20.0
overflow                0                        0
======================  =======================  ========================

With the muxes the m_axis_tready path no longer fails. The tree report
(``reports/4_cts.register_skew.rpt``, estimated parasitics at SS) puts the
top's 17,041 register clock pins at 729.3 to 791.2 ps and the partitions'
registers at 722.4 to 793.8 ps, so the latest register still arrives near
794 ps against the 595 ps target.

The detailed route with the trunk rule kept did not converge in the time
the run had. Its passes gave 28,143, 5,292, 3,473, 103, 90, 72 and 66
violations, against 25,452, 4,660, 2,888, 129, 1, 1 and 0 for top-route-8
without the rule. The last ones are all ``Rect Only`` shapes on M4 and M5,
the layers where the rule doubles the width, and each of the late passes
took about 13 minutes for a few violations fewer::

    [INFO DRT-0199]   Number of violations = 72.
    Viol/Layer          M4     M5
    Rect Only           27     45

The passes after the seventh went no lower (66 after pass 8), and the run
was stopped in its ninth pass, so the top of this commit has no routed
database, no sign-off run and no flat timing. The committed flow keeps no
clock rule through detailed routing again (``keep_clock_rules`` empty), as
top-route-8 routed clean that way. The next attempt should give the rule
its double width on M6 and M7 only, where the trunk study placed the trunk,
and leave M4 and M5 at their defaults.

The routed top of this RTL (top-route-10 and top-eco-10)
--------------------------------------------------------

top-route-10 is top-route-9's flow with no clock rule kept through
detailed routing, rebuilt from the placed database on partition-route-9's
views. The tree gave the same figures as in top-route-9 (setup +6.2 ps,
hold +17.9 ps, 71.4 ps of estimated skew). Global route came out at
+11.2 ps and +20.0 ps with no overflow, against +10.6 ps and +20.0 ps in
top-route-9. Its first estimate before repair differs too (+11.6 ps and
-5.2 ps against +14.3 ps and +2.4 ps), although the tree stage's inputs
and report lines are the same, so the two runs part somewhere in global
routing or its repair. The cause was not looked for. The detailed route
reached zero in six passes (26,528, 4,908, 3,190, 203, 6 and 0
violations, 74 minutes at 7 threads), and the final stage read setup
+30.4 ps and hold +8.2 ps.

top-signoff-7 on it (``signoff run --record``, 8 jobs) gave SIGNOFF FAIL
with 23 checks passed. Setup was +31.3 ps and hold +8.2 ps, the outline
221,968 um2 against the 224,000 goal, and power 241.1 mW. Three checks
did not pass for causes of the layout:

* electrical: 8 deal-bus drivers over the 320 ps slew limit at SS, all
  BUFx2 and BUFx3 placement buffers on nets from u_deal_3 to the
  ``leaf_box`` pins of partitions 3 and 4 (about 100 to 170 um of wire)::

      place14412/Y                            0.320000    0.351028   -0.031028 (VIOLATED)
      place14419/Y                            0.320000    0.335884   -0.015884 (VIOLATED)

* clocks: one top flop over the 60 ps clock slew at TT. The tree builder
  hung ``u_merge_1/_7104_`` straight on an upper net of its tree
  (``clknet_1_0_0_u_merge_1/output_clk``), whose BUFx16f drives six leaf
  buffers and this flop over 54 um, with the flop at the far end::

      fail slew/func/TT: 71.742 ps (at most 60), u_merge_1/_7104_/CLK; 1 of 17085 pins over

* ir: the bump feed points in signoff/bvh_top.toml were still those of the
  freeze outline, and two of them lay outside the smaller die. With the
  points written again by ``make top-bump-sources`` from this floorplan,
  ``signoff run --only ir`` passed both rails.

The slew misses are mended by a stage on the routed database
(``flow/bvh_top/vt_swap.tcl``, top-eco-10): on the extracted parasitics
at SS it gives the drivers of the slew misses their LVT twins, which keep
every pin shape, so no wire is touched and nothing is routed again::

    vt: 8 drivers swapped, slew and capacitance violations 8 before, 0 after
    5_4_vt: setup WNS 17.9 ps, TNS 0.0 ps, hold WNS 52.5 ps, std cells 52937 um2

The worst of them reads 286.1 ps in the timer after the swap. The stage
now stands between the routed database and the final stage. It was run on
top-route-10's routed database without running the earlier stages again,
since the settings that changed with it (``final_stage``) are read only by
the final stage. The clock slew miss needs that flop moved to a leaf
buffer, which changes two clock nets and needs a detailed route, and it is
left open (signoff/pending).

Flat timing (``make flat-timing``) on top-route-10 with partition-route-9,
and again after the Vt swaps with the same figures,
now closes setup and hold, and misses only the clock targets:

======================  ========================  ========================
check                   release 1.1               top-route-10
======================  ========================  ========================
setup at SS (ps)        -2.2                      +13.2
hold at SS (ps)         n/a                       +20.4
hold at FF (ps)         -3.4                      +0.1
core_clk arrival (ps)   790.1 to 932.0            755.4 to 859.8
core_clk skew (ps)      141.9                     104.4
ctrl_clk arrival (ps)   784.9 to 790.1            759.8 to 767.0
======================  ========================  ========================

With the tree aimed at the latency of the partition that is linked, the
latest register arrives 72 ps earlier and the skew across the hierarchy
falls by 37 ps. The earliest pins are gated registers of merge stops 0 and
1 (755.4 ps) and the latest are in merge stop 2 (859.8 ps) and partition 2
(858.9 ps). The partitions' own registers span 781.7 to 858.9 ps.

Registers on upper tree nets (top-route-11 and top-eco-11)
----------------------------------------------------------

The clock slew miss of top-signoff-7 and -8 (``u_merge_1/_7104_/CLK``,
71.7 ps at TT) was not a single flop out of place. The builder fills its
clusters 24 sinks at a time, and a register left over hangs straight on
the net above, next to the leaf buffers. A scan of top-route-10's tree
found 11 such nets, each with one register: 3 in merge stop 1, 3 in merge
stop 2, 3 in merge stop 3 and 2 in the output stage's skid buffer. Only
``_7104_``, at the far end of a 54 um net, was over the limit. The tree
stage now moves every register on a net that also drives clock buffers to
the nearest leaf buffer on that net (``leaf_registers`` in
``flow/bvh_top/clock_tree.tcl``), which was 2.0 to 14.5 um away here, and no
such net is left after the tree or after global routing::

    leaf registers: 11 moved off upper tree nets

top-route-11 is the top rebuilt from the placed database of top-route-10
with that change, on partition-route-9's views. The build folder came
from a new checkout, whose files all had new dates. The platform stamp
(``flow/setup_platform.sh``) and the top's netlist were set back to their
old dates after a first start had rebuilt both with the same content
(``cmp`` against the trial's copy of the netlist), so that only the
stages from the tree on ran again.

======================  ====================  ====================
stage                   top-route-10          top-route-11
======================  ====================  ====================
tree setup (ps)         +6.2                  +4.7
tree hold (ps)          +17.9                 +17.9
estimated skew (ps)     71.4                  71.4
global route setup      +11.2                 +13.5
global route hold       +20.0                 +20.0
overflow                0                     0
detailed route passes   6 (74 min)            6 (77 min)
final setup (ps)        +30.4                 +15.8
final hold (ps)         +8.2                  +6.6
======================  ====================  ====================

The detailed route gave 26,329, 5,032, 3,342, 173, 3 and 0 violations at
7 threads. The Vt stage swapped 5 deal-bus drivers for slew (5 violations
before, 0 after).

Flat timing on this database failed setup at SS by 2.9 ps on two paths
from ``m_axis_tready`` into u_output, which the flow read at +15.8 ps::

    flat ss setup_wns_ps                     -2.9   limit >=0        FAIL (TNS -4.4 ps, 2 endpoints)

Flat timing counts the port budgets from the mean arrival of every
register, the partitions' included, and its reference pin sat 28 ps after
the flow's, so these paths read about 19 ps worse there (top-route-10:
+30.4 ps in the flow, +13.2 ps flat). In this route the same paths lost
15 ps in the flow itself, in the fan-out of the ready input into each
bit's next-state logic (an OA21x2 at 71 ps behind a BUFx6f with 35
loads). The Vt stage now also gives LVT twins to RVT cells on paths under
25 ps of setup, undoing a swap that leaves the cell's output under 10 ps
of hold at FF (top-eco-11)::

    vt setup: 40 cells swapped, 0 undone for hold, setup WNS 15.8 ps before, 25.8 ps after
    6_final: setup WNS 25.8 ps, TNS 0.0 ps, hold WNS 6.6 ps, std cells 52937 um2

All 40 are in u_output, 6 of them hold buffers. Two faults of the stage
came out on the way. Its SDC had been read before the SPEF, so the port
budgets were measured from a clock arrival without wires, and it read
+27.5 ps for these paths. And after the swaps its own session read
-1088.7 ps, against +25.8 ps in a new session on the saved database, so
it now reads the SPEF again before its figures. Whether the hold guard
inside the loop saw the right figures was not checked, but the saved
database keeps hold at 6.6 ps in a new session and in the final stage.

Flat timing (``make flat-timing``) with partition-route-9:

======================  ====================  ==============================
check                   top-route-10          top-eco-11
======================  ====================  ==============================
setup at SS (ps)        +13.2                 +7.1 (-2.9 before the swaps)
hold at SS (ps)         +20.4                 +20.4
hold at FF (ps)         +0.1                  +0.1
core_clk arrival (ps)   755.4 to 859.8        738.5 to 846.1
core_clk skew (ps)      104.4                 107.6
ctrl_clk arrival (ps)   759.8 to 767.0        744.5 to 751.5
======================  ====================  ==============================

The earliest register is now ``u_merge_1/_5623_`` (738.5 ps) and the
latest ``u_partition_0/exchange/_7259_`` (846.1 ps). The tree stage's
estimate was the same as in top-route-10, so the 3.2 ps more skew comes
from the routed clock nets.
