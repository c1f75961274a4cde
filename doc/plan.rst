.. ==========================================================================
.. plan.rst : murrelet-pa specification and implementation plan
.. ==========================================================================

==========================
murrelet-pa specification
==========================

1 Design
========

murrelet-pa is a bit-serial SIMD array of 512 processing elements (PEs) that
computes exact two's-complement dot products of one- to eight-bit operands.
It runs from one core clock, ``core_clk``, at 1.0667 GHz (937.5 ps), which is
the LPDDR5-6400 data rate divided by six. It is implemented in ASAP7 and timed
at SS, 0.63 V, 100 C with 5% on-chip variation, and at FF for hold.

The design has two levels. The partition ``pa_tile`` holds 64 PEs, a register
file of ``RF_ROWS`` rows of 64 bits, a reduction tree and a 24-bit accumulator.
It is hardened once and placed eight times. The top ``murrelet_pa`` holds the
sequencer, the instruction SRAM, eight buffer SRAMs with their feeders, the
final adder, a 128-bit load stream, a 128-bit store stream and an AHB-Lite
slave in the fabric clock domain.

A program of 64-bit instruction words is loaded into the instruction SRAM and
issued to all eight tiles in lockstep, one word per cycle. A compute word
carries PE, register-file, reduction and feeder fields side by side, so row
moves overlap arithmetic. Nothing stalls after issue: the sequencer holds a
word at issue until every resource that it needs is free.

The main figures are listed below.

=================================  ===============================
Item                               Value
=================================  ===============================
PEs                                512, in 8 tiles of 64
Register file                      ``RF_ROWS`` x 64 bits per tile
``RF_ROWS``                        32 (accepted range 32 to 48)
Operand precision                  1 to 8 bits, two's complement
Tile accumulator                   24 bits
Final sum                          27 bits, exact
Instruction SRAM                   256 words of 64 bits
Buffer SRAMs                       8, one per tile, 256 rows of 64 bits
INT8 dot product, 64 terms         64 issue cycles per tile
Load and store streams             128 bits, valid/ready
Configuration                      AHB-Lite slave, 32 bits
=================================  ===============================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed below.

==============  =========  ===============================================
Clock           Period     Use
==============  =========  ===============================================
``core_clk``    937.5 ps   tiles, sequencer, feeders, SRAMs, streams
``fabric_clk``  2.5 ns     AHB-Lite slave and its registers
==============  =========  ===============================================

The two clocks are asynchronous. Setup uncertainty is 28 ps on ``core_clk``
and 75 ps on ``fabric_clk``; hold uncertainty is 8 ps and 10 ps. In the scan
shift mode (``shift``) both clocks run at 10 ns with ``scan_en`` high.

2.2 Resets
----------

Every flip-flop has a synchronous reset or none, because ASAP7 has no scan
flip-flop with an asynchronous reset. The register file and the SRAM
contents keep their values through every reset. The core's configuration
copies (``START_PC``, ``LD_DEST``, ``PROG_ADDR``, ``RING``) keep theirs
through either reset alone and return to 0 when both resets are low at once
for at least 30 ns. After a core reset the program pointer returns to the
core's ``PROG_ADDR`` copy.

``core_rst_n`` is asynchronous and active low. It enters a two-stage
synchronizer on ``core_clk`` and then a registered tree of three stages to
the tiles and top units, so the core logic enters and leaves reset five
``core_clk`` edges after the pin. ``core_rst_n`` must stay low for at least
32 ``core_clk`` cycles and at least 12 ``fabric_clk`` cycles (30 ns), with
both clocks running. That length covers the synchronizer, the tree, the
12-edge pipeline and the fabric side's view of the reset.

``fabric_rst_n`` is the AHB-Lite HRESETn. It is released on a ``fabric_clk``
edge and resets the AHB slave directly. A copy is synchronized into the core
domain for the crossings only. It must stay low for at least 12
``fabric_clk`` cycles (30 ns), with both clocks running.

