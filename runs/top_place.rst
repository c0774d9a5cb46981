First placement of the top
==========================

The top was placed on its floorplan (four channels along the south edge,
40 um apart, 2:1 outline) with the channel's early abstract, taken from
the placed channel with a trial clock tree.

.. image:: ddc_top_place.png
   :width: 600

Setup WNS at the slow corner was -0.018 ns (TNS -0.046 ns) on
``u_stream_arbiter.valid_in[0]`` to ``packed_word[1]``, and hold at the
fast corner +0.050 ns after 1,508 hold buffers. Utilization, channels
included, is 52%.

The top's cells gather in a band directly above the channels, and a trial
global route overflowed by 21,611 (Metal3 12,346). Lowering the placement
density from 0.60 to 0.35 cut the overflow from 29,775 but did not cure
it. The cause is still open. Three max-slew violations of up to 7.48 ns on
the sample reset logic are also open.

The timing here rests on an abstract of an unrouted channel and is an
estimate. Not run: clock tree, routing, DRC.

Placement again at commit cd0d035
---------------------------------

The top was placed again on the channel's early abstract of commit
d527a25 (``make LEVEL=ddc_channel abstract``, then ``make LEVEL=ddc_top
place``, 6 threads). The picture above is of this placement.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 78257de
     - commit cd0d035
   * - setup WNS, slow (ns)
     - -0.018
     - -0.183
   * - setup TNS, slow (ns)
     - -0.046
     - -0.359
   * - hold WNS, fast (ns)
     - +0.050
     - +0.050
   * - hold buffers
     - 1,508
     - 1,532
   * - trial global route overflow
     - 21,611
     - 20,791

The worst path runs from a stream input register to the packer's word
register, through the round-robin grant and the word multiplexer, across
the die from the channel's pin window to the packer above channels 1 and
2. Timing repair strung 14 ``rebuffer`` buffers in series on one side
branch of it::

    Startpoint: u_stream_arbiter.valid_in[0]$_DFF_PN0_
    Endpoint: packed_word[4]$_DFFE_PN0P_
       ...
     1    0.003    0.031    0.097    3.506 v rebuffer12533/X (sg13g2_buf_1)
       ...
                                    -0.183   slack (VIOLATED)

It is within the target of -0.42 ns for this stage. A register between the
arbiter's grant and the packer's multiplexer would remove the path, and is
a candidate for the last RTL changes before freeze.
