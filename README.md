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
end. The routed levels of top-route-6 and partition-route-7 are in
runs/bvh_top_routed.png and runs/bvh_partition_routed.png.

**Status: not signed off.** The RTL is complete at full size and passes its
testbench with 100% line and branch coverage. It was frozen at commit
fc939c2 and changed since at commit 39d42eb, when the merge buffer's write
pointer was made to wrap at any depth and the node credits went from four
to three (runs/node_credits.rst), in its simulation-only checks, which
now arm after eight cycles of reset, and at commit 400665b, when the output
stage's beat register changed from a clock gate to hold muxes
(runs/top_closure.rst). No routed database has that last change yet. Both levels are routed at three node
credits with no violation: the partition as partition-route-7, and the top
as top-route-6, built again on the partition's routed views.

**Release 1.0 is commit 52f960d.** `make -j3 signoff` on a clean clone of
it rebuilt both levels byte for byte as partition-route-7 and top-route-6
in 4 h 28 min (runs/release.rst). `signoff run` gave SIGNOFF OPEN on both
levels. The partition passes 24 checks and leaves hold at FF (-1.2 ps on two
scan links), slew on 18 loader pins (331.6 ps against 320), the clock slew
at TT and the outline goal open. The top passes 27, meets setup (+17.5 ps)
and hold (+1.4 ps) in every mode and corner, and leaves slew on 40 u_merge_2
inputs (350.4 ps), the levels and the outline goal open. The scan shift,
four-state and cell checks pass, and flat timing fails. `signoff run
--release` failed on the partition, as it does while anything is open. On
the top it had failed electrical and not yet finished when this was
written.

Release 1.1 is commit 1f5fbd8, release 1.0 with the partition's repair ECO
in the chain (runs/release.rst). One hold buffer on the scan_in[2] link and
two Vt swaps applied after the detailed route close the partition's hold
and slew. `make -j3 signoff` on a clean clone of it rebuilt the partition
stage by stage as partition-route-7 and partition-eco-14, and `signoff run`
gave SIGNOFF OPEN with 27 checks passed, leaving the clock slew at TT and
the die goal open. The top of release 1.1, rebuilt on those views
(top-route-8), routed with no violation, and the scan shift, four-state and
cell checks pass. Flat timing fails (setup -2.2 ps, hold -3.4 ps at FF,
insertion 932.0 ps). The top's `signoff run` had passed every check it had
reached (among them bench, gatesim, mutants, equivalence and LVS) but had
not finished when this was written, so its verdict is not recorded, and
`signoff run --release` was run on the partition only (SIGNOFF FAIL on
clocks and goals).

