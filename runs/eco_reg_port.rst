Release 1.2 ECO: OVERRANGE, the register port's record and the refusal bit
=========================================================================

Release 1.2's ECO makes three changes on the routed top of release 1.1:
the register ``OVERRANGE`` (``eco/overrange.tcl``, as in
``eco_overrange.rst``), the register port's record of ``reg_req`` low
(``eco/reg_port.tcl``) and the refusal bit from coefficient writes alone
(``eco/write_refusal.tcl``), both sourced by it. The figures come from
``make THREADS=8 eco`` with the scripts and patches of commit 0ee6c96
(04:17 to 04:31 on 30 December), in the build folder of release 1.2's
first signing run, whose levels of release 1.1 make had rebuilt at commit
7bbd2ce and did not touch again.

.. image:: ddc_top_eco_region.png
   :width: 100%

``make eco-picture`` draws the ECO's cells in red and the removed ones in
grey. ``ddc_top_eco_die.png`` shows the whole die and
``ddc_top_eco_record.png`` the register port's cells at its registers in
the east, near x = 5,270 um, y = 2,045 um. The refusal bit's one gate
stands at the register file's status logic, at x = 3,997 um, y = 1,561 um.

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

The first signing run of release 1.2 (ECO at 12be051) cleared the record
with ``(low_seen | ~reg_req) & ~(req_held & held_last & sample_alive)``.
After ``rst_sample_n`` falls, ``req_held`` stays high and
``u_sample_alive`` still shows the sample half alive for two or three
edges, so the clear also wiped out a low sample of ``reg_req`` taken at
those edges. A master that abandoned an access captured zero to four
cycles before the reset, with ``reg_req`` low only at those edges, and then
raised a read at once was never served. The clear now acts on the old
record alone, ``(low_seen & ~clear) | ~reg_req``, and in the layout the
``or2`` and ``and2`` of the next state become one ``a21o``.

A channel answers every register access with the register's value, and
the top took bit 0 of every write's answer as a refusal, so a write to
``BUSY``, ``TOTAL`` or ``MSTAT`` whose bit 0 read 1 set ``STATUS`` bit 3.
The top now takes a channel's refusal only for a coefficient word
(``access_addr[9]`` low, which the register port holds until the answer),
and the channel keeps release 1.1's layout. In the top's netlist the
channel's term of ``refusal_seen``'s next state is ``_14155_``, a
``nand3`` on ``u_reg_file.bus_write``. The script checks that it feeds
that next state alone, and drives that pin from a new ``nor2b``
(``bus_write`` with ``access_addr[9]`` low, through the address's tap).

Both defects have tests in the top testbench, written from the Interface
manual by an author other than the RTL's: ``reset_sample``'s abandoned
reads and ``measure``'s writes to the read-only registers (Testbenches,
Register port reset tests). With the patches of the first signing run
they fail::

    76 of 100 STATUS reads raised at f + 2 + low edges after an abandoned read and 1 low edges not acknowledged by clk_reg edge 11 after the release, first captured 0 cycles before, 1.50 ns after clk_reg, phase 0
    12 of 24 writes to BUSY set the refusal bit, first: write of 00000000 to channel 0 BUSY during the measure, phase 0
    12 of 24 writes to TOTAL set the refusal bit, ...
    20 of 24 writes to MSTAT set the refusal bit, ...

With the mends all 12 bench runs pass, in 7.3 s together.

Earlier runs
~~~~~~~~~~~~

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

