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

The Makefile builds the GDS, the LEF abstract, Liberty timing models for the
slow, typical and fast corners, the netlist, the SPEF and the SDC of each
mode.