The table gives the effect of each reset alone.

======================  ======================================================
Reset                   Effect
======================  ======================================================
``core_rst_n`` alone    Sequencer idle, pipeline and tiles' PE state cleared
                        (carry 0, mask 1, multiplier bit 0), accumulators and
                        snapshots 0, load skid buffer, stream write buffer,
                        ring state and store FIFO emptied. ``ld_ready`` and
                        ``st_valid`` are low from the first edge of reset
                        until three edges after it ends. Sticky errors are
                        cleared. The AHB slave stays up: reads return OKAY,
                        a core-bound write ends with ERROR, and ``BUSY``
                        clears when the fabric side sees the reset.
``fabric_rst_n`` alone  AHB registers, the busy pending bit and ``irq`` are
                        cleared, and ``ahb_hreadyout`` is high. The core is
                        not disturbed: a running program continues, and the
                        core's configuration copies keep their values while
                        the fabric's read-back copies return to reset values.
Both                    Both of the above.
======================  ======================================================

No port accepts a transfer while the logic behind it is in reset: the load
stream holds ``ld_ready`` low, the store stream holds ``st_valid`` low, and
the AHB slave takes no transfer during ``fabric_rst_n``.

2.3 Modes
---------

=========  ============================================================
Mode       Conditions
=========  ============================================================
``func``   ``scan_en`` = 0, both clocks at their functional periods
``shift``  ``scan_en`` = 1, both clocks at 10 ns
=========  ============================================================

3 Instruction word
==================

The word map is frozen. The reference model and the RTL decode it from the
same tables, given here. Bit 63 selects a compute word (0) or a control
word (1). Bits that a word does not use must be 0 and are ignored.

3.1 Compute word
----------------

The fields of a compute word are listed below.

=======  =============  =======================================================
Bits     Field          Meaning
=======  =============  =======================================================
5:0      ``row_a``      register-file row of operand a
11:6     ``row_b``      register-file row of operand b
17:12    ``row_d``      register-file row written through port D
18       ``d_en``       port D write enable
20:19    ``d_sel``      port D data: 0 result, 1 west neighbour's a,
                        2 east neighbour's a, 3 result
21       ``mask_use``   PEs with mask 0 keep their port D bit and carry
24:22    ``alu``        PE operation, table 3.3
26:25    ``cin``        carry in: 0 carry register, 1 zero, 2 one,
                        3 carry register
28:27    ``state``      0 none, 1 mask from result, 2 multiplier bit from a,
                        3 mask set to 1
34:29    ``row_w``      register-file row written through port W
35       ``w_en``       row load: buffer SRAM row at the load counter to
                        port W, then load counter + 1
41:36    ``row_r``      register-file row read through port R
43:42    ``r_dest``     0 none, 1 row store to the buffer SRAM at the store
                        counter, then store counter + 1, 2 row store to the
                        store stream, 3 none
44       ``red_en``     add the PE result count to the accumulator
45       ``red_shift``  shift the accumulator left by one first
46       ``red_sub``    subtract the count instead
47       ``red_end``    end of sum
53:48    ``repeat``     issue the word ``repeat`` + 1 times
55:54    ``step_a``     ``row_a`` step per issue: 0 none, 1 +1, 2 -1, 3 none
57:56    ``step_b``     ``row_b`` step per issue, coded as ``step_a``
59:58    ``step_d``     ``row_d`` step per issue, coded as ``step_a``
62:60    reserved       0
63       ``kind``       0
=======  =============  =======================================================

3.2 Rows, repeat and bases
--------------------------

For issue k of a word (k = 0 to ``repeat``), the rows used are

* row A = ``row_a`` + k x step_a + ``cbase`` (mod 64), and row B, row D alike,
* row R = ``row_r`` + k + ``cbase`` (mod 64),
* row W = ``row_w`` + k + ``lbase`` (mod 64),

