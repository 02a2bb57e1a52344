..
   ===========================================================================
   eco-02.rst : kit-update ECO at the sign-off's RC, signed off
   ===========================================================================

===========================================
eco-02: kit-update ECO at the sign-off's RC
===========================================

The ECO of eco-01 was changed in two ways: each corner's parasitics are read
at the sign-off's RC (maximum at the slow corner, minimum at the fast one),
and setup is repaired to keep 0.3 ns. It started from the same final database
of the signed-off base (layout of signoff-04), with the derived views of the
updated kit. ``signoff run signoff/lingcod_agg_eco.toml --record`` on this
layout ended SIGNOFF PASS and wrote the level's figures to
``runs/signoff.csv``; the run before it, on the same layout without the
register-pairing entry of the common configuration, passed every other check.

.. image:: eco-02.png
   :width: 100%

Changes
-------

At the sign-off's RC the repair found 58 loads and two slews over its 20%
margins, and two endpoints under the 0.3 ns setup margin. The table below
gives the changes by kind, as the ECO stage counted them and as the
sign-off's frozen check counts them against the base's final DEF.

======================== ============ ================
Kind                     ECO stage    Sign-off, frozen
======================== ============ ================
Added (buffers)          32           32
Removed                  0            0
Resized                  53           53
Moved                    1            26
Nets rerouted            166          278
======================== ============ ================

Of the 32 added cells, 25 buffer loads and 7 are hold buffers at the ring
input, all ``sg13g2_buf_2`` or larger. The sign-off counts a resized cell
that the placer shifted as moved too, and a net whose route changed beside
a touched one as rerouted. The changed share is (32 + 0 + 53) / 71,590 =
0.12%, against a limit of 10%. The divisor is the number of standard-cell
instances of the base's final netlist without fillers and macros, from the
layout of signoff-04.

The frozen check kept logic, ports, pins, their order, the outline and the
clock tree unchanged. The project's own check (``make check-kept``) found the
8 macros and all 69,024 supply shapes as in the base, and the cell check
found no banned cell and hold buffers at 0.52% of cell area.

Timing before and after
-----------------------

The table below gives the sign-off's figures of the base's layout on the
installed kit (signoff-04), on the updated kit (eco-01), and of the ECO.

============================== ============ ============ ============
Figure                         Base, kit    Base, update ECO, update
============================== ============ ============ ============
Setup slack, slow, func        +0.577 ns    +0.179 ns    +0.387 ns
Hold slack, fast, func         +0.071 ns    +0.075 ns    +0.075 ns
Setup slack, slow, shift       +7.015 ns    +6.946 ns    +6.946 ns
Hold slack, fast, shift        +0.071 ns    +0.075 ns    +0.075 ns
Slew, capacitance, fanout      met          met          met
Power, typical, workload       62.6 mW      63.4 mW      63.4 mW
Static IR drop                 0.087%       n/a          0.096%
Cell area                      1.374 mm2    1.374 mm2    1.375 mm2
DRC, LVS                       clean        n/a          clean
============================== ============ ============ ============

The flow's own timing of the ECO read +0.345 ns and +0.083 ns at the slow
and fast corners, 42 ps and 8 ps from the sign-off. The worst setup path is
still the register read path; its first stages were sized, and its last three
weak gates remain:

::

        1   95.4791    1.3021    1.1415    6.7616 v _057410_/Y (sg13g2_nand3_1)
        1   34.9331    0.8235    1.0863    7.8479 ^ _063401_/Y (sg13g2_a221oi_1)
        1  126.2652    1.2586    1.3786    9.2265 v _069333_/Y (sg13g2_o21ai_1)
                       1.2595    0.0294    9.2559 v u_regs.reg_rdata[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                -0.6334    9.6432   library setup time
                                           0.3873   slack (MET)

Worst paths
-----------

The least slack over all path groups in each mode, at the updated corners:

===== ================== ========= ========================================================================
Mode  Check              Slack     Start and end
===== ================== ========= ========================================================================
func  setup, slow        +0.387 ns ``u_bridge.reg_addr[1]`` to ``u_regs.reg_rdata[22]``
func  hold, fast         +0.075 ns ``ring_in_data[0]`` to ``u_ring.stage_data[1][0]``
shift setup, slow        +6.946 ns ``u_bridge.hold_wdata[22]`` to ``u_bridge.reg_wdata[22]`` (crossing bound)
shift hold, fast         +0.075 ns ``ring_in_data[0]`` to ``u_ring.stage_data[1][0]``
===== ================== ========= ========================================================================

To gain more setup margin, the three last gates of the register read path
would be sized up or buffered where they drive 95 to 126 fF. Hold at the ring
input would gain from one more hold buffer, as in the base.

Not run here: the kit's extra DRC rules and density checks, as in the base.
