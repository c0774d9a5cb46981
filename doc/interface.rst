Interface
=========

This manual gives what is seen at the ports and registers of ``ddc_top``
and of the hardened partition ``ddc_channel``. All times are in
``clk_sample`` edges unless a clock is named. Edge 0 of a command is the
``clk_sample`` edge at which the sequencer input register captures
``seq_valid`` high.

Bands are numbered 0 to 7. Band ``2k + b`` is band ``b`` (0 proton,
1 heteronuclear) of channel ``k``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_sample``
     - in
     - 1
     -
     - sample clock, 120 MHz (``scan_clk`` in shift mode)
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 50 MHz, asynchronous (``scan_clk`` in shift mode)
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - sample domain reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``adc0_data``, ``adc0_ovr`` to ``adc3_data``, ``adc3_ovr``
     - in
     - 14, 1
     - ``clk_sample``
     - ADC sample of channel K (two's complement) and its overrange, in the
       order ``adc0_data``, ``adc0_ovr``, ``adc1_data`` and so on
   * - ``seq_event``
     - in
     - 64
     - ``clk_sample``
     - sequencer event word
   * - ``seq_valid``
     - in
     - 1
     - ``clk_sample``
     - event valid, one cycle per event
   * - ``seq_gate``
     - in
     - 8
     - ``clk_sample``
     - acquisition gate of each band, level
   * - ``seq_status``
     - out
     - 8
     - ``clk_sample``
     - status bits, see `Status`_
   * - ``acq_valid``
     - out
     - 1
     - ``clk_sample``
     - output word valid
   * - ``acq_ready``
     - in
     - 1
     - ``clk_sample``
     - receiver ready
   * - ``acq_data``
     - out
     - 64
     - ``clk_sample``
     - output word, see `Output words`_
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 18
     - ``scan_clk``
     - bits 4k to 4k+3 feed channel k, bits 16 and 17 the top's chains
   * - ``scan_out``
     - out
     - 18
     - ``scan_clk``
     - chain outputs, numbered as ``scan_in``

Every output of ``ddc_top`` comes from a register. In the RTL the scan
outputs of the top's own chains are tied low, and the chains are stitched
in the layout.

Sequencer events
----------------

An event is taken at a ``clk_sample`` edge where ``seq_valid`` is high and
``seq_status[0]`` (ready) was high in the cycle before that edge. Events
and gate changes that arrive while the ready bit is low are ignored, and
the gates then read as closed.

The channels and the top leave a sample reset on the same edge, called
edge ``r``, and capture ADC sample 0 at it. ``seq_status[0]`` is high from
edge ``r`` on, so the first event can be taken at edge ``r + 1``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - value
   * - ``[39:32]``
     - band mask, bit ``n`` selects band ``n``
   * - ``[42:40]``
     - opcode
   * - ``[63:43]``
     - reserved, must be zero

An event with a reserved bit set is refused. It issues no command and sets
the event-refused bit of the status.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - effect on each masked band
   * - 0
     - no operation
     - none
   * - 1
     - set frequency
     - active frequency and shadow frequency take the value
   * - 2
     - set phase
     - active phase offset and shadow phase offset take the value
   * - 3
     - apply
     - frequency, phase offset, CIC rate, coefficient set and output
       shift are loaded from the shadow configuration, and the CIC
       decimation count restarts
   * - 4
     - clear time stamp
     - the mask is ignored; the top's time stamp and every channel's copy
       restart from 0 (see `Time stamp`_)
   * - 5
     - insert marker
     - the mask is ignored; one marker word is sent (see `Output words`_)
   * - 6
     - load phase accumulator
     - the phase accumulator takes the value
   * - 7
     - measure
     - the mask is ignored; every channel's busy and total counters
       measure ``value[15:0]`` periods of 256 cycles (a count of 0 does
       nothing)

Set frequency, set phase and apply never load the phase accumulator, so
the phase stays continuous across a frequency change. The phase of an
apply is the phase offset. Load phase accumulator is the only command that
moves the accumulator, and it acts on all masked bands on the same edge.

Command timing
~~~~~~~~~~~~~~

A command captured at edge 0 is decoded at edge 1, reaches the broadcast
copies at edge 2 and the channel command input registers at edge 3. For a
masked band the active frequency register loads at edge 4, the phase
offset register and a load of the phase accumulator at edge 5. The mixer
output register first holds a product made with the new frequency, phase
offset or accumulator value at edge 10, in every channel. A CIC rate
loaded by an apply acts from the same sample as the frequency, sample
``c + 3`` in the terms of the data path in the specification. The
coefficient set and the output shift load into the channel's active
registers at edge 4, and each filter job uses the values that it latches
at its grant. A job is granted after its last input is written, within
one job of the other band (about 50 cycles), so outputs whose stage-1 or
stage-2 jobs are granted around edge 4 can use either set.

The gates ``seq_gate`` follow the same path and reach the channel's
``gate`` input register at edge 3.

Commands from the register port (`Register map`_: apply and measure) enter
the same decode stage, so a register command reaches all channels on one
edge, as a sequencer command does. The edge that performs a write to
``APPLY`` or ``MEASURE`` is edge 0 of its command. A register command waits
while events are taken on consecutive edges from its edge 0 on. It is
decoded one edge after the first edge without one, and its acknowledge
waits with it. A refused event and a measure event of 0 periods also take
the decode stage in their cycle.

Shadow writes from commands and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Set frequency and set phase write the shadow at edge 1. Register writes to
a shadow field take effect on the ``clk_sample`` edge at which the
register crossing performs the write. Where a register write and a command
write the same band's field on the same edge, the command's value remains,
as if the register write had come one cycle earlier. The register write is
still acknowledged.

An apply loads the shadow values that stand after its edge 2. A register
write performed at edge 2 or earlier is included, and a later one is not.

Time stamp
----------

The top keeps a 48-bit time stamp and each channel a copy of its low 9
bits. Both count ``clk_sample`` edges. After a clear time stamp command
captured at edge ``c`` the time stamp reads ``t - c`` after edge ``t``, from
edge ``c + 1`` on. Both read 0 after edge ``r``, so ADC sample 0 has time 0.
A channel's copy takes a clear at the clear's edge 3 and counts on from its
old value until then.

The time of an ADC sample is the value of the time stamp after the edge at
which the channel's ADC input register captures that sample. The time of a
marker is the value of the time stamp after the marker event's edge 0.

Gates and flags
---------------

Each band has a gate. The gate value captured by the channel at edge ``t``
belongs to the ADC sample captured at edge ``t``. An output sample is sent
only if the gate of its time-defining sample (see the data path in the
specification) is high.
The filters keep running while the gate is low, so they stay full.

.. list-table::
   :header-rows: 1

   * - flag
     - bit of ``outN_flags``
     - set on an output when
   * - first
     - 0
     - it is sent and the band's previous output was not, because its
       gate was low or it was dropped (or it is the band's first output
       after reset)
   * - overrange
     - 1
     - ``adc_ovr`` was high on any sample after the time-defining sample
       of the band's previous output (sent or not), up to and including
       its own
   * - lost
     - 2
     - an output of the band, or an input of one of its filter stages,
       was dropped after the band's previous sent output was sent. The
       flag stands on the next output sent, whose own inputs can all
       precede the drop.

Output words
------------

``acq_data`` carries one word per transfer. A transfer takes place at
every ``clk_sample`` edge where ``acq_valid`` and ``acq_ready`` are both
high. ``acq_valid`` stays high and ``acq_data`` unchanged until the
transfer.

.. list-table:: Sample word
   :header-rows: 1

   * - bits
     - field
   * - ``[63:40]``
     - I, 24 bits, two's complement
   * - ``[39:16]``
     - Q, 24 bits, two's complement
   * - ``[15]``
     - 0
   * - ``[14:12]``
     - band number
   * - ``[11:9]``
     - flags: lost, overrange, first
   * - ``[8:0]``
     - time of the time-defining sample, low 9 bits

.. list-table:: Marker word
   :header-rows: 1

   * - bits
     - field
   * - ``[63:16]``
     - time of the marker, 48 bits
   * - ``[15]``
     - 1
   * - ``[14:0]``
     - ``value[14:0]`` of the insert marker command

Bit 15 tells a marker from a sample. The 9-bit time wraps every 512
cycles, and the longest spacing between outputs of one band is 256 cycles
(R = 64 and decimation by 4), so the receiver can extend a sample's time
from the last marker and the previous sample of the band. After a gap in a
band's stream (an output with the first or lost flag) the spacing can
exceed 512 cycles, and such an output's time extends only from a marker
sent after the gap.

A marker follows every sample word that the top accepted from a channel
before the marker's edge 0, and precedes every sample word accepted after
its edge 2. Between those edges the order is free. If the FIFO is full
the marker waits in a one-word register. A marker that arrives while
another waits is lost and sets the marker-lost bit of the status.

The eight band streams are served round-robin by word. When the FIFO is
full the top stops accepting band words, and a channel whose band output
is still held drops the next output of that band and flags it as lost.

Register port
-------------

The register port is a four-phase handshake in the ``clk_reg`` domain.

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The port raises ``reg_ack``. For a read ``reg_rdata`` is valid from
   this edge until ``reg_ack`` falls.
3. The master lowers ``reg_req``. It keeps address, direction and data
   stable until then.
4. The port lowers ``reg_ack``. The master may raise ``reg_req`` for the
   next access on any edge after it samples ``reg_ack`` low.

The request is captured in a held register at the ``clk_reg`` edge that
first samples ``reg_req`` high, and passes to ``clk_sample`` through a
two-stage synchronizer. The access is performed in the sample domain: a
top register in the cycle after the synchronized request rises, a channel
access by a channel bus request that waits for the channel's acknowledge.
The acknowledge returns to ``clk_reg`` through a two-stage synchronizer.
A top register is written within two ``clk_sample`` cycles after the
synchronized request rises.
From the ``clk_reg`` edge that captures ``reg_req`` to the edge at which
``reg_ack`` rises an access takes at most 5 ``clk_reg`` cycles to a top
register, 6 to a channel register and 28 to a coefficient word, whose
access waits for the end of the current filter job of that band. A write to
``APPLY`` or ``MEASURE`` takes longer while its command waits for the decode
stage (see `Command timing`_).

A write is performed at one ``clk_sample`` edge, whole. For a top register
that is the edge at which the register takes the value, the second
``clk_sample`` edge after the synchronized request rises. A read of a top
register is performed at that same edge, and returns the value that the
register held before it. For a channel
access under ``rst_reg_n`` it is the edge at which ``bus_req`` is issued:
once issued the channel completes it, whatever happens to the crossing
afterwards. Under ``rst_sample_n`` it is the edge at which the channel
writes the memory, so a write that still waits for the end of a filter job
is not performed.

Register map
~~~~~~~~~~~~

Addresses are word addresses. ``reg_addr[11:10]`` selects channel ``k``
and ``reg_addr[9:0]`` is that channel's bus address, except where
``reg_addr[9:8]`` is 3, which selects the top's registers. These decode
on ``reg_addr[9:0]`` alone, so they appear in every channel's page (0x3xx,
0x7xx, 0xBxx and 0xFxx). Of those only the ones in the table decode. Every
other address reads 0 and ignores a write. Bits outside a field read 0 and
ignore a write. ``RATE`` is refused on bits ``[5:0]`` alone.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - ``0x300 + 8n``
     - ``FREQ[n]``
     - rw
     - 0
     - shadow frequency of band n, 32 bits
   * - ``0x301 + 8n``
     - ``PHASE[n]``
     - rw
     - 0
     - shadow phase offset of band n, 32 bits
   * - ``0x302 + 8n``
     - ``RATE[n]``
     - rw
     - 63
     - shadow CIC rate code ``R - 1`` in bits ``[5:0]``; a code below 7
       is refused
   * - ``0x303 + 8n``
     - ``SET[n]``
     - rw
     - 0
     - shadow coefficient set in bits ``[1:0]``
   * - ``0x304 + 8n``
     - ``SHIFT[n]``
     - rw
     - 0
     - shadow output shift in bits ``[3:0]``
   * - ``0x340``
     - ``APPLY``
     - w
     -
     - a write issues an apply to the bands in bits ``[7:0]``; reads 0
   * - ``0x341``
     - ``STATUS``
     - r, w1c
     - 0
     - the status bits below; a write of 1 clears a sticky bit
   * - ``0x342``
     - ``MEASURE``
     - rw
     - 0
     - a write issues a measure of ``[15:0]`` periods (0 is refused);
       reads the last count written
   * - ``0x343``
     - ``OVERRANGE``
     - r, w1c
     - 0
     - release 1.2: bit n set when a sample word of band n with the
       overrange flag is taken by the packer, see `Overrange by band`_
   * - ``k·0x400 + 0x000`` to ``+ 0x0FF``
     - ``COEF0``
     - rw
     -
     - channel k, band 0 coefficient memory, word ``[7:0]``
   * - ``k·0x400 + 0x100`` to ``+ 0x1FF``
     - ``COEF1``
     - rw
     -
     - channel k, band 1 coefficient memory
   * - ``k·0x400 + 0x200``
     - ``BUSY``
     - r
     - 0
     - channel k, busy cycles of the last measure (24 bits)
   * - ``k·0x400 + 0x201``
     - ``TOTAL``
     - r
     - 0
     - channel k, total cycles of the last measure (24 bits)
   * - ``k·0x400 + 0x202``
     - ``MSTAT``
     - r
     - 0
     - channel k, bit 0 measure running, bit 1 measure done

