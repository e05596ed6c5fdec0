Top clock trunk: repeater and spacing
=====================================

The ``core_clk`` trunk of the top runs from the clock pin at the southwest
corner north through the west column (about 150 um) and east along the
spine (about 560 um) to the branch and tap buffers that feed the partition
clock pins. Today it is BUFx16f (LVT) every 130 um, with a rule of twice the
width and spacing on M4 to M7. From the port to the partition pins it takes
415 to 494 ps at SS against a budget of 320 ps, and the insertion delay
across the hierarchy is 775 to 907 ps against the 595 ps of the
specification (section "Clock tree"). This study measures the delay of a repeated trunk per
100 um on its own, so that the repeater and its spacing can be chosen from
a figure rather than from runs of the whole flow.

Method
------

``flow/bvh_top/trunk_study.tcl`` builds a scratch block in an empty
database from the kit's tech and cell LEFs and reads the Liberty set that
``read_views`` reads for one corner (RVT and LVT standard cells and the two
memories). It places one chain of ten repeater stages for every candidate
and every spacing from 60 to 250 um in steps of 10, makes every chain input
a clock root with a 60 ps input slew, and times the block in OpenSTA with
propagated clocks. Each net from one repeater to the next gets the wire R
and C per um of the case through ``set_wire_rc`` and
``estimate_parasitics -placement``. The delay of a stage is taken between
the inputs of stages 5 and 7, halved, on the later of the two edges, so that
an inverting stage counts once per polarity. The slew is the worse edge at
the input of stage 6. The same measure over stages 3 to 5 differs by at most
0.07 ps in every chain, so the middle stages are steady.

The candidates are BUFx12f, BUFx16f and BUFx24, the largest LVT inverter
(INVx13) at every site, and an INVx11 driving an INVx13 beside it at every
site (a buffer made of an inverter pair). The kit has no LVT inverter above
INVx13.

The far path is 150 um on the vertical layer and 560 um on the horizontal
one, so its trunk delay is 1.5 times the vertical figure per 100 um plus 5.6
times the horizontal one, at one spacing throughout.

To rerun it from the top of the checkout (about 5 s a corner)::

    for corner in ss ff; do
        PLATFORM_DIR=build/platform/asap7 BUILD_DIR=build/trunk_study FLOW_THREADS=4 \
        TRUNK_CORNER=$corner openroad -threads 4 -exit -no_init -no_splash \
        flow/bvh_top/trunk_study.tcl > build/trunk_study/trunk_$corner.log
    done

The script writes ``trunk_<corner>.csv`` (every chain) and
``trunk_far_<corner>.csv`` (the far path at every spacing) to the build
folder.

Wire figures
------------

The tech LEF has no resistance or capacitance for the routing layers, so
the figures come from the kit's ``setRC.tcl``, the per-layer values that
``set_layer_rc`` and ``set_wire_rc -layer`` use (11.86 ohm/um and
0.176 fF/um for M6, 12.53 ohm/um and 0.147 fF/um for M7, at the minimum
width of 32 nm). At twice the width we halve R. For C we keep the
minimum-width figure in the main cases. The wider plate adds C, while the
double spacing takes coupling away, and ``set_wire_rc`` knows neither.

The kit's OpenRCX rules give the split for a minimum-width wire between
neighbours on both sides. On M6 (over M5, under M7) the coupling is
0.091 fF/um a side at 32 nm spacing and 0.036 fF/um at 64 nm, with
0.036 and 0.051 fF/um to ground. That makes 0.217 fF/um at minimum spacing
and 0.124 fF/um at double spacing. The same rules give 0.238 and
0.136 fF/um on M7. These double-spacing figures are the ``rules`` cases.
They leave out the wider plate, so they are the low end of C. The rules
hold one width per layer, so the plate could not be taken from them.

