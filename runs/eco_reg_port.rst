Release 1.2 ECO: OVERRANGE and the register port's record
=========================================================

Release 1.2's ECO now makes two changes on the routed top of release 1.1:
the register ``OVERRANGE`` (``eco/overrange.tcl``, as in
``eco_overrange.rst``) and the register port's new record of ``reg_req``
low (``eco/reg_port.tcl``, sourced by it). The figures come from
``make THREADS=8 eco`` at commit 12be051 on 30 December, in a build folder
that started empty. The same build had rebuilt release 1.1's levels at
commit 7bbd2ce, and the channel's sign-off read the same figures as
release 1.1's signing run (setup +0.411 ns, hold +0.015 ns, 57.13 mW).

.. image:: ddc_top_eco_region.png
   :width: 100%

``make eco-picture`` draws the ECO's cells in red. ``ddc_top_eco_die.png``
shows the whole die. The register port's cells stand at its registers in
the east, near x = 5,270 um, y = 2,045 um.

Cause
-----

Release 1.1's record (``reset_last``, ``low_seen``) restarted at the first
``clk_reg`` edge at which the register half saw a reset. The register half
learns of ``rst_sample_n`` two or three edges after the pin falls, so a
request raised in that gap after a low sample was never served. Both
flip-flops took the asynchronously asserted ``reg_reset_n`` as data through
different gates, and neither had a reset, so a request held high from
power-up could be served. The new record (Specification, Reset of one
domain alone) takes the register reset at ``low_seen``'s reset pin, is
cleared once a request has been held for two edges with the sample half
alive (``req_held``, ``held_last``, ``sample_alive``), and keeps the last
three samples of ``reg_req`` in ``low_history``, which reads nothing but
``reg_req``.

A first version cleared the record at every edge at which a request was
held. The top testbench written from the Interface manual then failed the
sample reset with one low edge after the assertion in 40 of 40 trials: the
port captured the read at the second edge after the pin fell, before
``u_sample_alive`` showed the reset, and the cleared record refused it
after the reset. ``u_sample_alive`` takes two or three edges, so a hold
that the reset clears within two edges began after the pin fell, and the
sample half, already in reset, never took it. The record now keeps its low
sample in that case, and the port takes the request again. The earlier
``reset_sweep`` run expected such a held write to stay unperformed, and now
expects it performed once.

The second run's sign-off then failed shift hold on the new path from
``reg_req`` (-0.145 ns at ``low_history[0]`` and -0.020 ns at
``low_seen``, fast corner). The flow meets the shift mode's earlier inputs
at the register port with delay cells in its own hold repair
(``repair_hold``), and the ECO's repair, on the functional constraints,
does not. The script now puts a delay cell (``sg13g2_dlygate4sd3_1``)
after the record's inverter on ``reg_req``.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - ``OVERRANGE``, placed by the script (as in ``eco_overrange.rst``)
     - 86 added
   * - the new record: ``opened``, ``held_last``, ``low_history[2:0]``, a
       tie, an inverter and a delay cell on ``reg_req``, ``or4``, ``or2``,
       ``nand3``, ``and2`` and ``mux2``
     - 15 added, with the reset and scan-enable buffers below
   * - ``reset_tree_record_buffer`` and ``scan_enable_record_buffer``, copies
       of the full reset and scan-enable nets' drivers on their parents
     - counted above
   * - sizing and repair on the new nets
     - 24 added
   * - antenna diodes (two rounds)
     - 6 added
   * - the old record: ``reset_last``, the ties of ``reset_last`` and
       ``low_seen``, ``_14248_`` (``in_reset``), ``_14252_`` to ``_14254_``
       and the hold delay cell ``hold17667``
     - 8 removed

``cells_changed.txt`` lists 131 added and 8 removed cells, and no released
cell resized or moved. The script routed 189 nets again. The register
clock's leaves hold 6 or 7 sinks each, so each of the five new flip-flops
took the nearest leaf with room (``clknet_4_1__leaf_clk_reg`` twice,
``clknet_4_4`` once and ``clknet_4_0`` twice, 22 to 30 um away). The five take
``reset_last``'s place in its chain, between ``u_reg_port.req_held`` and
``u_reg_port.open_synced``.

The first run failed the ECO's log check on 90 STA-1648 and STA-1650
warnings: release 1.1's extraction, read back for the untouched nets,
still held the removed nets and zero-valued couplings of other nets to the
removed cells' pins. ``eco/spef_without.py`` now drops both (8 nets and 23
couplings), and the second run passed.

Timing
------

From the ECO's ``signoff run --release`` (``runs/signoff.rst``, Release
1.2: signing run), against release 1.1's top of the same build and the
first ECO (``OVERRANGE`` alone, ``eco_overrange.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first ECO
     - this ECO
   * - worst setup (func, slow)
     - +0.257 ns
     - +0.189 ns
     - +0.175 ns, ``access_addr[3]`` to ``access_rdata[6]``
   * - worst hold (func, fast)
     - +0.037 ns
     - +0.048 ns
     - +0.050 ns
   * - worst hold (shift, fast)
     - +0.037 ns
     - not kept
     - +0.014 ns, ``reg_req`` to ``u_reg_port.low_history[0]``
   * - ``clk_reg`` setup
     - +6.752 ns
     - not kept
     - +6.707 ns

The new record's other endpoints keep more shift hold (``low_seen``
+0.133 ns, ``opened`` +0.160 ns). The delay cell on ``reg_req`` leaves
``low_history[0]`` 14 ps of shift hold at the fast corner, below the
0.05 ns to which the flow repairs.

Bounds
------

The goals in ``signoff/ddc_top_eco.toml`` follow from the two patches. The
script places 101 cells (86 for ``OVERRANGE``, 15 for the record), and
sizing, repair and antenna diodes may add at most half as many again, so
at most 151 cells are added. The old record is 8 cells in release 1.1's
database, which are removed and listed under ``[frozen] except``, and no
other cell is removed, resized or moved. The script routes 189 nets again,
and the router may move as many neighbours aside, so at most 378.
Sign-off counted 125 cells added (the 6 antenna diodes are not counted),
8 removed, none resized or moved, and 278 nets rerouted.

Run time
--------

``eco/overrange.tcl`` ran 00:51 to 01:00 (9.0 min, edits and placement
about 1 min, incremental routes and two antenna rounds the rest), and the
final stage, GDS and fill 01:00 to 01:06 (5.7 min), at 8 threads.

What was not run
----------------

The ECO ran once at 8 threads. No 4-thread repeat was made, and the kit's
stricter antenna deck was not run on its GDS.
