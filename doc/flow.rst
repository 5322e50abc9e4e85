.. ============================================================================
.. flow.rst : Iseran-FEC implementation flow and make targets
.. ============================================================================

==============================
Iseran-FEC implementation flow
==============================

1. Flow
=======

``iseran_fec`` is built from its RTL to GDS by OpenROAD-flow-scripts, with
the project's own floorplan, power grid, scan, clock tree, repair and ECO
scripts as Tcl hooks (flow/config.mk, flow/Makefile.inc). The Makefile
runs the flow one stage at a time, judges the result with the sign-off
command and the project's own checks, and writes the views for the NIC top
level. Generated files are written under ``build/``, which is never
committed. The few that are committed (the pictures and hand-off excerpts
in runs/, runs/signoff.csv and the generated tables of the integration
notes) are written by the targets of sections 5, 6 and 10.

Run times in this chapter come from the run records, which are cited by
number and section and listed in the following table. Run 28 is the clean
run of release 1.2. A target whose run time no record gives is marked "not
timed".

======  ==========================================================
Record  Title
======  ==========================================================
11      Runs 15 to 17: grid vias, clock tree, scan and repair
12      Runs 18 and 19: routed closure and the router's time
14      Run 21: hold cells fixed at their causes
15      Run 23: one clean make signoff, and release 1.1
17      Runs 24 and 25: spare cells, derated views, release 1.2
18      Runs 26 to 28: one clean make signoff, and release 1.2
======  ==========================================================

1.1 Tools
---------

The project needs the tools of the machine image, which are listed in the
following table. The machine's ``signoff`` command is the sign-off of the
project and the only judge of it. The block is signed off only when one
clean ``make signoff`` ends SIGNOFF PASS and every project check passes.

========================================  ==========================================================
Tool                                      Use
========================================  ==========================================================
``signoff``                               sign-off of the block and of the ECO configuration
Verilator 5                               lint, the operand bench, power activity, scan shift
Yosys with ``read_slang``                 synthesis
OpenROAD and OpenSTA (``sta``)            the flow's stages, the layout checks, the hand-off
OpenROAD-flow-scripts in ``$FLOW_HOME``   the stages and the ASAP7 platform
KLayout                                   the floorplan GDS and the hand-off's GDS read-back
Python 3                                  reference model, vectors, netlist checks, reports
Icarus Verilog                            the four-state check
ImageMagick ``convert``                   the reduced pictures in runs/
Debian package ``rumur``                  the Murphi models, installed by ``make model``
========================================  ==========================================================

1.2 Settings
------------

The settings that most targets read are given in the following table.
Experiments take another ``FLOW_VARIANT`` or ``FLOW_WORK``, and flow
settings go in ``FLOW_ARGS`` (for example ``make global-place
FLOW_VARIANT=density FLOW_ARGS="PLACE_DENSITY=0.6"``).

================  ======================  =============================================
Setting           Default                 Meaning
================  ======================  =============================================
``NUM_CORES``     12                      threads of every flow stage and session
``FLOW_HOME``     /opt/orfs/flow          OpenROAD-flow-scripts
``FLOW_WORK``     build/flow              work folder of the flow
``FLOW_VARIANT``  base                    flow variant, so results of several coexist
``FLOW_ARGS``     empty                   extra flow settings, part of every stage key
``ECO``           swap                    ECO stage option (section 4)
``SIGNOFF_JOBS``  6                       jobs of the sign-off run in ``make signoff``
``SIGNOFF_ARGS``  empty                   ``--record`` rewrites runs/signoff.csv
================  ======================  =============================================

A flow stage runs again only when the hash of its inputs differs from the
one stored when it last passed. The hash covers the stage's scripts, its
sections of flow/config.mk, ``FLOW_ARGS`` and the hash of the stage before
(flow/stage_key.py). Dates are not used, because the checkout is laid anew
in every session. Runs 27 and 28 gave the same global-routed and routed
databases from the same inputs, since every stage runs at a fixed thread
count (record 18, section 1).