where ``cbase`` and ``lbase`` are the compute and load base registers of the
sequencer. Ports W and R act on every issue of a repeat. ``red_shift`` acts
on the first issue only and ``red_end`` on the last issue only. Every other
field acts on every issue.

A row at or above ``RF_ROWS`` reads as 0, and a write to it is dropped.

3.3 PE operations
-----------------

Each PE i reads a = RF[row A][i] and b = RF[row B][i] and holds a carry C,
a mask M and a multiplier bit Q. The carry in c is selected by ``cin``.
The result s and the carry out are given below.

=====  =========  ==================  ===========================
Code   Name       Result s            Carry out
=====  =========  ==================  ===========================
0      ``ADD``    a ^ b ^ c           maj(a, b, c)
1      ``SUB``    a ^ ~b ^ c          maj(a, ~b, c)
2      ``AND``    a & b               unchanged
3      ``OR``     a | b               unchanged
4      ``XOR``    a ^ b               unchanged
5      ``PASS``   a                   unchanged
6      ``ADDQ``   a ^ (b & Q) ^ c     maj(a, b & Q, c)
7      ``NOT``    ~a                  unchanged
=====  =========  ==================  ===========================

A subtraction a - b over several rows starts with ``cin`` = 2 (carry one)
and continues with ``cin`` = 0. A PE is enabled when ``mask_use`` is 0 or
its M is 1. An enabled PE loads its carry out into C for codes 0, 1 and 6.
``state`` acts on every PE, enabled or not: code 1 loads M with s, code 2
loads Q with a, code 3 sets M.

Port D writes, in an enabled PE and when ``d_en`` is 1, the value that
``d_sel`` selects: s, the west neighbour's a or the east neighbour's a. A
disabled PE keeps its bit.

3.4 Shift chain
---------------

The 512 PEs form one chain. PE i of tile t has the global index
g = 64 t + i. Its west neighbour is g - 1 and its east neighbour g + 1. The
west end (g = 0) and the east end (g = 511) read 0 from outside the array.

3.5 Control word
----------------

A control word has ``kind`` = 1 and an operation in bits 61:58. It takes one
issue cycle and does no PE, register-file or reduction work.

=====  =============  =================================================
Code   Name           Action
=====  =============  =================================================
0      ``NOP``        none
1      ``HALT``       stop issue; the run ends when the pipeline drains
2      ``SET_LD``     load counter = bits 7:0
3      ``SET_ST``     store counter = bits 7:0
4      ``SET_BASE``   ``cbase`` = bits 5:0, ``lbase`` = bits 13:8
5      ``LOOP``       if the loop counter is not 0: decrement it,
                      ``cbase`` ^= bits 21:16, ``lbase`` ^= bits 29:24,
                      and continue at address bits 7:0
6      ``SET_LOOP``   loop counter = bits 15:0
7      ``WAIT``       hold until the oldest unwaited ring slot is full,
                      then mark it waited and set the load counter to
                      its first row
8      ``RELEASE``    free the oldest waited ring slot
9-15   reserved       as ``NOP``
=====  =============  =================================================

A taken ``LOOP`` costs one extra cycle, because the word after it has
already been fetched. ``START`` clears ``cbase``, ``lbase``, the loop counter
and the load and store counters, and nothing else. ``RELEASE`` with no
waited slot does nothing. Bits 57:30 of a control word are reserved.

4 Sequencer
===========

4.1 Issue
---------

``START`` sets the program counter to ``START_PC`` and begins fetching. The
program counter wraps from 255 to 0. Each fetched word is issued ``repeat``
+ 1 times on consecutive cycles unless issue is held. A run ends with
``HALT``. The run's completion is signalled
(``BUSY`` falls and ``IRQ_STATUS.DONE`` is set) when the last issued word
has left the pipeline and its sum and row beats are in the store FIFO.

The sequencer holds a word at issue while any of the following holds:

* it loads a row (``w_en``) and a row store to a buffer SRAM issued in one of
  the three cycles before, because the store writes the SRAM at edge 5 and
  the load reads it at edge 2;
