Trials: CIC regions and the ECO's new-net estimate
==================================================

These trials ran beside the second full pass (commit 8b6ac36), at 4
threads, on copies of databases. They are not full runs and have no
sign-off verdict.

The channel's worst path
------------------------

Sign-off's worst channel path in the first full pass ran from
``u_cic0.integrator_q[114]`` to ``u_cic0.partial_q[75]`` (-1.220 ns). The
registers of that CIC's Q half were placed over the whole height of the
channel. The high bits of its integrators and combs had followed its
output registers north to the bank's input registers (10th to 90th
percentile of ``integrator_q``: y from 98 um to 1,217 um), so one carry
chain ran from the south edge up the east spine and back::

    place6888/X (sg13g2_buf_4)         356 226   0.199 pF
    _44773_/X (sg13g2_a21o_2)         1036 801
    _44794_/Y (sg13g2_nand2_2)         977 1277
    _44821_/X (sg13g2_xor2_1)          644 1164  0.898 ns slew

Two regions now hold each CIC's registers, with the logic that feeds them,
in the southern part (``floorplan.py``). A first trial put only the
registers in the regions: the placer keeps every other cell out of a
region, so the adders were strung across the die (-2.216 ns at placement).
The same trial stopped the placer's timing repair with RSZ-2008 (wire step
options empty) on the root buffer of ``rst_sample_n``. The input ports'
nets are now left out of that repair and paths from the inputs are not
timed in the global placement session (``global_place.tcl``).

Channel, commit 8b6ac36 against the trial (same synthesis):

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - second full pass
     - trial
   * - placement, setup
     - -0.108 ns
     - -0.055 ns
   * - clock tree, setup / hold
     - -0.124 / +0.041 ns
     - -0.004 / +0.046 ns
   * - global route after repair, setup / hold
     - -0.205 / +0.011 ns
     - -0.072 / -0.061 ns
   * - global route, overflow / wire
     - 0 / 3,149,776 um
     - 0 / 3,051,453 um

The trial's worst path at global route is a MAC lane's product
(``u_bank.g_pair[0].u_lane_i/product_low[22]``) and the hold miss is a
coefficient SRAM's data input at the fast corner, which the ECO's hold
repair takes.

An output FIFO region at the top (its 64 read registers in the band under
its pins) was tried as well. With the registers alone the top's placement
read -1.132 ns on the packer; with the logic that feeds them the placer
stopped with RSZ-2008 on ``u_out_fifo.read_arriving``. It is not kept. The
top with the input-port handling alone read -0.052 ns at placement
(first full pass: -0.027 ns).

The ECO's new nets
------------------

The ECO round read the routed SPEF and repaired on it, but every net that
it made or changed had no parasitics (EST-0027), so a new ``buf_1`` drove
0.238 pF and hold repair put a 0.74 ns delay cell on the worst setup path.
``eco.tcl`` now estimates every net from placement before it reads the
SPEF, which replaces the estimate on the routed nets. On the channel of
the first full pass (detailed route of commit d72c338, capacitance scaled
as sign-off scales it):

.. list-table::
   :header-rows: 1

   * - final stage, slow corner
     - before the round
     - round of a0238c1
     - round with the estimate
   * - setup
     - -0.806 ns
     - -1.336 ns
     - -0.596 ns
   * - hold
     - -0.105 ns
     - +0.048 ns
     - +0.049 ns

The round added 18 buffers and 62 hold buffers, resized 9 cells, and routed
1,647 nets again; three antenna rounds followed. Its setup repair stopped
at -0.646 ns on the same CIC path (RSZ-0062), which the regions above
address.

Both together
-------------

The trial channel with the regions went on to GDS with the ECO of commit
7319f61 (``make LEVEL=ddc_channel THREADS=4 final`` in a second checkout).
Detailed route: 0 router violations. Before the ECO round the slow corner
read -0.248 ns setup and -0.032 ns hold (the second full pass: -0.806
ns). The round's setup repair saw the reset recovery paths worsen in its
own view (-0.089 to -0.352 ns, 336 endpoints), because a net on a resized
cell loses its extracted parasitics for the placement estimate, but the
final stage's fresh extraction read:

::

    worst slack max 0.098
    worst slack min 0.034
    tns max 0.000

``signoff run signoff/ddc_channel.toml --only slack,clocks,electrical`` on
that build::

    FAIL  slack        42 of 43 items passed, 92 s
            fail pending/*: nothing fails under the pending row ddc_channel:slack: remove the row
    OPEN  electrical   17 of 19 items passed, 91 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_state1.u_macro/A_DIN[48] 0.6209 ns (at most 0.5952)
    OPEN  clocks       7 of 10 items passed, 213 s
            fail port_skew/func/slow_1p08V_125C/clk_sample: 0.67781 ns (at most 0.5), u_state1.en$_DFF_PN0_/CLK at 3.039, mean 2.361; 1 of 2888 port registers over
            fail slew/func/typ_1p20V_25C: 182.59 ps (at most 150), coef_word[16]$_DFF_P_/CLK; 3 of 4377 pins over
    figures: period_ns=8.333 setup_slack_ns=0.23505 hold_slack_ns=0.051161

Setup (+0.235 ns) and hold (+0.051 ns) are met at every corner of both
modes; slack fails only on the pending row that nothing fails under. Still
open there: one SRAM data pin over its slew limit, the port skew of one
register (``u_state1.en``) and three clock pins over 150 ps. The other
sign-off checks were not run on this build.

The top on that channel's abstract (second checkout, 4 threads, flow of
commit 7319f61) reached its clock tree and stopped at global route: 28
edges overflowed by one, every one in the gcell row of the channels'
north pins (y 1,404 to 1,411 um), against the 10 that the flow lets
through there. The first full pass's top had none in that row, and the
second's had none either, so the row's margin is one track or so. The top
was not run further on the new channel.

The top's IR drop
-----------------

The second full pass read 1.787% of VDD drop at the top, all of it in the
first row above the channels (``ROW_369``), whose VDD rail lies on the
channels' top edge. The TopMetal1 stripes begin 7 um higher, and the
rail had no via over the channels (VDD vias at y 1,413.5 um only). The
floorplan of commit caad1de removes that row. The top was built again on
the second pass's channel abstract (second checkout, 8 threads) from the
floorplan to detailed route, the final stage was run straight on the
detailed-route database (no ECO, to save time), and ``signoff run
signoff/ddc_top.toml --only ir``::

    PASS  ir           2 of 2 items passed, 354 s

with VDD 0.310% (3.72 mV at ``ANTENNA_97``) and VSS 0.251% (3.02 mV), at
the same 54 supply points. The row removal is not yet in a full run, and
only ``ir`` was run on this build.
