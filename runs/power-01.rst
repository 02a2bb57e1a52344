..
   ===========================================================================
   power-01.rst : where release 1.0's power goes
   ===========================================================================

=========================================
power-01: where release 1.0's power goes
=========================================

This record reads the base level's sign-off run of release-1.0, that is
``make signoff`` from a clean checkout of commit da98ec4. Its power check
found 62.6 mW at the typical corner (1.20 V, 25 C) in the testbench's
sustained workload, against about 35 mW in the plan. Release 1.1 must bring
this to 45 mW or less. The sign-off's per-instance power, the workload's pin
activity and the final netlist were summed by ``flow/power_report.py``:

::

   make power-report POWER_RUN=<release-1.0 build>/signoff/lingcod_agg \
                     POWER_NETLIST=<release-1.0 build>/flow/final/lingcod_agg.v

In a checkout where ``make signoff`` has run, ``make power-report`` reads the
same files without the two variables. The full output is ``power-01.txt`` in
this folder. The netlist belongs to the run, because the final DEF that the
sign-off read has the SHA-256 listed in its ``report.json``, and every
netlist instance appears in the power report with the same cell. The
sign-off's own lines on power were these:

::

   PASS  power        4 of 4 items passed, 1284 s
           note: activity comes from a run without cell delays, so glitch power is left out
   total: 62.57 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C

The script found the sum of ``instances.tsv`` equal to the report's
``power_mw`` of 62.565 mW. No flow step or sign-off was run for this record.

Power by group
--------------

Flops, clock gates and lockup latches were assigned by tracing both clock
ports through buffers and gates in the netlist. The table below is the
script's first table.

========================================= ========= ======== ========= ======= ====== ======
Group                                     Instances Internal Switching Leakage Total  Share
========================================= ========= ======== ========= ======= ====== ======
scan flops, clk, free-running             5057      24.847   0.467     0.003   25.317 40.5%
scan flops, clk, behind a clock gate      6160      5.453    0.585     0.004   6.042  9.7%
scan flops, ring_clk, free-running        115       0.125    0.001     0.000   0.127  0.2%
scan flops, ring_clk, behind a clock gate 82        0.002    0.000     0.000   0.002  0.0%
clock tree buffers                        3776      11.410   8.430     0.004   19.845 31.7%
clock gates                               189       0.421    0.077     0.000   0.498  0.8%
lockup latches                            7         0.003    0.000     0.000   0.003  0.0%
other logic                               56204     1.226    4.335     0.007   5.568  8.9%
SRAMs                                     8         5.134    0.027     0.003   5.164  8.3%
fill cells                                155638    0.000    0.000     0.000   0.000  0.0%
total                                     227236    48.621   13.922    0.022   62.565 100.0%
========================================= ========= ======== ========= ======= ====== ======

The clock tree buffers and gates together draw 20.342 mW, which equals the
sign-off's ``clock_power_mw``. Flops on the free-running core clock and the
clock tree make 72% of the total, while the data logic draws only 5.6 mW.
A free-running flop draws 5.0 uW on average, almost all of it internal power
at its clock pin, against 0.98 uW for a flop behind a gate. Leakage is
negligible. Flat synthesis keeps unit names only on registers, gates and
SRAMs, so the other logic is not divided by unit. By unit, the flops of the
distributor (6.6 mW), the two receive lanes (5.1 mW each), the tracker
(3.7 mW), the page pool (3.1 mW) and the deaggregator (3.0 mW) lead.

Registers clocked while they hold
---------------------------------

