.. ============================================================================
.. 20_release_1_4.rst : run 31, and release 1.4
.. ============================================================================

======================================================
Run 31: four RTL faults repaired, and release 1.4
======================================================

1. Runs
=======

Run 31 is the release run of 1.4. It is ``make gds NUM_CORES=12`` on a
clean checkout of 4b720dc with an empty build folder (flow variant
``base``, ``ECO=swap``), followed on the same checkout and build, once the
testbench and documents had landed, by ``make signoff NUM_CORES=12
SIGNOFF_JOBS=9 SIGNOFF_ARGS=--record`` at 3521664. The commits between the
two change no input of a flow stage (the testbench, the reference model,
the documents and the reason of one crossing entry), so ``make signoff``
kept every stage ("inputs unchanged") and ran sign-off and the project's
checks. Nothing was taken from an earlier run. The flow is run 29's
(record 19). Only the RTL changed (section 2).

The same build then gave the metal-only ECO and its sign-off (``make
eco-metal``, ``make signoff-eco``, section 5), the hand-off views (``make
handoff``) and the release run (section 6).

2. RTL faults and their tests
=============================

Four faults of release 1.3 are repaired in 4b720dc. Each of the first three
has a test in the testbench that fails on release 1.3's RTL (f9bdd90) and
passes on 4b720dc. The lines below come from the testbench of 285d07c run
on a copy of the tree with the RTL of f9bdd90.

Fault 1, table copies after a core reset. A core reset alone reloaded both
core copies from the committed table and made TX copy 0 current, so the far
end of a link solved blocks with a table other than the one that coded
them. The copies, the TX current copy and the RX copy last loaded now
outlast a core reset alone, and a pending load, or a commit written during
the reset, takes place during it. Only both resets together load the
default table. Tests in test=resets: ``reset_sending_end`` (the bench plays
the receiver and solves with the copy that flag 30 names),
``reset_receiving_end`` (the bench plays a sender that has not committed),
``reset_loads``, ``cfg_reset_pending`` and ``both_resets``. On release 1.3:

::

  ERROR resets cycle 272: core reset of the sending end: block 0681 index 1, solved with the far end's RX copy 0, differs from the data sent at byte 0
  ERROR resets cycle 945: core reset of the receiving end: block 0480 index 1 rebuilt with other bytes than were sent, from beat 0
  ERROR resets cycle 5333: STATUS 00000004, TX current copy should be 1

Each of the first two lines repeats for the other two blocks of its case
(3 of 3 wrong). The run stops at 200 errors before cfg_reset_pending and
both_resets, which were added for mutants of the repair and so cannot
fail on release 1.3 in the same way.

Fault 2, equal default timeouts. The parity of a block closed by the TX
timer reached the receiver in the cycle in which its RX block expired.
RX_TIMEOUT now resets to 0x1200, and the datasheet (section 4.4) states the
relation that software keeps. Test in test=link: ``timeout_defaults``, four
blocks at the reset timeouts with the parity 0, 150, 300 and 400 cycles
late. On release 1.3:

::

  ERROR link cycle 24750: default timeouts, parity 0 cycles late: block 0e80 index 1 was never rebuilt
  ERROR link cycle 24750: default timeouts, parity 150 cycles late: block 0e81 index 1 was never rebuilt
  ERROR link cycle 24750: default timeouts, parity 300 cycles late: block 0e82 index 1 was never rebuilt
  ERROR link cycle 24750: default timeouts, parity 400 cycles late: block 0e83 index 1 was never rebuilt

Fault 3, eviction of a block still arriving. The receiver evicted the
oldest open block even while a younger one had its parity and could
receive nothing more. Eviction now takes the oldest open block with all
its parity rows, then the oldest with P or Q, then the oldest. Tests:
``eviction_in_flight`` in test=link (the block order of the case, A2 and B2
lost) and ``eviction_tiers`` in test=ordering. On release 1.3:

::

  ERROR link cycle 48874: eviction with four blocks in flight: block 0ec1 index 2 rebuilt in cycle 28897, expected by cycle 28881
  ERROR link cycle 48874: eviction with four blocks in flight: block 0ec0 index 2 was never rebuilt
  ERROR ordering cycle 48374: eviction order: block 39c1 index 1 was never rebuilt