.. list-table:: Wire cases (R in ohm/um, C in fF/um)
   :header-rows: 1

   * - Case
     - R
     - C
     - Source
   * - M6 double
     - 5.93
     - 0.176
     - setRC M6, R halved
   * - M7 double
     - 6.27
     - 0.147
     - setRC M7, R halved
   * - M6 double, rules C
     - 5.93
     - 0.124
     - OpenRCX rules at 64 nm spacing
   * - M7 double, rules C
     - 6.27
     - 0.136
     - OpenRCX rules at 64 nm spacing
   * - M6 spaced
     - 11.86
     - 0.124
     - minimum width, double spacing
   * - M7 spaced
     - 12.53
     - 0.136
     - minimum width, double spacing
   * - M5 flow
     - 19.30
     - 0.172
     - ``set_wire_rc -clock -layer M5``, the flow's estimate
   * - M4 routed
     - 25.0
     - 0.182
     - extracted trunk nets of top-route-3 (below)

Check against the routed top
----------------------------

We read the extracted R and C of the trunk nets from the routed top
(``6_final.spef`` of top-route-3) and their wires from its DEF. None of them
runs on M6 or M7 at double width. They run on M4 and M5 at the minimum
width, because the detailed routing stage takes every non-default rule off
before it routes::

    detail_route: non-default rules taken off 155 nets

.. list-table:: Routed trunk nets, top-route-3
   :header-rows: 1

   * - Net
     - Wire (um)
     - R (ohm)
     - C (fF)
     - Coupling (fF)
   * - clock_trunk_start_net
     - M5 105.0, M3 and M4 1.0
     - 2,148
     - 9.3
     - 0.0
   * - clock_trunk_0_net
     - M4 63.9, M5 40.1, M3 0.6
     - 2,156
     - 13.5
     - 5.1
   * - clock_trunk_1_net
     - M4 104.5, M3 1.7, M5 0.3
     - 2,500
     - 15.6
     - 6.9
   * - clock_trunk_2_net
     - M4 101.0, M6 3.9, M3 2.9
     - 2,821
     - 19.4
     - 11.5
   * - clock_trunk_3_net
     - M4 104.6, M5 10.6, M3 2.4
     - 2,976
     - 25.4
     - 18.9

Over the three nets that run along the spine (clock_trunk_1 to _3,
331.9 um) the extraction gives 25.0 ohm/um and 0.182 fF/um, against
20.3 ohm/um and 0.189 fF/um for minimum-width M4 in setRC. Priced layer by
layer with setRC, the three nets come to 62.3 fF and 6,808 ohm against
60.4 fF and 8,297 ohm extracted. So the estimate's C holds to 3% over the
three nets (from 22% below to 16% above, net by net, with the neighbours).
Its R is 18% low because it has no vias, and the 130 vias of the three nets
at about 11 ohm each make up the difference. The figure that this check confirms is the
minimum-width M4 one, used as the ``M4 routed`` case. The double-width M6
and M7 figures could not be checked, since no routed net carries them.
Coupling is up to three quarters of a net's C at minimum spacing
(clock_trunk_3), which is why the double spacing matters.

Results at SS
-------------

.. list-table:: M6 at double width, SS: delay per 100 um in ps (slew at the next repeater in ps)
   :header-rows: 1

   * - Spacing (um)
     - BUFx12f
     - BUFx16f
     - BUFx24
     - INVx13
     - INVx11+INVx13
   * - 60
     - 45.6 (21)
     - 49.2 (19)
     - 58.2 (19)
     - 31.8 (29)
     - 43.5 (24)
   * - 80
     - 39.1 (27)
     - 41.6 (24)
     - 47.8 (23)
     - 29.8 (38)
     - 37.5 (30)
   * - 100
     - 35.5 (33)
     - 37.4 (30)
     - 42.2 (28)
     - 28.5 (45)
     - 34.1 (37)
   * - 130
     - 32.6 (43)
     - 33.9 (39)
     - 37.6 (37)
     - 28.2 (61)
     - 31.3 (49)
   * - 160
     - 31.1 (56)
     - 32.2 (52)
     - 35.1 (49)
     - 28.8 (80)
     - 29.9 (63)
   * - 200
     - 30.4 (76)
     - 31.3 (71)
     - 33.9 (68)
     - 29.5 (108)
     - 29.5 (85)
   * - 250
     - 30.3 (106)
     - 31.1 (100)
     - 33.4 (95)
     - 30.8 (141)
     - 29.5 (117)

