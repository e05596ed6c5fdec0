Partition routing
=================

Global route
------------

The first global route (partition-route-0, placement density 0.62, layer
adjustments 0.4 on M2 and 0.3 on M3) ran 50 extra iterations, dropped the
non-default rules of about 300 clock nets and started a second round
without clearing its overflow, and was stopped after 30 minutes. The
placement picture showed the logic band between the memories and the pin
edge packed close to full, with the rows to the east almost empty.

We placed again at a target density of 0.50 with one site of padding on
each side of every cell (partition-place-3, +32.2 ps at SS with ideal
clocks) and rebuilt the tree (partition-cts-4). A short global route with
two congestion iterations then left 23 overflows, all of them in a few
gcells under the ring pins at the north edge, on M5, M3 and M2::

    M2    373769   134730   36.05%   1 /  0 /  2
    M3    543204   244530   45.02%   0 /  1 /  6
    M5    498294    99443   19.96%   0 /  3 / 15

M5 was 80% free overall, so the adjustments were lowered to 0.2 on M2, 0.1
on M3 and M4 and 0.05 on M5 and M6. Global route then ended with no
overflow in 36 s, and after repair and incremental routing the stage gave
(partition-route-1, SS, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock-tree stage
     - Global route
   * - Setup WNS
     - +20.5 ps
     - +12.8 ps
   * - Hold WNS (8 ps margin)
     - +5.5 ps
     - +4.0 ps
   * - Hold buffers added
     - 3,074
     - 99
   * - Overflow
     -
     - 0
   * - Standard cells (without fill and taps)
     -
     - 34,382 cells, 6,158.9 um2

Detailed route
--------------

The first detailed route started from that database with fill and decap
cells already placed and with the tree builder's non-default rules (double
spacing) on 1,842 clock nets. Its first pass took about 15 minutes for each
tenth of the block and still had 24,586 violations at 70% after 80 minutes,
and it was stopped. A run on the same database with the fill taken out and
the rules cleared did the same tenth in under two minutes and ended its
first pass with 19,559 violations in about 20 minutes. The stage now takes
fill out, clears the rules, routes, and fills afterwards without decap
cells.

Its later passes hardly converged:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations at the end
   * - 0
     - 19,559
   * - 1
     - about 12,400
   * - 2
     - 11,991

A count that stays near 12,000 points at something fixed in the layout
rather than crowding, for instance pin access under the ring pins or at the
memories' pin channels, which the router's violation report will show. The
run was stopped with the session, so the partition has no routed database,
GDS or final timing yet. Reading that report and clearing its cause comes
first in the next pass.
