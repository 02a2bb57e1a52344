..
   ===========================================================================
   release-1.3.rst : release 1.3 of three levels
   ===========================================================================

=================================
release-1.3: three levels
=================================

Release 1.3 mends five faults of the RTL (design review, R31 to R35) and
lays the base out again from the mended RTL. The kit-update ECO is redone on
the new base and revision B is carried onto it, both by the scripts of
release 1.2 without change. All three levels were built and signed off in
one build of the repository, on the design inputs of commit 7f604ff, with
``make signoff-base``, ``make signoff-eco`` and ``make signoff-revb``, each
with ``SIGNOFF_FLAGS=--record THREADS=8``.

.. image:: release-1.3.png
   :width: 100%

Layout
------

The flow took the mended RTL from synthesis to the final database in under
two minutes, on the outline, pins, macros, power grid and spare grid of
release 1.2. Synthesis gives 56,188 cells, 424 more than release 1.2, most
of them in the receive deaggregator's head and tail selection. The spares
are those of release 1.2 by count and place rule: 2,419 spares and 645 tie
cells in 161 groups, every logic cell within 100.5 um of a full cluster
(``make check-spares``). Hold buffers fell to 0.69% of the cell area.

The ECO added 95 cells, resized 35 and rerouted 338 nets, and the
sign-off counts 20 cells moved, 0.17% of the instances changed in all. No
spare was used. Revision B's patch
took four spares of the group beside the register read data and error
flops, ``spare_regs_nor2_1``, ``spare_regs_nor2_1_2``,
``spare_regs_or2_1_2`` and ``spare_regs_or2_1_3``, and wired 12 nets anew
with every other net's wiring held (``make revb-check-wiring``). A trial of
revision B on a base built from the ring fix alone had left one Metal1
spacing marker and one antenna ratio of 229 on a new net, and its route
stage stopped there. On the final base the same scripts routed clean.

Verdicts
--------

The base's and the ECO's sign-offs ran side by side, the ECO's started 20
minutes after the base's, with the ECO's processes marked as the first to
be stopped if memory ran short and a watchdog ready to stop them below
3 GB free. Memory peaked at 41.2 GB of 47. Both passed with the kit's extra
DRC rules. The extra front-end deck took 77 minutes at the base, 75 at
the ECO and 75 at revision B.

::

   make signoff-base SIGNOFF_FLAGS=--record THREADS=8
   PASS  bench        16 of 16 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 625 s
           note: survivor 90 (control): rtl/tx_distributor.sv:401: ...
           note: survivor 104 (control): rtl/tx_distributor.sv:348: ...
   PASS  lvs          11 of 11 items passed, 863 s
   PASS  drc          3 of 3 items passed, 5096 s
           note: density was not checked
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lingcod_agg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   make signoff-eco SIGNOFF_FLAGS=--record THREADS=8
   PASS  frozen       6 of 6 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  lvs          11 of 11 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 5085 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lingcod_agg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B's sign-off started once the base's had passed, beside the end
of the ECO's and then the release runs, and passed as well.

::

   make signoff-revb SIGNOFF_FLAGS=--record THREADS=8
   PASS  coverage     3 of 3 items passed, 329 s
   PASS  frozen       5 of 5 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 680 s
   PASS  lvs          11 of 11 items passed, 966 s
   PASS  drc          3 of 3 items passed, 5064 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lingcod_agg_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Its worst setup path is no longer the ECO's. It ends at
``u_regs.reg_rdata[16]`` with +0.193 ns, against +0.625 ns in the ECO,
because the ID select that the patch takes (``_015288_``, the output of
the ``sg13g2_inv_1`` ``_059552_``) also feeds the other read data bits, and
the two spare inputs and their wire bring it to 207 fF:

::

   8  207.3186    1.4359    1.7356    7.2899 ^ _059552_/Y (sg13g2_inv_1)
   ...
                                        0.1927   slack (MET)

``make revb-timing`` reports only ``reg_rdata[0]`` and ``reg_error``, so it
did not show this. The level meets its locked limits, and the case is
listed as open.

Release runs followed each recording run, beside revision B's sign-off,
with ``runs/signoff.csv`` holding the figures that the levels had just
recorded. The kit's extra DRC rules are left out of a release run at this
size.

::

   signoff run signoff/lingcod_agg.toml --release --out build/signoff/release-base
   PASS  drc          3 of 3 items passed, 1006 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lingcod_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/lingcod_agg_eco.toml --release --out build/signoff/release-eco
   PASS  frozen       6 of 6 items passed, 507 s
   PASS  drc          3 of 3 items passed, 1183 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lingcod_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