* the store FIFO's unreserved room is below what the word needs at this
  issue: 1 beat for ``red_end`` on its last issue, plus 4 beats for
  ``r_dest`` = 2;
* it is a ``WAIT`` and the oldest unwaited ring slot is not full.

A hold keeps the order of issue. A word never holds for a resource that an
earlier word frees later, so a program cannot deadlock the sequencer, but
for a ``WAIT`` on a slot that the load stream never fills.

4.2 Errors
----------

Ports D and W enabled for the same row in one issue is a program error.
Port W wins in every PE, and the sticky bit ``ERR_COLLIDE`` is set. A
load-stream beat bound for the instruction SRAM while a run is active is
discarded and sets ``ERR_PROG_DROP``. ``CTRL.CLEAR_ERRORS`` clears both.

5 Tile
======

5.1 Register file
-----------------

The register file holds ``RF_ROWS`` rows of 64 scan flip-flops. In each cycle
it serves reads through ports A, B and R and writes through ports D and W,
all in one pipeline stage. Reads see the value written by every earlier
word. Each row has one clock gate, enabled when port D or port W writes the
row; a masked PE keeps its bit through a hold multiplexer.

5.2 Reduction and accumulator
-----------------------------

A compressor tree of full adders counts the ones among the 64 PE results s
of a cycle, whether or not the PEs are masked, in two pipeline stages. The
tree follows the carry-save principle of *Arithmetic Circuits and Residue
Number Representation*, section on multi-operand addition: full adders
reduce three bits of one weight to a sum and a carry, layer by layer, and a
short carry-propagate adder forms the 7-bit count.

The accumulator A (24 bits, modulo 2^24) then computes

    A' = (``red_shift`` ? 2A : A) + (``red_en`` ? (``red_sub`` ? -n : n) : 0)

where n is the count. With ``red_end``, A' is copied to the snapshot
``acc_sum``, ``acc_valid`` is high for one cycle and A restarts from 0.
Otherwise A = A'.

5.3 Dot product
---------------

An INT8 dot product of 64 terms is the sum over bit pairs (j, k) of
+-2^(j+k) times the count of (w_j AND a_k), negative where exactly one of j
and k is 7. The program walks the diagonals j + k = 14 down to 0, with
``red_shift`` on the first word of each diagonal and steps +1 on row A and
-1 on row B. Diagonals 7 to 12 have end pairs of the other sign and are split
into three words. The product takes 27 words, 64 issue cycles, and no bubble.

The sustained program holds two operand sets of 16 rows (8 weight and 8
activation bit planes), one at rows 0 to 15 and one at rows 16 to 31. Each
loop pass computes on one set while its row loads fill the other, and
``LOOP`` toggles both bases with 16. A pass is 64 compute cycles plus
``WAIT``, ``RELEASE`` and ``LOOP`` (4 cycles), so 68 cycles per dot product
per tile against the required 80.

6 Feeders and buffer SRAMs
==========================

6.1 Port use
------------

Buffer SRAM t serves tile t. All eight tiles load and store in lockstep, so
all eight SRAMs are busy in the same cycles. An SRAM's single port serves, in
order of priority, row loads (read at edge 2), row stores (write at edge 5)
and stream writes. The sequencer's interlock in 4.1 keeps loads and stores
apart, so only stream writes ever wait.

6.2 Ring of slots
-----------------

The load stream writes a ring of slots of 16 rows, set by ``RING``: ``n``
slots starting at slot ``b`` (slot s covers SRAM rows 16 (b + s) to
16 (b + s) + 15, with b + s taken modulo 16). Rows outside the ring are
never written by the stream, so resident data such as reused weights stays
there until a row store changes it.

A slot is filled by 64 beats. Beat j of a slot writes ``ld_data[63:0]`` to
SRAM 2q and ``ld_data[127:64]`` to SRAM 2q + 1, at row r of the slot, with
q = j mod 4 and r = j div 4. Slots are filled, waited and released in ring
order. A slot is occupied from its first accepted beat until its release.
It is full when all 128 of its rows are written into the SRAMs. A beat that
would start a slot while all ``n`` slots are occupied is not accepted.

