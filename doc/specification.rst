.. ============================================================================
.. specification.rst : Iseran-FEC block specification and physical plan
.. ============================================================================

==============================
Iseran-FEC block specification
==============================

1. Design
=========

``iseran_fec`` is the erasure-coding engine of one 200G plane of the cluster
NIC, which carries four instances, one per plane. The NIC sprays each message
over many paths and adds parity packets, so that a receiver can rebuild a lost
packet without waiting for a retransmission. The block is one flat ASAP7
design clocked at 1.0 GHz, with about 57,000 standard cells and eight
``fakeram7_64x256`` single-port SRAMs.

The transmit path (TX) forwards data fragments from the transport to the plane
MAC as they arrive, and sends one or two parity fragments for each block when
the block fills or times out. The receive path (RX) forwards data fragments
from the MAC to the transport, folds every arriving fragment into the
syndromes of its block, and rebuilds up to two lost data fragments of a block
for DMA. Both directions carry one 256-bit beat per cycle at the same time. A
512-bit host-write bus of the NIC crosses the block from north to south
through two register stages. These stages belong to the timing plan of the
neighbors, but sit inside the outline because the host and transport blocks
abut it.

The ports, the fragment tag, the registers and the ordering rules are given
in the interface datasheet (doc/interface.rst), and the unit partition and
internal interfaces in the micro-architecture document
(doc/microarchitecture.rst). Both are binding and are not repeated here.

The units are listed in the following table, one module per file under
``rtl/``.

===================  =====================  ==============================================  ================================
Unit                 Module                 Function                                        Size driver
===================  =====================  ==============================================  ================================
TX encoder           fec_tx_encoder         32 byte lanes by two parity rows, bank          32 GF(2^8) multipliers, 512-bit
                                            read-XOR-write, forwarding, parity readout      bank path
TX block tracker     fec_tx_tracker         four open TX blocks, fill and timeout,          4 contexts
                                            parity queue
RX block tracker     fec_rx_tracker         four open RX blocks (ID, arrival bitmap,        4 contexts
                                            timer), closed-ID history, decode decision
RX syndrome array    fec_rx_syndrome        same shape as the encoder, folds fragments      32 GF(2^8) multipliers
                                            into S1 and S2
Erasure solver       fec_solver             rebuild coefficients for one or two losses,     sequential
                                            GF(2^8) inverse
Rebuild array        fec_rebuild            ``REBUILD_LANES`` lanes of a·S1 + b·S2          2 GF(2^8) multipliers per lane
RX bank arbiter      fec_rx_bank_arbiter    RX bank access for folds and rebuild reads      control
Registers            fec_regs               AXI4-Lite slave on cfg_clk, control, status,    about 60 words
                                            counters, coefficient tables
Host-write pipeline  fec_host_pipe          two stages of the crossing bus                  2 x 577 flops
Wrappers             fec_sram_64x256,       SRAM macro, ICG cell and reset synchronizer     leaf
                     fec_clock_gate,
                     fec_reset_sync
===================  =====================  ==============================================  ================================

The rebuild lane count ``REBUILD_LANES`` drives the area more than any other
parameter. The specification accepts 16 to 32 lanes and sets the value that
brings the block nearest the 50,000 cells planned. The first synthesis gave
60,210 cells at 32 lanes and 56,017 at 16, so ``REBUILD_LANES`` is 16. The
block was estimated at about 50,000 cells before the RTL existed. The planned
size is now 57,000 cells at 16 lanes, from the first full synthesis (57,213
cells in run 14), and the sign-off size check holds the synthesized count to
its ceiling of 114,000, twice the planned size. A
fragment of 32 beats is then rebuilt in 64 cycles, which costs RX throughput
under loss (section 10.7).

2. Fragments, blocks and arithmetic
===================================

A block holds k data fragments (1 to 14) and h parity fragments (0, 1 or 2),
one fragment per packet. A fragment is at most 1 KB, which is 32 beats of 256
bits. Bytes past the end of a fragment are taken as zero, so a block is coded
as if each fragment were padded to the longest one. The block parameters k and
h and a timeout follow the per-class scheme of In-network computing to the
rescue of faulty links, section 3.1. Here k and h travel in the tag of every
fragment and the timeout is a register of each direction. The tag also
carries a 16-bit block ID, which keeps successive blocks apart under bursty
loss as in section 3.3 of the same paper. Its fields are defined in section 3
of the interface datasheet.

Arithmetic is bytewise in GF(2^8) with the polynomial 0x11D. Parity row one
(P) is the XOR of the data fragments. Parity row two (Q) is the sum of
c_j·d_j, where c_0 to c_13 are a Cauchy row that software writes into a
coefficient table. TX and RX have separate tables, because the two ends of a
link are programmed separately.

