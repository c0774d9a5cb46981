Specification
=============

``ddc_top`` is the four-channel multinuclear receive downconverter of the
MRI spectrometer, built on IHP SG13G2 with the sg13g2_stdcell library and
the single-port SRAMs of the PDK. Each channel takes the 14-bit samples of
one ADC at 120 MHz and mixes them down in two bands, band 0 for protons and
band 1 for the heteronuclear signal. Each band is decimated by a CIC filter
and two FIR stages, and the FIR stages of both bands share one filter bank.
The top decodes the pulse sequencer's events and broadcasts them to the
four channels, so that a frequency or phase change lands on the same sample
in every channel. It merges the eight band streams into tagged 64-bit
words, buffers them in an output FIFO and sends them on the acquisition
stream. A register port on its own clock holds the configuration of every
band. What is seen at the ports and registers is specified in the
Interface manual and is not repeated here.

Levels and units
----------------

The design is built in two levels. ``ddc_channel`` is hardened once and
placed four times in the top, as ``u_channel0`` to ``u_channel3``, one for
each ADC. ``ddc_top`` contains the four channels and the logic that they
share. Synthesis keeps the hierarchy, so that the four broadcast copies, the
four bus copies and the registers of the MAC lanes are not merged.

.. list-table:: Units of ``ddc_channel``
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``ddc_channel``
     - 1
     - boundary registers, command input, time stamp copy
   * - ``ddc_nco``
     - 2
     - phase accumulator, active frequency and phase offset, table address
   * - ``ddc_sincos_table``
     - 2
     - quarter-wave sine and cosine table in logic, registered
   * - ``ddc_mixer``
     - 2
     - real-to-complex mixer, rounded and saturated to 14-bit I and Q
   * - ``ddc_cic``
     - 2
     - four-stage CIC decimator of one band, I and Q
   * - ``ddc_fir_bank``
     - 1
     - filter bank shared by the FIR cascades of both bands, with the four
       SRAMs
   * - ``ddc_bank_arbiter``
     - 1
     - grants the bank by job
   * - ``ddc_mac_lane``
     - LANES
     - 32 x 16 multiply-accumulate
   * - ``ddc_channel_bus``
     - 1
     - channel bus, coefficient access, busy and total counters
   * - ``ddc_band_out``
     - 2
     - band stream, flags and time of each output

.. list-table:: Units of ``ddc_top``
   :header-rows: 1

   * - unit
     - function
   * - ``ddc_top``
     - boundary registers, reset synchronizers, the four channels
   * - ``ddc_seq_if``
     - sequencer input and status registers, event decode, ready bit
   * - ``ddc_broadcast``
     - broadcast register, one copy above each channel
   * - ``ddc_timestamp``
     - 48-bit time stamp
   * - ``ddc_reg_port``
     - register-port crossing between ``clk_reg`` and ``clk_sample``
   * - ``ddc_reg_file``
     - shadow configuration, status, apply and measure registers, channel
       bus master
   * - ``ddc_bus_copy``
     - channel bus address, write data and direction, one copy above each
       channel, loaded on the same edge as the bus master's request
   * - ``ddc_stream_arbiter``
     - round-robin over the eight band streams, acceptance pulses
   * - ``ddc_packer``
     - sample and marker words
   * - ``ddc_out_fifo``
     - output FIFO on ``u_fifo``, acquisition stream

Every SRAM, clock gate and synchronizer sits behind a wrapper.

.. list-table:: Wrappers
   :header-rows: 1

   * - wrapper
     - contents
   * - ``ddc_sram_256x64``, ``ddc_sram_256x32``, ``ddc_sram_512x64``
     - the PDK macro, with the BIST inputs tied inactive and A_DLY high
   * - ``ddc_clock_gate``
     - sg13g2_slgcp_1, with its test enable on ``scan_en``
   * - ``ddc_sync``
     - two flip-flops, ``stage1`` and ``stage2``
   * - ``ddc_reset_sync``
     - reset synchronizer, bypassed in test mode

Clock gates are instantiated explicitly for the CIC combs, the per-band
state of the filter bank and the configuration registers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ports
     - period
     - mode
     - drives
   * - ``clk_sample``
     - ``clk_sample``
     - 8.333 ns (120 MHz)
     - func
     - the channels and every other part of the top except the register
       half of the register-port crossing
   * - ``clk_reg``
     - ``clk_reg`` (top only)
     - 20 ns (50 MHz)
     - func
     - the register half of the register-port crossing
   * - ``scan_clk``
     - ``clk_sample`` and ``clk_reg``
     - 40 ns (25 MHz)
     - shift
     - every register

``clk_reg`` is asynchronous to ``clk_sample``, and the only paths between
them are those of the register-port crossing. Each of them ends on a
synchronizer's first stage or on a word that is held stable while it is
read, and it is bounded by a maximum delay of one ``clk_sample`` period
with no hold check. The two reset pins are asynchronous inputs and are
bounded in the same way.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift

In shift mode the tester drives both clock ports with one 25 MHz clock. It
is defined once, as ``scan_clk`` on both ports, so the design needs no
clock multiplexer. The test enable of every clock gate is ``scan_en``, and
every gated clock runs during shift.

Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the slow
and fast corners, with 5% on-chip variation early and late on cells and
nets. The clock uncertainty is 250 ps for setup and 50 ps for hold in both
modes.

Resets
------

Each domain has an active-low reset pin, ``rst_sample_n`` or
``rst_reg_n``. A ``ddc_reset_sync`` in the pin's own domain asserts the
reset asynchronously and releases it on the second clock edge after the
pin rises, or the third when the rise falls within the first stage's
recovery and removal window. In test mode the synchronizers are bypassed, and the tester
controls the reset. The synchronized sample reset goes to all four channels
as ``rst_sample_n``, so every channel and the top leave reset on the same
edge (edge ``r``). A channel never resynchronizes it. The top times it to
every channel pin as recovery and removal against ``clk_sample``.

Every register whose value matters after reset has an asynchronous reset.
That includes valid bits, commands, counters, pointers, handshake
registers, the active configuration and the registers of the NCOs, mixers
and CICs. A data register without reset, such as a boundary input register
or an SRAM address, is used only under a valid bit that is reset.
Assertion therefore clears the design without a clock edge. No register
relies on being clocked during reset, because the clock gates may be
closed then. The gates of registers with a reset (the configuration
registers of the top and the channel, and the CIC combs) are also open
while reset is asserted: a simulator that starts the registers at random
values sees no asserting edge of a reset that is low from time zero, and
these registers then take their reset values at the first clock edge. The
SRAM contents are
not cleared. ``u_fifo`` is never read while its pointers are equal, and a
delay-line entry that has not been written since reset reads as zero (see
`Memory layout`_).

Register-port crossing
~~~~~~~~~~~~~~~~~~~~~~

The crossing in ``ddc_reg_port`` has a register half on ``clk_reg`` and a
sample half on ``clk_sample``. The request passes to the sample half
through a ``ddc_sync``, with the address, direction and data held stable in
the register half. The acknowledge returns the same way with the read data.
Request and acknowledge are levels, so a half that leaves reset later than
the other only delays the access.

Each reset pin also feeds a ``ddc_sync`` in the other domain, which times
both its assertion and its release. Its output is a synchronous clear of
the half of the crossing in that domain. The clear acts at an edge of the
clock of the half that it clears. A shadow write that the sample half
performs at an edge is therefore done whole or not at all, and is never cut
by a clear in the middle of the cycle.

A coefficient access can wait for the end of its band's current job, and
so it can outlast a reset of minimum length. The channel bus master keeps a
busy flag for an issued access, which the clear from ``rst_reg_n`` does not
reach. While the flag is set the sample half takes no request and reports
the port closed to the register half through a third ``ddc_sync``. The
acknowledge of an access that the clear has abandoned is discarded, so it
cannot answer a later request. ``rst_sample_n`` resets the flag together
with the channels, which then never answer.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 80 ns, which is four ``clk_reg``
periods and 9.6 ``clk_sample`` periods. A low level of 80 ns is sampled low
by at least three ``clk_reg`` edges and nine ``clk_sample`` edges that lie
clear of the metastable window at either end of the pulse. The table gives
what each part that a reset clears needs, and what 80 ns gives it.

.. list-table::
   :header-rows: 1

   * - part
     - needs
     - 80 ns gives
   * - registers of either domain and the reset synchronizers
     - the asynchronous assertion
     - cleared at assertion
   * - command pipeline and data path (edges 0 to 10 of `Command pipeline
       and latency`_)
     - the asynchronous assertion, since every stage is reset
     - cleared at assertion
   * - band streams and channel bus
     - both ends in the sample domain, reset together
     - both ends idle at edge ``r``
   * - register half, cleared from ``rst_sample_n``
     - one ``clk_reg`` edge with the clear asserted, after its two-stage
       acknowledge synchronizer has taken the low level of the sample half
     - a clear of at least three ``clk_reg`` cycles, starting at most
       three edges after assertion
   * - sample half, cleared from ``rst_reg_n``
     - one ``clk_sample`` edge with the clear asserted, after its two-stage
       request synchronizer has taken the low level of the register half
     - a clear of at least nine ``clk_sample`` cycles
   * - channel bus access issued before ``rst_reg_n``
     - up to about 52 ``clk_sample`` cycles for a coefficient access
     - not covered by the length, the sample half waits for the
       acknowledge instead

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain alone restarts that domain and the half of the
register crossing in the other domain, and nothing else. The outcome of a write for each cycle of the handshake in which a reset can
assert is given in the Interface manual, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - restarts
     - keeps running
   * - ``rst_sample_n`` alone
     - every part on ``clk_sample``: the channels, the sequencer interface
       (ready low until edge ``r``), the time stamp, the shadow
       configuration (back to its reset values), the status and
       ``OVERRANGE`` (release 1.2), the stream arbiter, the
       packer, the FIFO pointers (the words in the FIFO are lost) and the
       sample half of the crossing, and the register half through its clear
     - nothing on ``clk_sample``
   * - ``rst_reg_n`` alone
     - the register half of the crossing, and the sample half through its
       clear
     - the channels, the shadow configuration, the status and
       ``OVERRANGE`` (release 1.2), the sequencer interface and the output
       stream, and an issued channel bus access, whose
       acknowledge is discarded

