.. ============================================================================
.. integration.rst : Iseran-FEC integration notes for the NIC top level
.. ============================================================================

============================
Iseran-FEC integration notes
============================

1. Block
========

The NIC places ``iseran_fec`` four times, once for each 200G plane. Each
instance is a hard block of 222.995 x 179.196 um with eight
``fakeram7_64x256`` SRAMs inside. The west edge faces the transport and DMA,
the east edge the plane MAC. The host-write bus enters on the north edge and
leaves on the south edge through two register stages inside the block,
because the host and transport blocks abut it. AXI4-Lite, scan, clocks and
resets are on the south edge. Signals use M2 to M7 and the power mesh uses M8
and M9, so the NIC routes no signal across the block.

The ports and their behavior are specified in the interface datasheet. These
notes give what the NIC must provide around them. Every figure names the run
that gave it. Run 20 is the release run of runs/13_closing.rst: a clean
``make signoff`` from an empty build folder, which ended SIGNOFF PASS, and
``make handoff`` on the same build.

2. Pins
=======

2.1 Pin map
-----------

Every pin is 0.2 um deep from the die edge. Along each edge the pins
alternate between two layers, one pin a track, and each bus runs in bit order
from bit 0. The groups on each edge are given in the following table, in
their order along the edge, with their span in um from the die origin (run
20, LEF abstract).

======  =================================  ======  ================  ======  =============================
Edge    Group, in order                    Pins    Span (um)         Layers  Bit 0
======  =================================  ======  ================  ======  =============================
west    ``tx_in_*``                        323     y 128.3 to 102.6  M4 M6   north end
west    ``rx_out_*``                       323     y 102.5 to 76.8   M4 M6   north end
west    ``rx_rebuild_*``                   323     y 76.7 to 51.0    M4 M6   north end
east    ``rx_in_*``                        323     y 128.3 to 89.7   M4 M6   north end
east    ``tx_out_*``                       323     y 89.6 to 51.0    M4 M6   north end
north   ``host_in_*``                      577     x 84.1 to 139.0   M5 M7   west end
south   ``scan_in``, ``scan_out``          64      x 2.6 to 80.9     M5 M7   west end
south   ``scan_en``, ``test_mode``         2       x 82.1, 83.4      M5, M7
south   ``host_out_*``                     577     x 84.1 to 139.0   M5 M7   west end
south   ``core_clk``, ``cfg_clk``          2       x 139.4, 140.1    M5, M7
south   ``core_rst_n``, ``cfg_rst_n``      2       x 140.9, 141.7    M5, M7
south   ``axil_*``                         160     x 142.4 to 220.6  M5 M7   west end
======  =================================  ======  ================  ======  =============================

Within a stream the signals follow in the order ``tdata``, ``tkeep``,
``tlast``, ``tready``, ``tuser``, ``tvalid``, from north to south. The host
buses follow ``data``, ``strb``, ``valid`` from west to east, the same on
both edges, so that ``host_in`` and ``host_out`` of one bit face each other
across the block. The AXI4-Lite signals follow in alphabetical order from
west to east. The west and east pins lie between the SRAM rows, and the north
and south bus pins over the center column of the block.

2.2 Supply pins
---------------

``VDD`` and ``VSS`` are pins on every strap of the block's M8 and M9 mesh
(run 20: 32 and 36 shapes on M9, and the M8 straps in 4,376 and 4,195
pieces between their vias). The LEF abstract obstructs M1 to M7 over the whole
outline and leaves M8 and M9 to the supply pins.

3. Clocks
=========

3.1 Clock ports
---------------

The clocks are given in the following table.

==========  ==========================================  ==========  ======================
Clock       Mode func                                   Mode shift  Source
==========  ==========================================  ==========  ======================
core_clk    1.0 ns                                      10 ns       NIC clock controller
cfg_clk     2.0 ns, core_clk divided by two             10 ns       NIC clock controller
==========  ==========================================  ==========  ======================

The two clocks are synchronous and the block is timed with both at once, so
there is no synchronizer between the domains. cfg_clk must reach its pin in
phase with core_clk, every rising edge of cfg_clk at the pin aligned with a
rising edge of core_clk at its pin. The block's constraints take the two pins
as exactly aligned, and any skew between them must fit in the 30 ps setup and
8 ps hold uncertainty. The NIC balances the two pins to each other, and its
own registers on each clock to that clock's insertion delay in the block.

