Stage margins and utilization growth
====================================

The stage margins of Project checks (section Stage margins) were derived
from four runs of the block, and the channel's starting utilization and
its growth were measured on the stage databases. Nothing was built. The
scripts (``derive_margins.py``, ``stage_margins.py``,
``utilization_growth.py`` and ``check_targets.py``) are those of the
working tree on commit b88bec2, run in OpenROAD's Python and in python3 on
one thread. Every run was read in its own folder, and nothing was written
there.

Stage margins
-------------

The runs and their folders (stage reports, then sign-off's timing)::

    python3 flow/checks/derive_margins.py \
      --run pass1 ddc_channel <pass1_build>/ddc_channel <pass1_signoff>/timing \
      --run pass1_clean ddc_channel <pass1_clean>/build/ddc_channel <pass1_clean>/build/so/ddc_channel/timing \
      --run pass1_clean ddc_top <pass1_clean>/build/ddc_top <pass1_clean>/build/so/ddc_top/timing \
      --run pass2 ddc_channel <pass2>/build/ddc_channel <pass2>/build/signoff/ddc_channel/timing \
      --run pass2 ddc_top <pass2>/build/ddc_top <pass2>/build/signoff/ddc_top/timing \
      --run trial_7319f61 ddc_channel <trial_7319f61>/build/ddc_channel <trial_signoff>/timing

.. list-table::
   :header-rows: 1

   * - folder
     - run
     - commit
   * - ``<pass1_build>``
     - build folder of the first full pass
     - b7f93dd (to detailed route), ff409f5
   * - ``<pass1_signoff>``
     - a kept copy of that pass's channel sign-off
     - ff409f5
   * - ``<pass1_clean>``
     - clean clone of the first full pass
     - d72c338 (stages), 00c1033 (configuration)
   * - ``<pass2>``
     - clean clone of the second full pass
     - 8b6ac36
   * - ``<trial_7319f61>``
     - folder of the trial of CIC regions and ECO estimate
     - 7319f61
   * - ``<trial_signoff>``
     - that trial's sign-off run, outside its build
     - 7319f61

Each sign-off run's ``final.odb`` checksum in ``report.json`` equals that
of the build's ``final.odb``, so every pair of folders is one layout. The
first full pass (``pass1``) has no sign-off of the top, whose flow stopped
at global route. Its channel's kept sign-off is the same as
``<pass1_build>/signoff/ddc_channel``.

The worst movement of any group from each stage to sign-off (ns, the
group in brackets, excluded rows after the slash):

.. list-table::
   :header-rows: 1

   * - stage, side
     - pass1 channel
     - pass1_clean channel
     - pass1_clean top
     - pass2 channel
     - pass2 top
     - trial channel
   * - place setup
     - -0.393 (clk_sample)
     - +0.148 / -1.235
     - -2.041 (path delay)
     - +0.215 / -1.099
     - -1.672 (path delay)
     - +0.248
   * - place hold
     - -0.436 (asynchronous)
     - -0.206
     - -0.041 / -3.013
     - -0.194
     - -0.080
     - -0.395
   * - cts setup
     - -0.559
     - +0.039 / -1.096
     - -0.665 (clk_sample)
     - +0.106 / -0.960
     - -0.299
     - +0.216
   * - cts hold
     - -0.299 (asynchronous)
     - -0.109
     - +0.001 / -3.013
     - -0.097
     - -0.038
     - -0.150
   * - global_route setup
     - -0.250
     - +0.070 / -1.015
     - -1.021 (path delay)
     - +0.137 / -0.879
     - -0.612
     - +0.252
   * - global_route hold
     - -0.234 (asynchronous)
     - +0.060
     - +0.042 / -2.600
     - +0.060
     - +0.159
     - -0.021
   * - detail_route setup
     - -0.411 (clk_sample)
     - -0.190
     - -0.315
     - -0.031
     - +0.009
     - +0.137
   * - detail_route hold
     - -0.048 (asynchronous)
     - +0.024
     - -0.001 / -2.961
     - +0.023
     - +0.017
     - +0.012

The excluded rows are the channel's ``clk_sample`` setup of
``pass1_clean`` and ``pass2`` before the ECO, and the top's ``clk_sample``
hold of ``pass1_clean``, for the causes given in Project checks. The
final stage of the second pass read -1.336 ns and sign-off -1.084 ns, so
that channel gained 0.252 ns from the final stage. Its loss lies before
it, in the ECO round (-0.806 to -1.336 ns), which is why only the stages
before the ECO are excluded. With the round's own loss taken off (0.530
ns in the second pass, 0.749 ns in the first from a clean checkout) the
channel's excluded rows read -0.569, -0.430 and -0.349 ns, and -0.486,
-0.347 and -0.266 ns, all within the margins. The top's worst
``clk_sample`` hold path at sign-off in ``pass1_clean`` runs from
``scan_lockup1`` to ``acq_data[5]`` (-2.963 ns at slow), and the next one
reads +0.015 ns at fast.