The machine of that build was shut down while revision B's release run
was under way, and its build folder was lost. A fresh build of commit
85fa3fa, whose design inputs are those of 7f604ff, on another machine drew
the base's picture byte for byte as before (final DEFs: MD5 043c4bb2 for
the base, 9a394131 for the ECO, 0c956f96 for revision B). The release runs
of all three levels were run on it, beside one another, against the
figures that the first build had recorded in ``runs/signoff.csv``:

::

   signoff run signoff/lingcod_agg.toml --release --out build/signoff/release-base
   PASS  drc          3 of 3 items passed, 2360 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lingcod_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/lingcod_agg_revb.toml --release --out build/signoff/release-revb
   PASS  frozen       5 of 5 items passed, 758 s
   PASS  drc          3 of 3 items passed, 2307 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lingcod_agg_revb: 31 passed; not applicable: rebuilt, levels, faults

Base and revision B took 39.6 and 38.6 minutes. Revision B's first try
stopped at once with every check in error, since its patched RTL and
synthesis (``make revb-sources revb-synth``) had not been built; the
second, above, had them. The ECO's release run, started beside the other
two, was stopped by the machine for memory at 47.2 GB after 23 minutes,
as its processes had been marked to be, and was run again once the
base's had passed.

::

   signoff run signoff/lingcod_agg_eco.toml --release --out build/signoff/release-eco
   PASS  frozen       6 of 6 items passed, 761 s
   PASS  drc          3 of 3 items passed, 1862 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lingcod_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

It took 31.3 minutes. Every figure of the three levels matched the
record, so the fresh build repeats the first.

CI (``.ci/run`` with HOME unset) passed 17 of 17 steps on a fresh clone of
d247e42, whose design inputs are those of 7f604ff, in 18.2 minutes. The two
new steps, ``check-reset-crossing`` and ``check-reset-crossing-fails``,
took 13 and 14 seconds.

The project's scripts passed before each sign-off: at the base the cell,
floorplan, scan flush, four-state reset, ring reset crossing, spare and
hand-off checks, each with its broken copy; at the ECO ``make eco-timing``
with the register read paths at +0.625 ns (``reg_rdata[16]``); at revision
B ``make revb-timing`` with ``reg_rdata[0]`` at +0.921 ns and ``reg_error``
at +1.400 ns at the updated slow corner.

Setup slack at the base
-----------------------

The base's setup slack is +0.242 ns at the slow corner, where the flow's
own final report gave +0.67 ns. The worst path runs from
``u_tx.u_ingress.stage_no_page[3]`` into ``u_tx.u_queues.order[15]``, an
unchanged part of the RTL, through an ``sg13g2_nor3_1`` that drives 114 fF
at a slew of 2.2 ns in the extracted layout:

::

   3  114.2416    2.2104    1.7331    4.8863 ^ _062376_/Y (sg13g2_nor3_1)
   ...
                                        0.2423   slack (MET)

It meets the locked limit, but not the +0.3 ns that the base had kept
since release 1.1. The ECO, which repairs setup on the sign-off's
extraction with 0.3 ns in hand, reaches +0.353 ns. Sizing the driver at
the base means a new base layout and a new sign-off of every level, which
is left open.

Figures
-------

The table sets release 1.3's figures beside release 1.2's (run release-1.2,
second build).

============================== ============ ============ ============ ============ ============ ============
Figure                         1.2 base     1.3 base     1.2 ECO      1.3 ECO      1.2 rev. B   1.3 rev. B
============================== ============ ============ ============ ============ ============ ============
Verdict                        PASS         PASS         PASS         PASS         PASS         PASS
Setup slack, slow (ns)         +0.594       +0.242       +0.275       +0.353       +0.275       +0.193
Hold slack, fast (ns)          +0.085       +0.095       +0.077       +0.093       +0.077       +0.093
Power, typical (mW)            30.94        30.27        31.68        30.96        31.68        30.96
Cell area (um2)                1,401,584    1,370,774    1,403,447    1,371,784    1,403,447    1,371,784
Static IR drop                 0.084%       0.093%       0.093%       0.103%       0.093%       0.103%
Lines, branches covered        98.4, 96.1%  98.5, 96.5%  98.4, 96.1%  98.5, 96.5%  98.4, 96.1%  98.5, 96.5%
Mutants caught, control        100, 90%     100, 90%     100, 90%     100, 90%     100, 90%     100, 90%
Kit's extra DRC rules          clean        clean        clean        clean        clean        clean
Sign-off time (min)            97           85           98           85           94           85
Peak memory (GB)               20.5         41.2         21.2         40.4         22.7         41.7
============================== ============ ============ ============ ============ ============ ============

The peaks of release 1.3 are those of the machine while two levels ran.

Not run
-------

* The kit's density rules, at any level.
