.. ============================================================================
.. 17_release_1_2.rst : runs 24 and 25, toward release 1.2
.. ============================================================================

=========================================================
Runs 24 and 25: spare cells, derated views, release 1.2
=========================================================

1. Runs
=======

Run 24 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on a
clean checkout of bd3b2ea with an empty build folder, at 12 threads. Its
flow adds three things to release 1.1's: islands of spare cells placed
after global placement (section 2), global route's clock nets estimated
with the extraction's RC (section 6), and the SRAM pin clock buffers kept
six rows from the core's edges (section 5). It built the block to GDS and
its sign-off run ended SIGNOFF FAIL on one item: hold in mode shift at FF,
-0.41 ps from ``scan_in[0]`` to the SI pin of
``u_regs.g_direction[1].g_shadow[3].shadow_word[10]``. The ECO check had
found the same miss before the ECO stage, and the stage could not mend it,
since the path's two cells (the port buffer and the flop) have no slower
flavour in the flow's libraries. Every other group passed (27 groups).

Run 25 is the same command on a clean checkout of 65961ae, whose flow SDC
gives the 32 scan inputs a minimum delay of -30 ps in place of -20 ps
(section 7). Its figures are in section 8.

The stage times of run 24 against run 23 follow. Run 24 shared the
machine with the hand-off and ECO work of this release (section 3), which
slowed its detailed route.

==============  ========  ==========  ==========  ===============================================
Stage           Ended     Took        Run 23      Result
==============  ========  ==========  ==========  ===============================================
netlist, synth  20:40     1 min       1 min       57,213 cells (sign-off's count)
floorplan       20:42     1 min       1 min
global place    20:44     2 min       2 min       chains stitched, 49 spare islands placed
place           20:47     3 min       3 min
clock tree      20:53     6 min       5 min       1,521 hold cells
global route    20:59     6 min       6 min       overflow 0, worst slack +15.03 ps, 173 hold
                                                  cells
detailed route  22:09     70 min      51 min      0 violations after the 7th iteration
                                                  (17,136 after the first)
ECO check       22:10     1 min       1 min       miss: shift hold at FF -0.41 ps, setup at SS
                                                  +1.31 ps
ECO stage       22:14     4 min       0 min       one swap for setup (+2.80 ps), no hold swap
                                                  possible
final, GDS      22:18     4 min       4 min       66,279 cells and 8 SRAMs
sign-off run    22:36     17 min      14 min      SIGNOFF FAIL, slack 41 of 42 items
==============  ========  ==========  ==========  ===============================================

2. Spare cells
==============

flow/spare_cells.tcl runs after global placement and scan stitching and
before the placement repair (``PRE_RESIZE_TCL``), so that detailed
placement, the tree, the repairs and the router work around the islands.
Island centres lie on a diamond lattice of 20 um built from the core,
the rows and the fixed cells. A point over an SRAM moves to the nearest
free rows, and islands are added until every sampled point of the rows
lies within 22 um of one. Each island holds 13 LVT cells in two abutting
rows, FIRM, with its own tie cells. The spare flop's and clock gate's
inputs hang on the island's low tie, so both clock pins stay low. Every
spare but the flop is dont_touch, since a dont_touch flop stops the tree
builder. The spare cells are counted by the gated-flop, SLVT and power
checks as they are, and skipped by name in the scan checks.

``make check-spares`` on run 24's final database gave the following.

=========================  ================================================================
Figure                     Run 24
=========================  ================================================================
islands                    49
cells                      637, 0.96% of 66,279 placed
area                       80.7 um2
kinds, each island         TIEHIx1, TIELOx1, 2 INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1,
                           OAI21x1, 2 XOR2x2, SDFHx1 (scan flop), ICGx2 (clock gate)
reach                      20.7 um at most (sram_clock_buffer_2), limit 25 um
=========================  ================================================================

::

    spares: 49 islands, 637 cells (0.96% of 66279 placed), 80.7 um2, reach 20.7 um (sram_clock_buffer_2)
    PASS spares: every island tied, open, unchained, kept in place and within 25.0 um of every logic cell

Sign-off took the spares with no entry of the configuration: structure,
equiv, rtl, crossings, gatesim and the scan-related checks passed. The 49
spare flops are ungated, so the gated share fell from 98.4% to 97.9%
(9,458 of 9,662). The SLVT share stayed at 4.3%.

3. Metal-only ECO
=================

``make eco-metal`` takes a pair of spare inverters into one net of the
final database, routes only the touched nets and writes the final report
and the GDS of a variant of its own. The router works in a scratch session
read from the DEF, where every other net is held as special wiring, and
the routed nets are spliced back into the DEF (flow/eco_metal_def.py).
The incremental detailed route of the whole block, which checks every
window, had reached 20% of its first iteration after 12 minutes at 4
threads and was stopped (runs/16_eco_metal.rst).

On run 24's final database the ECO was pointed at the net of the one
hold miss (``ECO_METAL_NET=scan_in_0_buffered``), so that it mends it:

::

    ECO_METAL_NET=scan_in_0_buffered ECO_METAL_REACH=25 make eco-metal FLOW_WORK=<run 24's flow folder> NUM_CORES=4
    signoff run signoff/iseran_fec_eco.toml -D flow=<run 24's flow folder> -j 6 --out <folder>

The ECO's own figures (flow/eco_metal.tcl, placement-parasitic estimate
under the flow SDC) follow.