2. Continuous integration
=========================

CI runs .ci/run on every landing, from a clean checkout. The script
installs the Debian packages of the build (make, tcl, tcllib, python3,
gzip, coreutils and findutils), fails when ``signoff``, ``verilator``,
``yosys``, ``openroad``, ``sta``, ``python3`` or OpenROAD-flow-scripts is
missing, and runs ``make ci NUM_CORES=8``.

``make ci`` first runs the model's tests, the vector check, the self-tests
of the netlist checks and the metal-only ECO's self-test in turn. It then runs three branches side
by side (``make -j3 ci-parallel``), which share nothing. The targets of
CI are given in the following table.

=========================  ===============================================================  ================
Target                     Action                                                           Threads
=========================  ===============================================================  ================
``test-model``             unit tests of the Python reference model                         1
``vectors``                regenerates tb/vectors from the model, fails when they differ    1
``checks-selftest``        each netlist check fails on its bad case in tests/cases/         1
``eco-metal-selftest``     the ECO's wire comparison and clock clearance fail on their      1
                           bad cases, and the clock wire under a rule is ringed
``function``               ``signoff run --only lock,design,bench,coverage,mutants``        ``NUM_CORES``
``check-operand``          row-two operand isolation bench on the RTL                       not set
``ci-flow``                the flow through global placement, then ``flow-checks``          ``NUM_CORES``
``flow-checks``            constraints of the flow, func and shift SDCs, macro rules and    ``NUM_CORES``
                           supply connections on the placed database
``flow-checks-fails``      the flow checks fail on a rotated SRAM and on an SDC that        ``NUM_CORES``
                           names a missing port
``early``                  ``signoff run --early`` on the globally placed database          sign-off's own
``check-floorplan``        floorplan and scan targets (scripts/check_floorplan.tcl)         ``NUM_CORES``
``check-floorplan-fails``  the floorplan check fails on each of its bad cases               ``NUM_CORES``
``ci-parallel``            ``function``, ``check-operand`` and ``ci-layout`` side by side
``ci-layout``              ``ci-flow``, ``flow-checks-fails``, ``early`` and the floorplan
                           checks
=========================  ===============================================================  ================

The operand bench is a check of its own because a row-two operand gate
that opens anyway changes power only, which the sign-off bench cannot see.
The constraint check fails on any SDC name that matches nothing, since
OpenSTA only warns there, and on an endpoint that is unconstrained in every
mode. ``make ci`` passed in 29 minutes on a clean clone of abf65fc, the
flow commit of release 1.0, beside run 20 (Iseran-FEC design review,
section 5). .ci/run passed in 12 min 15 s on a clean clone of 6910a27,
the documents commit of release 1.3, with an empty home folder and
beside the release run (record 19, section 10). CI aims at 20 minutes.

3. Flow stages
==============

3.1 Stages
----------

Each flow target brings the stages before it up to date first, and
``make`` alone runs ``make place``. Every stage runs at ``NUM_CORES``
threads. The stages and their times in runs 33 and 31 at the default 12
threads, from a clean checkout with an empty build folder (record 21,
section 8, and record 20, section 7), are given in the following table.

==================  ======================================================  ============  ============
Target              Stage                                                   Run 33        Run 31
==================  ======================================================  ============  ============
``netlist``         synthesis to the canonical netlist                      1 min, with   2 min, with
                                                                            ``synth``     ``synth``
``synth``           synthesis database with the corners
``floorplan``       outline, pins, scan replacement, macros, power grid     2 min         2 min
                    and supply pins
``global-place``    global placement, scan stitch, spare-cell islands,      4 min         3 min
                    supply connections
``place``           resizing and detailed placement                         4 min         4 min
``cts``             clock tree, chains restitched by clock leaf, hold       7 min         8 min
                    repair
``global-route``    global route with the extraction's RC on the clock      8 min         9 min
                    nets, repair
``route``           detailed route                                          65 min        65 min
``eco``             ECO stage (section 4)                                   7 min         8 min
``final``           final report                                            4 min, with   4 min, with
                                                                            ``gds``       ``gds``
