..
   ===========================================================================
   integration.rst : notes for chip assembly
   ===========================================================================

===============================
Lingcod-AGG integration notes
===============================

Lingcod-AGG is delivered as a hard block for the bridge's top level, placed
as a strip between the Ethernet switch (north) and the MoCA baseband (south).
It comes at three levels, which share ports, pins, outline, macros and
supply grid: the base design on the installed IHP SG13G2 kit, the kit-update
ECO on the updated kit, and revision B, a metal change of the kit-update ECO
on the same kit. This note gives what chip assembly needs to place,
connect, power and time each of them. The ports and registers are
specified in the Lingcod-AGG interface specification.

1 Views and kit releases
========================

Each level's views are built by make from the committed sources. They are
not kept in the repository. The table below gives which views belong to
which kit release.

============ ===================== ============================ ==============================
Level        Kit release           Built by                     Folder
============ ===================== ============================ ==============================
Base         installed kit         ``make gds views``           ``build/flow/views``,
                                                                ``build/flow/final``
ECO          updated kit (delay    ``make eco-gds eco-views``   ``build/eco/views``,
             gates and             (needs the base's final      ``build/eco/final``
             ``sg13g2_buf_1``      database, which make
             banned, routing       rebuilds)
             capacitance x1.12)
Revision B   updated kit           ``make revb-gds revb-views`` ``build/revb/views``,
                                   (needs the ECO's final       ``build/revb/final``
                                   database)
============ ===================== ============================ ==============================

Each level's folders hold the same set of files, listed below.

=============================================== ==========================================
File                                            Content
=============================================== ==========================================
``final/lingcod_agg.gds``                       layout, merged with the kit's cell and
                                                SRAM layouts
``final/lingcod_agg.def``                       routed database as DEF
``views/lingcod_agg.lef``                       abstract: pins on their layers and sides,
                                                obstructions, supply pins, antenna areas
``views/lingcod_agg.v``                         netlist without fill cells
``views/lingcod_agg.pg.v``                      the same netlist with supply connections
``views/lingcod_agg_slow.lib``                  timing model, slow corner (1.08 V, 125 C)
``views/lingcod_agg_typ.lib``                   timing model, typical corner (1.20 V, 25 C)
``views/lingcod_agg_fast.lib``                  timing model, fast corner (1.32 V, -40 C)
``views/lingcod_agg_slow.spef`` (typ, fast)     parasitics by corner, at the sign-off's RC
                                                (maximum at slow, minimum at fast)
``views/lingcod_agg_func.sdc``,                 constraints by mode, as read after the
``views/lingcod_agg_shift.sdc``                 clock tree
=============================================== ==========================================

The ECO's and revision B's models are timed with the updated kit's Liberty
and extraction rules, which make derives at build time into
``build/eco/kit``. A top built on the updated kit must use the ECO's or
revision B's views, and one on the installed kit the base's. The levels'
LEF abstracts are equal in pins and obstructions.

Revision B differs from the ECO in metal only: the same cells stand in the
same places, and only 13 nets are wired differently, on Metal1 to Metal5.
Its GDS can therefore replace the ECO's in a chip whose base layers are
already made. The base holds 2,419 spare cells in 161 groups for such
changes, of which revision B uses four (design specification, sections 11
and 12). Bits [7:0] of the ID register give the metal revision.

2 Placement and pins
====================

The block is 4,713.12 x 952.56 um (core 4,697.76 x 937.44 um). The table
below gives the pin map by side. Pins are placed by the floorplan script and
their exact places are in the LEF.

