..
   ===========================================================================
   spec.rst : design specification, floorplan and clocking
   ===========================================================================

==================================
Lingcod-AGG design specification
==================================

1 Design
========

Lingcod-AGG is the bonded-channel aggregation and distribution engine of a
coax-to-Ethernet bridge. On transmit it classifies Ethernet frames into
per-destination queues, packs them into MoCA 2.0 aggregates and splits each
aggregate over two bonded channels, so that both fragments end on the same
OFDM symbol. On receive it reorders the fragments per source node, restores
the aggregates, checks every frame's FCS and sends the good frames back to the
Ethernet switch. Tables, limits and counters are reached over an 8-bit
register ring.

The block is built on IHP SG13G2 with a 120 MHz core clock. It holds about
56,000 standard cells and eight SRAM macros, and is implemented flat
(``lingcod_agg``). It is signed off at three levels that share that layout:
the base, the kit-update ECO (section 10) and revision B, a metal change of
the ECO on spare cells (sections 11 and 12). The planned size is the sum of the unit table in
section 1.1 (55,196 cells at ``NODES`` = 12). The requirements' estimate of
about 32,000 cells was made before the units were sized, and section 1.1
gives the units that exceed it and why. The ports, formats and registers are specified in the
Lingcod-AGG interface specification. This document describes how the block
meets them, and derives its sizes, floorplan, clocking and budgets.

1.1 Sizing
----------

The node table size ``NODES`` sets the number of destination queues
(2 x ``NODES``) and receive windows (``NODES``). It is a parameter of the top
level, planned at 16 and accepted from 12 to 16 after trial synthesis. The
trial synthesis of the full design gave 59,932 cells at 16 and 54,714 at 12,
both well above the requirements' estimate of 32,000, so ``NODES`` is set
to 12, the accepted size nearest that estimate. Fragments from sources 12 to 15 are rejected, and
node table entries 12 to 15 do not exist.

The table below gives the cells and registers of each unit at ``NODES`` = 12,
from a synthesis with the units kept apart and no timing target (commit
f73bfcf). The distributor includes its split divider and both fragment
readers. The top level holds the reset synchronizers and the SRAM wrappers.

====================== ======== ========== ============ ===========
Unit                   Cells    Registers  Area (um2)   Estimate
====================== ======== ========== ============ ===========
``ring_node``          287      107        6,855        800
``reg_bridge``         192      178        8,979        300
``reg_file``           4,183    1,320      92,376       4,500
``tx_ingress``         867      427        24,812       1,500
``tx_classifier``      998      36         14,114       1,500
``tx_page_pool``       3,853    626        60,001       1,200
``tx_queues``          4,600    1,346      101,594      6,000
``tx_packer``          2,052    733        49,024       1,500
``tx_distributor``     11,657   1,773      176,980      4,000
``tx_bank_port``       1,348    711        41,103       2,000
``tx_channel_pipe`` x2 539      136        10,038       800
``rx_ingress`` x2      11,250   2,130      188,532      6,000
``rx_tracker``         6,437    872        93,043       3,000
``rx_fcs_join``        2,802    37         31,451       2,000
``rx_deaggregator``    3,628    837        66,848       2,000
top level              503      4          3,371        300
Total                  55,196   11,273     969,122      37,400
====================== ======== ========== ============ ===========

The last column is the estimate made per unit before the RTL was written.
The excess over it lies mostly in the distributor (split arithmetic and
two eight-word fragment readers), the receive lanes (page links and free maps
in flops, the CRC and the trailer path) and the tracker (the one-cycle window
check for both channels over every source).

2 Clocks, resets and modes
==========================

Two clocks enter the block. ``clk`` (120 MHz) runs everything except the ring
node, which runs on ``ring_clk`` (25 MHz). The clocks are asynchronous, and
the only crossing between them is the register bridge.

2.1 Register bridge
-------------------

A ring access crosses into the core as a request toggle and comes back as an
acknowledge toggle. Each toggle passes through a two-stage synchronizer. The
address, write data and direction are held stable by the bridge's ring half
from the cycle in which the request toggles until the acknowledge returns, and
the read data and status are held by the core half from before the
acknowledge toggles until the next request, so they are sampled without
synchronizers (a qualified crossing). The ring node starts a request only when
its request toggle equals the synchronized acknowledge.

The ring node decodes an access into its request register ``ring_req``, which
the ring reset clears, and into access registers that no reset touches. The
request toggle is fed from ``ring_req`` alone, and the held access is loaded
from the access registers in every cycle in which no access is outstanding,
so the two are one decision. A ring reset in the cycle that sets ``ring_req``
clears it before the toggle samples it, and one in the next cycle either
passes the whole access or none of it. ``make check-reset-crossing`` searches
the synthesized netlist for any other register of the bridge that samples
logic which the ring reset clears.

