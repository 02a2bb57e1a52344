..
   ===========================================================================
   release-1.1.rst : release 1.1 of both levels
   ===========================================================================

==============================
release-1.1: both levels
==============================

Release 1.1 recovers the workload power of release 1.0 by clock gating and a
leaner clock tree, at the same function, outline and timing targets (run
power-02). ``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone
of commit 7713e86. It rebuilt the base design and the kit-update ECO from
synthesis to GDS, wrote both levels' hand-off views, passed the project's
own scripts on both levels, and then started the sign-off command on each
level's configuration side by side, with the kit's extra DRC rules. The
base design's final DEF is byte for byte that of the layout tried before
the release (MD5 e6d629c3), and so is the ECO's (afa2b41e).

.. image:: release-1.1.png
   :width: 100%

Verdicts of make signoff
------------------------

The base's sign-off passed. The ECO's sign-off process was stopped by the
system's out-of-memory handler about 27 minutes into the run, while both levels
ran their extra DRC decks, LVS and the register comparison at once on the
machine's 47 GB (the kernel's log: ``Out of memory: Killed process 10252
(python3) ... anon-rss:9190440kB``). ``make signoff`` therefore ended with
exit 2. In the same clone and build, the sign-off command was then run
again on the ECO's configuration in two parts: every check but drc (with
``--record``), and drc alone with its own output folder. The Makefile of
the release commit runs the two levels one after the other.

::

   make signoff, base:
   PASS  drc          3 of 3 items passed, 9151 s
   SIGNOFF PASS lingcod_agg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   ECO, every check but drc:
   SIGNOFF PARTIAL lingcod_agg_eco (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc

``record`` was not compared in these runs, because ``--record`` wrote their
figures to ``runs/signoff.csv``. The base's DRC with the kit's extra rules
took 153 minutes and found no marker. Its slowest decks were the extra
front-end rules (132 minutes) and the latch-up rules (94 minutes). The register comparison, which no
longer needs a ``[[retimed]]`` entry for the ring node's ``stage_valid``,
passed in a run of its own on the same layout:

::

   signoff run signoff/lingcod_agg.toml --only rtl --out build/rtl-11
   PASS  rtl          7 of 7 items passed, 599 s

The project's scripts all passed, each check with a bad-input case also
rejecting it: the cell check (both levels, hold buffers 2.28% and 2.47% of
cell area), the floorplan check (utilization 52.7%), scan flush through all
eight chains (both levels), the four-state reset simulation, the derived
views against the kit (wire capacitance x1.12000), macros and grid kept (8
macros, 69,024 supply shapes), and the hand-off check of both levels.

Verdicts of the release runs
----------------------------

The release commit f611389 adds to 7713e86 the figures that ``--record``
wrote, the records and documents, and a Makefile that runs the two levels'
sign-offs one after the other. In the same clone, updated to f611389, the
sign-off command was run with ``--release`` on both configurations, on the
same build. The first ECO run was again stopped by the system for lack of
memory, while both release runs and the ECO's extra DRC decks ran at once,
and was run again alone.

::

   signoff run signoff/lingcod_agg.toml --release:
   SIGNOFF PASS lingcod_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/lingcod_agg_eco.toml --release:
   SIGNOFF PASS lingcod_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs compared every main figure with the record and left out
the kit's extra DRC rules, as the sign-off does for a release of over 10,000
cells (``note: the kit's extra rules were not run: this is a release of over
10,000 cells``). The base's release run took 39 minutes, the
ECO's 34, run alone.

Figures
-------

The table below sets the main figures of release 1.1, from the sign-off runs
above, beside those of release 1.0 (run release-1.0).

=============================== ========== ========== ========== ==========
Figure                          1.0 base   1.0 ECO    1.1 base   1.1 ECO
=============================== ========== ========== ========== ==========
Setup slack, slow, func (ns)    +0.577     +0.387     +0.603     +0.338
Hold slack, fast, func (ns)     +0.071     +0.075     +0.072     +0.097
Power, typical, workload (mW)   62.6       63.4       31.0       31.7
Clock power (mW)                20.3       n/a        9.6        n/a
Static IR drop                  0.087%     0.096%     0.085%     0.094%
Cell area (mm2)                 1.374      1.375      1.369      1.372
Clock skew, latency (ns)        0.350,     0.356,     0.380,     0.385,
                                2.228      2.302      2.389      2.469
Hold buffers, share of area     0.52%      0.52%      2.28%      2.47%
Instances changed               n/a        85         n/a        369
Changed fraction                n/a        0.12%      n/a        0.50%
Lines, branches covered         98.3,      98.3,      98.4,      98.4,
                                97.5%      97.5%      96.1%      96.1%
Mutants caught, all, control    100, 95%   100, 95%   97, 90%    97, 90%
=============================== ========== ========== ========== ==========

The ECO's changed fraction divides by the new base's 74,501 standard-cell
instances. No margin was given away at the base, where setup rose by
0.026 ns and hold by 0.001 ns. Three figures moved the other way, each
for a reason:

* The ECO's setup slack fell from +0.387 to +0.338 ns. The updated kit
  cuts the new base's slack at the slow corner to about +0.16 ns in the
  router's view (release 1.0: +0.17), and the ECO repairs it to its own
  margin.
* Hold buffers grew from 0.52% to 2.28% of the cell area, and the skew at
  the slow corner from 0.350 to 0.380 ns, because the registers behind
  the gates and those on the taps arrive further apart. The limit is 8%.
* Branch coverage fell from 97.5% to 96.1%, and the mutant check now
  leaves three survivors, because the gating added per-entry branches
  that the locked testbench does not all reach (specification, section
  11).

What was not run
----------------

The ECO's DRC with the kit's extra rules was not completed. Its first run
ended with the ECO's sign-off, which the system stopped for lack of memory,
and its second run, started alone on the ECO's configuration with its own
output folder, was stopped 45 minutes in to keep the two release runs
within the machine's memory. At the base the same decks ran clean in 153
minutes. The kit's density rules are not run at either level. The
static drop feeds each level over the whole of its TopMetal1 straps, so it
is an estimate until the chip's grid sets the feed points. The 7-cycle
transmit read latency is checked by an RTL assertion, not at the ports.
No timing of the block inside the chip was run.
