.. ============================================================================
.. 18_release_1_2.rst : runs 26 to 28, and release 1.2
.. ============================================================================

=========================================================
Runs 26 to 28: one clean make signoff, and release 1.2
=========================================================

1. Runs
=======

Run 28 is the release run of 1.2: ``make signoff NUM_CORES=12
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on a clean checkout of ee2aa11,
with an empty build folder (flow variant ``base``, ``ECO=swap``). Nothing
was taken from an earlier run. Its flow is run 24's (record 17) with four
changes: the SRAM pin clock buffers midway between a VDD and a VSS M9
strap (e6fec25), a minimum delay of -30 ps on the scan inputs in the flow
SDC (65961ae), and an ECO stage that works every routed database towards
22 ps of setup at SS and takes SLVT data cells with 40 ps to spare to LVT
for leakage (a3cdd41, ee2aa11; section 4). The same build then gave the
hand-off views (``make handoff``), the metal-only ECO and its sign-off
(``make eco-metal``, ``make signoff-eco``), the crossing and hold reports,
and the release run (section 10).

Two runs came before it in this work:

- Run 26, ``make signoff`` on a clean checkout of c1ebfe5, was killed in
  its third detailed-route iteration at 01:40, five minutes after run
  27's detailed route started beside it: the kernel stopped its router
  (30.5 GB resident) for want of memory. Two detailed routes do not fit
  in the machine's 48 GB, and after it one router ran at a time. Run 25
  (record 17) had ended the same way, beside the hand-off and CI.
- Run 27, the same command on a clean checkout of a3cdd41, built the block
  to GDS and ended SIGNOFF PASS (29 groups) with every project check
  passing. Its ECO stage, however, still began with the check of earlier
  releases, which copies a database that misses nowhere: it kept setup at
  SS at +11.9 ps and every SLVT cell, and full-load power came out at
  24.220 mW, 0.011 mW above what the release allows. ee2aa11 removes that
  early copy, and run 28 repeats run 27 with it.

Runs 27 and 28 are the same up to detailed route: their global-routed and
routed databases have the same checksums (5_1_grt.odb 4f746e5b11f9...,
5_route.odb eba3f37805e4...), since every stage runs at a fixed thread
count. ``make hold-cells`` and ``make hold-drift`` (sections 6 and 8) were
run on run 27's build while run 28 routed, and hold for run 28.

The stage times of run 28 against run 23 (release 1.1) follow. Run 28
shared the machine with run 27's sign-off run and own checks up to 03:15,
and with a trial of the ECO stage and ``make hold-drift`` on run 27's
build during its detailed route.

