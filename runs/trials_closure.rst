Trials: pins, pin band, clock tree, margins and timing views
=============================================================

These trials judged the changes at placement, clock tree and global route,
on copies of the flow in folders of their own, before a full pass. The
channel's figures are at the slow corner with 5% OCV, hold at fast, from
each stage's own report. None of them is a sign-off figure.

.. list-table:: Trial builds
   :header-rows: 1

   * - name
     - level
     - what it held
   * - A
     - ``ddc_channel``
     - pins spread over 630 um, fitted per-layer R and C, each stage's setup
       margin, the kit's cell Liberty, outline sized again (1288.80 um wide,
       1.92 um over the frozen die), 8 threads
   * - B
     - ``ddc_channel``
     - as A, with the platform's cell Liberty, the frozen outline, the
       clock-tree round of this change and the corrected timing views, 8
       threads, to the final stage
   * - T
     - ``ddc_top``
     - the bus copies, the pin band, the interface regions, the clock-pin
       buffers and the FIFO's clock lead, on the placed abstract of a
       channel like A, outline sized again, 4 threads

Channel, stage by stage
-----------------------

.. list-table::
   :header-rows: 1

   * - stage (setup / hold, ns)
     - before (repair to 0.0 ns, kit R and C)
     - A
     - B
   * - placement
     - +0.014 / +0.050
     - +0.351 / +0.054
     - +0.409 / +0.054
   * - clock tree
     - +0.013 / +0.042
     - +0.258 / +0.050
     - +0.366 / +0.050
   * - global route, before its repair
     - -1.196 / -0.556
     - -0.533 / -0.033
     - -0.233 / -0.046
   * - global route, after its repair
     - -0.103 / -0.016
     - +0.030 / -0.008
     - +0.037 / +0.046
   * - global-route overflow
     - 0
     - 0
     - 0

The fitted per-layer R and C took the global-route estimate before repair
from -1.196 to -0.533 ns, and the platform's cell views to -0.233 ns.
Repair to the stage margins (0.50 ns at placement, 0.70 ns at the clock
tree for the channel) leaves about 0.4 ns more at those stages. B's worst
setup path at global route is the bus answer to its port, against the
answer's own budget of 6.9 ns (``bus_ack`` +0.037 ns), and the worst hold
an SRAM data input (+0.046 ns). Seven pins were over their slew or
capacitance limit at B's global-route estimate.

Detailed routing of B did not converge. Its violations over the
optimization iterations 0 to 7 were 18,876, 8,673, 8,025, 2,183, 1,649,
1,371, 1,250 and 1,211, shorts and spacing on Metal2 to Metal5 (the
1,371 of iteration 5: Metal2 588 shorts and 259 spacing, Metal3 220 and
41, Metal4 166 and 64, Metal5 32 and 1), where the channel of commit 7319f61 had 15,645, 5,581,
5,480, 225 and 0. The run was stopped in its eighth iteration.
A detailed route of B's global-route database, stopped after its
iteration 3 with ``-droute_end_iter 3`` (6 threads), reproduced the run
(18,876, 8,673, 8,025 and 2,183 violations) and wrote its markers: 1,912
of the 2,183 lie in one area of about 320 x 80 um, x 780 to 1,100 um and
y 1,240 to 1,320 um, the north end of the east spine just below the north
strip (Metal2 955, Metal3 430, Metal4 410, Metal5 117; 152 of them against
a supply net). Every north pin's net comes down there, and since the pins
were spread, those of the last 160 um of row A also arrive from the west
through the strip. The global route had no overflow there, so its capacity
over that corner is optimistic.

Channel C: keep-out at the spine's north end
--------------------------------------------

Cell area per 25 um tile showed the cause. At B's global placement the
corner east of the spine beside row A (x 809 to 1,282 um, y 1,194 to
1,353 um) stood at 55 to 70%, and placement and the clock tree took it to
85 to 132%: 218 input buffers, 164 hold delays (``sg13g2_dlygate4sd3_1``)
and the spine buffers of the 57 nets that cross row A went in beside the
input registers there. C is commit 3da1be6's flow in a clean clone
(8 threads), in which global placement sees 40% of
that corner as occupied (2,058 fixed ``sg13g2_fill_8`` cells, removed
after it). A partial placement blockage was tried first and diverged
(GPL-0305), since the placer charged it to every group, ``coef_band`` at
-29%.

