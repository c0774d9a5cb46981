Physical design flow
====================

Both levels are built by the same OpenROAD and Yosys stages under make.
``ddc_channel`` is built first and placed four times in ``ddc_top`` as a
macro, through an abstract (LEF and one Liberty view per corner) of the
routed channel. Every stage reads the database of the stage before it and
writes its own under ``build/LEVEL/``, with its log and short reports.

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - scripts
     - result
   * - technology set-up
     - ``kit``
     - ``kit.py``
     - ``build/kit/``
   * - synthesis
     - ``synth``
     - ``synth.tcl``, ``synth_report.py``
     - ``1_synth.v``, ``1_synth_report.txt``
   * - floorplan, macros, pins
     - ``floorplan``
     - ``floorplan.tcl``, ``outline.py``, ``floorplan.py``
     - ``2_floorplan.odb``
   * - scan replacement
     - ``scan``
     - ``scan.py``
     - ``3_scan.odb``
   * - power grid
     - ``pdn``
     - ``pdn.tcl``
     - ``4_pdn.odb``
   * - global placement, scan stitching
     - ``global_place``
     - ``global_place.tcl``, ``stitch.py``
     - ``5_global_place.odb``
   * - repair and detailed placement
     - ``place``
     - ``place.tcl``, ``spine.tcl``, ``picture.py``
     - ``6_place.odb``, ``6_place/``, ``6_place.png``
   * - clock tree and repair
     - ``cts``
     - ``cts.tcl``, ``repair.tcl``, at the top ``top.tcl``
     - ``7_cts.odb``, ``7_cts/``
   * - global route, repair, antennas
     - ``global_route``
     - ``global_route.tcl``, ``spine.tcl``, at the top ``top.tcl``
     - ``8_global_route.odb``, ``8_global_route/``
   * - fill and detailed route
     - ``detail_route``
     - ``detail_route.tcl``
     - ``9_detail_route.odb``, ``9_detail_route/``
   * - ECO on the routed database
     - ``eco``
     - ``eco_extract.tcl``, ``eco.tcl``
     - ``9_eco.odb``, ``9_eco/``
   * - final database and GDS
     - ``final``
     - ``final.tcl``, ``gds.py``, ``fill.py``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``, ``10_final/``
   * - channel abstract
     - ``abstract``
     - ``abstract.tcl``
     - ``11_abstract.lef`` and ``11_abstract_CORNER.lib`` (routed), or
       ``6_abstract.*`` (placed)
   * - release 1.2's functional ECO on the top's final database
     - ``eco`` (no ``LEVEL``)
     - ``eco/overrange.tcl``, then ``final.tcl``, ``gds.py``, ``fill.py``
     - ``build/eco/ddc_top/``: ``12_eco_place.odb``, ``9_eco.odb``,
       ``final.*``, ``eco/``

Running the flow
----------------

A stage is run with ``make LEVEL=ddc_channel place`` (or ``ddc_top``), and
``make ci-place`` runs the channel through global placement as CI does.
``THREADS`` sets the OpenROAD thread count (default 4). ``make signoff``
builds the channel to GDS, its routed abstract and then the top to GDS, and
runs sign-off on both levels (``build/signoff/ddc_channel`` and
``build/signoff/ddc_top``) followed by the project's own checks
(``PROJECT_CHECKS``, the ``checks`` target). It takes hours and is not part
of CI.

The top is built on the routed channel abstract. ``CHANNEL_ABSTRACT=placed``
builds it on the early abstract of the placed channel instead, so that the
top can be worked on before the channel is routed.

Each stage has a stamp, ``build/LEVEL/N_stage.sum``, which lists the
checksum of every input (scripts, RTL, SDC, cell lists, the stamp of the
stage before) and every setting that the stage reads. The stamp is
rewritten only when that content changes, so a stage reruns when an input
changes and not when a file is merely touched, and the rebuild starts at the
first stage whose inputs changed. A stage fails on any tool error and on a
constraint that matches nothing (``check_log.py``). The channel floorplan
also depends on the top's synthesis, because the channel width follows from
the top's width.

Technology set-up
-----------------

``kit.py`` reads the installed kit (``$PDK_ROOT/ihp-sg13g2``) and writes
the run-time set-up into ``build/kit/``. Nothing of the kit is copied into
the repository. Each value of the set-up is the kit's own, a choice among
the kit's values, or a tightening of one. The routing grid and the wire
estimates before extraction are not values of the kit, and the paragraphs
on them below say what they are instead.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kit.tcl``
     - paths of the technology LEF, cell LEF, SRAM LEF and GDS, Liberty by
       corner, the site, and the cell lists
   * - ``tracks.tcl``
     - routing tracks
   * - ``rc_ddc_channel_CORNER.tcl``, ``rc_ddc_top_CORNER.tcl``
     - R and C of each layer and via for the stages before extraction, by
       level and corner (slow, typ, fast)
   * - ``layers_ddc_channel.tcl``, ``layers_ddc_top.tcl``
     - routing layers and global-route capacity by level
   * - ``rcx.rules``
     - run-time copy of the kit's OpenRCX rules

.. list-table:: Sources of the set-up
   :header-rows: 1

   * - value
     - in the kit
     - in the set-up
   * - cell and SRAM LEF and GDS, technology LEF
     - ``libs.ref/sg13g2_stdcell``, ``libs.ref/sg13g2_sram``
     - read in place, unchanged
   * - site
     - ``CoreSite`` of the cell LEF, 0.48 x 3.78 um
     - unchanged
   * - routing layers
     - the routing layers of the technology LEF
     - unchanged, and ``kit.py`` stops unless they are Metal1 to Metal5,
       TopMetal1 and TopMetal2 in this order; each level routes on fewer
   * - corners
     - the Liberty views of the cells and SRAMs
     - three of the kit's corners, the others not read, the cells' views
       from the ORFS platform, as sign-off reads them
   * - extraction rules
     - ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``
     - copied unchanged
   * - wire capacitance by corner
     - the maximum and minimum extraction sets beside those rules
     - 1.12 and 0.88 times the nominal extraction
   * - global-route capacity
     - no reduction (LibreLane configuration)
     - reduced on every routing layer
   * - routing tracks
     - the kit's LibreLane track file and the technology LEF
     - a grid, not a kit value
   * - R and C before extraction
     - none
     - an estimate, not a kit value
   * - cell lists
     - the cells of the cell LEF and Liberty
     - a choice of cells, see `Cell lists`_

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - wire capacitance
     - use
   * - ``slow``
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - 1.12 times nominal
     - every stage, setup and hold
   * - ``fast``
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - 0.88 times nominal
     - every stage, hold
   * - ``typ``
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
     - nominal
     - the channel's timing views only

The corners are those of the 1.2 V supply. The kit's cell views for 1.5 V
(1.35, 1.50 and 1.65 V) are not read. Sign-off reads the cells' Liberty of
the ORFS platform (revision 0.1.3 of the library; the kit's is 0.1.4), and
so does the flow. With the kit's cells, flat timing of the second full
pass read hold at fast 0.06 ns worse on a top path than with sign-off's (a
clock skew of 0.366 against 0.306 ns). The SRAMs' views are the kit's,
which equal sign-off's copies of the platform's. The platform's own copies
give the output capacitance limits in farads where the library's unit is
the picofarad, and the placer stops on them (RSZ-0169). The kit has fast SRAM views at
-55 C alone, so the fast corner pairs cells at -40 C with SRAMs at -55 C.

Extraction reads the kit's rules at nominal, in the ECO, the final stage
and sign-off alike, and each corner then scales the extracted capacitance.
The factors are the median ratio of the kit's maximum and minimum
extraction sets (``ihp-sg13g2.max.magic.rules`` and
``ihp-sg13g2.min.magic.rules``) to its nominal set, 1.121 and 0.879,
rounded to the values that sign-off applies.

.. list-table:: Routing layers
   :header-rows: 1

   * - level
     - signals and clocks
     - supply only
   * - ``ddc_channel``
     - Metal2 to Metal5
     - Metal5, TopMetal1
   * - ``ddc_top``
     - Metal2 to TopMetal1
     - TopMetal2

Metal1 carries only the cells' pins and rails at both levels.

Global-route capacity is reduced by 0.65 on Metal2, 0.5 on Metal3 and
0.15 on each layer above up to the level's top routing layer, because
crowding Metal2 slows detailed routing on this kit. The kit's LibreLane
configuration reduces no layer (``GRT_LAYER_ADJUSTMENTS`` of 0), and the
ORFS platform takes 0.05 on every layer. A reduction only withholds tracks
from the global router's estimate, so it errs to the safe side. Placement
reads these figures, and the global route stage sets its own, none of them
negative (see `Global route`_).

Tracks on Metal1 to Metal5 have a pitch of 0.48 um in x and 0.42 um in y,
with no offset, on every layer. The technology LEF gives one pitch per
layer, in its routing direction (0.42 um on Metal1, Metal3 and Metal5,
0.48 um on Metal2 and Metal4), and the grid keeps it there. The other
direction takes the other pitch, as the kit's track file for LibreLane
(``libs.tech/librelane/sg13g2_stdcell/tracks.info``) does. The 0.48 um
pitch is the site width, and 0.42 um divides the row height nine times. A
track grid is where the router looks for wires, not a rule, so it can
neither loosen nor tighten the kit. It is allowed because no pitch is below
the layer's minimum width plus spacing (0.34 um on Metal1, 0.41 um on
Metal2 to Metal5), and the detailed router and the layout check apply the
spacing rules whatever the grid. TopMetal1 and TopMetal2 keep the pitch and
offset of the technology LEF (3.28 and 1.64 um, 4.0 and 2.0 um). The track
file gives TopMetal1 2.28 um, less than its width plus spacing of 3.28 um,
so the LEF's pitch is the stricter of the two.

