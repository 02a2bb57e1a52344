..
   ===========================================================================
   route-01.rst : first routed design, flow to GDS
   ===========================================================================

======================================
route-01: first routed design and GDS
======================================

The design of commit 67d3d74 was taken from synthesis to GDS and the hand-off
views with ``make final gds views``, in about seven minutes on four threads.

.. image:: route-01.png
   :width: 100%

Three causes found in earlier attempts of this run decided its scripts.

* Placement's design repair had buffered the two shared tie nets of about
  9,400 reset pins into trees across the strip. No later repair touches a
  constant net, so a buffer drove 2.6 mm of wire and the sign-off slew limit
  failed at 19 reset pins (2.729 ns against 2.507 ns). The repair stage now
  takes those trees apart and ties the loads in local groups of up to 8.
* In scan shift the tester drives both clock pins together, and the
  ``ring_clk`` tree sat at 0.74 ns against 2.18 ns for ``clk``. Hold from
  ``scan_in`` into ``clk`` flops missed by 0.63 ns. ``ring_clk`` now has its
  own root buffer padded to the mean arrival of ``clk``.
* The clock gates had been placed up to 2.8 mm from their registers. They are
  now moved to the middle of their registers before the leaf trees are built
  (mean distance 245 um before, 7 um after).

The flow's own timing, on parasitics extracted from the routed wires, is in
the table below (5% OCV, uncertainty as specified).

======= ========= ========= ========= =========
Corner  Setup WNS Setup TNS Hold WNS  Hold TNS
======= ========= ========= ========= =========
slow    +0.733    0.000     +0.231    0.000
fast    +3.161    0.000     +0.092    0.000
======= ========= ========= ========= =========

The clock report of the final database at the slow corner reads:

::

   clock      sinks       count   min_ns  mean_ns   max_ns  skew_ns
   clk        registers   11174    2.301    2.436    2.594    0.293
   ring_clk   registers     203    2.543    2.556    2.577    0.034
   clk        macros         10    1.341    1.432    1.530    0.189
   clk        lead                 0.907    1.005    1.095

The table below compares the placed and the routed design.

===================== ============ ============
Figure                Placed       Routed
===================== ============ ============
Setup WNS, slow       +0.444 ns    +0.733 ns
Hold WNS, fast        n/a          +0.092 ns
Standard-cell area    1.208 mm2    1.374 mm2
Hold buffers          0            1,965 (1.31% of area)
Banned cells          0            0
Global-route overflow n/a          0 edges short of tracks
Router DRC markers    n/a          0
Antenna violations    n/a          0
===================== ============ ============

Global routing reported 30 tracks over the adjusted capacity on 29 gcell
edges, every one with free tracks left, so no edge is short of tracks. The
sign-off command's extraction uses about 12% more capacitance at the slow
corner than the flow's, and an earlier layout of this flow read +0.085 ns of
setup slack there against +0.71 ns in the flow. That margin is the one to
watch.

Not checked in this run: the sign-off command's full run, which is recorded
separately, and the typical-corner Liberty view, which the flow does not yet
write.

Worst paths
-----------

The layout of commit 67d3d74 was rebuilt later from a clean worktree of that
commit (``make final``), and the sign-off's timing check of that commit
(``--only slack``) read +0.489 ns and +0.082 ns, the figures of signoff-01.
The least slack over all path groups in each mode is listed below.

===== ================== ========= ========================================================================
Mode  Check              Slack     Start and end
===== ================== ========= ========================================================================
func  setup, slow        +0.489 ns ``rst_n`` to the reset of ``u_bridge.u_core_link_reset.stage2`` (recovery)
func  hold, fast         +0.082 ns ``ring_in_data[3]`` to ``u_ring.stage_data[1][3]``
shift setup, slow        +6.860 ns ``u_bridge.hold_wdata[26]`` to ``u_bridge.reg_wdata[26]`` (crossing bound)
shift hold, fast         +0.082 ns ``ring_in_data[3]`` to ``u_ring.stage_data[1][3]``
===== ================== ========= ========================================================================

The setup figure is a recovery check. The reset input's delay counts from the
mean clock arrival (2.716 ns), and ten slew buffers along the strip then take
1.27 ns before the synchronizer's reset pin:

::

                                 3.3000    6.0161 ^ input external delay
        1   24.2578    0.0615    0.0338    6.0500 ^ rst_n (in)
        1   35.0026    0.0472    0.1335    6.1834 ^ load_slew16964/X (sg13g2_buf_8)
        1   15.5720    0.0335    0.1122    7.3213 ^ load_slew17567/X (sg13g2_buf_8)
        6   57.6679    0.1928    0.2485    7.5698 ^ _050112_/X (sg13g2_or2_2)
                                 8.3330    8.3330   max_delay
                                -0.2684    8.0646   library recovery time
                                           0.4885   slack (MET)

The worst data path of ``clk`` was +0.678 ns, in the FCS join's accumulator.
Hold is set by the ring input, whose minimum delay is 0 ns from the mean
``ring_clk`` arrival, with two hold buffers in front of the first stage. To
gain margin, the reset input's buffer chain would be placed along a straight
line from the pin to the synchronizers, and the ring input's hold buffers
given a little more delay.
