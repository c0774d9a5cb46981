Channel ECO on the routed database (commit 50ee8b9)
===================================================

``make THREADS=8 LEVEL=ddc_channel final`` and ``make THREADS=8 abstract``
at commit 50ee8b9, in the build of the second pass (`channel_route.rst
<channel_route.rst>`_): the stamps left every stage up to detailed route as
it was (commit ecdf2f3) and ran the new ECO stage (``9_eco``), the final
stage, GDS and the three abstract views. Figures are the flow's own, from
``build/ddc_channel/9_eco_extract.log``, ``9_eco.log`` and
``10_final.log``; sign-off's are in `signoff.rst <signoff.rst>`_.

Before the ECO (nominal OpenRCX of the detailed-route database, both
corners)::

    worst slack max -1.065
    worst slack min -0.154
    tns max -1.240

The round::

    repair_design      10 slew, 2 fanout, 6 capacitance violations; 12 buffers in 18 nets, 1 resize
    repair_timing      8 endpoints; 9 cells sized up, pins swapped on 6; WNS +0.100 ns against the
                       0.15 ns margin (RSZ-0062: not every endpoint reached the margin)
    repair_hold        200 endpoints; 50 hold buffers
    eco: 197 cells new or resized, 1846 nets routed again

The nets routed again include every net on an SRAM pin or a port, which
the router cannot read back (an earlier trial stopped with DRT-1010 on 21 of
them). No DRT-1010 came up in this run. Detailed route: 2,870 violations
after the first pass, 0 after the sixth, 4 minutes 55 seconds; antenna
round 1 found 5 nets, added diodes and routed again (0 violations, 3
minutes 7 seconds); round 2 found none. 2,402,900 um of wire and 336,557
vias (2,397,944 um and 335,444 before).

Final stage (nominal OpenRCX of the ECO's database read into both
corners)::

    worst slack max -0.244      (was -1.065)
    worst slack min  0.031      (was -0.154)
    tns max -0.279              (was -1.240)

The worst setup path is new: ``u_cic0.integrator_q[120]`` to
``u_cic0.partial_q[75]`` (-0.244 ns), through a hold buffer
(``hold13613``, 0.836 ns) and a one-drive ``nand3_1`` driving 0.072 pF at a
1.03 ns slew, on a net that the round routed again. The second is
``rst_sample_n`` to ``u_bank.g_pair[0].u_lane_q/operand_valid`` (-0.035
ns). 9 pins stay over a limit at the final stage: slew at four SRAM
address and data pins of ``u_coef0`` and ``u_coef1`` (worst ``A_DIN[5]``
1.32 ns against 0.60 ns) and capacitance at five coefficient-word drivers
(worst 0.35 pF against 0.30 pF). A second round on this database would
meet the nets that the first one routed again; the stage runs one.
