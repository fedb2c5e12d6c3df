Skarn-MLE interface
===================

Skarn-MLE computes equality tables and multilinear evaluations over
GF(2^128) for one sumcheck cluster. The block is seen by its neighbours
through three interfaces: a 64-bit valid/ready witness input from the
cluster scratchpad, a 1,024-bit valid/ready output to the sumcheck unit,
and a 16-bit configuration ring. This document gives everything that is
visible at the ports of ``skarn_mle`` and of its hardened partition
``skarn_tile``, and the outcome wherever two requests meet on one
resource. The arithmetic and the operations are defined in the plan
(doc/plan.rst).

Top-level ports
---------------

All core-domain ports are sampled and driven on the rising edge of
``core_clk``. Ring ports use ``ring_clk``. The two clocks are
asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - core_clk
     - 1
     - in
     -
     - core clock, 1.0 GHz
   * - ring_clk
     - 1
     - in
     -
     - ring clock, 200 MHz
   * - core_rst_n
     - 1
     - in
     - asynchronous
     - core-domain reset, active low
   * - ring_rst_n
     - 1
     - in
     - asynchronous
     - ring-domain reset, active low
   * - wit_valid
     - 1
     - in
     - core_clk
     - a witness beat is offered
   * - wit_data
     - 64
     - in
     - core_clk
     - witness beat
   * - wit_ready
     - 1
     - out
     - core_clk
     - the block takes the offered beat; driven from a register
   * - out_valid
     - 1
     - out
     - core_clk
     - an output beat is offered; driven from a register
   * - out_data
     - 1024
     - out
     - core_clk
     - output beat; driven from a register
   * - out_ready
     - 1
     - in
     - core_clk
     - the sink takes the offered beat. Once it is high again after a
       stall, out_valid stays high until the waiting beats have left
   * - ring_in
     - 16
     - in
     - ring_clk
     - ring flit from the previous unit or the host
   * - ring_out
     - 16
     - out
     - ring_clk
     - ring flit to the next unit or the host; driven from a register
   * - scan_en
     - 1
     - in
     - both
     - scan shift enable, low in functional mode
   * - scan_in
     - 39
     - in
     - see below
     - scan chain inputs
   * - scan_out
     - 39
     - out
     - see below
     - scan chain outputs

A beat is transferred on a rising edge at which both valid and ready are
high. On both interfaces the sender holds valid and data until the beat
is taken. The block never lowers out_valid or changes out_data while a
beat waits. A sink may wait for out_valid before it raises out_ready.
No combinational path runs from any input port to any output port.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
   * - 0 to 3
     - core_clk
     - the top's core-domain flops
   * - 4
     - ring_clk
     - the top's ring-domain flops
   * - 5 + 4t + c (t from 0 to 7, c from 0 to 3)
     - core_clk
     - core chain c of tile t
   * - 37
     - ring_clk
     - ring chains of tiles 0, 1, 2 and 3, in that order
   * - 38
     - ring_clk
     - ring chains of tiles 4, 5, 6 and 7, in that order

With scan_en high both clocks run at 100 MHz and every chain shifts one
bit a cycle. Synchronizer first stages and reset synchronizers are not
on any chain. In functional mode scan_en is low and scan_in is ignored.

Operations
----------

The block runs one operation at a time. The host writes the operation's
configuration and the tile coefficients over the ring, then writes
START. Tables are loaded by a table load operation before the operations
that read them.

.. list-table::
   :header-rows: 1

   * - operation
     - CONFIG.op
     - witness beats taken
     - output beats
   * - table load
     - 0
     - 2 x LOAD.count
     - none
   * - expansion
     - 1
     - none
     - 2^(n-3)
   * - evaluation
     - 2
     - 2^(n-6)
     - 1

Table load
~~~~~~~~~~

Witness beats are paired into 128-bit entries, low beat first (the first
beat gives bits 63:0). Entry i of the load is written to SRAM
LOAD.sram at address (LOAD.first + i) mod 256. The load accepts exactly
2 x LOAD.count beats and completes after the last entry is written.
LOAD.sram from 10 to 15 is refused at START.

Expansion
~~~~~~~~~

