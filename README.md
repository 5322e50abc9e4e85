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

The final block of run 20, the closing run (runs/13_closing.rst), from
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
| TX throughput, workload | at least 1.0 beat/cycle | 1.000 | run 20 release run (bench, da977da) | met |
| RX throughput, workload | at least 1.0 beat/cycle | 1.000 | run 20 release run (bench, da977da) | met |
| TX throughput, four interleaved blocks | 1.0 beat/cycle | 768 beats in 768 cycles | run 20 release run (bench, da977da), test=ordering | met |
| TX data latency | at most 4 cycles | 4 (3 in the workload run) | run 20 release run (bench, da977da) | met |
| RX data latency | at most 4 cycles | 3 (2 in the workload run) | run 20 release run (bench, da977da) | met |
| Host-write bus latency | exactly 2 cycles | 2 | run 20 release run (bench, da977da) | met |
| Rebuild lanes | 16 to 32 | 16 | run 20 release run (bench, da977da) | met |
| Rebuild lane-cycles per fragment | at most 1024 | 1016 (63.5 x 16) | run 20 release run (bench, da977da) | met |
| RX backlog behind a link that cannot pause | the 565 beats that the datasheet asks of the MAC | 550 (four evictions) | run 20 release run (bench, da977da), test=link | met |
| Coverage, all runs | 90% of lines and branches | 99.6% lines, 98.7% branches | run 20 release run (coverage) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | default draw 30 of 30, 19 of 20 (run 20 release run); seed 2 29 of 30, 20 of 20; seed 3 29 of 30, 19 of 20 (function, bench of a553a89); survivors in doc/design_review.rst | run 20 release run (mutants); function | met |
| Cells, synthesized | 57,000 planned (first estimate 50,000); locked ceiling 114,000 | 57,213 by sign-off's count, 1.004 of the planned size, 0.50 of the ceiling | run 20 sign-off, size | met |
| Die area | at most 40,000 um2 (locked goal) | 39,960 um2 by sign-off's count (222.995 x 179.196 um die, core 218.92 x 174.96 um) | run 20 sign-off, goals | met |
| Setup slack at SS, 1.0 GHz | not negative | +21.3 ps routed and extracted, mode func (rx_in_tvalid to u_rx_path.ready); run 14 was -32.6 ps | run 20 (runs/13_closing.rst) | met |
| Hold slack at FF | not negative | +1.1 ps routed and extracted in both modes (u_regs.g_counter[13].count[25], core_clk, to u_regs.axil_rdata[25], cfg_clk), +4.2 ps at TT; run 14 was -9.0 ps | run 20 (runs/13_closing.rst) | met |
| Setup and hold, routed, every mode and corner | no violation | 39 of 39 slack items pass, modes func and shift at SS, TT and FF | run 20 sign-off | met |
| Global route overflow | none | 0 tiles, without -allow_congestion, after the repair, with M2 and M3 kept for pin access | run 20 | met |
| Detailed route violations | none | 0 after the 7th iteration (16,785 after the first), 2 h 50 min of routing at 12 threads | run 20 | met |
| Port budgets (400/450/550 ps, 1.0 ns) | as locked | sign-off sdc check, 21 of 21 items; constrained 19 of 19 | run 20 sign-off | met |
| Port registers near the mean clock arrival | sign-off's window | sign-off clocks check passes it (port skew 30.7 ps) | run 20 sign-off | met |
| cfg_clk tree balanced to core_clk | within 15 ps (scripts/check_port_clock.tcl) | +6.9 ps routed and extracted at SS (359.1 against 352.2 ps), after the ECO stage took one cfg_clk balance buffer to SLVT (10.3 ps before); run 14 was +38.9 ps | run 20, make check-port-clock | met |
| Gated flops | at least 90% | 98.4% (9,458 of 9,613) | run 20 final netlist, make check-gated | met |
| SLVT share | at most 32% of cells | 4.1% (2,846 of 69,626) | run 20 final netlist, make check-slvt | met |
| Starting utilization, aspect | 52%, 1.25:1 | 52.1%, core 218.92 x 174.96 um (1.251:1) | run 11, scripts/check_floorplan.tcl | met |
| Static IR drop | 3% per rail | 2.45% VSS (15.5 mV), 1.85% VDD, at 71.2 mW | run 20 sign-off ir | met |
| Idle power | at most 15% of full load | 12.7% (3.11 of 24.46 mW standard cells), final netlist and SPEF | run 20, make handoff (check-power) | met |
| Quarter-load power, row one only | at most 40% of full load | 30.4% (7.43 mW), as above | run 20, make handoff (check-power) | met |
| Scan chains | at most 500 flops, one domain each | 32 chains of 292 to 301 flops, 9,609 flops | run 20 scan_chains.txt | met |
| Scan shift through every chain | every chain returns its pattern | 32 chains pass, up to 301 flops, final netlist | run 20, make check-scan | met |
| Slew at every pin | Liberty and SDC limits | no violation in any mode or corner, routed and extracted; run 14 had 520 pins over 320 ps | run 20 sign-off electrical | met |
| Clock slew | at most 60 ps | 30.7 ps at most on the 9,613 flop clock pins; run 14 had 94.2 ps on 13 | run 20 sign-off clocks | met |
| Control outputs known after reset | none unknown | none unknown; scan_out held low while test_mode is 0 | run 20 final netlist, make check-xprop | met |
| DRC, LVS, routing | clean | DRC 3 of 3 items in 83 of 414 windows (39,180 markers in 14 rules that stock blocks break too are not judged); LVS 7 of 7 (pins traced, no device deck); routing 5 of 5 | run 20 sign-off | met |
| Sign-off | SIGNOFF PASS from one clean `make signoff` | SIGNOFF PASS, 28 groups passed (frozen, antenna, rebuilt, levels, faults and record not applicable), and every project check passes | run 20: `make signoff` of abf65fc from an empty build folder | met |
| Release run | nothing open | SIGNOFF PASS, 29 groups passed, record 23 of 23 against runs/signoff.csv, 35 min at 12 jobs | run 20: `signoff run --release` on the same build, at da977da | met |
| Clean `make signoff`, run time | about 4 hours (closure) | 4 h 56 min at 12 threads: 4 h 04 min to GDS (detailed route 2 h 57 min), sign-off run 34 min, own checks 17 min | run 20 | missed |

