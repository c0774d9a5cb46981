Mutant proofs and the flat check after release 1.0
==================================================

The surviving mutants' proofs ran again on SymbiYosys with Z3 in place of
Yices (``make -f flow/formal.mk check-mutants-equivalent``, RTL of release
1.0, outputs outside the build). Every task gave the status that it
expects, in 2 minutes in all:

.. list-table::
   :header-rows: 1

   * - unit
     - task
     - engine
     - status
     - time
   * - mac lane
     - ``sum_first_unreset`` (survivor)
     - smtbmc z3
     - PASS
     - 1 s
   * - mac lane
     - ``sum_valid_unreset`` (nearby mutation)
     - smtbmc z3
     - FAIL, as expected
     - 0 s
   * - FIR bank
     - lemmas
     - abc pdr
     - PASS
     - 47 s
   * - FIR bank
     - ``accept2_write2_stuck``, ``drop_accept2_stuck`` (survivors)
     - smtbmc z3
     - PASS
     - 16 s, 11 s
   * - FIR bank
     - ``accept1_write1_stuck``, ``drop_accept1_stuck`` (nearby)
     - smtbmc z3
     - FAIL, as expected
     - 7 s, 4 s
   * - coefficient path
     - ``coef0_not_we_stuck1`` (survivor)
     - smtbmc z3
     - PASS
     - 16 s
   * - coefficient path
     - ``coef0_not_we_inverted``, ``overlap`` (nearby, and without the bus
       rule)
     - smtbmc z3
     - FAIL, as expected
     - 5 s, 16 s

::

    mutant proofs: 0 of 3 units failed

The flat timing check no longer counts a driver without a load apart. Run
on the signing run's netlists and parasitics (func, slow), it now fails on
the four copies of the channel's loadless buffer, as it must::

    FAIL  flat timing func slow: 4 drivers on nets without parasitics (u_channel0/place5287/X
      u_channel1/place5287/X u_channel2/place5287/X u_channel3/place5287/X) and 0 partly annotated

The flow now removes such a cell at the stage that leaves it (``loadless:
removed 1 cells (place5287)`` in the placement of a trial channel).

Own checks on the fourth full pass
==================================

