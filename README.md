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

**Status: not signed off.** The RTL is complete at full size and passes its
testbench. Both levels are synthesized and placed on their designed
floorplans. Clock trees, routing, GDS and the full sign-off run are not done
yet, so most targets below have no measured figure.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| 2,048-primitive batch, first input beat to last output beat | at most 3,000 cycles | 2,382 (random keys), 2,723 (deepest crossing chain) | testbench `+test=workload`, `+test=deep` in `signoff run --only bench`, commit f0e6930 |
| Same, cycle model | 150 cycles of margin | 2,371 worst random, 2,709 deepest chain | `python3 model/cycle_model.py`, runs/model.rst |
| Setup at SS, 0.63 V, 100 C with 5% OCV | slack at least 0 after routing | placed, ideal clocks: partition +88.9 ps, top +5.2 ps | partition-place-2, top-place at commit fc939c2 (runs/table.csv) |
| Hold at SS and FF | slack at least 0 | not repaired before the clock tree | open |
| No SLVT instance at any level | none | none: the platform copy holds no SLVT view | `flow/setup_platform.sh --check` |
| RVT share of standard cells, each level | at least 30% | partition 92% (synthesis), top 96% (synthesis) | partition-synth, top-synth |
| Clock insertion delay across the hierarchy | at most 595 ps | no clock tree yet | open |
| Clock skew across the hierarchy | at most 100 ps | no clock tree yet | open |
| Port budgets (s_axis 500 ps, m_axis 625 ps, s_axil 1.1 ns) | as stated | in the SDC; early sign-off of the SDC passes at the partition | open at the top |
| Outline | about 2.5 to 1 | partition 161.0 x 124.2 um; top 740.0 x 308.9 um (2.4 to 1) | partition-place-2, top-place |
| Partition utilization | 53% at start | 50.9% at floorplan (52.2% with hold buffers) | partition-place-2 |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power | set in the flow and held by `scripts/check_floorplan.tcl` | partition-ci |
| Static IR drop | 0.5% partition, 1.5% top | no routed grid yet | open |
| Cells | partition 48,000, top 32,000 ceilings | partition 27,344, top 43,423 at synthesis | partition-synth, top-synth |

The memory views of the kit are typical-only, so every figure on a path into
or out of a fakeram or fakeregfile is an estimate.

## Tools and tests

The project needs the installed OpenROAD, OpenSTA, Yosys (with read_slang),
Verilator, Python 3 and the `signoff` command, the project's sign-off. Only a
`SIGNOFF PASS` from `signoff run` on every level counts as signed off.
`make model` also needs Debian's `rumur`, which it installs.

The test command that CI runs is `make ci`. It runs:

* the reference model's self-test,
* `signoff run --only lock,design,bench,mutants` on both levels,
* the partition flow through global placement, which fails on an
  unconstrained endpoint, an SDC name that matches nothing, an illegal macro
  or an unconnected supply pin, and `scripts/check_floorplan.tcl` on the
  placed design (and once on a spoiled copy, where it must fail),
* `signoff run --early` on the placed partition and on the top's netlist.

A rehearsal on a clean clone with an empty HOME passed all eleven steps in
27 minutes, most of it the top's mutant runs (1,544 s), which run beside the
flow. The top's mutants stand at 25 of 30 against a bar of 26 and are listed
in `signoff/pending`, so that check reports OPEN.

Other targets: `make sim` (all testbench runs in Verilator), `make model`,
`make partition-place`, `make partition-views`, `make top-place`. Build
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

## Open items

See `signoff/pending` and the run records. In short: clock tree synthesis,
routing, GDS, hand-off views, IR analysis, the full sign-off run, coverage,
the scan shift simulation and the flat-timing, RVT and SLVT scripts are not
done yet, and the RTL is not frozen. Also open:

* the top synthesizes to 43,423 cells, 2.7 times its 16,000 plan, mostly in
  the merge and ring buffers (runs/node_credits.rst),
* the merge path duplicates a node when NODE_CREDITS is 3, a depth that is
  not used,
* hold is not repaired before the clock tree,
* the top's mutants (25 of 30) are below their bar.
