.. ============================================================================
.. release_notes.rst : Iseran-FEC release notes
.. ============================================================================

==========================
Iseran-FEC release notes
==========================

1. Release 1.5
==============

1.1 Release
-----------

Release 1.5 repairs the RX eviction order for fragments that arrive in
sprayed order, so that a receiver keeps a block that is still arriving
while it holds one that can be solved at once. It comes from run 33
(runs/21_release_1_5.rst): ``make gds`` on a clean checkout of 3c85e7c
with an empty build folder (1 h 42 min to GDS), then ``make signoff
SIGNOFF_ARGS=--record`` at a9cdd4e on the same build (31 min), which ran
the ECO stage, the final report and the GDS again from the routed database
and ended SIGNOFF PASS with every project check passing. a9cdd4e adds a
step to the ECO stage for the port-register skew, which the first sign-off
run missed (53.4 ps against 50 ps). The other commits between the two
change the testbench and the documents. ``make eco-metal`` with ``make
signoff-eco``, ``make handoff`` and ``signoff run signoff/iseran_fec.toml
--release`` followed on the same build (record 21, sections 6 and 7).
The flow is release 1.4's with that step.

Release 1.4 stays buildable from 4b720dc (section 2.1): ``git checkout
4b720dc``, ``make gds`` with an empty build folder, then ``make signoff``
and ``make handoff``.

1.2 Changes
-----------

- An RX eviction takes first the oldest open block that misses no more
  data fragments than it has received parity rows, then the order of
  release 1.4 (interface datasheet, section 4.3). When every open block
  still waits for data or parity, the evicted block is counted
  unrecoverable, none of its fragments is rebuilt, and its later
  fragments are classed late.
- A new TX_TIMEOUT or RX_TIMEOUT applies within three core_clk cycles of
  the rise of axil_bvalid of its write (interface datasheet, section 4.4).
  The design is unchanged, and the datasheet said two cycles, which holds
  for RX_TIMEOUT alone.
- The ECO stage takes the clock cells above core_clk port registers that
  arrive more than 40 ps after the mean to the faster flavour
  (implementation flow, section 4).
- The testbench has a test of the sprayed case, which fails on release
  1.4's RTL, and three more eviction cases. Its model of the design, the
  reference model and both Murphi models of the RX side follow the new
  order.

The stall table, the MAC figures and the long-run rate of the datasheet
do not change, since a decode still starts by eviction, in the same
cycles.

1.3 Contents
------------

The views of release 1.3 (section 3.3), written from run 33.

1.4 Figures
-----------

Run 33 against run 31 (release 1.4):

===============================  ==============================  ====================  ====================
Figure                           Target                          Release 1.5 (run 33)  Release 1.4 (run 31)
===============================  ==============================  ====================  ====================
setup slack at SS                not negative                    +25.1 ps              +18.9 ps
hold slack at FF, func           not negative                    +0.8 ps, one swap     +0.7 ps, no swap
hold slack at FF, shift          not negative                    +0.8 ps, one swap     +0.7 ps, no swap
hold cells, total                (no limit)                      1,608                 1,621
full-load power, SS              (no limit)                      23.970 mW             24.220 mW
quarter-load power               at most 40% of full load        7.250 mW, 30.2%       7.440 mW, 30.7%
idle power                       at most 15% of full load        3.002 mW, 12.5%       3.134 mW, 12.9%
static drop, VSS                 3% (2.5% aim)                   1.24%, 7.8 mV         1.27%, 8.0 mV
static drop, VDD                 3% (2.5% aim)                   0.90%, 5.7 mV         0.78%, 4.9 mV
port skew, core_clk              at most 50 ps                   39.1 ps               39.6 ps
cells synthesized                                                56,647                57,313
placed cells                                                     65,573                66,213
SLVT share                       at most 32%                     1.7%                  1.6%
die                              at most 40,000 um2              39,940 um2            39,973 um2
metal-only ECO                   SIGNOFF PASS, frozen            SIGNOFF PASS, 4 of 4  SIGNOFF PASS, 4 of 4
sign-off                         SIGNOFF PASS                    SIGNOFF PASS          SIGNOFF PASS
===============================  ==============================  ====================  ====================

