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

Run 29's final block (release 1.3) by unit, from `make picture-units`, with the SRAMs in pairs at the corners.
The TX path is green (east), the RX arrays cyan and magenta (west), and the [implementation flow](doc/flow.rst), section 10, gives the rest.

The documents are in `doc/`: the [block specification](doc/specification.rst)
(the plan, floorplan and clocking, sizes and margins), the
[interface datasheet](doc/interface.rst) (ports, tags, registers and
ordering), the [micro-architecture](doc/microarchitecture.rst), the
[integration notes](doc/integration.rst), the
[implementation flow](doc/flow.rst) (make targets, run times, ECO and
hand-off), the [design review](doc/design_review.rst) and the
[release notes](doc/release_notes.rst). The [run table](runs/README.rst)
lists the runs and their records.

## Targets

Release 1.3's figures come from run 29, one clean `make signoff` of
8d34518 ([Run 29](runs/19_release_1_3.rst)), unless the cell names another
run. Release 1.2's figures are those of run 28 ([Runs 26 to
28](runs/18_release_1_2.rst)), and "same" marks a figure that did not
move. "sign-off (bench)" is that group of the run's sign-off run.

| Target (specification) | Limit | Release 1.3 | Release 1.2 (run 28) | Run | State |
|---|---|---|---|---|---|
| TX throughput, workload | at least 1.0 beat/cycle | 1.000 | same | run 29 sign-off (bench) | met |
| RX throughput, workload | at least 1.0 beat/cycle | 1.000 | same | run 29 sign-off (bench) | met |
| TX throughput, four interleaved blocks | 1.0 beat/cycle | 768 beats in 768 cycles | same | run 29 sign-off (bench), test=ordering | met |
| TX data latency | at most 4 cycles | 4 (3 in the workload run) | same | run 29 sign-off (bench) | met |
| RX data latency | at most 4 cycles | 3 (2 in the workload run) | same | run 29 sign-off (bench) | met |
| Host-write bus latency | exactly 2 cycles | 2 | same | run 29 sign-off (bench) | met |
| Rebuild lanes | 16 to 32 | 16 | same | run 29 sign-off (bench) | met |
| Rebuild lane-cycles per fragment | at most 1024 | 1016 (63.5 x 16) | same | run 29 sign-off (bench) | met |
| RX backlog behind a link that cannot pause | the 565 beats that the datasheet asks of the MAC | 550 (four evictions) | same | run 29 sign-off (bench), test=link | met |
| Coverage, all runs | 90% of lines and branches | 99.6% lines (1,032 of 1,036), 98.7% branches (452 of 458) | same | run 29 sign-off (coverage) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (default draw) | same | run 29 sign-off (mutants) | met |
| Cells, synthesized | 57,000 planned (first estimate 50,000); locked ceiling 114,000 | 57,213 by sign-off's count | same | run 29 sign-off, size | met |
| Die area | at most 40,000 um2 (locked goal) | 39,960 um2 (222.995 x 179.196 um) | same | run 29 sign-off, goals | met |
| Standard-cell area | (not a limit) | 9,333.5 um2, 80.7 um2 of spares included | same | run 29 sign-off, runs/signoff.csv | recorded |
| Placed cells | (not a limit) | 66,284, 637 spares included | same | run 29, make check-slvt | recorded |
| Spare cells | about 1% of placed cells, every cell within 25 um of an island | 49 islands, 637 cells (0.96%), reach 20.5 um | same | run 29, make check-spares | met |
| Metal-only ECO on the spares | SIGNOFF PASS with base layers, pins, outline and logic frozen | SIGNOFF PASS, frozen 4 of 4, 4 nets rerouted in 52 s; new wires 0.378 um or more from clock wires under a rule (rule 0.036 um) | SIGNOFF PASS, frozen 4 of 4, 4 nets rerouted in 67 s | run 29's final database: make eco-metal, make signoff-eco | met |
| Hold cells | at most release 1.2's 1,697, fewer than 500 on scan hops | 1,697, 417 on scan hops | same | run 29's global-routed database, make hold-cells | met |
| Full-load standard-cell power | at most release 1.2's 24.120 mW | 24.120 mW at SS | same | run 29, make signoff (check-power) | met |
| Setup slack at SS, 1.0 GHz | not negative, and not below release 1.1's +20.2 ps | +26.4 ps, routed and extracted | same | run 29 | met |
| Hold slack at FF | not negative, with no swap | +2.1 ps in both modes, no hold swap | same | run 29 | met |
| Setup and hold, routed, every mode and corner | no violation | 42 of 42 slack items | same | run 29 sign-off | met |
| Global route overflow | none | 0 tiles (usage 33.62%) | same | run 29 | met |
| Detailed route violations | none | 0 after the 7th iteration | same | run 29 | met |
| Port budgets (400/450/550 ps, 1.0 ns) | as locked | sdc 21 of 21, constrained 19 of 19 | same | run 29 sign-off | met |
| Port registers near the mean clock arrival | sign-off's window | clocks check passes (port skew 45.0 ps) | same | run 29 sign-off | met |
| cfg_clk tree balanced to core_clk | within 15 ps (scripts/check_port_clock.tcl) | -8.7 ps at SS, no balance swap | same | run 29, make check-port-clock | met |
| Gated flops | at least 90% | 97.9% (9,458 of 9,662) | same | run 29 final netlist, make check-gated | met |
| SLVT share | at most 32% of cells | 1.5% (1,024 of 66,284) | same | run 29 final netlist, make check-slvt | met |
| Starting utilization, aspect | 52%, 1.25:1 | 52.1%, 1.251:1, floorplan settings unchanged since run 11 | same | run 11, scripts/check_floorplan.tcl | met |
| Static IR drop | 3% per rail (locked); at most 2.5% on each rail (release 1.2 aim, kept for 1.3) | VSS 1.31% (8.2 mV), VDD 0.78% (4.9 mV); runs/drop_map_run29.png | VSS 2.59% (16.3 mV), VDD 2.07% (13.0 mV); runs/drop_map_run28.png | run 29 sign-off ir | met |
| Supply pins | every M9 strap of both nets a pin, the abstract the same | every M9 strap a pin, 20 VDD and 21 VSS shapes, in the database, DEF, GDS and abstract; M8 obstructed in the abstract; make handoff-supply-pins passes | pins on the mesh's M9 straps over the SRAMs only (12 VDD, 15 VSS shapes); the abstract made every M8 and M9 shape a pin | run 29 final database and hand-off LEF | met |
| Idle power | at most 15% of full load | 12.9% (3.112 mW) | same | run 29, make signoff (check-power) | met |
| Quarter-load power, row one only | at most 40% of full load | 30.6% (7.390 mW) | same | run 29, make signoff (check-power) | met |
| Scan chains | at most 500 flops, one domain each | 32 chains of 292 to 309 flops | same | run 29, make check-chains | met |
| Scan shift through every chain | every chain returns its pattern | 32 chains pass | same | run 29, make check-scan | met |
| Slew at every pin | Liberty and SDC limits | no violation | same | run 29 sign-off electrical | met |
| Clock slew | at most 60 ps | 26.6 ps | same | run 29 sign-off clocks | met |
| Control outputs known after reset | none unknown | none unknown | same | run 29 final netlist, make check-xprop | met |
| DRC, LVS, routing | clean | DRC 3 of 3, LVS 7 of 7, routing 5 of 5 | same | run 29 sign-off | met |
| Sign-off | SIGNOFF PASS from one clean `make signoff` | SIGNOFF PASS, 28 groups, every project check passing | same | run 29: `make signoff` from an empty build folder | met |
| Release run | nothing open | SIGNOFF PASS, 29 groups, record 23 of 23 | same | run 29: `signoff run --release` on the same build | met |
| Clean `make signoff`, run time | about 4 hours (closure) | 2 h 22 min at 12 threads, 1 h 58 min to GDS | 2 h 13 min at 12 threads | run 29 | met on this machine |