``make checks`` ran as the last step of the fourth full pass, ``make
THREADS=8 signoff`` from a clean checkout of commit e1245a8, on that
pass's build and its two sign-off runs (`signoff.rst <signoff.rst>`_),
10:19 to 10:45. It ends ``checks: 1 of 9 failed``, so ``make signoff``
exits with an error.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - PASS in both modes at both corners: func setup +0.198 ns, hold
       +0.181 ns at slow and +0.046 ns at fast; shift setup +18.230 ns,
       hold +0.181 and +0.046 ns. The budgets count from the mean of the
       top's 2,179 ``clk_sample`` registers (4.424 ns slow, 1.907 ns fast)
       and 90 ``clk_reg`` registers; the four loadless buffers
       ``u_channelN/place5287`` and 1,984 dummy loads are counted apart
   * - scan shift
     - PASS: the channel's 4 chains (up to 1,095 flops, 1,159 cycles) and
       the top's 18 chains (up to 1,134 flops, 1,198 cycles), every bit
       came out
   * - four-state outputs
     - PASS: ``seq_status``, ``acq_valid`` and ``reg_ack`` known at every
       clock edge over 3,000 cycles after reset, 99 words sent
   * - latency
     - PASS: 10 edges in all four channels and both bands for each of the
       four commands, on the RTL and on the final netlists
   * - TopMetal2
     - PASS: 54 TopMetal2 polygons, no space under 5 um beside a part wider
       than 5 um over more than 50 um
   * - clock-pin slew
     - PASS at both levels with nothing to measure (no SDC sets a
       clock-path limit of the project's own); sign-off's clock checks
       pass at both levels
   * - RC correlation
     - FAIL at both levels: channel 63 of 500 outside 5% (median +1.14%,
       worst +10.99%), top 254 of 500 (median +0.01%, worst +34.81%,
       ``seq_event[27]`` to ``shadow_value[27]``, 0.805 ns against
       0.598 ns). An open item after three attempts
   * - stage margins
     - PASS in all 44 rows (16 at the channel, 28 at the top); the top's
       placement row for the path delay group reads +0.628 ns against
       +0.634 ns at sign-off (floor -0.172 ns), after the ``scan_out``
       bound of commit e1245a8 (+3.099 ns and a failing row on trial F)
   * - targets
     - PASS: floorplan utilization 51.96% (plan 52%), 59.34% in the final
       channel; macros, pins, orientation, chains, layers and supplies

Three lines of the stage-margin check::

    PASS  stage margins ddc_channel detail_route clk_sample hold: stage 0.046 ns, margin 0.150 ns, sign-off 0.046 ns (floor -0.104 ns)
    PASS  stage margins ddc_top detail_route clk_sample hold: stage 0.042 ns, margin 0.150 ns, sign-off 0.047 ns (floor -0.108 ns)
    PASS  stage margins ddc_top place path setup: stage 0.628 ns, margin 0.800 ns, sign-off 0.634 ns (floor -0.172 ns)


Own checks on trial F (top) with the third pass's channel
=========================================================

Trial F (`trials_closure.rst <trials_closure.rst>`_) routed the top of
the flow of commit 7299a30 on the third full pass's channel, in a folder
of its own. Its sign-off folder held the
channel's complete sign-off run of the third pass (``build/signoff/
ddc_channel``, copied) and the top's complete run of the trial
(``build/signoff/ddc_top``, `signoff.rst <signoff.rst>`_). Every check of
``flow/checks.mk`` ran there with its own command line (``make
check-NAME``), four at a time, 06:00 to 06:07; flat timing ran again at
06:12 with the rule of commit 293db91 (a driver whose net has no other
pin counts apart).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``flat_timing.tcl``)
     - PASS in both modes at both corners: func setup +0.198 ns, hold
       +0.181 ns at slow and +0.046 ns at fast; shift setup +18.230 ns,
       hold +0.181 and +0.046 ns. The first run failed only on four
       drivers without parasitics, ``u_channelN/place5287/X``, a buffer
       in the channel whose net has no other pin (left by repair; it
       carries no path)
   * - scan shift (``scan_chains.py``)
     - PASS: the channel's 4 chains (up to 1,095 flops, 1,159 cycles) and
       all 18 of the top's chains (up to 1,134 flops, 1,198 cycles) on the
       final netlists, every bit came out
   * - four-state outputs (``unknown_outputs.py``)
     - PASS: ``seq_status``, ``acq_valid`` and ``reg_ack`` known at every
       clock edge over 3,000 cycles after reset, 99 words sent
   * - latency (``latency.py``)
     - PASS: 10 edges in all four channels and both bands for each of the
       four commands, on the RTL and on the final netlists
   * - TopMetal2 (``topmetal2_spacing.py``)
     - PASS: 54 TopMetal2 polygons, none with a space under 5 um beside a
       part wider than 5 um over more than 50 um
   * - clock-pin slew (``clock_slew.tcl``)
     - PASS at both levels with nothing to measure: no SDC sets a
       clock-path limit of the project's own. Sign-off's own clock checks
       pass at both levels
   * - RC correlation (``rc_correlation.tcl``, 2 threads)
     - FAIL at both levels: channel 63 of 500 outside 5% (median +1.14%,
       worst +10.99%, as on the third pass); top 254 of 500 (median
       +0.01%, worst +34.81%, ``seq_event[27]`` to ``shadow_value[27]``,
       0.805 ns against 0.598 ns)
   * - stage margins (``stage_margins.py``)
     - FAIL in 1 of 44 rows: the channel's 16 pass; the top's placement
       row of the path delay group fails (stage +3.099 ns, margin 0.800
       ns, sign-off +0.634 ns, floor +2.299 ns; ``scan_out[13]`` from
       ``u_channel3`` to the west edge). Of its 2.465 ns of movement, 2.411
       ns is the channel's clock-to-``scan_out`` arc, 2.708 ns at placement
       with ideal clocks and 5.119 ns at sign-off with the clock propagated
       (by its size the channel's own insertion delay, which the view's arc
       adds once the clock is propagated; not traced further). The top's other 27
       rows pass
   * - targets (``check_targets.py``)
     - PASS: floorplan utilization 51.96% (plan 52%), 59.34% in the final
       channel; macros, pins, orientation, chains, layers and supplies