The gated share (97.9%) is release 1.4's. Setup at SS is again above
release 1.1's +20.2 ps, and full-load power is under release 1.2's
24.120 mW. Neither is a target of the specification.

1.5 Known limitations
---------------------

- The limitations of release 1.4 (section 2.5) stand, except where the
  figures above replace them.
- The eviction order counts fragments and parity rows. A block that it
  takes as solvable is still unrecoverable when software has written a
  table whose coefficients are zero or equal for the fragments that the
  block misses.
- The Murphi models show that each tier of the order is reached, but no
  property checks which block is chosen.
- The ECO stage made one hold swap under its 1.0 ps margin, where releases
  1.2 to 1.4 made none. Hold at FF is +0.8 ps.

1.6 Open items
--------------

- The open items of release 1.4 (section 2.6) stand. host_in keeps 705
  hold cells.

2. Release 1.4
==============

2.1 Release
-----------

Release 1.4 repairs four faults of the RTL that made the block rebuild wrong
data without an error, or fail to rebuild a fragment whose parity arrived,
for input that the datasheet allows. It comes from run 31
(runs/20_release_1_4.rst): ``make gds`` on a clean checkout of 4b720dc with
an empty build folder, then ``make signoff SIGNOFF_ARGS=--record`` at
3521664 on the same build, which kept every flow stage and ended SIGNOFF
PASS with every project check passing (1 h 44 min to GDS, 2 h 7 min in
all). The commits between the two change the testbench, the reference
model, the documents and the reason of one crossing entry, none of them an
input of a flow stage. ``make eco-metal`` with ``make signoff-eco``,
``make handoff`` and ``signoff run signoff/iseran_fec.toml --release``
followed on the same build (record 20, sections 5 and 6). The flow is
release 1.3's.

Release 1.3 stays buildable from 8d34518 (section 3.1): ``git checkout
8d34518`` and ``make signoff SIGNOFF_JOBS=12`` with an empty build folder,
then ``make handoff``.

2.2 Changes
-----------

- A core reset alone keeps the core copies of each table, the TX current
  copy and the RX copy last loaded. A pending load, or a commit written
  during the reset, takes place during it. Only both resets together load
  the default table (interface datasheet, section 6).
- RX_TIMEOUT resets to 0x1200 and TX_TIMEOUT stays at 0x1000, so that the
  parity of a block closed by the TX timer reaches a receiver with the
  defaults in time. The datasheet (section 4.4) gives the relation that
  software keeps when it writes either timeout.
- An RX eviction closes the oldest open block with all its parity rows,
  then the oldest with P or Q, and only then the oldest open block
  (interface datasheet, section 4.3).
- Each domain reads the other's reset through one flop of its own clock.
  A cfg reset takes effect in the core domain, and a core reset in the cfg
  domain, at the second edge of the reading clock after the assertion
  (interface datasheet, section 6).
- The testbench has a test for each of the first three faults, which
  fails on release 1.3's RTL, and its model of the design follows the
  repairs. The reference model and the Murphi model of the RX tracker
  follow them too.
- The datasheet, the specification and the integration notes correct five
  statements that the design did not meet and state fourteen behaviours
  that they left open.

2.3 Contents
------------

The views of release 1.3 (section 3.3), written from run 31.

2.4 Figures
-----------

Run 31 against run 29 (release 1.3):