``RELEASE`` frees its slot three cycles after issue, so every row load
issued before it has read the SRAM. A slot is never released by a row load,
so a program may load the rows of a waited slot any number of times until
it releases it.

A ``RING`` write or ``CTRL.RING_RESET`` empties the ring: every slot is free
and the next beat starts slot 0. Beats already in the stream write buffer
are still written.

6.3 Stream write buffer
-----------------------

Accepted buffer beats wait in a buffer of two beats and are written in a
cycle in which the SRAM port is free. ``ld_ready`` is low while the buffer
is full.

7 Streams
=========

7.1 Load stream
---------------

A beat is accepted at a ``core_clk`` edge where ``ld_valid`` and
``ld_ready`` are high. ``LD_DEST`` at that edge selects its destination:
the ring (0) or the instruction SRAM (1). A beat for the instruction SRAM
writes ``ld_data[63:0]`` at the program pointer, which then advances by one
(modulo 256); ``ld_data[127:64]`` is ignored. Such a beat is accepted and
discarded while a run is active. A ``START`` is held while instruction beats
are taken, and every beat taken before the run begins is written.

7.2 Store stream
----------------

The store stream carries sums and rows from one FIFO of eight beats, in
issue order. A sum beat holds the final sum in bits 26:0 and its sign in bits
127:27. A row store to the stream gives four beats; beat q holds tile 2q's
row in bits 63:0 and tile 2q + 1's row in bits 127:64. When one word ends a
sum and stores rows to the stream, the sum beat precedes the row beats of its
last issue.

A beat leaves at an edge where ``st_valid`` and ``st_ready`` are high. The
room check of 4.1 reserves each beat at issue, so the FIFO never
overflows whatever ``st_ready`` does.

7.3 Final adder
---------------

The final sum is the exact sum of the eight tiles' 24-bit snapshots, each
sign-extended, in 27 bits. All tiles end a sum in the same cycle.

8 Pipeline
==========

The table gives the ``core_clk`` edge, counted from issue, at which each
register loads. Issue is edge 0, which loads the sequencer's issue
register.

=====  ===================================================================
Edge   Register
=====  ===================================================================
0      issue register in ``pa_seq`` (rows already stepped and based)
1      broadcast register of each column zone, which also drives its
       buffer SRAMs' address
2      tile input register; the buffer SRAM samples a row-load address
3      tile decode register with one-hot row selects, one copy for each
       group of 16 PEs; ``fd_wdata`` register fed by SRAM ``rd_out``
4      register-file write through ports D and W; PE state; port R data
       register at the tile output; PE result register for the tree
5      first reduction stage; buffer SRAM write of a row store; row beats
       of a stream store captured
6      second reduction stage (the count)
7      accumulator and snapshot; ``acc_valid``
8      tile sums captured in the band
9, 10  final adder stages
11     sum beat written into the store FIFO
=====  ===================================================================

An instruction reaches the register-file write in every tile at edge 4,
within the required five. A stage added later on any zone is added to every
zone and to the instruction path alike, so the tiles stay in lockstep.

9 Crossings
===========

Configuration crosses from fabric to core as command holding registers
qualified by a request toggle. The holding registers have no reset and load
only when a new request is made, so a fabric reset cannot change them while
the core captures them. The core answers each command with an acknowledge
toggle. A toggle is never changed to abort. While the receiving side is in
reset, or sees the other side in reset, and for three cycles after, its
last-seen copy of each toggle follows its synchronizer, so no edge is taken
across a reset.

An AHB write bound for the core is not posted: ``ahb_hreadyout`` stays low
until the acknowledge returns. It ends with ERROR if the synchronized core
reset is seen first, or if the core is in reset when it starts.

