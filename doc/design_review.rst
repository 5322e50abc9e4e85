.. ============================================================================
.. design_review.rst : Iseran-FEC design review findings and their coverage
.. ============================================================================

========================
Iseran-FEC design review
========================

1. Scope
========

The plan of ``iseran_fec`` was reviewed by working concrete cases through it
before design work began: area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and
the hazards of the design itself. Every fault was shown with a failing case,
and the plan was corrected. The specification (doc/specification.rst) and the
interface datasheet (doc/interface.rst) hold the corrected plan.

2. Findings
===========

The findings are given in the following table with the fix and the test or
run that covers each one. Runs of the testbench are written as test=NAME.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A 40-byte fragment keeps only lanes 0 to 7 in its second beat. The
       operand registers of lanes 8 to 31 are held for power and still
       contain beat 0, so P and Q take those bytes where the model adds zero.
       RX holds other stale bytes, so the rebuild of the block is wrong too.
     - high
     - Both terms of the T1 XOR are ANDed with the registered ``tkeep`` and a
       row enable. The operand registers stay held for power.
     - test=short, with a short fragment after one of other content and a
       rebuild of a short-fragment block
   * - 2
     - Four TX blocks are open and the first beat of block 104 is already in
       T0 when the lookup evicts block 100. The beat either overwrites word 0
       of a slot whose parity is still to be read, or waits 36 to 68 cycles
       against the 4-cycle latency limit.
     - high
     - TX classifies the waiting tag before acceptance, with ``tx_in_tready``
       low for one cycle at each fragment boundary while four blocks are
       open. RX forwards the beat at once, holds it in a fold register and
       stalls ``rx_in`` while the evicted block is decoded and rebuilt.
     - test=ordering, with five interleaved TX blocks and an RX loss closed
       by a full tracker, latencies printed
   * - 3
     - In-order traffic closes block 7 complete on its eighth data fragment.
       Its P then finds ID 7 outside a history of the 16 IDs below H, opens a
       context and is later counted as unrecoverable. This happens for every
       block.
     - high
     - The closed-ID history covers the 64 IDs from H-63 to H, H included.
     - test=workload, with no unrecoverable block, and test=ordering, with
       parity after complete data
   * - 4
     - A core reset alone hits TX block 700 (k 4) after fragments 0 and 1.
       Fragments 2 and 3 reopen it and d2 XOR d3 leaves as its P, so the peer
       rebuilds a lost fragment 3 as d0 XOR d1 XOR d3. An RX reset in
       mid-fragment folds beats 10 to 31 of a fragment into words 0 to 21.
     - high
     - After a core reset each stream input drops beats up to and including
       the first ``tlast``. TX opens a block only on index 0 and sends other
       fragments with rows 0.
     - test=resets, with a core reset alone in mid-traffic in each direction
       and a loss in a block that spans the reset
   * - 5
     - TX block 10 is evicted after fragments 0 and 1 (P = d0 XOR d1).
       Fragments 2 and 3 reopen it and d2 XOR d3 leaves as index 14 again.
       The peer keeps the first P, loses fragment 3 and rebuilds it as d2.
     - high
     - The TX tracker keeps the same closed-ID history. Fragments of a closed
       block leave with rows 0, and a parity tag carries the number of
       fragments actually coded.
     - test=ordering, with a five-block eviction and a TX timeout followed by
       more fragments of the same block
   * - 6
     - The 14-byte coefficient table takes four AXI4-Lite writes. Block 900
       opens between the first and the second write and codes with new c0 to
       c3 and old c4 to c13, so a Q-only rebuild at the peer is wrong. A cfg
       reset alone in traffic mixes in the default table in the same way.
     - high
     - Software writes a shadow table in the cfg domain, and a commit loads
       the core copy that no open block uses. Each context records its copy
       at open. A cfg reset leaves the core copies as they are.
     - test=registers, with a commit while four blocks are open, and
       test=resets, with a cfg reset alone in mid-traffic and a Q-only
       rebuild after it
   * - 7
     - About 1,600 of the 7,900 flops are input and output stage registers,
       which only a handshake of the same cycle can enable. With enables
       taken from registers of the previous cycle only, about 80% of the
       flops are gated against the 90% target.
     - medium
     - Enables from the ports are allowed at the edge registers, one gate per
       group of eight lanes, with about 430 ps of enable budget.
     - gated-flop share script on the final netlist, and ICG enable slack at
       SS (timing sign-off)
   * - 8
     - At 16 lanes a rebuild pass stalls ``rx_in`` for 64 cycles per lost
       fragment, against the 32 beats of link time that the loss frees. The
       input then falls about 24 beats behind the link per block with a
       loss. At 32 lanes the MAC still buffers about 31 beats per pass.
     - medium
     - ``REBUILD_LANES`` is set by the cell count. The first synthesis gave
       60,210 cells at 32 lanes and 56,017 at 16, so it is 16, and the RX
       rate under loss and the MAC-side buffer are stated for 16 lanes in
       the specification (section 10.7) and the integration notes.
     - test=loss, printing rebuild_cycles_per_fragment and rebuild_lanes
   * - 9
     - A latency figure taken over all cycles fails a correct design under
       back-pressure. One taken from the workload run alone misses the
       eviction stalls, because that run never evicts.
     - medium
     - Latency counts only cycles in which the output is ready, and every run
       prints it, the eviction runs included.
     - tx_latency_cycles and rx_latency_cycles in every run, with
       test=backpressure and test=ordering
   * - 10
     - The targets hold at SS and 100 C, where SLVT leaks about six times as
       much as LVT. At 32% SLVT, leakage alone brings idle power near 14% of
       full load against the 15% limit.
     - medium
     - Power and IR drop are judged at SS. SLVT is used only where a path
       needs it, and cells with slack go back to LVT or RVT after routing.
     - power script at SS (idle, quarter and full load from the final
       netlist), SLVT share script
   * - 11
     - A zero coefficient in the committed table makes a Q-only rebuild
       divide by zero.
     - low
     - The solver rejects a zero coefficient and counts the block as
       unrecoverable.
     - test=unrecoverable
   * - 12
     - If ``tx_in_tready`` rises only after the last parity beat, each parity
       burst leaves a gap of three cycles, and a block of k 8 and h 2 takes
       323 cycles for its 320 beats.
     - low
     - ``tx_in_tready`` rises before the last parity beat, two cycles ahead
       with the three-cycle TX data path, so the 320 beats leave in 320
       cycles.
     - test=workload, tx_beats_per_cycle at least 1.0
   * - 13
     - A gated valid flop of a host stage keeps its value when the bus goes
       idle, so ``host_out_valid`` stays high and repeats the last write.
     - low
     - The valid flop of each host stage is not gated.
     - test=host, with gaps in the host traffic
   * - 14
     - The host-write bus has no ready, so a write during a core reset is
       lost.
     - low
     - None in the block, because the bus cannot be stalled. The NIC must not
       write while the core domain is in reset, and ``host_out_valid`` is low
       then. The integration notes state the rule.
     - test=resets, with ``host_out_valid`` low during the reset
   * - 15
     - Short cfg-to-core paths need about 100 ps of hold repair at FF when
       the two clock trees have different insertion delays.
     - low
     - The cfg_clk tree is balanced to the core_clk tree.
     - hold at FF (timing sign-off)
   * - 16
     - After a reset the history window has no origin, so the serial
       comparison of the first block IDs is undefined.
     - low
     - The first block ID seen after a reset sets H.
     - test=resets, and test=ordering with an ID wrap past 0xFFFF

   * - 17
     - After a core reset each input dropped beats up to and including the
       first ``tlast``. When the neighbor was idle at the reset, its next
       fragment is whole and good, yet it was dropped, so a block loses a
       fragment on every reset of the block.
     - medium
     - The sender sets tag bit 29 on the first beat of every fragment. An
       input drops beats only until a beat with bit 29 and takes that beat
       as a first beat. Elsewhere bit 29 on an input is ignored.
     - test=resets, with a reset while the neighbor is idle and one in
       mid-fragment, and the reset-dropped counters
   * - 18
     - The MAC buffer was given as about 64 beats per lost fragment. Four
       blocks of two losses each that close by eviction one after the other
       hold ``rx_in`` for 4 x 141 = 564 cycles, since every decode adds
       solver and hand-over cycles, and a MAC that cannot pause overflows.
     - medium
     - No RTL change. The interface datasheet (section 4.3) and the
       integration notes give the stall of each kind of decode, derived from
       the RTL, a 565-beat MAC buffer and the long-run rate under a loss rate.
     - test=loss, with a source that cannot pause and a buffer of the stated
       depth
   * - 19
     - The two ends of a link commit separately, and an RX commit loaded the
       copy that was not current. When the sender switches tables while
       blocks are in flight, a receiving block opens on whichever copy is
       current at its end, so a Q rebuild uses a table that did not code
       the block.
     - high
     - Every coded fragment on ``tx_out`` names its TX copy in tag bit 30,
       and an RX block takes its copy from bit 30 of its opening fragment.
       An RX commit loads the copy that CONTROL bit 2 names, and STATUS
       shows the RX copy last loaded.
     - test=registers, with table changes on both ends in traffic and a
       Q-only rebuild on each side of the switch
   * - 20
     - A fragment cut short by a core reset ends without ``tlast``, and the
       neighbor was told to discard it, but no signal showed where the next
       fragment began, so its beats were joined to the cut one.
     - medium
     - ``tx_out``, ``rx_out`` and ``rx_rebuild`` set tag bit 29 on the first
       beat of every fragment, and their receivers discard an unfinished
       fragment when it arrives.
     - test=resets, checking bit 29 on every output fragment and a reset in
       mid-fragment on each output
   * - 21
     - A commit while a load was pending was merged into it. The receiving
       end commits table A, whose target copy is in use, then table B. A is
       never loaded, although the sender may already code with it, and
       software cannot tell when either reached the core.
     - medium
     - While a direction's load is pending, writes to its shadow table and
       commit bit are answered SLVERR and change nothing, and STATUS shows
       the busy bit. The rule also covers an RX target copy in use.
     - test=registers, with a commit against an open block and writes while
       busy
   * - 22
     - The transport may interleave four blocks, but with four TX blocks
       open each fragment boundary costs two cycles of ``tx_in_tready``, so
       32-beat fragments pass at 32 beats in 34 cycles.
     - medium
     - Tag bit 28 on a ``tlast`` beat announces a nonzero next index, and
       the held cycles are then left out. An index 0 after bit 28 is never
       coded, leaves with rows 0 and flag 26, and counts in TX_UNCODED.
     - test=ordering, with four interleaved blocks at one beat per cycle and
       an index 0 after bit 28
   * - 23
     - ``tlast`` of the three output streams came from registers without
       reset and stayed unknown after reset until the first beat.
     - low
     - The ``tlast`` registers have a synchronous reset.
     - four-state check of the control outputs after reset (Icarus)
   * - 24
     - Every one of the 1,042 signal nets of an SRAM pair leaves its
       channel through the channel's mouth, because the read data also feeds
       the parity readout and the rebuild array. A 14 um mouth has about 640
       vertical tracks after derating, and global route overflowed 5,360
       times there and in the packed middle band.
     - high
     - The channels are 22 um and the center column 41.75 um; the host pins
       keep their 55.4 um span, which reaches over the inner macro edges on
       M5 and M7. Placement density is 0.55.
     - global route probes of runs 08 and 09 (5,360 overflows, then none);
       floorplan check in CI
   * - 25
     - The rails' M2-to-M9 stacks put V6 cuts at pdngen's 66 nm pitch, 34 nm
       apart against the deck's 45 nm, and the SRAM grid's M5-to-M8 stacks
       left M6 landings as tall as the 1.6 um M8 strap, against 640 nm.
       Run 14's routed GDS failed sign-off's DRC with 8,267 V6 markers.
     - high
     - Rail stacks of two cuts and SRAM stacks of four rows, both at 114 nm
       (flow/pdn.tcl).
     - sign-off DRC of the floorplan GDS: 13,425 and 152 markers in run
       14's grid, none in run 16's (runs/11_closure.rst); run 20, the
       release run: DRC 3 of 3 items (runs/13_closing.rst)
   * - 26
     - Placement parasitics underrate the wire delay of high-fanout nets
       (4.1 times at 53 pins), and run 14's worst setup paths ran behind a
       52-load placement buffer: -32.6 ps at SS once extracted.
     - high
     - Fanout limit of 20 in the flow SDC; global route is followed by the
       flow's repair again, with 10 ps of setup margin.
     - run 20 sign-off: setup +21.3 ps at SS in mode func, slack 39 of 39
       items in every mode and corner (runs/13_closing.rst)
   * - 27
     - The flow's repair buffered scan_en into branches of 73 to 101 SE
       pins on thin wires: 514 SE pins over the 320 ps slew limit.
     - medium
     - scan_stitch.tcl builds the scan_en tree before the clock tree: 512
       groups of at most 20 pins, nets kept from repair.
     - run 20 sign-off, electrical group: 13 of 13 items, no slew or
       capacitance violation (runs/13_closing.rst)
   * - 28
     - 16 of 32 chains end on data flops without reset, so scan_out is
       unknown after reset in functional mode.
     - medium
     - scan_out passes an AND2 with test_mode, held low outside test mode
       (interface datasheet, scan ports).
     - make check-xprop and make check-scan on run 20's final netlist: no
       control output unknown, 32 chains shift (runs/13_closing.rst)
   * - 29
     - The tree builder pushed the clock gate and leaf buffers of two u_regs
       counters to an SRAM edge, 41 to 61 um from their flops: 94 ps of
       clock slew at TT and -9.0 ps of scan-in hold at FF.
     - medium
     - post_cts.tcl places such a gate beside its clock driver and moves
       every leaf buffer more than 10 um from its registers to them.
     - run 20 sign-off: clock slew 30.7 ps at most (limit 60), hold +1.1
       ps at FF in both modes, on another path (runs/13_closing.rst)
   * - 30
     - The core_clk port drove 119 um of wire to the tree's root, whose
       delay fell from 74 ps estimated to 52 ps extracted, so cfg_clk
       arrived 38.9 ps after core_clk once routed.
     - medium
     - A BUFx12 at the core_clk pin; the balance takes 10 cfg_clk buffers,
       and the ECO stage takes them to their SLVT flavour from the port on
       until the two means lie within 7.5 ps, which keeps every wire.
     - run 18 (r18c): +15.9 ps, the check fails (runs/12_routed.rst); run
       20: 10.3 ps routed, 6.9 ps after one swap, make check-port-clock
       passes and sign-off passes (runs/13_closing.rst)
   * - 31
     - A power-only fault, a row-two operand gate that opens under row-one
       traffic, changes no output, so the sign-off bench cannot catch it
       (the control mutant at the TX encoder's operand gate).
     - low
     - A separate bench holds every row-two operand register of both
       directions under row-one traffic.
     - make check-operand in CI, and its self-test on the opened gates
       (87,363 errors)

   * - 32
     - The platform's flat 0.25 reduction of every routing layer let global
       route load M2, the pin-access layer, to 34% while M6 and M7 stayed
       at 17%; half of the router's first-iteration violations lay on M2,
       and detailed route took over three hours.
     - low
     - Global route reduces M2 by 0.65, M3 by 0.50 and M4 to M7 by 0.15
       (flow/pre_global_route.tcl).
     - run 18: M2 demand 237,136 to 129,877, first iteration 17,088
       violations against 21,859, route 2 h 57 min against 3 h 12 min
       (runs/12_routed.rst); run 20: global route overflow 0, 16,785
       after the first iteration, 0 after the seventh
   * - 33
     - The ECO stage rerouted the whole block (over a million violations
       with the untouched nets unguided), and once it only swapped cells it
       wrote a database taken after extraction, which drops the router's
       122,374 patches: sign-off then found 21,680 M2 minimum-area markers.
     - high
     - The ECO swaps LVT and SLVT flavours only, which share one layout,
       and applies the swaps to a fresh read of the routed database
       (flow/eco_swap.tcl).
     - run 14's routed database: setup -32.6 to +3.8 ps by 24 swaps; run
       18 (variant r18c): routing and DRC groups of sign-off
       (runs/12_routed.rst); run 20: one swap, routing 5 of 5 and DRC 3
       of 3 items (runs/13_closing.rst)
   * - 34
     - Written after extraction, the routed database's DEF gave a wire and
       the 3 nm stub without extension that the router ends it with as one
       path, which the GDS streamer ends at the stub: eight M2 wire ends of
       run 18 were 6 nm short in the GDS.
     - medium
     - The ECO no longer writes its extracted session (finding 33), whose
       DEF gives each such stub a path of its own; the gds stage also
       splits any such path before the stub (flow/def_wire_ends.py), with
       a self-test in CI.
     - sign-off lvs group on run 18's restreamed GDS, 7 of 7; variant
       r18c's GDS, whose DEF needed no split (runs/12_routed.rst); run 20:
       lvs 7 of 7 items; make checks-selftest
   * - 35
     - The hand-off check asked the functional SDC for a delay on every
       port. scan_out has none in mode func since test_mode holds it low
       (finding 28), so the views of run 20 failed the check although
       they were right.
     - low
     - OpenSTA lists the ports that each mode's case analysis holds
       constant (flow/handoff_held.tcl), and the check accepts those and no
       other port without a delay.
     - run 20, make handoff: PASS handoff views, 32 scan_out ports held in
       func; make handoff-check-fails: the port without a delay still
       fails
   * - 36
     - The scan chains are stitched by location after global placement,
       before any clock tree, so 6,386 of run 20's 9,577 hops joined flops
       on different clock leaves. Every one of the 3,245 hops below the
       hold margin at FF crossed leaves, and they took 3,371 hold cells.
     - medium
     - After the tree and before its repair, each chain is rebuilt from
       whole leaf groups in location order, keeping its clock domain
       (flow/scan_restitch.tcl). The chain rules are applied again to
       the restitched database (make check-chains).
     - run 21 (variant hold2): 1,155 hops between leaf groups, 360 hold
       cells on scan hops at the tree stage, 415 after global route;
       make check-chains and its bad case chains_bad_domain
   * - 37
     - One buffer beside the tapped tree net drove one or two SRAM clock
       pins over the whole wire. The placement estimate gave those pins up
       to 346 ps of slew and put them 37 ps after the registers that write
       them (median at FF), so the tree stage put 966 hold cells on SRAM
       pins that global routing showed 30 to 45 ps better.
     - medium
     - Each SRAM clock gets a buffer at its pin and one at the tap. The
       tap starts at the nearest leaf's input and moves up the tree, with
       single buffers to take back an overshoot, until the pin leads the
       core_clk mean by 25 ps at FF (flow/post_cts.tcl).
     - run 21 (variant hold2): leads of 25.3 to 32.9 ps at FF, pin slew
       15 to 17 ps, no SRAM hold cell
   * - 38
     - The clock wires were estimated with M5's resistance and capacitance.
       Against run 20's extraction that put core_clk registers 15.6 ps and
       cfg_clk registers 8.8 ps late on average, because the core_clk tree
       has far more wire, so cfg_clk balanced 3.4 ps after core_clk at the
       tree stage was 10.3 ps after it once routed, and the crossing hold
       needed an ECO swap.
     - medium
     - After the tree, the balance and the repairs use M6's values, which
       put the two trees 4.3 and 6.4 ps late against the same extraction
       (flow/post_cts.tcl).
     - run 21 (variant hold2): cfg_clk balanced 4.5 ps ahead of core_clk
       at the tree stage; routed and extracted, every crossing meets hold
       at FF with the 10 ps margin before any swap (+15.3 and +14.0 ps)
   * - 39
     - The repair after the tree crashed (dbNetwork::net, signal 11) in the
       session that had restitched the chains and rebuilt the SRAM clocks,
       and not on the same database read afresh.
     - low
     - The repair after the tree runs in a session of its own
       (flow/cts_repair.tcl, step 4_2_cts_repair).
     - run 21 (variant hold2), clock tree stage
   * - 40
     - The ECO check timed the routed block with the flow SDC, which frees
       the scan ports and times both modes at once, and all three corners
       in one session. On release 1.0's final database it read hold +0.3
       ps at FF where sign-off read +1.1 ps.
     - low
     - The check and the swaps read each mode SDC at each corner in a
       session of their own (flow/eco_extract.tcl).
     - release 1.0's final database: every setup and hold figure within
       0.01 ps of sign-off's; a tightened SDC and a missing SDC fail
   * - 41
     - The timing views were written under the functional SDC only, so
       the scan ports had no arcs and the top level could not time its
       chains through the block. The shift SDC bounded the scan ports by
       set_max_delay alone, which gives them no hold check.
     - medium
     - The hand-off writes, reads back and compares a shift-mode view at
       each corner. The scan ports carry input and output delays on their
       chain's clock in shift mode, and sign-off holds them to the block's
       own budget of 7.5 ns outside the pins (integration notes, 4.3).
     - run 20's database: make handoff with the shift views, PASS; sign-off
       sdc, constrained and timing groups pass, scan_in hold +0.4 ps at FF;
       make handoff-check-fails with handoff_bad_shift_liberty
   * - 42
     - Register groups that copy another group without logic (host stage
       2, encoder t1, RX skid and coefficient stages, syndrome row two) hang
       on gates that the tree builder puts on other leaves than the gates
       of the groups they copy. Each copy then sees the skew of two
       branches that part near the root, with on-chip variation on both,
       and needs a hold cell.
     - low
     - A gate whose registers mostly copy one other gate's registers moves
       onto that gate's clock net if its registers stay within 8 ps at FF
       (flow/clock_gate_skew.tcl).
     - run 21 (variant hold4): 16 of 66 gates moved, internal hold cells
       659 to 518 at the tree stage
   * - 43
     - Each chain's first flop lies 60 to 240 um from its scan_in port
       buffer, and in run 21 the restitched chain 2 started on a late
       gated branch.
       Global route put that wire at 26.6 ps and the extraction at 9.8 ps,
       so the repair after global route left ``scan_in[2]`` -4.08 ps short
       of hold at FF in mode shift.
     - medium
     - The flow SDC gives the 32 scan inputs a minimum delay of -20 ps,
       so that their repair keeps 20 ps more than the shift SDC asks
       (flow/constraints/iseran_fec.flow.sdc). Every chain's port wire is
       60 to 240 um long, in run 20 too, so the chains' order was left.
     - run 21 (variant hold2): the flow SDC reads -24.1 ps on the routed
       path, which its repair would now see; not yet run through the flow
   * - 44
     - The base layers held no spare cell, so any fix after tape-out
       needed new masks for every layer. The flow's buffer ECO re-ran
       the detailed router over the whole block, whose first pass alone
       was projected at over two hours for one changed net.
     - medium
     - 49 islands of 13 spare cells, with ties of their own, are placed
       after global placement within 25 um of every cell
       (flow/spare_cells.tcl, make check-spares). The metal-only ECO
       routes only the changed nets, with every other net held as
       special wiring (flow/eco_metal.tcl, make eco-metal).
     - run 24, make check-spares; make eco-metal and make signoff-eco on
       run 24's database
   * - 45
     - The Liberty views were written without the SDC's 5% derates,
       which OpenSTA's model writer sets aside, and their compare timed
       the flat block without them and before its load was set. The
       views were up to 51 ps optimistic against the derated block, and
       the NIC was asked to add margins by hand.
     - medium
     - Each arc is moved by what the derated flat block gives for its
       port, and the compare times the flat block with the derates and
       fails beyond 2 ps optimistic or 10 ps pessimistic
       (flow/handoff_liberty.tcl, make handoff-compare).
     - run 24's database, make handoff; make handoff-compare-fails on
       views written without the derates
   * - 46
     - The integration notes carried figures typed in by hand from
       release 1.0, which no check tied to the hand-off.
     - low
     - The tables from the hand-off reports are written by
       flow/handoff_notes.py, and make handoff fails when the committed
       notes differ.
     - run 24's database, make handoff; make handoff-notes-fails
   * - 47
     - The SRAM pin clock buffers of release 1.1 (BUFx12) sat at the ends
       of the short rows between two SRAMs, whose rails meet one M9 strap
       of each net, about 10 um away. The static drop rose from 2.45% to
       2.92% with less power, peaking at sram_clock_buffer_4 (18.4 mV on
       VSS, against 9.9 mV on the rails around it).
     - medium
     - The pin buffers sit midway between a VDD and a VSS M9 strap, off
       the macros, so that their current runs at most 2.7 um of rail
       (flow/post_cts.tcl). Six rows in from the edge, the first fix,
       left the peak on the same rail end (run 24, 2.89%).
     - run 28, sign-off ir: 2.59% on VSS against 2.89% (first fix, run
       24). The rest lies in the grid: the M9 straps over the rows have no
       pin (runs/18_release_1_2.rst, section 5), which finding 51
       closes (run 29: 1.31% on VSS)
   * - 48
     - Global route's estimate gave the clock nets the RC of an ordinary
       wire, while the tree is routed with double spacing. Clock pins were
       15.2 ps late at FF on average against the extraction (7.0 to 25.7
       ps), and the repair after global route added about 350 hold cells.
     - low
     - Global route's estimate is written out with every clock net's R
       and C scaled by 0.88 and read back before each repair
       (flow/clock_wire_rc.tcl).
     - run 24, global route; make hold-cells; make hold-drift
   * - 49
     - Setup at SS fell from +20.2 ps in release 1.1 to +1.3 ps in run 24
       on the address of u_tx_even_q and u_tx_even_p. The logic is the
       same; the detailed route took the 94 um net between the two
       address buffers (place8819 to place8818) on M5, where release 1.1
       had it on M7, and the second buffer's delay rose from 86.4 to
       104.4 ps. The flow repairs to 10 ps, so any path that the
       router's layer choice moves by 10 to 20 ps ends near zero.
     - low
     - The ECO stage takes every path under 22 ps of setup at SS to the
       faster flavour (flow/eco_swap.tcl, ECO_SETUP_TARGET), judged by
       the sign-off sessions. On run 24's routed database, 26 swaps took
       setup from +1.3 to +25.9 ps.
     - run 24's and run 27's routed databases (trials of the ECO stage);
       run 28: +26.4 ps at SS after 5 swaps
   * - 50
     - The repairs before routing choose the SLVT flavour from estimated
       wires, and every SLVT cell stayed so after routing. Run 24's 2,850
       SLVT cells (4.3%) gave 0.18 of the 1.04 mW of standard-cell
       leakage at SS, and full-load power ended 0.011 mW above release
       1.1's with the spares' leakage allowed.
     - low
     - The ECO stage takes each SLVT data cell whose paths at SS keep
       40 ps to LVT (flow/eco_swap.tcl, ECO_RECOVER_FLOOR), outside the
       clock network, and undoes them all if the sign-off sessions show
       a figure lost. On run 24's routed database, 1,863 of 2,546 such
       cells took LVT, and no sign-off figure moved but setup at SS, by
       +0.6 ps.
     - run 24's and run 27's routed databases (trials of the ECO stage);
       run 28: 1,816 cells to LVT, SLVT share 1.5%, full-load power
       24.120 mW

   * - 51
     - The supply pins were not one thing. The database, the DEF and the
       GDS pinned only the mesh grid's M9 straps over the SRAMs (12 VDD
       and 15 VSS shapes), and sign-off's drop analysis fed the rails
       from those alone, while the LEF abstract made every M8 and M9
       shape a pin. The columns between the SRAM pairs were fed only
       through the M8 mesh, and VSS dropped 2.59%.
     - medium
     - Every M9 strap of both nets is a pin in the floorplan database
       (flow/supply_pins.tcl). The abstract writes the database's pins
       and obstructs M8, and the hand-off's read-back compares the two
       sets of pins by net and layer (flow/handoff_supply_pins.tcl).
     - run 29, sign-off ir; make handoff (make handoff-supply-pins);
       make handoff-supply-pins-fails
   * - 52
     - The integration notes said in one section that the NIC reaches the
       block through the pinned straps only, and in another that it must
       feed every M9 strap along its length.
     - low
     - The notes state the supply pins once (section 2.2), with a table
       that make handoff-notes writes from the read-back, and the drop
       section rests on the same pins.
     - run 29, make handoff (notes check)
   * - 53
     - The metal-only ECO's scratch route held the clock wires as special
       wiring, to which the detailed router keeps only the LEF's spacing,
       so a new wire could come closer to a clock wire than the clock's
       routing rule allows. Rerouting 22 data nets beside clock wires on
       run 28's database left 4 such spacings on 3 nets.
     - low
     - The scratch DEF rings every held wire of a net under a rule with
       blockages as wide as the rule's extra spacing, and
       eco_metal_def.py clearance fails the ECO on a new wire closer to a
       clock wire than its rule (flow/eco_metal.tcl).
     - make eco-metal-selftest (CI); run 29, make eco-metal, make
       signoff-eco
   * - 54
     - The buffer ECO (ECO=1) stayed a flow option, though its detailed
       route never converged on this block.
     - low
     - flow/eco.tcl and the option are taken out; ECO accepts swap, 0 or
       auto and stops on any other value.
     - runs/19_release_1_3.rst, section 8
   * - 55
     - A core reset of one end of a link reloaded both core copies from the
       committed table and made TX copy 0 current, while the far end still
       held the table that each copy number stood for. With table A in copy
       1 at both ends, a sending end reset sent blocks coded with A under
       flag 30 = 0, and the far end rebuilt 3 of 3 fragments with the
       default table, with no error counted. A receiving end reset solved
       the sender's default-table blocks with A in the same way.
     - high
     - A core reset alone keeps the copies, the TX current copy and the RX
       copy last loaded, and a pending load, or a commit written during the
       reset, takes place during it. Only both resets together load the
       default table (fec_regs).
     - test=resets (reset_sending_end, reset_receiving_end, reset_loads,
       cfg_reset_pending, both_resets)
   * - 56
     - Both timeouts reset to 0x1000. The two timers measure the same span
       from the same fragment, so the parity of a block closed by the TX
       timer reached the receiver in the cycle in which its RX block
       expired, and no such block was rebuilt at a receiver with the
       defaults.
     - high
     - RX_TIMEOUT resets to 0x1200. The datasheet (section 4.4) gives the
       relation between the receiving end's RX_TIMEOUT and the sending
       end's TX_TIMEOUT, with the allowance that the reset values leave.
     - test=link (timeout_defaults, parity 0 to 400 cycles late);
       test=registers
   * - 57
     - The receiver evicted the oldest open block even when it still
       awaited fragments and a younger block had received its parity. With
       four blocks in flight, a block that held only its index 0 was
       evicted and its single loss never rebuilt, while a decodable block
       kept its context until its timer expired.
     - high
     - Eviction takes the oldest open block with all its parity rows, then
       the oldest with P or Q, then the oldest open block
       (fec_rx_tracker).
     - test=link (eviction_in_flight); test=ordering (eviction_tiers);
       test=backpressure
   * - 58
     - Each reset synchronizer's output, which asserts asynchronously,
       reached registers of the other domain directly. A cfg reset just
       before the edge of a TX load could move the current copy without
       loading it, and a core reset just before a cfg_clk edge could answer
       OKAY with data 0 or SLVERR with a counter's value. No simulation
       shows this, since the pins change between edges.
     - medium
     - Each domain reads the other's reset through one flop of its own
       clock (core_in_reset_q, cfg_running_q), so that every register
       behind it takes one value of the reset at an edge.
     - sign-off crossings and slack (the flops' paths are timed between
       the related clocks); no simulation
   * - 59
     - Fragments are sprayed over many paths, so a block's data can arrive
       after its parity. The receiver evicted the oldest block with all its
       parity rows even while it still awaited more data than its parity
       rebuilds, and a younger block that could be solved at once kept its
       context. Blocks A to E (h 2, A with k 5, B to E with k 4, A2 and B2
       lost, the parity of A and B ahead of A3 and A4): E0 evicted A with
       three fragments missing, A3 and A4 were classed late and A2 was
       never rebuilt, and B2 was rebuilt only when B's timer expired.
     - high
     - Eviction takes first the oldest open block that misses no more data
       fragments than it has received parity rows, then the order of
       finding 57 (fec_rx_tracker).
     - test=link (eviction_sprayed); test=ordering (eviction_tiers, with
       parity ahead of data, and eviction_solvable); reference model and
       Murphi RX models