After release 1.1 the partition moved to the 53% outline of the
specification (162.216 x 118.8 um). Without the clock groups of the earlier
53% runs it routed clean (partition-route-8), and partition-signoff-7 gave
SIGNOFF OPEN with 27 checks passed and only the clock slew at TT open:
setup +31.9 ps, hold +0.06 ps and 19,271 um2 against the goal of 19,500. The
top has not yet been built on it. The open items are in `signoff/pending`
and below.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| 2,048-primitive batch, first input beat to last output beat | at most 3,000 cycles | 2,419 (random keys), 2,770 (deepest crossing chain), at three node credits | testbench `+test=workload`, `+test=deep` in `signoff run --only bench` (this commit) |
| Setup at SS, 0.63 V, 100 C with 5% OCV | slack at least 0 after routing | partition +3.17 ps in release 1.1, +31.9 ps in the 53% outline; top +17.5 ps, met in every mode and corner (release 1.0); flat -2.2 ps on m_axis_tready into a clock gate's enable (release 1.1, -22.5 ps in release 1.0) | partition: release 1.1, partition-signoff-7; top: release 1.0; flat: release 1.1 |
| Hold at SS and FF | slack at least 0 | partition +1.5 ps at FF in release 1.1, +0.06 ps in the 53% outline; top +1.4 ps at FF, met in every mode and corner (release 1.0); flat -3.4 ps at FF on one loader scan link (release 1.1) | partition: release 1.1, partition-signoff-7; top: release 1.0; flat: release 1.1 |
| Slew at SS (320 ps in the sign-off limits) | at most 320 ps | partition 318.2 ps in release 1.1, 310.5 ps in the 53% outline; top 350.4 ps on 40 u_merge_2 inputs | partition: release 1.1, partition-signoff-7; top: release 1.0 |
| No SLVT instance at any level | none | none: 0 SLVT cells in the routed partition and top | `make check-cells` in release 1.1 |
| RVT share of standard cells, each level | at least 30% | partition 90.5% (28,841 of 31,840 cells), top 96.7% (49,884 of 51,575 cells), routed | `make check-cells` in release 1.1 |
| Clock insertion delay across the hierarchy | at most 595 ps | core_clk up to 932.0 ps, ctrl_clk up to 790.1 ps (SS, flat) | `make flat-timing` in release 1.1 |
| Clock skew across the hierarchy | at most 100 ps | core_clk 141.9 ps, ctrl_clk 5.2 ps (SS, flat) | `make flat-timing` in release 1.1 |
| Clock slew at TT (specification's limits) | at most 60 ps | partition 97.0 ps on 448 of 9,259 flops in release 1.1, 104.9 ps on 480 in the 53% outline | release 1.1, partition-signoff-7 |
| Port budgets (s_axis 500 ps, m_axis 625 ps, s_axil 1.1 ns) | as stated | met at both levels; the scan ports are untimed for setup in func, and the plain hand-off SDC read back in OpenSTA matches the sign-off slacks within 0.001 ps on both levels | partition-signoff-4, top-signoff-5, `make views-check` |
| Outline (die_area_um2 goals: partition 19,500, top 224,000) | about 2.5 to 1 | partition 19,271 um2 in the 53% outline, routed clean; the top in release 1.1 is still at the freeze outline, 780.300 x 308.88 um (2.53 to 1), 241,019 um2, and has not been built on the 53% partition (744.660 x 298.08 um, 221,968 um2) | partition-signoff-7, release 1.1, specification "Outline at 53%" |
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

A rehearsal on a clean clone with an empty HOME (commit 6b7acf7, with the
output stage's RTL change) passed all twelve steps in 24 minutes beside a
top sign-off run, most of it the two levels' function runs, which run
beside the flow (16.5 minutes alone at commit 0779f92). The top's mutants pass at 27 of 30.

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
where it must fail. In release 1.1 the scan shift passed on all 43 chains
of the top and the partition's 4, the four-state run passed 3,668 checks,
check-cells passed, and flat timing failed on setup (-2.2 ps), on hold at
FF (-3.4 ps) and on clock insertion and skew (figures above).

## Open items

See `signoff/pending` and the run records in runs/. In short:

* neither level passes sign-off. The partition passes every check but the
  clock slew at TT (partition-signoff-7). The top misses slew on 40
  u_merge_2 inputs (350.4 ps, release 1.0). Its ECO resizes their driver
  (300.9 ps in the timer), but the detailed route of that ECO has not
  finished (top-eco-9 ran out of memory beside the release run), so it is
  outside the chain (runs/eco.rst),
* the top has not been signed off on the repaired partition's views, and
  not yet built on the 53% partition. `signoff run --only slack,electrical`
  on top-route-6 with the repaired views (top-signoff-6) read the release
  1.0 figures,
* the partition's clock slew at TT (104.9 ps against 60 in the 53% outline,
  97.0 ps in the freeze outline, on the flops of the directly driven
  delta-register gates). Four ways of giving those flops short clock nets
  failed to route in the loader patch, and larger gates (ICGx5 and ICGx8DC
  on 137 gates, 62.7 ps in the timer) stalled in the ECO's detailed route
  at 3,390 violations (runs/partition_route.rst, runs/eco.rst),
* the top's outline: release 1.1 keeps the freeze outline, 241,019 um2
  against 224,000. The 53% partition gives 221,968 um2 once the top is
  built on it,
* clock insertion of up to 919 ps against 595 ps and skew of 149 ps against
  100 ps across the hierarchy (runs/top_clock.rst). The trunk routes on
  minimum-width M4 because detailed routing takes the clock rules off, and
  the trunk study (runs/top_trunk.rst) puts the far path at 196 to 238 ps on
  wide M6 and M7 wires against 438 ps now,
* flat timing: setup -22.5 ps on m_axis_tready into u_output's beat gate,
  which is clocked about 210 ps ahead of the registers, and hold -0.9 ps at
  FF (release 1.0). The gate has since been replaced by hold muxes, which
  no routed run has measured yet,
* the hand-off views of release 1.0 build from the clean clone and their
  SDC reads back within 0.001 ps of its sign-off runs (runs/release.rst),
  but the release is not signed off,
* a top sign-off run takes about 76 minutes at 12 cores, a top detailed
  route about an hour at 7 threads, and the full top scan shift simulation
  about 18 minutes.