.. list-table:: M7 at double width, SS: delay per 100 um in ps (slew at the next repeater in ps)
   :header-rows: 1

   * - Spacing (um)
     - BUFx12f
     - BUFx16f
     - BUFx24
     - INVx13
     - INVx11+INVx13
   * - 60
     - 43.4 (19)
     - 47.4 (18)
     - 56.8 (18)
     - 29.8 (27)
     - 41.7 (22)
   * - 80
     - 37.0 (24)
     - 39.7 (22)
     - 46.2 (21)
     - 27.4 (35)
     - 35.5 (28)
   * - 100
     - 33.3 (29)
     - 35.3 (27)
     - 40.4 (26)
     - 26.5 (44)
     - 32.1 (34)
   * - 130
     - 30.4 (39)
     - 31.9 (36)
     - 35.7 (34)
     - 25.5 (55)
     - 29.3 (45)
   * - 160
     - 28.8 (50)
     - 30.0 (46)
     - 33.2 (44)
     - 25.9 (72)
     - 27.8 (57)
   * - 200
     - 27.9 (68)
     - 29.0 (63)
     - 31.6 (61)
     - 26.7 (97)
     - 27.3 (77)
   * - 250
     - 27.9 (94)
     - 28.9 (89)
     - 31.2 (86)
     - 28.0 (134)
     - 27.5 (107)

The best spacing is the one with the least delay per 100 um. For the
buffers on M6 it lies at the end of the range, but the curve is flat there.
Every buffer comes within 2% of its least delay from 170 to 190 um, where
the slew is 54 to 63 ps rather than about 100.

.. list-table:: Best spacing at SS: spacing, delay per 100 um in ps (slew in ps)
   :header-rows: 1

   * - Candidate
     - M6 double
     - M7 double
     - M6 rules C
     - M7 rules C
     - M6 spaced
     - M7 spaced
     - M5 flow
     - M4 routed
   * - BUFx12f
     - 250 um, 30.3 (106)
     - 210 um, 27.9 (73)
     - 240 um, 24.6 (74)
     - 220 um, 26.6 (73)
     - 170 um, 33.1 (70)
     - 160 um, 35.7 (72)
     - 120 um, 49.6 (77)
     - 90 um, 57.8 (63)
   * - BUFx16f
     - 250 um, 31.1 (100)
     - 220 um, 28.9 (73)
     - 250 um, 25.6 (74)
     - 230 um, 27.6 (73)
     - 170 um, 34.9 (68)
     - 160 um, 37.6 (69)
     - 120 um, 52.2 (74)
     - 100 um, 61.1 (72)
   * - BUFx24
     - 250 um, 33.4 (95)
     - 250 um, 31.2 (86)
     - 250 um, 27.8 (72)
     - 240 um, 30.0 (76)
     - 210 um, 38.4 (94)
     - 200 um, 41.4 (98)
     - 140 um, 57.5 (94)
     - 120 um, 67.3 (95)
   * - INVx13
     - 120 um, 28.2 (55)
     - 130 um, 25.5 (55)
     - 150 um, 22.5 (57)
     - 140 um, 24.3 (57)
     - 130 um, 30.7 (74)
     - 120 um, 33.0 (73)
     - 70 um, 46.2 (60)
     - 60 um, 54.2 (61)
   * - INVx11+INVx13
     - 230 um, 29.3 (103)
     - 200 um, 27.3 (77)
     - 220 um, 24.2 (75)
     - 200 um, 26.1 (73)
     - 160 um, 34.0 (80)
     - 160 um, 36.6 (88)
     - 120 um, 51.2 (96)
     - 100 um, 60.4 (94)

