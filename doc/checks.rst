Project checks
==============

The sign-off command judges the testbench, equivalence, crossings, timing
of each level, layout, DRC and LVS. The scripts in ``flow/checks/`` cover
what it leaves out. They read the signing run: the final netlists, the
parasitics and layouts that sign-off writes under
``build/signoff/LEVEL/`` (``layout/final.v``, ``layout/final.odb``,
``parasitics/CORNER.spef``), the flow's databases and stage reports under
``build/LEVEL/``, and the RTL. ``make checks`` runs them all, prints one
line for each result and fails if any check fails. Each check also has a
target of its own (``make check-scan`` and so on). A check that cannot run
fails, whether a file, a tool, a report section or a verdict line is
missing or a run times out.

``SIGNOFF_OUT`` (default ``build/signoff``) names the folder of the
signing run, and ``MARGIN_STAGES`` and ``GLOBAL_ROUTE_DB`` name the
flow's stage reports and its global-route database.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - limit
     - reads
   * - ``check-flat-timing``
     - both levels timed as one design in OpenSTA
     - no negative slack
     - both final netlists and SPEF, ``ddc_top_func.sdc``,
       ``ddc_top_shift.sdc``
   * - ``check-scan``
     - every chain traced and shifted on the final netlists
     - every bit out after the chain length, no chain over 1,200 flops,
       every scan flop on a chain
     - both final netlists, the kit's Verilog models
   * - ``check-unknown-outputs``
     - four-state simulation of ``ddc_top`` from reset
     - ``seq_status``, ``acq_valid`` and ``reg_ack`` never X or Z
     - the RTL
   * - ``check-latency``
     - sequencer event to mixer output, RTL and final netlists
     - at most 11 edges, equal in all channels and bands
     - the RTL, both final netlists
   * - ``check-topmetal2``
     - TM2.bR on the top's GDS
     - 5 um beside TopMetal2 wider than 5 um over a run of more than 50 um
     - ``build/ddc_top/final.gds``
   * - ``check-clock-slew``
     - slew at every clock pin, each corner and mode
     - the SDC's ``set_max_transition -clock_path``
     - the SDCs, final databases and SPEF
   * - ``check-rc``
     - 500 worst setup paths after global routing against OpenRCX
     - each within 5%
     - global-route and final databases of each level
   * - ``check-margins``
     - slack of each path group at sign-off against each stage
     - the stage margins below
     - stage reports, sign-off's timing reports
   * - ``check-targets``
     - utilization, keep-outs, pins, macros, chains, layers
     - the floorplan and scan targets of the specification
     - ``build/ddc_channel/final.odb``
   * - ``check-mutants-equivalent``
     - surviving mutants against the RTL in SymbiYosys
     - every output equal in every cycle from reset, for any inputs (the
       coefficient path under the channel bus rule)
     - the RTL, ``tests/formal/``

``check-mutants-equivalent`` reads no layout, so it is not part of ``make
checks``. It is run by hand (``make check-mutants-equivalent``, about 7
minutes on two cores, into ``FORMAL_OUT``, by default ``build/formal``) and
is not in CI.

Flat timing
-----------

The sign-off command times the top against the channel's Liberty views, so
a path inside a channel is never timed with the top's clock tree.
``flat_timing.tcl`` reads the kit's Liberty of one corner, the channel's
final netlist and the top's, links ``ddc_top`` with the four channels as
instances of the channel netlist, reads the top's SPEF and the channel's
SPEF once for each of ``u_channel0`` to ``u_channel3`` (``read_spef
-path``), then the top's SDC with ``clock_tree_built`` set. Clocks are
therefore propagated, and the uncertainty, derates and port budgets are
the SDC's. Each mode and corner runs in a session of its own, as in
sign-off. Setup and hold are read at the slow corner and hold at the fast
corner, in both modes. The check also fails when any driver of a net has
no parasitics, which shows a wrong ``-path`` or a missing SPEF. A driver
whose output the netlist leaves unconnected, such as the clock tree's dummy
loads (``clkload*``), has no net to annotate: those are counted apart and
printed as a note. The worst paths
are written to ``build/checks/flat_timing/MODE_CORNER/``.

Scan shift
----------

