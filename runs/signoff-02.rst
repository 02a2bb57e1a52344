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

Worst paths
-----------

The layout of commit b088965 was rebuilt later from a clean worktree of that
commit, and the sign-off's timing check (``--only slack``) read +0.509 ns and
+0.090 ns, the figures above. The least slack over all path groups in each
mode is listed below.

===== ================== ========= ========================================================================
Mode  Check              Slack     Start and end
===== ================== ========= ========================================================================
func  setup, slow        +0.509 ns ``u_rx.u_tracker.present0[2][2]`` to ``u_rx.u_tracker.parked[0]``
func  hold, fast         +0.090 ns ``u_tx.u_queues.g_queue[15].first_q[5]`` to ``u_tx.u_packer.g_ready[15].first_q[5]``
shift setup, slow        +7.165 ns ``u_bridge.hold_wdata[22]`` to ``u_bridge.reg_wdata[22]`` (crossing bound)
shift hold, fast         +0.090 ns the same path as in func
===== ================== ========= ========================================================================

The setup path is the tracker's one-cycle window update: clock-to-Q 0.525 ns,
then 28 cells over 6.43 ns, and a capture clock 0.318 ns earlier than the
launch clock:

::

                       0.0609    0.0015    2.6969 ^ u_rx.u_tracker.present0[2][2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        6   43.2326    0.2844    0.5250    3.2218 ^ u_rx.u_tracker.present0[2][2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        3   17.5191    0.4243    0.4403    5.7176 ^ _061853_/Y (sg13g2_a221oi_1)
        1   20.6127    0.4868    0.4277    8.7231 ^ _082790_/Y (sg13g2_a221oi_1)
                       0.2372    0.0005    9.6552 ^ u_rx.u_tracker.parked[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                       0.0603    0.0008   10.7119 ^ u_rx.u_tracker.parked[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3850   10.1639   library setup time
                                           0.5087   slack (MET)

The hold path runs from Q to D with no cell between two registers behind
different clock gates, whose capture clock arrives 0.158 ns late. To gain
setup margin, the tracker's two capturing registers would take the clock of
their source registers (useful skew of about 0.3 ns), and the weak
``a221oi_1`` stages would be sized up, since the loop itself cannot be
pipelined.