The smaller buffer is the faster one on these wires. BUFx24 loses to
BUFx16f, and BUFx16f to BUFx12f, at every spacing, by up to 9 ps per
100 um at 60 um and by about 1 ps at 250 um. At these loads a larger
buffer's input C and intrinsic delay cost more than its drive saves. A
lone INVx13 every 120 to 130 um is the fastest repeater. It is also the only
one with a clear optimum inside the range.

Far path
--------

.. list-table:: Trunk delay of the far path (150 um north, 560 um east) in ps, against 320 ps
   :header-rows: 1

   * - Repeater, spacing
     - SS, setRC C
     - SS, rules C
     - SS, spaced
     - SS, M4 routed
     - FF, setRC C
     - FF, M4 routed
   * - INVx13, 120 um
     - 196.1
     - 166.5
     - 223.1
     - 419.2
     - 136.2
     - 354.9
   * - INVx11+INVx13, 230 um
     - 205.1
     - 175.1
     - 254.1
     - 527.0
     - 161.6
     - 487.3
   * - INVx11+INVx13, 170 um
     - 207.5
     - 179.5
     - 245.6
     - 470.6
     - 154.9
     - 423.4
   * - BUFx12f, 250 um
     - 211.7
     - 178.1
     - 250.1
     - 522.9
     - 156.1
     - 462.1
   * - BUFx12f, 170 um
     - 215.0
     - 185.1
     - 239.4
     - 447.1
     - 146.4
     - 373.5
   * - BUFx16f, 130 um (today)
     - 237.6
     - 210.7
     - 259.9
     - 438.1
     - 155.2
     - 347.9

The FF figures are taken at the spacing chosen at SS, since the trunk is
built once. The best two candidates are INVx13 every 120 um (196 ps at SS,
136 ps at FF) and the INVx11+INVx13 pair every 170 to 230 um (205 to 208 ps
at SS, 155 to 162 ps at FF). BUFx12f at 170 um is 215 ps at SS and is the
best single cell that does not invert. A chain of lone inverters needs an
even count from the port to every partition pin, which the branch and tap
stages would have to keep.

The limiting cause is the wire's resistance, not the repeater. As routed
today the trunk is minimum-width M4 at 61.7 ps per 100 um (BUFx16f every
130 um), and 7.1 x 61.7 ps is 438 ps for the far path, over the 320 ps
budget before a single branch or tap stage. The flow's M5 estimate
(52.2 ps per 100 um for BUFx16f at its best spacing) is not much better.
On M6 and M7 at double width the candidates cost 25 to 34 ps per 100 um at
the spacings above, so the same path takes 196 to 238 ps at SS whichever
repeater is used. On the routed M4 wire the best repeater (INVx13 every
60 um, 385 ps) gains only 12% on today's trunk. Keeping the double width
and the upper layers through detailed routing about halves it.

.. list-table:: Far path at SS, before and after
   :header-rows: 1

   * - Trunk
     - Delay per 100 um (ps)
     - Far path (ps)
   * - BUFx16f every 130 um, minimum-width M4 as routed
     - 61.7
     - 438.1
   * - BUFx16f every 130 um, M6 and M7 at double width
     - 31.9 to 33.9
     - 237.6
   * - INVx13 every 120 um, M6 and M7 at double width
     - 25.5 to 28.2
     - 196.1

The 320 ps budget reaches to the partition pins, so the branch and tap
stages and the pin loads must fit in the 82 to 124 ps that these trunks
leave at SS.

Not modelled and not checked
----------------------------

* The spine tree (the branch and tap buffers and their wires), the
  partition clock pin loads and the register roots on the taps. The far
  path here ends at the last trunk repeater's wire.
* The first stage from the ``core_clk`` port, the corner where the trunk
  turns from M7 to M6, and the uneven last step when 710 um is not a whole
  number of spacings.