.. list-table::
   :header-rows: 1

   * - item
     - B
     - C
   * - corner's cell area at global placement, per tile
     - 55 to 70%
     - 25 to 55%
   * - same after the clock tree
     - 85 to 132%
     - 30 to 65%, 82 to 122% in x 809 to 925 um, y 1,275 to 1,350 um
   * - placement (setup / hold, ns)
     - +0.409 / +0.054
     - +0.259 / +0.050
   * - clock tree
     - +0.366 / +0.050
     - +0.177 / +0.036
   * - global route, before and after its repair
     - -0.233 / -0.046, +0.037 / +0.046
     - +0.109 / +0.025, +0.311 / +0.021
   * - global-route overflow
     - 0
     - 0
   * - detailed route, violations at iterations 0 to 6
     - 18,876, 8,673, 8,025, 2,183, 1,649, 1,371, 1,250 (stopped)
     - 15,685, 5,701, 5,307, 132, 1, 1, 0
   * - detailed route, elapsed at 8 threads
     - over 80 minutes, not converged
     - 25 min 45 s, 2,249,594 um of wire

Both antenna rounds of C then routed clean (13 nets in the first, none in
the second). C was stopped in the stage's post-processing, before it wrote
its database, to take a fix of the top's global-route stage into a new
clean run. The hot patch that remains at the west edge of the corner is
where the input buffers of the pins over row A come down beside the
north strip.

Clock tree of the channel
-------------------------

The tree builder balances its H-tree without the SRAM rows. The global-route
stage then took the tree's nets that crossed a row round through the spine,
and the coefficient band's registers came late. The round of this change
runs in the clock-tree stage. The figures are from the placed channel of
A's flow on the placement estimate at slow, clock gates (which lead their
own trees) aside.

.. list-table::
   :header-rows: 1

   * - tree
     - register clock arrivals, 5% to 95% (ns)
     - latest (ns)
     - worst clock-pin slew (ns)
   * - as built, spine buffers ``sg13g2_buf_8``
     - 1.976 to 2.329
     - 2.880
     - 0.387
   * - spine buffers ``sg13g2_buf_16``, repeaters every 500 um
     - 1.940 to 2.250
     - 2.842
     - 0.132
   * - a leaf for each clock gate, a buffer at the clock pin
     - 1.856 to 2.210
     - 2.761
     - 0.387
   * - all of the above and the lift of late branches
     - 1.925 to 2.270
     - 2.379
     - 0.132

The lift moved 13 spine buffers up the tree in two passes (for example
``spine_buffer_74``, 12 registers 0.498 ns late, onto a net two levels
up, and one level more in the second pass). Repeaters every 300 um in place of 500 raised the median arrival by
0.4 ns and were not kept. A tree built per band between the SRAM rows,
each band on its own root in the spine, left the bands' means 1.4 ns apart
and the gated registers 1.2 ns late, and was not kept. At the
global-route stage the repeaters and the lift made the incremental
router's repair stop (EST-0104, inconsistent parasitics state, in B), so
that stage runs the spine pass alone.

Top
---

.. list-table::
   :header-rows: 1

   * - item
     - before
     - T
   * - global-route overflow in the channels' north pin row
     - 28 edges (top on the channel of commit 7319f61, pins 1.1 um apart,
       first row above the channels removed only)
     - 0, with no allowance
   * - channel clock-pin slew at the clock tree (placement estimate)
     - 0.759, 0.323, 0.320, 0.756 ns
     - 0.125, 0.111, 0.111, 0.125 ns
   * - FIFO clock lead over its earliest read register at global route
     - -12 ps early arrival (one buffer above the leaf input)
     - +257 ps late, +92 ps early
   * - placement (setup / hold)
     -
     - +0.106 / +0.055 ns
   * - clock tree (setup / hold)
     -
     - +0.060 / +0.050 ns
   * - global route, no repair there (setup / hold)
     -
     - -0.869 / -0.505 ns

Each interface region took 348 registers (broadcast and bus copies,
configuration, band stream inputs) above its channel, from y 1417.5 to
1553.6 um. With ``-macro_clustering_size 1`` the tree builder stopped at
the top (ORD-2008, unknown master term type); with a size of 2 each pair
of channels shared a leaf (0.32 ns of slew). The buffer beside each
channel's clock pin was kept.

T's worst setup path at global route is ``u_stream_arbiter.valid_in[0]``
to ``packed_word[21]`` (-0.869 ns), from a band stream input register
above channel 0 to the packer at the centre. The worst hold is
``bus_req[3]`` into ``u_channel3`` (-0.505 ns), a register in the
interface region right above the channel's pin. The top does not repair
at global route, and its next repair is the ECO. Sixteen pins were over a
limit at the global-route estimate, none of them a diode beside a
channel input.