``gds``             GDS from the final DEF, each path split at its bare
                    wire ends
``eco-check``       extraction and sign-off timing of the routed            not run       not run
                    database, for ``ECO=auto``
``floorplan-gds``   GDS of the floorplan database (section 3.3)             not timed     not timed
``timing``          functional timing of the placed block at SS by unit     not timed     not timed
==================  ======================================================  ============  ============

The flow took 1 h 42 min from the checkout to GDS in run 33, whose first
15 minutes shared the machine with one ``make ci`` at 3 threads and a
testbench at 2, and 1 h 44 min in run 31. Run 33's detailed route left
17,889 violations after its first iteration and none after the sixth.
The GDS step splits the DEF's paths before each wire end without
extension (flow/def_wire_ends.py), so that the GDS keeps the router's
wire ends.

3.2 Memory
----------

Detailed route peaks at about 31 GB (30.0 to 31.5 GB at 12 to 14 threads
in records 12, 14 and 15). Two detailed routes at once do not fit in the
machine's 48 GB, so only one router is run at a time. Runs 25 and 26 were
stopped by the kernel for want of memory with a second router or the
hand-off and CI beside them, at 30.1 and 30.5 GB resident (record 17,
section 9, and record 18, section 1). The metal-only ECO routes only the
nets it touches, and on run 28's database it ran beside the sign-off run.

3.3 Grid before routing
-----------------------

``make floorplan-gds`` streams the floorplan database to GDS, so that
sign-off's DRC judges the grid's vias before any routing:

::

    make floorplan-gds
    signoff run signoff/iseran_fec.toml --only drc -D stream=2_floorplan -D final=2_floorplan --out build/signoff/drc_floorplan

The ``gds/cells`` item of that run always fails on a floorplan, whose
cells are not placed yet, so only its rule results are read. The DRC run
on run 14's grid took 2,965 s at two jobs (record 11, section
2).

4. ECO stage
============

The ECO stage takes the place of the flow's density fill step, which only
copies the database on this platform. It works on the routed database and
writes 6_1_fill.odb, from which the final report and the GDS are made.
The options of ``ECO`` are given in the following table, and make stops on
any other value.

==============  ================================================================================
Option          Action
==============  ================================================================================
``ECO=swap``    threshold-voltage swaps only (flow/eco_swap.tcl), the default
``ECO=0``       the flow's own step, which copies the routed database
``ECO=auto``    ``eco-check`` first, then the swaps on a miss and a copy otherwise (the default
                up to run 25)
==============  ================================================================================

The LVT and SLVT flavours of a cell share one layout, so a swap changes no
wire and needs no routing. ``ECO=swap`` makes the swaps of the following
table on a fresh copy of the routed database, since extraction drops the
router's patches (run 18 lost 122,374 and failed the routing and DRC
checks).

==========================  ==================================================  ======================
Swap                        Cells                                               Setting
==========================  ==================================================  ======================
cfg_clk balance             balance buffers to SLVT while cfg_clk arrives       7.5 ps
                            more than 7.5 ps after core_clk
port-register skew          clock cells above core_clk port registers more      40 ps, 20 ps
                            than 40 ps after the mean to SLVT, from the
                            register up, while every register below the cell
                            is 20 ps or more after the mean
setup target                cells on paths under 22 ps of setup at SS to SLVT   ``ECO_SETUP_TARGET``
hold                        hold misses to LVT where setup keeps its margin
leakage                     SLVT data cells whose paths keep 40 ps at SS to     ``ECO_RECOVER_FLOOR``
                            LVT
==========================  ==================================================  ======================