Coding is incremental, as described in In-network computing to the rescue of
faulty links, section 4.3. Each beat of a data fragment is multiplied and
added into the accumulator of its block, beat number and parity row as it
passes, so no fragment is buffered and data leaves at once. The receiver folds
in the same way. It adds d into S1 and c_j·d into S2 for data fragment j,
and it adds P into S1 and Q into S2. Once the block has closed, S1 and S2 hold the sums
over the missing data fragments only.

Each missing fragment is rebuilt as a·S1 + b·S2. The solver gives the pair
(a, b) from the following table, where x < y are the missing indices.

==============  =================  =============  =================
Loss            Parity received    a              b
==============  =================  =============  =================
one (x)         P                  1              0
one (x)         Q only             0              1/c_x
two, x          P and Q            c_y·b          1/(c_x + c_y)
two, y          P and Q            1 + c_y·b      1/(c_x + c_y)
==============  =================  =============  =================

A block is rebuilt only when the missing count is at most the number of
parity rows received, the coefficients used are not zero, and c_x differs
from c_y. Any other block is counted as unrecoverable and its slot is freed.

3. Memories and bank schedule
=============================

The eight SRAMs form four banks of two macros each. A bank holds the words of
one beat parity (even or odd beat number) for both rows, so one read returns
512 bits. The word address is ``slot * 16 + beat / 2``, where slot is the
tracker context (0 to 3). The banks are given in the following table.

=========  ==============================  ====================================
Bank       Macros                          Contents
=========  ==============================  ====================================
TX even    u_tx_even_p, u_tx_even_q        P and Q accumulators, even beats
TX odd     u_tx_odd_p, u_tx_odd_q          P and Q accumulators, odd beats
RX even    u_rx_even_s1, u_rx_even_s2      S1 and S2 syndromes, even beats
RX odd     u_rx_odd_s1, u_rx_odd_s2        S1 and S2 syndromes, odd beats
=========  ==============================  ====================================

A beat is read in one cycle and written back in the next. Consecutive beats
use alternate banks, so each bank alternates read and write while a fragment
streams. The following table shows the bank operations at the end of each
cycle, for an even beat b that is accepted at the end of cycle 0.

=========  ============  ============  ============  ============  ============
Bank       cycle 1       cycle 2       cycle 3       cycle 4       cycle 5
=========  ============  ============  ============  ============  ============
even       read b        write b       read b+2      write b+2     read b+4
odd                      read b+1      write b+1     read b+3      write b+3
=========  ============  ============  ============  ============  ============

A fragment with an odd beat count ends on the even bank, and the first beat of
the next fragment also needs the even bank. One idle input cycle is then
inserted, so that a read never meets a write on one macro. The sustained
workload uses fragments of 32 beats and never pays it.

Each slot keeps a 32-bit written-beat map. The first write of a beat in a
block loads the new value instead of adding it, so a long fragment that
follows a short one never adds stale words of an earlier block. Bytes that
``tkeep`` does not cover add zero. Both terms of the T1 XOR, the row-one data
and the row-two product, are ANDed with the registered ``tkeep`` and with a
row enable taken from the fragment index, because the isolated operand
registers still hold the bytes of the previous beat.

TX parity readout reads one bank per cycle, alternating even and odd, first
row one and then row two, for the length of the longest fragment of the
block. The TX input is stalled while parity is sent, because the output is
busy. ``tx_in_tready`` rises again two cycles before the last parity beat,
which with the three-cycle TX data path lets data follow parity without a
gap.

A timer close is known from registers in the expiry cycle, so a readout
that has nothing ahead of it starts there. Its first bank read is issued in
the next cycle, the read data is loaded into the output register at the
end of the cycle after that, and the first parity beat is offered three
cycles after the expiry. The interface datasheet gives this delay, with its
conditions, in section 4.4.

RX rebuild reads also take whole bank cycles. The RX bank arbiter starts a
rebuild pass only at a fragment boundary and stalls ``rx_in`` until the reads
of the pass end. At 32 lanes a pass reads one beat per cycle, so it stalls
the input for 32 cycles per lost fragment, which equals the link time that
the lost fragment left free. That free link time comes before the block
closes, so the MAC side buffers the link during the stall (section 10.7).

4. Pipelines
============

TX path. Stage T0 registers the input beat. During T0 the tracker looks up
the tag of a first beat, and the bank address and the row-two product are
formed. The bank captures the address at the end of T0 and the product is
registered. During T1 the read data is masked by the written-beat map, XORed
with the registered term and written back at the end of T1. The data beat
passes T0, T1 and T2 to the output register, which takes either a forwarded
beat or a parity beat. Parity readout starts early enough to leave no bubble
between data and parity, except one idle cycle before P when the last data
fragment has an odd beat count.

RX path. The same shape runs from the east edge to the west edge. The tracker
classifies each fragment on its first beat as new, open, duplicate or late,
and the class is reported in the tag flags on ``rx_out``. Parity fragments
are folded and never forwarded.

