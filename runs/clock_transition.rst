Clock-path transition limit and trees built to it
=================================================

Both levels' SDCs now set ``set_max_transition 0.150 -clock_path
[all_clocks]`` in both modes, the clock tree stage builds to it, and
``make check-clock-slew`` measures every clock-tree pin against it. The
runs below use the working tree at commit f450b70 with this change, on a
copy of the signing build of the fourth full pass (commit e1245a8), at 4
threads. The channel was built with the limit through its final stage and
the top through global route.

Cause
-----

Neither level's SDC limited the transition on clock paths, so the check
passed with nothing to measure. Measured at slow on the signing run, the
channel's tree stood close to the new limit and the top's did not. The
tree builder took ``sg13g2_buf_16`` for every leaf, so that eight leaf
inputs loaded each net above them, and at the top each clock port drove
its tree 1.5 mm away through the constraints' driving cell, while two
channels' pin buffers hung 2 mm from one leaf::

    0.8565 buffer input sg13g2_buf_16 clkbuf_u_channel0_pin16963/A
    0.5316 buffer input sg13g2_buf_16 clkbuf_0_clk_sample/A
    0.4202 buffer input sg13g2_buf_16 clkdelay_reg_3116998/A

The timer keeps the Liberty limit on tree pins even with the clock-path
limit set. ``report_check_types -max_slew`` on the top's final layout
(slow, sign-off's SPEF, the new func SDC) gives the first pin above
0.86 ns against 2.51 ns (MET). On the signing layouts with the new SDCs,
``signoff run signoff/LEVEL.toml --only electrical --out
build/clock_transition/signoff/LEVEL`` passes 19 of 19 items at each
level, and ``--only sdc,constrained,exceptions`` (into
``build/clock_transition/signoff/LEVEL_sdc``) passes all three groups at
both levels.

Fix
---

The leaves are ``sg13g2_buf_8`` (``-sink_clustering_buffer``). Cluster
size stays at 8, the fanout limit, and the buffer distance at 100 um. At
the top each clock port gets a ``sg13g2_buf_16`` 10 um inside its pin, and
``repair_clock_nets -max_wire_length 500`` runs there too (32 buffers on
13 nets). ``repair_clock_slew`` then resizes tree buffers to 0.135 ns on
the placement estimate at slow. The check now reads every pin of the
clock network in its own session per mode and corner, with propagated
clocks, the corner's Liberty alone and, at the top, the channel's view of
that corner.

Trial runs
----------

The channel ran ``make LEVEL=ddc_channel THREADS=4 global_route`` on the
copy. The changed SDC is an input of the floorplan, so it reran from the
floorplan on. The top ran ``make LEVEL=ddc_top THREADS=4 -o
build/ddc_channel/11_abstract.sum -o build/ddc_channel/11_abstract.lef
global_route``, which keeps the signing channel's abstract instead of
rebuilding the channel through its final stage. The top was therefore
built on the signing channel, from its floorplan on. Placement of both
levels came out as in the signing run (channel ``worst slack max
-2.215`` ahead of the tree in both). Both stages ran a second time after a
change to comments in ``cts.tcl`` and gave the same figures; the logs and
databases under ``build/LEVEL/`` are from that run.

Clock-tree pin slew at slow in func mode, with the stage's own estimate
(placement after the tree, global routing after global route), one
OpenROAD session per database with the slow corner alone. Pin lists are in
``build/clock_transition/stages/``.

.. list-table::
   :header-rows: 1

   * - level, stage
     - pins
     - signing run, worst
     - trial, worst
     - over 0.150 ns (signing, trial)
   * - channel, tree
     - 7,609
     - 0.182 ns ``clkbuf_leaf_130_clk_sample_regs/A``
     - 0.144 ns ``spine_buffer_48/A``
     - 7, 0
   * - channel, global route
     - 7,609
     - 0.140 ns ``g_config[0].u_gate_config.u_cell/GCLK``
     - 0.140 ns, the same pin
     - 0, 0
   * - top, tree
     - 4,156 and 4,238
     - 0.790 ns ``clkdelay_reg_3116998/A``
     - 0.130 ns ``u_reg_file.g_band[7].u_gate.u_cell/GCLK``
     - 19, 0
   * - top, global route
     - 4,156 and 4,238
     - 0.908 ns ``clkbuf_u_channel3_pin16966/A``
     - 0.139 ns ``u_reg_file.g_band[3].u_gate.u_cell/GCLK``
     - 21, 0

The clock gates' outputs are now the worst pins (0.13 to 0.14 ns), since a
smaller root buffer below a gate put its own net over the target. The tree
stage's log lists the nets left over 0.135 ns before the last
legalization, the worst at 0.151 ns (``clknet_6_15_0_clk_sample_regs``,
which carries a lifted spine buffer).

Setup and hold are the stage logs' last figures (both corners, flow
constraints), skew is ``report_clock_skew`` at slow (``7_cts/skew.txt``
after the tree, the measurement session above after global route).

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup (signing, trial)
     - hold (signing, trial)
     - setup skew (signing, trial)
   * - channel, tree
     - +0.156, +0.171 ns
     - +0.048, +0.047 ns
     - 1.765, 1.751 ns
   * - channel, global route
     - +0.153, +0.127 ns
     - +0.053, +0.056 ns
     - 1.709, 1.688 ns
   * - top, tree
     - -0.350, -0.405 ns (TNS -2.391, -2.674)
     - +0.054, +0.053 ns
     - ``clk_sample`` 3.035, 3.130 ns; ``clk_reg`` 0.335, 0.335 ns
   * - top, global route
     - -0.210, -0.296 ns (TNS -0.541, -0.620)
     - +0.038, -0.001 ns
     - ``clk_sample`` 2.968, 3.086 ns; ``clk_reg`` 0.330, 0.330 ns

