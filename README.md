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

The routed channel (second pass, commit ecdf2f3): SRAM rows A, B and C in
the west part, the lane channel between rows A and B, the east spine and
the southern part; Metal2 to Metal5 signal wires and the Metal5 and
TopMetal1 grid.

## RTL freeze

The RTL is frozen at commit 4d1ecf1 (`rtl/`, unchanged since), declared
with the first full pass. The full pass called for no RTL change: its
misses are in the flow (below). The outlines are fixed from 52%
utilization at the first synthesis (commit 78257de): `ddc_channel` die
1286.88 x 1357.02 um (core 1277.28 x 1349.46 um), `ddc_top` die
5329.44 x 2680.02 um (1.99:1). A later RTL change needs a reason from a
report, a review finding or a failing test.

## Targets and results

Figures come from the runs in `runs/`, and each row names its commit.

| target | limit | result | run |
|---|---|---|---|
| sample clock, channel, sign-off (slow, 5% OCV) | 8.333 ns, slack >= 0 | -0.468 ns setup (9 of 8,995 endpoints), -0.038 ns recovery, hold met (+0.066 ns): complete sign-off run of the channel after one ECO round, commit 50ee8b9 (before the ECO, ecdf2f3: -1.654 ns, hold -0.092 ns) | `runs/signoff.rst` |
| sample clock, top | 8.333 ns, slack >= 0 | -2.677 ns setup (177 of 5,413 endpoints) and -3.452 ns hold (a lockup latch's scan path into clk_sample) at slow: complete sign-off run of the top, commit 6320a3b on the channel of 50ee8b9 | `runs/signoff.rst` |
| register clock, top | 20 ns, slack >= 0 | +7.185 ns setup, +0.119 ns hold (sign-off, commit 6320a3b) | `runs/signoff.rst` |
| 120 MHz and 50 MHz met flat | slack >= 0 | fails: func setup -2.788 ns, hold -3.512 ns at slow (`make check-flat-timing` on the sign-off outputs of 50ee8b9 and 6320a3b) | `runs/checks.rst` |
| sequencer event to mixer output | at most 11 cycles, equal in all channels | 10 edges in all four channels and both bands, for every command, on the RTL and on the final netlists (`make check-latency`, channel 50ee8b9, top 6320a3b) | `runs/checks.rst` |
| filter bank busy (bench figure) | at most 54 of 64 | 48.00 in both testbenches (sign-off, commit ecdf2f3) | `runs/signoff.rst` |
| static IR drop | 1.5% per level, 3% in all | channel 0.118% (sign-off, supplies ideal on its TopMetal1 pins, commit 50ee8b9); top VDD 1.708%, fails (supplies at the ends of the TopMetal2 straps, commit 6320a3b) | `runs/signoff.rst` |
| RC correlation, 500 worst paths | within 5% | channel: fails, the global-route estimate reads a median of 39.7% above OpenRCX (channel of 50ee8b9); top: fails, median 94.7% above OpenRCX, from the global route before the ECO (6320a3b) | `runs/checks.rst` |
| stage margins | no group worse than a stage's slack less its margin | fails at both levels: channel 6 of 16 rows (50ee8b9), top 15 of 28 (6320a3b) | `runs/checks.rst` |
| layout rules and LVS | no marker, every pin matched | channel: drc 0 markers, lvs 11 of 11 (commits ecdf2f3 and 50ee8b9; the first pass, ff409f5, failed both); top: drc 0 markers, lvs 11 of 11, the channels and the FIFO's SRAM as black boxes (6320a3b) | `runs/signoff.rst` |
| coverage | 90% of lines and branches | channel 100% lines, 99.6% branches (sign-off, ecdf2f3); top 100% and 100% (`signoff --only`, commit d527a25); in CI from commit b7f93dd | `runs/signoff.rst` |
| channel cells (estimate) | about 17,000 | 40,213 logic cells, 4,377 flip-flops at LANES = 2 (sign-off, ecdf2f3); 53,769 at LANES = 4 (78257de) | `runs/synthesis_lanes.rst` |
| top cells (estimate) and flip-flops | about 9,000, at most 2,300 flip-flops | 8,883 logic cells, 2,138 flip-flops, commit 78257de | `runs/synthesis_lanes.rst` |
| channel macro area | at least 285,000 um2 | 285,338 um2 (four SRAMs, from their LEF) | |
| scan chains | 4 per channel, 2 at the top, at most 1,200 flops | every one of the top's 18 chains (its 2 and the channels' 16) shifted on the final netlists, up to 1,095 flops (`make check-scan`, channel 50ee8b9, top 6320a3b) | `runs/checks.rst` |
| outlines at 52% | top 2:1 | fixed at RTL freeze (above) | `runs/synthesis_lanes.rst` |

## Status

No level is signed off. Both levels have been taken to GDS and through a
complete `signoff run`, and the project's own checks have run on that
build: the channel (detailed route of commit ecdf2f3, one ECO round of
commit 50ee8b9) is SIGNOFF OPEN, failing slack, clocks and electrical;
the top (commit 6320a3b, on that channel) is SIGNOFF OPEN, failing gatesim,
ir, slack, clocks and electrical, with levels open. Every miss stands in
`signoff/pending` with its figure. The RTL is frozen (above). Figures name
their commits.

Closed:

- Specification (`doc/specification.rst`), interface manual
  (`doc/interface.rst`) and design review table (`doc/design_review.rst`).
- Bit-accurate reference model (`model/`) and the test cases it writes
  (`tests/cases/`).
