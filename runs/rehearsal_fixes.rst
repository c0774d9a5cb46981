Fixes for the rehearsal's top failures
======================================

The rehearsal of the signing run after release 1.0 (runs/signoff.rst) left
four failures at the top that the flow of commit df284d3 addresses (Flow
manual, sections Placement, Clock tree and ECO on the routed database).
Each was traced on the rehearsal's own databases first.

Causes, read on the rehearsal
-----------------------------

- Shift hold, ``reg_wdata[15]`` to ``u_reg_port.held_wdata[15]``, -0.113 ns
  at fast (-0.054 at slow, -0.076 at typical), and ``reg_req`` -0.047 ns.
  The shift constraints time the register port's inputs against
  ``access_wdata[26]``, the register nearest the mean arrival of all the
  top's registers on the one test clock (1.950 ns at fast), while the port's
  first registers, beside their pins, are clocked at 2.282 ns through the
  ``clkdelay_reg`` chain, which balances the means at slow alone. The flow
  repaired hold against ``clk_reg``'s own mean in func mode only.
- Setup, ``access_addr[0]`` to ``u_reg_file.g_band[0].u_gate.u_cell/GATE``,
  -0.127 ns at slow. The enable's last stage, an ``sg13g2_nand3_1``, drove a
  long net at 1.407 ns of slew and 104 fF on the global-route estimate and
  at 1.721 ns and 127 fF extracted (a session on the final database with
  both, as the RC check builds them): 1.137 ns against 1.368 ns on that
  stage alone. Global route had read +0.133 ns for the worst gate enable;
  the ECO started at -0.947 ns and ended at -0.072 ns on its estimate
  (RSZ-0062), -0.127 ns after routing. The top's data nets were held only
  to the cells' limit of 2.507 ns less 20%: 426 outputs read over 1.0 ns on
  the final estimate, 187 over 1.2 ns.
- Antenna, ``band_time[6]`` at ``hold15154/A`` (an ECO hold cell), Metal3
  cumulative ratio 249. It appeared in the ECO's second antenna round; the
  second and third rounds each inserted a diode (GRT-0015) and the ratio
  stayed at 248.55: the diode was joined to a net that kept its wires.
- Clock-pin slew, 13 pins over 0.150 ns at slow, worst 0.190 ns: the leaf
  net ``net15554`` (driver ``wire15563``, ``sg13g2_buf_8``) with four
  registers and eight diodes that the antenna rounds put on it after the
  tree had been sized on the placement estimate.

ECO trial on the rehearsal's detailed route
-------------------------------------------

The ECO and final stages of commit df284d3 ran on a copy of the
rehearsal's ``9_detail_route.odb`` (6 threads, channel of the rehearsal),
then ``signoff run signoff/ddc_top.toml --only slack,antenna`` (its own
``--out``) and the clock-slew check's script on that run's database:

- ECO: shift-hold offset 0.235 ns for ``clk_reg``, none for
  ``clk_sample``; 874 cells new or resized (110 on the rehearsal, most of
  them from the new slew limit on nets that were built without it), 3
  clock buffers sized up on the extraction; antenna rounds 24 -> 0 nets
  (a first copy, without the clock sizing: 22 -> 3 -> 1 -> 0).