The ``rc_LEVEL_CORNER.tcl`` files give the resistance and capacitance per
unit length of each layer and the resistance of each via, from which
placement, the clock tree and global routing of that level estimate their
wires, with a fitted placement wire for signals and one for clocks. They are a
correlation to extraction, not a limit of the kit, so removing and
tightening do not apply to them. They are allowed because no figure that
sign-off judges comes from them. The ECO, the final stage and sign-off
time the routed layout on OpenRCX extraction with the kit's rules, and
sign-off's IR analysis takes the kit's resistances. The section Per-layer
R and C gives their values and where they come from.

Per-layer R and C
-----------------

Placement, the clock tree and global routing estimate their wires from
``build/kit/rc_LEVEL_CORNER.tcl``. ``load.tcl`` reads the file of the
level that it loads. ``kit.py`` writes these files from the fitted table
``flow/rc_table.tcl`` (see the project checks, Per-layer table fit), in
which every line is led by its level. Where the table has a layer of the
level for the corner, its resistance and capacitance are taken as
fitted, and so are the via resistance of Via1 to Via4 and placement's
wire for signals and for clocks (``set_wire_rc``). Other layers (Metal1,
TopMetal1 and TopMetal2) and TopVia1 and TopVia2 keep the set-up values:
Metal1 to Metal5 from the ORFS platform's correlated table
(``setRC.tcl``), TopMetal1 and TopMetal2 from the technology LEF at
minimum width, never below the LEF's own figure, with the capacitance
scaled by corner. A level that the table does not hold keeps the set-up
values on every layer. ``kit.py`` stops when the table is missing or
holds an unparsed line.

.. list-table:: Fitted table at nominal, on the second full pass
   :header-rows: 1

   * - wire
     - channel R (ohm/um)
     - channel C (fF/um)
     - top R (ohm/um)
     - top C (fF/um)
     - platform R (ohm/um)
     - platform C (fF/um)
   * - Metal2
     - 0.763
     - 0.107
     - 0.515 (LEF)
     - 0.093 (LEF)
     - 2.535
     - 0.169
   * - Metal3
     - 0.592
     - 0.180
     - 0.568
     - 0.192
     - 1.543
     - 0.183
   * - Metal4
     - 0.515 (LEF)
     - 0.166
     - 0.515 (LEF)
     - 0.092 (LEF)
     - 0.631
     - 0.166
   * - Metal5
     - 0.726
     - 0.207
     - 0.702
     - 0.222
     - 0.684
     - 0.086
   * - Via1 to Via4
     - 14.7 per via
     -
     - 15.0 per via
     -
     - 2.0 per via
     -
   * - placement, signal
     - 1.375
     - 0.187
     - 0.995
     - 0.213
     - 2.04 (mean of Metal2 and Metal3)
     - 0.176
   * - placement, clock
     - 1.514
     - 0.190
     - 1.039
     - 0.179
     - 0.658 (mean of Metal4 and Metal5)
     - 0.126

