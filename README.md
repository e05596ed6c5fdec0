# Jointer-BVH

Jointer-BVH is the GPU's linear BVH build engine. It takes a batch of up to
2,048 primitives, already sorted by 32-bit Morton key, on a 256-bit
AXI4-Stream input and sends the internal nodes of the binary hierarchy, built
bottom-up in one pass, on a 256-bit AXI4-Stream output. A 32-bit AXI4-Lite
register block sets it up and reports status. The block is implemented on
ASAP7 without the SLVT mask at 800 MHz: one top level (`bvh_top`) with eight
copies of one hardened partition (`bvh_partition`), each with seven SRAM
macros (56 in all).

![Floorplan of the placed top level](runs/bvh_top_placed.png)

The picture is the placed top level of top-route-5, drawn by `make
top-image`: the eight partitions (dark blue) in two rows around the spine,
the north row mirrored, with their seven memories each (light blue) along
the outer edges and the power-only channels (yellow) between the columns.
In the spine are the ring stops (red), the merge stops (magenta) and the
deal stages (green) of each column, the register block, input stage and
resets in the west column (cyan) and the output stage (orange) at the east
end. The routed top of top-route-6 is in runs/bvh_top_routed.png, and the
routed partition at the 53% outline (partition-route-8, which
partition-route-9 repeats pass for pass) in runs/bvh_partition_routed.png.

**Status: not signed off.** The RTL is complete at full size and passes its
testbench with 100% line and branch coverage. It was frozen at commit
fc939c2 and changed since at commit 39d42eb (node credits from four to
three, runs/node_credits.rst), at commit 400665b (the output stage's beat
register on hold muxes instead of a clock gate, runs/top_closure.rst) and
at commit 9c45c5e (the both-resets line only from the ninth cycle in which
both resets are low, runs/reset_overlap.rst).

The partition is routed at the 53% outline of the specification (162.216 x
118.8 um) as partition-route-9, and partition-signoff-8 gives SIGNOFF OPEN
with 27 checks passed and only the clock slew at TT open. The top of this
commit (top-route-9, 744.660 x 298.08 um on that partition) closes timing
through global route (setup +10.6 ps, hold +20.0 ps, no overflow), but its
detailed route with the trunk's wide-wire rule kept stalled at 66
violations after 8 passes and was stopped, so it has no routed database and
no sign-off run yet.

