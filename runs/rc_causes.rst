RC correlation at its causes
============================

The check's measure is unchanged: path delay from startpoint to endpoint
on the 500 worst setup paths of each level at the slow corner, the
global-route estimate against OpenRCX on the same database, 5% at most.
These runs took its causes one by one, on copies of the signing run of
release 1.0 (fourth full pass, commit e1245a8), at 4 threads. They are
trials, not full runs: each level was taken to detailed routing and the
check read ``9_detail_route.odb``, before the ECO. The share tables come
from ``flow/checks/rc_shares.py``, which sorts the check's
``correlation.tsv`` into path families by startpoint.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - flow
     - table
     - outside 5%
     - median
   * - signing run
     - channel
     - release 1.0
     - committed
     - 63
     - +1.14%
   * - T1
     - channel
     - with the reset tree
     - committed
     - 200
     - +4.64%
   * - T1
     - channel
     - with the reset tree
     - fitted to T1
     - 61
     - +1.38%
   * - T3
     - channel
     - reset tree, no kept repairs in global placement
     - fitted to T3
     - 43
     - +2.55%
   * - T4
     - channel
     - T3 with buf_1 for hold repair alone and the clock-path limit
     - fitted to T4
     - 35
     - +0.29%
   * - signing run
     - top
     - release 1.0
     - committed
     - 254
     - +0.01%
   * - T2
     - top, on the signing channel
     - FIFO placed once, east port region, read registers fixed, reset tree
     - committed
     - 132
     - +2.04%
   * - T2
     - top, on the signing channel
     - as above
     - fitted to T2
     - 143
     - +2.63%

Neither level meets the target. The best figures are T4's 35 at the
channel and T2's 132 at the top, against 63 and 254 on the signing run.
The per-layer table was fitted again on each trial (``fit_rc.py``, as
``make rc-table`` runs it). At the channel the refit centres the estimate,
while at the top it moved more paths out than in, so the committed top
table stays. Neither trial table is committed: the table is fitted again
on the routed levels of the next full pass.

Shares on the signing run
-------------------------

Channel, 63 of 500 outside 5%:

.. list-table::
   :header-rows: 1

   * - path family
     - paths of 500
     - outside 5%
     - share of the misses
     - median error
     - range
   * - reset tree from rst_sample_n
     - 401
     - 19
     - 30%
     - +0.76%
     - -4.0% to +5.8%
   * - MAC lanes
     - 49
     - 34
     - 54%
     - +5.58%
     - +3.5% to +11.0%
   * - CIC outputs
     - 6
     - 6
     - 10%
     - +8.85%
     - +7.6% to +9.9%
   * - bank to the state SRAMs' write data
     - 7
     - 3
     - 5%
     - +2.13%
     - +1.4% to +7.8%
   * - NCOs
     - 1
     - 0
     - 0%
     - -1.03%
     - -1.0% to -1.0%
   * - channel bus answer
     - 1
     - 1
     - 2%
     - -5.69%
     - -5.7% to -5.7%
   * - other
     - 35
     - 0
     - 0%
     - -0.47%
     - -1.9% to +1.6%
   * - all
     - 500
     - 63
     - 100%
     - +1.13%
     - -5.7% to +11.0%

Top, 254 of 500 outside 5%:

.. list-table::
   :header-rows: 1

   * - path family
     - paths of 500
     - outside 5%
     - share of the misses
     - median error
     - range
   * - acq_ready port
     - 78
     - 78
     - 31%
     - +18.41%
     - +15.0% to +26.9%
   * - sequencer ports
     - 73
     - 39
     - 15%
     - +2.55%
     - -31.0% to +34.8%
   * - register decode from access_addr
     - 142
     - 59
     - 23%
     - -2.84%
     - -11.4% to +6.8%
   * - FIFO read data
     - 64
     - 29
     - 11%
     - -3.52%
     - -22.5% to +14.7%
   * - stream arbiter
     - 39
     - 14
     - 6%
     - +3.74%
     - +0.1% to +14.0%
   * - acquisition output stage
     - 13
     - 13
     - 5%
     - +16.51%
     - +10.2% to +33.6%
   * - sequencer registers
     - 24
     - 8
     - 3%
     - -4.52%
     - -7.2% to -2.5%
   * - sample reset
     - 42
     - 8
     - 3%
     - +0.09%
     - -4.2% to +5.3%
   * - other
     - 25
     - 6
     - 2%
     - -1.33%
     - -9.2% to +12.2%
   * - all
     - 500
     - 254
     - 100%
     - +0.00%
     - -31.0% to +34.8%