.. list-table:: Margins (ns), before and after
   :header-rows: 1

   * - stage
     - setup before
     - setup now
     - hold before
     - hold now
   * - ``place``
     - 0.50
     - 2.15
     - 0.30
     - 0.55
   * - ``cts``
     - 0.30
     - 0.80
     - 0.10
     - 0.40
   * - ``global_route``
     - 0.20
     - 1.15
     - 0.05
     - 0.35
   * - ``detail_route``
     - 0.10
     - 0.55
     - 0.03
     - 0.15

The repair margins of Physical design flow (section Stage margins) are
these figures. The flow still repairs setup to 0.0 ns and hold to
0.05 ns at every stage and the ECO's setup to 0.15 ns. At placement,
2.15 ns of setup on every path is far more than the ``clk_sample`` paths
need (0.694 ns of loss at most). It is set by the top's ``scan_out`` paths,
and no run has yet repaired to it.

``stage_margins.py`` with the new table on the second full pass, as
``make check-margins`` runs it (``--final
<pass2>/build/signoff/LEVEL/timing`` and the stage folders of
``<pass2>/build/LEVEL``)::

    FAIL  stage margins ddc_channel cts clk_sample setup: stage -0.124 ns, margin 0.800 ns, sign-off -1.084 ns (floor -0.924 ns)
    PASS  stage margins ddc_channel global_route clk_sample setup: stage -0.205 ns, margin 1.150 ns, sign-off -1.084 ns (floor -1.355 ns)
    PASS  stage margins ddc_top place path setup: stage 1.923 ns, margin 2.150 ns, sign-off 0.251 ns (floor -0.227 ns)
    PASS  stage margins ddc_top global_route path setup: stage 0.863 ns, margin 1.150 ns, sign-off 0.251 ns (floor -0.287 ns)

.. list-table::
   :header-rows: 1

   * - level
     - failed, margins before
     - failed, margins now
   * - ``ddc_channel``
     - 3 of 16 (``clk_sample`` setup at place, cts, global_route)
     - 1 of 16 (``clk_sample`` setup at cts)
   * - ``ddc_top``
     - 3 of 28 (path delay setup at place and global_route, asynchronous
       setup at global_route)
     - 0 of 28

The remaining failure is the ECO's loss of the second pass, which is not
counted. Note that the second pass is one of the runs that the margins
come from, so its other rows pass by construction.

The bad input of ``make check-cases`` for this check
(``tests/cases/checks/stage_margins``, sign-off 0.80 ns below placement)
now passes, since the placement margin is 2.15 ns. A copy whose sign-off
setup reads -1.900 ns (2.32 ns below placement) fails::

    FAIL  stage margins case place clk_sample setup: stage 0.420 ns, margin 2.150 ns, sign-off -1.900 ns (floor -1.730 ns)

Second rehearsal
----------------

The second rehearsal (a clean ``make THREADS=8 signoff`` of commit
1e1fa30, Sign-off runs, Second rehearsal) failed one row of the check
with the table above: the top's ``clk_reg`` setup at placement (stage
8.903 ns, sign-off 7.291 ns, floor 8.103 ns). Its worst path runs from
``reg_req`` to ``u_reg_port.held_wdata[21]``. From the clock tree on,
hold repair meets the shift mode's earlier inputs at the register port,
and on that path its delay cells ``hold18309`` and ``hold18279``
(``sg13g2_dlygate4sd3_1``) read 0.814 and 0.653 ns at slow in sign-off.
The placement stage has neither the tree nor that repair.

