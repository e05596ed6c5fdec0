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
end. The routed top of this commit (top-eco-11) is in
runs/bvh_top_routed.png, and the routed partition (partition-route-9) in
runs/bvh_partition_routed.png.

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
commit is routed on that partition at 744.660 x 298.08 um (top-route-11,
with the Vt swaps of top-eco-11 on its routed database). top-signoff-9
gives SIGNOFF FAIL with 26 checks passed. Setup, hold, slew, clock slew,
IR drop, DRC, LVS and the outline goal pass, and size and levels stay
open. Its clocks check failed only on the pending row of the clock slew
miss that this layout mends, and with the row removed `signoff run --only
clocks` passed on the same database (top-signoff-9b). Flat timing across
both levels meets setup and hold and misses the clock insertion delay and
skew across the hierarchy.

Releases 1.0 (commit 52f960d) and 1.1 (commit 1f5fbd8, runs/release.rst)
were rebuilt from clean clones at the partition's freeze outline, and
neither is signed off. The figures below name the run that gave them.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| 2,048-primitive batch, first input beat to last output beat | at most 3,000 cycles | 2,419 (random keys), 2,770 (deepest crossing chain), at three node credits | testbench `+test=workload`, `+test=deep` in `signoff run --only bench` (this commit) |
| Setup at SS, 0.63 V, 100 C with 5% OCV | slack at least 0 after routing | partition +31.9 ps; top +25.9 ps (m_axis_tready into u_output), met in every mode and corner; flat +7.1 ps at SS | partition-signoff-8; top-signoff-9; `make flat-timing` on top-eco-11 with partition-route-9 |
| Hold at SS and FF | slack at least 0 | partition +0.06 ps at FF; top +6.8 ps at FF, met in every mode and corner; flat +20.4 ps at SS, +0.1 ps at FF | partition-signoff-8; top-signoff-9; `make flat-timing` on top-eco-11 |
| Slew at SS (320 ps in the sign-off limits) | at most 320 ps | partition 310.5 ps; top 310.8 ps after the Vt swaps of top-eco-11 | partition-signoff-8; top-signoff-9 |
| No SLVT instance at any level | none | none: 0 SLVT cells in the routed partition and top | `make check-cells` on partition-route-9 and top-eco-11 |
| RVT share of standard cells, each level | at least 30% | partition 91.1% (28,697 of 31,497 cells), top 96.8% (50,987 of 52,664 cells), routed | `make check-cells` on partition-route-9 and top-eco-11 |
| Clock insertion delay across the hierarchy | at most 595 ps | core_clk up to 846.1 ps, ctrl_clk up to 751.5 ps (SS, flat): **missed** | `make flat-timing` on top-eco-11 with partition-route-9 |
| Clock skew across the hierarchy | at most 100 ps | core_clk 107.6 ps (738.5 to 846.1 ps), ctrl_clk 7.0 ps (SS, flat): **missed** | `make flat-timing` on top-eco-11 with partition-route-9 |
| Clock slew at TT (specification's limits) | at most 60 ps | partition 104.9 ps on 480 of 9,259 flops: **missed**; top 29.8 ps, met | partition-signoff-8; top-signoff-9 |
| Port budgets (s_axis 500 ps, m_axis 625 ps, s_axil 1.1 ns) | as stated | met at both levels, with the scan ports untimed for setup in func; the plain hand-off SDC read back in OpenSTA matched the sign-off slacks within 0.001 ps on both levels of release 1.0 | partition-signoff-8, top-signoff-9; `make views-check` in release 1.0 |
| Outline (die_area_um2 goals: partition 19,500, top 224,000) | about 2.5 to 1 | partition 162.216 x 118.8 um, 19,271 um2; top 744.660 x 298.08 um (2.50 to 1), 221,968 um2; both met | partition-signoff-8, top-signoff-9 |
| Partition utilization | 53% at start | 52.8% at floorplan in the 53% outline, held to 52 to 54% by `scripts/check_floorplan.tcl`; 47.8% in the freeze outline of release 1.1 | partition-route-8 |
| Channels between partitions | at most 12 um | 11.880 um | top-route-11 floorplan |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power | set in the flow and held by `scripts/check_floorplan.tcl` | partition-ci |
| Static IR drop | 0.5% partition, 1.5% top | partition passes the ir check; top VDD 0.81%, VSS 0.97% | partition-signoff-8; top-signoff-9b |
| Cells (plan: partition 24,000, top 16,000, block about 208,000 as placed) | the size check allows 1.5 times the plan, 36,000 and 24,000 synthesized | synthesized: partition 27,332 (passes), top 37,424, buffers and ties aside, 39,699 in all: **missed**, listed in `signoff/pending`. Routed, without fill and taps: partition 31,497, top 52,664 of its own, block 8 x 31,497 + 52,664 = 304,640: **about 46% over the plan** | `signoff run --only size` on commit 183d504; `make check-cells` on partition-route-9 and top-eco-11 |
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

A rehearsal on a clean clone with an empty HOME (commit 5df93af) passed all
twelve steps in 23 minutes, most of it the two levels' function runs. The top's mutants pass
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
result depends on it. At those counts clean clones rebuilt the recorded
databases of releases 1.0 and 1.1 exactly, in about 4.5 hours on 15 cores
and 47 GB (runs/release.rst). This commit's top has not been rebuilt from a
clean clone, and two builds of it from the same placed database parted in
global routing (top-route-9 and top-route-10, runs/top_closure.rst).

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
(partition-route-9) and on all 43 chains of the routed top (91,157 flops,
top-eco-11), and check-cells passed on both routed levels. Flat timing on
top-eco-11 with partition-route-9 passes setup and hold at SS and FF and
fails on the clock insertion delay and skew (Targets above).

## Open items

See `signoff/pending` and the run records in runs/. In short:

* neither level passes sign-off. The partition passes every check but the
  clock slew at TT (104.9 ps against 60 on 480 flop clock pins,
  partition-signoff-8). Four ways of giving the delta-register flops short
  clock nets failed to route in the loader patch, and larger gates stalled
  in the ECO's detailed route (runs/partition_route.rst, runs/eco.rst),
* the top's size: 37,424 synthesized cells against the size check's
  24,000, and the block as placed about 46% over the plan (Cells row
  above),
* clock insertion and skew across the hierarchy: 846.1 ps and 107.6 ps
  against 595 ps and 100 ps (flat timing, top-eco-11). A trial with the
  trunk's wide-wire rule on M6 and M7 kept through detailed routing routed
  clean and took about 100 ps off every register (758.0 ps), but its skew
  grew to 117.4 ps, since the register roots were aimed by the old trunk's
  estimate. It is not in this flow (runs/top_trunk.rst),
* the top's ECOs that this layout no longer needs stay in the tree outside
  the chain: `make top-eco` (driver resize for the u_merge_2 slew of
  release 1.0, last run at commit 3352c7d on top-route-6, runs/eco.rst) and
  `make partition-eco-gates` (clock gate sizes, last run at commit ecc384a
  on partition-route-7). The slew misses of this layout, and the setup
  margin that flat timing needs on the m_axis_tready paths, are mended by
  the Vt swaps of top-eco-11 (`flow/bvh_top/vt_swap.tcl`), which are in
  the chain,
* a top sign-off run takes about 90 minutes at 8 jobs and the full top
  scan shift simulation about 25 minutes. The top's detailed route took
  77 minutes in top-route-11.