=======================  ==========================================================
Item                     Run 24, variant eco_metal
=======================  ==========================================================
net                      scan_in_0_buffered (scan_in_0_buffer/Y to the SI pin)
spares                   spare_30_inv_0, spare_30_inv_1 (island 30), 17.9 um from
                         the flop
nets rerouted            scan_in_0_buffered, eco_metal_net_0, eco_metal_net_1,
                         spare_30_high
untouched nets           68,329, wiring unchanged (DEF comparison)
routing                  143 s, 0 violations; the whole make eco-metal 8 min 36 s
                         beside the sign-off run
estimate, hold at FF     56.7 ps before, 88.8 ps after
estimate, setup at SS    204.6 ps before, 155.5 ps after
=======================  ==========================================================

The first try rerouted four nets in 143 s and passed the DEF comparison,
but sign-off's routing check found one marker that the scratch router does
not check against special wiring:

::

    fail rules/Corner_Spacing/M3: 1 ... _01466_ and scan_in_0_buffered at 98.631 51.869 um

``ECO_METAL_EXTRA_NETS=_01466_`` then rerouted that neighbour with the
touched nets (152 s of routing, 0 markers, 68,328 nets unchanged, 9 min 50
s for the whole ``make eco-metal`` beside run 25). Its sign-off run
(``make signoff-eco``, 30 min 43 s at 6 jobs) passed 29 groups, the
routing and DRC checks among them, and failed only ``record``, because
runs/signoff.csv had no row for the configuration:

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      5 of 5 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for iseran_fec_eco: run once with --record, and commit it

The frozen check's figures: cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 5, with base_layers, pins,
outline and logic unchanged. Hold at FF in mode shift went from -0.41 ps
on ``scan_in[0]`` to +2.7 ps, whose worst path is now a host-pipe scan hop
that the ECO did not touch; setup at SS is +2.6 ps (+2.8 ps before), on
the TX tracker's path into ``u_tx_even_q`` that the ECO did not touch.
The run was repeated with ``--record``, which added the configuration's
rows to runs/signoff.csv, and ended SIGNOFF PASS (15 min 51 s at 12 jobs):

::

    SIGNOFF PASS iseran_fec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This fix was made on run 24's database to show that a miss found after
tape-out can be mended in metal. It is not a release: the fix of the flow
itself is run 25's SDC (section 7).

4. Timing views with the derates
================================