The folders of the earlier runs are no longer on the build machine, so the
rehearsal was added with ``--previous`` (earlier margins kept where
larger), from the working tree of the change, with ``<rehearsal2>`` for the
rehearsal's clean clone::

    python3 flow/checks/derive_margins.py --previous doc/checks.rst \
      --run rehearsal2 ddc_channel <rehearsal2>/build/ddc_channel <rehearsal2>/build/signoff/ddc_channel/timing \
      --run rehearsal2 ddc_top <rehearsal2>/build/ddc_top <rehearsal2>/build/signoff/ddc_top/timing

.. list-table:: The rehearsal's worst counted movement (ns)
   :header-rows: 1

   * - stage, side
     - channel
     - top
   * - place setup
     - -0.040 (clk_sample)
     - -1.612 (clk_reg)
   * - place hold
     - -0.457 (asynchronous)
     - -0.033 (clk_sample)
   * - cts setup
     - +0.000 (clk_sample)
     - +0.029 (clk_sample)
   * - cts hold
     - -0.090 (asynchronous)
     - -0.039 (clk_sample)
   * - global_route setup
     - -0.021 (asynchronous)
     - -0.025 (clk_reg)
   * - global_route hold
     - -0.072 (asynchronous)
     - -0.012 (clk_reg)
   * - detail_route setup
     - +0.067 (clk_sample)
     - -0.024 (clk_sample)
   * - detail_route hold
     - -0.121 (asynchronous)
     - -0.001 (asynchronous)

Three margins of the check's table grow: placement setup 0.80 to 1.75 ns,
placement hold 0.55 to 0.60 ns and detailed-route hold 0.15 to 0.25 ns.
The ``clk_reg`` loss is left out of the repair margins, since repair at
placement cannot act on delay that is added later; without it the top's
placement margin from the rehearsal reads 0.35 ns, and every repair margin
from the rehearsal is below the one that the Makefile keeps. With the new
table ``stage_margins.py`` passes 16 of 16 rows at the channel and 28 of 28
at the top of the rehearsal, which is one of the runs that the margins
come from. The bad input of ``make check-cases`` (placement 0.420 ns) now
reads -1.900 ns at sign-off, since -0.900 ns lies within the new
placement margin::

    FAIL  stage margins case place clk_sample setup: stage 0.420 ns, margin 1.750 ns, sign-off -1.900 ns (floor -1.330 ns)

Starting utilization
--------------------

The targets checker now holds the channel's floorplan with its scan cells
(``3_scan.odb``) to 52%, between 51.5% and 52.5%, in place of holding the
database that it checks to 51% to 56%. It also fails when that floorplan
has another die or core than the checked database. ``2_floorplan.odb``
is not the right database, because its flops are not yet scan flops: on
the second pass it reads 48.26%.

.. list-table::
   :header-rows: 1

   * - run
     - channel, ``3_scan``
     - channel, final
     - top, ``3_scan``
     - top, final
   * - first full pass
     - 51.93%
     - 59.30%
     -
     -
   * - first full pass from a clean checkout
     - 51.95%
     - 59.16%
     - 51.95%
     - 52.82%
   * - second full pass
     - 51.95%
     - 59.15%
     - 51.95%
     - 52.84%
   * - trial of 7319f61
     - 51.95%
     - 59.17%
     -
     -

``check_targets.py`` on the second pass's final channel (``--floorplan``,
``--outline`` and ``--layers`` from the same build)::

    PASS  utilization: floorplan 51.95% of the core (610411 um2 cells, 285338 um2 macros), plan 52%; 59.15% in final.odb
    targets: 7 of 7 checks passed on <pass2>/build/ddc_channel/final.odb

