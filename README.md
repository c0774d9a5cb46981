# Morogoro-DDC receive downconverter

The four-channel multinuclear receive downconverter of the MRI
spectrometer, on IHP SG13G2. Each channel mixes one 14-bit ADC stream to
two bands (proton and heteronuclear) with its own NCOs, decimates each band
in a four-stage CIC (rate 8 to 64) and a two-stage FIR cascade on a shared
MAC filter bank, and sends 24-bit I and Q samples with a time tag. The top
decodes sequencer events, broadcasts them to the channels on one edge,
keeps the time stamp, holds the per-band configuration behind a
request/acknowledge register port, and packs the eight band streams into a
512-word output FIFO. The design has two levels: `ddc_channel`, a hardened
partition placed four times, and `ddc_top`. The sample clock is 120 MHz.

<img src="runs/ddc_top_eco_die.png" width="480" alt="routed ddc_top of release 1.2">

The routed top of release 1.2: release 1.1's layout, with the cells that
its ECO added in red and those that it removed in grey (the channels in a
row, the interface, stream and read-cone regions above them, the output
FIFO on top). `runs/ddc_top_rehearsal4.png` shows release 1.1's top whole,
and `runs/ddc_channel_final.png` the routed channel of release 1.0.

## Targets and results

Every figure comes from the signing build of release 1.2, unless the row
says otherwise. In a build folder that started empty on 29 December, the
steps of `make THREADS=8 signoff` ran one by one: both levels of release
1.1 rebuilt at commit 7bbd2ce and signed off, then on 30 December `make
THREADS=8 eco` at 0ee6c96, the ECO's `signoff run --record` and own
checks, and its `signoff run --release` at ab1e8e8. The top's rows give
the ECO (`ddc_top_eco`), the top that release 1.2 hands off, and the
rebuilt top of release 1.1 where it differs.