OpenSTA's model writer sets every derate aside, so the views of release
1.1 were nominal, while sign-off times the block with the SDC's 5%
derates. flow/handoff_liberty.tcl now times every port of the flat block
with the extracted parasitics and the mode SDC, once with the derates and
once without, and moves each arc by the difference: setup and hold arcs by
the slack the derates take from the input's edge, and each clock-to-output
table so that it reads the derated latest (late view) or earliest (early
view) arrival. ``make handoff-compare`` times the flat block with the
derates and the SDC's load, and fails when a port of any view is more than
2 ps optimistic or 10 ps pessimistic. Its flat session had read the SPEF
before the SDC's load, so the load was never timed, and it covered only
the scan ports in mode shift. Both are fixed.

On the routed rebuild of release 1.1 (the same flow as run 23), the worst
port of each view against the derated flat block was as follows, in ps.

=================================  ===================================  ==========================
View                               Release 1.1, optimistic, port        Now, optimistic / pessimistic
=================================  ===================================  ==========================
iseran_fec_ss.lib                  43.4, axil_wready                    0.1 / 0.0
iseran_fec_ss_early.lib            31.8, rx_in_tready                   0.0 / 0.0
iseran_fec_tt.lib                  31.7, axil_wready                    0.1 / 0.0
iseran_fec_tt_early.lib            23.0, rx_in_tready                   0.0 / 0.0
iseran_fec_ff.lib                  25.7, tx_in_tready                   0.1 / 0.0
iseran_fec_ff_early.lib            18.1, host_out_data[157]             0.0 / 0.0
iseran_fec_shift_ss.lib            37.0, rx_in_tvalid                   0.1 / 0.1
iseran_fec_shift_ss_early.lib      51.2, host_out_data[157]             0.0 / 0.0
iseran_fec_shift_tt.lib            27.9, tx_in_tuser[18]                0.1 / 0.1
iseran_fec_shift_tt_early.lib      37.5, host_out_data[157]             0.0 / 0.0
iseran_fec_shift_ff.lib            22.7, tx_in_tuser[18]                0.1 / 0.1
iseran_fec_shift_ff_early.lib      29.4, host_out_data[157]             0.0 / 0.0
=================================  ===================================  ==========================

``make handoff-compare-fails`` shows the compare failing on views written
without the derates (18 ports in mode func and 26 in mode shift at SS) and
on a view with one output 3.5 ps early and one setup arc 12 ps large.
The compare checks that the tables were moved and read back, with the same
tool and the same zero-delay port timing, not the definition of a port
figure. Each input gets one shift for all its clocks' arcs (no port has
two clocks), and the load-dependent part of a table keeps the writer's
nominal slope, about 5 ps optimistic at 45 fF more than the 4 fF load.

``make handoff`` on run 24's database, from a checkout of e6fec25 at 3
threads beside run 25, took 30 min 23 s. Every view was written and read
back (``PASS handoff views``), power and the gated share passed (24.220
mW at full load, 13.2% idle, 30.9% quarter load; 97.9% gated), both
compares passed with every port of the twelve views within 0.1 ps of the
derated flat block, and the spare-cell and static-drop reports were
written. The last step then failed, as it should, since the committed
notes named the hand-off of 28189f9:

::

    FAIL notes: the notes name 28189f9e21d9e12838d3708d421d3ab68f0c5ff9 with uncommitted changes, the hand-off e6fec25f39e207bece9d17d416af1706a161bc09

``make handoff-notes`` wrote the eleven tables from that hand-off into
doc/integration.rst, and the check then passed:

::

    PASS notes: 11 generated tables of doc/integration.rst equal the hand-off of commit e6fec25

``make handoff-notes-fails`` (four bad cases) and ``make
handoff-compare-fails`` were run on the scratch hand-offs of the 1.1
rebuild, not on run 24's; ``make handoff-check-fails`` was not run in
this work.

5. Static drop
==============