Fault 4, a reset asserted into the other domain. The outputs of the reset
synchronizers, which assert asynchronously, reached registers of the other
domain directly. Each domain now reads the other's reset through one flop
of its own clock (``core_in_reset_q`` on cfg_clk, ``cfg_running_q`` on
core_clk). No simulation fails before this repair, because the pins change
between clock edges and the faulty outcome needs endpoints to resolve one
edge differently. The reason of the reset entry under [[crossing]] now
names these flops.

The testbench's own model of the design follows the repaired behaviour
(6bfc6c4). On release 1.3 the runs registers and backpressure also fail,
on the RX_TIMEOUT reset value and on the eviction order. The reference
model (0574674, b49fd66) carries the same three rules: its new tests fail
on the model of f9bdd90 (3 of 3 rebuilt fragments wrong in each case of
fault 1, A2 never rebuilt in fault 3), and the Murphi model of the RX
tracker evicts by the new order with two covers that fail under the old
one. The model has no timers, so fault 2 has no model test.

``make function`` on the merged testbench gave 99.6% of lines (1,043 of
1,047) and 98.7% of branches (457 of 463), none of the points left out in
the changed code, and 30 of 30 mutants and 19 of 20 in control logic
caught. The survivor is the known operand-gate enable at
rtl/fec_tx_encoder.sv:407 (design review, section 4). Hand mutants of the
changed lines were tried as well. One is not caught: ``rows == 1`` in place
of ``rows != 2`` in ``parity_all``, which changes nothing, because rows 0
and 3 are uncoded and open no context.

3. Sign-off and project checks
==============================

The sign-off run of ``make signoff`` (``signoff run
signoff/iseran_fec.toml -D variant=base -j 9 --record --out
build/signoff/full``) on run 31's final database ended as follows:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 25 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  grid         7 of 7 items passed, 45 s
  PASS  crossings    4 of 4 items passed, 82 s
  PASS  design       14 of 14 items passed, 83 s
  PASS  macros       7 of 7 items passed, 87 s
  PASS  equiv        6 of 6 items passed, 105 s
  PASS  coverage     3 of 3 items passed, 107 s
  PASS  bench        16 of 16 items passed, 125 s
  PASS  parasitics   3 of 3 items passed, 139 s
  PASS  electrical   13 of 13 items passed, 140 s
  PASS  slack        42 of 42 items passed, 143 s
  PASS  corners      11 of 11 items passed, 147 s
  PASS  lvs          7 of 7 items passed, 204 s
  PASS  power        4 of 4 items passed, 303 s
  PASS  ir           2 of 2 items passed, 503 s
  PASS  routing      5 of 5 items passed, 513 s
  PASS  gatesim      24 of 24 items passed, 553 s
  PASS  rtl          7 of 7 items passed, 615 s
  PASS  drc          3 of 3 items passed, 752 s
  PASS  mutants      2 of 2 items passed, 773 s
  PASS  exceptions   3 of 3 items passed, 913 s
  PASS  clocks       16 of 16 items passed, 913 s
  PASS  sdc          21 of 21 items passed, 916 s
  PASS  constrained  19 of 19 items passed, 916 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS iseran_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote the block's rows of runs/signoff.csv (bcb600f). The
project's checks on the final netlist and database then passed, and
``make signoff`` exited 0:

::

  gated_flops 9458 of 9664 (97.9%)
  PASS gated_flops: at least 90%
  slvt_cells 1046 of 66213 (1.6%)
  PASS slvt_cells: at most 32%
  XPROP PASS: every control output known for 50 cycles after reset
  PASS scan_shift: 32 chains return the pattern after their listed lengths (310 at most)
  PASS chains: 32 chains over 9611 flops, lengths 290 to 310, one domain each
  spares: 49 islands, 637 cells (0.96% of 66213 placed), 80.7 um2, reach 20.6 um (_57300_)
  PASS spares: every island tied, open, unchained, kept in place and within 25.0 um of every logic cell
  port_clock_balance_ps -7.4
  PASS port_clock: cfg_clk balanced to core_clk, every port group reaches its registers
  PASS utilization: standard cells take 37.3% beside the SRAMs, at most 40.7%
  FIGURE power_idle_pct_of_full 12.9 (limit 15)
  FIGURE power_quarter_pct_of_full 30.7 (limit 40)
  FIGURE power_idle_std_cell_mw 3.134
  FIGURE power_quarter_std_cell_mw 7.440
  FIGURE power_workload_std_cell_mw 24.220
  PASS power: idle and quarter-load power within the specification's shares of full load