These are the checks of one build, but not of a ``make signoff`` in one
go: the channel comes from the third pass and the top from the trial.


Own checks on the channel of the third full pass
================================================

The pass of commit c400494 (`signoff.rst <signoff.rst>`_) had not reached
``make checks`` when this was written. The channel's share of the checks
was run by hand on that pass's build, with the command lines of
``flow/checks.mk`` and the channel's sign-off run beside the pass as the
sign-off folder. The checks that need the
top (flat timing, latency on netlists, TopMetal2, the top's scan chains,
RC correlation, margins and clock slew at the top) were not run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - stage margins, channel (``stage_margins.py``)
     - PASS, 16 of 16 rows. The closest is the final stage's asynchronous
       setup: stage +0.601 ns, margin 0.550 ns, sign-off +0.373 ns against
       a floor of +0.051 ns. The second pass failed 2 of 16
   * - scan shift, channel (``scan_chains.py``)
     - PASS: 4 chains of 1,095, 1,095, 1,095 and 1,092 flops shifted 1,159
       cycles on the final netlist, every bit came out
   * - clock-pin slew, channel (``clock_slew.tcl``)
     - PASS with nothing to measure, as before: no SDC sets a clock-path
       limit of the project's own. Sign-off's own clock-pin slew passes
       (67.5 ps)
   * - targets (``check_targets.py``)
     - PASS: floorplan utilization 51.96% (plan 52%), 59.34% in the final
       database; macros, pins, orientation, chains, layers and supplies
       pass
   * - RC correlation, channel (``rc_correlation.tcl``, 2 threads)
     - FAIL: 63 of 500 paths outside 5% in path delay, median +1.14%,
       worst +10.99% (``u_bank.g_pair[0].u_lane_i`` ``operand[7]`` to
       ``product_low[25]``, 7.127 ns against 6.421 ns)

::

    FAIL  rc correlation ddc_channel: 63 of 500 paths outside 5% in path delay, 0 not found on the
      extraction, median +1.14%, worst +10.99%

62 of the 63 read high. 34 are paths inside the MAC lanes at +5% to +11%,
19 run from ``rst_sample_n`` through its buffer tree, 6 end at the CIC
outputs and 3 at ``state_wdata``; ``bus_ack`` reads low. The table is the
channel's own, fitted on the second pass's channel. The same check read
149 outside (median +1.73%) on the channel of 35f82fe, and 74 on the
second pass's own channel (`rc_correlation.rst <rc_correlation.rst>`_).


Own checks on the second full pass from a clean checkout
========================================================

