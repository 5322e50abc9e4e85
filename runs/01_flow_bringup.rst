.. ============================================================================
.. 01_flow_bringup.rst : flow scripts brought up on the port-level RTL
.. ============================================================================

=================================
Run 01: flow bring-up on stub RTL
=================================

1. Run
======

The flow was first run while the units were still empty modules. A scratch
copy of the RTL in build/flow_stub/ added a two-stage host pipeline (1,154
flops behind two clock gates) and 64 cfg_clk register flops, so that scan
replacement, stitching and both clock domains had something to work on. The
SRAM wrapper instance carried a keep attribute in that copy, since Yosys
removed macros whose read data went unused. CORE_UTILIZATION was 34 to fit
the eight SRAMs around so little logic. The run reached global placement.

2. Findings and fixes
=====================

The following table lists what the run showed and what changed.

==  ==========================================================  ===========================================================
No  Seen                                                        Fix
==  ==========================================================  ===========================================================
1   ``[ERROR PDN-0179] Unable to repair all channels.`` after   pdngen takes the lowest strap layer above the rails (M8) as
    69 lines of ``[WARNING PDN-0178] Remaining channel ...      the one that must reach them. The rails and the M9 straps
    on M2`` with M8 and M9 straps in one grid                   are built in a first grid, the M8 straps and the SRAM
                                                                straps in a second one (pdn.tcl).
2   ``u_rx_even_s1.u_macro MY LOCKED 2052 129792 35302          place_macro rounds the location up to the M4 track pitch.
    176592`` against a core top of 176580                       macros.tcl now rounds north rows down and south rows up.
3   2,614 ``FAIL supply: ... is unconnected`` lines for the     ORFS connects supplies only in its final report. The scan
    port buffers of ``buffer_ports`` and the scan buffers       hooks and a POST_DETAIL_PLACE hook run global_connect.
4   ``Warning: There are 2304 unconstrained endpoints.`` in     OpenSTA passes no rising edge through an ICG held open by
    shift mode, all behind clock gates                          case analysis. The constraint check reads run-time copies
                                                                of the flop libraries without the falling arc's condition,
                                                                as sign-off does.
5   ``Number of I/O 0`` in ``place_pins``                       Pins placed in the floorplan hook are kept by ORFS's own
                                                                pin placement, so no override is needed.
==  ==========================================================  ===========================================================

3. Not checked
==============

Timing figures of this run mean nothing, because the units were empty.
