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

<img src="runs/ddc_channel_final.png" width="300" alt="routed ddc_channel">
<img src="runs/ddc_top_trial_f.png" width="500" alt="routed ddc_top">

Left, the routed channel of the third full pass from a clean checkout
(commit c400494), signed off: SRAM rows A, B and C in the west part, the
lane channel between rows A and B, the east spine and the southern part;
Metal2 to Metal5 signal wires and the Metal5 and TopMetal1 grid. Right,
the routed top of trial F (the flow of commit 7299a30 on that channel),
signed off: the four channels in a row, the stream and read-cone regions
above channels 1 and 2 with the output FIFO above them, the grid faint.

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
(commit 78257de), which `outline.py` now holds: `ddc_channel` die 1286.88
x 1357.02 um (core 1277.28 x 1349.46 um), `ddc_top` die 5329.44 x 2680.02
um (1.99:1). The planned sizes of the locked limits are 49,000 cells
(channel) and 9,000 (top), with die area goals of 1,746,322 and 14,283,006
um2 (Specification, Sizes).

## Targets and results

Channel figures come from the third full pass, `make signoff` from a
clean checkout of commit c400494, and the channel's complete sign-off run
beside it on that pass's channel. Top figures come from trial F: the top
of the flow of commit 7299a30, routed on that pass's channel in a folder
of its own, its complete sign-off run there and the own checks on that
build (`runs/signoff.rst`, `runs/checks.rst`, `runs/trials_closure.rst`).
No `make signoff` in one go has yet built both levels of the current
flow.

| target | limit | result | run |
|---|---|---|---|
| sample clock, channel, sign-off (slow, 5% OCV) | 8.333 ns, slack >= 0 | met: setup +0.358 ns, hold +0.046 ns, shift met (third pass; second pass -1.084 ns) | `runs/signoff.rst` |
| sample clock, top | 8.333 ns, slack >= 0 | met: setup +0.198 ns, hold +0.046 ns, shift met (trial F sign-off; second pass -0.482 ns) | `runs/signoff.rst` |
| register clock, top | 20 ns, slack >= 0 | +6.692 ns setup, +0.099 ns hold (trial F) | `runs/checks.rst` |
| 120 MHz and 50 MHz met flat | slack >= 0 | met on trial F's build in both modes: func setup +0.198 ns, hold +0.181 ns at slow and +0.046 ns at fast; shift setup +18.230 ns | `runs/checks.rst` |
| sequencer event to mixer output | at most 11 cycles, equal in all channels | 10 edges in all four channels and both bands, RTL and final netlists (trial F) | `runs/checks.rst` |
| filter bank busy (bench figure) | at most 54 of 64 | 48.00 in both testbenches | `runs/signoff.rst` |
| static IR drop | 1.5% per level, 3% in all | channel 0.082% (third pass), top 0.571% (trial F) | `runs/signoff.rst` |
| RC correlation, 500 worst paths | within 5% | fails: channel 63 of 500 outside (median +1.14%, third pass), top 254 of 500 (median +0.01%, worst +34.81%, trial F), each with its own table | `runs/checks.rst`, `runs/rc_correlation.rst` |
| stage margins | no group worse than a stage's slack less its margin | channel 16 of 16 rows pass (third pass); top 27 of 28 (trial F: the path delay group at placement fails) | `runs/checks.rst`, `runs/stage_margins.rst` |
| starting utilization | 52% | 51.96% (channel, third pass); the final channel fills 59.34% | `runs/checks.rst`, `runs/stage_margins.rst` |
| global route, channel pin row | no overflow | none at both levels and no allowance in the flow (channel third pass, top trial F) | `runs/signoff.rst` |
| layout rules and LVS | no marker, every pin matched | drc 0 markers, lvs 11 of 11 at both levels (channel third pass, top trial F) | `runs/signoff.rst` |
| gate-level simulation | every run, random starts and all ones | channel 14 of 14 (third pass), top 24 of 24 (trial F) | `runs/signoff.rst` |
| coverage | 90% of lines and branches | channel 100% / 99.6% (third pass), top 100% / 100% (trial F) | `runs/signoff.rst` |
| mutants | the limits of `[mutants]` | channel 96.7% (third pass), top 96.7% (trial F; survivors 23 and 102). `make check-mutants-equivalent` proves the survivors equivalent (0 of 3 units failed at 35f82fe) | `runs/signoff.rst`, `doc/checks.rst` |
| planned cells | 49,000 channel, 9,000 top, bar 1.5 times | channel 48,892 cells at synthesis, 40,285 of them logic cells (sign-off's size check, third pass); top 9,997 at synthesis, 9,184 of them logic cells (trial F) | `doc/specification.rst` |
| die area | 1,746,322 and 14,283,006 um2 | the frozen outlines, equal to the goals | `flow/scripts/outline.py` |
| scan chains | 4 per channel, 2 at the top, at most 1,200 flops | channel 4 chains of up to 1,095 flops (third pass), all 18 of the top's chains of up to 1,134 (trial F), shifted on the final netlists | `runs/checks.rst` |

## Status

Both levels are signed off by complete `signoff run`s, but not yet by one
`make signoff` in one go:

- `ddc_channel`: SIGNOFF PASS, 29 passed, on the channel of the third full
  pass (commit c400494, clean checkout), the run made beside the pass.
- `ddc_top`: SIGNOFF PASS, 29 passed, on trial F: the top of the flow of
  commit 7299a30, routed on that same channel and abstract in a folder of
  its own, with the channel's run in its `build/signoff` (the record check
  not applicable, since that run wrote the top's rows of
  `runs/signoff.csv`).

