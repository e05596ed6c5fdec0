# Jointer-BVH

Jointer-BVH is the GPU's linear BVH build engine. It takes a batch of up to
2,048 primitives, already sorted by 32-bit Morton key, on a 256-bit
AXI4-Stream input and sends the internal nodes of the binary hierarchy, built
bottom-up in one pass, on a 256-bit AXI4-Stream output. A 32-bit AXI4-Lite
register block sets it up and reports status. The block is implemented on
ASAP7 without the SLVT mask at 800 MHz: one top level (`bvh_top`) with eight
copies of one hardened partition (`bvh_partition`), each with seven SRAM
macros (56 in all).

![Placed top level](runs/bvh_top_placed.png)

The picture is the placed top level (top-place): the eight partitions in two
rows around the spine, the north row mirrored, power-only channels in
yellow, the west column at the left and the output stage at the right. The
placed partition is in runs/bvh_partition_placed.png.

**Status: not signed off.** The RTL is complete at full size, passes its
testbench with 100% line and branch coverage, and is frozen at commit
fc939c2. Both levels are synthesized, placed with their scan chains and
given clock trees. The partition is through global route with no overflow
and was in detailed route at the end of this pass; the top's clock tree is
built but its hold repair stops at the buffer limit. No level has GDS yet,
so `signoff run` has not run on the layout checks, and most targets below
have no final figure.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| 2,048-primitive batch, first input beat to last output beat | at most 3,000 cycles | 2,382 (random keys), 2,723 (deepest crossing chain) | testbench `+test=workload`, `+test=deep` in `signoff run --only bench` |
| Setup at SS, 0.63 V, 100 C with 5% OCV | slack at least 0 after routing | partition +12.8 ps at global route (estimated parasitics); top not repaired | partition-route-1, runs/table.csv |
| Hold at SS and FF | slack at least 0 | partition +4.0 ps at global route (8 ps margin); top repair stopped at 15,169 buffers | partition-route-1, top-cts-2 |
| No SLVT instance at any level | none | none: partition and top placed, 0 SLVT cells | `make check-cells` on the placed databases |
| RVT share of standard cells, each level | at least 30% | partition 97.4%, top 99.5% (placed) | `make check-cells` on the placed databases |
| Clock insertion delay across the hierarchy | at most 595 ps | partition about 400 ps inside; top 1,112 to 1,331 ps at its leaves | partition-cts-4, top-cts-2 (runs/top_clock.rst) |
| Clock skew across the hierarchy | at most 100 ps | partition leaves within about 50 ps; top about 220 ps | partition-cts-4, top-cts-2 |
| Port budgets (s_axis 500 ps, m_axis 625 ps, s_axil 1.1 ns) | as stated | in the SDC; not judged after the tree yet | open |
| Outline | about 2.5 to 1 | at freeze 780.300 x 308.88 um (2.53 to 1), die_area_um2 241,019, from the partition measured at 56.4% | partition-route-1, specification "Outline at RTL freeze" |
| Partition utilization | 53% at start | 56.4% measured after tree and hold repair in the trial outline | partition-route-1 |
| Channels between partitions | at most 12 um | 11.952 um | top floorplan |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power | set in the flow and held by `scripts/check_floorplan.tcl` | partition-ci |
| Static IR drop | 0.5% partition, 1.5% top | not run: no routed database | open |
| Cells | partition 48,000, top 32,000 (`cells` of the limits) | synthesized: partition 27,344, top 42,957, and `signoff run --only size` passes at both levels; after the tree the partition holds 34,382 and the placed top 46,526 of its own | signoff size check at this pass, partition-route-1, check-cells |
| RTL coverage | 90% of lines and branches | 100% of lines and branches at both levels | `signoff run --only coverage` |

The memory views of the kit are typical-only, so every figure on a path into
or out of a fakeram or fakeregfile is an estimate.

## Tools and tests

The project needs the installed OpenROAD, OpenSTA, Yosys (with read_slang),
Verilator, Python 3 and the `signoff` command, the project's sign-off. Only a
`SIGNOFF PASS` from `signoff run` on every level counts as signed off.
`make model` also needs Debian's `rumur`, which it installs.

The test command that CI runs is `make ci`. It runs:

* the reference model's self-test,
* `signoff run --only lock,design,bench,coverage,mutants` on both levels,
* the partition flow through global placement, which fails on an
  unconstrained endpoint, an SDC name that matches nothing, an illegal macro
  or an unconnected supply pin, and `scripts/check_floorplan.tcl` on the
  placed design (and once on a spoiled copy, where it must fail),
* `signoff run --early` on the placed partition and on the top's netlist.

A rehearsal on a clean clone with an empty HOME at this pass took about 30
minutes, most of it the two levels' function runs (1,314 s), which run beside
the flow. It failed the partition's stage check on 9,560 SE pins left
unconstrained by a hold exception from `scan_en`. With that exception
limited to the stages from the clock tree on, a second rehearsal on a clean
clone passed all eleven steps in 29 minutes. The top's mutants stand at 25
of 30 against a bar of 26 and are listed in `signoff/pending`, so that check
reports OPEN.

Other targets: `make sim` (all testbench runs in Verilator), `make model`,
`make partition-route`, `make partition-final`, `make partition-views`,
`make top-cts`, `make top-final`, `make signoff`, `make checks-bad`. Build
results go to `build/`, which should be a link to a folder outside the
checkout.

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
where it must fail. On the placed databases the scan shift passed on all 43
chains, the four-state run passed and check-cells passed. Flat timing has
nothing to judge before both levels are routed. `make signoff` builds every
level to GDS and runs `signoff run` on each level and these checks.

## Open items

See `signoff/pending` and the run records in runs/. In short:

* the partition's detailed route, GDS and hand-off views, and then the top's
  hold repair, routing and GDS, are not done, so `signoff run` has not run
  on timing, layout, IR, DRC or LVS at either level,
* clock latency is about twice the 595 ps target at the top and the top's
  skew about 220 ps (runs/top_clock.rst); an H-tree of our own is next,
* the top places 46,526 cells of its own, 2.9 times its 16,000 plan, mostly
  merge and ring buffers (runs/node_credits.rst),
* the merge path duplicates a node when NODE_CREDITS is 3, a depth that is
  not used,
* the top's mutants stand at 25 of 30 against a bar of 26 (signoff/pending),
* the full top scan shift simulation takes about 25 minutes.