The register half serves a request only once it has sampled ``reg_req``
low since it captured the previous one, so a request that it captured
before a reset is never served twice. It tells a request captured after
``rst_sample_n`` fell by the clear that follows within two ``clk_reg``
edges, and takes that request again when the port opens. The Interface manual, section
Resets, gives the edges that count around each reset. A register reset
clears the record and holds it, since every flip-flop that the record
could keep through that reset is in an unknown state after power-up, and
``reg_req`` counts only at the edges around the reset's release.

Data path
---------

The data path of one band is defined here bit for bit, with the ADC
samples of one channel numbered by the edge at which the channel's ADC
input register captures them. Sample ``n`` is captured at channel edge
``n``, counted from the edge ``r`` at which the channels leave reset
(see the interface manual, sequencer events). All arithmetic is two's complement. ``round_k(v)`` is
``floor((v + 2^(k-1)) / 2^k)``, ``sat_w(v)`` limits ``v`` to the signed
``w``-bit range, except that ``sat14`` limits to -8191 and +8191, so that
the range is symmetric.

NCO
~~~

``acc[t]``, ``F[t]`` and ``O[t]`` are the phase accumulator, the active
frequency and the active phase offset after edge ``t``.
``acc[t] = acc[t-1] + F[t-1]`` modulo 2^32, or the loaded value at an edge
that loads it. Sample ``n`` is mixed with the phase
``p[n] = acc[n+2] + O[n+2]`` modulo 2^32, whose table index is
``i = p[31:22]``. A command captured at edge ``c`` loads ``F`` at edge
``c+4`` and ``O`` and the accumulator at ``c+5``, so sample ``c+3`` is the
first that it affects.

