Testbenches
===========

Two testbenches check the design against the Interface manual and the
reference model. ``ddc_channel_tb`` drives one ``ddc_channel`` at its
boundary, and ``ddc_top_tb`` drives ``ddc_top`` with its four channels.
Both look only at the ports of the design, so sign-off runs them
unchanged on the synthesized and the final netlists, where no hierarchy
is left.

A run is chosen by ``+test=NAME``. ``+seed=N`` replaces the seed, which is
otherwise derived from the test name, and ``+cases=DIR`` names the folder
of the case files (``tests/cases`` by default). A run prints ``BENCH
PASS`` as its last line, or ``BENCH FAIL`` with the reason of each error.
A watchdog ends a run that hangs.

Case files
----------

The case generators of the reference model (``cases_channel.py`` and
``cases_top.py``) write the stimulus and the expected outputs of each case
as hex files, one line per entry and an end line of all ones. A case file
must not be edited by hand. It is written again by running its generator
with the case name.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME_adc.hex``
     - ADC sample and overrange bit of each channel, one line per edge from
       edge ``r``
   * - ``NAME_cmd.hex``
     - sequencer events and gate changes, by edge
   * - ``NAME_reg.hex``
     - set-up writes, played before the first command and read back
   * - ``NAME_writes.hex``
     - run-time accesses: start edge, deadline, address, data, and whether
       the access is a write, a read that is compared, a write whose refusal
       bit is checked, or a FREQ write raced against a set frequency command
   * - ``NAME_out.hex``
     - every sample and marker word expected on ``acq_data``, in order
       within each band

The top testbench compares each band stream and the markers in one of
three modes. In the strict mode every word must match the next expected
word of its band. In the drop mode a word may skip expected words, and
then must carry the lost flag. In the spacing mode only the first flag,
the lost flag and the time step between outputs are checked, for a band
whose outputs depend on how the filter bank shares its load.

The register clock starts at an offset drawn from the seed. Its period is
not a ratio of small integers of the sample period, so a long run sees
every phase between the two clocks. Accesses that must hit one
``clk_sample`` edge are launched on a grid of every fifth ``clk_reg`` edge.
The edge at which such an access is performed is found first from a
refused ``RATE`` write, whose refusal bit shows on ``seq_status`` one edge
later.

Top testbench
-------------

The runs of release 1.1 are those of ``designs/ddc_top.json``. Each starts
with both resets from the state in which the flip-flops power up, and a
register read in the first ``clk_reg`` cycle after them.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - checks
   * - ``+test=workload``
     - ``top_workload``
     - all eight bands at R = 64 in the strict mode, and a measure of 8
       periods that prints ``FIGURE bank_busy_per_64``
   * - ``+test=timing``
     - ``top_timing``
     - one, two and eight bands, then ``acq_ready`` held low for 1600
       cycles with a burst of markers, then 60% ready. Words dropped behind
       a full FIFO carry the lost flag, lost markers set their status bit,
       and no overrange word sets status bit 6 before it enters the FIFO
   * - ``+test=starve``
     - ``top_starve``
     - The even bands run at R = 8 in the spacing mode and the odd bands at
       R = 64. A coefficient write waits at most for the end of one job.
   * - ``+test=config``
     - ``top_config``
     - every coefficient set in both bands of channel 0, every refused
       write, addresses that read 0 and ignore a write, and a sequencer
       event with a reserved bit set
   * - ``+test=command``
     - ``top_command``
     - set frequency, set phase, apply, load phase accumulator, clear time
       stamp, markers, a measure restarted by a second one, FREQ writes
       raced against set frequency commands, and a register write and a
       command on one shadow field one edge apart in both orders and on the
       same edge
   * - ``+test=saturate``
     - ``top_saturate``
     - ADC at negative full scale against every table phase, both filter
       stages in saturation, markers with every pattern of value bits, and
       status bit 6 from overrange samples
   * - ``+test=reset_sample``
     - ``top_workload``, ``top_warm``, ``top_cold``
     - ``rst_sample_n`` in mid-traffic with a read held through it, a warm
       restart on the coefficients left in memory, then 256 resets with
       ``clk_sample`` held, one in each cycle of the filter schedule
   * - ``+test=reset_register``, also with ``+seed=5``
     - ``top_regtraffic``
     - ``rst_reg_n`` alone, released in the cycle before a sequencer event,
       and a FREQ write and a coefficient write and read cut by
       ``rst_reg_n`` at every cycle of their handshake
   * - ``+test=reset_sweep``, also with ``+seed=9``
     - ``top_restart``
     - coefficient writes and reads cut by ``rst_sample_n`` at every cycle
       of their handshake, and both resets in the middle of the set-up
   * - ``+test=measure``
     - ``top_measure``
     - a measure of 2049 periods, so that ``BUSY`` and ``TOTAL`` reach
       bit 19, and both unchanged until the boundary of the next measure