The values are fitted to the lengths of the global-route estimate, so
they are close to the extracted capacitance per um of the detailed routes
(0.179 fF/um on the channel's Metal3, 0.206 on its Metal5). The top's
Metal3 and Metal5 carry 7% more than the channel's, and each level has
its own values. At the top the free fit trades Metal2 and Metal4 against
Metal3 and Metal5 on the same nets, and both are held at the LEF's
figure. TopMetal1 carries too little of the top's routes to be fitted
(3,074 um on 41 nets). The platform's resistance on Metal2 and Metal3 is
five and three times the kit's sheet resistance at minimum width
(0.515 ohm/um), which made the estimate slow on every path.

With these values the 500 worst setup paths of the second full pass read
a median delay error of +2.1% at the channel (74 outside 5%) and +0.7% at
the top (197 outside), against -4.6% (230) and -8.9% (349) with the former
table, which was fitted on the report's lengths of an earlier trial
channel.

.. list-table:: Correlation on the signing run of release 1.1 (fourth rehearsal, commit d1f0fd6), 500 worst setup paths, global-route estimate against OpenRCX on the final database
   :header-rows: 1

   * - level
     - outside 5%
     - median
     - worst
   * - ``ddc_channel``
     - 75
     - +3.96%
     - +24.53% (``u_bank.pipe0_band`` to ``state_wdata[79]``, 6.843 ns
       against 5.496 ns)
   * - ``ddc_top``
     - 138
     - +0.21%
     - +21.17% (``seq_gate[4]`` to ``u_seq_if.event_gate[4]``, 0.673 ns
       against 0.555 ns)

Both miss the target of 5%, and the miss stands as an open item of the
project. The best figures, 24 at the channel and 63 at the top, came from
the third rehearsal, whose channel has the same layout up to detailed
routing. The misses lie on long or lightly loaded single wires that
extract below the layer average (the CIC outputs, the bank's write data,
the reset tree, the sequencer's port and decode nets), on coupled nets
that extract above it (the FIFO's read data, the register decode), and on
the MAC lanes' short nets, which the estimate reads long. A per-layer
table cannot follow a wire's neighbours, and the check's own global route
of the final database moves with small changes: one net of the bank's
write data took 1,008 um in the signing run against 734 um in the third
rehearsal over the same detailed route (run record RC correlation at its
causes, Misses traced net by net).

Cell lists
----------

``flow/cells/`` holds one file per use, one cell a line followed by its
reason. ``kit.py`` stops the build when a line has no reason, when a
listed cell is missing from the kit's cell LEF or, fillers aside, from one
of its three Liberty corners, when the tie list lacks a high or a low
cell, when the filler, clock tree or hold-fix list is empty, and when a
filler is a decap cell. The tables give each list in the order of its
file.

The don't-use cells are never mapped, sized or inserted (Yosys
``-dont_use``, and ``set_dont_use`` in every OpenROAD session). The
antenna diode leaves the list only while ``repair_antennas`` runs, and the
top also places it beside its channels' pins before global routing (see
`Global route`_).

.. list-table:: ``dont_use.txt``
   :header-rows: 1

   * - cell
     - reason
   * - ``sg13g2_lgcp_1``
     - clock gates come only from ``ddc_clock_gate``, and this one has no
       test enable
   * - ``sg13g2_slgcp_1``
     - instantiated by ``ddc_clock_gate`` alone, never inferred or swapped
       in by repair
   * - ``sg13g2_sighold``
     - bus keeper, and the design has no tri-state net
   * - ``sg13g2_sdfbbp_1``
     - set and reset scan flop, excluded by the kit's synthesis list
   * - ``sg13g2_dfrbp_2``
     - excluded by the kit's synthesis and placement lists
   * - ``sg13g2_ebufn_2``
     - tri-state driver, and the design has no tri-state net
   * - ``sg13g2_ebufn_4``
     - tri-state driver, and the design has no tri-state net
   * - ``sg13g2_ebufn_8``
     - tri-state driver, and the design has no tri-state net
   * - ``sg13g2_einvn_2``
     - tri-state driver, and the design has no tri-state net
   * - ``sg13g2_einvn_4``
     - tri-state driver, and the design has no tri-state net
   * - ``sg13g2_einvn_8``
     - tri-state driver, and the design has no tri-state net
   * - ``sg13g2_dlhq_1``
     - latch, and the RTL has none
   * - ``sg13g2_dlhr_1``
     - latch, and the RTL has none
   * - ``sg13g2_dlhrq_1``
     - latch, and the RTL has none
   * - ``sg13g2_dllr_1``
     - latch, and the only latch used is the scan lockup
       ``sg13g2_dllrq_1``
   * - ``sg13g2_antennanp``
     - antenna diode, placed only by antenna repair

The clock tree is built from these buffers, the first as its root. At
the top ``balance_register_clock`` takes the first for the chain ahead of
the ``clk_reg`` tree.

.. list-table:: ``clock_tree.txt``
   :header-rows: 1

   * - cell
     - reason
   * - ``sg13g2_buf_16``
     - root buffer at the clock port, drives the trunk across the block
   * - ``sg13g2_buf_8``
     - trunk and branch buffer
   * - ``sg13g2_buf_4``
     - branch buffer, also the port driver that the constraints assume
   * - ``sg13g2_buf_2``
     - leaf buffer for clusters of up to 8 sinks, the Liberty fanout limit

The sample reset's fanout tree is built from these buffers, weakest first,
each the smallest whose limit covers its load (its pins and the half
perimeter of what it drives at 0.17 fF/um).

.. list-table:: ``reset_tree.txt``
   :header-rows: 1

   * - cell
     - reason
   * - ``sg13g2_buf_2``
     - leaf of up to 8 reset pins within a few rows, up to 30 fF
   * - ``sg13g2_buf_4``
     - leaf or branch up to 60 fF
   * - ``sg13g2_buf_8``
     - branch up to 120 fF
   * - ``sg13g2_buf_16``
     - band root in the channel's east spine, and any larger load

Hold repair may insert these cells alone, since every other buffer and
inverter is don't-use while it runs. The delay cells are don't-use
everywhere else, synthesis included.

.. list-table:: ``hold_fix.txt``
   :header-rows: 1

   * - cell
     - reason
   * - ``sg13g2_dlygate4sd3_1``
     - largest delay for its area, for the SRAM inputs that need about
       1 ns at the slow corner
   * - ``sg13g2_dlygate4sd2_1``
     - medium delay step
   * - ``sg13g2_dlygate4sd1_1``
     - smallest delay cell, for short hold misses
   * - ``sg13g2_buf_1``
     - finest step, where a delay cell would break setup

Yosys ``hilomap`` maps constants to the tie cells, and placement spreads
their loads (``repair_tie_fanout``, 5 um apart).

.. list-table:: ``tie.txt``
   :header-rows: 1

   * - cell
     - reason
   * - ``sg13g2_tiehi``
     - constant 1 (pin ``L_HI``), also ``RESET_B`` of flops without a reset
       and of the lockup latches
   * - ``sg13g2_tielo``
     - constant 0 (pin ``L_LO``)

Filler is placed before detailed routing and again after each antenna
round and the ECO. The kit's decap cells are not among them, because they
break M1.b on this kit.

.. list-table:: ``filler.txt``
   :header-rows: 1

   * - cell
     - reason
   * - ``sg13g2_fill_8``
     - filler, widest first
   * - ``sg13g2_fill_4``
     - filler
   * - ``sg13g2_fill_2``
     - filler
   * - ``sg13g2_fill_1``
     - filler, one site, closes every gap

``tap.txt`` lists no cell. As its comment says, the sg13g2 cells carry
their own well and substrate ties, so the kit needs no tap cell, and
sign-off's placement check asks for none on this kit.

Synthesis
---------

Yosys reads the level's files from ``designs/LEVEL.json`` with
``read_slang`` and flattens everything except ``ddc_mac_lane`` (channel)
and ``ddc_broadcast`` (top), which keep their hierarchy so that equal
registers of the lanes and of the four broadcast copies are not merged. At
the top ``ddc_channel`` is a black box. Clock gates and SRAM wrappers are
instantiated in the RTL. Flip-flops are renamed after the register they
drive (``splitnets``, ``rename -wire``) before ``dfflibmap``, so register
names survive.

ABC maps at 8.333 ns on the slow Liberty with the delay-oriented script
(``strash; dch; map -B 0.9`` with buffering and sizing), because the
default script gives slow logic on this kit. Scan flops and delay cells
are kept out of the mapping. ABC's buffers are removed at the floorplan,
and ``1_synth_report.txt`` counts cells and area without them.

Floorplan
---------

Outlines follow from 52% utilization, counting standard cells and macros
over the core, with every flip-flop counted at the area of its scan twin
since that is what is placed. ``outline.py`` derives both levels from the
two synthesis reports:

* Channel core area: ``A = (cells + SRAMs) / 0.52``.
* Top core area: ``(4 x channel die + top cells + u_fifo) / 0.52``, at
  width ``W`` and height ``W / 2``.
* Channel die width: ``w = (W - 3 x 40 um - 2 x 20 um) / 4``, where 20 um
  is the gap from the top's core edge to the outer channels.
* Channel height: ``A / w`` rounded up to a row, plus a margin of one row
  (3.78 um) at top and bottom and 4.8 um at the sides.

With the current synthesis (channel 609,800 um2 of cells as scan and
285,340 um2 of SRAM, top 192,680 um2 and 150,100 um2) this gives a channel
core of 1.72 mm2 and a die of 1286.9 x 1357.0 um, and a top core of
5309.3 x 2657.3 um (14.09 mm2).

The channel's data flows from south to north. The SRAMs stand in three rows
at the west edge, and the east spine beside them carries the signals
between the southern part and the north pins.

.. list-table:: Channel macros (from the north edge of the core)
   :header-rows: 1

   * - row
     - instances
     - orientation
     - pins face
   * - north strip
     - none, 40 um
     -
     -
   * - A
     - ``u_state0``
     - R0
     - south, into the lane channel
   * - lane channel
     - MAC lanes, state read registers, SRAM input hold cells
     -
     -
   * - B
     - ``u_state1``
     - MX
     - north, into the lane channel
   * - coefficient band
     - coefficient read, address and write data registers, their hold
       cells
     -
     -
   * - C
     - ``u_coef0``, ``u_coef1`` (20 um apart)
     - MX
     - north, into the coefficient band
   * - southern part
     - NCOs, mixers, CICs
     -
     -

The lane channel height is
``1.2 x (lanes + 278 registers x 63.5 um2 + 290 hold cells x 16.3 um2) / 0.55 / 804.5 um + 2 x 20 um``,
where 1.2 allows for the clock tree and repair and 804.5 um is the SRAM
width with its halo. With lanes of 129,330 um2 this is 453 um, against about
280 um in the plan, because each lane is about twice its estimate. The
coefficient band is eight rows (30.24 um) between the halos of rows B and
C, so row C stands 70.24 um below row B. Every SRAM has a 20 um halo and a
hard placement blockage of the same size. Its origin is put on the row grid
and at the x offset that brings most of its Metal2 pins onto the Metal2
tracks. A hard blockage also covers the 40 um strip above row A, because a
register placed there pulls its nets straight across the SRAM.

Over an SRAM only Metal5 is free, and it runs east to west, so every
connection between the southern part, row C and the lane channel passes
through the east spine. Row C therefore faces north. Its read data leaves
the coefficient band eastwards into the spine and north to the lanes, and
the write data comes down the spine, so no net has to cross an SRAM row.

Four regions hold cells during global placement:

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - box
   * - ``lane_channel``
     - the MAC lanes, and every register that takes a state SRAM output or
       drives a state SRAM input
     - between rows A and B
   * - ``coef_band``
     - every register that takes a coefficient SRAM output or drives a
       coefficient SRAM input
     - between rows B and C
   * - ``u_cic1``
     - the CIC's registers and the logic that feeds them
     - the western 35% of the southern part
   * - ``u_cic0``
     - the CIC's registers and the logic that feeds them
     - the next 35% of the southern part

The placer keeps every other cell out of a region, so a region holds the
logic between its registers as well as the registers. Left to the placer,
the high bits of one CIC's integrators and combs followed its output
registers north to the bank's input registers, and its carry chains ran
1,200 um (sign-off's worst channel path in the first full pass, -1.220 ns).
The CICs' output registers are not in the regions, so the one long hop to
the bank is a register-to-register path.

``floorplan.py`` finds the SRAM registers by connectivity, not by name.
The placer honours a region only through a placement group, and it counts
every hard blockage against a group's free area wherever the blockage
lies, which gives a negative target density (GPL-0302). The groups are
therefore made for global placement alone, with the hard blockages lifted
for it and set again afterwards. The detailed placer then moves the few
cells that fell into a halo, and the groups are removed so that clock and
repair buffers can go anywhere.

The ADC pins are on the south edge, in the middle. All other pins are on the
north edge, on Metal2 and Metal4 in turn, over the east spine and the last
160 um of row A, 1.55 um apart. From west to east they follow the top's
registers above them: reset and test, shadow configuration, commands,
clock, channel bus and the two band streams. Over the spine alone the pins
stood 1.1 um apart, and the top's global route on the channel of commit
7319f61 overflowed 28 edges in the gcell row that holds them. The nets of
the pins over row A run east through the north strip to the spine. On the
channel of this change the detailed router did not converge at the
spine's north end, where all of these nets come down (trial B of the run
record Trials: pins, pin band, clock tree, margins and timing views).

At the top the four channels stand in a row over a 37.8 um strip of rows
for the ADC port buffers, channel 0 at the west. The gap between them is
rounded down to whole sites (39.84 um) and is kept free of cells by a
placement blockage. The channels take no halo, so that the strip below them
keeps all its rows. ``u_fifo`` is centred over the gap between channels 1
and 2, above the two regions described below, with its pins facing south
onto them (``R0``). It is placed once, after those regions are sized, and
the rows are cut around it with the other macros. The ADC pins lie on the
south edge below their channel, the sequencer pins on the north edge with
``clk_sample`` at the centre, the acquisition and register ports on the
east edge above channel 3's interface region, and reset and test on the
west edge.

Above each channel one region holds its interface registers during global
placement: every top register that drives one of the channel's inputs,
directly or through buffers and inverters (``clk_sample``, reset, test and
scan pins aside). These are the channel's broadcast copy, bus copy, shadow
configuration and bus request registers. The region spans the channel's
north pins, from 20 um west of the first to the channel's east edge, and
starts above the pin band. Its height holds the registers at their scan
area at the placement density (0.25), rounded up to a row, and
``floorplan.py`` finds the registers by connectivity. The region holds
registers alone, since their other pins lead to logic elsewhere.

Two more regions lie between the channels' interface regions and
``u_fifo``, over channels 1 and 2. The lower one starts a halo (20 um)
above the interface regions and holds the stream arbiter's and the
packer's registers with the logic that feeds them, the packed word's data
mux included; it is 100 um wider than the SRAM on each side. The upper one,
along the SRAM's pins, holds the read cone (every cell from the SRAM's
outputs up to and including the read registers) and the registers that
drive its inputs directly, the packed word among them. The SRAM stands a
halo above it. Both regions are sized as the interface regions are. The
SRAM's read takes 6.84 ns at the slow corner, and with the read registers
up to 1.4 mm from its pins the read path missed by 0.613 ns at placement.
The arbiter's input registers take the band streams from the channels'
pins with most of a cycle to spare, since the channels' outputs leave
registers at their pins. Left beside each channel, they made the grant's
path run out to the data mux there and back to the packer (2 mm and
1.4 mm), which missed by 0.650 ns after the clock tree. The figures are
from the trial tops of the run record Trials: pins, pin band, clock tree,
margins and timing views.

One more region, along the east edge over the span of the east pins,
holds the first registers of the acquisition and register ports' inputs
with the logic between them and the pins, and the registers that drive
their outputs with the logic after them. It is sized as the interface
regions are. The port nets are then short, and the long wires into the die
start at registers. The sequencer's registers stay free, since its event
registers feed a decode of nearly a cycle into the die, and held at the
north edge that path missed setup by 1.7 ns at placement (run record RC
correlation at its causes).

In the third full pass the stream region stood above the SRAM and the
read cone's region between them, with the SRAM's pins facing north. Then
59 band-stream nets crossed the SRAM, where the vertical routing layers
are its own Metal4 pins and obstructions with the Metal5 straps of its
grid above them, and the top's first antenna round put its repairs there
and did not converge (run record Trials: pins, pin band, clock tree,
margins and timing views, section Top: antenna
rounds over the FIFO). With the stream region below the SRAM no band
stream crosses it. The pattern that finds the packer's registers also
missed the packed word then, since odb keeps the netlist's escaped names,
so its data mux was in no region.

