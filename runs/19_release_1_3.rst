.. ============================================================================
.. 19_release_1_3.rst : run 29, and release 1.3
.. ============================================================================

====================================================
Run 29: supply pins on every strap, and release 1.3
====================================================

1. Runs
=======

Run 29 is the release run of 1.3: ``make signoff NUM_CORES=12
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on a clean checkout of 8d34518,
with an empty build folder (flow variant ``base``, ``ECO=swap``). Nothing
was taken from an earlier run. Its flow is run 28's (record 18) with one
change to the layout. Every M9 strap of both supply nets is a pin in the
floorplan database (flow/supply_pins.tcl, feec690), where release 1.2
pinned only the mesh grid's straps over the SRAMs. The grid's shapes are
unchanged. The buffer ECO (``ECO=1``) is out of the flow (ed0db96,
section 8), which changes no input of the default stage.

The pins left the placement and the routing as they were. The 66,117
instances of run 29's 3_place.odb stand where run 28's stand, the logs
of global route differ only in the router's count of M9 shapes (8,854
against 8,840), and detailed route went through the same violation
counts (11,019 at the end of the first iteration, 0 after the seventh). Every
timing, power, cell and area figure of run 29 equals run 28's, the die is
the same, and the 2,945 signal pins of the final DEF are run 28's, shape
for shape. Only the supply pins and the static drop moved.

The same build then gave the metal-only ECO and its sign-off (``make
eco-metal``, ``make signoff-eco``, section 5), the hand-off views (``make
handoff``) and the release run (section 10), from a checkout of d9aab1b
and later commits that change no flow input.

2. Sign-off and project checks
==============================

The sign-off run of ``make signoff`` (``signoff run
signoff/iseran_fec.toml -D variant=base -j 12 --record --out
build/signoff/full``) on run 29's final database ended as follows:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 26 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 30 s
  PASS  grid         7 of 7 items passed, 44 s
  PASS  macros       7 of 7 items passed, 58 s
  PASS  crossings    4 of 4 items passed, 63 s
  PASS  bench        16 of 16 items passed, 64 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  coverage     3 of 3 items passed, 74 s
  PASS  equiv        6 of 6 items passed, 79 s
  PASS  parasitics   3 of 3 items passed, 124 s
  PASS  electrical   13 of 13 items passed, 125 s
  PASS  slack        42 of 42 items passed, 128 s
  PASS  corners      11 of 11 items passed, 131 s
  PASS  lvs          7 of 7 items passed, 182 s
  PASS  power        4 of 4 items passed, 273 s
  PASS  routing      5 of 5 items passed, 412 s
  PASS  gatesim      24 of 24 items passed, 428 s
  PASS  ir           2 of 2 items passed, 446 s
  PASS  rtl          7 of 7 items passed, 536 s
  PASS  drc          3 of 3 items passed, 605 s
  PASS  mutants      2 of 2 items passed, 618 s
  PASS  exceptions   3 of 3 items passed, 949 s
  PASS  clocks       16 of 16 items passed, 949 s
  PASS  sdc          21 of 21 items passed, 953 s
  PASS  constrained  19 of 19 items passed, 953 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS iseran_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote the block's rows of runs/signoff.csv, and the file
came out byte for byte as run 28 left it: the recorded figures do not
include the drop. The project's checks on the final netlist and database
then passed, and ``make signoff`` exited 0 after 2 h 22 min:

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

The ECO stage made the same 1,821 swaps as run 28's, with no hold swap
(``eco: 0 cells to the slower flavour for hold, 0 refused for setup``),
and ``make hold-cells`` on the global-routed database counts 1,697 hold
cells (1,527 at the tree stage, 170 at global route; 644 on host_in, 417
on scan hops).

Figures of run 29 against run 28 (release 1.2):