The last complete top is that of release 1.1 (commit 1f5fbd8,
runs/release.rst), built at the partition's freeze outline with the output
stage's clock gate and the old reset line. Releases 1.0 (commit 52f960d)
and 1.1 both rebuilt from clean clones, and neither is signed off. The
figures below name the run that gave them.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| 2,048-primitive batch, first input beat to last output beat | at most 3,000 cycles | 2,419 (random keys), 2,770 (deepest crossing chain), at three node credits | testbench `+test=workload`, `+test=deep` in `signoff run --only bench` (this commit) |
| Setup at SS, 0.63 V, 100 C with 5% OCV | slack at least 0 after routing | partition +3.17 ps in release 1.1, +31.9 ps in the 53% outline; top +17.5 ps, met in every mode and corner (release 1.0); flat -2.2 ps on m_axis_tready into a clock gate's enable (release 1.1, -22.5 ps in release 1.0) | partition: release 1.1, partition-signoff-7; top: release 1.0; flat: release 1.1 |
| Hold at SS and FF | slack at least 0 | partition +1.5 ps at FF in release 1.1, +0.06 ps in the 53% outline; top +1.4 ps at FF, met in every mode and corner (release 1.0); flat -3.4 ps at FF on one loader scan link (release 1.1) | partition: release 1.1, partition-signoff-7; top: release 1.0; flat: release 1.1 |
| Slew at SS (320 ps in the sign-off limits) | at most 320 ps | partition 318.2 ps in release 1.1, 310.5 ps in the 53% outline; top 350.4 ps on 40 u_merge_2 inputs | partition: release 1.1, partition-signoff-7; top: release 1.0 |
| No SLVT instance at any level | none | none: 0 SLVT cells in the routed partition and top | `make check-cells` in release 1.1 |
| RVT share of standard cells, each level | at least 30% | partition 90.5% (28,841 of 31,840 cells), top 96.7% (49,884 of 51,575 cells), routed | `make check-cells` in release 1.1 |
| Clock insertion delay across the hierarchy | at most 595 ps | core_clk up to 932.0 ps, ctrl_clk up to 790.1 ps (SS, flat): **missed**; the tree of top-route-9 estimates the latest register at 793.8 ps | `make flat-timing` in release 1.1; top-route-9 tree report |
| Clock skew across the hierarchy | at most 100 ps | core_clk 141.9 ps, ctrl_clk 5.2 ps (SS, flat): **missed**; the tree of top-route-9 estimates 71.4 ps between the earliest and latest register of both levels | `make flat-timing` in release 1.1; top-route-9 tree report |
| Clock slew at TT (specification's limits) | at most 60 ps | partition 97.0 ps on 448 of 9,259 flops in release 1.1, 104.9 ps on 480 in the 53% outline | release 1.1, partition-signoff-7 |
| Port budgets (s_axis 500 ps, m_axis 625 ps, s_axil 1.1 ns) | as stated | met at both levels; the scan ports are untimed for setup in func, and the plain hand-off SDC read back in OpenSTA matches the sign-off slacks within 0.001 ps on both levels | partition-signoff-4, top-signoff-5, `make views-check` |
| Outline (die_area_um2 goals: partition 19,500, top 224,000) | about 2.5 to 1 | partition 19,271 um2 in the 53% outline, routed clean; the top of release 1.1 is at the freeze outline, 780.300 x 308.88 um (2.53 to 1), 241,019 um2: **missed**; top-route-9 is floorplanned on the 53% partition at 744.660 x 298.08 um (2.50 to 1), 221,968 um2, but not routed | partition-signoff-8, release 1.1, top-route-9 floorplan |
| Partition utilization | 53% at start | 52.8% at floorplan in the 53% outline, held to 52 to 54% by `scripts/check_floorplan.tcl`; 47.8% in the freeze outline of release 1.1 | partition-route-8 |
| Channels between partitions | at most 12 um | 11.952 um | top floorplan |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power | set in the flow and held by `scripts/check_floorplan.tcl` | partition-ci |
| Static IR drop | 0.5% partition, 1.5% top | partition passes the ir check; top VDD 0.66%, VSS 0.96% | release 1.0 |
| Cells (plan: partition 24,000, top 16,000, block about 208,000 as placed) | the size check allows 1.5 times the plan, 36,000 and 24,000 synthesized | synthesized: partition 27,332 (passes), top 37,424, buffers and ties aside, 39,699 in all: **missed**, listed in `signoff/pending`. Placed, without fill and taps: partition 31,497 (routed, partition-route-9), top 52,789 of its own (top-route-9 at global route), block 8 x 31,497 + 52,789 = 304,765: **about 47% over the plan** | `signoff run --only size` on commit 183d504; `make check-cells` on partition-route-9 and top-route-9 |
| RTL coverage | 90% of lines and branches | 100% of lines and branches at both levels | `signoff run --only coverage` |

The memory views of the kit are typical-only, so every figure on a path into
or out of a fakeram or fakeregfile is an estimate.

## Tools and tests

The project needs the installed OpenROAD, OpenSTA, Yosys (with read_slang),
Verilator, Python 3 and the `signoff` command, the project's sign-off. Only a
`SIGNOFF PASS` from `signoff run` on every level counts as signed off.
`make model` also needs Debian's `rumur`, which it installs.

The test command that CI runs is `make ci`. It runs:

* the reference model's self-test and the unit run of the merge buffer at
  depths 2 to 5 (`make fifo-depths`),
* `signoff run --only lock,design,bench,coverage,mutants` on both levels,
* the partition flow through global placement, which fails on an
  unconstrained endpoint, an SDC name that matches nothing, an illegal macro
  or an unconnected supply pin, and `scripts/check_floorplan.tcl` on the
  placed design (and on two spoiled copies, a moved pin and a floorplan
  without one memory, where it must fail),
* `signoff run --early` on the placed partition and on the top's netlist.

A rehearsal on a clean clone with an empty HOME (commit 4afab09) passed all
twelve steps in 21 minutes, most of it the two levels' function runs. The top's mutants pass
at 27 of 30.

Other targets: `make sim` (all testbench runs in Verilator), `make model`,
`make partition-final`, `make partition-views`, `make top-final`,
`make views` (the hand-off views of both levels, listed in
doc/integration.rst, with `make views-check` reading the plain SDC back
against the last sign-off run), `make partition-eco-repair` (the
partition's repair ECO, the stage before its final one) and `make top-eco`
(the top's, outside the chain, see runs/eco.rst), `make partition-eco-gates`,
`make top-image`, `make pictures`, `make signoff`, `make checks-bad`. Build
results go to `build/`, which should be a link to a folder outside the
checkout.

`make -j3 signoff` is the full run: every level to GDS, `signoff run` on
each level and the project's own checks, each item leaving its verdict in
`build/signoff/ITEM.result`. With `-j3` the partition's items run beside the
top's flow. Each level's flow runs at a fixed thread count (partition 6, top
7, `PARTITION_THREADS` and `TOP_THREADS`), because the detailed route's
result depends on it. At those counts a clean clone rebuilds the recorded
databases exactly, in about 4.5 hours on 15 cores and 47 GB (runs/release.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: `common/` (package, clock gate, reset synchronizer and memory wrappers), `partition/`, `top/`, and `models/` (behavioural memory models for simulation only) |
| tb/ | the self-checking top-level testbench with its own model of the tree |
| model/ | reference model, cycle model and the two Murphi models |
| constraints/ | SDC per level and mode (func, shift) |
| flow/ | SLVT-free platform setup, synthesis, floorplan, power grid, scan and placement scripts per level |
| signoff/ | sign-off configurations, locked limits and open items (`pending`) |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, interface, integration notes and the design review table |
| runs/ | run table and records |
| tests/cases/ | test inputs that the project writes |

## Project checks

Four targets that `signoff` does not measure have checks of their own
(doc/checks.rst): `make scan-shift-partition scan-shift-top four-state
check-cells flat-timing`, and `make checks-bad` runs each on a spoiled input,
where it must fail. On this commit's RTL the four-state run passed 3,668
checks, the scan shift passed on the partition's 4 chains
(partition-route-9) and on all 43 chains of the top of top-route-9 at global
route, and check-cells passed on partition-route-9 (91.1% RVT) and on that
top (96.8% RVT, no SLVT cell). Flat timing needs the routed top and was not
run on this RTL. In release 1.1 it failed on setup (-2.2 ps), on hold at FF
(-3.4 ps) and on clock insertion and skew.

## Open items

See `signoff/pending` and the run records in runs/. In short:

* neither level passes sign-off. The partition passes every check but the
  clock slew at TT (104.9 ps against 60 on 480 flop clock pins,
  partition-signoff-8). Four ways of giving the delta-register flops short
  clock nets failed to route in the loader patch, and larger gates stalled
  in the ECO's detailed route (runs/partition_route.rst, runs/eco.rst),
* the top of this commit (top-route-9) has no routed database. Its detailed
  route with the trunk rule kept stood at 66 `Rect Only` violations on M4
  and M5 after 8 passes and was stopped (runs/top_closure.rst). The flow now
  takes every clock rule off before detailed routing again, as in
  top-route-8, which routed clean. The top has no sign-off run and no flat
  timing on this RTL, so its outline (221,968 um2 against the 224,000
  goal), slew and clock figures are not measured after routing,
* the top's size: 37,424 synthesized cells against the size check's
  24,000, and the block as placed about 47% over the plan (Cells row
  above),
* the top's slew on 40 u_merge_2 inputs (350.4 ps, release 1.0). Its ECO,
  `make top-eco`, resizes their driver (300.9 ps in the timer), but its
  detailed route has not finished (top-eco-9, run at commit 3352c7d on
  top-route-6). It stays outside the chain until a routed top of this
  commit shows whether it is still needed (runs/eco.rst). The same holds
  for `make partition-eco-gates`, last run on partition-route-7,
* clock insertion and skew across the hierarchy: 932.0 ps and 141.9 ps
  against 595 ps and 100 ps in release 1.1. The tree of top-route-9 puts
  the latest register near 794 ps at SS with 71.4 ps of skew (estimate),
* flat timing of release 1.1 failed on setup (-2.2 ps into the beat gate,
  which is gone from this RTL) and on hold at FF (-3.4 ps inside a
  partition),
* a top sign-off run takes about 76 minutes at 12 cores and the full top
  scan shift simulation about 25 minutes. The top's detailed route took
  2 h 47 min in release 1.1 beside other runs.