Sign-off's drop maps of the release 1.1 rebuild and of run 24 are
runs/drop_map_1_1.png and runs/drop_map_run24.png (``scripts/drop_map.py``
on sign-off's ir folder, both rails, one scale up to the 3% limit). The
drop is low in the middle band (about 4 mV) and high in the two columns of
rows between the SRAM pairs (10 to 13 mV), whose rails meet one M9 strap
of each net in their 21 um. The peak of release 1.1 lay on the rail of the
SRAM pin clock buffers, BUFx12 cells that drive a macro's clock pin every
cycle and sat at the end of those short rows, beside the pins:

::

    drop/VDD  2.3463 % (at most 3), 14.8 mV at sram_clock_buffer_0 (36.882, 176.85)
    drop/VSS  2.9156 % (at most 3), 18.4 mV at sram_clock_buffer_4 (167.292, 177.12)

Along that rail the drop was 18.4 mV at the buffer, 13.6 mV 8 um away and
9.9 mV on the rails above and below. Release 1.0 clocked each SRAM from
one buffer at the tree's tap, so no such cell stood at a row's end.
Release 1.0's own drop map was not read: its build was not kept, and
rebuilding it to a routed database was left out for time. Its global-route
database was rebuilt and gave the same worst region as release 1.1's
under a vectorless estimate, which does not show the pin buffers' load.

The first fix, tried in run 24, kept the pin buffers six rows from the
core's edges, on the view that the edge rail was the weak one. It gave
18.2 mV (2.89%) on VSS and 14.7 mV (2.33%) on VDD, with the peak again on
sram_clock_buffer_4's rail end. The cause is the buffer's distance along
the rail from the row's one strap of each net, about 10 um. The second
fix (e6fec25) places each pin buffer midway
between a VDD and a VSS strap, off the macros, nearest the pin, so that
its current runs at most 2.7 um of rail. It was committed after run 25
had started, and has not been through a routed run or sign-off's drop
check. The 2.5% target is not met yet, with 2.89% as the best figure.

6. Global route's clock estimate
================================

Global route's estimate gives a clock net the layer RC of an ordinary
wire, while the tree's nets are routed with double spacing. On the
rebuild of release 1.1 it put the 9,882 clock pins 15.2 ps late on average
at FF against the routed extraction (7.0 to 25.7 ps, standard deviation
2.6 ps). Scaling every clock net's R and C in the estimate gave:

=======  ============  ===================  =================
Scale    Mean error    Standard deviation   Range
=======  ============  ===================  =================
1.00     +15.2 ps      2.6 ps               +7.0 to +25.7 ps
0.90     +2.9 ps       2.0 ps               -3.2 to +12.1 ps
0.85     -2.5 ps       2.3 ps               -9.6 to +9.1 ps
0.754    -11.5 ps      3.3 ps               -20.2 to +3.8 ps
=======  ============  ===================  =================

The flow scales by 0.88 (flow/clock_wire_rc.tcl): global route's estimate
is written out, its clock nets scaled and read back before each repair.
Run 24's repair after global route added 173 hold cells, against 350 in
run 23, with setup at +15.03 ps after it (run 23: +12.35 ps).

7. Hold
=======

Run 24's hold cells by class (``make hold-cells``) against run 23:

====================  ===============  ================  ===============
Class                 Run 24, tree     Run 24, total     Run 23, total
====================  ===============  ================  ===============
scan, to SI           362              410               427
host_in               576              643               719
internal              516              555               642
axil                  65               65                65
rx_in, tx_in, tready  2                21                23
total                 1,521            1,694             1,876
====================  ===============  ================  ===============

The scan hops are those of run 23: 8,422 within one leaf group (no hold
cell), 1,155 between groups (388 cells) and 32 from a port (22 cells).
host_in was not given the fourth attempt (an early tap for the stage-1
gates); it fell from 719 to 643 with the clock estimate alone.

Run 24 missed hold at FF in mode shift by 0.41 ps on ``scan_in[0]``, whose
first flop of chain 0 lies far from its port buffer. Global route
overestimates such a port wire (17 ps on ``scan_in[2]`` in run 21), so its
repair sees more hold than the routed path has, and the flow SDC's 20 ps
of extra minimum delay on the scan inputs no longer covered it. Run 25
gives them 30 ps. Setup at SS fell to +1.31 ps before the ECO swap
(+2.80 ps after one swap), on a path from the TX tracker into the address
pins of ``u_tx_even_q``, against +20.2 ps in run 23; the cause was not
found in this session.

8. Crossings and hold drift
===========================

``make clock-crossings`` on run 24's final database and extraction times
the paths from each clock's registers to the other's apart, in each mode
at SS and FF, each in a session of its own. Its bad case (a hold
uncertainty 200 ps larger on the crossings) fails it in all four
sessions. The worst path of each direction follows, in ps.

=====  ======  ===================  =======  =======  ==========================================================
Mode   Corner  Direction            Setup    Hold     Worst hold path
=====  ======  ===================  =======  =======  ==========================================================
func   SS      core_clk to cfg_clk  194.43   17.06    u_regs.g_counter[13].count[16] to u_regs.axil_rdata[16]
func   SS      cfg_clk to core_clk  243.83   50.20    u_regs.g_direction[1].committed_q[85] to rx_coef_copy1[85]
func   FF      core_clk to cfg_clk  554.58   10.26    u_regs.g_counter[14].count[19] to u_regs.axil_rdata[19]
func   FF      cfg_clk to core_clk  590.88   10.65    u_regs.g_direction[1].committed_q[85] to rx_coef_copy0[85]
shift  SS      core_clk to cfg_clk  9242.21  17.06    as in func
shift  SS      cfg_clk to core_clk  9332.84  50.20    as in func
shift  FF      core_clk to cfg_clk  9588.49  10.26    as in func
shift  FF      cfg_clk to core_clk  9646.71  10.65    as in func
=====  ======  ===================  =======  =======  ==========================================================

49 endpoints are reached from core_clk in cfg_clk's domain (48 in mode
shift) and 482 from cfg_clk in core_clk's. Each direction keeps the flow's
10 ps hold margin at FF.