Top on the frozen outline (T2)
------------------------------

T2 is the top of commit eadba7a's flow (frozen outline, band stream input
registers left out of the regions, 226 registers in each region) on the
placed abstract of channel B, 6 threads, to global route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns), worst path
     - hold (ns)
   * - placement
     - -0.613, ``u_fifo.u_macro`` to ``u_out_fifo.read_data[45]``
     - +0.050
   * - clock tree
     - -0.650, ``u_stream_arbiter.last_band[0]`` to ``packed_word[46]``
     - +0.050
   * - global route, no repair
     - -2.685, ``u_reg_file.bus_channel[0]`` to ``access_rdata[16]``
     - -0.260, ``u_bus_copy2/bus_addr[4]`` into ``u_channel2``
   * - global route, after a ``repair_design`` round
     - -1.786, ``scan_out[15]`` from ``u_channel3`` (path delay group)
     - -0.260

The global route had no overflow. Its worst setup path went through one
``sg13g2_a21oi_2`` of the bus answer's channel select driving 0.917 pF
(5.911 ns of slew, 3.943 ns of delay), a net that placement had passed,
and 40 pins were over a limit. A ``repair_design`` round in the
incremental router took 3 minutes and left no pin over a limit, so the
top's global-route stage runs it since commit 1a56640. The placed
abstract's clock tree is a trial one without the channel's spine round,
so the paths through the channel's clock pin (``scan_out``, path delay
group) are not yet representative. The register tree of the top stood at
5.1 ns of latency behind a chain of 16 delay buffers, balanced to that
abstract's insertion delay.

Top with the FIFO and stream regions (T3)
-----------------------------------------

T2's worst paths after placement and the tree were physical. The FIFO's
read (6.84 ns from ``A_CLK`` to ``A_DOUT`` at slow) reached read
registers placed from x 2,057 to 4,441 um, pulled east towards the
acquisition port, against the SRAM's x 2,271 to 3,055 um. The arbiter's
grant (``last_band`` at x 3,925 um) ran out to the data mux beside channel
0's input registers (x 1,974 um) and back to ``packed_word`` (x 3,422 um),
through one ``sg13g2_a22oi_1`` that drove 0.133 pF in 1.494 ns. T3 runs
the flow of commit 597071f (``top_floorplan.py``: FIFO turned to face
north, a region along its pins for the read cone and the registers at its
inputs, 267 cells, and a region above that for the stream arbiter and
packer, 810 cells) on the placed abstract of channel C, 3 threads, to
global route.

.. list-table::
   :header-rows: 1

   * - stage (setup / hold, ns)
     - T2
     - T3
   * - placement
     - -0.613 / +0.050
     - +0.542 / +0.047
   * - clock tree
     - -0.650 / +0.050
     - +0.003 / +0.049
   * - global route, after the repair round
     - -1.786 / -0.260
     - +0.263 / -0.262
   * - global-route overflow
     - 0
     - 0
   * - pins over a limit after global route
     - 0
     - 0

T3's worst setup path after the tree starts at ``acq_ready`` (input delay
4.2 ns) and ends at ``u_out_fifo.level[2]``, behind a chain of nine
``rebuffer`` cells (``sg13g2_buf_1``, 0.9 ns) that setup repair left on
it. At global route the worst setup path starts in ``u_channel3`` and the
worst hold is ``u_broadcast1/cmd_value[4]`` into ``u_channel1``
(-0.262 ns), a register of the interface region 0.3 ns faster than at the
clock tree. The top repairs hold in its ECO. The FIFO's clock leads its
earliest read register by 0.254 ns (late) and 0.105 ns (early). The first
run of the repair round left its 301 buffers over other cells, and the
stage's placement check stopped it (DPL-0033), so the round now ends with
``detailed_placement``.

Top: antenna rounds over the FIFO (third pass)
----------------------------------------------

The top of the third full pass (commit c400494) routed in detail with no
violation, and its first antenna round then found 316 nets (the second
pass found 193). ``repair_antennas`` put in 465 diodes and ripped those
nets up, and the router's run after them went 7,292, 1,914, 2,024, 1,649,
1,624, 1,608, 1,582, 1,547, 1,496, 1,491, 1,388, 1,144, 960, 763,
732, 715 and 685 violations over its first seventeen iterations, about
five minutes each on one busy core, which points to one crowded area, and
2,133 at the eighteenth. The pass was stopped there.

