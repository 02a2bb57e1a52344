..
   ===========================================================================
   signoff-02.rst : sign-off re-run of the failed checks
   ===========================================================================

=========================================
signoff-02: the failed checks, re-run
=========================================

After signoff-01 the detailed-route stage gained a load and slew repair on
the extracted wires, the ring node and the bridge were listed as retimed, and
the design was rebuilt from synthesis at commit b088965, with the outline
frozen and the last-word outputs reset. The sign-off command then ran the
checks that had failed, with the timing, power and drop checks around them,
and recorded the main figures in ``runs/signoff.csv``.

::

   PASS  placement    3 of 3 items passed, 41 s
   PASS  electrical   19 of 19 items passed, 461 s
   PASS  slack        39 of 39 items passed, 463 s
   PASS  power        4 of 4 items passed, 498 s
   PASS  clocks       16 of 16 items passed, 779 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  rtl          7 of 7 items passed, 950 s
   SIGNOFF PARTIAL lingcod_agg (not signed off): 7 passed

The table below compares the two runs.

=============================== ============ ============
Figure                          signoff-01   signoff-02
=============================== ============ ============
Setup slack, slow               +0.489 ns    +0.509 ns
Hold slack, fast                +0.082 ns    +0.090 ns
Pins over the load limit        2            0
Registers without a pair        80           0
Clock skew                      0.393 ns     0.347 ns
Port register skew              0.188 ns     0.096 ns
Power, typical, workload        61.8 mW      63.4 mW
Static IR drop                  0.085%       0.082%
Cell area                       1.374 mm2    1.390 mm2
=============================== ============ ============

The RTL comparison now rests 59 of its 36,527 compare points (the FCS join's
accumulator among them) on 20,000 random cycles, as the sign-off allows for a
restructured multiplier. Not run here: the other checks of a full run, among
them DRC and LVS of this layout's GDS. The design is signed off only when one
full run on one commit passes.
