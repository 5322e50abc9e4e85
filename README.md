# Iseran-FEC

Iseran-FEC (`iseran_fec`) is the erasure-coding engine of one 200G plane of
the cluster NIC. It adds one or two GF(2^8) parity fragments to every block of
up to 14 transmitted data fragments, folds every received fragment into its
block's syndromes, and rebuilds up to two lost data fragments of a block for
DMA, at one 256-bit beat per cycle in each direction at once. A 512-bit
host-write bus crosses the block through two register stages. It is one flat
ASAP7 block at 1.0 GHz with about 56,000 standard cells and eight
`fakeram7_64x256` SRAMs.

![Placed layout by unit](runs/layout_units.png)

The final block of run 23, the clean run of release 1.1 (runs/15_release_1_1.rst), from
`make picture-units`: the eight SRAMs in pairs at the corners (outlined),
the registers of each unit in a colour of its own, and the pin groups by
edge, each with a ruler along its span. The TX path (green) lies to the
east by its streams' pins, the RX syndrome (cyan) and rebuild (magenta)
arrays to the west with the solver (yellow) between, host stage 1 (red)
under the host_in pins in the north column, and the configuration
registers (dark green) in the south middle. Flat synthesis names its gates
by number only, so they and the rest of the RX path, the clock and scan_en
trees and the repair buffers are grey. doc/integration.rst gives the pin
map; runs/layout_routed.png shows the routed block (`make picture-routed`).

The specification is in `doc/`: `specification.rst` (the plan, floorplan and
clocking, sizes and margins), `interface.rst` (ports, tags, registers and
ordering), `microarchitecture.rst`, `integration.rst` and
`design_review.rst`.

## Targets