- Final stage: setup -0.017 ns, hold -0.008 ns (flow's reports).
- Sign-off, slack and antenna only (SIGNOFF FAIL, partial): antenna passes;
  slack fails on one setup endpoint, -0.017 ns at slow,
  ``access_addr[4]`` to ``access_rdata[1]`` (register read mux); hold
  +0.027 ns over every mode and corner, shift included. The clock-gate
  enable is no longer the worst path.
- Clock slew, func mode: 4,247 clock pins, worst 0.1385 ns at slow
  (``wire15543/A``), against 0.1897 ns on the rehearsal.

This trial starts from a layout built without the new limit and the new
hold repair, so it shows the ECO's part alone; the placement and route of
the flow come from the full pass.

Top trial of commit 1e1fa30 on the rehearsal's channel
------------------------------------------------------

The top from synthesis to GDS on the flow of commit 1e1fa30 (the fixes
above and the database lookup of the ECO's clock sizing), 6 threads, with
the rehearsal's routed channel and its abstract held (``-o``), 20:11 to
21:18:

- Placement +0.336 ns, hold +0.049 ns (rehearsal: +0.201, +0.050).
- Clock tree +0.110 ns, hold +0.052 ns (-0.033, +0.052); shift-hold offset
  for ``clk_reg`` 0.205 ns.
- Global route +0.149 ns, hold -0.013 ns, no overflow (+0.133).
- Detailed route: antenna rounds 123 -> 5 -> 0 nets; extracted +0.225 ns,
  hold -0.019 ns.
- ECO: offset 0.264 ns, 77 cells new or resized (110), antenna rounds
  8 -> 1 -> 0 nets.
- Final stage: setup +0.410 ns, hold +0.009 ns; 7,575,008 um2 of design
  area, 54% (the rehearsal's 53.28%).
- ``signoff run signoff/ddc_top.toml --only slack,clocks,electrical,antenna,
  routing,placement,power,ir,sdc,constrained,exceptions`` (its own
  ``--out``): SIGNOFF PARTIAL, all 11 checks pass; setup +0.410 ns, hold
  +0.009 ns over every mode and corner; cell area 439,620 um2 (382,203 on
  the rehearsal: the buffers of the data-slew limit). Its power figure
  (25.6 mW) comes without the bench's activity and is not a result.
- Clock slew, both modes: 4,243 clock pins, worst 0.1336 ns at slow.
- RC correlation: 112 of 500 paths outside 5% (median -0.41%, worst
  +35.72%, ``seq_gate[1]`` to ``u_seq_if.event_gate[1]``), against 131 on
  the rehearsal and 132 on trial T2; the stream arbiter's misses fell to 2.
  Shares by family (``flow/checks/rc_shares.py``):

  .. list-table::
     :header-rows: 1
  
     * - path family
       - paths of 500
       - outside 5%
       - share of the misses
       - median error
       - range
     * - acq_ready port
       - 70
       - 7
       - 6%
       - +3.29%
       - -1.4% to +6.4%
     * - sequencer ports
       - 73
       - 27
       - 24%
       - +1.89%
       - -18.8% to +35.7%
     * - register decode from access_addr
       - 172
       - 25
       - 22%
       - -3.06%
       - -7.8% to +0.5%
     * - FIFO read data
       - 64
       - 26
       - 23%
       - +0.82%
       - -14.1% to +10.5%
     * - stream arbiter
       - 67
       - 2
       - 2%
       - +0.02%
       - -2.8% to +14.3%
     * - sequencer registers
       - 11
       - 0
       - 0%
       - +0.94%
       - -1.0% to +3.5%
     * - sample reset
       - 3
       - 0
       - 0%
       - +3.27%
       - +1.5% to +4.3%
     * - other
       - 40
       - 25
       - 22%
       - -1.23%
       - -7.2% to +12.1%
     * - all
       - 500
       - 112
       - 100%
       - -0.43%
       - -18.8% to +35.7%

The channel's clock tree after the second rehearsal
---------------------------------------------------

The second rehearsal's channel (runs/signoff.rst) failed sign-off's port
skew, 0.599 ns at ``u_coef0.we`` against 0.5 ns, behind a spine buffer and
a leaf that ``repair_clock_slew`` had sized down at the tree stage and
again in the ECO, and its own clock-slew check (8 pins over 0.150 ns at
slow, worst 0.1784 ns, all at spine buffers and ``u_coef0``'s ``A_CLK``).
Three trials from that pass's databases, 6 threads, each with its own
``--out``:

.. list-table::
   :header-rows: 1

   * - trial
     - start
     - port skew, func slow
     - clock pins over 0.150 ns at slow
     - final setup, hold (flow)
   * - ECO sizes drivers up only (commit 77fd501)
     - detailed route
     - 0.513 ns (fails)
     - not run
     - +0.452, +0.050
   * - neither the tree stage nor the ECO sizes loads down
     - placement
     - 0.455 ns (passes)
     - 12, worst 0.2127 ns at ``spine_buffer_139/A``; 4 at typical
     - +0.274, +0.048
   * - as above, clock repeaters every 250 um in place of 500 um
     - placement
     - not run
     - not run
     - stopped after the tree stage

The second trial's ``signoff run signoff/ddc_channel.toml --only
clocks,slack`` passed (setup +0.404 ns, hold +0.011 ns, clock-pin slew
86.3 ps at typical). Its margin on port skew is 0.045 ns. The third
trial lifted 32 late branches (21 before) onto higher nets, which left
``clknet_2_0_1_clk_sample_regs`` at 0.397 ns on the tree stage's estimate,
so it was stopped there. The sizing of loads is taken out of the flow
(commit 6b4054d); the tree nets that cross an SRAM row through the
spine stay over the clock-path limit, which needs a change to how the tree
reaches the spine.

Clock repeaters at the spine
----------------------------

On that trial's tree stage the placement estimate read the spine buffers'
inputs higher still, up to 0.341 ns at slow (``spine_buffer_139/A``), and
``repair_clock_slew`` listed ten nets as left over the target. Each was a
net to which ``lift_late_branches`` had moved spine buffers: one
``sg13g2_buf_16`` drove up to four spine buffers and two tree buffers over
600 to 800 um (``clknet_5_6_0_clk_sample_regs``, 0.19 pF of wire on the
final extraction). The driver could not grow, and loads are no longer
sized down, so nothing was done. Since commit 45880d5 such a net gets a
repeater ahead of its far loads (Physical design flow, Clock tree).

Trial channel from the second rehearsal's placement, 6 threads, commit
45880d5's flow:

.. list-table::
   :header-rows: 1

   * - figure
     - without repeaters (previous trial)
     - with repeaters
   * - repeaters placed at the tree stage
     - 0
     - 10
   * - worst clock-pin estimate at the tree stage, slow
     - 0.341 ns
     - 0.147 ns (a clock gate's net, not repeated)
   * - own clock-slew check, slow, func and shift
     - 12 pins over, worst 0.2127 ns
     - 0 over, worst 0.1392 ns (``clkbuf_0_g_config[1].config_clk/A``)
   * - sign-off port skew, func slow
     - 0.455 ns
     - 0.482 ns (``u_coef0.we``, limit 0.5)
   * - sign-off clock-pin slew, typical
     - 86.3 ps
     - 63.8 ps
   * - sign-off setup, hold
     - +0.404, +0.011 ns
     - +0.410, +0.012 ns

``signoff run signoff/ddc_channel.toml --only clocks,slack`` passed both
checks. Port skew has 0.018 ns to spare: ``u_coef0.we``'s clock runs from
the tree's south half east to the spine, across the coefficient row and
back west 600 um, through two of the new repeaters (2.736 ns at slow
against a mean of 2.254 ns over the 2,886 port registers). A first attempt split nets
down to 100 um and put one lifted branch behind six repeaters, so the
bound is 250 um.

The trial's first ECO stopped in setup repair with RSZ-0074 (``Failed to
build tree from global routes for pin 'reset_tree_190/X' and net
'reset_tree_190_net'``), after seven RSZ-0075 warnings on other nets. The
net's guides in the routed database join all three of its pins. Setup
repair now runs again without rebuffering when the resizer stops so
(commit 45880d5). On the same database the second run of the ECO logged
the stop, repaired the remaining 3 endpoints by sizing and pin swaps
(RSZ-0062, the repair margin of 0.55 ns is not met) and went on; the
final stage read setup +0.528 ns and hold +0.014 ns.

A clean ``make THREADS=8 signoff`` of commit 095202c (build folder ``build/``)
stopped at the top's tree stage with ``invalid command name
"resize_clock_cell"``: commit 6b4054d had deleted the procedure along with
the sizing of loads, and the channels of earlier runs had needed no
resizing at the top. It is restored in 45880d5, and CI now checks every
command that the flow's OpenROAD scripts call (Project checks, Flow
commands).

Hold at the sequencer inputs
----------------------------

A trial top of commit 45880d5 on the channel of the clean pass of
095202c, from that pass's placement at 4 threads, met setup (+0.518 ns)
and failed sign-off's hold at the fast corner by
0.031 ns on one endpoint, ``seq_event[33]`` to
``u_seq_if.event_word[33]`` (shift -0.024 ns). Its final stage had read
-0.001 ns on the same endpoint after the ECO had repaired hold to
+0.050 ns. The input's budget counts from the register that
``at_mean_arrival`` takes as nearest the tree's mean arrival, and the flow
reads the constraints before any parasitics, so the ECO and the final
stage each took a register that the extraction does not (at the third
rehearsal's top, ``u_reg_port.req_synced`` against
``u_reg_port.rdata_held[10]``).

The third rehearsal's top read -0.001 ns at its final stage on the
neighbouring ``event_word[34]`` and +0.033 ns at sign-off. Its ECO and
final stage, run again with the constraints read once more after the
extraction (commit 43e9bac), repaired the same 54
hold endpoints with the same 4 buffers, and the final stage then read
+0.031 ns. The change is kept out of the third rehearsal's flow (reverted
in 6557ffc) and goes into the next clean pass.

Clock repeaters in the ECO
--------------------------

The third rehearsal's top failed the own clock-slew check on one pin,
``clkbuf_leaf_123_clk_sample_regs/A`` (0.1909 ns at slow, 0.1512 ns at
typical). Its net, ``clknet_6_30_0_clk_sample_regs``, runs from an
``sg13g2_buf_16`` at (2754, 2099) above the output FIFO (2270.9 to
3055.4 um by 1799.3 to 1990.6 um) to the leaf at (2717, 1759) below it,
and is routed round the FIFO. The tree stage's estimate had it under the
target; the ECO read 0.190 ns and could only size drivers.

Trial ECO and final stage on that pass's detailed route, 4 threads
(a trial build), with the ECO placing repeaters as the tree stage
does and a repeater whose two points fall on a macro standing beside the
macro's nearer side (the flow after 6557ffc). A first try without the
second rule placed no repeater on that net, since both points lay on the
FIFO. With it:

::

    clock slew: repeater on clknet_6_30_0_clk_sample_regs ahead of 1 of 4 loads at (3070.4, 1947.8), farthest 377 um
    clock slew: repeater on net17417 ahead of 1 of 1 loads at (2841.9, 2030.9), farthest 543 um
    clock slew: 1 buffers resized, 2 repeaters, target 0.135 ns at slow

.. list-table::
   :header-rows: 1

   * - figure
     - third rehearsal
     - trial
   * - own clock-slew check, slow
     - 1 pin over, 0.1909 ns
     - 0 over, worst 0.1300 ns
   * - sign-off slack (setup, hold)
     - +0.614, +0.033 ns
     - +0.613, +0.028 ns
   * - sign-off clocks
     - pass
     - pass (13 of 13)
   * - final stage hold
     - -0.001 ns
     - +0.004 ns

Only ``slack`` and ``clocks`` of sign-off ran on the trial.
