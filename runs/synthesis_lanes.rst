Synthesis of the channel at LANES = 2 and 4
===========================================

The channel was synthesized with the flow's synthesis stage
(``make LEVEL=ddc_channel synth``, ABC mapping for delay at 8.333 ns on the
slow Liberty) at the default LANES = 2, and again with the same script and
``read_slang -G LANES=4``. Counts leave out the buffers that ABC inserts.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - ABC buffers
     - logic cells
     - flip-flops
     - cell area, as scan (um2)
   * - 2
     - 48,814
     - 8,597
     - 40,217
     - 4,377
     - 609,796
   * - 4
     - 63,675
     - 9,906
     - 53,769
     - 5,111
     - 773,926

The specification estimates a channel at about 17,000 cells, so LANES = 2
is the nearer value and the RTL keeps it as the default. Both counts are
well above the estimate. A separate synthesis of the units gave about
5,700 cells for each MAC lane, 5,400 for each CIC (two bands, I and Q
each), 4,300 for each mixer and 2,100 for each NCO with its table, which
together are about 60% of the channel. At LANES = 4 the channel would also
need 5,111 flip-flops on four chains of at most 1,200, which does not fit.

The top, with the four channels as black boxes, gave 9,659 cells (8,883
without ABC buffers) and 2,138 flip-flops, against the estimate of about
9,000 and the limit of 2,300.

The outlines follow from these counts at 52% utilization: a channel die of
1286.88 x 1357.02 um and a top die of 5329.44 x 2680.02 um (ratio 1.99),
against the plan's estimate of 1.11 x 1.14 mm and 4.57 x 2.29 mm of core.
They are fixed at RTL freeze.