## Status

Release 1.0 is run 20 (runs/13_closing.rst, doc/release_notes.rst): one
`make signoff` on a clean checkout of abf65fc from an empty build folder
built the block to GDS in 4 h 04 min at 12 threads and ended SIGNOFF PASS
in both modes at every corner, with every project check passing: gated
flops, SLVT share, four-state, scan shift, clock balance and port
registers, utilization and three-load power. `make handoff` then wrote and
read back the views from the same build, and `signoff run --release`
ended SIGNOFF PASS (29 groups, the record check among them). signoff/pending is empty. The fixes of run 14's
misses (runs/11_closure.rst, runs/12_routed.rst) all hold:

- Setup +21.3 ps at SS (run 14: -32.6 ps): the flow SDC limits fanout to
  20, and global route is followed by the flow's repair again.
- Hold +1.1 ps at FF in both modes (run 14: -9.0 ps), on a core_clk to
  cfg_clk crossing; the u_regs counters' clock gates and leaf buffers are
  placed by their registers.
- Slew: no violation (run 14: 520 pins): scan_en is a tree of 512 groups
  of at most 20 SE pins, built before the clock tree.
- Clock slew 30.7 ps at most (run 14: 94.2 ps); cfg_clk 6.9 ps from
  core_clk (run 14: 38.9 ps), after the ECO stage took one of its balance
  buffers to SLVT.
- scan_out is held low while test_mode is 0, and the four-state check
  passes on the final netlist.

Open: a clean `make signoff` takes 4 h 56 min against the four hours that
the closure asks for, since detailed route still takes 2 h 57 min, most of
it M2 pin access in the packed middle band (global route keeping M2 and M3
free took 15 minutes off; cell padding took 10% off the first iteration,
run 19, and was not kept). The 5,706 hold cells (8% of the cells) were not
reduced: 59% sit on scan hops below the flow's hold margin (`make
hold-cells`). The ECO stage can only swap LVT and SLVT flavours, so it
cannot repair a hold miss on a path without an SLVT cell, and it judges
with the flow SDC rather than sign-off's two modes. Hold at FF is +1.1 ps,
which a top level timing the block flat may read a few ps lower
(doc/integration.rst, section 4.2).

### Release 1.1, in progress

The figures above are release 1.0's. Release 1.0 is commit 9100ed0, whose
layout was built from abf65fc; `git checkout 9100ed0 && make signoff`
rebuilds it (doc/release_notes.rst). Main has since changed the clock tree
stage and the hand-off, and no clean `make signoff` of main has run yet:

- The scan chains are restitched by clock leaf after the tree, each SRAM
  clock has a buffer at its pin and leads the core_clk mean by 25 ps at
  FF, gates that copy another gate's registers share its clock net, and
  the tree stage estimates clock wires with M6's values, which match the
  routed extraction. On run 20's placement (run 21,
  runs/14_hold_cells.rst) the tree stage inserts 1,519 hold cells against
  5,469, and global route 341 against 237: 1,860 in all against 5,706,
  421 of them on scan hops against 3,371.
- The ECO check and swaps judge each mode SDC at each corner in a session
  of their own, and agree with sign-off within 0.01 ps on release 1.0's
  final database.
- The hand-off adds shift-mode timing views, and the scan ports carry
  input and output delays in shift mode (doc/integration.rst, 4.3).

Variant hold2 of run 21 (the same tree without the copy stages) was routed
in 2 h 28 min at 14 threads (run 20: 2 h 50 min at 12). Before any swap it
meets setup (+14.8 ps at SS) and hold in mode func (+4.95 ps at FF), and
every core_clk and cfg_clk crossing has the 10 ps margin; in mode shift,
scan_in[2] misses hold by 4.08 ps at FF, since global route put its port
wire 17 ps slower than the extraction. The flow SDC now gives the scan
inputs 20 ps more hold to repair; no flow run has used it yet.

Open in release 1.1: the host_in registers, which still need a hold cell on each bit (three
attempts to clock them earlier, runs/14_hold_cells.rst), global route's
clock estimate, 20 to 31 ps later than the extraction, which adds 341
hold cells, and the clean run.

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
It took about 40 minutes at two threads on run 20, beside the sign-off
run. A top level reads
`-max iseran_fec_<corner>.lib` and `-min iseran_fec_<corner>_early.lib`.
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
a floorplan, whose cells are not placed). `make eco` times the extracted routed
database first as sign-off does, each mode SDC at each corner in a session
of its own (`ECO=auto`, the default) and, on a miss, swaps cells between the LVT and SLVT flavours, which share one layout,
so that no wire changes (flow/eco_swap.tcl). `ECO=0` copies the routed
database, `ECO=swap` always swaps, and `ECO=1` repairs with buffers and a
partial reroute (flow/eco.tcl), whose detailed route is not usable on this
block yet (runs/11_closure.rst). `make
picture-routed` draws the final database.

`build/` holds every generated file and is never committed.