``make checks`` as the last step of ``make THREADS=8 signoff`` in the
clean checkout of commit 8b6ac36 (`signoff.rst <signoff.rst>`_), one
check after the other on that build, 11:20 to 12:12::

    FAIL  flat-timing
    PASS  scan
    PASS  unknown-outputs
    PASS  latency
    PASS  topmetal2
    PASS  clock-slew
    FAIL  rc
    FAIL  margins
    FAIL  targets
    checks: 4 of 9 failed

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlists (``check-scan``)
     - PASS: the channel's 4 chains, and all 18 of the top, up to 1,095
       flops, shifted 1,159 cycles, every bit came out
   * - latency (``check-latency``)
     - PASS: set frequency, set phase, apply and load phase accumulator,
       10 edges in all four channels and both bands, on the RTL and on the
       final netlists
   * - four-state outputs (``check-unknown-outputs``)
     - PASS: seq_status, acq_valid and reg_ack known at every clock edge
       over 3,000 cycles after reset, with 99 words sent
   * - clock-pin slew (``check-clock-slew``)
     - PASS at both levels with nothing to measure: no SDC sets a
       clock-path limit of the project's own (sign-off's own limit fails
       at both levels, ``clocks``)
   * - TopMetal2 spacing (``check-topmetal2``)
     - PASS: 54 TopMetal2 polygons on the top's GDS, each with parts wider
       than 5.0 um, no space under 5.0 um beside them over more than 50.0
       um
   * - flat timing (``check-flat-timing``)
     - FAIL: func setup -1.412 ns at slow
       (``u_channel3/u_cic0.integrator_q[114]`` to
       ``u_cic0.partial_q[75]``), hold -0.485 ns at slow
       (``seq_event[38]`` to ``u_seq_if.event_word[38]``) and -0.170 ns
       at fast; shift setup +17.785 ns, hold -0.487 ns at slow and -0.189
       ns at fast (``reg_wdata[9]`` to ``u_reg_port.held_wdata[9]``).
       1,676 drivers whose outputs join no net are left out of the
       annotation count. Sign-off met the top's hold (+0.013 ns) on the
       same netlists; the input hold paths that fail here are not yet
       traced
   * - stage margins (``check-margins``)
     - FAIL: channel 3 of 16 rows (clk_sample setup at placement, clock
       tree and global route, against sign-off's -1.084 ns), top 3 of 28
       (the path-delay group's setup at placement and global route, the
       asynchronous group's at global route)
   * - RC correlation (``check-rc``)
     - channel FAIL: 1,000 of 1,000 paths outside 5%, the global-route
       estimate a median of 44.8% above OpenRCX (31.5% to 233.2%); top
       FAIL: 1,332 of 1,332, median 61.6% (11.7% to 5,914%; the worst
       ``scan_in[8]`` to a diode beside a channel input, 7.006 ns against
       0.117 ns), from the global route before the ECO and with no timing
       view of the channels
   * - targets (``check-targets``, on the final channel)
     - FAIL: utilization 59.15% of the core (734,625 um2 cells, 285,338
       um2 macros) against 51% to 56%, a range set for the placed
       netlist; macros, pins, orientation, chains (1,095, 1,095, 1,095 and
       1,092 flops), layers and supplies pass

The proofs of the surviving mutants (``make check-mutants-equivalent``)
read no layout and are not part of ``make checks``; they ran on the RTL at
commits 2cb1653 and 0bbfaf6 (``doc/checks.rst``).

Own checks on the first full pass from a clean checkout
=======================================================

``make checks SIGNOFF_OUT=build/so`` in the checkout of the first full
pass (`signoff.rst <signoff.rst>`_; checks of commit 00c1033), in groups
side by side to save time: ``targets
unknown-outputs`` while the top was routed, ``rc topmetal2`` beside the
top's sign-off run, then ``scan latency margins`` and ``flat-timing
clock-slew`` once the sign-off outputs were written. The flat timing
check of commit 295bea8 ran again by hand on the same outputs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlists (``check-scan``)
     - PASS: the channel's 4 chains, and all 18 of the top (its own 2 and
       the channels' 16 through it), up to 1,095 flops, shifted 1,159
       cycles, every bit came out
   * - latency (``check-latency``)
     - PASS: set frequency, set phase, apply and load phase accumulator,
       10 edges in all four channels and both bands, on the RTL and on the
       final netlists
   * - four-state outputs (``check-unknown-outputs``)
     - PASS: seq_status, acq_valid and reg_ack known at every clock edge
       over 3,000 cycles after reset, with 99 words sent
   * - clock-pin slew (``check-clock-slew``)
     - PASS at both levels with nothing to measure: no SDC sets a
       clock-path limit of the project's own (sign-off's own limit fails
       at both levels, ``clocks``)
   * - TopMetal2 spacing (``check-topmetal2``)
     - PASS: 54 TopMetal2 polygons on the top's GDS, each with parts wider
       than 5.0 um, no space under 5.0 um beside them over more than 50.0
       um
   * - flat timing (``check-flat-timing``)
     - FAIL: func setup -1.546 ns and hold -3.020 ns at slow, hold -1.299
       ns at fast; shift setup -2.574 ns and hold -3.016 ns at slow, hold
       -1.375 ns at fast. The check of 00c1033 also counted 1,671 drivers
       without parasitics; the check of 295bea8 on the same outputs finds
       all 1,671 to be dummy loads whose outputs join no net, leaves them
       out, and gives the same slacks
   * - stage margins (``check-margins``)
     - FAIL at both levels: channel 6 of 16 rows, top 10 of 28
       (``build/checks/margins.log``; the rows in ``signoff/pending``)
   * - RC correlation (``check-rc``)
     - channel FAIL: 1,000 of 1,000 paths outside 5%, the global-route
       estimate a median of 44.8% above OpenRCX (31.5% to 233.2%); top
       FAIL: 1,331 of 1,331 paths outside 5%, median 66.7% above
       OpenRCX (11.6% to 3,511%; the worst ``scan_in[8]`` to a diode beside
       a channel input, 4.207 ns against 0.117 ns). The top's global-route
       database is from before the ECO, and the check reads no timing view
       of the channels
   * - targets (``check-targets``, on the final channel)
     - FAIL: utilization 59.16% of the core (734,721 um2 cells, 285,338
       um2 macros) against 51% to 56%, a range set for the placed
       netlist; macros, pins, orientation, chains (1,095, 1,095, 1,095 and
       1,092 flops), layers and supplies pass

Own checks on both levels (top of commit 6320a3b, channel of 50ee8b9)
======================================================================

The targets of ``flow/checks.mk`` (``make check-NAME``, each into
``build/checks/NAME.log``, side by side rather than through ``make
checks``) on the top of `top_route.rst <top_route.rst>`_ and the channel
of `channel_eco.rst <channel_eco.rst>`_, with both levels' sign-off
outputs (`signoff.rst <signoff.rst>`_).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlists (``check-scan``)
     - PASS: the channel's 4 chains, and all 18 of the top (its own 2 and
       the channels' 16 through it), up to 1,095 flops, shifted 1,159
       cycles, every bit came out
   * - latency (``check-latency``)
     - PASS: set frequency, set phase, apply and load phase accumulator,
       10 edges in all four channels and both bands, on the RTL and on the
       final netlists
   * - TopMetal2 spacing (``check-topmetal2``)
     - PASS: 54 TopMetal2 polygons, each with parts wider than 5.0 um, no
       space under 5.0 um beside them over more than 50.0 um
   * - four-state outputs (``check-unknown-outputs``)
     - PASS: seq_status, acq_valid and reg_ack known at every clock edge
       over 3,000 cycles after reset
   * - clock-pin slew (``check-clock-slew``)
     - PASS at both levels with nothing to measure: no SDC sets a
       clock-path limit of the project's own (sign-off's own limit fails
       at both levels, ``clocks``)
   * - flat timing (``check-flat-timing``)
     - FAIL: func setup -2.788 ns, hold -3.512 ns at slow, hold -1.568 ns
       at fast; shift setup -2.439 ns, hold -3.457 ns at slow, hold
       -1.589 ns at fast; in each run 1,660 drivers without parasitics,
       all of them the clock trees' dummy loads (``clkload*``, 108 at the
       top and 388 in each channel), whose outputs drive no net
   * - stage margins (``check-margins``)
     - FAIL at both levels: channel 6 of 16 rows (above), top 15 of 28
       (below)
   * - RC correlation (``check-rc``)
     - channel FAIL (above); top FAIL, 1,331 of 1,331 paths outside 5%, median +94.7% (12.9% to 4,868.6%; the worst ``scan_in[9]`` to ``u_channel2/scan_in[1]``, 5.788 ns against 0.117 ns). The top's global-route database is from before the ECO, and the check reads no timing view of the channels
   * - targets (``check-targets``, on the final channel)
     - FAIL: utilization 59.44% of the core (739,187 um2 cells, 285,338
       um2 macros) against 51% to 56%, a range set for the placed
       netlist; macros, pins, orientation, chains, layers and supplies
       pass. A first run counted the fill (92.07%); the checker leaves
       filler cells out from commit 7dfc22d.