Beat m of the output (m from 0 to 2^(n-3) - 1) carries entries 8m to
8m + 7 of the table, entry 8m + t in out_data[128t +: 128]. With the
sink always ready, beats leave on consecutive cycles, from the first to
the last, with no gap. n must lie between 3 and 19 and CONFIG.jstar
below 2^(min(n,11)-3), else START is refused.

Before START the host writes:

* SRAM 8, entries 0 to 2^(min(n,11)-3) - 1: the normalized factor table
  A'[j] = A[j] / A[j*], where A is eq over coordinates 3 to min(n,11)-1
  and j* = CONFIG.jstar is the lowest index with A[j*] nonzero.
* SRAM 9, entries 0 to 2^(max(n,11)-11) - 1: B, eq over coordinates 11
  to n-1 (B = [1] for n up to 11).
* The coefficient of each tile t: b_t = eq(r_0..2, t) A[j*].

Evaluation
~~~~~~~~~~

The column of 2^n bits (n from 9 to 22) arrives as 2^(n-6) witness
words. Word w carries column bits 64w to 64w + 63, bit i of the column
in wit_data[i mod 64]. The result is the sum over the set bits x of
eq(r, x) in GF(2^128). It leaves as one beat with the result in
out_data[127:0] and zeros in out_data[1023:128]. out_valid rises at most
64 cycles after the last word is taken. With the witness offered every
cycle, words are taken on consecutive cycles.

wit_ready first rises at the third core_clk edge after the edge at which
the core domain takes START. The START crossing adds two or three core
cycles, so wit_ready rises 5 or 6 core cycles after the START write
completes at the top node.

Before START the host writes:

* SRAM b (b from 0 to 7), every entry e: the sum of eq(r_0..5, 8b + i)
  over the set bits i of e.
* SRAM 8, entries 0 to 2^(min(n,14)-6) - 1: M, eq over coordinates 6 to
  min(n,14)-1.
* SRAM 9, entries 0 to 2^(max(n,14)-14) - 1: H, eq over coordinates 14
  to n-1 (H = [1] for n up to 14).

Busy and completion
~~~~~~~~~~~~~~~~~~~

The block is busy from an accepted START until the operation completes:
a load when its last entry is written, an expansion or an evaluation
when its last beat has been taken at out_ready. While idle, wit_ready
and out_valid are low. wit_ready is high only while a load or an
evaluation still needs words. A word is taken into the input register
and passed on at the next edge, so wit_ready stays high from its first
rise until the last word of the operation is taken. Extra beats are not
taken.

Configuration ring
------------------

Flits
~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - header flit
     - data flit
     - idle flit
   * - 15
     - 1 (frame)
     - 0
     - 0
   * - 14
     - 1 (valid)
     - 1 (valid)
     - 0
   * - 13:10
     - hop
     - 0
     - 0
   * - 9:8
     - command
     - 0
     - 0
   * - 7:0
     - address or code
     - data byte
     - 0

A flit with bit 14 low is idle, whatever its other bits. A packet is a
header followed by its data flits on consecutive ring_clk cycles, least
significant byte first. A header or an idle flit before the last data
flit cuts the packet. A cut packet has no effect. Data flits that do not
follow a header of an open packet are dropped.

.. list-table::
   :header-rows: 1

   * - command
     - name
     - data flits
     - use
   * - 0
     - write
     - 16 to a tile, 4 to the top node
     - write a coefficient or a register
   * - 1
     - read
     - 4 (any value)
     - read a register; the node fills the data flits in place
   * - 2
     - response
     - 4
     - a read's answer, passed unchanged by every node
   * - 3
     - report
     - 0
     - a refusal report from a tile to the top node

Nodes and hop count
~~~~~~~~~~~~~~~~~~~

Every node registers the ring once. A node whose incoming write or read
header has hop 0 takes the packet. Otherwise it passes the header with
hop reduced by one and passes the data flits unchanged. ring_in is
registered at the west edge, so a flit takes ten ring_clk cycles from
ring_in to ring_out. The nodes lie on the ring in this order, so their
hop counts from ring_in are:

.. list-table::
   :header-rows: 1

   * - hop
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - node
     - tile 0
     - tile 1
     - tile 2
     - tile 3
     - tile 7
     - tile 6
     - tile 5
     - tile 4
     - top node