==============  ========  ==========  ==========  ===============================================
Stage           Ended     Took        Run 23      Result
==============  ========  ==========  ==========  ===============================================
netlist, synth  02:52     1 min       1 min       57,213 cells (sign-off's count)
floorplan       02:54     2 min       1 min
global place    02:57     3 min       2 min       chains stitched, 49 spare islands placed
place           03:01     4 min       3 min
clock tree      03:08     7 min       5 min       1,527 hold cells
global route    03:15     7 min       6 min       overflow 0 (usage 33.62%), 170 hold cells
detailed route  04:25     70 min      51 min      0 violations after the 7th iteration
                                                  (11,019 after the first)
ECO stage       04:33     8 min       1 min       5 setup swaps (+11.93 to +26.43 ps), 1,816
                                                  leakage swaps, no hold swap
final, GDS      04:38     5 min       4 min       66,284 cells and 8 SRAMs
sign-off run    04:54     16 min      14 min      SIGNOFF PASS, section 2
own checks      05:03     9 min       8 min       all pass, section 2
==============  ========  ==========  ==========  ===============================================

The run started at 02:51. The flow took 1 h 47 min from the checkout to
GDS, and the whole ``make signoff`` 2 h 12 min 36 s (7,956 s, exit 0),
against 1 h 37 min for run 23. Run 27, with the same stages up to detailed
route, took 64 min of detailed route beside less work.

2. Sign-off and project checks
==============================

The sign-off run of ``make signoff`` (``signoff run
signoff/iseran_fec.toml -D variant=base -j 12 --record --out
build/signoff/full``) on run 28's final database ended as follows:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 32 s
  PASS  size         2 of 2 items passed, 36 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  grid         7 of 7 items passed, 57 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  macros       7 of 7 items passed, 78 s
  PASS  bench        16 of 16 items passed, 82 s
  PASS  equiv        6 of 6 items passed, 83 s
  PASS  crossings    4 of 4 items passed, 90 s
  PASS  coverage     3 of 3 items passed, 115 s
  PASS  parasitics   3 of 3 items passed, 146 s
  PASS  electrical   13 of 13 items passed, 147 s
  PASS  slack        42 of 42 items passed, 148 s
  PASS  corners      11 of 11 items passed, 148 s
  PASS  lvs          7 of 7 items passed, 209 s
  PASS  power        4 of 4 items passed, 408 s
  PASS  gatesim      24 of 24 items passed, 494 s
  PASS  routing      5 of 5 items passed, 522 s
  PASS  ir           2 of 2 items passed, 641 s
  PASS  drc          3 of 3 items passed, 690 s
  PASS  mutants      2 of 2 items passed, 698 s
  PASS  rtl          7 of 7 items passed, 714 s
  PASS  exceptions   3 of 3 items passed, 970 s
  PASS  clocks       16 of 16 items passed, 970 s
  PASS  sdc          21 of 21 items passed, 972 s
  PASS  constrained  19 of 19 items passed, 973 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS iseran_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote the block's rows of runs/signoff.csv (committed as
576dd9e). The project's checks on the final netlist and database then
passed:

::

  gated_flops 9458 of 9662 (97.9%)
  PASS gated_flops: at least 90%
  slvt_cells 1024 of 66284 (1.5%)
  PASS slvt_cells: at most 32%
  XPROP PASS: every control output known for 50 cycles after reset
  PASS scan_shift: 32 chains return the pattern after their listed lengths (309 at most)
  PASS chains: 32 chains over 9609 flops, lengths 292 to 309, one domain each
  spares: 49 islands, 637 cells (0.96% of 66284 placed), 80.7 um2, reach 20.5 um (_65181_)
  PASS spares: every island tied, open, unchained, kept in place and within 25.0 um of every logic cell
  port_clock_balance_ps -8.7
  PASS port_clock: cfg_clk balanced to core_clk, every port group reaches its registers
  PASS utilization: standard cells take 37.3% beside the SRAMs, at most 40.7%
  FIGURE power_idle_pct_of_full 12.9 (limit 15)
  FIGURE power_quarter_pct_of_full 30.6 (limit 40)
  FIGURE power_idle_std_cell_mw 3.112
  FIGURE power_quarter_std_cell_mw 7.390
  FIGURE power_workload_std_cell_mw 24.120
  PASS power: idle and quarter-load power within the specification's shares of full load

Full-load standard-cell power is 24.120 mW, 0.080 mW under release 1.1's
24.200 mW; the release allows 24.209 mW, 1.1's figure and the spares'
own leakage of 0.009 mW (run 24's figure; the spares are the same cells
in the same places). Sign-off's leakage at SS fell from 2.067 mW in run
24 to 1.980 mW with the leakage swaps. The gated share counts the 49
spare flops, which are ungated; the SLVT share counts the spare cells,
which are LVT.

Figures of run 28 against run 23 (release 1.1):