The toggles and their synchronized copies are reset only while both resets are
asserted. A reset of one domain alone therefore leaves the handshake in step
and can neither repeat nor lose an access. The core half of the bridge stays
out of the core reset and answers each request with the error status while the
synchronized core reset is asserted.

Each path between the domains is bounded by one core period (8.333 ns) with
``set_max_delay -ignore_clock_latency``, and its hold check is cut, because
the handshake samples data only after the toggle has passed two stages.

2.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
two-stage synchronizers (``reset_sync``) in their own domains. In
``test_mode`` the synchronizers are bypassed, so the reset pins control every
register during scan. What a reset of one domain alone does at the ports is
stated in the interface specification, section 2.2.

Each stream port has a framing flag that is set by a word without its last
marker and cleared by one with it. The flags sit outside the core reset and are
reset with the bridge's toggles, only while both resets are asserted, so after
a core reset alone each port knows whether a packet was cut. An input port then
discards the rest of the cut packet, and an output port ends it with one extra
word before anything else leaves: ``m_axis`` with the complement of the FCS
that the frame would need, from a CRC register kept beside the port, and
``bbN_tx`` with an all-ones word. The receive lane marks a fragment that ends
before its announced length as cut in its record, and the deaggregator
discards that aggregate whole when it is released.

2.3 Modes
---------

The two timing modes are given in the table below.

========= =========== ============ ==================================
Mode      ``clk``     ``ring_clk`` Case analysis
========= =========== ============ ==================================
func      8.333 ns    40 ns        ``scan_en`` = 0, ``test_mode`` = 0
shift     50 ns       50 ns        ``scan_en`` = 1, ``test_mode`` = 1
========= =========== ============ ==================================

Capture is timed in ``func``.

3 Transmit path
===============

3.1 Frame buffer
----------------

The frame buffer holds 256 pages of 64 bytes in four 512x64 single-port banks
(``tx_bank0`` to ``tx_bank3``). Its 2,048 words of 64 bits are interleaved
over the banks by the two low word-address bits, so consecutive words of a
page lie in different banks and the ingress writer and the two fragment
readers rarely meet on one bank. A frame starts on a fresh page. A 1,518-byte
frame takes 24 pages, which is why the low-page rule of the packer closes an
aggregate below 24 free pages.

One descriptor per page is kept in the 256x32 two-port macro ``tx_desc``. It
holds the link to the next page of the queue and, on a frame's first page, the
frame length. Port A is written by the ingress, port B is read by the
distributor as it walks an aggregate's page chain.

3.2 Units
---------

``tx_ingress`` takes ``s_axis`` one beat a cycle, packs two beats into a
64-bit word and writes it into the frame buffer as the frame arrives.
``tx_classifier`` matches the destination address against the node table and
finds the class from the 802.1Q priority. At the frame's last beat the ingress
either links the frame into its queue or frees all of its pages at once.
``tx_page_pool`` keeps the free map of the 256 pages and finds the first free
page. ``tx_queues`` keeps one open aggregate for each of the 2 x ``NODES``
queues. ``tx_packer`` applies the close rules and schedules the closed
aggregates, high class first and round robin over nodes. The hold time is
read once for each aggregate, in the cycle that a frame opens it. The queues
take the deadline from that value, and a value of 0 closes the aggregate at
once. A frame that joins an open aggregate does not read it.

``tx_distributor`` walks a closed aggregate's page chain, computes the split,
and reads the aggregate as two fragments at once, inserting the fragment
headers, sub-headers, padding and fill words. ``tx_bank_port`` arbitrates the
four banks between the ingress writes and the two fragment readers. The two
``tx_channel_pipe`` units hold the output registers of ``bb0_tx`` and
``bb1_tx``.

The two fragments of an aggregate start in the same cycle. Each reader places
header word 0 in its output slots when it takes the job, and the word stops
when it reaches their head. The distributor releases both channels in one
cycle, once both channel pipes are empty and each channel that the aggregate
uses has its header word 0 at the head (an unused channel must have empty
slots). The release is taken from registers alone, so that no port's ready
reaches the other channel. The channel that finishes the previous aggregate
last therefore idles for at least one cycle before its header word 0. A
reader also holds its first bank read of the fragment until the release.

3.3 Split
---------

The split follows the interface specification, section 3.5. With A the
aggregate length and bn the loadings, the distributor computes
S = ceil((A + 16) / (b0 + b1)) and the target A b0 / (b0 + b1) with an
iterative divider (one quotient bit a cycle) before the aggregate's first
read, while the previous aggregate is still streaming. A is at most 2,048
bytes and bn at most 1,023, so S fits 12 bits and the target 11.