The same stage was run again on the pass's global-route database (commit
c400494's scripts with ``-drc_report_iter_step 1`` on the antenna rounds'
router, 8 threads, a trial build). It gave the same 316 nets
and the same counts. The report of the sixth iteration places all 1,582
markers over the FIFO's west part (x 2,400 to 2,600 um, y 1,500 to 1,800
um; the SRAM spans x 2,270.9 to 3,055.4 um, y 1,553.6 to 1,744.9 um):
1,185 shorts, 322 spacing and 75 cut-spacing markers, on Metal5 (771),
Metal4 (647), TopMetal1 (81) and Via4 (75), most against VDD or VSS of
the FIFO's grid. 984 of them involve nets that the round had repaired. The run was
stopped after those reports.
Those nets carry the band streams north over the SRAM, from delay cells
of hold repair south of it (y about 1,500 um) to delay cells or stream
registers north of it (y about 1,770 to 1,845 um), for example
``hold15292`` to ``hold15964`` and ``hold15353`` to
``u_stream_arbiter.q_in[80]``. Of the 286 repaired nets that the script
found by name, 59 cross the SRAM, and their half-perimeters run from 200
to 1,400 um. Ripped up together, they no longer find room over the SRAM's
grid.

A second run from the pass's clock-tree database let ``repair_antennas``
work at the top's global route, as at the channel (``top.tcl`` without its
replacement of the command, 8 threads, a trial build). On the
routed estimate it found 325 violations, put 322 jumpers on 287 nets, then
50, 8 and 2 diodes, and left none, in a few minutes. Setup read +0.424 ns
and hold -0.149 ns after it (+0.481 and -0.096 ns without). The detailed
router then went 21,183, 4,510, 4,147, 107, 57 and 57, and stood between
8 and 29 violations from its seventh to its fifty-third iteration (10 at
the last), where it was stopped.

Neither way finishes the top yet. The band streams cross the SRAM because
the stream arbiter and packer stand north of it and the channels south;
the next attempts are to keep those nets off the SRAM (the stream region
beside the FIFO rather than above it, or the crossing nets held to
TopMetal1 over it), and diodes beside the crossing nets' loads before
routing, as for the channels' pins.

Top: stream region below the FIFO (trial F)
-------------------------------------------

``top_floorplan.py`` now builds the stream region (stream arbiter, packer
and the logic that feeds them) a halo above the channels' interface
regions, the FIFO's read-cone region above it, and turns ``u_fifo`` back
to ``R0`` a halo above both, so that its pins face south onto them. The
trial ran the top of commit a4031f9's flow on the third pass's routed
channel and its abstract (a folder of its own, 8 threads, the channel's
files copied from the pass, whose channel stages are the same).

Two faults of the first attempts were found at placement and fixed before
the run below:

- ``floorplan.py`` had cut the rows at the FIFO's first place, so the two
  regions lay where there were no rows. Global placement kept their cells
  inside, and the detailed placer then moved all 267 cells of the read-cone
  region and 585 of the stream region out of them, some 200 um; the FIFO's
  read path read -1.276 ns after placement. The rows at the first place
  now run across the core again, and are cut at the new place.
- The pattern that finds the packer's registers missed the packed word,
  whose names odb keeps escaped (``packed_word\[0\]$_DFFE_PN0P_``), so its
  data mux was in no region, and the global placer spread it from x 2,004
  to 3,180 um along the interface regions (-1.568 ns after placement, from
  ``u_stream_arbiter.last_band[0]`` to ``packed_word[63]``). With the
  pattern reading the names unescaped, the stream region holds 1,709 cells
  instead of 810.

