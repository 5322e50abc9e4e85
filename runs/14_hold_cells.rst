.. ============================================================================
.. 14_hold_cells.rst : run 21, hold cells fixed at their causes
.. ============================================================================

==============================================
Run 21: hold cells fixed at their causes
==============================================

1. Run
======

Release 1.0 (run 20, record 13) carries 5,706 hold cells, 8% of its 69,626
placed cells. Run 21 takes them back class by class, each at its cause,
from run 20's placement: its database after detailed placement
(``3_place.odb``) was copied into flow variants of their own, and the clock
tree stage and global route were run again with each change. Variant hold1
holds three attempts at the host_in registers. Variant hold2 has the
restitched chains, the new SRAM clocks and the clock estimate, and was
routed (section 6); variant hold3 is hold2 repaired with M5's estimate,
and variant hold4, the tree that is kept, adds the copy stages (section
3). No clean ``make signoff`` of the new flow has run yet.

The release 1.0 figures that this work is judged against come from run 20's
records: ``make hold-cells`` on its databases, its sign-off report
(build/signoff/full/report.json) and its own checks (make signoff log).

===================================  ====================================
Figure (run 20)                      Value
===================================  ====================================
hold cells, tree stage               5,469
hold cells, global route             237
placed cells                         69,626
standard-cell area                   9,656.1 um2 (check-utilization)
full load, standard cells, SS        24.460 mW
quarter load, standard cells, SS     7.430 mW (30.4%)
idle, standard cells, SS             3.112 mW (12.7%)
setup at SS                          +21.3 ps (func), +1,991 ps (shift)
hold at FF                           +1.1 ps in both modes
===================================  ====================================

2. Hold cells by class
======================

``make hold-cells`` follows each hold cell to the pins that it delays and
counts it under the first class that applies. The hop table traces every
scan input back to the flop that drives it.

::

  run 20                                  run 21 (variant hold4)
  scan hops            hops hold cells    scan hops            hops hold cells
  one leaf group       3191        0      one leaf group       8422        0
  two leaf groups      6386     3362      two leaf groups      1155      413
  from a port            32        9      from a port            32        8

  hold cells      before  added  total    hold cells      before  added  total
  SRAM pins          966      0    966    SRAM pins            0      0      0
  axil                65      4     69    axil                65      1     66
  host_in            576     33    609    host_in            576    145    721
  internal           605     72    677    internal           518    105    623
  rx_in                0      7      7    rx_in                0     15     15
  scan, to SI       3255    116   3371    scan, to SI        358     63    421
  stream tready        2      0      2    stream tready        2      0      2
  tx_in                0      5      5    tx_in                0     12     12
  total             5469    237   5706    total             1519    341   1860

"before" counts the cells of the tree stage, "added" those of global
route. The target was under 2,000 in all and under 500 on scan hops, and
both are met at global route. The variants on the way there:

========  ==================================================  ======  ======  =====
Variant   Tree stage                                          Tree    Global  Total
                                                                      route
========  ==================================================  ======  ======  =====
run 20    release 1.0                                         5,469   237     5,706
hold2     chains restitched, SRAM clocks, M6 estimate         1,662   419     2,081
hold3     as hold2, its repair with M5's estimate             1,847   179     2,026
hold4     as hold2, with the copy stages                      1,519   341     1,860
========  ==================================================  ======  ======  =====

3. Causes and fixes
===================

Scan hops. The chains were stitched by location after global placement,
when no clock tree exists, so 6,386 of 9,577 hops joined flops on different
leaves (the buffer or gate that drives their clock pins). At FF before the
repair, 3,245 scan hops lay below the 10 ps margin, and every one of them
crossed leaves: a hop within one leaf has the flop's own clock-to-QN of
about 30 ps against a hold of 5 ps and 8 ps of uncertainty. The chains are
now rebuilt after the tree and before its repair (flow/scan_restitch.tcl):
each domain keeps its chains, each chain is cut again from whole leaf
groups in order of their centre along x, and the groups climb the west half
of the strip and come back down the east half, as the flops did before.
35 buffers that placement had put on hops are removed. The chains hold 290
to 306 flops, and the floorplan check's chain rules pass on the restitched
database (``make check-chains``), whose bad case fails.

SRAM pins. Each tapped tree net drove one or two SRAM clock pins through one
buffer placed by the net's driver, over up to 112 um of wire. The placement
estimate gave those pins 220 to 346 ps of slew, and at FF the pins came 37
ps after the registers that write them (median over 926 endpoints), so the
tree stage put 966 hold cells on SRAM pins. Global routing and extraction
then put the same pins 30 to 45 ps earlier. Each SRAM now has a buffer at
its clock pin and one beside the tap, and the tap starts on the input net of
the nearest leaf and moves up the tree until the pin leads the core_clk
mean by 25 ps at FF, with single buffers (9 ps each) to take back an
overshoot, since a stage near the root is worth up to 40 ps.