Findings 11 to 16 are the lesser points of the review. Findings 17 to 23
come from a second review of the plan, after the first synthesis, finding
24 from the first global route, findings 25 to 31 from the first
sign-off run of the routed block (run 14), findings 32 to 34 from the
routing and sign-off of run 18, finding 35 from the hand-off of run 20,
findings 36 to 43 from the hold-cell and hand-off work after release
1.0, findings 44 to 50 from the work on release 1.2, findings 51 to
54 from the work on release 1.3, findings 55 to 58 from the work on
release 1.4, and finding 59 from the work on release 1.5.

3. Budget recomputation
=======================

The budgets of the plan were recomputed from the requirements and found
consistent. The outline is 220 x 176 um at 51.8%, from about 7,600 um2 of
cells and 12,449 um2 of SRAM. Each macro pair, two macros across a 14 um
channel, was 80.5 um wide. Two pairs left a center column of 59 um, which
held the 55.4 um that the host pins need on M5, and the middle band is 82.4
um tall. The recomputation did not count the wires that leave a channel
through its mouth, which finding 24 added. The pins of the west and east edges fit within the band on M4 and M6,
and those of the north and south edges within the column on M5 and M7 (section
10.4 of the specification). The read-XOR-write loop keeps 675 ps, and the port
budgets are 570, 520, 420 and 970 ps. The only shortfall was the hold of the
SRAM write-data pins at FF, about 15 ps without useful skew, which the early
SRAM clock pins of the clocking plan already cover. The SRAM figures are
estimates, because they rest on the typical-only SRAM model.

