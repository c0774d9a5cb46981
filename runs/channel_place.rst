First placement of the channel
==============================

The channel was taken through floorplan, scan replacement, power grid,
global placement with chain stitching, repair at both corners and detailed
placement (``make LEVEL=ddc_channel place``, 4 threads) on the floorplan of
the specification: SRAM rows A (``u_state0``, R0), B (``u_state1``, MX)
and C (``u_coef0``, ``u_coef1``, R0) in the west part, the lane channel
between rows A and B, the east spine and the southern part.

.. image:: ddc_channel_place.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after detailed placement
   * - setup WNS, slow (ns)
     - -1.656
     - -0.020
   * - setup TNS, slow (ns)
     - -315.6
     - -0.054
   * - hold WNS, fast (ns)
     -
     - +0.050
   * - hold buffers
     -
     - 267
   * - scan chains
     - 1,095, 1,095, 1,095, 1,092
     -
   * - lane channel density
     -
     - 34.6% of 332,733 um2

The only setup miss is inside a MAC lane, a 40-level path from the
multiplier operand register to the low product register::

    u_bank.g_pair[0].u_lane_q/operand[3] -> product_low[31]
    arrival 7.737 ns, required 7.717 ns

It is within the target of -0.42 ns for this stage, and the lane is left
as it is until the clock tree and routing show its real slack.

A trial global route of the placed database did not converge::

    Metal2          113479         63514           55.97%             0 /  4 / 743
    Metal3          224647         96171           42.81%             5 /  0 / 236
    Metal4          280543         69596           24.81%             0 /  5 / 8292
    Total           936972        246092           26.26%             9 / 10 / 9316

The overflow lies over rows B and C. The SRAMs block Metal1 to Metal4, so
every north-south connection must pass through the east spine. Row C has
its pins facing south, while the MAC lanes that read its data and the
channel bus that writes it sit north of row B, so the coefficient data
(``u_lane_q/addend``) and write data (``access_wdata``) nets cross both
rows. With more congestion passes the global router stopped with
``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed``. The
next floorplan turns row C to face the lane side and keeps its read
registers between rows B and C. Lane-channel density (34.6%) also shows
that part of the lane logic was placed outside the lane channel.

Not run: clock tree, routing, DRC.

A trial clock tree and global route of this placement, in a scratch
session outside the flow (6 threads), gave +0.62 ns of setup slack and
+0.05 ns of hold slack after the tree and repair at both corners. Its
global route, with the congestion passes on, still ended with an overflow
of 3,109 (Metal4 2,250, Metal2 749) and ``[ERROR GRT-0116] Global routing
finished with congestion``, which confirms the floorplan as the cause.

Placement again at commit d527a25
---------------------------------

The floorplan was changed to keep the full 20 um halo between ``u_coef0``
and ``u_coef1`` (snapping had left 19.68 um), and the buffers that
timing-driven global placement inserts are joined to the grid at once. The
placement was then repeated from the same synthesis (``make
LEVEL=ddc_channel THREADS=6 place``).

.. list-table::
   :header-rows: 1

   * - figure
     - commit 78257de
     - commit d527a25
   * - setup WNS, slow (ns)
     - -0.020
     - +0.144
   * - setup TNS, slow (ns)
     - -0.054
     - 0.000
   * - hold WNS, fast (ns)
     - +0.050
     - +0.050
   * - hold buffers
     - 267
     - 260
   * - trial global route overflow
     - 9,316
     - 8,572
   * - lane channel density
     - 34.6%
     - 34.6%

The routability fault is unchanged, as expected, since row C still faces
south and the lane cells still spread into the southern part. The picture
above is of this placement.