Reset distribution
------------------

In the signing run ``rst_sample_n`` reached its 2,640 reset pins through up
to 13 levels of the buffers that ``repair_design`` strung, mostly
``sg13g2_buf_1``, with nets of up to 900 um. The flow now builds the tree
itself (Physical design flow, Placement and repair). Trial channel T1 ran
from synthesis to detailed routing with it (585 buffers in 4 bands, 5
levels). With the committed table its whole distribution moved up, because
that table was fitted on the signing run's routes. With a table fitted to
T1 it read:

.. list-table::
   :header-rows: 1

   * - path family
     - paths of 500
     - outside 5%
     - share of the misses
     - median error
     - range
   * - reset tree from rst_sample_n
     - 263
     - 0
     - 0%
     - +1.20%
     - -3.7% to +3.2%
   * - MAC lanes
     - 80
     - 34
     - 56%
     - +4.79%
     - -0.0% to +10.8%
   * - CIC outputs
     - 30
     - 15
     - 25%
     - +5.00%
     - -2.7% to +11.6%
   * - bank to the state SRAMs' write data
     - 22
     - 4
     - 7%
     - -2.20%
     - -11.8% to +2.2%
   * - mixers
     - 7
     - 6
     - 10%
     - +5.38%
     - +4.8% to +5.8%
   * - NCOs
     - 10
     - 1
     - 2%
     - -3.84%
     - -5.1% to -1.4%
   * - channel bus answer
     - 1
     - 0
     - 0%
     - -0.76%
     - -0.8% to -0.8%
   * - other
     - 87
     - 1
     - 2%
     - +1.05%
     - -2.2% to +5.3%
   * - all
     - 500
     - 61
     - 100%
     - +1.38%
     - -11.8% to +11.6%

The reset family went from 19 misses of 401 paths to none of 263, every
path between -3.7% and +3.2%. At the top the same tree for
``sample_reset_n`` (1,497 loads, 341 buffers) took the recovery group from
+0.037 ns to +3.207 ns at placement.

MAC lanes
---------

The worst lane path of the signing run (``u_lane_i`` ``operand[7]`` to
``product_low[25]``, +10.99%) has most of its error on two nets of one
buffer, ``place4634``, which the global placer's timing repair inserted
and then pushed out of the lane channel region, since its buffers join no
placement group. It stood at x = 825 um, just east of the region's edge at
809.28 um, while its driver (``_10460_``, an ``sg13g2_xor2_1``) stood at
447 um and its load at 596 um.

.. list-table::
   :header-rows: 1

   * - net
     - global route (um)
     - detailed route (um)
     - estimate (fF)
     - extracted (fF)
   * - ``_04379_``, ``_10460_`` to ``place4634``
     - 381.6
     - 384.5
     - 97
     - 63
   * - ``net4634``, ``place4634`` to ``_10462_``
     - 230.4
     - 234.3
     - 50
     - 29

The two routes have the same length, so the error lies in the capacitance
per um. The estimate gives these long wires the layer's average (0.23
fF/um at slow on Metal5), while they run alone over the lane and extract at
0.14 fF/um. The short nets of the lanes carry smaller errors. The gcell
that sets the wire from each pin to its gcell centre is 7.2 um, 15 tracks
of the median pitch of Metal2 to Metal4, which OpenROAD's database fixes
with no setting (``dbBlock::getGCellTileSize``), so that excess cannot be
changed in the flow.

The fix is in the lanes' placement. The global placer now keeps none of its
repairs (``-keep_resize_below_overflow 0``); they only weight its nets, and
the placement stage buffers after the groups are gone. Trial channel T3 ran
T1's flow with that change, and its global route read +0.283 ns against
T1's +0.160 ns, with no overflow in either:

.. list-table::
   :header-rows: 1

   * - path family
     - paths of 500
     - outside 5%
     - share of the misses
     - median error
     - range
   * - reset tree from rst_sample_n
     - 352
     - 0
     - 0%
     - +2.42%
     - -3.2% to +4.1%
   * - MAC lanes
     - 51
     - 9
     - 21%
     - +3.73%
     - -1.8% to +6.1%
   * - CIC outputs
     - 9
     - 4
     - 9%
     - +4.65%
     - +3.4% to +10.4%
   * - bank to the state SRAMs' write data
     - 3
     - 3
     - 7%
     - -7.29%
     - -7.6% to -6.6%
   * - mixers
     - 26
     - 24
     - 56%
     - +6.88%
     - +4.3% to +9.1%
   * - NCOs
     - 8
     - 2
     - 5%
     - -2.10%
     - -5.6% to +0.7%
   * - channel bus answer
     - 1
     - 0
     - 0%
     - -1.71%
     - -1.7% to -1.7%
   * - other
     - 50
     - 1
     - 2%
     - -0.23%
     - -3.2% to +5.2%
   * - all
     - 500
     - 43
     - 100%
     - +2.54%
     - -7.6% to +10.4%