Overrange test
~~~~~~~~~~~~~~

The overrange test checks ``OVERRANGE`` of release 1.2 (Interface manual,
sections Overrange by band, Where requests meet and Resets). It runs alone
as ``+test=overrange``, or after another test when the run also has
``+overrange``, and then starts from the state that the other test left.
Its parts follow each other in one run.

.. list-table::
   :header-rows: 1

   * - part
     - stimulus
     - checks
   * - case
     - ``top_overrange`` after both resets at 80 ns, with a read of
       ``OVERRANGE`` in the first ``clk_reg`` cycle after them. Every band
       runs at R = 64 from reset on zero ADC data, and each band in turn
       gives one overrange word while the gate of the other band of its
       channel is closed.
     - strict outputs, and the reads that the model gives: the band's own
       bit and no other, a write of ones to bits ``[31:8]`` that changes
       nothing, read and clear through all four page aliases, status bit 6
       set by each word and cleared by software's order
   * - ``rst_reg_n`` alone
     - 80 ns at a random point near the end of the case, with every band
       running
     - the first read after it returns the value before it, and the case
       runs on without a missing output
   * - stream
     - one band alone, its ADC at zero with the overrange bit high, so that
       each of its words (one in 256 cycles) carries the flag
     - first flag and time step of each word
   * - same edge
     - the stream restarted by ``rst_sample_n`` so that its first word is
       taken one edge before, on, and one edge after the edge of a planned
       read or clear of its bit
     - A read on the edge of the set returns the bit clear, and a read one
       edge later returns it set. A clear on the edge of the set or before
       it leaves the bit set, and a clear one edge later clears it.
   * - clearing orders
     - software's order with a word taken between steps 1 and 2, and
       between steps 2 and 3, then the opposite order with a word taken
       between its two writes
     - In software's order the word's bit is read in step 2 or left set,
       and status bit 6 is set again. In the opposite order the bit is left
       set with status bit 6 and ``seq_status`` bit 6 clear.
   * - resets
     - ``rst_reg_n`` alone, ``rst_sample_n`` alone and both together, each
       80 ns at a random point of the stream, with a read of ``OVERRANGE``
       in the first ``clk_reg`` cycle after each
     - ``rst_reg_n`` leaves ``OVERRANGE`` and status bit 6 as they were,
       ``rst_sample_n`` clears both, and the next word sets the bit again
   * - other top registers
     - a write to ``APPLY`` for a closed band of another channel after its
       ``SET`` is written with 1, RATE codes below 7 and from 7 up in every
       band, a MEASURE count of 0, and set phase and set frequency commands
       to every band with two complementary values
     - The apply moves the band to set 1, so that set 0 takes a coefficient
       write and set 1 refuses one. Refused codes leave RATE at 63 and set
       the refusal bit, and taken codes read back. A refused count leaves
       MEASURE, and every band's PHASE and FREQ read the command's value.

The take of a word is seen on the ports as the rise of ``seq_status`` bit
6, one edge after the edge at which the packer takes it, so each of these
parts clears status bit 6 before the word that it watches. For the same
edge trials the bench first measures how many edges after the release of
``rst_sample_n`` the stream's first word is taken. It then plans a read or
clear on the ``clk_reg`` grid and releases the reset at the edge that puts
the word on the planned edge. The write edge is measured again after each
trial. A trial across which it moved is not judged and is repeated, up to
four times.

The model gives the values of the case's reads of ``OVERRANGE`` and
``STATUS``. It knows the time-defining sample of each word, and takes a
word to reach the packer between 40 and 500 edges after that sample. The
generator stops with an error if a word may be taken on either side of an
access, so every access of the case lies clear of that window.

Sign-off allows a bench at most twelve runs, and release 1.1 uses twelve,
so the test is added to two of them (``+test=saturate +overrange`` and
``+test=config +overrange``). Their seeds differ, so the two runs use other
clock phases and other bands for the stream.