4. Surviving mutants
====================

Sign-off draws 30 mutants over all modules and 20 in control logic, and the
bench of a553a89 catches 30 and 19 at the default draw, 29 and 20 at seed 2
and 29 and 19 at seed 3. The survivors are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Draw
     - Mutant
     - Reason it survives
   * - default, seed 3
     - fec_tx_encoder.sv:407, ``load_row_two`` stuck at 1 in the operand
       clock-gate enable of one lane (20 at the default draw, 30 at seed 3)
     - It changes power only: the operand feeds the product register, which
       loads only on a two-row beat, and bytes not kept are masked.
       Sign-off's own equivalence proof of it ran out of time.
       make check-operand catches the same fault on every lane.
   * - seed 2
     - fec_regs.sv:87, ``write_address[6]`` inverted in the counter-range
       compare
     - Equivalent. The compare is ANDed with an upper bound below 0x47, and
       flipping that bit never moves a word across 0x40 below the bound.
   * - seed 3
     - fec_rx_syndrome.sv:162, ``rst_n`` stuck at 1 for ``clear_pending``
     - Equivalent behind the reset synchronizer, which holds the internal
       reset for at least two edges, so ``clear_pending`` is 0 when reset
       ends. The proof cuts the synchronizer out and cannot see this.

5. Coverage in release 1.0
==========================