| target | limit | result | record |
|---|---|---|---|
| sample clock, channel (slow, 5% OCV) | 8.333 ns, slack >= 0 | setup +0.411 ns, hold +0.015 ns (fast), shift met | `runs/signoff.rst` |
| sample clock, top | 8.333 ns, slack >= 0 | ECO: setup +0.187 ns, hold +0.050 ns (fast), shift setup +16.899 ns and hold +0.013 ns (fast); release 1.1's top +0.257 and +0.037 ns | `runs/signoff.rst` |
| register clock, top | 20 ns, slack >= 0 | ECO: setup +6.706 ns, hold +0.156 ns (release 1.1's top +6.752 ns) | `runs/signoff.rst` |
| 120 MHz and 50 MHz met flat | slack >= 0 | ECO with the channels, both modes and corners: func setup +0.187 ns, hold +0.196 ns (slow) and +0.015 ns (fast); shift setup +16.899 ns, hold +0.013 ns (fast) | `runs/signoff.rst` |
| sequencer event to mixer output | at most 11 cycles, equal in all channels | 10 edges in all four channels and both bands, RTL and final netlists of the ECO | `runs/signoff.rst` |
| filter bank busy (bench figure) | at most 54 of 64 | 48.00 in both testbenches | `runs/signoff.rst` |
| static IR drop | 1.5% per level, 3% in all | channel 0.054%, ECO 0.526% | `runs/signoff.rst` |
| power on the workload | no limit, recorded | ECO 254.56 mW (release 1.1's top 254.44 mW), each channel 57.13 mW | `runs/signoff.rst` |
| RC correlation, 500 worst paths | within 5% | fails, pending: channel 75 of 500 outside (median +3.96%), ECO 136 (median +0.39%, worst +21.17%), release 1.1's top 138; the best, 24 and 63, on release 1.1's third rehearsal | `runs/rc_causes.rst`, `signoff/pending` |
| stage margins | no group worse than a stage's slack less its margin, with a table derived from other runs | fails, pending: 43 of 44 rows at the levels and 27 of 28 on the ECO. The top's `clk_reg` setup reads 9.072 ns at placement and 6.752 ns at sign-off (ECO 6.706 ns), under the floor of 7.322 ns that the placement margin of 1.75 ns sets, because the shift-hold delay cells on the register port's inputs are added from the clock tree on | `runs/stage_margins.rst`, `signoff/pending` |
| starting utilization | 52% | 51.96% at the channel's floorplan and 52.02% at the top's; the final levels fill 59.29% and 53.71% (ECO) | `runs/signoff.rst` |
| global route | no overflow | none at both levels, no allowance in the flow | `runs/signoff.rst` |
| layout rules and LVS | no marker, every pin matched | drc with the density rules 0 markers, lvs 11 of 11, at both levels and on the ECO | `runs/signoff.rst` |
| antenna | no violation | 0 nets at both levels and on the ECO; both abstracts carry the pins' antenna figures | `runs/signoff.rst`, `runs/handoff.rst` |
| gate-level simulation | every run, random starts and all ones | channel 16 of 16, ECO 24 of 24 | `runs/signoff.rst` |
| coverage | 90% of lines and branches | channel 100% / 99.6%, ECO 100% / 100% | `runs/signoff.rst` |
| mutants | the limits of `[mutants]` | channel 100% (30 of 30), ECO 96.7% (control logic 95%) | `runs/signoff.rst`, `doc/checks.rst` |
| size | about 17,000 cells a channel, about 9,000 at the top, about 77,000 in the vehicle (the requirements' estimates); the locked planned size 49,000 and 9,000, bar 1.5 times | channel 48,892 at synthesis (40,285 logic cells), top 10,066 at synthesis (9,259 logic cells; release 1.1's 9,997), whole design 205,634. The channel is 2.9 times the estimate and the design 2.7 times, because each MAC lane, CIC and mixer is as large as the estimate gave for a third of the channel, and LANES = 2 is already the smallest setting (a miss against the estimate; the planned size is met) | `doc/specification.rst` |
| die area | 1,746,322 and 14,283,006 um2 | the frozen outlines, equal to the goals | `flow/scripts/outline.py` |
| scan chains | 4 per channel, 2 at the top, at most 1,200 flops | 18 chains at the top, up to 1,142 flops, shifted on the ECO's final netlist | `runs/signoff.rst` |
| port skew, clock-pin slew | sign-off's limits | channel 0.482 ns (at most 0.5) and 63.8 ps, ECO 0.612 ns and 86.8 ps | `runs/signoff.rst` |
| clock-path transition | 0.150 ns on every clock-network pin | channel worst 0.139 ns, ECO 0.135 ns (slow) | `runs/signoff.rst` |
| register port after a reset | served once, never twice, none from power-up without a low sample (Interface manual, Resets) | the top testbench's reset tests, the abandoned reads among them, pass in all 12 runs, at RTL and in gate-level simulation; `check-power-up` passes 64 of 64 random starts and `check-reset-data` finds no reset taken as data. Release 1.1's port fails the early sample reset and the power-up read (19 of 64 starts), and the first signing run's ECO the abandoned reads |
| refusal bit | `STATUS` bit 3 set by refused writes alone (Interface manual, Register map) | the `measure` run's writes to `BUSY`, `TOTAL` and `MSTAT` leave it clear, and a `RATE` code below 7 and a write into the active coefficient set still set it; the first signing run's ECO set it on 12 to 20 of each register's 24 writes | `runs/eco_reg_port.rst`, `doc/testbench.rst` | `runs/eco_reg_port.rst`, `doc/testbench.rst` |

## Release 1.2

Release 1.2 adds the register `OVERRANGE` (Specification, Release 1.2:
overrange by band), mends the register port's record of `reg_req` low
(Specification, Reset of one domain alone; Interface manual, Resets) and
sets the refusal bit from coefficient writes alone (Interface manual,
Register map), all as a functional ECO on release 1.1's routed top.
Release 1.1's sources stay as they are: the patches in `eco/` are applied
to a copy under `build/eco`, and `eco/overrange.tcl`, which sources
`eco/reg_port.tcl` and `eco/write_refusal.tcl`, changes the routed
database (Physical design flow, Release 1.2 ECO; `runs/eco_reg_port.rst`).
Release 1.2 is commit ab1e8e8. Its design, patches, ECO scripts and
sign-off configuration are those of commit 0ee6c96; the later commits add
records and documents.

The signing build started empty: make rebuilt both levels at 7bbd2ce on
29 December (their stages and sign-off figures equal release 1.1's), and
the channel's and release 1.1's top's sign-off runs passed. On 30
December `make THREADS=8 eco` ran at 0ee6c96 (04:17 to 04:31), `signoff
run --record` renewed the ECO's rows of `runs/signoff.csv` (06:42 to
07:18), and the release run at ab1e8e8, with the lock compared, gave

    SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ddc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ddc_top_eco: 32 passed; not applicable: rebuilt, faults   (signoff run --release)

The ECO added 126 cells and removed 8 (the register port's old record),
resized and moved none, and rerouted 282 nets (sign-off's frozen figures,
within the goals of 151, 8, 0, 0 and 382). Own checks: 8 of 10 pass at the
levels and 10 of 12 on the ECO, with the reset-data and power-up checks of
the register port; RC correlation and one stage-margin row fail at both
and stand in `signoff/pending`. `make handoff` wrote the views of the
channel and of the ECO's top from these runs at commit 1338279
(`runs/handoff.rst`). The run's record is in
`runs/signoff.rst` (Release 1.2: signing run) and `runs/eco_reg_port.rst`.

Release 1.2 was first signed off on 30 December with an ECO (commits
12be051 and 645dc33) whose record lost a low sample of `reg_req` at its
clear and whose top took a write to `BUSY`, `TOTAL` or `MSTAT` as refused
(`runs/signoff.rst`, Release 1.2: first signing run). The current scripts
and patches replace it: that ECO runs from the same files as they stand at
commit 12be051, and no ECO script or patch in the tree is left unused. The first ECO of release 1.2, `OVERRANGE` alone,
was signed off at commit 7bbd2ce (`runs/eco_overrange.rst`); its script
and patches are among the ones that the current ECO runs, so nothing of
either is left out of the build.

Known limitations of the release:

- A request that the master raises earlier in a `rst_reg_n` reset than
  the last edges before the register half leaves it (Interface manual,
  Resets) waits until the master lowers `reg_req`. Every flip-flop that
  could keep an earlier sample through that reset is in an unknown state
  after power-up, so no record can count those edges and still refuse a
  request held high from power-up.
- RC correlation and the top's placement stage margin fail, as in the
  targets above.
- The new record's first history flip-flop, `u_reg_port.low_history[0]`,
  keeps 13 ps of shift-mode hold at the fast corner behind the delay cell
  that the ECO puts on `reg_req`, below the 0.05 ns to which the flow
  repairs hold.
- The eight band clock gates of the register file take the sample reset
  into their enable (they open while reset is asserted), which the
  reset-data check prints as a note and does not judge.
- The ECO's worst setup path (+0.187 ns) runs from `access_addr[3]` to
  `access_rdata[6]` through the read leg of `OVERRANGE`. The next
  (+0.222 ns), release 1.1's worst, from `access_wdata[0]` to a clock
  gate's enable in the register file, carries a hold-repair delay cell of
  0.677 ns at slow that the short path from the same register to
  `cfg_freq[192]` needs. The register port's
  inputs carry shift-mode hold delay cells of about 0.7 ns each on
  functional `clk_reg` paths.
- Diodes beside the channels' pins stay: without them the kit's stricter
  antenna deck marks gates over a ratio of 220 on the top
  (`runs/antenna_abstract.rst`). That deck was not run on the ECO's GDS.
- Sign-off's drc leaves out the kit's extra rules in a release of over
  10,000 cells; the SRAMs and, at the top, the channels are black boxes in
  drc and lvs, each channel checked by its own run.

## Release 1.1

Release 1.1 is commit dd88a7c. Its design, constraints and flow are those
of commit d1f0fd6. The later commits add records, the stage-margin table
of the project's check, the RC tracer and the channel testbench's
`fairness` case. The signing run is the fourth rehearsal: `make THREADS=8
signoff` from a clean clone of d1f0fd6, 06:35 to about 11:10 on 28
December, which built both levels to GDS and gave

    SIGNOFF PASS ddc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL ddc_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The top failed only the record, whose setup slack (0.614 ns) came from
the third rehearsal. After `signoff run --record` at both levels, `signoff
run --release` on that build, with the lock compared and the testbench's
`fairness` case in (commit 51e79e4), gave

    SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ddc_top: 31 passed; not applicable: frozen, rebuilt, faults

A fifth rehearsal, `make THREADS=8 signoff` from a clean clone of
cb058a1 (the same flow with the renewed record and stage-margin table),
14:33 to 17:37 on 28 December, rebuilt the same layout byte for byte and
gave SIGNOFF PASS at both levels in `make signoff` itself (29 and 30
passed), with 8 of 9 own checks passing and RC correlation failing with
the same figures.

Of the own checks, 7 of 9 passed at the end of the fourth rehearsal's
`make signoff`. RC
correlation fails and stays pending. The stage-margin check failed one
row, the top's `clk_reg` setup at placement, which lost 2.320 ns to the
shift-hold delay cells added from the clock tree on (the cause of the
second rehearsal's row). Judged with margins derived from other runs
alone (Project checks, Stage margins), that row fails and stands in
`signoff/pending`. `make handoff` on the same
build wrote every view of both levels, with the pins' antenna figures in
both LEFs, and clean manifests of commit 37f664d; `make
integration-figures` collected the integration notes' figures from it
(`runs/signoff.rst`, `runs/handoff.rst`).

Known limitations of the release:

- RC correlation: the global-route estimate misses OpenRCX by more than 5%
  on 75 of the channel's 500 worst setup paths and on 138 of the top's (24
  and 63 on the third rehearsal). The misses are traced net by net to long
  or lightly loaded single wires that extract below the layer average,
  coupled nets that extract above it and the MAC lanes' short nets
  (`runs/rc_causes.rst`). It affects how well a stage predicts sign-off,
  not the signed layout.
- The top's worst setup path (+0.257 ns), from `access_wdata[0]` to a
  clock gate's enable in the register file, carries a hold-repair delay
  cell of 0.677 ns at slow right after its launching register, which the
  short path from the same register to `cfg_freq[192]` needs (its capture
  clock arrives 0.49 ns later in shift at the fast corner, read by a
  timing probe of the final top). The
  register port's inputs carry shift-mode hold delay cells of about 0.7 ns
  each on functional `clk_reg` paths, which keep over 6.7 ns of slack.
- Diodes beside the channels' pins stay: without them the kit's stricter
  antenna deck marks gates over a ratio of 220 on the top
  (`runs/antenna_abstract.rst`).
- Sign-off's drc leaves out the kit's extra rules in a release of over
  10,000 cells; the SRAMs and, at the top, the channels are black boxes in
  drc and lvs, each channel checked by its own run.
- The top's mutant survivors are 23 (`~we` stuck at 1 at a coefficient
  SRAM wrapper's `A_REN`, seen in channel 2) and 102 (`write2` stuck at
  1). `make check-mutants-equivalent` proves 102 and that `~we` mutation
  at `u_coef0` equivalent to the RTL (0 of 3 units failed, rerun on this
  RTL); the proof covers the wrapper's instance `u_coef0`, not every
  instance of the wrapper.

## Release 1.0

Release 1.0 is commit 4e796c7. Its design, constraints, flow and sign-off
configuration are those of commit e1245a8; the later commits add records,
documents and the script that collects the integration notes' figures. The signing run is the fourth full pass: `make THREADS=8 signoff`
from a clean checkout of e1245a8, 07:30 to 10:45 on 27 December, which
built both levels to GDS and gave

    SIGNOFF PASS ddc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ddc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

followed by the own checks, 8 of 9 passing (RC correlation fails, see
below), so `make signoff` itself ends with an error. `signoff run
--release` on that build, with the lock compared, gave SIGNOFF PASS at
both levels (30 and 31 passed). `make handoff` on the same build wrote
every view of both levels with clean manifests of commit e1245a8
(`runs/signoff.rst`, `runs/checks.rst`, `runs/handoff.rst`).

Known limitations of the release:

- RC correlation: the global-route estimate of the flow misses OpenRCX by
  more than 5% on 63 of the channel's 500 worst setup paths and on 254 of
  the top's (Physical design flow, Per-layer R and C). Three attempts left
  it open; it affects how well a stage predicts sign-off, not the signed
  layout.
- Neither abstract LEF carries antenna values at its pins; the chip's
  antenna check must include the block's port nets (Integration,
  Antennas).
- Sign-off's drc leaves out the kit's extra rules in a design of over
  10,000 cells and checks no density; the SRAMs and, at the top, the
  channels are black boxes in drc and lvs, each channel checked by its
  own run.
- Mutants: 96.7% caught at both levels. The survivors are channel 15
  (`sum_first` never reset) and top 102 (`write2` stuck at 1) and 23
  (`~we` stuck at 1 at the coefficient SRAM wrapper's `A_REN`, seen in
  channel 2). `make check-mutants-equivalent`, run on this RTL, proves
  15, 102 and that `~we` mutation at `u_coef0` equivalent to the RTL (0
  of 3 units failed, 6 min); the proof covers the wrapper's instance
  `u_coef0`, not every instance of the wrapper.

## Changes in release 1.1

Each change has its run record in `runs/`, and `runs/runs.rst` lists the
trials and clean passes that decided it.

- Sample reset built as a designed tree at both levels (`reset_tree.tcl`,
  `flow/cells/reset_tree.txt`).
- The channel's global placer keeps no repairs of its own; the top places
  the FIFO once and holds the east ports' first registers in a region at
  the east edge.
- `sg13g2_buf_1` serves hold repair alone.
- Clock trees built to `set_max_transition 0.150 -clock_path` in every
  mode, and the own clock-slew check reads every clock-network pin; the
  channel's spine nets and, in the ECO, nets that cross a macro get
  repeaters (`runs/clock_transition.rst`, `runs/rehearsal_fixes.rst`).
- Density fill in both GDS and the kit's density rules on in sign-off
  (`runs/density_fill.rst`).
- Antenna figures in both abstract LEFs, and the top's hand-off LEF
  obstructed over the whole die with its pins and TopMetal2 straps open
  (`runs/antenna_abstract.rst`).
- Loadless cells removed at the stage that leaves them; the top's
  floorplan held to its targets by `check_targets.py`, with bad variants;
  the survivors' proofs run on Z3.
- Hold repair also meets the shift mode's earlier input timing at the
  top's ports; the top's data nets are held to 1.2 ns of slew; the ECO and
  the final stage read the constraints again after the extraction
  (`runs/rehearsal_fixes.rst`).
- The RC tracer (`make rc-trace`) and the channel testbench's `fairness`
  case, which catches the bank arbiter's one surviving mutant.

Four rehearsals led to the signing run (`runs/signoff.rst`). The third, a
clean pass of 95ea678, was signed off by `--release` at both levels but
missed the own clock-slew check on one top clock pin; the fourth passes
that check at both levels.

## Status

Closed:

- Release 1.2 (`OVERRANGE`, the register port's record and the refusal
  bit), signed off by `signoff run --release` on the ECO and by the
  sign-off runs of both levels on one build, with its hand-off views.
- Release 1.0 and release 1.1, each signed off by `signoff run --release`
  at both levels on the build of one clean `make signoff`, with their
  hand-off views and integration figures.

Open:

- RC correlation, in `signoff/pending` with the best figures (third
  rehearsal, 24 of 500 at the channel and 63 at the top), the signing
  run's (75, 138 and on the ECO 136) and the causes by share. At the top
  the sequencer's port and decode nets cannot stand at the north edge
  without an RTL change that registers the event decode.
- The top's placement stage margin (`clk_reg` setup, 0.570 ns under its
  floor, and 0.616 ns on the ECO), in `signoff/pending`.
- A request raised earlier in a `rst_reg_n` reset than its last edges
  waits until `reg_req` is lowered (release 1.2, known limitations).
- The channel's port skew has 0.018 ns to spare (0.482 ns at
  `u_coef0.we`, whose clock crosses the coefficient row through the
  spine).