======= ========================================= ======== ============ ===========================
Side    Pins                                      Layer    Pitch (um)   Position along the side (um)
======= ========================================= ======== ============ ===========================
North   ``s_axis_*`` (39)                         Metal2   0.96         1,746 to 2,384
North   ``clk``, ``rst_n``                        Metal2   n/a          2,377 and 2,337
North   ``m_axis_*`` (39)                         Metal2   0.96         2,780 to 2,989
South   ``bb0_tx_*`` (35)                         Metal2   0.96         2,167 to 2,299
South   ``bb0_rx_*`` (35)                         Metal2   0.96         2,322 to 2,354
South   ``bb1_tx_*`` (35)                         Metal2   0.96         2,359 to 2,392
South   ``bb1_rx_*`` (35)                         Metal2   0.96         3,044 to 3,076
West    ``ring_in_*`` (9), ``ring_clk``,          Metal3   0.84         690 to 733
        ``ring_rst_n``, ``test_mode``,
        ``scan_in[7:0]``
West    ``scan_en``                               Metal3   n/a          546
East    ``ring_out_*`` (9)                        Metal3   0.84         705 to 729
East    ``scan_out[7:0]``                         Metal3   0.84         481 to 487
======= ========================================= ======== ============ ===========================

Positions along the north and south sides count from the west edge, and
those along the west and east sides from the south edge. Signals inside the
block use Metal1 to Metal5. TopMetal2 is free for the chip.

The LEF abstract gives ``ANTENNAGATEAREA`` on every input and
``ANTENNADIFFAREA`` on every output, from the cells behind each pin. The
block's own routes pass the kit's antenna rules. Chip assembly must still
check the antenna ratio of its own wires into the block's pins with the
kit's deck on the merged GDS, since the block's sign-off does not see wires
outside it.

3 Power
=======

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps, 3.2 um wide, that
run across the strip every 90 um (52 for each net). The chip's TopMetal2 grid
must join every strap. Inside the block, Metal5 straps run along the strip
and cross the SRAMs' Metal4 supply stripes.

The static drop budget is 3% of the supply (36 mV at 1.2 V) from the chip's
supply to any cell, and the drops of the two levels of the hierarchy add.
The block's own drop, from its TopMetal1 pins, is 0.098% (1.18 mV) for
the base and 0.109% (1.30 mV) for the ECO at the workload's power
(30.8 and 31.5 mW, typical corner, run release-1.4). These figures
assume every strap fed along its whole length. The block therefore takes
about 0.1% of the budget, and the chip's grid may drop up to 2.9% (34.8 mV)
down to the block's TopMetal1 pins. Release 1.0 drew 62.6 and 63.4 mW, and
the supply's average current fell by half with the clock gating of 1.1.

4 Clocks
========

``clk`` (120 MHz) enters at the middle of the north edge, and ``ring_clk``
(25 MHz) on the west edge. The two clocks are asynchronous and need no
relation. The insertion delays and the skew of the port registers are given
in the table below, from the project's clock report on the base's final
layout (``make clock-report``).

============ ======== ====================== ====================== =====================
Clock        Corner   Registers, mean (ns)   Registers, skew (ns)   Port registers, worst
                                                                    offset from mean (ns)
============ ======== ====================== ====================== =====================
clk          slow     2.132                  0.289                  -0.128 (303 registers)
clk          fast     0.923                  0.116                  -0.052
ring_clk     slow     2.244                  0.058                  -0.024 (27 registers)
ring_clk     fast     0.954                  0.024                  -0.010
============ ======== ====================== ====================== =====================

