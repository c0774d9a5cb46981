Physical design flow
====================

Both levels are built by the same OpenROAD and Yosys stages under make.
``ddc_channel`` is built first and placed four times in ``ddc_top`` as a
macro, through an abstract (LEF and one Liberty view per corner) of the
placed channel. Every stage reads the database of the stage before it and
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
     - ``place.tcl``, ``picture.py``
     - ``6_place.odb``, ``6_place/``, ``6_place.png``
   * - channel abstract
     - ``abstract``
     - ``abstract.tcl``
     - ``7_abstract.lef``, ``7_abstract_slow.lib``, ``7_abstract_fast.lib``

Running the flow
----------------

A stage is run with ``make LEVEL=ddc_channel place`` (or ``ddc_top``), and
``make ci-place`` runs the channel through global placement as CI does.
``THREADS`` sets the OpenROAD thread count (default 4).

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
the repository. The set-up only removes or tightens relative to the kit.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kit.tcl``
     - paths of the technology LEF, cell LEF, SRAM LEF and GDS, Liberty by
       corner, the site, and the cell lists
   * - ``tracks.tcl``
     - routing tracks
   * - ``rc_slow.tcl``, ``rc_fast.tcl``
     - per-layer R and C for the stages before extraction
   * - ``layers_ddc_channel.tcl``, ``layers_ddc_top.tcl``
     - routing layers and global-route capacity by level
   * - ``rcx.rules``
     - run-time copy of the kit's OpenRCX rules (``IHP_rcx_patterns.rules``)

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - wire capacitance
   * - ``slow``
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - 1.12 times nominal
   * - ``fast``
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - 0.88 times nominal

The capacitance factors are the spread of the kit's maximum and minimum
extraction sets, which sign-off applies to the nominal extraction.

Tracks on Metal1 to Metal5 have a pitch of 0.48 um in x and 0.42 um in y,
the cells' own grid, in both directions. TopMetal1 (3.28 um) and TopMetal2
(4.0 um) keep the pitch and offset of the technology LEF.

The per-layer R and C for Metal1 to Metal5 are taken from the correlated
table of the ORFS platform (``setRC.tcl``), and TopMetal1 and TopMetal2
from the technology LEF at minimum width. No value is allowed below the
figure that the LEF itself gives, which replaces the platform's placeholder
capacitance on Metal1. These are placeholders until the fit to OpenRCX on
this block. Placement estimates use Metal2 and Metal3 for signals and
Metal4 and Metal5 for clocks.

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

Global-route capacity is reduced by 0.65 on Metal2, 0.5 on Metal3 and
0.15 above, because crowding Metal2 slows detailed routing on this kit.

Cell lists
----------

``flow/cells/`` holds one file per use, one cell a line with its reason.
``kit.py`` stops the build when a listed cell is missing from the kit's LEF
or Liberty.

.. list-table::
   :header-rows: 1

   * - list
     - use in the flow
   * - ``dont_use.txt``
     - never mapped, sized or inserted (``set_dont_use``, Yosys
       ``-dont_use``)
   * - ``clock_tree.txt``
     - clock tree buffers, leaves of at most 8 sinks (the Liberty fanout
       limit)
   * - ``hold_fix.txt``
     - the only cells that hold repair may insert; synthesis maps to none of
       the delay cells
   * - ``tie.txt``
     - Yosys ``hilomap`` and ``repair_tie_fanout``
   * - ``filler.txt``
     - filler, without decap cells
   * - ``tap.txt``
     - empty, because the kit needs no tap cells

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
   * - C
     - ``u_coef0``, ``u_coef1`` (20 um apart)
     - R0
     - south
   * - southern part
     - NCOs, mixers, CICs
     -
     -

The lane channel height is
``1.2 x (lanes + 278 registers x 63.5 um2 + 290 hold cells x 16.3 um2) / 0.55 / 804.5 um + 2 x 20 um``,
where 1.2 allows for the clock tree and repair and 804.5 um is the SRAM
width with its halo. With lanes of 129,330 um2 this is 453 um, against about
280 um in the plan, because each lane is about twice its estimate. The lane
cells are held to that area by an inclusive region, and global placement
sees it at no more than 55% density (a partial blockage, removed again
before detailed placement). Every SRAM has a 20 um halo and a hard
placement blockage of the same size. Its origin is put on the row grid and
at the x offset that brings most of its Metal2 pins onto the Metal2 tracks.

The ADC pins are on the south edge, in the middle. All other pins are on the
north edge above the east spine, on Metal2 and Metal4 in turn, in the order
band streams, channel bus, clock, reset and test, commands and shadow
configuration.

At the top the four channels stand in a row over a 37.8 um strip of rows
for the ADC port buffers, channel 0 at the west. The gap between them is
rounded down to whole sites (39.84 um) and is kept free of cells by a
placement blockage. The channels take no halo, so that the strip below them
keeps all its rows. ``u_fifo``
is centred over the gap between channels 1 and 2, 150 um above them, with
its pins facing south. The ADC pins lie on the south edge below their
channel, the sequencer pins on the north edge with ``clk_sample`` at the
centre, the acquisition and register ports on the east edge, and reset and
test on the west edge.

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
``clk_sample`` flops. A chain never ends on a synchronizer's first stage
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
     - 0.60 channel, 0.35 top, timing driven
   * - lane channel density in global placement
     - 0.55
   * - setup margin in repair
     - 0.0 ns
   * - hold margin in repair
     - 0.05 ns
   * - parasitics
     - ``estimate_parasitics -placement``, per-layer R and C by corner

The top's own cells gather in a band above the channels, and at 0.60 that
band overflowed the trial global route by 29,775 against 21,611 at 0.35.

``scan_en`` is left free in the flow so that the shift paths get hold
repair together with the functional ones. Repair runs ``repair_tie_fanout``,
``repair_design``, ``repair_timing -setup`` and then ``repair_timing
-hold`` with only the cells of ``hold_fix.txt`` allowed, at both corners.
``6_place/`` holds the worst setup and hold paths and the electrical
violators. ``6_congestion.log`` and ``6_place/congestion.rpt`` come from a
trial ``global_route`` on the placed database, which is not kept. It runs
without extra congestion iterations (``CONGESTION_ITERATIONS=0``), because
with them the router stops on the channel with GRT-0229 (an edge usage of
65535), so its overflow is the first pass's.

Channel abstract
----------------

``abstract.tcl`` runs once per corner, each in a session with only that
corner loaded, and writes ``write_timing_model`` views and, at the slow
corner, ``write_abstract_lef``. The placed channel has no clock tree yet,
so the session builds a trial tree from ``clock_tree.txt`` that is never
saved. Without it the view gives the top a clock pin of 11.5 pF and 8 ns of
insertion delay. The views are estimates from placement parasitics and a
trial tree, and are replaced by views of the routed channel. With several corners in one session the
fast view would take the slow clock-to-output and hide hold misses at the
top. The SDC gives ``clk_sample`` no driving cell, because the model would
add that cell to every arc.
