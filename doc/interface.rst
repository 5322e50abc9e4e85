.. ============================================================================
.. interface.rst : ports, tags, registers and ordering of iseran_fec
.. ============================================================================

==============================
Iseran-FEC interface datasheet
==============================

1. Overview
===========

``iseran_fec`` adds one or two parity fragments to every transmitted block of
data fragments and rebuilds up to two lost data fragments of every received
block. The transmit path (TX) takes fragments from the transport on the west
edge and sends them, followed by their parity, to the plane MAC on the east
edge. The receive path (RX) takes fragments from the MAC on the east edge,
forwards the data fragments to the transport on the west edge and sends the
rebuilt fragments to DMA, also on the west edge. A 512-bit host-write bus
crosses the block from north to south through two register stages.

Everything in this document is seen at the ports and registers. A testbench
that follows it needs no knowledge of the internals.

2. Ports
========

2.1 Port list
-------------

The ports of ``iseran_fec`` are listed in the following table. Directions are
seen from the block.

==============  ======  =====  ========  ========================================
Port            Dir     Width  Clock     Function
==============  ======  =====  ========  ========================================
core_clk        in      1                datapath clock, 1.0 GHz
cfg_clk         in      1                register clock, core_clk divided by two
core_rst_n      in      1      async     core domain reset, active low
cfg_rst_n       in      1      async     cfg domain reset, active low
tx_in_tdata     in      256    core_clk  TX fragment data from the transport
tx_in_tkeep     in      32     core_clk  byte enables
tx_in_tuser     in      32     core_clk  fragment tag (section 3)
tx_in_tlast     in      1      core_clk  last beat of a fragment
tx_in_tvalid    in      1      core_clk  beat valid
tx_in_tready    out     1      core_clk  beat accepted
tx_out_tdata    out     256    core_clk  TX data and parity fragments to the MAC
tx_out_tkeep    out     32     core_clk  byte enables
tx_out_tuser    out     32     core_clk  fragment tag
tx_out_tlast    out     1      core_clk  last beat of a fragment
tx_out_tvalid   out     1      core_clk  beat valid
tx_out_tready   in      1      core_clk  beat accepted
rx_in_t*        in             core_clk  RX fragments from the MAC, as tx_in
rx_out_t*       out            core_clk  forwarded RX data fragments, as tx_out
rx_rebuild_t*   out            core_clk  rebuilt data fragments to DMA, as tx_out
host_in_data    in      512    core_clk  host-write data
host_in_strb    in      64     core_clk  host-write byte strobes
host_in_valid   in      1      core_clk  host-write valid
host_out_data   out     512    core_clk  host_in_data two cycles later
host_out_strb   out     64     core_clk  host_in_strb two cycles later
host_out_valid  out     1      core_clk  host_in_valid two cycles later
axil_*          in/out         cfg_clk   AXI4-Lite slave (section 5)
scan_en         in      1                scan enable, 0 in functional mode
test_mode       in      1                test mode, 0 in functional mode
scan_in         in      32               scan chain inputs
scan_out        out     32               scan chain outputs
==============  ======  =====  ========  ========================================

The AXI4-Lite ports are ``axil_awaddr[11:0]``, ``axil_awvalid``,
``axil_awready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``,
``axil_wready``, ``axil_bresp[1:0]``, ``axil_bvalid``, ``axil_bready``,
``axil_araddr[11:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid`` and
``axil_rready``. There are no protection signals.

The scan chains are inserted in the layout. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]`` through at most 500 scan flops of one clock
domain, and ``scan_en`` selects the scan inputs of every scan flop while it
is 1. The following table gives what ``scan_out`` shows.

=========  =======  ==========================================================
test_mode  scan_en  ``scan_out[i]``
=========  =======  ==========================================================
0          any      0, also during and after a reset of either domain
1          1        inverted state of the last flop of chain ``i``, shifting
1          0        inverted state of the last flop of chain ``i``, capturing
=========  =======  ==========================================================

The scan flops have an inverting scan path, so a bit reaches ``scan_out[i]``
inverted once for each flop of the chain. The chain listing of the layout
gives the flops of each chain in shift order. Before scan insertion,
``scan_out`` is driven low and ``scan_in`` is not read.

2.2 Streams
-----------