The SRAMs' clock pins are reached 1.00 ns ahead of the registers at the
slow corner (0.41 ns at the fast one), which gives their read paths an
early clock. Release 1.1 gates about 94% of the registers behind 399 clock
gates and builds the leaves from smaller buffers, which added 0.17 ns of
insertion delay at the slow corner and 0.10 ns of skew against release 1.0
(2.092 and 0.230 ns). The table gives the base of release 1.4. The ECO
keeps the clock tree, and the updated capacitance raises the registers'
latency at the slow corner to 2.33 ns, with port registers within 0.102 ns
of the mean (the sign-off's figures of run release-1.4).

The timing models refer every arc to the clock pin. Chip assembly must time
them with propagated clocks, apply its own clock uncertainty (the models
leave it out) and the same 5% derate on the clock-to-output arcs, which the
models leave out while their setup and hold arcs include it.

5 Timing at the boundary
========================

Every input is captured in a register next to its pin and every output is
driven from one. The block is closed against the budgets in the table below,
counted from the mean clock arrival at the block's registers, with every
input driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.

=================== ============= =============
Interface           Input delay   Output delay
=================== ============= =============
Ethernet            0 to 3.3 ns   0 to 3.3 ns
Baseband            0 to 3.75 ns  0 to 3.75 ns
Register ring       0 to 16 ns    0 to 16 ns
Scan, shift mode    0 to 10 ns    0 to 10 ns
=================== ============= =============

Each reset is bounded inside the block by one period of its own clock with
``set_max_delay -ignore_clock_latency``, ``rst_n`` by 8.333 ns and
``ring_rst_n`` by 40 ns (both by 50 ns in scan shift). A timing model cannot
hold such a bound. Chip assembly must apply it again at the top, from the
reset source to the block's pins.

6 Resets
========

Both resets are asynchronous and active low, and each is synchronized inside
the block. The table below says what a reset of one domain alone does at the
ports. The interface specification, section 2.2, gives the exact rules.

================ ================================================================
Reset            At the ports
================ ================================================================
``rst_n`` alone  While the core is in reset, ``s_axis_tready``,
                 ``m_axis_tvalid``, ``bbN_tx_valid`` and ``bbN_rx_ready`` are
                 low. Every frame, aggregate and fragment in flight is
                 dropped, and tables, limits and counters return to their
                 reset values. One cycle after the internal reset ends, a
                 frame cut on ``m_axis`` is ended by a beat whose FCS is
                 wrong, which the switch must drop like any bad frame, and a
                 fragment cut on ``bbN_tx`` by an all-ones word, so the
                 baseband sees a fragment shorter than its header announces.
                 The rest of a packet cut on an input is taken and discarded.
                 The ring keeps passing frames, and an access to the core
                 during the reset ends with the error status.
``ring_rst_n``   ``ring_out_valid`` is low while the ring is in reset, and the
alone            ring frame in flight is lost. Traffic, tables, limits and
                 counters are untouched, and no later access is repeated or
                 lost.
================ ================================================================

At power-up ``rst_n`` and ``ring_rst_n`` must be asserted together,
overlapping, before either is released. The port framing flags and the
toggles of the register bridge are reset only while both are asserted
(interface specification, section 2.2).

The neighbours are expected to keep their streams going through a core reset
of this block alone, as valid/ready sources do.

7 Scan and test mode
====================

Full scan uses eight chains from ``scan_in[7:0]`` on the west edge to
``scan_out[7:0]`` on the east edge, of 1,426 or 1,427 flops each, shifted at
20 MHz with ``scan_en`` high, which also drives the clock gates' test
enables. ``test_mode`` high bypasses the reset synchronizers, so the reset
pins control every register. Each chain starts with its ``ring_clk`` registers
and passes to ``clk`` registers once, through a lockup latch, so the tester
drives ``clk`` and ``ring_clk`` together in shift. The ring clock's root is
padded to the core clock's mean arrival for that. In functional mode both
``scan_en`` and ``test_mode`` must be held low; the timing models are written
for that mode.

8 Known weaknesses
==================

The design specification, section 13, lists the known weaknesses. Those that
concern the chip are these:

* The fragment header has no generation field, so a node table entry must
  be rewritten only after traffic to that node has stopped.
* An aggregate whose loadings were both set to 0 after its frames were queued
  is sent whole on channel 0. Whether the baseband carries or drops it is the
  baseband's choice.
* The static drop is computed with every TopMetal1 strap fed along its whole
  length. The chip's TopMetal2 pitch sets the real feed points.
* The kit's density rules were not run on the block, at any level.
