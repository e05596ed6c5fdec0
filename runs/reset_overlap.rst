Overlapping resets
==================

A ctrl reset that caught the last cycle of a core reset acted as a joint
reset. The both-resets line was formed as ``core_sync_n || ctrl_core_sync_n``
in ``bvh_reset``, so one core cycle with both synchronized resets low cleared
the input, output and batch flags and the m_axis register. The stream
neighbours were not reset, so the held node beat was withdrawn, no closing
beat followed, and the rest of the open input packet was framed as a new
batch once CTRL.enable was set again.

Fix
---

The line is now asserted only from the ninth consecutive core cycle with
both synchronized resets low, taken from an 8-bit history register. The
interface defines resets asserted together by their overlap at the pins:
more than 10 core cycles counts as together, under 8 acts as two resets
alone, and 8 to 10 can go either way. A held beat is withdrawn from core
edge 17 after the later pin falls.

The later line opened a second fault. In a joint reset at minimum lengths
with ``ctrl_rst_n`` falling 5 cycles before ``core_rst_n``, the abort
decision (core edge 14) came before the line reached the reset unit through
the west pads, just as the register block left its own reset, so ERROR read
``0x4`` afterwards. The reset age now also clears on the spine's both-resets
line.

Bench runs
----------

The bench test ``reset_overlap``, which the ``resets`` runs (seeds 10 and
11) also run after their own rounds, has 16 rounds, each order of the two
resets with an overlap of 1 to 8 core cycles, a 1,000-beat packet at one beat
a cycle, a node beat held on m_axis and the sink opening 80 cycles after the
core reset falls. It checks the held beat, one closing beat with TLAST, the
packet dropped through its TLAST, ERROR.aborted by order and the next batch.

On the reset block of commit 507b19d it fails in its first round::

    BENCH FAIL m_axis beat withdrawn or changed while stalled: was node 0000 left 8000
    right 8001 ..., now valid 0 ... (test reset_overlap, core cycle 466)

.. list-table::
   :header-rows: 1

   * - Reset block
     - Bench runs passed, with reset_overlap as a run of its own
     - Joint reset, ctrl first by 0 to 5 cycles, ERROR after
   * - commit 507b19d
     - 10 of 13 (reset_overlap and resets seeds 10 and 11 fail)
     - 0
   * - ninth-cycle line only (commit 0547f09)
     - 11 of 13 (resets seeds 10 and 11 fail)
     - ``0x4`` at a 5-cycle ctrl lead in phase 1
   * - with the reset age cleared on the line (commit 9c45c5e)
     - 13 of 13
     - 0 in every round

The joint-reset column comes from the ``resets`` bench test (seeds 10 and
11), which now adds 24 joint resets at minimum lengths with a batch running
and a beat held: the ctrl pin first by 0 to 5 cycles and the core pin first
by 1 to 6, each in both ctrl phases. On the reset block of commit 0547f09
both seeds stop at the ctrl pin first by 5 in phase 1::

    BENCH FAIL both resets, ctrl pin first by 5, ctrl fall in phase 1: first read
    after both resets gave ERROR 00000004 (test resets, core cycle 10455)

A core pin first by 6 gives exactly 10 cycles of overlap, inside the band,
and the bench takes either outcome there. In every run it acted as together.
In a probe bench outside ``tb/``, an 8-cycle overlap acted as two resets
alone and 9 and 10 acted as together.

Not checked: a batch that ends during a ctrl reset (the documents say it
still updates CYCLES, ROOT and COUNT), and a held beat withdrawn before core
edge 17 in a joint reset, which the monitor does not flag. With the core pin
4 to 6 cycles first, the abort event can still fire before the both-resets
line stops it, and ERROR stays 0 only because the register block is then in
its own reset. This was read from the RTL and not probed.