A refused write changes nothing, is acknowledged, and sets the refusal bit
of the status at the edge at which the write would have been performed. These writes are refused: a ``RATE`` code below 7, a
``MEASURE`` count of 0, and a coefficient word that belongs to the set
that the band is using (its active set, words ``36·s`` to ``36·s + 35``).

A band's coefficient set ``s`` holds 36 words from word ``36·s``. Words
0 to 11 of a set hold the 24 stage-1 coefficients and words 12 to 35 the 48
stage-2 coefficients, two to a word. Coefficient ``2j`` is in bits
``[15:0]`` of word ``j`` and coefficient ``2j + 1`` in bits ``[31:16]``,
each 16-bit two's complement with 15 fractional bits. Words 144 to 255
are memory without a use. The memories keep their contents through a
reset. After a reset every band uses set 0, so set 0 can be written only
once an apply has moved the band to another set. Until the first apply a
band filters with whatever set 0 holds, so its outputs are defined only
while its input is zero.

Status
~~~~~~

``seq_status`` and ``STATUS`` hold the same bits. ``seq_status`` is
registered and follows a change one edge later than ``STATUS``.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - kind
     - set when
   * - 0
     - ready
     - level
     - the sample domain is out of reset and the sequencer input is open
   * - 1
     - FIFO half
     - level
     - the output FIFO holds 256 words or more
   * - 2
     - FIFO full
     - level
     - the output FIFO holds 512 words (a word counts from the edge at
       which the packer takes it to its transfer on ``acq_data``)
   * - 3
     - refusal
     - sticky
     - a register write was refused
   * - 4
     - lost
     - sticky
     - a sample word with the lost flag was taken by the packer
   * - 5
     - marker lost
     - sticky
     - a marker was lost, set at the lost marker event's edge 2
   * - 6
     - overrange
     - sticky
     - a sample word with the overrange flag was taken by the packer
   * - 7
     - event refused
     - sticky
     - a sequencer event had a reserved bit set, set at the refused
       event's edge 1