Status returns as levels through two-flop synchronizers (the sticky errors
and the core busy) or Gray-coded (the sum counter). The core's busy covers a
``START`` held in the core (section 7.1) and a run from its start until
three core edges after its done toggle. ``BUSY`` reads as a fabric pending
bit OR the synchronized core busy. The pending bit is set by an accepted
``START`` write. It is cleared by a fabric reset, when the fabric sees the
core reset, or by the done toggle, which the core sends once for each
accepted start. After a fabric reset ``BUSY`` therefore reads 1 while the
core holds a ``START``. A ``START`` written while ``BUSY`` reads 1 ends with
ERROR and is not sent, so the core never receives a start while it holds or
runs one.

Crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one core
period.

10 Test and clock gating
========================

Every flip-flop is a scan flip-flop. Clock gates are ASAP7 ``ICGx*`` cells
behind the wrapper ``cell_clock_gate``, with their SE pin on ``scan_en``.
Each tile has eight chains, each ending in a negative-level lockup latch
(``DLLx1``) ahead of ``scan_out``. Top chain c (0 to 7) runs through chain c
of tiles 0 to 3 across the channels and chain 8 + c through tiles 4 to 7;
the top's own flip-flops join these chains in the band. Lockup latches sit
where a chain changes clock.

The following table gives where each top chain enters and leaves. All scan
ports are on the west edge. The band's flip-flops are added at the tail of
each chain, between the last tile and its ``scan_out`` port, so that every
tile's ``scan_in`` stays connected as in the RTL.

=====  ===============================  ==================================
Chain  Enters                           Leaves
=====  ===============================  ==================================
c      ``scan_in[c]``, level with       ``scan_out[c]`` in the band,
       tile 0's pin                     after tile 3 and band stripe c
8 + c  ``scan_in[8 + c]`` in the band,  ``scan_out[8 + c]`` in the band,
       repeated to tile 4               after tile 7 and band stripe 8 + c
=====  ===============================  ==================================

Links into a tile's ``scan_in`` pins are timed in shift mode only. Inside
a tile each ``scan_in`` bit reaches only the SI pin of its chain's first
flip-flop, whose SE comes from ``scan_en``, so in func mode, with
``scan_en`` at 0, a value on ``scan_in`` reaches no register and no output;
the check ``make scan-in-loads`` shows this on the tile's final netlist in
every sign-off run. Setup at the SI pins of the top's own scan flip-flops
is likewise timed in shift mode only, on paths within one clock: each
takes SE from ``scan_en`` through buffers and an even number of
inverters, which ``make scan-enable`` shows on the top's final netlist. A
chain hop between the two clocks keeps the bound of its clock crossing.

11 Floorplan
============

The outline is a rectangle of about 3:2. The tiles sit in two rows of four
with a band between them that holds the nine SRAMs, the feeders, the
sequencer and the rest of the top. Streams enter on the west edge within the
band's span, and AHB-Lite and ``irq`` on the south edge at the channel
between tiles 1 and 2.

The bottom row holds tiles 0 to 3 from west to east in R0. The top row holds
tiles 4 to 7 from east to west in R180, so every tile's band side faces the
band and the shift chain is a snake. Links 0-1, 1-2, 2-3, 4-5, 5-6 and 6-7
cross a 10 um channel. Link 3-4 runs up the east end of the band through
top-level repeaters.

Column zone p (0 to 3) lies between bottom tile p and top tile 7 - p and
holds both tiles' buffer SRAMs and feeders. The 25 x 25 um keep-out of the
process and temperature monitor sits in the band east of centre, near the
line of the channel between tiles 2 and 3, with a placement blockage and a
signal-routing blockage on every layer. The instruction SRAM sits west of
the centre line with the sequencer beside it.

Inside a tile, PE columns run west to east with PE 0 at the west edge, and
register-file rows run across the tile. Feeder row pins ``fd_*[i]`` sit on
the band side above PE column i, the instruction and sum pins at the middle
of the band side, and the shift pins on the west and east edges near the
band side.

