Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that
they could show with a failing case. Findings R1 to R13 come from that
review. Findings S1 to S6 come from a second review of the plan. Findings
B1 and B2 come from a review of the plan as changed for the channel bus
copies (Specification, Levels and units), made with only the requirements
and the changed plan, which also worked the copies' behaviour at the
channels' ports cycle by cycle against the single register set and found
no difference. Every fix is now in the Interface manual, the Specification
or the port budgets.

Bench runs are named by their plusargs (``+test=...``). A run of the top
testbench is meant unless the channel testbench is named. The latency
check is a project simulation described in the Specification, the
floorplan checker runs in CI, and the placement and routed timing runs are
recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the time stamp taken at the packer, band 1's word for the same
       ADC sample arrived about 48 cycles after band 0's, the four channels'
       equal words got stamps up to 3 cycles apart, and FIFO back-pressure
       moved them further.
     - serious
     - Each channel keeps a copy of the low time stamp bits, cleared by the
       broadcast clear command. An output's time is that of its
       time-defining sample and travels with the job on ``outN_time``.
     - ``+test=timing``, with one band, both bands, all channels and
       the FIFO held full for a while
   * - R2
     - ``rst_reg_n`` alone during a coefficient write let the late
       acknowledge of that write complete the next one, and
       ``rst_sample_n`` alone while ``reg_ack`` was high let a stale
       acknowledge complete the next access.
     - serious
     - Either reset clears both halves of the crossing. An access in
       flight is abandoned, the port stays closed until both halves are
       out of reset, a write is performed whole or not at all, and each
       reset lasts at least four ``clk_reg`` periods.
     - ``+test=reset_register`` and ``+test=reset_sweep``, with each reset in each cycle of the
       handshake and an access in the first cycle after each reset
   * - R3
     - With band 0 at R = 8 asking for 3 tap cycles per cycle, a band or
       stage priority starved band 1 or band 0's stage 2 without a flag,
       and a coefficient write never got a cycle.
     - serious
     - Round-robin by job between the bands, stage 2 first within a band,
       the coefficient set latched at the grant, and a coefficient access
       in the first cycle after the band's current job.
     - ``+test=starve`` and the channel testbench's starvation run
   * - R4
     - At LANES = 2 the lanes, read and input registers and hold delays
       needed 65,000 to 85,000 um2 before clock tree and repair, against
       about 82,000 um2 in a 140 um lane channel.
     - serious
     - The lane channel is sized from the first synthesis at no more than
       55% density, about 280 um, with the height taken from the southern
       part.
     - the channel placement run, with the lane channel's density and the
       global-route overflow
   * - R5
     - The 512 x 64 SRAM reads in 6.42 to 6.6 ns at the slow corner, not
       5.15 ns, which leaves about 1 ns for wire, skew and clock variation.
     - moderate
     - 6.5 ns in the budget, read registers within about 50 um of the pins,
       and ``u_fifo`` clocked from the leaf of its read registers or
       earlier.
     - the top's routed timing on the FIFO read paths
   * - R6
     - Four sets of 72 coefficients at one word each needed 288 of 256
       words.
     - moderate
     - 16-bit coefficients, two to a word, 36 words a set and 144 in all,
       with 32 x 16 lanes.
     - ``+test=config``, which loads and uses all four sets in both bands,
       and the channel testbench's data path run
   * - R7
     - A 6-bit rate field could not hold R = 64, codes below 8 and the
       reset value were undefined, and a write into the set in use mixed
       two sets in one output.
     - moderate
     - Rate held as R - 1 and reset to R = 64, codes below 7 refused,
       writes into the active set refused, and a sticky status bit for
       every refusal.
     - ``+test=config``, which writes each refused code and the active set
       and checks the status bit and the unchanged output
   * - R8
     - The sequencer input left reset on the second or third edge after
       ``rst_sample_n`` rose, and an event on the edge before was dropped
       unseen.
     - moderate
     - A ready bit in ``seq_status``, and events before it are ignored.
     - ``+test=command``, with one event an edge before ready rises and one
       on the first edge with ready high
   * - R9
     - The overhead budget gave exactly 216 of 256 cycles (54.00), and
       reading busy and total through the port about 17 cycles apart moved
       the figure either way.
     - moderate
     - A design target of 208 of 256, and a measure command that starts
       both counters on a 256-cycle boundary and freezes them after a
       programmed number of periods.
     - ``+test=workload`` of both testbenches, which prints
       ``FIGURE bank_busy_per_64`` from the frozen pair
   * - R10
     - Four channels of 1.10 mm and three 40 um gaps needed 4.52 mm against
       a 4.5 mm core, and 387 north pins took 66% of the Metal4 tracks over
       the spine.
     - moderate
     - Outline figures derived from 52% and 2:1, channels about 1,107 um
       wide, pins on Metal2 and Metal4, and a 40 um strip above row A.
     - the floorplan checker in CI (utilization, pin sides and layers,
       channel spacing)
   * - R11
     - After the sequencer set band 0 to a new frequency, an apply meant to
       change only the CIC rate reloaded the old shadow frequency and
       offset, with no error shown.
     - serious
     - Set frequency and set phase also write the masked bands' shadow,
       and a command wins over a register write on the same field and
       edge.
     - ``+test=command``, with set frequency then apply, and a register
       write and a command on the same edge
   * - R12
     - With both active registers loaded at edge 4, the table address took
       the old accumulator plus the new offset one sample before the new
       frequency, so one apply landed on two samples.
     - moderate
     - The offset loads at edge 5 and reaches the table address with the
       new frequency, and every command takes 10 cycles.
     - the latency check, for set frequency, set phase and apply
       separately in all four channels
   * - R13
     - ADC code -8192 times a table value near -1 rounded to +8192 and
       wrapped to -8192, an error of 16384 that showed as a spike after
       the CIC.
     - moderate
     - The rounded products saturate to plus and minus 8191.
     - ``+test=saturate`` and the channel testbench's full-scale run,
       over all table phases against the model
   * - S1
     - With 10 time bits, 3 flags and 3 band bits the 16-bit tag was full,
       so a receiver could not tell a marker word from a sample word.
     - serious
     - The tag carries 9 bits of time, which still exceed the 256-cycle
       output spacing, and tag bit 15 marks a marker word.
     - ``+test=saturate``, with markers among sample words across a
       wrap of the 9-bit time
   * - S2
     - ``rst_reg_n`` alone, asserted while the sample half wrote a 32-bit
       shadow register, cleared the held word asynchronously, so the field
       took part old and part new bits.
     - serious
     - The other domain's reset is synchronized in assertion and release
       and acts on each half as a synchronous clear.
     - ``+test=reset_register`` and ``+test=reset_sweep``, with ``rst_reg_n`` in each cycle of a shadow
       write, read back whole or unchanged
   * - S3
     - An 80 ns ``rst_reg_n`` ended while a coefficient write still waited
       for its band's job, and the channel's late acknowledge answered the
       next request.
     - serious
     - After a reset the port stays closed until the sample half's
       outstanding channel bus access is acknowledged, and that
       acknowledge is discarded.
     - ``+test=reset_register`` and ``+test=reset_sweep``, with a minimum-length ``rst_reg_n`` during a
       coefficient write behind a stage-2 job and a new access in the
       first cycle after it
   * - S4
     - A registered ready at the channel boundary reached the channel one
       cycle late, so a word was counted as taken when the top had
       withdrawn ready, or offered again after it was taken.
     - serious
     - The band streams use a valid and acceptance pulse handshake that
       works with registers on both sides of the boundary.
     - the channel testbench's back-pressure run, and
       ``+test=timing`` with the FIFO held full
   * - S5
     - After a reset the first outputs of each stage used delay-line
       words from before the reset, or unknown SRAM contents after
       power-up.
     - moderate
     - A delay-line entry not written since reset reads as zero, through a
       fill count per band and stage.
     - the channel testbench's reset run against the model from a zero
       state, and the gate-level runs from random and all-ones starts
   * - S6
     - No command loaded the phase accumulator, so the phase of a band
       could only be set by a reset.
     - serious
     - Opcode 6 loads the accumulators of all masked bands on one edge.
       Set frequency, set phase and apply never load it, and the phase of
       an apply is its offset.
     - ``+test=command`` and the channel testbench's data path run, and
       the latency check for opcode 6
   * - B1
     - A coefficient read from channel 0 is answered into the register
       file's one register set at the east edge, up to 4.6 mm from the
       channel's north pins. The channel's output budget of 1.1 ns assumed
       a top register within 1.4 mm. The second full pass spent 6.20 ns
       outside the channel on that path and met it only because the
       channel's output was early, so a later channel could pass its own
       sign-off and fail the top.
     - moderate
     - ``bus_ack`` and ``bus_rdata`` have an output budget of their own,
       6.9 ns, in the channel's constraints and sign-off configuration.
     - the channel's sign-off timing of its ports, and the top's sign-off
       timing on the channels' views
   * - B2
     - The scan table still gave about 1,070 flip-flops for each top
       chain, while the bus copies make 2,268 top flip-flops, two chains of
       1,134.
     - minor
     - The scan table gives about 1,134.
     - the flow's chain-length limit of 1,200 at stitching, and the scan
       shift check