===============================  ==============================  ====================  ====================
Figure                           Target                          Run 28                Run 23 (1.1)
===============================  ==============================  ====================  ====================
setup slack at SS                not negative, 1.1's kept        +26.4 ps              +20.2 ps
hold slack at FF, func           not negative, no swap           +2.1 ps, no swap      +1.4 ps
hold slack at FF, shift          not negative, no swap           +2.1 ps, no swap      +1.4 ps
hold cells                       at most 1,876                   1,697                 1,876
full-load power, SS              at most 24.209 mW               24.120 mW             24.200 mW
idle power                       at most 15% of full load        3.112 mW, 12.9%       3.189 mW, 13.2%
quarter-load power               at most 40% of full load        7.390 mW, 30.6%       7.480 mW, 30.9%
static drop, VSS                 at most 2.5% (3% limit)         2.59%, 16.3 mV        2.92%, 18.4 mV
static drop, VDD                 at most 2.5% (3% limit)         2.07%, 13.0 mV        2.35%, 14.8 mV
placed cells                                                     66,284                65,836
standard-cell area                                               9,333.5 um2           9,267.7 um2
SLVT share                       at most 32%                     1.5% (1,024)          4.3% (2,838)
gated flops                      at least 90%                    97.9%                 98.4%
clock slew                       at most 60 ps                   26.6 ps               25.7 ps
port skew                                                        45.0 ps               47.0 ps
cfg_clk against core_clk         within 15 ps                    -8.7 ps at SS         -7.7 ps at SS
die                              unchanged                       39,960 um2            39,960 um2
===============================  ==============================  ====================  ====================

The placed cells and the area include the 637 spare cells (80.7 um2).
Placed cells rose by 448 with them, so the block's own cells fell by 189.

Worst paths of each mode at SS and FF (sign-off's timing, sta.tsv):

=====  ======  ========  ===========  ==========================================================================
Mode   Corner  Check     Slack        Path
=====  ======  ========  ===========  ==========================================================================
func   SS      setup     +26.4 ps     tx_in_tuser[18] to u_tx_path.u_encoder.g_group[3].coef_entry0_q[2]
func   SS      hold      +5.4 ps      tx_in_tdata[206] to u_tx_path.u_encoder.g_group[3].g_lane[1].operand_q[6]
func   FF      setup     +238.0 ps    rx_in_tvalid to u_rx_path.ready
func   FF      hold      +2.1 ps      u_host_pipe.g_group[2].second_strb[0] to
                                      u_host_pipe.g_group[3].first_data[60] SI (a scan hop)
shift  SS      setup     +1,992.5 ps  tx_in_tuser[18] to u_tx_path.u_encoder.g_group[1].coef_entry0_q[4]
shift  SS      hold      +15.5 ps     scan_in[0] to u_regs.g_direction[1].g_shadow[3].shadow_word[10] SI
shift  FF      setup     +2,211.2 ps  tx_in_tuser[18] to u_tx_path.u_encoder.g_group[1].coef_entry0_q[4]
shift  FF      hold      +2.1 ps      the func FF hold path; scan_in[0] has +5.8 ps
=====  ======  ========  ===========  ==========================================================================

The scan input that missed in run 24 (-0.41 ps) keeps +5.8 ps at FF in
mode shift with the flow SDC's -30 ps. The TX tracker's path into
``u_tx_even_q``'s address, run 24's and run 27's worst, is no longer among
the worst after the ECO stage's five swaps.

3. Spare cells
==============

``make check-spares`` on run 28's final database (hand-off report
iseran_fec_spares.rpt):

=========================  ================================================================
Figure                     Run 28
=========================  ================================================================
islands                    49 (42 on the lattice, 7 added for reach)
cells                      637, 0.96% of 66,284 placed
area                       80.7 um2
kinds, each island         TIEHIx1, TIELOx1, 2 INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1,
                           OAI21x1, 2 XOR2x2, SDFHx1 (scan flop), ICGx2 (clock gate)
reach                      20.5 um at most (_65181_), limit 25 um
=========================  ================================================================

The picture runs/layout_spares.png (``make picture-spares``) marks the
islands on run 28's final database, and runs/layout_units.png (``make
picture-units``) shows the same database by unit.

4. ECO stage: setup target and leakage
======================================

