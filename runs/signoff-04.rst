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
