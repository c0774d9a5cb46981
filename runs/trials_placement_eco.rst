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
address. Not run: sign-off on either trial, and the ECO on the trial
channel with the regions.