===============================  ==============================  ====================  ====================
Figure                           Target                          Run 29                Run 28 (1.2)
===============================  ==============================  ====================  ====================
setup slack at SS                not negative                    +26.4 ps              same
hold slack at FF, func           not negative, no swap           +2.1 ps, no swap      same
hold slack at FF, shift          not negative, no swap           +2.1 ps, no swap      same
hold cells                       at most 1,697                   1,697                 same
full-load power, SS              at most 24.120 mW               24.120 mW             same
idle power                       at most 15% of full load        3.112 mW, 12.9%       same
quarter-load power               at most 40% of full load        7.390 mW, 30.6%       same
static drop, VSS                 at most 2.5% (3% limit)         1.31%, 8.2 mV         2.59%, 16.3 mV
static drop, VDD                 at most 2.5% (3% limit)         0.78%, 4.9 mV         2.07%, 13.0 mV
supply pin shapes, M9            every strap                     20 VDD, 21 VSS        12 VDD, 15 VSS
placed cells                                                     66,284                same
standard-cell area                                               9,333.5 um2           same
SLVT share                       at most 32%                     1.5% (1,024)          same
gated flops                      at least 90%                    97.9%                 same
clock slew                       at most 60 ps                   26.6 ps               same
cfg_clk against core_clk         within 15 ps                    -8.7 ps at SS         same
die                              unchanged                       39,960 um2            same
===============================  ==============================  ====================  ====================

3. Supply pins
==============

flow/supply_pins.tcl runs after pdngen (``POST_PDN_TCL``) and makes one
pin of each supply net from every M9 shape of its grid, leaving out a
rails-grid strap that lies inside a mesh strap. pdngen's own ``-pins``
option on the rails grid was tried first, on a floorplan of its own: it
also stretched the rails grid's M9 straps to the core edge and laid them
over the mesh's, a grid change that was not wanted, so the pins are taken
from the grid as built. M8 gets no pin. The abstract obstructs it over
the whole outline, as M1 to M7, and the NIC joins the block on M9 only,
because the block's drop figure feeds each rail over its M9 pins alone
and the M8 mesh already meets every M9 strap through the block's own
vias.

The supply pins of run 29's final database, by net and layer, in each
form of the block:

==========  =========================  ===========================  =====================
Form        VDD                        VSS                          Source
==========  =========================  ===========================  =====================
database    20 shapes on M9            21 shapes on M9              6_final.odb
DEF         20 rectangles on M9        21 rectangles on M9          6_final.def, PINS
GDS         20 shapes on M9 pin layer  21 shapes on M9 pin layer    6_final.gds, 90/251
abstract    20 shapes on M9            21 shapes on M9              iseran_fec.lef
==========  =========================  ===========================  =====================

