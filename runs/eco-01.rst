..
   ===========================================================================
   eco-01.rst : first kit-update ECO, repaired at nominal RC
   ===========================================================================

====================================================
eco-01: first kit-update ECO, repaired at nominal RC
====================================================

The ECO started from the final database of the signed-off base (the layout
of signoff-04, rebuilt by make from the frozen RTL and scripts), with the
updated kit's views derived at build time. This first version extracted the
layout once with the updated nominal rules and repaired both corners on that
one set of parasitics, with the base's margins (20% on slew and load,
0.05 ns on setup and hold).

What the update did to the base
-------------------------------

The sign-off's timing, electrical and clock checks were first run on the
base's layout with the updated views (``--only slack,electrical,clocks``).
All three passed, so the update broke no check of the base, but it took
0.40 ns of setup margin at the slow corner:

============================== ============== ==============
Figure                         Installed kit  Updated kit
============================== ============== ==============
Setup slack, slow, func        +0.577 ns      +0.179 ns
Hold slack, fast, func         +0.071 ns      +0.075 ns
Slew, capacitance, fanout      met            met
============================== ============== ==============

The worst setup path moved from the tracker's release gate to the register
read path, from the bridge's address to the register file's read data. Its
weak drivers load long wires across the strip, so it lost more than most:

::

        5   96.9016    0.2745    0.5735    2.8011 v u_bridge.reg_addr[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        1   95.4791    1.3021    1.1415    6.9705 v _057410_/Y (sg13g2_nand3_1)
        1   34.9331    0.8235    1.0863    8.0568 ^ _063401_/Y (sg13g2_a221oi_1)
        1  126.2652    1.2586    1.3786    9.4354 v _069333_/Y (sg13g2_o21ai_1)
                       1.2595    0.0294    9.4648 v u_regs.reg_rdata[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                -0.6334    9.6437   library setup time
                                           0.1789   slack (MET)

Hold rose slightly, because the ring input's data wire slows more than its
clock branch. No banned cell was found in the base, which never used them.

ECO and its sign-off
--------------------

At nominal RC the repair found 17 loads and one slew over its 20% margin,
and no setup or hold miss. It resized 11 cells and added 14 buffers (8 for
loads, 6 for hold at the ring input), and 50 nets were routed again with no
router violation. The sign-off of the ECO (``signoff run
signoff/lingcod_agg_eco.toml``, commit 3a5702d with the ECO files not yet
committed) ended:

::

   FAIL  rtl          5 of 6 items passed, 3196 s
           note: 1 registers of the final netlist have no partner: u_ring.stage_valid[9]
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lingcod_agg_eco (not signed off): 29 passed; failed: rtl, record; not applicable: rebuilt, levels, faults

The register pairing failed because the ECO's configuration did not yet carry
the base's pairing entry, and no figures had been recorded for the level.
Every other check passed, DRC, LVS, frozen and the changed-instance goal
among them (25 of 71,590 instances, 0.035%).

Diagnosis and fix
-----------------

The flow read +0.491 ns on the worst setup path where the sign-off read
+0.179 ns. The sign-off widens the nominal rules to maximum RC (capacitance
times 1.12) at the slow corner and to minimum RC (times 0.88) at the fast
one, while the ECO had used nominal RC at both. The ECO now reads each
corner's parasitics at the sign-off's RC, by scaling the capacitance unit of
the extracted SPEF, and the flow then reads +0.173 ns on that path, 6 ps from
the sign-off. With that view the repair can also keep setup margin where the
update took it: setup is now repaired to keep 0.3 ns, which takes five more
resized drivers. The result is run eco-02.

Not run here: the kit's extra DRC rules and density checks, as in the base.