3.4 Read pipeline
-----------------

A fragment read goes through the stages below, which keep the bound of 7
cycles from a bank read to the channel beat that carries its data.

===== ============================================== ====================
Cycle Stage                                          Place
===== ============================================== ====================
0     bank address, enable and select registered     at the bank's pins
1     SRAM access, data captured                     at the bank's pins
2     transport register                             between bank and centre
3     word select, sub-header and padding insertion  distributor
4     channel output register, ``bbN_tx_data``       channel pipe
===== ============================================== ====================

Cycles 5 and 6 are spare for a second transport stage or a skid. The bound
also holds for a channel that waits for the other at the start of an
aggregate, because no frame word of the fragment is read before the release.

4 Receive path
==============

4.1 Reorder buffer
------------------

Each channel stores its fragments in its own 512x64 bank (``rx_bank0``,
``rx_bank1``) of 64 pages of 64 bytes, with page links and the free map in
flops. The fragment records (first page, stored length, first sub-header
position, padding count, the cut flag and an offset 0 flag) are kept in the
256x32 two-port macro ``rx_desc`` at address {source, slot, channel}, which
covers 16 sources, 8 slots and 2 channels exactly. The record of a fragment
at offset 0 holds, in place of its first sub-header position and padding
count, the words and padding bytes that its last frame still owes past the
fragment's end. Channel 0 writes on port A and channel 1 on port B, and the
release path reads on a port that is idle in that cycle.

4.2 Units
---------

Each ``rx_ingress`` lane parses a fragment's header and hands it to
``rx_tracker``, which decides in the same cycle whether the payload is
stored. An accepted payload is written into pages of the lane's bank, and the
lane runs a CRC-32 over every frame wholly inside the fragment. A fragment at
offset 0 is parsed from a sub-header in its first word, whatever its first
field says, and any other fragment from its first field. At the fragment's
end the lane appends a trailer of two 64-bit words, the frame verdict bitmap
and the CRC remainder of the cut frame, and writes the record.

``rx_tracker`` holds a window of 8 slots x 2 channels for each source in
flops, and its check and window update take one cycle for each channel. This
loop cannot be pipelined, so the tracker is placed between the two receive
lanes to keep it short. It releases complete aggregates in sequence and skips
a missing fragment after the reorder timeout.

``rx_fcs_join`` combines the two remainders of a cut frame by a GF(2) multiply
with x^(8n) modulo the CRC polynomial, one multiply a cycle from a table of 11
constants (n is at most 1,522, which has 11 bits). ``rx_deaggregator`` reads
the next aggregate's records and trailers and runs the join one aggregate
ahead while the current aggregate streams. The fragment at offset 0 leads a
pair, and channel 0 leads where both or neither are at offset 0. The
deaggregator strips sub-headers and padding and skips failed frames without
sending a beat of them.

A lane's verdict holds only for a frame that the deaggregator parses between
the same boundaries. For each fragment the deaggregator keeps the position
of the lane's next sub-header, which starts where the lane started parsing
and follows every sub-header length of that lane as its word passes the
parser, whether the parser reads it as a sub-header or as frame data. A
frame that the parser starts at one of these positions takes that lane's
verdict, so the parser meets the lanes' boundaries again after a damaged
length. The cut frame's verdict is used only when the words and padding
that the head owes equal the tail's first sub-header position and padding
count. Frames without a verdict fail and are counted in ``RX_BAD_FCS``.

4.3 Bank bandwidth
------------------

With both channels at full rate and 64-byte frames, a lane writes 0.5 words a
cycle into its bank and the deaggregator reads about 0.53, so one bank is
asked for 1.03 accesses a cycle. The deaggregator's reads win every conflict,
and each lane holds two words in its write buffer before it lowers
``bbN_rx_ready``. The input then slows to what the output carries, and
``m_axis`` keeps one beat a cycle.

5 Register path
===============

``ring_node`` runs on ``ring_clk``. It delays the ring byte stream by exactly
10 cycles, decrements the hop count, and for the selected node starts the
access through ``reg_bridge`` and inserts the read data and status as the
frame passes. A read request is decoded at the address bytes (cycle 4) and
a write request at the status byte (cycle 8), and the request toggles one
cycle later. The answer returns within about three core cycles plus four ring
cycles, so the read data are ready before the first data byte leaves at cycle
14 and the write status before the status byte leaves at cycle 18.

``reg_file`` holds the node table, the limits and the counters, and serves one
access per request in the cycle after it arrives.

6 Memories
==========

The eight macros are used as the table below shows. Each sits behind a
wrapper that ties the BIST inputs off and the delay selects to 1.