Rows under the macros are cut (``cut_rows``, 2 um from an SRAM and 1 um
from a channel), and the floorplan stops if a row still runs under one.
At the top the first three rows above the channels are removed as well,
which keeps a pin band of 11.34 um free of cells for the routes into the
channels' north pins. The first row's VDD rail also lay on the channels'
top edge, where no via reaches it from the TopMetal1 stripes, which end
above the channels, so it was fed only from the gaps between them: the
clock buffers placed in it read 1.79% of static drop in the second full
pass.
The Metal1 rails follow the rows: left under the SRAMs, they touched the
SRAMs' inner Metal1 at 94,386 places in the first layout check, and fill
was placed under them.

Scan
----

``scan.py`` replaces every ``sg13g2_dfrbp*`` and ``sg13g2_dfrbpq*`` flop
by its ``sg13g2_sdfrbp*`` twin before the power grid is built
(``scan_replace`` crashes on this kit once the grid exists). The scan enable
is ``scan_en``, and each flop shifts into itself until the chains are
stitched.

``stitch.py`` stitches by location after global placement, in rows of
20 um, west to east and back. The channel gets four chains
(``scan_in[3:0]`` to ``scan_out[3:0]``) and the top two (``scan_in[16]``,
``scan_in[17]``). The top's first chain holds the ``clk_reg`` flops
first, and an ``sg13g2_dllrq_1`` lockup latch (``RESET_B`` tied high,
``GATE_N`` on the ``clk_reg`` clock) is placed where it passes to the
``clk_sample`` flops, beside the last ``clk_reg`` flop. Beside the first
``clk_sample`` flop, its clock pin hung 1.8 mm from the rest of its
``clk_reg`` leaf and read 355 ps of slew in the second full pass. A chain never ends on a synchronizer's first stage
(``*sync*/stage1``). No chain may exceed 1,200 flops, and every chain is
traced from its input port to its output port before the database is
written.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - width, spacing, pitch (um)
     - role
   * - both
     - Metal1
     - horizontal
     - 0.44 rails
     - cell rails
   * - ``ddc_channel``
     - Metal5
     - horizontal
     - 1.6, 2.0, 22.68
     - across the SRAMs' Metal4 supply pins
   * - ``ddc_channel``
     - TopMetal1
     - vertical
     - 4.0, 4.0, 49.2
     - the channel's supply pins
   * - ``ddc_top``
     - TopMetal1
     - vertical
     - 5.0, 5.0, 98.4
     - top cells, cut at the channels
   * - ``ddc_top``
     - TopMetal2
     - horizontal
     - 10.0, 10.0, 100.0
     - across the channels' TopMetal1 pins

The top's TopMetal2 straps run to the west and east die edges, where they
are the top's supply pins, and the first pair (offset 4 um) lies inside the
ADC strip, whose TopMetal1 straps are cut short by the channels.

The Metal5 pitch of 22.68 um puts at least one strap of each net across the
38.8 um span of an SRAM's ``VDD!`` pins. TopMetal2 straps are wider than
5 um and keep 10 um to their neighbour, which is more than the 5 um that the
kit's TM2.bR rule asks. ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and
``VSS!`` joins ``VSS``. The stage fails unless ``check_power_grid`` passes on
both nets and every supply pin is on a net.

Placement and repair
--------------------

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - global placement density
     - 0.60 channel, 0.25 top, timing driven
   * - setup margin in repair
     - the stage's margin for the level (see `Stage margins`_)
   * - hold margin in repair
     - 0.05 ns
   * - parasitics
     - ``estimate_parasitics -placement``, per-layer R and C by corner

The top's own cells gather in a band above the channels, and at 0.60 that
band overflowed the trial global route by 29,775 against 21,611 at 0.35.
At 0.35 its registers still filled the first rows at the channels' north
pins and the global route overflowed in that gcell row, and at 0.25 it did
not.

At the channel, global placement sees 40% of the spine's north end beside
row A (from the bottom of row A to the core's top edge, east of the spine)
as occupied. Fixed ``sg13g2_fill_8`` cells stand there in a staggered
pattern for that session alone and are removed after it. The north pins'
nets come down there to the input registers, and their input buffers, hold
delays and the spine buffers of the nets that cross row A are added later.
Placed at the density of the rest (55 to 70%), the area was full by the
clock tree stage, and the detailed router of channel trial B left 1,912 of
its 2,183 markers at iteration 3 in a 320 by 80 um patch of it. A partial
placement blockage would serve the same purpose, but the placer counts it
against every group's free area, as it does a hard blockage, and diverged
(GPL-0305, ``coef_band`` at -29%).

The input ports' nets are marked ``dont_touch`` for global placement, and
paths from the inputs are false in that session alone. With the CIC and
FIFO regions in place, the placer's timing repair stopped at both levels on
the last net it rebuffered, the first buffer of an input's tree
(RSZ-2008, wire step options empty). Left unbuffered, the reset and scan
enable trees read -68 ns and took every net weight, so their paths are not
timed there. The placement stage buffers these nets.

At the top the same holds for the nets that span the die: every net of more
than 256 loads that is not a clock (the top's own ``sample_reset_n``, about
1,500 loads) and every net between the east port region and the rest. With
the port region in place the placer's repair stopped on both kinds
(``_14303_/Y``, which drives ``sample_reset_n``, and
``u_out_fifo.read_arriving``), so they are ``dont_touch`` and their paths
false in that session alone.

The placer's timing-driven mode re-weights nets from a trial repair. Its
buffers join no placement group, and the placer pushes a buffer that falls
in a region out to the region's edge. In a MAC lane of the fourth full pass
one such buffer (``place4634``) stood at x = 825 um, just east of the lane
channel, while its driver stood at 447 um and its load at 596 um, so its
two nets ran 382 and 230 um, and the first read 97 fF on the estimate
against 63 fF extracted. In the channel the placer's repairs therefore
serve the net weights alone (``-keep_resize_below_overflow 0``), and the
placement stage buffers once the groups are gone. The top keeps them: on a
trial pass without them its register read mux (``access_addr`` to
``access_rdata``) spread over the die, and placement missed setup by
1.050 ns, against +0.201 ns with them.


Every port that switches gets a buffer (``buffer_ports``). That command
and ``repair_design`` pass over a net under case analysis, so ``test_mode``
is freed for both. Unbuffered, its net spanned the top and reached a slew of
7.48 ns on the reset bypass.

Electrical repair keeps 10% of the slew and capacitance limits in reserve
at the channel and 20% at the top, where nets longer than 1,000 um are
also buffered (``repair_design_args`` in ``load.tcl``). On the trial top
built on the channel of commit 7319f61, nets across the die that the
placement estimate had passed read up to 3.9 ns of slew after routing,
against a limit of 2.5 ns (a channel's ``scan_in`` over 5 mm from one
``sg13g2_buf_4``, and logic nets of 450 to 1,100 um from one-drive gates).

At the top the flow also holds data nets to 1.2 ns of slew
(``set_max_transition 1.2`` on the design, in ``load.tcl``, less the 20%
reserve), against the cells' own limit of 2.507 ns. On the rehearsal of
the signing run after release 1.0 (Records, runs/signoff.rst), the
register file's clock-gate enable ran from an ``sg13g2_nand3_1`` over a
long net at 1.41 ns of slew on the global-route estimate and 1.72 ns
extracted (104 fF against 127 fF), 0.23 ns slower than estimated on that
stage alone; the path missed setup by 0.127 ns after the ECO, which could
not mend it. On that top's final estimate 426 data outputs stood above
1.0 ns and 187 above 1.2 ns. The limit is the flow's own and is not in the
constraints.

At the channel, ``spine.tcl`` then gives a buffer in the east spine
(``sg13g2_buf_4``, or ``sg13g2_buf_8`` on a clock net) to every net of up
to 16 pins whose shortest route would cross an SRAM row, that is, a net
with pins west of the spine on both sides of the row. A pin of the row's
own SRAM counts on the side that it faces. The net is split at the buffer,
so that each half can reach the spine without crossing the row. A net that
crosses several rows gets a buffer for each, in up to three passes. Setup
repair then runs without buffer removal, so that it keeps them. The global
route stage runs the same script again, because the clock tree and hold
repair bring new nets across the rows.

A port keeps the net of its own name. Where an output port lies across a
row from its driver, the driver's side moves to the new net, and a net
with ports on both sides is left alone. On the channel of commit 35f82fe
the pass moved ``scan_out[0]`` to ``scan_out[3]`` to new nets instead, and
``write_verilog`` wrote each as an ``assign`` beside the old net of the
port's name, which sign-off's netlist checks read as a second driver and a
loop.

Without these buffers the global router ran the nets straight across rows
B and C, where no layer runs north to south, and 50 extra iterations left
2,218 of overflow, 1,925 of it on those zero-capacity edges. With them
904 to 926 was left, and most of that comes from nets with one pin in the spine beside a row
and another west of it: of the two L-shaped routes of equal length the
router keeps the one over the SRAM. A second buffer at each edge of the
row removed none of it and cost a CIC path 1.6 ns, so it was not kept.

The sample reset's fanout is built as a tree by ``reset_tree.tcl`` after
the port buffers, ahead of ``repair_design``, at both levels (the channel's
``rst_sample_n`` after its input buffer, 2,640 loads, and the top's
``sample_reset_n``, 1,497 loads). Its loads are split at the median of the
longer side of their bounding box until a group holds at most 8, and groups
are joined 4 at a time above that. Each buffer stands at the centroid of
what it drives and is the smallest of ``reset_tree.txt`` for that load. In
the channel each band between SRAM rows has a tree of its own, whose root
stands in the east spine. Left to ``repair_design``, the channel's reset
ran through up to 13 levels, mostly ``sg13g2_buf_1`` with nets of 100 to
900 um. The tree's nets are ``dont_touch`` for the rest of the placement
stage, so that repair may resize its buffers but not string them again,
and free after it, so that antenna repair can put a diode on them.

Repair builds its fanout trees from the weakest buffer that meets the
slew limit, and ``sg13g2_buf_1`` then drives long nets at over 1 ns of
slew, where the wire sets most of a stage's delay and the estimate's
error with it. It is therefore don't-use for every repair but hold repair
(``load.tcl``, ``repair_hold``). On the mixers' paths from the ADC sample
register one ``sg13g2_buf_1`` drove 0.174 pF on the estimate against
0.140 pF extracted; with the rule a trial channel's RC check found no
mixer path outside 5% (24 before) and its global route read +0.393 ns.

After each setup and hold repair, a cell whose outputs reach no pin or port
is removed, and then any cell that drove only it (``remove_loadless`` in
``repair.tcl``). Repair left one such buffer in the channel of the fourth
full pass (``place5287``). A clock tree's dummy loads have no output net and
stay.

``scan_en`` is left free in the flow so that the shift paths get hold
repair together with the functional ones. Repair runs ``repair_tie_fanout``,
``repair_design``, ``repair_timing -setup`` and then ``repair_timing
-hold`` with only the cells of ``hold_fix.txt`` allowed, at both corners.
Setup and hold repair, at this and every later stage, hold each input
port's own net (from the pin to its port buffer) as ``dont_touch``
(``repair_setup`` and ``repair_hold`` in ``repair.tcl``). On the channel of
commit 35f82fe hold repair had put 142 delay cells on those nets after the
clock tree, between a pin and its buffer. One stood 155 um from its pin
over SRAM row A (``cfg_freq0[13]``), and the bare wire up to it broke the
antenna rule at Metal3 (ratio 313.53 against 200), which six diodes did not
mend.

With global routes loaded, at the global-route stage and in the ECO, setup
repair's rebuffering builds a net's tree from its routes, and the resizer
stops the session where a route misses one of the net's pins (RSZ-0074).
In the ECO of a trial channel it stopped so on a reset-tree net
(``reset_tree_190_net``, runs/rehearsal_fixes.rst). ``repair_setup`` then
runs the repair again without rebuffering (``-skip_buffering``), and the
log checks of those two stages let RSZ-0074 through.
The channels' ``scan_out`` paths at the top are bounded with
``-ignore_clock_latency``. Once the clock is propagated, sign-off still
counts the channel's insertion delay into them, because the channel's
timing view gives it as a clock-tree-path arc at ``clk_sample``, and with
the ideal clocks of placement the arc is left out. On trial F the placement
report read 3.099 ns of slack on ``scan_out[13]`` against 0.634 ns at
sign-off. At the top the placement stage therefore tightens that bound by
the latest insertion delay of the channel's slow view (2.472 ns, to
5.861 ns) before setup repair, and the same placement then reads 0.628 ns.
The later stages time with propagated clocks and keep the bound of the
constraints.

