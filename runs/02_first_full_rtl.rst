.. ============================================================================
.. 02_first_full_rtl.rst : first synthesis and placement of the full RTL
.. ============================================================================

======================================
Run 02: first full RTL, global placement
======================================

1. Run
======

The first synthesis of the full RTL (all fifteen files of design.json) gave
59,003 cells, eight of them SRAMs, with 9,371 scan-ready flops, four
synchronizer flops and 258 clock gates. The standard cells took 7,757 um2.
The RTL changed while the flow ran, and the netlist placed here has 60,068
cells (9,386 flops, 258 clock gates, 7,821 um2).

At 52% starting utilization and 1.25:1 the floorplan came to a core of
220.64 x 176.31 um, close to the plan's 220 x 176 um. Every check of
check_floorplan passed at global placement, with 32 chains of 291 to 294
flops (two on cfg_clk).

2. Results
==========

The tool's lines at the end of global placement were these.

::

  [INFO GPL-0041] Total routing overflow: 621.2997
  [INFO GPL-0042] Number of overflowed tiles: 6533 (5.25%)
  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
  [INFO FLW-0933] Scan chains: 32 (2 on cfg_clk), flops: 9386

Timing at global placement in functional mode was a WNS of -59.5 ps and a
TNS of -1.81 ns over 48 endpoints, all starting at ``tx_in_tuser``. The
floorplan's repair, without wires, already showed ``axil_arready`` at
-466 ps, a path from an AXI4-Lite input to an AXI4-Lite output with both
external delays of 1 ns in one 2 ns cfg_clk cycle.

3. Sign-off early run
=====================

``signoff run --early`` failed on the constraints.

::

  FAIL  sdc          17 of 21 items passed, 137 s
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 29 more: no [[timing.port]] gives input_ns
        fail input_delay/shift: axil_araddr[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 1] ns as written at SS)

The locked limits give port budgets in mode func only, and none for the scan
ports. A port delay without a budget fails, so the constraints were split.
Mode func keeps the port budgets and bounds the scan ports with
``set_max_delay``. Mode shift bounds every data port to a quarter of the
shift period. The flow's own SDC keeps input and output delays on the test
ports, so that repair still sees them. The next run passed the early
checks (run 03).

4. Not checked
==============

Global routing was not run, so the placer's congestion estimate is the only
figure of routability.