* The via stacks from the repeater pins up to M6 or M7, about 75 ohm at
  each end from setRC's via figures. That is 150 ohm a stage, about 20% of
  the wire R at 130 um, worth roughly 3 ps a stage.
* The ``M4 routed`` far path prices the north leg at the M4 figure too.
  That leg is routed mostly on M5 with no neighbours (clock_trunk_start,
  20.5 ohm/um and 0.088 fF/um), so the figure leans a little high there.
* Detours. The routed trunk nets ran 104.6 to 117.6 um for steps of about
  105 um.
* The wider plate's C in the ``rules`` cases, crosstalk, the 5% OCV derate
  of the SDC and any change of wire R and C between corners, since setRC
  has one set of figures.
* Each wire is one lumped pi with half the C at each end, as the placement
  estimate builds it. The check was run once with a ten-segment ladder read
  as SPEF (M6 double, SS). It gave 1 to 3% less delay and 2% more slew
  (BUFx16f at 130 um, 43.5 ps against 44.1 ps a stage), so the table leans
  slightly pessimistic.
* Whether the router accepts a 64 nm wire on M6 and M7. The tech LEF's
  width table for those layers lists 0.032, 0.16, 0.288, 0.416 and
  0.544 um, and 0.064 is not among them. The ``spaced`` cases (minimum
  width at double spacing) cover the case where only the spacing can be
  kept, at 222 to 260 ps for the far path at SS.
* The flow was not run with any of these choices, so no figure here comes
  from a routed trunk on M6 or M7.

Trial: the trunk on M6 and M7 with its rule kept
------------------------------------------------

A trial build of the top took this commit's flow with two settings
changed, on the same placed database and partition views as top-route-10:
the rule of twice the width and spacing covers only M6 and M7 (``create_ndr``
in ``cts.tcl``) and is kept through detailed routing
(``keep_clock_rules {clock_trunk}``), and the upper clock nets route on M5
to M7 (``min_clock_layer M5``), so that their horizontal runs must take M6.
M2 to M5 are rectangle-only layers in the tech LEF, which is where the rule
on M4 to M7 had stalled top-route-9 at 66 ``Rect Only`` violations.

A first try with the upper clock nets on M6 and M7 alone did not finish
global routing. After 159 overflow iterations the router had dropped the
rule from three gated-clock nets and was still short of room, and it was
stopped. With M5 allowed, global routing gave no overflow (setup +9.9 ps,
hold +20.0 ps). The trunk, branch and tap guides then run 1,084 um on M6
and 104 um on M4, against 424 um on M6 and 770 um on M4 in top-route-10.
The detailed route kept the rule on 20 nets and reached zero in seven
passes (26,544, 5,200, 3,355, 166, 1, 1 and 0 violations, 92 minutes at 7
threads beside other runs). Its final stage read setup +38.8 ps and hold
+10.7 ps.

Flat timing on the trial, with partition-route-9:

======================  ========================  ========================
check                   top-route-10              trial, trunk on M6/M7
======================  ========================  ========================
setup at SS (ps)        +13.2                     +18.2
hold at SS (ps)         +20.4                     +20.3
hold at FF (ps)         +0.1                      +0.1
core_clk arrival (ps)   755.4 to 859.8            640.6 to 758.0
core_clk skew (ps)      104.4                     117.4
partition registers     781.7 to 858.9            670.0 to 758.0
ctrl_clk arrival (ps)   759.8 to 767.0            640.6 to 647.2
======================  ========================  ========================

The wide trunk takes about 100 ps off every register, so the latest one
arrives at 758.0 ps against the 595 ps target. The tree's register roots
were still aimed by the estimate of the old trunk, and the top's earliest
registers (u_merge_0, u_input, u_ring_stop_0) now stand 30 ps ahead of the
partitions, so the skew grew by 13 ps. The trial was not signed off, and
this commit's flow does not include it. Its next step is to aim the
register roots with the wire figures of the wide trunk before it is taken
into the flow.
