.. ============================================================================
.. lanes_16_vs_32.rst : rebuild lane count set from the first synthesis
.. ============================================================================

=======================================
Rebuild lanes: cell count at 32 and 16
=======================================

1. Runs
=======

The full RTL was synthesized twice with the flow's synthesis settings
(ASAP7 LVT and SLVT, empty adder map, -noabc with the area script), once
at the planned 32 rebuild lanes and once with ``REBUILD_LANES`` set to 16
through the flow's top-level parameter setting.

=====  ===========  ===================  ==========================================
Lanes  Cells        Chip area (um2)      Source
=====  ===========  ===================  ==========================================
32     60,210       19,957 with SRAMs    synth_stat.txt of build/flow, 23:20 netlist
16     56,017       19,558 with SRAMs    synth_stat.txt of build/flow_lanes16
=====  ===========  ===================  ==========================================

Yosys's own lines::

  32 lanes:  60210 ... cells    Chip area for module '\iseran_fec': 19956.894460
  16 lanes:  56017 1.96E+04 cells    Chip area for module '\iseran_fec': 19558.058560

2. Decision
===========

16 lanes is nearer the 50,000 cells planned, so ``REBUILD_LANES`` is 16.
The top-level bench then measured 63.5 rebuild cycles per fragment, which
gives 1,016 lane-cycles against the limit of 1,024, and passed every run.
The RX rate under loss and the MAC-side buffer for 16 lanes are stated in
the specification (section 10.7) and the integration notes.

3. Not checked
==============

The two netlists come from RTL two hours apart; the 16-lane one includes
later fixes in the RX path, which changed the count by a few hundred cells
at most. The cell counts include no scan, clock tree or repair buffers.