The following table gives the cycles of one data beat that is accepted at
the end of cycle 0, in both directions.

=====  ======  ===================================================  ===================================================
Cycle  Stage   TX                                                   RX
=====  ======  ===================================================  ===================================================
0      input   beat accepted on ``tx_in``                           beat accepted on ``rx_in``
1      T0/R0   tracker lookup of a first beat, bank address,        classification of a first beat, bank address,
               c_j·d, address captured by the bank                  c_j·d, address captured by the bank
2      T1/R1   read data masked, XORed with the masked term,        read data masked, XORed into S1 and S2,
               written back                                         written back
3      T2/R2   beat loaded into the output register                 beat and class flags loaded into the output register
4      output  beat on ``tx_out``, moves if ``tx_out_tready``       beat on ``rx_out``, moves if ``rx_out_tready``
=====  ======  ===================================================  ===================================================

A data beat therefore leaves at most 4 cycles after it is accepted, counting
only cycles in which the output is ready.

Rebuild. When an RX block closes with missing data fragments, the solver
checks the rules of section 2 and computes (a, b) for each missing fragment
in a few cycles. The rebuild array then reads one bank per cycle, or one
every second cycle at 16 lanes, and streams the fragment on ``rx_rebuild``.
Rebuilt fragments leave in ascending index order.

5. Block close, eviction and resets in traffic
==============================================

Close rules. Parity is sent, and a block decoded, when the block is full or
its timer expires, as for the sending and receiving proxies of In-network
computing to the rescue of faulty links, section 3.3. A TX block closes when
its k data fragments have arrived, when its timer expires, or when a fifth
block arrives while four are open. A TX block opens only on fragment index 0,
and its parity tag carries the number of data fragments actually coded. An
RX block closes when all k data fragments have arrived, when its timer
expires, or when a new block needs a slot. That evicts a block that can be
solved at once where there is one, since fragments are sprayed over many
paths and a block whose parity has arrived may still wait for data
(section 4.3 of the interface datasheet gives the order). The RX timeout
resets 512 cycles longer than the TX timeout, so that the parity of a block
closed by the TX timer reaches the receiver before its RX block expires.

History. Both trackers keep a closed-ID history of the 64 IDs from H-63 to H,
where H is the highest ID opened and is itself included. The parity that
follows a complete block is then classed as late instead of opening a new
context. A fragment of a closed or unknown TX block leaves with rows set to 0
and is never coded. A fragment of a closed RX block is classed as late and
never folded into a reused slot. After a reset the first block ID seen sets
H, so that serial comparison has a defined origin. From then on H moves only
when a block opens. A TX fragment with index 0 that follows flag 28 opens
nothing (see Eviction), so it leaves H and the closed-ID history as they
are, even when its ID is newer than H. Its block then leaves without
parity unless the transport sends its index 0 again after a ``tlast``
without flag 28.

Eviction. A new block must never load words of a slot whose parity or
rebuild is still to be read. While all four TX contexts are open,
``tx_in_tready`` is held low for two cycles at each fragment boundary, so
that the waiting tag is classified before its first beat is accepted. A new
block then closes the oldest one, whose parity is sent first. The transport
can avoid these cycles. Flag 28 (continues) on a ``tlast`` beat promises that
the next fragment has an index other than 0, so it cannot open a block and
is accepted at once. Four interleaved blocks of 32-beat fragments then pass
at one beat per cycle. A fragment with index 0 that breaks the promise might
have been accepted without its classification, so it is never coded and
leaves with rows 0 and flag 26. On RX, a first beat that finds no free slot
is forwarded at once and also held in a 322-bit fold register.
``rx_in_tready`` stays low while the evicted block is decoded and rebuilt,
and the held beat is folded afterwards. These stalls occur only with four
blocks open and do not count against the latency, because the beats behind
them have not been accepted.

Resets in traffic. After a core reset each stream input drops beats until a
beat with flag 29 (first), which the neighbors set on the first beat of every
fragment, because they were not reset and may be in mid-fragment. That beat
starts the first fragment taken, so a neighbor that was idle loses nothing.
The TX tracker then codes only blocks that it sees from index 0. The RX
tracker rebuilds only from fragments that it has seen whole, so a block
begun before the reset is either rebuilt correctly or counted as
unrecoverable, and never rebuilt wrongly. The block's own outputs set flag
29 on the first beat of every fragment in the same way, so that a neighbor
discards a fragment that a reset of the block cut short when the next one
begins.

Table changes across a link. The two ends of a link are programmed
separately, so each coded fragment on ``tx_out`` names in flag 30 the TX core
copy that coded its block, and the receiving block takes that copy number
from its opening fragment. The receiver loads the new table into the RX copy
that the sender will switch to before the sender commits, once every block
that the sender coded with that copy has arrived, and a direction
refuses further table writes while its load waits for open blocks
(section 5.3 of the interface datasheet).