The lanes went from 34 misses to 9. The mixers then held most of the
rest: the paths from ``u_mixer0.sample``, the ADC sample register that both
bands' mixers read, to the mixers' partial products read +4.3% to +9.1%.
On the worst of them one ``sg13g2_buf_1`` of repair's fanout tree
(``fanout13131``) drove 0.174 pF at 1.10 ns of slew on the estimate, against
0.140 pF extracted, and took 0.958 ns against 0.784 ns. The weakest buffer
is now don't-use for every repair but hold repair. Trial channel T4 ran the
flow of that change, which also has the clock-path transition limit, with
a table fitted to it; its global route read +0.393 ns:

.. list-table::
   :header-rows: 1

   * - path family
     - paths of 500
     - outside 5%
     - share of the misses
     - median error
     - range
   * - reset tree from rst_sample_n
     - 369
     - 1
     - 3%
     - -0.05%
     - -5.8% to +2.1%
   * - MAC lanes
     - 63
     - 18
     - 51%
     - +4.48%
     - +0.5% to +7.4%
   * - CIC outputs
     - 19
     - 11
     - 31%
     - +5.87%
     - +1.2% to +18.0%
   * - bank to the state SRAMs' write data
     - 4
     - 1
     - 3%
     - -3.44%
     - -6.1% to +4.6%
   * - NCOs
     - 10
     - 3
     - 9%
     - -4.80%
     - -6.0% to -2.1%
   * - channel bus answer
     - 1
     - 0
     - 0%
     - -0.87%
     - -0.9% to -0.9%
   * - other
     - 34
     - 1
     - 3%
     - -0.90%
     - -4.2% to +6.0%
   * - all
     - 500
     - 35
     - 100%
     - +0.29%
     - -6.1% to +18.0%

The mixers went from 24 misses to none. The lanes (18) and the CIC
outputs (11) hold most of the rest.

Top ports
---------

In the signing run ``acq_ready`` ran 828 um on Metal3 along the east edge
to the FIFO's output stage, and 78 of the top's paths start there, every
one high (+15% to +27%). The top now holds the first registers of the east
ports in a region along the edge. The trials, all on the signing run's
channel abstract:

.. list-table::
   :header-rows: 1

   * - trial top
     - placement
     - failure
   * - east and north port regions
     - stopped
     - the global placer's repair stopped (RSZ-2008) on ``sample_reset_n``
       and then on ``u_out_fifo.read_arriving``, both spanning to the new
       regions; with those nets left to placement, -1.717 ns on
       ``u_seq_if.event_word[56]`` to ``cfg_freq[45]``, the sequencer's
       event decode of nearly a cycle pulled to the north edge, with a
       chain of 17 ``rebuffer`` cells
   * - east region, with the top's reset tree
     - -0.741 ns
     - the FIFO's read, ``A_DOUT[8]`` to ``u_out_fifo.read_data[8]``, whose
       register slid along the band towards the east edge, behind a wire
       of 91 fF
   * - east region without ``acq_data``
     - -1.170 ns
     - ``acq_ready`` to ``acq_data[0]``: the load enable ran 2.3 mm from
       the edge to the data registers through 16 ``sg13g2_buf_16``
   * - east region, read registers fixed under their pins (T2)
     - +0.135 ns
     - none; clock-tree stage +0.010 ns, global route -0.189 ns and hold
       +0.017 ns with no overflow (signing run +0.037, -0.350, -0.210)

T2 is the flow. With the committed table it read:

.. list-table::
   :header-rows: 1

   * - path family
     - paths of 500
     - outside 5%
     - share of the misses
     - median error
     - range
   * - acq_ready port
     - 67
     - 0
     - 0%
     - +1.94%
     - +0.6% to +3.0%
   * - sequencer ports
     - 72
     - 32
     - 24%
     - +2.80%
     - -18.0% to +41.5%
   * - register decode from access_addr
     - 81
     - 8
     - 6%
     - +1.73%
     - -9.8% to +6.2%
   * - FIFO read data
     - 64
     - 33
     - 25%
     - -2.28%
     - -15.1% to +11.8%
   * - stream arbiter
     - 90
     - 47
     - 36%
     - +5.27%
     - -0.2% to +22.6%
   * - sequencer registers
     - 86
     - 0
     - 0%
     - +1.88%
     - -1.4% to +4.5%
   * - sample reset
     - 3
     - 1
     - 1%
     - +5.00%
     - +0.5% to +5.8%
   * - other
     - 37
     - 11
     - 8%
     - -2.37%
     - -6.8% to +21.6%
   * - all
     - 500
     - 132
     - 100%
     - +2.04%
     - -18.0% to +41.5%

``acq_ready`` went from 78 misses to none, and the register decode from 59
to 8. The stream arbiter's paths read higher than before (47 misses, up to
+22.6%) and were not traced. The sequencer ports keep their registers
free, since held at the north edge their decode misses setup, and their
port nets still read up to +41.5% (``seq_gate[6]`` to
``u_seq_if.event_gate[6]``, 0.772 ns against 0.546 ns). Only an RTL change
that registers the decode would let those registers stand at the edge. The
FIFO's read data (33 misses, -15% to +12%) are nets of 0.2 to 0.3 ns from
the SRAM's pins, where a few picoseconds make 5%.

Bus nets into the channels
--------------------------

The earlier record's 29% (``net15163``, 3,329 um detailed against 2,584
um global) came from the top before each channel took its bus from a copy
above it. On the signing run the nets to and from the channels' pins
longer than 100 um (1,166 nets) have detailed routes of 1.02 times their
global routes on average, 147 are more than 5% longer and 13 more than
10%, the worst 15% (``band_i[26]``, 174 um against 151 um). No path of the
top's 500 starts on the bus. The global-route length here is read from the
stored guides (each guide's longer side less one gcell), not from the
router's report.

Not run
-------

Neither trial went through the ECO and the final stage, and neither ran
with the clock-path transition limit of the constraints, which came later.
The top trials read the signing run's channel abstract. The fast corner
was not correlated. The mixers' and the stream arbiter's paths were not
traced.

Misses traced net by net
------------------------

The misses of the third rehearsal (a clean ``make THREADS=8 signoff`` of
commit 95ea678) were traced net by net on its final databases, from the
check's own reports of that build: 24 of 500 paths outside 5% at the
channel and 63 at the top. ``flow/checks/rc_trace.tcl`` loads each
database as the check does and reads the check's ``extracted_slow.spef``.
It measures the detailed routes per layer, takes them up, routes globally
with the check's capacity (and the channels obstructed at the top) and
estimates. Each missing path is timed on the estimate, then on the
extraction through the same pins and edges, and both sides are reported
arc by arc. The estimate delays and the extracted worst delays equal the
check's figures on every path. On 13 channel paths (all MAC lanes) and 4
top paths (all from ``u_stream_arbiter.last_band[0]``) the extraction's
worst path runs through other pins, 4 to 55 ps and 17 to 123 ps slower
than the estimate's path. The tracer compares the estimate's path, so its
difference on these paths is larger than the check's by those amounts.

A net's share of the difference is measured. Each net of the path in turn
is read into the extraction with its estimate parasitics, the path is
timed again, and the net's own extraction is read back (``read_spef``
replaces only the nets in its file). The delay that the net adds is its
share. The estimate's SPEF lists under ``*CAP`` less capacitance than its
``*D_NET`` totals, which are what the estimate times with (7% less over
the channel), so the tracer spreads the rest over the net's nodes that list
none. Read whole over the extraction in a session of its own, the estimate
so completed gives the estimate's delay within 0.5 ps on each of the
channel's 24 paths, where the SPEF as written gave 0.06 to 0.23 ns less.
All nets of the path are then swapped at once, and what is left of the
difference comes from nets off the path, whose slews reach the path's
cells through their other inputs. A path is attributed to its one or two
nets with the largest shares when they carry at least half of the
difference and less than half lies off the path.

