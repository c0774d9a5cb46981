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

<img src="runs/ddc_top_final.png" width="480" alt="routed ddc_top">

The routed top of the signing run: the four channels in a row, the
interface, stream and read-cone regions above them with the output FIFO
on top, the TopMetal2 grid faint (`runs/ddc_top_final_pins.png` zooms
into a channel's north pins, `runs/ddc_channel_final.png` shows the
routed channel).

## Targets and results

Every figure comes from the signing run (fourth full pass, commit
e1245a8), its two sign-off runs and its own checks, unless the row says
otherwise.

| target | limit | result | record |
|---|---|---|---|
| sample clock, channel (slow, 5% OCV) | 8.333 ns, slack >= 0 | setup +0.358 ns, hold +0.046 ns (fast), shift met | `runs/signoff.rst` |
| sample clock, top | 8.333 ns, slack >= 0 | setup +0.198 ns, hold +0.046 ns (fast), shift met | `runs/signoff.rst` |
| register clock, top | 20 ns, slack >= 0 | setup +6.692 ns, hold +0.099 ns | `runs/checks.rst` |
| 120 MHz and 50 MHz met flat | slack >= 0 | both modes, both corners: func setup +0.198 ns, hold +0.181 ns (slow) and +0.046 ns (fast); shift setup +18.230 ns | `runs/checks.rst` |
| sequencer event to mixer output | at most 11 cycles, equal in all channels | 10 edges in all four channels and both bands, RTL and final netlists | `runs/checks.rst` |
| filter bank busy (bench figure) | at most 54 of 64 | 48.00 in both testbenches | `runs/signoff.rst` |
| static IR drop | 1.5% per level, 3% in all | channel 0.082%, top 0.571% | `runs/signoff.rst` |
| power on the workload | no limit, recorded | 274.68 mW, each channel 62.09 mW | `runs/signoff.rst` |
| RC correlation, 500 worst paths | within 5% | fails: channel 63 of 500 outside (median +1.14%), top 254 (median +0.01%, worst +34.81%) | `runs/checks.rst`, `runs/rc_correlation.rst` |
| stage margins | no group worse than a stage's slack less its margin | 44 of 44 rows pass (16 channel, 28 top) | `runs/checks.rst`, `doc/flow.rst` |
| starting utilization | 52% | 51.96% at the channel's floorplan; the final channel fills 59.34% | `runs/checks.rst` |
| global route | no overflow | none at both levels, no allowance in the flow | `runs/signoff.rst` |
| layout rules and LVS | no marker, every pin matched | drc 0 markers, lvs 11 of 11 at both levels | `runs/signoff.rst` |
| gate-level simulation | every run, random starts and all ones | channel 14 of 14, top 24 of 24 | `runs/signoff.rst` |
| coverage | 90% of lines and branches | channel 100% / 99.6%, top 100% / 100% | `runs/signoff.rst` |
| mutants | the limits of `[mutants]` | 96.7% at both levels; the survivors' proofs pass (`make check-mutants-equivalent`) | `runs/signoff.rst`, `doc/checks.rst` |
| planned cells | 49,000 channel, 9,000 top, bar 1.5 times | channel 48,892 at synthesis (40,285 logic cells), top 9,997 (9,184) | `doc/specification.rst` |
| die area | 1,746,322 and 14,283,006 um2 | the frozen outlines, equal to the goals | `flow/scripts/outline.py` |
| scan chains | 4 per channel, 2 at the top, at most 1,200 flops | 18 chains at the top, up to 1,134 flops, shifted on the final netlists | `runs/checks.rst` |
| port skew, clock-pin slew | sign-off's limits | channel 0.271 ns and 67.5 ps, top 0.300 ns and 66.5 ps | `runs/signoff.rst` |

## Release 1.0

Release 1.0 is commit 4e796c7, tagged `v1.0`. Its design, constraints, flow and sign-off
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

## Since release 1.0

The commits after the release prepare release 1.1. Release 1.1 needs one
clean `make signoff` of the current flow with both levels at SIGNOFF PASS
and every own check passing but RC correlation, then `signoff run
--release` and `make handoff` on that build. The third rehearsal (below)
signs both levels off and misses one own check on a single clock pin, so
release 1.1 is not yet tagged and the release and its figures above stand.
The changes, each shown on trials on copies of the signing run's
databases:

