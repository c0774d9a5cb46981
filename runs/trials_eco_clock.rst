Trials: corner-scaled ECO and the top's register clock balance
==============================================================

Trials of the flow changes of commits a0238c1 (ECO and final stage read
each corner's parasitics with the capacitance scaled as sign-off scales
it) and 4d9e9b6 (the top's ``clk_reg`` tree balanced to ``clk_sample``'s,
and the func and shift constraints of the scan and register crossings).
They ran at 4 threads, outside make, on copies of the stage databases of
the build of the first full pass: the channel's detailed route of commit
ecdf2f3 and the top's placement of commit 6320a3b on the channel of
commit 50ee8b9. The sign-off figures are ``signoff run --only`` with the
groups named, in a work tree with those commits' constraints; they are not a complete run.
None of these layouts is the project's; the full run of both changes is
still to come.

Channel, ECO on corner-scaled parasitics
----------------------------------------

.. list-table::
   :header-rows: 1

   * - round
     - slack read by the ECO before repair (slow, scaled)
     - repair
     - final stage (scaled)
     - sign-off's ``parasitics,slack,clocks,electrical``
   * - before (commit 50ee8b9, nominal, complete run)
     - -1.065 ns (nominal)
     - 12 buffers, 10 resized, 50 hold buffers
     - -0.244 ns (nominal)
     - setup -0.468 ns (9 endpoints), recovery -0.038 ns, 30 slew and 8
       capacitance misses at slow
   * - one round
     - -1.759 ns
     - 23 buffers, 58 resized, 2 hold buffers; 287 cells, 2,028 nets
       routed again
     - -0.326 ns, hold +0.025 ns
     - setup -0.159 ns (1 endpoint, ``u_cic0.integrator_q[138]`` to
       ``u_cic0.partial_q[75]``), no recovery miss, hold +0.065 ns; 15
       slew misses (worst ``u_state1.u_macro/A_DIN[12]`` 2.464 ns) and 7
       capacitance misses (``place8905/X`` 401 fF) at slow
   * - a second round on the first's database
     - -0.326 ns
     - 14 buffers, 24 resized, 1 hold buffer; 52 cells, 1,554 nets
     - -0.268 ns, hold +0.041 ns
     - setup -0.099 ns (1 endpoint, the same capture register), hold
       +0.070 ns; 12 slew misses (worst ``u_coef1.u_macro/A_ADDR[2]``
       1.131 ns) and 7 capacitance misses

The capacitance misses stay on the same drivers in both rounds: the ECO's
``repair_design`` buffers them, but it times the nets that it makes
without parasitics, and the new routes come out as long. The two-round
form is not in the flow.

Top, register clock balance and crossing constraints
----------------------------------------------------

From the placed top: clock tree (``balance_register_clock`` put 39
``sg13g2_buf_16`` ahead of ``clk_reg``'s tree, mean register arrival from
1.739 to 5.398 ns against ``clk_sample``'s 5.442 ns), global route
(overflow 4, in the channels' pin rows), detailed route and antenna rounds,
ECO (from -0.821 ns and hold -0.250 ns; 77 buffers, 207 resized, 131 hold
buffers, RSZ-0064 left some hold; 391 cells, 2,897 nets routed again) and
the final stage (-1.975 ns, hold -0.206 ns). Sign-off's
``parasitics,slack,clocks,electrical,exceptions,constrained,sdc``:

- slack: func setup -1.882 ns (``access_addr[4]`` to ``access_rdata[4]``,
  98 of 5,412 endpoints); hold -0.083 ns at fast in both modes
  (``seq_event[5]`` to ``shadow_value[5]``, 3 endpoints), against
  -3.452 ns (func) and -3.384 ns (shift) at commit 6320a3b; no shift
  recovery, output-hold or setup miss.
- clocks: the shift-mode port skew (3.753 ns at commit 6320a3b) passes;
  the lockup latch's clock-pin slew (266 ps at ``scan_lockup1/GATE_N``,
  typ) stays.
- electrical: 47 slew misses at slow (worst ``channel_antenna_76/A``
  5.012 ns, limit 2.507 ns) and 43 capacitance misses (``wire15072/X``
  771 fF).
- constrained and exceptions pass; exceptions notes the three false paths
  inside ``scan_clk`` (the shift SDC's register crossing), whose assertion
  is ``make check-scan``. sdc failed once for want of a port entry for the
  reset pins in shift, which ``signoff/ddc_top.toml`` now has; with it, sdc
  passes (21 of 21).

Channel of the first full pass, ECO on corner-scaled parasitics
---------------------------------------------------------------

The same ECO (a0238c1, 4 threads) on a copy of the detailed-route
database of the first full pass (stages of commit d72c338), whose own ECO
on nominal parasitics had gone from -0.296 to -1.045 ns at the final
stage (sign-off -1.220 ns): before its repair it read -0.806 ns at slow
with the scaled parasitics; after the round (one antenna net left after
three rounds, cleared by the router) its final stage read -1.336 ns, hold
+0.048 ns, with the worst path a recovery path from ``rst_sample_n``
through the reset's fanout buffers (``buf_1`` and ``buf_2`` among them)
to ``u_cic0.integrator_q[144]``. On this layout the round made the worst
path slower too, so the corner scaling alone does not close the channel.
Sign-off's timing checks were not run on this trial.