Stage margins of the top (``func`` mode; sign-off's worst over its
corners)::

    PASS  place asynchronous hold: stage 0.305 ns, margin 0.300 ns, sign-off 0.245 ns (floor 0.005 ns)
    FAIL  place asynchronous setup: stage 1.103 ns, margin 0.500 ns, sign-off 0.189 ns (floor 0.603 ns)
    PASS  place clk_reg hold: stage 0.170 ns, margin 0.300 ns, sign-off 0.119 ns (floor -0.130 ns)
    PASS  place clk_reg setup: stage 6.413 ns, margin 0.500 ns, sign-off 7.185 ns (floor 5.913 ns)
    FAIL  place clk_sample hold: stage 0.050 ns, margin 0.300 ns, sign-off -3.451 ns (floor -0.250 ns)
    FAIL  place clk_sample setup: stage -0.007 ns, margin 0.500 ns, sign-off -2.676 ns (floor -0.507 ns)
    FAIL  place path setup: stage 1.689 ns, margin 0.500 ns, sign-off -0.154 ns (floor 1.189 ns)
    PASS  cts asynchronous hold: stage 0.224 ns, margin 0.100 ns, sign-off 0.245 ns (floor 0.124 ns)
    FAIL  cts asynchronous setup: stage 0.568 ns, margin 0.300 ns, sign-off 0.189 ns (floor 0.268 ns)
    PASS  cts clk_reg hold: stage 0.091 ns, margin 0.100 ns, sign-off 0.119 ns (floor -0.009 ns)
    PASS  cts clk_reg setup: stage 6.223 ns, margin 0.300 ns, sign-off 7.185 ns (floor 5.923 ns)
    FAIL  cts clk_sample hold: stage 0.050 ns, margin 0.100 ns, sign-off -3.451 ns (floor -0.050 ns)
    FAIL  cts clk_sample setup: stage -0.054 ns, margin 0.300 ns, sign-off -2.676 ns (floor -0.354 ns)
    PASS  cts path setup: stage -0.251 ns, margin 0.300 ns, sign-off -0.154 ns (floor -0.551 ns)
    PASS  global_route asynchronous hold: stage -0.123 ns, margin 0.050 ns, sign-off 0.245 ns (floor -0.173 ns)
    FAIL  global_route asynchronous setup: stage 0.964 ns, margin 0.200 ns, sign-off 0.189 ns (floor 0.764 ns)
    PASS  global_route clk_reg hold: stage 0.100 ns, margin 0.050 ns, sign-off 0.119 ns (floor 0.050 ns)
    PASS  global_route clk_reg setup: stage 5.856 ns, margin 0.200 ns, sign-off 7.185 ns (floor 5.656 ns)
    FAIL  global_route clk_sample hold: stage -0.411 ns, margin 0.050 ns, sign-off -3.451 ns (floor -0.461 ns)
    FAIL  global_route clk_sample setup: stage -0.708 ns, margin 0.200 ns, sign-off -2.676 ns (floor -0.908 ns)
    FAIL  global_route path setup: stage 0.375 ns, margin 0.200 ns, sign-off -0.154 ns (floor 0.175 ns)
    PASS  detail_route asynchronous hold: stage 0.238 ns, margin 0.030 ns, sign-off 0.245 ns (floor 0.208 ns)
    FAIL  detail_route asynchronous setup: stage 0.557 ns, margin 0.100 ns, sign-off 0.189 ns (floor 0.457 ns)
    PASS  detail_route clk_reg hold: stage 0.104 ns, margin 0.030 ns, sign-off 0.119 ns (floor 0.074 ns)
    PASS  detail_route clk_reg setup: stage 7.110 ns, margin 0.100 ns, sign-off 7.185 ns (floor 7.010 ns)
    FAIL  detail_route clk_sample hold: stage -0.161 ns, margin 0.030 ns, sign-off -3.451 ns (floor -0.191 ns)
    FAIL  detail_route clk_sample setup: stage -2.009 ns, margin 0.100 ns, sign-off -2.676 ns (floor -2.109 ns)
    FAIL  detail_route path setup: stage 0.138 ns, margin 0.100 ns, sign-off -0.154 ns (floor 0.038 ns)

