Runs behind the flow's hazards
==============================

The flow's comments state each hazard and the action taken. The runs that
showed them are kept here, by script.

Makefile
--------

- The top's placement density. At 0.35 the top's registers filled the
  first rows at the channels' north pins and the global route overflowed
  in that gcell row (43, and 15 with every track on Metal2 and Metal3); at
  0.25 it had none with the channel's adjustments (top of commit b4f73fa).

eco.tcl
-------

- Macro output buffer. On the channel of commit 35f82fe the first buffer
  after ``u_coef0``'s ``A_DOUT[12]`` stood 370 um away, and the pin saw
  66.6 fF against its limit of 64 fF at slow.
- ECO on extracted parasitics. On the channel of commit ecdf2f3 a
  one-drive ``o21ai_1`` drove a 0.232 pF spine net with a 3.4 ns slew,
  which sign-off read as -1.654 ns of setup after a repair at global
  route had passed it.
- Off-grid pins. On the channel of commit ecdf2f3 the ECO's router stopped
  with DRT-1010 (a non-orthogonal wire) on 21 untouched nets, every one at
  an SRAM's pin or a port.

eco_extract.tcl
---------------

- Extraction in its own session. With the extraction in the ECO's session,
  the ECO's router read 433,891 violations on the channel of commit
  ecdf2f3.

floorplan.py
------------

- FIFO position. With the read registers up to 1.4 mm from the SRAM's
  pins, the read path missed by 0.613 ns at placement (top trial T2).
  With the stream region above the FIFO instead, 59 band stream nets
  crossed the SRAM between its Metal4 pins and the Metal5 straps over it,
  and the top's first antenna round put its diodes there and did not
  converge (third full pass, commit c400494).
- Stream arbiter's input registers. Left beside each channel, they made
  the grant's path run out to the data mux there and back to the packer
  (2 mm and 1.4 mm), -0.650 ns after the clock tree in T2.
- Escaped names. With the packed word's escaped names unmatched, its data
  mux was in no region, and at the FIFO's new place the global placer
  spread it from x 2,004 to 3,180 um along the channels' interface
  regions (-1.568 ns after placement).
- Rows at the FIFO. While the FIFO was first placed 150 um above the
  channels and then moved, the rows cut at its first place had to be
  joined again and cut at its new place. Without that the detailed placer
  found no row in the two regions and moved their cells out (all 267 of
  ``u_fifo_pins``, 585 of ``u_stream``, and the FIFO's read path at
  -1.276 ns after placement). The FIFO is now placed once, and the rows
  are cut around it with the other macros.
- Channel north pins. Over the spine alone the pins stood 1.1 um apart,
  and the top's global route overflowed 28 edges in the gcell row of the
  channels' north pins (channel of commit 7319f61). Spread 400 um over row
  A, the pins' nets crossed the row in the channel's global route (53
  overflow).
- Pin band at the top. The first row's VDD rail lay on the channels' top
  edge, and the clock buffers placed in it read 1.79% of static drop
  (second full pass). With only that row removed the top's global route
  overflowed 28 edges in the pin row (channel of commit 7319f61).

global_route.tcl
----------------

- The top's round after global routing. Long nets that placement had
  passed read up to 5.9 ns of slew on the routed estimate (-2.685 ns of
  setup) on the trial top of the pins and pin band change; repair_design
  took them to no violation in 3 minutes. Setup and hold repair in the
  same round took setup from -0.869 to -2.098 ns on an earlier trial,
  which was not traced.

load.tcl
--------

- Long wires at the top. Nets that cross the die read up to 3.9 ns of
  slew after routing against a limit of 2.5 ns where the placement
  estimate had passed (trial top on the channel of commit 7319f61).

outline.py
----------

- Spine keep-out. Placed at the density of the rest, the spine's north end
  filled to 100% by the clock-tree stage, and the detailed router left
  some 1,900 shorts there (channel of commit 46338aa, iteration 3).

place.tcl
---------

- Scan_out bound. With ideal clocks the channel view's clock-tree-path
  arc is left out: ``scan_out[13]`` read 3.099 ns of slack at placement
  and 0.634 ns at sign-off in trial F (run record Trials toward closure).

repair.tcl
----------

- Late clock branches. Spine buffers on the tree's nets brought the
  registers below them up to 0.6 ns after the mean in the coefficient
  band (second full pass).

stitch.py
---------

- Lockup latch position. Beside the capturing flop, a latch's clock pin
  hung 1.8 mm from the rest of its ``clk_reg`` leaf and read 355 ps of
  slew (second full pass).

cts.tcl
-------

- Leaf buffers. With ``sg13g2_buf_16`` for every leaf, eight of them on a
  net read 0.18 ns at the leaves' inputs at slow (channel of the fourth
  full pass).
- Channel clock pins at the top. Up to three channels on one leaf put
  1.37 pF on its net, and the channels' clock pins read 1.2 ns of slew
  (second full pass).
- Spine buffers in the clock tree. Left to the global-route stage, they
  made the coefficient band's registers 0.5 ns late and their clock pins
  read 0.39 ns of slew at slow (placed channel of commit 7319f61); done at
  the clock-tree stage, every register came within 0.21 ns of the mean
  and the worst pin read 0.13 ns.
- Top clock ports. Each port drove its tree 1.5 mm away through the port
  driver of the constraints, and two channels' pin buffers hung 2 mm from
  their shared leaf; those inputs read 0.42 to 0.86 ns of slew at slow on
  the fourth full pass's final layout.

Constraints
-----------

- Bus answer budget. The second full pass spent 6.20 ns outside the
  channel on ``u_channel0/bus_rdata[10]`` to ``access_rdata[10]``.
- Raw resets in shift. Bounded by one ``clk_sample`` period, the reset
  tree from the west edge missed recovery by 2.36 ns (top of commit
  6320a3b).

abstract.tcl
------------

- No timing ahead of the model. Timed first (``report_clock_min_period``),
  every clock-to-output arc of the view came out 0.46 to 0.78 ns late
  (second full pass).

top.tcl
-------

- FIFO read registers. Placement's repair put two buffers on ``u_fifo``'s
  ``A_DOUT`` nets (commit d72c338).
- SRAM clock. On the leaf input's net the early arrival came 1 ps after the
  first read register's (routed channel of commit ecdf2f3), and one buffer
  further up 12 ps after it at the global-route estimate.
- Register clock in shift. Hold between the two trees failed by 3.38 ns
  (top of commit 6320a3b).
- Channel pin diodes. The diodes stood among the registers that take the
  channel outputs, in the gcell row of the channels' north pins, and took
  that row over its capacity at global route (overflow 15 with them and 3
  without, with every Metal2 and Metal3 track given to the global router,
  on the top of commit b4f73fa). A top without them broke the kit's
  stricter antenna deck (run record Antenna figures in the abstracts).
- Antenna repair after global routing. On the first full pass it took 11
  reroutes and over 25 minutes for 45 diodes.
- Scan inputs. ``u_channel0/scan_in[3]`` missed shift hold by 0.031 ns at
  sign-off (trial top on the third pass's channel); the other fifteen had
  0.205 to 1.325 ns.
