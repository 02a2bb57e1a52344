..
   ===========================================================================
   signoff-01.rst : first full sign-off run
   ===========================================================================

==================================
signoff-01: first full sign-off
==================================

The sign-off command ran in full, in both modes and at the slow, typical and
fast corners, on the layout of route-01 (commit 67d3d74), in 35 minutes. It
ended with SIGNOFF FAIL: 27 checks passed, three failed and four had nothing
to judge. The verdict lines are:

::

   FAIL  electrical   15 of 19 items passed, 497 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
           u_tx.u_bank_port.g_bank[1].capture_reg[12]$_DFF_P_/Q 345.3 fF (at most 300)
   FAIL  rtl          5 of 6 items passed, 2062 s
           fail registers: 80 of 11393 registers' next states differ from the RTL:
           u_bridge.hold_addr[0], ... and 75 more
           note: 1 registers of the final netlist have no partner: u_ring.stage_valid[9]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lingcod_agg
   SIGNOFF FAIL lingcod_agg (not signed off): 27 passed; failed: rtl, electrical, record

The main figures of the run are in the table below.

=============================== ====================
Figure                          signoff-01
=============================== ====================
Setup slack, slow, func         +0.489 ns
Hold slack, fast, func          +0.082 ns
Clock skew, latency             0.393 ns, 2.587 ns
Port register skew              0.188 ns
Clock slew at registers         51.9 ps
Power, typical, workload        61.8 mW
Static IR drop                  0.085% (1.0 mV)
DRC, LVS, antennas, routing     0 markers, passed
Mutants caught                  86.7%, control 90%
Cell area                       1.374 mm2
Utilization after routing       56.0%
=============================== ====================

Causes and fixes:

* Electrical. Two output pins drove more than the 300 fF limit after
  routing, at the sign-off's maximum RC (nominal capacitance times 1.12). The
  flow had repaired loads with a 20% margin at global route, but the routed
  wire of the bank capture register came out longer. The detailed-route stage
  now repairs loads and slews again on the extracted wires (commit 4f9a6a2).
* RTL. Every register that lost its pair lies in the ring-clock domain.
  Synthesis names the flop behind ``ring_out_valid`` ``u_ring.stage_valid[9]``,
  so the register-by-register comparison loses that pair and every register
  whose next state reads it. The sign-off's own equivalence check of the
  final netlist against the synthesized one passed, and the project's
  equivalence proof of the placed netlist against the RTL passes. The ring
  node and the bridge are listed as retimed with that reason.
* Record. No figures had been recorded yet. They are recorded from the next
  run.

The static drop is that of a block fed over the whole length of its 52
TopMetal1 straps, as the sign-off models the chip grid's joins. It is a lower
bound until the chip's TopMetal2 pitch sets the real feed points.

Not checked in this run: the kit's extra DRC rules (left out in a design of
over 10,000 cells, as a release does) and the density rules.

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
