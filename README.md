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

Run 28's final block (release 1.2) by unit, from `make picture-units`, with the SRAMs in pairs at the corners.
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

Release 1.3's figures come from run 29 and read TBD until it has run.
Release 1.2's figures are those of run 28, one clean `make signoff` of
ee2aa11 ([Runs 26 to 28](runs/18_release_1_2.rst)), unless the cell names
another run. "sign-off (bench)" is that group of the run's sign-off run.
The State column gives the state of release 1.2's figure until run 29 has
given release 1.3's.

| Target (specification) | Limit | Release 1.3 | Release 1.2 (run 28) | Run | State |
|---|---|---|---|---|---|
| TX throughput, workload | at least 1.0 beat/cycle | TBD | 1.000 | run 29 sign-off (bench) | met in 1.2 |
| RX throughput, workload | at least 1.0 beat/cycle | TBD | 1.000 | run 29 sign-off (bench) | met in 1.2 |
| TX throughput, four interleaved blocks | 1.0 beat/cycle | TBD | 768 beats in 768 cycles | run 29 sign-off (bench), test=ordering | met in 1.2 |
| TX data latency | at most 4 cycles | TBD | 4 (3 in the workload run) | run 29 sign-off (bench) | met in 1.2 |
| RX data latency | at most 4 cycles | TBD | 3 (2 in the workload run) | run 29 sign-off (bench) | met in 1.2 |
| Host-write bus latency | exactly 2 cycles | TBD | 2 | run 29 sign-off (bench) | met in 1.2 |
| Rebuild lanes | 16 to 32 | TBD | 16 | run 29 sign-off (bench) | met in 1.2 |
| Rebuild lane-cycles per fragment | at most 1024 | TBD | 1016 (63.5 x 16) | run 29 sign-off (bench) | met in 1.2 |
| RX backlog behind a link that cannot pause | the 565 beats that the datasheet asks of the MAC | TBD | 550 (four evictions) | run 29 sign-off (bench), test=link | met in 1.2 |
| Coverage, all runs | 90% of lines and branches | TBD | 99.6% lines (1,032 of 1,036), 98.7% branches (452 of 458) | run 29 sign-off (coverage) | met in 1.2 |
| Mutants caught | 26 of 30, 14 of 20 in control | TBD | 30 of 30, 19 of 20 in control (default draw) | run 29 sign-off (mutants) | met in 1.2 |
| Cells, synthesized | 57,000 planned (first estimate 50,000); locked ceiling 114,000 | TBD | 57,213 by sign-off's count | run 29 sign-off, size | met in 1.2 |
| Die area | at most 40,000 um2 (locked goal) | TBD | 39,960 um2 (222.995 x 179.196 um) | run 29 sign-off, goals | met in 1.2 |
| Standard-cell area | (not a limit) | TBD | 9,333.5 um2, 80.7 um2 of spares included | run 29 sign-off, runs/signoff.csv | recorded |
| Placed cells | (not a limit) | TBD | 66,284, 637 spares included | run 29, make check-slvt | recorded |
| Spare cells | about 1% of placed cells, every cell within 25 um of an island | TBD | 49 islands, 637 cells (0.96%), reach 20.5 um | run 29, make check-spares | met in 1.2 |
| Metal-only ECO on the spares | SIGNOFF PASS with base layers, pins, outline and logic frozen | TBD | SIGNOFF PASS, frozen 4 of 4, 4 nets rerouted in 67 s | run 29's final database: make eco-metal, make signoff-eco | met in 1.2 |
| Hold cells | at most release 1.1's 1,876, fewer than 500 on scan hops | TBD | 1,697, 417 on scan hops | run 29's global-routed database, make hold-cells | met in 1.2 |
| Full-load standard-cell power | at most release 1.1's 24.200 mW plus the spares' leakage (0.009 mW) | TBD | 24.120 mW at SS | run 29, make signoff (check-power) | met in 1.2 |
| Setup slack at SS, 1.0 GHz | not negative, and not below release 1.1's +20.2 ps | TBD | +26.4 ps, routed and extracted | run 29 | met in 1.2 |
| Hold slack at FF | not negative, with no swap | TBD | +2.1 ps in both modes, no hold swap | run 29 | met in 1.2 |
| Setup and hold, routed, every mode and corner | no violation | TBD | 42 of 42 slack items | run 29 sign-off | met in 1.2 |
| Global route overflow | none | TBD | 0 tiles (usage 33.62%) | run 29 | met in 1.2 |
| Detailed route violations | none | TBD | 0 after the 7th iteration | run 29 | met in 1.2 |
| Port budgets (400/450/550 ps, 1.0 ns) | as locked | TBD | sdc 21 of 21, constrained 19 of 19 | run 29 sign-off | met in 1.2 |
| Port registers near the mean clock arrival | sign-off's window | TBD | clocks check passes (port skew 45.0 ps) | run 29 sign-off | met in 1.2 |
| cfg_clk tree balanced to core_clk | within 15 ps (scripts/check_port_clock.tcl) | TBD | -8.7 ps at SS, no balance swap | run 29, make check-port-clock | met in 1.2 |
| Gated flops | at least 90% | TBD | 97.9% (9,458 of 9,662) | run 29 final netlist, make check-gated | met in 1.2 |
| SLVT share | at most 32% of cells | TBD | 1.5% (1,024 of 66,284) | run 29 final netlist, make check-slvt | met in 1.2 |
| Starting utilization, aspect | 52%, 1.25:1 | TBD | 52.1%, 1.251:1 (run 11) | run 29, scripts/check_floorplan.tcl | met in 1.2 |
| Static IR drop | 3% per rail (locked); at most 2.5% on each rail (release 1.2 aim, kept for 1.3) | TBD | VSS 2.59% (16.3 mV), VDD 2.07% (13.0 mV); runs/drop_map_run28.png | run 29 sign-off ir | 3% met, 2.5% aim open in 1.2 |
| Supply pins | every M9 strap of both nets a pin, the abstract the same | TBD | pins on the mesh's M9 straps over the SRAMs only (12 VDD, 15 VSS shapes); the abstract made every M8 and M9 shape a pin | run 29 final database and hand-off LEF | new in 1.3 |
| Idle power | at most 15% of full load | TBD | 12.9% (3.112 mW) | run 29, make signoff (check-power) | met in 1.2 |
| Quarter-load power, row one only | at most 40% of full load | TBD | 30.6% (7.390 mW) | run 29, make signoff (check-power) | met in 1.2 |
| Scan chains | at most 500 flops, one domain each | TBD | 32 chains of 292 to 309 flops | run 29, make check-chains | met in 1.2 |
| Scan shift through every chain | every chain returns its pattern | TBD | 32 chains pass | run 29, make check-scan | met in 1.2 |
| Slew at every pin | Liberty and SDC limits | TBD | no violation | run 29 sign-off electrical | met in 1.2 |
| Clock slew | at most 60 ps | TBD | 26.6 ps | run 29 sign-off clocks | met in 1.2 |
| Control outputs known after reset | none unknown | TBD | none unknown | run 29 final netlist, make check-xprop | met in 1.2 |
| DRC, LVS, routing | clean | TBD | DRC 3 of 3, LVS 7 of 7, routing 5 of 5 | run 29 sign-off | met in 1.2 |
| Sign-off | SIGNOFF PASS from one clean `make signoff` | TBD | SIGNOFF PASS, 28 groups, every project check passing | run 29: `make signoff` from an empty build folder | met in 1.2 |
| Release run | nothing open | TBD | SIGNOFF PASS, record 23 of 23 | run 29: `signoff run --release` on the same build | met in 1.2 |
| Clean `make signoff`, run time | about 4 hours (closure) | TBD | 2 h 13 min at 12 threads | run 29 | met in 1.2 on this machine |