The five streams follow AXI4-Stream. A beat moves when ``tvalid`` and
``tready`` are both high at a rising edge of ``core_clk``. A fragment is 1 to
32 beats, with ``tlast`` on its last beat. Byte ``i`` of a beat is
``tdata[8*i+7:8*i]`` and is byte ``32*b + i`` of the fragment in beat ``b``.
``tkeep`` is all ones on every beat but the last, and on the last beat it has
1 to 32 ones from bit 0 upward. Bytes that ``tkeep`` does not cover are taken
as zero by the coding, and the bytes beyond a fragment's last beat likewise.
``tuser`` holds the fragment tag. Bits 25:0 are the same on every beat of a
fragment. Flag 29 marks the first beat and is 0 on the other beats. Of the
other input flags, the block reads flag 28 of ``tx_in`` on the ``tlast`` beat
and flag 30 of ``rx_in`` on the first beat (section 3.2). On the outputs,
every tag bit except flag 29 is the same on every beat of a fragment.

A master of the block keeps ``tvalid`` and its beat stable until it is
accepted. The block's inputs may hold ``tready`` low in any cycle, and the
block's outputs work with any pattern of ``tready``.

3. Fragment tag
===============

3.1 Tag fields
--------------

The 32-bit tag in ``tuser`` has the fields in the following table.

=======  ======  ============================================================
Bits     Field   Meaning
=======  ======  ============================================================
15:0     block   block ID, increasing per link, compared in serial arithmetic
19:16    index   0 to 13 data fragment, 14 parity row one (P), 15 parity row two (Q)
23:20    count   k, data fragments in the block; on parity, the number actually coded
25:24    rows    h, parity rows of the block; 0 passes the fragment through uncoded
31:26    flags   per stream, section 3.2
=======  ======  ============================================================

Block IDs are compared in 16-bit serial arithmetic. ID ``a`` is newer than
``b`` when ``(a - b) mod 65536`` lies from 1 to 32767. An ID exactly 32768
from H counts as older than the history window (section 4.5).

A tag is coded when rows is 1 or 2, count is 1 to 14, and index is either
below count, 14, or 15 with rows 2. Any other tag is uncoded. Fragments with
an uncoded tag are forwarded on the data path of their direction and never
touch the parity state.

3.2 Flags
---------

The flag bits of each stream are given in the following table. The column
Beat names the beat of a fragment on which a flag is set or read. Bits not
listed are driven 0 on outputs and ignored on inputs.

==========  =====  ===========  =====  ============================================================
Stream      Bits   Name         Beat   Meaning
==========  =====  ===========  =====  ============================================================
tx_in       28     continues    last   the next fragment on ``tx_in`` has an index other than 0 (4.2)
tx_in       29     first        first  set by the transport on the first beat of every fragment
tx_out      26     uncoded      all    data fragment forwarded with rows set to 0 by the block
tx_out      27     partial      all    parity of a block closed by timeout or eviction
tx_out      29     first        first  first beat of a fragment
tx_out      30     table        all    TX core copy of the block, on coded data fragments and parity
rx_in       29     first        first  set by the MAC on the first beat of every fragment
rx_in       30     table        first  RX core copy of a block that this fragment opens (4.3)
rx_out      27:26  class        all    0 new, 1 open, 2 duplicate, 3 late (section 4.3)
rx_out      28     passthrough  all    uncoded tag, not tracked
rx_out      29     first        first  first beat of a fragment
rx_rebuild  29     first        first  first beat of a fragment
==========  =====  ===========  =====  ============================================================

Every fragment that the block sends on ``tx_out``, ``rx_out`` and
``rx_rebuild`` carries flag 29 on its first beat, data, parity and rebuilt
fragments alike. A receiver of these streams must discard the fragment that
it is assembling when a beat with flag 29 arrives, and start the new fragment
with that beat. This is how a fragment that a core reset of the block cut
short (section 6) is removed.

Flag 29 on ``tx_in`` and ``rx_in`` is read only during the drop that follows a
core reset (section 6). At any other time it is ignored. A beat with flag 29
in the middle of a fragment then continues that fragment, and fragment
boundaries follow ``tlast`` alone.

4. Operation
============

4.1 Arithmetic
--------------

Coding is bytewise in GF(2^8) with the polynomial 0x11D. For data fragments
``d_0`` to ``d_(k-1)`` of a block, zero-padded to the length of the longest,
parity row one is ``P = sum d_j`` (XOR) and parity row two is
``Q = sum c_j * d_j``. The coefficients ``c_0`` to ``c_13`` come from the
committed coefficient table of the direction (section 5.3). The TX and RX
tables are separate.

4.2 Transmit path
-----------------

