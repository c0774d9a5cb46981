Integration
===========

``ddc_top`` is placed on the chip as one hard block of 5329.44 x 2680.02 um
on IHP SG13G2. It holds the four ``ddc_channel`` partitions, ``u_channel0``
to ``u_channel3`` from west to east, the output FIFO's SRAM and the logic
that they share. It has one 1.2 V supply, two functional clocks and a scan
mode.

The figures below come from the signing run of release 1.1, the fourth
rehearsal: ``make signoff`` from a clean clone of commit d1f0fd6, which
built both levels to GDS, and ``signoff run --release`` on that build,
which signed both off (SIGNOFF PASS, 30 checks at the channel and 31 at
the top; Sign-off runs, Fourth rehearsal). Every table names the run that made its
figures. ``make integration-figures`` collects them from a build and its
sign-off outputs into ``build/handoff/integration_figures.txt``.

Release 1.2
-----------

Release 1.2 adds one register, ``OVERRANGE`` at 0x343 and its page aliases
0x743, 0xB43 and 0xF43 (Interface manual, Register map and Overrange by
band), changes which ``clk_reg`` edges count for the register port
after a reset (Interface manual, Resets), and sets ``STATUS`` bit 3 for
refused writes alone, no longer for a write to ``BUSY``, ``TOTAL`` or
``MSTAT`` (Interface manual, Register map), by an ECO on the top's routed
layout (Physical design flow, Release 1.2 ECO). The ports, pins, outline,
supply, SRAMs, constraints and the channels are those of release 1.1, and
so are the figures of this manual unless a table names the ECO's run.
``make handoff`` writes the top's views from the ECO's layout and sign-off
run (``HANDOFF_TOP=ddc_top`` writes release 1.1's). For the chip these
change:

.. list-table:: Release 1.2 against release 1.1 (the ECO's signing build of 30 December, runs/eco_reg_port.rst)
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - top chain on ``scan_in[17]``
     - 1,134 flip-flops
     - 1,142, and a full load takes 1,142 shift cycles
   * - top chain on ``scan_in[16]``
     - 1,134 flip-flops
     - 1,138
   * - top's worst setup slack (slow, 8.333 ns)
     - +0.257 ns
     - +0.187 ns, ``access_addr[3]`` to ``access_rdata[6]``
   * - top's worst hold slack (fast)
     - +0.037 ns
     - +0.050 ns in func, +0.013 ns in shift
   * - power on the workload
     - 254.44 mW
     - 254.56 mW
   * - cells in the top
     - release 1.1's
     - 126 more and 8 fewer (the register port's old record), none resized
       or moved

Hand-off views
--------------

``make handoff`` writes one folder for each level, with a manifest that
lists every file with its checksum, the commit and the sign-off report that
it belongs to (Physical design flow, Final database and GDS).

.. list-table::
   :header-rows: 1

   * - file
     - written from
   * - GDS, filler cells included
     - the final stage's GDS, the file that sign-off read
   * - abstract LEF
     - channel: the flow's abstract, which the top's sign-off read; top:
       ``write_abstract_lef`` of the final database, with one obstruction
       over the die on each layer (see `Outline and keep-outs`_); both
       with the antenna figures of their pins (see `Antennas`_)
   * - Liberty at slow, typical and fast
     - ``write_timing_model``, one corner a session, on sign-off's database
       and the SPEF of that corner
   * - netlist, and netlist with supply pins
     - sign-off's final netlists
   * - SPEF for each corner
     - sign-off's extraction
   * - SDC for func and shift
     - the flow's constraints, and those that sign-off's timer held at each
       corner

On the fourth rehearsal every Liberty view was compared arc by arc with
its routed level at each corner and agreed within 0.167 ns (677 arcs of
the channel, 468 of the top), and the top's LEF has a pin with a shape for
each of its 328 signal ports and both supplies (Hand-off views of the
fourth rehearsal). ``make handoff`` also fails on a LEF pin without its
antenna figures, and at the top on an obstruction that overlaps a pin or
leaves an opening farther than 5 um from a pin of its layer. A view of
the top is timed with its clocks propagated from undriven clock ports, so
its arcs include the block's own clock insertion delay.

Outline and keep-outs
---------------------

.. list-table:: Outline (fourth rehearsal, commit d1f0fd6)
   :header-rows: 1

   * - item
     - place (um)
   * - die
     - (0, 0) to (5329.44, 2680.02)
   * - core, which holds every cell row
     - (10.08, 11.34) to (5319.36, 2668.68)
   * - ``u_channel0`` to ``u_channel3``, 1286.88 x 1357.02 each, ``R0``
     - lower-left corners at x = 29.76, 1356.48, 2683.20 and 4009.92,
       y = 49.14
   * - output FIFO SRAM ``u_fifo.u_macro``
       (RM_IHPSG13_1P_512x64_c2_bm_bist), ``R0``
     - (2270.90, 1799.28) to (3055.38, 1990.62)

The block uses every metal layer over its whole area, with cells, rails
and signals on Metal1 to TopMetal1 and the supply straps on TopMetal2 (see
`Supply`_). Its sign-off sees no wire other than its own, so chip wiring
must stay off the block on every layer. The top's abstract LEF therefore
obstructs Metal1 to TopMetal2 over the whole die. Each layer's
obstruction is open only around that layer's pins, by the spacing that a
wire of the pin's size needs: 0.21 um around a signal pin on Metal2 to
Metal5, and 5 um around each 10 um TopMetal2 strap, whose ends the chip
must meet (see `Supply`_). Nothing of the block lies outside its die, and
between the core and the die edge there are only pins, strap ends and
routing.

.. list-table:: Obstruction of the top's LEF (written from the final database of the fourth rehearsal)
   :header-rows: 1

   * - layer
     - rectangles
     - open around
   * - Metal1
     - 1
     - nothing, the die is covered
   * - Metal2
     - 147
     - 73 pins on the north and south edges
   * - Metal3
     - 96
     - 93 pins on the west and east edges
   * - Metal4
     - 139
     - 69 pins on the north and south edges
   * - Metal5
     - 96
     - 93 pins on the west and east edges
   * - TopMetal1
     - 1
     - nothing, the die is covered
   * - TopMetal2
     - 28
     - 54 supply straps

Inside the block the channels take no halo, and the 39.84 um gaps between
them are placement blockages. The ADC port buffers stand in a 37.8 um strip
of rows below the channels. The first three rows above the channels are
removed, which leaves a band of 11.34 um free of cells for the routes into
the channels' north pins. Above that band each channel's interface
registers have a region of their own, and over channels 1 and 2 the stream
arbiter and packer region, (2170.9, 1530.9) to (3155.4, 1723.7) um, and
the FIFO's read-cone region, (2270.9, 1723.7) to (3055.4, 1776.6) um,
stand between them and the SRAM (Physical design flow, Floorplan). The
SRAM has its pins on its south side and a 20 um halo, which is also a
placement blockage. Rows stop 1 um from a channel and 2 um from an SRAM.
Top wires cross a channel on TopMetal1 only, because Metal1 to Metal5 over
a channel belong to the channel, except 3 um bands along its north and
south edges, where its pins are.

Pins
----

Every signal pin is a 0.2 um wide rectangle reaching 1 um into the die
from its edge. Pins on the north and south edges are on Metal2 and Metal4,
and those on the west and east edges on Metal3 and Metal5, the two layers
alternating pin by pin. The final DEF and the top's LEF give each pin's
layer and place, and the table groups them.

.. list-table:: Signal pins (fourth rehearsal, commit d1f0fd6)
   :header-rows: 1

   * - pins
     - edge
     - along the edge (um)
     - spacing (um)
   * - ``adc0_data``, ``adc0_ovr``
     - south
     - x = 616.80 to 729.12
     - 7.68 to 8.16
   * - ``adc1_data``, ``adc1_ovr``
     - south
     - x = 1943.52 to 2055.84
     - 7.68 to 8.16
   * - ``adc2_data``, ``adc2_ovr``
     - south
     - x = 3270.24 to 3382.56
     - 7.68 to 8.16
   * - ``adc3_data``, ``adc3_ovr``
     - south
     - x = 4596.96 to 4709.28
     - 7.68 to 8.16
   * - ``seq_event[39:0]``
     - north
     - x = 2496.48 to 2652.48
     - 3.84 to 4.32
   * - ``clk_sample`` (Metal4)
     - north
     - x = 2664.48
     -
   * - ``seq_event[63:40]``, ``seq_valid``, ``seq_gate``, ``seq_status``
     - north
     - x = 2676.48 to 2836.32
     - 3.84 to 4.32
   * - ``acq_data``, ``acq_ready``, ``acq_valid``
     - east
     - y = 1534.26 to 1996.26
     - 6.72 to 7.14
   * - ``reg_ack``, ``reg_addr``, ``reg_rdata``, ``reg_req``, ``reg_wdata``,
       ``reg_write``
     - east
     - y = 2003.40 to 2557.80
     - 6.72 to 7.14
   * - ``clk_reg`` (Metal5)
     - east
     - y = 2564.94
     -
   * - ``rst_sample_n``, ``rst_reg_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - west
     - y = 1212.96 to 1369.20
     - 3.78 to 4.20

North and south pins stand on the 0.48 um grid of the vertical layers, and
west and east pins on the 0.42 um grid of the horizontal ones.

Supply
------

``VDD`` and ``VSS`` are the only supplies. The SRAMs' ``VDD!`` and
``VDDARRAY!`` join ``VDD`` inside the block, and ``VSS!`` joins ``VSS``.
Each net's pin is the whole set of its TopMetal2 straps, 10 um wide, which
run the full width of the die and end on the west and east edges. The
chip's supply must meet every strap at both ends. Sign-off feeds the grid
there, 54 points a net, with the supply ideal at those points (Physical
design flow, Top power grid).

.. list-table:: Supply straps (fourth rehearsal, commit d1f0fd6)
   :header-rows: 1

   * - net
     - straps
     - centre lines
   * - ``VSS``
     - 27
     - y = 15.34 + 100 k um, k = 0 to 26
   * - ``VDD``
     - 27
     - y = 35.34 + 100 k um, k = 0 to 26

Below TopMetal2 the top's TopMetal1 straps (5 um wide, 98.4 um pitch) run
north to south over its own cells and in the gaps between the channels,
and stop at the channels. Where TopMetal2 crosses a channel it joins the
channel's TopMetal1 supply pins.

The static drop may be at most 3% of the supply on each rail, at the
activity of the sustained workload, shared as 1.5% at the top and 1.5% in
the channel (Specification, Power). The budget counts from the strap ends,
so the chip's own drop up to them must be budgeted at the chip.

.. list-table:: Supply figures (sign-off runs of the fourth rehearsal, commit d1f0fd6)
   :header-rows: 1

   * - figure
     - value
   * - power on the workload, typical corner
     - 254.4 mW, of which 57.13 mW in each channel (the channel's own
       run); about 212 mA from 1.2 V
   * - static drop at the top, fed at the 54 points of each net (limit 1.5%)
     - VDD 0.526% (6.31 mV), VSS 0.492% (5.90 mV), both worst over
       ``u_channel2``
   * - static drop in a channel, fed at its 78 TopMetal1 pin shapes
       (limit 1.5%)
     - VDD 0.043% (0.52 mV), VSS 0.054% (0.65 mV)

The two levels' drops add to at most 0.57% on either rail, against the
3% of the specification.

Clocks
------

``clk_sample`` (8.333 ns, 120 MHz) enters at the centre of the north edge
and ``clk_reg`` (20 ns, 50 MHz) at the east edge beside the register port.
The two are asynchronous. In shift mode one test clock, ``scan_clk``
(40 ns, 25 MHz), drives both pins. The constraints define each clock at its
pin with no source latency and with an uncertainty of 250 ps for setup and
50 ps for hold, which must cover the chip's jitter. On-chip variation is
5%, early and late, on cells and nets.

Arrivals count from the input of the sg13g2_buf_4 that the constraints put
on each clock pin, and each is taken midway between the early and the late
arrival, as sign-off takes it. The mean over the top's own registers is the
reference of every port budget.

.. list-table:: Clock arrivals in ns at the rising edge (fourth rehearsal, commit d1f0fd6)
   :header-rows: 1

   * - clock
     - mode
     - corner
     - mean at the registers
     - registers
     - port registers off the mean
     - channel clock pins
   * - ``clk_sample``
     - func
     - slow
     - 4.749
     - 4.441 to 5.376
     - 0.309
     - 2.227 to 2.621
   * - ``clk_sample``
     - func
     - fast
     - 2.112
     - 1.984 to 2.386
     - 0.128
     - 0.975 to 1.170
   * - ``clk_reg``
     - func
     - slow
     - 5.119
     - 5.099 to 5.530
     - 0.020
     -
   * - ``clk_reg``
     - func
     - fast
     - 2.292
     - 2.276 to 2.451
     - 0.016
     -
   * - ``scan_clk``
     - shift
     - slow
     - 4.764
     - 4.441 to 5.530
     - 0.612
     - 2.227 to 2.621
   * - ``scan_clk``
     - shift
     - fast
     - 2.119
     - 1.984 to 2.451
     - 0.267
     - 0.975 to 1.170

The registers are the top's own, 2,179 on ``clk_sample`` and 90 on
``clk_reg``. The latest ``clk_reg`` register is the lockup latch of the
top's first chain (``scan_lockup1``, 5.530 ns at slow, 2.451 ns at fast).
A port register is one that a port's budget reaches. In shift every
input has a budget against ``scan_clk``, so 1,584 registers count. The FIFO
SRAM is clocked at 4.279 ns (slow) and 1.906 ns (fast), ahead of its read
registers.

Inside a channel its own tree adds the insertion delay of its timing views,
counted from its ``clk_sample`` pin.

.. list-table:: Channel insertion delays in ns, rising edge (the channel's timing views, fourth rehearsal, commit d1f0fd6)
   :header-rows: 1

   * - corner
     - earliest
     - latest
   * - slow
     - 1.807
     - 2.711
   * - typical
     - 1.159
     - 1.749
   * - fast
     - 0.799
     - 1.219

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin. An input may reach its pin up to its budget after
that instant and must not change before it (minimum 0). An output's path
from the pin to the chip's register, setup included, may take up to its
budget. The chip therefore clocks its registers on these ports at the
block's mean arrival, or takes the difference out of the budgets. These
are the top budgets of the project (Port budgets, Top budgets), as the
block's constraints hold them.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - direction
     - clock
     - mode
     - budget
   * - ``adc*_data``, ``adc*_ovr``
     - in
     - ``clk_sample``
     - func
     - 3.3 ns
   * - ``seq_event``, ``seq_valid``, ``seq_gate``
     - in
     - ``clk_sample``
     - func
     - 5.4 ns
   * - ``seq_status``
     - out
     - ``clk_sample``
     - func
     - 5.4 ns
   * - ``acq_ready``
     - in
     - ``clk_sample``
     - func
     - 4.2 ns
   * - ``acq_valid``, ``acq_data``
     - out
     - ``clk_sample``
     - func
     - 4.2 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``clk_reg``
     - func
     - 8.0 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``clk_reg``
     - func
     - 8.0 ns
   * - ``scan_in``, ``scan_en``, ``rst_sample_n``, ``rst_reg_n``
     - in
     - ``scan_clk``
     - shift
     - 8.0 ns
   * - ``scan_out``
     - out
     - ``scan_clk``
     - shift
     - 8.0 ns
   * - ``rst_sample_n``, ``rst_reg_n``, ``scan_in``
     - in
     - none
     - func
     - 8.333 ns from the pin to the first registers, no hold check
   * - ``scan_out``
     - out
     - none
     - func
     - 8.333 ns from the last registers to the pin, no hold check

Every minimum is 0. Every input is timed as driven by an sg13g2_buf_4 and
every output as loaded by 20 fF, ``seq_status`` by 50 fF. In shift mode
the functional ports keep their budgets against ``scan_clk``.
``test_mode`` is constant in each mode, and so is ``scan_en`` in func.

An input pin presents the wire of the block up to its port buffer and that
buffer's input. Each clock pin drives one ``sg13g2_buf_16`` at the pin, and
every input presents at most 23.8 fF.

.. list-table:: Input pin loads, slow corner extraction (fourth rehearsal, commit d1f0fd6)
   :header-rows: 1

   * - pins
     - load
   * - ``clk_reg``
     - 23.8 fF
   * - ``clk_sample``
     - 18.6 fF
   * - ``seq_gate``
     - 4.4 to 20.9 fF
   * - ``scan_in``
     - 3.7 to 10.3 fF
   * - ``seq_valid``, ``rst_reg_n``, ``rst_sample_n``, ``test_mode``
     - 9.3 to 9.6 fF
   * - ``reg_write``
     - 8.3 fF
   * - ``seq_event``
     - 3.9 to 7.5 fF
   * - ``reg_wdata``
     - 3.4 to 6.0 fF
   * - every other input
     - 3.4 to 4.3 fF

Resets
------

``rst_sample_n`` and ``rst_reg_n`` are active low and asynchronous. Each
asserts its domain at once and is released through a reset synchronizer
of its own domain, on the second clock edge after the pin rises, or the
third when the rise falls within the first stage's recovery and removal
window (Specification, Resets). The chip may drive them from any source. In func
they are timed only from the pin to their first registers inside the
block, with no relation to either clock.

1. Both clocks run while a reset is low. The clears of the register
   crossing act at clock edges, and the minimum length counts edges.
2. Each reset is held low for at least 80 ns, four ``clk_reg`` periods or
   9.6 ``clk_sample`` periods (Specification, Minimum length).
3. After ``rst_sample_n`` rises the channels and the top leave reset on
   one ``clk_sample`` edge, edge ``r``. ``seq_status[0]`` is high from edge
   ``r``, and the first sequencer event can be taken at edge ``r + 1``.
4. After either reset the register port serves a request only once it has
   sampled ``reg_req`` low (Interface, Resets).

Either reset can be asserted alone. ``rst_reg_n`` restarts the register
half of the register crossing and clears the sample half, and the
channels and the output stream keep running (Specification, Reset of one
domain alone). The SRAMs, the coefficient memories included, keep their
contents through a reset. With ``test_mode`` at 1 the synchronizers are
bypassed and each pin reaches its domain directly.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan shift, ``scan_clk`` at 25 MHz on both clock pins

``test_mode`` is static. ``scan_en`` is also the test enable of every
clock gate, so every gated clock runs in shift. The design has full scan
with mux-D flip-flops in 18 chains.

.. list-table:: Scan chains, traced in sign-off's final netlists (fourth rehearsal, commit d1f0fd6)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - chain
     - flip-flops
   * - ``4k``, ``4k + 1``, ``4k + 2``
     - chains 0 to 2 of channel ``k``, k = 0 to 3
     - 1,095 each
   * - ``4k + 3``
     - chain 3 of channel ``k``
     - 1,092
   * - 16
     - top, ``clk_reg`` flip-flops first, then one lockup latch
       (sg13g2_dllrq_1) into the ``clk_sample`` flip-flops
     - 1,134
   * - 17
     - top
     - 1,134

A channel's chains run from its own scan pins, which the top joins to its
ports through buffers and one sg13g2_dlygate4sd1_1 beside each channel
scan input for shift hold. A full load takes 1,134 shift cycles in
release 1.1 and 1,142 in release 1.2 (section Release 1.2). On the
final netlists of the fourth rehearsal 1,198 cycles were shifted through
every chain and every bit came out (Sign-off runs, Fourth rehearsal).

In shift the tester holds both reset pins high and drives them like
``scan_in``. Capture, with ``test_mode`` at 1 and ``scan_en`` at 0, is not
one of the modes that sign-off times. In it the design works as in the
functional mode, except that each reset pin reaches its domain directly
(Interface, Resets).

Antennas
--------

Both abstract LEFs give the antenna figures of every signal pin, so that
the chip's antenna check counts the block's side of each port net. They
are taken from the layout database when the LEF is written (Physical
design flow, Channel abstract). An input gives the gate area of the cell
inputs on its net inside the block (``ANTENNAGATEAREA``, model
``OXIDE1``), an output the diffusion area of its driver
(``ANTENNADIFFAREA``, which an input with a diode on its net also
gives), and every pin the area of its net's metal inside the block on
each metal layer and of its vias on each via layer
(``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA``).

Each input pin of the top drives one cell input, its port buffer, and
each output is driven by a port buffer. No diode stands on a port net of
the top. On a net without a diode the kit allows a cumulative
metal-to-gate area ratio of 200. On the smallest gate at a pin (0.2132
um2) that is 42.6 um2 of metal, about 210 um of Metal2 at minimum width,
with the block's own wire from the pin counted. A diode on the net raises the limit above
3,200.

.. list-table:: Antenna figures at the top's pins (LEF written from the final database of the fourth rehearsal)
   :header-rows: 1

   * - pins
     - gate area (um2)
     - diffusion area (um2)
     - metal inside the block, all layers (um2)
   * - ``adc*_data``, ``adc*_ovr``, ``acq_ready``, ``reg_addr``, ``reg_req``
     - 0.2132
     - none
     - 2.23 to 3.54
   * - ``reg_wdata``, ``reg_write``, ``scan_en``
     - 0.2132
     - none
     - 2.26 to 9.97
   * - ``seq_event``, ``scan_in``
     - 0.2132 to 0.7254
     - none
     - 2.61 to 6.03
   * - ``seq_gate``
     - 0.2132 to 1.4508
     - none
     - 3.45 to 7.83
   * - ``test_mode``, ``seq_valid``, ``rst_sample_n``, ``rst_reg_n``
     - 0.7254
     - none
     - 2.61 to 3.26
   * - ``clk_reg``
     - 1.4508
     - none
     - 10.68
   * - ``clk_sample``
     - 1.4508
     - none
     - 4.89
   * - every output but one
     - none
     - 0.7068 (sg13g2_buf_2)
     - 2.33 to 4.52
   * - ``scan_out[12]``
     - none
     - 5.6544 (sg13g2_buf_16)
     - 2.53

The channel's abstract gives a gate area at 260 of its 261 inputs (0.2132
to 1.4508 um2). ``test_mode`` reaches no cell in the channel and has none.
Its 159 outputs give 0.7068 to 5.6544 um2 of diffusion, and the 6 inputs
with a diode on their net give its diffusion as well.

Sign-off's antenna check at the top reads the channel's abstract, so it
counts the channel inputs. The top still places a diode beside each
channel input and beside each gate that a channel output drives from
farther than 50 um, and antenna repair after detailed routing and in the
ECO adds the rest (Physical design flow, Global route). A trial top built
without those diodes, on the channel abstract with antenna figures, passed
sign-off's antenna, clock and electrical checks with 494 diodes (last
column below), but the kit's stricter antenna deck (the one that counts a
diode or driver only on the layers where it already joins the net) found
eight gates over a ratio of 220 there and none on the release's layout.
They are on nets driven by a channel output and on nets into channel
inputs, so the chip must not rely on ``ANTENNADIFFAREA`` at the channel's
outputs alone.

.. list-table:: Diodes at the top
   :header-rows: 1

   * - placed
     - fourth rehearsal (commit d1f0fd6)
     - trial top without them (run record Antenna figures in the abstracts)
   * - beside channel pins and the loads of channel outputs, before routing
     - 1,608
     - none
   * - by antenna repair after detailed routing
     - 265
     - 470
   * - by antenna repair in the ECO
     - 33
     - 24
   * - in all, and on nets that reach a channel pin
     - 1,906 and 1,603
     - 494 and 123

Timing views
------------

The chip can time the block by its own Liberty views (`Hand-off views`_),
or by its port budgets and the clock arrivals above. Sign-off times the top
on its layout with each channel as its Liberty view, one for each corner,
written by ``write_timing_model`` from the routed channel with its tree
built and from the corner's extraction (Physical design flow, Channel
abstract). The top's own views are written in the same way.

