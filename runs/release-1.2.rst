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
(0fa1114f) and revision B's (d7b8cb7a), which were built in the same clone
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

The ECO's and revision B's sign-offs were not run in this working window.
``make signoff`` signs off one level at a time, and the base's took
175 minutes, most of it the kit's extra front-end DRC deck. The run
was stopped once the base's pass file was written, so that ``make signoff``
in the same build resumes at the ECO.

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

Figures
-------

The table sets the base's figures beside release 1.1's. Those of the ECO
and revision B come from the trial sign-offs of the same layouts (runs
spares-01 and revb-01), which left out the DRC decks, coverage and the
mutant check.

============================== ============ ============ ============ ============ ============
Figure                         1.1 base     1.2 base     1.1 ECO      1.2 ECO      1.2 rev. B
============================== ============ ============ ============ ============ ============
Verdict                        PASS         PASS         PASS         trial        trial
Setup slack, slow (ns)         +0.603       +0.594       +0.338       +0.275       +0.275
Hold slack, fast (ns)          +0.072       +0.085       +0.097       +0.077       +0.077
Power, typical (mW)            30.96        30.94        31.68        31.68        31.68
Cell area (um2)                1,369,100    1,401,584    1,372,000    1,403,447    1,403,447
Placed standard cells          74,501       77,816       n/a          78,008       78,008
Static IR drop                 0.085%       0.084%       0.094%       0.093%       0.093%
Lines, branches covered        98.4, 96.1%  98.4, 96.1%  98.4, 96.1%  n/a          n/a
Mutants caught, control        97, 90%      100, 90%     97, 90%      n/a          n/a
Kit's extra DRC rules          clean        clean        not run      not run      not run
Sign-off time (min)            153          175          n/a          23.6 trial   25.3 trial
============================== ============ ============ ============ ============ ============

Not run
-------

* The ECO's and revision B's full sign-offs and the kit's extra DRC rules
  at those levels. ``make signoff`` in the release build resumes at the
  ECO.
* ``signoff run --release`` on the ECO's and revision B's configurations.
* The kit's density rules, at any level.