The first signing run's ECO (12be051) added 125 cells and removed 8, and
rerouted 278 nets. Its sign-off read setup +0.175 ns, func hold +0.050 ns
and shift hold +0.014 ns (``runs/signoff.rst``, Release 1.2: first
signing run).

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - ``OVERRANGE``, placed by the script (as in ``eco_overrange.rst``)
     - 86 added
   * - the record: ``opened``, ``held_last``, ``low_history[2:0]``, a
       tie, an inverter and a delay cell on ``reg_req``, ``or4``,
       ``nand3``, ``a21o`` and ``mux2``
     - 14 added, with the reset and scan-enable buffers below
   * - ``reset_tree_record_buffer`` and ``scan_enable_record_buffer``, copies
       of the full reset and scan-enable nets' drivers on their parents
     - counted above
   * - the refusal bit's ``nor2b``
     - 1 added
   * - sizing and repair on the new nets
     - 25 added (15 new cells resized)
   * - antenna diodes (one round, 3 nets)
     - 6 added
   * - the old record: ``reset_last``, the ties of ``reset_last`` and
       ``low_seen``, ``_14248_`` (``in_reset``), ``_14252_`` to ``_14254_``
       and the hold delay cell ``hold17667``
     - 8 removed

``cells_changed.txt`` lists 132 added and 8 removed cells, and no released
cell resized or moved. The script routed 191 nets again. The register
clock's leaves hold 6 or 7 sinks each, so each of the five new flip-flops
took the nearest leaf with room (``clknet_4_1__leaf_clk_reg`` twice,
``clknet_4_4`` once and ``clknet_4_0`` twice, 22 to 30 um away). The five
take ``reset_last``'s place in its chain, between ``u_reg_port.req_held``
and ``u_reg_port.open_synced``. ``eco/spef_without.py`` drops the removed
nets and their couplings from release 1.1's extraction, and the ECO's log
check passed.

Timing
------

From the ECO's record run of its signing build (``runs/signoff.rst``,
Release 1.2: signing run), against release 1.1's top of the same build,
the first ECO (``OVERRANGE`` alone, ``eco_overrange.rst``) and the first
signing run's ECO (12be051):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first ECO
     - ECO of 12be051
     - this ECO
   * - worst setup (func, slow)
     - +0.257 ns
     - +0.189 ns
     - +0.175 ns
     - +0.187 ns, ``access_addr[3]`` to ``access_rdata[6]``
   * - worst hold (func, fast)
     - +0.037 ns
     - +0.048 ns
     - +0.050 ns
     - +0.050 ns, ``access_wdata[17]`` to ``cfg_freq[241]``
   * - worst hold (shift, fast)
     - +0.037 ns
     - not kept
     - +0.014 ns
     - +0.013 ns, ``reg_req`` to ``u_reg_port.low_history[0]``
   * - ``clk_reg`` setup
     - +6.752 ns
     - not kept
     - +6.707 ns
     - +6.706 ns

The clk_reg setup figure is the own stage-margin check's sign-off column
(``make checks-eco`` on the record run's folder). The new record's other
endpoints keep more shift hold (``low_seen`` +0.116 ns, ``opened``
+0.160 ns on its scan input). The delay cell on ``reg_req`` leaves
``low_history[0]`` 13 ps of shift hold at the fast corner, below the
0.05 ns to which the flow repairs.

Bounds
------

The goals in ``signoff/ddc_top_eco.toml`` follow from the three patches.
The script places 101 cells (86 for ``OVERRANGE``, 14 for the record and 1
for the refusal bit), and sizing, repair and antenna diodes may add at
most half as many again, so at most 151 cells are added. The old record is
8 cells in release 1.1's database, which are removed and listed under
``[frozen] except``, and no other cell is removed, resized or moved. The
script routes 191 nets again, and the router may move as many neighbours
aside, so at most 382. Sign-off counted 126 cells added, 8 removed, none resized or moved, and 282 nets rerouted. Its frozen-layout snapshot shows 132 new cells other than fillers, six of them antenna diodes; 126 is the count without the diodes, but how sign-off counts was not read.

Run time
--------

``eco/overrange.tcl`` ran 04:17 to 04:25 (7.6 min, edits and placement
about 1 min, incremental routes and one antenna round the rest), and the
final stage, GDS and fill 04:25 to 04:31 (5.4 min), at 8 threads.

What was not run
----------------

The ECO ran once at 8 threads. No 4-thread repeat was made, and the kit's
stricter antenna deck was not run on its GDS.