Overrange by band
~~~~~~~~~~~~~~~~~

From release 1.2, ``OVERRANGE`` (0x343) keeps a sticky overrange bit for
each band, so that software can find which receive coil clipped. Bit n
belongs to band n, where n = 2k + b is the band number of the sample word
(channel k, band b). It is set at the ``clk_sample`` edge at which the
packer takes a sample word of band n with the overrange flag. This is the
edge at which status bit 6 is set, one edge before ``seq_status[6]``
follows, and at which the FIFO level first counts the word. The word is
written into the FIFO's SRAM one edge later. The packer takes at most one
word an edge, so at most one bit is set an edge.

A write of 1 to bit n clears it, and a write of 0 leaves it. A set and a
clear of the same bit on one edge leave it set, and a read performed on the
edge of a set returns the value before the set (see `Where requests
meet`_).

Status bit 6 and ``seq_status[6]`` keep their meaning. They are cleared
only by a write to ``STATUS`` or by ``rst_sample_n``, and a write to
``OVERRANGE`` leaves them, so the two registers can disagree. To read them
without losing an overrange, software must work in this order:

#. write ``0x40`` to ``STATUS``, which clears status bit 6;
#. read ``OVERRANGE``;
#. write the value read back to ``OVERRANGE``, which clears the bits that
   were read, except one set on that write's edge.