3.2 Insertion delay
-------------------

The insertion delay of each tree, from the clock pin to the flops, is given
in the following table (run 20, ``make handoff-compare``, extracted
parasitics, 5% derates, rising edge at the pin without a driver). The mean
is the mean arrival at the flops, which the port budgets of section 4 count
from. The SRAM clock pins are taken early from the core_clk tree on purpose,
to cover the hold time of their write-data pins; their column is the least
arrival at any sink without derates.

===========  ======  ==========  ==========  ==========  ==============
Clock        Corner  Flops mean  Flops min   Flops max   SRAM clock min
===========  ======  ==========  ==========  ==========  ==============
core_clk     SS      338.4 ps    268.8 ps    391.2 ps    182.5 ps
core_clk     TT      254.9 ps    204.4 ps    293.2 ps    145.2 ps
core_clk     FF      206.8 ps    167.0 ps    236.8 ps    123.9 ps
cfg_clk      SS      347.4 ps    309.9 ps    384.0 ps
cfg_clk      TT      256.4 ps    229.0 ps    283.4 ps
cfg_clk      FF      203.9 ps    182.5 ps    225.4 ps
===========  ======  ==========  ==========  ==========  ==============

cfg_clk reaches its flops 9.0 ps later than core_clk at SS, 1.5 ps later at
TT and 2.9 ps earlier at FF; run 14 had cfg_clk 75 ps late at SS. The flow
balances the two trees at SS within 15 ps, and the ECO stage took one of
cfg_clk's balance buffers to its SLVT flavour to do so (runs/13_closing.rst).
The figures assume an ideal edge at the pin. The sign-off run drives each
clock pin from a ``BUFx2_ASAP7_75t_L`` and counts from the driver's input.
Its means at SS are 352.2 ps for core_clk and 359.1 ps for cfg_clk, 6.9 ps
apart, and ``make check-port-clock`` reads the same 6.9 ps. A NIC clock
buffer with a slow edge at the pin delays each tree in the same way.

