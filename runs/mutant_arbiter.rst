Bank arbiter mutant
===================

At LANES = 2 both bands share one lane pair, and ``ddc_bank_arbiter``
grants it by job, round-robin between the bands (Specification, section
Filter bank). The register ``last_band`` takes the granted band at each
grant and holds it otherwise. The channel's last release run kept one
survivor in the mutants check, and the check's own bounded proof did not
decide it::

    36,all,survived,,rtl/ddc_bank_arbiter.sv:30: u_bank.u_arbiter.g_shared.last_band inverted

Cause
-----

The mutation inverts the register's output wherever it is read, and that
includes its own hold path. The register therefore toggles in every cycle
without a grant, and right after a grant it reads as the band that was not
granted. When both bands are ready, the mutant gives the turn to the other
band only if the previous grant was an even number of cycles earlier. A
stage-1 job takes 24 cycles and a stage-2 job 48, and the next grant is made
in a job's last tap cycle. Back-to-back grants are therefore 24 or 48 cycles
apart, and there the mutant grants exactly as the RTL does. It repeats the
last band only at a tie that comes after an idle stretch of odd length.

At such a tie the other band waits for one job, which the rule still
allows. The earlier cases check output values, sample numbers and flags,
not the cycle of each output, and at R = 64 one extra job drops no input.
The promise that a flooding band cannot make the other drop inputs cannot
tell the mutant either. Band 0 was run at R = 8, 16 and 24 against band 1
at odd rate codes from 47 to 63 (R = 48 to 64), with eight apply offsets
and 12,000 cycles each, on the RTL and on the command's mutated netlist.
Band 1 lost no input in any of the 216 runs, although the RTL met up to 23
such ties in a run. ``+test=starve`` and ``+test=overload1`` already check this
promise exactly, in both directions.

Fix
---

``+test=fairness`` tests the round-robin itself. Both bands run at the
reset rate (R = 64) from reset with their gates open and no apply, so each
job of one band is queued in the same cycle as the same job of the other.
Round-robin then keeps the order of the two bands' outputs of each sample.
Coefficient reads hold a band back for a cycle (Interface, section Where
requests meet). They are issued 67 cycles apart, so 256 reads land once in
every cycle of the 256-cycle job pattern. The case has two stages.

.. list-table::
   :header-rows: 1

   * - stage
     - reads of
     - order of the bands
   * - 1
     - the band that goes second
     - must not change
   * - 2
     - the band that goes first
     - must change exactly once, at the read that lands on the cycle in
       which both bands queue a job

Every output must also have its lost flag clear and a time 256 samples
after the band's previous output. The second output of a sample may come
at most 52 cycles after the first, one stage-2 job and its turnaround
(Interface, section Register port). The case runs about 37,400 cycles, and
``+test=fairness`` is added to the bench runs of the design description.

Runs
----

All runs are in a clone at commit cb058a1 with these changes uncommitted,
with the build folder ``build/``.
``signoff run signoff/ddc_channel.toml --only bench -j 4 --out
build/signoff_bench`` passed all 11 items in 9 s, with
``rtl_simulation_s`` at 0.372 s for the eight runs. The new run on the
RTL::

    fairness: band 1 first from time 511, edge 32933, stage 2
    fairness: 145 pairs, longest lag 49 cycles, order changes 0 0 1
    BENCH PASS

``signoff run signoff/ddc_channel.toml --only mutants -j 4 --out
build/signoff_mutants`` drew the same mutants as the release run, and the
new run caught mutant 36 (``mutants/runs/36.log``)::

    fairness: band 1 first from time 255, edge 1445, stage 1
    BENCH FAIL fairness edge 37351: order of the bands changed 6 times while the second band was held back
    BENCH FAIL fairness edge 37351: order of the bands changed 5 times while the first band was held back

.. list-table::
   :header-rows: 1

   * - figure
     - last release run
     - this run
   * - mutant 36
     - survived
     - caught by ``test=fairness``
   * - mutants, all
     - 29 of 30 (96.7%), 5 proved equivalent, 2 set aside
     - 30 of 30 (100%), 4 proved equivalent, 3 set aside
   * - mutants, control
     - 20 of 20
     - 20 of 20

The design and coverage checks passed with the new run
(``build/signoff_design``). Mutant 15 (``sum_first`` never reset) was set
aside by rule in this run, where the release run had proved it equivalent.

``signoff run signoff/ddc_channel.toml --release`` then ran on the
fourth rehearsal's build from the project checkout at commit 65c37ac, with
the lock compared. Gate-level simulation ran the new case on the
synthesized and the final netlist from every start, and the mutants check
caught mutant 36 on the release draw::

    PASS  gatesim      16 of 16 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 158 s
    36,all,caught,test=fairness,rtl/ddc_bank_arbiter.sv:30: u_bank.u_arbiter.g_shared.last_band inverted
    SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release draw proved 5 mutants equivalent (mutant 15 among them) and
caught 30 of 30, 100%.

Not checked
-----------

``signoff run`` refuses ``--release`` together with ``--only`` (``a release
runs every check: drop --only``), so the mutants check ran at the ordinary
bars on the same draw. In the clone gatesim did not run, because that build holds no
synthesized or final netlist; the release run above ran it. The clone's runs did not compare the lock of the specification's limits.