Own checks on the channel after the ECO
=======================================

The same command lines as below, from the project's root, on the channel
of `channel_eco.rst <channel_eco.rst>`_ (detailed route of commit ecdf2f3,
ECO and final stage of commit 50ee8b9) and its sign-off outputs
(``build/signoff/ddc_channel``, `signoff.rst <signoff.rst>`_).

- scan shift on the final netlist: PASS, 4 chains of up to 1,095 flops
  shifted 1,159 cycles, every bit came out.
- clock-pin slew: PASS with nothing to measure (no clock-path limit in the
  channel's SDCs; sign-off's own limit fails, ``clocks``).
- RC correlation: FAIL, 1,000 of 1,000 paths outside 5%, median +39.7%
  (25.7% to 227.8%): the global-route database is that of commit ecdf2f3,
  and the flow still reads the kit's per-layer values.
- stage margins: FAIL (placement now passes; the detailed-route row is the
  final stage after the ECO)::

    PASS  place asynchronous hold: stage 0.372 ns, margin 0.300 ns, sign-off 0.101 ns (floor 0.072 ns)
    PASS  place asynchronous setup: stage 0.015 ns, margin 0.500 ns, sign-off -0.038 ns (floor -0.485 ns)
    PASS  place clk_sample hold: stage 0.054 ns, margin 0.300 ns, sign-off 0.066 ns (floor -0.246 ns)
    PASS  place clk_sample setup: stage -0.034 ns, margin 0.500 ns, sign-off -0.468 ns (floor -0.534 ns)
    FAIL  cts asynchronous hold: stage 0.235 ns, margin 0.100 ns, sign-off 0.101 ns (floor 0.135 ns)
    PASS  cts asynchronous setup: stage 0.004 ns, margin 0.300 ns, sign-off -0.038 ns (floor -0.296 ns)
    PASS  cts clk_sample hold: stage 0.047 ns, margin 0.100 ns, sign-off 0.066 ns (floor -0.053 ns)
    FAIL  cts clk_sample setup: stage -0.144 ns, margin 0.300 ns, sign-off -0.468 ns (floor -0.444 ns)
    FAIL  global_route asynchronous hold: stage 0.218 ns, margin 0.050 ns, sign-off 0.101 ns (floor 0.168 ns)
    PASS  global_route asynchronous setup: stage 0.020 ns, margin 0.200 ns, sign-off -0.038 ns (floor -0.180 ns)
    PASS  global_route clk_sample hold: stage -0.051 ns, margin 0.050 ns, sign-off 0.066 ns (floor -0.101 ns)
    FAIL  global_route clk_sample setup: stage -0.237 ns, margin 0.200 ns, sign-off -0.468 ns (floor -0.437 ns)
    FAIL  detail_route asynchronous hold: stage 0.152 ns, margin 0.030 ns, sign-off 0.101 ns (floor 0.122 ns)
    PASS  detail_route asynchronous setup: stage -0.035 ns, margin 0.100 ns, sign-off -0.038 ns (floor -0.135 ns)
    PASS  detail_route clk_sample hold: stage 0.031 ns, margin 0.030 ns, sign-off 0.066 ns (floor 0.001 ns)
    FAIL  detail_route clk_sample setup: stage -0.244 ns, margin 0.100 ns, sign-off -0.468 ns (floor -0.344 ns)

