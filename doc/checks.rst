Project checks
==============

The sign-off command judges each level on its own. Four targets of the
specification it does not measure, and the project checks them with short
scripts of its own. Each has a ``-bad`` target that runs it on a spoiled
input, where it must fail. ``make signoff`` runs the checks after the
sign-off command, and ``make checks-bad`` runs the spoiled cases.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Scripts
   * - ``scan-shift-partition``, ``scan-shift-top``
     - every chain shifts a pattern end to end
     - scripts/scan_shift.py, tb/scan/
   * - ``four-state``
     - no control output is unknown after reset
     - scripts/four_state.sh, tb/four_state/
   * - ``check-cells``
     - RVT share of at least 30% at each level, no SLVT cell
     - scripts/check_cells.tcl
   * - ``flat-timing``
     - setup and hold across the hierarchy at SS and FF, clock insertion
       at most 595 ps and skew at most 100 ps
     - scripts/flat_timing.tcl

All of them read the final databases by default (``6_final.odb`` and
``6_final.spef`` of each level). A missing input, an unread report or an
unparsed line fails the check.

Scan shift
----------

Every flop of both levels is an SDFH scan flop. The chains are stitched
after global placement and reordered leaf by leaf after the clock tree. The
check writes the gate netlist of a database, traces every chain from its
scan output back to its scan input, and then shifts a pseudo-random pattern
through all chains at once in Icarus. A chain passes when the pattern comes
out after exactly the traced number of flops, with the traced polarity.

The trace walks back through buffers, inverters and scan flops (SI to QN).
At the top a partition's output is followed through that partition's own
chain, so a top chain through a partition counts the partition's flops.
Each flop inverts, because SDFH has only QN. The clock pin of every flop is
walked back through buffers and clock gates to a port.

.. list-table::
   :header-rows: 1

   * - Rule
     - Fails when
   * - Chain ends
     - scan output k does not trace back to scan input k, or the walk meets
       a logic cell, a tie, an open net or a loop
   * - Length
     - a chain holds more than 2,500 flops
   * - Clock
     - a chain's flops have more than one clock root, or a root that is not
       a clock port
   * - Coverage
     - a scan flop is on no chain or on two, or a sequential cell is not a
       scan flop

The simulation keeps only the cells that can take part in shifting, the
fan-in of every SI, SE and clock pin and of every clock gate's clock and
test enable. D and ENA pins float, so a flop whose SE is not high, or a gate
whose test enable is not high, turns its chain to X, which counts as wrong
bits. The cell models are generated from the Liberty functions of the cells
that the netlist uses (tb/scan/cell_models.py). Flops are table primitives
with 1 ps of output delay, so that a zero-delay clock tree cannot race its
data. All clock ports are driven by one shift clock, with ``scan_en`` and
``test_mode`` high and the resets released. The pattern runs for twice the
longest chain plus 64 cycles.

The full top run takes about 25 minutes. ``SCAN_TOP_ABSTRACT=bvh_partition``
replaces each partition by a shift register of its traced length, which
shifts only while the ports that reach its SE pins and gate test pins are
high, and takes about 5. ``scan-shift-bad`` spoils the partition netlist in
two ways: flops 10 and 20 of chain 1 swap their SI nets (the trace finds 10
flops on no chain), and the test enable of one clock gate is tied low (the
shift gives wrong bits on every chain through that gate).

Four-state power-up
-------------------

The RTL of ``bvh_top`` runs in Icarus from power-up with every register
unknown. Both resets are low from time 0 for their minimum length (16
``core_clk`` and 8 ``ctrl_clk`` cycles), the clocks run edge-aligned at
1.25 ns and 2.5 ns, and every stream, register and scan input is held at 0.
From the end of each reset plus its stated latency (8 ``core_clk`` and 4
``ctrl_clk`` cycles), the control outputs must be 0 or 1 for 400 ``core_clk``
cycles.

.. list-table::
   :header-rows: 1

   * - Domain
     - Outputs
   * - ``core_clk``
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``scan_out``
   * - ``ctrl_clk``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``, and the response while its
       valid is high

While the resets are asserted, ``s_axis_tready`` must be low from the third
``core_clk`` edge and the AXI4-Lite ready and valid outputs from the third
``ctrl_clk`` edge. ``four-state-bad`` forces the register behind
``s_axil_bvalid`` to X until the register block leaves reset. Note that
Icarus takes the else branch of an ``if`` whose condition is X, so an X that
reaches an output only through such a branch is not seen. With idle inputs
``bvalid`` and ``rvalid`` never rise, so the response checks do not fire.

Cell mix
--------

``check-cells`` counts the standard cells of each level's database: logic,
sequential and clock cells, ties and hold buffers. Fill, decap and tap cells
are counted apart, since the kit names them all RVT, and the share that
decides is the one without them. Memories and partitions count at no level.
Any SLVT master, or a master whose threshold suffix is not known, fails.
``check-cells-bad`` adds one SLVT cell to the partition, then swaps RVT cells
to LVT until 29.4% is left.

Flat timing
-----------

``flat-timing`` reads the top netlist with its eight partitions linked to
the partition's own netlist, the top's SPEF and the partition's SPEF once
for each instance (``read_spef -path``), and the top's functional SDC with
propagated clocks, in OpenSTA, one corner a session. It reports setup and
hold at SS and FF and, at SS, the late clock arrival at every flop and
memory clock pin of ``core_clk`` and ``ctrl_clk``. Insertion is the latest
arrival and skew the spread over all register clock pins of a clock across
the hierarchy. The arrivals include the 1.05 derate and the SDC's driving
cell at the clock port. Only the functional mode is timed.
``flat-timing-bad`` runs it with eight slow buffers in the clock of
``u_partition_5``, with a partition netlist whose module has another name,
and with missing SPEF files.
