..
   ===========================================================================
   revb-01.rst : revision B in metal on the kit-update ECO
   ===========================================================================

==================================================
revb-01: revision B in metal on the kit-update ECO
==================================================

.. image:: revb-01.png
   :width: 1600

Revision B (design specification, section 12) was made on the routed
database of the kit-update ECO of the new base (run spares-01), at commit
36b1e15, by the stages ``eco/revb/revb_patch.tcl``, ``revb_route.tcl`` and
``revb_finish.tcl``. The picture marks the spare groups, and in green the
four that the patch uses.

Patch
-----

The patch script evaluated 2,774 nets of the fan-in of the register read
data and error flops over the 18 inputs ``u_bridge.reg_addr[15:0]``,
``reg_req`` and ``reg_write``, and used these:

::

   id_select      _026809_
   status_select  net9561
   write_access   !_007523_

The write access exists only inverted, on a ``nand2`` 752 um away, so the
error term is built from two ``nor2`` spares in place of an ``and2`` and an
inverter. The spares used:

::

   read_only        spare_c044_nor2_1  sg13g2_nor2_1  (1535.52, 326.97)   94.6  A=_026809_ B=net9561 Y=revb_read_only
   read_only_write  spare_c071_nor2_1  sg13g2_nor2_1  (1450.56, 481.95)  100.6  A=revb_read_only B=_007523_ Y=revb_read_only_write
   error_next       spare_regs_or2_1   sg13g2_or2_1   (1424.40, 391.23)  110.8  A=_032154_ B=revb_read_only_write X=revb_error_next
   read_next        spare_c072_or2_1   sg13g2_or2_1   (1628.88, 478.17)  109.9  A=_036317_ B=_026809_ X=revb_read_id

The fifth column is the distance in um to the register that the gate
serves. Three nearer ``or2`` spares were passed over, because their output
pin lies under a held wire of Metal2 and a via to it would break the
spacing rules. A first version that took them routed with spacing faults.

Routing
-------

Every other net's wires and vias, 1,326,910 shapes of 76,154 nets, were
held as special wires while the 13 changed nets were routed. Nine of them
were rerouted whole. The three decode nets that only gained a pin kept
their wires, which the router extended, since rerouting them whole gave
spacing faults. The router found no antenna violation and no rule marker:

::

   Revision B: 0 antenna violations, 0 routing rule markers

The changed nets' wire by layer, in um, before and after:

========= ======== ========
Layer     ECO      Rev. B
========= ======== ========
Metal1    7.0      6.3
Metal2    176.7    267.5
Metal3    762.4    1,184.1
Metal4    279.8    923.9
Metal5    887.2    929.4
========= ======== ========

``make revb-check-wiring`` compares the DEF files. Every section but the
nets is equal, components with their places included, and so is every
other net:

::

   pass  section COMPONENTS equal
   pass  section SPECIALNETS equal
   pass  76221 nets outside the changed ones have equal pins, wires and vias
   compare_wiring: PASS

``make revb-check-wiring-fails`` moves one held net's first Metal2 wire to
Metal4 in a copy, and the comparison then fails on that net.

Timing
------

Slack at the updated kit's corners, in ns, by the project's timing sessions
(``make revb-timing``). The block's worst slack does not change, and the
patched registers keep at least 1.3 ns of setup slack.

============================== ================ ================
Path                           ECO              Revision B
============================== ================ ================
Worst setup, slow, func        +0.289           +0.289
Worst hold, fast, func         +0.100           +0.100
``reg_rdata[0]``, setup, slow  +1.474           +1.346
``reg_error``, setup, slow     +2.890           +1.990
``reg_rdata[0]``, hold, fast   +0.209           +0.283
``reg_error``, hold, fast      +0.395           +0.572
============================== ================ ================

Sign-off
--------

A sign-off of the level without the DRC decks, coverage and the mutant
check passed all 27 checks run, in 25.3 minutes with a peak of 18.5 GB on
the machine. Equivalence proves the final netlist equal to
the synthesis of the patched RTL, the frozen check finds no cell added,
removed, moved or resized, and the bench runs the patched testbench on the
patched RTL.

::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PARTIAL lingcod_agg_revb (not signed off): 27 passed; not run: coverage, mutants, drc, rebuilt, levels, faults, record
   figures: ... power_mw=31.677 ... setup_slack_ns=0.27547 hold_slack_ns=0.077217

The frozen check's figures were cells_added, cells_removed, cells_resized
and cells_moved 0, and nets_rerouted 13. The sign-off's slack and power equal
the ECO's to the digits shown: the patch puts no load on the worst paths,
and four gates on register decode nets draw too little to show.

The project's checks of the level passed: spares (four in use, 2,415
unused), scan flush through all eight chains, cells (hold buffers 2.06% of
cell area), macros and supply wires as in the ECO, and the wiring
comparison. Not run here: the DRC decks, coverage and the mutant check,
which run in the release's full sign-off.
