..
   ===========================================================================
   runs.rst : table of layout runs
   ===========================================================================

=================
Lingcod-AGG runs
=================

Each run that decided something has a record in this folder. Its pictures
are drawn by ``make picture`` (place-01 to route-02 by earlier versions of
the picture scripts, eco-02 by ``make eco-picture``; signoff-05,
release-1.0 to release-1.4 show the base, spares-01 the base with its
spare groups, revb-01 revision B), and ``signoff.csv`` is
written by the sign-off command's ``--record``. The table lists them in
order. Times are slack at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, at the updated kit's corners for the ECO. Hold
is at the fast corner once the clock tree exists, and at the slow corner with
ideal clocks before.

=========== ======== ============ ======== ========= ========= ========= ===== ============ ===========================
Run         Commit   Stage        WNS (ns) TNS (ns)  Hold (ns) Overflow  DRC   Area (mm2)   Result
=========== ======== ============ ======== ========= ========= ========= ===== ============ ===========================
place-01    1125f56  detail place +0.659   0.000     -0.669    n/a       n/a   1.202 cells  placed, ideal clocks;
                                                                                             hold not yet repaired
route-01    67d3d74  GDS          +0.733   0.000     +0.092    0 short   0     1.374 cells  routed clean, both corners
                                                                                             met in the flow
signoff-01  67d3d74  sign-off     +0.489   0.000     +0.082    0 short   0     1.374 cells  FAIL: electrical (345 fF),
                                                                                             rtl pairing, record
signoff-02  b088965  sign-off     +0.509   0.000     +0.090    0 short   n/a   1.390 cells  PARTIAL: failed checks of
                                                                                             signoff-01 now pass
route-02    b006802  GDS          +0.644   0.000     +0.083    0 short   0     1.374 cells  routed clean, cut-packet
                                                                                             ends added
signoff-03  9b6732f  sign-off     +0.577   0.000     +0.071    0 short   0     1.374 cells  FAIL: record only; 29
                                                                                             checks passed
signoff-04  666651f  sign-off     +0.577   0.000     +0.071    0 short   0     1.374 cells  PASS: make signoff from a
                                                                                             clean checkout
eco-01      3a5702d  ECO sign-off +0.179   0.000     +0.075    n/a       0     1.374 cells  FAIL: register pairing and
                                                                                             record only; updated kit
eco-02      c8cdf9c  ECO sign-off +0.387   0.000     +0.075    n/a       0     1.375 cells  PASS (--record); 85
                                                                                             instances changed
signoff-05  2ec0b8e  sign-off     +0.577   0.000     +0.071    0 short   0     1.374 cells  PASS: base, make signoff
                                                                                             from a clean checkout
signoff-05  2ec0b8e  ECO sign-off +0.387   0.000     +0.075    n/a       0     1.375 cells  PASS: ECO, the same run
release-1.0 da98ec4  sign-off     +0.577   0.000     +0.071    0 short   0     1.374 cells  PASS: base, make signoff;
                                                                                             --release PASS
release-1.0 da98ec4  ECO sign-off +0.387   0.000     +0.075    n/a       0     1.375 cells  PASS: ECO, make signoff;
                                                                                             --release PASS
power-01    da98ec4  power report +0.577   0.000     +0.071    0 short   0     1.374 cells  62.6 mW read by group,
                                                                                             unit, register and tree
gating-01   49aa2e1  bench        n/a      n/a       n/a       n/a       n/a   n/a          14 of 14 gate assertions
                                                                                             fail on narrowed enables
power-02    7713e86  power report +0.603   0.000     +0.072    0 short   0     1.369 cells  30.96 mW against 62.57;
                                                                                             gating and leaner tree
release-1.1 7713e86  sign-off     +0.603   0.000     +0.072    0 short   0     1.369 cells  PASS: base, make signoff
                                                                                             with the extra DRC rules
release-1.1 7713e86  ECO sign-off +0.338   0.000     +0.097    n/a       0     1.372 cells  29 passed, extra DRC not
                                                                                             run; 369 instances changed
