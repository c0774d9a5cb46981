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

The routed channel of the first full pass from a clean checkout (stages
of commit d72c338): SRAM rows A, B and C in the west part, the lane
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

Figures come from the runs in `runs/`, and each row names its commit. The
first full pass from a clean checkout ran `make signoff` on commit d72c338,
resumed twice in the same checkout after fixes to the top's stages (its
figures: channel stages of d72c338, top stages from the clock tree and the
configuration of 00c1033; `runs/signoff.rst` gives the sequence).

| target | limit | result | run |
|---|---|---|---|
| sample clock, channel, sign-off (slow, 5% OCV) | 8.333 ns, slack >= 0 | fails: -1.220 ns setup (6 of 8,995 endpoints), hold met (+0.071 ns), no recovery miss: first full pass (channel stages of d72c338). A trial of the corner-scaled ECO (a0238c1) on the earlier channel of ecdf2f3 read -0.159 ns, one on this channel -1.336 ns at the final stage | `runs/signoff.rst`, `runs/trials_eco_clock.rst` |
| sample clock, top | 8.333 ns, slack >= 0 | fails: -0.721 ns setup (27 of 5,411 endpoints, the FIFO's read data) and -2.963 ns hold (a lockup latch's scan path into clk_sample) at slow, shift-mode hold -2.947 ns: first full pass (00c1033). A trial of the register clock balance (4d9e9b6) read hold -0.083 ns in both modes | `runs/signoff.rst`, `runs/trials_eco_clock.rst` |
| register clock, top | 20 ns, slack >= 0 | +8.003 ns setup (slow), +0.132 ns hold (fast), first full pass | `runs/signoff.rst` |
| 120 MHz and 50 MHz met flat | slack >= 0 | fails: func setup -1.546 ns, hold -3.020 ns at slow; shift setup -2.574 ns, hold -3.016 ns (`make check-flat-timing` on the sign-off outputs of the first full pass) | `runs/checks.rst` |
| sequencer event to mixer output | at most 11 cycles, equal in all channels | 10 edges in all four channels and both bands, for every command, on the RTL and on the final netlists (`make check-latency`, first full pass) | `runs/checks.rst` |
| filter bank busy (bench figure) | at most 54 of 64 | 48.00 in both testbenches (first full pass) | `runs/signoff.rst` |
| static IR drop | 1.5% per level, 3% in all | channel 0.108% (supplies ideal on its TopMetal1 pins); top VDD 0.932% (11.2 mV) at the 54 supply points at the ends of the TopMetal2 straps; 1.04% in all, passes (first full pass) | `runs/signoff.rst` |
| RC correlation, 500 worst paths | within 5% | channel: fails, the global-route estimate reads a median of 44.8% above OpenRCX (first full pass); top: fails, 1,331 of 1,331 paths outside 5%, median 66.7% above OpenRCX (11.6% to 3,511%; the worst `scan_in[8]` to a diode beside a channel input, 4.207 ns against 0.117 ns), from the global route before the ECO, with no timing view of the channels (first full pass) | `runs/checks.rst` |
| stage margins | no group worse than a stage's slack less its margin | fails at both levels: channel 6 of 16 rows, top 10 of 28 (first full pass) | `runs/checks.rst` |
| layout rules and LVS | no marker, every pin matched | channel: drc 0 markers, lvs 11 of 11; top: drc 0 markers, lvs 11 of 11, the channels and the FIFO's SRAM as black boxes (first full pass) | `runs/signoff.rst` |
| gate-level simulation | every run, random starts and all ones | every run on the synthesis and final netlists (items: channel 14 of 14, top 24 of 24; first full pass; the top failed 16 of 24 before the RTL change of d72c338) | `runs/signoff.rst` |
| coverage | 90% of lines and branches | channel 100% lines, 99.6% branches; top 100% and 100% (first full pass); in CI from commit b7f93dd | `runs/signoff.rst` |
| channel cells (estimate) | about 17,000 | 40,283 logic cells, 4,377 flip-flops at LANES = 2 (first full pass); 53,769 at LANES = 4 (78257de) | `runs/synthesis_lanes.rst` |
| top cells (estimate) and flip-flops | about 9,000, at most 2,300 flip-flops | 8,881 logic cells, 2,138 flip-flops (first full pass) | `runs/signoff.rst` |
| channel macro area | at least 285,000 um2 | 285,338 um2 (four SRAMs, from their LEF) | |
| scan chains | 4 per channel, 2 at the top, at most 1,200 flops | every one of the top's 18 chains (its 2 and the channels' 16) shifted on the final netlists, up to 1,095 flops (`make check-scan`, first full pass) | `runs/checks.rst` |
| outlines at 52% | top 2:1 | fixed at RTL freeze (above) | `runs/synthesis_lanes.rst` |

## Status

