..
   ===========================================================================
   release-1.2.rst : release 1.2 of three levels
   ===========================================================================

=================================
release-1.2: three levels
=================================

Release 1.2 puts spare cells into the base and adds revision B, a metal
change of the kit-update ECO on those spares (runs spares-01 and revb-01).
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` was started in a fresh
clone of the release commit b50c900. It rebuilt the base from synthesis to
GDS, passed the base's project scripts and ran the sign-off command on the
base's configuration, with the kit's extra DRC rules. Its final DEF is byte
for byte that of the trial layout (MD5 350445b0), and so are the ECO's
(0fa11146) and revision B's (d7b8cb7a), which were built in the same clone
while the base's sign-off ran.

.. image:: spares-01.png
   :width: 100%

Verdicts of make signoff
------------------------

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
on the same parent and is the release commit of 1.2 as kept. The release build was moved to it in
place, and ``make signoff-revb`` was run next, since revision B had not
yet had a full sign-off; the ECO's sign-off is to be run again after it.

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

Verdict of the release run
--------------------------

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

It is to be run again once the ECO's level has passed. A release run
follows its level's recording run, and no other run goes beside a level.

Figures
-------

The table sets the figures of release 1.2's levels beside release 1.1's.
The ECO's come from its sign-off in the release build (at b50c900, with
the drc check timed out); setup, hold and power are those of the trial
spares-01 too, byte for byte the same layout. Revision B's come from its
sign-off in the release build (at 1370c9f, the same files as edfb271).

============================== ============ ============ ============ ============ ============
Figure                         1.1 base     1.2 base     1.1 ECO      1.2 ECO      1.2 rev. B
============================== ============ ============ ============ ============ ============
Verdict                        PASS         PASS         PASS         FAIL (drc    PASS
                                                                      time-out)
Setup slack, slow (ns)         +0.603       +0.594       +0.338       +0.275       +0.275
Hold slack, fast (ns)          +0.072       +0.085       +0.097       +0.077       +0.077
Power, typical (mW)            30.96        30.94        31.68        31.68        31.68
Cell area (um2)                1,369,100    1,401,584    1,372,000    1,403,447    1,403,447
Placed standard cells          74,501       77,816       n/a          78,008       78,008
Static IR drop                 0.085%       0.084%       0.094%       0.093%       0.093%
Lines, branches covered        98.4, 96.1%  98.4, 96.1%  98.4, 96.1%  98.4, 96.1%  98.4, 96.1%
Mutants caught, control        97, 90%      100, 90%     97, 90%      100, 90%     100, 90%
Kit's extra DRC rules          clean        clean        not run      timed out    clean
Sign-off time (min)            153          175          n/a          204          208
============================== ============ ============ ============ ============ ============

Not run
-------

* The ECO's full sign-off to its end: its extra front-end DRC deck timed
  out. It runs again with the doubled time-out.
* ``signoff run --release`` on the ECO's (after its level passes) and
  revision B's configurations.
* The kit's density rules, at any level.