An overrange word taken from step 1 on sets status bit 6 again, and its
band's bit is either read in step 2 or left set after step 3. A band whose
bit was read in step 2 and which overranges again before step 3 leaves
status bit 6 set while ``OVERRANGE`` reads 0 at the next pass, which then
has no band to report. In the opposite order (``OVERRANGE`` first,
``STATUS`` second) a word taken from the ``OVERRANGE`` read to the
``STATUS`` write leaves its band's bit set while status bit 6 is clear.

A register reset can end the order after step 1 has been performed, and
leave status bit 6 clear while ``OVERRANGE`` holds bits. After every
``rst_reg_n`` software reads ``OVERRANGE`` and writes the value back once,
whatever status bit 6 holds.

A sample word that is dropped in its channel because the FIFO was full
never reaches the packer, so its overrange is not recorded in either
register. The band's next word carries the lost flag.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - sequencer events and a register command
     - the events are decoded first, the register command after them (see
       `Command timing`_)
   * - register write and set command on one shadow field, same edge
     - the command's value remains
   * - two sequencer commands on consecutive edges
     - both act, in order, each with the latency of a single command
   * - coefficient access and a filter job of the same band
     - the access takes the first cycle after the current job ends; the
       next job of the band waits that cycle
   * - coefficient write and an apply that changes the active set
     - decided at the access's cycle: a word of the set then active is
       refused
   * - band word and FIFO full
     - the word is held in the channel; the next output of that band is
       dropped and flagged
   * - marker and band words
     - the marker goes first (see `Output words`_)
   * - measure command while a measure runs
     - the new measure restarts the counters at the next boundary
   * - sticky status bit set and a write of 1 to it, same edge
     - the bit stays set
   * - ``STATUS`` read and a sticky status bit set, same edge
     - the read returns the value before the set
   * - overrange word taken and a write of 1 to its ``OVERRANGE`` bit,
       same edge (release 1.2)
     - the bit stays set
   * - ``OVERRANGE`` read and an overrange word taken, same edge
       (release 1.2)
     - the read returns the value before the set, and the bit is set
       after the edge
   * - ``STATUS`` clear and ``OVERRANGE`` clear with an overrange word
       between them (release 1.2)
     - see `Overrange by band`_ for the order that loses nothing

