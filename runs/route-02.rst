..
   ===========================================================================
   route-02.rst : routed design with the cut-packet ends
   ===========================================================================

=============================================
route-02: routed design with cut-packet ends
=============================================

The design of commit b006802 was taken from synthesis to GDS and the hand-off
views by ``make signoff`` in a clean clone of commit 9b6732f, which differs
from b006802 only in the testbench and the documents. The flow scripts and
settings are those of route-01, and the outline is the frozen one.

.. image:: route-02.png
   :width: 100%

The RTL change gives every stream port a framing flag outside the core reset,
a CRC register beside ``m_axis`` for the end beat of a cut frame, and a cut
flag in the receive records. Synthesis grew by 763 cells (1.4%), mostly the
port CRC, and its estimate moved the latest path to the tracker's check of
the two lanes, which did not change. The layout closed as before, with no
change of script.

The flow's own timing, on parasitics extracted from the routed wires, is in
the table below (5% OCV, uncertainty as specified).

======= ========= ========= ========= =========
Corner  Setup WNS Setup TNS Hold WNS  Hold TNS
======= ========= ========= ========= =========
slow    +0.644    0.000     +0.210    0.000
fast    +3.135    0.000     +0.083    0.000
======= ========= ========= ========= =========

The clock report of the final database at the slow corner reads:

::

   clock      sinks       count   min_ns  mean_ns   max_ns  skew_ns
   clk        registers   11217    1.964    2.092    2.194    0.230
   ring_clk   registers     204    2.171    2.196    2.229    0.058
   clk        macros         10    1.038    1.101    1.152    0.114
   clk        lead                 0.940    0.991    1.054

The table below compares the two routed runs.

===================== ============ ============
Figure                route-01     route-02
===================== ============ ============
Commit                67d3d74      b006802
Cells after synthesis 55,087       55,910
Registers             11,371       11,414
Utilization, placed   52.3%        52.5%
Setup WNS, slow       +0.733 ns    +0.644 ns
Hold WNS, fast        +0.092 ns    +0.083 ns
Standard-cell area    1.374 mm2    1.374 mm2
Hold buffers          1.31%        0.52% (783)
Banned cells          0            0
Global-route overflow 0 short      0 short
Router DRC markers    0            0
Antenna violations    0            0
===================== ============ ============

Global routing ended with 31 tracks over the adjusted capacity on 31 gcell
edges, every one with free tracks left. The hold-buffer figure is the count
of ``make check-cells`` on the final netlist. Why it fell from route-01 was
not traced. ``make views`` now also writes the typical-corner
timing model (``lingcod_agg_typ.lib``).

The sign-off command's full run on this layout is recorded as signoff-03.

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
