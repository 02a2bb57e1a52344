..
   ===========================================================================
   release-1.4.rst : release 1.4 of three levels
   ===========================================================================

=================================
release-1.4: three levels
=================================

Release 1.4 mends one fault of the receive RTL (design review, R36) and
lays the base out again from the mended RTL. The kit-update ECO is redone on
the new base and revision B is carried onto it, both by the scripts of
release 1.3 without change. All three levels were built and signed off in
one build of the repository, on the design inputs of commit b5bad0a, with
``make signoff-base``, ``make signoff-eco`` and ``make signoff-revb``, each
with ``SIGNOFF_FLAGS=--record THREADS=8``.

.. image:: release-1.4.png
   :width: 100%

Fault and fix
-------------

A damaged sub-header length can carry the parser across the split and land
it on a true frame boundary of the tail. The deaggregator used the tail
lane's verdicts only where the words that the head's last frame owed equal
the tail's ``first`` field, because they were indexed by frame number, so
the good frame there had no verdict and was dropped as a bad FCS. With
three 100-byte frames and a first length of 201, split anywhere from word 5
to 26, ``RX_BAD_FCS`` stepped by 2 and no frame left ``m_axis``.

Each fragment's verdicts now travel with a cursor, the parser's remaining
count at the lane's next sub-header. It starts where the lane started and
follows each length that the lane read as its word passes the parser, in
any mode, so a frame that starts on a lane's boundary takes that lane's
verdict and a frame on no lane's boundary fails. The cut frame's verdict
keeps its own rule. The test ``cut_landing`` (35 cases) fails on the RTL of
release 1.3, where the landing frames never leave ``m_axis``, and passes on
release 1.4. Every other bench group passed unchanged.

First recording run
-------------------

The first recording run of the base, on commit 65ac574, failed in its
``rtl`` check alone:

::

   ERROR rtl          0 of 1 items passed, 106 s
           error run: read_slang: these cells are in no Liberty file and no
           [[macro]]: $mem_v2; ...
   SIGNOFF FAIL lingcod_agg (not signed off): 28 passed; failed: rtl

The lane registers had been unpacked arrays written from the two lane
blocks, which the sign-off's RTL reader turns into memories. The same
memories kept its mutant check from trying any survivor for equivalence,
so it listed mutants 8, 14, 21 and 109 as survivors beside 90 and 104
(90% and 85% caught). Commit 774dd42 makes them packed vectors with each
lane's registers inside its own block, which the reader takes as plain
registers, and the layout was built again. The ECO's first run was stopped
once the base's had shown the fault. The test ``hold_every_queue`` was
written for mutant 109 in the meantime. It cannot kill 109, which only
opens a flag clock gate more often, but it catches a deadline one unit
early or late on any single queue, which the bench had missed. On the final
RTL the mutant check proved 8, 14 and 109 equivalent and set 21 aside by
its own rule, as in release 1.3.

Layout
------

The flow took the mended RTL from synthesis to the final database in about
two minutes, on the outline, pins, macros, power grid and spare grid of
release 1.3. Synthesis gives 56,757 cells, 569 more than release 1.3, most
of them in the deaggregator's lane cursors. The spares are those of release
1.3 by count and place rule: 2,419 spares and 645 tie cells in 161 groups,
every logic cell within 100.3 um of a full cluster (``make
check-spares``). Hold buffers take 0.71% of the cell area.

The ECO added 98 cells, resized 22 and routed 234 nets again, and the
sign-off counts 0.15% of the instances changed. No spare was used.
Revision B's patch found the write access in its true polarity this time,
so it formed the read-only term with an ``or2`` and an ``and2`` in place of
two ``nor2`` gates, and took the ID select from the ``sg13g2_and4_1`` that
makes it rather than from an inverter. It used ``spare_c065_or2_1``,
``spare_c064_and2_1``, ``spare_c091_or2_1`` and ``spare_c067_or2_1`` and
wired 13 nets anew with every other net's wiring held (``make
revb-check-wiring``).

Verdicts
--------

The base's and the ECO's sign-offs ran side by side, the ECO's started
about ten minutes after the base's, with the ECO's processes marked as the first
to be stopped if memory ran short. Both passed with the kit's extra DRC
rules.

