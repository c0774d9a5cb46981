Density fill at both levels
===========================

The GDS of release 1.0 (commit e1245a8) has no fill, and its sign-off
checked no density rule. With ``density = true`` under ``[decks]``, the
channel's drc on the signing build failed::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

together with M1.j to M5.j, M3Fil.h to M5Fil.h and TM1.c. The top failed
in the same way, with AFil.g, M1.j to M5.j, TM1.c and TM2.c, and M1Fil.h
to M5Fil.h in 47 to 78 of its windows.

Cause
-----

The flow draws no fill. Filler cells cover the rows and count as cells,
so Activ can only be filled in the ring between die and core and in the
halos around the SRAMs and channels. The channel has no TopMetal2 of its
own. At the top, the top's TopMetal2 straps cross the channels and
TopMetal1 straps of the top's grid overlap the edges of channels 0 and 2,
so the channel's fill has to leave those places free.

Fix
---

``flow/scripts/fill.py`` runs in the ``final.gds`` rule after ``gds.py``.
It adds filler shapes on datatype 22 of Activ and Metal1 to TopMetal2 in
the level's top cell and leaves the database alone. Both sign-off
configurations set ``density = true``. The method, sizes and keep-outs
are in the flow manual (Physical design flow, Density fill).

A first channel fill kept its top metals 12 um from the die edge. The
top's TopMetal1 strap over channel 2 reaches 10.78 um in, which left 1.2
um to the channel's fill against the 3 um of TM1Fil.c, so the margin
became 14 um. A first top fill, on that earlier channel, used the full 4.5
um square on Metal1 to Metal3. Its own table read Metal2 at 56.9% over the
die, which is about 72% over the top's own area and close to the 75%
window limit, so the top now uses 3.5 um squares on those layers. Neither
first fill has a sign-off result. The channel's run on the first was
stopped once the strap was found.

Runs
----

All runs used the working tree on commit f450b70 with these changes, in
a copy of the signing build (``cp -a`` of the fourth full pass's
``build/``, commit e1245a8) as the build folder ``build/``, at 4 threads.
The top's drc and lvs wrote into a folder outside the build (``<out>``).

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
     - time
   * - channel GDS and fill
     - ``make LEVEL=ddc_channel THREADS=4 final``
     - ``final.gds`` 74.1 MB (56.7 MB before), 252,667 filler shapes
     - 3 min 28 s, of which fill 139 s
   * - top GDS and fill
     - ``make LEVEL=ddc_top THREADS=4 -o build/ddc_channel/11_abstract.lef final``
     - ``final.gds`` 229.4 MB (118.8 MB before), 1,430,404 filler shapes
     - 6 min 29 s, of which fill 311 s
   * - channel drc and lvs
     - ``signoff run signoff/ddc_channel.toml --only drc,lvs --out build/signoff/ddc_channel``
     - drc pass (3 of 3 items, 0 markers), lvs pass (11 of 11)
     - drc 474 s (density deck 317 s), lvs 368 s, 8 min in all
   * - top drc
     - ``signoff run signoff/ddc_top.toml --only drc --out <out>/top_drc``
     - drc pass (3 of 3 items, 0 markers)
     - 1,469 s (density deck 1,085 s), 24 min 32 s in all
   * - top lvs
     - ``signoff run signoff/ddc_top.toml --only lvs --out <out>/top_lvs``
     - lvs pass (11 of 11 items, no opens or shorts)
     - 653 s

Each rule reran only the ``final.gds`` recipe, since ``fill.py`` is a
prerequisite of that rule alone. ``final.tcl`` wrote ``final.odb``,
``final.def`` and ``final.v`` identical to the signing build's at both
levels. The new channel GDS dates the channel abstract, and through it
the top's floorplan, so ``-o`` kept the routed abstract as it was. Its
content comes from ``final.odb``, which the fill does not change.

Before the fill, the runs with the density rules on the signing build's
GDS took 629 s of drc at the channel (density deck 444 s) and 3,312 s at
the top (density deck 2,848 s). The machine was shared with other jobs
throughout, so these times are rough.

The densities below come from the density deck's table in each run,
``drc/density.log``.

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

The fill script's own table (``10_fill.log``) gives the deck's figures at
the channel, and at the top all but TopMetal1, which it reads 0.76 points
high because it counts the top's TopMetal1 over the channels' straps
twice.

Not run or not checked
----------------------

- Only drc and lvs were run. The fill adds shapes to the GDS only and
  leaves the database as signed, so timing, power and the other checks
  were not repeated. The extraction of ``final.tcl`` gave a
  ``final.spef`` that differs from the signing build's. That file is the
  flow's own estimate, and it reads ``rcx.rules`` through the copied
  ``build/kit/kit.tcl``, which names the signing build's kit folder.
- The kit's extra rules, which hold the smallest width and the space of
  filler shapes (AFil.a1, AFil.b, MnFil.a1, MnFil.b, TMnFil.a, TMnFil.b),
  were not run (``extra_rules = false``). The fill keeps them by
  construction, with 1.0 um widths and 0.5 um (3.1 um) spaces.
- ``fill.py`` is a date prerequisite of the ``final.gds`` rule, not part
  of the stage stamp, so an edit of it reruns that rule by date only.
- The channel's run in ``build/signoff/ddc_channel`` holds drc and lvs
  only, and replaced the signing build's full run in this copy.
- A full ``make signoff`` was not run. After any change of the channel's
  GDS it rebuilds the channel abstract and then the whole top from its
  floorplan.
