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

The routed channel of the second full pass from a clean checkout (commit
8b6ac36): SRAM rows A, B and C in the west part, the lane
channel between rows A and B, the east spine and the southern part;
Metal2 to Metal5 signal wires and the Metal5 and TopMetal1 grid.

## RTL freeze

The RTL was frozen at commit 4d1ecf1 with the first full pass and has
changed once since, at commit d72c338, for a failing gate-level
simulation of sign-off: from one of Verilator's random starts (seed 2) the
top's bench failed on both netlists, because the channel's configuration
registers and CIC combs, behind clock gates, saw no asserting edge of a
reset that was low from time zero and kept random values. Their gates are
now open while reset is asserted, as the register file's were
(Specification, Resets). The outlines are fixed from 52% utilization at the
first synthesis (commit 78257de): `ddc_channel` die 1286.88 x 1357.02 um
(core 1277.28 x 1349.46 um), `ddc_top` die 5329.44 x 2680.02 um (1.99:1).
A later RTL change needs a reason from a report, a review finding or a
failing test.

## Targets and results

Figures come from the runs in `runs/`, and each row names its run. The
second full pass ran `make signoff` from a clean checkout of commit
8b6ac36 in one go, with nothing stopped or resumed (`runs/signoff.rst`,
`runs/checks.rst`). Trials on copies of databases name their commits
(`runs/trials_placement_eco.rst`).