``6_place/`` holds the worst setup and hold paths and the electrical
violators. ``6_congestion.log`` and ``6_place/congestion.rpt`` come from a
trial ``global_route`` on the placed database, without extra congestion
iterations, which is not kept.

Clock tree
----------

The tree is built from ``clock_tree.txt`` with ``sg13g2_buf_16`` at the
root, leaves of at most 8 sinks (the Liberty fanout limit) within 60 um,
each driven by ``sg13g2_buf_8``, and a buffer every 100 um
(``CTS_BUFFER_DISTANCE``). Its sinks are the
flops, the clock gates and the SRAMs of the level, and at the top the four
channels, whose clock pins carry the insertion delay of their timing view
(``min_clock_tree_path`` and ``max_clock_tree_path``), so the top's tree is
balanced to it. The tree takes no non-default rule, because
``repair_timing`` after it can stop on one (ODB-0445). At the channel
every clock gate gets a leaf of its own (``-macro_clustering_size 1``).

At the channel the tree's root stands at the centre of its sinks, about
600 um from the clock pin, and that wire made the pin's load 0.216 pF in
the timing view. A buffer (``clkbuf_port``, ``sg13g2_buf_16``) is placed
10 um inside the pin, so that the top's leaf drives only the pin.

The tree builder does not see the SRAM rows, and its nets that cross a row
are taken round through the spine by ``spine.tcl`` with a
``sg13g2_buf_16``, in this stage, straight after the tree is built. Long
clock wires then get repeaters (``repair_clock_nets``, 500 um), and
``lift_late_branches`` (``repair.tcl``) takes each spine buffer whose
registers arrive more than 0.2 ns after the mean off the tree higher up,
as many levels as it is late, up to three passes, without raising a net
above 8 loads. On the placed channel of commit 7319f61 the spine buffers
of the global-route stage had made the coefficient band's registers up to
0.6 ns late, with 0.39 ns of slew on their clock pins at slow. With the
round in this stage, the registers' clock arrivals spread from 1.93 to
2.38 ns around a mean of 2.17 ns (the clock gates, which lead their
trees, aside) and the worst clock pin read 0.13 ns, both at slow with the
placement estimate. The global-route stage runs ``spine.tcl`` again for
the nets that repair has brought across a row, without the repeaters and
the lift: there the incremental router's repair then stopped on the
estimator's state (EST-0104, inconsistent parasitics state) on the channel
of this change.

Every SRAM's clock pin is taken off the clock net before the tree is
built, and afterwards joins the net one buffer above the leaf of the
registers at its pins (found through buffers, inverters and delay cells),
the one whose driver is nearest the pin (``attach_sram_clock`` in
``repair.tcl``). Left to the tree builder, the SRAMs of the channel got a
macro tree of their own, balanced with delay buffers and then lengthened by
spine buffers, and were clocked up to 2.7 ns after their registers: the
hold repair at the clock tree then needed 474 buffers, against 309 with the
SRAMs joined so (placed channel of the same commit, slack after repair
-0.110 against -0.058 ns). Joined so, an SRAM is clocked about one buffer
ahead of its registers, which at the top is also what design review R5
asks of the output FIFO. At the top ``u_fifo`` joins instead the input net
of the read registers' earliest leaf, and then moves up the tree one
buffer at a time, at most four, until it leads its earliest read register
by 0.1 ns in late and in early arrival with the placement estimate. One
buffer up, as before, it came 12 ps after that register at the
global-route estimate (top on the placed channel of this change). Every
timing report of the top from the tree on runs ``check_fifo_clock``
(``top.tcl``), which fails the stage if the FIFO's late arrival is after
the earliest late arrival of a read register, or its early arrival after
the earliest early one.

A lockup latch joins a ``clk_reg`` chain segment to a ``clk_sample`` one.
In shift both clock ports carry one test clock, and sign-off's shift mode
times that crossing. The flow times one functional session with
``scan_en`` free, where the two clocks are 20 ns and 8.333 ns apart and
the crossing would ask for about 2.6 ns of hold delay cells, so
``load.tcl`` sets a false path through the lockup latches' outputs between
the two clocks. The func SDC treats the same paths as a crossing between
the two clocks, bounded by one ``clk_sample`` period with no hold check,
since func mode deselects the scan data inputs that the latches drive.

At the top, ``balance_register_clock`` (``top.tcl``) then puts a chain of
``sg13g2_buf_16`` ahead of the ``clk_reg`` tree, one at a time, until its
mean register arrival at the slow corner is within half a buffer's delay
of ``clk_sample``'s. The tree builder delays ``clk_sample``'s registers to
the channels' insertion delay, so in shift, where one test clock drives
both trees, the ``clk_reg`` registers came 3.75 ns earlier and hold
between the trees failed by 3.38 ns (top of commit 6320a3b). On the
placed top of that commit the chain took 39 buffers, from 1.739 to 5.398
ns against 5.442 ns; after global routing the two trees differed by up to
0.9 ns on the register crossing's paths, which the shift SDC, like the
func one, treats as a crossing with no hold check.

The chain balances the means at the slow corner alone. At the fast corner
the ``clk_reg`` registers beside the east pins then came some 0.33 ns after
the register that the shift SDC takes as its reference (the one nearest
the mean of all registers on the one test clock), and the register port's
inputs, whose first registers stand beside their pins, missed shift hold
by 0.113 ns where func hold was met (rehearsal, runs/signoff.rst). Hold
repair (``repair_hold`` in ``repair.tcl``) therefore gives the inputs timed
against each clock, for the repair alone, a min input delay earlier by the
largest gap at any corner between that clock's mean register arrival and
the mean of all registers on both clocks (``shift_hold_inputs``), and sets
the constraints' 0 again afterwards. Before the tree and at the channel the
gap is 0 and nothing changes. On the rehearsal's routed top the gap was
0.235 ns for ``clk_reg`` and none for ``clk_sample``.

At the top the tree builder puts up to three channels on one leaf, and in
the second full pass such a leaf's net carried 1.37 pF and the channels'
clock pins read 1.2 ns of slew. Each channel's clock pin therefore gets a
``sg13g2_buf_16`` of its own 10 um from the pin once the tree is built.
The option that gives every macro sink a leaf of its own stops the tree
builder at the top (ORD-2008, unknown master term type), so it is used at
the channel alone.

At the top each clock port then gets a ``sg13g2_buf_16`` 10 um inside its
pin, and clock wires longer than 500 um get repeaters
(``repair_clock_nets``), ahead of ``balance_register_clock``. On the final
layout of the fourth full pass each port drove its tree 1.5 mm away through
the driving cell of the constraints, two channels' pin buffers hung 2 mm
from their shared leaf, and those inputs read 0.42 to 0.86 ns of slew at
slow.

