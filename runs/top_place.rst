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
