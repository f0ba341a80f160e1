NCP/PLC receiver and codeword extractor: design review
======================================================

The plan was reviewed twice by reviewers who had no part in it and worked
concrete cases through it. Rows R1 to R13 are the findings
of the first review and rows N1 to N5 the cases of the second, each fixed in
the specification. After the first idle-power measurement (run 14) the
specification's power section was revised and reviewed once more, against
the budgets and at limits, errors and mode changes: rows P1 to P7. After release
1.1 the idle-power section was revised a second time, and its review gave
rows Q1 to Q4. After release 1.2 it was revised a third time, as a power
and area recovery of the decoder and the writer, and its review gave rows
S1 to S7. Three defects at the ports, found with legal input after release
1.3, are rows T1 to T3, and their fixes changed the clock switch and the
decoder's control. Bench runs are named by their test name. The scripts are
the project's own checks of the targets that sign-off does not measure.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - A packet rewrites a table between symbols N and N+1 while N's pointers
       and extraction come later, so N is demapped with the new bit loading.
     - Configuration in stream order: a packet is held until every earlier
       subcarrier is released, and the subscription mask is recorded per
       symbol.
     - config_collision
     - passes on the RTL (bench, run 10)
   * - R2
     - high
     - In the idle run the gated extractor is the only consumer of the queue
       and the only releaser, so the queue fills, NCP decoding stops and the
       input stalls after 10,240 subcarriers.
     - The profile filter sits ahead of the queue, the release pointer is in
       the always-on writer, and root gates are enabled by work present.
     - idle (four 8K symbols or more, a status beat and the PLC for each, no
       stall)
     - passes on the RTL (bench, run 10)
   * - R3
     - high
     - A 16,200-bit codeword starts near the end of symbol N at the real input
       rate, and the extractor reaches N+1 before the writer and sends stale
       data.
     - Reads never pass the writer's last committed word, and a codeword that
       continues into the next symbol waits for it.
     - workload and cross_16qam at the real rate, economy
     - passes on the RTL (bench, run 10)
   * - R4
     - medium
     - A static per-subcarrier table demaps moving pilots as data, and the NCP
       field changes size from symbol to symbol.
     - The equalizer flags pilots, PLC and excluded subcarriers, the writer
       stores the flags, a data mask removes them, and the decoder gives the
       NCP field extent.
     - workload (moving pilots), fft4k
     - passes on the RTL (bench, run 10)
   * - R5
     - medium
     - A full-load run with a subcarrier every cycle overstates traffic five
       to six times, so the idle ratio could pass in the run and fail in
       service.
     - Workload and idle run at the real rate. The throughput run measures
       throughput only.
     - idle-power script at SS and TT on the workload and idle runs
     - run and failed (run 14): ``make idle-power`` on the final netlist, both runs at the real rate, gives idle at 88.9% of full load at SS and 88.6% at TT; the script fails on the workload's activity given as idle
   * - R6
     - high
     - One word of prefetch against a four-cycle read stretches the 3,840
       extraction cycles of a symbol by up to 2,300.
     - ceil(latency x LANES / 5) + 1 reads in flight, and the bit-loading row
       is read as the entry leaves the queue.
     - throughput (``extract_cycles``)
     - passes on the RTL: 5,467 cycles at one lane (bench, run 10)
   * - R7
     - high
     - A neighbour switches clocks a cycle apart from the block, and a word is
       accepted twice or lost.
     - The ports block one cycle before the gate goes off and resume four
       cycles after the new clock, and the neighbours hold their side low
       over that window.
     - clock_switch
     - passes on the RTL (bench, run 10)
   * - R8
     - high
     - An unconverged NCP codeword or a CRC failure stops release, so the
       stream stalls and a soft reset waits behind it.
     - Every symbol completes with a discard flag, its words are released and
       it is counted. A soft reset restarts the datapath.
     - ncp_errors
     - passes on the RTL (bench, run 10)
   * - R9
     - high
     - A bounce of ``clk_sel`` during a switch leaves a runt pulse or an
       overlap of the two sources on ``clk_rx``.
     - One request at a time: the side that takes a request hands a token
       to the other side, which opens and takes any later change of
       ``clk_sel`` as a new request (row T1).
     - clock_switch with bounces, mux-switching script
     - passes on the RTL (bench, run 10); mux-switching check: narrowest pulse 406.9 ps, slowest switch 12.6 ns on the RTL and the placed netlist
   * - R10
     - high
     - Power-up in economy with ``clk_pll`` stopped never starts ``clk_rx``.
     - The switch flops are cleared asynchronously by ``rst_n``.
     - clock_switch (power-up with ``clk_pll`` low), four-state reset check
     - passes on the RTL (bench, run 10); four-state reset check passes in full rate and in economy with clk_pll held low
   * - R11
     - high
     - A clock root of four cells and three buffer levels takes about 415 ps
       against the 350 ps insertion limit.
     - ``scan_clk`` is a third OR input, the root gates are the first tree
       level, clock cells are LVT or SLVT, and each stage has a budget
       (330 ps in all).
     - trial clock tree, skew and insertion script
     - met on the routed layout with extracted parasitics: 308.0 ps worst insertion and 44.1 ps skew in full rate, economy within 1 ps (run 14, ``make check-clock CLOCK_FROM=final``); 337.2 ps at global route in run 09
   * - R12
     - high
     - Decoder bursts of D = 5,000 cycles a symbol make idle power 50% of
       full load against 15%.
     - A limit on engine cycles per symbol is derived from the target (at most
       about 900), and configuration registers are clocked only on writes.
     - idle-power script at SS, engine cycles in the status beats
     - failed (run 14): idle is 88.9% of full load at SS; the decoder engine takes only 0.3 mW, and the miss comes from units clocked in every cycle (PLC gather 4.6 mW, pointer queue, buffer write registers, configuration registers), which this row's mitigation did not reach
   * - R13
     - medium
     - ``test_mode`` held by case analysis makes its maximum delay match
       nothing, ``clk_sel_ack`` is unbounded and ``scan_out`` is
       unconstrained in the functional modes.
     - ``clk_sel_ack`` is bounded, the scan pins have budgets in every mode,
       and each case analysis has a comment.
     - sign-off early run in CI, every mode
     - the early run on the placement of commit 843652e passes lock, sdc, constrained and exceptions in every mode; it runs in CI
   * - N1
     - high
     - Holding a packet until every earlier symbol is extracted deadlocks when
       a codeword crosses the boundary, because its continuation lies behind
       the packet.
     - The packet waits only until every earlier subcarrier is released. An
       open codeword has its earlier part demapped and its words released
       before it waits for the next symbol's pointers, so the packet is
       taken.
     - config_collision (crossing codeword at the packet)
     - passes on the RTL (bench, run 10)
   * - N2
     - high
     - With release only at end-of-symbol entries, a 16-QAM codeword that
       needs 3,950 subcarriers of N+1 hangs, and economy overflows.
     - Release follows the extractor word by word, and the end of NCP
       handling releases every word that no subscribed codeword needs.
     - cross_16qam, economy
     - passes on the RTL (bench, run 10)
   * - N3
     - high
     - ``rst_n`` stops ``clk_rx``, and ``in_ready`` and ``out_valid`` stay high
       from their registers during the reset.
     - Both are forced low without a register by the asynchronously asserted
       ``clk_rx`` reset.
     - resets (both neighbours' clocks running)
     - passes on the RTL (bench, run 10)
   * - N4
     - high
     - The size of a symbol's last codeword is not known when its entry is
       queued.
     - A codeword ends at the next start pointer or at 16,200 bits. The last
       one of a symbol is sent up to the NCP field and held open until the
       next symbol's continuation entry gives its end, and it is truncated if
       that symbol is discarded.
     - workload (codewords spanning symbols), cross_16qam, ncp_errors
     - passes on the RTL (bench, run 10)
   * - N5
     - medium
     - ``scan_en`` on the source gates lets functional clocks into the chains
       during shift.
     - The test enables of the two source gates are tied low, and ``scan_en``
       reaches only the gates after the OR.
     - scan shift simulation with ``clk_pll`` and ``clk_cnv`` toggling
     - passes: the scan shift check on the placed netlist, with clk_pll and clk_cnv toggling, gives every pattern back intact through the 16 chains (commit 0d1e700)
   * - P1
     - high
     - The plan aimed at 15% SLVT (about 13,700 cells), and a small SLVT gate
       leaks 15 to 31 nW at SS, 100 C, so SLVT alone would exceed the
       leakage row.
     - Synthesis maps to RVT, LVT and SLVT come only from repair, and the
       leakage row (0.12 mW) sets their allowance. Clock leaf buffers are LVT
       or RVT.
     - idle-power script (leakage by threshold and by unit at SS), SLVT check
     - partly met (runs 20 and 25): synthesis keeps RVT and LVT (an RVT-only trial missed hold, run 19); the threshold stage takes leakage at SS to 0.281 mW on the release 1.1 layout (RVT 0.137, LVT 0.131, SRAM flavour 0.014) against the 0.12 mW row; SLVT 0.0% of cells
   * - P2
     - high
     - The always-on row cannot hold its own list: about 10 flip-flops, the
       clock pins of idle first-level gates and 240 um of trunk, with the
       release pointer and the input register on the ungated clock as well.
     - The input register has a gate enabled by ``in_valid``, the release
       pointer is clocked only while it moves, first-level gates are few, and
       the rows are re-derived (0.12, 0.07, 0.08 and 0.05 mW).
     - idle-power script by budget row, the clock root and always-on
       registers as their own row
     - missed (runs 20 and 25): the clock row is 0.583 mW on the release 1.1 layout (0.530 mW in run 20) against 0.07 mW with the group gates beside the root (run 18), the sample-rate row 0.110 against 0.05; the input register and the release pointer have their gates
   * - P3
     - high
     - A group gate enabled only by its write strobe gets no edge in reset, so
       queues and configuration registers keep power-up values, and a
       self-clearing soft-reset bit on a gated clock never clears.
     - Every gate's enable includes the whole of every reset, held for at
       least four edges with every gate on, and the soft-reset pulse stays on
       the always-on branch.
     - four-state reset check, resets (hard reset mid-traffic with a word
       offered in the first cycle after it), ncp_errors (soft reset
       mid-traffic)
     - passes on the RTL: four-state reset check, resets (a word offered in the first cycle after the hard reset) and ncp_errors (soft reset mid-traffic), runs 15 and 20; sign-off's gate-level runs pass all 24 on the synthesized and final netlists of the release runs (runs 22 and 25)
   * - P4
     - high
     - A gate enabled by "not empty" misses the first write into an empty
       group, and a gate that shuts before a valid flag clears repeats a
       beat.
     - A gate's enable covers a write or beat offered, a handshake that must
       clear a valid flag, and reset.
     - idle (every PLC message and status beat compared), backpressure on
       the RTL and, in sign-off's gate-level runs, on the synthesized and
       final netlists
     - passes on the RTL: idle compares every PLC and status beat and first failed on a bank-select gate that shut before its valid flag cleared (fixed before run 15), backpressure passes; sign-off's gate-level runs pass all 24 on the synthesized and final netlists of the release runs (runs 22 and 25)
   * - P5
     - medium
     - With ``scan_en`` on every test enable, the source gates would pass
       ``clk_pll`` and ``clk_cnv`` onto ``clk_rx`` in shift mode.
     - The source gates' test enables stay tied low (N5). The new group gates
       take ``scan_en`` on their test enables like the root gates.
     - scan shift check with ``clk_pll`` and ``clk_cnv`` running, sign-off
       timing in shift mode
     - passes: the scan shift check on the routed netlist of each release run, with clk_pll and clk_cnv toggling, returns every pattern through the 16 chains; shift-mode timing passes in their sign-off (runs 22 and 25)
   * - P6
     - low
     - The power section used the two-lane extraction figure (3,840 cycles)
       although ``LANES`` is 1.
     - Restated as about 5,500 cycles a symbol at one lane.
     - bench ``extract_cycles``
     - corrected in the specification's power section
   * - P7
     - low
     - The power section had the writer's SRAM path off at idle, but every
       symbol must be stored, because profiles are known only after its NCP
       is decoded.
     - The writer's buffer path runs at the sample rate in both runs.
     - idle
     - corrected in the specification's power section; the idle run stores
       every symbol and passes
   * - Q1
     - high
     - With every gate under a unit root, the input register's ``in_valid``
       leaf gate sits under the writer root, enabled by a registered
       "symbol being stored". After ``rst_n``, a soft reset or a symbol gap
       the root is off, so the first word is lost and no later word can
       start a symbol, and a clock switch requested then cannot drop
       ``in_ready``.
     - The branch above the input register runs whenever the next
       ``in_ready`` is 1, and is counted in the clock row.
     - ``make check-wake``, cases wake_rst_n, wake_soft_reset, wake_gap
       and wake_switch, on the RTL and with ``WAKE_FROM=final`` on the
       routed netlist
     - passes on the RTL: words are taken in the first cycle after
       ``rst_n``, after five soft resets and after five gaps of 30,000
       cycles with every root off, and in two clock switches requested
       with the writer idle ``in_ready`` is low at every source edge that
       ``clk_rx`` does not carry. An input register gated from the
       registered ``in_symbol`` fails the three word cases, and an
       ``in_ready`` dropped through a register on the port's gated clock
       fails the switch case (``make check-wake-test``), which the bench's
       own clock_switch run passes. The check has not yet run in a release
       on the routed netlist.
   * - Q2
     - high
     - A child gate's enable register runs on its root's gated clock. With
       the decoder root off, the gather gate's enable register sees no edge
       the cycle before a PLC subcarrier's write, holds 0 and blocks the
       write, so the subcarrier is lost.
     - The root opens one cycle before the child's first needed edge, or the
       write takes one more register stage.
     - ``make check-wake``, cases wake_plc, wake_extract, wake_output and
       wake_table
     - passes on the RTL for the first write into each group after its
       root has been off: three PLC subcarriers, three pointers (one the
       continuation of a codeword held open through a gap), five output
       beats and two table packets. The PLC gather or the table write
       assembly moved onto its root's gated clock, and the extractor's first
       entry or the output's first beat taken without the root's enable,
       fail their cases (``make check-wake-test``). The intent checks were
       not extended. These faults also fail the bench's own workload and
       economy runs, so the cases add reach (the existing runs never reach
       a soft reset, a table write or a switch with the writer idle) more
       than new detection.
   * - Q3
     - high
     - The section aimed the whole clock row at 0.07 mW from 0.386 of its
       0.583 mW, and its best case equals the allowance with no margin,
       which falls as full load loses buffers.
     - The floor is derived first, the decoder's and writer's energy and the
       gated trees while working come into scope, each run's ratio uses its
       own full load, and a budget table is kept.
     - the idle-power script's rows against the budget table in each run
       record
     - done: the floor (25.9% in full rate and 56.5% in economy at the
       present energy a symbol) and the table by run are in the idle-power
       results, with the rows of runs 26 and 27
   * - Q4
     - medium
     - The section judged the target in full rate only. In economy the
       increment at full load is about a quarter of full rate's, below the
       decoder bursts alone.
     - Economy idle and load are measured at SS and TT and judged, and a
       miss is listed with its figure and floor.
     - ``make idle-power-economy``
     - done and failing: 71.0% at SS and 63.8% at TT on run 25's layout,
       68.8% and 63.2% on the release 1.2 layout (run 27), listed as pending
       with its floor
   * - S1
     - high
     - The rows' aims summed to 0.35 mW, above the 0.348 mW allowance, and
       the section let the allowance fall with the decoder's shrink,
       although the decoder works in both runs.
     - Aims reset to 0.09 leakage, 0.06 clock root, 0.04 gated trees, 0.06
       decoder and 0.06 writer and banks (0.31 mW). Only savings that full
       load alone sees lower the allowance, and each run's ratio uses its
       own full load.
     - the idle-power script's rows against the budget table in each run
       record
     - done: the idle-power script gives the five rows with their aims and
       the allowance from the run's own full load, and fails when the rows
       do not add up to the total (``make idle-power-rows-test``). On the
       release 1.3 layout (run 31) they are 0.180, 0.443, 0.122, 0.138 and
       0.174 mW against an allowance of 0.326 mW, and runs 30 and 31 are in
       the budget table by run
   * - S2
     - high
     - Symbols arrive at the same rate in both modes, so the decoder's and
       writer's work takes the same power in economy, about twice economy's
       0.074 mW allowance on its own.
     - Economy's floor is the decoder, the writer, leakage and the
       ``clk_cnv`` root together, and economy stays a listed miss with that
       floor.
     - the economy idle-power runs with ``clk_pll`` stopped after the
       switch (``make idle-power-economy``), and the floor table in the
       idle-power results
     - done and failing: with ``clk_pll`` stopped, economy idle is 66.3% of
       full load on run 27's layout (floor 61.0%) and 64.5% on release
       1.3's (run 31), listed in ``signoff/pending`` with its floor
   * - S3
     - high
     - The first stage budget (329 ps) is below the routed tree's 335.5 ps,
       a unit gate costs about 13 ps more than the buffer level that it
       replaces, and a leaf gate under a unit gate would pass 350 ps for
       every register once the tree builder balances to it.
     - The stage budget is measured on the routed tree before any RTL
       change, a branch has at most one gate below its root gate, and
       gated branches keep LVT buffer levels.
     - the clock check's gate-depth item (``make check-clock``, at the tree
       step and on the routed layout, with a three-gate fault that must
       fail), insertion and skew at the tree step and on the routed layout
       in both modes, and the enable slack of every gate
     - done: the stage budget measured on release 1.2's routed tree (run 29)
       is in the specification. The gate-depth item passes on run 27 and on
       release 1.3 (run 31), where no register is behind more than one gate
       and the table SRAMs are behind two. Run 32 hung the decoder's unit
       gates below its root gate: the tree builder balanced the other
       branches to it and insertion reached 362.8 ps, so the change was
       taken back. The tree step's own check now reads within the limits,
       6.8 ps above the routed insertion on run 29's tree and 10.5 ps above
       it on release 1.3's
   * - S4
     - high
     - Logic held still while nothing is subscribed, on the live mask
       register, leaves the tail of a codeword that spans two symbols
       unread when a configuration packet clears the mask between them.
     - The hold-still condition is outstanding work, never the live mask.
     - ``make check-mask`` on the cases of ``tests/mask/cases`` (a spanning
       codeword of a subscribed profile, the mask cleared between the two
       symbols, every LLR of the tail checked) on the RTL and the routed
       netlist, and ``make check-mask-test`` with a gate keyed on the live
       mask, which must fail both cases
     - done: both cases pass on the RTL and on release 1.3's routed netlist
       (run 31), and the live-mask fault fails both. No logic is held on the
       mask: the extractor's branch opens for a queued entry or a busy
       extractor, and an open codeword waits in its registers for its
       continuation entry
   * - S5
     - medium
     - Splitting the write bus by SRAM row saves little, since the north row
       takes six words of every eight.
     - The bus is isolated per bank at the bank select.
     - the idle-activity table of the write bus before and after the change
     - tried and stopped: kept gates for each bank at the bank select
       (4df9663) stood beside the banks as placed and doubled the toggles on
       the eight buses (run 30), so they were removed (232ffdd). The write
       bus's source is now the writer's word register, packed in place,
       0.030 mW at SS idle in run 30 against 0.035 mW in run 25. A hold
       register for each bank, placed at the writer, stays open
   * - S6
     - low
     - A sum mixed two runs' figures.
     - The traced figures are given as run 25's (0.110 + 0.101 = 0.211 and
       0.135 + 0.085 = 0.220 mW).
     - none needed
     - done in the specification's power section
   * - S7
     - low
     - The attempts were counted twice in different ways.
     - Four attempts have missed (release 1.1's three and release 1.2's
       netlist-level recovery), and this revision works at the architecture
       of the decoder and the writer.
     - none needed
     - done in the idle-power results (Attempts)
   * - T1
     - medium
     - On ``clk_cnv``, ``clk_sel`` falls and returns to 1 once ``in_ready``
       has dropped. The ``clk_pll`` side held its gate for 16 of its cycles
       after starting, so ``clk_cnv`` drove the block again 19.6 to 20.3 ns
       after the first acknowledge, and the second request took up to
       17.1 ns against 14.6 ns.
     - The sides pass a token. The side handed it opens, counts four edges on
       ``clk_rx`` and then takes a pending change of ``clk_sel`` at once, with
       no minimum time on.
     - ``make check-mux`` (``tests/clock/tb_switch_request.sv``: requests during
       a switch in both directions and changes just after ``rst_n``), and
       ``make check-mux-test`` with a side that holds its clock for sixteen
       edges
     - passes on the RTL and on release 1.4's routed netlist (run 35), where
       the old switch failed every run of the first case
   * - T2
     - medium
     - At 16 PLC subcarriers a symbol, with symbols of 350 to 650 subcarriers
       and the engine 80% busy with NCP work, every symbol job abandoned the
       PLC decode in progress, which started again from its store, so PLC
       codewords 2 to 19 were dropped.
     - A running PLC decode finishes before a waiting symbol job, unless the
       limit is 8 or less and 440 cycles have passed since that symbol's last
       subcarrier, which keeps the pointer budget. The writer holds the first
       subcarrier of a PLC codeword while both gather stores hold codewords,
       so a codeword waits at the input instead of being dropped.
     - ``make check-plc-density`` (cases ``plc_density``,
       ``plc_density_limit8`` and ``plc_density_limit15``) and
       ``make check-plc-density-test``, whose hold fault takes the writer's
       hold away
     - passes on the RTL, every message in order; without the hold, the
       cases at the limits 8 and 15 lose codewords 2 to 4 and 3 to 4
   * - T3
     - medium
     - A symbol that waits behind another symbol's NCP handling, or whose end
       of symbol comes late, reported only the cycles of its own handling as
       pointer cycles (412 for a status offered 4,286 cycles after its last
       subcarrier).
     - The writer counts from the last subcarrier, a job held for a full
       queue and each queued job go on counting, and the control starts from
       that count.
     - ``make check-pointer-cycles`` (queued, late end of symbol, the worst
       field with a PLC decode running, and the worst field after a PLC
       decode ending at every point around its preemption) and
       ``make check-pointer-cycles-test``
     - passes on the RTL: every status reports 5 or 6 cycles fewer than the
       cycles from its last subcarrier to its status beat, and the worst
       fields report 4,820 cycles, against 5,000 and against the
       specification's bound of 4,827 for the fields of ``pointer_worst``
   * - T4
     - high
     - The reader examined every subcarrier of the NCP field's span at one a
       cycle, so each pilot, excluded or PLC subcarrier there added a cycle.
       With an excluded band of 1,200 subcarriers in the span a held field
       took 6,087 pointer cycles, and seven 8K symbols with a band of 300 at
       the real rate took 5,147, with the input stopped for 27 ``clk_cnv``
       cycles in economy.
     - Each flagged slot holds the place of the last data-class subcarrier
       before it. The reader reads up to three words ahead, steps between the
       data-class slots of a word in one cycle, and turns its reads to the
       place that a word's slot 0 names when that place lies below the next
       word. A run of any length then costs at most 5 cycles.
     - ``make check-pointer-skip`` (a held sweep of bands of 60 to 1,200
       subcarriers, 27 excluded runs in one field, and seven 8K symbols at
       the real rate in each mode, whose input must never stop) and ``make
       check-pointer-skip-test``, which plants a reader that never turns its
       reads
     - passes on the RTL: 4,820 to 4,821 cycles for every band width, 4,837
       for the 27 runs against their bound of 4,975, and 4,820 at the real
       rate in both modes with no input stall; the reader without the turn
       takes 5,300 cycles with the band of 1,200
   * - T5
     - high
     - A word of the NCP field's span that holds a single field subcarrier
       costs the walk a wait for the next word, since the reader keeps at
       most three words in flight against five cycles from request to
       capture. A field whose 672 subcarriers each have a word of their own
       takes 5,695 pointer cycles.
     - none yet; the specification counts 1.3 cycles for each such word, as
       measured, and the interface states the budget only where
       5 R + 1.3 S stays within 139
     - ``make check-pointer-sparse`` (``pointer_skip_sparse``: slots 1 and 2
       excluded and 3 and 4 pilots in every word of the span), outside
       ``make ci``
     - fails on the RTL: 5,695 cycles against 5,000