Register port reset tests
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's register port is checked against the Interface manual,
section Resets, by additions to the top testbench in
``eco/reg_port_tb.patch``.

.. list-table::
   :header-rows: 1

   * - part
     - run
     - check
   * - power-up read
     - every run, first; alone as ``+test=power_up``
     - both resets low from time 0 for 80 to 140 ns (``rst_reg_n`` up to
       30 ns later), a read of ``STATUS`` held high from time 0 until 60
       ``clk_reg`` edges after both pins rise: no acknowledge; the read
       raised again after a low is served once
   * - early sample reset
     - ``reset_sample``
     - ``rst_sample_n`` just after an edge with ``reg_req`` low, ``reg_req``
       low for one to three more edges, then a read of ``STATUS`` held: no
       acknowledge in the reset, served by the twelfth ``clk_reg`` edge after
       release; 8 offsets in the ``clk_reg`` period and 5 phases against
       ``clk_sample``
   * - held requests
     - ``reset_sample``, ``reset_register``
     - reads captured before either reset and held through it are served
       only after ``reg_req`` falls (12 each)
   * - first cycle after ``rst_reg_n``
     - ``reset_register``
     - a read raised 0.5, 9 and 18.5 ns into the first cycle after the pin
       rises, at 8 release offsets, is served
   * - abandoned reads
     - ``reset_sample``
     - a read of channel 1's ``MSTAT`` captured zero to four ``clk_reg``
       cycles before ``rst_sample_n`` falls (4 offsets in the ``clk_reg``
       period, 5 phases against ``clk_sample``), abandoned with ``reg_req``
       low for one or two edges, then a read of ``STATUS`` held through the
       160 ns reset: served once by the eleventh ``clk_reg`` edge after
       release, reading 1
   * - double acknowledge
     - every run
     - no request acknowledged twice

The ``measure`` run writes each channel's ``BUSY``, ``TOTAL`` and ``MSTAT``
while a measure runs and after it ends. Each write must be acknowledged,
leave the register as a read showed it (or counted on, while the measure
runs) and leave ``STATUS`` bit 3 and ``seq_status[3]`` clear. A ``RATE``
code below 7 and a write into the active coefficient set must still set
the bit.

``reset_sweep``'s held write cut by ``rst_sample_n`` before its capture
edge now expects the write to be performed once after the reset, as the
port takes such a request again. ``check-power-up`` (Project checks) runs
the power-up read from 64 random starts at RTL.

Channel testbench
-----------------

The channel testbench drives the commands, gates, configuration and
channel bus as the top would, and answers the band streams with its own
acceptance pulses.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - checks
   * - ``+test=workload``
     - ``chan_workload``
     - both bands at R = 64 on a mix of tones, a set frequency command,
       and ``MSTAT`` before, during and after a measure of 16 periods
   * - ``+test=datapath``
     - ``chan_datapath``
     - every coefficient set and several output shifts, frequency, phase
       and accumulator commands, a set frequency on the edge before a
       register write, a clear of the time stamp one edge before an output,
       and band 0 at R = 13 and R = 8 on periodic inputs
   * - ``+test=starve``
     - ``chan_starve``
     - band 0 at R = 8 keeps the bank full, coefficient writes, refused
       writes and reads of both bands, and a measure of 4 periods
   * - ``+test=fairness``
     - none
     - both bands at R = 64 from reset, with 256 coefficient reads at a
       spacing of 67 cycles held against each band in turn. The order of
       the two bands' outputs never changes while the second band is held
       back and changes exactly once while the first is
   * - ``+test=overload1``
     - ``chan_overload1``
     - band 1 at R = 8 against band 0 at R = 64, with overrange samples
       that the flags of both bands report exactly
   * - ``+test=stall +seed=3``
     - ``chan_stall``
     - band streams answered late, so that outputs are dropped behind held
       ones and flagged
   * - ``+test=reset``
     - ``chan_reset1``, ``chan_reset2``
     - a reset in mid-traffic with the clock held, then a run from the
       state that it leaves
   * - ``+test=fullscale``
     - ``chan_fullscale``
     - Full-scale input saturates the mixer. The same case with a
       wrapping mixer gives other outputs, so the case tests the saturation

Known weaknesses
----------------

