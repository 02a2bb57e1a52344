..
   ===========================================================================
   design_review.rst : review findings and the tests that cover them
   ===========================================================================

=========================
Lingcod-AGG design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
worked as a concrete failing case and the plan was changed as stated. The last
column names the testbench test (``+test=NAME``) or the flow run that covers
the finding. Names in code style are testbench tests. A testbench run can
chain several tests, separated by commas, with a core reset between them.

A second review of the plan against the requirements, made after the first
layout, added R14 to R19. Each was written as a directed testbench run and run
on the design as it then stood. R17 failed there and led to a change of the
design. The others passed, because the specification had already settled
them, and the design was left as it was.

Release 1.1 gates the clocks of about 3,900 holding registers to recover
power (specification, section 8.1). That change was reviewed for the
hazards that clock gating brings, R20 to R26. The testbench was not changed
for it, so each hazard is covered by existing tests, by assertions in the
RTL that every bench run checks, or by a sign-off check. R22 and R26 failed
on the first gated design and led to the fixes given.

Release 1.2 puts spare cells into the base and makes revision B as a metal
change of the kit-update ECO (specification, sections 11 and 12). That plan
was reviewed before the work, R27 to R30.

Release 1.3 mends five faults of the RTL, R31 to R35. R31 to R34 were found
at the ports against the interface specification, and R35 by reading the
register bridge. Each of R31 to R34 has a test that fails on the RTL of
release 1.2 and passes on that of release 1.3. R35 is a race between the
assertion of the ring reset and a ring_clk edge, which no simulation without
delays can show, so its check searches the synthesized netlist instead.