The following table gives, for every finding, the test or run of release
1.0 that covers it and its result. "Run 20" is the release run
(runs/13_closing.rst): the sign-off run of its clean ``make signoff``, which
runs the testbench (bench group, 16 of 16 items, every test=NAME below
passed), coverage, mutants, the gate-level bench and the layout checks,
followed by the project's own checks and ``make handoff`` on the same
build. "CI" is ``make ci`` on a clean clone of abf65fc, the flow commit of
the release, which passed in 29 minutes beside run 20.

=======  ===========================================================  ============================
Finding  Covered in release 1.0 by                                    Result
=======  ===========================================================  ============================
1        run 20, test=short                                           pass
2        run 20, test=ordering                                        pass
3        run 20, test=workload and test=ordering                      pass
4        run 20, test=resets                                          pass
5        run 20, test=ordering                                        pass
6        run 20, test=registers and test=resets                       pass
7        run 20, make check-gated; sign-off slack at SS               98.4% gated; 39 of 39 items
8        run 20, test=loss; goals group                               16 lanes, 1,016 lane-cycles
9        run 20, bench latency figures; test=backpressure, ordering   TX 4, RX 3 cycles at most
10       run 20, make check-power and make check-slvt                 12.7% idle, 30.4% quarter;
                                                                      4.1% SLVT