The RTL adds 100 cells to the synthesized netlist (57,313 against 57,213,
the latter from a synthesis of f9bdd90 on this machine), and the outline
follows the cell area at the same starting utilization, so the die grew
by 13 um2. The routed database missed setup at SS by 6.3 ps before the ECO
stage, on the enable of the TX parity SRAM ``u_tx_even_p`` (``ce_in``).
The stage swapped 10 cells for setup and 1,878 SLVT cells to LVT for
leakage, with no hold swap (``eco: 0 cells to the slower flavour for hold,
0 refused for setup``). ``make hold-cells`` on the global-routed database
counts 1,621 hold cells (1,430 at the tree stage, 191 at global route; 596
on host_in, 473 on scan inputs).

Figures of run 31 against run 29 (release 1.3):

===============================  ==============================  ====================  ====================
Figure                           Target                          Run 31                Run 29 (1.3)
===============================  ==============================  ====================  ====================
setup slack at SS                not negative                    +18.9 ps              +26.4 ps
hold slack at FF, func           not negative, no swap           +0.7 ps, no swap      +2.1 ps
hold slack at FF, shift          not negative, no swap           +0.7 ps, no swap      +2.1 ps
hold cells                       (no limit)                      1,621                 1,697
full-load power, SS              (no limit)                      24.220 mW             24.120 mW
idle power                       at most 15% of full load        3.134 mW, 12.9%       3.112 mW, 12.9%
quarter-load power               at most 40% of full load        7.440 mW, 30.7%       7.390 mW, 30.6%
static drop, VSS                 3% (2.5% aim)                   1.27%, 8.0 mV         1.31%, 8.2 mV
static drop, VDD                 3% (2.5% aim)                   0.78%, 4.9 mV         0.78%, 4.9 mV
cells synthesized                                                57,313                57,213
placed cells                                                     66,213                66,284
standard-cell area                                               9,322.7 um2           9,333.5 um2
SLVT share                       at most 32%                     1.6% (1,046)          1.5% (1,024)
gated flops                      at least 90%                    97.9%                 97.9%
clock slew                       at most 60 ps                   31.8 ps               26.6 ps
port skew                        sign-off's window               39.6 ps               45.0 ps
cfg_clk against core_clk         within 15 ps                    -7.4 ps at SS         -8.7 ps at SS
die                              at most 40,000 um2              39,973 um2            39,960 um2
===============================  ==============================  ====================  ====================

Setup at SS is 1.3 ps under release 1.1's +20.2 ps, which releases 1.2
and 1.3 kept as a floor. The three power loads rose together, by 0.7%,
0.7% and 0.4%, and release 1.2's 24.120 mW is exceeded by 0.100 mW. Neither
is a target of the specification, and their causes were not analysed
further than section 4. The hold cells fell by 76.

4. Worst paths
==============