The registers next to the ports lie near the mean. Their mean arrival at SS
on the worst path of each port group is 334.7 ps (``rx_in``) to 343.5 ps
(``tx_in``) on core_clk and 350.6 to 352.4 ps on AXI4-Lite. The Liberty
views state the least and greatest insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` (182.5 and 372.6 ps for
core_clk at SS, the least being an SRAM clock pin), equal to the flat
block's least and greatest arrival without derates at every corner. The
NIC's tree is balanced to the mean in the table above, not to either of
these.

4. Port timing
==============

4.1 Functional mode
-------------------

The port budgets of the specification are given in the following table. The
external delay is the share of the cycle that the NIC may use outside the
pins, counted from the mean clock arrival at the block's port registers. The
internal budget is what the block keeps after the external delay and the
setup uncertainty.

==================================  =====  ==========  ==============  ===============
Ports                               Edge   Clock       External delay  Internal budget
==================================  =====  ==========  ==============  ===============
tx_in_*, rx_out_*, rx_rebuild_*     west   core_clk    400 ps          570 ps
rx_in_*, tx_out_*                   east   core_clk    450 ps          520 ps
host_in_*                           north  core_clk    550 ps          420 ps
host_out_*                          south  core_clk    550 ps          420 ps
axil_*                              south  cfg_clk     1.0 ns          970 ps
==================================  =====  ==========  ==============  ===============

The least external delay is 0 on every port. The block meets hold for inputs
that change at the reference register's clock edge, and the NIC's registers
must meet hold for outputs that change as early as the block's clock-to-output.
Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every output as
loaded by 4 fF, in every mode and on the clock pins too. A weaker driver or a
larger load must be buffered next to the pin on the NIC side, or its delay
counted within the external delay. The handed-off SDC names the reference
register of each budget, so it applies with the block's netlist.

4.2 Windows at the pins
-----------------------

The same paths, counted from the clock edge at the block's clock pin, give
the windows in the following table (run 20, ``make handoff-compare``, flat
block with extracted parasitics and 5% derates, no driver, 4 fF loads, no
uncertainty). An input must be stable from the setup time before the
capturing edge to the hold time after it, both counted from the edge at the
pin. An output changes between its earliest and latest clock-to-output after
the launching edge at the pin. Each figure is the binding port of its group.

==============================  =======  ===========  ===========  ===========  ===========
Group                           Clock    SS setup     SS hold      FF setup     FF hold
==============================  =======  ===========  ===========  ===========  ===========
``tx_in_*``                     core     129.4 ps     331.1 ps     76.8 ps      195.1 ps
``rx_in_*``                     core     129.7 ps     326.8 ps     63.4 ps      195.9 ps
``host_in_*``                   core     -69.1 ps     274.6 ps     -56.9 ps     182.3 ps
stream readies (``*_tready``)   core     105.7 ps     275.7 ps     37.2 ps      177.8 ps
AXI4-Lite inputs                cfg      -63.3 ps     292.9 ps     -51.0 ps     177.9 ps
==============================  =======  ===========  ===========  ===========  ===========

==============================  =======  ===========  ===========  ===========  ===========
Group                           Clock    SS earliest  SS latest    FF earliest  FF latest
==============================  =======  ===========  ===========  ===========  ===========
west outputs                    core     398.5 ps     834.7 ps     237.4 ps     480.8 ps
east outputs                    core     399.9 ps     748.5 ps     236.9 ps     414.1 ps
``host_out_*``                  core     444.1 ps     702.9 ps     263.4 ps     409.0 ps
AXI4-Lite outputs               cfg      422.7 ps     890.4 ps     243.7 ps     495.9 ps
==============================  =======  ===========  ===========  ===========  ===========

The hold times are large because the data of an input reaches its register
faster than the clock does. At SS, an input on the west edge must therefore
arrive by 1000 - 30 - 129.4 = 841 ps after a core_clk edge at the pin and
stay until 331.1 + 8 = 339 ps after the next one.

The block's own hold inside is thin at FF: +1.1 ps on the worst path, a
crossing from a core_clk counter to the cfg_clk read-data register
(run 20 sign-off). Flat timing of the NIC with the block's netlist and
SPEF may read a few ps less than the block alone, since the NIC's clock
edges at the two pins are not the ideal aligned edges that the block is
timed with. The NIC keeps the two pins within the 8 ps hold uncertainty
of section 3.1.

4.3 Scan shift mode
-------------------

In mode ``shift`` both clocks run at 10 ns, and ``scan_en`` and ``test_mode``
are held at 1. The specification gives the scan ports no budget in this
mode, so the block states its own. The NIC may use 7.5 ns of the shift cycle
outside the pins on each side of a chain, and the block keeps the remaining
2.5 ns, the bound that it also keeps on its data ports in this mode. The
delays count from the mean clock arrival at the flops of the chain's clock,
as in section 4.1, and chains 0 and 1 hold the cfg_clk flops (section 12).
They are given in the following table.

==================  ========  ============  ============  ===============
Ports               Clock     External max  External min  Internal budget
==================  ========  ============  ============  ===============
``scan_in[1:0]``    cfg_clk   7.5 ns        0             2.47 ns
``scan_in[31:2]``   core_clk  7.5 ns        0             2.47 ns
``scan_out[1:0]``   cfg_clk   7.5 ns        0             2.47 ns
``scan_out[31:2]``  core_clk  7.5 ns        0             2.47 ns
==================  ========  ============  ============  ===============

A scan input must therefore reach its pin within 7.5 ns after the shift edge
and must not change before the edge. A scan output is valid 2.47 ns after
the edge and does not change before it. A NIC scan flop on the same shift
clock, balanced to the block's insertion delay (section 3.2), meets the
least delay with its own clock-to-output. The data ports have no external
delay in this mode, and every path from or to them is bounded to 2.5 ns
inside the block.

Run 20's routed block was timed under these constraints by the sign-off
command's timing checks, with extracted parasitics and 5% derates. The
slacks at the scan ports are given in the following table. The hold slack
of ``scan_in[13]`` at FF, 0.4 ps, is the least hold slack of the block in
either mode.

======  =============  ============  ==============  =============
Corner  scan_in setup  scan_in hold  scan_out setup  scan_out hold
======  =============  ============  ==============  =============
SS      2,212.8 ps     8.2 ps        2,174.3 ps      138.1 ps
TT      2,275.8 ps     4.8 ps        2,255.0 ps      92.0 ps
FF      2,311.2 ps     0.4 ps        2,301.5 ps      65.1 ps
======  =============  ============  ==============  =============

OpenSTA cannot resolve the condition on the CLK to GCLK arc of an ASAP7 clock
gate whose test enable is held at 1, and passes no clock edge through it.
In this mode the flops behind the gates would lose their clock. The
sign-off command reads the sequential libraries with that one
condition removed, and the NIC must do the same to time the block flat in
mode shift (``make handoff-seq`` writes such copies). Read back so with the
shift SDC and the SPEF of each corner, run 20 gives sign-off's worst setup
at every corner (1,991.5 ps at SS) and its worst hold at SS and TT (4.0 and
4.2 ps). At FF it reads 0.1 ps, against sign-off's 0.4 ps. The handed-off
SDC names one reference register for both corners, whereas sign-off picks
the register nearest the mean at each corner alone.

5. Timing views
===============

5.1 Views
---------

Each corner has two Liberty views, both written in one OpenROAD session with
that corner alone, from the functional SDC without its ``set_driving_cell``.
The late view (``iseran_fec_ss.lib``) is the model that
``write_timing_model`` gives. The early view (``iseran_fec_ss_early.lib``)
is the same model with each output's clock-to-output tables moved to the
output's earliest path. The writer puts the latest path of each output into
the one table it has, which hides hold where several registers drive one
output through logic. In run 20 the early view moves 3,090
clock-to-output tables, up to 351.2 ps earlier at SS, 245.9 ps at TT and
187.0 ps at FF (run 14: up to 250 ps of hidden hold at SS at
``rx_rebuild_tvalid``). The NIC must read both views of a corner,
the late one for setup and the early one for hold:

.. code-block:: tcl

   read_liberty -corner ss -max iseran_fec_ss.lib
   read_liberty -corner ss -min iseran_fec_ss_early.lib

The setup and hold arcs of the inputs carry the clock insertion delay
inside them, so the NIC times them against its clock at the block's pin.

5.2 The views against the flat block
------------------------------------

``make handoff-compare`` times every port group of each corner's views in a
wrapper, and the flat block with the same corner's extracted parasitics,
with and without the 5% derates. The model matches the flat block without
derates on every port within 5 ps (the clock-to-output tables interpolate the
load), and the check fails otherwise. The model has no derates, because
``write_timing_model`` leaves them out. What it leaves out of the block's own
derated timing is given in the following table, in ps (run 20, the binding
port of each group, optimistic amounts). No port of the model is more than
3.8 ps more optimistic than the flat block without derates
(``tx_out_tvalid`` at SS).

==========================  ==========  ==========  ==========
Check                       SS          TT          FF
==========================  ==========  ==========  ==========
input setup                 15 to 38    11 to 28    9 to 22
input hold                  19 to 23    15 to 17    12 to 14
clock-to-output, latest     34 to 44    25 to 32    20 to 26
clock-to-output, earliest   21 to 23    15 to 17    12 to 13
==========================  ==========  ==========  ==========

The clock-to-output arcs are cell delays of the block, so a NIC derate of 5%
on the block's cell delays restores them to within a few ps. The setup and
hold arcs are checks, which a cell-delay derate leaves alone. The NIC must
add the amounts above to its setup and hold margins on the block's inputs,
or time the ports flat. The final check of every port path is flat timing of
the NIC with the block's netlist and SPEF and the block's own SDC.

5.3 Shift-mode views
--------------------

Each corner also has a late and an early view of mode shift
(``iseran_fec_shift_ss.lib`` and ``iseran_fec_shift_ss_early.lib``), written
in the same way from the shift SDC of section 4.3, with the sequential
libraries read without the clock gate condition. They carry the setup and
hold arcs of every ``scan_in`` to the clock of its chain and the
clock-to-output arcs of every ``scan_out``, so the NIC can time its chains
through the four instances without the block's netlist. In run 20 the
early view moves the 64 clock-to-output tables of the scan outputs, up to
24.0 ps earlier at SS, 16.6 ps at TT and 12.8 ps at FF. The data ports keep
the arcs of the functional views, since the timer checks the D pins of the
scan flops in this mode too, and the reset pins gain 11 combinational arcs
to outputs through the reset bypass that ``test_mode`` selects. The 2.5 ns
bound of the data ports is not part of the views. The NIC reads the shift
views in place of the functional ones when it times mode shift:

.. code-block:: tcl

   read_liberty -corner ss -max iseran_fec_shift_ss.lib
   read_liberty -corner ss -min iseran_fec_shift_ss_early.lib

``make handoff-compare`` times the scan ports of these views against the
flat block in the same way as in section 5.2. No scan port of the model is
more than 1.0 ps more optimistic than the flat block without derates
(``scan_out[23]`` at SS). The binding figures of the model, counted from the
clock edge at the block's pin, are given in the following table (run 20,
in ps).

===========================  ==========  ==========  ==========
Check                        SS          TT          FF
===========================  ==========  ==========  ==========
``scan_in`` setup            -136.7      -101.7      -80.6
``scan_in`` hold             305.1       222.5       180.8
``scan_out``, latest         624.9       463.1       369.7
``scan_out``, earliest       485.3       354.9       279.7
===========================  ==========  ==========  ==========

The model leaves out the 5% derates, which amount to 20 to 32 ps at SS,
15 to 24 ps at TT and 12 to 19 ps at FF on these figures. The NIC adds them
to its margins as in section 5.2.

6. Resets
=========

6.1 Reset ports
---------------

``core_rst_n`` and ``cfg_rst_n`` are active low and independent. Each may be
asserted and released at any time. Assertion acts asynchronously, and the
release is synchronized inside the block by two flops of the domain's own
clock. A domain leaves reset on the second rising edge of its clock after the
pin rises. The ready signals of that domain rise in the same cycle, and a
transfer offered in that first cycle is served. In ``test_mode`` the
synchronizers are bypassed and the reset pins act directly.

6.2 Reset of one domain alone
-----------------------------

No port accepts a transfer while the logic behind it is in reset. What each
reset alone does at the ports, as section 6 of the interface datasheet
specifies it, is summarized in the following table.

====================  ==========================================  ==========================================
Interface             core reset alone                            cfg reset alone
====================  ==========================================  ==========================================
stream inputs         ``tx_in_tready`` and ``rx_in_tready`` low.  no effect
                      After the release each input drops beats
                      until one with flag 29 (first), with
                      ``tready`` high
stream outputs        every ``tvalid`` low, beats in flight,      no effect, open and later blocks use the
                      open blocks, queued parity and rebuilds     last committed table
                      dropped. A cut fragment ends without
                      ``tlast`` and is ended by the next one's
                      flag 29
host-write bus        ``host_out_valid`` low, both stages         no effect
                      cleared (section 7)
AXI4-Lite             cfg-domain registers served, core-domain    ``axil_awready``, ``axil_wready`` and
                      registers (0x100 and up) answer SLVERR      ``axil_arready`` low, no response, an
                                                                  access in progress dropped
state                 counters cleared, core table copies         registers, shadow and committed tables
                      reloaded from the committed table,          and timeouts back to their reset values,
                      configuration kept                          core table copies kept
====================  ==========================================  ==========================================

Software can read the state of the core domain in STATUS bit 2. After a cfg
reset, software that uses other than the default timeouts or coefficients
must write and commit them again. After a core reset alone the configuration
is kept.

7. Host-write bus
=================

The host-write bus crosses the block through two register stages on
core_clk. ``host_out`` repeats ``host_in`` exactly two cycles later, and the
block does not look at the data. The stages sit inside the outline because
the host and transport blocks abut the block on the north and south. The
550 ps on each side of the block belong to those neighbors, which count the
two stages in their own pipelines.

The bus has no ready, so the rule that no port accepts a transfer in reset
becomes a duty of the NIC. The NIC must not write while the core domain is in
reset, and ``host_out_valid`` is low during that time. The assertion of
``core_rst_n`` clears both stages at once. The last write before a core reset
must therefore have left on ``host_out``, two edges after the block sampled
it on ``host_in``, before ``core_rst_n`` is asserted. After the release the
first write may be sampled on the second rising edge of core_clk after the
pin rises, or once STATUS bit 2 reads 0.

8. Stream rates and buffering
=============================

8.1 Rates without loss
----------------------

Each direction carries one beat per cycle at the same time, parity included
on ``tx_out``. ``tx_in_tready`` is low while the parity of a block leaves,
which is 32 cycles for each parity row of a block of 32-beat fragments, so
the transport side holds its data during that time. Both stream inputs also
drop ``tready`` for one cycle after a fragment with an odd beat count, so a
stream of short odd-length fragments runs below one beat per cycle. The
full rate holds for even beat counts, and 1 KB fragments have 32 beats.

While four TX blocks are open, ``tx_in_tready`` is also low for two cycles at
each fragment boundary. The transport avoids them by setting flag 28
(continues) on the ``tlast`` beat of every fragment that is followed by one
with an index other than 0, which it knows when it sprays the fragments of
four blocks in turn. It must never set the flag before an index 0, because
that fragment then leaves uncoded.

The transport and the MAC set flag 29 on the first beat of every fragment,
and their receivers of ``tx_out``, ``rx_out`` and ``rx_rebuild`` discard an
unfinished fragment when a beat with flag 29 arrives. This replaces any
other recovery after a core reset of the block or of a neighbor.

8.2 MAC-side buffering under loss
---------------------------------

A rebuild pass starts at a fragment boundary of ``rx_in`` and holds
``rx_in_tready`` low until its reads end. ``REBUILD_LANES`` is 16, and
CAPABILITY bits 7:0 report it. A pass then reads for 64 cycles per lost
32-beat fragment, while the lost fragment left only 32 beats of link time
free, and that time came before the block closed. The MAC must therefore
buffer the link during each stall.

The worst burst is four blocks that each lose two data fragments and close
by eviction one after the other. ``rx_in_tready`` is then low for 564 cycles,
and the MAC needs a buffer of 565 beats in front of ``rx_in``, the beat on
the port included. Each cycle in which DMA holds ``rx_rebuild_tready`` low
during a pass adds at most one beat. The stall of each kind of decode and
the long-run rate under a loss rate are given in section 4.3 of the
interface datasheet and derived in section 10.7 of the specification. The
RX side keeps pace with the link up to about 2.75% of fragments lost, and
drains a full buffer in about 73 blocks without loss.

9. Coefficient tables across a link
===================================

The two ends of a link are configured separately. Each coded fragment on
``tx_out`` carries in flag 30 the TX table copy that coded its block, and the
receiving end solves the block with its RX copy of that number. NIC software
changes the table of a link in the order of section 5.3 of the interface
datasheet. The receiving end first loads the RX copy that the sender will
switch to and waits until its RX busy bit reads 0, and only then does the
sending end commit. A write to a busy direction's shadow table or commit bit
is refused with SLVERR and changes nothing, so software reads STATUS before
it writes the next table.

10. Power and IR drop
=====================

10.1 Static IR drop
-------------------

The specification limits the static drop to 3% of 0.63 V at SS, 18.9 mV on
each rail, for the whole path from the supply to the cells. The block's own
drop, from its M9 straps to the cells with 71.2 mW of workload power and each
SRAM taken as 3 mW, is given in the following table (run 20, sign-off
``ir``, with every M9 strap of the rail held at the supply over its length).
The rest of the 3% is what the NIC's grid, package and bumps may drop down to
the block's M9 straps.

======  ==============  =====================  ============================
Rail    Block's drop    Share of the 3%        Left to the levels above
======  ==============  =====================  ============================
VDD     11.7 mV         1.85%                  1.15% (7.2 mV)
VSS     15.5 mV         2.45%                  0.55% (3.4 mV)
======  ==============  =====================  ============================

The NIC must feed every M9 strap of both rails along its length. Fewer
connections raise the block's own share above these figures.

10.2 Power
----------

Power at SS, 0.63 V and 100 C, from the testbench's own activity on the
final netlist with extracted parasitics, is given in the following table
(run 20, ``make handoff``, the same check on the handed-off netlist and
SS SPEF). The host-write bus is idle in all three runs.
The SRAM figures rest on the typical-only SRAM model and are estimates.

====================================  ===============  =========  ==================
Load                                  Standard cells   SRAMs      Share of full load
====================================  ===============  =========  ==================
idle                                  3.11 mW          22.6 mW    12.7% (limit 15%)
quarter load, parity row one only     7.43 mW          22.8 mW    30.4% (limit 40%)
full load (sustained workload)        24.46 mW         24.5 mW    100%
====================================  ===============  =========  ==================

The share is that of the standard cells alone. 9,458 of the 9,613 flops
(98.4%) are behind clock gates (run 20, ``make check-gated``). The power and
gated-flop reports of the hand-off repeat these checks on the handed-off
netlist.

11. SRAM models
===============

The SRAMs (``fakeram7_64x256``) have one typical timing and power view, which
is used at every corner. In its place of slow and fast views, the SDC derates
the SRAM's cell delays by 10% (0.90 early, 1.10 late), twice the 5% of the
standard cells. Every figure that rests on an SRAM path, and the SRAM power,
is an estimate. The kit has no SRAM layout, so the GDS holds each SRAM as an empty cell
of its name, which the top level replaces.

12. Scan
========

The block has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Each
chain holds flops of one clock domain. In run 20, chains 0 and 1 are on
cfg_clk with 292 flops each, and chains 2 to 31 on core_clk with 300 or 301
flops each, 9,609 flops in all, against the limit of 500 a chain. The four
flops of the two reset synchronizers are the only flops off the chains.

In mode ``shift``, ``scan_en`` and ``test_mode`` are held at 1 and both
clocks run at 100 MHz. ``scan_en`` opens the clock gates through their test
enable and selects the scan inputs, and ``test_mode`` bypasses the reset
synchronizers, so that the reset pins act directly. The scan flops of ASAP7
have an inverted output only, so a chain may invert its data. The chain
listing handed over with the netlist (``scan_chains.txt``) gives the order
and clock of every flop. In functional use ``scan_en`` and ``test_mode``
must be held at 0. Only the shift mode is constrained, and capture at speed
is not part of the specification.

13. Hand-off views
==================

``make handoff`` builds every view from the final database of one build, and
reads each back with the tool that the NIC uses. The views are given in the
following table.

============  ================================================================  ================================
View          Contents                                                          Corners and modes
============  ================================================================  ================================
GDS           final layout, the SRAMs as empty cells                            read back in KLayout
LEF abstract  outline, pins by edge and layer, obstructions, supply pins        read back in OpenROAD
Liberty       timing model of the ports, late and early view (section 5)        SS, TT and FF in func and shift
netlist       final Verilog netlist with the scan chains, no physical cells     linked in OpenSTA
SPEF          parasitics extracted from the routed block                        SS, TT and FF
SDC           the block's constraints, resolved, in ps                          func and shift
reports       power at three loads, gated-flop share, model against flat        SS; SS, TT and FF in both modes
============  ================================================================  ================================

The platform has one set of extraction rules, so the three SPEF files hold
the same extraction under the name of each corner. Read back in OpenSTA, the
netlist, the functional SDC and the SPEF of run 20 give the sign-off run's
worst slack within 0.6 ps at every corner (setup +20.7 ps at SS against
sign-off's +21.3 ps, hold +1.1 ps at FF, +4.2 ps at TT and +4.0 ps at SS,
as sign-off), and no driver with a load is left without parasitics. In mode
func, ``scan_out`` has no delay in the SDC: ``test_mode`` at 0 holds it low,
which OpenSTA's constant propagation shows, and the check of the views
accepts a port so held and no other. The check also requires of each
shift-mode view the setup and hold arcs of every ``scan_in`` and the
clock-to-output arc of every ``scan_out``, each on the clock that the shift
SDC gives its chain, and of the shift SDC a maximum and a minimum delay on
every scan port and no other bound. ``MANIFEST.txt`` lists
every file with its size and SHA-256, the flow variant, database and commit
that made it. It is written only once every view has been read back.

14. Open questions for the NIC
==============================

The following points rest on the neighbors and are not yet confirmed by the
NIC.

- The transport and the MAC set flag 29 on the first beat of every fragment
  on ``tx_in`` and ``rx_in``. The block relies on it after each of its own
  core resets (section 6).
- The receivers of ``tx_out``, ``rx_out`` and ``rx_rebuild`` discard an
  unfinished fragment when a beat with flag 29 arrives (section 8.1).
- The transport sets flag 28 (continues) on the ``tlast`` beat only before a
  fragment whose index is not 0, and never before an index 0 (section 8.1).
- The MAC provides 565 beats of buffer in front of ``rx_in`` (section 8.2).
- The NIC clock controller delivers cfg_clk in phase with core_clk at the
  pins, and balances its own registers to the insertion delays of
  section 3.2.
- The NIC never writes the host bus while the core domain is in reset
  (section 7).