Each mode SDC is timed at each corner as sign-off times it, in a session
of its own, before the swaps and after each kind. The leakage swaps are
undone if they cost a figure (a new miss, a higher limit count, or setup
below the lower of its value before them and 22 ps). The leakage swaps
leave clock-network cells, flops, spare cells and the cfg_clk balance row
alone. In run 28 the stage made 5 setup swaps (+11.93 to +26.43 ps at SS)
and 1,816 leakage swaps, with no hold swap, in 8 minutes at 12 threads
(record 18, section 4). In run 33 it made 11 port-register clock swaps
(53.4 to 38.9 ps after the mean), 17 setup swaps (+5.5 to +25.1 ps at SS),
1 hold swap and 1,641 leakage swaps in 6 min 27 s (record 21, section 4).
The stage stops with an error when a port register stays more than 50 ps
after the mean.

``ECO=auto`` extracts the routed database and times each mode SDC at SS,
TT and FF in an OpenROAD session of its own, up to six at once by
``NUM_CORES``. Its key is then that of ``ECO=swap`` or ``ECO=0``, so the
stage runs again only when the verdict or the inputs of the chosen branch
change.

The buffer ECO (``ECO=1``, flow/eco.tcl) was taken out of the flow in
release 1.3 (ed0db96), because its detailed route never converged on this
block. With the guides of the untouched nets cleared, its first iteration
on run 14's database counted 1,169,161 violations at 40% and reached 33 GB
(record 11, section 7).

5. Sign-off
===========

5.1 make signoff
----------------

``make signoff`` takes a clean checkout through the whole flow to GDS. It
then runs ``signoff run signoff/iseran_fec.toml`` in both modes at every
corner, followed by the project's own checks on the final netlist and
database. Every check runs even after one fails, and the target fails if
any did. A miss stands in signoff/pending with its figure. The parts of
run 33's ``make gds`` at 3c85e7c and ``make signoff NUM_CORES=12
SIGNOFF_JOBS=9 SIGNOFF_ARGS=--record`` at a9cdd4e, which ran the ECO
stage, the final report and the GDS again, and of run 31's ``make gds``
and ``make signoff`` took the times of the following table (record 21,
section 8, and record 20, section 7).

=================================  ===============  ===============  ==============
Part                               Run 33           Run 31           Threads, jobs
=================================  ===============  ===============  ==============
flow to GDS (section 3.1)          1 h 42 min       1 h 44 min       12
ECO stage to GDS, again            10 min           not run          12
sign-off run                       12 min           15 min           9 jobs
project checks                     8 min            8 min            see 5.2
whole ``make signoff``             31 min           23 min           12
=================================  ===============  ===============  ==============

The sign-off run runs at ``SIGNOFF_JOBS=6`` by default.
``SIGNOFF_ARGS=--record`` rewrites the block's rows of runs/signoff.csv
from the run, which the record check of a release run compares with.

5.2 Project checks
------------------

The project's own checks, which ``make signoff`` runs after the sign-off
run, are given in the following table. Together they took 9 minutes in
run 28. Run alone, ``check-gated``, ``check-slvt`` and ``check-xprop``
read ``NETLIST``, which is the synthesized netlist by default, and the
others read the final files of ``FLOW_VARIANT``.

=======================  ==========================================================  ====================
Target                   Check                                                       Threads
=======================  ==========================================================  ====================
``check-gated``          share of flops behind clock gates                           1
``check-slvt``           SLVT share of the cells                                     1
``check-xprop``          four-state simulation, no control output unknown after      1
                         reset (Icarus)
``check-scan``           scan shift simulation through every chain                   2 build jobs
``check-chains``         chain rules on the chains restitched by clock leaf          OpenROAD's default
``check-spares``         spare-cell islands against the flow's listing               OpenROAD's default
``check-port-clock``     cfg_clk balance to core_clk, port registers by port group   OpenROAD's default
``check-utilization``    standard-cell utilization beside the SRAMs                  OpenROAD's default
``check-power``          idle, quarter-load and full-load power                      ``POWER_THREADS``
                                                                                     (3)
``checks``               ``check-gated``, ``check-slvt`` and ``check-xprop`` on      1
                         ``NETLIST``
=======================  ==========================================================  ====================

The layout checks start OpenROAD without ``-threads``, so they run at its
default.

5.3 Release run
---------------