A TX block opens on a data fragment with index 0 and a coded tag whose block
ID is neither open nor closed (section 4.5). The block takes k and h from that
tag and records the current core copy of the TX table (section 5.3), which
it uses from open to close. Each later data fragment of an open block is
forwarded and folded into the block's P, and into Q when h is 2. The
transport sends a block's fragments in index order and may interleave up to
four blocks. It gives every data fragment of a block the same count and
rows; parity is not specified for a block whose fragments disagree. The TX
path does not check the order, so a fragment with the ID of an open block is
coded as the index in its tag says.

Every accepted data beat appears on ``tx_out`` within 4 cycles counted over
cycles with ``tx_out_tready`` high, with bits 25:0 of its tag unchanged and
the flags of section 3.2. A data fragment folded into a block carries the
block's TX copy in flag 30. A data fragment that is not coded for one of the
following reasons goes out with rows set to 0, flag 26 set and flag 30
clear:

- its ID belongs to a closed block, is older than the history window, or is
  unknown and the index is not 0,
- it arrived after a core reset in a block that the TX path did not see from
  index 0,
- it has index 0 and follows a fragment whose ``tlast`` beat had flag 28 set
  (see below),
- it carries a parity index (14 or 15), which the transport must not send.

A fragment whose tag is uncoded on ``tx_in`` goes out with flags 26 and 30
clear.

A TX block closes on the first of the following events:

- the fragment with index ``k - 1`` is accepted to its last beat (filled),
- its timer expires (timeout),
- a fifth block opens while four are open, which closes the oldest open
  block (eviction).

The eviction takes place once the waiting tag has been classified, before
the new block's first beat is accepted, and the evicted block's parity
leaves first. If the oldest block's timer expires before then, that block
closes by timeout. Whether a load that waits only for the evicted block
takes place before or after the new block's first beat is free, and flag 30
shows which copy the new block uses (section 7.3).

On close, the block's parity is queued. Parity fragments leave in the order
the blocks closed, P first and Q second when h is 2. A block filled in the
cycle before another block times out or is evicted counts as closed first.
Each parity fragment has as many beats as the longest data fragment coded in
the block, with ``tkeep`` all ones. Its tag holds the block ID, index 14 or
15, the number of data fragments actually coded as count, h as rows, the
block's TX copy in flag 30, and flag 27 when the block closed by timeout or
eviction.

``tx_in_tready`` is low while parity is sent, and rises again two cycles
before the last parity beat, so that a waiting data fragment follows the
parity without a gap through the three-cycle data path. For fragments with
even beat counts the sustained rate is one ``tx_out`` beat per cycle, parity
included, when ``tx_out_tready`` stays high. When a block's last data
fragment has an odd beat count, ``tx_out`` is idle for one cycle before P.

``tx_in_tready`` is also low in the following cases:

- for one cycle after the last beat of a fragment with an odd beat count,
  when the next beat is offered,
- for two cycles at each fragment boundary while four TX blocks are open, so
  that the tag of the waiting fragment is registered and classified before
  its first beat is accepted. These two cycles are left out when the
  ``tlast`` beat of the fragment that ended had flag 28 set.

Flag 28 on a ``tlast`` beat tells the block that the next fragment on
``tx_in`` has an index other than 0. That fragment cannot open a block, so it
needs no classification before its first beat is accepted, and four
interleaved blocks of 32-beat fragments pass at one beat per cycle. A data
fragment with index 0 that follows such a ``tlast`` beat is never coded,
whether four blocks are open or not, and whether or not its ID is open. It
goes out with rows 0 and flag 26 and is counted in TX_UNCODED. "Follows"
refers to the next fragment accepted on ``tx_in``. Flag 28 of a beat dropped
after a core reset is ignored, and after a core reset no flag 28 has been
seen.

Such a fragment opens no block, also when its ID is newer than H, and it
leaves H and the record of closed IDs unchanged (section 4.5). Later
fragments of its ID with an index other than 0 are then uncoded as
fragments of an unknown block, and an index 0 of that ID that is accepted
after a ``tlast`` beat without flag 28 opens the block. The first coded
fragment after a core reset sets H even when it is such a fragment.

4.3 Receive path
----------------

Each fragment on ``rx_in`` is classified on its first beat. The classes are
given in the following table.

=========  ======================================================================  =====================
Class      Condition                                                               Action
=========  ======================================================================  =====================
new        ID newer than every ID seen, or in the history window and never opened  opens a block, folded
open       ID of an open block, fragment not yet received                          folded
duplicate  ID of an open block, fragment already received                          not folded
late       ID of a closed block in the history window, or older than the window    not folded
=========  ======================================================================  =====================

Data fragments are forwarded on ``rx_out`` in every class, within 4 cycles
counted over cycles with ``rx_out_tready`` high. Bits 25:0 of the tag are
unchanged, flags 27:26 hold the class and flag 29 marks the first beat.
Parity fragments are consumed and never forwarded. Uncoded fragments are
forwarded with flag 28 set and class 0.

