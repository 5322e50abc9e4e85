.. ============================================================================
.. release_notes.rst : Iseran-FEC release 1.0 notes
.. ============================================================================

==============================
Iseran-FEC release 1.0 notes
==============================

1. Release
==========

Release 1.0 hands ``iseran_fec``, the erasure-coding engine of one 200G
plane, to the NIC top level as a hard ASAP7 block at 1.0 GHz. It is built by
``make handoff`` from the final database of the release run, which writes
the views to build/handoff/ and lists them in build/handoff/MANIFEST.txt
with their checksums, the flow variant, the database and the commit.

Release 1.0 comes from run 20 (runs/13_closing.rst): ``make signoff`` on a
clean checkout of abf65fc with an empty build folder, which built the block
to GDS and ended SIGNOFF PASS with every project check passing, then
``make handoff`` on the same build, then ``signoff run
signoff/iseran_fec.toml --release`` on the same build, which ended
SIGNOFF PASS at da977da (29 groups, its record group comparing 23 figures
with runs/signoff.csv; 35 minutes at 12 jobs). The commits after abf65fc up to the release change
no input of the flow: they add the hand-off check of constant ports, the
hold-cell report, the layout picture with pins and the documents, and empty
signoff/pending.

Release 1.0 is commit 9100ed0, the last of its release. Its layout and
views are rebuilt from that commit with an empty build folder by ``git
checkout 9100ed0``, ``make signoff SIGNOFF_JOBS=12`` (about 5 hours at 12
threads) and ``make handoff``. Later commits change the flow, so the same
commands on them give another layout.

2. Contents
===========

The release contains the views given in the following table.

=====================================  ============================================
File                                   Contents
=====================================  ============================================
``iseran_fec.gds``                     final layout, SRAMs as empty cells      
``iseran_fec.lef``                     abstract: outline, pins, obstructions, supply
``iseran_fec_{ss,tt,ff}.lib``          late timing view of each corner (setup)
``iseran_fec_{ss,tt,ff}_early.lib``    early timing view of each corner (hold)
``iseran_fec.v``                       final netlist with the scan chains
``iseran_fec_{ss,tt,ff}.spef``         extracted parasitics, one extraction
``iseran_fec_func.sdc``                functional mode constraints
``iseran_fec_shift.sdc``               scan shift mode constraints
``iseran_fec_power.rpt``               power at idle, quarter and full load, SS
``iseran_fec_gated.rpt``               share of flops behind clock gates
``iseran_fec_model_vs_flat.rpt``       timing views against the flat block
``iseran_fec_readback.rpt``            read-back of every view
``MANIFEST.txt``                       sizes, checksums and origin of the above
=====================================  ============================================

The chain listing (``scan_chains.txt``) of the same run goes with the
netlist. The integration notes give the pin map, the port timing, the clock
insertion delays, the reset behavior, the IR-drop share and the open
questions for the NIC. The interface datasheet specifies the ports and
registers.

3. Figures
==========

The figures of the release are given in the following table, all from run
20 (sign-off run, the project's checks and the hand-off reports).

===============================  ===============================  =======================================
Figure                           Target                           Run 20
===============================  ===============================  =======================================
cells, synthesized               57,000 planned                   57,213
die                              at most 40,000 um2               222.995 x 179.196 um (39,960 um2)
setup slack at SS                not negative                     +21.3 ps (func), +1,991 ps (shift)
hold slack at FF                 not negative                     +1.1 ps in both modes
static IR drop                   3% per rail                      1.85% VDD, 2.45% VSS
idle power                       at most 15% of full load         12.7% (3.11 of 24.46 mW)
quarter-load power               at most 40% of full load         30.4% (7.43 mW)
gated flops                      at least 90%                     98.4% (9,458 of 9,613)
SLVT share                       at most 32% of cells             4.1% (2,846 of 69,626)
clock slew                       at most 60 ps                    30.7 ps
cfg_clk against core_clk         within 15 ps                     6.9 ps at SS
scan chains                      at most 500 flops                32 chains of 292 to 301 flops
DRC, LVS, routing                clean                            3 of 3, 7 of 7, 5 of 5 items
sign-off                         SIGNOFF PASS                     SIGNOFF PASS, 28 groups
release run                      no open item                     SIGNOFF PASS, 29 groups
===============================  ===============================  =======================================

The clock insertion delays, the port windows at each corner and the
comparison of the timing views with the flat block are in the integration
notes (sections 3.2, 4.2 and 5.2), also from run 20.

4. Known limitations
====================

- Hold inside the block is +1.1 ps at FF, on a crossing from a core_clk
  counter to the cfg_clk read-data register. The block meets it alone;
  flat timing at the top may read a few ps less (integration notes,
  section 4.2).
- The SRAMs have a typical-only model. Their timing carries a 10% derate in
  place of slow and fast views, and every SRAM figure is an estimate. The kit has
  no SRAM layout, so the GDS holds an empty cell for each.
- The timing views have no derates, because ``write_timing_model`` leaves them
  out. At SS they are 15 to 44 ps optimistic against the block's own derated
  timing (integration notes, section 5.2). The port paths are checked flat.
- The three SPEF files hold one extraction, because the platform has one set
  of extraction rules.
- LVS compares the pins only, because the kit has no device-level deck.
  Sign-off's DRC ran the kit's deck on 83 of the die's 414 windows, and
  39,180 markers in 14 rules that stock blocks break too are not judged.
- Only scan shift is constrained. Capture at speed is not part of the
  specification. In OpenSTA, the shift SDC leaves the paths from flops
  behind the clock gates untimed, because a gate whose test enable is held
  at 1 passes no clock edge there (integration notes, section 4.3).
- The mutant fec_tx_encoder.sv:407 (a row-two operand gate held open)
  survives sign-off's mutant run, since it changes power only; the
  operand isolation bench (``make check-operand``) catches it on every
  lane. The other survivors are equivalent (design review, section 4).
- The hold cells are 5,706 (8% of the cells), 59% of them on scan hops.
- A clean ``make signoff`` takes about 5 hours at 12 threads, against
  the four hours that the closure aimed at; detailed route is 2 h 57 min
  of it.

5. Open items
=============

- The NIC has still to confirm the points of section 14 of the integration
  notes: flag 29 on the first beat from the transport and the MAC, the
  discard on flag 29 by the receivers of the block's outputs, flag 28 from
  the transport, the 565-beat buffer in front of ``rx_in``, cfg_clk in phase
  with core_clk, and no host write during a core reset.
- signoff/pending is empty at the release.
