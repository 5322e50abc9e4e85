.. ============================================================================
.. README.rst : implementation runs of iseran_fec
.. ============================================================================

===================
Implementation runs
===================

1. Runs
=======

Each run below decided something in the flow or the constraints, and its
record gives the tool's lines, the cause and the fix. Timing is in mode func
at SS (0.63 V, 100 C), with placement parasitics, ideal clocks, 5% derates
and 30 ps of setup uncertainty. Hold is at FF before the clock tree. The
SRAMs have a typical view only, so every figure is an estimate. Overflow is
the global placer's routing estimate, since no run has been routed yet.

The runs are listed in the following table, oldest first.

===  ==========================  ============  ========  ========  ========  ===============  ==========  ==========  ======
Run  Record                      Stage         WNS ps    TNS ns    Hold ps   Overflow         DRC         Area um2    Cells
===  ==========================  ============  ========  ========  ========  ===============  ==========  ==========  ======
01   01_flow_bringup.rst         global place  n/a       n/a       n/a       n/a              n/a         n/a         n/a
02   02_first_full_rtl.rst       global place  -59.5     -1.81     n/a       621 (5.25%)      n/a         21,450      67,116
03   03_detailed_placement.rst   detail place  -102.4    -2.97     -0.3      634 (5.38%)      n/a         21,514      67,639
04   04_routability.rst          detail place  +9.9      0         -0.2      651 (5.53%)      n/a         21,189      63,833
05   04_routability.rst          detail place  +43.8     0         +2.4      not estimated    n/a         21,106      62,911
06   04_routability.rst          detail place  +64.1     0         +2.5      not estimated    n/a         21,103      63,271
07   05_global_route_probe.rst   global route  n/a       n/a       n/a       not converged    n/a         n/a         n/a
08   06_channel_width.rst        global route  n/a       n/a       n/a       5,360            n/a         21,103      63,271
09   06_channel_width.rst        global route  n/a       n/a       n/a       0                n/a         21,081      63,635
10   07_clock_tree.rst           global route  +0.7      0         +9.6      0                n/a         22,272      76,214
11   08_first_full_pass.rst      global route  +2.5      0         +9.8      2                n/a         22,129      74,334
12   08_first_full_pass.rst      global route  n/a       n/a       n/a       0                n/a         22,129      74,334
13   09_routed.rst               global route  -47.0     -0.62     -12.6     0                63 [a]      22,081      71,659
14   09_routed.rst               global route  -42.2     -0.59     -13.4     0                n/a         22,083      71,673
14   10_signoff.rst              routed, GDS   -32.6     -0.15     -9.0      0                0 [b]       22,083      71,673
15   11_closure.rst              route probe   n/a       n/a       n/a       n/a              20,062 [c]  n/a         n/a
16   11_closure.rst              global route  +10.4     0         +10.0     0                22,081 [c]  22,094      71,838
17   11_closure.rst              global route  +10.4     0         +10.0     0                21,859 [c]  22,277      74,234
18   12_routed.rst               global route  +9.9      0         +10.1     0                17,088 [c]  22,274      70,114
18   12_routed.rst               routed, GDS   +7.7      0         +4.6      0                pass [d]    22,274      70,114
19   12_routed.rst               route probe   +9.9      0         +10.1     0                15,401 [c]  22,297      70,536
20   13_closing.rst              global route  +9.6      0         +10.0     0                16,785 [c]  22,224      69,626
20   13_closing.rst              routed, GDS   +21.3     0         +1.1      0                pass [e]    22,224      69,626
21   14_hold_cells.rst           global route  +11.7     0         +9.5      0                n/a         21,834      65,817
21   14_hold_cells.rst           routed        +14.8     0         -4.1 [f]  0                0 [g]       21,854      66,039
23   15_release_1_1.rst          global route  +12.4     0         +9.6      0                17,139 [c]  21,835      69,919
23   15_release_1_1.rst          routed, GDS   +20.2     0         +1.4      0                pass [h]    21,835      69,919
24   17_release_1_2.rst          global route  +15.0     0         n/a       0                17,136 [c]  21,900      n/a
24   17_release_1_2.rst          routed, GDS   +2.8      0         -0.4 [i]  0                pass [h]    21,900      66,279
27   18_release_1_2.rst          routed, GDS   +11.9     0         +2.1      0                pass [h]    21,901      66,284
28   18_release_1_2.rst          global route  +17.5     0         n/a       0                11,019 [c]  21,901      n/a
28   18_release_1_2.rst          routed, GDS   +26.4     0         +2.1      0                pass [h]    21,901      66,284
29   19_release_1_3.rst          global route  +17.5     0         n/a       0                11,019 [c]  21,901      n/a
29   19_release_1_3.rst          routed, GDS   +26.4     0         +2.1      0                pass [h]    21,901      66,284
31   20_release_1_4.rst          global route  +10.8     0         n/a       0                17,479 [c]  21,890      n/a
31   20_release_1_4.rst          routed, GDS   +18.9     0         +0.7      0                pass [h]    21,890      66,213
32   21_release_1_5.rst          global route  +12.1     0         n/a       0                n/a         n/a         n/a
32   21_release_1_5.rst          routed, GDS   +23.3     0         +3.8      0                pass [h]    n/a         66,551
33   21_release_1_5.rst          global route  +14.3     0         n/a       0                17,889 [c]  21,868      n/a
33   21_release_1_5.rst          routed, GDS   +25.1     0         +0.8      0                pass [h]    21,868      65,573
===  ==========================  ============  ========  ========  ========  ===============  ==========  ==========  ======