::

  [INFO FLW-0943] u_rx_even_s1.u_macro clock leads the core_clk mean by 27.0 ps at FF
  [INFO FLW-0943] u_tx_even_p.u_macro clock leads the core_clk mean by 25.3 ps at FF
  [INFO FLW-0943] u_tx_even_q.u_macro clock leads the core_clk mean by 32.9 ps at FF
  [INFO FLW-0944] SRAM clock taps moved up 5 stages, 9 lag buffers

The pins see 15 to 17 ps of slew, and no SRAM pin needs a hold cell.

Clock wire estimate. The tree stage estimated clock wires with M5's
resistance and capacitance. Against run 20's extraction that put the
core_clk registers 15.6 ps late on average and the cfg_clk registers 8.8 ps
late, since the core_clk tree has far more wire and the cfg_clk delay sits
mostly in its stacked balance buffers. cfg_clk balanced 3.4 ps after
core_clk at the tree stage was therefore 10.3 ps after it once routed, and
the crossing hold needed an ECO swap. The error of each estimate against
run 20's extraction, at SS over every register:

===========  ====================  ====================  =================
Estimate     core_clk mean (sd)    cfg_clk mean (sd)     SRAM pins mean
===========  ====================  ====================  =================
M4           +27.0 (3.8)           +13.8 (1.7)           +64.2
M5           +15.6 (3.5)           +8.8 (1.3)            +55.9
M6           +4.3 (3.3)            +6.4 (1.3)            +47.0
M7           -10.7 (3.6)           -1.9 (1.5)            +37.0
global route +31.2 (3.4)           +19.7 (2.5)           +30.3
===========  ====================  ====================  =================

The tree is still built with M5's values, and everything after it (the
SRAM taps, the gate moves, the cfg_clk balance and the repair) uses M6's.
Run 21 balanced cfg_clk 4.5 ps ahead of core_clk at SS.

host_in. The input ports' minimum delay of 0 counts from the mean clock
arrival, and the host_in stage-1 registers sit behind their group gates
and two buffer stages. Those branches carry more wire than the tree's
average, so they arrive near the mean at SS but 15 to 21 ps after it at FF,
where hold is judged. The tree builder balances at its own estimate, and
the existing move of late gates judges at SS. Three attempts to clock the
port registers earlier, all on variant hold1 and judged by the endpoints
below the margin at FF before the repair, were worse than leaving them:

==================================================  =======  ========  ======================================
Attempt                                             host_in  internal  Why it fails
==================================================  =======  ========  ======================================
none (variant hold2)                                576      659
gates up the tree until 10 ps early at SS           548      1,197     judged at SS, and moves that pass
                                                                       the port window are undone: host
                                                                       group 2 still 23 ps late at FF
gates up until 12 ps early at FF, then single       551      1,421     host stage 2 and encoder t1 copy the
buffers back; the copying registers likewise                           port registers without logic, and 453
                                                                       and 192 misses move there, with
                                                                       on-chip variation on the split
                                                                       branches
as above, the copying registers on their leader's   576      1,659     372 lag buffers, and port registers
net                                                                    up to 5.9 ps outside sign-off's 50 ps
                                                                       port window at SS
==================================================  =======  ========  ======================================

The host_in class therefore stays open, at 576 cells from the tree stage.
The code of the attempts was not kept.

Internal and other ports. Of variant hold2's internal endpoints below the
margin before the repair (622), most are copies without logic between two
gated branches: ``u_host_pipe`` first to second stage (119), encoder t0 to
t1 (69), shadow to committed words (41), and the committed coefficients to
their copies in the TX and RX paths (316). The last cross from cfg_clk to
core_clk, whose trees share no path inside the block, so on-chip variation
acts on both insertion delays; they were left. Within one clock, a gate
whose registers mostly copy one other gate's registers now moves onto that
gate's clock net, so that the two share their path down to the gates,
unless its registers move by more than 8 ps at FF (flow/clock_gate_skew.tcl):

::

  [INFO FLW-0945] 16 of 66 copying gates moved onto the clock net of the gate that they copy

That took the internal cells from 659 to 518 at the tree stage. The axil
inputs (65) have the same cause as host_in on cfg_clk; the other ports
(tx_in, rx_in, tready) take 29 cells, all but two at global route.

Repair session. With the restitch and the new SRAM clocks, the repair after
the tree crashed in repair_design (signal 11 in dbNetwork::net), twice,
while the same database read afresh repaired cleanly. The repair now runs
in a session of its own (flow/cts_repair.tcl, step 4_2_cts_repair).

4. Hold margin
==============

The repairs keep 10 ps of hold margin beyond the 8 ps uncertainty. ``make
hold-drift`` times every hold endpoint within 60 ps at FF on the tree
stage's database (placement estimate), on the global-route database (its
estimate) and on the routed database with its extraction, and gives how
each endpoint's slack moves between them, by class. On run 20's databases
(the tree estimate with M5, as run 20 used), over endpoints within 25 ps at
the earlier stage:

