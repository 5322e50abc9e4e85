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

Run 33's final block (release 1.5) by unit, from `make picture-units`, with the SRAMs in pairs at the corners.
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

Release 1.5's figures come from run 33 ([Run 33](runs/21_release_1_5.rst)):
`make gds` on a clean checkout of 3c85e7c from an empty build folder, then
`make signoff` at a9cdd4e on the same build, which ran the ECO stage again
from the routed database, unless the cell names another run. Release 1.4's
figures are those of run 31 ([Run 31](runs/20_release_1_4.rst)), and
"same" marks a figure that did not move. "sign-off (bench)" is that group of the run's sign-off run.

| Target (specification) | Limit | Release 1.5 | Release 1.4 (run 31) | Run | State |
|---|---|---|---|---|---|
| TX throughput, workload | at least 1.0 beat/cycle | 1.000 | same | run 33 sign-off (bench) | met |
| RX throughput, workload | at least 1.0 beat/cycle | 1.000 | same | run 33 sign-off (bench) | met |
| TX throughput, four interleaved blocks | 1.0 beat/cycle | 768 beats in 768 cycles | same | run 33 sign-off (bench), test=ordering | met |
| TX data latency | at most 4 cycles | 4 (3 in the workload run) | same | run 33 sign-off (bench) | met |
| RX data latency | at most 4 cycles | 3 (2 in the workload run) | same | run 33 sign-off (bench) | met |
| Host-write bus latency | exactly 2 cycles | 2 | same | run 33 sign-off (bench) | met |
| Rebuild lanes | 16 to 32 | 16 | same | run 33 sign-off (bench) | met |
| Rebuild lane-cycles per fragment | at most 1024 | 1016 (63.5 x 16) | same | run 33 sign-off (bench) | met |
| RX backlog behind a link that cannot pause | 565 beats hold one burst of four blocks with two losses each, from an empty buffer (datasheet 4.3) | 550 in that burst (four evictions in a row) | same | run 33 sign-off (bench), test=link | met |
| Rebuild after a core reset of either end, after a TX timeout at the default timeouts, with four blocks in flight, and in sprayed order | bit-exact, every fragment with its parity rebuilt | test=resets, test=link and test=ordering pass; the sprayed case (eviction_sprayed) fails on release 1.4's RTL | not met in sprayed order (A2 never rebuilt) | run 33 sign-off (bench); [Run 33](runs/21_release_1_5.rst), section 2 | met |
| Coverage, all runs | 90% of lines and branches | 99.6% lines (1,057 of 1,061), 98.7% branches (462 of 468) | 99.6% lines (1,043 of 1,047), 98.7% branches (457 of 463) | run 33 sign-off (coverage) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (default draw) | same | run 33 sign-off (mutants) | met |
| Cells, synthesized | 57,000 planned (first estimate 50,000); locked ceiling 114,000 | 56,647 | 57,313 | run 33 sign-off, runs/signoff.csv | met |
| Die area | at most 40,000 um2 (locked goal) | 39,940 um2 (222.939 x 179.151 um) | 39,973 um2 (223.031 x 179.225 um) | run 33 sign-off, goals | met |
| Standard-cell area | (not a limit) | 9,300.3 um2, 80.7 um2 of spares included | 9,322.7 um2, 80.7 um2 of spares included | run 33 sign-off, runs/signoff.csv | recorded |
| Placed cells | (not a limit) | 65,573, 637 spares included | 66,213, 637 spares included | run 33, make check-slvt | recorded |
| Spare cells | about 1% of placed cells, every cell within 25 um of an island | 49 islands, 637 cells (0.97%), reach 20.9 um | 49 islands, 637 cells (0.96%), reach 20.6 um | run 33, make check-spares | met |
| Metal-only ECO on the spares | SIGNOFF PASS with base layers, pins, outline and logic frozen | SIGNOFF PASS, frozen 4 of 4, 4 nets rerouted in 54 s; new wires 0.189 um or more from clock wires under a rule (rules 0.036 to 0.048 um) | SIGNOFF PASS, frozen 4 of 4, 4 nets rerouted in 41 s; new wires 0.360 um or more from clock wires under a rule (rule 0.036 um) | run 33's final database: make eco-metal, make signoff-eco | met |
| Hold cells | fewer than 500 on scan hops (releases 1.2 and 1.3 also kept at most 1,697 in all) | 1,608, 445 on scan hops | 1,621, 473 on scan hops | run 33's global-routed database, make hold-cells | met |
| Full-load standard-cell power | (no specification limit; releases 1.2 and 1.3 kept at most 24.120 mW) | 23.970 mW at SS | 24.220 mW at SS | run 33, make signoff (check-power) | recorded; under the earlier floor |
| Setup slack at SS, 1.0 GHz | not negative (releases 1.2 and 1.3 also kept release 1.1's +20.2 ps) | +25.1 ps, routed and extracted | +18.9 ps, routed and extracted | run 33 | met |
| Hold slack at FF | not negative (releases 1.2 to 1.4 also made no hold swap) | +0.8 ps in both modes after one hold swap (+0.09 ps routed, before the ECO stage) | +0.7 ps in both modes, no hold swap | run 33 | met; one hold swap, where releases 1.2 to 1.4 made none |
| Setup and hold, routed, every mode and corner | no violation | 42 of 42 slack items | same | run 33 sign-off | met |
| Global route overflow | none | 0 tiles (usage 33.61%) | 0 tiles (usage 33.62%) | run 33 | met |
| Detailed route violations | none | 0 after the 6th stubborn-tiles iteration | 0 after the 7th stubborn-tiles iteration | run 33 | met |
| Port budgets (400/450/550 ps, 1.0 ns) | as locked | sdc 21 of 21, constrained 19 of 19 | same | run 33 sign-off | met |
| Port registers near the mean clock arrival | sign-off's window | clocks check passes (port skew 39.1 ps, after 11 clock-cell swaps of the ECO stage; 53.4 ps before them) | clocks check passes (port skew 39.6 ps) | run 33 sign-off | met |
| cfg_clk tree balanced to core_clk | within 15 ps (scripts/check_port_clock.tcl) | -7.8 ps at SS, no balance swap | -7.4 ps at SS, no balance swap | run 33, make check-port-clock | met |
| Gated flops | at least 90% | 97.9% (9,462 of 9,668) | 97.9% (9,458 of 9,664) | run 33 final netlist, make check-gated | met |
| SLVT share | at most 32% of cells | 1.7% (1,129 of 65,573) | 1.6% (1,046 of 66,213) | run 33 final netlist, make check-slvt | met |
| Starting utilization, aspect | 52%, 1.25:1 | 52.1%, 1.251:1, floorplan settings unchanged since run 11 | same | run 11, scripts/check_floorplan.tcl | met |
| Static IR drop | 3% per rail (locked); 2.5% aim of releases 1.2 and 1.3 | VSS 1.24% (7.8 mV), VDD 0.90% (5.7 mV); runs/drop_map_run33.png | VSS 1.27% (8.0 mV), VDD 0.78% (4.9 mV); runs/drop_map_run31.png | run 33 sign-off ir | met |
| Supply pins | every M9 strap of both nets a pin, the abstract the same | every M9 strap a pin, 20 VDD and 21 VSS shapes, in the database and the abstract; M8 obstructed in the abstract; the read-back passes | same | run 33 final database and hand-off LEF | met |
| Idle power | at most 15% of full load | 12.5% (3.002 mW) | 12.9% (3.134 mW) | run 33, make signoff (check-power) | met |
| Quarter-load power, row one only | at most 40% of full load | 30.2% (7.250 mW) | 30.7% (7.440 mW) | run 33, make signoff (check-power) | met |
| Scan chains | at most 500 flops, one domain each | 32 chains of 291 to 309 flops | 32 chains of 290 to 310 flops | run 33, make check-chains | met |
| Scan shift through every chain | every chain returns its pattern | 32 chains pass | same | run 33, make check-scan | met |
| Slew at every pin | Liberty and SDC limits | no violation | same | run 33 sign-off electrical | met |
| Clock slew | at most 60 ps | 35.6 ps | 31.8 ps | run 33 sign-off clocks | met |
| Control outputs known after reset | none unknown | none unknown | same | run 33 final netlist, make check-xprop | met |
| DRC, LVS, routing | clean | DRC 3 of 3, LVS 7 of 7, routing 5 of 5 | same | run 33 sign-off | met |
| Sign-off | SIGNOFF PASS from one clean `make signoff` | SIGNOFF PASS, 28 groups, every project check passing | same | run 33: `make gds` at 3c85e7c from an empty build folder and `make signoff` at a9cdd4e (the first, at 90313e2, failed port skew) | met |
| Release run | nothing open | SIGNOFF PASS, 29 groups, record 23 of 23 | same | run 33: `signoff run --release` on the same build | met |
| Clean build to sign-off, run time | about 4 hours (closure) | 2 h 12 min at 12 threads: 1 h 42 min to GDS, 30 min for `make signoff` (ECO stage, final report, GDS, sign-off and checks) | 2 h 7 min at 12 threads, 1 h 44 min to GDS | run 33 | met on this machine |

## Status

Release 1.5 is run 33 ([Run 33](runs/21_release_1_5.rst) and the
[release notes](doc/release_notes.rst)): one build from an empty folder,
`make gds` at 3c85e7c and `make signoff` at a9cdd4e, whose ECO stage
adds a port-register skew step and ran again from the routed database. It
ended SIGNOFF PASS in both modes at every corner with every project check
passing. The metal-only ECO with its own sign-off, the hand-off and the
release run followed on the same build. signoff/pending is empty. No
script of an earlier ECO became unneeded: the swap ECO stage and the
metal-only ECO stay part of the flow.

Closed in release 1.5:

- With fragments in sprayed order, the receiver evicts first the oldest
  block that can be solved now, so it no longer loses a block that is
  still arriving while it holds one that can be decoded at once.
- The datasheet gives three core_clk cycles for a new TX_TIMEOUT to reach
  the running TX timers.
- The ECO stage takes the clock cells above late core_clk port registers
  to SLVT, which run 33's first sign-off needed (port skew 53.4 ps, limit
  50 ps).