=============================== ==================================== ===========================
Instance                        Macro                                Size (um)
=============================== ==================================== ===========================
``tx_bank0`` to ``tx_bank3``    RM_IHPSG13_1P_512x64_c2_bm_bist      784.48 x 191.34
``rx_bank0``, ``rx_bank1``      RM_IHPSG13_1P_512x64_c2_bm_bist      784.48 x 191.34
``tx_desc``, ``rx_desc``        RM_IHPSG13_2P_256x32_c2_bm_bist      702.83 x 136.97
=============================== ==================================== ===========================

Read data leave the 512x64 macro 6.4 to 6.6 ns after its clock at the slow
corner, and the 256x32 macro after 5.3 ns. Every read bit is therefore
captured by a register placed against the macro's pin edge, with no logic in
front of it, and the macros' clock pins are clocked about 1 ns ahead of the
register tree.

7 Floorplan
===========

7.1 Area
--------

The six 512x64 macros cover 6 x 150,103 = 900,617 um2 and the two 256x32
macros 2 x 96,267 = 192,534 um2, 1.093 mm2 in all. The units hold about 8,500
flops, which at 63.5 um2 a scan flop give 0.54 mm2, and the other 24,000 cells
about 0.26 mm2. With 0.80 mm2 of standard cells and the macros at 52%
utilization, the core is (0.80 + 1.093) / 0.52 = 3.64 mm2. At the 5:1 aspect
ratio that is 4,266 x 853 um. Utilization is (standard cells + macros) /
core area of the placed design before the clock tree.

The design came out at 1.21 mm2 of placed standard cells, so the outline was
fixed at RTL freeze (commit 11c8f94) from that area, as the table below gives.

===================== ===================================
Item                  Frozen value
===================== ===================================
Core                  4,697.76 x 937.44 um (5.01:1)
Core area             4,403,868 um2
Die                   4,713.12 x 952.56 um
Die area              4,489,530 um2
Utilization, placed   52.3%
===================== ===================================

The die adds 7.68 um left and right and 7.56 um below and above the core,
whole tracks and rows.

7.2 Macro rows
--------------

The macros stand in two rows along the long edges, each with its pin edge
facing the centre channel. The macros' pins are all on one long edge, so the
north row is placed in R0 (pins facing south) and the south row in MX (pins
facing north).

::

   north:  clk, rst_n, s_axis_*, m_axis_* in the middle gap
   +------------------------------------------------------------------------+
   | rx_bank0 (R0) | tx_desc (R0) |  Ethernet gap  | rx_desc (R0) | rx_bank1 (R0) |
   |                                                                        |
   | ring in       centre channel: queues, packer, reg_file, tracker   ring out
   |                                                                        |
   | tx_bank0 (MX) | tx_bank1 (MX) | baseband gap | tx_bank2 (MX) | tx_bank3 (MX) |
   +------------------------------------------------------------------------+
   south:  bb0_* (west half of the gap), bb1_* (east half)

The south row holds the four transmit banks, 4 x 784.48 = 3,138 um, around a
gap of about 700 um in which the channel pipes, the distributor, the receive
lanes and the tracker sit above the baseband pins. The north row holds the
receive banks at the ends and the descriptor macros beside a gap of about
900 um, where the Ethernet pins, the ingress, the classifier and the
deaggregator sit. The centre channel is about 853 - 2 x 191 = 470 um high.
Macros keep a halo of 20 um and at least 40 um between neighbours, and lie
flush with the core edge.

Every ``ring_clk`` register, the ring output register included, sits at the
west end. ``ring_out_*`` cross the strip to the east pins as buffered data,
which takes about 4 ns of the 24 ns that the output budget leaves.

7.3 Routing and power grid
--------------------------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps
along the strip and TopMetal1 straps across it. The block's supply pins are
the TopMetal1 straps, which the chip's TopMetal2 grid joins. Metal5 straps
also cross every SRAM's Metal4 supply stripes (``VDD!``, ``VDDARRAY!``,
``VSS!``). The whole 3% static drop (36 mV at 1.2 V) belongs to this block,
since it is flat.

8 Clock structure and scan
==========================

``clk`` enters at the middle of the north edge. A root buffer under the pin
drives a mirrored trunk along the middle of the centre channel to eight taps,
with repeaters on the long segments, and leaf trees grow from the taps. The
400 clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``, test enable on
``scan_en``, section 8.1) are moved to the middle of their registers before
the taps are assigned, so that each gate joins the tap of its registers'
slice. The trees behind the gates are built first, from drive 2, 4 and 8
buffers at a slew aim of 0.16 ns at the slow corner, and their leaves are
held while the tap trees are built, so that only their upper levels and the
gates' places in the tap trees serve the balance. Drive 16 is kept for the
trunk. A gate with four registers or fewer drives them itself. Each tap is
then padded until its mean arrival matches the latest one. Every SRAM has
its own branch, padded to arrive 1.0 ns ahead of the register mean, which
gives the read-to-capture paths the early clock of section 9. Port registers
are kept within 300 ps of the mean arrival.