Each figure names the commit or run that gave it. "bench" is
`signoff run signoff/iseran_fec.toml --only lock,design,bench` at the commit
named, "function" the same with coverage and mutants; runs/ holds the flow
records.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| TX throughput, workload | at least 1.0 beat/cycle | 1.000 | run 23 release run (bench, 36f1f5c) | met |
| RX throughput, workload | at least 1.0 beat/cycle | 1.000 | run 23 release run (bench, 36f1f5c) | met |
| TX throughput, four interleaved blocks | 1.0 beat/cycle | 768 beats in 768 cycles | run 23 release run (bench, 36f1f5c), test=ordering | met |
| TX data latency | at most 4 cycles | 4 (3 in the workload run) | run 23 release run (bench, 36f1f5c) | met |
| RX data latency | at most 4 cycles | 3 (2 in the workload run) | run 23 release run (bench, 36f1f5c) | met |
| Host-write bus latency | exactly 2 cycles | 2 | run 23 release run (bench, 36f1f5c) | met |
| Rebuild lanes | 16 to 32 | 16 | run 23 release run (bench, 36f1f5c) | met |
| Rebuild lane-cycles per fragment | at most 1024 | 1016 (63.5 x 16) | run 23 release run (bench, 36f1f5c) | met |
| RX backlog behind a link that cannot pause | the 565 beats that the datasheet asks of the MAC | 550 (four evictions) | run 23 release run (bench, 36f1f5c), test=link | met |
| Coverage, all runs | 90% of lines and branches | 99.6% lines, 98.7% branches | run 23 release run (coverage) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | default draw 30 of 30, 19 of 20 (run 23 release run); seed 2 29 of 30, 20 of 20; seed 3 29 of 30, 19 of 20 (function, bench of a553a89); survivors in doc/design_review.rst | run 23 release run (mutants); function | met |
| Cells, synthesized | 57,000 planned (first estimate 50,000); locked ceiling 114,000 | 57,213 by sign-off's count, 1.004 of the planned size, 0.50 of the ceiling | run 23 sign-off, size | met |
| Die area | at most 40,000 um2 (locked goal) | 39,960 um2 by sign-off's count (222.995 x 179.196 um die, core 218.92 x 174.96 um) | run 23 sign-off, goals | met |
| Standard-cell area | (not a limit) | 9,267.7 um2 by sign-off's count; release 1.0 9,656.1 um2 | run 23 sign-off, runs/signoff.csv | recorded |
| Placed cells | (not a limit) | 65,836 (final netlist); release 1.0 69,626 | run 23, make check-slvt | recorded |
| Hold cells | fewer than 2,000, fewer than 500 on scan hops (release 1.1) | 1,876 (1,526 tree stage, 350 global route), 427 on scan hops; release 1.0 5,706 and 3,371 | run 23, make hold-cells | met |
| Full-load standard-cell power | lower than release 1.0's 24.46 mW | 24.200 mW at SS, final netlist and SPEF | run 23, make signoff (check-power) | met |
| Setup slack at SS, 1.0 GHz | not negative | +20.2 ps routed and extracted, mode func (tx_in_tuser[29] to an operand clock-gate enable of the encoder); release 1.0 +21.3 ps | run 23 (runs/15_release_1_1.rst) | met |
| Hold slack at FF | not negative | +1.4 ps routed and extracted in both modes, before any ECO swap: func on a scan hop between two leaf groups (u_host_pipe.g_group[0].first_data[8] to u_host_pipe.g_group[6].second_data[39] SI), shift on scan_in[0]; release 1.0 +1.1 ps after one swap | run 23 (runs/15_release_1_1.rst) | met |
| Setup and hold, routed, every mode and corner | no violation | 42 of 42 slack items pass, modes func and shift at SS, TT and FF | run 23 sign-off | met |
| Global route overflow | none | 0 tiles, without -allow_congestion, after the repair, with M2 and M3 kept for pin access (usage 33.60%) | run 23 | met |
| Detailed route violations | none | 0 after the 7th iteration (17,139 after the first), 48 min 36 s of routing at 12 threads | run 23 | met |
| Port budgets (400/450/550 ps, 1.0 ns) | as locked | sign-off sdc check, 21 of 21 items; constrained 19 of 19 | run 23 sign-off | met |
| Port registers near the mean clock arrival | sign-off's window | sign-off clocks check passes it (port skew 47.0 ps; release 1.0 30.7 ps) | run 23 sign-off | met |
| cfg_clk tree balanced to core_clk | within 15 ps (scripts/check_port_clock.tcl) | -7.7 ps routed and extracted at SS (347.3 against 355.0 ps), no ECO swap; release 1.0 +6.9 ps after one swap | run 23, make check-port-clock | met |
| Gated flops | at least 90% | 98.4% (9,458 of 9,613) | run 23 final netlist, make check-gated | met |
| SLVT share | at most 32% of cells | 4.3% (2,838 of 65,836) | run 23 final netlist, make check-slvt | met |
| Starting utilization, aspect | 52%, 1.25:1 | 52.1%, core 218.92 x 174.96 um (1.251:1) | run 11, scripts/check_floorplan.tcl | met |
| Static IR drop | 3% per rail | 2.92% (18.4 mV) at 71.0 mW; release 1.0 2.45% | run 23 sign-off ir | met |
| Idle power | at most 15% of full load | 13.2% (3.189 of 24.200 mW standard cells), final netlist and SPEF; release 1.0 12.7% (3.11 of 24.46 mW) | run 23, make signoff (check-power) | met |
| Quarter-load power, row one only | at most 40% of full load | 30.9% (7.480 mW), as above; release 1.0 30.4% (7.43 mW) | run 23, make signoff (check-power) | met |
| Scan chains | at most 500 flops, one domain each | 32 chains of 290 to 306 flops, 9,609 flops, restitched by clock leaf | run 23, make check-chains | met |
| Scan shift through every chain | every chain returns its pattern | 32 chains pass, up to 306 flops, final netlist | run 23, make check-scan | met |
| Slew at every pin | Liberty and SDC limits | no violation in any mode or corner, routed and extracted | run 23 sign-off electrical | met |
| Clock slew | at most 60 ps | 25.7 ps at most; release 1.0 30.7 ps | run 23 sign-off clocks | met |
| Control outputs known after reset | none unknown | none unknown; scan_out held low while test_mode is 0 | run 23 final netlist, make check-xprop | met |
| DRC, LVS, routing | clean | DRC 3 of 3 items (38,452 markers in rules that stock blocks break too are not judged); LVS 7 of 7 (pins traced, no device deck); routing 5 of 5 | run 23 sign-off | met |
| Sign-off | SIGNOFF PASS from one clean `make signoff` | SIGNOFF PASS, 28 groups passed (frozen, antenna, rebuilt, levels, faults and record not applicable), and every project check passes | run 23: `make signoff` of 98f3270 from an empty build folder | met |
| Release run | nothing open | SIGNOFF PASS, 29 groups passed, record 23 of 23 against runs/signoff.csv, 13 min 19 s at 12 jobs | run 23: `signoff run --release` on the same build, at 36f1f5c | met |
| Clean `make signoff`, run time | about 4 hours (closure) | 1 h 37 min at 12 threads: 1 h 14 min to GDS (detailed route 51 min), sign-off run 14 min, own checks 8 min, on a machine about three times as fast per core as run 20's (4 h 56 min there) | run 23 | met on this machine |