| target | limit | result | run |
|---|---|---|---|
| sample clock, channel, sign-off (slow, 5% OCV) | 8.333 ns, slack >= 0 | fails: -1.084 ns setup (4 of 8,995 endpoints, a CIC's carry chain), hold met (+0.071 ns), no recovery miss (second full pass). With the CIC regions and the ECO's new-net estimate of 7319f61, a trial on the channel alone met both: +0.235 ns setup, +0.051 ns hold (`--only slack,clocks,electrical`) | `runs/signoff.rst`, `runs/trials_placement_eco.rst` |
| sample clock, top | 8.333 ns, slack >= 0 | fails: -0.482 ns setup at slow (13 of 5,412 endpoints, a channel's bus inputs, then the FIFO's read data at -0.113 ns); hold met (+0.013 ns), shift mode met (second full pass) | `runs/signoff.rst` |
| register clock, top | 20 ns, slack >= 0 | +6.997 ns setup (slow), +0.089 ns hold (fast), second full pass | `runs/signoff.rst` |
| 120 MHz and 50 MHz met flat | slack >= 0 | fails: func setup -1.412 ns (a channel's CIC path) and hold -0.485 ns at slow, -0.170 ns at fast (sequencer and register inputs); shift setup +17.785 ns, hold -0.487 ns (`make check-flat-timing`, second full pass) | `runs/checks.rst` |
| sequencer event to mixer output | at most 11 cycles, equal in all channels | 10 edges in all four channels and both bands, for every command, on the RTL and on the final netlists (`make check-latency`, second full pass) | `runs/checks.rst` |
| filter bank busy (bench figure) | at most 54 of 64 | 48.00 in both testbenches (second full pass) | `runs/signoff.rst` |
| static IR drop | 1.5% per level, 3% in all | channel 0.108% (supplies ideal on its TopMetal1 pins); top fails: VDD 1.787% (21.4 mV) at the 54 supply points at the ends of the TopMetal2 straps, in the first row above the channels, whose VDD rail reaches no stripe; 1.90% in all (second full pass; the first read 0.932%). The row is removed in the floorplan of caad1de: a trial top built with it read VDD 0.310% (`--only ir`), not yet in a full run | `runs/signoff.rst`, `runs/trials_placement_eco.rst` |
| RC correlation, 500 worst paths | within 5% | fails at both levels: the global-route estimate with the kit's per-layer R and C reads a median of 44.8% (channel) and 61.6% (top) above OpenRCX, every path outside 5% (second full pass); the top's from the global route before the ECO, with no timing view of the channels | `runs/checks.rst` |
| stage margins | no group worse than a stage's slack less its margin | fails: channel 3 of 16 rows (clk_sample setup before detailed route), top 3 of 28 (second full pass) | `runs/checks.rst` |
| layout rules and LVS | no marker, every pin matched | channel: drc 0 markers, lvs 11 of 11; top: drc 0 markers, lvs 11 of 11, the channels and the FIFO's SRAM as black boxes (second full pass) | `runs/signoff.rst` |
| gate-level simulation | every run, random starts and all ones | every run on the synthesis and final netlists (items: channel 14 of 14, top 24 of 24; second full pass) | `runs/signoff.rst` |
| coverage | 90% of lines and branches | channel 100% lines, 99.6% branches; top 100% and 100% (second full pass); in CI from commit b7f93dd | `runs/signoff.rst` |
| mutants | the limits of `[mutants]` | channel 93.3% (28 of 30; control 100%), top 96.7% (control 95%), second full pass. The four survivors (channel 2 and 15, top 22 and 102) change no output of their unit: `make check-mutants-equivalent` proves each, and fails on a nearby mutation of each (0bbfaf6) | `runs/signoff.rst`, `doc/checks.rst` |
| channel cells (estimate) | about 17,000 | 40,283 logic cells, 4,377 flip-flops at LANES = 2 (second full pass); 53,769 at LANES = 4 (78257de) | `runs/synthesis_lanes.rst` |
| top cells (estimate) and flip-flops | about 9,000, at most 2,300 flip-flops | 8,881 logic cells, 2,138 flip-flops (second full pass) | `runs/signoff.rst` |
| channel macro area | at least 285,000 um2 | 285,338 um2 (four SRAMs, from their LEF) | |
| scan chains | 4 per channel, 2 at the top, at most 1,200 flops | every one of the top's 18 chains (its 2 and the channels' 16) shifted on the final netlists, up to 1,095 flops (`make check-scan`, second full pass) | `runs/checks.rst` |
| outlines at 52% | top 2:1 | fixed at RTL freeze (above) | `runs/synthesis_lanes.rst` |

## Status

No level is signed off. The second full pass ran `make signoff` from a
clean checkout of commit 8b6ac36 end to end in one go: both levels to GDS,
a complete `signoff run` of each, and the project's checks on that build
(`runs/signoff.rst`, `runs/checks.rst`). Channel: SIGNOFF OPEN, 26 passed,
open slack, clocks and electrical. Top: SIGNOFF FAIL, 24 passed, failed ir
(VDD 1.787%) and record (its slack and exception figures moved, since
renewed with `--record`), open slack, clocks, electrical and levels (the
channel's OPEN). Every miss stands in `signoff/pending` with its figure.

Commits after 8b6ac36 change the flow and the checks, and are not in that
pass: the CIC regions, the global placement's handling of the inputs and
the ECO's new-net estimate (7319f61, tried on the channel: sign-off setup
and hold met), the mutant proofs (2cb1653, 0bbfaf6), and the removed first
row above the channels (caad1de; a trial top read VDD 0.310%, `--only ir`).

Closed:

- Specification (`doc/specification.rst`), interface manual
  (`doc/interface.rst`) and design review table (`doc/design_review.rst`).
- Bit-accurate reference model (`model/`) and the test cases it writes
  (`tests/cases/`).
- Full RTL of both levels (`rtl/`), LANES = 2, frozen (above; changed
  once since, at d72c338, for a failing gate-level simulation).
- Channel (7 runs) and top (12 runs) testbenches: bench, coverage and
  mutants pass at both levels in the second full pass (lines 100%,
  branches 99.6% and 100%, mutants 93.3% and 96.7%, control mutants
  100% and 95%). Every survivor (channel 2 and 15, top 22 and 102) is
  proved to change no output of its unit (`make check-mutants-equivalent`,
  `doc/checks.rst`); survivor 22 only under the channel bus rule of the
  interface manual, which the proof assumes of the top.
- Gate-level simulation from Verilator's random starts and all ones:
  every run passes on both netlists (sign-off items: channel 14 of 14, top
  24 of 24).
- Flow stages from synthesis to GDS and the routed abstract
  (`doc/flow.rst`), run end to end from a clean checkout by `make
  signoff`: rows cut at the macros, clock tree with the SRAMs' clocks
  joined above their registers' leaves, the output FIFO clocked ahead of
  its read registers (checked at every timing report of the top), the
  top's register clock balanced to the sample clock, global route without
  overflow at both levels in that pass (the top lets up to 10 through in
  the channels' pin rows), detailed route with antenna rounds, an ECO
  round on the routed database, final database, GDS, abstract views one
  corner a session.
- In the second full pass: drc 0 markers and lvs 11 of 11 at both levels,
  routing with 0 router violations, antenna, equivalence, RTL match,
  structure, crossings, power (channel 61.22 mW, top 268.04 mW), channel
  IR drop (0.108%), sdc, constrained and exceptions pass at both levels;
  the top's hold and shift mode are met.
- Own checks on that build (`runs/checks.rst`): scan shift through all 18
  top chains and the channel's 4 on the final netlists, latency of every
  command (10 edges in all channels and bands) on the RTL and the final
  netlists, TopMetal2 spacing (TM2.bR) on the top's GDS, four-state
  outputs after reset, and clock-pin slew (no limit of the project's own)
  pass.
- CI (`.ci/run`, `make test`): 11 passed, 0 failed in a fresh clone with
  an empty HOME at commit caad1de (later commits change README, runs/ and
  `signoff/pending` only).

Open:

- Channel sign-off (`signoff/pending`): setup -1.084 ns at slow (4
  endpoints, the CIC's carry chain from its integrators to its combs,
  whose high bits had followed the output registers 1,200 um north); 3
  slew and 3 capacitance misses at slow (coefficient SRAM pins and
  `coef_word` registers); port skew 0.619 ns against 0.5 ns and
  clock-pin slew 190.5 ps against 150 ps on 22 pins. The trial of 7319f61
  leaves one SRAM data pin over its slew limit, the port skew of one
  register (0.678 ns) and three clock pins over 150 ps.
- Top sign-off (`signoff/pending`): setup -0.482 ns at slow (a channel's
  bus inputs, the FIFO's read data, the packer); VDD drop 1.787% (the
  removed row of caad1de read 0.310% in a trial); 39 slew
  and 45 capacitance misses at slow (diodes beside the channels' inputs,
  long top nets sized by an ECO that gave its new nets no wire, the FIFO's
  address pins); the lockup latch's clock-pin slew (355 ps).
- The ECO's new nets now get a placement estimate, but a net on a resized
  cell then loses its extracted parasitics, so the round's repair reads
  paths that it has not made worse as worse (runs/trials_placement_eco.rst).
- The top's global route on the trial channel's abstract overflowed at 28
  edges in the channels' north pin row (10 let through), so that row has
  almost no margin. An output FIFO region at the top stopped the placer
  (RSZ-2008) and is not kept.
- Own checks that fail in the second full pass (`runs/checks.rst`, rows in
  `signoff/pending`): flat timing (func setup -1.412 ns, hold -0.485 ns at slow and -0.170 ns at fast, input hold paths that sign-off meets, not yet traced), stage margins (channel 3 of 16, top 3 of 28), RC correlation (channel median +44.8%, top +61.6%; the fitted table is not yet read by the flow) and targets (the final channel fills 59.15% of its core against the checker's 51% to 56%, which is set for the placed netlist).
- The own RC check at the top reads no timing view of the channels.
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
- SymbiYosys with yices and ABC for the mutant proofs (`make
  check-mutants-equivalent`).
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
