..
   ===========================================================================
   signoff-03.rst : first full sign-off run from a clean checkout
   ===========================================================================

=================================================
signoff-03: full run of make signoff, clean clone
=================================================

``make signoff`` was run in a fresh clone of commit 9b6732f. It rebuilt the
design from synthesis to GDS and views (run route-02), ran the project's own
scripts, and then the sign-off command over every check. The own scripts all
passed:

::

   check_cells: passed
   check-cells-fails: the check rejects tests/cases/bad_cells.v, as it must
   check_floorplan: all checks passed
   scan-sim: PASS, 3000 bits through each of 8 chains
   scan-sim-fails: the bench rejects build/scan/broken/lingcod_agg.v, as it must
   xsim: PASS, no unknown control output in 50 cycles of each clock
   xsim-fails: the bench reports the unreset bb0_tx_valid, as it must

The sign-off command passed every check of the design and failed only the
figure record:

::

   PASS  bench        16 of 16 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  electrical   19 of 19 items passed, 512 s
   PASS  slack        39 of 39 items passed, 529 s
   PASS  gatesim      24 of 24 items passed, 846 s
   PASS  clocks       16 of 16 items passed, 879 s
   PASS  power        4 of 4 items passed, 1058 s
   PASS  mutants      2 of 2 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1293 s
   PASS  routing      6 of 6 items passed, 1427 s
   PASS  rtl          7 of 7 items passed, 1937 s
   PASS  lvs          11 of 11 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 2174 s
   FAIL  record       8 of 9 items passed, 0 s
           fail listed: 11 figures are not in runs/signoff.csv (--record
           writes them): bench_cycles, bench_rx_beats_per_cycle, ...
   SIGNOFF FAIL lingcod_agg (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, levels, faults

The record check compares the run's main figures with ``runs/signoff.csv``.
That file had been written by signoff-02, which ran only seven checks, so the
figures of the bench, coverage and mutant checks were missing from it. Every
figure that it did hold was within its 2% band. The sign-off command was then
run again over every check on the same build, with ``--record``, which writes
the file and does not judge it. That run passed every check and ended

::

   SIGNOFF PASS lingcod_agg: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

and the file it wrote was committed. A clean ``make signoff`` of the commit
that holds it is recorded in signoff-04.

The main figures of the run are in the table below, against signoff-02.

=============================== ============ ============
Figure                          signoff-02   signoff-03
=============================== ============ ============
Commit                          b088965      9b6732f
Setup slack, slow               +0.509 ns    +0.577 ns
Hold slack, fast                +0.090 ns    +0.071 ns
Setup slack, typical            n/a          +2.217 ns
Power, typical, workload        63.4 mW      62.6 mW
Static IR drop                  0.082%       0.087%
Cell area                       1.390 mm2    1.374 mm2
Cells after synthesis           55,087       55,902
Coverage, lines and branches    n/a          98.3%, 97.5%
Mutants caught, all and control n/a          86.7%, 90%
DRC violations                  n/a          0
=============================== ============ ============

The gate-level runs of the bench passed on the synthesized and the final
netlist from three random starts and from all ones. The CI run of the same
commit listed the six surviving mutants, the same six as before (design
specification, section 10).

Worst paths
-----------

This layout was rebuilt later from commit 6ae8cac, whose flow and RTL are
those of this run, and the sign-off's timing check (``--only slack``) read
+0.577 ns and +0.071 ns again. The least slack over all path groups in each
mode is listed below.

===== ================== ========= ========================================================================
Mode  Check              Slack     Start and end
===== ================== ========= ========================================================================
func  setup, slow        +0.577 ns ``u_rx.u_lane0.state[1]`` to the enable of ``u_rx.u_tracker.u_rel_gate``
func  hold, fast         +0.071 ns ``ring_in_data[0]`` to ``u_ring.stage_data[1][0]``
shift setup, slow        +7.015 ns ``u_bridge.hold_wdata[22]`` to ``u_bridge.reg_wdata[22]`` (crossing bound)
shift hold, fast         +0.071 ns ``ring_in_data[0]`` to ``u_ring.stage_data[1][0]``
===== ================== ========= ========================================================================

The setup path ends on the enable of the tracker's release clock gate, whose
setup time is taken against the gate's own clock pin. It leaves the lane's
state register at 2.294 ns and reaches the gate at 9.077 ns through the
tracker's window check:

::

                       0.0608    0.0021    2.2940 ^ u_rx.u_lane0.state[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        2   21.7112    0.1387    0.4257    2.7197 v u_rx.u_lane0.state[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                       0.1573    0.0004    9.0770 ^ u_rx.u_tracker.u_rel_gate.latch_gate/GATE (sg13g2_slgcp_1)
                       0.0800    0.0111    9.9770 ^ u_rx.u_tracker.u_rel_gate.latch_gate/CLK (sg13g2_slgcp_1)
                                -0.2500    9.7270   clock uncertainty
                                 0.0844    9.8114   clock reconvergence pessimism
                                -0.1573    9.6541   library setup time
                                           0.5771   slack (MET)

Hold is set by the ring input, whose minimum delay is 0 ns from the mean
``ring_clk`` arrival. The input buffer and one hold buffer bring the data to
the first stage at 1.018 ns, and its clock arrives at 0.991 ns:

::

                                 0.0000    0.8942 v input external delay
        1   22.1220    0.0315    0.0595    0.9684 v input16750/X (sg13g2_buf_2)
        1    3.2241    0.0133    0.0498    1.0182 v hold18066/X (sg13g2_buf_2)
                       0.0205    0.0043    0.9913 ^ u_ring.stage_data[1][0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.0413   clock uncertainty
                                -0.0940    0.9472   library hold time
                                           0.0711   slack (MET)

To gain setup margin, the release gate would be clocked from a branch that
arrives later (its enable is computed a full cycle ahead, so about 0.3 ns of
useful skew is available), and the window check's weak stages would be
sized up. To gain hold margin at the ring input, its hold buffer would be
replaced by a slower one of drive 2, since the ring's 16 ns input budget
leaves ample setup room.