Release 1.2 change
------------------

Release 1.2 adds the register ``OVERRANGE`` as a functional ECO on the
routed top of release 1.1 (Specification, Release 1.2: overrange by band).
Findings E1 to E7 come from a review of the plan for the change. Findings
E8 to E14 come from a review of the changed Interface manual and
Specification against the requirements, made before the RTL patch by a
reader who had no part in the change, with the released RTL and a short
simulation of the released register port and register file. That reader
found the overrange logic itself sound: one word an edge at most, set
beats clear, a read on a set edge returns the old value, decoding in all
four pages, bits [31:8] ignored, each reset alone, and the chain length.
Findings E15 and E16 come from the register port's mend in release 1.2,
from a top testbench written from the Interface manual by an author who
had no part in the RTL patch. Findings E17 and E18 are defects of
the layout of release 1.2's first signing run, each shown by a failing
input at the top's pins.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The own checks and the hand-off read the top's final layout and
       sign-off folder of release 1.1, so an ECO netlist with a scan output
       forked into two chain links would pass: sign-off has no scan check,
       and its equivalence holds ``scan_en`` at 0.
     - serious
     - ``make signoff`` runs every own check and the hand-off a second
       time on the ECO's netlist, database, GDS and sign-off folder.
     - the ECO's signing run, and the scan check's bad input with a forked
       scan output on an ECO netlist
   * - E2
     - The final stage removes the top's Metal1 to Metal5 obstructions over
       the channels, and the routed channel abstract alone does not keep
       the router out of the channels' interior. Top DRC and LVS treat the
       channels as black boxes, so a short there would pass sign-off.
     - serious
     - The ECO obstructs the channels before incremental routing, and the
       final stage removes the obstructions before writing.
     - the keep-out check on the ECO's database, seen failing on a bad
       input
   * - E3
     - The band number has no path from ``u_packer`` to ``u_reg_file``.
     - moderate
     - The patch adds a 3-bit net in ``ddc_top``.
     - the patch, and equivalence against the synthesized patched RTL
   * - E4
     - "Enters the FIFO" could mean the edge at which the packer takes the
       word or the FIFO SRAM write one edge later, and a read at the edge
       between tells them apart.
     - moderate
     - The bit is set at the edge at which the packer takes the word.
     - the top testbench's read on the edge after the word is taken
   * - E5
     - Clearing ``OVERRANGE`` first and status bit 6 second loses an
       overrange taken between the two writes from status bit 6.
     - moderate
     - The Interface manual gives software's order.
     - the top testbench's case with a set between the steps, in both
       orders
   * - E6
     - The eight flip-flops need ``clk_sample`` sinks. A full leaf breaks
       the fanout limit of 8, and extra load moves a leaf against the top's
       hold and clock-path transition.
     - moderate
     - The ECO clocks them from a leaf with room or a new leaf buffer on
       the register file's branch, and repairs hold there.
     - the ECO's sign-off (clocks, electrical, slack) and the own clock-slew
       check on the ECO's database
   * - E7
     - The read leg lands on the register read multiplexer, which holds
       the top's critical paths. New cells sized with no wire load left
       ``access_addr`` to ``access_rdata`` 2.0 ns short in an earlier ECO.
     - moderate
     - The flip-flops and read leg stand beside ``access_rdata``, and
       parasitics are estimated at placement before any sizing.
     - the ECO's run record, with that path's slack before and after
   * - E8
     - The Interface manual gave the edge of a write to a top register but
       not of a read. With the synchronized request rising at edge A, the
       register file reads at A + 2, so a word taken at A + 1 reads as set
       and one taken at A + 2 as clear, while "the cycle after the request
       rises" suggests A + 1.
     - moderate
     - A read of a top register is performed at the edge at which a write
       would be, the second edge after the synchronized request rises, and
       returns the value before it. The set edge is tied to status bit 6,
       one edge before ``seq_status[6]`` follows.
     - the top testbench's reads of ``OVERRANGE`` and ``STATUS`` on and
       after the edge at which an overrange word is taken
   * - E9
     - "As for the sticky status bits" referred to a rule that neither
       document gave: the outcome of a ``STATUS`` clear or read on the edge
       of a sticky set.
     - moderate
     - Two rows in Where requests meet: a set beats a clear on one edge,
       and a read on the edge of a set returns the value before it.
     - the top testbench's same-edge cases on ``STATUS`` bit 6
   * - E10
     - ``rst_reg_n`` asserted after step 1 of the clearing order has been
       performed leaves status bit 6 clear while ``OVERRANGE`` holds a
       band's bit, the state that the order is meant to prevent, because
       ``rst_reg_n`` clears neither register.
     - moderate
     - After every ``rst_reg_n`` software reads ``OVERRANGE`` and writes
       the value back once, whatever status bit 6 holds.
     - the top testbench's register reset in mid-traffic, which reads
       ``OVERRANGE`` unchanged after the reset
   * - E11
     - The clearing order's outcomes were stated loosely: step 3 does not
       clear a bit set on its own edge, a band read in step 2 that
       overranges again before step 3 leaves status bit 6 set with
       ``OVERRANGE`` at 0, and the wrong order's window runs from the
       ``OVERRANGE`` read, not from its write.
     - minor
     - The Interface manual states the three outcomes.
     - the top testbench's clearing-order case with a set between the
       steps
   * - E12
     - "Cleared only by a write to STATUS" contradicted the Resets table,
       and the Status table still said that bits 2, 4 and 6 count from a
       word entering the FIFO.
     - minor
     - Status bit 6 is cleared by a write to ``STATUS`` or by
       ``rst_sample_n``, and the Status table counts from the edge at which
       the packer takes the word.
     - E8's cases
   * - E13
     - The Specification's table of a reset of one domain alone named
       neither the status nor ``OVERRANGE``.
     - minor
     - Both are added, restarted by ``rst_sample_n`` and kept by
       ``rst_reg_n``.
     - the top testbench's reset cases, reading ``OVERRANGE`` after each
       reset
   * - E14
     - The new section gave the chain as "at most 1,134 to at most 1,142"
       without naming the chain, while sign-off traced exactly 1,134 on
       both top chains and the integration notes give a full load of 1,134
       shift cycles.
     - minor
     - The Specification names the ``clk_sample`` part of one top chain
       and 1,142 flip-flops, and the integration notes give release 1.2's
       load length.
     - the scan check on the ECO's netlist
   * - E15
     - With the register port's first record of ``reg_req`` low for
       release 1.2, cleared at every edge with a request held, a read
       raised after one low edge that followed the assertion of
       ``rst_sample_n`` was captured before ``u_sample_alive`` showed the
       reset, dropped by it, and then never served (40 of 40 trials of the
       top testbench written from the Interface manual).
     - serious
     - The record is cleared only once a request has been held for two
       edges with the sample half alive (``held_last``), so a request that
       the reset drops earlier, captured after the pin fell, is taken
       again. The Interface manual, section Resets, states it.
     - the top testbench's early sample reset in ``reset_sample``
   * - E16
     - The Interface manual let every ``clk_reg`` edge during a
       ``rst_reg_n`` reset count as a low sample, which no record can do
       from an unknown power-up state while refusing a request held high
       from power-up.
     - moderate
     - The manual counts only the edges around the register half's
       release, and the README lists the limit.
     - the testbench's power-up read, ``check-power-up``
   * - E17
     - An access captured zero to four ``clk_reg`` cycles before
       ``rst_sample_n`` fell and abandoned with ``reg_req`` low only at
       edges at which the port still held it was followed by a read that
       was never served: the record's clear, acting while ``u_sample_alive``
       still showed the sample half alive, also dropped the low sample
       taken at the same edge.
     - serious
     - The clear acts on the old record alone, and a low sample of
       ``reg_req`` at that edge sets it.
     - the top testbench's abandoned reads in ``reset_sample``
   * - E18
     - A write to a channel's ``BUSY``, ``TOTAL`` or ``MSTAT`` whose bit 0
       read 1 set the refusal bit of ``STATUS``: the channel answers every
       register access with the register's value, and the top took bit 0
       of every write's answer as a refusal.
     - moderate
     - The top takes the refusal from coefficient-word writes alone, and
       the ``ddc_channel`` ports table says what the answer to another
       write carries. The channel is unchanged.
     - the top testbench's writes to the read-only registers in
       ``measure``