On ``5_global_place.odb`` of the same build, as CI runs it, 7 of 7 pass
(53.45% in the placed database). Every bad variant under
``tests/cases/targets`` fails on that database as it must, the new
``floorplan_overfull.json`` among them (20,000 um2 of ``sg13g2_buf_16``
added to the floorplan)::

    PASS  utilization before the edit: floorplan 51.95% of the core (610411 um2 cells, 285338 um2 macros), plan 52%; 53.45% in 5_global_place.odb
    FAIL  utilization after floorplan_cells: floorplan 53.11% of the core (630415 um2 cells, 285338 um2 macros), plan 52%, outside 51.5% to 52.5%

Utilization growth
------------------

``utilization_growth.py --build <pass2>/build/LEVEL`` reads
every stage database from ``3_scan`` to ``final`` and assigns each new,
removed or resized cell to a cause by its name and master. Timing repair
holds every buffer and resizing of ``repair_design`` and ``repair_timing``,
the port buffers and the spine buffers. The ECO row holds everything that
the ECO changed, its hold buffers and diodes included.

.. list-table:: Second full pass, points of utilization
   :header-rows: 1

   * - cause
     - ``ddc_channel``
     - ``ddc_top``
   * - floorplan with scan cells
     - 51.95
     - 51.95
   * - clock tree buffers
     - +3.32 (57,252 um2)
     - +0.26 (36,542 um2)
   * - timing repair
     - +2.08 (35,791 um2)
     - +0.38 (54,301 um2)
   * - hold buffers
     - +0.69 (11,888 um2)
     - +0.12 (16,705 um2)
   * - tie cells
     - +1.00 (17,215 um2)
     - +0.05 (6,822 um2)
   * - antenna diodes
     - +0.04 (691 um2)
     - +0.06 (8,829 um2)
   * - ECO
     - +0.08 (1,377 um2)
     - +0.02 (2,529 um2)
   * - final
     - 59.15
     - 52.84
   * - fill, not counted
     - 32.92
     - 45.70

Of the channel's clock tree, 50,849 um2 are its 1,121 buffers, every one
an ``sg13g2_buf_16`` (45.4 um2), and 6,403 um2 its 393 dummy loads. Of its
timing repair, 1.50 points come from global placement (2,897 ``place``
and 479 ``fanout`` buffers). The tie cells are ``repair_tie_fanout``'s,
one for each tied pin: 1,742 at flops (``RESET_B`` of flops without a
reset) and 634 at SRAM pins. The top grows little because its channels
count as macros.

By stage, channel::

    stage               cells um2   macros um2     fill um2  utilization
    3_scan                610,411      285,338            0       51.95%
    5_global_place        636,296      285,338            0       53.45%
    6_place               664,838      285,338            0       55.11%
    7_cts                 726,698      285,338            0       58.69%
    8_global_route        733,063      285,338            0       59.06%
    9_detail_route        733,248      285,338      569,043       59.07%
    9_eco                 734,625      285,338      567,666       59.15%
    final                 734,625      285,338      567,666       59.15%

and top::

    3_scan                192,691    7,137,995            0       51.95%
    5_global_place        239,426    7,137,995            0       52.28%
    6_place               266,200    7,137,995            0       52.47%
    7_cts                 307,091    7,137,995            0       52.76%
    8_global_route        314,227    7,137,995            0       52.81%
    9_detail_route        315,920    7,137,995    6,451,734       52.82%
    9_eco                 318,449    7,137,995    6,449,205       52.84%
    final                 318,449    7,137,995    6,449,205       52.84%

Not run
-------

No flow ran with the new margins, so what they cost in area and run time
is not known. ``make check-cases`` and CI were not run. The targets
checker holds the channel only, and the top's starting utilization above
comes from ``utilization_growth.py``.

Fourth rehearsal
----------------

