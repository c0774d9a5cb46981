The top to GDS on the channel after the ECO (commit 6320a3b)
============================================================

``make THREADS=8 LEVEL=ddc_top final`` at commit 6320a3b, on the routed
abstract of the channel of `channel_eco.rst <channel_eco.rst>`_. The
stamps kept floorplan, scan, power grid and placement from the run of
commit 50ee8b9 (the same inputs) and ran the clock tree onward. Figures are the flow's own, from
``build/ddc_top/*.log``; sign-off's are in `signoff.rst <signoff.rst>`_.

::

    placement (density 0.25)     setup -0.007 ns, hold +0.050 ns, 7,397,529 um2 (52%)
    clock tree                   setup -0.251 ns, hold +0.050 ns
    global route                 overflow 4, all in the channels' north pin row (at most 10 let
                                 through), 7 min 48 s; setup -0.708 ns, hold -0.411 ns before
                                 any repair; FIFO clocked 0.33 ns (late) and 0.12 ns (early)
                                 ahead of its first read register
    detailed route               0 violations after the first run; antenna rounds 193, 17 and
                                 1 nets, then none; 3,550,587 um, 152,695 vias
    ECO extraction               setup -0.428 ns, hold -0.274 ns (nominal OpenRCX)
    ECO                          repair_design 58 buffers in 75 nets, setup repair 65 cells
                                 sized up, 121 hold buffers (RSZ-0064: hold left at -0.157 ns
                                 within margin at shadow_value[5]); 240 cells new or resized,
                                 2,620 nets routed again, 0 violations, antenna 28 nets then
                                 none; 3,583,117 um
    final (nominal OpenRCX)      setup -2.009 ns, hold -0.161 ns; FIFO clocked 0.30 ns (late)
                                 and 0.12 ns (early) ahead of its first read register
    GDS                          848 cells from 5 libraries, the channels from their GDS

The final stage's worst path (``access_addr[4]`` to ``access_rdata[1]``)
runs through ``fanout14998``, a ``buf_1`` that the ECO's ``repair_design``
inserted for a fanout violation and that drives 0.383 pF at a 2.4 ns slew
once routed, then a ``nand3_1`` driving 0.161 pF at 2.2 ns. The ECO sizes
new cells with no parasitics for their nets (EST-0027: wire-load models,
that is no wire), so a cell it adds can come out far too small. The ECO
round made the top's setup worse (-0.428 to -2.009 ns) and its hold
better (-0.274 to -0.161 ns). The channel's round did not show this,
since its worst paths ran through cells that it resized, not added.

.. image:: ddc_top_final.png
   :width: 400

The routed top (``make LEVEL=ddc_top picture``): the channels as their
abstracts, the output FIFO's SRAM in the middle, fill over the empty core.

The top on the routed channel, first pass
=========================================

The top was built on the routed channel's abstract of commit ff409f5
(``make LEVEL=ddc_top THREADS=8 final`` after ``make CHANNEL_ABSTRACT=routed
abstract``), from the same commit. Slack is the flow's own (placement
parasitics, the channels timed by their Liberty views).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - notes
   * - detailed placement (``6_place``)
     - -0.015
     - -0.055
     - +0.050
     - 52% of the core, channels included
   * - clock tree (``7_cts``)
     - -0.177
     - -0.791
     - +0.051
     - 194 hold buffers; ``clk_reg`` +6.957 ns
   * - global route
     -
     -
     -
     - stopped: 29 overflow after 50 extra iterations

The worst setup path after the clock tree ends at the packer,
``packed_word[2]$_DFFE_PN0P_/D`` (arrival 13.212 ns, required 13.036 ns),
the same path as at placement in earlier runs (stream arbiter to packer).

The output FIFO's clock (design review R5), from ``check_fifo_clock``:
``u_fifo.u_macro/A_CLK`` joins ``clknet_5_5_1_clk_sample_regs``; late
arrival 5.349 ns against 5.429 ns at the first read register
(``u_out_fifo.read_data[4]``), early arrival 2.037 ns against 2.051 ns.

Global route
------------

Every overflowed edge (29) lies in the gcell row of the channels' north
pins (y 1404 to 1411.2 um), with capacities of 6 to 7 vertical and 18
horizontal tracks: the pins stand 1.1 um apart over the channel's east
spine. Spreading them 400 um on over row A (commit 29c7958) made the
channel's own global route overflow by 53, 26 of it over ``u_state0``, and
was taken back (commit 2aa3f93).

A trial of the later stages on a copy of this build (branch of ff409f5
with commit ecdf2f3, ``ROUTE_OVERFLOW=1``, 8 threads) let the 29 overflow
through. Without the repair after routing, the global-route estimate read
-4.537 ns setup (TNS -72.6 ns) and -0.613 ns hold. Its ``repair_antennas``
(295 nets, then 31) then rerouted each repaired net over the whole die, 11
reroutes in over 25 minutes for 45 diodes, and the trial was stopped there.
Commit c7ecfe3 leaves the top's antenna repair to the rounds after detailed
routing. Before that, the top's ``repair_design`` at global route had not
finished its first group of nets after 35 minutes, for the same reason
(commit ecdf2f3). Not run at the top: detailed route, final, GDS,
sign-off.

On the channel of the second pass (commit b4f73fa, trial)
---------------------------------------------------------

The top was built again on the routed abstract of the channel of the
second pass (rows cut, commit ecdf2f3), with the top's own steps of commit
b4f73fa, in the second checkout, and with ``ROUTE_OVERFLOW=1`` so that
global route could pass its overflow on (a trial setting, outside the
stamps).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - notes
   * - clock tree
     - -0.268
     - -3.013
     - +0.050
     - output FIFO: late 5.296 ns against 5.526 ns at its first read
       register, early 2.018 ns against 2.088 ns
   * - global route, no repair
     - -1.303
     - -107.9
     - -0.384
     - 43 overflow let through; 286 nets left for the antenna rounds
       after detailed routing; 1,676 diodes beside the channels' pins

The first try of this build stopped at the clock tree: the FIFO, joined at
the read registers' earliest leaf input, arrived 1 ps after the first read
register at the fast corner (2.089 against 2.088 ns), and
``check_fifo_clock`` failed the stage; commit b4f73fa joins it one buffer
further up. Detailed routing of the trial (8 threads) ended with 0
violations (3,927 after its second iteration, 99, 14, 14, then 0); the
first antenna round then found 281 nets, and the run was stopped there
with this landing. Final stage, GDS and sign-off of the top were not
reached.
