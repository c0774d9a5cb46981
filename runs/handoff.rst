Hand-off views of release 1.2
=============================

``make handoff SIGNOFF_OUT=build/signoff_release`` wrote the hand-off
folders from release 1.2's signing build (`signoff.rst <signoff.rst>`_,
Release 1.2: signing run) at commit 1338279 with a clean tree, 15:23 to
15:27 on 30 December. The top's views come from the signed ECO's layout
and its ``signoff run --release`` (verdict PASS), under the name
``ddc_top``; the channel's from the channel's run of the same build::

    PASS  hand-off ddc_channel: 15 files as sign-off read them
    PASS  views ddc_channel: LEF with 420 ports, their antenna figures and both supplies, slow typ fast Liberty with 679 arcs each, clock to output faster at each faster corner
    PASS  view ddc_channel slow: 677 arcs within 0.167 ns
    PASS  view ddc_channel typ: 677 arcs within 0.167 ns
    PASS  view ddc_channel fast: 677 arcs within 0.167 ns
    PASS  manifest ddc_channel: 18 files, 234.6 MB, commit 1338279
    PASS  hand-off ddc_top: 14 files as sign-off read them
    PASS  views ddc_top: LEF with 328 ports, their antenna figures and both supplies, obstructed over the die, slow typ fast Liberty with 514 arcs each, clock to output faster at each faster corner
    PASS  view ddc_top slow: 468 arcs within 0.167 ns
    PASS  view ddc_top typ: 468 arcs within 0.167 ns
    PASS  view ddc_top fast: 468 arcs within 0.167 ns
    PASS  manifest ddc_top: 18 files, 336.0 MB, commit 1338279

The manifests record the build folder by its absolute path. ``make
integration-figures`` was not run on this build; it reads release 1.1's
top.

Hand-off views of release 1.2's first signing run
=================================================

