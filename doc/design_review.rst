Jointer-BVH design review
=========================

The plan of Jointer-BVH was reviewed against its requirements before design
work by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Every case below is a fault shown with
its failing case, and each one is covered by a test or a run.

Cases 1 to 8 were fixed in the plan, and the fixes are described in
*Jointer-BVH specification*. Cases 9 to 12 came from a second reading of the
plan. Each of them held for the plan, and each is fixed in *Jointer-BVH
interface*.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Case
     - Severity
     - Fix, or why none
     - Covered by
   * - 1
     - **Leaf launch stalls through the load window.** In P7 the merged
       climber of leaves 1,792 and 1,793 takes C0 at cycle 1,798, so leaf
       1,798 waits, and since a leaf launched straight only when none
       waited, no leaf did so again until 2,048. P7 ended near 2,550 and
       the deepest tree passed 3,000.
     - high
     - A dealt leaf takes C0 whenever C0 is free. Only a leaf that loses C0
       is stored, with its deltas kept in registers by leaf index.
     - cycle model, testbench ``+test=workload`` batch cycles, RTL
       assertion in the partition
   * - 2
     - **A crossing level costs 11 + h cycles, not 5 + h.** The path ran
       through C3, C4, C0, C1, the ring FIFO, ring_out, the stop, h hops,
       ring_in, C0, C1 and C2, so 43 crossing levels at 4 hops took 645
       cycles and the batch ended near 2,950 to 3,080.
     - high
     - A crossing climber goes straight to ring_out with p and side, and
       the owner takes it into C1, which gives 8 + h. A chain of crossings
       is at most about 32 levels. L stays at 256, and a second ring
       direction is the fallback.
     - cycle model for random keys and the deepest chain, with 150 cycles
       of margin, before the ring RTL, testbench ``+test=deepest``
   * - 3
     - **A segment's first leaf has no d(l-1).** With ``d(255) = 12`` and
       ``d(256) = 5`` leaf 256 belongs under node 255 in P0, but P1 took 0
       for ``d(255)`` and sent it to node 256. Node 255 never completed and
       the engine hung.
     - medium
     - The deal bus carries ``d(i-1)`` and ``d(i)`` with every leaf, and
       each partition keeps ``d(i-1)`` of its first leaf.
     - testbench run on segment-boundary keys
   * - 4
     - **A one-primitive batch hangs the engine.** Its climber retires as
       the root with no node emitted, so the output stage waiting for
       n-1 = 0 beats never raises TLAST and ``s_axis_tready`` stays low. A
       2,049-beat packet did the same, because the beat after the cut
       formed a batch of one.
     - high
     - A batch of one sends one root beat with leaf 0, the null reference
       and TLAST, and the output stage counts ``max(n-1, 1)`` beats.
     - testbench runs with n = 1, 2, 3, 8L and 8L+1
   * - 5
     - **A core reset alone leaves both stream packets open.** After a
       reset at
       1,000 of 2,047 output beats and 1,000 of 2,048 input beats, m_axis
       ended without TLAST and the last 1,048 input beats were built as a
       new batch with leaf references off by 1,000.
     - medium
     - Input-open and output-open flags survive a core reset. The input
       stage then drops beats through the next TLAST, and the output stage
       closes the packet with one aborted beat.
     - testbench core reset mid-input and mid-output with
       ``m_axis_tready`` low
   * - 6
     - **Registered scan_en and test_mode break shift.** A registered
       ``scan_en`` is a scan flop, so it loads its chain neighbour on the
       first shift edge and takes the partition out of shift on the second.
       A registered ``test_mode`` closes the clock gates the same way.
     - medium
     - Neither is registered at either level. Both are held by case
       analysis in each mode.
     - scan shift simulation through every chain
   * - 7
     - **Cell count above plan without clock-gated hold.** With no enable
       flop
       in ASAP7, 7,800 register bits need hold muxes, read muxes add about
       4,900 cells and hold buffers on the 588 macro inputs about 2,900, so
       a partition lands at 28,000 to 30,000 cells against 24,000 and the
       RVT share from flops falls to about 31%.
     - medium
     - FIFO entries, delta registers and port registers are clock-gated by
       group. Hold buffers are counted before the outline is frozen.
     - synthesis cell count by module, placed count with hold buffers
   * - 8
     - **Same-word read and write in the pending store.** Climber B in C1
       reads word w for node p xor 1 while climber A in C2 writes node p's
       slot in w. The 1R1W macro returns undefined data and forwarding by
       slot misses it, so the child parked at p xor 1 is lost.
     - medium
     - Every write is of the whole word, built from the writer's forwarded
       read. A reader that meets a write to its word takes the whole word
       from it.
     - Murphi models of the pending-slot protocol and of the exchange
       pipeline, RTL assertions in the partition
   * - 9
     - **Open-packet flags in the ctrl domain miss events that the core
       reset clears.** A first beat accepted at core edge 10 is held for
       the ctrl domain, the core reset takes effect at edge 11 and clears
       it, and the ctrl sample at edge 12 sees nothing. After the reset the
       rest of the packet is built as a new batch.
     - medium
     - The three flags (input open, output open, batch running) are
       ``core_clk`` flops at the stream ports, cleared only by both resets
       together.
     - testbench core reset mid-input in each cycle around the first beat,
       both resets together
   * - 10
     - **An oversize packet overlaps two batches.** Beats after the 2,048th
       entered the engine as a new batch while the cut batch was still
       running, so their nodes mixed with it on m_axis.
     - medium
     - Beats after the cut are accepted and dropped through TLAST, and no
       new batch starts until the cut batch's last output beat has been
       accepted.
     - testbench run with n = 8L+1
   * - 11
     - **A core reset withdraws an offered m_axis beat.** With
       ``m_axis_tvalid`` high and ``m_axis_tready`` low, the reset dropped
       ``m_axis_tvalid``, which AXI4-Stream forbids while the receiver is
       not in reset.
     - medium
     - The m_axis register is kept through a core reset, and the beat is
       held until accepted. The closing beat follows it.
     - testbench core reset mid-output with ``m_axis_tready`` low
   * - 12
     - **A ctrl reset alone loses the response to an accepted AXI4-Lite
       access.** A read accepted in the cycle before ``ctrl_rst_n`` takes
       effect is never answered, and a master that was not reset waits for
       ever.
     - medium
     - None in the block, since registers in reset cannot answer. The
       specification requires the AXI4-Lite master to be reset by the same
       ``ctrl_rst_n``.
     - testbench ctrl reset run, register access in the first cycle after
       each reset