No level is signed off. The first full pass from a clean checkout took
both levels to GDS and through a complete `signoff run` with the
project's checks on that build (`runs/signoff.rst`, `runs/checks.rst`):
`make signoff` on commit d72c338 stopped twice at the top's stages and
was resumed in the same checkout after each fix (flow of commit 00c1033).
Channel: SIGNOFF FAIL, 25 passed, failed record (its setup figure moved,
since renewed), open slack, clocks and electrical. Top: SIGNOFF FAIL, 23
passed, failed gatesim and ir on pending rows that nothing failed under
any more (both rows removed since), levels (the channel's FAIL) and
record (renewed since), open slack, clocks and electrical. Every miss
stands in `signoff/pending` with its figure. Later commits (a0238c1,
4d9e9b6) change the ECO and the top's clocks and constraints, tried on
copies of earlier databases (`runs/trials_eco_clock.rst`) and not yet in
a full run.

Closed:

- Specification (`doc/specification.rst`), interface manual
  (`doc/interface.rst`) and design review table (`doc/design_review.rst`).
- Bit-accurate reference model (`model/`) and the test cases it writes
  (`tests/cases/`).
- Full RTL of both levels (`rtl/`), LANES = 2, frozen (above; changed
  once since, at d72c338, for a failing gate-level simulation).
- Channel (7 runs) and top (12 runs) testbenches: bench, coverage and
  mutants pass at both levels in the first full pass (lines 100%,
  branches 99.6% and 100%, mutants 96.7% at both levels, control
  mutants 100% and 95%). Survivors: 22 and 102 in the top run, which
  change no output by analysis (no proof has confirmed that), and 15 in
  the channel run (`u_lane_q.sum_first` is never reset), not yet
  analysed and with no better test yet.
- Gate-level simulation from Verilator's random starts and all ones:
  every run passes on both netlists (sign-off items: channel 14 of 14, top
  24 of 24).
- Flow stages from synthesis to GDS and the routed abstract
  (`doc/flow.rst`), run from a clean checkout by `make signoff`: rows cut
  at the macros, clock tree with the SRAMs' clocks joined above their
  registers' leaves, the output FIFO clocked ahead of its read registers
  (checked at every timing report of the top), global route without
  overflow at both levels in that pass (the top lets up to 10 through in
  the channels' pin rows), detailed route with antenna rounds, an ECO
  round on the routed database, final database, GDS, abstract views one
  corner a session.
- In the first full pass: drc 0 markers and lvs 11 of 11 at both levels,
  routing with 0 router violations, antenna, equivalence, RTL match,
  structure, crossings, power (channel 61.21 mW, top 267.83 mW), IR drop
  (channel 0.108%, top 0.932% at the straps' ends), sdc, constrained and
  exceptions pass at both levels.
- Own checks on that build (`runs/checks.rst`): scan shift through all 18 top chains and the channel's 4 on the final netlists, latency of every command (10 edges in all channels and bands) on the RTL and the final netlists, TopMetal2 spacing (TM2.bR) on the top's GDS, four-state outputs after reset, and clock-pin slew (no limit of the project's own) pass.
- CI (`.ci/run`, `make test`): 11 passed, 0 failed in a fresh clone with
  an empty HOME at commit 36dfc79 (later commits change README and runs/
  only).

Open:

- Channel sign-off (`signoff/pending`): setup -1.220 ns at slow (6
  endpoints, the CIC comb's partial sums), after an ECO round on nominal
  parasitics that made the worst path slower (-0.296 to -1.045 ns at the
  flow's final stage); 7 slew and 3 capacitance misses at slow; port
  skew 0.597 ns against 0.5 ns and clock-pin slew 190.5 ps against 150
  ps on 22 pins. The corner-scaled ECO (a0238c1) read -0.159 ns in a
  trial on the earlier channel (a second round -0.099 ns), but on the
  channel of the first full pass its round also made the worst path
  slower (-0.806 to -1.336 ns at the final stage).
- Top sign-off (`signoff/pending`): setup -0.721 ns at slow (the FIFO's
  read data, 27 endpoints), func hold -2.963 ns on the lockup latch's
  scan path, and in shift recovery, hold and output-hold misses with the
  clk_reg and clk_sample trees 3.36 ns apart under one test clock; 29
  slew and 55 capacitance misses at slow (long top nets, diodes beside
  the channels' inputs, the FIFO's address pins); the lockup latch's
  clock-pin slew (287 ps). The register clock balance and crossing
  constraints of 4d9e9b6 cleared the hold, recovery, output-hold and
  shift skew misses in a trial; not yet in a full run.
- The ECO times the nets that it makes with no parasitics, so the
  buffers it adds can come out too small (the top's electrical misses
  and its setup in the trial). Estimating those nets is the next step;
  OpenSTA drops every estimate when a SPEF is read after it, so the
  estimate has to go into the SPEF.
- Own checks that fail in the first full pass (`runs/checks.rst`, rows in
  `signoff/pending`): flat timing (func setup -1.546 ns, hold -3.020 ns at
  slow), stage margins (channel 6 of 16 rows, top 10 of 28), RC
  correlation (channel median +44.8%; top median +66.7%) and targets
  (utilization, below).
- The final channel fills 59.16% of its core against the target
  checker's range of 51% to 56%, which is set for the placed netlist.
- `make signoff` has not yet run end to end in one go: in the first full
  pass it was resumed twice after fixes, and the two sign-off runs and
  the checks ran side by side by the same commands, with `--out
  build/so/LEVEL`, which saved time.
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