Resets
------

``rst_sample_n`` and ``rst_reg_n`` are asserted asynchronously and
released through a reset synchronizer of their own domain. In test mode
the synchronizers are bypassed. With ``test_mode`` at 1 and ``scan_en`` at
0 the design works as in the functional mode, except that each reset pin
reaches its domain directly, so edge ``r`` is the first ``clk_sample``
edge after ``rst_sample_n`` rises. Each reset must be held low for at least
80 ns (four ``clk_reg`` periods), which every synchronizer, pipeline and
handshake that it clears needs.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves running
   * - ``rst_sample_n``
     - the four channels, sequencer interface, time stamp, shadow
       configuration, status, ``OVERRANGE`` (release 1.2), stream
       arbiter, packer, FIFO pointers, the sample
       half of the register crossing, and (through its synchronizer in
       the register domain) the register half
     - nothing in the sample domain
   * - ``rst_reg_n``
     - the register half of the crossing, and (through a synchronizer in
       the sample domain that times assertion and release) the sample
       half
     - the channels, the shadow configuration, status, ``OVERRANGE``
       (release 1.2) and all sample traffic

A reset of the other domain reaches each half of the crossing as a
synchronous clear. A write that has started in the sample domain is
therefore never cut in the middle.

Each half sees the other domain's reset through a two-stage synchronizer,
so the synchronous clear acts at the second or third edge of its own clock
after the pin falls. An access in flight when either reset asserts is
abandoned. Within three ``clk_reg`` edges after the assertion ``reg_ack``
can still rise, and then only for an access that the sample half
completed before the assertion: a write that was performed or refused, or
a read, which returns the value that it read. After that
``reg_ack`` stays low and ``reg_req`` is ignored until both halves are out of reset and
any channel bus access that the sample half has issued has been
acknowledged. That acknowledge is discarded.

