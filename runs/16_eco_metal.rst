.. ============================================================================
.. 16_eco_metal.rst : metal-only spare-cell ECO, first trials
.. ============================================================================

=====================================================
Metal-only ECO on spare cells: first trials
=====================================================

1. Flow
=======

Release 1.2 places islands of spare cells in the base layers
(``spare_NN_*``, inputs on the island's own tie cells, outputs open). A fix
after tape-out must then change metal only. ``make eco-metal`` builds the
variant ``eco_metal`` from the final database and SDC of ``FLOW_VARIANT``
(default ``base``), which are copied in as ``eco_start.odb`` and
``eco_start.sdc``. flow/eco_metal.tcl then takes a pair of free spare
inverters into one data net: the driver feeds inverter A, A feeds
inverter B, and B drives the net's former loads. It writes 6_1_fill.odb,
and the flow's final report, the DEF wire-end split and the GDS follow.
``make signoff-eco`` judges the variant with signoff/iseran_fec_eco.toml,
which holds the locked limits and a ``[frozen]`` table whose start is the
base variant's final database and which keeps ``base_layers``, ``pins``,
``outline`` and ``logic``.

The net is chosen by query. A candidate is a routed net of the logic with
one standard-cell driver, one to four loads on data pins, no port and no
spare. Each candidate takes the island, with two free inverters, nearest
to all its pins. Candidates are ordered by that distance and then by name,
and the first one whose worst path through its driver has 100 ps of setup
slack at SS (placement parasitics) is taken. The inverters lose their
dont_touch for the reconnection only. The touched nets (the net, the two
new nets and the island's high tie net) lose their wires, and the
reconnected database is written as a DEF. flow/eco_metal_def.py moves
every other net of that DEF into SPECIALNETS, with its wires, vias and
patches as special wires of the LEF's default widths (the non-default
rules have the same widths). A scratch openroad session
(flow/eco_metal_route.tcl) reads that DEF with the flow's LEFs and runs
global and detailed route, which see the held nets as fixed shapes and
route only the touched nets. It fails on a router marker that names a
touched net. The touched nets' new wiring is spliced into the reconnected
DEF, a fresh session (flow/eco_metal_load.tcl) reads the patched DEF on the
same LEFs and writes 6_1_fill.odb, and the DEF of that database is compared
with the reconnected one. The script stops if any untouched net's
connections or wiring, the components, the pins or the supply nets differ.
``make eco-metal-selftest`` shows that comparison failing on a held net
that lost a patch.

2. Runs
=======

The following table lists the trials. Only the last one reached a routed ECO database.

========================  ============================  ==========================================
Start                     Command                       Result
========================  ============================  ==========================================
1.1 rebuild, routed       make eco-metal                 selection and reconnection in 3 min;
(5_route.odb)             ECO_METAL_TRIAL=1              detailed route stopped after 14 min
                                                         (20% of its first iteration)
1.1 rebuild, routed       the same, guides of the        20% of the first iteration in 9 min 8 s
                          untouched nets cleared         against 11 min 45 s; stopped
1.2 development build,    the ECO script up to the       spare_23_inv_0 and spare_23_inv_1 taken
placed (3_place.odb)      reconnection                   into net _09963_; frozen 4 of 4
1.1 rebuild, routed       the same, ECO_METAL_TRIAL=1    frozen fails base_layers, as it must
1.1 rebuild, final        make eco-metal                 routed through held special nets in 27 s;
(6_final.odb)             ECO_METAL_TRIAL=1              GDS written; routing passes
========================  ============================  ==========================================

The 1.1 database has no islands, so ``ECO_METAL_TRIAL=1`` placed the two
inverters over filler cells beside the driver, each with the pin access of
a placed INVx2 of the same orientation and track offset. The script chose
net ``_12697_`` (driver ``_49906_/Y``, INVx1, load ``place11074/A``),
0.22 um across, at the first candidate. Its quick estimate (placement
parasitics) before and after the change is given in the following table,
in ps. The figures after the change come from the last trial.

==============  ============  ============  ===========  ===========
Corner          Setup before  Setup after   Hold before  Hold after
==============  ============  ============  ===========  ===========
SS              440.2         417.9         231.4        247.4
FF              692.6         680.7         112.5        121.2
==============  ============  ============  ===========  ===========

3. Detailed route of the change
===============================

The router reads the wires of every net, marks them as initial routing,
and keeps them in its first three iterations (rip-up mode INCR), so only
the touched nets are routed there. It still builds and checks every window
of the block in the first iteration. That took longer than the whole
block's first routing, at 4 threads against 12:

=====================  ===================  ======================
Progress of the first  ECO, 4 threads       base route, 12 threads
iteration
=====================  ===================  ======================
10%                    4 min 30 s           36 s
20%                    11 min 45 s          1 min 27 s
100%                   not reached          20 min 34 s
memory at 20%          22.6 GB              17.0 GB
=====================  ===================  ======================

From the base route's profile, the ECO's first iteration would have taken
over two hours, far beyond the 30 minutes that a small change should take,
so it was stopped at 14 minutes. Clearing the guides of the untouched nets (as
flow/eco.tcl does) took 20% of the first iteration from 11 min 45 s to
9 min 8 s, with the same memory, which does not change the verdict. A
router pass limited to the windows of the change is still missing. The
way left was to route the change in a scratch session in which every other
net is special, with its shapes as special wires, and to splice the new
wires back.

That method is now the ECO's routing step. On the 1.1 trial, at 4 threads,
68,423 nets were held as special and the three touched nets were routed.
Global route saw 38,753 blockages and routed 3 nets, and detailed route
ended its first iteration with 0 violations. The steps took the following
times, read from the files' time stamps and the script's summary:

====================================================  ==========
Step                                                  Time
====================================================  ==========
reconnected DEF written (84 MB)                       about 1 s
held-net scratch DEF (eco_metal_def.py special)       7 s
scratch session: read, global and detailed route      20 s
splice of the touched nets' wiring                    3 s
fresh database from the patched DEF                   6 s
comparison, then the slack estimate after the change  14 s
whole ECO script, from reading the start database     1 min 32 s
make eco-metal with final report and GDS              5 min 39 s
====================================================  ==========

The script's own check gave::

  eco_metal_def: 68423 untouched nets keep their wiring, 3 touched nets keep their connections

``signoff run signoff/iseran_fec_eco.toml --only routing,frozen`` with the
trial's work folder gave::

  FAIL  frozen       3 of 4 items passed, 111 s
          fail base_layers: 8 changes: FILLER_342_2136 (DECAPx10_ASAP7_75t_L gone
          from 117.396 94.5 R0), ...
  PASS  routing      5 of 5 items passed, 368 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  figures: wire_length_um=8.4263e+05

A second ``make eco-metal`` run, with the scripts as they now stand,
gave route_seconds 30 and the same summary, and the same two checks gave
the same results (routing in 376 s).

The frozen check counted nets_rerouted=3 and cells_added=2 (the two trial
inverters over fill), and pins, outline and logic passed. base_layers fails
in trial mode by design. The routing check found 0 opens of 68,426 signal
nets, 0 shorts and 0 rule violations.

The held nets keep their wires but lose their non-default rule in the
scratch session, so the router keeps the LEF's spacing, not the rule's
doubled spacing, from the clock wires. The new wires are checked against
the LEF's rules only. The database read from the patched DEF is smaller
than the start (97 MB against 133 MB). A DEF carries no route guides or
pin access points, which is the likely difference. The final report, the
GDS and the sign-off checks above did not need them.

4. Frozen check
===============

The script was run up to the reconnection on the placed 1.2 development
database (49 islands, every one with two free inverters), and the result
was written as a final database. It took ``spare_23_inv_0`` and
``spare_23_inv_1`` of island 23 into net ``_09963_`` (driver
``_85736_/Y``, OA21x2, load the D pin of
``u_regs.g_counter[8].count[6]``, 0.14 um from the island).
``signoff run signoff/iseran_fec_eco.toml --only frozen``, with that
database against the placed one as start, gave::

  PASS  frozen       4 of 4 items passed, 46 s
          pass base_layers: 0 changes
          pass pins: 0 changes
          pass outline: 0 changes
          pass logic: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

The check took the inverter pair as a change that keeps the function and
needed no ``except`` entry for the spares. nets_rerouted is 0 only because
that database had no wires. The same run on the 1.1 trial, whose inverters
stand over removed fill, failed as it must::

  FAIL  frozen       3 of 4 items passed, 99 s
          fail base_layers: 8 changes: FILLER_342_2136 (DECAPx10_ASAP7_75t_L gone
          from 117.396 94.5 R0), eco_metal_inv_0 (INVx2_ASAP7_75t_L new at 117.666
          94.5 R0), ...
  figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

5. Not run
==========

Only the 1.1 trial was routed, and only its routing and frozen checks
were run. A whole ``make signoff-eco`` was not run, and the method was not
run on the 1.2 final database with spare islands, which did not exist
during these trials. No touched net stopped the scratch route with
DRT-1231, so that case is untested. It would fail the step, because only
the touched nets are left to route there. Whether the incremental
route makes the buffer-and-reroute ECO (``ECO=1``) usable was not tried
on its own; it meets the same first iteration, so it is not usable this
way either.