``scan_chains.py`` reads the final netlist and follows each chain from its
``scan_in`` bit to its ``scan_out`` bit, through buffers, inverters, delay
cells and lockup latches, from each flop's ``Q`` to the next flop's
``SCD``. At the top a chain that enters a channel counts that channel's
chain, traced in the channel's own netlist. A fork, a loop, a chain that
ends at the wrong port or a scan flop on no chain fails the check. The
lengths, lockup latches and inversions found are written to
``chains.json``.

A testbench is then generated and run in Icarus with the kit's cell and
SRAM models. It holds ``test_mode`` and ``scan_en`` at 1, drives both clock
ports with one 25 MHz clock, releases the resets, and shifts a random
pattern 64 bits longer than the longest chain into every chain at once.
Each ``scan_out`` bit must equal the bit shifted in its chain length
earlier (inverted where the chain inverts).

Note that the kit's flip-flop models change ``Q`` in the same time step as
the clock, so a flop behind a deeper branch of the clock tree would take
the new value. The check therefore simulates a run-time copy of the models
in which every flip-flop and latch output has 0.1 ns of delay.

Unknown outputs
---------------

``unknown_outputs.py`` simulates ``ddc_top`` in Icarus from both resets
asserted together. After ``rst_sample_n`` is released it checks
``seq_status``, ``acq_valid`` and ``reg_ack`` at every falling edge of
both clocks for 3,000 ``clk_sample`` cycles, with the gates open,
``acq_ready`` high, commands (set frequency, apply with R = 8, measure,
marker) and register reads and writes. At least one word must be sent, so
that the stream has been exercised.

Icarus 13 rejects ``rtl/ddc_sincos_table.sv`` line 39 (``sorry: packed
array parameters are not supported yet``), in both levels. The RTL is not
rewritten for the simulator. The check then simulates the RTL as Yosys
elaborates it (``read_slang`` with the hierarchy kept, ``proc``,
``opt_clean``, ``write_verilog``), which keeps every register and its
reset. The rejected lines are printed as a note on every run.

Latency
-------

``latency.py`` drives ``ddc_top`` (``ddc_top_check_tb.v``) with ADC samples
of large magnitude, sets every band running, writes another frequency into
every band's shadow, and then takes one command at a known edge. It runs
five times with the same inputs: without a command, and with set
frequency, set phase, apply and load phase accumulator on all eight bands. The latency of a band is
the first edge after the capture edge at which ``u_channelK.u_mixerB``
``i_out`` or ``q_out`` differs from the run without the command. It must be
at most 11 and the same in every channel and band. On the netlist the
probes are the ``Q`` pins of the mixer output flops (``mixed_iB[n]`` and
``mixed_qB[n]``), found by name in the channel netlist. The RTL is
simulated as for the unknown outputs.

TopMetal2 spacing
-----------------

``topmetal2_spacing.py`` reads the top's GDS in KLayout with every cell
flattened, straps and rings included. TopMetal2 is layer 134/0 in the
kit's layer map. The wide parts are what survives shrinking the merged
layer by 2.5 um and growing it back. Every space under 5 um whose
facing edges project onto each other over more than 50 um is found, and it
counts where a wide part forms one side. Markers are written to
``build/checks/topmetal2.lyrdb``.

Clock-pin slew
--------------

``clock_slew.tcl`` first reads the SDCs for ``set_max_transition
-clock_path``. The SDCs of both levels set none, and the check passes on
that ground alone and says so. Where an SDC sets a limit, the check reads
each level's final database with the SPEF of each corner (slow, typical and
fast) and each mode's SDC, and compares the rise and fall slew at every
pin of the clock network (buffers, gates, muxes and register clock pins)
with the lowest limit found.

RC correlation
--------------

``rc_correlation.tcl`` runs two sessions per level at the slow corner. The
first reads the global-route database, routes it globally again to rebuild
the routes, estimates parasitics from them with the flow's per-layer R and
C (``build/kit/rc_slow.tcl``) and keeps the 500 worst setup paths, one per
endpoint. The second extracts the final database with OpenRCX and the kit's
rules (``build/kit/rcx.rules``) and times the same start and end points.
Each path's data arrival must lie within 5% of the extracted one, and a
path that cannot be found in the routed database fails the check. The
table of all paths is written to ``build/checks/rc/LEVEL/correlation.tsv``.