The port serves a request only after it has sampled ``reg_req`` low at a
``clk_reg`` edge since it captured the previous one. The edges before and
during a ``rst_sample_n`` reset count. A request that the port captured
after ``rst_sample_n`` fell never reaches the sample half, which is already
in reset, so the port takes it again once it opens and serves it once. ``rst_reg_n``
clears this record, and the register half leaves its reset on the second
``clk_reg`` edge after ``rst_reg_n`` rises, or the third when the rise
falls within the first stage's recovery and removal window. Of that reset
only the edge at which the register half leaves it, the two edges before
and the edge after count. In test mode the last edge before ``rst_reg_n``
rises takes the place of that edge. A master that holds
``reg_req`` low during a reset and raises it in the first cycle after is
served once the port opens. A request that the port captured before a
reset and that stays high through it is not served until the master
lowers it, and neither is a request raised earlier in a ``rst_reg_n``
reset than those edges.

.. list-table:: Outcome of a write by the cycle in which a reset asserts
   :header-rows: 1

   * - reset asserts
     - write
   * - three or more ``clk_sample`` periods before the edge that performs it
     - not performed
   * - less than three periods before that edge
     - performed whole, or not performed
   * - at or after that edge
     - performed, whole
   * - after ``reg_ack`` has risen
     - performed; ``reg_ack`` may fall before ``reg_req``

No port accepts a transfer while the logic behind it is in reset. The
sequencer input waits for the ready bit, ``acq_valid`` is low, and the
register port is closed as above. The ADC inputs are ignored.

``ddc_channel`` ports
---------------------