::

   make signoff-base SIGNOFF_FLAGS=--record THREADS=8
   PASS  mutants      2 of 2 items passed, 567 s
           note: survivor 90 (control): rtl/tx_distributor.sv:401: ...
           note: survivor 104 (control): rtl/tx_distributor.sv:348: ...
   PASS  rtl          7 of 7 items passed, 716 s
   PASS  lvs          11 of 11 items passed, 780 s
   PASS  drc          3 of 3 items passed, 4473 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lingcod_agg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   make signoff-eco SIGNOFF_FLAGS=--record THREADS=8
   PASS  rtl          7 of 7 items passed, 791 s
   PASS  lvs          11 of 11 items passed, 842 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lingcod_agg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B's sign-off started once the base's had passed, beside the end
of the ECO's and then the release runs, and passed as well.

::

   make signoff-revb SIGNOFF_FLAGS=--record THREADS=8
   PASS  frozen       5 of 5 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 588 s
   PASS  lvs          11 of 11 items passed, 858 s
   PASS  drc          3 of 3 items passed, 4732 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lingcod_agg_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Its worst setup path is the ECO's, at +0.317 ns. The ECO's timing script,
run by hand on revision B's final database, puts the register read paths
at +0.669 ns (``reg_rdata[2]``), against +0.732 ns in the ECO. The open
item of release 1.3 on ``reg_rdata[16]`` no longer holds, since the patch
takes the ID select from its ``sg13g2_and4_1`` driver.

The worst setup path of the base and the ECO now runs from
``u_regs.cfg_reorder_time[14]`` to the enable of a tracker timer's clock
gate, at +0.697 ns and +0.316 ns. The path of release 1.3 through an
``sg13g2_nor3_1`` at 2.2 ns of slew is gone from the top of the list, so the
base keeps the +0.3 ns margin again.

The project's scripts passed before each sign-off: at the base the cell,
floorplan, scan flush, four-state reset, ring reset crossing, spare and
hand-off checks, each with its broken copy; at the ECO ``make eco-timing``
with the register read paths at +0.732 ns (``reg_rdata[2]``); at revision
B ``make revb-timing`` with ``reg_rdata[0]`` at +1.229 ns and ``reg_error``
at +2.585 ns at the updated slow corner.

Release runs
------------

Each level's release run followed its recording run in the same build,
beside the next sign-off, with ``runs/signoff.csv`` holding the figures
that the levels had just recorded. The kit's extra DRC rules are left out
of a release run at this size.

::

   signoff run signoff/lingcod_agg.toml --release --out build/signoff/release-base
   PASS  drc          3 of 3 items passed, 882 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lingcod_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/lingcod_agg_eco.toml --release --out build/signoff/release-eco
   PASS  frozen       6 of 6 items passed, 459 s
   PASS  drc          3 of 3 items passed, 994 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lingcod_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

Revision B's release run was cut short by a stop of the machine. It ran
again on a fresh build of the same design inputs, whose base, ECO and
revision B DEF files and base picture were byte for byte those of the first
build.

::

   signoff run signoff/lingcod_agg_revb.toml --release --out build/signoff/release-revb
   PASS  frozen       5 of 5 items passed, 282 s
   PASS  drc          3 of 3 items passed, 870 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lingcod_agg_revb: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run`` with HOME unset) passed 17 of 17 steps on a fresh clone of
b5bad0a in 15.1 minutes.

Figures
-------

The table sets release 1.4's figures beside release 1.3's (run
release-1.3).

============================== ============ ============ ============ ============ ============ ============
Figure                         1.3 base     1.4 base     1.3 ECO      1.4 ECO      1.3 rev. B   1.4 rev. B
============================== ============ ============ ============ ============ ============ ============
Verdict                        PASS         PASS         PASS         PASS         PASS         PASS
Setup slack, slow (ns)         +0.242       +0.697       +0.353       +0.316       +0.193       +0.317
Hold slack, fast (ns)          +0.095       +0.096       +0.093       +0.096       +0.093       +0.096
Power, typical (mW)            30.27        30.77        30.96        31.48        30.96        31.48
Cell area (um2)                1,370,774    1,387,172    1,371,784    1,388,161    1,371,784    1,388,161
Static IR drop                 0.093%       0.098%       0.103%       0.109%       0.103%       0.109%
Lines, branches covered        98.5, 96.5%  98.5, 96.5%  98.5, 96.5%  98.5, 96.5%  98.5, 96.5%  98.5, 96.5%
Mutants caught, control        100, 90%     100, 90%     100, 90%     100, 90%     100, 90%     100, 90%
Kit's extra DRC rules          clean        clean        clean        clean        clean        clean
Sign-off time (min)            85           75           85           75           85           79
Peak memory (GB)               41.2         39.0         40.4         39.0         41.7         37.6
============================== ============ ============ ============ ============ ============ ============

The peaks are those of the machine while two runs went side by side.

Not run
-------

* The kit's density rules, at any level.