## Status

Release 1.2 is closed. It is run 28 ([Runs 26 to 28](runs/18_release_1_2.rst)
and the [release notes](doc/release_notes.rst)), one `make signoff` on a
clean checkout of ee2aa11 from an empty build folder, which ended SIGNOFF
PASS in both modes at every corner with every project check passing. The
hand-off, the metal-only ECO with its own sign-off (SIGNOFF PASS, frozen)
and the release run followed on the same build. signoff/pending is empty.

Release 1.3 is judged by run 29, which has not yet given its figures. The
buffer ECO (`ECO=1`) has been taken out of the flow (ed0db96), because its
detailed route never converged on this block.

Open:

- The static drop on VSS, 2.59% in release 1.2, is under the 3% limit but
  over the 2.5% aim, after two attempts that moved the SRAM pin clock
  buffers. Its cause is known (the M9 straps over the rows have no pin,
  [Runs 26 to 28](runs/18_release_1_2.rst), section 5). The third attempt
  is release 1.3's supply-pin target, which changes the block's pins.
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
global placement with its checks. `make signoff` took 2 h 13 min at 12
threads in run 28, and `make handoff` 24 min 25 s on the same build. The
[implementation flow](doc/flow.rst) gives every make target with its run
time and threads, the ECO stage's options, the metal-only ECO, the hand-off
views and the memory that detailed route needs. `build/` holds the
generated files and is never committed.