Both levels' constraints limit the transition on clock paths to 0.150 ns
in both modes (``set_max_transition -clock_path``), and the trees are
built to that limit at the slow corner. The value is sign-off's bar for
clock pins at the typical corner, applied at every corner. On the
channel's final layout of the fourth full pass the worst clock pin read
0.140 ns at slow and 0.114 ns at typical, so at slow the limit stands
about 20% tighter than sign-off's bar. The tree builder sizes its buffers
against the Liberty limit of 2.507 ns and took ``sg13g2_buf_16`` for every
leaf, whose inputs then read up to 0.182 ns at slow after the tree stage
of that pass. The leaves are therefore ``sg13g2_buf_8``, which has half
the input capacitance.

``cts.tcl`` reads the limit from the func SDC and stops if there is none.
The timer keeps the Liberty limit on the tree's pins whatever the SDC sets
(Project checks, section Clock-pin slew), so no repair command sees the
clock-path limit on its own. Once the tree is complete,
``repair_clock_slew`` works to a target of 90% of the limit
(0.135 ns), the reserve that electrical repair keeps at the channel, on
the placement estimate at slow. A tree buffer that drives a net over the
target is sized up. A net whose driver is already the largest buffer gets
a repeater (``sg13g2_buf_16``, ``split_clock_net``) ahead of its far
loads, those more than half as far from the driver as the farthest. The
repeater is placed halfway along the way to their centre, along the
driver's row first, or north or south first where the other way would put
it on an SRAM. A net whose loads all lie within 250 um of its driver is
left, as are the nets of clock gates (``sg13g2_slgcp_1`` comes in one
size), and what stays over the target is listed in the log
(``clock slew:``). At the channel the repeaters go on the tree nets to the
spine buffers that ``lift_late_branches`` has raised, where one
``sg13g2_buf_16`` drove up to four spine buffers over 600 to 800 um of
wire. Those inputs read up to 0.341 ns on the estimate at this stage and
0.213 ns on the final extraction at slow, on a trial channel from the
second rehearsal's placement (runs/rehearsal_fixes.rst).

Loads are not sized down to unload a net: on the channel of the second
rehearsal (Records, runs/signoff.rst) that step put an ``sg13g2_buf_4``
spine buffer and an ``sg13g2_buf_2`` leaf on the way to ``u_coef0.we``,
which sign-off read 0.599 ns after the mean of the port registers against
its limit of 0.5 ns. The procedures are in ``repair.tcl``, since the ECO
runs them again on the extraction (see `ECO on the routed database`_).

A net that crosses a macro is routed round it, and where both of the
repeater's points fall on one, the repeater stands 5 um outside the
macro's halo on its nearer side, at the same height. At the third
rehearsal's top a leaf net ran 340 um from its driver above the output
FIFO to a leaf below it; the tree stage's estimate had it under the target,
and routed round the FIFO it read 0.191 ns at slow.

Port budgets count from the mean arrival of the built tree, so the SDC is
read again with ``::clock_tree_built`` set to 1 before repair, which gives
``at_mean_arrival`` its ``-reference_pin``. Repair then runs
``repair_design``, setup and hold at both corners as at placement, and
detailed placement. ``7_cts/skew.txt`` has the skew before and after
repair.

Global route
------------

``global_route`` runs with 50 extra congestion iterations
(``ROUTE_CONGESTION_ITERATIONS``) on the layers of ``layers_LEVEL.tcl``,
and the stage fails on any overflow. Its capacity adjustments are its own:
0.45 on Metal2, 0.3 on Metal3 and none above, in place of the kit's 0.65,
0.5 and 0.15, which placement keeps. On the same placed channel the kit's
left 923 overflow after 50 iterations, about 800 of it dumped over the SRAM
rows, where no layer is free; 0.45 and 0.3 with 0.05 above left 31; these
left none.

At the top, Metal1 to Metal5 over each channel are obstructed for the
router except 3 um bands along the channel's north and south edges, where
its pins are, so that top nets cross a channel on TopMetal1 only. The
obstructions are removed before the final database is written.

The top places at a target density of 0.25 (``ddc_top_DENSITY``) in place
of 0.35. Its logic gathers at the channels' north pins: at 0.35 the
registers that take the channel outputs filled the first rows there and the
global route overflowed in that gcell row (43; 26 with 0.2 and 0.15 on
Metal2 and Metal3, 15 with none; with the diode rule below and none, 3).
At 0.25, with the diode rule and the channel's adjustments, it had no
overflow and read -0.360 ns setup before repair (-1.303 ns at 0.35), top
of commit b4f73fa on the channel abstract of commit ecdf2f3. With no
adjustment on Metal2 and Metal3 it had no overflow either, but the
detailed router crowded Metal2 and still had 65 violations after an hour,
its later iterations taking 31 minutes each on one thread; commit 50ee8b9
ran so and was stopped.

At the top, as at the channel, the stage fails on any overflow. The
channel's north pins stood 1.1 um apart, closer than the global router's
vertical capacity in the gcell row that holds them, and the top's route on
the channel of commit 7319f61 overflowed 28 edges in that row. The pins are
now spread over 630 um, and the pin band above them holds no cells.

``ROUTE_OVERFLOW=1`` in the environment lets an overflow through to the
detailed router, for a trial only. At the channel ``spine.tcl`` runs first
once more. At the channel the route is followed by a round of
``repair_design``, setup and hold repair between ``global_route
-start_incremental`` and ``-end_incremental``. At the top the round
runs ``repair_design`` alone. On the route of a trial top on the channel
of this change, long nets that placement had passed read up to 5.9 ns of
slew (-2.685 ns of setup), and the round took them to no violation in
about 3 minutes (setup -1.786 ns, the path delay group). Setup and hold
repair in the same round, tried on trial T, took 10 minutes and fixed
hold (-0.505 to +0.039 ns) but ended with setup at -2.098 ns against
-0.869 ns before it, which is not traced, so the top's setup and hold
repair after the clock tree is the ECO's. ``repair_antennas`` (5
iterations, 20% ratio margin) comes last, on the repaired routes, because
diodes change the parasitics that repair reads. Timing is reported from
``estimate_parasitics -global_routing`` before repair and at the end.

The channel abstract gives the antenna figures of its pins (see `Channel
abstract`_), so the antenna check at the top counts the gate area behind
each channel input and the diffusion of each channel output's driver, and
sees a long top net across a channel's edge. Before global routing an
``sg13g2_antennanp`` still goes beside each channel input and beside each
gate that a channel output drives (``clk_sample`` aside), unless that gate
stands within 50 um of the output pin: 50 um of Metal2 (10 um2) on the
kit's smallest flip-flop input (0.2262 um2) makes a ratio of 44 against
the limit of 200. A trial top without them, left to the repair after
detailed routing, passed sign-off's antenna check with 494 diodes in place
of 1,923, but the kit's stricter antenna deck then found eight gates over
a ratio of 220, on nets driven by a channel output and on nets into
channel inputs (run record Antenna figures in the abstracts). The check
takes a channel output's diffusion as protection on every layer, while the
deck counts a driver that only a higher metal joins as none, so the
diodes stay until the flow's abstract leaves that diffusion out.