===============================  ==============================  ====================  ====================
Figure                           Target                          Release 1.4 (run 31)  Release 1.3 (run 29)
===============================  ==============================  ====================  ====================
setup slack at SS                not negative                    +18.9 ps              +26.4 ps
hold slack at FF, func           not negative, no swap           +0.7 ps               +2.1 ps
hold slack at FF, shift          not negative, no swap           +0.7 ps               +2.1 ps
hold cells, total                (no limit)                      1,621                 1,697
full-load power, SS              (no limit)                      24.220 mW             24.120 mW
quarter-load power               at most 40% of full load        7.440 mW, 30.7%       7.390 mW, 30.6%
idle power                       at most 15% of full load        3.134 mW, 12.9%       3.112 mW, 12.9%
static drop, VSS                 3% (2.5% aim)                   1.27%, 8.0 mV         1.31%, 8.2 mV
static drop, VDD                 3% (2.5% aim)                   0.78%, 4.9 mV         0.78%, 4.9 mV
cells synthesized                                                57,313                57,213
placed cells                                                     66,213                66,284
SLVT share                       at most 32%                     1.6%                  1.5%
die                              at most 40,000 um2              39,973 um2            39,960 um2
metal-only ECO                   SIGNOFF PASS, frozen            SIGNOFF PASS, 4 of 4  SIGNOFF PASS, 4 of 4
sign-off                         SIGNOFF PASS                    SIGNOFF PASS          SIGNOFF PASS
===============================  ==============================  ====================  ====================

The gated share (97.9%) is release 1.3's. Setup at SS is 1.3 ps under
release 1.1's +20.2 ps, which releases 1.2 and 1.3 kept as a floor, and
full-load power is 0.100 mW over release 1.2's 24.120 mW. Neither is a
target of the specification.

2.5 Known limitations
---------------------

- The limitations of release 1.3 (section 3.5) stand.
- The repair of the reset crossing has no simulation that fails without
  it, since the faulty outcome needs a reset pin to change between clock
  edges.
- Setup at SS (+18.9 ps) and full-load power (24.220 mW) moved away from
  the floors that releases 1.2 and 1.3 kept, and the causes were not
  traced.

2.6 Open items
--------------

- The open items of release 1.3 (section 3.6) stand. host_in keeps 596
  hold cells.

3. Release 1.3
==============

3.1 Release
-----------

Release 1.3 hands the same block to the NIC top level with one definition
of its supply pins: every M9 strap of both nets is a pin in the database,
the DEF, the GDS and the LEF abstract alike, and the static drop that
sign-off reads over those pins is under the 2.5% aim on each rail. It
comes from run 29 (runs/19_release_1_3.rst): ``make signoff
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on a clean checkout of 8d34518
with an empty build folder, which built the block to GDS in 1 h 58 min
and ended SIGNOFF PASS with every project check passing (2 h 22 min in
all), then ``make eco-metal`` with ``make signoff-eco``, ``make handoff``
and ``signoff run signoff/iseran_fec.toml --release`` on the same build
(record 19, sections 5 and 10). The commits after 8d34518 change no input
of the flow stages: they add the metal-only ECO's clock-rule spacing, the
integration notes written from run 29's hand-off, the records and the
documents. The function, the ports, the registers and the testbench are
those of release 1.2.

Release 1.2 stays buildable from ee2aa11 (section 4.1): ``git checkout
ee2aa11`` and ``make signoff SIGNOFF_JOBS=12`` with an empty build folder
(about 2 h 15 min at 12 threads), then ``make handoff``.

3.2 Changes
-----------

- Every M9 strap of both supply nets is a pin (flow/supply_pins.tcl), 20
  VDD and 21 VSS shapes against 12 and 15. The grid's shapes, the
  placement, the routing and every timing and power figure are those of
  release 1.2.
- The LEF abstract writes the database's supply pins and invents none. M8
  carries no pin and is obstructed over the whole outline with M1 to M7,
  so the NIC joins the block on M9 only.
- The hand-off's read-back compares the abstract's supply pins with the
  database's, net by net and layer by layer, and fails on any difference
  or on a supply shape that is neither pin nor obstruction (``make
  handoff-supply-pins``). Release 1.2's abstract fails it.