## Status

Release 1.3 is run 29 ([Run 29](runs/19_release_1_3.rst) and the
[release notes](doc/release_notes.rst)): one `make signoff` on a clean
checkout of 8d34518 from an empty build folder, which ended SIGNOFF PASS
in both modes at every corner with every project check passing. The
metal-only ECO with its own sign-off, the hand-off and the release run
followed on the same build. signoff/pending is empty.

Closed in release 1.3:

- Every M9 strap of both nets is a supply pin, in the database, the DEF,
  the GDS and the LEF abstract alike, and the hand-off's read-back fails
  on any difference between the abstract's pins and the database's. M8 is
  obstructed in the abstract.
- The static drop is 1.31% on VSS and 0.78% on VDD, under the 2.5% aim
  that release 1.2 missed (2.59% and 2.07%).
- The metal-only ECO holds the clock wires at their routing rule and
  fails when a new wire comes closer.
- The buffer ECO (`ECO=1`), whose detailed route never converged on this
  block, is out of the flow.

Open:

- The VSS rails of the columns between the SRAM pairs still meet a VSS
  strap only in their middle, where the block's worst drop lies. A strap
  near each end is the next step; it was not made, since the aim is met
  and it moves the rows' placement ([Run 29](runs/19_release_1_3.rst),
  section 4).
- host_in keeps 644 hold cells, with no fourth attempt.

## Building and testing

The project needs the tools of the machine image: `signoff` (the sign-off
command, the only judge of sign-off), Verilator 5, Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Python 3, and Icarus Verilog for the four-state check. The block is signed
off only when one clean `make signoff` ends SIGNOFF PASS with every project
check passing.

    make ci         # what CI runs through .ci/run on a clean checkout
    make signoff    # to GDS, sign-off in both modes at every corner, project checks
    make handoff    # views for the NIC top level in build/handoff/, each read back

`make ci` runs the model's tests, the vector check and the self-tests, then
the bench with coverage and mutants, the operand bench and the flow through
global placement with its checks. `make signoff` took 2 h 22 min at 12
threads in run 29, and `make handoff` 20 min 39 s on the same build. The
[implementation flow](doc/flow.rst) gives every make target with its run
time and threads, the ECO stage's options, the metal-only ECO, the hand-off
views and the memory that detailed route needs. `build/` holds the
generated files and is never committed.