Runs 08 and 09 are probes of the global router on placed databases without
a clock tree, and their overflow is the router's own figure. Run 10 gives
the timing of its clock tree stage with placement parasitics and propagated
clocks; its global route converged, and the repair after it stopped the
stage. Run 11 is the RTL of 39e88ff through the same stages; its timing is
after the clock tree with placement parasitics, and its overflow is that of
its three global routes, each of which the stage then stopped after
(record 08). Run 12 probed run 11's clock tree database without the flow's
pin access step. Run 13 is the same RTL with the SRAM straps moved away
from the macro edges and delay cells for hold; its timing is the flow's
global route report, with global route parasitics (record 09). Run 14 adds narrower via
stacks from the rails to the M9 straps (record 09). Its second row is the
same run detailed-routed, finished without the ECO stage, and judged by a
whole sign-off run: setup at SS and hold at FF as sign-off gives them,
with extracted parasitics (record 10).
runs/signoff.csv is generated: ``signoff run --record`` wrote it from run
20's whole sign-off run, and the record check of later runs compares with
it.
The DRC column is the detailed router's count: [a] after its tenth
iteration, when run 13 was stopped; [b] at the end of routing. The kit's
deck in sign-off then found 8,267 V6 spacing markers in the grid's via
stacks, which the router's count leaves out (record 10). Runs 15 to 17 are
record 11: run 15 is run 14's global-routed database with the rails' via
stacks removed, routed for one iteration; runs 16 and 17 are new runs from
the floorplan with the fixes of run 14's misses, whose timing is the flow's
report after global route and its repair, both corners in one session.
[c] is the router's count after its first iteration; neither run was
routed to the end. Runs 18 and 19 are record 12: run 18's first row is the
flow's report after global route, its second row sign-off's figures of the
routed block (setup at SS, hold at FF, extracted) and the DRC of its
variant r18c; [d] is sign-off's DRC, 3 of 3 items in 83 of 414 windows.
Run 19 is a cell-padding probe to the first router iteration. Run 20 is
record 13, the closing run: a clean ``make signoff`` from an empty build
folder, whose first row is the flow's report after global route and its
second sign-off's figures of the routed block; [e] is sign-off's DRC, 3
of 3 items in 83 of 414 windows. runs/signoff.csv now comes from run 20's
sign-off run. Run 21 is record 14: run 20's placement with the new clock
tree stage (restitched chains, SRAM clocks at their pins, the M6 clock
estimate and the copy stages, variant hold4), as the flow reports it after
global route and its repair. Its second row is variant hold2, the same
without the copy stages, routed and timed by the ECO check (each mode SDC
at each corner, extracted): [f] is hold at FF in mode shift, at a scan
input, +4.95 ps in mode func; [g] is the router's count. Run 23 is
record 15, the clean run of release 1.1: its first row is the flow's
report after global route and its repair, with the first detailed-route
iteration's count [c]; its second row is sign-off's (setup at SS, hold at
FF in both modes), and [h] is sign-off's drc, routing and lvs groups, all
passing; runs/signoff.csv now comes from its sign-off run. Run 24 is
record 17, the first clean run with the spare cells: its rows are read as
run 23's, its cell count is sign-off's placed cells, and [i] is hold at
FF in mode shift, the one miss of its sign-off run (+2.7 ps in mode func).
Its global-route row gives no hold figure, since the flow's report there
gives setup only. Runs 26 to 28 are record 18. Run 26 was stopped by the
kernel in its detailed route for want of memory and has no row. Run 27
ended SIGNOFF PASS with the ECO stage of a3cdd41, which copied its routed
database unchanged. Run 28 is the clean run of release 1.2, whose rows
are read as run 24's; its routed database is run 27's, and runs/signoff.csv
now comes from its sign-off run. Run 29 is record 19, the clean run of
release 1.3, whose rows are read as run 28's: every M9 strap is a supply
pin, and its placement, routing and figures are run 28's but for the
static drop. runs/signoff.csv comes from its sign-off run, unchanged.
Run 30, a trial of VSS straps near the column ends, was routed only and
has no row (record 19, section 11). Run 31 is record 20, the clean run of
release 1.4 from the repaired RTL, with run 29's flow. Runs 32 and 33
are record 21, with run 31's flow. Run 32 laid out the first form of the
eviction repair and failed sign-off on the die area alone (40,059 um2);
its build folder was lost with the machine before its area and first
router count were read, and its cell count is sign-off's placed cells.
Run 33 is the clean run of release 1.5.
Runs 18 and 19 took run 17's netlist and floorplan. Run 01 ran on empty units and has no meaningful timing. Runs 05 and 06
placed without the routability loop, which gives the only overflow
estimate. Run 06 is the committed settings on the latest RTL, with no
endpoint under 50 ps of slack. Run 07 took run 06 through the stock tree
and global route, which did not converge.
The rebuild lane count was set from two syntheses of this flow, recorded in
lanes_16_vs_32.rst. Area is the
placed area of cells and SRAMs as report_design_area gives it, and the cell
count includes taps and the buffers of placement.

2. Reproducing a run
====================

``make place`` runs the flow from synthesis to detailed placement under
build/flow/, and ``make timing`` reads the placed timing by unit into
build/flow/reports/asap7/iseran_fec/base/place_timing.rpt. Experiments take
another FLOW_VARIANT or FLOW_WORK, and settings go in FLOW_ARGS, for example
``make global-place FLOW_VARIANT=density FLOW_ARGS="PLACE_DENSITY=0.6"``.
