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

The routed channel of the third full pass from a clean checkout (commit
c400494), signed off: SRAM rows A, B and C in the west part, the lane
channel between rows A and B, the east spine and the southern part;
Metal2 to Metal5 signal wires and the Metal5 and TopMetal1 grid.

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
beside it on that pass's channel (`runs/signoff.rst`, `runs/checks.rst`).
The pass had not yet finished the top; top figures are the second full
pass's (commit 8b6ac36) unless a row names a later run.

| target | limit | result | run |
|---|---|---|---|
| sample clock, channel, sign-off (slow, 5% OCV) | 8.333 ns, slack >= 0 | met: setup +0.358 ns, hold +0.046 ns, shift met (third pass; second pass -1.084 ns) | `runs/signoff.rst` |
| sample clock, top | 8.333 ns, slack >= 0 | second pass: -0.482 ns setup (the bus inputs of the far channel, answered by the bus copies), hold +0.013 ns. Third pass at global route: +0.481 ns setup, -0.096 ns hold (left to the ECO), no overflow | `runs/signoff.rst` |
| register clock, top | 20 ns, slack >= 0 | +6.997 ns setup, +0.089 ns hold (second full pass) | `runs/signoff.rst` |
| 120 MHz and 50 MHz met flat | slack >= 0 | not run on the current flow; on the second pass's build, with the budgets referred as sign-off refers them: func setup -1.412 ns (the channel's CIC path, since met), -1.155 ns (the single bus register set, since replaced), hold +0.092 ns at slow, +0.013 ns at fast | `runs/flat_timing.rst` |
| sequencer event to mixer output | at most 11 cycles, equal in all channels | 10 edges in all four channels and both bands, RTL and final netlists (second full pass) | `runs/checks.rst` |
| filter bank busy (bench figure) | at most 54 of 64 | 48.00 in both testbenches | `runs/signoff.rst` |
| static IR drop | 1.5% per level, 3% in all | channel 0.082% (third pass); top VDD 1.787% on the second pass, 0.310% on a trial top without the first row above the channels (`--only ir`); the current floorplan removes three rows | `runs/signoff.rst`, `runs/trials_placement_eco.rst` |
| RC correlation, 500 worst paths | within 5% | fails: channel 63 of 500 outside (median +1.14%, third pass) with its own table; top 197 outside (median +0.67%) with its own table on the second pass's top | `runs/checks.rst`, `runs/rc_correlation.rst` |
| stage margins | no group worse than a stage's slack less its margin | channel 16 of 16 rows pass (third pass); top 1 of 28 rows failed on the second pass | `runs/checks.rst`, `runs/stage_margins.rst` |
| starting utilization | 52% | 51.96% (channel, third pass); the final channel fills 59.34% | `runs/checks.rst`, `runs/stage_margins.rst` |
| global route, channel pin row | no overflow | none at both levels and no allowance in the flow (third pass) | `runs/signoff.rst` |
| layout rules and LVS | no marker, every pin matched | channel drc 0 markers, lvs 11 of 11 (third pass); top the same on the second pass | `runs/signoff.rst` |
| gate-level simulation | every run, random starts and all ones | channel 14 of 14 (third pass), top 24 of 24 (second pass) | `runs/signoff.rst` |
| coverage | 90% of lines and branches | channel 100% / 99.6% (third pass), top 100% / 100% (second pass; 3 of 3 at 86eddba) | `runs/signoff.rst` |
| mutants | the limits of `[mutants]` | channel 96.7% (third pass), top 96.7% (second pass; 2 of 2 at 86eddba, survivors 23 and 102). `make check-mutants-equivalent` proves the survivors equivalent (0 of 3 units failed at 35f82fe) | `runs/signoff.rst`, `doc/checks.rst` |
| planned cells | 49,000 channel, 9,000 top, bar 1.5 times | channel 48,892 cells at synthesis, 40,285 of them logic cells (sign-off's size check, third pass); top 9,659 at its first synthesis | `doc/specification.rst` |
| die area | 1,746,322 and 14,283,006 um2 | the frozen outlines, equal to the goals | `flow/scripts/outline.py` |
| scan chains | 4 per channel, 2 at the top, at most 1,200 flops | channel 4 chains of up to 1,095 flops shifted on the final netlist (third pass); all 18 of the top's chains on the second pass | `runs/checks.rst` |

## Status

`ddc_channel` is signed off: the complete `signoff run` on the channel of
the third full pass (commit c400494) gave SIGNOFF PASS, 29 passed, with
lock, frozen, rebuilt, levels and faults not applicable. That run was made
beside the pass on the pass's own channel; the pass was stopped before
its own sign-off step. `ddc_top` is not signed off: the pass stopped in
the top's first antenna round, whose detailed route after 465 diodes did
not converge (685 violations at its seventeenth iteration, 2,133 at its
eighteenth).

Closed since the second pass (figures in `runs/signoff.rst`,
`runs/checks.rst`, `runs/trials_closure.rst` and the records named):

- Channel timing, clocks and electrical: setup -1.084 to +0.358 ns, port
  registers' spread 0.619 to 0.271 ns, clock-pin slew 190 to 67 ps, no pin
  over its slew or capacitance limit (third pass, sign-off).
- Channel faults found by sign-off on the channel of 35f82fe and fixed:
  the spine pass now keeps each port on the net of its name (write_verilog
  had written `scan_out` as a second driver and a loop); setup and hold
  repair leave each input port's own net alone (a delay cell 155 um from
  its pin broke the antenna rule); the ECO repairs slew and capacitance
  with the stage's reserve and buffers an SRAM output beside its pin.