``make handoff SIGNOFF_OUT=build/signoff_release`` wrote the hand-off
folders from release 1.2's first signing build (`signoff.rst
<signoff.rst>`_, Release 1.2: first signing run) at commit e103d4a, 01:46 to 01:50 on 30
December. The top's views come from the ECO's layout and its ``signoff
run --release`` (verdict PASS), under the name ``ddc_top``; the channel's
from the channel's run of the same build. The tree held one changed
document, which the manifests list::

    PASS  hand-off ddc_channel: 15 files as sign-off read them
    PASS  views ddc_channel: LEF with 420 ports, their antenna figures and both supplies, slow typ fast Liberty with 679 arcs each, clock to output faster at each faster corner
    PASS  view ddc_channel slow: 677 arcs within 0.167 ns
    PASS  view ddc_channel typ: 677 arcs within 0.167 ns
    PASS  view ddc_channel fast: 677 arcs within 0.167 ns
    PASS  manifest ddc_channel: 18 files, 234.6 MB, commit e103d4a (tree not clean)
    PASS  hand-off ddc_top: 14 files as sign-off read them
    PASS  views ddc_top: LEF with 328 ports, their antenna figures and both supplies, obstructed over the die, slow typ fast Liberty with 514 arcs each, clock to output faster at each faster corner
    PASS  view ddc_top slow: 468 arcs within 0.167 ns
    PASS  view ddc_top typ: 468 arcs within 0.167 ns
    PASS  view ddc_top fast: 468 arcs within 0.167 ns
    PASS  manifest ddc_top: 18 files, 336.0 MB, commit e103d4a (tree not clean)

The manifests record the build folder by its absolute path. ``make
integration-figures`` was not run on this build.

Hand-off views of the fourth rehearsal
======================================

``make THREADS=8 handoff`` wrote the hand-off folders of both levels from
the build of the fourth rehearsal (``make signoff`` from a clean clone of
commit d1f0fd6, `signoff.rst <signoff.rst>`_), after ``signoff run
--release`` at both levels, in the project checkout at commit 37f664d with
a clean tree, in 4 min 25 s::

    PASS  hand-off ddc_channel: 15 files as sign-off read them
    PASS  views ddc_channel: LEF with 420 ports, their antenna figures and both supplies, slow typ fast Liberty with 679 arcs each, clock to output faster at each faster corner
    PASS  view ddc_channel slow: 677 arcs within 0.167 ns
    PASS  view ddc_channel typ: 677 arcs within 0.167 ns
    PASS  view ddc_channel fast: 677 arcs within 0.167 ns
    PASS  manifest ddc_channel: 18 files, 234.6 MB, commit 37f664d
    PASS  hand-off ddc_top: 14 files as sign-off read them
    PASS  views ddc_top: LEF with 328 ports, their antenna figures and both supplies, obstructed over the die, slow typ fast Liberty with 514 arcs each, clock to output faster at each faster corner
    PASS  view ddc_top slow: 468 arcs within 0.167 ns
    PASS  view ddc_top typ: 468 arcs within 0.167 ns
    PASS  view ddc_top fast: 468 arcs within 0.167 ns
    PASS  manifest ddc_top: 18 files, 335.0 MB, commit 37f664d

Both abstract LEFs carry the antenna figures of their pins. The channel's
has 3,017 ``ANTENNA`` statements (a gate area at 260 of its 261 inputs,
``test_mode`` reaching no cell, and a diffusion area at each of its 159
outputs), the top's 2,073 (a gate area at each of its 204 inputs and a
diffusion area at each of its 124 outputs). The top's LEF obstructs every
layer over the die with 1, 147, 96, 139, 96, 1 and 28 rectangles on
Metal1 to TopMetal2, as on release 1.0. Each manifest names its sign-off
report, both from ``signoff run --release`` and both PASS.

``make integration-figures`` then collected the figures of the
integration notes from the same build in 57 s, and the notes carry them.
A trial ``make handoff`` on the same build, with changes of the
checkout not yet committed, wrote the same views with manifests that read
"tree not clean".


Hand-off views of the fourth full pass
======================================

``make handoff`` wrote the hand-off folders of both levels from the build
of the fourth full pass (``make signoff`` from a clean checkout of commit
e1245a8, `signoff.rst <signoff.rst>`_), in that checkout, at 2 threads,
10:36 to 10:43. A first run at 10:22 wrote the same views, but its
manifests read "tree not clean", since the pass's own log file stood
untracked in the checkout; the log was moved out and the target run
again::

    PASS  hand-off ddc_channel: 15 files as sign-off read them
    PASS  views ddc_channel: LEF with 420 ports and both supplies, slow typ fast Liberty with 679 arcs each, clock to output faster at each faster corner
    PASS  view ddc_channel slow: 677 arcs within 0.167 ns
    PASS  view ddc_channel typ: 677 arcs within 0.167 ns
    PASS  view ddc_channel fast: 677 arcs within 0.167 ns
    PASS  manifest ddc_channel: 18 files, 214.4 MB, commit e1245a8
    PASS  hand-off ddc_top: 14 files as sign-off read them
    PASS  views ddc_top: LEF with 328 ports and both supplies, slow typ fast Liberty with 514 arcs each, clock to output faster at each faster corner
    PASS  view ddc_top slow: 468 arcs within 0.167 ns
    PASS  view ddc_top typ: 468 arcs within 0.167 ns
    PASS  view ddc_top fast: 468 arcs within 0.167 ns
    PASS  manifest ddc_top: 18 files, 228.7 MB, commit e1245a8

Each manifest names its sign-off report by path, time and checksum (the
channel's of 09:59:27, the top's of 10:19:32, both PASS) and records a
clean tree. The top's view comparison covers every arc from an input
port to a register and from a register to an output port of the ports in
``flow/handoff.mk``, against the routed top's own timing at each corner.
Neither abstract LEF has an ``ANTENNA`` statement (0 in ``ddc_top.lef``
and in ``ddc_channel.lef``).

``make integration-figures`` then collected the figures of the
integration notes from the same build, in 74 s, and they equal trial F's.


Hand-off views of trial F
=========================

``make handoff`` wrote the hand-off folders of both levels from the build
of trial F (the channel of the third full pass, commit c400494, and the
top of the flow of commit 7299a30, each with its passing sign-off run;
`signoff.rst <signoff.rst>`_), in a clean clone of commit be7095a with
``HANDOFF_BUILD`` and ``SIGNOFF_OUT`` naming the trial's folder, 2
threads, 06:27 to 06:36::

    PASS  hand-off ddc_channel: 15 files as sign-off read them
    PASS  views ddc_channel: LEF with 420 ports and both supplies, slow typ fast Liberty with 679 arcs each, ...
    PASS  view ddc_channel slow: 677 arcs within 0.167 ns
    PASS  view ddc_channel typ: 677 arcs within 0.167 ns
    PASS  view ddc_channel fast: 677 arcs within 0.167 ns
    PASS  manifest ddc_channel: 18 files, 214.4 MB, commit be7095a
    PASS  hand-off ddc_top: 14 files as sign-off read them
    PASS  views ddc_top: LEF with 328 ports and both supplies, slow typ fast Liberty with 514 arcs each, ...
    PASS  view ddc_top slow: 468 arcs within 0.167 ns
    PASS  view ddc_top typ: 468 arcs within 0.167 ns
    PASS  view ddc_top fast: 468 arcs within 0.167 ns
    PASS  manifest ddc_top: 18 files, 228.7 MB, commit be7095a

These views are not the release's: the build is not one ``make signoff``
in one go. ``doc/integration.rst`` still carries the second pass's
figures.


Hand-off views of the second full pass
======================================

``make handoff`` wrote the hand-off folders of both levels from the build
of the second full pass (``make signoff`` from a clean checkout of commit
8b6ac36): its stage databases, its GDS and its sign-off outputs. It ran in
a checkout of commit b88bec2 with the hand-off's own files added but not
committed, at 2 threads, and took 7 min 11 s (channel 4 min 14 s, top
2 min 56 s). The views took 1 min 40 s and 1 min 11 s for their three
corners, the top's LEF 17 s, and the comparisons with the routed levels
2 min 28 s and 1 min 21 s. Every file that sign-off read (GDS, database, both SDC files, and the
channel's LEF as the top's sign-off read it) has the checksum that its
sign-off report lists::

    PASS  hand-off ddc_channel: 15 files as sign-off read them
    PASS  views ddc_channel: LEF with 420 ports and both supplies, slow typ fast Liberty with 679 arcs each, ...
    PASS  view ddc_channel slow: 677 arcs within 0.167 ns
    PASS  manifest ddc_channel: 18 files, 216.5 MB, commit b88bec2 (tree not clean)
    PASS  hand-off ddc_top: 14 files as sign-off read them
    PASS  views ddc_top: LEF with 328 ports and both supplies, slow typ fast Liberty with 514 arcs each, ...
    PASS  view ddc_top slow: 468 arcs within 0.167 ns
    PASS  manifest ddc_top: 18 files, 222.6 MB, commit b88bec2 (tree not clean)

The typical and fast comparisons passed as well. The manifests name the
sign-off reports of 26 December, 10:59:14 UTC (channel, OPEN) and
11:23:05 UTC (top, FAIL), by path, time and checksum, since a report
carries no run identifier of its own.

.. list-table::
   :header-rows: 1

   * - file
     - source
     - ``ddc_channel``
     - ``ddc_top``
   * - GDS, filler cells included
     - the stage's ``final.gds``, which sign-off read
     - 57.4 MB
     - 118.2 MB
   * - LEF abstract
     - channel: the flow's ``11_abstract.lef``; top: ``write_abstract_lef``
       of ``final.odb``
     - 0.37 MB
     - 1.80 MB
   * - Liberty, slow, typical and fast
     - ``write_timing_model``, one corner a session, on sign-off's database
       and SPEF
     - 0.32 MB each
     - 0.24 MB each
   * - netlist, and netlist with supply pins
     - sign-off's ``layout/final.v`` and ``final.pg.v``
     - 6.96 and 8.44 MB
     - 2.00 and 2.53 MB
   * - SPEF per corner
     - sign-off's ``parasitics/``
     - 47.1 MB each
     - 32.2 MB each
   * - SDC, func and shift
     - ``flow/sdc``, and the constraints that sign-off's timer held at each
       corner
     - 8 files, 1.13 MB
     - 8 files, 0.89 MB

The channel's views
-------------------

The flow's channel views (``11_abstract_CORNER.lib``) are written one
corner a session and with no driver on ``clk_sample``, but their clock to
output is late. ``abstract.tcl`` reports the clock period between reading
the SPEF and writing the model. That timing reduces every net with the
SDC's port loads (0.125 pF on the north outputs, 0.195 pF on ``scan_out``),
and ``write_timing_model``, which sets the loads aside, still reads the
reduced nets. Every corner also reads the nominal extraction, where
sign-off scales the capacitance by 1.12 at slow and 0.88 at fast. The
hand-off therefore writes the channel's views itself, from sign-off's
database and the SPEF of each corner, read after the SDC with nothing
timed in between. Slow corner, 0.125 pF on each output:

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - routed channel
     - flow's view
     - hand-off view
   * - ``bus_ack``, clock to output
     - 2.882
     - 3.378
     - 2.876
   * - ``bus_rdata[14]``, clock to output
     - 3.272
     - 3.741
     - 3.268
   * - ``out0_i[22]``, clock to output
     - 3.059
     - 3.538
     - 3.052
   * - ``scan_out[0]``, clock to output
     - 5.218
     - 5.836
     - 5.213
   * - ``scan_en``, setup
     - 25.509
     - 24.529
     - 25.509
   * - arcs off by more than 0.167 ns
     -
     - 160 of 677 (every output, +0.460 to +0.784 ns, and ``scan_en``)
     - none, largest 0.014 ns (``out0_q[17]``)

The top's sign-off read the flow's views. Timed with the hand-off's
channel views instead (own OpenSTA run in OpenROAD, the top's func SDC on
sign-off's database and SPEF, the kit's libraries), the hold slack of the
paths from the channels' outputs to ``u_stream_arbiter`` falls from
+0.214 to -0.007 ns at fast (``u_channel1/out1_i[20]`` to
``u_stream_arbiter.i_in[92]``) and from +0.224 to -0.129 ns at slow
(``u_channel0/out0_i[22]`` to ``u_stream_arbiter.i_in[22]``). The top's
hold is not shown met until the channel's abstract is written without the
port loads and the top is built and signed off on it.

The top's view against its sign-off
-----------------------------------

Each view is compared port by port with the routed top of its corner:
sign-off's database and its SPEF of that corner, the kit's cell libraries
and the hand-off's channel view. The view is timed as one instance in a
wrapper with the top's ports. Both sessions hold the same constraints,
those under which ``write_timing_model`` writes a view: clocks propagated
from undriven ports with no uncertainty or derate, ``test_mode`` at 0,
``sg13g2_buf_4`` on every other input of the routed top, 20 fF on every
output, and each compared port counted from its clock's edge with no
budget. An input's setup figure is the clock period less its worst setup
slack, its hold figure the negative of its worst hold slack, and an
output's figure is its latest arrival after the clock edge. The tolerance
is sign-off's record tolerance for a slack, 2% of the 8.333 ns period,
0.167 ns, on both clocks. The resets and scan ports are left out, since
the SDC bounds them by ``set_max_delay``.

.. list-table::
   :header-rows: 1

   * - path (ns)
     - slow, routed
     - slow, view
     - typ, routed
     - typ, view
     - fast, routed
     - fast, view
   * - ``seq_valid`` to ``u_seq_if.event_valid``, setup
     - -3.2053
     - -3.2053
     - -2.0986
     - -2.0986
     - -1.5345
     - -1.5345
   * - the same, hold
     - 3.4134
     - 3.4134
     - 2.2427
     - 2.2427
     - 1.6320
     - 1.6320
   * - ``reg_wdata[0]`` to ``u_reg_port.held_wdata[0]``, setup (``clk_reg``)
     - -2.9211
     - -2.9211
     - -1.9631
     - -1.9631
     - -1.4620
     - -1.4620
   * - ``acq_data[0]`` register to port
     - 7.3719
     - 7.3715
     - 4.6242
     - 4.6239
     - 3.1252
     - 3.1249
   * - ``reg_rdata[0]`` register to port (``clk_reg``)
     - 5.9103
     - 5.9098
     - 3.7636
     - 3.7632
     - 2.6058
     - 2.6054
   * - largest difference of the 468 arcs (181 inputs, 106 outputs)
     - 0.0007
     -
     - 0.0006
     -
     - 0.0006
     -

A copy of the slow view with the clock to output of ``acq_data[0]``
scaled by 1.05 fails (``acq_data[0] output: routed 7.372 ns, view
7.740 ns``), as does the flow's channel view above. A fast view of the top
written in a session that holds the slow corner too fails both checks.
Its setup and hold arcs agree, but all 106 outputs carry the slow corner's
clock to output, up to +4.315 ns (``acq_data[2]``, 3.174 ns routed,
7.488 ns view), and ``check_views.py`` finds its nominal 1.08 V and 125 C
and 248 clock-to-output tables no faster than at typ. ``make
check-cases-handoff`` passed all 11 of its cases in 40 s.

Not checked
-----------

- The flow, the views and sign-off's timer all read the platform's copy
  of the cell library (revision 0.1.3; the kit's own is 0.1.4). The
  routed top at slow still differs from its view by up to 0.06 ns, and by
  0.11 ns at ``acq_ready``, 0.17 ns at ``reg_req`` and 1.30 ns at
  ``scan_en`` (setup). The library is not the cause, and the cause was not
  traced.
- The views hold the late clock to output alone. The routed top's earliest
  arrival at an output is up to 0.43 ns (slow) and 0.18 ns (fast) ahead of
  its latest, which a hold check at the next level does not see.
- The input arcs include the SDC's ``sg13g2_buf_4`` driver. The views have
  no derate or uncertainty, leave ``scan_en`` free as the flow's abstract
  does, and list VDD and VSS as plain input pins.
- The func SDC reads sign-off's SDC helper. The timer's constraints are
  complete but count the port budgets from registers inside the level.
- No tool at the next level has read the folders.