6. Clocks, resets and modes
===========================

The clock and reset ports are given in the following table. These names are
used by the constraints and the sign-off limits.

==============  ======  =============================================================
Name            Kind    Value
==============  ======  =============================================================
core_clk        clock   1.0 ns in mode ``func``, 10 ns in mode ``shift``
cfg_clk         clock   2.0 ns in mode ``func``, core_clk divided by two by the NIC
                        clock controller with rising edges aligned, 10 ns in ``shift``
core_rst_n      reset   active low, asynchronous assertion, release synchronized to
                        core_clk
cfg_rst_n       reset   active low, asynchronous assertion, release synchronized to
                        cfg_clk
==============  ======  =============================================================

The modes are given in the following table.

======  =========================================  ==========================
Mode    Use                                        scan_en, test_mode
======  =========================================  ==========================
func    functional operation                       0, 0
shift   scan shift at 100 MHz on both clocks       1, 1
======  =========================================  ==========================

The two clocks are synchronous and are timed together, so the paths between
them carry no synchronizer. The AXI4-Lite slave, the control registers and
the shadow and committed coefficient tables are in the cfg domain. The datapath,
the trackers, the status counters, the two core copies of each table and the
SRAMs are in the core domain. A commit copies the shadow table into the
committed table and then into one core copy, once no open block uses it: on
TX the copy that is not current, which then becomes current, and on RX the
copy that the commit names. A TX context records the current copy at open,
and an RX context the copy named in flag 30 of its opening fragment, so a
block is coded and solved with one table from start to end.

A reset of one domain alone has the effects given in section 6 of the
interface datasheet. In short, a core reset empties every open block, drops
beats in flight and keeps the configuration and the core copies with their
copy numbers, since the far end of a link still relies on them. A cfg reset
returns the registers and tables to their defaults while open and later
blocks keep the last committed table. Only both resets together bring the
copies back to the default table. Each domain reads the other's reset
through a flop of its own clock, so that every register it reaches takes
one value of that reset at an edge. No port accepts a transfer while the logic behind it
is in reset. The host-write bus has no ready, so the NIC must not write while
the core domain is in reset, and ``host_out_valid`` is low then.

Every flop is on a scan chain except the four flops of the two reset
synchronizers. ASAP7 has no scan flop with an asynchronous reset, so all
other flops use a synchronous reset or none. There are 32 chains of at most
500 flops, and each chain stays within one clock domain. In ``test_mode`` the
synchronizers are bypassed and the reset pins act directly.

7. Floorplan
============

7.1 Outline and placement
-------------------------

The core is a rectangle of 1.25:1, wider than tall, near 220 x 176 um at the
starting utilization of 52% (section 10.2). The first synthesis sets the
final figure. Each 256-bit stream crosses the die once, from its input edge
to the side where it is folded and leaves. The placement is shown in the
following sketch.

::

                              north: host_in
    +-----------------------+--------------+-----------------------+
    | RX even  s1 |ch| s2   | host stage 1 | TX even  p |ch| q     |
    +-----------------------+              +-----------------------+
    | RX lanes, rebuild,    | crossing bus | TX lanes, TX tracker, |
    | RX tracker,           | on M5 and M7 | rx_in input and       |
    | tx_in input registers |              | tx_out output regs    |
    +-----------------------+              +-----------------------+
    | RX odd   s1 |ch| s2   | host stage 2,| TX odd   p |ch| q     |
    |                       | registers,   |                       |
    |                       | clocks       |                       |
    +-----------------------+--------------+-----------------------+
     west: tx_in, rx_out,      south: host_out, axil,      east: rx_in,
     rx_rebuild                scan, clocks, resets        tx_out

7.2 Macro pairs and channels
----------------------------

The SRAMs are placed in four pairs, one pair per bank, at the four corners.
The TX pairs sit at the east corners next to ``tx_out``, and the RX pairs at
the west corners next to ``rx_out`` and ``rx_rebuild``. The two macros of a
pair face each other across a vertical channel of 22 um, which holds the
512-bit mask and XOR logic of the bank between their pin edges. The macros
keep orientations R0 and MY, so that their M4 pins leave horizontally into
the channel. The channel width is set by wiring rather than by cells: every
bank net of a pair leaves through the channel's mouth toward the middle
band (section 10.3).

7.3 Center column and middle band
---------------------------------

A center column of 41.75 um (section 10.3) carries the crossing bus on M5
and M7. Host
stage 1 sits at its north end and stage 2 at its south end, so both port
paths are short. The registers, clock and reset logic sit at the south end
of the column near their pins. The horizontal streams cross the column on M4
and M6. The middle band between the macro rows, about 82 um tall, holds the
lane arrays, the trackers and the rebuild array, each on the side of its
banks.