## Status

Release 1.1 is run 23 (runs/15_release_1_1.rst, doc/release_notes.rst):
one `make signoff` on a clean checkout of 98f3270 from an empty build
folder built the block to GDS in 1 h 14 min at 12 threads and ended
SIGNOFF PASS in both modes at every corner, with every project check
passing. `make handoff` then wrote and read back the views, the shift-mode
timing models among them, and `signoff run --release` at 36f1f5c ended
SIGNOFF PASS (29 groups, record 23 of 23). signoff/pending is empty.

Against release 1.0 (run 20, commit 9100ed0):

- Hold cells 1,876 against 5,706, 427 of them on scan hops against 3,371:
  the scan chains are restitched by clock leaf after the tree, each SRAM
  clock leads the core_clk mean at FF (SRAM class 966 to 0), and gates
  that copy another gate's registers share its clock net.
- Placed cells 65,836 against 69,626, standard-cell area 9,267.7 against
  9,656.1 um2, full-load standard-cell power 24.200 against 24.46 mW
  (idle 13.2%, quarter load 30.9% of it).
- Setup +20.2 ps at SS (+21.3), hold +1.4 ps at FF in both modes (+1.1),
  met before any ECO swap; the ECO check and swaps judge each mode SDC at
  each corner as sign-off does.
- The shift SDC gives the scan ports input and output delays, and the
  hand-off adds shift-mode timing views (doc/integration.rst, 4.3).

Open in release 1.1: host_in takes 719 hold cells after three attempts to
clock its stage-1 registers earlier (runs/14_hold_cells.rst); global
route's clock estimate adds 350 hold cells; the static drop is 2.92% of
the 3% limit; the timing views leave out the block's derates; the figures
of its integration notes were release 1.0's.

Release 1.2 is not made yet (runs/17_release_1_2.rst). Main holds its flow
and hand-off: spare-cell islands and a metal-only ECO on them, timing
views with the derates, integration notes written from the hand-off
reports and checked by `make handoff`, global route's clock nets estimated
with the extraction's RC, and `make clock-crossings`. Run 24, the first
clean `make signoff` of that flow (bd3b2ea), ended SIGNOFF FAIL on one
item, hold in mode shift at FF, -0.41 ps on `scan_in[0]`, which no cell
swap could mend; every project check passed. `make eco-metal` then mended that path in metal on run 24's database, with a pair of spare inverters in the scan input's net, and `make signoff-eco` passed every group of its run but the record row, which the configuration did not have yet (runs/17_release_1_2.rst, section 3). Run again with `--record`, which added its rows to runs/signoff.csv, it ended SIGNOFF PASS. Run 24's other
figures against release 1.1: hold cells 1,694 against 1,876, setup at SS
+2.8 ps after one swap against +20.2 ps (cause not yet found), full-load
power 24.220 against 24.200 mW (the spares leak 0.009 mW), static drop
2.89% against 2.92%. Run 25 gives the scan inputs a minimum delay of -30 ps, against -20 ps,
in the flow SDC. It was in its second detailed-route iteration when this work stopped, so its result is not known. The SRAM pin buffers' placement between
straps, which should bring the drop toward the 2.5% aim, was committed
after run 25 started and has not been routed.

## Building and testing

The project needs the tools of the machine image: `signoff` (the sign-off
command, the only judge of sign-off), Verilator 5, Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Python 3, and Icarus Verilog for the four-state check. `make model` also
installs the Debian package `rumur`.

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the reference model's tests and the vector check and the self-tests
of the project's own netlist checks, and then three branches side by side:
`signoff run --only lock,design,bench,coverage,mutants` (`make function`),
the row-two operand isolation bench (`make check-operand`, which the
sign-off bench cannot see, since the fault changes power only), and the
flow from synthesis through global placement with its constraint, macro
and supply checks, `signoff run --early` on the placed database and the
floorplan check.

`make signoff` takes a clean checkout through the whole flow to GDS at the
default 12 threads (run 20: 36 minutes through the clock tree, 15 of
global route with its repair, 2 h 57 min of detailed route, 7 of ECO
check and ECO, 9 of final report and GDS), runs `signoff run
signoff/iseran_fec.toml` in both modes at every corner (at
`SIGNOFF_JOBS=6`; 34 minutes at 12 for run 20; `SIGNOFF_ARGS=--record`
rewrites runs/signoff.csv),
and then the project's own checks on the final netlist and database: gated
flops, SLVT share, the four-state check, the scan shift simulation, the
chain rules on the restitched chains (`make check-chains`), the clock
balance and port-register report, utilization and the three-load power.