Own checks on the first full pass
=================================

The project's own scripts (``doc/checks.rst``) run on the channel of the
second pass (`channel_route.rst <channel_route.rst>`_, commit ecdf2f3) and
its sign-off outputs (``build/signoff/ddc_channel``). The targets of
``flow/checks.mk`` run both levels together; with the top not yet routed,
the channel's halves were run with the same command lines, by hand, from
the second checkout.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - command
   * - scan shift, final netlist
     - PASS: 4 chains of up to 1,095 flops shifted 1,159 cycles, every
       bit came out (1,095, 1,095, 1,095 and 1,092 flops, no lockup latch)
     - ``scan_chains.py --top ddc_channel --chains 4 --netlist
       build/signoff/ddc_channel/layout/final.v``
   * - clock-pin slew
     - PASS, with nothing to measure: no SDC of the channel sets
       ``set_max_transition -clock_path``, so the check's only limit is
       sign-off's (which fails, ``clocks`` in ``signoff.rst``)
     - ``clock_slew.tcl`` with both modes' SDCs and sign-off's SPEFs
   * - stage margins
     - FAIL (below)
     - ``stage_margins.py --level ddc_channel`` with ``6_place``,
       ``7_cts``, ``8_global_route`` and ``10_final``
   * - RC correlation
     - FAIL: 1,000 of 1,000 paths outside 5%; the global-route estimate
       with the kit's per-layer R and C reads a median of 39.7% above
       OpenRCX (25.7% to 229.9%; worst ``u_bank.pipe0_band`` to
       ``state_wdata[3]``, 12.210 ns against 3.701 ns)
     - ``rc_correlation.tcl`` with ``8_global_route.odb`` and
       ``final.odb``
   * - per-layer R and C table
     - fitted: ``flow/rc_table.tcl`` over 49,312 nets, median capacitance
       error per net 11.2%
     - ``fit_rc.py --def build/ddc_channel/final.def --spef
       build/ddc_channel/final.spef``

