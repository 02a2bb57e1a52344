..
   ===========================================================================
   release-1.2.rst : release 1.2 of three levels
   ===========================================================================

=================================
release-1.2: three levels
=================================

Release 1.2 puts spare cells into the base and adds revision B, a metal
change of the kit-update ECO on those spares (runs spares-01 and revb-01).
Its release commit is edfb271. It was signed off in two builds, each a
fresh clone with ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (or a
level's own target), one level at a time:

* The first build began at b50c900. The base passed there, and its
  ``--release`` run too. The ECO's sign-off failed on a DRC deck's
  time-out, which led to the release commit: b50c900 with every time-out
  of the ECO's and revision B's configurations doubled. Revision B then
  passed in the same build, at that change.
* The second build, a fresh clone of edfb271, brought the ECO, then the
  base and revision B, to SIGNOFF PASS, all three from ``make`` on one
  build, with ``--release`` runs of the ECO and revision B between them.

In both builds the final DEFs are byte for byte those of the trial layouts
(MD5 350445b0 for the base, 0fa11146 for the ECO and d7b8cb7a for
revision B).

.. image:: spares-01.png
   :width: 100%

First release build
-------------------

The base's sign-off passed, with the kit's extra DRC rules, in 175.3
minutes and with a peak of 23.9 GB in use on the machine (``flow/measure.sh``).
Its DRC took 10,502 seconds and found no marker. The slowest deck was the
extra front-end rules (02:18 to 04:55), 2.5 hours where release 1.1's base
took 2.2, since the base now holds 3,064 more cells. The mutant check found
two survivors, 90 and 103 (design specification, section 13).

::

   PASS  coverage     3 of 3 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 1232 s
           note: survivor 90 (control): rtl/tx_distributor.sv:400: ...
           note: survivor 103 (control): rtl/tx_distributor.sv:347: ...
   PASS  lvs          11 of 11 items passed, 1847 s
   PASS  drc          3 of 3 items passed, 10502 s
           note: density was not checked
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lingcod_agg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run was stopped once the base's pass file was written, and ``make
signoff`` in the same build was started again the next day. It resumed at
the ECO, as the pass files and stamps allow, with nothing rebuilt.

The ECO's sign-off ended with SIGNOFF FAIL: the kit's extra front-end DRC
deck had not finished when its 180-minute time-out ran out, and the drc
check reported an error. The other 29 checks passed, among them coverage
(98.4% of lines, 96.1% of branches), the mutant check (100%, control 90%,
survivors 90 and 103 as at the base), LVS, equivalence and the frozen
layout against the base. The level took 204.0 minutes. The other
extra decks were up to 17% slower than at the base, and for the
last 41 minutes of the front-end deck a ``signoff run --release`` of the
ECO ran beside it (below), which slowed it further; at the base the same
deck took 157 minutes alone. The machine's peak, 34.6 GB, came while
both ran; the level alone peaked at 21.4 GB (memory sampled every 30
seconds in a separate log).

::

   PASS  coverage     3 of 3 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 1483 s
           note: survivor 90 (control): rtl/tx_distributor.sv:400: ...
           note: survivor 103 (control): rtl/tx_distributor.sv:347: ...
   PASS  lvs          11 of 11 items passed, 2242 s
   ERROR drc          2 of 3 items passed, 12214 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); ...
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lingcod_agg_eco (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record

The deck's time at this size, about 2.6 hours single-core, lies too close
to the default time-out. Commit 1370c9f, on top of b50c900, sets
``patience = 2`` in the ECO's and revision B's configurations, which
doubles every time-out of those two levels and changes nothing else. No
input of the base level changed, so the base's pass stands, and the
release commit of 1.2 is 1370c9f. That commit was not kept in the
repository's history; edfb271 makes the same change to the same two files
on the same parent and is the release commit of 1.2 as kept. The first build was moved to it
in place, and ``make signoff-revb`` was run next, since revision B had
not yet had a full sign-off. The ECO's sign-off ran again in the second
build.

Revision B's sign-off at 1370c9f passed, with the kit's extra DRC rules,
in 208.2 minutes, alone on the machine, with a peak of 21.8 GB. Its
project scripts passed first, with nothing rebuilt. Its DRC took 12,470
seconds and found no marker; the extra front-end deck ran from 09:56 to
12:59, about 183 minutes, past the default time-out that the ECO met, and
within the doubled one. The patched testbench on the patched RTL covered
98.4% of lines and 96.1% of branches, and the mutant check caught 100%
(control 90%), with the same two survivors, 90 and 103.

::

   PASS  coverage     3 of 3 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  frozen       5 of 5 items passed, 960 s
   PASS  lvs          11 of 11 items passed, 2299 s
   PASS  drc          3 of 3 items passed, 12470 s
           note: density was not checked
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lingcod_agg_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The project's scripts of the base all passed, each check with a bad-input
case also rejecting it: the cell check (hold buffers 1.96% of cell area,
no banned cell), the floorplan check (utilization 53.4%, 8 chains of 1,428
or 1,429 flops), scan flush through all eight chains, the four-state reset
simulation, the spare check (2,419 spares, 100.2 um at most) and the
hand-off check of the base's views.

Release runs of the first build
-------------------------------

In the same clone and build, once the base had passed, the sign-off command
was run with ``--release`` on the base's configuration, with its own output
folder. It passed in 36.3 minutes (18.6 GB peak), the kit's extra DRC rules left out as the
release bar allows for a block of this size:

::

   signoff run signoff/lingcod_agg.toml --release --out build/signoff/release-base
   PASS  drc          3 of 3 items passed, 2161 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lingcod_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's ``--release`` run at b50c900, started early beside the last
hour of the ECO's level as said above, passed 30 checks, the DRC decks
that a release runs among them (2,432 s), and failed only ``record``: the
ECO's figures in ``runs/signoff.csv`` were still those of release 1.1,
since the level that records them had not finished yet.

::

   signoff run signoff/lingcod_agg_eco.toml --release --out build/signoff/release-eco
   PASS  drc          3 of 3 items passed, 2432 s
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 1.4034e+06, recorded as 1.3722e+06 (within 2.74e+04)
           fail changed_instance_fraction: 0.0029814, recorded as 0.004953 (within 9.91e-05)
   SIGNOFF FAIL lingcod_agg_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

It passed in the second build, after the ECO's level. A release run
follows its level's recording run, and no other run goes beside a level.

Second release build
--------------------

A fresh clone of edfb271 was built with ``make signoff-eco
SIGNOFF_FLAGS=--record THREADS=8``, since the ECO was the level still to
pass. It rebuilt the base and the ECO from synthesis (a few minutes; the
flow's stages are quick, the sign-off's DRC decks are not), passed the
ECO's project scripts, among them ``make eco-timing`` with the register
read paths at +1.178 ns at the updated slow corner (``reg_rdata[5]``), and
ran the ECO's sign-off. It passed, with the kit's extra DRC rules, in 97.8
minutes alone on the machine, with a peak of 21.2 GB. Its DRC took 5,852
seconds and found no marker; the extra front-end deck ran from 13:31 to
14:58, 87 minutes, where the same deck had taken 157 to 183 minutes in the
first build. Nothing else in the run changed: its figures in
``runs/signoff.csv`` are those that the first build's failed run had
recorded, digit for digit.

::

   make signoff-eco SIGNOFF_FLAGS=--record THREADS=8
   PASS  coverage     3 of 3 items passed, 321 s
   PASS  frozen       6 of 6 items passed, 462 s
   PASS  mutants      2 of 2 items passed, 722 s
           note: survivor 90 (control): rtl/tx_distributor.sv:400: ...
           note: survivor 103 (control): rtl/tx_distributor.sv:347: ...
   PASS  lvs          11 of 11 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 5852 s
           note: density was not checked
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lingcod_agg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B's layout was built next in the same build (``make revb-gds
revb-views``, 1.3 minutes), and the release runs of the ECO and of revision
B were run side by side, with ``runs/signoff.csv`` holding the figures that
the two levels had recorded. Both passed, in 27.5 minutes each, with a peak
of 40.3 GB for the two together; the ECO's run was the first with its own
recorded figures to compare:

::

   signoff run signoff/lingcod_agg_eco.toml --release --out build/signoff/release-eco
   PASS  frozen       6 of 6 items passed, 751 s
   PASS  drc          3 of 3 items passed, 1633 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lingcod_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/lingcod_agg_revb.toml --release --out build/signoff/release-revb
   PASS  frozen       5 of 5 items passed, 602 s
   PASS  drc          3 of 3 items passed, 1627 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lingcod_agg_revb: 31 passed; not applicable: rebuilt, levels, faults

Then ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in the same
build. It drew the base's GDS, views and clock reports, which the ECO's
target had not needed, passed the base's project scripts and signed off
the base: SIGNOFF PASS, 29 passed, in 97.4 minutes with a peak of 20.5 GB.
Its DRC took 5,830 seconds and found no marker (extra front-end deck 15:47
to 17:16, 89 minutes); its coverage and mutant figures were those of the
first build, and its recorded figures are the same. ``make`` then found the
ECO's pass file up to date and rebuilt nothing for it, and went on to
revision B.

::

   make signoff SIGNOFF_FLAGS=--record THREADS=8
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  mutants      2 of 2 items passed, 682 s
   PASS  lvs          11 of 11 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 5830 s
           note: density was not checked
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lingcod_agg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B's project scripts passed next (``make revb-timing`` with
``reg_rdata[0]`` at +1.346 ns and ``reg_error`` at +1.990 ns at the
updated slow corner, the wiring comparison with 13 nets rerouted and every
other net's wiring held, the kept check, scan flush, the cell, spare and
hand-off checks), and its sign-off passed: SIGNOFF PASS, 30 passed, in 94
minutes with a peak of 22.7 GB. Its DRC took 5,648 seconds and found no
marker (extra front-end deck 17:27 to 18:52, 85 minutes). With it, ``make
signoff`` ended with all three pass files written in one build of the
release commit.