A data fragment whose index is not below the block's k, after a parity
fragment lowered it, is classed late.

An open RX block records its ID, k, h, the received data and parity
fragments, its longest fragment in beats, its table copy and a timer. The
table copy is flag 30 of the fragment that opened the block, which the
sending end sets to the TX copy that coded the block (section 5.3). The block
folds and solves with that RX copy from open to close. The sender gives every
fragment of a block the same flag 30; a block whose fragments disagree is
rebuilt with the copy of its opening fragment, and the result is not
specified. A parity fragment's count lowers k when it is smaller, because
the sender coded only that many fragments. For data fragment j the block adds ``d`` into S1 and
``c_j * d`` into S2. P is added into S1 and Q into S2.

An RX block closes on the first of the following events:

- all k data fragments have arrived (complete, nothing to rebuild). The
  block closes when the first beat of its last missing data fragment is
  accepted, so a timer that expires while that fragment arrives does not
  close it,
- its timer expires (timeout),
- a new block needs a context while four are open, which closes one of them
  (eviction).

The evicted block is the oldest open block that misses no more data
fragments than it has received parity rows, so that it can be solved now.
When no open block can, it is the oldest that has received all its parity
rows, then the oldest that has received P or Q, and otherwise the oldest
open block. Fragments are sprayed over many paths, so a block's data can
arrive after its parity. When every open block still waits for data or
parity, more blocks are in flight than the four contexts serve: the evicted
block is counted as unrecoverable, none of its missing fragments is
rebuilt, and its later fragments are classed late.

On a timeout or an eviction the missing data fragments are rebuilt when the
following holds, and the block is counted as unrecoverable otherwise:

- one missing fragment x, with P received, or with Q received and
  ``c_x != 0``,
- two missing fragments x and y, with P and Q received, ``c_x`` and ``c_y``
  not zero, and ``c_x != c_y``.

Blocks waiting for the solver are decoded oldest opened first, and the
rebuilt fragments of a block leave on ``rx_rebuild`` in ascending index
order. Each has
as many beats as the block's longest fragment, ``tkeep`` all ones, and a tag
with the block ID, its index, k as count, h as rows and flag 29 on the first
beat, all other flags 0. With
``REBUILD_LANES`` at 16, as built, a rebuilt fragment of 32 beats takes 64
cycles, and 32 cycles at 32 lanes.

A rebuild pass starts only at a fragment boundary of ``rx_in``. ``rx_in_tready``
is low from its start until its last rebuilt beat has been read from the
banks. ``rx_in_tready`` is also low for one cycle after the last beat of a
fragment with an odd beat count, as on TX. It is low as well in the cycle
after the first beat of a coded fragment whose ID holds no context (a new
block, or a late fragment of a freed block) when no context is free.

When a new block finds all four contexts open, its first beat is accepted and
forwarded at once, ``rx_in_tready`` then stays low while the evicted block is
closed, decoded and rebuilt, and the accepted beat is folded into the freed
context afterwards. When every context is taken but one of them holds a
closed block that is still decoding, nothing is evicted. The new block's
first beat is then accepted and held until that decode frees its context.

The stall that one decode causes depends on how it starts. With
``REBUILD_LANES`` at 16, a block with m missing fragments (1 or 2) whose
longest fragment has L beats holds ``rx_in_tready`` low for the number of
consecutive cycles given in the following table, when ``rx_rebuild_tready``
stays high. The reads of a pass take 2L cycles, and the rest is the hand-over
of the banks, the solver and the held beat.

==================================================  ==============  =============  =============
Start of the decode                                 Cycles low      L 32, m 1      L 32, m 2
==================================================  ==============  =============  =============
timeout, the fragment before the stall not folded   2Lm + 4         68             132
timeout, the fragment before the stall folded       2Lm + 6         70             134
eviction, from the cycle after the held first beat  2Lm + 13        77             141
==================================================  ==============  =============  =============

With L = 1 and m = 2 each figure is one cycle more.

The table holds when the MAC offers a beat in every cycle, which is the case
that sizes its buffer. A timeout stall then begins in the cycle after the
``tlast`` beat of the fragment in progress when the solver has finished.
Decodes are taken one at a time, and between two of them ``rx_in`` accepts
at least the beat that was waiting, and the rest of its fragment when the
next decode finds the input in mid-fragment.