- Detailed routing of the channel converges: global placement holds 40%
  of the spine's north end with fixed filler cells, removed after it
  (third pass: 0 violations, 2,286,378 um).
- Bus copies for the far channels (RTL, reviewed; bench, coverage and
  mutants pass).
- Pin row: the channel's north pins spread over 630 um in the order of the
  top's registers, three rows above the channels free of cells, each
  channel's input registers in a region above them, and the top's
  overflow allowance removed; no overflow at global route in the third
  pass.
- Top output path: the stream arbiter and packer (the packed word's data
  mux included) in a region above the channels' interface registers, the
  FIFO's read cone in a region above that, and the FIFO above both with
  its pins facing south, so that no band stream crosses the SRAM (trial
  top on the third pass's channel, `runs/trials_closure.rst`: detailed routing 0
  violations, antenna rounds 207, 11, 2 and 1 nets, each reroute
  converged).
- Per-layer R and C fitted for each level on that level's own global-route
  lengths, and read at every estimating stage.
- Stage margins derived from four runs, and each stage repairs setup to
  its level's margin; the channel passes all 16 rows.
- Flat timing refers the port budgets as sign-off does.
- Targets: the starting utilization is held to 52%, the final figure and
  its growth by cause are reported.
- Hand-off views (`make handoff`) with a manifest, checked on the second
  pass's build (`runs/handoff.rst`). Integration notes
  (`doc/integration.rst`, second pass figures). Flow manual (`doc/flow.rst`).
- CI (`.ci/run`, `make test`): 11 passed, 0 failed in a fresh clone with
  an empty HOME at commit 61d501a (10 min); the later commits change
  records and README only.

Open:

- The top: its antenna rounds after detailed routing (316 nets in the
  first round of the third pass, against 193 on the second pass). The
  router's run after the diodes did not converge, because the repaired
  band-stream nets cross the output FIFO's SRAM from the channels' side to
  the stream arbiter and packer above it and no longer find room over its
  grid; an antenna repair at global route instead left the router at
  8 to 29 violations over 50 iterations (`runs/trials_closure.rst`). Then its
  ECO, sign-off and the own checks that need it (flat timing, latency on
  netlists, TopMetal2, the top's scan chains, its RC correlation, margins
  and clock slew). Its rows in `signoff/pending` still hold the second
  pass's figures.
- RC correlation misses 5% at both levels (channel 63 of 500). Three
  attempts (the platform's table, one fitted table, a table for each
  level) leave it open: a per-layer table cannot follow each net's
  coupling, 40% to 60% of the extracted capacitance.
- `make signoff` has not yet run to its end in one go on the current flow,
  so no single build holds both levels' sign-off and every own check.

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