::

   make signoff (continued): revision B
   PASS  frozen       5 of 5 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  lvs          11 of 11 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 5648 s
           note: density was not checked
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lingcod_agg_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Figures
-------

The table sets the figures of release 1.2's levels beside release 1.1's.
Those of 1.2 come from the second build at edfb271; the first build's
figures were the same at every level. Sign-off times are those of each
level's run alone in each build (first build, second build).

============================== ============ ============ ============ ============ ============
Figure                         1.1 base     1.2 base     1.1 ECO      1.2 ECO      1.2 rev. B
============================== ============ ============ ============ ============ ============
Verdict                        PASS         PASS         PASS         PASS         PASS
Setup slack, slow (ns)         +0.603       +0.594       +0.338       +0.275       +0.275
Hold slack, fast (ns)          +0.072       +0.085       +0.097       +0.077       +0.077
Power, typical (mW)            30.96        30.94        31.68        31.68        31.68
Cell area (um2)                1,369,100    1,401,584    1,372,000    1,403,447    1,403,447
Placed standard cells          74,501       77,816       n/a          78,008       78,008
Static IR drop                 0.085%       0.084%       0.094%       0.093%       0.093%
Lines, branches covered        98.4, 96.1%  98.4, 96.1%  98.4, 96.1%  98.4, 96.1%  98.4, 96.1%
Mutants caught, control        97, 90%      100, 90%     97, 90%      100, 90%     100, 90%
Kit's extra DRC rules          clean        clean        not run      clean        clean
Sign-off time (min)            153          175, 97      n/a          FAIL, 98     208, 94
Peak memory (GB)               not measured 23.9, 20.5   not measured 21.4, 21.2   21.8, 22.7
============================== ============ ============ ============ ============ ============

Not run
-------

* ``signoff run --release`` on the base's configuration in the second
  build. It ran in the first, at b50c900, whose base inputs are those of
  edfb271, and passed.
* The kit's density rules, at any level.