A burst of four blocks that each miss two 32-beat data fragments and close
one after the other by eviction, as four new blocks arrive, holds
``rx_in_tready`` low for 4 x 141 = 564 cycles, and at most the rest of the new
fragments is accepted in between. Starting from an empty buffer, a MAC that
delivers one beat per cycle and cannot pause holds such a burst in 565 beats
in front of ``rx_in``, the beat presented on the port included. Each further
block with two losses that is decoded before the buffer has drained adds
about 64 beats, so no fixed buffer covers every loss pattern. The MAC sizes
its buffer for the longest loss burst that it must carry without dropping. Each cycle in
which ``rx_rebuild_tready`` is low during a pass adds at most one cycle to the
stall, and at most one beat to this buffer. The buffer drains at the spare rate of
the link, about 7.7 beats per block of 320 beats without loss (section 10.7
of the specification).

The long-run rate under loss is given in the following table for blocks of
k 8 and h 2 with 32-beat fragments, when each fragment is lost independently
with probability p and every decode starts by eviction (the default
RX_TIMEOUT, with blocks sprayed over four contexts). The link delivers a
block in 327.7 cycles at 250 Gb/s. The RX cycles count one cycle per
accepted beat and the stalls of the table above, and take every block with
one or two missing data fragments as rebuilt, which makes them an upper
bound.

=======  ===================  ======================  ==================
p        RX cycles per block  Accepted beats per      Spare cycles per
                              cycle while loaded      block of the link
=======  ===================  ======================  ==================
0.1%     320.3                0.998                   7.4
1%       322.9                0.981                   4.8
2%       325.7                0.963                   2.0
2.75%    327.7                0.950                   0.0
5%       332.8                0.913                   -5.2
=======  ===================  ======================  ==================

The RX path keeps pace with the link up to a loss rate of about 2.75%. Above
it the MAC buffer grows without limit. A timeout decode costs 9 or 7 cycles
less than an eviction, which raises that limit slightly.

4.4 Timers
----------

Each open block has a timer that counts ``core_clk`` cycles from the cycle
the block opened. It expires when it reaches or has passed the value of
TX_TIMEOUT or RX_TIMEOUT, so a timeout written below a running timer expires
the block at once. A value of 0 disables timeouts. A new TX_TIMEOUT or
RX_TIMEOUT applies to every open block within three ``core_clk`` cycles of the
edge at which ``axil_bvalid`` of its write rises. A block opens in the cycle in
which its first beat is accepted. This holds also for an RX first beat that
is held while an evicted block is decoded (section 4.3), so the cycles of
the hold count towards the new block's timeout.

A TX block expires in the cycle that comes TX_TIMEOUT cycles after the one
in which the first beat of its index 0 was accepted, in every context. Its
parity then leaves with a fixed delay when the TX path is quiet, that is
when no other parity is queued or being sent, ``tx_out`` holds no data beat
still to be sent, and ``tx_in`` accepted no beat in the expiry cycle or in
the eight cycles before it. The first beat of P is then offered on
``tx_out`` (``tx_out_tvalid`` high) in the third cycle after the expiry
cycle, TX_TIMEOUT + 3 cycles after that acceptance, and is held until
``tx_out_tready`` takes it. Otherwise the parity waits behind the beats and
parity fragments that are ahead of it.

A block that the TX timer closes is rebuilt at the receiving end when its
parity arrives before the RX block expires. Let D be the number of cycles by
which the first beat of P is accepted on ``rx_in`` later than TX_TIMEOUT + 3
cycles after the block's index 0 was accepted there. D is at most 0 when the
TX path is quiet and the link delays parity no more than data, because index
0 spends at least 3 cycles in the TX path. Both parity rows of up to 32 beats
then arrive in time when RX_TIMEOUT of the receiving end is at least
TX_TIMEOUT of the sending end plus 67 + D. Software that writes either
timeout keeps this relation, with D the largest extra delay of parity that the
link, the MAC buffer and the traffic on ``tx_out`` can cause, and writes 0 to
RX_TIMEOUT when the sending end's TX_TIMEOUT is 0. The reset values, 0x1000
for TX_TIMEOUT and 0x1200 for RX_TIMEOUT, allow D up to 445 cycles.

4.5 History window
------------------

Each direction keeps the highest block ID opened since the last core reset
(H) and a record of which IDs from ``H - 63`` to ``H`` have been closed. The
first coded fragment after a core reset sets H, whether or not it opens a
block. After that H moves only when a block opens with an ID newer than H,
and it then takes that ID. A fragment that opens no block, such as a TX
fragment of an unknown ID with an index other than 0 or an index 0 after
flag 28 (section 4.2), leaves H where it is. An ID older than ``H - 63`` is
late, and so is an ID exactly 32768 from H. The fragments of an open block
stay open on RX and coded on TX whatever H has become.