- The integration notes state the supply pins once (section 2.2), with a
  table written from the hand-off's read-back, and the drop section
  (section 10.1) rests on the same pins.
- The metal-only ECO holds every clock wire at its routing rule's spacing
  during its scratch route, and its report gives the least spacing from
  the new wires to the clock wires by layer and fails below the rule.
- The buffer ECO (``ECO=1``, flow/eco.tcl) is taken out of the flow.
- The README is short, and the flow's detail is a chapter of its own
  (doc/flow.rst).

3.3 Contents
------------

The views of release 1.2 (section 4.3), written from run 29. The LEF
abstract's supply pins are the database's M9 pins, and M8 is obstructed.

3.4 Figures
-----------

Run 29 against run 28 (release 1.2):

===============================  ==============================  ====================  ====================
Figure                           Target                          Release 1.3 (run 29)  Release 1.2 (run 28)
===============================  ==============================  ====================  ====================
static drop, VSS                 at most 2.5% (3% limit)         1.31%, 8.2 mV         2.59%, 16.3 mV
static drop, VDD                 at most 2.5% (3% limit)         0.78%, 4.9 mV         2.07%, 13.0 mV
supply pin shapes on M9          every strap                     20 VDD, 21 VSS        12 VDD, 15 VSS
supply pins of the abstract      the database's                  M9 only, equal        every M8 and M9 shape
hold cells, total                at most 1,697                   1,697                 1,697
full-load power, SS              at most 24.120 mW               24.120 mW             24.120 mW
quarter-load power               at most 40% of full load        7.390 mW, 30.6%       7.390 mW, 30.6%
idle power                       at most 15% of full load        3.112 mW, 12.9%       3.112 mW, 12.9%
setup slack at SS                not negative                    +26.4 ps              +26.4 ps
hold slack at FF, func           not negative, no swap           +2.1 ps               +2.1 ps
hold slack at FF, shift          not negative, no swap           +2.1 ps               +2.1 ps
metal-only ECO                   SIGNOFF PASS, frozen            SIGNOFF PASS, 4 of 4  SIGNOFF PASS, 4 of 4
clock spacing of the ECO         at least the rule               0.378 um on M2        not measured
die                              unchanged                       39,960 um2            39,960 um2
sign-off                         SIGNOFF PASS                    SIGNOFF PASS          SIGNOFF PASS
===============================  ==============================  ====================  ====================

The placed cells (66,284), the area (9,333.5 um2), the SLVT share (1.5%),
the gated share (97.9%) and the clock figures are those of release 1.2.

3.5 Known limitations
---------------------

- The limitations of release 1.2 (section 4.5) stand, except the static
  drop, the metal-only ECO's spacing to clock wires and the buffer ECO.
- The VSS rails of the columns between the SRAM pairs meet a VSS strap
  only in their middle, where the block's worst drop (8.2 mV) lies.
- The metal-only ECO's clearance check measures wires only, edge to edge;
  clock pins and cut layers are not covered.
- Sign-off's ir check needs extracted wires, so a grid change is judged
  on a routed database only.

3.6 Open items
--------------

- A VSS strap near each end of the column rails, judged by a routed run.
- host_in keeps 644 hold cells; the fourth attempt (an early tap for its
  stage-1 gates) was not made.
- The NIC's points of section 6.5 are still open.
- signoff/pending is empty at the release.

4. Release 1.2
==============

4.1 Release
-----------