7.4 Pins and layers
-------------------

Pins are placed by edge: ``tx_in``, ``rx_out`` and ``rx_rebuild`` on the
west, ``rx_in`` and ``tx_out`` on the east, ``host_in`` on the north, and
``host_out``, AXI4-Lite, scan, clocks and resets on the south. West and east
pins use M4 and M6 within the middle band, because the corner macros block
M4 at those edges. North and south pins use M5 and M7 within the center
column. The counts and spans are derived in section 10.4. Signals use M2 to
M7.

7.5 Power grid
--------------

The grid has M1 and M2 follow-pin rails, a mesh on M8 and M9, and via stacks
between them. Straps over each SRAM cross its M4 supply rails and join the
mesh. They keep at least 4 um from the macro's vertical edges, so that no
via stack to the mesh takes the horizontal tracks of a pin's routing tile.
Strap widths, pitches and via stacks are sized from the static IR-drop
budget of section 10.8.

7.6 Spare cells
---------------

Islands of spare cells stand in the base layers over the whole
standard-cell area, so that a fix after tape-out can be made in metal only.
They are placed by ``flow/spare_cells.tcl``, the hook before the placement
repair (``PRE_RESIZE_TCL``), after global placement and scan stitching. The
islands lie on a diamond lattice of 20 um, found from the core, the rows and
the fixed cells of the database, and further islands are added until every
row lies within 22 um (Manhattan) of one. This keeps 3 um of the 25 um reach
for the 2 um sampling. On the build of release 1.1's sources this gave 49
islands of 13 cells, 637 cells and 80.7 um2. They were 1.03% of the placed
cells at detailed placement and 0.96% after the repair at global route, and
no logic cell lay further than 20.7 um from an island.

Each island holds the cells in the following table, in two abutting rows.

=============  ==========================  =====  ===================
Role           Master                      Count  Inputs tied to
=============  ==========================  =====  ===================
Tie cells      TIEHIx1, TIELOx1            1 + 1  (outputs)
Inverters      INVx2                       2      TIEHI
Buffer         BUFx2                       1      TIEHI
NAND, NOR      NAND2x1, NOR2x1             1 + 1  TIEHI
AOI, OAI       AOI21x1, OAI21x1            1 + 1  TIEHI
XOR            XOR2x2                      2      TIEHI
Scan flop      SDFHx1                      1      TIELO
Clock gate     ICGx2                       1      TIELO
=============  ==========================  =====  ===================

Every master is the LVT flavour. Every input is tied to a tie cell of its
own island, and every output is open. The cells are named
``spare_ISLAND_ROLE``, are FIRM, so that legalization moves other cells
around them, and are dont_touch together with their tie nets. The flop is
the exception to dont_touch, because the tree builder stops (ODB-0370) on a
dont_touch flop. Its tied clock keeps it off every timing path, so no
repair reaches it. The spares are placed after the chains are stitched and
are not on the chain lists, so the restitch after the tree leaves them off
the chains too. The chain rules and the scan shift simulation pass over
them by name, and the gated-flop share, the SLVT share and the power count
them as they are (each spare flop is an ungated flop). The flow lists the
spares as placed in ``spare_cells.txt`` beside its results.

``make check-spares`` reads a database from detailed placement on and fails
when the reach exceeds 25 um, when the spares are under 0.9% or over 1.5%
of the placed cells, or when a spare has an input that is not tied to its
own island, an output that drives anything, a pin on a clock net, a place on
a scan chain, or has lost its dont_touch, place or master.
``make check-spares-fails`` shows it failing on a removed island and on a
spare output that drives a load. The hand-off lists the spares by island in
``iseran_fec_spares.rpt``.

8. Clocking
===========

Both clock pins are on the south edge at the foot of the center column. The
core_clk tree serves the whole block. The SRAM clock pins are taken from the
tree ahead of the channel registers, so that they are clocked early. This
useful skew covers the hold time of the SRAM write-data pins after the short
flop paths of the channel, in place of about 5,000 delay cells (section
10.5). The cfg_clk tree is balanced to the insertion delay of the core_clk
tree, so that the short paths between the domains need no large hold repair
at FF.

Clock gates are ``ICGx*_ASAP7_75t_*`` cells behind ``fec_clock_gate``, with
the test enable on ``scan_en``, and at least 90% of the flops sit behind one.
Gate enables come from registers of the previous cycle, with two exceptions.
About 1,600 input and output stage flops can only be enabled by a handshake
of the same cycle, so their gates take the enable from the ports, one gate
for each group of eight lanes at the edge registers. The gate of host stage
1 takes ``host_in_valid`` and is placed at the north pins. The valid flop of
each host stage is not gated, so that it clears when the bus goes idle.

In mode ``shift`` both clocks run at 100 MHz from their pins and every gate
is open through ``scan_en``.

