.. ============================================================================
.. 15_release_1_1.rst : run 23, the clean run of release 1.1
.. ============================================================================

=========================================================
Run 23: one clean make signoff, and release 1.1
=========================================================

1. Run
======

Run 23 is the release run of 1.1: ``make signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` on a clean checkout of 98f3270, with an empty
build folder, at the default 12 threads (flow variant ``base``,
``ECO=auto``). Nothing was taken from an earlier run. The flow files are
those of record 14: scan chains restitched by clock leaf after the tree,
each SRAM clock on a buffer at its pin that leads the core_clk mean, gates
that copy another gate's registers on that gate's clock net, the post-tree
estimate on M6's clock wire RC, the tree repair in a session of its own,
the ECO check by mode and corner, and the scan inputs' minimum delay of
-20 ps in the flow SDC. The same build then gave the hand-off views
(``make handoff``) and the release run (``signoff run
signoff/iseran_fec.toml --release``) at 36f1f5c, which adds only
runs/signoff.csv from this run (section 7).

Run 22, the same command on the same commit, was stopped in its third
detailed-route iteration when its machine was shut down, and its build
folder was lost with the machine. Run 23 ran on another machine of the
same kind, with the same 15 cores and 48 GB, whose cores are about three
times as fast: the first detailed-route iteration took 2 h 21 min of CPU
time here against 7 h 34 min in run 20 for the same kind of work. Up to
global route, run 23 gave every figure that run 22's log gave (the tree
stage's lines, 1,526 and 350 hold cells, global-route usage 33.60%), and
its first three detailed-route iterations gave the same violation counts
(17,139, 1,614, 951). The stage times therefore compare stage with stage,
not machine with machine:

==============  ========  ==========  ==========  =============================================
Stage           Ended     Took        Run 20      Result
==============  ========  ==========  ==========  =============================================
netlist, synth  14:13     1 min       3 min       57,213 cells (sign-off's count)
floorplan       14:15     1 min       4 min       core 218.92 x 174.96 um, grid to M9
global place    14:17     2 min       8 min       chains stitched by location
place           14:20     3 min       9 min
clock tree      14:25     5 min       12 min      chains restitched, 1,526 hold cells
global route    14:30     6 min       15 min      overflow 0, worst slack +12.35 ps, 350 hold
                                                  cells
detailed route  15:21     51 min      2 h 57 min  0 violations after the 7th iteration
ECO check       15:22     1 min       7 min       pass before any swap; no swap made
final, GDS      15:26     4 min       9 min       65,836 cells and 8 SRAMs
sign-off run    15:41     14 min      34 min      SIGNOFF PASS, section 4
own checks      15:49     8 min       17 min      all pass, section 5
==============  ========  ==========  ==========  =============================================

The run started at 14:12. The flow took 1 h 14 min from the checkout to
GDS, and the whole ``make signoff`` 1 h 37 min. How long run 23's flow
takes on a machine as slow as run 20's was not measured; run 20's took 4 h
56 min there.

2. Clock tree and global route
==============================

The tree stage, from its log (4_1_cts.log):

::

  [INFO FLW-0955] Scan chains as placed: 3191 hops within a leaf group, 6386 between groups
  [INFO FLW-0954] Scan chains restitched by clock leaf: 1187 leaf groups, 8422 hops within a group, 1155 between groups, 35 buffers removed
  [INFO FLW-0938] 40 late clock gates moved up a stage; core_clk mean 386.6 ps, registers 200.9 to 420.3 ps
  [INFO FLW-0945] 16 of 66 copying gates moved onto the clock net of the gate that they copy
  [INFO FLW-0943] u_tx_even_p.u_macro clock leads the core_clk mean by 25.3 ps at FF
  [INFO FLW-0943] u_tx_even_q.u_macro clock leads the core_clk mean by 33.0 ps at FF
  [INFO FLW-0944] SRAM clock taps moved up 5 stages, 9 lag buffers
  [INFO FLW-0934] Mean clock arrival at SS: core_clk 351.7 ps, cfg_clk 215.1 ps
  [INFO FLW-0935] cfg_clk balance: 9 buffers, mean arrival 347.1 ps against 351.7 ps
  [INFO RSZ-0032] Inserted 1526 hold buffers.
  worst slack max 11.1
  worst slack min 8.8

The other six SRAM clocks lead the core_clk mean by 26.6 to 32.3 ps at
FF. Global route, at 12 threads with the flow's repair after it:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              306012        130565           42.67%             0 /  0 /  0
  M3              637854        293529           46.02%             0 /  0 /  0
  M4              824013        320859           38.94%             0 /  0 /  0
  M5              958876        403228           42.05%             0 /  0 /  0
  M6              833106        160770           19.30%             0 /  0 /  0
  M7              826016        164771           19.95%             0 /  0 /  0
  Total          4385877       1473722           33.60%             0 /  0 /  0
  [INFO RSZ-0040] Inserted 18 buffers.
  [INFO RSZ-0032] Inserted 350 hold buffers.

Detailed route, at 12 threads, iteration by iteration:

===========  ===================  ===========================
Iteration    Run 20               Run 23
===========  ===================  ===========================
0            16,785, 41 min       17,139, 12 min 30 s
1            1,694, 56 min        1,614, 19 min 33 s
2            907, 32 min          951, 9 min 22 s
3            13, 16 min           24, 4 min 33 s
4 to 6       3, 3, 0 in 25 min    3, 3, 0 in 2 min 33 s
in all       2 h 50 min           48 min 36 s (peak 30.0 GB)
===========  ===================  ===========================

3. ECO stage
============

The ECO check timed the routed database with its extraction, each mode
SDC at each corner in a session of its own, as sign-off does
(5_4_eco_check.log, slacks in ps):

::

  eco route   balance         -7.68
  eco route   setup_func_SS   20.24
  eco route   hold_func_SS    12.21
  eco route   hold_func_TT    9.98
  eco route   hold_func_FF    1.37
  eco route   setup_shift_SS  1994.97
  eco route   hold_shift_SS   6.58
  eco route   hold_shift_TT   5.61
  eco route   hold_shift_FF   1.37
  eco route   slew_SS         0
  eco route   cap_SS          0
  eco check: pass
  
The check passed before any swap, so the ECO stage made none; cfg_clk
reached its registers 7.7 ps before core_clk at SS as routed. In release
1.0 the routed database missed hold by 0.2 ps on a core_clk to cfg_clk
crossing until one cfg_clk balance buffer was taken to SLVT. Every slack
above equals sign-off's within 0.01 ps (section 4). The crossings were not
timed apart from the other paths in this run: the worst hold path captured
by cfg_clk is +10.6 ps (section 4), so every core_clk to cfg_clk crossing
has at least that, but the cfg_clk to core_clk direction is known only to
meet hold, not to keep the 10 ps margin.

4. Sign-off
===========

``make signoff`` then ran ``signoff run signoff/iseran_fec.toml -D
variant=base -j 12 --record --out build/signoff/full`` on the final
database, which ended SIGNOFF PASS in 830 s:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 25 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  grid         7 of 7 items passed, 46 s
  PASS  macros       7 of 7 items passed, 75 s
  PASS  bench        16 of 16 items passed, 80 s
  PASS  design       14 of 14 items passed, 81 s
  PASS  equiv        6 of 6 items passed, 81 s
  PASS  crossings    4 of 4 items passed, 86 s
  PASS  coverage     3 of 3 items passed, 106 s
  PASS  electrical   13 of 13 items passed, 123 s
  PASS  parasitics   3 of 3 items passed, 123 s
  PASS  corners      11 of 11 items passed, 124 s
  PASS  slack        42 of 42 items passed, 124 s
  PASS  lvs          7 of 7 items passed, 179 s
  PASS  power        4 of 4 items passed, 251 s
  PASS  gatesim      24 of 24 items passed, 268 s
  PASS  ir           2 of 2 items passed, 360 s
  PASS  rtl          7 of 7 items passed, 443 s
  PASS  routing      5 of 5 items passed, 457 s
  PASS  drc          3 of 3 items passed, 553 s
  PASS  mutants      2 of 2 items passed, 566 s
  PASS  exceptions   3 of 3 items passed, 827 s
  PASS  clocks       16 of 16 items passed, 827 s
  PASS  sdc          21 of 21 items passed, 830 s
  PASS  constrained  19 of 19 items passed, 830 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS iseran_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv was rewritten from this run (36f1f5c). The worst path of
each mode, as sign-off's timing reports give it (extracted parasitics, one
corner at a time; build/signoff/full/timing/MODE/CORNER):

=====  ======  =============  ===========================================================
Mode   Corner  Slack, ps      Worst path
=====  ======  =============  ===========================================================
func   SS      setup +20.2    tx_in_tuser[29] (core_clk input) to the enable of
                              u_tx_path.u_encoder.g_group[0].g_lane[2].u_operand_gate.u_icg
func   FF      hold +1.4      u_host_pipe.g_group[0].first_data[8] QN to the SI pin of
                              u_host_pipe.g_group[6].second_data[39], a scan hop between
                              two leaf groups (clock 199.7 ps at launch, 235.2 ps at capture)
shift  SS      setup +1,995   tx_in_tuser[18] to u_tx_path.u_encoder.g_group[1].coef_entry1_q[4]
shift  FF      hold +1.4      scan_in[0] (cfg_clk chain 0) to
                              u_regs.g_direction[1].committed_q[81]
=====  ======  =============  ===========================================================

The next hold paths at FF in mode func are a host stage-2 register to
the RX tracker (+5.7 ps) and the port rx_in_tdata[95] to a stage-0
register (+7.2 ps); the worst path captured by cfg_clk is +10.6 ps, from
one u_regs shadow register to a committed register, both on cfg_clk.
Release 1.0's binding crossing, from a core_clk counter to
``u_regs.axil_rdata``, is no longer among the worst hold paths of either
mode.

Other figures of the run: 57,213 cells synthesized, 65,836 placed,
standard-cell area 9,267.7 um2, utilization 57.0%, wire 842,632 um,
682,543 vias, clock slew 25.7 ps at most, clock skew 77.6 ps, port skew
47.0 ps, cfg_clk and core_clk mean arrivals 347.3 and 355.0 ps at SS,
71.0 mW (48.4 mW of it the SRAMs' Liberty figure), static drop 2.92%
(18.4 mV) against the limit of 3%.

The static drop is 0.47 points above release 1.0's 2.45%, with the same
grid and 0.2 mW less power. Where the drop peaks was not looked into in
this run; it is listed in section 8.

5. The project's own checks
===========================

Each on the final netlist or database of the run, from the log of ``make
signoff``:

::

  gated_flops 9458 of 9613 (98.4%)
  PASS gated_flops: at least 90%
  slvt_cells 2838 of 65836 (4.3%)
  PASS slvt_cells: at most 32%
  XPROP PASS: every control output known for 50 cycles after reset
  PASS scan_shift: 32 chains return the pattern after their listed lengths (306 at most)
  PASS chains: 32 chains over 9609 flops, lengths 290 to 306, one domain each
  port_clock_balance_ps -7.7
  PASS port_clock: cfg_clk balanced to core_clk, every port group reaches its registers
  PASS utilization: standard cells take 37.1% beside the SRAMs, at most 40.7%
  FIGURE power_idle_pct_of_full 13.2 (limit 15)
  FIGURE power_quarter_pct_of_full 30.9 (limit 40)
  FIGURE power_idle_std_cell_mw 3.189
  FIGURE power_quarter_std_cell_mw 7.480
  FIGURE power_workload_std_cell_mw 24.200
  PASS power: idle and quarter-load power within the specification's shares of full load

The chains are 290 to 306 flops long after the restitch by clock leaf
(292 to 301 in release 1.0), all within the 500 of the specification.

6. Hold cells
=============

``make hold-cells`` on the global-routed database of the run, against
release 1.0 (run 20):

====================  ===============  ================  =====================
Class                 Run 20 (1.0)     Run 23, tree      Run 23, global route,
                                       stage             total
====================  ===============  ================  =====================
scan, to SI           3,371            365               427
SRAM pins             966              0                 0
host_in               609              576               719
internal              677              518               642
axil                  69               65                65
rx_in                 7                0                 20
tx_in                 5                0                 1
stream tready         2                2                 2
total                 5,706            1,526             1,876
====================  ===============  ================  =====================

::

  scan hops                hops hold cells
  one leaf group           8422        0
  two leaf groups          1155      405
  from a port                32       22

Both targets of the job are met: 1,876 hold cells in all (fewer than
2,000) and 427 on scan hops (fewer than 500). The 1,155 hops between leaf
groups carry 405 of the scan cells; the 8,422 within one group carry none.
The SRAM class is gone because each SRAM clock leads the core_clk mean by
25 to 33 ps at FF. host_in grew from 609 to 719: its stage-1 registers
still sit behind the core_clk mean, and three attempts to clock them
earlier were not kept (record 14). Global route adds 350 of the cells,
most on host_in and the internal class, since its clock estimate is 20 to
31 ps later than the extraction (record 14).

7. Hand-off and release run
===========================

``make handoff NUM_CORES=3`` ran on the same build beside the own checks,
in 19 min 30 s, and passed: the views were written and read back, the
functional and the shift-mode timing models were each compared with the
flat block (no port more than 5 ps optimistic), and the power and gated
reports were written. Its manifest names 36f1f5c, since the checkout had
moved to that commit, which adds runs/signoff.csv only, when the manifest
was written.

``signoff run signoff/iseran_fec.toml --release -j 12 --out
build/signoff/release`` on a checkout of 36f1f5c, on the same build, ended
as follows in 13 min 19 s:

::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS iseran_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout pictures of this run are runs/layout_units.png (the final
database by unit, with the pin groups by edge, ``make picture-units``)
and runs/layout_routed.png (``make picture-routed``).

8. Next
=======

- host_in: 719 hold cells, one on most bits of the host bus. The port
  minimum counts from the core_clk mean, and the stage-1 registers are
  clocked behind it. A tree that gives the stage-1 gates their own early
  tap, as the SRAM clocks have, is the next attempt; three others failed.
- Global route's clock estimate is 20 to 31 ps later than the extraction
  and adds 350 hold cells. A clock-net RC for global route taken from the
  routed extraction of this run would remove most of them.
- The static drop rose to 2.92% of the 3% limit. The drop map of this
  run's ir group should be read before the grid or the placement density
  changes again.
- Hold at FF is +1.4 ps in both modes, on a scan hop between two leaf
  groups (func) and on the scan_in[0] port path (shift), both repaired to
  the flow's 10 ps margin at the tree stage or global route. The hold-drift
  report (``make hold-drift``) was not made on this build, so how much of
  the margin each class lost to routing in this run is not known; record
  14 measured it on run 21.