The testbench of 634174c adds taken_context_ready to test=ordering. It
checks that `rx_in_tready` stays high after the first beat of a fragment
whose block holds a context while every context is taken, and that it is
low for one cycle after the first beat of a late fragment
([design review](doc/design_review.rst), section 11). The RTL and the flow
are release 1.5's, and `make function` at 634174c gives the coverage and
mutant figures of the table.

Run 32 laid out the first form of the repair, which counted the missing
fragments of each context at eviction, and missed the 40,000 um2 die
goal by 59 um2. The flag that release 1.5 keeps with each context took its
place ([Run 33](runs/21_release_1_5.rst), section 3).

Open:

- host_in keeps 705 hold cells (596 in release 1.4), with no fourth
  attempt. The column-end VSS straps of run 30 remain a trial.
- The ECO stage made one hold swap, under its 1.0 ps margin, where
  releases 1.2 to 1.4 made none. Hold at FF is +0.8 ps.
- The eviction order counts fragments and parity rows. A block that it
  takes as solvable stays unrecoverable when software has written a table
  whose coefficients are zero or equal for the fragments that it misses.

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
global placement with its checks. `make gds` took 1 h 42 min at 12
threads in run 33 and `make signoff` 30 min after it, and `make handoff`
18 min 32 s on the same build. The
[implementation flow](doc/flow.rst) gives every make target with its run
time and threads, the ECO stage's options, the metal-only ECO, the hand-off
views and the memory that detailed route needs. `build/` holds the
generated files and is never committed.
