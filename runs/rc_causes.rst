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