Not run, because they read the top's layout or sign-off outputs: flat
timing, latency on the final netlists, the top's scan chains, TopMetal2
spacing, and the top's RC correlation and stage margins. The four-state
check and the latency check on the RTL ran before (``doc/checks.rst``).

Stage margins (``func`` mode; sign-off's worst over its corners)::

    FAIL place          asynchronous hold   stage  0.372, margin 0.300, sign-off -0.092 (floor  0.072)
    PASS place          asynchronous setup  stage  0.015, margin 0.500, sign-off  0.497 (floor -0.485)
    PASS place          clk_sample hold     stage  0.054, margin 0.300, sign-off -0.069 (floor -0.246)
    FAIL place          clk_sample setup    stage -0.034, margin 0.500, sign-off -1.654 (floor -0.534)
    FAIL cts            asynchronous hold   stage  0.235, margin 0.100, sign-off -0.092 (floor  0.135)
    PASS cts            asynchronous setup  stage  0.004, margin 0.300, sign-off  0.497 (floor -0.296)
    FAIL cts            clk_sample hold     stage  0.047, margin 0.100, sign-off -0.069 (floor -0.053)
    FAIL cts            clk_sample setup    stage -0.144, margin 0.300, sign-off -1.654 (floor -0.444)
    FAIL global_route   asynchronous hold   stage  0.218, margin 0.050, sign-off -0.092 (floor  0.168)
    PASS global_route   asynchronous setup  stage  0.020, margin 0.200, sign-off  0.497 (floor -0.180)
    PASS global_route   clk_sample hold     stage -0.051, margin 0.050, sign-off -0.069 (floor -0.101)
    FAIL global_route   clk_sample setup    stage -0.237, margin 0.200, sign-off -1.654 (floor -0.437)
    PASS detail_route   asynchronous hold   stage -0.071, margin 0.030, sign-off -0.092 (floor -0.101)
    PASS detail_route   asynchronous setup  stage  0.453, margin 0.100, sign-off  0.497 (floor  0.353)
    PASS detail_route   clk_sample hold     stage -0.154, margin 0.030, sign-off -0.069 (floor -0.184)
    FAIL detail_route   clk_sample setup    stage -1.065, margin 0.100, sign-off -1.654 (floor -1.165)

The setup group loses 1.6 ns between placement and sign-off on one kind of
path: a spine buffer added after the repair that would have sized the gate
driving it (``channel_route.rst``). The flow's final-stage estimate
(nominal OpenRCX) and sign-off's slow-corner extraction differ by 0.59 ns
on it.