A register counts as holding when even its busiest bit changes in fewer than
5% of the cycles (the script's default, ``--holding 0.05``). Of the 5,057
free-running core flops, 3,936 in 290 registers hold by that rule and draw
19.02 mW. The eight largest are listed below, with the value changes per
cycle (Q transitions over the workload's 24,870 core cycles) as the mean of
the bits and for the busiest bit. The last column counts flops to which
synthesis gave an enable in logic (DFFE).

=========================== ===== ===== ============= ================ ====
Register                    Flops Power Changes, mean Changes, busiest DFFE
=========================== ===== ===== ============= ================ ====
u_rx.u_lane1.link           384   1.873 0.0000        0.0001           384
u_rx.u_lane0.link           384   1.853 0.0000        0.0001           384
u_tx.u_page_pool.frame_mask 256   1.299 0.0002        0.0027           0
u_tx.u_page_pool.free_map   256   1.282 0.0004        0.0059           0
u_tx.u_distributor.node_seq 144   0.709 0.0002        0.0028           144
u_rx.u_tracker.single       96    0.497 0.0000        0.0000           0
u_rx.u_tracker.done1        96    0.493 0.0000        0.0002           0
u_rx.u_tracker.done0        96    0.491 0.0000        0.0002           0
=========================== ===== ===== ============= ================ ====

The value-change rate is only a lower bound on the enable duty that a gate
for the register would need, since an enable can be asserted in a cycle
that writes the value already held. Even so, most of these registers change
in well under 1% of the cycles. The receive lanes hold 1,306 such flops
(6.2 mW), the distributor 1,028 (4.8 mW), the page pool 616 (3.1 mW) and the
tracker 526 (2.7 mW). Of the 3,936 flops, 2,711 already have an enable in
logic, which synthesis can turn into a clock gate. The others, such as the
page pool's bit maps and the tracker's per-source bits, are set and cleared
bit by bit and need an enable written into the RTL, per row or per source.

Clock gates and their enables
-----------------------------

The 189 gates clock 6,242 flops. The enable duty below is the fraction of
time that each GATE pin is high, which equals the fraction of cycles
enabled, because every enable comes from registers. The script also divides
each gate's GCLK transitions by its CLK transitions and gets the same
figures. The table gives the per-unit sums from the script.

=================== ===== ===== ========== ========== ========== =============
Unit                Gates Flops Flop power Gate power Duty, mean Duty, highest
=================== ===== ===== ========== ========== ========== =============
u_rx.u_deaggregator 19    702   1.920      0.066      0.2673     0.8246
u_tx.u_bank_port    10    676   1.187      0.038      0.1556     0.1978
u_rx.u_tracker      25    358   0.950      0.102      0.5222     1.0000
u_tx.u_ingress      6     387   0.634      0.023      0.1588     0.3774
u_tx.u_distributor  17    531   0.634      0.054      0.0973     0.1005
u_rx.u_lane0        2     97    0.314      0.010      0.3669     0.6585
u_rx.u_lane1        2     97    0.299      0.010      0.3679     0.6598
u_tx.u_queues       25    1248  0.060      0.046      0.0031     0.0258
u_tx.u_packer       26    653   0.022      0.048      0.0031     0.0170
u_regs.g_counter[*] 12    384   0.012      0.023      0.0054     0.0252
u_regs.g_entry[*]   36    828   0.005      0.065      0.0004     0.0004
u_bridge            4     164   0.003      0.004      0.0044     0.0073
u_tx.u_classifier   1     26    0.003      0.002      0.0170     0.0170
u_regs              4     91    0.001      0.007      0.0008     0.0015
=================== ===== ===== ========== ========== ========== =============

Where an enable is tight, gating works as planned. The queues' 1,248 gated
flops run at a duty of 0.003 and draw 0.060 mW together (0.05 uW a flop).
Two groups of enables are looser than the data. In the tracker, nine of the
twelve ``u_timer_gate`` enables are high in every cycle and the other three
in about 0.67 of them, while the busiest timer bit changes in at most 0.023
of the cycles. The RTL loads the timer in every idle cycle
(``timer_write = tick | !running[s] | base_write``), which keeps those 204
flops clocked (0.95 mW). In the deaggregator, the output, CRC and first four
queue gates are enabled in 0.72 to 0.82 of the cycles, while their busiest
flops change in 0.37 to 0.45. The flops behind these six gates draw 1.36 mW.

Clock tree
----------

Depth and level were found by connectivity from each clock port, and kind by
the names that the clock tree script gives. The table sums each kind over
its levels.

======== ================ ====== ===== ====== =============
Clock    Kind             Levels Cells Power  Share of tree
======== ================ ====== ===== ====== =============
clk      root             1      1     0.029  0.1%
clk      trunk repeater   1      2     0.065  0.3%
clk      trunk            3      7     0.312  1.5%
clk      tap pad          1      21    0.121  0.6%
clk      tap              1      8     0.259  1.3%
clk      macro branch pad 1      10    0.058  0.3%
clk      macro branch     1      8     0.087  0.4%
clk      leaf tree        8      1235  13.773 67.7%
clk      clock gate       1      187   0.497  2.4%
clk      gated tree       5      2421  5.032  24.7%
ring_clk ring root pad    1      12    0.013  0.1%
ring_clk ring root        1      1     0.006  0.0%
ring_clk leaf tree        4      27    0.090  0.4%
ring_clk clock gate       1      2     0.001  0.0%
ring_clk gated tree       3      23    0.001  0.0%
======== ================ ====== ===== ====== =============

The trunk, taps, pads and macro branches draw under 1 mW. The leaf trees
below the eight taps draw 13.8 mW in 1,235 buffers and reach eight levels,
with 531 buffers at level 7 alone (4.5 mW), 522 of them ``sg13g2_buf_4``.
These trees drive 5,244 sinks (the 5,057 free-running flops and the 187 core
clock gates), and their depth follows from balancing them against the gated
trees, which the clock tree script builds first. The gated trees hold 2,421
buffers for 6,160 flops, 2,353 of them ``sg13g2_buf_16``, which is one
buffer for every 2.5 flops against a fanout limit of 8. Their power stays at
5.0 mW only because most gates are seldom enabled. Why the tree builder
chose this many large buffers behind the gates was not examined. The table
below gives the tree by cell.

============== ===== ===== =============
Cell           Cells Power Per cell (uW)
============== ===== ===== =============
sg13g2_buf_4   1010  8.445 8.36
sg13g2_buf_16  2448  7.400 3.02
sg13g2_buf_8   318   3.999 12.58
sg13g2_slgcp_1 189   0.498 2.63
============== ===== ===== =============

SRAMs
-----

The table below gives each macro's enable duty (the fraction of time the
pin is high) and its power. The last column divides the power by the
enabled cycles a second of both ports.

============== ========= ====== ====== ====== ====== ====== ====== ======== ===== ===== ====================
Macro          Type      A_MEN  A_REN  A_WEN  B_MEN  B_REN  B_WEN  Internal Other Total pJ per enabled cycle
============== ========= ====== ====== ====== ====== ====== ====== ======== ===== ===== ====================
rx_bank0.macro 1P_512x64 0.4332 0.2166 0.2166 n/a    n/a    n/a    1.687    0.011 1.697 32.6
rx_bank1.macro 1P_512x64 0.4349 0.2175 0.2175 n/a    n/a    n/a    1.700    0.005 1.705 32.7
rx_desc.macro  2P_256x32 0.0040 0.0020 0.0020 0.0040 0.0020 0.0020 0.001    0.000 0.001 1.1
tx_bank0.macro 1P_512x64 0.1907 0.0954 0.0953 n/a    n/a    n/a    0.427    0.005 0.432 18.9
tx_bank1.macro 1P_512x64 0.1897 0.0949 0.0948 n/a    n/a    n/a    0.423    0.003 0.426 18.7
tx_bank2.macro 1P_512x64 0.1884 0.0947 0.0937 n/a    n/a    n/a    0.419    0.003 0.421 18.6
tx_bank3.macro 1P_512x64 0.1948 0.1012 0.0936 n/a    n/a    n/a    0.443    0.003 0.446 19.1
tx_desc.macro  2P_256x32 0.0539 0.0000 0.0539 0.0628 0.0628 0.0000 0.035    0.000 0.036 2.5
============== ========= ====== ====== ====== ====== ====== ====== ======== ===== ===== ====================

On every macro the MEN duty equals the sum of the REN and WEN duties to the
fourth decimal, so no macro is enabled in a cycle without an access. A macro's clock costs almost
nothing while it is disabled, as the receive descriptor macro shows (0.001
mW at an enable duty of 0.004). The SRAMs' 5.2 mW therefore follows the
number of accesses. The receive banks cost 32.6 pJ per enabled cycle
against 18.9 for the transmit banks, and the reason was not examined.

What release 1.1 should change
------------------------------

The table below sets release 1.0's figures against the plan and the limit
for release 1.1.

=============================== =========== ============ ===============
Figure                          Plan        Release 1.0  Release 1.1 limit
=============================== =========== ============ ===============
Power, typical, workload        about 35 mW 62.6 mW      45 mW
=============================== =========== ============ ===============

At least 17.6 mW must be recovered, and the figures point to three changes,
in this order:

* Clock-gate the holding registers of section "Registers clocked while they
  hold". Together they draw 19.0 mW, and a flop behind a seldom enabled
  gate draws about 0.05 uW. The 2,711 DFFE flops can take gates from
  synthesis, and the page pool's and tracker's bit arrays need enables in
  the RTL. Moving these flops behind gates also removes about three
  quarters of the sinks of the leaf trees, whose 13.8 mW scale with them.
* Make the tracker's timer enables and the deaggregator's output and queue
  enables follow the data, so that the 2.3 mW of flops behind them is
  clocked only when a value changes.
* Rebuild the leaf trees leaner once fewer sinks remain, with fewer levels
  and without balancing against large gated trees, and limit the gated
  trees to what their sinks need at a fanout of 8.

The SRAM enables are already tight, so they give little. These are
estimates from release 1.0's per-flop and per-buffer figures, not results.

Not checked
-----------

The power is the sign-off's own figure at the typical corner. The activity
comes from a simulation without cell delays, so glitch power is left out. A
duty is the fraction of time high, which equals the fraction of cycles only
for signals that change at clock edges, as register outputs do. The tree's
kinds rest on the names that the clock tree script gives, although its
depths and levels come from connectivity alone. The combinational logic
(5.6 mW) was not divided by unit. The ECO level (63.4 mW) was not read.