11       run 20, test=unrecoverable                                   pass
12       run 20, test=workload                                        1.0 beat per cycle
13       run 20, test=host                                            pass, 2 cycles
14       run 20, test=resets                                          pass
15       run 20, sign-off slack, hold at FF                           +1.1 ps
16       run 20, test=resets and test=ordering                        pass
17       run 20, test=resets                                          pass
18       run 20, test=loss                                            pass
19       run 20, test=registers                                       pass
20       run 20, test=resets                                          pass
21       run 20, test=registers                                       pass
22       run 20, test=ordering                                        pass
23       run 20, make check-xprop                                     no output unknown
24       run 20, global route; CI, floorplan check                    overflow 0; pass
25       run 20, sign-off drc                                         3 of 3 items
26       run 20, sign-off slack                                       setup +21.3 ps at SS
27       run 20, sign-off electrical                                  13 of 13 items
28       run 20, make check-xprop and make check-scan                 pass, 32 chains
29       run 20, sign-off clocks and slack                            30.7 ps, hold +1.1 ps
30       run 20, make check-port-clock                                6.9 ps (limit 15)
31       CI, make check-operand                                       OPERAND PASS
32       run 20, global and detailed route                            overflow 0, 0 violations
33       run 20, ECO stage; sign-off routing and drc                  1 swap; 5 of 5, 3 of 3
34       run 20, sign-off lvs; CI, make checks-selftest               7 of 7; pass
35       run 20, make handoff; make handoff-check-fails               pass; bad cases fail
=======  ===========================================================  ============================

