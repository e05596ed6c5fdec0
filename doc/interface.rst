Jointer-BVH interface
=====================

Jointer-BVH takes one batch of primitives, sorted by 32-bit Morton key, on a
256-bit AXI4-Stream input and returns the internal nodes of a binary
bounding volume hierarchy over them on a 256-bit AXI4-Stream output. Software
sets it up and reads status through a 32-bit AXI4-Lite register block. This
page gives everything that is seen at the ports and registers, so that a
testbench can be written from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 800 MHz (1.25 ns). Clocks both streams and the engine.
   * - ``ctrl_clk``
     - in
     - 400 MHz (2.5 ns), edge-aligned with ``core_clk``: every rising edge of
       ``ctrl_clk`` coincides with a rising edge of ``core_clk``. Clocks the
       AXI4-Lite port.
   * - ``core_rst_n``
     - in
     - Asynchronous, active low. Resets the engine and the two streams.
   * - ``ctrl_rst_n``
     - in
     - Asynchronous, active low. Resets the register block.

Both resets are synchronized inside the block, so they may be asserted and
released at any time. The minimum assertion is 16 ``core_clk`` cycles for
``core_rst_n`` and 8 ``ctrl_clk`` cycles for ``ctrl_rst_n``.

The two resets count as asserted together when both pins are low at the same
time for at least 10 ``core_clk`` cycles (12.5 ns). Two resets asserted for
their minimum lengths with falling edges at most 5 ``core_clk`` cycles apart
do so. When both pins are low together for less than 8 ``core_clk`` cycles
(10 ns), for example when one reset catches the tail of the other, each acts
as it does alone. An overlap of 8 cycles or more but less than 10 can give
either outcome, so the chip must keep its resets out of that band.

A reset acts only once it has passed its synchronizer, so the ports keep
working for a few cycles after a reset pin falls. A transfer that completes
in those cycles counts as done (an accepted input beat belongs to the packet
that the open-packet flags track, and an accepted output beat is not sent
again). We count rising edges of the port's own clock after the pin falls,
the first edge being edge 1. A signal held from edge N is already low when
edge N arrives, so no transfer completes at edge N or later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port signals
     - Held from edge
   * - ``core_rst_n``
     - ``s_axis_tready`` low
     - 3
   * - ``core_rst_n``
     - no new ``m_axis`` beat offered (a beat already offered stays)
     - 8
   * - ``ctrl_rst_n``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid`` and ``s_axil_rvalid`` low
     - 3
   * - both, counted as together
     - ``m_axis_tvalid`` low, so an offered beat is withdrawn (edges of
       ``core_clk`` after the later of the two pins falls)
     - 17

A port never accepts a transfer while the logic behind it is in reset, so a
master that drives a request in the first cycle after a reset is released
simply sees its ready held low for a few more cycles. The AXI4-Lite ready
signals rise at most 4 ``ctrl_clk`` cycles after ``ctrl_rst_n`` rises.
``s_axis_tready`` rises at most 8 ``core_clk`` cycles after ``core_rst_n``
rises when no batch was running or when the rest of an input packet is to be
dropped. When the reset abandoned a batch whose input was complete, it rises
once the output packet is closed. That is 15 cycles after ``core_rst_n``
rises, or 8 cycles after the last held or closing beat is accepted if that is
later. An ERROR event of a batch that a core reset aborts is lost if it has
not reached the register block when the reset acts, while ERROR.aborted is
always set.

Input stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[255:0]``
     - in
     - One primitive (layout below)
   * - ``s_axis_tvalid``
     - in
     -
   * - ``s_axis_tready``
     - out
     -
   * - ``s_axis_tlast``
     - in
     - Last primitive of the batch

.. list-table:: Input beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - Morton key, unsigned
   * - ``[63:32]``
     - Primitive ID (not used by the engine)
   * - ``[95:64]``, ``[127:96]``, ``[159:128]``
     - Box minimum x, y, z, IEEE 754 binary32
   * - ``[191:160]``, ``[223:192]``, ``[255:224]``
     - Box maximum x, y, z, IEEE 754 binary32

A packet is one batch. Beat ``i`` of the packet is leaf ``i`` (``i`` from 0),
and a batch holds 1 to 2,048 leaves. One batch is in the engine at a time.

* With ``CTRL.enable`` at 0, and no batch running, ``s_axis_tready`` is low.
  ``CTRL.enable`` is looked at only when a new batch would start. A batch
  that has started takes all its beats whatever ``CTRL.enable`` does.
* While the batch loads, ``s_axis_tready`` is high and the engine takes one
  beat a cycle.
* After ``TLAST`` is accepted, ``s_axis_tready`` stays low until the batch's
  last output beat has been accepted on ``m_axis``. It rises again at most
  6 cycles after that beat, once the end of the batch has passed back west
  through the four merge stops.
