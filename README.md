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

The final block of run 28, the clean run of release 1.2 (runs/18_release_1_2.rst), from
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
| TX throughput, workload | at least 1.0 beat/cycle | 1.000 | run 28 sign-off (bench) | met |
| RX throughput, workload | at least 1.0 beat/cycle | 1.000 | run 28 sign-off (bench) | met |
| TX throughput, four interleaved blocks | 1.0 beat/cycle | 768 beats in 768 cycles | run 28 sign-off (bench), test=ordering | met |
| TX data latency | at most 4 cycles | 4 (3 in the workload run) | run 28 sign-off (bench) | met |
| RX data latency | at most 4 cycles | 3 (2 in the workload run) | run 28 sign-off (bench) | met |
| Host-write bus latency | exactly 2 cycles | 2 | run 28 sign-off (bench) | met |
| Rebuild lanes | 16 to 32 | 16 | run 28 sign-off (bench) | met |
| Rebuild lane-cycles per fragment | at most 1024 | 1016 (63.5 x 16) | run 28 sign-off (bench) | met |
| RX backlog behind a link that cannot pause | the 565 beats that the datasheet asks of the MAC | 550 (four evictions) | run 28 sign-off (bench), test=link | met |
| Coverage, all runs | 90% of lines and branches | 99.6% lines (1,032 of 1,036), 98.7% branches (452 of 458) | run 28 sign-off (coverage) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | default draw 30 of 30, 19 of 20 (run 28 sign-off); seed 2 29 of 30, 20 of 20; seed 3 29 of 30, 19 of 20 (function, bench of a553a89); survivors in doc/design_review.rst | run 28 sign-off (mutants); function | met |
| Cells, synthesized | 57,000 planned (first estimate 50,000); locked ceiling 114,000 | 57,213 by sign-off's count, 1.004 of the planned size, 0.50 of the ceiling | run 28 sign-off, size | met |
| Die area | at most 40,000 um2 (locked goal) | 39,960 um2 by sign-off's count (222.995 x 179.196 um die, core 218.92 x 174.96 um) | run 28 sign-off, goals | met |
| Standard-cell area | (not a limit) | 9,333.5 um2 by sign-off's count, the 80.7 um2 of spare cells included; release 1.1 9,267.7 um2 | run 28 sign-off, runs/signoff.csv | recorded |
| Placed cells | (not a limit) | 66,284 (final netlist), 637 spare cells included; release 1.1 65,836 | run 28, make check-slvt | recorded |
| Spare cells | about 1% of placed cells, every cell within 25 um of an island | 49 islands of 13 cells, 637 cells (0.96%), 80.7 um2, reach 20.5 um | run 28, make check-spares | met |
| Metal-only ECO on the spares | SIGNOFF PASS with base layers, pins, outline and logic frozen | SIGNOFF PASS, frozen 4 of 4 (0 cells changed, 4 nets rerouted), a spare inverter pair in net _46739_, 67 s of routing | run 28's final database: make eco-metal, make signoff-eco | met |
| Hold cells | at most release 1.1's 1,876, fewer than 500 on scan hops | 1,697 (1,527 tree stage, 170 global route), 417 on scan hops; release 1.1 1,876 and 427 | run 28's global-routed database (make hold-cells on run 27's, which is the same file) | met |
| Full-load standard-cell power | at most release 1.1's 24.200 mW plus the spares' leakage (0.009 mW) | 24.120 mW at SS, final netlist and SPEF; release 1.1 24.200 mW | run 28, make signoff (check-power) | met |
| Setup slack at SS, 1.0 GHz | not negative, and not below release 1.1's +20.2 ps | +26.4 ps routed and extracted, mode func (tx_in_tuser[18] to an encoder coefficient register), after the ECO stage's 5 setup swaps (+11.9 ps before them); release 1.1 +20.2 ps | run 28 (runs/18_release_1_2.rst) | met |
| Hold slack at FF | not negative, with no swap | +2.1 ps routed and extracted in both modes, no hold swap (a host-pipe scan hop); scan_in[0] +5.8 ps in shift; release 1.1 +1.4 ps | run 28 (runs/18_release_1_2.rst) | met |
| Setup and hold, routed, every mode and corner | no violation | 42 of 42 slack items pass, modes func and shift at SS, TT and FF | run 28 sign-off | met |
| Global route overflow | none | 0 tiles, without -allow_congestion, after the repair, with M2 and M3 kept for pin access (usage 33.62%) | run 28 | met |
| Detailed route violations | none | 0 after the 7th iteration (11,019 after the first), 70 min of routing at 12 threads | run 28 | met |
| Port budgets (400/450/550 ps, 1.0 ns) | as locked | sign-off sdc check, 21 of 21 items; constrained 19 of 19 | run 28 sign-off | met |
| Port registers near the mean clock arrival | sign-off's window | sign-off clocks check passes it (port skew 45.0 ps; release 1.1 47.0 ps) | run 28 sign-off | met |
| cfg_clk tree balanced to core_clk | within 15 ps (scripts/check_port_clock.tcl) | -8.7 ps routed and extracted at SS (343.9 against 352.6 ps), no balance swap; release 1.1 -7.7 ps | run 28, make check-port-clock | met |
| Gated flops | at least 90% | 97.9% (9,458 of 9,662, the 49 ungated spare flops counted); release 1.1 98.4% | run 28 final netlist, make check-gated | met |
| SLVT share | at most 32% of cells | 1.5% (1,024 of 66,284), after the ECO stage's leakage swaps; release 1.1 4.3% | run 28 final netlist, make check-slvt | met |
| Starting utilization, aspect | 52%, 1.25:1 | 52.1%, core 218.92 x 174.96 um (1.251:1) | run 11, scripts/check_floorplan.tcl | met |
| Static IR drop | 3% per rail (locked); at most 2.5% on each rail (release 1.2 aim) | VSS 2.59% (16.3 mV), VDD 2.07% (13.0 mV) at 70.9 mW; release 1.1 2.92% and 2.35%; drop map runs/drop_map_run28.png | run 28 sign-off ir | 3% met; 2.5% aim open (runs/18_release_1_2.rst, section 5) |
| Idle power | at most 15% of full load | 12.9% (3.112 of 24.120 mW standard cells), final netlist and SPEF; release 1.1 13.2% | run 28, make signoff (check-power) | met |
| Quarter-load power, row one only | at most 40% of full load | 30.6% (7.390 mW), as above; release 1.1 30.9% | run 28, make signoff (check-power) | met |
| Scan chains | at most 500 flops, one domain each | 32 chains of 292 to 309 flops, 9,609 flops, restitched by clock leaf | run 28, make check-chains | met |
| Scan shift through every chain | every chain returns its pattern | 32 chains pass, up to 309 flops, final netlist | run 28, make check-scan | met |
| Slew at every pin | Liberty and SDC limits | no violation in any mode or corner, routed and extracted | run 28 sign-off electrical | met |
| Clock slew | at most 60 ps | 26.6 ps at most; release 1.1 25.7 ps | run 28 sign-off clocks | met |
| Control outputs known after reset | none unknown | none unknown; scan_out held low while test_mode is 0 | run 28 final netlist, make check-xprop | met |
| DRC, LVS, routing | clean | DRC 3 of 3 items (38,838 markers in rules that stock blocks break too are not judged); LVS 7 of 7 (pins traced, no device deck); routing 5 of 5 | run 28 sign-off | met |
| Sign-off | SIGNOFF PASS from one clean `make signoff` | SIGNOFF PASS, 28 groups passed (frozen, antenna, rebuilt, levels, faults and record not applicable), and every project check passes | run 28: `make signoff` of ee2aa11 from an empty build folder | met |
| Release run | nothing open | SIGNOFF PASS, 29 groups passed, record 23 of 23 against runs/signoff.csv, 20 min 59 s at 8 jobs beside the hand-off | run 28: `signoff run --release` on the same build, at 576dd9e | met |
| Clean `make signoff`, run time | about 4 hours (closure) | 2 h 13 min at 12 threads: 1 h 47 min to GDS (detailed route 70 min), sign-off run 16 min, own checks 9 min; release 1.1 1 h 37 min | run 28 | met on this machine |

## Status

Release 1.2 is run 28 (runs/18_release_1_2.rst, doc/release_notes.rst):
one `make signoff` on a clean checkout of ee2aa11 from an empty build
folder built the block to GDS in 1 h 47 min at 12 threads and ended
SIGNOFF PASS in both modes at every corner, with every project check
passing. `make handoff`, `make eco-metal` with `make signoff-eco`, and
`signoff run signoff/iseran_fec.toml --release` then ran on the same
build (record 18, section 10). signoff/pending is empty.

Against release 1.1 (run 23, commit 98f3270):

- 49 islands of spare cells (637 cells, 0.96%) in the base layers, and a
  metal-only ECO on them, shown on run 28's final database with its own
  sign-off configuration (SIGNOFF PASS, base layers, pins, outline and
  logic frozen, 4 nets rerouted).
- Timing views with the block's 5% derates, within 2 ps optimistic and
  10 ps pessimistic of the derated flat block (`make handoff-compare`),
  and integration notes whose tables `make handoff-notes` writes from the
  hand-off reports.
- Setup +26.4 ps at SS (+20.2), hold +2.1 ps at FF in both modes with no
  swap (+1.4), hold cells 1,697 (1,876), full-load power 24.120 mW
  (24.200), SLVT share 1.5% (4.3%); the ECO stage now works every routed
  database towards 22 ps of setup and takes SLVT cells with room to LVT.
- Static drop 2.59% on VSS and 2.07% on VDD (2.92% and 2.35%), under the
  3% limit but over the 2.5% that release 1.2 aimed at.

Open in release 1.2: the static drop misses the 2.5% aim after two
attempts that moved the SRAM pin clock buffers; its cause is now known
(the M9 straps over the rows have no pin, record 18, section 5), and the
third attempt, a pin on every strap, changes the block's pins. host_in
keeps 644 hold cells with no fourth attempt. The buffer ECO (`ECO=1`) is
not usable.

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
default 12 threads (run 28, release 1.2: 17 minutes through the clock
tree, 7 of global route with its repair, 70 of detailed route, 8 of the
ECO stage, 5 of final report and GDS), runs `signoff run
signoff/iseran_fec.toml` in both modes at every corner (at
`SIGNOFF_JOBS=6`; 16 minutes at 12 for run 28; `SIGNOFF_ARGS=--record`
rewrites runs/signoff.csv), and takes 2 h 13 min in all. Detailed route
peaks at about 31 GB: two at once do not fit in 48 GB (runs 25 and 26
were stopped by the kernel),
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
It took 24 min 25 s at six threads on run 28's build, beside the
metal-only ECO's sign-off run. A top level reads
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
it. runs/18_release_1_2.rst, section 9, gives the run on release 1.2's database, and runs/17_release_1_2.rst, section 3, the first one, on run 24's.

`build/` holds every generated file and is never committed.
