..
   ===========================================================================
   gating-01.rst : clock gate assertions against narrowed enables
   ===========================================================================

=========================================================
gating-01: clock gate assertions against narrowed enables
=========================================================

Release 1.1 gates the clocks of about 3,900 holding registers. Where a gate
opens on a wider enable than the exact load, an assertion in the RTL checks
that every load lies inside an open gate (design review, R20). This run shows
that each of the 14 assertions fails on a bad input. Every patch in
``tests/cases/faults/`` narrows one enable, or the term that covers it, in a
way a designer could plausibly get wrong, and leaves the assertion as it is.

Each patch was applied to its own copy of the sources at commit 49aa2e1, and
the testbench was run there by the sign-off command (``signoff run
signoff/lingcod_agg.toml --only design,bench``), three copies at a time.
``make gate-faults`` repeats this for every patch and passes only when each
copy fails on the assertion that its patch is named after.

Reference
---------

The unpatched tree passed, so every failure below comes from its patch:

::

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 156 s
   figures: bench_tx_beats_per_cycle=1 bench_rx_beats_per_cycle=1 ... bench_cycles=24870

Results
-------

The table lists each assertion, the change that its patch makes, the number
of the bench's 12 runs that failed, and the instance under ``dut`` named in
the first failing run. Every patch failed the bench, and in every failing run
the first failure was the patched assertion. No scoreboard check or other
assertion failed first.

=================== ====================================== =========== =======================================
Assertion           Change in the patch                    Runs failed First failing instance
=================== ====================================== =========== =======================================
step_in_gate        step enable without FILL               7           u_tx.u_distributor.g_reader[0].u_reader
read_in_gate        read enable on even words only         8           u_tx.u_distributor.g_reader[1].u_reader
pop_in_gate         pop enable at page end, not frame end  8           u_tx.u_distributor.g_reader[1].u_reader
take_gate_open      take enable without the trailer page   2           u_rx.u_lane0
refill_gate_open    refill enable without an empty spare   12          u_rx.u_lane0
link_gate_open      link enable without the base exemption 7           u_rx.u_lane1
hold_gate_open      consume enable without HEADER1         3           u_rx.u_lane0
verdict_gate_open   verdict enable without a chained take  8           u_rx.u_deaggregator
map_gate_covers     map enable without channel 1 frees     8           u_tx.u_page_pool.g_map[0]
mask_gate_covers    mask enable decodes ``stock_page[1]``  8           u_tx.u_page_pool.g_map[0]
search_current      search gate needs ``search_fresh``     12          u_tx.u_page_pool.g_search[0]
slot_gate_covers    slot enable without channel 1 headers  8           u_rx.u_tracker.g_source[11]
timer_gate_covers   timer enable without ``eligible``      8           u_rx.u_tracker.g_source[11]
load_out_dispatches grant without the round-robin wrap     8           u_tx.u_packer
=================== ====================================== =========== =======================================

Some of the report lines, one for each unit:

::

   fail run/test=workload,seed=1: %Error: tx_fragment_reader.sv:708: Assertion failed in
       lingcod_agg_tb.dut.u_tx.u_distributor.g_reader[1].u_reader.pop_in_gate: 'assert' failed.
   fail run/test=fcs,cut_fragment,seed=7: %Error: rx_ingress.sv:387: Assertion failed in
       lingcod_agg_tb.dut.u_rx.u_lane0.take_gate_open: 'assert' failed.
   fail run/test=workload,seed=1: %Error: rx_deaggregator.sv:727: Assertion failed in
       lingcod_agg_tb.dut.u_rx.u_deaggregator.verdict_gate_open: 'assert' failed.
   fail run/test=workload,seed=1: %Error: tx_page_pool.sv:281: Assertion failed in
       lingcod_agg_tb.dut.u_tx.u_page_pool.g_map[0].map_gate_covers: 'assert' failed.
   fail run/test=workload,seed=1: %Error: rx_tracker.sv:648: Assertion failed in
       lingcod_agg_tb.dut.u_rx.u_tracker.g_source[11].slot_gate_covers: 'assert' failed.
   fail run/test=workload,seed=1: %Error: tx_packer.sv:475: Assertion failed in
       lingcod_agg_tb.dut.u_tx.u_packer.load_out_dispatches: 'assert' failed.

Notes
-----

A bench run stops at the first failed assertion, so each run shows one
failure only. The take patch also narrows the refill enable, which is built
on the take enable, but ``refill_gate_open`` never fired first.

Two patches are reached by few runs. A page is taken in TRAILER0 only by a
fragment that brought no payload page, as in the runs ``fcs,cut_fragment``
and ``resets,reset_cut``. The skid buffer patch failed only in ``restart,two_sources``,
``fcs,cut_fragment`` and ``protocol``. The link
patch is reached in the workload too, where a lane at times has 33 or fewer
of its 64 pages free.

``refill_gate_open`` and ``search_current`` failed in all 12 runs in the
first cycles after the core reset (at 88 ns and 96 ns), since the spare page
and the search registers are first loaded then. The search patch also misses
a group that a fill empties, but the bench stops before that case, so it was
not shown.

``load_out_dispatches`` checks the opposite direction to the others. A
dispatch implies ``load_out`` by construction, and the assertion checks that
``load_out`` implies a dispatch, so a narrowed ``load_out`` is not seen by it.
Its patch narrows the covering term instead, the scheduler's grant, which
then misses a ready slot at or below the round-robin pointer.

Not run
-------

``make gate-faults`` was run for ``take_gate_open`` alone
(``make gate-fault-take_gate_open``, passed). The other 13 copies were made
and run by the same commands outside make. The patches were not run in the
four-state reset simulation or on a netlist.