Before global routing, a ``sg13g2_dlygate4sd1_1`` goes beside each of the
16 channel scan inputs, 12 um above the pin, on the net that comes from a
``scan_in`` port through its input buffer and any repeaters
(``delay_channel_scan_inputs`` in ``top.tcl``; the step stops unless it
finds all 16). The flow times the scan inputs in the functional mode
only, where their hold is false because they carry nothing while
``scan_en`` is 0, so no stage repairs shift-mode hold on them. Without the
cells, sign-off of trial F found ``scan_in[3]`` to
``u_channel0/scan_in[3]`` 0.031 ns short of hold in shift mode at the fast
corner (channel 0 is the nearest to the west edge's scan pins); with them
that path read +0.344 ns on the trial's clock-tree database at the
placement estimate. Shift setup has more than 17 ns to spare.

Detailed route and fill
-----------------------

Filler cells from ``filler.txt`` (no decap, which breaks M1.b on this kit)
are placed before detailed routing, where they stay clean, and
``global_connect`` ties their supplies. ``detailed_route`` runs with
``THREADS`` threads on Metal2 to Metal5 (channel) or TopMetal1 (top) and
writes its violations to ``9_detail_route/drc.rpt``. While
``check_antennas`` finds a violation, up to three rounds remove the fill,
add diodes (``repair_antennas``, 20% ratio margin), place the fill again
and route again. The stage fails if a net is left unrouted.

ECO on the routed database
--------------------------

Repair at global route times an estimate, and after detailed routing a few
long nets come out slower than it said: on the channel of commit ecdf2f3 a
one-drive ``o21ai_1`` drove a 0.232 pF spine net with a 3.4 ns slew, which
sign-off read as -1.654 ns of setup. The ECO repairs on the routed layout's
own parasitics and routes only what it touches.

``eco_extract.tcl`` extracts the detailed-route database at nominal with the
kit's OpenRCX rules and writes ``9_eco/routed.spef``, in a session of its
own: extraction drops the router's patches from the database it reads, and
an ECO router that read such a database found 433,891 violations. For each
corner it writes a copy whose capacitance unit carries the corner's factor
(``corner_spef.tcl``: 1.12 at slow, 0.88 at fast), as sign-off scales its
one extraction. ``eco.tcl`` removes the fill, estimates every net from
placement, reads each copy into its corner, and runs
``repair_design`` with the level's reserve (``repair_design_args``), a
buffer (``sg13g2_buf_4``) beside each macro output that is still over its
capacitance limit, setup repair to the detail-route margin of the level
(``ECO_SETUP_MARGIN``, see `Stage margins`_) without buffer removal, and
hold repair
(``HOLD_MARGIN``) between ``global_route -start_incremental`` and
``-end_incremental``. After the repairs, ``repair_clock_slew`` sizes the
tree again to 90% of the clock-path limit on the extraction: the diodes
and detours of routing come after the tree's sizing, and on the rehearsal's
top a leaf net with eight diodes read 0.190 ns at its registers against the
limit of 0.150 ns. There the cells are swapped in the database, because the
resizer's repairs stop on a database changed outside them (EST-0104), which
is also why the sizing comes after them. As at the tree stage, only
drivers grow, and a net whose driver is already the largest buffer gets a
repeater (``insert_buffer``, a command of the resizer). On the third
rehearsal's detailed route the ECO put one beside the output FIFO on the
leaf net above (runs/rehearsal_fixes.rst). Cells that kept their master are locked around
legalisation, so only new and resized cells move, and get their status
back after it. The wires of every net on a new or resized cell, of every
new net, and of every net on an SRAM pin or a port are taken up: the
router cannot read back some of its own wires at off-grid pins (DRT-1010, a
non-orthogonal wire, on 21 untouched nets of the channel, each at an SRAM
pin or a port). Should it still reject a net, the net named in the
session's log loses its wires and the router starts again, up to three
times (``check_log.py --allow DRT-1010`` lets those messages through). Fill
goes back, the router runs, and up to five antenna rounds follow as at the
detailed-route stage, except that each violating net also loses its wires
and is routed again whole with its diode. A diode joined to a net that
keeps its wires is reached from wherever the router finds room, which can
be above the layer that breaks the rule: on the rehearsal's top one net
kept its Metal3 ratio at 249 through two rounds that each added a diode. The stage fails if a net is left unrouted. Its slack is
reported by the final stage, on a fresh extraction.

On the channel of commit ecdf2f3 (trial, 6 threads) the round added 12
buffers and 50 hold buffers and resized 10 cells; 1,846 nets were routed
again, with 0 violations after 6 minutes of routing.

``repair_design`` left an SRAM's output over its capacitance limit through
every stage, and it was run here without a reserve. On the channel of commit 35f82fe sign-off then read two pins
over their limits at slow: ``u_coef0``'s ``A_DOUT[12]`` at 66.6 fF against
64 fF, whose first buffer stood 370 um away, and ``u_state1``'s
``A_DIN[8]`` at 0.615 ns against 0.595 ns, a net that the bare repair had
left just inside its estimate. Hence the reserve and the buffer beside the
macro's pin.

The placement estimate comes before the SPEF because ``read_spef``
replaces it on every routed net, while the repairs estimate each net that
they make or change from placement. Without it those nets had no wire at
all (EST-0027, wire load models), so on the channel of the first full pass
the round drove a 0.238 pF net from a ``buf_1`` and put a 0.74 ns delay
cell on a failing setup path, and the final stage read -1.336 ns against
-0.806 ns before the round. With it the same round ended at -0.596 ns
(``runs/trials_placement_eco.rst``).

Stage margins
-------------

Each stage repairs setup to the margin of its stage for its level, which
is the most that a path group of that level has lost between that stage
and sign-off on this block's runs, plus 0.10 ns, rounded up to 0.05 ns.
``flow/checks/derive_margins.py`` prints the figures from the runs named
in Project checks (section Stage margins), where the check's own table,
over both levels, stands. The Makefile sets them per level
(``ddc_channel_SETUP_MARGINS``, ``ddc_top_SETUP_MARGINS``).

.. list-table:: Setup margins that each stage repairs to (ns)
   :header-rows: 1

   * - stage
     - variable
     - ``ddc_channel``
     - ``ddc_top``
   * - placement
     - ``PLACE_SETUP_MARGIN``
     - 0.50
     - 0.80
   * - clock tree
     - ``CTS_SETUP_MARGIN``
     - 0.70
     - 0.80
   * - global route
     - ``ROUTE_SETUP_MARGIN``
     - 0.40
     - 1.15, not repaired at the top
   * - ECO, ahead of the final stage
     - ``ECO_SETUP_MARGIN``
     - 0.55
     - 0.45

Hold is repaired to 0.05 ns at every stage (``HOLD_MARGIN``), and the
check holds it to the hold margins of its table. After the clock tree
nearly every hold endpoint of the channel lies within 0.40 ns (8,485 of
8,792 on the clock-tree database of commit 7319f61, fast corner), so
repair to the hold margins would put delay on nearly every path. A repair
that cannot reach its margin stops with the paths that it could not fix
(RSZ-0062), and the stage goes on.

On the signing run of release 1.1 (fourth rehearsal, commit d1f0fd6)
the check passes every row, 16 at the channel and 28 at the top, each
path group at each stage against sign-off's worst slack of that group,
with the table that counts that run. The closest row is the top's
``clk_reg`` setup at placement, 0.13 ns above its floor (6.752 ns at
sign-off against a floor of 6.622 ns), because that run's loss in this
group sets the placement margin. Next come the channel's asynchronous
hold at placement (0.157 ns above its floor) and the hold rows of the
final stage (0.25 ns), whose extraction is sign-off's own.

Final database and GDS
----------------------

``final.tcl`` reads ``9_eco.odb`` and writes ``final.odb``, ``final.def`` and ``final.v`` before
any extraction, because ``extract_parasitics`` drops the router's patches.
It then extracts with the kit's OpenRCX rules at nominal and reports both
corners from copies scaled as sign-off scales them (``corner_spef.tcl``),
so its slack is an estimate ahead of sign-off.

``gds.py`` streams ``final.def`` with KLayout through the platform's layer
map. Pins go to datatype 2 and their labels to datatype 25. The DEF reader
leaves an empty cell for every standard cell, SRAM and channel, and each is
filled from the kit's cell and SRAM GDS and, at the top, from
``build/ddc_channel/final.gds``. The script fails if a cell is left empty.
The LEFs are given with absolute paths, because relative ones count from
the DEF's folder and the vias would be lost with a warning only.

Density fill
------------

``fill.py`` adds the kit's filler shapes to ``final.gds`` straight after
``gds.py`` has streamed it, and writes ``10_fill.log``. The shapes are drawn
in the level's own top cell on datatype 22 of each layer, so the database
and the DEF hold no fill and the GDS is the only view that has it.
Sign-off's drc runs the kit's density rules on the filled GDS
(``density = true`` under ``[decks]`` in both configurations). The rule
names below are those of the kit's decks.

Each layer is filled in its free area, which is the die less an edge
margin, less every drawn and pin shape of the layer grown by the spacing
in the table, and less the keep-outs below. The free area is cut by a grid
of squares that starts at the die's origin. Every part of a square that is
at least the smallest width across is kept with its own outline, so fill
reaches between wires where a whole square would not fit. A part that
comes closer to another than the space in the table is dropped, and the
script stops if a corner lies off the 5 nm grid. The square stays under
the largest filler width of 5 um (10 um on the top metals), and the gap
between squares meets the filler space.

.. list-table::
   :header-rows: 1

   * - layer
     - filler
     - square on pitch (um)
     - spacing to drawn shapes (um)
     - smallest width, space (um)
   * - Activ
     - 1/22
     - 4.5 on 5.0
     - Activ 0.5, GatPoly and Cont 1.2, NWell, nBuLay and TRANS 1.1,
       PWell:block 1.6
     - 1.0, 0.5
   * - Metal1 to Metal3
     - 8/22, 10/22, 30/22
     - 4.5 on 5.0 (channel), 3.5 on 5.0 (top)
     - 0.45
     - 1.0, 0.5
   * - Metal4, Metal5
     - 50/22, 67/22
     - 3.5 on 5.0
     - 0.45
     - 1.0, 0.5
   * - TopMetal1
     - 126/22
     - 8.0 on 13.0
     - 3.1
     - 5.0, 3.1
   * - TopMetal2
     - 134/22
     - 9.0 on 13.0
     - 3.1
     - 5.0, 3.1

GatPoly is not filled. The cells alone give it 20.9% at the channel,
above the 15% of GFil.g.

Activ fill stays outside the outline of every cell, filler cells, SRAMs
and channels included, because a device layer drawn over a cell would
change that cell. It therefore lies only in the ring between die and core
and in the halos around the SRAMs and channels. Metal fill may pass over
the cells where the metal is free. Metal1 to Metal4 stay off the SRAMs
(their outline grown by 0.45 um), whose wiring on those layers is the
kit's own. At the top no layer is filled inside a channel, nor within 1.5 um of it
on Activ and within the layer's spacing on the metals, since the
channel's GDS brings its own fill.

The channel's fill keeps clear of what the top draws inside the channel's
outline. The top's wires to the channel pins reach 2.7 um in, and
TopMetal1 straps of the top's grid overlap the west and east edges of
channels 0 and 2 by up to 10.8 um (channel 2, 5.78 to 10.78 um from its
west edge). The channel's
fill therefore keeps 1.5 um from its die edge on Activ, 4.0 um on Metal1
to Metal5 and 14.0 um on the top metals, which is 10.8 um and the 3 um of
TM1Fil.c, rounded up. The top's TopMetal2 straps cross every channel in pairs, 10 um
wide and 10 um apart at a pitch of 100 um, the first 61.2 um above the
channel's origin (the channel row at y = 49.14 um and the top grid's offset).
The channel's TopMetal2 fill leaves each 30 um band free with 3.1 um on
either side, so 36% of the channel carries no TopMetal2 fill. A change of
the channel's place or of the top's TopMetal2 grid must be carried into
``STRAP_BANDS`` and ``EDGE`` in ``fill.py``.

