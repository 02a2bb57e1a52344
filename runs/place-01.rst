..
   ===========================================================================
   place-01.rst : first placement of the full design
   ===========================================================================

=========================================
place-01: first placement, full design
=========================================

The first complete RTL (commit 1125f56, NODES = 12) was synthesized and
placed with ``make place``. Synthesis gave 54,730 cells, 11,355 of them
registers. The floorplan came out at 4,688.6 x 937.4 um of core (5.0:1) with
the macros in two rows as planned, and utilization of 52.2% after detailed
placement.

.. image:: place-01.png
   :width: 100%

Setup is met with ideal clocks. The worst path is an SRAM read into its
capture register, as planned:

::

   6.86    6.86 ^ rx_bank0.macro/A_DOUT[1] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.23    7.09 ^ rebuffer12866/X (sg13g2_buf_4)
   0.00    7.09 ^ u_rx.u_deaggregator.g_capture[0].word[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -0.33    7.75   library setup time
           0.66   slack (MET)

Hold misses by 0.67 ns at the SRAM data inputs, whose own hold time is
0.92 ns at the slow corner. Hold repair comes with the clock tree, after which
the macros' clocks run about 1 ns early and the repair works on propagated
clocks.

The table below gives the figures against the plan.

===================== ================= ============
Figure                Plan              place-01
===================== ================= ============
Cells                 about 32,000      54,730
Registers             about 8,500       11,355
Standard-cell area    0.80 mm2          1.20 mm2
Core                  4,266 x 853 um    4,689 x 937 um
Utilization           52%               52.2%
Setup WNS             within 5% (-0.42) +0.659 ns
Scan chains           8, balanced       8 of 1,419 to 1,420 flops
===================== ================= ============

The design is 70% above the cell estimate. The per-queue state, the ready
list, the page maps in flops and the split arithmetic took more than the
plan allowed. NODES = 12 is the accepted size nearest the estimate (54,714
cells against 59,932 at 16 in a trial synthesis). The core therefore grew to
4.40 mm2 to keep 52%.

Not checked in this run: clock tree, hold repair, routing and everything after
it.