Run 24's setup at SS fell to +1.31 ps, against +20.2 ps in release 1.1,
on the path from ``u_tx_path.u_tracker.lookup_tag_q`` into the address of
``u_tx_even_q`` and ``u_tx_even_p``. Both builds have the same cells on
that path, and the data reached ``addr_in[1]`` 18.0 ps later in run 24
(1,204.3 against 1,186.3 ps, at SS with sign-off's parasitics): the other
stages differ by a few picoseconds each and cancel, and the second address
buffer (place8818, BUFx5) took 104.4 ps against 86.4 ps. Its input net,
94 um from place8819 up the channel between the two SRAMs, was routed on
M7 in release 1.1 (85.6 um) and on M5 in run 24 (94.1 um). The flow
repairs to 10 ps of setup (``SETUP_SLACK_MARGIN``), from estimated wires,
so a layer choice of the detailed router that costs 10 to 20 ps leaves a
path near zero. The SRAM clock at that pin came within 3.5 ps of release
1.1's; the clocks were not the cause.

The ECO stage (flow/eco_swap.tcl) now runs on every routed database
(``ECO=swap``, the default) and, after its cfg_clk balance swaps:

- takes the paths under 22 ps of setup at SS to the faster flavour
  (``repair_timing -sequence vt_swap -setup_margin 22``,
  ``ECO_SETUP_TARGET``);
- gives hold misses the slower flavour, as before;
- takes every SLVT data cell whose paths at SS keep 40 ps with the slower
  flavour to LVT (``ECO_RECOVER_FLOOR``). Clock-network cells, flops,
  spares and the cfg_clk balance row are left alone. The swaps go in one
  batch, of cells with 60 ps, and each round then gives the faster flavour
  back to every swapped cell on a path left under 40 ps; one swap at a
  time took about a second of retiming each;
- times each mode SDC at each corner as sign-off times it, in a session
  of its own, before the swaps, after the setup and hold swaps and after
  the leakage swaps, and undoes all the leakage swaps if they lose a
  figure (a new miss, a higher limit count, setup below the lower of its
  value before them and 22 ps).

The same script was first tried on run 24's and run 27's routed databases
in a work folder of its own, at 3 threads:

=====================  =====================  =====================  ===========================
Routed database        Setup at SS, before    After setup swaps      Leakage swaps
=====================  =====================  =====================  ===========================
run 24                 +1.31 ps               +25.89 ps (26 swaps)   1,863 of 2,546; +26.50 ps
run 27 (= run 28)      +11.93 ps              +26.43 ps (5 swaps)    1,816 of 2,529; +26.43 ps
=====================  =====================  =====================  ===========================

No other sign-off figure of either database moved, and no leakage swap
was given back. On run 24's database hold at FF in mode shift stayed at
-0.41 ps, since that path has no SLVT cell; run 24's flow SDC was the one
before 65961ae. Run 28's own ECO stage gave the figures of the last row,
in 4 minutes at 12 threads:

::

    eco before  setup_func_SS   11.93
    eco before  hold_func_FF    2.11
    eco before  hold_shift_FF   2.11
    eco: 5 swaps applied to the routed database, written as 5_4_eco_trial.odb
    eco: hold round 1 swapped 0 cells to LVT
    eco: leakage round 1, 1816 cells in LVT, 0 back to SLVT
    eco: 1816 of 2529 SLVT cells to LVT for leakage, 0 given back for setup under 40.0 ps
    eco recovery setup_func_SS   26.43
    eco recovery hold_func_FF    2.11
    eco recovery hold_shift_FF   2.11
    eco: 1821 cells changed flavour, no cell moved or changed its footprint
    eco: after the swaps, every sign-off corner is met

The five setup swaps are place11125, place11126,
``u_tx_path.u_tracker.lookup_tag_q[4]``, _49519_ and _92976_, all on the
tracker's lookup path. Hold at FF was +2.11 ps in both modes before any
swap, and the stage made no hold swap.

5. Static drop
==============

Sign-off's ir check on run 28's final database:

::

    drop/VDD  2.071 % (at most 3), 13 mV at sram_clock_buffer_0 (39.15, 175.23)
    drop/VSS  2.5868 % (at most 3), 16.3 mV at sram_clock_buffer_4 (168.75, 175.5)

The drop map is runs/drop_map_run28.png (``scripts/drop_map.py`` on
sign-off's ir folder, both rails on one scale up to the 3% limit). The
second fix (e6fec25) placed the eight SRAM pin clock buffers midway
between a VDD and a VSS M9 strap, 2.7 um from each, as intended. It took
the VSS peak from 18.2 mV (run 24, first fix) to 16.3 mV and VDD from
14.7 to 13.0 mV, short of the 2.5% target (15.75 mV).

The map shows why. The drop is not the buffers' own. Along the rail of
sram_clock_buffer_4 (y = 175.5 um), across the 21 um column between the
north-east SRAM pair, VSS reads 12.2 mV at the column's one VSS strap
(x = 176.85 um) and rises to 16.3 mV at the west end, where the buffer
sits, and to 16.2 mV at the east end, where no buffer sits, each 10 um
from that strap. The north part of the column (y above 140 um) reads 9.9
mV on average, its middle part 2.6 mV and the middle band 1.5 mV.
Reading the grid on the final database showed two causes:

- Sign-off feeds each rail from the block's M9 pins, and 6 of the 21
  VSS straps and 8 of the 20 VDD straps have no pin. They are the straps
  built with the rails (flow/pdn.tcl, the ``rails`` grid, which carries
  the M2 to M9 stacks): the mesh grid, which alone has ``-pins {M9}``,
  adds straps only where the rails grid has none, over the SRAMs. The
  straps without a pin are those over the two columns between the SRAM
  pairs (VSS at x = 36.45, 47.25 and 176.85 um; VDD at 41.85, 52.65,
  171.45 and 182.25 um) and over the middle of the block (VSS 101.25 to
  122.85, VDD 95.85 to 128.25 um). A column's strap is fed only through
  the M8 mesh from the pinned straps beside it, and sits at 12.2 mV itself.
- The pinned straps beside the east column (x = 166.05 and 187.65 um)
  fall just outside its rows, over the SRAM halos, so each rail of the
  column meets one strap of each net, in its middle, and its ends lie
  10 um from it.

The static drop is therefore still open against the 2.5% target, with
2.59% (run 28) as its best figure, after two attempts that moved the
buffers. A third attempt would give every M9 strap a pin (the rails grid
with ``-pins {M9}``, or pins added by odb after pdngen), which adds 14
supply pins to the block's LEF where the NIC's bumps reach them, and
would move the mesh offset so that each column's rails meet a strap of
each net near both ends. Both change the grid and the pins, need a clean
run and a new hand-off, and were not made in this work.

6. Hold
=======

``make hold-cells`` on run 27's global-routed database, which is run
28's (section 1):

====================  ===============  ================  ===============
Class                 Run 28, tree     Run 28, total     Run 23, total
====================  ===============  ================  ===============
scan, to SI           368              417               427
host_in               576              644               719
internal              516              552               642
axil                  65               65                65
rx_in, tx_in, tready  2                19                23
total                 1,527            1,697             1,876
====================  ===============  ================  ===============

The scan hops: 8,422 within one leaf group (no hold cell), 1,155 between
groups (385 cells) and 32 from a port (32 cells). host_in was not given
the fourth attempt (an early tap for its stage-1 gates); the class fell
from 719 to 644 with global route's clock estimate alone. Hold at FF is
+2.1 ps in both modes in the ECO stage's first timing, before any swap,
and the stage made no hold swap.

7. Crossings
============

``make clock-crossings`` on run 28's final database and SPEF times the
paths between core_clk and cfg_clk apart from the others, in each
direction and mode, at SS and FF:

=====  ======  =====================  ===========  ===========  =====================================================
Mode   Corner  Direction              Setup        Hold         Worst hold path
=====  ======  =====================  ===========  ===========  =====================================================
func   SS      core_clk to cfg_clk    +152.7 ps    +27.7 ps     u_regs.g_counter[13].count[16] to u_regs.axil_rdata[16]
func   SS      cfg_clk to core_clk    +229.3 ps    +51.2 ps     u_regs.g_direction[1].committed_q[85] to
                                                                u_regs.rx_coef_copy1[85]
func   FF      core_clk to cfg_clk    +538.9 ps    +18.0 ps     as at SS
func   FF      cfg_clk to core_clk    +588.9 ps    +12.3 ps     as at SS
shift  SS      core_clk to cfg_clk    +9,222.6 ps  +27.7 ps     as in func
shift  SS      cfg_clk to core_clk    +9,325.8 ps  +51.2 ps     as in func
shift  FF      core_clk to cfg_clk    +9,578.8 ps  +18.0 ps     as in func
shift  FF      cfg_clk to core_clk    +9,645.6 ps  +12.3 ps     as in func
=====  ======  =====================  ===========  ===========  =====================================================

The core_clk to cfg_clk direction covers 49 endpoints in mode func and 48
in mode shift, the other direction 482. Every crossing keeps at least
12.3 ps of hold at FF (run 24: 10.26 and 10.65 ps).

8. Hold drift
=============

``make hold-drift`` on run 27's tree-stage, global-routed and routed
databases, which are run 28's, gives how the hold slack at FF of every
endpoint within 25 ps moves between the stages, in ps:

::

    step                   class           count  median      1%    0.2%   worst
    tree to global route   scan, to SI      8006     0.3    -1.2    -2.6   -10.2
    tree to global route   internal         1666     0.3    -4.7    -5.6    -6.3
    tree to global route   host_in           251    -1.6    -8.4    -9.9    -9.9
    tree to global route   all             10044     0.3    -3.9    -6.6   -13.0
    global route to route  scan, to SI      7941    -0.3    -2.5    -8.1   -27.7
    global route to route  internal         1722    -0.4    -5.6    -8.4   -13.6
    global route to route  host_in           292     0.6    -7.0    -7.5    -7.5
    global route to route  rx_in             259     7.1    -8.6   -12.9   -12.9
    global route to route  tx_in             233     5.5    -6.8   -10.0   -10.0
    global route to route  all             10524    -0.3    -4.5    -8.5   -27.7
    tree to route          all             10044    -0.1    -5.3    -9.3   -26.6

The smaller classes are left out here. As in run 24, the median moves
by less than a picosecond at each step, and the worst moves are scan
port wires and hops, which the repair's 10 ps margin and the flow SDC's
-30 ps on the scan inputs cover. The first run of ``make hold-drift`` on
run 27's build stopped, since it read the ECO check's extraction, which
the swap stage does not write; it now reads the swap stage's
(scripts/Makefile.inc, 64d9e17).

9. Metal-only ECO on the release database
=========================================

``make eco-metal`` on run 28's final database, with the net chosen by
the script (the first data net near an island with 100 ps of setup at
SS), from a checkout of 64d9e17 beside the sign-off run:

::

    make eco-metal NUM_CORES=4 FLOW_WORK=<run 28's flow folder>
    make signoff-eco SIGNOFF_JOBS=6 SIGNOFF_ECO_ARGS="--record -D flow=<run 28's flow folder>"

=======================  ==========================================================
Item                     Run 28, variant eco_metal
=======================  ==========================================================
net                      _46739_ (_93012_/Y, NAND2x1, to _93020_/A3)
spares                   spare_32_inv_0, spare_32_inv_1 (island 32), in the net's
                         own box
nets rerouted            _46739_, eco_metal_net_0, eco_metal_net_1, spare_32_high
untouched nets           68,334, wiring unchanged (DEF comparison)
routing                  67 s, 0 violations, 0 markers on the touched nets; the
                         whole make eco-metal 8 min 21 s
estimate, setup at SS    139.6 ps before, 113.7 ps after (the net)
estimate, hold at FF     106.8 ps before, 116.2 ps after (the net)
=======================  ==========================================================

``make signoff-eco`` (signoff/iseran_fec_eco.toml: the locked limits and
a ``[frozen]`` table whose start is run 28's final database, keeping
base_layers, pins, outline and logic) ended SIGNOFF PASS in 20 min 51 s
at 6 jobs, beside the hand-off:

::

    PASS  frozen       4 of 4 items passed, 142 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iseran_fec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures: base_layers, pins, outline and logic with 0 changes,
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 4. The block's worst slacks are those of the base (setup
+26.4 ps at SS, hold +2.1 ps at FF), since the ECO's net keeps over 100 ps.
``--record`` rewrote the configuration's rows of runs/signoff.csv from
this run (d0ef6ae). The spares used are named by the ECO's own report;
the configuration needed no ``except`` entry for them, since
``base_layers`` keeps every cell, the spares included, where it was.

The buffer ECO (``ECO=1``, flow/eco.tcl) is still not usable: it
reroutes the whole block, and its first detailed-route iteration did not
finish (runs/11_closure.rst). The held-net route of flow/eco_metal.tcl
has not been tried with it.

10. Hand-off and release run
============================

``make handoff NUM_CORES=6`` on run 28's build, from a checkout of
576dd9e (ee2aa11 with runs/signoff.csv from run 28 and documents), took
24 min 25 s beside the metal-only ECO's sign-off run. Every view was
written and read back (``PASS handoff views``); the read-back of the SPEF
with the functional SDC gave setup +26.3 ps at SS and hold +2.1 ps at FF,
and with the shift SDC +1,992.5 ps and +2.1 ps, as sign-off. Power and
the gated share passed (24.120 mW at full load, 12.9% idle, 30.6% quarter
load; 97.9% gated), both compares passed with every port of the twelve
views within 0.1 ps of the derated flat block:

::

    PASS compare: every port of the views within 2 ps optimistic and 10 ps pessimistic of the derated flat block

and the spare-cell and static-drop reports were written
(iseran_fec_spares.rpt, iseran_fec_ir.rpt: VDD 13.05 mV, 2.071%; VSS
16.30 mV, 2.5868%). The last step then failed, as it should, since the
committed notes named run 24's hand-off:

::

    FAIL notes: the notes name e6fec25f39e207bece9d17d416af1706a161bc09, and 7 files besides the documents changed before the hand-off's 576dd9ead9402a2593da5aa2049ae6ee96da4c0e: Makefile flow/Makefile.inc flow/eco_metal.tcl flow/eco_swap.tcl flow/layout_picture.tcl

``make handoff-notes`` wrote the eleven tables from this hand-off, the
hand-written figures of the notes were brought to run 28 (supply pins,
hold inside the block, the read-back in both modes, the scan chains), and
``make handoff-notes-check`` then passed, on the checkout of 576dd9e and
again on 528d87c, where the notes are committed:

::

    PASS notes: 11 generated tables of doc/integration.rst equal the hand-off of commit 576dd9e

runs/handoff_power.txt and runs/handoff_gated.txt are ``make
handoff-excerpts`` of this hand-off.

``signoff run signoff/iseran_fec.toml --release -j 8 --out
build/signoff/release`` on a checkout of 576dd9e, on the same build, beside
the hand-off, ended as follows in 20 min 59 s:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS iseran_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its other groups passed as in section 2.

11. Next
========

- Static drop: give every M9 strap a pin, so that the NIC's bumps feed the
  straps over the standard-cell rows, and move the mesh so that each
  column's rails meet a strap of each net near both ends; judge it with
  sign-off's ir check on a routed run and a new hand-off, since it
  changes the block's pins.
- host_in: the fourth attempt, the stage-1 gates on an early tap of their
  own, judged at the tree stage against its 644 hold cells.
- The ECO stage's leakage swaps keep 40 ps at SS in the flow's own timing;
  a floor set from the sign-off sessions' spread (about 1 ps here) could
  take more of the 713 SLVT data cells that stayed.
- The buffer ECO with the held-net route of flow/eco_metal.tcl.