.. list-table:: Channel timing views (fourth rehearsal, commit d1f0fd6)
   :header-rows: 1

   * - item
     - modelled as
   * - 259 input pins, ``rst_sample_n``, ``scan_en`` and ``scan_in``
       among them
     - setup and hold against ``clk_sample``, one value each
   * - 159 output pins
     - clock to output from ``clk_sample``, a table of output load
   * - ``clk_sample``
     - earliest and latest insertion delay of the channel's tree
   * - every pin
     - its capacitance
   * - ``test_mode``
     - no arc and no capacitance, since it reaches no cell

The views leave out:

* every path inside the block or channel, which its own sign-off times;
* the input slew at a channel, because each constraint is one value, so a
  slow edge at a channel input changes neither the setup nor the hold that
  the top sees;
* limits at the pins, because no pin has a maximum transition or
  capacitance;
* power, because no leakage or internal power is given, and sign-off adds
  each channel's power from the channel's own run;
* the earliest clock to output, because an output arc holds the latest
  arrival alone, which a hold check at the chip does not see;
* on-chip variation and clock uncertainty, which the chip's own
  constraints must add;
* crosstalk, which no timing of the project models.

The top's views also include the SDC's sg13g2_buf_4 on every input but the
clocks, and list ``VDD`` and ``VSS`` as plain input pins. Sign-off of the
top on the channel views (fourth rehearsal) reads a func setup slack of
+0.257 ns at slow and a hold slack of +0.037 ns at fast, over both modes.
Timed flat instead, with both levels as one design (Project checks, Flat
timing), the same layout reads a func setup slack of +0.257 ns at slow and
hold slacks of +0.196 ns at slow and +0.015 ns at fast in both modes
(Sign-off runs, Fourth rehearsal).