The per-layer table is fitted by ``fit_rc.py`` (``make rc-table``). It
extracts the routed channel with OpenRCX at the nominal corner, writes its
DEF, sums each net's routed length per layer, and fits the wire
capacitance and the sum of the resistances of every net to those lengths by
least squares. Layers with less than 2,000 um of routing or fewer than 50
nets are left out and keep their set-up values. The result is
``flow/rc_table.tcl`` (kohm and pF per um), whose first line says that it
is generated. The flow scales the capacitance by corner as it does for the
platform's table.

Stage margins
-------------

Each stage's slack is a prediction of sign-off. The margin of a stage is
how much a path group may still lose between that stage and sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - reason
   * - ``place``
     - 0.50
     - 0.30
     - Clocks are ideal. The tree adds skew of up to about 0.3 ns at this
       size, and routing detours and coupling cost about 0.2 ns more on a
       path across the channel.
   * - ``cts``
     - 0.30
     - 0.10
     - Skew is real but wires are still estimated. Routing adds detours
       and coupling, and the repair after the tree leaves hold with its
       own margin of 0.05 ns.
   * - ``global_route``
     - 0.20
     - 0.05
     - Setup at global route reads about 0.6 ns worse than after the
       tree and recovers once extracted, so little remains to lose. Hold
       can still lose the difference between the estimate and extraction.
   * - ``detail_route``
     - 0.10
     - 0.03
     - The wires are final, and only the difference between the flow's
       estimate and the extraction of sign-off remains.

The check reads the worst slack of each path group (setup and hold) from
each stage's ``setup_paths.txt`` and ``hold_paths.txt`` (``report_checks``
output) under ``build/LEVEL/STAGE/`` (``6_place``, ``7_cts``,
``8_global_route``, and for detailed route ``10_final``, whose reports come
from the routed database with OpenRCX parasitics), and the worst of each group over
every corner of the ``func`` mode from sign-off's
``timing/func/CORNER/setup.rpt`` and ``hold.rpt``. A group fails when its
sign-off slack is below the stage's slack less the stage's margin. A group
that a stage reports and sign-off does not also fails.

Equivalent mutants
------------------

Sign-off keeps a mutant as a survivor when no testbench run fails on it
and its own proof does not finish. Three survivors of the first full pass,
and survivor 2 of the channel's second, change no output of the unit that
contains them, so no test can catch
them. ``make check-mutants-equivalent`` proves this for each one with
SymbiYosys, and fails when a proof fails, stays undecided or runs longer
than 1,200 s. It prints one line per task.

.. list-table::
   :header-rows: 1

   * - survivor
     - unit
     - reason
   * - ``ddc_channel`` 15, ``u_bank.g_pair[0].u_lane_q.sum_first`` never
       reset
     - ``ddc_mac_lane``
     - ``sum_first`` is read only while ``sum_valid`` is 1, and the edge
       that sets ``sum_valid`` also loads ``sum_first``
   * - ``ddc_top`` 102 (control), ``write2`` stuck at 1 in ``accept2`` of
       band 1
     - ``ddc_fir_bank``
     - a stage-1 result never arrives while the one before it waits in
       ``hold2`` behind a read of the state SRAM, so the term never decides
   * - ``ddc_channel`` 2, ``accept2`` stuck at 1 in the ``drop`` logic of
       band 1
     - ``ddc_fir_bank``
     - a band's stage-1 result never completes a stage-2 job while the
       band's previous stage-2 job waits for its grant, because that job
       goes first in the band and no job is queued while the band's state
       SRAM is read, so no stage-2 input is ever refused
   * - ``ddc_top`` 22, ``~we`` stuck at 1 at ``A_REN`` of
       ``u_channel2.u_coef0``
     - the coefficient path of ``ddc_channel``: the bank, the channel bus
       and both coefficient SRAMs
     - after a write the read register holds the written word
       (write-through), and no tap or bus read uses it before the next read

Each proof is a miter. The unit as written and the unit with the mutation
take the same inputs, and their outputs must be equal in every step.
``tests/formal/mutate.py`` makes the mutant from the RTL by exact text
edits and stops the check when an edit no longer matches. The clock
toggles in every solver step and the inputs, the reset included, may change
in any step, so an asynchronous reset between two edges is covered. Both
copies start in reset with equal values in every register, which are
otherwise free. The mutated flop of ``ddc_mac_lane`` starts free.

