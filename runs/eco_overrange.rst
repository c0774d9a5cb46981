Release 1.2 ECO: OVERRANGE
==========================

This is the record of release 1.2's first ECO, ``OVERRANGE`` alone, as it
ran and was signed off at commit 7bbd2ce. The ECO that release 1.2 now
signs off adds the register port's record as well (``eco_reg_port.rst``).

The ECO adds the register ``OVERRANGE`` (Specification, Release 1.2:
overrange by band) to the routed top of release 1.1 with
``eco/overrange.tcl`` (Physical design flow, Release 1.2 ECO). The figures
below come from ``make THREADS=8 eco`` in a clean clone of commit 433846c,
build folder ``build/``, whose two levels a clean ``make THREADS=8
signoff`` of commit d433aac had just built byte for byte equal to release
1.1's (every stage database of both levels, the channel abstract and the
top's final netlist and DEF compared). A trial of the same script at 4
threads, on a copy of the fifth rehearsal's build, wrote the same
``12_eco_place.odb``, ``9_eco.odb`` and ``final.odb`` byte for byte.

.. image:: ddc_top_eco_region.png
   :width: 100%

The register beside ``access_rdata[7:0]`` (added cells in red, the wires
faint), drawn by ``make eco-picture``. ``ddc_top_eco_die.png`` shows the
whole die: the set gates between the stream arbiter and each band's
``band_ready`` register run along the channels' north edge, and the taps,
decode and clear gates stand at the register port's registers in the east.
The pictures are drawn again after each ECO run and now show release
1.2's signed ECO, which adds the register port's record and the refusal
bit's gate to this one (``eco_reg_port.rst``).

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - placed by
   * - ``sg13g2_sdfrbpq_1``, the flip-flops ``u_reg_file.overrange_by_band[7:0]``
     - 8
     - the script
   * - set (``and2``), clear (``nand2``), next value (``a21o``) of each bit
     - 24
     - the script
   * - read leg (``a21o``) at each ``access_rdata[7:0]`` register
     - 8
     - the script
   * - address decode, read and write selects
     - 7
     - the script
   * - taps on released nets (``sg13g2_buf_2``)
     - 36
     - the script
   * - clock leaf (``sg13g2_buf_8``), reset tree (``sg13g2_buf_8``) and
       scan-enable (``sg13g2_buf_2``) buffers
     - 3
     - the script
   * - buffers on the new long nets
     - 23
     - ``repair_design``
   * - antenna diodes
     - 8
     - antenna rounds 1 and 2

``repair_design`` also sized 15 of the script's own cells; setup repair
found nothing to do and hold repair nothing under 0.05 ns. No released cell
was removed, resized or moved. The script routed 161 nets again, every net
on a new cell and every new net. Of the 134 nets that touch a new cell, 48
are released nets whose pins changed (36 tapped nets, the eight read legs'
next values, the chain link ``access_rdata[1]`` and the three tree
parents), which were dropped from release 1.1's extraction for the
estimate, and 86 are new. Three of the rerouted nets (``band_ready`` next values) broke
the antenna rule, and two rounds of diodes mended them.

The clock leaf is ``clkbuf_leaf_overrange_buffer``, a copy of
``clkbuf_leaf_64_clk_sample_regs`` (the leaf of ``access_rdata[0]``) on its
parent ``clknet_6_36_0_clk_sample_regs``, driving the eight flip-flops. The
reset and scan-enable nets of ``access_rdata[0]`` were full too, and each
got a copy of its driver (``reset_tree_190``, ``fanout16156``) on the same
parent. The flip-flops join the top chain through ``access_rdata[7]``,
after ``access_rdata[1]``, in the order 4 6 0 1 2 3 5 7 (from the east).
The own scan check traced 18 chains of up to 1,142 flip-flops and shifted
1,206 cycles through them.

Timing
------

``eco/read_slack.py`` reads the worst setup path of every
``access_rdata`` register from the sign-off timing tables (func, slow).
Before is release 1.1's top (fifth rehearsal's sign-off, the same layout
as the signing run), after is the ECO's sign-off on the 4-thread trial,
whose layout is the one above.

.. list-table::
   :header-rows: 1

   * - endpoint
     - start
     - before (ns)
     - after (ns)
   * - ``access_rdata[6]``, worst of bits 0 to 7
     - ``access_addr[3]``
     - +0.416
     - +0.189
   * - ``access_rdata[3]``
     - ``access_addr[3]``
     - +0.521
     - +0.315
   * - ``access_rdata[16]``, worst of bits 8 to 31
     - ``access_addr[3]``
     - +0.389
     - +0.365
   * - the top's worst path
     - 
     - +0.257 (``access_wdata[0]`` to a clock-gate enable)
     - +0.189 (``access_addr[3]`` to ``access_rdata[6]``)
   * - the top's worst hold
     - 
     - +0.037
     - +0.048

Each read leg adds its ``a21o`` to the register's next value, about
0.2 ns on bits 0 to 7, and the taps on ``access_addr`` cost the other bits
up to 0.13 ns (``access_rdata[19]``). The read leg's own path, from
``access_addr[6]`` through the decode and ``overrange_read_select``, kept
4.555 ns of slack at placement after sizing (``read_leg_sized.txt``). A first trial without the
taps read -0.332 ns at placement on the clock-gate enable path of
``access_wdata[0]``, whose net then ran to the clear gate of bit 0 beside the
register, about 1.2 mm away, and its repair stopped on the released nets held as don't
touch. The taps replaced both.

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - time (8 threads)
   * - ``eco/overrange.tcl``: edits, placement, sizing
     - 0.6 min (20:56:24 to 20:57:00)
   * - incremental routes and antenna rounds
     - 10.7 min
   * - final stage, GDS and fill
     - 5.1 min
   * - ``make eco`` in all
     - 16.5 min

Bounds
------

The ECO's goals in ``signoff/ddc_top_eco.toml`` follow from the patch.
Its logic needs 47 cells (8 flip-flops, 4 gates a bit, 7 of decode and
selects), reading 36 released nets needs 36 taps, and three full tree
nets need three buffers: 86 cells by the script. Sizing, repair and
antenna diodes may add at most half as many again, so at most 129 cells
are added, and none is removed, resized or moved. The nets routed again
are those on the new cells, 161, and the router may move as many
neighbours aside, so at most 322. Sign-off counted 109 cells added and 243
nets rerouted on the trial (the antenna diodes are not counted as cells).

What was not run
----------------

The antenna check of the kit's stricter deck (Physical design flow,
Antennas) was not run on the ECO's GDS. ``make integration-figures`` still
reads release 1.1's top.