Finding 31's fault also survives sign-off's mutant run (section 4), which
cannot see a power-only change.

6. Coverage in release 1.1
==========================

Findings 36 to 43 changed the clock tree stage, the flow SDC, the ECO
check or the hand-off after release 1.0. The following table gives the
run of release 1.1 that covers each one and its result. "Run 23" is the
clean ``make signoff`` of 98f3270 with ``make handoff`` and the release
run on the same build (runs/15_release_1_1.rst). Findings 1 to 35 are
covered by the same groups and checks of run 23 as of run 20, and each
passed.

=======  ===========================================================  ===============================
Finding  Run and check                                                Result
=======  ===========================================================  ===============================
36 - 43  run 23, tree stage and global route; make hold-cells         1,876 hold cells, 427 on scan
                                                                      hops, 0 on SRAM pins
36 - 43  run 23, make check-chains on the restitched database         32 chains, 290 to 306 flops
36 - 43  run 23, ECO check by mode and corner; sign-off slack         pass before any swap; setup
                                                                      +20.2 ps, hold +1.4 ps at FF
36 - 43  run 23, make handoff (shift-mode views compared with flat)   pass
=======  ===========================================================  ===============================

The table groups the findings by the run and check that covers them
rather than one row each; which of findings 36 to 43 each row covers is
in runs/15_release_1_1.rst, sections 2 to 7.