The ``fairness`` run of the channel testbench relies on its reads stepping
through every cycle of the 256-cycle job pattern of the two bands. The
spacing of 67 cycles is odd, so 256 reads land once on each cycle. Its rule
that the order changes exactly once holds only for that spacing and
pattern. A change of the spacing, the count, the rates or the job lengths
can make the order change again or never, with a correct design.

The overrange test sees a take only through ``seq_status`` bit 6. Its same
edge trials therefore check ``OVERRANGE`` against status bit 6, not against
the packer itself. A design that set both one edge late would pass them.

The same edge trials use the write edge found from a refused ``RATE``
write, and take a read to be performed on the same edge as a write, as the
Interface manual states for top registers. Near a phase at which the two
clocks cross a synchronizer boundary the trial is repeated, and a run can
fail with "not placed" after four unsettled tries.

The model's take window of 40 to 500 edges is an assumption of the model,
not a figure of the specification. A design whose latency leaves it fails
the case rather than passing it.

The case ``top_overrange`` runs on zero ADC data and the coefficient set
that the memories hold after reset, so its words are zero and only their
flags, bands and times are compared. Every band has the same decimation
schedule, so the packer sees the bands' words in one fixed pattern.

Each run chooses one band for the same edge trials and another for the
clear trials, the clearing orders and the stream resets. Two runs cover
at most four bands with those rules. The case covers all eight for the
band bit itself.

``rst_sample_n`` alone and both resets are applied while one band runs,
not under the traffic of all eight. The access in the first cycle after a
reset is always a read, never a clear.

A word dropped in its channel while the FIFO is full must not set its
``OVERRANGE`` bit. The ``timing`` run holds the FIFO full with overrange
words but reads only ``STATUS``, so that rule is not checked.

The runs of release 1.1 do not check the effect of the register
``APPLY``. Every case applies its configuration by a sequencer event, and
the ``reset_register`` run writes ``APPLY`` but reads back only the shadow.
Only the overrange test checks an apply through ``APPLY``, and only by the
coefficient set that it activates.

The ``config`` run writes ones to 0x343 and reads 0, as for an address
without a register. From release 1.2 that write clears an empty
``OVERRANGE``, so the run no longer checks an undecoded address at that
offset.

Some changes to the register file and the packer pass every run, because
the ports do not show them or the Interface manual leaves them open. A
clock gate of a band's shadow held open only costs power, and the value
field of an apply command is not used by the channels. The test mode input
of the register reset synchronizer only moves the release of the register
half by two ``clk_reg`` edges, and ``reg_rdata`` is not defined while a
write is acknowledged.

Because sign-off allows twelve runs, the overrange test follows the
``saturate`` and ``config`` tests in their runs. A failure in either part
fails the run, and the run's name no longer tells which part failed.

The RTL runs start from flip-flops at 0, from which release 1.1's register
port also passes the power-up read. Only gate-level simulation's random and
all-ones starts and ``check-power-up`` reach the states that break it.
Each test's first reset now follows the power-up read rather than a random
state. The held-request tests also pass on release 1.1's port, and an
acknowledge within three edges after an assertion is not checked for its
data. The twelve-edge bound of the early sample reset was derived from the
Register port section and the synchronizers (eleven edges were seen), and
the phases against ``clk_sample`` are the five of the 20 to 8.333 ns ratio,
not a continuous sweep. A request raised earlier in a ``rst_reg_n`` reset
than its last edges is not tested.

Of the abandoned reads only those whose read of ``STATUS`` is raised at
once after one low edge fail on the record that dropped the low sample.
Those raised later pass on it too. ``reg_ack`` may still rise at the
third edge after the assertion for an access that the sample half had
completed, and the master cannot tell that acknowledge from an answer to a
read raised on that edge, so the test takes it as the abandoned read's and
raises ``STATUS`` again (20 of 300 trials), which gives those trials an
extra low edge. The bound of eleven edges has no margin (eleven were seen),
and the read is expected to return exactly 1, with the ready bit set, which
the Interface manual does not state for the edge at which the port opens.

The bench cannot see ``BUSY`` or ``TOTAL`` at the edge of a write to them.
Odd values are reached by spreading the writes over five ``clk_reg``
phases while the counters run (12 of 24 writes each set the refusal bit
before the mend), and none after the measure, since ``TOTAL`` then holds a
multiple of 256. The checks that a read-only register is unchanged by the
write and that the double-acknowledge monitor holds in these trials have
not been seen to fail on a design that breaks them. The coefficient
control assumes that ``top_measure`` leaves every band on set 0.
