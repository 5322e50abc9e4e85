.. ============================================================================
.. 05_global_route_probe.rst : stock clock tree and global route of run 06
.. ============================================================================

==========================================
Run 07: global route probe after run 06
==========================================

1. Run
======

The placed database of run 06 was taken through the stock clock tree
(SKIP_CTS_REPAIR_TIMING = 1) and the stock global route
(SKIP_INCREMENTAL_REPAIR = 1) at four threads in a scratch work folder, to
learn whether the floorplan routes before the clock and routing stages are
written. An earlier probe with the stock repair after the tree was stopped
after 20 minutes: with the port delays still on the ideal clock it found
14,716 endpoints with hold violations (worst -472 ps, the insertion delay at
the input registers), which the project's post-tree step must avoid by
sourcing the SDC again after the tree.

2. Results
==========

The tree builder placed 81 buffers on core_clk with a depth of 5. Global
routing derated every layer by 25 to 32% for pin access and blockages and
then did not converge. The tool's own lines::

  [INFO GRT-0053] Routing resources analysis:
  M2         Horizontal     977661        702735          28.12%
  M7         Vertical       950710        642767          32.39%
  [INFO GRT-0101] Running extra iterations to remove overflow.
  [INFO GRT-0102] Start extra iteration 29/30
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_cfg_clk_regs

It ran 54 extra iterations in two rounds over about 85 minutes and was stopped
without a result.

3. Diagnosis and next step
==========================

The global placer had already reported 5.5% of its tiles overflowed in
runs 02 to 04 and never reached its congestion target, and the layout
picture shows the lane arrays packed into the middle band beside empty
channel mouths and an empty north column. The 512-bit bank paths and the
crossing bus meet there. The next run spreads the middle band (lower
PLACE_DENSITY, soft blockages only at the channel mouths, host stage 1 at
the north pins by a region) and judges the result at global route before
any detailed routing.

4. Not checked
==============

No overflow figure was printed, so the size of the congestion is not known.
Timing after the tree was not read.