For the bank and the coefficient path the miter also asserts, in every
step, that each register of the mutant equals the same register of the
written unit. ``tests/formal/registers.py`` lists them from the unit as
Yosys reads it. Registers that the mutation may change are left out and
have conditional assertions of their own. The mutant's MAC lanes are
mirrors of the written lanes while the lane inputs agree, and those inputs
are asserted equal. This keeps two copies of the multipliers out of the
solver. The SRAM is a functional model written for the proofs with the
read, write and write-through behaviour of the kit's model. Its addressed
word is free in every cycle and equal in both copies, and the enable,
write, address and data pins of both copies are asserted equal. The clock
gate is a latch model of the same kind.

The two lemmas of the bank are proved together on the bank as written by
ABC's PDR, because k-induction does not close the first within 240 steps.
The bank's miter assumes them. The bank is proved at its default size
(LANES = 2, one lane pair). Every other proof is by k-induction in yices.

The coefficient path is equivalent only under the channel bus rule of the
Interface manual (section Channel bus), which the proof assumes: a request
comes only after the previous one has been answered or a reset has cleared
it. The proof does not show that the top keeps the rule. Without the rule,
a register read issued while a coefficient write is outstanding makes the
channel answer with the written word.

Bad inputs
----------

Every check has been shown to fail on an input from ``tests/cases/checks/``
(``make check-cases``).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flat timing
     - ``flat_timing_pair.py``, a two-level design whose channel path is
       longer than the period; and ``--drop n2``, a channel net left out of
       the channel's SPEF (its good twin, with a dummy load whose output is
       unconnected, must pass)
     - negative setup slack; four drivers without parasitics
   * - scan
     - ``scan_netlist.py --fault sce``, one flop's ``SCE`` tied low, and
       ``--fault cut``, one chain cut
     - bits come out wrong, chain reaches no scan element
   * - unknown outputs
     - ``acq_valid_without_reset.patch``
     - ``acq_valid`` unknown after reset
   * - latency
     - ``command_two_edges_late.patch``, two more broadcast stages
     - 12 edges in every channel
   * - TopMetal2 spacing
     - ``topmetal2_pairs.py --space 4.5``
     - one marker
   * - clock-pin slew
     - ``clock_path_limit.sdc``, 50 ps on every clock path
     - every clock pin over the limit
   * - stage margins
     - ``stage_margins/``, a sign-off report 0.8 ns worse than placement
     - the group fails
   * - FIFO clocked no later than its read registers (the flow's
       ``check_fifo_clock``, run at every timing report of the top from the
       clock tree on)
     - ``fifo_clock_late.tcl``: on the top's clock-tree database, the
       FIFO's clock pin moved onto the leaf net of the latest register
     - fails: SRAM at 4.979 ns against 4.498 ns at the earliest read
       register (slow, top on the placed channel abstract, commit b7f93dd
       with this case)
   * - the top's global-route overflow (the flow's
       ``check_pin_row_overflow``, at the top's global route)
     - ``pin_row_overflow.tcl`` with ``pin_row_overflow/outside.rpt`` (an
       overflowing edge at y 1800 um, away from the channels' pin rows)
       and ``over_limit.rpt`` (11 edges over by one in the north pin row,
       limit 10); ``in_rows.rpt`` (4 such edges) is the good twin. With no
       report, as the router leaves it when nothing overflows:
       ``total_two.log`` (router output whose final congestion table has
       a total overflow of 2) and no output; ``total_zero.log`` is the good
       twin
     - fails on both bad inputs ("outside the channels' pin rows", "over
       10"), passes on the twin (top clock-tree database of commit
       6320a3b, run by hand with the command line of ``make
       check-cases``); with no report, fails on ``total_two.log`` ("a total
       overflow of 2") and with no output, passes on ``total_zero.log``
       (the same database, by hand)
   * - mutant proofs
     - ``sum_valid`` never reset (``mac_lane sum_valid_unreset``),
       ``write1`` stuck at 1 in ``accept1`` of band 1 (``fir_bank
       accept1_write1_stuck``), ``accept1`` stuck at 1 in the ``drop``
       logic of band 1 (``fir_bank drop_accept1_stuck``), ``A_REN`` of
       ``u_coef0`` at ``en & we`` (``coef_path coef0_not_we_inverted``),
       and survivor 22 without the bus rule (``coef_path overlap``)
     - counterexamples at steps 1, 12, 9, 7 and 11, each task run by ``make
       check-mutants-equivalent``