Tiles route signals on M1 to M6 with supply pins on M6. The top routes
signals on M1 to M7, and M8 and M9 carry a power mesh that reaches the
tiles' M6 pins through M7 straps.

The sizes below are derived from the first synthesis of each level (runs
rows-32..48, tile-place-1 and top-place-1). The tile core is sized from its
synthesized cell area (3,226 um2), the scan flip-flops (238 um2) and the taps
(33 um2), grown by 16% for clock tree, hold buffers and repair and divided by
the 52% utilization wanted after routing, which gives 7,801 um2. The die
width is four tiles, three channels and 6 um at each edge for the link 3-4
wires and the west pins, and the height is two thirds of the width.

=================  ============================================
Item               Value
=================  ============================================
Tile cells         25,000 after synthesis, 3,226 um2
Tile core          88.344 x 88.29 um, 43.2% placed
Tile die           90.504 x 90.45 um
Channels           10 um
Band               74 um tall
Die                404.0 x 269.3 um with the tile's own die;
                   387.6 x 258.4 um in run top-place-1, which
                   used a provisional tile of 86.4 um
Keep-out           277.6 to 302.6 um by 116.7 to 141.7 um in run
                   top-place-1
SRAM halo          2 um
=================  ============================================

11.1 Outline at RTL freeze
--------------------------

The RTL is frozen at the state that was routed in run tile-route-2. Later
RTL changes need a reason from a report, a review or a failing test. Four
such changes have been made:

* The pipeline checks of both levels arm only after eight cycles of reset,
  because gate-level runs from random starts fired them before reset.
  Synthesis drops these checks, so the netlists are unchanged.
* The store stream's output multiplexer takes each quarter of ``st_data``
  from its own copy of the read index. Sign-off of run top-eco-3 reported
  ``st_data`` 18.9 ps over its output budget, on paths where one index
  register drove all 128 bits through buffers of fanout 39 and 43. The
  copies count with the index, so the ports see no change.
* The load stream's skid registers are clocked whenever ``ld_ready`` is
  high, not only when a beat is taken. Their clock gate's enable then
  comes from registers, not from ``ld_valid`` through its 375 ps input
  budget. In run top-eco-3 that enable's setup slack limited how far the
  ECO stage could move the gate earlier, and the skid registers were
  clocked 69.2 ps from the other port registers against a limit of
  46.9 ps. Without a beat the skid is empty or emptied in that cycle, so
  what it loads is never read.
* The core's busy level covers a ``START`` held in the core. The top-level
  testbench's reset case holds a ``START`` behind a gapless stream of 150
  instruction beats, then gives a 12-cycle fabric reset, a ``STATUS`` read
  and a second ``START``. Without the change it read ``BUSY`` as 0, and the
  second ``START`` was answered OKAY and merged into the held run.

The outline is set by the routed tile. Its cells take 3,680 um2 after
routing, so a core of 7,077 um2 holds them at 52%. The core is 1,557 sites
by 312 rows (84.078 x 84.24 um, 51.96%), and the die adds 1.08 um on every
side for pin access. The top's width is four tile dies, three channels and
6 um at each edge, and its height is two thirds of the width, as derived by
the top's floorplan script from that tile. The outline is given below.

=================  ================================================
Item               Value
=================  ================================================
Tile core          84.078 x 84.24 um, 7,082.7 um2
Tile die           86.238 x 86.40 um, 7,451.0 um2
Die                386.952 x 257.968 um, 99,821.2 um2 (3:2)
Band               91.984 to 165.984 um, 74 um tall
Keep-out           277.118 to 302.118 um by 116.484 to 141.484 um
=================  ================================================

The routed tile of run tile-route-2 still has the first core (88.344 x
88.29 um, 47.2% routed), and the top of run top-route-1 its 404.016 x
269.344 um die. Both move to this outline in the next implementation run.

12 Timing budgets
=================

12.1 Register-file loop
-----------------------

