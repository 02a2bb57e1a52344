..
   ===========================================================================
   signoff-05.rst : make signoff of both levels from a clean checkout
   ===========================================================================

=============================================================
signoff-05: make signoff of both levels from a clean checkout
=============================================================

``make signoff`` was run in a fresh clone of commit 2ec0b8e. It rebuilt the
base design from synthesis to GDS and its hand-off views, ran the kit-update
ECO on the base's final database with the views derived from the installed
kit, ran the project's own scripts on both levels, and then the sign-off
command on ``signoff/lingcod_agg.toml`` and ``signoff/lingcod_agg_eco.toml``.
The run took 76 minutes. The base's final DEF is byte for byte that of
signoff-04, and the ECO's that of eco-02.

.. image:: ../doc/lingcod_agg.png
   :width: 100%

Project scripts
---------------

All passed, each check that has a bad-input case also rejecting it:

::

   check_cells: passed                                  (base, 0.52% hold buffers)
   check-cells-fails: the check rejects tests/cases/bad_cells.v, as it must
   check_floorplan: all checks passed
   scan-sim: PASS, 3000 bits through each of 8 chains   (base and ECO netlists)
   scan-sim-fails: the bench rejects build/scan/broken/lingcod_agg.v, as it must
   xsim: PASS, no unknown control output in 50 cycles of each clock
   xsim-fails: the bench reports the unreset bb0_tx_valid, as it must
   check_cells: passed                                  (ECO, 0 banned, 0.52% hold buffers)
   check-kept: PASS, 8 macros and 69024 supply shapes as in the base
   check-kept-fails: the comparison rejects a moved macro and a lost strap, as it must
   pass  extraction capacitance  72170 nets, 928.629 pF against 829.133 pF, x1.12000
   check-views-fails: the check rejects the kit's own views, as it must

Sign-off verdicts
-----------------

::

   SIGNOFF PASS lingcod_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lingcod_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's record check compared its 20 figures with ``runs/signoff.csv``
and passed, as did the ECO's with the 19 figures that eco-02 recorded. The
ECO passes one check more than the base, since its frozen check applies.

Figures
-------

The table below gives the main figures of both levels.

=============================== ============== ==============
Figure                          Base           ECO
=============================== ============== ==============
Setup slack, slow, func         +0.577 ns      +0.387 ns
Hold slack, fast, func          +0.071 ns      +0.075 ns
Setup slack, slow, shift        +7.015 ns      +6.946 ns
Clock skew, latency             0.350, 2.228   0.356, 2.302
Port register skew              0.062 ns       0.082 ns
Clock slew at registers         53.7 ps        55.4 ps
Power, typical, workload        62.6 mW        63.4 mW
Static IR drop                  0.087%         0.096%
Cell area                       1.374 mm2      1.375 mm2
Instances changed               n/a            85 (0.12%)
DRC, LVS, antennas, routing     clean          clean
Mutants caught, all, control    100%, 95%      100%, 95%
Lines, branches covered         98.3%, 97.5%   98.3%, 97.5%
=============================== ============== ==============

The sign-off extracted the wire capacitance of the base's layout at each
updated corner as exactly 1.12 times that at the same corner of the
installed kit (``--only parasitics`` on the base's layout with the ECO's
configuration): 1,018.5 against 909.4 pF at the slow corner, 909.4 against
812.0 at the typical and 800.3 against 714.5 at the fast. The ECO's own
layout reads 0.2% less than that, since its rerouted nets are shorter.

Worst paths
-----------

The base's paths are those of signoff-04 and the ECO's those of eco-02, since
both layouts repeat: setup +0.577 ns from ``u_rx.u_lane0.state[1]`` to the
tracker's release gate (base) and +0.387 ns from ``u_bridge.reg_addr[1]`` to
``u_regs.reg_rdata[22]`` (ECO); hold +0.071 and +0.075 ns at the ring input
``ring_in_data[0]``; shift setup on the bridge crossing at +7.0 and +6.9 ns.
The records of signoff-04 and eco-02 give the report lines and what would be
tried next.

Not run here: the kit's extra DRC rules and density checks, at either level.
The static drop feeds each level over the whole of its TopMetal1 straps.
