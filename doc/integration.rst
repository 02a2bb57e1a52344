..
   ===========================================================================
   integration.rst : notes for chip assembly
   ===========================================================================

===============================
Lingcod-AGG integration notes
===============================

Lingcod-AGG is delivered as a hard block for the bridge's top level, placed
as a strip between the Ethernet switch (north) and the MoCA baseband (south).
This note gives what chip assembly needs to place, connect and time it. The
ports and registers are specified in the Lingcod-AGG interface specification.

1 Placement and pins
====================

The block is a 5:1 strip with its Ethernet pins on the north edge, the
channel streams on the south edge, the ring input, ring clock and scan inputs
on the west edge and the ring output and scan outputs on the east edge. Pin
positions follow from the floorplan script and are given in the block's LEF.

2 Power
=======

The block's supply pins are its TopMetal1 straps, which run across the strip.
The chip's TopMetal2 grid joins them. TopMetal2 is not used inside the block.
The whole static drop budget of 3% belongs to the block, measured from its
TopMetal1 pins.

3 Clocks and resets
===================

``clk`` enters at the middle of the north edge, and ``ring_clk`` on the west
edge. Both resets are asynchronous and active low, and each is synchronized
inside the block. The two clocks need no relation.

The neighbours are expected to keep their streams going through a core reset
of this block alone, as valid/ready sources do. The block then discards the
rest of any packet that the reset cut on its inputs. On its outputs it ends a
cut frame on ``m_axis`` with a beat whose FCS is wrong, which the switch must
drop like any frame with a bad FCS, and a cut fragment on ``bbN_tx`` with an
all-ones word, so the baseband sees a fragment shorter than its header
announces. The interface specification, section 2.2, gives the exact rules.

4 Timing at the boundary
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

5 Hand-off views
================

``make final gds views`` writes the views below into ``build/flow/``. They are
built from the committed sources and are not kept in the repository.

=============================================== ==========================================
File                                            Content
=============================================== ==========================================
``final/lingcod_agg.gds``                       layout, merged with the kit's cell and
                                                SRAM layouts
``final/lingcod_agg.def``                       routed database as DEF
``views/lingcod_agg.lef``                       abstract for placement at the top level
``views/lingcod_agg_slow.lib``                  timing model, slow corner (1.08 V, 125 C)
``views/lingcod_agg_fast.lib``                  timing model, fast corner (1.32 V, -40 C)
``views/lingcod_agg.v``                         netlist without fill cells
``views/lingcod_agg_slow.spef``,                parasitics by corner
``views/lingcod_agg_fast.spef``
``views/lingcod_agg_func.sdc``,                 constraints by mode, as read after the
``views/lingcod_agg_shift.sdc``                 clock tree
=============================================== ==========================================

Each timing model is written in a session of its own with one corner loaded,
from constraints without the driving cells, so that the fast model carries
the fast clock-to-output. A typical-corner model is not written yet.
