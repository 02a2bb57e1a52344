..
   ===========================================================================
   release-1.0.rst : release 1.0 of both levels
   ===========================================================================

==============================
release-1.0: both levels
==============================

Release 1.0 is commit da98ec4. ``make signoff`` was run in a fresh clone of
it: it rebuilt the base design and the kit-update ECO from synthesis to GDS,
wrote both levels' hand-off views, ran the project's own scripts on both
levels, and then the sign-off command on each level's configuration, in 53
minutes. The sign-off command was then run with ``--release`` on both
configurations, on the same build. Both final DEFs are byte for byte those
of signoff-05 (base) and eco-02 (ECO).

.. image:: release-1.0.png
   :width: 100%

Verdicts
--------

The four verdict lines are:

::

   make signoff:
   SIGNOFF PASS lingcod_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lingcod_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run --release:
   SIGNOFF PASS lingcod_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lingcod_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs took 62 and 69 minutes side by side, and left out the
kit's extra DRC rules, as the sign-off does for a release of over 10,000
cells. The project's scripts all passed, each check with a bad-input case also
rejecting it: the cell check (both levels), the floorplan and scan check,
scan flush through all eight chains (both levels), the four-state reset
simulation, the derived views against the kit (wire capacitance x1.12000),
macros and grid kept (8 macros, 69,024 supply shapes), and the hand-off
check of both levels (abstract against the layout, every port's arcs, models
within 5.2 ps of flat timing).

Figures
-------

The table below gives the main figures of the release, from the sign-off
runs of ``make signoff``.

=============================== ============== ==============
Figure                          Base           ECO
=============================== ============== ==============
Kit                             installed      updated
Setup slack, slow, func         +0.577 ns      +0.387 ns
Hold slack, fast, func          +0.071 ns      +0.075 ns
Power, typical, workload        62.6 mW        63.4 mW
Static IR drop                  0.087%         0.096%
Cell area                       1.374 mm2      1.375 mm2
Instances changed               n/a            85 (0.12%)
DRC, LVS, antennas, routing     clean          clean
Mutants caught, all, control    100%, 95%      100%, 95%
Lines, branches covered         98.3%, 97.5%   98.3%, 97.5%
=============================== ============== ==============

What was not run
----------------

The kit's extra DRC rules and density checks are not run at either level;
the sign-off leaves the extra rules out of a release of over 10,000 cells.
The static drop feeds each level over the whole of its TopMetal1 straps, so
it is an estimate until the chip's grid sets the feed points. The 7-cycle
transmit read latency is checked by an RTL assertion and a unit test, not at
the ports. No timing of the block inside the chip was run.