The release run is the sign-off command's own mode on the same build, and
adds the record check against runs/signoff.csv:

::

    signoff run signoff/iseran_fec.toml --release -j 8 --out build/signoff/release

On run 33's build it ended SIGNOFF PASS in 18 min 2 s at 8 jobs, beside
CI (record 21, section 7).

6. Hand-off
===========

6.1 Views
---------

``make handoff`` brings the flow to GDS, writes the views for the NIC top
level to build/handoff/ from the final database of the same build, and
reads every one back. The views and reports are listed in the following
table.

==============================================  =====================================================
File                                            Content
==============================================  =====================================================
iseran_fec.gds                                  layout
iseran_fec.lef                                  LEF abstract
iseran_fec_<corner>.lib, ``_early.lib``         late and early Liberty at SS, TT and FF, one session
                                                a corner, from an SDC without a driving cell
iseran_fec_shift_<corner>.lib, ``_early.lib``   the same in mode shift, with the scan arcs
iseran_fec.v                                    netlist
iseran_fec_<corner>.spef                        parasitics of each corner
iseran_fec_func.sdc, iseran_fec_shift.sdc       constraints of each mode
iseran_fec_power.rpt                            three-load power, by ``make check-power``
iseran_fec_gated.rpt                            gated-flop share, by ``make check-gated``
iseran_fec_spares.rpt                           spare cells by island
iseran_fec_ir.rpt                               static drop of each rail, from the sign-off report
iseran_fec_model_vs_flat.rpt                    functional Liberty models against the flat block
iseran_fec_shift_model_vs_flat.rpt              shift-mode Liberty models against the flat block
iseran_fec_readback.rpt                         summary lines of every read-back
MANIFEST.txt                                    checksums, the run and the commit (generated)
==============================================  =====================================================

A top level reads ``-max iseran_fec_<corner>.lib`` and ``-min
iseran_fec_<corner>_early.lib``. These carry the block's 5% derates, so
the top level adds no margin of its own for the block. ``make
handoff-compare`` fails when any port of a view is more than 2 ps
optimistic or 10 ps pessimistic against the derated flat block. The static
drop is read from the report.json of the sign-off run on the same
database (``HANDOFF_SIGNOFF_REPORT``, by default that of ``make
signoff``). The last step fails when a table of the integration notes that
comes from these reports differs from what ``make handoff-notes`` writes
from them.

``make handoff NUM_CORES=6`` took 18 min 32 s on run 33's build, beside
the metal-only ECO and its sign-off run (record 21, section 7). ``HANDOFF_SOURCE``
set to another run's results folder, with ``HANDOFF_FLOW`` left empty,
builds the views of that database.

6.2 Hand-off targets
--------------------

The targets that ``make handoff`` runs, and those run beside it, are given
in the following table. None has been timed on its own. Their OpenROAD
sessions run at ``NUM_CORES`` threads.

===============================  ==================================================================
Target                           Action
===============================  ==================================================================
``handoff``                      ``gds`` (``HANDOFF_FLOW``), then ``handoff-views``
``handoff-views``                the views, the read-back, the reports, the manifest and the
                                 notes check, in that order
``handoff-gds``                  copies the final GDS
``handoff-netlist``              netlist
``handoff-lef``                  LEF abstract
``handoff-spef``                 SPEF of each corner
``handoff-lib``                  Liberty views of each mode and corner
``handoff-seq``                  copies of the sequential libraries without the clock-gate arc
                                 condition, for shift-mode sessions
``handoff-sdc``                  SDC of each mode
``handoff-check``                the views against the netlist, by their text
``handoff-readback``             each view read by the tool that the top level uses
``handoff-readback-sdc``         one mode's SDC on the netlist with each corner's SPEF
``handoff-supply-pins``          the abstract's supply pins against the database's, by net and
                                 layer, and every supply shape inside a pin or an obstruction
``handoff-reports``              ``handoff-power``, ``handoff-gated``, ``handoff-compare``,
                                 ``handoff-ir`` and ``handoff-spares``