Since c400494 the flow has changed only in steps of the top (the one
change to a shared script, `global_route.tcl`, calls a step of the top
alone), so a clean `make signoff` at this commit should rebuild that
channel at 8 threads; it has not yet been run. A pass of commit a4031f9 was started and stopped in its
channel's ECO when the scan inputs' delay cells came in.

Closed since the third pass (`runs/trials_closure.rst`, `runs/signoff.rst`,
`runs/checks.rst`):

- The top's antenna rounds converge: the stream arbiter and packer region
  and the FIFO's read-cone region now stand between the channels'
  interface regions and the FIFO, which faces south onto them, so no band
  stream crosses the SRAM; the FIFO's blockage and row cuts move with it,
  and the packer's pattern reads odb's escaped names, so the packed word's
  data mux is in the stream region. Trial F: first detailed route 0
  violations, antenna rounds of 210, 9 and 3 nets, each reroute
  converged, none left.
- Top shift hold: a delay cell beside each of the 16 channel scan inputs
  (the flow times the scan inputs in the functional mode only, where
  their hold is false; -0.031 ns before, met after).
- Top timing, clocks and electrical (trial F sign-off: setup +0.198 ns,
  hold +0.046 ns, port skew 0.300 ns, clock-pin slew 66.5 ps, no pin over
  a limit), IR 0.571%; their pending rows are removed.
- Flat timing meets both clocks in both modes at both corners; the check
  now counts a driver whose net has no other pin apart, as it does dummy
  loads (a buffer left without a load by repair in the channel).
- The top's own checks on trial F's build: scan (18 chains), latency on
  netlists, four-state outputs, TopMetal2, clock slew pass.
- Earlier: channel timing, clocks and electrical; channel faults found by
  sign-off (ports on their own nets, input nets left alone by repair, ECO
  electrical repair); the channel's detailed route; bus copies; the pin
  row with no overflow; per-layer R and C per level; stage margins per
  level; flat timing's budgets; the targets' starting utilization;
  hand-off views (`runs/handoff.rst`, second pass); the flow manual.
- CI (`.ci/run`, `make test`): 11 passed, 0 failed in a fresh clone with
  an empty HOME at commits c2b2b3f (12 min), 293db91 (10 min) and be7095a
  (10 min); the later commits change records, README and the wording of
  pending rows only.

Open:

- One `make signoff` from a clean checkout that builds both levels of the
  current flow, signs both off and runs every own check on that build.
  Its rows in `signoff/pending` and `runs/signoff.csv` are set from trial
  F and the third pass, whose flow it repeats.
- RC correlation misses 5% at both levels (channel 63 of 500, top 254 of
  500). Three attempts (the platform's table, one fitted table, a table
  for each level) leave it open: a per-layer table cannot follow each
  net's coupling, 40% to 60% of the extracted capacitance.
- Stage margins: the top's placement row for the path delay group fails
  (stage +3.099 ns, sign-off +0.634 ns, floor +2.299 ns), as on the second
  pass. Traced on trial F: 2.411 ns of the 2.465 ns is the channel's
  clock-to-`scan_out` arc (2.708 ns at placement with ideal clocks,
  5.119 ns at sign-off), by its size the channel's own insertion delay; the margin table does not allow for it yet.
- The integration notes carry trial F's figures; they and release 1.0
  wait for that pass, whose figures `make integration-figures` collects
  (`doc/integration.rst`). `make handoff` ran on
  trial F's build: every view and both manifests, the views within
  0.167 ns of the routed levels at all three corners
  (`runs/handoff.rst`).

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, synthesizes the top, takes the channel through global placement,
checks the placed channel for unconstrained endpoints and unmatched
constraints in both modes, runs `signoff run --early` on both levels, and
holds the placed channel to the floorplan and scan targets
(`flow/check_targets.py`) and its bad variants.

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
- SymbiYosys with yices and ABC for the mutant proofs (`make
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