* Keys must not decrease within a batch. Equal keys are fine. If a key is
  smaller than the one before it, ``ERROR.unsorted`` is set and the batch is
  still built by the same rules (the tree is valid but poor, and the batch
  time bound no longer holds).
* A packet longer than 2,048 beats is cut: beats 0 to 2,047 form the batch,
  as if beat 2,047 had carried ``TLAST``, and ``ERROR.oversize`` is set.
  The beats after it are accepted and thrown away, up to and including the
  next ``TLAST``. ``s_axis_tready`` then stays low until the cut batch has
  finished.
* Beats thrown away after an oversize cut or a core reset never set
  ``ERROR.unsorted``.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tdata[255:0]``
     - out
     - One internal node (layout below)
   * - ``m_axis_tvalid``
     - out
     -
   * - ``m_axis_tready``
     - in
     -
   * - ``m_axis_tlast``
     - out
     - Last node of the batch

.. list-table:: Output beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - Node index
   * - ``[31:16]``
     - Left child reference
   * - ``[47:32]``
     - Right child reference
   * - ``[48]``
     - Root flag
   * - ``[49]``
     - Aborted flag
   * - ``[63:50]``
     - Zero
   * - ``[255:64]``
     - Union box, same layout as the input beat

A child reference is 16 bits. Bit 15 set means a leaf, and bits 10:0 then
hold its position in the batch. Bit 15 clear means an internal node, and the
reference is its node index. ``0xFFFF`` is the null reference.

For a batch of ``n`` leaves the engine sends exactly ``max(n-1, 1)`` beats,
with ``TLAST`` on the last one. The beats of one batch never mix with those
of another. ``m_axis_tvalid`` is never withdrawn: a beat, once offered, is
held unchanged until it is accepted, as AXI4-Stream requires.

The tree
--------

The node set of a batch is fixed by its keys, and the order in which the
nodes are sent is free. A testbench must compare sets, not sequences.

For each leaf ``i`` the augmented key ``A(i)`` is the 43-bit value
``{key(i), i[10:0]}``. For ``0 <= i < n-1`` the delta is
``d(i) = 1 + clz43(A(i) xor A(i+1))``, a value from 1 to 43, where clz43
counts leading zeros in 43 bits. The batch edges have ``d(-1) = d(n-1) = 0``.

The tree is built bottom-up. Every leaf ``i`` starts a climber with range
``[i, i]`` and reference ``0x8000 | i``. A climber with range ``[l, r]`` has
parent node ``r`` if ``d(r) > d(l-1)`` and parent node ``l-1`` otherwise, so
a tie goes to ``l-1``. A climber with ``d(l-1) = d(r) = 0`` covers the whole
batch and is the root. At internal node ``p`` the climber from the left
(range ending at ``p``) is the left child and the climber from the right
(range starting at ``p+1``) is the right child. Once both children of ``p``
have arrived, node ``p`` is emitted with range ``[l_left, r_right]``, the two
references and the union box, and a climber with that range and reference
``p`` goes on. Node ``p`` is the root when both of its outer deltas are 0.
Internal nodes are numbered 0 to ``n-2``, and node ``p`` always splits
between leaves ``p`` and ``p+1``.

The union box takes, per coordinate, IEEE 754-2019 minimumNumber of the two
minima and maximumNumber of the two maxima:

* a NaN loses to a number, and two NaNs give the quiet NaN ``0x7FC00000``
* ``-0`` orders below ``+0``
* subnormal values compare as they are, with no flush to zero

The engine does no other arithmetic on boxes, so a leaf's box reaches its
parent bit for bit.

A batch of one leaf has no internal node. It sends one beat: node index 0,
left reference ``0x8000``, right reference ``0xFFFF``, the root flag, the
leaf's box and ``TLAST``.

Example, four leaves with keys 1, 2, 4, 5 (``A`` in hexadecimal as
``key << 11 | i``): the deltas are ``d(0) = 31``, ``d(1) = 30``,
``d(2) = 32``, and the nodes are 0 (leaves 0 and 1), 2 (leaves 2 and 3), and
the root 1 (nodes 0 and 2).

A core reset in the middle of a batch
-------------------------------------

``core_rst_n`` resets the engine, but the stream neighbours are not reset
with it. Three flags at the stream ports remember the state of the two
packets: input open (a beat without ``TLAST`` accepted on ``s_axis`` since
the last ``TLAST``), output open (a beat without ``TLAST`` accepted on
``m_axis`` since the last ``TLAST``), and batch running (first beat
accepted, last output beat not yet accepted). These flags and the ``m_axis`` output register are
cleared only when ``core_rst_n`` and ``ctrl_rst_n`` count as asserted
together (see "Clocks and resets").

* During the reset ``s_axis_tready`` is low. A beat offered on ``m_axis`` stays
  offered, unchanged, until it is accepted, and no new beat is offered.
* If the batch was running, ``ERROR.aborted`` is set at every ``ctrl_clk``
  edge from ``core_clk`` edge 15 after ``core_rst_n`` falls to ``core_clk``
  edge 7 after it rises, so a clear written in that time has no effect.