- Sample reset built as a designed tree at both levels (`reset_tree.tcl`,
  `flow/cells/reset_tree.txt`). Trial channel: the reset paths read none
  of 263 outside 5% in the RC check (19 on the signing run); trial top: the
  recovery group at placement +3.207 ns (+0.037 ns).
- The channel's global placer keeps no repairs of its own, whose buffers
  it pushed out of the regions: trial channel global route +0.283 ns
  (+0.160 ns without), MAC-lane misses in the RC check 9 (34). The top
  keeps them, since without them its placement missed by 1.050 ns.
- The top places the FIFO once, holds the east ports' first registers in a
  region at the east edge, with the FIFO's read registers fixed under the
  SRAM's pins: trial top placement +0.135 ns, global route -0.189 ns with
  no overflow; `acq_ready` misses in the RC check 0 (78).
- `sg13g2_buf_1` serves hold repair alone, since repair's fanout trees of
  it drove long nets at over 1 ns of slew: trial channel global route
  +0.393 ns, mixer misses in the RC check 0 (24).
- RC correlation on those trials: 35 of 500 at the channel and 132 at the
  top, against 63 and 254 (`runs/rc_causes.rst`); still open.
- Clock trees built to `set_max_transition 0.150 -clock_path` in every
  mode, and the clock-slew check reads every clock-network pin
  (`runs/clock_transition.rst`); the release's top fails it (23 pins at
  slow, worst 0.857 ns), the trial trees meet it, and the rehearsal's top
  failed it on diodes that antenna repair put on clock nets.
- Density fill in both GDS and the kit's density rules on in sign-off:
  drc 0 markers and lvs 11 of 11 at both levels on the release's layouts
  with fill (`runs/density_fill.rst`).
- Antenna figures in both abstract LEFs, and the top's hand-off LEF
  obstructed over the whole die with its pins and TopMetal2 straps open
  (`runs/antenna_abstract.rst`). The diodes beside the channels' pins stay:
  a top without them broke the kit's stricter antenna deck at eight gates.
- Loadless cells removed at the stage that leaves them, and the flat check
  counts no such driver apart; the top's floorplan held to its targets by
  `check_targets.py`, with bad variants; the survivors' proofs run on Z3
  (0 of 3 units failed).
- A rehearsal of the signing run (`make THREADS=8 signoff` from a clean
  clone of 12ffeb8, the top built again at 46880ac with the channel held;
  `runs/signoff.rst`): the channel passes every sign-off check but the
  record (its power fell from 61.91 to 56.52 mW), with the density rules
  on. The top fails setup by 0.127 ns at a clock gate's enable, shift hold
  by 0.113 ns at the register port beside its pins, one antenna net and
  the record; its drc with density, lvs, clocks, IR and power pass. Own
  checks 6 of 9.
- Fixes for those top failures (commits df284d3 and 1e1fa30,
  `runs/rehearsal_fixes.rst`): hold repair also meets the shift mode's
  earlier input timing at the top's ports; the top's data nets are held to
  1.2 ns of slew; the ECO sizes the clock tree again on its extraction; and
  its antenna rounds route each violating net again whole.
- Second rehearsal, a clean `make THREADS=8 signoff` of 1e1fa30
  (`runs/signoff.rst`, `runs/ddc_top_rehearsal2.png`): the top fails only
  `levels` (the channel's report) and the record, with setup +0.118 ns,
  hold +0.014 ns in every mode, antenna, clocks, drc with density and lvs
  passing. The channel fails sign-off's port skew (0.599 ns against 0.5 at
  `u_coef0.we`, behind clock buffers that the tree's slew repair sized
  down) and the record. Own checks 6 of 9: flat timing passes in both
  modes; clock slew fails at the channel (8 pins at spine buffers, up to
  0.178 ns), RC correlation reads 25 and 72 of 500 (63 and 254 in release
  1.0), and one stage-margin row fails (the top's `clk_reg` setup at
  placement, 7.291 ns at sign-off).