9. Timing and power plan
========================

Every target is met at SS, 0.63 V and 100 C, and hold also at FF. The SDC is
in ps. Setup uncertainty is 30 ps and hold uncertainty 8 ps. Derates are 5%
on cells and nets and 10% on the SRAMs, which have a typical view only. The
port budgets and the SRAM loop are derived in section 10.5.

Timing. Each port path ends or starts at a register next to its pins. The
bank loop runs from the SRAM clock pin through the derated read access, the
mask and one XOR to the write setup of the same macro. It is short in delay
but dense in wiring, and no pipelining can absorb it, because the
alternating single-port banks fix each read-XOR-write at two cycles. The two
host stages are fixed by the neighbors, so the host port paths cannot be
pipelined either. Coefficients and lane
valids fan out to all 32 lanes, so they are registered and replicated per
group of eight lanes, with keep attributes so that synthesis does not merge
the copies. The port-driven clock-gate enables have the budget of section
10.6.

Threshold voltage. LVT is the base flavor for flops, clock buffers and logic.
SLVT is limited to 32% of the cells. At SS and 100 C, SLVT leaks about six
times as much as LVT, and leakage is most of the idle power. With 32% SLVT,
leakage alone would bring idle power near 14% of full load (an estimate),
against the 15% target. SLVT is therefore used only on paths that need it,
and cells with slack are swapped back to LVT or RVT after routing.

Power. Operand isolation holds the multiplier inputs of a lane whose byte is
not kept, of row two when h is below 2, and of a direction with no valid
beat, by enabling the operand registers only on valid data. Clock gating
stops the registers of idle lanes, stages and contexts. Power is judged at
SS and 100 C with the activity of testbench runs. Full load uses the
sustained workload run, idle and quarter load use runs at those loads, and
the crossing bus is idle in all three.

10. Sizes and margins
=====================

10.1 Clock rate
---------------

200 Gb/s plus 25% parity is 250 Gb/s. On 256-bit beats this is 976.6 million
beats per second, so core_clk must run at 977 MHz at least. At 1.0 GHz the
block has 2.4% of spare cycles, which is the margin that lets the RX side
catch up after a rebuild stall.

10.2 Outline
------------

The cells take about 7,600 um2 (an estimate, to be replaced by the first
synthesis). The eight SRAMs of 33.25 x 46.8 um take 12,449 um2. At 52%
utilization the core needs 20,049 / 0.52 = 38,555 um2, which at 1.25:1 is
219.5 x 175.6 um. The core is therefore near 220 x 176 um, at 51.8%. The
first synthesis sets the final figure.

10.3 Macro pairs, channels and center column
--------------------------------------------

A pair is 2 x 33.25 + 22 = 88.5 um wide and 46.8 um tall. The two macros
of a pair have 1,042 signal pins on their inner edges, and every one of
those nets leaves the channel through its mouth, because the read data also
feeds the parity readout and the rebuild array. The mouth's vertical tracks
on M3, M5 and M7, derated to about 72% by the global router, hold 1,042
nets at 22 um. The first floorplan's 14 um overflowed there (run 08 of the
run records). Two pairs take 177 um of the 218.75 um core width and leave
41.75 um for the center column. The crossing bus runs 577 wires along the
column, against 870 M5 tracks and 652 M7 tracks. The host pins need 55.4 um
of the north and south edges (section 10.4), so their span reaches 6.8 um
over the inner edge of each macro, where M5 and M7 are free. The middle band
is 176 - 2 x 46.8 = 82.4 um tall.

Each macro has 521 signal pins on M4 along its 46.8 um edge, which has 975
M4 tracks, so the pins take 53% of them. In the 22 um channel of one pair
(1,030 um2), the AND and XOR gates of 512 bits (AND2x2 and XOR2xp5) take
about 112 um2 or 11%, and 29% with the 512 registered terms as scan flops
(SDFHx1). The rest is left for hold and repair buffers and for wiring.

10.4 Pins per edge
------------------

The technology LEF of ASAP7 gives track pitches of 48 nm on M4 and M5 and
64 nm on M6 and M7. Pins are counted at every second track, which gives
10.4 pins per um on M4 or M5 and 7.8 on M6 or M7. The counts and spans per
edge are given in the following table.

=====  ==================================  =====  ========  ===============  ============
Edge   Ports                               Pins   Layers    Span available   Span needed
=====  ==================================  =====  ========  ===============  ============
west   tx_in, rx_out, rx_rebuild           969    M4, M6    82.4 um band     53.2 um
east   rx_in, tx_out                       646    M4, M6    82.4 um band     35.4 um
north  host_in                             577    M5, M7    59 um column     31.7 um
south  host_out, AXI4-Lite (106), test     753    M5, M7    59 um column     41.3 um
       (66), clocks and resets (4)
=====  ==================================  =====  ========  ===============  ============