The runs, at 4 threads beside other runs, took 29 min 45 s (channel, 305
nets swapped) and 16 min 6 s (top, 392 nets), nearly all of it in the
swaps. The make
target runs both levels on the check's reports of a build (``RC_REPORTS``,
by default ``build/checks/rc``)::

    make rc-trace CHECKS_THREADS=4 RC_REPORTS=<reports of check-rc>

    LEVEL=ddc_channel KIT=build/kit SDC=flow/sdc/ddc_channel_func.sdc ODB=build/ddc_channel/final.odb THREADS=4 \
      CORRELATION=<reports>/ddc_channel/correlation.tsv SPEF=<reports>/ddc_channel/extracted_slow.spef \
      REPORTS=<out> tclsh flow/checks/rc_trace.tcl

The tracer stops with an error, and writes no table, on an input that it
cannot read. On copies of the fourth rehearsal's channel report, in a
folder outside the build (``<cases>``), it stopped on each of these::

    ERROR rc trace ddc_channel: unparsed line 5 of <cases>/mangled.tsv: u_bank.g_pair[0].u_lane_q/operand_coef[8]$_DFFE_PP_/Q ... abc
    ERROR rc trace ddc_channel: 499 paths in <cases>/short.tsv, not 500
    ERROR rc trace ddc_channel: <cases>/missing.tsv does not exist
    ERROR rc trace ddc_channel: the session stopped (Error: session.tcl, 174 rc trace: u_missing_cell/Q or state_wdata[79]$_DFFE_PP_/D is not in the design), see <cases>/out_unknown/session.log

The tracer writes ``traced.tsv`` (each path with its leading nets, their
shares, lengths per layer, wire C and resistance to the sink on both
sides), ``arcs.tsv`` (every arc with its delay, slew and load on both
sides), ``swaps.tsv``, ``layers.tsv`` and ``causes.rst``.

The cause of a leading net is read from its wire C. The estimate over the
extraction is the product of five ratios: the estimate over the table's C
on its guides (the wire from each pin to its gcell), the global over the
detailed length, the table's C per um on the guides' layers over that on
the detailed route's layers (layer mix), the table over the extraction's
layer average on the detailed route's layers, and that average over the
net's own extracted C. The largest ratio in the direction of the error
names the cause. When it is the last, a net below the layer average is an
isolated wire and one above it is coupling. The layer average is the
median extracted C per detailed-route um over the nets of 50 um and more
that run at least 90% on one layer:

.. list-table::
   :header-rows: 1

   * - layer
     - channel, extracted (fF/um)
     - channel, table (fF/um)
     - top, extracted (fF/um)
     - top, table (fF/um)
   * - Metal2
     - 0.166
     - 0.120
     - 0.161
     - 0.104
   * - Metal3
     - 0.199
     - 0.201
     - 0.213
     - 0.215
   * - Metal4
     - 0.195
     - 0.186
     - 0.172
     - 0.103
   * - Metal5
     - 0.185
     - 0.232
     - 0.254
     - 0.249

Channel, 24 of 500 outside 5%, every one high:

.. list-table::
   :header-rows: 1

   * - cause of the leading net
     - paths
     - share of the misses
     - median error
     - leading net, detailed (global) um
     - wire C estimate / extracted fF
   * - isolated wire
     - 9
     - 38%
     - +9.56%
     - 604 (605)
     - 121.0 / 86.0
   * - table C per um high
     - 1
     - 4%
     - +10.11%
     - 661 (734)
     - 151.2 / 109.3
   * - not attributed, mostly global route longer
     - 6
     - 25%
     - +6.06%
     - 16 (14)
     - 3.9 / 2.8
   * - not attributed, mostly pin-to-gcell wire
     - 4
     - 17%
     - +5.10%
     - 12 (14)
     - 3.5 / 2.3
   * - not attributed, mostly table C per um high
     - 3
     - 12%
     - +5.63%
     - 17 (14)
     - 3.8 / 3.3
   * - not attributed, mostly isolated wire
     - 1
     - 4%
     - +9.51%
     - 50 (50)
     - 10.5 / 7.0

For the paths not attributed, the lengths and capacitances are medians over
the nets of the path that add to the difference.