A square of side s on pitch p covers (s/p)\ :sup:`2` of an open area,
which is 81% for 4.5 on 5.0, 49% for 3.5 on 5.0, 38% for 8 on 13 and 48%
for 9 on 13. The full square is needed where the wiring leaves only narrow
gaps (Metal1 between the rails, Metal2 and Metal3 in the channel, and
Activ in the halos). Metal4 and Metal5 are mostly open, and there the
smaller square keeps each layer well under the global maximum of 60%
(Mn.k) and any 800 um window under 75% (MnFil.k). Outside the channels the
top has few wires on Metal1 to Metal3 as well, and the full square put
Metal2 at 56.9% over the die and about 72% over the top's own area, so the
top uses the smaller square there. TopMetal2 has 9 um squares because 36%
of the channel is left free for the top's straps, which leaves 28.3%
against the 25% of TM2.c.

The densities come from the kit's density deck in sign-off's drc runs,
before on the signed GDS of release 1.0 and after on the filled GDS.

.. list-table::
   :header-rows: 1

   * - layer
     - limits (%)
     - channel before
     - channel after
     - top before
     - top after
   * - Activ
     - 35 to 55
     - 33.36
     - 39.38
     - 30.59
     - 35.75
   * - GatPoly
     - 15 or more
     - 20.87
     - 20.87
     - 26.70
     - 26.70
   * - Metal1
     - 35 to 60
     - 27.57
     - 47.16
     - 20.31
     - 43.42
   * - Metal2
     - 35 to 60
     - 14.87
     - 40.77
     - 8.66
     - 42.80
   * - Metal3
     - 35 to 60
     - 18.36
     - 40.47
     - 11.83
     - 42.08
   * - Metal4
     - 35 to 60
     - 12.76
     - 40.44
     - 7.23
     - 43.73
   * - Metal5
     - 35 to 60
     - 17.07
     - 46.18
     - 11.09
     - 46.10
   * - TopMetal1
     - 25 to 70
     - 16.16
     - 36.60
     - 13.55
     - 36.98
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 28.32
     - 20.15
     - 48.09

Activ at the top has the least margin, 0.75 points over AFil.g. Most of
its fill lies in the channels' halos and in the gaps between the
channels, so a change of the floorplan that shrinks those areas will show
there first.

The fill took 139 s at the channel and 311 s at the top. The density deck
then took 317 s of the channel's 474 s of drc and 1,085 s of the top's
1,469 s, against 444 s and 2,848 s on the unfilled GDS, where the deck
wrote out every failing window.

Channel abstract
----------------

``abstract.tcl`` runs once per corner (fast, typ, slow), each in a session
with only that corner loaded, from the SDC with ``ABSTRACT_VIEW`` set, so
that ``clk_sample`` has no driving cell that ``write_timing_model`` would
add to every arc. With several corners in one session the fast view would
take the slow clock-to-output and hide hold misses at the top.

The routed abstract (``11_abstract``) is written from ``final.odb`` with
the tree built and OpenRCX parasitics, and its LEF from
``write_abstract_lef`` keeps the real shapes, so the top reaches every pin
from outside the channel. The placed abstract (``6_abstract``) comes from
``6_place.odb`` with a trial tree that is never saved (the bare clock net
would give an 11.5 pF clock pin and 8 ns of insertion delay), and
obstructs every layer over the whole channel, pins included. That
obstruction is why the top's trial route over the placed abstract
overflowed by 21,611, much of it on zero-capacity edges along the
channels' north edges.

After the three corners, ``antenna_lef.py`` adds the antenna figures to
each signal pin of the LEF, from the database that the abstract was
written from. They follow the LEF 5.8 syntax that OpenROAD reads, ahead
of the pin's ``PORT``.

.. list-table::
   :header-rows: 1

   * - statement
     - value
   * - ``ANTENNAGATEAREA`` (after ``ANTENNAMODEL OXIDE1``)
     - the sum of the cells' gate areas at every input on the pin's net,
       from the kit's LEF; left out when the net reaches no gate
       (``test_mode`` of the channel)
   * - ``ANTENNADIFFAREA``
     - the sum of the diffusion areas on the net: the driver of an
       output, and any diode, on an input too
   * - ``ANTENNAPARTIALMETALAREA`` with ``LAYER``
     - the area of the net's wires and pin shape on each metal layer
   * - ``ANTENNAPARTIALCUTAREA`` with ``LAYER``
     - the cut area of the net's vias on each via layer

Wire rectangles are summed as the database holds them, so a junction
counts twice and the metal area is slightly over-stated. The placed
channel has no wires, so its abstract gives the pin shape alone as metal,
and ``clk_sample`` the gate area of every register, because its trial tree
is not saved.
The routed channel gives a gate area at 260 of its 261 inputs (0.1807 to
1.4508 um2) and a diffusion area at all 159 outputs (0.7086 to 5.6544
um2). The abstract's stamp holds the script.

Top power grid
--------------

The TopMetal2 straps end on the west and east die edges. Sign-off feeds
each supply at both ends of every strap (``[power]`` in the top's sign-off
configuration), and ``power_sources.py`` prints those points from the
layout.

Release 1.2 ECO
---------------

Release 1.2 adds the register ``OVERRANGE`` to release 1.1's routed top,
replaces the register port's record of ``reg_req`` low, and takes the
refusal bit from coefficient writes alone, as a functional ECO
(Specification, Release 1.2: overrange by band, and Reset of one domain
alone; Interface manual, Register map). The
RTL, constraints, cell lists and flow scripts of release 1.1 are kept as
they are, so the stages above still rebuild release 1.1 byte for byte. The
patches in ``eco/`` are applied to a copy under ``build/eco``
(``make eco-sources``), and the patched RTL is synthesized as the top is
(``make eco-synth``, ``build/eco/ddc_top/1_synth.v``) for sign-off's
equivalence check. ``make eco`` then runs ``eco/overrange.tcl``, which sources
``eco/reg_port.tcl`` for the register port and ``eco/write_refusal.tcl``
for the refusal bit, on
``build/ddc_top/final.odb``, and the flow's own final stage, GDS and fill
in ``build/eco/ddc_top``. That folder takes the top's name, because the
fill script names the GDS's top cell after its folder.

The ECO script works in this order:

#. The channels are obstructed on Metal1 to Metal5 as the top's routing
   stages obstruct them (``obstruct_channels``), because the routed
   abstract alone does not keep the router out of their interior. The final
   stage removes the obstructions before it writes the database.
#. Fillers are removed and the incremental global route is opened.
#. The cells are added by query. The eight flip-flops
   (``u_reg_file.overrange_by_band[n]``) and their next-value gates stand
   beside ``access_rdata[7:0]``, and each bit's read leg (an ``a21o``) sits
   at its ``access_rdata`` register and ORs the bit into that register's
   next value, since offset 0x43 read 0 before. The address decode and the
   read and write selects stand at the address registers, each clear gate at
   its ``access_wdata`` register, and each set gate between the band's
   ``band_ready`` register, whose next value is the packer's acceptance of
   that band, and the band's overrange flag register in the stream arbiter.
#. Every released net that the change reads is tapped by a buffer beside
   its driver, so that its own wire and load stay as they were. On a trial
   without the taps the clear gate's wire on ``access_wdata[0]`` took
   0.6 ns from the top's worst path.
#. Tree nets with no room under the fanout limit of 8 (the clock leaf, the
   reset tree net and the scan-enable net of ``access_rdata[0]``) get a copy
   of their driver on the same parent net, which drives the eight new
   flip-flops alone. The new clock leaf is a copy of a leaf buffer of the
   register file's branch, so its arrival follows its neighbours'.
#. The register port's old record goes: ``reset_last`` and every cell
   that only fed it or ``low_seen``'s old next state (8 cells on release
   1.1's database, among them two ties and a hold delay cell). ``low_seen``
   moves from its tie to the register reset, and the script adds
   ``opened``, ``held_last``, ``low_history[2:0]``, a tie and five gates
   beside it, with a delay cell after the inverter on ``reg_req``. The
   ECO's hold repair reads the functional constraints only, and the delay
   cell meets the shift mode's earlier input there, which the flow's own
   hold repair meets with delay cells at the register port. The register
   clock's leaves hold 6 or 7 sinks, so each new flip-flop takes the
   nearest leaf with room. The five flip-flops take ``reset_last``'s place
   in its chain, and the nets that lost a pin are routed again.
#. The channel's term of ``refusal_seen``'s next state, a ``nand3`` on
   ``u_reg_file.bus_write``, takes that pin from a new ``nor2b`` beside
   it, which passes ``bus_write`` only with ``access_addr[9]`` low (a
   coefficient word), through the address's tap.
#. After legalization, with every released cell locked, the flip-flops are
   stitched into the ``clk_sample`` part of the top chain that holds
   ``access_rdata[7]``, ahead of it, ordered from the east.
#. Placement parasitics are estimated on every net, and release 1.1's
   extraction is read back on every net that the change did not touch
   (``eco/spef_without.py`` drops the touched and removed nets from it, and
   every coupling to a removed net or cell). Only then are
   the new cells sized and repaired: ``repair_design``, setup repair to 0
   and hold repair to the flow's hold margin, which repair violations only,
   so the released cells, which met timing, are left as they are.
#. The nets on new cells and the new nets lose any wires and are routed
   incrementally, with the flow ECO's antenna rounds. The result is written
   as ``9_eco.odb``, the name that the final stage reads.

The script writes ``eco/cells_changed.txt`` (every added, removed, resized
or moved cell with its place), ``eco/touched_nets.txt``, ``eco/rerouted_nets.txt``
and the read leg's path at placement (``read_leg_placed.txt``) and after
sizing (``read_leg_sized.txt``). ``eco/picture.py`` draws the ECO region
and the die with the new cells marked. The ECO's sign-off configuration
(``signoff/ddc_top_eco.toml``) has the top's limits, a ``[frozen]`` table
against ``build/ddc_top/final.odb`` that keeps ports, pins, pin order,
outline and placement, and bounds on the frozen figures, derived in the
ECO's run record.