On M5 alone the 577 host pins of one edge need 55.4 um, which sets the least
width of the center column. The south edge needs M7 as well, since its 753
pins would need 72.3 um on M5 alone.

10.5 Port budgets and SRAM loop
-------------------------------

The internal budget of each port path at 1 GHz is the period minus the
external delay and the setup uncertainty. The budgets are given in the
following table.

=======================================  ==============  ================  ================
Path                                     Period          External delay    Internal budget
=======================================  ==============  ================  ================
tx_in, rx_out, rx_rebuild                1000 ps         400 ps            570 ps
rx_in, tx_out                            1000 ps         450 ps            520 ps
host_in to stage 1, stage 2 to host_out  1000 ps         550 ps            420 ps
AXI4-Lite on cfg_clk                     2000 ps         1000 ps           970 ps
=======================================  ==============  ================  ================

The SRAM model gives a read access of 218 ps and a write setup and hold of
50 ps, typical only. With the 10% derate these become 240 ps and 55 ps. The
bank loop keeps 1000 - 30 - 240 - 55 = 675 ps for the mask, the XOR and the
wires from the read-data pins back to the write-data pins. These figures are
estimates, because they rest on the typical-only SRAM model.

The write-data pins need 55 ps of hold after the short paths from the
registered terms, which are about 15 ps short at FF without useful skew
(an estimate on the same model). Taking the SRAM clock pins early by more
than that covers the hold. It costs the same amount of setup on the paths
from registers into the SRAMs, which are short, and gives it to the paths
from the SRAM read data, while the loop itself starts and ends on the same
clock pin.

10.6 Clock-gate enables
-----------------------

A port-driven gate on the west edge has the 570 ps of its port budget, less
the setup of the ICG enable (about 50 ps at SS for the slews expected) and
less the early arrival of the gate's clock ahead of its flops (about 90 ps
planned, one or two buffer levels). This leaves about 430 ps for the enable path. The
east edge has 50 ps less, about 380 ps. Host stage 1 has about 280 ps, which
is why its gate is placed at the north pins.

10.7 Rebuild rate and MAC-side buffer
-------------------------------------

The link carries 250 Gb/s, which is 0.977 beats per core_clk cycle. A block
of k = 8 and h = 2 with 32-beat fragments is 320 beats, or 327.7 cycles of
link time, and at 1.0 GHz the RX side has 7.7 spare cycles per block. A lost
fragment leaves 32 beats of link time free, but that time passes before the
block closes, while the rebuild stall comes after it, so the free time
cannot pay for the stall. The MAC side buffers the link during each stall.

With ``REBUILD_LANES`` at 16 a pass reads one bank word every second cycle,
so a fragment of L beats takes 2L cycles of reads. The rest of a stall
follows from the RX pipeline. The cycles of one decode are given in the
following table, counted in cycles with ``rx_in_tready`` low.

==================================================  ==================  ==================  ==================
Step                                                Timeout, last       Timeout, last       Eviction
                                                    fragment not        fragment folded
                                                    folded
==================================================  ==================  ==================  ==================
held first beat classified, oldest block closed     0                   0                   2
solver start and six solver steps                   0                   0                   7
last beat in the input register                     1                   1                   0
last fold read and written                          0                   2                   0
banks handed to the pass, pass start                2                   2                   2
reads, 2L per missing fragment                      2Lm                 2Lm                 2Lm
last read data leaves the banks, release            1                   1                   1
held beat folded                                    0                   0                   1
total                                               2Lm + 4             2Lm + 6             2Lm + 13
==================================================  ==================  ==================  ==================

A timeout decode solves while the input still runs and stops it only at the
next fragment boundary. An eviction stops the input at the held first beat,
so the solver is inside the stall. The figures were confirmed cycle by cycle
by a simulation of the RTL (68, 70 and 77 cycles for L = 32 and m = 1, and
132, 134 and 141 for m = 2).

Decodes run one at a time, and between two of them the input takes at least
the waiting beat and the rest of its fragment, so the input cannot catch up
while a burst lasts. A burst of four blocks that each miss two data
fragments and close by eviction one after the other holds ``rx_in_tready``
low for 4 x 141 = 564 cycles. From an empty buffer, a MAC that delivers one
beat per cycle holds it in 565 beats, the beat on the port included (section
4.3 of the interface datasheet). The 7.7 spare cycles per block then drain
it in about 73 blocks without loss. Each further block with two losses that
closes before the buffer has drained adds about 64 beats, so no fixed buffer
covers every loss pattern, and the MAC sizes its buffer for the longest loss
burst that it must carry without dropping. Every cycle in which DMA holds
``rx_rebuild_tready`` low during a pass adds at most one cycle, because at 16
lanes the output register absorbs a short hold that falls between two
rebuilt beats.