7. Coverage in release 1.2
==========================

Findings 44 to 50 changed the flow, the views or the notes after release
1.1. The following table gives the run of release 1.2 that covers each
one and its result. "Run 28" is the clean ``make signoff`` of ee2aa11
with ``make handoff``, ``make eco-metal``, ``make signoff-eco`` and the
release run on the same build (runs/18_release_1_2.rst). Findings 1 to
43 are covered by the same groups and checks of run 28 as of run 23, and
each passed.

=======  ===========================================================  ===============================
Finding  Run and check                                                Result
=======  ===========================================================  ===============================
44       run 28, make check-spares; make eco-metal, make signoff-eco  49 islands, reach 20.5 um;
                                                                      SIGNOFF PASS, frozen 4 of 4
45       run 28, make handoff (make handoff-compare)                  see record 18, section 10
46       run 28, make handoff (notes check)                           see record 18, section 10
47       run 28, sign-off ir                                          2.59% VSS, 2.07% VDD; 2.5%
                                                                      aim open
48       run 28, global route; make hold-cells; make hold-drift       170 hold cells at global
                                                                      route, median drift -0.3 ps
49       run 28, ECO stage; sign-off slack                            +26.4 ps at SS
50       run 28, ECO stage; make check-slvt; make check-power         1.5% SLVT, 24.120 mW
=======  ===========================================================  ===============================