The attributed paths are the CIC outputs, the bank's write data and the
two paths from ``u_cic0.in_valid``. Each is led by one or two long nets,
211 to 1,210 um on Metal2 to Metal5 with one to five loads, most of them
driven by a weak gate (``sg13g2_xor2_1``, ``sg13g2_xnor2_1``,
``sg13g2_a21oi_1`` and ``_2``, ``sg13g2_nor2_1``). The single-load wires
extract at 0.13 to 0.17 fF/um, against layer averages of 0.185 to 0.199,
and on the nets mostly on Metal5 the table adds another 10% to 14% above
the average. On the worst, ``u_cic1.integrator_i[116]`` to ``cic_i[57]``
(+13.57%), net ``_00100_`` (518 um, Metal4 184 um and Metal5 328 um) reads
112.0 fF on the estimate against 68.1 fF extracted, and its swap alone
adds 0.42 ns of the path's 0.73 ns. On ``state_wdata[78]`` (+11.07%) net
``_25307_`` also runs 1,166 um in the global route against 826 um
detailed, mostly Metal3, and carries 95% of the difference. On
``state_wdata[79]`` (+10.11%) net ``_25304_`` has 613 um of Metal5 in the
detailed route where the global route has 490 um of Metal3, and the table
reads it 23% above the layer average.

The 13 MAC-lane misses and ``cic_i[56]`` could not be attributed. A lane
path's difference of 0.35 to 0.42 ns is spread over 21 to 29 nets that read
high, and the largest single net carries 14% to 41%. These nets are short
(medians of 12 to 17 um) and read 3.5 to 3.9 fF on the estimate against
2.3 to 3.3 fF extracted. By the ratios above, the excess comes from the
wire to each pin's gcell, from global routes longer than the detailed
ones, and on the lanes of ``u_lane_i`` from the table. ``cic_i[56]``
(+9.51%) spreads 81% of its difference over 15 medium nets that extract
low, the largest at 41%. Off the path the channel's paths read -5 to +20
ps, and the nets of a path swapped together give within 4.2 ps of the sum
of their single swaps.

Top, 63 of 500 outside 5%:

.. list-table::
   :header-rows: 1

   * - cause of the leading net
     - paths
     - share of the misses
     - median error
     - leading net, detailed (global) um
     - wire C estimate / extracted fF
   * - isolated wire
     - 29
     - 46%
     - +9.77%
     - 92 (86)
     - 18.3 / 13.5
   * - coupling
     - 12
     - 19%
     - -8.64%
     - 64 (61)
     - 13.1 / 16.0
   * - table C per um low
     - 4
     - 6%
     - -11.11%
     - 631 (630)
     - 73.1 / 109.8
   * - global route longer
     - 4
     - 6%
     - +14.99%
     - 589 (907)
     - 142.2 / 77.8
   * - global route shorter
     - 4
     - 6%
     - -5.46%
     - 166 (126)
     - 27.7 / 38.5
   * - not attributed, mostly isolated wire
     - 6
     - 10%
     - +5.97%
     - 33 (29)
     - 6.4 / 6.1
   * - not attributed, mostly coupling
     - 2
     - 3%
     - -5.57%
     - 179 (180)
     - 39.4 / 46.4
   * - not attributed, mostly global route shorter
     - 1
     - 2%
     - -5.32%
     - 158 (151)
     - 31.3 / 36.7
   * - not attributed, mostly pin-to-gcell wire
     - 1
     - 2%
     - +5.80%
     - 29 (29)
     - 6.3 / 4.9

The FIFO's read data (26 misses, -13.9% to +22.6%) are paths of 0.2 to
0.5 ns from the SRAM's ``A_DOUT`` pins. Each is led by the net of an
``sg13g2_o21ai_1`` or ``sg13g2_nand2_2`` of 28 to 86 um on Metal2 and
Metal3, near the SRAM, which the estimate gives close to the layer
average. The extraction gives these nets 0.11 to 0.28 fF/um, so the error
takes either sign: 12 paths read high on isolated wires, 11 low on coupled
ones, and three on global routes longer or shorter than the detailed
ones. A few femtofarads on a weak gate make 5% of these paths. The
SRAM pin nets themselves never lead.

The sequencer ports (22 misses, -16.3% to +43.7%) are led by long, lightly loaded nets. The
``sg13g2_nand2_2`` and ``sg13g2_inv_2`` nets behind ``seq_gate`` and
``seq_valid`` run 80 to 466 um, nearly all Metal3, and extract at 0.09 to
0.10 fF/um against the layer's 0.213. Net ``_02122_`` (101.4 fF against
42.5 fF) carries 95% of the +43.73% of ``seq_gate[5]``. The buffered
Metal2 and Metal3 nets of 560 to 1,100 um behind ``seq_event`` and on
``seq_status`` read 16% to 48% high for the same reason. On
``seq_event[8]``, ``[17]`` and ``[19]`` to ``shadow_value`` the
``sg13g2_buf_8`` nets run 864 to 1,001 um on Metal2 to Metal5 in the
global route, where the detailed route takes 537 to 672 um, mostly on
TopMetal1. The paths that read low (``seq_event[10]`` and ``[22]``, -16%,
and ``seq_status[2]``) are led by nets of 550 to 720 um on Metal2, where the
top's table holds the LEF's 0.104 fF/um and the extraction averages 0.161
fF/um. On ``seq_gate[1]`` and ``[7]`` the leading nets are buffer nets of
594 to 691 um at 0.09 to 0.10 fF/um. No input-port net leads a path, and
the ports' own nets carry at most 10% of a difference. The path from
``u_channel3/scan_out[1]`` to ``scan_out[13]`` (-5.77%) is led by a buffer
net whose global route is 691 um against 757 um detailed, mostly Metal5.