Release 1.4 mends one more fault of the receive path, R36, found at the
ports against the interface specification. Its test fails on the RTL of
release 1.3 and passes on that of release 1.4.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A good 1,518-byte frame cut by the split is dropped, because channel 1
       cannot tell where the frame ends inside its padding and runs the CRC
       over the padding too. The same holds for every cut frame whose length
       is not a multiple of 4.
     - high
     - The fragment header carries the cut frame's padding count. The trailer
       holds the verdict bitmap and the cut frame's remainder.
     - ``fcs`` (every cut position, every length modulo 4, bad FCS in head, tail and whole frames), ``loopback``
   * - R2
     - b0 = 480, b1 = 120, A = 1,780 gives 3 symbols on channel 0 and 4 on
       channel 1 when the 8-byte headers are left out. b0 = 101, b1 = 99,
       A = 1,984 has no balanced split on a 4-byte grid.
     - high
     - S = ceil((A + 16) / (b0 + b1)), L0 a multiple of 4 in
       [A + 8 - S b1, S b0 - 8], otherwise fill words on the early fragment.
     - ``split`` (both review cases exactly, random loadings), ``loopback``; the split unit test over 3.4 million cases
   * - R3
     - 1,518-byte frames round robin over 11 queues: ten open aggregates hold
       240 of 256 pages, no close rule fires, and later frames drop while both
       channels idle.
     - high
     - Fourth close rule: below 24 free pages the oldest open aggregate is
       closed.
     - ``close_rules`` (36 frames of 1,518 bytes over every queue, long hold time, no drop), ``workload``
   * - R4
     - Both channels at full rate with 64-byte frames ask 1.03 accesses a
       cycle of one receive bank, and serial trailer reads add about 18
       cycles per aggregate, so ``m_axis`` falls to 0.94 beats a cycle.
     - medium
     - Deaggregator reads win bank conflicts, lanes buffer two words, and
       records, trailers and the join run one aggregate ahead.
     - ``workload``: 1.0 beats a cycle out with 64-byte and 1,518-byte frames
   * - R5
     - A core reset clears the windows to base 0 while a peer sends sequence
       1,500, so the peer's aggregates drop for 2,596 sequence numbers.
     - high
     - Windows start unsynchronized and the first fragment sets the base. A
       restart flag lets an out-of-window fragment re-base.
     - ``restart`` (core reset in mid-traffic, then a peer far from 0), ``protocol``, and the ordering models
   * - R6
     - A ring reset alone flips the request toggle and the core replays the
       last write. A core reset alone pairs every later answer with the
       previous access.
     - high
     - Bridge toggles are reset only while both resets are asserted, the core
       half answers with an error status during a core reset, and the ring
       node starts a request only when the toggles match.
     - ``ring`` and ``resets`` (each reset alone in mid-access, an access in the first cycle after each)
   * - R7
     - A duplicated fragment passes the window check, takes 17 more pages and
       overwrites the record, so four duplicates fill bank 0 for good.
     - high
     - A fragment is accepted only when its {slot, channel} present bit is
       clear. A rejected fragment takes no page and is counted.
     - ``reorder`` (duplicates, late and out-of-window fragments, 64 free pages a bank when idle)
   * - R8
     - A tagged 1,522-byte frame carrying a 1,500-byte packet is dropped by
       the 1,518-byte rule, so no full-size packet can use the high class.
     - high
     - 64 to 1,518 bytes untagged and up to 1,522 tagged.
     - ``classify`` (1,522-byte tagged frames in both classes)
   * - R9
     - b0 = b1 = 0 divides by zero and channel 1's length wraps. b0 = 0 sends
       an 8-byte header on a channel with no capacity.
     - medium
     - Frames to an entry with b0 + b1 = 0 are dropped and counted. With one
       loading at 0 the aggregate goes as one flagged fragment.
     - ``classify`` (b0 + b1 = 0 dropped), ``split`` (each loading 0, both 0)
   * - R10
     - 3% delay gates in the base cost 3,840 to 4,800 changed instances when
       the kit update bans them, before any capacitance repair.
     - high
     - Delay gates and ``sg13g2_buf_1`` are dont_use from the first
       synthesis. Hold is repaired with drive 2 and up.
     - ``make check-cells`` counts banned cells in every netlist (zero) and the hold-buffer share
   * - R11
     - 8,500 scan flops alone need 0.54 mm2, so an outline sized for
       0.62 mm2 of standard cells was 4 to 6% too small.
     - medium
     - Cell area restated as about 0.80 mm2, die about 4,300 x 860 um, the
       outline fixed at RTL freeze.
     - run place-01 (area and utilization from the placed design)
   * - R12
     - A ring output register at the east end arrives 1.5 to 3 ns after the
       other ``ring_clk`` registers, against 0.8 ns allowed at a port.
     - medium
     - Every ``ring_clk`` register sits at the west end. ``ring_out`` crosses
       the strip as data.
     - the sign-off clocks check and ``make clock-report`` on the routed design
   * - R13
     - Port budgets left out the uncertainty and the port-register offset, so
       a baseband path built to 4.6 ns misses by about 0.57 ns.
     - medium
     - Budgets of 4.5 ns (Ethernet) and 4.0 ns (baseband) before setup, and
       every port registered at its pin.
     - placed and routed timing by interface; the sign-off sdc and slack checks
   * - R14
     - One fragment of aggregate 100 is lost, 101 to 107 are stored, and 108
       to 119 arrive outside the window and are rejected. After the timeout
       the base is 108 and the sender is at 120, so without a way to follow
       the sender every fragment is rejected until the sequence wraps.
     - high
     - A fragment outside the window re-bases it when the window holds
       nothing (rule 4 of the window check), so reception resumes once the
       timeout has emptied the window.
     - ``window_resume`` (that case, and eight whole aggregates lost in a row), the ordering models
   * - R15
     - The header carried only the destination's table index, while the
       receiver selects its window by source. Two peers that hold the
       receiver at the same index share one window and reject or mix each
       other's fragments.
     - high
     - ``NODE_ID`` holds the block's own node number, the header carries it
       as a source field beside the destination, and the tracker is indexed
       by the source field.
     - ``two_sources`` (two peers with the same destination index, sequences 500 and 20)
   * - R16
     - b0 = 600, b1 = 100, one 684-byte frame: the nearest share 588 ends
       channel 0 in symbol 1 and channel 1 in symbol 2, and the range test
       adds no fill because the range holds a multiple of 4.
     - high
     - After the share is chosen, the fragment that ends in an earlier symbol
       gets the fewest fill words that make it end in the later one.
     - ``split_fill`` (that case, and a random sweep of loadings and lengths), ``split``
   * - R17
     - A core reset alone in mid-packet: the neighbours still hold the rest
       of the cut packet, so a payload word is parsed as a header or as a
       new frame, and a frame cut on ``m_axis`` or a fragment cut on
       ``bbN_tx`` never ends.
     - high
     - Each stream port keeps a framing flag outside the core reset. After
       the reset the rest of a cut input packet is discarded, a cut
       ``m_axis`` frame ends with one beat carrying a wrong FCS, and a cut
       ``bbN_tx`` fragment ends early with an all-ones word, which the
       receiver treats as a cut fragment and discards with its aggregate.
     - ``reset_cut`` (every stream cut in mid-packet, a transfer in the first cycle after the reset), ``cut_fragment``, ``resets``
   * - R18
     - Channel 0 delivers 11, 12 and 13 of 17 pages each and then a late 10.
       With pages taken on arrival, 10 fills the bank and stalls, 11 to 13
       wait for 10, and the timeout never skips a fragment that is present.
     - high
     - The last 33 pages of a lane go only to the fragment at its window's
       base, so a fragment above the base waits before it can starve the
       base, and the timeout skips a base that is missing.
     - ``bank_full`` (that delivery order, no hang, 64 free pages a bank afterwards)
   * - R19
     - A node's loadings are both written to 0 while it has an open
       aggregate. The split then divides by zero, and the single-fragment
       rule names a channel that has no capacity either.
     - medium
     - The loadings are read together once per aggregate. With both at 0
       the aggregate goes whole on channel 0 as a single fragment, so the
       distributor never waits on it.
     - ``zero_loading`` (both loadings cleared under an open aggregate, and a move between channels through 0, 0)
   * - R20
     - An early gate enable misses a load. Where the exact load waits on
       the bank grant (fragment readers) or on the window check (tracker,
       receive lanes), the gate opens on a wider enable built from
       registers. A case that the wide enable leaves out would lose a write,
       for example a link written while ``page_ready`` falls.
     - high
     - Every gate's enable includes every condition that loads a register
       behind it, and the exact condition stays in the data path.
       Assertions check that each load lies inside an open gate
       (``step_in_gate``, ``read_in_gate``, ``pop_in_gate``,
       ``take_gate_open``, ``refill_gate_open``, ``link_gate_open``,
       ``hold_gate_open``, ``verdict_gate_open``, ``map_gate_covers``,
       ``mask_gate_covers``, ``slot_gate_covers``, ``timer_gate_covers``,
       ``load_out_dispatches``, ``search_current``).
     - every bench run checks the assertions; ``workload``, ``backpressure,bank_full,lane_full``, ``classify,zero_loading,drop_pages``, ``reorder``, ``window_resume``, ``every_source``
   * - R21
     - A table entry is written in the cycle its gate opens. The latch passes
       the clock edge that ends the cycle in which the enable is high, so a
       gate that opened one cycle late would lose the write: the first link
       of a receive page, a page pool map bit, a node's sequence number at a
       job start.
     - high
     - Every enable is formed in the same cycle as the write it covers,
       never from the registered write.
     - ``drop_pages``, ``bank_full``, ``lane_full`` (lanes and page pool), ``restart,two_sources`` (sequence numbers), ``every_source`` (tracker slots), ``workload``
   * - R22
     - A register with an asynchronous reset behind a closed gate. The
       silicon resets it without a clock, but a simulation that starts with
       the synchronized reset already low sees no falling edge and never
       loads the reset value. The first gated design read 0 free pages after
       reset and hung in 11 of the 16 bench runs.
     - high
     - Gates of registers with a reset value also open while the core reset
       is asserted, as the register file's gates did in release 1.0. The
       term is the reset synchronizer's output, which releases on the clock.
     - every bench run (``STATUS`` is read after reset), ``resets``, ``reset_cut``, four-state reset simulation (``make xsim``), gate-level simulation from random starts
   * - R23
     - A gate enable taken from a synchronizer's first stage, from the ring
       clock domain or from the reset pin itself would make a new crossing
       into the latch.
     - medium
     - Enables come only from core-domain registers and the synchronized
       core reset. The configuration fields come from core-domain registers
       of the register file.
     - sign-off crossings check (every path into a gate is in one domain)
   * - R24
     - A gated register is read in the cycle it is written, for example a
       lane's link table while the deaggregator follows it, or a node's
       sequence number while the next job for that node starts.
     - medium
     - Unchanged from release 1.0: the reader sees the old value. No bypass
       was added and no read moved.
     - ``workload``, ``restart,two_sources``, ``fcs,cut_fragment``
   * - R25
     - An idle source's reorder timer gate stays closed once the timer holds
       ``REORDER_TIME``. A write of ``REORDER_TIME`` while the source is idle
       must open it again, or the next aggregate times out on the old value.
     - medium
     - The idle enable compares the timer with the register, so a new value
       opens the gate until the timer has loaded it.
     - ``reorder`` (writes ``REORDER_TIME`` while the sources are idle and counts two timeouts), ``timer_gate_covers``
   * - R26
     - The reset bypass of each reset synchronizer (``test_mode ? rst_n :
       stage2``) was built by synthesis with the term ``rst_n & stage2``,
       which ``test_mode`` does not block. In functional mode the reset pin
       then reached the clock gates' enables through logic, outside the
       reset scheme, and gave the worst setup path (+0.179 ns).
     - medium
     - The bypass is a kit mux cell in the synchronizer wrapper, so the pin
       stays behind its select.
     - sign-off crossings and slack checks (run release-1.1)
   * - R27
     - Revision B's cones mapped onto spares type for type:
       ``reg_rdata[0]`` reads 53 sources through ``a221oi``, ``a22oi``,
       ``nand4`` and ``nor4`` cells that no spare provides, about 100
       two-input gates over 1.2 mm of strip, longer than the period.
     - high
     - The patch is the difference from revision A at the two changed
       registers, an OR into each next state, built from existing decode
       nets found by their truth tables: four spares, each the nearest
       usable one of its type. The sign-off's equivalence check proves the
       patched layout against the synthesis of the patched RTL.
     - run revb-01 (equiv, rtl, frozen); ``make revb-check-spares``
   * - R28
     - At the ECO's worst slack of +0.338 ns (updated slow corner), an
       ``or2`` spare 100 um off the register read path costs 0.41 to
       0.54 ns, and a metal change can neither resize nor add a cell.
     - high
     - The register read data and error flops keep at least 0.6 ns of setup
       slack after the kit-update ECO, checked by ``make eco-timing``. The
       ECO's worst paths are the receive lanes' bitmap paths, and the
       register reads had 0.975 ns in release 1.1 and 1.178 ns in 1.2. A
       group of every type, with extra ``or2``, ``and2`` and ``nor2``,
       stands at the middle of those flops.
     - ``make eco-timing`` (1.178 ns); run revb-01 (``reg_rdata[0]``
       +1.346 ns, ``reg_error`` +1.990 ns)
   * - R29
     - Revision B behind a define in ``rtl/`` shares the synthesis output
       and stamps with revision A, so one ``make signoff`` judges one level
       against the other's netlist.
     - high
     - ``rtl/`` and ``tb/`` stay at revision A. Revision B is a patch in
       ``eco/revb/`` that make applies to a copy in ``build/revb/src``, with
       its own design file, synthesis and stamps.
     - ``make signoff`` (each level's rtl and equiv checks); ``ring,read_only`` fails on revision B's RTL with revision A's bench and passes with its own, and the reverse
   * - R30
     - 750 spares in 12-cell clusters every 150 um in three rows do not add
       up, leave the macro gaps about 280 um from a cluster, and 14 types do
       not fit a 12-cell cluster.
     - medium
     - Clusters of all 15 types on a hexagonal grid of 100 um reach over the
       rows, the gaps and ends included, topped up where a row point is out
       of reach. The count follows from the grid (2,419 spares and 645 tie
       cells), and the check states the reach.
     - run spares-01; ``make check-spares`` (100.2 um at most) and ``make check-spares-fails``
   * - R31
     - A frame cut by the split whose sub-header length disagrees with the
       two fragments' ``first`` and ``pad`` (92 for a 100-byte frame) leaves
       ``m_axis`` with a bad FCS and is counted in RX_FRAMES, because the
       cut frame's verdict covers other bytes than the parser sends.
     - high
     - The lane of the fragment at offset 0 records the words and padding
       that its last frame owes. The deaggregator uses the cut frame's
       verdict only where these equal the tail's ``first`` and ``pad``. A
       frame without a verdict fails and is counted in RX_BAD_FCS
       (specification, section 4.2).
     - ``cut_length`` (lengths 92, 114, 186 and three more, cut within and
       between frames)
   * - R32
     - A pair whose offset 0 fragment arrives on ``bb1_rx`` is restored tail
       first, and none of its frames leaves ``m_axis``.
     - high
     - Each lane records whether its fragment lies at offset 0, and the
       deaggregator takes that fragment as the head for the verdicts, the
       join and the reads.
     - ``offset_order`` (splits at words 1, 20, 39, 60 and 77, offset 0 on
       ``bb1_rx``)
   * - R33
     - Channel 0 offers the next aggregate's header word 0 while channel 1
       still sends the previous aggregate, up to 166 cycles early under
       backpressure.
     - medium
     - Header word 0 waits at the head of each reader's output slots, and
       the distributor releases both channels in one cycle once both
       channel pipes are empty (specification, section 3.2).
     - ``pair_start``, and the transmit model's check of every pair in every
       test (both header words 0 first offered in one cycle, after the last
       words of the aggregates before it)
   * - R34
     - HOLD_TIME written 0 while an aggregate opened with 100 is open closes
       it as soon as the next frame joins.
     - medium
     - A hold time of 0 is read only in the cycle in which a frame opens an
       aggregate, the cycle in which the queues take its deadline.
     - ``hold_at_open``
   * - R35
     - A ring reset asserted in the setup window of the ring_clk edge of a
       request can flip the request toggle while the gate of the held access
       stays closed, so the core repeats the previous access, or open the
       gate after the direction has cleared, so a write reaches the core as
       a read.
     - high
     - The ring node registers the request in ``ring_req``, which the ring
       reset clears, and the access in registers that no reset touches. The
       toggle is fed from ``ring_req`` alone, and the held access is loaded
       in every cycle in which no access is outstanding (specification,
       section 2.1).
     - ``make check-reset-crossing`` (only the request toggle samples the
       ring reset's logic, from one register) and
       ``make check-reset-crossing-fails`` (the check names the toggle,
       the hold gate and the held address on the RTL of release 1.2); a
       simulation without delays cannot show the race
   * - R36
     - A damaged sub-header length that carries the parser across the split
       and lands it on a true frame boundary of the tail drops the good
       frame there as a bad FCS (a first length of 201 in three 100-byte
       frames split at word 9), because the tail's verdicts are indexed by
       frame and not by position.
     - high
     - The deaggregator keeps, for each fragment, the position of its
       lane's next sub-header and follows the lengths that the lane read as
       their words pass the parser. A frame that starts at such a position
       takes that lane's verdict (specification, section 4.2).
     - ``cut_landing`` (lengths 201 to 204 over splits 5 to 26, a head
       frame carried across the split, the cut frame skipping tail frames,
       offset 0 on either channel)
