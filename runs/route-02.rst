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
