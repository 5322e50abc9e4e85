.. ============================================================================
.. 21_release_1_5.rst : runs 32 and 33, and release 1.5
.. ============================================================================

=========================================================
Runs 32 and 33: RX eviction in sprayed order, release 1.5
=========================================================

1. Runs
=======

Release 1.5 repairs the RX eviction order for fragments that arrive in
sprayed order. Two runs were made from the repaired RTL with release 1.4's
flow.

Run 32 is ``make gds NUM_CORES=12`` on a clean checkout of 3b061cb, the
first form of the repair, with an empty build folder, then ``make signoff
NUM_CORES=12 SIGNOFF_JOBS=9`` at 1a3bb4f on the same build. It ended
SIGNOFF FAIL on the die area alone (section 3) and is not released.

Run 33 is the release run of 1.5. It is ``make gds NUM_CORES=12`` on a
clean checkout of 3c85e7c with an empty build folder (flow variant
``base``, ``ECO=swap``), then ``make signoff NUM_CORES=12 SIGNOFF_JOBS=9
SIGNOFF_ARGS=--record`` on the same build. Its RTL is that of dd76b06,
and the commit after it changes the testbench alone. The first ``make
signoff``, at 90313e2, kept every flow stage ("inputs unchanged") and
ended SIGNOFF FAIL on the port-register skew of core_clk (section 4).
a9cdd4e adds a step to the ECO stage, and ``make signoff`` at a9cdd4e ran
the ECO stage, the final report and the GDS again from the routed
database, then ended SIGNOFF PASS. Nothing was taken from an earlier run.
The same build then gave the metal-only ECO and its sign-off (section 6),
the hand-off views and the release run (section 7).

An earlier start of run 33 from dd76b06 reached its fourth detailed-route
iteration (16 violations) when the machine was replaced, and its build
folder was lost. Run 33 as recorded here started again from an empty
folder. Up to global route it gave the same figures (die 222.939 x
179.151 um, global route +14.3 ps with no overflow).

2. RTL fault and its tests
==========================

The NIC sprays the fragments of each message over many paths, so the data
fragments of a block can reach the receiver after its parity. Release 1.4
evicted first the oldest open block with all its parity rows, as a block
that its sender had finished. In sprayed order that block can still wait
for more data fragments than its parity rebuilds, while a younger block
can be solved at once. The case of the fault has blocks A to E (IDs
0x4650 to 0x4654, h 2, A with k 5, B to E with k 4) with A2 and B2 lost
and the parity of A and B ahead of A3 and A4. E0 evicted A with three
fragments missing, so A3 and A4 were classed late and A2 was never rebuilt,
and B2 was rebuilt only when the RX timer of B expired.

Eviction now takes first the oldest live block that misses no more data
fragments than it has received parity rows, then the order of release
1.4: the oldest with all its parity rows, the oldest with P or Q, and the
oldest. When every open block still waits for data or parity, the evicted
block is counted unrecoverable and the datasheet (section 4.3) says what
is lost. The repair landed in two forms:

- 3b061cb counted the missing data fragments of each of the four contexts
  at eviction. Run 32 laid it out.
- dd76b06 keeps a flag with each context instead. The flag is written when
  a block opens (a new block with one fragment is solvable only if that
  fragment completes it) and when a fragment folds, from the missing
  bitmap after the fold and the parity rows held. Eviction reads the four
  flags. Run 33 laid it out.

A scratch copy of the testbench asserted that the flag equals the count of
3b061cb in every open context, through all 12 runs, and the assertion
fired once the two-row branch of the flag was made wrong. The copy was not
committed.

Tests:

- ``eviction_sprayed`` in test=link plays the case of the fault in the
  order that the datasheet case gives, with a beat offered in every cycle.
- ``eviction_tiers`` in test=ordering sends the parity ahead of the data
  and gains six rounds that reach each tier.
- ``eviction_age`` in test=ordering evicts by age with the contexts taken
  out of opening order, so a choice of the lowest context fails.
- ``eviction_solvable`` in test=ordering (IDs 0x3A20 to 0x3A3C) has a
  solvable block beside an older one that is not, in four rounds, for
  three hand mutants of dd76b06 that the other tests did not catch. In
  the fourth round (90313e2) the older block holds two data fragments and
  no parity row.