The register decode from ``access_addr`` (5 misses, -5.2% to -6.0%) and
``access_wdata[4]`` to ``cfg_phase[228]`` are paths of 4.8 to 6.2 ns that
read low by 0.26 to 0.40 ns. Two decode paths are led by a net with a
shorter global route (``_01030_``, 194 um against 263 um) and a short net
on Metal2 where the table is low. ``access_wdata[4]`` is led by two coupled
nets of 365 and 1,045 um on Metal3 to Metal5.

Ten top paths could not be attributed. Three register-decode paths spread
their difference over 14 to 19 nets, most of them coupled or shorter in
the global route. Three stream-arbiter paths (to ``packed_word[10]``,
``u_reg_file.overrange_seen`` and ``sram_addr[8]``) carry 72% to 76% on
isolated wires of the path over 22 to 24 nets. The three ``acq_ready``
paths spread theirs over 9 to 11 nets, isolated wires and the wire from
each pin to its gcell, and ``seq_gate[0]`` spreads 95% over six isolated
wires. Off the path the top's paths read -10 to +10 ps.

Neither level's misses come from one kind of net that a table can mend. At
the channel the long single wires are isolated and the lanes' short nets
read high, so a table fitted to either moves the other (RC correlation on
one netlist, Results). At the top the FIFO nets scatter around the layer
average by coupling and the long port nets are isolated. The top table's
Metal2 figure, held at the LEF's value, reads long Metal2 nets 35% low.

The nets off the path were measured together, not named one by one. The
load or slew split of each cell arc in ``arcs.tsv`` is read from the arc's
load and input slew, not measured, while the shares come from the swaps.
The swaps were made on the extraction, so a net's share leaves out its
interaction with the others. The nets of a path swapped together give
within 4.4 ps of the sum of their single swaps on both levels. Only the
slow corner and the functional mode were traced, on the third rehearsal
alone.

Fourth rehearsal
~~~~~~~~~~~~~~~~

The fourth rehearsal (a clean ``make THREADS=8 signoff`` of commit
d1f0fd6, the signing run of release 1.1) read 75 of 500 paths outside 5%
at the channel and 138 at the top. Its misses were traced the same way
from the check's own reports of that build, at 4 threads beside other
runs, in 33 min 4 s for both levels (329 and 653 nets swapped), into a
folder outside the build (``<out>``)::

    make rc-trace CHECKS_OUT=<out> RC_REPORTS=build/checks/rc CHECKS_THREADS=4

The estimate delays and the extracted worst delays again equal the
check's figures on every path. Off the path the paths read -5 to +20 ps
(channel) and -10 to +30 ps (top), and the nets of a path swapped
together give within 4.2 and 9.0 ps of the sum of their single swaps.

Channel, 75 of 500 outside 5%, every one high:

.. list-table::
   :header-rows: 1

   * - cause of the leading net
     - paths
     - share of the misses
     - median error
     - leading net, detailed (global) um
     - wire C estimate / extracted fF
   * - isolated wire
     - 20
     - 27%
     - +5.16%
     - 392 (389)
     - 74.3 / 59.8
   * - global route longer
     - 2
     - 3%
     - +15.54%
     - 703 (1048)
     - 222.6 / 123.5
   * - not attributed, mostly isolated wire
     - 40
     - 53%
     - +5.14%
     - 354 (346)
     - 72.5 / 70.1
   * - not attributed, mostly global route longer
     - 6
     - 8%
     - +6.06%
     - 16 (14)
     - 3.9 / 2.8
   * - not attributed, mostly pin-to-gcell wire
     - 4
     - 5%
     - +5.10%
     - 12 (14)
     - 3.5 / 2.3
   * - not attributed, mostly table C per um high
     - 3
     - 4%
     - +5.63%
     - 17 (14)
     - 3.8 / 3.3