``ring_clk`` stays local to the west end. Its root buffer is padded to the
mean arrival of ``clk``. The scan inputs are timed against both clocks' mean
arrivals, and without the padding the ring tree arrives about 1.8 ns early,
so that scan shift fails hold from ``scan_in`` into the first ``clk``
register of a chain. The tree is held fixed through every later repair.

Full scan uses eight chains of about equal length, stitched by location from
``scan_in`` on the west to ``scan_out`` on the east. The ``ring_clk``
registers come first on their chains, so each chain changes clock at most
once, from ``ring_clk`` to ``clk``, through a lockup latch
(``sg13g2_dllrq_1``). ``scan_en`` has its own buffer tree, and no chain ends
on a synchronizer's first stage.

8.1 Clock gating
----------------

A register group is clocked through a gate when it holds at least four
flops and its load enable is high in under 50% of the workload's cycles.
A table whose entries are 8 bits or wider gets a gate for each entry.
Narrower entries are gated in groups (eight receive pages, sixteen transmit
pages, four queues, two reader slots), and each entry keeps its own write
condition in the data path. The limits follow from the per-instance power
of release 1.0 (run power-01). A flop that is clocked while it holds draws
about 5 uW, and its share of a leaf buffer about 1 uW more, while a gate
whose clock runs in every cycle draws about 2.6 uW. A group of n flops at
enable duty d therefore pays for its gate when n (1 - d) x 6 uW exceeds
2.6 uW, and at the rule's limits (n = 4, d = 0.5) a gate saves about 9 uW.
Registers that load in most cycles (the Ethernet input stage, the channel
output registers, counters and pipeline valid flags), synchronizers and the
ring clock domain stay on the free clock.

Each enable is formed in the cycle of the write that it covers, from
registers and state. Where the exact load waits on a late signal (the bank
grant in the fragment readers, the window check in the tracker and the
receive lanes), the gate opens on a wider enable formed from registers and
the exact condition stays in the data path. An assertion then checks that
every load lies inside an open gate. The gate is clocked at its place in the
tap tree, earlier than its registers by the gated tree's delay, so its enable
has that much less time than the data. Gates of registers with a reset value
also open while the synchronized core reset is asserted (design review,
R22). Each reset synchronizer's test-mode bypass is a kit mux cell, so that
the reset pin stays behind its select (R26).

The table below gives the gates by unit in release 1.0 and 1.1 and the
flops behind them in 1.1, from the synthesized netlist and the power report
of run release-1.1.

====================== ========== ========== =============
Unit                   Gates, 1.0 Gates, 1.1 Flops, 1.1
====================== ========== ========== =============
``rx_ingress`` x2      4          62         2,102
``rx_deaggregator``    19         25         838
``rx_tracker``         25         38         874
``tx_distributor``     17         74         1,609
``tx_page_pool``       0          50         622
``tx_queues``          25         32         1,342
``tx_packer``          26         34         721
``tx_bank_port``       10         14         676
``tx_ingress``         6          10         417
``tx_channel_pipe`` x2 0          2          66
``tx_classifier``      1          2          31
``reg_file``           52         52         1,303
``reg_bridge``         4          4          164
Total                  189        399        10,765
====================== ========== ========== =============

Of 11,430 flops, 10,765 are behind a gate and 665 run on a free clock
(550 on ``clk``, 115 on ``ring_clk``). The distributor's count includes its
split divider and both fragment readers.

9 Budgets
=========

The budgets that decide the design are derived below.

================== ==========================================================
Budget             Derivation
================== ==========================================================
SRAM read capture  8.333 - 0.25 (uncertainty) - 6.42 x 1.05 (derate) - 0.15
                   (setup) = 1.19 ns for wire and skew, plus about 1 ns of
                   early macro clock
Ethernet ports     8.333 - 3.3 - 0.25 - 0.30 (port-register offset) = 4.5 ns
                   inside, before setup and derate
Baseband ports     8.333 - 3.75 - 0.25 - 0.30 = 4.0 ns inside
Ring out           40 - 16 = 24 ns for the crossing of about 4.1 mm
Crossings          one core period, 8.333 ns, on every path between domains
Standard cells     about 0.80 mm2 at freeze, 15 to 20% more after the tree
                   and repair
Static drop        3% of 1.2 V = 36 mV on each rail
Hold buffers       under 8% of cell area, drive 2 and up
================== ==========================================================

The delay gates (``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``) and
``sg13g2_buf_1`` are excluded from the first synthesis on. The kit update
bans them, and replacing one delay gate would cost four or five changed
instances in the ECO.

