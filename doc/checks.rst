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
signing run, and ``MARGIN_STAGES`` names the flow's stage reports. After
both levels, ``make checks`` runs every check again on release 1.2's ECO
layout (see `ECO layout`_).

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
   * - ``check-keep-out``
     - top wires and vias on Metal1 to Metal5 over the channels
     - none outside the 3 um bands along each channel's north and south
       edges
     - ``build/ddc_top/final.odb``
   * - ``check-clock-slew``
     - slew at every clock-tree pin, each corner and mode
     - the SDC's ``set_max_transition -clock_path``
     - the SDCs, final databases and SPEF, at the top the channel's views
   * - ``check-rc``
     - 500 worst setup paths of the global-route estimate against OpenRCX
       on the same routed database
     - each path delay within 5%
     - final database of each level, the channel's timing views at the top
   * - ``check-margins``
     - slack of each path group at sign-off against each stage
     - the stage margins below
     - stage reports, sign-off's timing reports
   * - ``check-reset-data``
     - every flip-flop without an active reset in the synthesized top,
       traced back through combinational cells
     - no reset net or reset port in its data, except at the first stage
       of a ``ddc_sync`` or ``ddc_reset_sync``; clock gates and latches
       that take one are printed as notes
     - ``1_synth.v`` of the ECO, the kit's Liberty, the RTL for the
       synchronizers' names
   * - ``check-power-up``
     - the top testbench's power-up check (a read of ``STATUS`` held high
       from time 0 through both resets) at RTL, from 64 random flip-flop
       states (Verilator's ``+verilator+rand+reset+2``, seeds 1 to 64)
     - ``reg_ack`` low until ``reg_req`` has been lowered, in every seed
     - the RTL and testbench of ``designs/ddc_top_eco.json``
   * - ``check-targets``
     - outline, row of channels, starting utilization, keep-outs, pins,
       macros, chains, layers, at both levels
     - the floorplan and scan targets of the specification, the starting
       utilization at 52% (51.5% to 52.5%)
     - ``3_scan.odb`` and ``final.odb`` of both levels, the flow's outline
       and routing layers
   * - ``check-mutants-equivalent``
     - surviving mutants against the RTL in SymbiYosys
     - every output equal in every cycle from reset, for any inputs (the
       coefficient path under the channel bus rule)
     - the RTL, ``tests/formal/``

``check-mutants-equivalent`` reads no layout, so it is not part of ``make
checks``. It is run by hand (``make check-mutants-equivalent``, about 1.5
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
-path``), then the top's SDC of the mode. Each mode and corner runs in a
session of its own, as in sign-off. Setup and hold are read at the slow
corner and hold at the fast corner, in both modes. The check fails on any
negative slack. The worst paths, every failing endpoint (``setup.misses``,
``hold.misses``) and the constraints as read and as timed (``read.sdc``,
``timed.sdc``) are written to ``build/checks/flat_timing/MODE_CORNER/``.

The constraints and the analysis are those of sign-off's timing sessions:

.. list-table::
   :header-rows: 1

   * - setting
     - applied
     - from
   * - clock uncertainty
     - 0.25 ns setup, 0.05 ns hold, every clock
     - the SDC, at the least values of the top's limits
   * - on-chip variation
     - derates of 0.95 early and 1.05 late on cells and nets
     - the SDC, at the 5% that sign-off requires
   * - drivers and loads
     - ``sg13g2_buf_4`` at every input, 20 fF at every output (50 fF at
       ``seq_status``)
     - the SDC, as the top's limits give them for each port
   * - port budgets
     - the SDC's values, from the mean clock arrival at the top's own
       registers
     - the SDC (``at_mean_arrival``), with the reference register set by
       the check as below
   * - clocks
     - propagated, with on-chip variation analysis and the recovery,
       removal and clock-gating checks
     - set after the SDC, as sign-off sets them
   * - parasitics
     - the SPEF of each level, its capacitance scaled up at slow and down
       at fast
     - sign-off's extraction

The SDC counts each port budget from the mean clock arrival at the
registers (``at_mean_arrival`` of sign-off's ``sdc.tcl``). Sign-off times
the channels as macros, so that mean is taken over the top's own
registers. Read on the flat netlist with ``clock_tree_built`` set, the same
procedure would average over the channels' registers too, which are eight
times as many and sit on a different part of the tree, and would refer
the budgets to a register inside a channel. The check therefore reads the
SDC without ``clock_tree_built``, so that every budget at first counts from
its clock's edge. It then propagates the clocks and takes the mean of each
clock itself, over the flip-flops and latches of the top at their active
edge, midway between the early and the late arrival. Memories, the
channels' registers and any register whose output is a clock are left
out. Each budget is set again with ``-reference_pin`` at the top's
rising-edge register nearest that mean, and a note prints the register and
the mean. The check fails if a budget cannot be read back, if the SDC has
already referred a budget to a register, or if the referenced budgets do
not add up to the SDC's. A clock that reaches no register of the top keeps
its budgets from the clock's edge.

The check also fails when any driver of a net has no parasitics, which
shows a wrong ``-path`` or a missing SPEF. A driver whose net has no other
pin or port has no parasitics either, and fails the check, because such a
cell serves no function and the flow removes it where repair leaves it.
Only a driver whose output the netlist leaves unconnected, a clock tree's
dummy load (``clkload*``), is counted apart and printed as a note. The bad
case with one net's parasitics dropped still fails (run by hand on the
flow of this rule, with the good twin passing).

Note that the check reads the Liberty that the flow optimizes against,
which is the ORFS platform's copy of the cells (revision 0.1.3) and the
kit's SRAM views, the same views that sign-off reads. The run record Flat
timing with sign-off's port budgets predates this. It was run while the
flow read the kit's revision 0.1.4, and its differences of tens of
picoseconds from sign-off on the top's hold at fast come from that
revision.

A top register behind 30 clock buffers, whose input has a hold budget of
0 ns, with the channels' registers 40 buffers deep
(``flat_timing_pair.py --top-clock 30 --channel-clock 40``) must fail.
Counted from that register, the budget misses hold by the derate spread of
its clock branch, which a reference inside a channel would hide. Its twin
with a hold budget of 0.6 ns (``--hold-budget 0.6``) must pass.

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

Channel keep-out
----------------

Metal1 to Metal5 over a channel belong to the channel. The flow obstructs
them for the top's router except in 3 um bands along each channel's north
and south edges, where the pins are, so the top crosses a channel on
TopMetal1 (Physical design flow, Global route). The obstructions are
removed before the final database is written. A later step that routes on
that database, such as the ECO, is held to them by this check alone.

``keep_out.py`` reads the top's ``final.odb`` in OpenROAD and decodes the
routing of every signal net as OpenDB stores it: segments with their
extensions, vias, and patches (``RECT``), which OpenDB's path iterator
leaves out. The check fails when a wire, or the Metal1 to Metal5 part of a
via, overlaps a channel's outline outside the bands, that is (x1, y1 + 3)
to (x2, y2 - 3) um for an outline from (x1, y1) to (x2, y2). A shape that
only meets that area's edge does not overlap it. It also fails on a cell
over a channel, filler cells included, and when it finds no route into a
channel pin, which would show that the routes were not read.

Inside the bands every shape is allowed. A shape that touches a pin
shape of the same channel, on the same layer and of the same net, is
counted as pin access, and the others as routing in the band. Pin access
alone cannot be the rule, because release 1.1's top routes in the bands as
the flow allows. Its 1,236 other shapes in the bands reach 2.665 um into a
channel from the north edge and 0.52 um from the south edge, and 340 of
them belong to 57 nets that join no pin of that channel.

The power grid is left out, and its shapes inside the outlines are
counted in a note. The VSS rail along the row of channels overlaps their
south edges by 0.22 um, and in the gap between ``u_channel2`` and
``u_channel3`` the rails and their via stacks up to Metal5 reach 1.9 um
into ``u_channel2``. These are pdngen's, judged by sign-off's DRC and LVS,
and are not wires of the ECO. Every signal shape inside an outline is
listed with its kind in ``build/checks/keep_out/ddc_top.tsv``.

.. list-table:: Shapes inside the outlines of release 1.1's routed top
   :header-rows: 1

   * - channel
     - pin access
   * - ``u_channel0``
     - 33
   * - ``u_channel1``
     - 39
   * - ``u_channel2``
     - 37
   * - ``u_channel3``
     - 43
   * - all four, other shapes in the bands
     - 1,236
   * - all four, power grid (VSS)
     - 2,013
   * - all four, in the keep-out
     - 0
   * - cells over a channel
     - 0

Clock-pin slew
--------------

The timer keeps the Liberty limit (2.507 ns at slow) on the pins of a
clock tree even where the SDC sets a clock-path limit: on the top's final
layout of the fourth full pass ``report_check_types -max_slew`` gives
``clkbuf_u_channel0_pin16963/A`` 0.86 ns against 2.51 ns. Neither the
flow's electrical repair nor sign-off's electrical check therefore holds
the clock-path limit, and this check does.

``clock_slew.tcl`` measures the slew at every pin of the clock network on
each level's final database against the clock-path limit of each mode's
SDC (``set_max_transition -clock_path``, read from the SDC and from any
SDC that it sources, the lowest value if there are several). Each mode and
corner (slow, typical, fast) is timed in an OpenROAD session of its own,
with that corner's Liberty alone, at the top the channel's view of the
same corner, sign-off's SPEF of the corner and propagated clocks.

The pins are those that the timer puts on the clock network: inputs and
outputs of buffers, inverters and delay cells, the tree's dummy loads,
clock-gate pins, muxes, diodes on clock nets, and the clock pins of
registers and macros (the SRAMs and, at the top, the channels). Every pin
of a net that carries one of them, and every register or macro clock pin
of the design, must be among them, so that a pin left out of the clock
network cannot go unmeasured.

The check fails for a mode whose SDC sets no clock-path limit, and in a
session where no clock pin is found, a pin is left out as above, a pin
has no slew, OpenROAD stops, or the log holds an error or an OpenROAD,
OpenDB or OpenSTA warning. Otherwise it fails when any pin is over the
limit. Each session leaves its script, its log and ``MODE_CORNER.pins``
(slew, kind, direction, cell and pin, one line a pin) under
``clock_slew/LEVEL/``.

RC correlation
--------------

``rc_correlation.tcl`` times each level at the slow corner twice in one
OpenROAD session, on one netlist: the final database (``final.odb``). The
design is loaded by ``load.tcl``, as the flow's stages load it, so the top
reads the channel's LEF and slow timing view (``11_abstract``) and paths
through the channel ports are timed. The database is first extracted with
OpenRCX and the kit's rules at nominal, and the SPEF is read back with its
capacitance scaled by 1.12, as sign-off scales it for the slow corner. The
detailed routes are then taken up and the nets are routed globally again
with the capacity of the global-route stage (and the channels obstructed
at the top, as in that stage), and ``estimate_parasitics -global_routing``
with the level's own table (``build/kit/rc_LEVEL_slow.tcl``) gives the
estimate. The routes must be taken up because ``global_route`` leaves
every net that has wires unrouted, and the estimate then has no route for
it.

The 500 worst setup paths of the estimate, one per endpoint, are timed
again on the extraction between the same start and end points. The path
delay is the arrival at the endpoint less the arrival at the path's first
point (the launching register's output, or the input port after its
external delay). It is compared in place of the data arrival because the
arrival also holds the launching clock's latency and the input delay,
which are 2 to 11 ns of each arrival, so that a 5% tolerance on the
arrival let errors of 11% in the path delay through on the channel. Each
path delay must lie within 5% of the extracted one. A path that is missing
on the extraction fails the check, and so does a net that the estimate
reads without its route (EST-0026 or EST-0027 in the session's log), a
missing input (the level's table among them), a stopped session, fewer
than 500 paths and an unparsed line.

``RC`` in the environment names a table that is read after the kit's, to
measure another table on the same routes. The reports are written to
``build/checks/rc/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``correlation.tsv``
     - every path with its estimated and extracted arrival and delay and
       the delay error
   * - ``estimate.tsv``, ``extracted.tsv``
     - arrival, delay and slack of each path on either side
   * - ``extracted.spef``, ``extracted_slow.spef``
     - the nominal extraction and its slow copy
   * - ``session.tcl``, ``session.log``
     - the session and its log

``make check-cases`` runs the check on the routed channel with the
channel's slow table scaled by 1.2 in resistance and capacitance on every
layer (``tests/cases/checks/rc_scaled_table.py``), at the top without the
channel's views, and at the top with a kit that holds the channel's table
alone. Each must fail.

Per-layer table fit
-------------------

``fit_rc.py`` (``make rc-table``) writes ``flow/rc_table.tcl`` from the
routed levels, each given as ``--odb LEVEL=ODB`` and fitted on its own
database. Like the check, it routes the final database globally again
after taking up its detailed routes and extracts the same database with
OpenRCX at nominal, each in a session of its own.

The fit uses the lengths that the estimate itself multiplies by the
table. They are read by running ``estimate_parasitics -global_routing``
once for each layer of the level, with 1 fF/um on that layer and next to
nothing on the others, and with 1 ohm on each via of Via1 to Via4 in the
first of these runs. The lengths of ``report_wire_length -global_route``
are not used, because the report adds one gcell (7.2 um) to every
segment, while the estimate adds a wire from each pin to its gcell. On the
channel of the second full pass the report gave 1.33 m on Metal3 where
the estimate has 0.91 m. A last run estimates the other layers together,
and the fit fails if they carry more than 1% of the level's estimate
length.

For every net the fit takes these lengths and via count, and from the SPEF
the total capacitance and the sum of the resistances. The capacitance per
unit length of each layer, and the resistance per unit length of each
layer together with one via resistance, are fitted by least squares. A
layer that the fit puts below the LEF's own figure at minimum width is
held at that figure, and the other layers are fitted again. Layers with
less than 2,000 um of estimate or fewer than 50 nets are left out and keep
their set-up values. Placement's wire for signals and for clocks is fitted
to the Steiner lengths of ``estimate_parasitics -placement`` in the same
way.

Every line of the table is led by its level, and the table gives each
layer and via per corner, with the capacitance scaled as sign-off scales
its nominal extraction (1.12 slow, 1.0 typ, 0.88 fast). Its comment lines
give, for each level, the median and the 10% and 90% points of the per-net
error over all nets of 5 fF and more and by the layer that carries most of
each net, and the layers held at the LEF's figure or left out.

``make check-cases`` runs the fit on the estimates and extraction of a
made-up channel (``tests/cases/checks/rc_fit_case.py``), which must pass,
and on the same files with a SPEF without units and with 5% of the
estimate on layers outside the fit, which must fail.

Stage margins
-------------

Each stage's slack is a prediction of sign-off. The margin of a stage is
how much a path group may still lose between that stage and sign-off, so
a group whose slack at a stage is at least that stage's margin is
expected to meet sign-off.

The margins are measured on the runs of this block. For every run, level,
stage and path group the movement is sign-off's worst slack less the
stage's worst slack, read as the check reads them. A stage's margin is the
largest loss counted at that stage over every run, level and group, plus
0.10 ns, rounded up to 0.05 ns. The allowance is there because the runs
are few. The channels of the first full pass from a clean checkout and of
the second full pass share every stage up to detailed route, and still
ended 0.067 ns apart at sign-off in one group (asynchronous setup).

A signing run is judged with margins derived from other runs only. The
fourth and fifth rehearsals and the signing run of release 1.2 built the
same layout of both levels, byte for byte, and release 1.2's ECO is judged
on that layout's stage reports, so none of these runs is counted.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - levels
     - commit
     - record
   * - first full pass
     - ``ddc_channel``
     - b7f93dd to detailed route, ff409f5 (no ECO)
     - Sign-off runs, Complete ``signoff run`` of the channel, commit
       ff409f5
   * - first full pass from a clean checkout
     - ``ddc_channel``, ``ddc_top``
     - d72c338, the top from its clock tree 00c1033
     - Sign-off runs, First full pass from a clean checkout
   * - second full pass
     - ``ddc_channel``, ``ddc_top``
     - 8b6ac36
     - Sign-off runs, Second full pass from a clean checkout
   * - trial of commit 7319f61
     - ``ddc_channel``
     - 7319f61
     - Trials: CIC regions and the ECO's new-net estimate, Both together
   * - second rehearsal
     - ``ddc_channel``, ``ddc_top``
     - 1e1fa30
     - Sign-off runs, Second rehearsal

Three losses are not counted, because their causes have been removed from
the flow:

* The channel's ``clk_sample`` setup at placement, clock tree and global
  route in the first full pass from a clean checkout and in the second
  (1.235 and 1.099 ns from placement). The ECO round left every net that
  it made or changed without parasitics, and took the worst path from
  -0.806 to -1.336 ns in the second pass. The ECO estimates those nets
  since 7319f61, and that trial gains setup from every stage. With the
  ECO's own loss taken off, the two channels lose 0.57 ns or less from
  any stage, which the margins below cover. The final stage reads the
  database after the ECO, so ``detail_route`` counts both runs.
* The top's ``clk_sample`` hold in the first full pass from a clean
  checkout (sign-off -2.963 ns on the scan lockup latch's path to
  ``acq_data[5]``). The register clock is balanced and the latch
  constrained since 4d9e9b6, and the second pass met hold (+0.013 ns).
  Without that path the group ended at +0.015 ns.
* The top's path delay group at placement in the first full pass from a
  clean checkout and in the second (2.041 and 1.672 ns). Those paths run
  from the channels' clock pins to ``scan_out``. Three macro sinks shared
  a clock leaf whose net carried 1.37 pF, so behind the tree a channel's
  clock pin saw about 1.2 ns of slew and its clock to ``scan_out`` arc
  read 5.6 ns, against 3.1 ns with the ideal clock of placement. Every
  macro sink has a leaf of its own since the clock tree stage builds them
  so (Physical design flow, Clock tree).

One loss is counted in the table and left out of the margins that the
flow repairs to. The top's ``clk_reg`` setup at placement in the second
rehearsal lost 1.612 ns (8.903 to 7.291 ns). From the clock tree on, hold
repair meets the shift mode's earlier inputs at the register port
(Physical design flow, Clock tree), and on the worst path from
``reg_req`` its two delay cells read 1.47 ns at slow. Repair at placement
cannot act on delay that is added later, and the group keeps over 7 ns
of slack. The layout of releases 1.1 and 1.2 loses 2.320 ns in the same
group at placement (9.072 to 6.752 ns) for the same cause, with three
delay cells of 2.18 ns at slow on its worst path from ``reg_req``. That is
0.570 ns more than the placement margin, so this row of the check fails on
the top and on the ECO.

``flow/checks/derive_margins.py`` reads these runs and prints the table
below, which is generated and is rewritten when a run is added. The folders
of the runs before the second rehearsal are no longer kept, so the script
reads the earlier table with ``--previous`` and keeps each earlier margin
that is larger than the one that the new runs give, with its reason. Its
command line is in the run record Stage margins and utilization growth.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - reason
   * - ``place``
     - 1.75
     - 0.60
     - Setup 1.612 ns, the clk_reg group of ``ddc_top`` in the second
       rehearsal. Hold 0.457 ns, the asynchronous group of
       ``ddc_channel`` in the second rehearsal.
   * - ``cts``
     - 0.80
     - 0.40
     - Setup 0.665 ns, the clk_sample group of ``ddc_top`` in the first
       full pass from a clean checkout. Hold 0.299 ns, the asynchronous
       group of ``ddc_channel`` in the first full pass.
   * - ``global_route``
     - 1.15
     - 0.35
     - Setup 1.021 ns, the path delay group of ``ddc_top`` in the first
       full pass from a clean checkout. Hold 0.234 ns, the asynchronous
       group of ``ddc_channel`` in the first full pass.
   * - ``detail_route``
     - 0.55
     - 0.25
     - Setup 0.411 ns, the clk_sample group of ``ddc_channel`` in the
       first full pass. Hold 0.121 ns, the asynchronous group of
       ``ddc_channel`` in the second rehearsal.

The hold margins of placement, clock tree and global route are set by the
channel's reset removal paths (``asynchronous``), at placement in the
second rehearsal and otherwise in the first full pass, which had no ECO
after detailed routing. The script also prints each level's setup margins
from that level's runs alone, which are the margins that the flow repairs
that level to (Physical design flow, Stage margins). From the second
rehearsal alone they read 0.15, 0.10, 0.15 and 0.10 ns at the channel and
0.35, 0.10, 0.15 and 0.15 ns at the top, each below the earlier margin,
which the Makefile keeps.
The flow repairs hold to 0.05 ns at every stage and does not repair to the
hold margins: on the channel's clock-tree database of commit 7319f61,
8,485 of 8,792 hold endpoints had less than 0.40 ns of slack at the fast
corner, so repair to that margin would delay nearly every path.

The check reads the worst slack of each path group (setup and hold) from
each stage's ``setup_paths.txt`` and ``hold_paths.txt`` (``report_checks``
output) under ``build/LEVEL/STAGE/`` (``6_place``, ``7_cts``,
``8_global_route``, and for detailed route ``10_final``, whose reports come
from the routed database with OpenRCX parasitics), and the worst of each group over
every corner of the ``func`` mode from sign-off's
``timing/func/CORNER/setup.rpt`` and ``hold.rpt``. A group fails when its
sign-off slack is below the stage's slack less the stage's margin. A group
that a stage reports and sign-off does not also fails.

Floorplan and scan targets
--------------------------

``flow/check_targets.py`` holds a placed database of one level
(``--level ddc_channel`` or ``ddc_top``) to the floorplan and scan targets
of the specification. It prints one PASS or FAIL line for each rule and
fails if any rule fails. ``make check-targets`` runs it on the final
database of both levels and fails if either level fails.

.. list-table::
   :header-rows: 1

   * - level
     - rule
     - holds
   * - both
     - ``utilization``
     - starting utilization of the floorplan with the scan netlist between
       51.5% and 52.5%, as below
   * - both
     - ``pins``
     - every signal port on the edge of its interface, on Metal2 or Metal4
       at the north and south edges and on Metal3 or Metal5 at the west and
       east edges
   * - both
     - ``chains``
     - every chain traced from its ``scan_in`` bit to its ``scan_out`` bit
       through buffers, delay cells and lockup latches, no chain over 1,200
       flops or ending on a synchronizer's ``stage1``, every scan flop on a
       chain, and no chain beyond the planned ones
   * - both
     - ``layers``
     - ``set_routing_layers`` of the flow's routing layers up to Metal5 in
       the channel and TopMetal1 at the top, for signals and clocks, and no
       signal pin above that layer
   * - ``ddc_channel``
     - ``macros``
     - four SRAMs inside the die, on the grid, fixed and apart, with halos
       of 20 um under hard placement blockages
   * - ``ddc_channel``
     - ``orientation``
     - the SRAM orientations of the plan, in the database and in the flow's
       outline
   * - ``ddc_channel``
     - ``supplies``
     - every supply pin on a supply net
   * - ``ddc_top``
     - ``outline``
     - die of 5329.44 x 2680.02 um at the origin with the core of the flow's
       outline, the core 2:1 to within its rounding
   * - ``ddc_top``
     - ``row``
     - ``u_channel0`` to ``u_channel3`` in R0, fixed, inside the core and
       west to east on the ADC strip, with gaps of at most 40 um between
       neighbours, each under a hard placement blockage and free of macros
       and cells

The top's pins are held to these edges:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
   * - ``adcK_data``, ``adcK_ovr``
     - south, within the width of ``u_channelK``
   * - ``seq_event``, ``seq_valid``, ``seq_gate``, ``seq_status``,
       ``clk_sample``
     - north
   * - ``acq_*``, ``reg_*``, ``clk_reg``
     - east
   * - ``rst_sample_n``, ``rst_reg_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - west

A port that the table does not name fails the rule.

The starting utilization is read from ``3_scan.odb``, whose die and core
must equal those of the checked database. It counts the standard cells and
the macros over the whole core, as the outlines were sized. At the top each
channel counts at its full outline and the FIFO SRAM at its own size.
Filler cells are left out, and the halos, the gaps between the channels and
the ADC strip stay in the core. Rounding the core up to whole rows and
sites lowers the figure by at most 0.15 points in the channel and 0.08
points at the top, and the rest of the range allows a netlist within about
1% of the area that the outline was sized for. Note that the channels and
the SRAM fill 97% of that area at the top, so there the range allows the
top's own cells to change by about a third.

The top's core was sized 2:1 and each side was then rounded up to whole
sites and rows. Its width must therefore lie between two rows (7.56 um)
below twice its height and one site (0.48 um) above it. The row of channels
stands on the ADC strip, whose height (``adc_strip``, 37.8 um) is read from
the flow's outline, so the south edge of every channel lies that far above
the core's south edge.

At the top ``scan_in[4k + j]`` must pass chain ``j`` of ``u_channelk`` and
no other channel, and ``scan_in[16]`` and ``scan_in[17]`` no channel. The
length of a chain through a channel is its flops at the top and the length
of the channel's chain, traced in the channel's final database
(``--channel-odb``). The top's own chains are stitched at global
placement, so the rule fails on an earlier database of the top.

Until the cells are legalized, the halos and the gaps between the channels
are judged by their blockages alone, because global placement still leaves
cells over them. Routed wires are not read. Sign-off's routing check holds
every signal net at or below TopMetal1 (``top_layer`` in the top's limits).

CI places only the channel, so ``make test-targets`` and ``make
test-target-cases`` hold the channel's ``5_global_place.odb`` there. On a
build that has placed the top, ``TARGET_LEVELS="ddc_channel ddc_top"``
adds the top's ``5_global_place.odb`` to both targets.

Every rule has been shown to fail on a bad variant, a case that edits the
session's copy of the database and names the rule that must fail. The case
passes when the rule passes before the edit and fails after it. The
channel's cases are in ``tests/cases/targets`` and the top's in
``tests/cases/targets/ddc_top``.

.. list-table:: Bad variants of the top
   :header-rows: 1

   * - case
     - edit
     - rule
   * - ``outline_tall.json``
     - die and core 220 um taller
     - ``outline``
   * - ``channels_swapped.json``
     - ``u_channel1`` and ``u_channel2`` swapped
     - ``row``
   * - ``channel_gap_wide.json``
     - ``u_channel3`` moved 20 um east
     - ``row``
   * - ``channel_raised.json``
     - ``u_channel2`` moved 37.8 um north
     - ``row``
   * - ``channel_mirrored.json``
     - ``u_channel0`` in MY
     - ``row``
   * - ``gap_unblocked.json``
     - blockage between ``u_channel1`` and ``u_channel2`` removed
     - ``row``
   * - ``floorplan_overfull.json``
     - 100,000 um2 of ``sg13g2_buf_16`` added to the floorplan
     - ``utilization``
   * - ``adc_pin_other_channel.json``
     - ``adc0_ovr`` at the middle of the south edge
     - ``pins``
   * - ``sequencer_pin_east.json``
     - ``seq_valid`` on the east edge
     - ``pins``
   * - ``reset_pin_metal4.json``
     - ``rst_reg_n`` on Metal4 at the west edge
     - ``pins``
   * - ``top_chain_cut.json``
     - chain 16 cut at its middle flop
     - ``chains``
   * - ``channel_chain_cut.json``
     - chain 9 cut at the scan input of ``u_channel2``
     - ``chains``
   * - ``signals_on_topmetal2.json``
     - signals routed up to TopMetal2
     - ``layers``
   * - ``scan_pin_on_topmetal2.json``
     - ``scan_en`` on TopMetal2 at the west edge
     - ``layers``

ECO layout
----------

Release 1.2 adds its register and mends the register port by a functional
ECO on release 1.1's routed database. The ECO's stage writes
``build/eco/ddc_top/`` with the file names of the top's final stage, and ``signoff run
signoff/ddc_top_eco.toml --out build/signoff/ddc_top_eco`` signs it off.
``make checks`` runs every check of the table a second time on it, after
those of both levels, and prints the results as ``eco-NAME``, with logs
under ``build/checks/ddc_top_eco/``. ``make checks-eco`` runs that round
alone and ``make check-eco-NAME`` one check of it. The last line of ``make
checks`` counts the failures of both rounds.

.. list-table::
   :header-rows: 1

   * - check
     - reads on the ECO
   * - flat timing, clock slew
     - the netlist, database and SPEF of ``build/signoff/ddc_top_eco``,
       with the channel's as for release 1.1
   * - scan, latency on the netlist
     - ``build/signoff/ddc_top_eco/layout/final.v`` and the channel's
       netlist
   * - unknown outputs, latency on the RTL
     - the RTL of ``designs/ddc_top_eco.json``, which ``make eco-sources``
       writes under ``build/eco/`` and each run makes first
   * - TopMetal2 spacing, keep-out, RC correlation
     - ``final.gds`` and ``final.odb`` of ``build/eco/ddc_top/``
   * - stage margins
     - the timing of ``build/signoff/ddc_top_eco``, against release 1.1's
       stage reports of the top
   * - floorplan targets
     - ``build/eco/ddc_top/final.odb``, with release 1.1's
       ``3_scan.odb`` and outline of the top
   * - reset as data
     - ``build/eco/ddc_top/1_synth.v``, the patched RTL synthesized
   * - power-up
     - the patched RTL and testbench under ``build/eco/``

The ECO leaves the channel as it is, so the channel's own parts of the
scan, clock-slew, RC, margin and target checks are not run again. The
reset-as-data and power-up checks run in the ECO's round alone, because
release 1.1's register port takes the register reset as data in
``reset_last`` and ``low_seen`` and can serve a request held high from
power-up, which the ECO mends.

The ECO has no placement, clock tree or routing stage of its own. Its
stage margins are therefore judged on release 1.1's stage reports of the
top (``6_place``, ``7_cts``, ``8_global_route`` and ``10_final`` under
``build/ddc_top/``) against the ECO's sign-off timing, with the margins of
`Stage margins`_. A group fails when the ECO's sign-off slack is below
release 1.1's slack at a stage less that stage's margin. The targets
check counts the starting utilization on release 1.1's floorplan, so the
ECO's cells appear only in the final utilization that it prints.

Every check of the round fails when ``build/eco/ddc_top`` or
``build/signoff/ddc_top_eco`` is missing, those on the RTL included.
Release 1.1's own run leaves the round out with ``make signoff
ECO_CHECKS=0``, and the last line of ``make checks`` then says that the
ECO's checks were not run.

Hand-off source
---------------

``make handoff`` writes the top's views (Integration, Hand-off views)
from the ECO under the name ``ddc_top``: the LEF from
``build/eco/ddc_top/final.odb``, and the GDS, netlists, SPEF, SDC and
Liberty from the sign-off run in ``build/signoff/ddc_top_eco`` under
``signoff/ddc_top_eco.toml``. The manifest names the database that each
written view comes from. The channel's views are written as before, and
its LEF is held to the ECO's sign-off run, which reads it. ``make
handoff HANDOFF_TOP=ddc_top`` writes release 1.1's top. The copy fails
when the sign-off run did not read the files that the configuration
names, as they are now, so a sign-off folder of release 1.1 is refused
under the ECO's configuration.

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
   * - ``ddc_top`` 23 (22 in release 1.0's draw), ``~we`` stuck at 1 at
       ``A_REN`` of a coefficient SRAM in ``u_channel2``
     - ``ddc_sram_256x32`` alone, then the coefficient path of
       ``ddc_channel``: the bank, the channel bus and both coefficient SRAMs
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
(LANES = 2, one lane pair). Every other proof is by k-induction in Z3.
The installed Yices can pass a false property on wide sums, and the MAC
lane's 48-bit sum and 56-bit accumulator are such sums, so Yices is not
used.

The coefficient path is equivalent only under the channel bus rule of the
Interface manual (section Channel bus), which the proof assumes: a request
comes only after the previous one has been answered or a reset has cleared
it. The proof does not show that the top keeps the rule. Without the rule,
a register read issued while a coefficient write is outstanding makes the
channel answer with the written word.

Survivor 23 is not equivalent at the wrapper's own outputs. With ``A_REN``
high during a write, the read register takes the written word, so
``rdata`` differs from the written wrapper's after a write until the next
read. The wrapper is therefore proved alone with free inputs, which covers
every instance, for what it can show without its surroundings: the array
pins other than ``A_REN`` are equal, and ``rdata`` is equal unless the
last access was a write. That the differing word never reaches an output
depends on the bank and the bus, so it is proved in the coefficient path,
with the mutant wrapper at ``u_coef0``, at ``u_coef1`` and at both.
Sign-off's mutant list places the survivor in the logic of
``u_channel2.u_bank.coef_rdata``, which does not say which of the two
SRAMs it is in. ``u_coef0`` and ``u_coef1`` are the only instances of the
wrapper, and the four channels of the top are the same module at the
size proved (LANES = 2), so every instance is covered. Only the bus rule
above is left unproved, for each of the four channels.

.. list-table::
   :header-rows: 1

   * - unit
     - task
     - mutation
     - expected
   * - coefficient SRAM
     - ``not_we_stuck1``
     - survivor 23
     - pass
   * - coefficient SRAM
     - ``not_we_inverted``
     - ``A_REN`` at ``en & we``
     - counterexample
   * - coefficient SRAM
     - ``outputs``
     - survivor 23, ``rdata`` compared in every step
     - counterexample
   * - coefficient path
     - ``coef0_not_we_stuck1``, ``coef1_not_we_stuck1``,
       ``both_not_we_stuck1``
     - survivor 23 at ``u_coef0``, at ``u_coef1`` and at both
     - pass
   * - coefficient path
     - ``coef0_not_we_inverted``, ``coef1_not_we_inverted``,
       ``both_not_we_inverted``
     - ``A_REN`` at ``en & we`` at the same places
     - counterexample
   * - coefficient path
     - ``overlap``
     - survivor 23 at ``u_coef0`` without the bus rule
     - counterexample

Flow commands
-------------

``flow/checks/tcl_commands.tcl`` runs in OpenROAD on every Tcl file that
OpenROAD runs or sources in the flow. These are ``flow/scripts/*.tcl``
except ``synth.tcl``, ``flow/handoff/*.tcl``, the SDCs, and the checks
that are OpenROAD sessions (``flat_timing.tcl`` runs in OpenSTA, and
``clock_slew.tcl`` and ``rc_correlation.tcl`` in tclsh). Each file is split
into commands as Tcl parses it, down through the bodies of procs and
control commands and every command substitution. The first word of each
command must name a Tcl or OpenROAD command of the session, a proc or
``rename`` target in those files, or a proc of sign-off's ``sdc.tcl``. A
name that holds a substitution is counted as dynamic and is not checked.
The check fails on an undefined name, an incomplete command or a missing
file, and when it reads no file. Note that a proc counts wherever it is
defined, so a call from a script that does not source the proc's file
passes. CI runs it as ``make test-flow-commands``, which needs no build.
``TCL_FILES`` points it at other files, which is how the bad cases in
``tests/cases/checks/tcl_commands/`` are run.

Bad inputs
----------

Every check has been shown to fail on an input from ``tests/cases/checks/``
(``make check-cases``). The scan case on the ECO's netlist and the keep-out
case can be run alone (``make check-cases-scan-fork`` and ``make
check-cases-keep-out``).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flat timing
     - ``flat_timing_pair.py``, a two-level design whose channel path is
       longer than the period; and ``--drop n2``, a channel net left out of
       the channel's SPEF (its good twin, with a dummy load whose output is
       unconnected, must pass); and ``--top-clock 30 --channel-clock
       40``, a pair whose channel clock arrives later than the top's,
       so that budgets counted from the mean over both levels' registers
       hide a hold miss (its twin ``--hold-budget 0.6`` must pass)
     - negative setup slack; four drivers without parasitics; hold
       -0.408 ns on ``d_top`` to ``sample``
   * - scan
     - ``scan_netlist.py --fault sce``, one flop's ``SCE`` tied low, and
       ``--fault cut``, one chain cut; and ``scan_fork.py``, the ECO's
       final netlist with the ``Q`` of the new flip-flop
       ``u_reg_file.overrange_by_band[0]`` also driving the ``SCD`` of the
       flop two links further on, checked as the top with 18 chains (the
       unchanged netlist must pass)
     - bits come out wrong, chain reaches no scan element; the chain
       forks
   * - unknown outputs
     - ``acq_valid_without_reset.patch``
     - ``acq_valid`` unknown after reset
   * - latency
     - ``command_two_edges_late.patch``, two more broadcast stages
     - 12 edges in every channel
   * - TopMetal2 spacing
     - ``topmetal2_pairs.py --space 4.5``
     - one marker
   * - channel keep-out
     - ``keep_out_wire.py``, release 1.1's routed top with a Metal4 wire
       from a pin of ``u_channel1`` 20 um into the channel (the database
       as routed must pass)
     - one shape in the keep-out
   * - clock-pin slew
     - ``clock_path_limit.sdc``, 50 ps on every clock path; the channel's
       func SDC without its clock-path limit; and
       ``clock_weak_buffer.tcl``, the channel's final database with the
       buffer at ``clk_sample`` swapped for ``sg13g2_buf_1``, on sign-off's
       SPEF
     - every clock pin over the limit; no limit to measure; 2 pins over,
       worst 0.675 ns at slow
   * - stage margins
     - ``stage_margins/``, a sign-off report 1.32 ns worse than placement
     - the group fails
   * - reset as data
     - ``reset_data/bad.v``, three flip-flops without reset that take
       ``rst_n``: a scan flop at ``SCD`` with its scan enable live, a
       synchronizer's second stage and a flop in a kept module (its twin
       ``good.v`` must pass); ``unknown.v``, a cell that the Liberty lacks;
       a missing netlist and a missing Liberty; and release 1.1's
       synthesized top
     - three flip-flops named; an unknown cell; no netlist; no Liberty;
       ``u_reg_port.reset_last`` and ``u_reg_port.low_seen``
   * - power-up
     - release 1.2's sources with ``eco/reg_port_rtl.patch`` taken out
       (``check-cases-power-up``)
     - the read is acknowledged in part of the seeds (19 of 64 on its
       first run)
   * - flow commands
     - ``tcl_commands/bad.tcl``, undefined procs called in a ``foreach``
       body and in a command substitution; ``unclosed.tcl``, a proc
       without its closing brace (its twin ``good.tcl``, whose data lists
       name no commands, must pass)
     - two undefined commands; an incomplete command
   * - FIFO clocked no later than its read registers (the flow's
       ``check_fifo_clock``, run at every timing report of the top from the
       clock tree on)
     - ``fifo_clock_late.tcl``: on the top's clock-tree database, the
       FIFO's clock pin moved onto the leaf net of the latest register
     - fails: SRAM at 4.979 ns against 4.498 ns at the earliest read
       register (slow, top on the placed channel abstract, commit b7f93dd
       with this case)
   * - hand-off views (``make check-cases-handoff``)
     - a small level's views with one clock to output arc scaled by 1.2,
       a fast view written with the slow corner loaded, a LEF without
       ``VSS``, a channel view written without ``ABSTRACT_VIEW``, an empty
       SPEF and a changed GDS in a hand-off folder
     - each fails, and the views of the small level and its netlist pass
   * - mutant proofs
     - ``sum_valid`` never reset (``mac_lane sum_valid_unreset``),
       ``write1`` stuck at 1 in ``accept1`` of band 1 (``fir_bank
       accept1_write1_stuck``), ``accept1`` stuck at 1 in the ``drop``
       logic of band 1 (``fir_bank drop_accept1_stuck``), ``A_REN`` of
       ``u_coef0`` at ``en & we`` (``coef_path coef0_not_we_inverted``), the
       same at ``u_coef1`` and at both, the wrapper alone at ``en & we``
       and survivor 23 with every output compared (``coef_sram
       not_we_inverted``, ``outputs``), and survivor 23 without the bus rule
       (``coef_path overlap``)
     - counterexamples at steps 1, 12, 9, 7, 7, 7, 1, 1 and 11, each task
       run by ``make check-mutants-equivalent``