``handoff-power``                three-load power report
``handoff-gated``                gated-flop report
``handoff-spares``               spare-cell report
``handoff-compare``              Liberty models against the derated flat block, both modes
``handoff-ir``                   static drop report from the sign-off run's report.json
``handoff-manifest``             MANIFEST.txt
``handoff-notes-check``          the integration notes' generated tables against the reports
``handoff-notes``                writes those tables into the integration notes
``handoff-excerpts``             short power and gated-flop excerpts for runs/
``handoff-check-fails``          the text check fails on each broken view of tests/cases/
``handoff-compare-fails``        the compare fails on views without derates and on moved views
``handoff-notes-fails``          the notes check and the drop report fail on their bad cases
``handoff-supply-pins-fails``    the supply-pin comparison fails on an abstract that lost a pin
                                 shape
===============================  ==================================================================

7. Metal-only ECO
=================

7.1 Method
----------

``make eco-metal`` is a metal-only ECO on the spare cells, in a variant of
its own (``ECO_METAL_VARIANT``, by default ``eco_metal``) that is not
released. It copies in the final database of ``FLOW_VARIANT`` and takes a
pair of free spare inverters into one net (flow/eco_metal.tcl). The net is
the first data net with 100 ps of setup slack at SS near an island, or the
one that ``ECO_METAL_NET`` names. Only the touched nets are routed, in a
scratch session where every other net is held as special wiring. Their
wires are spliced into the DEF, a comparison fails the ECO if any other
net's wiring changed, and the flow's final report and GDS follow.
``make gds`` must have built the start.

``make signoff-eco`` judges the variant with signoff/iseran_fec_eco.toml.
Its ``[frozen]`` table keeps the base layers, pins, outline and logic of
the base variant's final database, and its limits are the locked ones.
The settings of the ECO are given in the following table.

========================  =======  ===============================================================
Setting                   Default  Meaning
========================  =======  ===============================================================
``ECO_METAL_NET``         empty    net to take the pair, for a hold fix (a scan input's net too)
``ECO_METAL_REACH``       10       reach in um from the island to the net's driver and loads
``ECO_METAL_MARGIN``      100      setup margin in ps at SS of a chosen net
``ECO_METAL_EXTRA_NETS``  empty    held nets rerouted with the touched ones
``ECO_METAL_TRIAL``       0        1 places the pair over fill on a database without islands,
                                   which changes the base layers
========================  =======  ===============================================================

``ECO_METAL_EXTRA_NETS`` exists because the scratch router does not check
spacing against special wires. Run 24's ECO left one M3 corner-spacing
marker against a neighbouring net, which rerouting that net mended (record
17, section 3).

7.2 Clock-rule spacing
----------------------

The scratch route holds the clock wires at their own routing rule.
detailed_route keeps only the LEF's spacing to special wiring, so
``eco_metal_def.py special`` rings every held wire of a net under a rule
with thin routing blockages as wide as the rule's extra spacing, 18 nm on
M1 to M3, 24 nm on M4 and M5 and 32 nm on M6 and M7. On run 28's final
database these were 52,436 blockages around the wires of 569 of the 1,926
clock nets. The blockages are thin strips because the technology LEF sets
``USEMINSPACING OBS OFF``, under which one wide blockage is judged by the
wide-metal spacing table.

After the route, ``eco_metal_def.py clearance`` measures the spacing from
every new wire to every clock wire, layer by layer, against that net's
rule or the LEF's spacing, as edge-to-edge distance between rectangles on
one layer. The figures go to eco_metal.txt, and any spacing below its bar
fails the ECO. ``make eco-metal-selftest``, which CI runs, shows the check
failing on a new wire one track from a double-spaced clock wire. The
clock pins and the cut layers are not covered.

7.3 Run times
-------------

The metal-only ECO targets and their times are given in the following
table.

==========================  ======================================================  ============================
Target                      Run                                                     Time
==========================  ======================================================  ============================
``eco-metal``               run 33's final database, ``NUM_CORES=3`` (record 21,    12 min, 54 s of it
                            section 6), beside the project checks and hand-off      routing