::

  step                   class           count  median      1%    0.2%   worst
  tree to global route   scan, to SI      5515     0.5    -2.7    -5.4    -8.6
  tree to global route   internal         1566     0.9    -4.2    -6.0    -7.5
  tree to global route   host_in           223     0.3    -7.3    -7.9    -7.9
  tree to global route   all              7379     0.5    -4.2    -7.3   -13.3
  global route to route  scan, to SI      5520    -0.6    -4.8    -7.6   -14.5
  global route to route  internal         1593    -0.7    -4.4    -9.6   -11.5
  global route to route  host_in           240     0.2    -7.2    -9.5    -9.5
  global route to route  rx_in             219     8.4   -10.1   -12.3   -12.3
  global route to route  all              7824    -0.6    -5.2    -9.3   -14.5
  tree to route          all              7376    -0.1    -5.9    -8.8   -17.3

Routing takes up to 9.3 ps from one endpoint in 500 that global route had
repaired, and 14.5 ps at worst. A 10 ps margin covers all but about one in
a thousand, which is what the ECO swaps are left with (run 20 had one
routed miss, -0.2 ps). The margin stays at 10 ps. The global route figures
are after that stage's own repair, so the first step shows the losses that
it left, not all that it saw.

5. Global route
===============

Global route of variant hold2, at 12 threads (hold4 at 4 threads beside
detailed route gave the same overflow):

::

  Total          4385877       1473322           33.59%             0 /  0 /  0
  [INFO RSZ-0046] Found 435 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 419 hold buffers.

=======================  ===========  ============  ============
Figure                   run 20       hold2         hold4
=======================  ===========  ============  ============
overflow                 0            0             0
setup at SS              +9.6 ps      +11.9 ps      +11.7 ps
hold at FF               +10.0 ps     +7.4 ps       +9.5 ps
hold cells added         237          419           341
cells, taps aside        69,626       66,039        65,817
standard-cell area       9,656.1 um2  9,286.5 um2   9,266.1 um2
=======================  ===========  ============  ============

Global route adds 145 to 165 hold cells on host_in and 105 to 177
internal, where run 20 added 33 and 72. Its estimate puts the clock wires 31 ps (core_clk) and 20
ps (cfg_clk) later than the routed extraction, much as M5 did, so paths
that the tree stage repaired with M6's estimate fall below the margin again
at global route, on the wire-heavy gated branches most.

6. Routed
=========

Variant hold2 (the tree without the copy stages) was routed at 14 threads
beside the other variants and CI: 17,005, 1,827, 1,108, 19, 5, 5 and 0
violations after iterations 0 to 6, in 2 h 28 min (peak 31.2 GB), where run
20 took 2 h 50 min at 12 threads from 16,785. The ECO check then timed the
extracted database as sign-off does, before any swap:

::

  miss
  balance         -8.56
  setup_func_SS   14.79
  hold_func_SS    14.73
  hold_func_TT    10.81
  hold_func_FF    4.95
  setup_shift_SS  1984.37
  hold_shift_SS   2.22
  hold_shift_TT   -0.73
  hold_shift_FF   -4.08

Every core_clk and cfg_clk crossing meets hold at FF with the 10 ps margin
before any swap (core_clk to cfg_clk +15.3 ps at worst, cfg_clk to
core_clk +14.0 ps; run 20 read -0.2 ps there before its swap). cfg_clk
lies 8.6 ps ahead of core_clk at SS, within the 15 ps of make
check-port-clock, and 14.5 ps ahead at FF, as its delay is mostly cells.

The miss is in mode shift, at the scan port boundary that the shift SDC now
checks (integration notes, 4.3): ``scan_in[2]`` to the first flop of its chain
(``u_rx_path.u_rebuild.g_out[3].data_q[38]``), -4.08 ps at FF. Global
route put that port wire at 26.6 ps and the extraction at 9.8 ps, so the
repair after global route saw 12.4 ps of slack. Every chain's first
flop lies 60 to 240 um from its port buffer, in run 20 too, whose chain
starts had +0.4 ps under the same constraint; chain 2 now starts on a
gated branch 14 ps after the mean. A swap cannot repair it, since the path holds only the LVT
port buffer.

``make hold-drift`` on variant hold2:

::

  step                   class           count  median      1%    0.2%   worst
  global route to route  scan, to SI      7889    -0.6    -2.3    -4.4   -22.7
  global route to route  internal         1751    -0.1    -3.4    -4.8    -5.6
  global route to route  host_in           331    -0.7    -6.8   -11.2   -11.2
  global route to route  all             10486    -0.5    -3.8    -7.2   -22.7
  tree to route          all              9846    -0.1    -5.1    -9.2   -19.9

The margin measured on run 21 agrees with run 20's (one endpoint in 500
loses 7.2 ps from global route to route), and the worst losses are the
long port wires of the scan inputs.

7. Next
=======

- The flow SDC now gives the 32 scan inputs a minimum delay of -20 ps, so
  that the repairs keep 20 ps more on those paths than the shift SDC asks
  (every chain's port wire is 60 to 240 um long, in run 20 as well); on
  the routed path above it reads -24.1 ps. Route the kept tree (variant
  hold4) with it to see its figures.
- Make the global-route estimate of clock wires match the extraction, or
  repair hold at the tree stage and global route with one estimate.
- One clean ``make signoff`` of the new flow for release 1.1.