- `make signoff` as one command has not run on release 1.2's ECO; its
  steps ran one by one. `runs/signoff.csv` holds the record run's figures
  of the signed ECO. The integration notes' figures come from release
  1.1's top, but for the table of section Release 1.2, which gives the
  signed ECO's.
- Left alone: the mutant survivors' proof covers the coefficient wrapper's
  instance `u_coef0` only; the fairness case's rule that the order changes
  exactly once depends on the reads stepping through every cycle of the
  job pattern (`runs/mutant_arbiter.rst`).

## RTL freeze

The RTL was frozen at commit 4d1ecf1 with the first full pass and has
changed twice since. At commit d72c338 the channel's clock-gated
configuration registers and CIC combs were opened while reset is asserted,
for a failing gate-level simulation (Specification, Resets). At commit
86eddba each channel takes its bus address, write data and direction from
a copy of its own above it (`ddc_bus_copy`), because the top's sign-off
missed setup by 0.482 ns on one register set at the east edge driving all
four channels; the copies load on the same edge with the same values, the
top's testbench, coverage and mutants pass on it (16 of 16, 3 of 3, 2 of
2), and a review of the changed plan is entered as B1 and B2 in the design
review. The outlines are frozen at their figures from the first synthesis
(Specification, Outlines), which `outline.py` now holds: `ddc_channel` die 1286.88
x 1357.02 um (core 1277.28 x 1349.46 um), `ddc_top` die 5329.44 x 2680.02
um (1.99:1). The planned sizes of the locked limits are 49,000 cells
(channel) and 9,000 (top), with die area goals of 1,746,322 and 14,283,006
um2 (Specification, Sizes).