10 Kit-update ECO
=================

The kit update bans the three delay gates and ``sg13g2_buf_1``, and raises
every routing layer's capacitance per unit length by 12% with resistance
unchanged. The base design stays frozen: make rebuilds its final database
from the frozen RTL and scripts, and the ECO is a script on that database,
signed off as the level ``lingcod_agg_eco``. The update changes no function,
so the ECO has no RTL or testbench patch.

10.1 Derived views
------------------

The updated views are written at build time from the installed kit. The
table below lists them.

========================= ====================================================
View                      Change from the kit
========================= ====================================================
Liberty, slow, typical,   the four banned cells removed, every other cell
fast                      unchanged
Extraction rules          coupling and fringe capacitance of every routing
                          layer (Metal1 to TopMetal2) times 1.12, resistance
                          tables unchanged
Technology LEF            ``CPERSQDIST`` and ``EDGECAPACITANCE`` of every
                          routing layer times 1.12
Layer RC of the flow      layer and wire capacitance times 1.12
========================= ====================================================

The rules keep the kit's file name, ``IHP_rcx_patterns.rules``, because the
sign-off derives its maximum and minimum RC from the nominal rules of that
name (capacitance times 1.12 and 0.88). The updated slow corner therefore
extracts 1.2544 times the kit's nominal capacitance and the fast corner
0.9856 times, each 1.12 times the base at the same corner. A QA check compares
every value with the kit's and extracts the routed base with both sets of
rules.

10.2 Repair
-----------

The ECO reads the base's final database with the updated Liberty at the slow
and fast corners, replaces any banned instance by ``sg13g2_buf_2`` (the base
has none, since it never used those cells), and extracts the layout with the
updated rules. Each corner's parasitics are read at the sign-off's RC, the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. With
the fillers removed and global routing in incremental mode, it repairs slew
and load with the base's margins of 20%, then setup with 0.3 ns in hand and
hold with 0.05 ns, using buffers of drive 2 and up and resizing. The setup
margin is larger than the base's because the update takes about 0.6 ns from
the receive lanes' bitmap paths, whose weak gates drive long wires (in
release 1.0, flow slack 0.804 ns on the base and 0.206 ns at the updated
slow corner before repair). Kept cells are locked while the placer legalizes the new and
resized ones. Every net on a pin of a changed or moved cell loses its wires
and is routed again, the rest keep theirs. Fillers, the final DEF, netlist
and GDS follow.

The sign-off of the ECO holds the base's ports, pins and their order, the
outline, the logic and the clock tree frozen, and a check of the project's
own compares the macros' places and orientations and every supply wire
with the base's. The changed share of standard-cell instances counts added,
removed and resized instances against the base's 77,816 standard-cell
instances (its placed cells with the spare and tie cells, without fillers and
macros). The ECO leaves every spare unused (``make eco-check-spares``), and
the register read data and error flops keep at least 0.6 ns of setup slack at
the updated slow corner (``make eco-timing``), so that a metal revision can
put a spare gate in their paths (section 12).

11 Spare cells
==============

The base carries spare cells, so that a late fix can be made in metal
alone, without new base-layer masks. They are inserted after global
placement (``flow/spare_cells.tcl``), before repair and legal placement, in
clusters that each hold one cell of every type in the table below. Every
type is kept by the kit update, so the kit-update ECO's database can use any
of them. The counts are those of the base's final layout (runs spares-01
and release-1.4).

==================== ============================= =======
Type                 Use in a patch                Count
==================== ============================= =======
``sg13g2_inv_2``     inversion, small drive        161
``sg13g2_inv_4``     inversion, long wire          161
``sg13g2_buf_2``     repeater, delay               161
``sg13g2_buf_4``     repeater, long wire           161
``sg13g2_nand2_1``   two-input terms               161
``sg13g2_nor2_1``    two-input terms               162
``sg13g2_and2_1``    qualify a select              162
``sg13g2_or2_1``     add a term to a next state    163
``sg13g2_xor2_1``    compare, toggle               161
``sg13g2_xnor2_1``   compare                       161
``sg13g2_a21oi_1``   and-or in one stage           161
``sg13g2_o21ai_1``   or-and in one stage           161
``sg13g2_mux2_1``    select between two values     161
``sg13g2_nand3_1``   three-input decode            161
``sg13g2_nor3_1``    three-input decode            161
Spare cells                                        2,419
``sg13g2_tielo``     holds the spares' inputs low  645
==================== ============================= =======

The rule is as follows.