.. list-table:: Trial F, the top to its final database
   :header-rows: 1

   * - stage
     - figures
   * - floorplan
     - stream region (2,170.9, 1,530.9) to (3,155.4, 1,723.7) um, 1,709
       cells; read-cone region (2,270.9, 1,723.7) to (3,055.4, 1,776.6) um,
       267 cells; ``u_fifo`` ``R0`` at (2,270.9, 1,799.3) um; 52 rows
       joined again
   * - placement
     - setup +0.037 ns, hold +0.054 ns; 35 of the stream region's cells
       legalized up to two rows below it, none outside the read-cone region
   * - clock tree
     - setup -0.350 ns (``acq_ready`` to ``u_out_fifo.read_valid``, through
       15 ``rebuffer`` cells in series that placement's repair left in one
       spot), hold +0.054 ns
   * - global route
     - setup -0.209 ns, hold -0.006 ns, no overflow on any layer,
       4,363,488 um
   * - detailed route
     - 22,753, 4,595, 3,893, 40, 4, 2, 2 and 0 violations (about 18 min)
   * - antenna rounds
     - 207 nets and 349 diodes, reroute 5,986, 439, 334, 18, 4, 4, 0; 11
       nets and 20 diodes, reroute 245, 18, 10, 0; 2 nets and 2 diodes,
       reroute 3, 0; 1 net left (``net13772`` to
       ``shadow_value[31]``'s ``RESET_B``, Metal2 ratio 226 against 200)
   * - ECO
     - 48 buffers for 13 slew, 10 fanout and 17 capacitance misses; 11
       buffers and 9 resized cells for 12 setup endpoints; 17 hold cells
       for 48 hold endpoints; reroute 8,580 to 0 in seven iterations; its
       antenna rounds: 9 nets and 16 diodes, then none
   * - final
     - setup +0.145 ns, hold +0.044 ns (OpenRCX), 3,950,071 um of wire

No band stream crosses the SRAM in the routed picture, and each reroute
after the diodes converged, where the third pass's first did not.

A complete ``signoff run signoff/ddc_top.toml -j 5`` of this top, into a
folder of its own (03:52 to 04:53), gave SIGNOFF FAIL with 23 checks
passed (antenna, equiv, structure, bench 16 of 16, gatesim 24 of 24,
mutants, crossings, ir, routing, grid, macros among them). Its misses:

- slack open on one hold path, in shift mode at the fast corner,
  ``scan_in[3]`` to ``u_channel0/scan_in[3]`` by -0.031 ns (1 of 5,570
  endpoints; every setup and the functional hold met). The flow times the
  scan inputs in the functional mode only, where their hold is false, so
  no stage repaired that path; a delay cell now goes beside each channel's
  scan input before global routing (``top.tcl``,
  ``delay_channel_scan_inputs``), which on this trial's clock-tree
  database took the path to +0.344 ns at the placement estimate.
- electrical and clocks: nothing failed under their pending rows, which
  hold the second pass's misses.
- drc (12,288 ``metal1_pin_Offgrid`` markers inside the channels' SRAMs),
  lvs (``inside/ddc_channel``: nothing shows that the macro is clean),
  levels (no run of its own has judged the channel's GDS) and the power
  figure (26.3 mW, the channels not counted): the trial's folder had no
  sign-off run of the channel under ``build/signoff``, where sign-off
  looks for it; without it the channel is not a black box and its SRAMs'
  own layout is checked. A ``make signoff`` writes that run first.
- record: the figures of the second pass (setup, cells, endpoints, power).

Trial F again with the scan inputs' delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same trial folder, with the delay cells of commit 7299a30
(``top.tcl`` and ``global_route.tcl`` as committed), from the clock-tree
database on (the clock tree ran again, since ``top.tcl`` changed; its
step does not call the new procedure), 8 threads.

.. list-table:: Trial F with the delay cells
   :header-rows: 1

   * - stage
     - figures
   * - global route
     - 16 ``sg13g2_dlygate4sd1_1`` placed; setup -0.210 ns, hold +0.038
       ns, no overflow on any layer
   * - detailed route
     - 22,240, 4,426, 3,859, 54, 10, 10 and 0 violations
   * - antenna rounds
     - 210 nets and 340 diodes, reroute 5,686, 403, 311, 10, 3, 0; 9 nets
       and 12 diodes, reroute 423, 12, 8, 0; 3 nets and 4 diodes, reroute
       77, 0; none left
   * - ECO
     - 39 buffers and 3 resized cells for 9 slew, 8 fanout, 14 capacitance
       misses and 5 long wires; 8 buffers and 9 resized cells for 12 setup
       endpoints; 5 hold cells for 6 hold endpoints; reroute 7,653, 656,
       441, 57, 26, 26, 0; antenna rounds of 14, 2 and 1 nets (25, 4 and 2
       diodes), none left
   * - final
     - setup +0.198 ns, hold +0.042 ns (OpenRCX), 3,947,571 um of wire,
       53% of the core

The routed top of this run (``picture_routed.py``, the grid layers faint)
and the routes at channel 1's north pins:

.. image:: ddc_top_trial_f.png
   :width: 100%

.. image:: ddc_top_trial_f_pins.png
   :width: 100%

Top: the scan_out bound at placement
------------------------------------

On trial F the stage-margin check failed in one row, the path delay group
at placement: ``scan_out[13]`` from ``u_channel3`` read +3.099 ns there and
+0.634 ns at sign-off, against a margin of 0.80 ns. The channels'
``scan_out`` paths are bounded with ``set_max_delay -ignore_clock_latency``.
Sign-off times them with the clock propagated, and still counts the
channel's clock-tree-path arc at ``clk_sample`` (2.409 ns rising, 2.472 ns
falling in the slow view) ahead of the clock-to-output arc, so the arc
from the pin reads 5.119 ns there against 2.708 ns with the ideal clocks
of placement.

A latency on the channels' clock pins was tried first: their slow view's
insertion delay for setup and the fast one for hold, set with
``set_clock_latency`` on ``u_channel*/clk_sample``. It does not reach the
bounded paths, since ``-ignore_clock_latency`` drops it (``scan_out[13]``
still +3.099 ns), and it moved the ``clk_sample`` group the wrong way, to
-0.138 ns on ``access_rdata[11]``. The top's tree clocks the channels'
pins early by about their insertion delay, so with ideal clocks a
channel's registers already stand where sign-off puts them.

The placement stage now tightens the bound of the paths from the channels'
clock pins to ``scan_out`` by the latest slow insertion delay, to
5.861 ns, before setup repair (commit e1245a8). Trial F's global-placement
database was placed again with it at 4 threads::

    scan_out bound from the channels: 5.861 ns
    [INFO RSZ-0094] Found 976 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 114 buffers.
    [INFO RSZ-0051] Resized 355 instances: 355 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 587 endpoints with hold violations.
    worst slack max 0.037

.. list-table:: Placement of trial F's global-placement database
   :header-rows: 1

   * - figure
     - trial F (8 threads)
     - bound tightened (4 threads)
   * - path delay group, slow corner
     - +3.099 ns
     - +0.628 ns
   * - worst setup slack
     - +0.037 ns
     - +0.037 ns
   * - setup endpoints under the margin, buffers inserted, cells resized
     - 975, 114, 355
     - 976, 114, 355
   * - hold endpoints repaired
     - 587
     - 587

Read against trial F's sign-off and its own clock-tree and global-route
reports, every placement row of the top passes, the path delay group with
a floor of -0.172 ns against +0.634 ns. Repair cannot shorten these paths
(the channel's own arc is most of them), so the margin is not reached
there, and the stage goes on (RSZ-0062). The databases of the two runs
were not compared beyond these figures.

Congestion at the pin row
-------------------------

Both tops were routed again globally, each in a session of its own, with
``flow/scripts/congestion_route.tcl`` (the stage's load, obstructions,
diodes and layer adjustments), which dumps every gcell's capacity and
usage per layer, and ``flow/scripts/congestion_map.py`` drew the maps on
one colour scale (usage over capacity, each summed over the layers of one
direction, the worse direction shown; usage counts blockages and layer
adjustments, as the GUI's routing congestion map does, and equals the
GUI's heat map values to 0.0001 points). The rerun before reproduced the
28 overflowing edges of its congestion report, and the rerun after had
none.

.. image:: ddc_top_congestion_before.png
   :width: 100%

.. image:: ddc_top_congestion_after.png
   :width: 100%

.. list-table:: The gcell row of the channels' north pins (y 1404.0 to 1411.2 um)
   :header-rows: 1

   * - figure
     - before
     - after (T)
   * - north pins of a channel spread over
     - 462 um
     - 623 um
   * - mean usage over the pins
     - 0.978
     - 0.792
   * - vertical mean over the pins
     - 0.961
     - 0.371
   * - Metal2, Metal4 and TopMetal1 tracks used per gcell over the pins
     - 14.9, 14.1 and 2.0 of 15, 15 and 2.2
     - 9.0, 2.1 and 0.8
   * - gcells over capacity
     - 28
     - 0
   * - horizontal gcells at capacity
     - 21
     - 11, none over

The channel's abstract differs between the two (the routed one before, with
2,264 Metal4 obstruction rectangles, the placed one after, with one per
layer), so part of the fall on Metal4 may come from the abstract rather
than from the spread. The rows above the pin band, where the interface
regions stand, read up to 1.0 horizontally in the after map.

Not checked
-----------

Neither build ran sign-off, and T was not routed in detail. T and A were
built on an outline sized again from the synthesis with the bus copies
(1.92 um wider channel, top die 5337.12 x 2683.80 um), before the outline
was frozen in ``outline.py``.