Release 1.2 hands the same block to the NIC top level with spare cells in
its base layers, timing views that carry its derates, and integration
notes written from its own hand-off. It comes from run 28
(runs/18_release_1_2.rst): ``make signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` on a clean checkout of ee2aa11 with an empty build
folder, which built the block to GDS in 1 h 47 min and ended SIGNOFF PASS
with every project check passing (2 h 13 min in all), then ``make
handoff``, ``make eco-metal`` with ``make signoff-eco`` and ``signoff run
signoff/iseran_fec.toml --release`` on the same build (record 18, section
10). The commits after ee2aa11 change no input of the flow: they add
runs/signoff.csv from run 28, the integration notes written from its
hand-off, the hold-drift report's input file, the records and the
documents. The function, the ports, the registers and the testbench are
those of release 1.1. Release 1.1 stays buildable from 98f3270 (section
5.1).

4.2 Changes
-----------

- Islands of spare cells in the base layers: 49 islands of 13 cells each
  (ties, two inverters, a buffer, NAND, NOR, AOI, OAI, two XOR, a scan
  flop and a clock gate), 637 cells or 0.96% of the placed cells, every
  cell within 20.5 um of an island (``make check-spares``). The hand-off
  lists them by island in iseran_fec_spares.rpt, and the integration
  notes (section 13.2) say how a fix uses them.
- A metal-only ECO on the spare cells (``make eco-metal``, ``make
  signoff-eco``), which routes only the touched nets in a scratch session
  where the other nets are held as special wiring. On run 28's final
  database it took a spare inverter pair into one net and ended SIGNOFF
  PASS with the base layers, pins, outline and logic frozen.
- The timing views carry the block's derates and are compared with the
  derated flat block within 2 ps optimistic and 10 ps pessimistic (``make
  handoff-compare``). The NIC adds no margin of its own for the block, and
  the table of margins to add is gone from the integration notes.
- The tables of the integration notes that come from the hand-off reports
  are written by flow/handoff_notes.py, and ``make handoff`` fails when the
  committed notes differ.
- Global route estimates the clock nets with the extraction's RC (every
  clock net's R and C scaled by 0.88), which took the repair after global
  route from 350 to 170 hold cells.
- The SRAM pin clock buffers sit midway between a VDD and a VSS M9 strap,
  away from the row ends where release 1.1's drop peaked.
- The scan inputs get a minimum delay of -30 ps in the flow SDC, against
  -20 ps.
- The ECO stage runs on every routed database (``ECO=swap``): paths under
  22 ps of setup at SS take the SLVT flavour, and SLVT data cells whose
  paths keep 40 ps take LVT for leakage, judged by sign-off's sessions.
- ``make clock-crossings`` times the core_clk and cfg_clk crossings apart,
  in each direction and mode, at SS and FF.

4.3 Contents
------------

The views of release 1.1 (section 5.3), written from run 28, with the
derates in every Liberty view, and in addition ``iseran_fec_spares.rpt``
(the spare cells by island, with places and kinds) and
``iseran_fec_ir.rpt`` (the static drop of each rail from the sign-off
run), both listed in MANIFEST.txt.

4.4 Figures
-----------

Run 28 against run 23 (release 1.1):

===============================  ==============================  ====================  ====================
Figure                           Target                          Release 1.2 (run 28)  Release 1.1 (run 23)
===============================  ==============================  ====================  ====================
spare cells                      about 1%, within 25 um          637, 0.96%, 20.5 um   none
hold cells, scan hops            fewer than 500                  417                   427
hold cells, host_in                                              644                   719
hold cells, internal                                             552                   642
hold cells, total                at most 1,876                   1,697                 1,876
placed cells                                                     66,284                65,836
standard-cell area                                               9,333.5 um2           9,267.7 um2
full-load power, SS              at most 24.209 mW               24.120 mW             24.200 mW
quarter-load power               at most 40% of full load        7.390 mW, 30.6%       7.480 mW, 30.9%
idle power                       at most 15% of full load        3.112 mW, 12.9%       3.189 mW, 13.2%
setup slack at SS                not negative, not below 1.1     +26.4 ps              +20.2 ps
hold slack at FF, func           not negative, no swap           +2.1 ps               +1.4 ps
hold slack at FF, shift          not negative, no swap           +2.1 ps               +1.4 ps
static drop, VSS                 3%; 2.5% aimed at               2.59%                 2.92%
static drop, VDD                 3%; 2.5% aimed at               2.07%                 2.35%
SLVT share                       at most 32%                     1.5%                  4.3%
gated flops                      at least 90%                    97.9%                 98.4%
clock slew                       at most 60 ps                   26.6 ps               25.7 ps
cfg_clk against core_clk         within 15 ps                    -8.7 ps at SS         -7.7 ps at SS
crossings, hold at FF            not negative                    +12.3 ps              not timed apart
die                              unchanged                       39,960 um2            39,960 um2
sign-off                         SIGNOFF PASS                    SIGNOFF PASS          SIGNOFF PASS
===============================  ==============================  ====================  ====================

The full-load limit is release 1.1's 24.200 mW plus the spare cells' own
leakage, 0.009 mW. The placed cells and the area include the 637 spare
cells (80.7 um2). The hold cells are ``make hold-cells`` on the
global-routed database.

4.5 Known limitations
---------------------

- The limitations of release 1.1 (section 5.5) stand, except the
  underated views, the figures of the integration notes and the
  crossings, which are now timed apart (record 18, section 7).
- The static drop is 2.59% on VSS, under the 3% limit but over the 2.5%
  aimed at. The M9 straps over the standard-cell rows have no pin, so the
  columns between the SRAM pairs are fed only through the M8 mesh (record
  18, section 5).
- The spare flops are ungated and outside the scan chains, and the
  metal-only ECO's scratch router keeps the LEF's spacing, not the clock
  rule's, to held clock nets; sign-off's routing check has the same limit.
- The buffer ECO (``ECO=1``) still reroutes the whole block and is not
  usable.

4.6 Open items
--------------

- The static drop against 2.5%: a third attempt, a pin on every M9
  strap, changes the block's pins.
- host_in keeps 644 hold cells; the fourth attempt (an early tap for its
  stage-1 gates) was not made.
- The NIC's points of section 6.5 are still open.
- signoff/pending is empty at the release.

5. Release 1.1
==============

5.1 Release
-----------

Release 1.1 hands the same block to the NIC top level with the hold cells
taken back at their causes. It comes from run 23 (runs/15_release_1_1.rst):
``make signoff`` on a clean checkout of 98f3270 with an empty build
folder, which built the block to GDS and ended SIGNOFF PASS with every
project check passing, then ``make handoff`` on the same build, then
``signoff run signoff/iseran_fec.toml --release`` on the same build at
36f1f5c, which ended SIGNOFF PASS (29 groups, its record group comparing
23 figures with runs/signoff.csv). 36f1f5c adds only runs/signoff.csv
from run 23. The function, the ports, the registers and the testbench are
those of release 1.0. Release 1.0 stays buildable from commit 9100ed0
(section 6.1).

Release 1.1 is rebuilt from 98f3270 with an empty build folder by ``git
checkout 98f3270``, ``make signoff SIGNOFF_JOBS=12`` (about 1 h 40 min at
12 threads on this machine) and ``make handoff``; a rebuild made so in
the work on release 1.2 gave run 23's figures (record 17).

5.2 Changes
-----------

- The scan chains are restitched after the clock tree and before its hold
  repair, in the order of the clock leaf that drives each flop, keeping
  every chain rule: 8,422 hops within one leaf group and 1,155 between
  groups, against 3,191 and 6,386 as placed.
- Each SRAM clock pin has a buffer of its own, tapped so that the SRAM
  clock leads the core_clk mean by 25 to 33 ps at FF.
- A clock gate whose registers copy another gate's registers without logic
  moves onto that gate's clock net (16 of 66 such gates).
- The tree stage estimates clock wires with M6's RC, as the routed
  extraction gives it, and runs its repair in a session of its own.
- The ECO check and swaps time each mode SDC at each corner in a session
  of their own, as sign-off does.
- The shift SDC gives the scan ports input and output delays (7.5 ns
  maximum, 0 minimum) on their chain's clock, and the flow SDC gives the
  scan inputs a minimum delay of -20 ps.
- The hand-off adds a shift-mode timing model at each corner, late and
  early, read back and compared with the flat block.
- The README picture's pin labels no longer overlap on the west edge.

5.3 Contents
------------

The views of release 1.0 (section 6.2), written from run 23, and in
addition:

=========================================  ============================================
File                                       Contents
=========================================  ============================================
``iseran_fec_shift_{ss,tt,ff}.lib``        late shift-mode timing view of each corner
``iseran_fec_shift_{ss,tt,ff}_early.lib``  early shift-mode timing view of each corner
``iseran_fec_shift_model_vs_flat.rpt``     shift-mode views against the flat block
=========================================  ============================================

5.4 Figures
-----------

Run 23 against run 20 (release 1.0):

===============================  ==============================  ====================  ====================
Figure                           Target                          Release 1.1 (run 23)  Release 1.0 (run 20)
===============================  ==============================  ====================  ====================
hold cells, scan hops            fewer than 500                  427                   3,371
hold cells, SRAM pins                                            0                     966
hold cells, host_in                                              719                   609
hold cells, internal                                             642                   677
hold cells, other ports                                          88                    83
hold cells, total                fewer than 2,000                1,876                 5,706
placed cells                                                     65,836                69,626
standard-cell area                                               9,267.7 um2           9,656.1 um2
full-load power, SS              lower than release 1.0          24.200 mW             24.46 mW
quarter-load power               at most 40% of full load        7.480 mW, 30.9%       7.43 mW, 30.4%
idle power                       at most 15% of full load        3.189 mW, 13.2%       3.11 mW, 12.7%
setup slack at SS                not negative                    +20.2 ps              +21.3 ps
hold slack at FF, func           not negative                    +1.4 ps               +1.1 ps
hold slack at FF, shift          not negative                    +1.4 ps               +1.1 ps
ECO swaps                                                        none                  1
static IR drop                   3% per rail                     2.92%                 2.45%
clock slew                       at most 60 ps                   25.7 ps               30.7 ps
cfg_clk against core_clk         within 15 ps                    -7.7 ps at SS         +6.9 ps at SS
sign-off                         SIGNOFF PASS                    SIGNOFF PASS          SIGNOFF PASS
release run                      no open item                    SIGNOFF PASS          SIGNOFF PASS
===============================  ==============================  ====================  ====================

The hold cells are ``make hold-cells`` on the global-routed database; the
power figures are the project's power check on the final netlist and
SPEF at SS (standard cells only).

5.5 Known limitations
---------------------

- The limitations of release 1.0 (section 6.4) stand, except the hold
  cells and the binding crossing: hold at FF is now +1.4 ps on a scan hop
  between two leaf groups (func) and on the scan_in[0] port path (shift).
- The static IR drop is 2.92%, closer to the 3% limit than 1.0's 2.45%.
- The cfg_clk to core_clk crossings were not timed apart from the other
  paths; they meet hold, and how much margin they keep is not known.
- The figures of the integration notes (insertion delays, port windows,
  views against the flat block, power and IR drop) are release 1.0's;
  run 23's hand-off reports hold 1.1's.

5.6 Open items
--------------

- host_in takes 719 hold cells; three attempts to clock its stage-1
  registers earlier were not kept (runs/14_hold_cells.rst).
- Global route's clock estimate is 20 to 31 ps later than the
  extraction and adds 350 hold cells.
- The NIC's points of section 6.5 are still open.
- signoff/pending is empty at the release.

6. Release 1.0
==============

6.1 Release
-----------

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

6.2 Contents
------------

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

6.3 Figures
-----------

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

6.4 Known limitations
---------------------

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

6.5 Open items
--------------

- The NIC has still to confirm the points of section 14 of the integration
  notes: flag 29 on the first beat from the transport and the MAC, the
  discard on flag 29 by the receivers of the block's outputs, flag 28 from
  the transport, the 565-beat buffer in front of ``rx_in``, cfg_clk in phase
  with core_clk, and no host write during a core reset.
- signoff/pending is empty at the release.
