..
   ===========================================================================
   signoff-04.rst : clean make signoff with the full figure record
   ===========================================================================

================================================
signoff-04: make signoff from a clean checkout
================================================

``make signoff`` was run in a fresh clone of commit 666651f, which holds the
figure record written after signoff-03 and a sharper stream-monitor check of
the cut-packet end word. It rebuilt the design from synthesis to GDS and the
hand-off views, ran the project's own scripts, and then the sign-off command
over every check. The final DEF came out byte for byte equal to that of
route-02, so the layout repeats from the committed files.

The project's scripts all passed:

::

   check_cells: passed
   check-cells-fails: the check rejects tests/cases/bad_cells.v, as it must
   check_floorplan: all checks passed
   scan-sim: PASS, 3000 bits through each of 8 chains
   scan-sim-fails: the bench rejects build/scan/broken/lingcod_agg.v, as it must
   xsim: PASS, no unknown control output in 50 cycles of each clock
   xsim-fails: the bench reports the unreset bb0_tx_valid, as it must

The sign-off command passed every check:

::

   PASS  bench        16 of 16 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  slack        39 of 39 items passed, 616 s
   PASS  clocks       16 of 16 items passed, 998 s
   PASS  mutants      2 of 2 items passed, 1403 s
   PASS  ir           2 of 2 items passed, 1528 s
   PASS  rtl          7 of 7 items passed, 2148 s
   PASS  lvs          11 of 11 items passed, 2205 s
   PASS  drc          3 of 3 items passed, 2363 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lingcod_agg: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

The four checks that do not apply have nothing to judge here: the base
configuration freezes nothing and lists no rebuilt view, the block has no
hardened partition, and no fault is listed. With this run the base design is
signed off on the installed kit.

The main figures are in the table below. They equal those of signoff-03.

=============================== ==============
Figure                          signoff-04
=============================== ==============
Setup slack, slow               +0.577 ns
Hold slack, fast                +0.071 ns
Setup slack, typical            +2.217 ns
Power, typical, workload        62.6 mW
Static IR drop                  0.087%
Cell area                       1.374 mm2
Cells after synthesis           55,902
Coverage, lines and branches    98.3%, 97.5%
Mutants caught, all and control 86.7%, 90%
DRC violations                  0
Router violations               0
Throughput in and out           1.0, 1.0 beats a cycle
=============================== ==============

Not run here: the kit's extra DRC rules and density checks, which the
configuration leaves out (``extra_rules = false``). The static drop feeds the
block over its whole TopMetal1 straps, so it is an estimate until the chip's
grid sets the feed points.