* The clusters stand on a hexagonal grid over the core whose covering
  radius, the reach, is 100 um: points 173.2 um apart along a row, rows
  150 um apart, alternate rows offset by half a pitch. A grid point that
  falls on a keep-out moves to the nearest free row position within 50 um,
  and one with none is dropped, which happens only over the macros. Where a
  point of the rows, sampled every 15 um, is still more than 100 um from a
  cluster, another cluster goes in beside it. The grid so covers the centre
  channel, both macro gaps and the strip's ends, and gave 160 clusters.
* Clusters lie in the rows, so outside every macro's 20 um halo, and at
  least 35 um from the core's edges, where the pins and their buffers need
  the tracks (25 um of pin access, 10 um for the moves of legal placement).
  A cluster at the west end joins the ``ring_clk`` placement region.
* A further group of every type, with two more ``sg13g2_or2_1``, one more
  ``sg13g2_and2_1`` and one more ``sg13g2_nor2_1``, stands at the middle of
  the ``u_regs.reg_rdata`` and ``u_regs.reg_error`` flops, found by name.
  Those registers answer the ring, and a late change of a register's read
  value or status is the likeliest metal fix.
* Each spare's inputs are tied low, at most eight to an ``sg13g2_tielo``
  cell (the library's fanout limit), and its output is left open. Spares,
  their tie cells and tie nets are don't-touch, so no repair sizes, moves
  or buffers them, and the spares are fixed once legal. They sit on the
  rails like any cell and are in no scan chain.

The 2,419 spares and 645 tie cells take about 30,100 um2, 2.2% of the
standard-cell area. The count follows from the grid. It is higher than the
plan's estimate of about 1,250 cells because the grid reaches the macro gaps
and the strip's ends at the full reach, and each cluster needs four tie cells
for its 31 inputs.

The check ``make check-spares`` reads a level's final database and reports
the spares by type. It fails on a group that lacks a type, a tie cell with
more than eight loads, a spare that is not don't-touch and fixed, a spare in
use that the level does not list, a spare or tie within a halo or the edge
keep-out, and a logic cell more than 105 um from the centre of a full
cluster. The 5 um above the reach allow for the moves of legal placement. On
the base the largest distance is 100.3 um, and half the logic cells lie
within 61.9 um, 90% within 85.3 um and 99% within 94.7 um.

The base has no spare flops. A flop that is placed but unclocked cannot be
used without joining the clock tree, which changes the tree's balance and
the hold of its neighbours in a way that a metal change cannot repair, and
a don't-touch flop stops the tree builder. A fix that needs new state
therefore needs new base layers.

12 Revision B
==============

Revision B is a metal change of the kit-update ECO, signed off as the level
``lingcod_agg_revb``. ID reads 0x4C470101, and a ring write to ID or STATUS
ends with the error status and changes nothing (interface specification,
section 7.1). Revision A is the function of the base and of the
kit-update ECO, and ``rtl/`` and ``tb/`` stay at it.

12.1 Sources
------------

The change is the patch ``eco/revb/revision_b.patch``. Its RTL part sets ID's
metal revision bits to 0x01 and adds a write to ID or STATUS to the
register file's error term. Its testbench part sets the model's metal
revision and the status that it expects for those writes. Make applies the
patch to a copy of ``rtl/`` and ``tb/`` in ``build/revb/src``, writes a
design file for the copy and synthesises it, with its own stamps. That
netlist is the reference of revision B's equivalence check. The base and the
kit-update ECO are still built and proved against ``rtl/``, and their bench
is the unpatched one.

12.2 Patch
----------

The patch changes the next state of the two registers whose function
differs, and nothing else. The table below gives the terms that it adds.

======================= ===================================================
Register                Next state in revision B
======================= ===================================================
``u_regs.reg_rdata[0]`` revision A's next state OR the ID select
                        (``reg_addr`` = 0x0000)
``u_regs.reg_error``    revision A's next state OR (write access AND (ID
                        select OR STATUS select))
======================= ===================================================

The ID select, the STATUS select and the write access are nets of the
ECO's netlist. The patch script finds them among the 2,719 nets of the
registers' fan-in by their truth tables over ``reg_addr``, ``reg_req`` and
``reg_write``, computed from the cells' Liberty functions. Four spares carry
the terms: an ``or2`` of the two selects, an ``and2`` of that and the
write access, and an ``or2`` in front of each register's D pin. Where the
write access is found only inverted, the first two are ``nor2`` gates.
Each is the nearest unused spare of its type to its register whose pins the
router can reach past the held wires. Before routing, the script checks that
each new D net computes the function in the table. The spares' inputs leave
their tie nets, and their tie cells stay in place.

12.3 Routing and timing
-----------------------

