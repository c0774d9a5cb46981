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