4.6 Host-write bus
------------------

``host_out_valid`` repeats ``host_in_valid`` exactly two ``core_clk`` cycles
later, and in every cycle with ``host_out_valid`` high, ``host_out_data`` and
``host_out_strb`` repeat the inputs of two cycles before. While
``host_out_valid`` is low they hold their last values. The bus has no flow
control.

5. Registers
============

5.1 Access
----------

The AXI4-Lite slave runs on ``cfg_clk``. It takes one write and one read at a
time. The write address and data may come in either order. Every register is
32 bits wide at a word address. Write strobes select the bytes written.

The responses are given in the following table.

===========================================================  ========  ==========
Access                                                       Response  Read data
===========================================================  ========  ==========
mapped register                                              OKAY      value
write to a read-only register                                OKAY      (ignored)
write to the shadow table of a busy direction, or to         SLVERR
CONTROL with the commit bit of a busy direction set
core-domain register (0x100 and above) while core in reset   SLVERR    0
unmapped or unaligned address, also during a core reset      DECERR    0
===========================================================  ========  ==========

A write answered with SLVERR changes no register. A CONTROL write that sets
the commit bits of both directions while one of them is busy therefore
commits neither. Busy is defined in section 5.3.

5.2 Register map
----------------

The registers are listed in the following table. RW registers return the
value written, and the WO register CONTROL reads 0. All cfg-domain
registers return to the reset value on a cfg reset. Core-domain counters
are 32 bits, wrap around, and clear on a core reset.

======  ========================  =======  ==================  ==========================================================================================================================
Offset  Name                      Type     Reset               Contents
======  ========================  =======  ==================  ==========================================================================================================================
0x000   ID                        RO       0x46454301          block identifier and version
0x004   CAPABILITY                RO       see text            [7:0] REBUILD_LANES, [11:8] TX contexts (4), [15:12] RX contexts (4), [19:16] data fragments (14), [21:20] parity rows (2)
0x008   CONTROL                   WO       0x0                 [0] TX_COMMIT, [1] RX_COMMIT, write 1 to commit; [2] RX_COPY, the RX copy that an RX commit of the same write loads
0x00C   STATUS                    RO       0x0                 [0] TX busy, [1] RX busy, [2] core domain in reset, [4] TX current copy, [5] RX copy last loaded
0x010   TX_TIMEOUT                RW       0x1000              [15:0] TX block timeout in core_clk cycles, 0 disables, bits 31:16 read 0 and ignore writes
0x014   RX_TIMEOUT                RW       0x1200              [15:0] RX block timeout in core_clk cycles, 0 disables, bits 31:16 read 0 and ignore writes
0x020   TX_COEF_SHADOW0..3        RW       see 5.3             TX coefficients, byte b of word w is c_(4w+b)
0x030   RX_COEF_SHADOW0..3        RW       see 5.3             RX coefficients, same layout
0x040   TX_COEF_COMMITTED0..3 RO  see 5.3  TX committed table
0x050   RX_COEF_COMMITTED0..3 RO  see 5.3  RX committed table
0x100   TX_DATA_CODED             RO       0                   data fragments folded into TX parity
0x104   TX_PARITY_SENT            RO       0                   parity fragments sent
0x108   TX_CLOSED_FILLED          RO       0                   TX blocks closed when filled
0x10C   TX_CLOSED_TIMEOUT         RO       0                   TX blocks closed by timeout
0x110   TX_CLOSED_EVICTED         RO       0                   TX blocks closed by eviction
0x114   TX_UNCODED                RO       0                   data fragments forwarded with flag 26
0x118   TX_RESET_DROPPED          RO       0                   tx_in beats dropped after a core reset
0x140   RX_DATA_FOLDED            RO       0                   data fragments folded
0x144   RX_PARITY_FOLDED          RO       0                   parity fragments folded
0x148   RX_DUPLICATE              RO       0                   fragments classed duplicate
0x14C   RX_LATE                   RO       0                   fragments classed late
0x150   RX_CLOSED_COMPLETE        RO       0                   RX blocks closed complete
0x154   RX_CLOSED_TIMEOUT         RO       0                   RX blocks closed by timeout
0x158   RX_CLOSED_EVICTED         RO       0                   RX blocks closed by eviction
0x15C   RX_REBUILT                RO       0                   fragments rebuilt
0x160   RX_UNRECOVERABLE          RO       0                   blocks that could not be rebuilt
0x164   RX_RESET_DROPPED          RO       0                   rx_in beats dropped after a core reset
======  ========================  =======  ==================  ==========================================================================================================================