``eco-metal``               run 31's final database, ``NUM_CORES=4`` (record 20,    6 min 28 s, 41 s of it
                            section 5)                                              routing
``signoff-eco``             run 33's, 6 jobs (``SIGNOFF_JOBS``), beside the          18 min
                            hand-off
``signoff-eco``             run 31's, 6 jobs, beside the hand-off                   24 min 36 s
``eco-metal-variant``       the variant's steps, called by ``eco-metal``
``eco-metal-selftest``      the wire comparison and the clock clearance fail on     not timed, 1 thread
                            their bad cases
==========================  ======================================================  ============================

8. Reports
==========

The reports and self-tests outside ``make signoff`` and CI are given in
the following table. None of their run times has been recorded.

=============================  ===========================================================  ==================
Target                         Action                                                       Threads
=============================  ===========================================================  ==================
``hold-cells``                 hold cells of the global-routed database by the interface    OpenROAD's default
                               they delay, and scan hops by clock leaf
``hold-drift``                 hold slack at FF of every endpoint near the margin at the    OpenROAD's default
                               tree stage, global route and the routed extraction
``clock-crossings``            paths between core_clk and cfg_clk in each direction and     1 per session,
                               mode at SS and FF, failing on a negative slack               4 at once
``clock-crossings-fails``      the crossings fail with 200 ps more hold uncertainty         as above
``checks-selftest-layout``     the scan, chain, port-clock and spare checks fail on their   OpenROAD's default
                               bad cases of the final files
``check-spares-fails``         the spare check fails on each of its bad cases               OpenROAD's default
``check-power-place``          three-load power of the placed database, which only tracks   ``POWER_THREADS``
                               the final figures
``check-power-fails``          the power check fails on each of its cases                   ``POWER_THREADS``
=============================  ===========================================================  ==================

``make hold-drift`` reads the swap stage's extraction of the routed
database, which ``ECO=swap`` writes in place of the ECO check's. Records 14
and 18 give the reports of run 21 and run 28.

9. Function
===========

The targets of the RTL and the models are given in the following table.

==============  ==============================================================  ======================
Target          Action                                                          Threads
==============  ==============================================================  ======================
``lint``        Verilator lint of the RTL and the SRAM model                    1
``bench``       ``signoff run --only lock,design,bench``                        sign-off's own
``mutants``     the bench and the mutants                                       ``NUM_CORES``
``function``    the bench, coverage and the mutants, as CI runs them            ``NUM_CORES``
``test-model``  reference model tests                                           1
``vectors``     testbench vectors against the model                             1
``model``       the Murphi models, outside CI, each stopped after 300 s         3
==============  ==============================================================  ======================

10. Pictures
============

The pictures in runs/ are drawn by OpenROAD from the databases of the
build and reduced to 600 pixels wide. They are listed in the following
table.

====================  ==============================  ===================================================
Target                Picture                         Content
====================  ==============================  ===================================================
``picture``           runs/layout_placed.png          placed database
``picture-routed``    runs/layout_routed.png          final database with its wires
``picture-spares``    runs/layout_spares.png          final database with the spare-cell islands
``picture-units``     runs/layout_units.png           final database by unit, with the pin groups
====================  ==============================  ===================================================

In runs/layout_units.png the eight SRAMs are outlined in pairs at the
corners, and the registers of each unit have a colour of their own. Each
pin group is drawn by edge with a ruler along its span. The TX path (green)
lies to the east by its streams' pins, the RX syndrome (cyan) and rebuild
(magenta) arrays to the west with the solver (yellow) between, host stage
1 (red) under the host_in pins in the north column, and the configuration
registers (dark green) in the south middle. Flat synthesis names its gates
by number only, so they and the rest of the RX path, the clock and scan_en
trees and the repair buffers are grey.

The drop maps (runs/drop_map_run28.png and those before it) are drawn by
scripts/drop_map.py from sign-off's ir folder, with both rails on one
scale up to the 3% limit. The script has no make target.
