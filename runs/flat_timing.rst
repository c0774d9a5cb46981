Flat timing with sign-off's port budgets
========================================

The flat timing check (``make check-flat-timing``) was run again on the
build of the second full pass (commit 8b6ac36, sign-off outputs in its
``build/signoff``), with the check of the working tree on commit b88bec2
that counts the port budgets as sign-off counts them. It ran at 2 threads
in 6 min 6 s, into a folder of its own. The earlier figures are those of
the pass itself (``build/checks/flat-timing.log``).

Cause
-----

The top's SDCs count every port budget from the mean clock arrival at the
registers (``at_mean_arrival`` of sign-off's ``sdc.tcl``). Sign-off times
the channels by their Liberty views, so the mean is that of the top's own
2,139 registers, and the budgets of ``clk_sample`` at slow count from
``packed_word[17]$_DFFE_PN0P_/CLK`` (4.775 ns early). The check read the
SDC on the flat netlist with ``clock_tree_built`` set, so the same
procedure averaged over all 19,664 register clock pins, 17,524 of them in
the channels, and took a channel register as the reference
(``func_slow/hold.rpt`` of the pass)::

    Startpoint: seq_event[38] (input port clocked by clk_sample)
                       0.054    0.001    4.083 ^ u_channel1/u_cic1.integrator_i[135]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                0.000    4.083 v input external delay
                       0.042    0.003    5.179 ^ u_seq_if.event_word[38]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                        -0.485   slack (VIOLATED)

The input budgets therefore started early (by 0.69 ns for ``clk_sample``
at slow), which accounts for the input hold misses read before
(``seq_event[38]`` to ``u_seq_if.event_word[38]``, ``reg_wdata[9]`` to
``u_reg_port.held_wdata[9]``). Sign-off reads +0.249 ns on the first.

Fix
---

The check now reads the SDC without ``clock_tree_built``, so every budget
first counts from its clock's edge. It then propagates the clocks, sets
on-chip variation and the recovery, removal and clock-gating checks as
sign-off's sessions do, takes the mean clock arrival over the top's own
flip-flops and latches, and sets each budget again with ``-reference_pin``
at the top's rising-edge register nearest that mean. Uncertainty, derates,
drivers, loads and the budgets' values stay the SDC's. The check now also
lists every failing endpoint (``setup.misses``, ``hold.misses``).

The reference registers and means printed by the check::

    note: flat timing func slow: clk_sample budgets count from u_out_fifo.read_data[7]$_DFFE_PP_/CLK, 0.003 ns from the mean of 2049 top registers (5.020 ns)
    note: flat timing func slow: clk_reg budgets count from u_reg_port.held_wdata[1]$_DFFE_PP_/CLK, 0.000 ns from the mean of 90 top registers (5.031 ns)
    note: flat timing shift slow: scan_clk budgets count from u_reg_port.req_held$_DFFE_PN0P_/CLK, 0.000 ns from the mean of 2139 top registers (5.021 ns)

The register counts are those of sign-off's clock sinks (2,049 and 90 in
func, 2,139 in shift). The constraints as timed (``timed.sdc``) were
compared with sign-off's ``effective.sdc`` of each mode and corner, with
the loads in the same unit and the reference register's name set aside.
They hold the same lines, 1,165 in func and 1,070 in shift.

The input path of the cause now reads::

                       0.055    0.007    4.723 ^ u_out_fifo.read_data[7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                0.000    4.723 v input external delay
                       0.042    0.003    5.179 ^ u_seq_if.event_word[38]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                         0.154   slack (MET)

Results
-------

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - before (ns)
     - after (ns, failing endpoints)
     - after, sign-off's Liberty (ns)
     - sign-off of the top (ns)
   * - func, slow, setup
     - -1.412
     - -1.412 (63)
     - -1.158 (40)
     - -0.482
   * - func, slow, hold
     - -0.485
     - +0.092
     - +0.184
     - +0.237
   * - func, fast, hold
     - -0.170
     - -0.048 (37)
     - +0.013
     - +0.013
   * - shift, slow, setup
     - +17.785
     - +17.785
     - +17.866
     - +17.866
   * - shift, slow, hold
     - -0.487
     - +0.092
     - +0.185
     - +0.237
   * - shift, fast, hold
     - -0.189
     - -0.048 (45)
     - +0.013
     - +0.013

The column with sign-off's Liberty is the same check run by hand, one
session a mode and corner at 1 thread, with a run-time copy of the kit
set-up that names the ORFS platform's standard-cell Liberty and sign-off's
copies of the SRAM views. There the reference
registers are sign-off's in every session, and the top's paths read
sign-off's slack to within 0.1 ps (``shadow_value[16]`` to
``cfg_phase[14]``, +0.0132 ns at fast against +0.013224 ns). The sign-off
figures are those of the pass's ``report.json``. The worst hold at slow
(+0.092 ns, ``u_channel0/out0_i[22]`` to ``u_stream_arbiter.i_in[22]``)
is a path that sign-off times against the channel's timing view
(+0.292 ns).