release-1.1 f611389  --release    +0.603   0.000     +0.072    0 short   0     1.369 cells  PASS: base, 30 passed
release-1.1 f611389  --release    +0.338   0.000     +0.097    n/a       0     1.372 cells  PASS: ECO, 31 passed
spares-01   bddcc2e  sign-off     +0.594   0.000     +0.085    0 short   0     1.402 cells  PARTIAL: base with 2,419
                                                                                             spares, no DRC decks
spares-01   bddcc2e  ECO sign-off +0.275   0.000     +0.077    n/a       0     1.403 cells  PARTIAL: 26 passed; 232
                                                                                             instances changed
revb-01     36b1e15  rev. B       +0.275   0.000     +0.077    n/a       0     1.403 cells  PARTIAL: 27 passed; 4
                                                                                             spares, 13 nets rerouted
release-1.2 b50c900  sign-off     +0.594   0.000     +0.085    0 short   0     1.402 cells  PASS: base, make signoff
                                                                                             with the extra DRC rules
release-1.2 b50c900  --release    +0.594   0.000     +0.085    0 short   0     1.402 cells  PASS: base, 30 passed
release-1.2 b50c900  ECO sign-off +0.275   0.000     +0.077    n/a       error 1.403 cells  FAIL: extra DRC deck timed
                                                                                             out at 180 min; 29 passed
release-1.2 b50c900  --release    +0.275   0.000     +0.077    n/a       0     1.403 cells  FAIL: ECO, record only
                                                                                             (1.1's); 30 passed
release-1.2 1370c9f  rev. B       +0.275   0.000     +0.077    n/a       0     1.403 cells  PASS: rev. B, make signoff
                                                                                             with the extra DRC rules
release-1.2 edfb271  ECO sign-off +0.275   0.000     +0.077    n/a       0     1.403 cells  PASS: ECO, second build,
                                                                                             extra DRC clean, 98 min
release-1.2 edfb271  --release    +0.275   0.000     +0.077    n/a       0     1.403 cells  PASS: ECO, 31 passed
release-1.2 edfb271  --release    +0.275   0.000     +0.077    n/a       0     1.403 cells  PASS: rev. B, 31 passed
release-1.2 edfb271  sign-off     +0.594   0.000     +0.085    0 short   0     1.402 cells  PASS: base, make signoff,
                                                                                             second build, 97 min
release-1.2 edfb271  rev. B       +0.275   0.000     +0.077    n/a       0     1.403 cells  PASS: rev. B, make signoff,
                                                                                             second build, 94 min
release-1.3 7f604ff  sign-off     +0.242   0.000     +0.095    0 short   0     1.371 cells  PASS: base, new layout of
                                                                                             the mended RTL, 85 min
release-1.3 7f604ff  ECO sign-off +0.353   0.000     +0.093    n/a       0     1.372 cells  PASS: ECO, 0.17% changed,
                                                                                             85 min beside the base
release-1.3 7f604ff  rev. B       +0.193   0.000     +0.093    n/a       0     1.372 cells  PASS: rev. B, 12 nets,
                                                                                             worst path reg_rdata[16]
release-1.4 65ac574  sign-off     +0.645   0.000     +0.064    0 short   0     1.408 cells  FAIL: rtl check in error,
                                                                                             lane arrays read as memory
release-1.4 b5bad0a  sign-off     +0.697   0.000     +0.096    0 short   0     1.387 cells  PASS: base, new layout of
                                                                                             the mended RTL, 75 min
release-1.4 b5bad0a  ECO sign-off +0.316   0.000     +0.096    n/a       0     1.388 cells  PASS: ECO, 0.15% changed,
                                                                                             75 min beside the base
release-1.4 b5bad0a  rev. B       +0.317   0.000     +0.096    n/a       0     1.388 cells  PASS: rev. B, 13 nets on
                                                                                             4 spares, 79 min
=========== ======== ============ ======== ========= ========= ========= ===== ============ ===========================