Under a steady loss rate p per fragment, a block costs 320(1 - p) cycles of
accepted beats and 64m + 13 cycles for each decode of m missing data
fragments. At p = 1% this is 322.9 cycles per block against 327.7 of link
time, and the RX side keeps pace up to p = 2.75% (the table of section 4.3 of
the interface datasheet). At 32 lanes a pass reads one word per cycle, the
reads take 32 cycles per fragment, and the RX side keeps pace far beyond
that. The specification accepts 16 lanes for the cell count (section 1),
with the MAC buffer above as its cost.

10.8 IR drop
------------

The static drop is limited to 3% of 0.63 V at SS, which is 18.9 mV on each
rail. Each SRAM is taken as 3 mW, which is 4.8 mA at 0.63 V and 38 mA for the
eight. The standard-cell current comes from the full-load power at SS. The
mesh pitch, the strap widths over the SRAMs and the via stacks are sized so
that both currents together stay within 18.9 mV.

11. Targets
===========

The targets of the specification are given in the following table. Measured
results are kept in the table of results of the README.

=============================================  ===========================================================
Item                                           Target
=============================================  ===========================================================
core_clk period, func                          1.0 ns
cfg_clk period, func                           2.0 ns, core_clk divided by two
both clocks, shift                             10 ns
corners                                        SS 0.63 V 100 C, and FF for hold
uncertainty                                    30 ps setup, 8 ps hold
derates                                        5% on cells and nets, 10% on the SRAMs
external delay, tx_in, rx_out, rx_rebuild      400 ps
external delay, rx_in, tx_out                  450 ps
external delay, host_in, host_out              550 ps
external delay, AXI4-Lite                      1.0 ns on cfg_clk
port driver and load                           BUFx2_ASAP7_75t_L, 4 fF
throughput                                     1 beat per cycle in each direction at once
data fragment latency                          at most 4 cycles in each direction
crossing bus latency                           exactly 2 cycles
rebuild                                        32 cycles per missing fragment at 32 lanes, lanes x
                                               cycles at most 1024
REBUILD_LANES                                  16 to 32, nearest 50,000 cells
cells                                          57,000 planned (50,000 first estimate)
starting utilization                           52%
aspect ratio                                   1.25:1, wider than tall
signal layers                                  M2 to M7, grid on M8 and M9
SLVT share                                     at most 32% of cells
gated flops                                    at least 90%
idle power, standard cells                     at most 15% of full load
quarter-load power, row one only               at most 40% of full load
static IR drop                                 3% per rail, each SRAM at 3 mW
scan                                           32 chains of at most 500 flops, one clock domain each
=============================================  ===========================================================

12. Verification
================

A Python reference model of the encoder, the syndromes and the solver is
bit-exact and is written before the RTL. The RX tracker and the RX bank
pipeline are model-checked with two small Murphi models, run by
``make model``. The self-checking testbench is written from this
specification and the interface datasheet by an author other than the RTL's.
Its runs are given in the following table.

=============  ==================================================================
Run            Content
=============  ==================================================================
workload       both directions at full rate, 1 KB fragments, k 8, h 2
idle           no traffic after setup
quarter        both directions at a quarter of full load, row one only
loss           single and double losses, rebuilt fragments checked
unrecoverable  too many losses, zero and repeated coefficients
ordering       sprayed order, duplicates, late parity, five TX blocks, full RX
               tracker, ID wrap
resets         each reset alone in mid-traffic, an access right after each
registers      register map, responses, table commits with blocks open
host           crossing bus at full rate with gaps
short          short and odd-length fragments, reused slots
backpressure   random ready on every output, with losses
link           rx_in at link rate from a source that cannot pause, with two-loss
               blocks closing together; tx_out looped to rx_in across a table change
=============  ==================================================================

The testbench prints the following figures, which the sign-off goals read.

===============================  ============  ====================================================
Figure                           Runs          Meaning
===============================  ============  ====================================================
tx_beats_per_cycle               workload      ``tx_out`` beats over the cycles from its first to
                                               its last beat
rx_beats_per_cycle               workload      accepted ``rx_in`` beats over the cycles from the
                                               first to the last
tx_latency_cycles                every run     largest latency of a TX data beat from ``tx_in`` to
                                               ``tx_out``, counting only cycles with the output ready
rx_latency_cycles                every run     the same for an RX data beat from ``rx_in`` to
                                               ``rx_out``
host_latency_cycles              host traffic  ``host_in`` to ``host_out`` latency
rebuild_cycles_per_fragment      loss runs     cycles from the first to the last rebuilt beat of a
                                               block, per missing fragment
rebuild_lanes                    every run     lane count read from CAPABILITY
===============================  ============  ====================================================

Idle and quarter-load power, the gated-flop share, the SLVT share,
utilization, clock skew, chain lengths and a scan shift simulation through
every chain are measured by the project's own scripts from the final netlist
and layout.
