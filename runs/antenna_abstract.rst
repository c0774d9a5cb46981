Antenna figures in the abstracts
================================

Neither abstract LEF of release 1.0 had an ``ANTENNA`` statement, because
``write_abstract_lef`` writes none. Sign-off's antenna check at the top
therefore skipped every channel input, and its report on the fourth full
pass said so::

    note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of ddc_channel

The top made up for it with diodes before global routing, one beside each
channel input and beside each gate that a channel output drives from
farther than 50 um (``antenna: 1536 diodes beside the channels' pins and
loads`` in that pass's global-route log), whether a net needed one or not.
The top's hand-off LEF had the opposite gap: its obstructions were the
block's own shapes, 39,639 lines of them, with room between them for a
chip router.

The fix has four parts:

- ``antenna_lef.py`` adds to each signal pin of a LEF the gate area on its
  net, the diffusion area on its net, and the metal and cut area of its net
  on each layer, read from the database that the LEF was written from. It
  runs after the three corners of each channel abstract (``6_abstract``
  and ``11_abstract``) and after ``lef.tcl`` in the hand-off.
- ``place_channel_diodes`` places no diodes. It stops the top's global
  route when the channel abstract has no gate area at its inputs.
- ``lef.tcl`` replaces the top's obstructions by one obstruction over the
  die on each layer that ``write_abstract_lef`` found in use, open only
  around the pins of that layer by the spacing that a wire of the pin's
  size needs.
- ``check_views.py`` takes ``--antenna`` (every port pin has its metal area,
  every output its diffusion, and every input that the netlist connects to
  a cell its gate area) and ``--whole-obstruction UM`` (every obstructed
  layer covers the die except within UM of a pin of that layer, no
  obstruction overlaps a pin, and every pin's layer is obstructed). The
  hand-off sets ``--antenna`` at both levels and ``--whole-obstruction 5``
  at the top.

Every run below is in a clone at commit f450b70 with these changes
uncommitted, with the build folder ``build/``, which started as a copy
of the signing run's build (fourth full pass, commit e1245a8). Trial
outputs are in ``build/antenna_trial``. OpenROAD ran at 4 threads.

Channel abstract
----------------

``make LEVEL=ddc_channel THREADS=4 abstract`` reran the routed abstract
alone (the script is a prerequisite of both LEF rules by date)::

    antenna: 420 pins of ddc_channel in build/ddc_channel/11_abstract.lef
    antenna: 261 inputs, gate area 0.0000 to 1.4508 um2, 1 reach no gate ['test_mode']
    antenna: 159 outputs, diffusion 0.7086 to 5.6544 um2, 0 without diffusion []

``make CHANNEL_ABSTRACT=placed THREADS=4 abstract`` built the placed
abstract in 1 min 12 s. Its ``clk_sample`` gives the gate area of every
register (808.9380 um2), since the trial tree is not saved::

    antenna: 261 inputs, gate area 0.0000 to 808.9380 um2, 1 reach no gate ['test_mode']
    antenna: 159 outputs, diffusion 0.7086 to 5.6544 um2, 0 without diffusion []

No top was built on it.

A fresh database that read the kit's LEFs and the written LEF
(``readback.py``) gave back the same values::

    build/ddc_channel/11_abstract.lef: ddc_channel: 260 of 261 inputs with a gate area, 159 of 159 outputs with a diffusion area
      adc_data[0]  INPUT  gate [0.1807] diffusion []
      clk_sample   INPUT  gate [1.4508] diffusion []
      test_mode    INPUT  gate [] diffusion []
      scan_out[0]  OUTPUT gate [] diffusion [1.4136]

``check_antennas`` over the signing run's ``final.def`` of the top, read
with this LEF in place of the old one (``check_signing_top.tcl``), found 0
nets in 13 s: with the signing layout's 1,536 diodes beside them, no
channel input breaks a rule. ``signoff run --only antenna`` on the signing layout still printed
the note above, because sign-off reads ``final.odb``, which holds the
channel master of the LEF that the top was built on.

The top to GDS
--------------

``make LEVEL=ddc_top THREADS=4 final`` after the abstract, 14:29 to
15:53 (log ``build/antenna_trial/make_final.log``). The LEF's date reran
the floorplan and every stage after it. Placement and the clock tree came
out as in the signing run (setup +0.037 and -0.350 ns, hold +0.054 ns).
The global-route log now reads::

    antenna: the channel's abstract gives a gate area at 260 of its 261 inputs, no diodes beside its pins

The antenna check after detailed routing listed channel inputs among the
violators (27 pins such as ``u_channel2/bus_addr[5]`` and
``u_channel3/cfg_freq0[16]`` in ``9_detail_route/antenna_1.txt``, none in
the signing run's), so it counts them. Every route ended with 0
violations.

.. list-table::
   :header-rows: 1

   * - step
     - fourth full pass (8 threads)
     - this run (4 threads)
   * - diodes before routing (``channel_antenna_*``)
     - 1,536
     - none
   * - global route: setup WNS, TNS; overflow
     - -0.210 ns, -0.541 ns; 0
     - -0.204 ns, -0.401 ns; 0
   * - detailed route: antenna rounds (nets, diodes added)
     - 210, 340; 9, 12; 3, 4; then 0 nets
     - 287, 442; 17, 23; 4, 5; then 0 nets
   * - detailed route: wire, vias
     - 3,944,522 um, 164,391
     - 3,934,935 um, 160,940
   * - ECO extraction: setup, hold
     - +0.132 ns, +0.042 ns
     - -0.014 ns, +0.036 ns
   * - ECO: antenna rounds (nets, diodes added)
     - 14, 25; 2, 4; 1, 2; then 0 nets
     - 16, 24; then 0 nets
   * - final (nominal OpenRCX): setup, hold
     - +0.198 ns, +0.042 ns
     - +0.165 ns, +0.043 ns
   * - diodes in ``final.odb``, on nets that reach a channel pin
     - 1,923 on 1,761 nets; 1,550 on 1,526
     - 494 on 319 nets; 123 on 87
   * - design area
     - 7,515,501 um2
     - 7,507,404 um2

``signoff run signoff/ddc_top.toml --only antenna,clocks,electrical --out
build/antenna_trial/signoff_top`` on this run's ``final.odb``, 1 min 30 s::

    PASS  antenna      1 of 1 items passed, 39 s
    PASS  electrical   19 of 19 items passed, 55 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  clocks       13 of 13 items passed, 88 s
    SIGNOFF PARTIAL ddc_top (not signed off): 3 passed; ...

Its ``report.json`` gives the antenna check the item ``0 nets break an
antenna rule`` and no note, where the signing run's carried the note
about the channel inputs. OpenROAD's log gives no count of the pins it
checked (``Found 0 net violations``, ``Found 0 pin violations``).

.. list-table::
   :header-rows: 1

   * - sign-off item
     - fourth full pass
     - this run
   * - clock-pin slew, typ (limit 150 ps)
     - 66.5 ps
     - 78.9 ps (``cfg_rate[43]$_DFFE_PN1P_/CLK``)
   * - worst slew, slow (``u_fifo.u_macro/A_ADDR[4]``, limit 0.5952 ns)
     - 0.3359 ns
     - 0.3767 ns
   * - port skew ``clk_sample``, slow (limit 0.5 ns)
     - 0.2108 ns
     - 0.2212 ns
   * - port skew ``scan_clk``, slow (limit 1.2 ns)
     - 0.3004 ns
     - 0.3033 ns

No net came near the 5 ns slews that diodes on long undriven nets once
gave. The ECO's ``repair_design`` found 8 slew, 9 capacitance and 9
fanout violations on the routed top and inserted 34 buffers in 28 nets
(signing run: 9, 14 and 8, 39 buffers in 34 nets).

``signoff run signoff/ddc_top.toml --only slack --out
build/antenna_trial/signoff_top_slack`` on the same database, 54 s::

    PASS  slack        42 of 42 items passed, 53 s
            note: timed by the project's Liberty views as given, not flat: ddc_channel
    figures: period_ns=8.333 setup_slack_ns=0.16483 hold_slack_ns=0.045587

against +0.198 and +0.046 ns in the signing run. ``lef.tcl`` and
``antenna_lef.py`` on this run's ``final.odb`` wrote the same obstruction
and the same ranges of figures as on the signing run's, and
``check_views.py --antenna --whole-obstruction 5`` passed on it with
sign-off's netlist and DEF of this run (the Liberty views in that check
are the signing run's hand-off views, since none were written here).

Hand-off LEF of the top
-----------------------

``lef.tcl`` and then ``antenna_lef.py``, on the signing run's top
``final.odb`` (14 s and 2 s), wrote ``top_handoff.lef``::

    lef: Metal1 obstructed in 1 rectangles
    lef: Metal2 obstructed in 147 rectangles
    lef: Metal3 obstructed in 96 rectangles
    lef: Metal4 obstructed in 139 rectangles
    lef: Metal5 obstructed in 96 rectangles
    lef: TopMetal1 obstructed in 1 rectangles
    lef: TopMetal2 obstructed in 28 rectangles
    antenna: 328 pins of ddc_top in build/antenna_trial/top_handoff.lef
    antenna: 204 inputs, gate area 0.1807 to 2.9016 um2, 0 reach no gate []
    antenna: 124 outputs, diffusion 0.7086 to 0.7086 um2, 0 without diffusion []

The openings are 0.21 um around a 0.2 x 1 um signal pin on Metal2 to
Metal5 and 5 um around each TopMetal2 supply strap. ``check_views.py``
with the hand-off's views of the signing run:

.. list-table::
   :header-rows: 1

   * - LEF
     - options
     - result
   * - ``top_handoff.lef``
     - ``--antenna --whole-obstruction 5``
     - PASS, 328 ports
   * - the signing run's hand-off ``ddc_top.lef``
     - ``--antenna --whole-obstruction 5``
     - FAIL: 204 inputs without ``ANTENNAGATEAREA``, 124 outputs without
       ``ANTENNADIFFAREA``; 73, 93, 69, 93 and 162 pin shapes under the
       obstruction on Metal2 to Metal5 and TopMetal2; every layer open away
       from its pins
   * - ``top_handoff.lef`` less ``ANTENNAGATEAREA`` of ``adc0_data[0]``
     - ``--antenna --whole-obstruction 5``
     - FAIL: 1 pins have no ANTENNAGATEAREA, first ['adc0_data[0]']
   * - ``top_handoff.lef`` less the Metal2 rectangle from x = 729.43 to
       1943.21 um
     - ``--antenna --whole-obstruction 5``
     - FAIL: the Metal2 obstruction is open away from its pins, first
       between x = 729.43 and 734.22 um from y = 6.0 um
   * - the routed channel's ``11_abstract.lef``
     - ``--antenna`` (the channel's obstruction is not checked)
     - PASS, 420 ports
   * - the signing run's hand-off ``ddc_channel.lef``
     - ``--antenna``
     - FAIL: 260 inputs and 159 outputs without figures

The first run of the obstruction check took 19 minutes on the signing
run's LEF, whose 39,639 lines cut the die into a grid of millions of
cells. It now walks slabs between rectangle edges and stops at the first
opening, 1.5 s on either LEF.

``make check-cases-handoff CHECKS_OUT=build/antenna_trial/checks`` passed
with two new cases on the generated small level::

    PASS  case LEF without antenna figures failed, as it must
    PASS  case LEF with its obstruction 2 um short of the die failed, as it must

To see that the pins stay reachable, ``route_test/route.tcl`` placed the
written LEF at (100, 150) um on a 5600 x 3000 um die, with three nets from
die pins to ``adc0_data[0]`` (south, Metal2), ``rst_sample_n`` (west,
Metal3) and ``acq_data[0]`` (east, Metal3, from a pin on the die's north
edge at x = 2800 um). Global and detailed routing left 0 violations. No
route point lies more than 2 um inside the block: the third net went out
of the east pin and round the block's north-east corner. The signing run's
LEF routed the same three nets, with the third net's Metal2 run on the
block's own east edge (x = 5429.28 um, 0.16 um inside it).

Strict antenna deck
-------------------

The kit's deck with the ``sed`` line of the tool notes
(``build/antenna_trial/strict.drc``), which counts a diode only on the
layers where it already joins the net, ran on the signing run's top GDS
in 26 min 41 s (``klayout -b -r strict.drc -rd threads=4 -rd
input=.../ddc_top/final.gds -rd topcell=ddc_top``). A first attempt gave
the report a relative path, which KLayout took from the GDS's folder; it
could not write there and failed after 25 minutes. The report
(``strict_before/antenna.lyrdb``) has markers at two gates, each on two
gate polygons, and none in the rules for cuts, diodes or wells:

.. list-table::
   :header-rows: 1

   * - gate at (um)
     - where
     - cumulative metal ratio
     - rules
   * - (402.1, 1226.4)
     - inside ``u_channel0``
     - 202.34, from Metal3
     - Ant.b_Metal3 to Ant.b_TopMetal2
   * - (5318.0, 1263.5)
     - the top's east edge
     - 200.17, from Metal4
     - Ant.b_Metal4 to Ant.b_TopMetal2

Both lie under the 220 that the tool notes let stand against the limit
of 200.

The same deck on this run's top GDS (``build/ddc_top/final.gds``) took
22 min 52 s (``strict_after/antenna.lyrdb``). It marks 11 cells, on 26
gate polygons, again none in the rules for cuts, diodes or wells. The
cells were found in ``final.odb`` by their place:

.. list-table::
   :header-rows: 1

   * - gate at (um)
     - cell, and the net at its input
     - cumulative metal ratio
   * - (10.7, 1305.1)
     - ``output13653`` (buffer of the top's ``scan_out`` port) on
       ``net13648``, driven by ``u_channel0/scan_out[1]``
     - 858.09
   * - (755.1, 1433.4), (807.5, 1422.3)
     - ``cfg_freq[26]`` flip-flop and ``place10433`` on ``net10433``,
       a top ``buf_8`` that also drives ``u_channel0/rst_sample_n``
     - 282.36 and 283.66
   * - (4183.3, 1448.8), (4608.1, 1426.1), (4636.0, 1426.1)
     - ``place10567``, ``place10605``, ``place10578`` on ``net10605``,
       which also drives ``u_channel3/rst_sample_n``
     - 242.72, 264.76, 259.93
   * - (980.8, 1399.6)
     - inside ``u_channel0``, 6.6 um below its north edge
     - 234.11
   * - (2203.8, 1350.5), (2237.4, 1361.8)
     - inside ``u_channel1``
     - 259.49 and 215.30
   * - (5238.4, 1509.0)
     - ``hold16624`` on ``band_q[176]``, driven by ``u_channel3/out1_q[8]``
     - 207.39
   * - (402.2, 1225.9)
     - inside ``u_channel0``, as on the signing run
     - 202.34

Eight cells lie over the 220 that may stand, against none on the signing
run, so the change fails this deck although sign-off's antenna check
passes. Two causes show in the list. The channel outputs' diffusion
(``ANTENNADIFFAREA``) lets OpenROAD's check treat a net driven by a channel
as protected, while in the layout the driver joins the top's wire only
through the channel's upper metal, which the strict deck does not
count. With that statement taken off the channel's outputs
(``channel_11_no_output_diff.lef``), ``check_antennas`` over this run's
``final.def`` finds 141 nets, ``net13648`` among them, where the LEF as
written gives 0. The other cells sit on nets into channel inputs, where
the blanket diodes used to stand, or inside a channel behind such a net.
OpenROAD's check passed these nets. Whether it reads the abstract's
``ANTENNAPARTIALMETALAREA``, and at which layer it lets a top driver
protect a gate, was not established. Neither cause was fixed here: that needs a top run of
about 90 minutes for each try, for example with the outputs' diffusion
left out of the flow's abstract and a diode kept beside each channel
input.

Not run
-------

- The full sign-off of this top, and the channel's. Only the top's
  antenna, clocks, electrical and slack checks ran, on the top of this
  run; drc, lvs, routing, power, IR drop and the rest did not.
- ``make handoff``, which needs a sign-off folder of the same build. The
  top's LEF was written by the two commands of its recipe by hand, and
  ``check_views.py`` was run by hand on it.
- ``make test`` (CI), and ``make checks`` apart from
  ``check-cases-handoff``.

Outputs without diffusion
-------------------------

A second trial left ``ANTENNADIFFAREA`` out at the channel's outputs in
the flow's abstract (all 159; inputs keep their gate area), so that the
router's check takes the nets that a channel output drives as unprotected,
and built the same top again without the diodes beside the channel pins
(abstract and top from the floorplan on, 4 threads, 16:36 to 19:08). The
rounds after detailed routing repaired 433, 17 and 3 nets, and the ECO's
14 and 3, leaving none; the final database holds 691 diodes (1,923 in the
release, 494 in the trial above), and the final stage read +0.168 ns of
setup and +0.043 ns of hold. The kit's stricter deck on its GDS (same
command, 23 minutes) still marks about seven gates over a ratio of 220,
the worst at 261.6 on Metal3, at top cells just above channel 0 and channel
3 (y 1,422 to 1,435 um), against 858 with the outputs' diffusion and 202
on the release. It was not traced which nets these are.

.. list-table::
   :header-rows: 1

   * - top
     - diodes
     - worst ratio, kit's stricter deck
   * - release 1.0, diodes beside the channel pins
     - 1,923
     - 202.34
   * - outputs with diffusion, no pin diodes
     - 494
     - 858.09
   * - outputs without diffusion, no pin diodes
     - 691
     - 261.6

Decision
--------

The flow keeps the antenna figures in both abstracts and the hand-off LEF's
whole-area obstruction. It keeps the diodes beside the channels' pins
(``place_channel_diodes`` as in release 1.0), since the top built without
them breaks the stricter deck, with or without the outputs' diffusion in
the flow's abstract.