Every channel input is captured in a register at the boundary and every
output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_sample``
     - in
     - 1
     - sample clock
   * - ``rst_sample_n``
     - in
     - 1
     - synchronized sample reset from the top, active low
   * - ``adc_data``
     - in
     - 14
     - ADC sample
   * - ``adc_ovr``
     - in
     - 1
     - ADC overrange
   * - ``cmd_valid``
     - in
     - 1
     - command valid, one cycle
   * - ``cmd_op``
     - in
     - 3
     - opcode, as in `Sequencer events`_
   * - ``cmd_band``
     - in
     - 2
     - band mask of this channel (bit b for band b)
   * - ``cmd_value``
     - in
     - 32
     - value
   * - ``gate``
     - in
     - 2
     - gates of bands 0 and 1
   * - ``cfg_freq0``, ``cfg_freq1``
     - in
     - 32
     - shadow frequency
   * - ``cfg_phase0``, ``cfg_phase1``
     - in
     - 32
     - shadow phase offset
   * - ``cfg_rate0``, ``cfg_rate1``
     - in
     - 6
     - shadow rate code ``R - 1``
   * - ``cfg_set0``, ``cfg_set1``
     - in
     - 2
     - shadow coefficient set
   * - ``cfg_shift0``, ``cfg_shift1``
     - in
     - 4
     - shadow output shift
   * - ``bus_req``
     - in
     - 1
     - channel bus request, one cycle
   * - ``bus_write``
     - in
     - 1
     - 1 for a write
   * - ``bus_addr``
     - in
     - 10
     - channel bus address
   * - ``bus_wdata``
     - in
     - 32
     - write data
   * - ``bus_ack``
     - out
     - 1
     - acknowledge, one cycle
   * - ``bus_rdata``
     - out
     - 32
     - read data with ``bus_ack``; for a write of a coefficient word, bit 0
       is 1 if refused; for a write of any other address, the value that a
       read of it returns, which the top ignores
   * - ``out0_valid``, ``out1_valid``
     - out
     - 1
     - band output valid
   * - ``out0_ready``, ``out1_ready``
     - in
     - 1
     - acceptance pulse from the top
   * - ``out0_i``, ``out1_i``
     - out
     - 24
     - I
   * - ``out0_q``, ``out1_q``
     - out
     - 24
     - Q
   * - ``out0_flags``, ``out1_flags``
     - out
     - 3
     - flags: bit 0 first, 1 overrange, 2 lost
   * - ``out0_time``, ``out1_time``
     - out
     - 9
     - time of the time-defining sample
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, clock gate test enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (tied low in the RTL)

The channel obeys only ``cmd_op`` values 1, 2, 3, 4, 6 and 7. Clear time
stamp (4) reaches the channel at its edge 3. The channel then sets its
copy, and the times of the samples captured since edge 0, to the values
that keep them equal to the top's time stamp.

Channel bus
~~~~~~~~~~~

``bus_req`` is high for one cycle with ``bus_write``, ``bus_addr`` and
``bus_wdata``, which are read only in that cycle and may change at any
other time. The channel answers with ``bus_ack`` high for one cycle and
``bus_rdata``, at the earliest one edge after the edge at which the
channel's input register captures ``bus_req``. The top issues at most one
access to a channel at a time: a request follows the channel's ``bus_ack``
for the previous one, or a reset of the channel. Bus addresses 0x000 to 0x1FF are the
coefficient memories and 0x200 to 0x202 the registers of the `Register
map`_. Every other address answers with 0.

Band streams
~~~~~~~~~~~~

Each band stream uses a valid and acceptance pulse handshake that works
with registers on both sides of the boundary.

1. The channel raises ``outN_valid`` with the sample's I, Q, flags and
   time, and holds all of them.
2. The top takes the sample and answers with ``outN_ready`` high for
   exactly one cycle.
3. The channel lowers ``outN_valid`` in the cycle after its input register
   captures the pulse, and holds it low for at least one cycle.
4. The top ignores ``outN_valid`` from its pulse until it has seen it low.

A transfer takes at least six cycles, and a band gives at most one output
in 32 cycles (R = 8).

Busy measure
~~~~~~~~~~~~

The filter bank is busy in a cycle while a job holds it, from the job's
grant up to the cycle in which the next grant could be made. With four
lanes the bank is busy while either lane pair is. A measure command starts
the busy and total counters at the first 256-cycle boundary of the
channel's time copy (its low 8 bits at 0) after the command reaches the
channel, and freezes them after the given number of periods. The boundary
is the copy's, also next to a clear. ``TOTAL`` is
then 256 times that number. ``MSTAT`` bit 0 is set from the command, the
wait for the boundary included, until the counters freeze. Bit 1 is set
when the counters freeze and cleared by the next measure command. Until
the boundary at which a new measure starts, ``BUSY`` and ``TOTAL`` keep
the values of the last one.