8. Coverage in release 1.3
==========================

Findings 51 to 54 changed the supply pins, the abstract, the metal-only
ECO or the notes after release 1.2. The following table gives the run of
release 1.3 that covers each one and its result. "Run 29" is the clean
``make signoff`` of 8d34518 with ``make eco-metal``, ``make
signoff-eco``, ``make handoff`` and the release run on the same build
(runs/19_release_1_3.rst). Findings 1 to 50 are covered by the same groups
and checks of run 29 as of run 28, and each passed.

=======  ===========================================================  ===============================
Finding  Run and check                                                Result
=======  ===========================================================  ===============================
51       run 29, sign-off ir; make handoff (supply pins)              1.31% VSS, 0.78% VDD; pins
                                                                      equal by net and layer
52       run 29, make handoff (notes check)                           see record 19, section 10
53       make eco-metal-selftest; run 29, make eco-metal,             0.378 um on M2 against
         make signoff-eco                                             0.036 um; SIGNOFF PASS, frozen
                                                                      4 of 4
54       runs/19_release_1_3.rst, section 8                           ECO=1 stops make
=======  ===========================================================  ===============================

9. Coverage in release 1.4
==========================

Findings 55 to 58 changed the RTL after release 1.3. The following table
gives the run of release 1.4 that covers each one and its result. "Run 31"
is ``make gds`` of 4b720dc and ``make signoff`` at 3521664 on the same
build, with the hand-off and the release run (runs/20_release_1_4.rst).
Each test named in the findings fails on release 1.3's RTL (record 20,
section 2). Findings 1 to 54 are covered by the same groups and checks of
run 31 as of run 29, and each passed.

=======  ===========================================================  ===============================
Finding  Run and check                                                Result
=======  ===========================================================  ===============================
55       run 31 sign-off (bench), test=resets                         pass
56       run 31 sign-off (bench), test=link and test=registers        pass
57       run 31 sign-off (bench), test=link, test=ordering and        pass
         test=backpressure
58       run 31 sign-off slack; make clock-crossings; no              pass; +0.72 ps hold at FF from
         simulation, and sign-off leaves reset-domain crossings       cfg_clk to core_clk
         unjudged
=======  ===========================================================  ===============================

10. Coverage in release 1.5
===========================

Finding 59 changed the RTL after release 1.4. The following table gives
the run of release 1.5 that covers it and its result. "Run 33" is ``make
gds`` of 3c85e7c and ``make signoff`` at a9cdd4e on the same build, with
the hand-off and the release run (runs/21_release_1_5.rst). On release
1.4's RTL, test=link fails in eviction_sprayed and test=ordering in
eviction_tiers, which stops that run before eviction_solvable (record 21,
section 2). Findings 1 to 58 are covered by the same groups and checks of
run 33 as of run 31, and each passed.

=======  ===========================================================  ===============================
Finding  Run and check                                                Result
=======  ===========================================================  ===============================
59       run 33 sign-off (bench), test=link and test=ordering;        pass
         make test-model (CI); make model at 90313e2
=======  ===========================================================  ===============================

11. Faults placed by hand
=========================

One-line faults placed by hand in the RTL show what the testbench can see
beyond sign-off's mutant draw. Each was applied to a scratch copy of the
RTL of dd76b06 and run with ``make bench`` on the testbench of 634174c, and
none is kept in the repository. The following table gives the faults of
the RX context match in rtl/fec_rx_path.sv (line 695, the compare of each
context's ID with ``in_tuser[15:0]``) and the result.

=========================  ==============================================  ==========================
Compare of context i       Seen at the ports as                            Result
=========================  ==============================================  ==========================
``16*i +: 17``             a low cycle of ``rx_in_tready`` after the       test=ordering fails
                           first beat of a block whose next context        (taken_context_ready,
                           holds an odd ID, with no context free           13 errors)
``16*i +: 15``             the same, for IDs with bit 15 set               test=ordering fails
                                                                           (17 errors)
``16*i+1 +: 16``           the same, for most IDs                          test=ordering fails
                                                                           (17 errors)
``16*(i^1) +: 16``         nothing: with no context free every context     passes, equivalent at
                           is occupied, so the set of IDs compared is      the ports
                           the same
=========================  ==============================================  ==========================

The compare is read only for the low cycle of ``rx_in_tready`` that the
interface datasheet (section 4.3) gives after the first beat of a coded
fragment whose ID holds no context. taken_context_ready takes every
context with four blocks of odd IDs with bit 15 set, streams their other
fragments with a beat offered in every cycle, and fails on any low cycle
but the one after the first beat of a late fragment, which it requires.

The datasheet gives that low cycle only when no context is free. The
input-ready logic (``free_safe`` in rtl/fec_rx_path.sv) also holds the
input with one context free when a coded first beat was taken in the cycle
before, but that case cannot arise at the ports: a first beat is never
taken in the cycle after another, since a fragment of one beat is followed
by its odd-beat idle cycle. With one context free, ``rx_in_tready``
therefore stays high after the first beat of a new block or of a late
fragment. The testbench does not assert the case of one free context.