Packets with hop 9 or more leave on ring_out with hop reduced by nine,
for the next unit on the ring. The 4-bit hop field reaches the first
seven nodes of a following unit at most, so each unit is normally given
a ring of its own whose ring_out returns to the host. A taken packet leaves idle flits behind
it, except where the node answers in place. A read taken by a node
leaves as a response (command 2, hop 0, the read's address) with the
register's bytes in its data flits. A tile has no readable register and
answers with zero bytes. Response packets pass every node unchanged.

A write of 16 data flits to address 0 of a tile writes its coefficient
b_t, byte 0 first. A tile takes and ignores writes to other addresses.
A write with fewer data flits is a cut packet. When a tile refuses a
coefficient write, it sends a report (command 3, code 1) in place of the
last flit of the write. Every later tile passes the report with hop
raised by one, and the top node takes it, so the report's hop at the
top node is 7 minus the refusing tile's ring position.

Top node registers
~~~~~~~~~~~~~~~~~~

Registers are 32 bits wide. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - CONFIG
     - read, write
     - [1:0] op, [12:8] n, [23:16] jstar
   * - 0x01
     - LOAD
     - read, write
     - [3:0] sram, [15:8] first, [23:16] count - 1
   * - 0x02
     - START
     - write
     - any value starts the configured operation; reads 0
   * - 0x03
     - STATUS
     - read, write
     - [0] busy, [1] core_reset, [2] refused, [7:4] source; writing a 1
       to bit 2 clears refused and source

busy is high while an accepted START has not yet been seen complete by
the ring domain, and while the core domain runs an operation, as seen
through a synchronizer. A ring reset therefore does not hide an
operation that is still running. core_reset is high while the core domain is in
reset, as seen from the ring domain, and for at most four ring_clk
cycles after core_rst_n rises. refused is set by every refusal and kept
until cleared. source gives the ring position of the tile that refused
last (0 to 7, hop order), or 8 for the top node. Writes to other
addresses are taken and ignored.

Refusals
~~~~~~~~

A write to CONFIG, LOAD or START, or a coefficient write to a tile, is
refused while the block is busy or the core domain is in reset. A START
whose configuration is out of range is refused too (op 3, or a field
that the configured operation uses out of range: n and jstar for an
expansion, n for an evaluation, sram above 9 for a load). A refused write changes nothing, and sets
STATUS.refused and STATUS.source. A write to STATUS is never refused.
Reads are always answered. A tile sees busy through its core_busy pin
after synchronization. Because a START reaches the top node only after
it has passed every tile, a coefficient write sent after a START
completes at its tile at least eight ring_clk cycles after the START
completes at the top node, and by then the tile sees core_busy high.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - coefficient, CONFIG, LOAD or START write while busy
     - refused and flagged, the running operation is unchanged
   * - the same writes while the core domain is in reset
     - refused and flagged
   * - START while busy
     - refused and flagged, the running operation is unchanged
   * - coefficient write followed at once by START
     - the coefficient is used, since it reaches its tile first
   * - witness beats offered while idle or beyond the operation's need
     - not taken (wit_ready low)
   * - out_ready low during an expansion
     - the pipeline stops with every committed beat held, and resumes
       without loss, repetition or reordering when out_ready rises
   * - out_ready low during an evaluation or a load
     - no effect until the result beat is offered
   * - a table load and a read of the same SRAM
     - cannot meet, since one operation runs at a time
   * - STATUS write while busy
     - taken
   * - ring flits during ring reset or at the first three ring_clk
       edges after it
     - discarded; a packet whose header is discarded has no effect
   * - a write completing within three ring_clk cycles after core_rst_n
       falls
     - either refused and flagged, or taken without a flag. CONFIG and
       LOAD keep a taken value, a taken START is dropped and a taken
       coefficient is cleared by the reset

Resets
------

Both resets are asynchronous at the ports and are synchronized inside
the block. Each must be held low for at least eight ring_clk cycles
(40 ns) with both clocks running. They may be asserted alone or
together, at any time.

.. list-table::
   :header-rows: 1

   * - reset
     - core domain
     - ring domain
     - ports
   * - core_rst_n
     - the operation is abandoned, the output buffer is emptied, tile
       pipelines and accumulators are cleared, and the tiles' copies of
       their coefficients are cleared
     - keeps running; STATUS.core_reset is high, configuration and
       coefficient writes are refused, a START that was written but not
       yet begun is dropped, and busy falls. CONFIG and LOAD are kept
     - wit_ready and out_valid fall when core_rst_n falls and stay low
       until after the reset ends
   * - ring_rst_n
     - keeps running; an operation in progress completes with its
       configuration, and a START that the top node has accepted is
       taken with the configuration it was written with
     - registers, STATUS and every node's packet state are cleared,
       a packet in flight is lost. CONFIG and LOAD are cleared once the
       core domain has taken such a START
     - ring_out idle from the first ring_clk edge after ring_rst_n
       falls
   * - both
     - as for core_rst_n
     - as for ring_rst_n
     - as above

SRAM contents are kept through either reset. After core_rst_n rises the
tile coefficients must be written again before an expansion. Counting
from the first ring_clk edge that samples ring_rst_n high as edge 1,
flits sampled at edges 1 to 3 are discarded and flits from edge 4 on
are taken.

A write that completes within three ring_clk cycles after core_rst_n
falls can still be taken by its node before the node sees the reset,
and no refusal is flagged. A core reset abandons the operation, and the
witness source withdraws any beat that it offered for it. A host that
resets the core domain writes its coefficients and configuration again
afterwards.

The tile
--------

``skarn_tile`` is a hardened partition placed eight times. The top
drives each tile's command pins separately.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - core_clk, ring_clk
     - 1 each
     - in
     -
     - clocks
   * - core_rst_n
     - 1
     - in
     - core_clk
     - synchronous reset, active low, from a top register
   * - ring_rst_n
     - 1
     - in
     - ring_clk
     - synchronous reset, active low, from a top register
   * - factor_data
     - 128
     - in
     - core_clk
     - factor bus from SRAM 8
   * - sum_data
     - 128
     - in
     - core_clk
     - sum bus from the top's sum register
   * - weight_data
     - 16
     - in
     - core_clk
     - weight bus, 16 bits of a weight a cycle
   * - cmd_valid
     - 1
     - in
     - core_clk
     - cmd_op is valid in this cycle
   * - cmd_op
     - 3
     - in
     - core_clk
     - operation code
   * - cmd_weight_shift
     - 1
     - in
     - core_clk
     - shift weight_data into the weight register
   * - cmd_advance
     - 1
     - in
     - core_clk
     - every core-domain register of the tile may change at the next
       edge; low stops the tile, except base
   * - core_busy
     - 1
     - in
     - core_clk
     - an operation runs or the core domain is in reset
   * - result_data
     - 128
     - out
     - core_clk
     - result register
   * - result_valid
     - 1
     - out
     - core_clk
     - result_data carries a new result in this cycle
   * - ring_in, ring_out
     - 16 each
     - in, out
     - ring_clk
     - ring flits
   * - scan_en
     - 1
     - in
     - both
     - scan shift enable
   * - scan_in, scan_out
     - 5 each
     - in, out
     - chains 0 to 3 core_clk, chain 4 ring_clk
     - scan chains

Commands
~~~~~~~~

A command is taken at a rising edge of core_clk with cmd_valid and
cmd_advance high. At that edge, called the issue edge, the operand
registers A and B are loaded. The product A x B is ready at the third
advancing edge after the issue edge, where it is written as below. The
result register and result_valid change at that same edge.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - at the issue edge
     - at the third edge after
   * - 0
     - clear
     - acc0 and acc1 become 0
     -
   * - 1
     - expand
     - A = factor_data, B = acc1
     - result = A x B, valid
   * - 2
     - take
     - A = base, B = weight, acc1 = acc0
     - acc0 = A x B; result = acc1, valid
   * - 3
     - evaluate
     - A = factor_data, B = sum_data
     - acc0 = acc0 + A x B
   * - 4
     - block
     - A = acc0, B = weight, acc0 = 0
     - acc1 = acc1 + A x B
   * - 5
     - rescale
     - A = base, B = weight
     - acc0 = A x B
   * - 6
     - drain
     -
     - result = acc1, valid
   * - 7
     - reserved
     - nothing
     - nothing

result_valid is high for exactly one advancing cycle after the edge at
which an expand, take or drain writes the result, and low otherwise.
result_data holds its value until the next result or a core reset. With
cmd_weight_shift and cmd_advance high, the weight register becomes
{weight_data, weight[127:16]}, so a weight enters over eight cycles,
bits 15:0 first. base is the tile's core copy of its coefficient. The
top issues at most one command per tile per cycle and keeps the spacing
that the plan gives between commands that share an accumulator. Where an
issue edge and a product's write meet on one accumulator, the issue's
change (clear, take or block) is applied first and the product is then
added to or written over the result. A take or drain writes result
with acc1 as it was before its edge, even where a clear or take issues
at that edge. While cmd_advance is low no core register of the tile
changes except base, which takes a coefficient whatever cmd_advance is,
and commands are not taken.

A tile's core reset must be held low for at least four ring_clk cycles
and its ring reset for at least two, and the top holds both for eight. A core reset acts at every core_clk edge
that samples core_rst_n low, whatever cmd_advance is. The registers then read as follows.

.. list-table::
   :header-rows: 1

   * - register
     - in and after a core reset
   * - result_valid
     - low from the first edge
   * - result_data
     - any value after the first edge, 0 from the second edge until the
       next result
   * - acc0, acc1, base
     - 0 from the first edge
   * - weight
     - shifts {weight_data, weight[127:16]} at every edge, so after eight
       or more edges it holds the last eight weight_data values sampled
       in reset, the last in bits 127:112

The weight register is not cleared because it is a shift register
without a reset. The top drives weight_data to 0 from the ninth edge of
a core reset, so after a reset of the minimum length every tile of
skarn_mle holds a weight of 0.

Ring node of a tile
~~~~~~~~~~~~~~~~~~~

The tile's node follows the ring rules above. The tile takes flits from
the first ring_clk edge that samples ring_rst_n high. A coefficient write that
completes while core_busy, as seen through a two-stage synchronizer, is
high is refused and reported. Otherwise the coefficient is held in the
ring domain, and a toggle flag is flipped at the next ring_clk edge if
that edge samples ring_rst_n high. The core domain copies the held
coefficient into base when it sees the synchronized toggle change and
core_busy is low, within one ring_clk cycle and four core_clk cycles of
the edge at which the write completes. A toggle that arrives while core_busy is high is
kept and copied when core_busy falls. For writes sent in ring order this
cannot happen, because the ring domain refuses every write that completes
after the busy level has reached it. Either reset drops a pending copy.

The node also refuses while its ring_clk copy of core_rst_n is low, and a
core reset clears the busy synchronizer. The copy is taken through a
two-stage synchronizer, so it falls after the second ring_clk edge that
samples core_rst_n low. A coefficient write that completes at one of
those two edges is taken without a report, and its copy is dropped,
since the core side is already in reset and the toggle is cleared at the
next edge. Counting from the first ring_clk edge that samples core_rst_n
high as edge 1, the copy is low until edge 2 and the synchronizer passes
core_busy from edge 3, so it shows core_busy high from edge 5. With core_busy held high across the end of a
core reset, a coefficient write that completes at edge 1 or 2 is
refused, one that completes at edge 3 or 4 is taken and its copy waits
for core_busy to fall, and from edge 5 writes are refused again. In
skarn_mle core_busy falls at the core_clk edge at which the tile's
core_rst_n rises, so no tile there meets this case.

A coefficient write whose last flit is sampled while ring_rst_n is low
is dropped. So is a write whose last flit is sampled at the edge before
the first edge that samples ring_rst_n low, because its toggle would
flip only at that edge. The outcome is decided in the ring domain, so it
does not depend on how the core side's synchronizers resolve. The core
side takes ring_rst_n through a two-stage synchronizer on core_clk and
makes no copy while that copy is low. The toggle's ring end and the hold
register are reset one ring_clk edge after the node, at the second edge
that samples ring_rst_n low, so the core side is reset before either
change reaches it.

A ring reset that falls after the toggle has flipped meets the copy in
the crossing, in the four core_clk cycles before it is made. The copy is
then made whole or dropped whole, depending on whether the toggle or
the reset reaches the core side first.