- Full RTL of both levels (`rtl/`), LANES = 2, frozen (above).
- Channel (7 runs) and top (12 runs) testbenches: bench, coverage and
  mutants pass at both levels (lines 100%, branches 99.6% and 100%,
  mutants 29 of 30 and 20 of 20 (channel), 29 of 30 and 19 of 20 (top)).
  The three survivors change no output by analysis, which no proof has
  confirmed.
- Flow stages from synthesis to GDS and the routed abstract
  (`doc/flow.rst`): rows cut at the macros, clock tree with the SRAMs'
  clocks joined above their registers' leaves, the output FIFO clocked
  ahead of its read registers (checked at every timing report of the top),
  global route without overflow at the channel (at the top, at most 10
  in the channels' pin rows), detailed route with antenna rounds, an ECO
  round on the routed database, final database, GDS, abstract views one
  corner a session, and `make signoff`.
- The channel of commit ecdf2f3: routed with no router or antenna
  violation; sign-off's drc, lvs, equivalence, RTL match, gate-level
  simulation, crossings, IR drop, power and routing checks pass; its scan
  chains shift on the final netlist.
- The top of commit 6320a3b on the channel of commit 50ee8b9: routed
  with no router or antenna violation (`runs/top_route.rst`), GDS, and a
  complete sign-off run (`runs/signoff.rst`): lock, equivalence, RTL
  match, crossings, bench, coverage, mutants, power and routing pass.
- Own checks on that build (`runs/checks.rst`): scan shift through all
  18 top chains and the channel's 4 on the final netlists, latency of
  every command (10 edges in all channels and bands) on the final
  netlists, TopMetal2 spacing (TM2.bR) on the top's GDS, four-state
  outputs after reset, clock-pin slew (no limit of the project's own)
  pass.
- CI (`.ci/run`, `make test`), now with coverage.

Open:

- Channel timing and electrical rules (`signoff/pending`), after one ECO
  round (`runs/channel_eco.rst`): setup -0.468 ns and recovery -0.038 ns at
  slow, on nets that the round routed again after its repair (it reroutes
  every net on an SRAM pin or a port, which the router cannot read back);
  30 slew and 8 capacitance misses at the SRAM pins and coefficient
  drivers; the port registers' clock arrivals spread 0.95 ns against 0.5
  ns (the gated CIC registers come last) and one clock pin's slew is 219 ps
  against 150 ps.
- The flow's global-route estimate reads a median of 39.7% above OpenRCX
  (RC correlation fails); the fitted per-layer table
  (`flow/rc_table.tcl`) is committed but the flow does not read it yet.
- The top's sign-off misses (`signoff/pending`, `runs/signoff.rst`):
  setup -2.677 ns at slow (177 endpoints; the worst through a `buf_1` that
  the ECO added, see below), hold -3.452 ns on the lockup latch's clk_reg
  to clk_sample scan path in the functional mode (the flow's functional
  session leaves that path out; sign-off times it), and in shift mode
  hold, recovery and output-hold misses with the clk_reg and clk_sample
  trees 3.75 ns apart under the one test clock; 48 slew and 62
  capacitance misses at slow (the output FIFO's address pins, 2.75 ns);
  the lockup latch's clock-pin slew (263 ps); static VDD drop 1.708%
  against 1.5%; gate-level simulation fails 16 of 24 runs, with one of
  Verilator's random initial states (seed 2) on both netlists, not yet
  traced. The top passes drc (0 markers) and lvs (11 of 11).
- The ECO sizes the cells it adds with no parasitics for their nets
  (wire-load models), so an added cell can come out far too small: at
  the top it made setup worse (-0.428 to -2.009 ns at the final stage). It
  runs one round on nominal parasitics, where sign-off takes capacitance
  1.12 times at slow. Estimating the new nets, a second round and the
  corner scaling are the next steps.
- The top's global route lets through up to 10 overflow in the channels'
  pin rows (4 at commit 6320a3b), against the rule that detailed routing
  starts without overflow: the channels' north pins stand 1.1 um apart,
  closer than the global router's vertical capacity there. Spreading them
  needs the channel routed again.
- Flat timing fails (setup -2.788 ns, hold -3.512 ns at slow) and also
  counts 1,660 clock-tree dummy loads, whose outputs drive no net, as
  drivers without parasitics. Stage margins fail at both levels.
- The final channel fills 59.44% of its core against the target checker's
  range of 51% to 56%, which is set for the placed netlist.
- `make signoff` has not run end to end from a clean checkout in one go:
  the figures come from one build whose stamps kept the channel's stages
  up to detailed route from commit ecdf2f3 (the same scripts), with the
  channel's ECO onward at commit 50ee8b9 and the top's clock tree onward
  at commit 6320a3b.
- The own RC check at the top reads no timing view of the channels, and
  the top's global-route database it reads comes before the ECO.
- The channel is 2.4 times its cell estimate, so the outlines are larger
  than the plan's.
- The locked planned sizes (`cells`) are 34,000 for the channel and 18,000
  for the top, twice the requirements' estimates of about 17,000 and 9,000
  (rows under the project's keys in `signoff/pending`).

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

`make signoff` takes hours and is not part of CI. Each stage restarts from
the first stage whose inputs' content changed. The figures in `runs/` come
from runs at 8 threads; OpenROAD repeats a run exactly only at the same
thread count. `build/` holds every result and is not committed.

## Tools

- `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs a
  level off.
- OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, KLayout.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (cells and SRAMs), and the
  ihp-sg13g2 platform files of OpenROAD-flow-scripts in `$FLOW_HOME` for the
  per-layer R and C and the OpenRCX rules.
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