- The channel's clock tree nets that reach the east spine get repeaters
  where their driver is already the largest buffer (`split_clock_net`,
  commit 45880d5): the own clock-slew check at the channel passes (worst
  0.139 ns at slow against 0.150, 12 pins over before), and sign-off's
  port skew reads 0.482 ns against its limit of 0.5
  (`runs/rehearsal_fixes.rst`). The same commit restores
  `resize_clock_cell`, which 6b4054d had deleted (a clean pass of 095202c
  stopped on it at the top), and runs setup repair again without
  rebuffering where the resizer stops on RSZ-0074, as the channel's ECO
  did on a reset-tree net. CI now checks that every command that the
  flow's OpenROAD scripts call exists.
- Stage margins: the second rehearsal is counted, so the placement setup
  margin of the check's table is 1.75 ns (the top's `clk_reg` paths lose
  1.612 ns to the shift-hold delay cells added from the clock tree on) and
  the hold margins of placement and detailed route are 0.60 and 0.25 ns
  (Project checks, Stage margins). The repair margins are unchanged.
- Third rehearsal, a clean `make THREADS=8 signoff` of 95ea678, 02:20 to
  05:18 on 28 December (`runs/signoff.rst`): the channel failed only the
  record and the top only `levels` and the record. After `signoff run
  --record` at both levels, `signoff run --release` on that build gave
  SIGNOFF PASS at both levels (30 and 31 passed). Setup +0.410 and +0.614 ns, hold +0.012 and
  +0.033 ns, drc with density 0 markers and lvs 11 of 11 at both levels,
  57.13 and 254.60 mW. Own checks 7 of 9: the top fails the clock-slew
  check on one of 4,292 clock pins (0.191 ns at slow, a leaf whose net
  runs round the output FIFO), and RC correlation reads 24 and 63 of 500
  (25 and 72 on the second rehearsal).

## Status

Closed:

- Release 1.0, signed off by one `make signoff` from a clean checkout and
  by `signoff run --release`, with its hand-off views (above).
- Since the release, on trials: the reset tree, the placer's kept repairs,
  the top's port region and FIFO, the clock-path transition limit, density
  fill, antenna figures and the hand-off obstruction, loadless cells, the
  top's targets check, the proofs on Z3, the specification's outlines and
  the record of the Liberty revision.
- The first rehearsal's top failures (shift hold at the register port, the
  register file's clock-gate enable, the ECO's antenna net, clock pins
  over the limit after diodes): each passes on the second rehearsal's top,
  whose sign-off fails only on the channel's report and the record.
- The second rehearsal's channel failures (port skew, clock pins over the
  limit at the spine) and the stage-margin row for the top's `clk_reg`
  setup: each passes on the third rehearsal.

Open:

- Release 1.1. The third rehearsal's top misses the clock-path limit on
  one clock pin (`clkbuf_leaf_123_clk_sample_regs/A`, 0.191 ns at slow):
  its net crosses the output FIFO, which the tree stage's estimate does not
  see, and the ECO sized clock drivers only. Since commit 92a0793 the ECO
  places clock repeaters too, beside a macro where the net crosses one (a
  trial ECO on that top passed the check, worst 0.130 ns, and sign-off's
  slack and clocks, `runs/rehearsal_fixes.rst`). Since afb406e the ECO and
  the final stage also read the constraints again after the extraction:
  the top's final stage read -0.001 ns of hold where sign-off read +0.033
  ns, because the ports' reference register was taken with no parasitics.
  Neither change has had a clean pass yet. Release 1.1 then needs one
  clean `make signoff`, `signoff run --record` and `--release`, `make
  handoff`, the integration notes' figures and this README's table. The
  channel's port skew has 0.018 ns to spare (0.482 ns at `u_coef0.we`,
  whose clock crosses the coefficient row through the spine).
- RC correlation, in `signoff/pending` with the third rehearsal's
  figures (24 of 500 at the channel, 63 at the top) and the causes by
  share: the lanes' long wires, the CIC outputs and the bank's write data
  at the channel; the FIFO read data and the sequencer's port nets at the
  top, whose registers cannot stand at the north edge without an RTL
  change that registers its event decode.
- Diodes beside the channels' pins stay: without them the kit's stricter
  antenna deck marks gates over a ratio of 220 on the top, 858 with the
  outputs' diffusion in the flow's abstract and 261.6 without it
  (`runs/antenna_abstract.rst`); those nets were not traced.
- Left alone: the mutant survivors' proof covers the coefficient wrapper's
  instance `u_coef0` only.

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