Every net that the patch does not change keeps its wires and vias: they are
held as special wires while the 13 changed nets are routed on Metal1 to
Metal5, and the router mends an antenna only by a change of layer. No cell
is added, removed, moved or resized, so the fillers stay as they are.
``make revb-check-wiring`` compares the two levels' DEF files net by net,
and the sign-off's frozen check compares the base layers. Timing rests on
the spares alone. At the updated slow corner ``reg_rdata[0]`` keeps
1.229 ns of setup slack and ``reg_error`` 2.585 ns, against 1.533 and
3.519 ns in the ECO, and the block's worst slack is the ECO's.
``make revb-timing`` reports ``reg_rdata[0]`` and ``reg_error`` only.

13 Known weaknesses
===================

The points below were found by the models, the mutant check or reasoning,
and are not resolved.

* The fragment header has no generation field, so an aggregate sent before a
  sender restarts its sequence cannot be told from a new one with the same
  number. The interface specification therefore asks that a node table entry
  is rewritten only after traffic to that node has stopped (section 4.1 of
  the interface specification).
* The page reserve and the progress argument of the receive lanes assume that
  each channel delivers a source's fragments in order and that an aggregate's
  two fragments together hold at most 512 payload words.
* Two mutants survive the testbench of release 1.4, mutants 90 and 104.
  Mutant 28, which survived in release 1.1, is killed by the test
  ``lone_page``. Mutant 90, which also survived in releases 1.0 to 1.3,
  is equivalent to the design, but the proof of the mutant check does not
  finish on it. It holds the distributor's cut-page
  compare (``walk_index == cut_data[8:4]``) at 1 where it enables the write
  of ``cut_word_in_page``, so the walk also writes the register on the pages
  of the cut frame before the cut page. The value is ``cut_data[3:0]`` on
  each of them, because the cut offset does not change within a frame. The
  walk of a pair with payload on both channels ends on the cut page, or on
  the sub-header where the cut falls, and there both versions write the same
  value. Nothing writes the register between the end of the walk and
  ``job_start``, the only cycle in which the channel 1 reader takes it. The
  two can therefore hold different values only after the walk of a single
  fragment, and the next reader to start is then a single fragment's, which
  takes 0 instead, or an empty channel 1 half, which sends its header and
  fill words without using the word position, or a pair with payload on both
  channels, whose walk writes the register again. No port differs in any
  cycle.
* Mutant 104 (103 in release 1.2) holds ``job_load`` at 0 where it loads
  the distributor's ``job_frames``, the frame count that starts the
  fragment readers' frame counts. The count then stays at its start value,
  so a reader fetches a few page descriptors past the end of its fragment.
  Those fetches are discarded when the next job starts, and pages are freed
  by bank reads, not by fetches, so every word at every port is unchanged.
  In release 1.2 only the cycles in which channel 1's words and the next
  aggregate started moved, by up to 3 cycles, which the interface
  specification does not bound. Since both fragments now start in one
  cycle, after the previous aggregate, the testbench checks that of every
  pair, and the mutant keeps it in all bench runs. Earlier attempts found
  no difference at the ports either: the bench runs compared word for
  word, and sustained and peak aggregate rates with 64-byte frames at a
  frame limit of 1, up to 24 aggregates queued, were equal to the cycle.
  The mutant breaks the two-port macros' port rule (no read of a word that
  the other port writes in the same cycle; the macro has no conflict
  handling). A checker bound into every macro instance is refused by the
  sign-off's design check, since the testbench may not reach inside the
  design, and the mutant check removes the RTL assertion
  ``desc_ports_apart``, which fires on it in the workload and close rules
  runs (``make gate-fault-desc_ports_apart`` on a patched copy).
* The receive record holds only whether a fragment lies at offset 0. Where
  neither fragment of a pair is at offset 0 (a damaged offset), channel 0
  leads. A single fragment whose offset and ``first`` are both damaged to
  non-zero values fails all its frames.
* The channel that finishes an aggregate last idles for at least one cycle
  before the next aggregate's header word 0, and when the release comes late
  the first payload word follows header word 1 by 4 to 5 cycles, because its
  bank read waits for the release. The workload still moves one beat a
  cycle on ``s_axis``.
* After a reorder timeout the held aggregates are released one at a time.
  A fragment that arrives 16 or more ahead of the base before the window has
  emptied is rejected, so a sender that kept sending loses that aggregate
  too, and the window re-bases on the next one.
* An aggregate whose loadings were both set to 0 after its frames were
  queued is sent whole on channel 0, where the destination has no capacity.
  Whether the baseband carries or drops it is up to the baseband.
* The packer's assertion ``load_out_dispatches`` checks that a load of the
  output registers goes with a dispatch from a ready slot. Dispatch already
  implies ``load_out`` by construction, so the assertion catches a grant
  that misses a ready slot (run gating-01) but not a ``load_out`` that is
  itself narrowed. Such a fault would leave an aggregate unsent, which the
  testbench's end-of-run checks should report. That case was not tried.
