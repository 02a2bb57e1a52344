..
   ===========================================================================
   power-02.rst : release 1.1's power against release 1.0
   ===========================================================================

=============================================
power-02: release 1.1's power against 1.0
=============================================

This record reads the base level's sign-off run of release-1.1, that is
``make signoff`` from a clean checkout of commit 7713e86, and sets it against
release 1.0 (run power-01). Its power check found 30.96 mW at the typical
corner (1.20 V, 25 C) in the testbench's sustained workload, against 62.57 mW
for release 1.0, the 45 mW goal of release 1.1 and about 35 mW in the plan.
The testbench and its workload are those of release 1.0, so both figures
come from the same activity. The tables were made by
``flow/power_report.py`` (``make power-report``), whose full output is
``power-02.txt`` in this folder. The sign-off's own lines on power were these:

::

   PASS  power        4 of 4 items passed
   total: 30.96 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C

Steps
-----

Three changes make up the saving. The clock gating of the holding
registers (specification, section 8.1) and the leaner clock tree (section 8)
were each also measured alone by the sign-off's power check, on intermediate
layouts that were not released. The table below gives the four figures.

==================================================== ======== =============
Layout                                               Power    Clock tree and
                                                     (mW)     gates (mW)
==================================================== ======== =============
Release 1.0 (da98ec4)                                62.57    20.34
1.0's RTL with the leaner clock tree                 56.03    13.92
1.1's clock gating with 1.0's clock tree             34.96    13.66
Release 1.1 (7713e86)                                30.96    9.61
==================================================== ======== =============

The gating alone saved 27.6 mW, because about 3,900 flops that held their
value stopped seeing the clock, and the leaf trees below the taps lost most
of their sinks. The leaner tree alone saved 6.5 mW on release 1.0's RTL, and
4.0 mW more on the gated design, where the trees behind the gates hold most
of the buffers. The leaner tree was first measured with drive-4 splits,
which release 1.1 returned to drive 8. The repair margin of 0.35 ns changed
the total by less than 0.05 mW.

Power by group
--------------

The table below gives both releases by group. Flops and gates are placed on
their clock by tracing the netlist.

========================================= ======== ======= ======== =======
Group                                     1.0      1.0     1.1      1.1
                                          cells    mW      cells    mW
========================================= ======== ======= ======== =======
scan flops, clk, free-running             5,057    25.317  550      3.206
scan flops, clk, behind a clock gate      6,160    6.042   10,683   7.362
scan flops, ring_clk                      197      0.129   197      0.127
clock tree buffers                        3,776    19.845  4,554    8.731
clock gates                               189      0.498   399      0.879
other logic                               56,204   5.568   58,112   5.656
SRAMs                                     8        5.164   8        4.993
total                                              62.565           30.957
========================================= ======== ======= ======== =======

A flop behind a gate now draws 0.69 uW on average, and one on the free clock
5.8 uW. The 550 flops left on the free clock load in most cycles or are
single control flops (pipeline valid flags, counters, synchronizers), and
draw 3.2 mW. Behind the gates, the receive deaggregator (2.47 mW in 913
flops), the lanes (1.27 mW each), the bank port (1.26 mW) and the ingress
(1.14 mW) lead, because their gates open often (see the gate table in
``power-02.txt``).

Clock tree by kind
------------------

The tree was rebuilt from smaller cells (section 8). The table below sums
each kind of tree cell over its levels in both releases.

================ ============ ========= ============ =========
Kind             1.0 cells    1.0 mW    1.1 cells    1.1 mW
================ ============ ========= ============ =========
root, trunk      10           0.406     10           0.395
tap pad, tap     29           0.380     38           0.634
macro branch     18           0.145     31           0.211
leaf tree        1,235        13.773    420          3.919
clock gate       187          0.497     397          0.878
gated tree       2,421        5.032     3,977        3.486
ring clock       65           0.111     80           0.089
total            3,965        20.344    4,953        9.612
================ ============ ========= ============ =========

By cell, release 1.0 used 2,448 ``sg13g2_buf_16`` (7.40 mW), 1,010 ``buf_4``
(8.45 mW) and 318 ``buf_8`` (4.00 mW). Release 1.1 keeps ``buf_16`` for the
19 trunk and root cells only, and builds the rest from 4,045 ``buf_8``
(6.07 mW), 166 ``buf_4`` and 324 ``buf_2``. The gated trees hold one buffer
for every 2.7 flops, mostly ``buf_8`` three levels deep, but they draw only
3.5 mW because their gates are seldom open.

SRAMs
-----

The table below gives the chip select duty of each macro (the fraction of
the workload's cycles with ``MEN`` high) and its power in both releases.

============== ========= ========= ========= =========
Macro          MEN, 1.0  MEN, 1.1  mW, 1.0   mW, 1.1
============== ========= ========= ========= =========
rx_bank0       0.4332    0.4332    1.697     1.696
rx_bank1       0.4349    0.4349    1.705     1.704
rx_desc        0.0040    0.0040    0.001     0.001
tx_bank0       0.1907    0.1907    0.432     0.391
tx_bank1       0.1897    0.1897    0.426     0.385
tx_bank2       0.1884    0.1884    0.421     0.380
tx_bank3       0.1948    0.1948    0.446     0.400
tx_desc        0.0539    0.0539    0.036     0.036
============== ========= ========= ========= =========

On every macro the ``MEN`` duty equals the sum of the ``REN`` and ``WEN``
duties, so chip select is raised only for a read or a write. Every write
carries a real word, and every read's data is used, except that the
receive deaggregator reads the second trailer word of a present fragment
even when the aggregate has no cut frame (about 1% of the receive banks'
reads). Dropping that read would change when the lanes win the bank, so it
was left. The transmit banks' write data now load on writes only, which cut
their data-in toggling and 0.04 mW a bank.

Further
-------

Release 1.1 lies below the plan's 35 mW. These steps would go further, in
the order of their estimated gain:

* The gated trees (3.5 mW) use ``buf_8`` three levels deep for about 27
  flops a gate. Leaves of drive 2 or 4 and one level fewer, balanced by
  the gates' places in the tap trees, would save an estimated 1.5 mW.
* Six gates of the deaggregator (output, CRC and queue registers) open in
  72 to 82% of the cycles while their flops change in 37 to 45%. Enables
  that follow the data would save about 1 mW.
* The 550 free-running flops (3.2 mW) include pipeline valid flags and
  counters that could share gates with their stages.
* The receive banks cost 32.6 pJ per access against 17 for the transmit
  banks. The cause was not examined.

These are estimates from this run's per-instance figures, not results.

Not checked
-----------

The power is the sign-off's own figure at the typical corner. The activity
comes from a simulation without cell delays, so glitch power is left out.
The intermediate layouts of the steps table were measured by the sign-off's
power check alone, and were not signed off.