``make hold-drift`` on run 24 gives the hold slack at FF of every endpoint
within 25 ps, as the tree stage, global route and the routed extraction
see it. From global route to the routed block the median moved by -0.3 ps
over 10,509 endpoints, one in a hundred lost 3.3 ps and one in 500 lost
6.8 ps. The worst, -20.5 ps, is a scan input's port wire, which global
route overestimates (section 7).

::

    step                   class           count  median      1%    0.2%   worst
    global route to route  scan, to SI      7946    -0.3    -2.3    -6.1   -20.5
    global route to route  internal         1740    -0.5    -4.2    -5.9    -9.4
    global route to route  host_in           292     2.0    -6.2    -7.1    -7.1
    global route to route  rx_in             258     9.2    -9.6   -11.4   -11.4
    global route to route  all             10509    -0.3    -3.3    -6.8   -20.5
    tree to route          all             10032    -0.1    -4.2    -7.9   -31.3

9. Run 25
=========

Run 25 started at 22:19 on a clean checkout of 65961ae with an empty
build folder. Its tree stage gave 1,527 hold cells and its repair after
global route 207 (1,734 in all, against run 24's 1,694), and its first
detailed-route iteration left 17,390 violations. It shared the machine
with the ECO, the hand-off of run 24 and CI. At 23:41, in its second
detailed-route iteration, the kernel killed its router for want of
memory (the machine's log: openroad.bin, 30.1 GB resident, out of
memory), with the hand-off and CI beside it, so it has no sign-off
result. Whether -30 ps mends the scan input's hold at FF is not known.
(This paragraph first said that the run was still routing when the work
stopped; the machine's log, read in the next session, shows the kill.)


10. Next
========

- Route and sign off the strap-midpoint placement of the SRAM pin buffers,
  and judge the drop against 2.5%.
- Find why setup at SS into the SRAM address pins fell from +20.2 to
  +1.3 ps, which is likely the SRAM clocks' lead under the new clock
  estimate.
- The clean run of release 1.2, with ``make handoff``, the notes written
  from its hand-off, ``make eco-metal`` with ``make signoff-eco`` on its
  final database, ``make clock-crossings`` and ``make hold-drift``, then
  the release run.