The GDS's pin shapes carry no net, and the 41 of them stand at the x of
the database's 41 pin shapes, VSS and VDD by turns every 5.4 um across the
block; run 28's GDS has 27 and its database 12 and 15.
``make handoff-supply-pins`` (flow/handoff_supply_pins.tcl, part of the
hand-off's read-back) compares the abstract's pin shapes with the
database's, net by net and layer by layer, and checks that every supply
shape of the database lies inside a pin of its net or an obstruction of
its layer in the abstract. On release 1.2's database and abstract it
failed, as it should:

::

  readback supply VDD  M8  database   0  abstract 4376  differ
  readback supply VDD  M9  database  12  abstract  32  differ
  readback supply VSS  M8  database   0  abstract 4195  differ
  readback supply VSS  M9  database  15  abstract  36  differ
  FAIL supply pins of iseran_fec.lef

``make handoff-supply-pins-fails`` drops one VSS rectangle from a copy of
the abstract (tests/cases/supply_pins_bad_lef.py) and requires the same
failure. On run 29's hand-off the comparison passed (section 10), and
flow/handoff_check.py now also requires the abstract's supply pins on M9
alone and an obstruction on M8; release 1.2's abstract fails that too.

4. Static drop
==============

The pins were first judged on run 28's final database with the pins of
flow/supply_pins.tcl added and nothing else changed (``signoff run
signoff/iseran_fec.toml --only ir -D variant=pins28 -j 4``, 6 min 36 s).
Sign-off's ir check cannot take an earlier database of the grid: on the
placed database (``-D final=3_place``) it stopped with ``extraction found
no routed net``, since its power needs extracted wires. Run 29's sign-off
run then gave the same figures on the routed database:

::

  drop/VDD 0.78 % (at most 3), 4.91 mV at sram_clock_driver_6 (169.074, 67.23)
  drop/VSS 1.3054 % (at most 3), 8.22 mV at sram_clock_buffer_6 (168.75, 49.14)
  note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 21 pin shapes on M9

Against run 28 (2.59% on VSS at sram_clock_buffer_4, 2.07% on VDD), VSS
fell to half and VDD to three eighths, both under the 2.5% aim. The drop
map of run 29 is runs/drop_map_run29.png (``scripts/drop_map.py`` on
sign-off's ir folder, both rails on one scale up to the 3% limit), beside
run 28's runs/drop_map_run28.png.

The map still shows where the grid limits. The worst VSS point lies at
the west end of the rails of the east column between the SRAM pairs
(rows from x = 166.75 to 186.68 um), whose only VSS strap is the one in
the middle at 176.85 um. The column's VDD rails meet straps 4.8 and 5 um
from their ends, and the middle column's VSS rails meet their nearest
strap 9.7 and 8.6 um from theirs. The VSS mesh straps at 166.05 and
187.65 um lie over the SRAM halos and reach no rail. No strap was moved
or added in this release. The aim is met with 7.5 mV to spare on VSS,
sign-off's ir check cannot judge a grid before detailed route, and a
strap near each column end brings via stacks from M2 to M9 into the
columns' rows, which changes their placement and routing in a release
whose other figures are held at run 28's. Section 11 gives it as the next
step.

The notes' drop table (integration notes, section 10.1) gives what is
left to the levels above: 1.69% (10.7 mV) on VSS and 2.22% (14.0 mV) on
VDD of the 3% limit.

5. Metal-only ECO
=================

5.1 Clock rule
--------------

detailed_route keeps only the LEF's spacing to special wiring, whatever
the net's rule, so the scratch route of release 1.2 held the clock wires
at the LEF's spacing. ``eco_metal_def.py special`` now rings every held
wire, via and patch of a net under a routing rule with four thin routing
blockages as wide as the rule's extra spacing: 18 nm on M1 to M3, 24 nm
on M4 and M5 and 32 nm on M6 and M7. Thin strips are used because the
technology LEF sets ``USEMINSPACING OBS OFF``, under which one widened
blockage is judged by the wide-metal table. After the route,
``eco_metal_def.py clearance`` measures the edge-to-edge spacing from
every new wire to every clock wire on the same layer, against the clock
net's rule or the LEF's spacing, writes it to eco_metal.txt and fails the
ECO below it. The clock nets come from the database (sig type CLOCK).

``make eco-metal-selftest``, which CI now runs, shows the check passing
on a new wire two tracks from a clock wire under a double-spacing rule
and failing on one moved to the next track:

::

  eco_metal_def: FAIL M2: new wire of data_out is 0.018 um from clock net clk_root, below the 0.036 um of CTS_NDR_0

The blockages were tried on run 28's database by rerouting 22 data nets
that lie next to clock wires under a rule, in a scratch session of their
own. Without the blockages the router left 4 spacings under the rule on
3 nets (0.035 um on M2, 0.018 um on M3 and 0.024 um on M4, against 0.036,
0.036 and 0.048 um);
with them the least spacings were 0.054, 0.052 and 0.072 um on M2, M3
and M4, with 0 violations either way (224 and 213 s of routing). Clock
pins and cut layers are not covered by the check.

5.2 Run 29's final database
---------------------------

``make eco-metal NUM_CORES=4`` on run 29's final database (checkout of
d9aab1b, same build) took 6 min 58 s:

=======================  ==========================================================
Item                     Run 29, variant eco_metal
=======================  ==========================================================
net                      _46739_ (_93012_/Y, NAND2x1, to _93020_/A3)
spares                   spare_32_inv_0, spare_32_inv_1 (island 32)
nets rerouted            _46739_, eco_metal_net_0, eco_metal_net_1, spare_32_high
blockages                52,436 around the wires of 569 nets under a rule
untouched nets           68,334, wiring unchanged (DEF comparison)
routing                  52 s, 0 violations, 0 markers on the touched nets
estimate, setup at SS    139.6 ps before, 113.7 ps after (the net)
estimate, hold at FF     106.8 ps before, 116.2 ps after (the net)
=======================  ==========================================================

The ECO's spacing report, from eco_metal.txt:

::

  clearance_M1_rule      none, no clock wire of this class on M1
  clearance_M1_lef       0.402 um meets 0.018 um (LEF) to other clock wires, clock net clknet_1_0__leaf_u_tx_path.u_tracker.fragment_clock, new wire of spare_32_high
  clearance_M2_rule      0.378 um meets 0.036 um (CTS_NDR_1) to wires under a rule, clock net clknet_1_1_0_core_clk_regs, new wire of eco_metal_net_1
  clearance_M2_lef       0.342 um meets 0.018 um (LEF) to other clock wires, clock net clknet_3_6_0_core_clk_regs, new wire of eco_metal_net_1
  clearance_M3_rule      0.833 um meets 0.036 um (CTS_NDR_7) to wires under a rule, clock net clknet_0_u_tx_path.u_tracker.fragment_clock, new wire of spare_32_high
  clearance_M3_lef       0.414 um meets 0.018 um (LEF) to other clock wires, clock net clknet_1_1__leaf_u_tx_path.u_encoder.input_clock, new wire of spare_32_high
  clearance              86 wire shapes of 4 touched nets keep the spacing of 1926 clock nets (570 under a rule)

``make signoff-eco SIGNOFF_JOBS=6 SIGNOFF_ECO_ARGS=--record``
(signoff/iseran_fec_eco.toml: the locked limits and a ``[frozen]`` table
whose start is run 29's final database) ended SIGNOFF PASS in 19 min 54 s,
beside the hand-off:

::

    PASS  frozen       4 of 4 items passed, 172 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iseran_fec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures: base_layers, pins, outline and logic with 0 changes,
cells_added, cells_removed, cells_resized and cells_moved 0,
nets_rerouted 4. The frozen pins are the 41 supply pin shapes of run 29's
database and its 2,945 signal pins. ``--record`` rewrote the
configuration's rows of runs/signoff.csv, which came out unchanged.

6. Worst paths
==============

Worst paths of each mode at SS and FF (sign-off's timing, sta.tsv), the
same paths and slacks as run 28's:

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

7. Stage times
==============

The stages of run 29 beside run 28's, from the logs' times, at 12
threads:

=========================  ===========  ===========
Stage                      Run 29       Run 28
=========================  ===========  ===========
synthesis and floorplan    3 min 6 s    about 3 min
placement                  6 min 56 s   7 min 15 s
clock tree                 7 min 35 s   7 min 23 s
global route               8 min 24 s   6 min 28 s
detailed route             79 min 30 s  70 min 5 s
ECO stage                  7 min 48 s   7 min 58 s
final report and GDS       4 min 32 s   4 min 52 s
to GDS                     1 h 58 min   1 h 47 min
sign-off run and checks    24 min 13 s  about 25 min
make signoff               2 h 22 min   2 h 13 min
=========================  ===========  ===========

Global and detailed route ran beside the trials of section 5.1 (two
metal-only ECOs at 4 threads and part of a sign-off run at 4 jobs, which
was stopped once the router passed 20 GB, since the two would not fit
together), and took 11 minutes longer than run 28's for the same result.

8. Buffer ECO taken out
=======================

The buffer ECO (``ECO=1``, flow/eco.tcl) repaired setup and hold with
buffers and resizing and rerouted the changed nets. Its detailed route
never converged on this block: with the guides of the untouched nets
cleared, its first iteration on run 14's database counted 1,169,161
violations at 40%, reached 33 GB at 8 threads and was stopped at 50%
after 37 minutes (runs/11_closure.rst, section 7), and no later release
used it. The threshold-voltage ECO (``ECO=swap``) closes setup, hold and
leakage without rerouting, and the metal-only ECO on the spare cells
covers a change after the base layers are frozen. flow/eco.tcl and the
option are taken out (ed0db96). ``ECO`` now accepts ``swap``, ``0`` and
``auto`` and stops on any other value:

::

  flow/Makefile.inc:123: *** ECO=1 is not a flow option: use swap, 0 or auto.  Stop.

The held-net route of the metal-only ECO was not tried with it.

9. README and flow chapter
==========================

The README now holds the design, the layout picture, the table of
targets with release 1.3's figure beside 1.2's, the state and three build
commands. The detail of the build, every make target with its run time
and threads, the ECO options and the hand-off, moved to the flow chapter,
doc/flow.rst.

10. Hand-off and release run
============================

``make handoff NUM_CORES=6`` on run 29's build first ran from a checkout
of d9aab1b in which ``make picture-units`` had just rewritten
runs/layout_units.png, and took 20 min 39 s beside the ECO's sign-off
run. Every view was written and read back (``PASS handoff views``), the
supply pins of the abstract equalled the database's (section 3), power
and the gated share passed (24.120 mW at full load, 12.9% idle, 30.6%
quarter load; 97.9% gated), both compares passed with every port of the
twelve views within 2 ps optimistic and 10 ps pessimistic of the derated
flat block, and the spare-cell and drop reports were written
(iseran_fec_ir.rpt: VDD 4.91 mV, 0.780%; VSS 8.22 mV, 1.3054%). The
manifest named the commit "with uncommitted changes", so the picture was
restored and ``make handoff`` run again on the clean checkout. With the
views and reports up to date, it read every view back and wrote the
manifest in 3 min 13 s:

::

  PASS handoff views
  readback iseran_fec.lef: class BLOCK, 222.995 x 179.196 um, 2945 signal and 2 supply pins, 12 obstructions
  readback supply VDD  M9  database  20  abstract  20  same
  readback supply VSS  M9  database  21  abstract  21  same
  readback supply VDD  M8   4376 shapes:     0 in pins,  4376 obstructed, 0 open
  readback supply VSS  M8   4195 shapes:     0 in pins,  4195 obstructed, 0 open
  PASS supply pins of iseran_fec.lef

The read-back of the SPEF with the functional SDC gave setup +26.3 ps at
SS and hold +2.1 ps at FF, and with the shift SDC +1,992.5 ps and +2.1
ps, as sign-off. The last step then failed, as it should, since the
committed notes named release 1.2's hand-off:

::

  FAIL notes: the notes name 576dd9ead9402a2593da5aa2049ae6ee96da4c0e, and 17 files besides the documents changed before the hand-off's d9aab1b85c7e0e45ec0cc92f4c31dc86889e2a10: Makefile flow/Makefile.inc flow/config.mk flow/eco.tcl flow/eco_metal.tcl

``make handoff-notes`` wrote the twelve tables from this hand-off, the
supply-pin table among them, and the hand-written figures of the notes
were brought to run 29 (the hand-off's source, hold inside the block, the
crossings, the read-back in both modes, the scan chains). ``make
clock-crossings`` on the same build gave the same figures as run 28:
+18.0 ps of hold at FF from core_clk to cfg_clk and +12.3 ps from cfg_clk
to core_clk, in both modes. ``make handoff-notes-check`` then passed on
the checkout of 6910a27, where the notes are committed:

::

  PASS notes: 12 generated tables of doc/integration.rst equal the hand-off of commit d9aab1b

On the same hand-off, ``make handoff-notes-fails`` saw all five bad
cases fail (the new notes_bad_supply among them, on a read-back report
whose VSS pins differ), and ``make handoff-supply-pins-fails`` saw the
lost pin shape.

runs/handoff_power.txt and runs/handoff_gated.txt are ``make
handoff-excerpts`` of this hand-off.

``signoff run signoff/iseran_fec.toml --release -j 8 --out
build/signoff/release`` on a checkout of d9aab1b, on the same build,
beside the second hand-off and CI, ended as follows in 16 min 41 s:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS iseran_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its other groups passed as in section 2.

CI (.ci/run) passed on a clean clone of 6910a27 with an empty home
folder in 12 min 15 s (exit 0), beside the release run; ``make ci`` now
runs ``make eco-metal-selftest`` too. The later commits change documents
only.

11. Next
========

- Static drop: a VSS strap near each end of the rails of the columns.
  A trial after the release (run 30, not released) added five VSS straps
  to the rails grid, at x = 55.6, 93.0, 130.7, 168.2 and 185.2 um, and
  ran the flow from placement to detailed route at 12 threads in 1 h 19
  min. Straps placed within about 0.9 um of a mesh strap were not made
  by pdngen, without a message, so three had to move 0.7 um inward.
  Global route had no overflow (usage 33.82% against 33.62%) with 186
  hold cells at global route against 170, and detailed route ended with
  0 violations. Sign-off's ir check on its routed database, once
  global_connect had tied the repair buffers (``signoff run ... --only
  ir -D final=5_route_gc``), read VSS 0.72% (4.55 mV) and VDD 0.76%
  (4.79 mV), against run 29's 1.31% and 0.78%. Its timing, hold cells
  and power after the ECO stage were not judged, nor its DRC. It is the
  grid change to take into the next release with a clean run.
- host_in: the fourth attempt, the stage-1 gates on an early tap of their
  own, judged at the tree stage against its 644 hold cells.
- The ECO stage's leakage swaps keep 40 ps at SS in the flow's own timing;
  a floor set from the sign-off sessions' spread could take more of the
  713 SLVT data cells that stayed.
- The metal-only ECO's clearance check covers wires only: clock pins and
  cut layers would need their own measure.