The loop from register-file read through the PE and neighbour select to
write-back is one cycle. Its budget at SS with 5% derate is given below.

======================================================  ======
Step                                                    ps
======================================================  ======
clock to Q, scan flip-flop                              115
read multiplexer, 32 rows, with column wire             180
PE adder and neighbour select                           90
write data across the column and hold multiplexer       80
setup                                                   40
uncertainty and derate                                  55
total                                                   560
======================================================  ======

12.2 Tile ports
---------------

Tile port budgets count from the tile's clock pin, so the tile's own clock
insertion counts against its outputs and in favour of its inputs. A shift
across tiles replaces the adder with the tile boundary. The budgets of the
shift ports are given below. Each excludes the clock uncertainty, which the
link's budget counts once at the top, so the SDC gives the 28 ps of setup
and 8 ps of hold uncertainty back at these ports.

==============  ===============================  ===============================
Port            Setup side                       Hold side
==============  ===============================  ===============================
``sh_*_out``    leaves within 500 ps             holds for at least 180 ps
``sh_*_in``     setup time at most 150 ps        hold time at most 120 ps
==============  ===============================  ===============================

With 130 ps for link 3-4, 28 ps of uncertainty, 31.5 ps of late data derate
(5% of 630 ps) and 20 ps of derate on the clock paths that the two tiles do
not share, the longest link takes 859.5 ps and leaves 78 ps of the 937.5 ps
period. On the hold side, 60 ps separate the two figures. After the 8 ps of
hold uncertainty, 52 ps remain for the skew between neighbouring tiles'
clock pins and the derate on their unshared clock paths. The top's tree is
held to 30 ps of skew between any two tiles' clock pins at FF, which leaves
22 ps for that derate.

The split follows the tile's clock tree. Its insertion at SS is 248 to 271
ps late and 208 to 225 ps early, and 121 to 160 ps at FF (run tile-grt-1).
The register-to-``sh_west_out`` path then takes 211 ps after the clock
reaches the register, so the output leaves about 472 ps after the clock pin.
The input's own path is short, and its setup time at the pin is negative
before hold buffers. A hold floor of 180 ps at the output is met by the
early FF insertion with clock-to-Q and the read multiplexer (about 199 ps).
The first split, 450 ps out and 200 ps setup with no hold budget, assumed
an insertion of 150 ps and left the input's minimum delay at 0, which put
about 140 ps of hold buffers into the neighbour-select path.

Until the tree is built, the flow credits the inputs with 210 ps and charges
the outputs 270 ps, the early and late insertion at SS.

The other tile ports keep their budgets. The instruction inputs ``ins_*``
are launched by the zone broadcast registers at edge 1 and captured by the
tile input register at edge 2. They get an input delay of 450 ps from the
clock pin, which leaves the band's launch, a wire of up to 120 um and the
tile's input buffering. ``fd_wdata`` comes from SRAM ``rd_out``, which is
valid 218 ps after the SRAM's clock (240 ps with the 10% derate on its
typical-only view), and gets an input delay of 500 ps. ``fd_rdata``,
``acc_sum`` and ``acc_valid`` leave registers and get an output delay of
487.5 ps, so they leave within 422 ps of the clock pin after the
uncertainty.

13 Power grid
=============

The IR-drop limit of 3% is shared as 0.5% in the tile and 2.5% at the top.
Each rail is fed only at its bumps, on a pitch of at most 50 um per rail,
given to sign-off as pad areas on the M9 straps. Each SRAM is counted at
3 mW.

The bump plan gives each rail its own square lattice of 9 by 6 bumps at a
pitch of 44.891 um, and the two lattices are offset by half a pitch, so VDD
and VSS bumps alternate. A bump is a 16 um pad on the M9 straps of its rail.
Sign-off takes it as source points every 4 um along each strap under the
pad. The points are written by ``flow/murrelet_pa/bumps.py`` from the placed
top into ``signoff/murrelet_pa.bumps.toml``, which the top's sign-off
configuration includes.