Remaining misses
----------------

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints (kit's Liberty)
     - worst (ns)
     - with sign-off's Liberty
     - kind
   * - ``u_channelK/u_cic0.integrator_q`` to ``u_cic0.partial_q``, func
       setup at slow, every channel
     - 27
     - -1.412 (``u_channel3``, ``integrator_q[114]`` to
       ``partial_q[75]``)
     - 19, -1.158
     - design: the channel's own sign-off fails the same path (-1.084 ns)
   * - ``bus_wdata``, ``bus_addr`` and ``bus_write`` to the channels'
       ``bus_wdata_r``, ``bus_addr_r`` and ``bus_write_r``, func setup at
       slow
     - 12
     - -1.155 (``bus_wdata[16]`` to ``u_channel0/bus_wdata_r[16]``)
     - 12, -1.059
     - design: sign-off fails the same bus at the channel pins
       (``bus_wdata`` -0.482 ns, ``bus_addr`` -0.226 ns), about 0.58 ns
       less than the flat path, and ``bus_write`` not at all
   * - ``u_fifo.u_macro/A_DOUT`` to ``u_out_fifo.read_data``, func setup
       at slow
     - 15
     - -0.159
     - 7, -0.112
     - design: sign-off reads the same 7 endpoints and -0.112 ns
   * - ``u_stream_arbiter.valid_in`` to ``packed_word`` and
       ``u_reg_file.lost_seen``, func setup at slow
     - 8
     - -0.255
     - 2, -0.084
     - design: sign-off reads the same 2 endpoints and -0.084 ns
   * - ``access_addr`` to ``access_rdata``, func setup at slow
     - 1
     - -0.051
     - met
     - method: the Liberty revision
   * - ``shadow_value`` to ``cfg_phase[14]`` and ``cfg_freq``, hold at
       fast, both modes
     - 2
     - -0.048
     - met, +0.013
     - method: the Liberty revision
   * - registers inside ``u_channel0`` and ``u_channel3`` (``hold2_tag``
       to ``seq_tag``, ``fir_tag`` and ``job2_ovr``, ``active_shift`` to
       ``u_mixer0.side_delay``, the CIC's partial sums), hold at fast,
       both modes
     - 35
     - -0.019
     - met
     - method: the Liberty revision
   * - ``reg_wdata`` to ``u_reg_port.held_wdata``, shift hold at fast
     - 8
     - -0.018 (``reg_wdata[9]``)
     - met
     - method: the Liberty revision (sign-off +0.036 ns)

The kit's standard-cell Liberty is the PDK's revision 0.1.4, and sign-off
reads the ORFS platform's revision 0.1.3. Their clock buffers differ: on
``shadow_value[16]`` to ``cfg_phase[14]`` at fast the launch and capture
clocks arrive 0.366 ns apart with the kit's views and 0.306 ns apart with
sign-off's. Which revision holds on silicon is not decided here. With
either, the input budgets meet hold at slow. At fast the kit's revision
leaves ``reg_wdata`` 0.018 ns short in shift.

Not checked
-----------

The bus paths into the channels, 0.58 ns worse flat than at the channel
pins in sign-off, were not traced into the channel's timing view. The
channel hold paths were not timed with the channel's own SDC. The typical
corner is not timed by the check. Of ``make check-cases`` only the five
flat timing cases were run, with its command lines: ``flat_4`` and
``flat_reference_held`` passed, ``flat_120``, ``flat_drop`` and
``flat_reference`` failed, as they must. ``flat_reference`` failed at
-0.408 ns on ``d_top`` to ``sample``. The check of commit b88bec2 passed
it, with the budget counted from ``u_channel0/capture/CLK`` (+0.782 ns on
that path). Neither ``make checks`` nor CI was run.