The worst setup path at SS after the ECO stage runs from the port
``rx_in_tuser[15]`` to the RX input stage's ready flop
(``u_rx_path.ready``), +18.9 ps: the tag's block ID is compared with the
four context IDs in the cycle of its acceptance, to stall the input after
the first beat of a block that holds no context. It is a port path, within
the 450 ps budget of rx_in, and not a path that the repairs changed. The
worst hold path at FF is +0.7 ps in both modes. The drop map is
runs/drop_map_run31.png (``scripts/drop_map.py`` on sign-off's ir folder),
with the worst VSS point at (167, 49) in the east column between the SRAM
pairs, as in run 29.

5. Metal-only ECO
=================

``make eco-metal NUM_CORES=4`` on run 31's final database took the first
candidate net with setup to spare near an island, as on run 29's:

::

  islands                49 in the database, 49 with two free inverters
  net                    _32273_
  driver                 _73645_/Y (NAND2x1_ASAP7_75t_L)
  setup_ss_before_ps     116.7
  spares                 spare_33_inv_0 spare_33_inv_1
  touched_nets           _32273_ eco_metal_net_0 eco_metal_net_1 spare_33_high
  route_seconds          41
  route_violations       0
  untouched_nets         68242
  clearance_M2_rule      0.360 um meets 0.036 um (CTS_NDR_63) to wires under a rule
  clearance_M3_rule      0.390 um meets 0.036 um (CTS_NDR_63) to wires under a rule
  clearance_M4_rule      0.559 um meets 0.048 um (CTS_NDR_63) to wires under a rule
  setup_ss_after_ps      91.8

It took 6 min 28 s, beside the project checks of ``make signoff``. ``make
signoff-eco SIGNOFF_JOBS=6 SIGNOFF_ECO_ARGS=--record`` from a second clone
of bcb600f on the same build, beside the hand-off, ended ``SIGNOFF PASS
iseran_fec_eco: 29 passed`` in 24 min 36 s, with frozen 4 of 4 (base
layers, pins, outline and logic: 0 changes; 0 cells added, removed, resized
or moved; 4 nets rerouted). Its rows of runs/signoff.csv were rewritten
(97b821a).

6. Hand-off and release run
===========================

``make handoff NUM_CORES=6`` at bcb600f wrote every view and read it back
in 20 min 48 s, beside ``make signoff-eco``, and then failed on the notes
check, as it should, since the committed notes were release 1.3's:

::

  PASS handoff views
  readback iseran_fec.lef: class BLOCK, 223.031 x 179.225 um, 2945 signal and 2 supply pins, 12 obstructions
  readback supply VDD  M9  database  20  abstract  20  same
  readback supply VSS  M9  database  21  abstract  21  same
  PASS supply pins of iseran_fec.lef
  PASS compare: every port of the views within 2 ps optimistic and 10 ps pessimistic of the derated flat block
  FAIL notes: the notes name d9aab1b85c7e0e45ec0cc92f4c31dc86889e2a10, and 9 files besides the documents changed before the hand-off's bcb600ff2cbfd4562d391b564afb6bfed7476d62: ...

``make handoff-notes`` then wrote the 12 tables (``PASS notes: 12 of 12
tables of doc/integration.rst written from the hand-off of commit
bcb600f``), committed as 97b821a, and ``make handoff-notes-check`` passes
on it. The read-back gives sign-off's worst slack within 0.6 ps at every
corner in mode func and equal in mode shift. ``make clock-crossings`` on
the same build gives +0.72 ps of hold at FF from cfg_clk to core_clk, on
the load path from the committed RX table to core copy 1, which is the
block's worst hold path, and +12.80 ps from core_clk to cfg_clk (run 29:
+12.3 ps at least in both directions).

The release run, ``signoff run signoff/iseran_fec.toml --release -j 8
--out build/signoff/release`` at 97b821a on the same build, ended as
follows in 15 min 22 s, beside CI:

::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS iseran_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``) passed on a clean clone of 33cf921 with an empty HOME in
11 min 44 s (exit 0). The later commits change documents and runs/ only.

7. Stage times
==============

Run 31 ran alone on the machine through detailed route, apart from the
testbench and model work (at most 3 threads) and one ``make ci`` at 3
threads during detailed route.

=========================  ===========  ===========
Stage                      Elapsed      Peak memory
=========================  ===========  ===========
synthesis                  1 min 28 s   0.9 GB
floorplan                  0 min 52 s   0.8 GB
global placement           2 min 49 s   1.1 GB
detailed placement         2 min 4 s    1.2 GB
clock tree                 6 min 12 s   1.8 GB
global route               8 min 31 s   3.3 GB
detailed route             64 min 29 s  30.6 GB
final report               3 min 59 s   2.7 GB
to GDS, in all             1 h 44 min
sign-off and checks        23 min
=========================  ===========  ===========

8. Not done
===========

- The eviction order of ``rx_bank.m`` (Murphi) was left as the oldest open
  block, since that model has one parity row and checks the bank pipeline,
  not the choice.
- The full-load power rise and the lower setup margin were not traced to a
  cause.
- No strap was added to the grid: the column-end VSS straps of run 30 stay
  a trial (record 19, section 11).