Bytes 2 and 3 of word 3 of each coefficient table read 0 and ignore writes.
A counter that is counted by both a close and a fragment event in one cycle
counts both. Each counter counts its event no earlier than the event and no
later than 16 ``core_clk`` cycles after the end of the beat or fragment that
it counts, of the block's parity readout (TX closes and TX_PARITY_SENT) or of
the block's decode (RX closes, RX_REBUILT and RX_UNRECOVERABLE).

5.3 Coefficient tables
----------------------

Each direction has a shadow table and a committed table in the cfg domain,
and two core copies (0 and 1). Software writes the shadow table, then writes
1 to the direction's commit bit in CONTROL. The commit copies the shadow
table into the committed table in one cycle and sets the direction's busy
bit in STATUS. The core domain then loads the committed table into one core
copy, the target, and clears the busy bit. The load waits while a block that
is open in that direction uses the target copy, so no block is ever coded or
solved with a mix of two tables. While a direction is busy, its shadow table
and its commit bit refuse writes with SLVERR (section 5.1).

On TX the target is the copy that is not current. The load makes it the
current copy, which STATUS bit 4 shows. Every TX block uses the current copy
of the cycle in which it opened, and each coded fragment of the block on
``tx_out``, data and parity, carries that copy in flag 30.

On RX the target is the copy given by CONTROL bit 2 in the commit write, and
STATUS bit 5 shows the copy that the last RX load wrote. Each RX block uses
the copy named by flag 30 of the fragment that opened it. A link therefore
changes its table in the following order:

1. The receiving end writes the new table into its RX shadow table and
   commits it with RX_COPY set to t, the copy that the sending end will load
   next (the copy that is not current on its TX side). This step begins only
   when every block that the sending end coded with copy t has reached the
   receiving end. That is at least TX_TIMEOUT cycles (not 0 during a change)
   after the sending end's TX busy bit read 0 at the end of the previous
   change, plus the time that its queued parity takes to leave and the
   longest delay of the link and the MAC buffer.
2. The receiving end waits until its RX busy bit reads 0. RX blocks that
   still use copy t, from the last time the sender used it, close first.
3. The sending end writes the same table into its TX shadow table and
   commits it. Its TX copy t becomes current, and its later blocks arrive
   with flag 30 set to t.

Busy reads 1 from the cfg_clk cycle that begins at the edge at which
``axil_bvalid`` of the commit write rises. It stays 1 for at least that
cycle, and until the load has taken place. It reads 0 from the first
``cfg_clk`` edge after both the load and the end of that first busy cycle. Whether a write is refused is
decided on the same busy state as a STATUS read, so a write is answered
SLVERR exactly when a read of STATUS whose ``axil_rvalid`` rose at the same
edge as the write's ``axil_bvalid`` would return busy. Section 7.3 gives the
cycle of the load.

The default coefficient of entry j is ``alpha^j`` with ``alpha = 0x02``:
0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1D, 0x3A, 0x74, 0xE8,
0xCD, 0x87. The CAPABILITY value with 16 rebuild lanes, as built, is 0x002E4410.

6. Resets
=========

The two resets are independent. Each is asserted asynchronously and released
synchronously to its own clock.

A core reset alone does the following:

- ``tx_in_tready`` and ``rx_in_tready`` are low, and ``tx_out_tvalid``,
  ``rx_out_tvalid``, ``rx_rebuild_tvalid`` and ``host_out_valid`` are low,
  from the assertion until the release,
- ``tx_out_tlast``, ``rx_out_tlast`` and ``rx_rebuild_tlast`` are 0 from the
  first ``core_clk`` edge after the assertion until the first beat after the
  release,
- every open block, queued parity and rebuild, and every beat in flight is
  dropped, and the counters clear,
- the core copies of each table, the TX current copy (STATUS bit 4) and the
  RX copy last loaded (STATUS bit 5) are kept, because the far end of a link
  relies on them. No block uses a copy during the reset, so a pending load
  takes place by the second ``core_clk`` edge after the assertion, and a
  commit written during the reset loads as section 7.3 gives for a free
  target. Busy then reads 0 and the target copy holds the committed table,
- after the release, each stream input drops beats until the first beat with
  flag 29 set, because the neighbors were not reset and may be in
  mid-fragment. ``tready`` stays high during the drop, so the dropped beats
  move one per cycle, and each one is counted in TX_RESET_DROPPED or
  RX_RESET_DROPPED. The beat with flag 29 is accepted as the first beat of a
  fragment. The TX path then codes only blocks that it sees from index 0,
  and the RX path folds only fragments that it sees whole,