* If the input packet was open, the input stage accepts and throws away
  beats up to and including the next ``TLAST``.
* If the output packet is still open once any held beat has been accepted,
  one closing beat is sent: node index ``0xFFFF``, both references
  ``0xFFFF``, the aborted flag, a zero box and ``TLAST``. A reset that
  catches a batch before any of its output beats has been accepted sends no
  closing beat.
* A batch whose ``TLAST`` beat is still offered when the reset acts counts
  as running. ``ERROR.aborted`` is set, the held beat closes the packet, no
  closing beat follows, and CYCLES, ROOT and COUNT stay 0.
* No new batch is accepted until both have finished.

When both resets are asserted together the whole block returns to its reset
state, and the stream neighbours are expected to be reset too.

A ``ctrl_rst_n`` alone returns CTRL and ERROR to their reset values
(``CTRL.enable`` goes to 0) and holds the AXI4-Lite ready signals low.
CYCLES, ROOT and COUNT are held in the core domain and keep their values,
and a batch that ends during the reset still updates them. An unsorted or
oversize event that reaches the register block while it is in reset is
lost. The core finishes the batch in flight and, with ``CTRL.enable`` at 0,
takes no new one. An AXI4-Lite access that has been accepted but not answered when
``ctrl_rst_n`` is asserted is lost, so the AXI4-Lite master must be reset by
the same ``ctrl_rst_n``.

Register access
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - Write address
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
       ``s_axil_wready``
     - in, in, in, out
     - Write data
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - Write response
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - Read address
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``,
       ``s_axil_rready``
     - out, out, out, in
     - Read data

The slave takes a write when both ``s_axil_awvalid`` and ``s_axil_wvalid``
are high, raising ``s_axil_awready`` and ``s_axil_wready`` together for one
cycle, and answers on B. It takes a read when ``s_axil_arvalid`` is high and
answers on R. It holds one write and one read at a time. Address bits 1:0
are ignored. A mapped address answers OKAY. An unmapped address reads as 0,
ignores writes, and answers SLVERR (``2'b10``). A write to a read-only
register is ignored and answers OKAY. Only byte lanes whose ``s_axil_wstrb``
bit is set are written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x000``
     - ID
     - RO
     - ``0x4A420100``
     - Block identity and version 1.0
   * - ``0x004``
     - CTRL
     - RW
     - 0
     - 0: enable (new batches accepted)
   * - ``0x008``
     - STATUS
     - RO
     - 0
     - 0: busy (a batch is running); 1: core in reset
   * - ``0x00C``
     - ERROR
     - RW1C
     - 0
     - 0: unsorted input; 1: oversize batch; 2: aborted batch
   * - ``0x010``
     - CYCLES
     - RO
     - 0
     - 31:0: last batch's cycles
   * - ``0x014``
     - ROOT
     - RO
     - 0
     - 15:0: last batch's root reference
   * - ``0x018``
     - COUNT
     - RO
     - 0
     - 11:0: last batch's leaf count

Bits that the table does not list read as 0 and ignore writes (CTRL bits
31:1, for example). ERROR bits are sticky and are cleared by writing 1. An event that sets a bit
in the same cycle as a write clears it leaves the bit set. CYCLES counts
``core_clk`` cycles from the one in which the first input beat is accepted
to the one in which the last output beat is accepted, both included. CYCLES,
ROOT and COUNT change when the last output beat of a batch is accepted, and
a core reset clears them. ROOT is ``0x8000`` after a batch of one leaf.
STATUS.busy follows the batch-running flag.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - Opens every clock gate and bypasses nothing else. 0 in functional mode.
   * - ``scan_in[42:0]``, ``scan_out[42:0]``
     - in, out
     - Chain ends

Chain ``4k+c`` (``k`` from 0 to 7, ``c`` from 0 to 3) runs through partition
``k``. Chains 32 to 41 hold the top level's ``core_clk`` flops and chain 42
its ``ctrl_clk`` flops. In functional mode ``scan_out`` carries no defined
value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Nodes of one batch from different partitions
     - Order is free. The beat count and ``TLAST`` position are fixed.
   * - Two children reach node ``p`` in consecutive cycles
     - The second one merges, whichever child it is. Node ``p`` is emitted
       once.
   * - Nodes ``p`` and ``p xor 1`` updated in consecutive cycles (one
       pending-store word)
     - Both are kept. Neither climber loses the other's parked child.
   * - A ring arrival, a waiting leaf and a recirculating climber in one
       cycle
     - Order is free. Every climber is taken eventually, and the node set is
       unchanged.
   * - An AXI4-Lite write and a read of the same register in one cycle
     - The read returns the value from before the write.
   * - An ERROR event and a write-1-to-clear of the same bit in one cycle
     - The bit stays set.
   * - An access in the first cycle after a reset ends
     - It waits for its ready and then completes normally.