Neither level overflows at global route. The top loses 55 to 86 ps of
setup and its hold after global route falls to -0.001 ns, which the stage
does not repair at the top. Both are left to the ECO, which this change
has not been run through.

Channel through the final stage
-------------------------------

``make LEVEL=ddc_channel THREADS=4 final`` then took the trial channel
through detailed route, ECO and the final stage (15:11 to 16:02 UTC).
``signoff run signoff/ddc_channel.toml --only timing --out
build/clock_transition/signoff/ddc_channel_trial`` passes all eight timing
groups, and ``clock_slew.tcl`` on that run's database and parasitics
passes in both modes at every corner
(``build/clock_transition/channel_final/clock_slew_signoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - signing run
     - trial
   * - final stage setup, hold (flow estimate)
     - +0.129, +0.046 ns
     - +0.169, +0.053 ns
   * - sign-off setup, hold
     - +0.358, +0.046 ns
     - +0.368, +0.053 ns
   * - sign-off ``clock_slew_ps``, ``clock_skew_ns``, ``port_skew_ns``
     - 67.5 ps, 0.515 ns, 0.271 ns
     - 58.9 ps, 0.616 ns, 0.323 ns
   * - worst clock-tree pin, slow
     - 0.1397 ns ``clkbuf_leaf_130_clk_sample_regs/A``
     - 0.1355 ns ``clkbuf_0_u_bank.g_band[1].hold1_clk/A``
   * - worst clock-tree pin, typical and fast
     - 0.1136, 0.0991 ns
     - 0.0928, 0.0751 ns

The channel's skew and port skew grow by about 0.1 and 0.05 ns, within
sign-off's ``clocks`` check. Its abstract has not been written again, and
the top has not been built on this channel.

Check on the signing layouts
----------------------------

``make check-clock-slew CHECKS_OUT=build/clock_transition/checks``, with
``SIGNOFF_OUT`` and ``ABSTRACT`` set to the signing build's sign-off folder
and routed channel abstract, reads the final databases and sign-off
parasitics of the signing run, which was built without the limit. It ends
with an error, from the top.

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - slow
     - typical
     - fast
   * - channel, func and shift
     - 7,609
     - PASS, 0.1397 ns
     - PASS, 0.1136 ns
     - PASS, 0.0991 ns
   * - top, func and shift
     - 4,160
     - FAIL, 23 over, 0.8565 ns
     - FAIL, 12 over, 0.6852 ns
     - FAIL, 9 over, 0.5619 ns

The channel's worst pin is ``clkbuf_leaf_130_clk_sample_regs/A`` and the
top's ``clkbuf_u_channel0_pin16963/A`` at every corner. The channel counts
2,560 buffer, 652 inverter (dummy loads), 4,377 register, 16 clock-gate
and 4 SRAM pins, the top 1,652, 214, 2,269, 16, 5 (four channels and the
FIFO) and 4 diode pins. None of the top's 23 pins over the limit at slow
is a register or macro clock pin. They are the inputs of the four
channels' pin buffers, of the root, of three delay buffers, of the first
buffer of ``clk_reg``'s chain and of one leaf buffer, two buffer outputs,
four diodes on those nets, and the clock inputs of seven of the register
file's eight clock gates (0.171 to 0.177 ns). The release's top misses the
limit, so the limit calls for a new pass of the top.

Bad inputs
----------

The clock-slew lines of ``make -n check-cases
CHECKS_OUT=build/clock_transition/cc`` were run one by one, each in a
shell of its own as make runs them, and each case passed as a case:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``clock_path_limit.sdc`` on the placed channel of the trial
     - FAIL, 4,397 of 4,397 clock pins over 0.05 ns at every corner
   * - the channel's func SDC without its limit, signing final database
     - FAIL, no limit to measure
   * - ``clock_weak_buffer.tcl``, ``clkbuf_port11242`` swapped for
       ``sg13g2_buf_1`` in the signing channel's final database
     - FAIL, 2 pins over at every corner, worst ``wire11246/A`` 0.6754 ns
       at slow

Not run
-------

The top's detailed route, ECO and final stage, the channel's abstract,
a complete sign-off of either level and the hand-off with the limit are
not run, so no signed layout meets it yet. The whole ``make check-cases``
target and CI were not run. The channel's
typical view written with the new SDC came out equal to the signing one
(dates aside), so ``write_timing_model`` carries no slew limit into the
views.