- the registers, the shadow and committed tables and the timeouts keep their
  values,
- a fragment that was in progress on ``tx_out``, ``rx_out`` or ``rx_rebuild``
  ends without ``tlast``. Its receiver discards it when the first beat of the
  next fragment arrives with flag 29 (section 3.2).

The drop after the release also applies to the first release after
power-up.

A cfg reset alone does the following:

- ``axil_awready``, ``axil_wready`` and ``axil_arready`` are low and no
  response is given, from the assertion until the release. An access in
  progress at the assertion is dropped without a response,
- every cfg-domain register, the shadow tables and the committed tables
  return to their reset values, including the timeouts,
- the core copies, the TX current copy and the RX copy last loaded are kept,
  so open and later blocks use the last committed tables until software
  commits again. A commit whose load is still pending is dropped, and both
  busy bits read 0 after the release.

While both domains are in reset at once, both core copies of each table are
loaded from the committed table, which then holds the default, TX copy 0
becomes current, STATUS bit 5 reads 0 and no load is pending. This is the
state after power-up, for which both resets are asserted together.

Each domain sees the other's reset through a flop of its own clock. A cfg
reset takes effect in the core domain at the second ``core_clk`` edge after
its assertion. A load can still take place at the first edge, with the
committed table of before the reset, and none takes place after it until the
cfg reset has ended. A core reset takes effect in the cfg domain at the
second ``cfg_clk`` edge after its assertion. A response registered at that
edge or later, up to and including the first ``cfg_clk`` edge after the core
reset has ended, answers SLVERR for a core-domain register, and STATUS bit 2
reads 1 in it.

Each reset ends inside the block on the second rising edge of its clock
after the pin rises, when its synchronizer releases. The ready signals of
that domain are high from that edge on, so the first access or beat is taken
at the third rising edge after the pin rises. The host bus has no ready, so the NIC must
not write on it before the core reset has ended (STATUS bit 2 reads 0).

7. Ordering and contention
==========================

7.1 Bank access
---------------

Each direction has an even and an odd bank. A beat is read in one cycle and
written back in the next, and consecutive beats use alternate banks. The one
idle input cycle after a fragment with an odd beat count keeps a read and a
write from meeting on one bank, so folds never collide. TX parity readout
starts after the last fold of the block has been written, and the first
folds of the next fragment after ``tx_in_tready`` rises again are placed so
that they never meet a parity read on one bank. An RX rebuild pass starts only at a fragment boundary
after the fold of the last accepted beat has been written, and ``rx_in``
stays stalled until its reads end, so a rebuild always reads the complete
syndromes and a fold never meets a rebuild read.

7.2 Tracker classification
--------------------------

A fragment is classified with the tracker state of the cycle in which its
first beat is accepted. A timer that expires in that cycle closes the block
first, so the fragment is classed late on RX and goes out uncoded on TX.
Fragments are classified one at a time in the order they are accepted, so a
fragment that opens a block makes the next fragment of that ID open, not
new. A fragment that arrives complete before a duplicate of itself is folded
once and the duplicate is not folded.

7.3 Commit against open blocks
------------------------------

When the target copy is free, the load takes place at the ``core_clk`` edge
that follows the edge at which ``axil_bvalid`` of the commit write rises. A
TX block whose first beat is accepted at or before that edge uses the
previous current copy, and a block whose first beat is accepted later uses
the new one. Flag 30 of its fragments on ``tx_out`` shows which.

When a block uses the target copy, the load takes place in the first
``core_clk`` cycle in which no block uses it any more. A TX block uses its
copy from the cycle after its first beat is accepted until it closes. An RX
block uses its copy from the cycle after its first beat is accepted until
its context is freed, which is at once when it closes complete, and otherwise
when its decode ends (its last rebuilt beat read from the banks, or the
block counted as unrecoverable). An RX first beat with a coded tag and flag
30 naming the target also holds the load back in the cycle in which it is
classified, the cycle after its acceptance. A block therefore never sees its
copy change while it uses it. When only a TX block that a new block evicts
uses the target, whether the load takes place before or after the new
block's first beat is free, and flag 30 shows which copy the new block uses.

While the load waits, the direction stays busy, and writes to its shadow
table and commit bit are refused with SLVERR and change nothing. Software
reads STATUS until busy is 0 before it writes the shadow table again.

7.4 Registers during resets
---------------------------

During a cfg reset no access completes. During a core reset the cfg-domain
registers are served normally, and the core-domain registers respond with
SLVERR. A read and a write of the same register accepted in one cycle return
the value from before the write.