The channel's layout up to detailed routing is that of the third
rehearsal (``9_detail_route.odb`` byte for byte). Only the ECO differs:
with the constraints read again after the extraction it saw 37 setup
endpoints under its margin against 5, and it resized or moved 26 cells
and routed 1,543 nets again (20 and 1,529 before). The reset recovery
paths from ``rst_sample_n``, 381 of the 500, moved from a mean error of
+2.90% to +3.86%, and 57 of them now lie just outside 5% (+5.03% to
+5.53%). Of these, 13 paths to ``u_cic0.partial_i`` are led by one reset
tree net (``net15263``, 392 um on Metal2 to Metal5 behind an
``sg13g2_buf_2``, 74.3 fF on the estimate against 59.8 fF extracted),
and the rest spread their difference over the 8 or 9 nets of the tree,
74% to 84% of it on isolated wires. Why the ECO's small change moves the
reset paths by a whole percent was not traced. The CIC outputs (6 paths)
and the 13 MAC-lane paths keep the leading nets and causes of the third
rehearsal. The worst miss is ``state_wdata[79]`` (+24.53%, 6.843 ns
against 5.496 ns, +10.11% before). Its net ``_25304_`` has the same
detailed route (661 um, mostly Metal5), but the check's own global route
of the final database now takes it 1,008 um on Metal4 and Metal5, against
734 um mostly on Metal3 before, so the estimate reads 216.6 fF against
110.4 fF extracted. A small ECO thus moves the global route of an
unchanged net by a third of its length.

Top, 138 of 500 outside 5%:

.. list-table::
   :header-rows: 1

   * - cause of the leading net
     - paths
     - share of the misses
     - median error
     - leading net, detailed (global) um
     - wire C estimate / extracted fF
   * - isolated wire
     - 66
     - 48%
     - +6.92%
     - 82 (79)
     - 17.7 / 10.4
   * - coupling
     - 13
     - 9%
     - -9.33%
     - 62 (58)
     - 12.6 / 16.3
   * - global route longer
     - 6
     - 4%
     - +5.61%
     - 18 (29)
     - 5.5 / 2.6
   * - table C per um low
     - 6
     - 4%
     - -11.95%
     - 705 (706)
     - 85.0 / 119.5
   * - global route shorter
     - 2
     - 1%
     - -6.78%
     - 396 (328)
     - 79.7 / 99.0
   * - C within 10%
     - 1
     - 1%
     - +6.98%
     - 794 (792)
     - 103.8 / 94.5
   * - not attributed, mostly coupling
     - 25
     - 18%
     - -5.58%
     - 584 (576)
     - 135.9 / 145.6
   * - not attributed, mostly isolated wire
     - 17
     - 12%
     - +8.62%
     - 122 (122)
     - 24.4 / 21.3
   * - not attributed, mostly C within 10%
     - 1
     - 1%
     - -5.57%
     - 728 (727)
     - 171.4 / 183.1
   * - not attributed, mostly global route shorter
     - 1
     - 1%
     - -5.41%
     - 370 (356)
     - 89.0 / 91.6

The top's 500 worst paths changed with its slack (+0.257 ns against
+0.614 ns), and three groups of misses are new. The event decode from
``u_seq_if.event_word`` to ``cfg_phase`` (36 paths, +5.1% to +12.3%) is
led by two short single-load nets, ``_02358_`` (``sg13g2_nand4_1``, 82
um of Metal3, 17.7 fF on the estimate against 10.4 fF extracted) and
``_02359_`` (``sg13g2_nor3_2``, 145 um), isolated wires as on the
sequencer's port nets. The register decode from ``access_addr`` to
``cfg_rate`` (20 paths, -5.1% to -7.2%) reads low and spreads over
coupled nets. The paths from ``fifo_full`` to ``sram_addr`` and the write
pointer (11 paths, +5.1% to +10.1%) spread over isolated wires. The FIFO's
read data (28 paths: 12 isolated, 13 coupled, 3 by the global route's
length) and the sequencer ports (26 paths) read as on the third
rehearsal.

On both levels the misses come from the same kinds of net as before:
long or lightly loaded single wires that extract below the layer average,
coupled nets that extract above it, and at the channel the short lane
nets. The larger counts come from paths that lay just inside 5% on the
third rehearsal and from the top's changed set of worst paths, not from
a new cause. The best figures stay those of the third rehearsal.
