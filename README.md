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

<img src="runs/ddc_channel_place.png" width="300" alt="placed ddc_channel">

The placed channel: SRAM rows A, B and C in the west part, the lane channel
between rows A and B, the east spine and the southern part (power grid
drawn over the cells).

## Targets and results

Figures come from the runs in `runs/`. Each row names its commit; the RTL
has not changed since commit 4d1ecf1.

| target | limit | result | run |
|---|---|---|---|
| sample clock, slow corner with 5% OCV, channel | 8.333 ns, slack >= 0 | +0.144 ns after placement (ideal clock), commit d527a25 | `runs/channel_place.rst` |
| sample clock, slow corner, top | 8.333 ns, slack >= 0 | -0.183 ns after placement (ideal clock, estimated channel views), commit cd0d035 | `runs/top_place.rst` |
| register clock, top | 20 ns, slack >= 0 | not yet reported | |
| 120 MHz and 50 MHz met flat | slack >= 0 | not run | |
| sequencer event to mixer output | at most 11 cycles, equal in all channels | 10 edges in all four channels and both bands for set frequency, set phase, apply and load accumulator on the RTL (`make check-latency`, commit 87703f9); outputs bit-exact against the model after each command (top testbench, `+test=command`, commit d527a25) | `doc/checks.rst` |
| filter bank busy (bench figure) | at most 54 of 64 | 48.00 in both testbenches' workload runs (commit d527a25) | `signoff --only bench` |
| static IR drop | 1.5% per level, 3% in all | not run | |
| RC correlation, 500 worst paths | within 5% | not run | |
| stage margins | no group worse than a stage's slack less its margin | not run | |
| channel cells (estimate) | about 17,000 | 40,217 logic cells, 4,377 flip-flops at LANES = 2 (53,769 at LANES = 4), commit 78257de | `runs/synthesis_lanes.rst` |
| top cells (estimate) and flip-flops | about 9,000, at most 2,300 flip-flops | 8,883 logic cells, 2,138 flip-flops, commit 78257de | `runs/synthesis_lanes.rst` |
| channel macro area | at least 285,000 um2 | 285,338 um2 (four SRAMs, from their LEF) | |
| scan chains | 4 per channel, 2 at the top, at most 1,200 flops | 1,095 at most in the channel (commit d527a25), 1,069 at the top (commit cd0d035) | `runs/channel_place.rst` |
| outlines at 52% (fixed at RTL freeze) | top 2:1 | channel 1286.88 x 1357.02 um, top 5329.44 x 2680.02 um (dies), commit d527a25 | `runs/synthesis_lanes.rst` |

## Status

The design is not signed off. No level has been routed, and no complete
`signoff run` has been made.

Closed:

- Specification (`doc/specification.rst`), interface manual
  (`doc/interface.rst`) and design review table (`doc/design_review.rst`).
- Bit-accurate reference model (`model/`) and the test cases it writes
  (`tests/cases/`).
- Full RTL of both levels (`rtl/`), LANES = 2.
- Channel (7 runs) and top (12 runs) testbenches. `signoff run --only
  lock,design,bench,coverage,mutants` passes at both levels on commit
  d527a25: lines and branches above 99% at both levels, mutants caught 29
  of 30 and 20 of 20 (channel) and 29 of 30 and 19 of 20 (top). The three
  survivors change no output by analysis, which no proof has confirmed.
- Constraints by mode and level (`flow/sdc/`), sign-off configurations
  (`signoff/`), and the flow through detailed placement at both levels.
- The channel placed on its floorplan within the stage's target
  (+0.144 ns at commit d527a25, against -0.42 ns), and the top at
  -0.183 ns (commit cd0d035).
- CI (`.ci/run`, `make test`): 11 passed, 0 failed in 10 minutes, from a
  fresh clone of commit d527a25.

Open:

- Routability. Trial global routes overflow on both levels (channel
  8,572, top 20,791). Over an SRAM no vertical track is free, so every
  north-south net must take the east spine. Row C faces away from the
  lanes and the channel bus that use it, the lane cells spread into the
  southern part, and the top's cells crowd against the channels' north
  pins (top overflow 20,791 at commit cd0d035). A floorplan with row C facing north, placement groups for the
  lane channel and a coefficient band, and spine buffers cut the channel's
  trial overflow to about 2,100 in development runs, but its placed slack
  was not yet within the target, so it has not been adopted.
- Clock trees, routing, GDS, the channel's routed abstract, and a complete
  `signoff run` at both levels and flat.
- The project's own scripts (`make checks`, `doc/checks.rst`) are written
  and each fails on its bad input. On real data only the latency and
  unknown-output checks (RTL) and the scan shift (placed channel) have
  run, and passed. The rest wait for routed layouts. Icarus rejects the
  sine table's packed array parameter, so the four-state check simulates
  Yosys's elaboration of the RTL, not the RTL text itself.
- Coverage in CI from RTL freeze on (mutants run in CI already).
- The channel is 2.4 times its cell estimate, so the outlines are larger
  than the plan's.
- The locked planned sizes (`cells`) are 34,000 for the channel and 18,000
  for the top, twice the requirements' estimates of about 17,000 and
  9,000.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run --only lock,design,bench` at both levels, synthesizes
the top, takes the channel through global placement, checks the placed
channel for unconstrained endpoints and unmatched constraints in both
modes, runs `signoff run --early` on both levels, and holds the placed
channel to the floorplan and scan targets (`flow/check_targets.py`). The
flow stages are described in `doc/flow.rst`, for example:

    make LEVEL=ddc_channel place
    make LEVEL=ddc_top place

`build/` holds every result and is not committed.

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