## Use

The test command, which CI runs through `.ci/run`:

    make test

It checks that every command that the flow's OpenROAD scripts and
constraints call exists (`flow/checks/tcl_commands.tcl`), runs `signoff
run --only lock,design,bench,coverage,mutants` at both levels, synthesizes the top, takes the channel through global placement,
checks the placed channel for unconstrained endpoints and unmatched
constraints in both modes, runs `signoff run --early` on both levels, and
holds the placed channel to the floorplan and scan targets
(`flow/check_targets.py`) and its bad variants. `make check-targets` holds
both levels after `make signoff`.

The flow stages are described in `doc/flow.rst`, for example:

    make LEVEL=ddc_channel THREADS=8 final       # channel to GDS
    make CHANNEL_ABSTRACT=routed THREADS=8 abstract
    make LEVEL=ddc_top THREADS=8 final           # top to GDS
    make THREADS=8 signoff                       # all of it, both sign-off runs and the own checks
    make handoff                                 # views for chip integration, after make signoff
    make integration-figures                     # figures of doc/integration.rst, after make signoff

`make signoff` takes hours and is not part of CI. Each stage restarts from
the first stage whose inputs' content changed. The figures in `runs/` come
from runs at 8 threads; OpenROAD repeats a run exactly only at the same
thread count. `build/` holds every result and is not committed.

## Tools

- `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs a
  level off.
- OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, KLayout.
- SymbiYosys with Z3 and ABC for the mutant proofs (`make
  check-mutants-equivalent`).
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (cells, SRAMs, OpenRCX
  rules), and the ihp-sg13g2 platform files of OpenROAD-flow-scripts in
  `$FLOW_HOME` for the cells' Liberty, which sign-off also reads, and the
  fallback per-layer R and C.
- Python 3 with NumPy for the model.

## Layout

| folder | contents |
|---|---|
| `doc/` | specification, interface manual, design review, port budgets, flow |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | channel and top testbenches |
| `model/` | reference model and the generators of `tests/cases/` |
| `tests/cases/` | generated test cases, and the checker's bad variants |
| `flow/` | flow scripts, cell lists, constraints, CI recipe, target checker |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels |
| `runs/` | run table, run records and layout pictures |