The fourth rehearsal (a clean ``make THREADS=8 signoff`` of commit
d1f0fd6, Sign-off runs, Fourth rehearsal) failed one row of the check
with the table above, the same row as the second rehearsal: the top's
``clk_reg`` setup at placement (stage 9.072 ns, sign-off 6.752 ns, floor
7.322 ns). Its worst path at sign-off runs from ``reg_req`` to
``u_reg_port.held_wdata[4]``, and the delay cells of the shift-mode hold
repair on it, ``hold17941``, ``hold17666`` and ``hold17648``
(``sg13g2_dlygate4sd3_1``), read 0.680, 0.847 and 0.649 ns at slow. The
placement stage's worst path of the group, to
``u_reg_port.held_wdata[15]``, has none of them. The loss is left out of
the repair margins, as the second rehearsal's is.

The rehearsal was added with ``--previous``, from the working tree of
the change, with ``<rehearsal4>`` for the rehearsal's clean clone::

    python3 flow/checks/derive_margins.py --previous doc/checks.rst --detail \
      --run rehearsal4 ddc_channel <rehearsal4>/build/ddc_channel <rehearsal4>/build/signoff/ddc_channel/timing \
      --run rehearsal4 ddc_top <rehearsal4>/build/ddc_top <rehearsal4>/build/signoff/ddc_top/timing

.. list-table:: The fourth rehearsal's worst counted movement (ns)
   :header-rows: 1

   * - stage, side
     - channel
     - top
   * - place setup
     - -0.063 (clk_sample)
     - -2.320 (clk_reg)
   * - place hold
     - -0.443 (asynchronous)
     - -0.026 (asynchronous)
   * - cts setup
     - -0.023 (clk_sample)
     - -0.349 (clk_reg)
   * - cts hold
     - -0.073 (asynchronous)
     - -0.041 (asynchronous)
   * - global_route setup
     - +0.113 (clk_sample)
     - -0.637 (clk_reg)
   * - global_route hold
     - -0.070 (asynchronous)
     - -0.003 (clk_reg)
   * - detail_route setup
     - -0.003 (clk_sample)
     - -0.000 (asynchronous)
   * - detail_route hold
     - +0.000 (asynchronous)
     - -0.000 (clk_sample)

One margin of the check's table grows: placement setup 1.75 to 2.45 ns.
The repair margins that the script prints from this rehearsal alone are
0.20, 0.15, 0.10 and 0.15 ns at the channel and 0.25, 0.45, 0.75 and
0.15 ns at the top, each below the one that the Makefile keeps, so the
flow is unchanged. With the new table ``stage_margins.py`` passes 16 of
16 rows at the channel and 28 of 28 at the top of the rehearsal. The bad
input of ``make check-cases`` now reads -2.300 ns at sign-off, since
-1.900 ns lies within the new placement margin::

    FAIL  stage margins case place clk_sample setup: stage 0.420 ns, margin 2.450 ns, sign-off -2.300 ns (floor -2.030 ns)

Signing run of release 1.2
--------------------------

A table fitted on the run that it judges cannot fail that run. The fourth
rehearsal set the placement setup margin of 2.45 ns, and the fifth
rehearsal and release 1.2's signing run rebuilt its layout byte for byte,
so the table no longer counts it. Without it the table is the one printed
before the rehearsal was added (placement setup 1.75 ns from the second
rehearsal's 1.612 ns; every other margin unchanged), since that rehearsal
changed no other row. The runs' folders before the fourth rehearsal are
gone, so the table was not printed again. The repair margins of the
Makefile are unchanged.

With that table the first signing run of release 1.2 fails one row at the top
and one on the ECO, and passes every other::

    FAIL  stage margins ddc_top place clk_reg setup: stage 9.072 ns, margin 1.750 ns, sign-off 6.752 ns (floor 7.322 ns)
    FAIL  stage margins ddc_top place clk_reg setup: stage 9.072 ns, margin 1.750 ns, sign-off 6.707 ns (floor 7.322 ns)

The first line is release 1.1's top (43 of 44 rows with the channel's 16),
the second the ECO (27 of 28), both judged on release 1.1's stage reports.
On the signed ECO (Sign-off runs, Release 1.2: signing run) the ECO's row
reads sign-off 6.706 ns, and the other 27 rows pass.
The cause is the shift-hold delay cells on the register port's inputs, as
above. Both rows stand in ``signoff/pending``. The bad input of ``make
check-cases`` (-2.300 ns at sign-off) still fails with the table.