The testbench of 90313e2 on a copy of the tree with release 1.4's RTL
(rtl/fec_rx_tracker.sv of bcb600f) fails in test=link as follows:

::

  ERROR link cycle 15595: rx_in took a beat 11 cycles after a first beat evicted block 4651, before its rebuild
  ERROR link cycle 40105: sprayed eviction: block 4651 index 2 rebuilt in cycle 20128, expected by cycle 15684
  ERROR link cycle 40105: sprayed eviction: block 4650 index 2 was never rebuilt
  ERROR link cycle 40105: sprayed eviction: block 4650 index 3 left rx_out in class 3, expected open (1)
  ERROR link cycle 40105: sprayed eviction: block 4650 index 4 left rx_out in class 3, expected open (1)
  BENCH FAIL link: watchdog after 60000 cycles

The run also prints 16 lines of wrong tags on rx_out for A3 and A4, which
the old order classes late, and four counter reads that differ. On the
same copy test=ordering fails at round 2 of the eviction order ("block
39d1 index 1 was never rebuilt") and stops on its watchdog before it
reaches eviction_solvable, and test=backpressure fails on the bench's
model of the new order. The other nine runs pass. All 12 pass on dd76b06
with the testbench of 90313e2.

The reference model (915a1e4) takes the same order, and its tests of the
case and of a link that swaps neighbouring fragments fail on the model of
release 1.4. The Murphi models of the RX tracker and of the RX bank
(e3bf87c) evict by the new order, and their covers show each tier
reached. No property of the Murphi models checks which block is chosen.

Seven hand mutants of dd76b06 were run against the testbench, each with
``make bench``. They are the following:

- two rows read at most one missing fragment;
- one row reads at most two;
- a block with no parity row always read as solvable;
- a new block never solvable;
- a new block always solvable;
- the flag not written when a fragment folds;
- the rows of the folding fragment not counted.

On the testbench of 3c85e7c the third survived every run. The fourth
round of eviction_solvable (90313e2) was written for it, and all seven
now fail the testbench, in test=ordering, test=backpressure or test=link.
The first three rounds (3c85e7c) were written in the same way for the
second and fourth mutants.

Run 33's sign-off run gave 99.6% of lines (1,057 of 1,061) and 98.7% of
branches (462 of 468), none of the points left out in the changed code,
and 30 of 30 mutants and 19 of 20 in control logic caught. The survivor
is the known operand-gate enable at rtl/fec_tx_encoder.sv:407 (design
review, section 4).

3. Run 32: the die over its goal
================================

Run 32 ended as follows (``make signoff`` at 1a3bb4f):

::

  FAIL  goals        9 of 10 items passed
        fail die_area_um2: 40059 (at most 40000)
  SIGNOFF FAIL iseran_fec (not signed off): 27 passed; failed: goals

Every other group passed, with setup +23.3 ps at SS, hold +3.8 ps at FF,
24.060 mW of full-load power, idle 12.6% and quarter load 30.3% of full
load. The outline follows the synthesized cell area at a fixed starting
utilization of 52%. The four counters of missing fragments that 3b061cb
read at each eviction added 254 cells (57,567 against 57,313 in run 31),
and the die grew by 86 um2 to 40,059 um2. The flag of dd76b06 takes their
place, and the synthesized netlist fell to 56,655 cells and 19,634 um2,
below release 1.4's 57,321 cells and 19,651 um2 from a synthesis of the
same flow. The die of run 33 is 222.939 x 179.151 um, 39,939 um2.

The die is not widened and the utilization is not raised to make room:
both are floorplan settings held since run 11.

4. Port-register skew
=====================

The first sign-off run of run 33 failed one item:

::

  FAIL  clocks       15 of 16 items passed, 769 s
        fail port_skew/func/SS/core_clk: 0.053371 ns (at most 0.05), u_tx_path.u_encoder.g_group[2].g_lane[7].operand_q[0]$_DFF_P_/CLK at 0.4047, mean 0.3514; 8 of 3104 port registers over
  SIGNOFF FAIL iseran_fec (not signed off): 27 passed; failed: clocks

The eight operand registers of TX lane 7 in group 2 capture tx_in and sit
behind their own operand gate. The tree hung that gate below a leaf buffer
of its own (``clkbuf_leaf_43_core_clk``, 58.8 ps at SS with the 73 ps input
slew of ``delaybuf_8_core_clk``), where the gate of lane 6 hangs directly
on ``delaybuf_8_core_clk``. Lane 7 therefore arrives 30 ps after lane 6.
The tree stage moves a gate one buffer up when its registers arrive more
than 15 ps after the mean with placement parasitics. This gate was under
that threshold at the tree stage and drifted past the limit after routing.
Run 31 had 39.6 ps on the same check.

The ECO stage (a9cdd4e) now takes the clock cells above each late port
register to SLVT, from the register up. A cell is swapped only while every
register below it arrives at least 20 ps after the mean, so that no
register near the mean moves. The swaps stop once the latest port register
is within 40 ps of the mean. On run 33's routed database:

::

  eco: 17 core_clk port registers over 40 ps after the mean at SS, latest 53.4 ps
  eco: clkbuf_leaf_43_core_clk to BUFx12_ASAP7_75t_SL over 8 registers, u_tx_path.u_encoder.g_group[2].g_lane[7].operand_q[0]$_DFF_P_/CLK at 35.3 ps after the mean
  eco: 11 port-register clock cells to SLVT, latest of those port registers 38.9 ps after the mean at SS

The eleven cells are the two lane buffers, the gate and the leaf buffer of
lane 7 in group 2, the same four of the parity-row gate of group 1, and
three buffers of the fold-address gate. A swap keeps every wire, so the
routed database and its extraction stand. The second sign-off run reads
39.1 ps on the same check, on lane 7 of group 3, which the step left
alone at 39.1 ps. The first run's other figures are the same as the
second's to within 0.1 ps and 0.03 mW.

5. Sign-off and project checks
==============================

The sign-off run of ``make signoff`` at a9cdd4e (``signoff run
signoff/iseran_fec.toml -D variant=base -j 9 --record --out
build/signoff/full``) on run 33's final database ended as follows:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  placement    4 of 4 items passed, 27 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  grid         7 of 7 items passed, 43 s
  PASS  equiv        6 of 6 items passed, 62 s
  PASS  design       14 of 14 items passed, 73 s
  PASS  crossings    4 of 4 items passed, 81 s
  PASS  macros       7 of 7 items passed, 98 s
  PASS  parasitics   3 of 3 items passed, 124 s
  PASS  electrical   13 of 13 items passed, 124 s
  PASS  slack        42 of 42 items passed, 126 s
  PASS  corners      11 of 11 items passed, 128 s
  PASS  lvs          7 of 7 items passed, 165 s
  PASS  bench        16 of 16 items passed, 227 s
  PASS  coverage     3 of 3 items passed, 279 s
  PASS  power        4 of 4 items passed, 330 s
  PASS  ir           2 of 2 items passed, 500 s
  PASS  routing      5 of 5 items passed, 516 s
  PASS  gatesim      24 of 24 items passed, 542 s
  PASS  rtl          7 of 7 items passed, 592 s
  PASS  drc          3 of 3 items passed, 685 s
  PASS  mutants      2 of 2 items passed, 712 s
  PASS  clocks       16 of 16 items passed, 740 s
  PASS  exceptions   3 of 3 items passed, 740 s
  PASS  sdc          21 of 21 items passed, 742 s
  PASS  constrained  19 of 19 items passed, 743 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS iseran_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote the block's rows of runs/signoff.csv (5a5882c). The
project's checks on the final netlist and database then passed, and
``make signoff`` exited 0:

::

  gated_flops 9462 of 9668 (97.9%)
  PASS gated_flops: at least 90%
  slvt_cells 1129 of 65573 (1.7%)
  PASS slvt_cells: at most 32%
  XPROP PASS: every control output known for 50 cycles after reset
  PASS scan_shift: 32 chains return the pattern after their listed lengths (309 at most)
  PASS chains: 32 chains over 9615 flops, lengths 291 to 309, one domain each
  spares: 49 islands, 637 cells (0.97% of 65573 placed), 80.7 um2, reach 20.9 um (_57012_)
  PASS spares: every island tied, open, unchained, kept in place and within 25.0 um of every logic cell
  port_clock_balance_ps -7.8
  PASS port_clock: cfg_clk balanced to core_clk, every port group reaches its registers
  PASS utilization: standard cells take 37.2% beside the SRAMs, at most 40.7%
  FIGURE power_idle_pct_of_full 12.5 (limit 15)
  FIGURE power_quarter_pct_of_full 30.2 (limit 40)
  FIGURE power_idle_std_cell_mw 3.002
  FIGURE power_quarter_std_cell_mw 7.250
  FIGURE power_workload_std_cell_mw 23.970
  PASS power: idle and quarter-load power within the specification's shares of full load

The routed database kept +5.5 ps of setup at SS and +0.09 ps of hold at FF
before the ECO stage. The stage swapped 11 clock cells for the port
registers (section 4), 17 cells for setup, 1 cell to LVT for hold under
its 1.0 ps margin and 1,641 SLVT cells to LVT for leakage, 1,666 cells in
all (``eco: 1666 cells changed flavour, no cell moved or changed its
footprint``). ``make hold-cells`` on the global-routed database counts
1,608 hold cells (1,372 at the tree stage, 236 at global route; 705 on
host_in, 445 on scan hops).

Figures of run 33 against run 31 (release 1.4):

===============================  ==============================  ======================  ====================
Figure                           Target                          Run 33                  Run 31 (1.4)
===============================  ==============================  ======================  ====================
setup slack at SS                not negative                    +25.1 ps                +18.9 ps
hold slack at FF, func           not negative                    +0.8 ps, one hold swap  +0.7 ps, no swap
hold slack at FF, shift          not negative                    +0.8 ps, one hold swap  +0.7 ps, no swap
hold cells                       (no limit)                      1,608                   1,621
full-load power, SS              (no limit)                      23.970 mW               24.220 mW
idle power                       at most 15% of full load        3.002 mW, 12.5%         3.134 mW, 12.9%
quarter-load power               at most 40% of full load        7.250 mW, 30.2%         7.440 mW, 30.7%
static drop, VSS                 3% (2.5% aim)                   1.24%, 7.8 mV           1.27%, 8.0 mV
static drop, VDD                 3% (2.5% aim)                   0.90%, 5.7 mV           0.78%, 4.9 mV
cells synthesized                                                56,647                  57,313
placed cells                                                     65,573                  66,213
standard-cell area                                               9,300.3 um2             9,322.7 um2
SLVT share                       at most 32%                     1.7% (1,129)            1.6% (1,046)
gated flops                      at least 90%                    97.9%                   97.9%
clock slew                       at most 60 ps                   35.6 ps                 31.8 ps
port skew                        at most 50 ps                   39.1 ps                 39.6 ps
cfg_clk against core_clk         within 15 ps                    -7.8 ps at SS           -7.4 ps at SS
die                              at most 40,000 um2              39,940 um2              39,973 um2
===============================  ==============================  ======================  ====================

Setup at SS is back above release 1.1's +20.2 ps, which releases 1.2 and
1.3 kept as a floor, and full-load power is under release 1.2's 24.120 mW.
The flag of the repair takes fewer cells than the logic that it replaces,
so the outline and the placement differ from run 31's throughout, and the
two figures moved with them. Their causes were not traced further. The
worst setup path at SS runs from ``u_rx_path.s0_tag[0]`` to the ID
register of RX context 3 (``u_rx_path.u_tracker.g_context[3].id_q[1]``),
+25.1 ps. The worst hold path at FF is +0.8 ps in both modes, from
``u_tx_path.u_tracker.beat_q[0]`` to ``u_tx_path.u_tracker.t0_beat[0]``.
The drop map is runs/drop_map_run33.png (``scripts/drop_map.py`` on
sign-off's ir folder), with the worst VSS point at (169, 49) in the east
column between the SRAM pairs, as in run 31, and the worst VDD point at
``delaybuf_8_core_clk`` (175, 67).

6. Metal-only ECO
=================

``make eco-metal NUM_CORES=3`` on run 33's final database took the first
candidate net with setup to spare near an island:

::

  islands                49 in the database, 49 with two free inverters
  net                    _16707_
  driver                 _53769_/Y (NOR2x1_ASAP7_75t_L)
  setup_ss_before_ps     463.8
  spares                 spare_16_inv_0 spare_16_inv_1
  touched_nets           _16707_ eco_metal_net_0 eco_metal_net_1 spare_16_high
  route_seconds          54
  route_violations       0
  untouched_nets         67611
  clearance_M2_rule      1.695 um meets 0.036 um (CTS_NDR_171) to wires under a rule
  clearance_M3_rule      0.463 um meets 0.036 um (CTS_NDR_126) to wires under a rule
  clearance_M4_rule      0.189 um meets 0.048 um (CTS_NDR_126) to wires under a rule
  setup_ss_after_ps      442.2

It took about 12 minutes, beside the project checks of ``make signoff``
and the hand-off. ``make signoff-eco SIGNOFF_JOBS=6
SIGNOFF_ECO_ARGS=--record`` from a second clone on the same build, beside
the hand-off, ended ``SIGNOFF PASS iseran_fec_eco: 29 passed`` in about 18
minutes, with frozen 4 of 4 (base layers, pins, outline and logic: 0
changes). Its rows of runs/signoff.csv were rewritten (427f175). An
earlier ``make eco-metal`` on the final database of the first sign-off,
before the port-register step, took the same net and routed it in 71 s.

7. Hand-off and release run
===========================

``make handoff NUM_CORES=6`` at 5a5882c wrote every view and read it back
in 18 min 32 s, and then failed on the notes check, as it should, since
the committed notes were release 1.4's:

::

  PASS handoff views
  readback iseran_fec.lef: class BLOCK, 222.939 x 179.151 um, 2945 signal and 2 supply pins, 12 obstructions
  readback supply VDD  M9  database  20  abstract  20  same
  readback supply VSS  M9  database  21  abstract  21  same
  PASS supply pins of iseran_fec.lef
  PASS compare: every port of the views within 2 ps optimistic and 10 ps pessimistic of the derated flat block
  FAIL notes: the notes name bcb600ff2cbfd4562d391b564afb6bfed7476d62, and 9 files besides the documents changed before the hand-off's 5a5882c87aa36bebc820ef8e6c61df5ecd337c0b: ...

``make handoff-notes`` then wrote the 12 tables (``PASS notes: 12 of 12
tables of doc/integration.rst written from the hand-off of commit
5a5882c``), committed with the hand-written figures of run 33 as 1ea7d98,
and ``make handoff-notes-check`` passes on it. The read-back gives
sign-off's worst slack within 0.8 ps at every corner in mode func and
equal in mode shift. ``make clock-crossings`` on the same build gives
+2.01 ps of hold at FF from cfg_clk to core_clk, on the load path from the
committed RX table to core copy 1, and +22.88 ps from core_clk to cfg_clk
(run 31: +0.72 and +12.80 ps).

The release run, ``signoff run signoff/iseran_fec.toml --release -j 8
--out build/signoff/release`` at 427f175 on the same build, ended as
follows in 18 min 2 s, beside CI:

::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS iseran_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``) passed on a clean clone of 427f175 with an empty HOME in
14 min 26 s (exit 0). The later commits change documents and runs/ only.

8. Stage times
==============

Run 33's ``make gds`` shared its first 15 minutes with one ``make ci`` at
3 threads and the testbench work at 2, and ran alone after that. The ECO
stage below is that of the first pass; the second, with the port-register
step, took 6 min 27 s, and the final report and the GDS 3 min 52 s.

=========================  ===========  ===========
Stage                      Elapsed      Peak memory
=========================  ===========  ===========
synthesis                  1 min 14 s   0.9 GB
floorplan                  1 min 36 s   2.1 GB
global placement           3 min 57 s   1.1 GB
detailed placement         4 min 13 s   1.1 GB
clock tree                 7 min 14 s   1.7 GB
global route               8 min 13 s   3.3 GB
detailed route             64 min 45 s  30.7 GB
ECO stage                  7 min 11 s
final report and GDS       4 min 1 s    2.7 GB
to GDS, in all             1 h 42 min
second make signoff        31 min
=========================  ===========  ===========

9. Not done
===========

- The tree stage's gate move, which works on placement parasitics with a
  15 ps threshold, was left as it is. The ECO stage mends the port
  registers that drift past 40 ps after routing instead, since a change
  of the tree stage needs a new route.
- The ECO stage made one hold swap under its 1.0 ps margin. Releases 1.2
  to 1.4 made none, and this is not a target of the specification.
- The moves of setup (+25.1 ps) and full-load power (23.970 mW) against
  run 31 were not traced to a cause beyond the smaller netlist.
- host_in keeps 705 hold cells (596 in run 31), with no fourth attempt.
- The Murphi models reach each tier of the eviction order, but no property
  checks which block is chosen. The reference model's link test replays
  the reported situation, not random traffic.