`make handoff` writes the views for the NIC top level to build/handoff/
from the final database of the same build, and reads every one back: GDS,
LEF abstract, late and early Liberty for SS, TT and FF (one session a
corner, from an SDC without a driving cell), shift-mode late and early
Liberty for the same corners (from the shift SDC, with the scan arcs), the
netlist, SPEF for each corner, the func and shift SDCs, the three-load power and gated-flop
reports, the Liberty model against the flat block (`make handoff-compare`)
and a generated MANIFEST.txt with the checksums, the run and the commit.
The static drop of each rail is taken from the sign-off run's report.json
on the same database (`HANDOFF_SIGNOFF_REPORT`, default
build/signoff/full/report.json). The last step fails when a table of
doc/integration.rst that comes from these reports differs from what
`make handoff-notes` writes from them; `make handoff-notes-fails` shows that
check failing on its bad cases.
It took about 40 minutes at two threads on run 20, beside the sign-off
run. A top level reads
`-max iseran_fec_<corner>.lib` and `-min iseran_fec_<corner>_early.lib`,
which carry the block's 5% derates, so it adds no margin of its own for the
block. `make handoff-compare` fails when any port of a view is more than
2 ps optimistic or 10 ps pessimistic against the derated flat block, and
`make handoff-compare-fails` shows it failing on views without the derates.
`HANDOFF_SOURCE=... HANDOFF_FLOW=` builds the views of another database,
and `make handoff-excerpts` writes the short report excerpts for runs/.

`make hold-cells` counts the hold cells of the global-routed database by
the interface they delay, and the scan hops by clock leaf (a report).
`make hold-drift` times every hold endpoint near the margin at FF on the
tree-stage, global-route and routed databases and gives how the slack
moves between them, by class (a report, runs/14_hold_cells.rst). Other targets: `make bench`, `make
mutants`, `make lint`, `make model`
(Murphi, outside CI), `make place`, `make cts`, `make global-route`,
`make route`, `make eco`, `make final`, `make gds`, `make checks NETLIST=...`.
Each flow stage runs again only when the content of its inputs changes.
`make floorplan-gds` streams the floorplan database to GDS, so that
`signoff run signoff/iseran_fec.toml --only drc -D stream=2_floorplan -D final=2_floorplan --out build/signoff/drc_floorplan`
judges the grid's vias before any routing (its `gds/cells` item fails on
a floorplan, whose cells are not placed). `make eco` swaps cells of the extracted routed database between the LVT
and SLVT flavours, which share one layout, so that no wire changes
(flow/eco_swap.tcl, `ECO=swap`, the default): paths under 22 ps of setup
at SS take the faster flavour, hold misses the slower one, and data cells
whose paths keep 40 ps at SS the slower one for leakage. Each mode SDC at
each corner is timed as sign-off times it, in a session of its own, before
the swaps and after each kind, and the leakage swaps are undone if they
cost a figure. `ECO=auto` (the default up to run 25) swaps only when the
routed database misses, `ECO=0` copies it, and `ECO=1` repairs with
buffers and a partial reroute (flow/eco.tcl), whose detailed route is not
usable on this block yet (runs/11_closure.rst). `make
picture-routed` draws the final database.

`make eco-metal` is a metal-only ECO on the spare cells, in a variant of
its own (`eco_metal`) that is not released. It copies in the final
database of `FLOW_VARIANT`, takes a pair of free spare inverters into one
net (flow/eco_metal.tcl: the first data net with 100 ps of setup slack at
SS near an island, or the net that `ECO_METAL_NET` names), and routes only
the touched nets in a scratch session where every other net is held as
special wiring. Their wires are spliced into the DEF, a comparison fails
the ECO if any other net's wiring changed, and the flow's final report and
GDS follow. `make signoff-eco` judges the variant with
signoff/iseran_fec_eco.toml, whose `[frozen]` table keeps the base layers,
pins, outline and logic of the base variant's final database. The buffer
ECO of `ECO=1` (flow/eco.tcl) still re-routes the whole block and is not
usable; the held-net route of flow/eco_metal.tcl has not been tried with
it. runs/17_release_1_2.rst, section 3, gives the run on run 24's database.

`build/` holds every generated file and is never committed.