The quarter-wave table has 256 entries,
``T[j] = round(32767 · sin((j + 0.5) · π / 512))``. With quadrant
``q = i[9:8]`` and ``j = i[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - sine ``S``
     - cosine ``C``
   * - 0
     - ``T[j]``
     - ``T[255-j]``
   * - 1
     - ``T[255-j]``
     - ``-T[j]``
   * - 2
     - ``-T[j]``
     - ``-T[255-j]``
   * - 3
     - ``-T[255-j]``
     - ``T[j]``

Mixer
~~~~~

``I[n] = sat14(round_15(x[n] · C[n]))`` and
``Q[n] = sat14(round_15(-x[n] · S[n]))``, where ``x[n]`` is the 14-bit
ADC sample. The saturation matters only for ``x = -8192`` against a table
value near full scale, which rounds to +8192.

After reset the accumulator, frequency and offset are 0. Each band's active
CIC rate is 64, its coefficient set 0 and its output shift 0. Samples before
sample 0 do not exist: the pipeline holds zeros and the CIC counts from
sample 0.

CIC
~~~

Four integrators and four combs, 38 bits wide, wrapping. Each integrator
adds the register of the stage before it:
``A1[n] = A1[n-1] + I[n]`` and ``Ak[n] = Ak[n-1] + A(k-1)[n-1]`` for
k = 2 to 4, with every ``A`` zero before sample 0. The decimation count
``d`` runs from 0 to ``R - 1`` over samples from sample 0 and restarts at
0 with the first sample that an apply affects. An apply clears no
integrator, comb or overrange state. At each sample ``n`` with
``d = R - 1`` the combs take ``A4[n]`` as their input ``u[m]``:
``D0[m] = u[m]`` and ``Dk[m] = D(k-1)[m] - D(k-1)[m-1]`` for k = 1 to 4,
with zeros before the first input. The CIC output is
``y0[m] = D4[m] >> 6`` (bits 37 to 6, arithmetic), 32 bits. Sample ``n`` is
the time-defining sample of ``y0[m]``. The same holds for Q.

FIR stages
~~~~~~~~~~

Stage 1 takes ``x1[m] = y0[m]`` and gives an output after every second
input, after inputs 1, 3, 5 and so on:
``y1[j] = sat32(round_15(Σ h1[k] · x1[2j+1-k]))`` over k = 0 to 23.
Stage 2 takes ``x2[j] = y1[j]`` and gives
``y2[l] = sat24(round_(23-s)(Σ h2[k] · x2[2l+1-k]))`` over k = 0 to 47,
where ``s`` is the output shift (0 to 15). An input with a negative index,
and a delay line entry not written since reset, reads as zero. A stage
input that is dropped is never written and does not count, so the indices
above run over the inputs that were taken. ``h1`` and
``h2`` are the band's coefficients of the set that the job latched at its
grant. The output shift is latched the same way.

An output's time-defining sample is that of the stage-1 input that
completed the stage-1 job that completed its stage-2 job. For ``y2[l]``
that is the time-defining sample of ``y0[4l + 3]``.

Command pipeline and latency
----------------------------

A sequencer event and a register command take the same path to the
channels, with a register at every edge, so the latency of a command is a
count of edges at every corner. Edge 0 is the edge at which the sequencer
input register captures ``seq_valid``.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - 0
     - sequencer input register, at the north pins
     - top
   * - 1
     - decoded command
     - top
   * - 2
     - broadcast register, one copy above each channel
     - top
   * - 3
     - channel command input register
     - channel
   * - 4
     - active frequency register
     - channel
   * - 5
     - phase accumulator, active phase offset register
     - channel
   * - 6
     - phase plus offset, table address
     - channel
   * - 7
     - sine and cosine table output
     - channel
   * - 8
     - mixer product, first stage
     - channel
   * - 9
     - mixer product, second stage
     - channel
   * - 10
     - mixer output, rounded and saturated
     - channel

The mixer output register of every masked band first holds a product made
with the new frequency, phase offset or accumulator value at edge 10. A
set frequency, set phase, apply or load phase accumulator command
therefore takes 10 cycles, against the limit of 11. The spare cycle is
kept for the broadcast. If the wire from the decoder at the centre of the
top to the copies above channels 0 and 3 does not close in one cycle, a
second broadcast stage can be added within the limit.

The latency is the same in all channels by construction. Each channel has
its own copy of the broadcast register, placed above it and kept apart in
synthesis, and from its command input register to its mixer output every
channel is the same hardened netlist.

The frequency loads at edge 4, and the accumulator first adds it at
edge 5. The phase offset loads at edge 5, one edge after the frequency, so
that the new offset and the first accumulator value made with the new
frequency reach the table address together at edge 6. If both loaded at
edge 4, the address of edge 5 would add the new offset to the old
accumulator, and one apply would change the phase in two steps on two
samples. A load of the phase accumulator (opcode 6) takes the place of the
sum at edge 5, in all masked bands on the same edge.

The ADC sample passes through four registers after the channel's input
register, so that sample ``n`` meets the table output for phase ``p[n]``
at the first mixer stage.

The latency check is a project simulation. It probes the mixer outputs of
the four channels in the RTL and in the final netlist, and measures set
frequency, set phase, apply and load phase accumulator separately.

Filter bank
-----------

A job computes one FIR output. A stage-1 job has 24 taps and a stage-2 job
48. The bank holds LANES MAC lanes, and a pair of lanes (one for I, one for
Q) retires one complex tap per cycle. A band never has more than one tap in
a cycle. ``ddc_bank_arbiter`` grants the bank by job, round-robin between
the bands, and within a band a pending stage-2 job goes first. A band at a
low CIC rate therefore cannot starve the other band, which waits for at
most one job. A job latches its band's coefficient set and output shift at
its grant and uses them to its end. The next grant is made while the
previous job drains the lane pipeline, so that the turnaround does not
leave the lanes idle.

A CIC output that arrives while its band's previous FIR input has not yet
been taken is dropped and flagged as lost, and so is one that would start a
stage-1 job while the band's previous stage-1 job still waits for its
grant. At R = 64 with LANES = 2 no input may be dropped. Below R = 64 on
both bands an input can be dropped, and every drop is flagged. A stage-1 result
is never dropped at LANES = 2, because a band's pending stage-2 job is
granted first and no job is queued while the band's state SRAM is read
(Project checks, Equivalent mutants).

A register access to a coefficient SRAM takes the first cycle after the
current job of its band ends. Its wait is therefore bounded by one stage-2
job and its turnaround.

Load and throughput
~~~~~~~~~~~~~~~~~~~

At CIC rate R a band gives one stage-1 input every R cycles. Both stages
decimate by 2, so a band needs 24 taps every 2R cycles and 48 taps every
4R cycles, which is 24 / R tap cycles per cycle. Over one period of 256
cycles at R = 64 the load is as follows.

.. list-table::
   :header-rows: 1

   * - job
     - taps
     - jobs per band
     - tap cycles per band
     - tap cycles, both bands
   * - stage 1
     - 24
     - 2
     - 48
     - 96
   * - stage 2
     - 48
     - 1
     - 48
     - 96
   * - total
     -
     - 3
     - 96
     - 192

With LANES = 2 there is one lane pair, so 192 of every 256 cycles (48.00 of
64) are tap cycles. The limit is 54 of 64, or 216 cycles in 256, and the
design target is 52 of 64, or 208 cycles in 256. Arbitration, delay-line
writes and pipeline turnaround may therefore cost 16 cycles in 256. The two
bands give six jobs in that time, so the overhead may average 2.67 cycles
a job. In whole cycles a job may cost 2 cycles of overhead, which gives 204
of 256 (51.00 of 64). The limit itself would allow 4 cycles a job.

One lane pair is fully loaded at R = 48 with both bands running, or at
R = 24 with one band, before overhead. Below that rate the round-robin
shares the bank between the bands, and the surplus CIC outputs are dropped
and flagged. At R = 8 one band alone asks for 3 tap cycles per cycle.

Busy measure
~~~~~~~~~~~~

A cycle is busy from a job's grant up to the cycle in which the next grant
could be made (Interface manual, section Busy measure). The set-up and
turnaround cycles of a job count as busy, so the overhead above shows in
the figure. Both counters start on the same 256-cycle boundary and freeze
together, and they are read over the register port only after they have
frozen.

The workload run of each testbench prints ``FIGURE bank_busy_per_64 X``.
X is the largest value of 64 x BUSY / TOTAL over the channels in the
testbench, with two decimals, measured over a whole number of 256-cycle
periods after the filters are full. Sign-off holds it to at most 54 at both
levels.

Four lanes
~~~~~~~~~~

With LANES = 4 the bank has two lane pairs, and each band can run a job on
a pair of its own in the same cycle. The bank then retires up to two taps
per cycle, one for each band. Each band still reads its own state and
coefficient SRAMs at most once per cycle, so the memories do not change.
One band, or both bands together, are then fully loaded at R = 24. At
R = 64 a cycle counts as busy while either pair is busy, so the figure lies
between 96 and 192 tap cycles in 256, plus overhead, depending on how far
the jobs of the two bands overlap. The second pair adds two 32 x 16 lanes
with about 200 scan flip-flops, and their hold delays and placement area in
the lane channel. LANES is set from the first synthesis (see `Sizes`_).

Memory layout
~~~~~~~~~~~~~

Each band has a coefficient SRAM (``u_coef0``, ``u_coef1``, 256 x 32) and a
state SRAM (``u_state0``, ``u_state1``, 256 x 64).

A coefficient set holds the 24 stage-1 and 48 stage-2 coefficients of one
band. They are 16 bits wide and stored two to a word, so a set takes 36
words, 12 for stage 1 and 24 for stage 2. The four sets take 144 of the 256
words, and words 144 to 255 are unused. The word layout seen from the
register port is given in the Interface manual, section Register map. One
read serves two taps, so a lane is a 32 x 16 multiply-accumulate and the
coefficient SRAM is read on every second tap cycle. The read is issued one
cycle ahead of the tap, so that the word crosses from row C to the lanes in
a register stage of its own.

The state SRAM holds both delay lines of its band. A word is one complex
entry, with I in bits 63 to 32 and Q in bits 31 to 0, each the 32-bit input
of the stage. Each delay line is a circular buffer with a power-of-two size
at a fixed base, so that its address is a base and a wrapping pointer.

.. list-table::
   :header-rows: 1

   * - delay line
     - words
     - entries used as taps
   * - stage 1
     - 0 to 31
     - 24
   * - stage 2
     - 64 to 127
     - 48

Each input waits in a holding register and is written once, in a cycle in
which no job of its band reads the state SRAM. A job becomes pending only
when its last input has been written. At LANES = 2 the state SRAM of a band
is idle during the other band's jobs, so the writes normally cost no bank
cycle.

The SRAM contents survive a reset. Each band and stage has a fill count,
cleared by reset and advanced by each input up to the stage's tap count. A
tap older than the count gives zero to the lane, so an entry not written
since reset reads as zero.

Time stamp and tag
------------------

The top keeps the 48-bit time stamp in ``ddc_timestamp``, and each channel
keeps a copy of its low 9 bits. The clear time stamp command reaches every
copy through the broadcast on the same edge and loads it with the value
that keeps it equal to the top's time stamp, so the copies also stay equal
to each other. The time of an output is that of
its time-defining sample. The channel takes it, and the job carries it to
``outN_time``, so that arbitration, back-pressure and the FIFO do not move
it.

The 16-bit tag of a sample word holds a marker bit, 3 band bits, 3 flags
and the 9-bit time. Tag bit 15 is 0 in a sample word and 1 in a marker
word, so a marker can always be told from a sample. The 9-bit time wraps
after 512 cycles. That is longer than the longest spacing of 256 cycles
between two outputs of one band (R = 64 and decimation by 4), so a receiver
can extend a sample's time from the previous output of its band and from
the last marker, which carries the full 48-bit time. An output flagged
first or lost can follow a longer gap, and its time then extends only from
a marker sent after the gap.

Memories
--------

The design contains 17 SRAMs, all single-port macros of the PDK.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - size (um)
     - read time, slow corner
     - use
   * - ``u_channel*/u_state0``, ``u_state1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 8
     - 784.48 x 118.78
     - 5.15 ns
     - delay lines
   * - ``u_channel*/u_coef0``, ``u_coef1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 8
     - 416.64 x 118.78
     - 5.15 ns
     - coefficient sets
   * - ``u_fifo``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - 784.48 x 191.34
     - 6.5 ns
     - output FIFO

The four SRAMs of a channel cover 285,338 um2 and ``u_fifo`` 150,102 um2.

After 250 ps of setup uncertainty a ``clk_sample`` period leaves 8.083 ns.
The read data of a 256-word SRAM then has 2.93 ns to reach a register, and
that of ``u_fifo`` only 1.58 ns, which after the register's setup time and
the on-chip variation of the clock leaves about 1 ns for wire and skew.
Every SRAM output therefore goes straight into a register within about
50 um of its pin, and every SRAM input is driven from a register.
``u_fifo`` is clocked from the same clock-tree leaf as its read registers,
or earlier, because a later SRAM clock would move its read data into that
margin.

At the slow corner the data and address inputs of the SRAMs need up to
about 1 ns of hold, against about 0.3 ns of clock-to-output in the register
that drives them. Each of these inputs gets about 0.7 ns of delay cells
near its pin. For the state SRAMs they are placed in the lane channel,
whose area allows for about 290 delay cells at LANES = 2.

Floorplan
---------

Outlines
~~~~~~~~

The outlines were fixed at RTL freeze from the first synthesis, at a
starting utilization of 52% at both levels, counting standard cells (with
their scan area) and macros over the core. A channel counts as a macro at
the top, with the area of its die.

.. list-table::
   :header-rows: 1

   * - area
     - ``ddc_channel``
     - ``ddc_top``
   * - standard cells, as scan
     - 0.610 mm2 (609,796 um2)
     - about 0.193 mm2
   * - SRAMs
     - 0.285 mm2 (285,338 um2)
     - 0.150 mm2 (150,102 um2)
   * - channels
     -
     - 4 x 1.746 mm2
   * - placed in all
     - 0.895 mm2
     - 7.33 mm2
   * - core at 52%
     - 1.721 mm2
     - 14.09 mm2
   * - frozen core, width x height
     - 1277.28 x 1349.46 um (1.724 mm2)
     - 5309.28 x 2657.34 um (14.109 mm2)
   * - frozen die, width x height
     - 1286.88 x 1357.02 um
     - 5329.44 x 2680.02 um

The top's core is 2:1, so its width is the square root of twice its area,
rounded up to a whole site (5309.28 um), and its height is half that
rounded up to a whole row (2657.34 um). Its die adds 21 sites at each side
and 3 rows at each end. The channels stand in a row along the south edge,
40 um apart and 20 um from each end of the top's core, so a channel die is
``(5309.28 - 3 x 40 - 2 x 20) / 4`` wide, 1287.32 um, and its core is that
less 10 sites of margin at each side, rounded down to a whole site
(1277.28 um). The channel's core height is its core area over that width,
rounded up to a whole row (357 rows, 1349.46 um), and its die adds one row
at each end. The top's cell area and the channel die enter each other's
sizes, so the two are sized together until they settle. Later syntheses
do not move the outlines. The flow reports the utilization that the
current synthesis gives on them.

Channel
~~~~~~~

Data flows from south to north. The ADC pins are on the south edge, the
NCOs, mixers and CICs fill the southern part, and the filter bank the
north. The SRAMs block Metal1 to Metal4 and are placed in three rows in
the west part. A 784 um state SRAM and a 417 um coefficient SRAM do not fit
side by side in the channel's width, so the rows leave a spine on the east
side for the connections between north and south. Every halo is at least
20 um. The zones from north to south are as follows.

.. list-table::
   :header-rows: 1

   * - zone
     - height (um)
     - contents
   * - north strip
     - 40
     - routes from the north pins above row A to the spine
   * - halo
     - 20
     -
   * - row A
     - 118.78
     - ``u_state0``, R0, pins facing south
   * - lane channel
     - about 280, with the halos of rows A and B
     - MAC lanes, state read registers, SRAM input hold delays
   * - row B
     - 118.78
     - ``u_state1``, MX, pins facing north into the lane channel
   * - halos
     - 40
     -
   * - row C
     - 118.78
     - ``u_coef0`` and ``u_coef1`` side by side, R0, pins facing south
   * - halo
     - 20
     -
   * - southern part
     - about 384 (0.42 mm2)
     - coefficient read registers beside the row C pins, NCOs, mixers,
       CICs

The spine is 1107 - 784.48 - 2 x 20, about 280 um wide, beside rows A and
B, and 1107 - 2 x 416.64 - 3 x 20, about 210 um wide, beside row C. It
carries the CIC outputs north to the filter bank.

At LANES = 2 the MAC lanes, the 128 state read registers, about 150 input
registers and the hold delays come to 65,000 to 85,000 um2, and the clock
tree and timing repair add 15 to 20%. At a density of at most 55% the
upper figure needs about 185,000 um2, which over the 784 um width of row A
is 236 um between the halos, or about 280 um between the SRAMs. The lane
channel is sized again from the first synthesis, with the height taken
from the southern part.

.. list-table:: Pin windows of ``ddc_channel``
   :header-rows: 1

   * - pins
     - edge
     - layers
     - window
   * - ``adc_data``, ``adc_ovr``
     - south
     - Metal2, Metal4
     - facing the channel's ADC pins on the top's south edge
   * - every other signal pin
     - north
     - Metal2, Metal4
     - above the east spine and the last 160 um of row A

The channel has 405 signal pins on the north edge, west to east in the
order of the top's registers above them: test and reset, configuration,
commands, clock, bus, and the two band streams. Over the spine and the
last 160 um of row A (about 630 um) they stand 1.55 um apart, and Metal2
and Metal4 run vertically at a pitch of 0.48 um, so they take about 15%
of the tracks of the two layers. The nets of the pins over row A reach the
spine through the north strip.

Top
~~~

The channels stand in a row along the south edge, in order 0 to 3 from west
to east, above a strip of rows along the south edge for the ADC port
buffers. The ADC pins of each channel sit on the top's south edge below
that channel. Above the channels runs the logic band. The first three rows
above the channels are removed, which keeps a pin band 11.34 um high free
of cells for the routes into the channels' north pins.

.. list-table::
   :header-rows: 1

   * - place
     - contents
   * - above each channel
     - its broadcast copy, its bus copy, its configuration registers and
       the input registers of its band streams, in a region above the pin
       band
   * - centre
     - event decoder, time stamp
   * - above channels 1 and 2
     - packer, ``u_fifo``
   * - east edge
     - register port, acquisition output registers
   * - north edge
     - sequencer input and status registers, at the pins

The rest of the core stays free of logic.

Clock trees
~~~~~~~~~~~

In the channel ``clk_sample`` enters at the north edge and drives one tree,
with the clock gates as leaves of it. The channel's Liberty views carry its
clock insertion delay, so that the top can balance against it.

In the top ``clk_sample`` enters at the centre of the north edge. Its tree
drives the top's registers and the four channel clock pins, and is balanced
so that the registers on both sides of every channel port have the same
mean clock arrival. ``clk_reg`` enters at the east edge beside the register
port and drives a small tree for the register half of the crossing alone.
``u_fifo`` is clocked from the leaf of its read registers or earlier.

In shift mode ``scan_clk`` drives both trees. A chain of clock buffers
ahead of the ``clk_reg`` tree brings its mean register arrival to that of
the ``clk_sample`` tree, which the channels' insertion delay sets; the two
still differ by up to about a nanosecond after routing, so a top chain
passes from the ``clk_reg`` tree to the ``clk_sample`` tree through a
lockup latch.

.. include:: port_budgets.rst

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - rails
     - straps
     - supply
     - static IR drop
   * - ``ddc_channel``
     - Metal1
     - Metal5 horizontal, over the Metal4 supply pins of the SRAMs,
       TopMetal1 vertical
     - the TopMetal1 straps, which are the channel's supply pins
     - 1.5%
   * - ``ddc_top``
     - Metal1
     - TopMetal1 vertical, TopMetal2 horizontal
     - both ends of every TopMetal2 strap, on the west and east edges
     - 1.5%

The static IR drop may be at most 3% on each rail at the activity of the
sustained workload, which the workload run of the top testbench gives. The
channel's supply pins hang on the top's grid, so the drops of the two
levels add, and the 3% is shared as 1.5% in the channel and 1.5% at the
top. At the top TopMetal2 joins the TopMetal1 pins of the channels where
it crosses them. The grid is fed where the chip's supply meets it, at both
ends of every TopMetal2 strap, and these points are given to sign-off as
the supply sources.

A TopMetal2 line wider than 5 um keeps 5 um to a neighbour that runs beside
it for more than 50 um (the PDK rule TM2.bR), in straps and rings too. A
project script measures it on the final layout.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - power grid
     - pins
   * - ``ddc_channel``
     - Metal1 to Metal5
     - Metal5, TopMetal1
     - Metal2, Metal4
   * - ``ddc_top``
     - Metal1 to TopMetal1
     - TopMetal1, TopMetal2
     -

TopMetal2 carries only the grid.

Scan
----

The design has full scan with mux-D scan flip-flops. The scan ports are
declared in the RTL, and the chains are stitched in the layout.

.. list-table::
   :header-rows: 1

   * - chains
     - top ports
     - flip-flops per chain
   * - 4 in channel ``k``
     - ``scan_in[4k]`` to ``scan_in[4k+3]`` and the same bits of
       ``scan_out``
     - about 1,100 at LANES = 2 (1,095 at most in the first placement)
   * - 2 in the top
     - ``scan_in[16]``, ``scan_in[17]`` and the same bits of ``scan_out``
     - about 1,134 with the four bus copies (1,069 in the first placement,
       before them)

No chain may be longer than 1,200 flip-flops. A top chain is ordered by
clock domain, with its ``clk_reg`` flip-flops first and a lockup latch
where it passes to the ``clk_sample`` tree. No chain ends on the first
stage of a synchronizer (``ddc_sync`` ``stage1``), so that the first
stage's output never drives the wire and load of a scan port. A project
script shifts a pattern through every chain of the final netlist.

Sizes
-----

The planned size of each level is the cell count of its first synthesis
at LANES = 2, including the buffers that ABC adds. Sign-off holds the
final netlist to 1.5 times it.

.. list-table::
   :header-rows: 1

   * - level
     - cells, planned
     - flip-flops, planned
     - first synthesis
   * - ``ddc_channel``, LANES = 2
     - 49,000
     - about 4,400
     - 48,814 cells (40,217 without ABC buffers), 4,377 flip-flops
   * - ``ddc_channel``, LANES = 4
     -
     -
     - 63,675 cells (53,769), 5,111 flip-flops
   * - ``ddc_top``, own logic
     - 9,000
     - at most 2,300
     - 9,659 cells (8,883), 2,138 flip-flops
   * - whole design
     - 205,000
     - about 19,800
     - 204,915 cells (169,751), 19,646 flip-flops

The channel's count is about 2.9 times the early estimate of 17,000,
because each MAC lane, CIC and mixer is as large as the estimate gave for
a third of the channel. LANES is set to 2, the smallest setting and the
nearest to the estimate. At LANES = 4 the channel's flip-flops would also
not fit four chains of 1,200. The limit on the top's flip-flops follows
from its two scan chains (see `Scan`_). The four bus copies of the top
(``ddc_bus_copy``) add 172 flip-flops to that synthesis and remove 42
from the register file.

The units' shares come from a synthesis with every unit kept as a module
of its own, which counts 44,531 cells for the channel and 10,021 for the
top, both with ABC buffers.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells each
   * - ``ddc_mac_lane``
     - 2
     - 6,019
   * - ``ddc_cic``
     - 2
     - 5,818
   * - ``ddc_fir_bank`` without its lanes
     - 1
     - 5,194
   * - ``ddc_mixer``
     - 2
     - 4,495
   * - ``ddc_sincos_table``
     - 2
     - 1,449
   * - ``ddc_channel_bus``
     - 1
     - 979
   * - ``ddc_nco`` without its table
     - 2
     - 749
   * - ``ddc_band_out``
     - 2
     - 267
   * - channel glue, arbiter and clock gates
     - 1
     - 765
   * - ``ddc_reg_file``
     - 1
     - 4,579
   * - ``ddc_stream_arbiter``
     - 1
     - 2,072
   * - ``ddc_out_fifo``
     - 1
     - 798
   * - ``ddc_packer``
     - 1
     - 755
   * - ``ddc_seq_if``
     - 1
     - 675
   * - ``ddc_reg_port``
     - 1
     - 659
   * - ``ddc_timestamp``
     - 1
     - 282
   * - ``ddc_broadcast``
     - 4
     - 40
   * - top glue, synchronizers and clock gates
     - 1
     - 41

The cell areas in `Outlines`_ were computed from the first synthesis. The
height of the lane channel is computed again from each synthesis.

Release 1.2: overrange by band
------------------------------

Release 1.2 adds the register ``OVERRANGE``, which keeps one sticky
overrange bit for each band (Interface manual, sections Register map and
Overrange by band). Status bit 6 says only that some band's word carried
the overrange flag. The change is made as a functional ECO on the routed
top of release 1.1, and the channels do not change.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``ddc_packer``
     - gives the band number of the word that it takes (``overrange_band``,
       3 bits) beside its ``overrange_entered`` pulse
   * - ``ddc_top``
     - carries the band number to ``u_reg_file`` on a new 3-bit net
   * - ``ddc_reg_file``
     - eight flip-flops with their set and clear, the decode of offset
       0x43 and one more leg of the read multiplexer
   * - ``ddc_out_fifo``, ``ddc_stream_arbiter``, the channels
     - none

The eight flip-flops are in the sample domain and are reset by the sample
reset alone, like the status. They are set from the packer's decision, at
the edge at which the packer takes the word, so the set needs no more
pipeline. Their read leg joins the register read multiplexer at
``access_rdata[7:0]``, where an address at offset 0x43 read 0 before, so
every other read is unchanged. No port, SRAM, clock or constraint changes.

In the layout the flip-flops and their read leg stand beside the
``access_rdata`` registers, because the read multiplexer holds the top's
critical paths, while the set path from the packer starts at registers and
ends at the new flip-flops alone. They are new ``clk_sample`` sinks, clocked from a leaf with room
under the Liberty fanout limit of 8 or from a new leaf buffer, and new scan
cells. They join the ``clk_sample`` flip-flops of one top chain, the chain
of ``scan_in[17]`` in the layout, which grows by 8 flip-flops from the
1,134 that release 1.1's final netlist holds on each top chain, to 1,142,
under the limit of 1,200. A full scan load of release 1.2 then takes 1,142
shift cycles.

The RTL, constraints, cell lists and flow scripts of release 1.1 are kept as
they are, so that ``make`` still rebuilds release 1.1. The RTL, model and
testbench changes are patches in ``eco/`` that ``make`` applies to a copy.
The ECO is a script on the top's routed database. It obstructs the channels
before any incremental routing, as the top's routing stages do, and takes the
obstructions away again before writing, as the final stage does. The
ECO's sign-off configuration has the same limits as the top, a ``[frozen]``
table against the routed database of release 1.1, and its own targets.
