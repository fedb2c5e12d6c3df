Skarn-MLE
=========

Skarn-MLE computes equality tables and multilinear evaluations over
GF(2^128) for one sumcheck cluster of the prover accelerator. It is
hardened on ASAP7 at 1.0 GHz in two levels. The tile, ``skarn_tile``,
holds a pipelined tower multiplier with its operand registers and two
128-bit accumulators, and is placed eight times. The top, ``skarn_mle``,
holds ten 256x128 SRAMs (fakeram_256x128), the table lookup, the buses
to the tiles, the output buffer and the ring node with the configuration
registers. The unit is planned at about 175,000 cells, 20,000 in each
tile and 15,000 in the top, and the routed unit of release 1.1 has
201,353 (see Cell counts).

Ports, command codes, the ring format, the register map and the
behaviour under reset are specified in doc/interface.rst and are not
repeated here.

Arithmetic
----------

Field
~~~~~

Elements are 128-bit values of the canonical binary tower. Level 0 is
GF(2), and level k+1 adjoins X_k with X_k^2 + X_(k-1) X_k + 1 = 0, where
X_(-1) = 1. GF(2^128) is level 7. An element a0 + a1 X_k of level k+1
is stored with a0 in the low half and a1 in the high half, so the low
half is the constant coefficient. Applied at each level, this makes bit
i of an element the coefficient of the product of those X_k for which
bit k of i is set. Addition is XOR.

The equality polynomial is eq(r, x) = product over i of
(1 + r_i + x_i), for a point r in GF(2^128)^n and x in {0,1}^n. In all
tables, bit i of the index is x_i. The factor of coordinate i is zero
only where r_i = 1 and x_i = 0, or where r_i = 0 and x_i = 1.

Multiplier
~~~~~~~~~~

With X = X_k and X' = X_(k-1), a product at level k+1 takes three
products at level k::

   m0 = a0 b0        m2 = a1 b1        m1 = (a0 + a1)(b0 + b1)
   (a0 + a1 X)(b0 + b1 X) = (m0 + m2) + (m1 + m0 + m2 + X' m2) X

Multiplying by X' is a fixed linear map of a few XOR gates. The
parameter ``KARATSUBA_DEPTH`` of ``skarn_tile`` sets how many levels,
from the top, are split this way, and the leaves below multiply
directly. Depth d gives 3^d leaves of 128/2^d bits. Bank 1 holds the
leaf products. Bank 2 holds the nine 32-bit products at every depth
(``BANK2_LEVEL`` in ``skarn_tower_mul``), so the last stage combines
only the two widest levels, whose multiply by X' is the deepest logic.

.. list-table::
   :header-rows: 1

   * - depth
     - leaves
     - leaf field
     - leaf AND gates
     - bank 1 bits
     - bank 2 bits
     - tile flops
   * - 3
     - 27
     - GF(2^16)
     - 6,912
     - 432
     - 288
     - 1,910
   * - 4
     - 81
     - GF(2^8)
     - 5,184
     - 648
     - 288
     - 2,130
   * - 5
     - 243
     - GF(2^4)
     - 3,888
     - 972
     - 288
     - 2,450
   * - 6
     - 729
     - GF(2^2)
     - 2,916
     - 1,458
     - 288
     - 2,940

The tile flops are the 1,190 outside the multiplier (see Sizes) plus the
two banks. The depth is 6. The tile was synthesized at each depth from
3 to 6 and the depth whose cell count lies nearest 20,000 was taken.

.. list-table::
   :header-rows: 1

   * - depth
     - 3
     - 4
     - 5
     - 6
   * - tile cells at synthesis
     - 28,198
     - 26,263
     - 23,136
     - 20,522

The counts are from the trial synthesis record in runs/, which was run
with bank 2 two combine levels above the leaves (648 bits at depth 6).
The chosen value is the RTL default, because the top instantiates the
tile without overrides. The depth changes area and bank widths only.
Throughput and latency stay the same.

Operations
----------

The unit runs one operation at a time. The host writes the
configuration and the tile coefficients over the ring and then writes
START. The host prepares all tables, the normalized factor table
included.

.. list-table::
   :header-rows: 1

   * - operation
     - rate
     - fixed cycles
   * - table load
     - one witness beat a cycle, one SRAM write every second cycle
     - none
   * - expansion
     - one output beat of eight entries a cycle, 2^(n-3) beats with no
       gap
     - about 24 from taking START to the first beat
   * - evaluation
     - one witness word a cycle, 2^(n-6) words
     - 18 of drain after the last word, at most 64

Table load
~~~~~~~~~~

Beats are paired low beat first. The low beat is held in a 64-bit
register and the entry is written to the configured SRAM with the high
beat, so the load takes one beat a cycle and completes with the write
of the last entry.

Expansion
~~~~~~~~~

Entry 8(256k + j) + t of a 2^19-entry table is c_t A[j] B[k]. Here
c_t = eq(r_0..2, t), A is eq over coordinates 3 to 10 and B is eq over
coordinates 11 to 18. Beat 256k + j carries the eight entries of one j
and k, and the beats of one k form block k. Smaller tables shorten A or
B as doc/interface.rst gives, and a table of 2^11 entries or fewer is a
single block.

The lowest index j* with A[j*] nonzero has bit i set where r_(3+i) = 1,
and clear elsewhere. An index below j* has a 0 in some bit where j* has
a 1, and the factor of that coordinate is zero, so A[j] = 0 for all j
below j*. SRAM 8 holds the normalized table A'[j] = A[j] / A[j*], which
is 1 at j* and 0 below it. Tile t holds the base coefficient
b_t = c_t A[j*], and its working coefficient in block k is
w_t = b_t B[k]. Entry 8(256k + j) + t is then w_t A'[j].

Each cycle SRAM 8 is read at j, and its output is the factor of all
eight tiles. A tile issues an expand, which multiplies the factor by w_t
held in acc1, except at beat j*, where it issues a take. The take slot
needs no product for its entry, because A'[j*] = 1 makes the entry
w_t itself. At the issue edge the take copies acc0, which holds w_t,
into acc1. Three edges later it writes that value to the result
register, in the slot an expand would have used, and writes
acc0 = b_t B[k+1] from base and the weight register. The expands after
j* use the new acc1. Those before j* still use the previous block's
coefficient, but multiply it by zero.

A block needs 256 entries in each lane and one new working coefficient,
257 results from one multiplier in 256 slots. The entry at j* needs no
product, which frees the slot, so a 2^19-entry table leaves in 65,536
beats on consecutive cycles. Without the normalized table each block
boundary would lose a slot, 255 cycles in such a table.

B[k+1] must be in the weight registers when the take of block k issues.
The top shifts B[k+2] in over eight cycles after that take, long before
the next take 256 cycles later.

Start-up
^^^^^^^^

Edge 0 is the core_clk edge at which the core domain takes START.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - the sequencer leaves idle and captures CONFIG
   * - 2
     - SRAM 9 reads B[0]
   * - 3
     - the top weight register loads B[0]
   * - 4 to 11
     - the tiles shift B[0] in, 16 bits a cycle
   * - 10, 11
     - SRAM 9 reads B[1], the top weight register loads it
   * - 12
     - rescale issues (acc0 = b_t B[0] at edge 15)
   * - 12 to 19
     - the tiles shift B[1] in
   * - 19
     - SRAM 8 reads A'[0]
   * - 20
     - the first expand or take issues
   * - 24
     - the first beat is in the output register

Both weights are in place before the first beat because j* may be 0,
and a take at beat 0 needs b_t B[0] in acc0 and B[1] in the weight
register. A table of one block skips the read of B[1]. The START
crossing adds two or three core cycles, so the first beat leaves 26 or
27 cycles after the START write completes at the top node.

Latency
^^^^^^^

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - SRAM 8 samples the factor address
   * - 1
     - tile operand registers
   * - 2
     - bank 1
   * - 3
     - bank 2
   * - 4
     - tile result register
   * - 5
     - top output register

Expansion latency, from the factor read to the output register, is five
cycles and must not exceed eight. The factor must reach the operand
registers of all eight tiles in the cycle after the read, and the spare
cycles lie after that path, so they cannot relieve it.

Evaluation
~~~~~~~~~~

Bit 64w + 8b + i of the column lies in byte b of word w. Its eq value
splits as eq(r_0..5, 8b + i) M[w mod 256] H[w / 256], where M is eq over
coordinates 6 to 13 in SRAM 8 and H is eq over coordinates 14 to 21 in
SRAM 9. Entry e of byte SRAM b holds the sum of eq(r_0..5, 8b + i) over
the set bits i of e, so the sum over the set bits of word w is S_w, the
XOR of the eight reads. The result is the sum over w of
H[w / 256] M[w mod 256] S_w.

Edge W is the edge at which word w is taken.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - W
     - input register
   * - W+1
     - lookup address registers, beside each byte SRAM
   * - W+2
     - byte SRAMs sample their addresses
   * - W+3
     - pair registers (SRAMs 0 and 1, 2 and 3, 4 and 5, 6 and 7)
   * - W+4
     - sum register, SRAM 8 samples w mod 256
   * - W+5
     - tile w mod 8 issues an evaluate with M on the factor bus and S_w
       on the sum bus
   * - W+8
     - the tile adds the product into acc0

Word w goes to tile w mod 8, so a tile issues at most once in eight
cycles and takes 32 words of each 256-word block. When a tile's last
evaluate of a block issues at edge c, its block product issues at c+4.
It reads acc0, which received the last product at c+3, clears acc0, and
multiplies by H of that block in the weight register, and acc1 receives
the product at c+7. Edge c+4 is the first at which acc0 holds the whole
block sum, and it lies midway between the tile's evaluates, so it is
free even when the witness has gaps. The next evaluate issues at c+8 or
later and adds into the cleared acc0 at c+11 or later.

H for the next block is shifted into the tiles over eight cycles after
the last block product of the current block has issued. The next block
product comes at least 248 words later. The request for the next H is
made with the block product of tile 7, which is the last in each block.
The first H is shifted in at edges 4 to 11 after START, and the tiles
clear both accumulators at edge 3.

Drain
^^^^^

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - W+5
     - the last word's evaluate issues
   * - W+9
     - its tile issues the last block product
   * - W+12
     - acc1 of the last tile is final
   * - W+13
     - all tiles issue a drain
   * - W+16
     - all tiles present acc1 on result_data
   * - W+17
     - the eight results land in the output register, with out_valid
       low
   * - W+18
     - the XOR of the eight results is in bits 127:0 of the output
       register, and out_valid is asserted

The drain issues four edges after the last block product, the same
spacing as a block product after its last evaluate, so its result edge
comes well after the last write of acc1. The sink can take the result at
edge W+19, 19 cycles after the last word is taken and well inside the
64 allowed. A column of 2^22 bits takes its 65,536 words on consecutive
cycles, and the testbench measures 65,554 cycles for the whole
evaluation.

Tile
----

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge after issue
     - register
     - logic before it
   * - 0
     - operand registers A and B
     - operand multiplexers at the pins
   * - 1
     - bank 1
     - operand half sums and the 2-bit leaf products
   * - 2
     - bank 2
     - four combine levels, up to the 32-bit products
   * - 3
     - result register or accumulator
     - the two widest combine levels and the accumulator XOR

Each segment has about 850 ps of logic and wire (see Timing budgets).
A third bank would move all products to the fourth edge. That changes
the tile's command timing in doc/interface.rst, the four-cycle spacing
of the block products and the drain, so a third bank is added only with
those changes and only where placed timing needs it.

The tile's core registers sit behind clock gates that open on
cmd_advance, and the gates are forced open while core_rst_n is low.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loaded from
   * - operand A
     - 128
     - factor_data, acc0 or base
   * - operand B
     - 128
     - sum_data, acc1 or weight
   * - bank 1, bank 2
     - 1,458, 288
     - leaf products, 32-bit products
   * - acc0
     - 128
     - block sum, or the next working coefficient
   * - acc1
     - 128
     - column sum, or the working coefficient
   * - base
     - 128
     - the core copy of b_t
   * - weight
     - 128
     - weight_data, 16 bits a cycle
   * - result, result_valid
     - 129
     - product or acc1
   * - command tags
     - 12
     - cmd_valid and cmd_op, one stage per edge
   * - ring node
     - about 275
     - flit register, coefficient assembly and hold registers, packet
       state, crossing

Core busy
~~~~~~~~~

The tile has a core_busy input beyond the command pins. The top drives it
high while an operation runs or the core domain is in reset. A
coefficient arrives over the ring into the tile's hold register, and a
toggle passes it to the core domain, which copies it into base only
while core_busy is low. The ring node refuses a coefficient write that
completes while its synchronized copy of core_busy is high, as described
under Configuration ring.

Top
---

Datapath
~~~~~~~~

The witness enters the input register at the west edge. Its eight bytes
go to the lookup address registers beside the byte SRAMs. The SRAM
outputs are XORed in pairs in the channel between facing SRAMs and
registered there, and the four pair registers are reduced into the sum
register at the centre, which drives the sum bus. SRAM 8 drives the
factor bus from its output, so the factor bus has no gate before its
buffers. SRAM 9 feeds the weight register, which shifts 16 bits a cycle
to all tiles. Each tile's command register sits in the band beside its
pins, and core_busy and the two tile resets come from one register
each. Results run east along the band to the output
buffer at the east edge. Lanes 0 to 3 come from the lower row and lanes
4 to 7 from the upper row, matching the bit order of out_data.

An SRAM output is valid only in the cycle after a read, because the
model drives X when ce_in is low. A stalled read is therefore repeated.
The enables of the SRAMs read by an expansion or an evaluation stay high
while it runs, and the address registers hold while advance is low.

The core domain copies CONFIG and LOAD when it takes START, so a ring
reset during an operation cannot change it.

Back-pressure
~~~~~~~~~~~~~

The output register and a two-beat skid buffer form a three-beat queue,
with out_data always showing the oldest beat. A beat is pushed at an
advancing edge when result_valid is high, and popped when out_valid and
out_ready are both high. out_ready only pops. An occupancy register
counts the beats.

While advance is high, the advance register is loaded at each edge with
"occupancy at most one". Once it is low, it is loaded with "occupancy
at most two", so it rises again as soon as the second skid entry is
free. It enables the clock gates of all pipeline stages in the top and
in the tiles at the following edge. A push at edge e+2 is therefore
enabled by the occupancy after edge e, and a push at e+1 may already be
under way, so at most two beats arrive on top of an occupancy of one.
The two skid beats match the latency from the occupancy register
through the advance register to the gated edge. advance is registered
because it drives clock gates across the whole die, and cmd_advance
arrives at the tile pins with a 540 ps input delay.

With the sink always ready the occupancy stays at one and advance stays
high. An operation with no beat in flight leaves the queue empty and
never stalls on out_ready, so a sink may wait for out_valid before it
raises out_ready. When a full queue drains, the pipeline resumes at an
occupancy of two, and its next beat lands as the last waiting beat
leaves, so out_valid stays high.

wit_ready is driven from a register that is high while the operation
needs more words. No stage behind the input register stalls during a
load or an evaluation, because advance only falls with two beats in the
output queue. START is taken only once the previous operation's last
beat has left, so the queue is empty when a load or an evaluation
begins, and an evaluation pushes its one result after its last word. A
word taken into the input register is therefore passed on at the next
edge, and the input register is the only witness entry.

Configuration ring
------------------

The flit format, commands, hop counts and the top node's registers are
in doc/interface.rst. Every node registers the ring once.

The ring runs from ring_in through tiles 0, 1, 2, 3, 7, 6, 5 and 4, then
the top node, to ring_out. Every tile lies upstream of the top node, so a
write reaches its tile before a START sent after it reaches the top
node. A coefficient write to tile 4 followed at once by START completes
at the tile at least six ring_clk cycles before the START completes at
the top. The tile copies the coefficient within one ring_clk cycle and
four core cycles, and
the core domain takes START two or three core cycles after the top node,
so base is loaded long before the rescale at edge 12.

In the other direction, a coefficient write sent after a START enters at
least 17 flits behind the START's last flit and must travel to its tile,
while the START has eight hops to the top node. The write therefore
completes at its tile at least eight ring_clk cycles after the START
completes at the top. busy gets there in fewer. The START toggle is
seen by the core domain within three core cycles, and core_busy rises in
the band register one or two cycles later, inside the first ring_clk
cycle. The tile's two-stage synchronizer presents it by the fourth
ring_clk edge after the START completes, so the tile refuses the write
with at least four cycles to spare.

A refusing tile sends a report in place of the last flit of the write.
Each later tile raises the report's hop by one, so the top node sets
STATUS.source to 7 minus the hop it receives.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - core_clk
     - 1.0 GHz
     - 100 MHz
   * - ring_clk
     - 200 MHz, asynchronous to core_clk
     - 100 MHz

core_rst_n and ring_rst_n are asynchronous at the top ports. Each passes
through a two-stage reset synchronizer (``skarn_reset_sync``), which
asserts at once and releases on the second edge of its clock. The ring
domain also takes core_rst_n as a level through a two-stage synchronizer
on ring_clk (``u_ring_core_sync``), which asserts and releases at ring
edges, and its logic uses only that level for the core reset. The core
domain's logic does not use ring_rst_n. The registers of wit_ready
and out_valid are gated at the ports by the core reset synchronizer's
output, so both fall with core_rst_n and no transfer is made at an edge while the
core domain is in reset. Each tile
receives both resets as synchronous resets from one top register per
domain, so all tiles leave reset on the same edge. Inside the tile each
domain takes the other domain's reset as a level through a two-stage
synchronizer. While a reset
is asserted the clock gates of its domain are forced open, so that the
synchronous resets reach the flops behind the gates. What each reset
does alone and together is specified in doc/interface.rst.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - method
   * - START, CONFIG and LOAD
     - top ring node
     - top core domain
     - toggle with held data
   * - operation complete
     - top core domain
     - top ring node
     - toggle
   * - coefficient
     - tile ring node
     - tile base register
     - toggle with held data
   * - core_busy
     - band register
     - tile ring node
     - level through two stages
   * - core reset
     - core_rst_n
     - top ring node
     - level through two stages
   * - core reset
     - band register
     - tile ring nodes
     - reset synchronizer

A toggle crossing passes an event as a change of level. The sender
writes the held data and then flips its toggle flop. The receiver passes
the toggle through a two-stage synchronizer (``skarn_sync``) and
compares it with the last value it saw. A difference enables the capture
of the held data, which has been stable for at least two receiver
cycles by then.

In the top, the ends of the START and done crossings are reset by the
core reset alone. The core end uses the core reset synchronizer and the
ring end uses the ring's two-stage copy of core_rst_n, which asserts
within three ring_clk cycles. A ring reset leaves both toggles as they
are, so a START that the node has accepted reaches the core domain and
is taken there. The node holds CONFIG and LOAD through a ring reset
while a START is in flight, from the edge that accepts it until the
synchronized busy level or done toggle shows that the core domain has
taken it, so the core captures the configuration that the START was
written with. That takes at most five ring_clk cycles, so a ring reset
of the minimum length still clears both registers. Each domain sees the
other domain's reset only through a synchronizer, so every register
that depends on it changes at the same edge.

In a tile, the flops at both ends of the coefficient crossing are reset
by either reset. Each end uses its domain's reset together with a copy
of the other reset, taken from the tile's reset pin as a level through a
two-stage synchronizer in its own clock. After any reset the sender's
toggle, the synchronizer stages and the receiver's last value are all 0,
so no difference is left for the receiver to take as an event, and both
ends leave reset equal, so the next flip is seen once. The sender flips
its toggle one ring_clk edge after the write completes, and only if that
edge samples ring_rst_n high, so a ring reset that falls in that cycle
drops the copy before any synchronizer sees it. The receiver makes no
copy while its copy of the ring reset is low.

Reset length
~~~~~~~~~~~~

The minimum reset length in doc/interface.rst, eight ring_clk cycles
(40 ns), is set by these paths.

.. list-table::
   :header-rows: 1

   * - path
     - ring_clk cycles
   * - ring reset to the ring flops of a tile (synchronizer asserts,
       tile reset register, tile flop)
     - 2
   * - core reset to the core flops of a tile
     - under 1 (three core edges)
   * - core reset to the ring end of the top's crossings (two-stage
       synchronizer)
     - 2
   * - either reset to the far end of each tile crossing, through its
       copy
     - 1
   * - core reset to the tile ring nodes refusing writes (band register,
       two-stage synchronizer)
     - 3

The longest path takes three ring_clk cycles and a fourth covers an
assertion or release that a synchronizer resolves one edge late. Eight
cycles hold the whole block in reset, with writes refused, for at least
four more cycles. No pipeline needs to be flushed, because the clock
gates are open and each flop is cleared at its first edge in reset.

Test
----

Every flop is a scan flop except the synchronizers' first stages and
the reset synchronizers, whose asynchronous clear has no scan twin in
the library. Chains are per clock domain and per level. A
tile has four core chains of about 660 flops and one ring chain of about
275. Two tile core chains in series would exceed the limit of 1,200
flops at the top, so every tile core chain has a top port of its own,
and only the ring chains are joined, four tiles to a chain. The top has
39 chains as doc/interface.rst lists. Clock gates are ICG cells in ``skarn_clock_gate``,
with scan_en on their test enable. The modes are func and shift, with
both clocks at 100 MHz in shift.

.. list-table::
   :header-rows: 1

   * - top chain
     - contents
     - flops
   * - 0 to 3
     - top core domain
     - about 1,080
   * - 4
     - top ring domain
     - about 150
   * - 5 to 36
     - one tile core chain each
     - about 660
   * - 37 and 38
     - four tile ring chains each
     - about 1,100

A load of the longest chain takes about 11 us at 100 MHz.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile outline is 88.02 x 72.36 um, with the core inset 0.54 um on
every side (86.94 x 71.82 um, 266 rows, 6,244 um2). The outline is
snapped to the site (0.054 um) and row (0.27 um) grids. It is set so
that cells and taps fill 54% of the core after the clock tree and
repair, and the routed tile holds 3,398 um2 (54.4%).

The spine edge is the tile's north edge, and all tile pins lie on it in
bit order. The edge is horizontal, so signal pins are on a vertical
layer, M5. Bit i of factor_data, sum_data
and result_data sit together, so that the datapath is bit-sliced across
the width. The edge carries 455 signal pins, about 0.19 um apart on
average, or four M5 tracks.

Register slices run parallel to the spine edge. A 128-bit register fits
four rows deep, 32 scan flops (1.35 um wide) a row, so that bit i lies
under its pins. The result, operand and accumulator registers sit at
the edge, four rows each. The multiplier banks lie deeper, bank 1
furthest south, because the Karatsuba tree widens toward the leaves and
narrows back toward the result.

Top layout
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - lower tile row
     - 376 x 72.9
     - tiles 0 to 3, west to east, R0, 8 um channels
   * - central band
     - 376 x 120
     - ten SRAMs, lookup, sum register, bus buffers, band registers,
       control
   * - upper tile row
     - 376 x 72.9
     - tiles 4 to 7, west to east, mirrored (MX) with the spine edge
       facing the band
   * - west column
     - 22 x 271
     - witness input, ring node, clocks, resets, scan
   * - east column
     - 22 x 271
     - output register and skid buffer

The die is 420.34 x 271.08 um. Four 88 um tiles and three 8 um channels
give the 376 um rows, and the channels stay within the 10 um limit. The
band is the SRAM height (84 um) plus an 18 um spine corridor above and
below. East of SRAM 8 each corridor carries the results of three tiles
and the factor, sum and weight buses, about 660 nets, and the SRAMs
leave only M6 as a horizontal layer over their own height. An 18 um
corridor gives about 800 horizontal tracks on M2, M4 and M6 after the
routing adjustments, so the nets crossing the band use under half of
its horizontal capacity. Corridors of 6 um overflowed (design review
R19).
The SRAMs (16.72 x 84 um) stand in five facing pairs, the west one of
each pair mirrored (MY), so that both pin edges face an 18 um channel.
From west to east the pairs are SRAMs 0 and 1, 2 and 3, 8 and 9 at the
centre, 4 and 5, and 6 and 7. Pairs lie 6 um apart, so the ten span
5 x 51.44 + 4 x 6 = 281 um, centred on the die. The farthest factor
pin, at the far end of a tile in the upper row, lies about 290 um
(Manhattan) from the output pins of SRAM 8.

The top takes wit_*, ring_*, clocks, resets and scan on its west edge
and out_* on its east edge, in bit order. The out_data pins lie
0.240 um apart (five M4 tracks). The SRAMs obstruct M1 to M4 only, so
the spine buses cross them on M5 to M7.

Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

Top clock tree
~~~~~~~~~~~~~~

Every register on a top port path, the witness buffer at the west edge,
the output buffer at the east edge and the ring node, must be clocked
within 50 ps of the mean register arrival at SS, TT and FF, and every
register clock pin must see at most 60 ps of slew at TT. The tree
builder runs with -balance_levels, clusters of at most 16 sinks within
40 um and a buffer every 60 um, and leaves the gated groups and the free
registers up to about 100 ps apart. A step after it then hooks each SRAM
clock pin, through a buffer of its own, to a tree net about 60 ps before
the mean register arrival, at most two SRAMs on one net. Clock pins over
45 ps at SS get a buffer at the centre of each 20 um group, fed from the
net ahead of their leaf buffer. Last, each gated group and each 20 um
group of free registers whose mean lies over 15 ps from the mean is
moved to a free-running net whose arrival suits it. A late group far
from such a net is fed through a chain of buffers, one stage for every
50 um, that starts at the driver of the earlier net, so that neither a
trunk net nor a chain wire is loaded with a long branch. On top run 10's
placement this left every register within 19.9 ps of the mean on the
flow's estimates, with clock-pin slew at most 52.5 ps.

Each tile clock pin has a buffer of its own (tileclk_u_tileN_core_clk
and tileclk_u_tileN_ring_clk, BUFx4f), added to release 1.0's routed top
by ECO in release 1.1. It stands within 13 um of its pin, on a free site
of the band where no M1 or M2 wiring crosses its pins, and drives the
pin alone, so the tree's long wires end at a buffer input instead of a
tile pin. Its Vt (RVT, LVT or SLVT) is the one that keeps its tile's
arrival closest to release 1.0's. In release 1.1 the tile clock pins see
at most 30.1 ps of slew at TT, against up to 242.4 ps before, and each
arrives 3.8 to 43.1 ps later than in release 1.0 at SS
(runs/top_eco_clock.rst).

The top's input registers are the witness input register for wit_data
and the first register of each scan chain. Their hold is met with hold
buffers placed before routing. The flow repairs them as if the input
came 30 ps before the minimum input delay of 0, because routing took
27 ps of hold at FF from the witness inputs of top run 9.

Clock distribution of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 builds both levels' clocks from the floorplan instead of the
tree builder, which left 239 ps in the tile and 556 ps at the top's
registers in release 1.1 (measure_1.1). Every register sits as many cells
from its clock port as every other of its level, and the top matches the
arrival at each sink by pad buffers instead of by delay chains in a tree.

Core_clk must reach every register of the unit in at most 400 ps at SS,
midway between early and late with the 5% derate. The path to a tile
register is the top's spine to the tile's clock pin, then the tile's own
tree, and the top's registers are matched to the tiles' registers, so the
budget divides as below. The spine figures are estimates on release
1.1's placement, on placement (top_cts_r12) and on global route with
default-rule spines (top_cts_r12_grt_b) and wide spines
(top_cts_r12_wide), and the tile figure is the routed tile's.

.. list-table::
   :header-rows: 1

   * - part
     - budget at SS (ps)
     - placement estimate (ps)
     - global-route estimate (ps)
     - global route, wide spines (ps)
   * - core_clk port to the farthest tile clock pin, spine and driver
     - 240
     - 227
     - 303
     - 234
   * - tile clock pin to the mean tile register
     - 160
     - 149
     - 148
     - 148
   * - total, and the top's registers matched to it
     - 400
     - 377
     - 452
     - 379 (raised 16.5 for a top branch)

Tile clock tree
^^^^^^^^^^^^^^^

The clock pins sit on the tile's spine edge, core_clk at (84.4, 72.2) and
ring_clk at (3.9, 72.2). A root buffer (BUFx16f, SLVT) stands 1.5 um
inside each pin and drives the clock gates and one stand-in for the
free registers. The placer puts the gates near the spine edge, beside
the control logic that enables them, and each gate is resized to ICGx5
in SLVT, because an ICGx2 in RVT took 46 ps into a loaded net.

Under each gate a driver (BUFx12f) beside it feeds trunks (BUFx12f),
each for at most 8 leaves within 45 um, and leaves (BUFx10), each for at
most 32 registers within 20 um. A register slice holds 128 registers
across the tile's 80 um, one or two rows high, so a leaf takes a quarter
of a slice and a trunk half the tile's width. The free registers (5 on
core_clk, 29 on ring_clk) take three BUFx4f in place of a gate. BUFx10
leaves load a trunk with half the input capacitance of BUFx12f leaves
and gave the same arrival with 14% less tree power on the placed tile.

.. list-table::
   :header-rows: 1

   * - group at SS, late, routed tile (tile_r12_1)
     - registers
     - mean arrival (ps)
   * - multiplier bank 1 (farthest, 20 to 45 um from its gate)
     - 1,458
     - 169.1
   * - other gated groups
     - 13 to 288 each
     - 124.0 to 145.2
   * - free registers, core_clk
     - 5
     - 138.2
   * - ring_clk groups
     - 29 to 128 each
     - 157.7 to 162.4
   * - core_clk, all registers (midway, 5% derate)
     - 2,660
     - 156.2 (about 149)
   * - ring_clk, all registers (midway)
     - 277
     - 158.4 (about 151)

The tree has 176 buffers, against 564 cells of the tree builder in release
1.1, and the clock pins see at most 35.6 ps of slew at SS.

Top clock spines
^^^^^^^^^^^^^^^^

A root buffer at each clock port feeds three spines of BUFx16f (SLVT),
one buffer every 95 um, which keeps a stage near 35 ps at SS on the top's
M7 clock wire. The lower tile spine runs along the corridor under the
band (y 84.2), the upper one along the corridor over it (y 186.2) from a
first node halfway up the west column, and the top's own spine beside the
lower one. Each tile clock pin has a driver (BUFx12f) beside it, fed from
the nearest node of its row's spine, so the tree step places and taps the
driver that release 1.1 added by ECO.

The top's 15 clock gates (ICGx5, SLVT) and its free registers, grouped
within 150 um, get branches like the tile's, with a further level of
trunks at twice the span where the trunks spread wider, so the output
buffer's three 1,024-register groups along the east edge have a middle
level. Each gate and its driver stand at the centre of the branch's top
level, because the long wire is better driven by a spine tap than by a
gate. Each SRAM clock pin has a BUFx4f beside it. Taps on the top spine
serve at most 6 of these sinks within 80 um, and each tap stands beside
its spine node, so that the run to its sinks is on the tap's net and the
spine's nets keep their 95 um. All clock nets are routed on M6 and M7.

The arrivals are matched on a global route of the whole design, because
the long spine nets read 20 to 39 ps a stage there against 6 to 11 ps on
the placement estimate. The tile pins are padded (BUFx4f, about 15 ps
each) to the latest of them. The target for the top's registers is that
arrival plus the tile's own insertion (148 ps on core_clk, 149 ps on
ring_clk, from the routed tile), and SRAM clock pins aim 40 ps earlier.
Where a top branch cannot reach the target without pads, the target and
the tile pins rise to it. A delay block after the top spine's root takes
what every sink needs, taps take what all of their sinks need, and each
sink takes the rest, in two rounds of routing.

On release 1.1's placement the spines bring the farthest tile pin to
about 303 ps on that estimate, so the core_clk target is 451.8 ps, above
the 400 ps budget above by the spines' wire (top_cts_r12_grt_b). The
0.16 um wide rule that M6 and M7 allow takes a third off a spine stage;
on all 74 long clock nets global route could not fit it beside the buses
in the corridor (top_grt_r12_wide), but on the 27 spine nets alone it
fits with 0 overflow, and the build uses it there (top_cts_r12_wide):
the farthest tile pin falls to about 234 ps and the target to 379.0 ps on
the global-route estimate. Pads, taps and branches keep the default rule.

Power grid
----------

The tile grid has M1 and M2 rails under the cell rows and M5 and M6
straps, and its supply pins are the M6 straps. The top grid is a mesh
on M8 and M9, fed at bump sites on M9, with M7 straps beneath it that
join the tiles' M6 pins through via stacks. The top's own cells have M1
and M2 rails and M5 and M6 straps, and the M5 straps join the SRAMs' M4
supply stripes.

Static drop adds across the two levels at a tile cell, so the 3% per
rail is split as 0.5% in the tile and 2.5% in the top. The shares
follow the measured drops of the first routed databases (0.31% in the
tile, 2.19% in the top with the tiles' power counted). The top takes
the larger share because its mesh carries the current of all eight
tiles and the ten SRAMs from the bumps. Each SRAM is assumed to draw
3 mW, 30 mW in all, so the top's drop around the SRAMs is an estimate.

Top grid of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps the top grid's layers, widths, via rules and bump sites,
and halves the M7 pitch and divides the M8 pitch by three
(flow/r12/top/pdn.tcl). Every M7 strap lands a V6 array on each tile supply
strap of its net, so each tile's 14 straps per rail are fed at about 227
points instead of 112. M9 holds the bump sites and the macro's supply pins,
so it keeps its pitch. The tile's own grid does not change.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - pitch in release 1.1 (um)
   * - M7
     - 0.544
     - 5.4
     - 10.8
   * - M8
     - 1.6
     - 7.2
     - 21.6
   * - M9
     - 1.6
     - 21.6
     - 21.6

The shares of 0.5% for the tile and 2.5% for the top stay, and release 1.2
holds the sum at a tile cell to 2.3% on each rail. With release 1.1's tile
drops of 0.33% on VDD and 0.30% on VSS (tile_signoff_11), the top may drop
1.97% and 2.00%, against 2.20% and 2.08% in eco_signoff_4. The grid is
sized to remove about 0.35% on VDD, which leaves 0.1% for the placement of
release 1.2.

Where the drop lies
^^^^^^^^^^^^^^^^^^^

In eco_signoff_4 the worst VDD instance is a repair buffer (place16533) in
the lower spine corridor at (312.6, 78.6), 3 um above the north-west corner
of u_tile3. It belongs to a cluster of repair buffers that draws about
31 uW/um2 over 7 by 2.7 um, about fifteen times a tile's mean density. The
worst VSS instance is u_tile5 in the upper row at 2.08%, and the corridor
buffers at (199.0, 192.8) beside it reach 2.07%. In the tile (tile_signoff_11) the
worst cells sit near the spine edge, at (25.2, 69.9) on VDD and
(53.0, 70.2) on VSS.

The table splits the drop at two instances by layer. Each share is the
change of the drop when that layer's resistance is raised by 5%, divided
by ln 1.05, and the shares add up to the drop within 2% (grid_r12_1).

.. list-table:: VDD drop by layer (% of VDD, grid_r12_1)
   :header-rows: 1

   * - layers
     - place16533, 1.1
     - place16533, 1.2
     - u_tile3, 1.1
     - u_tile3, 1.2
   * - rails, V2 to V4 stacks, M5
     - 1.24
     - 1.23
     - 0.00
     - 0.00
   * - M6
     - 0.15
     - 0.09
     - 1.08
     - 0.39
   * - V6
     - 0.08
     - 0.05
     - 0.07
     - 0.09
   * - M7
     - 0.21
     - 0.14
     - 0.24
     - 0.16
   * - V7, M8
     - 0.42
     - 0.21
     - 0.62
     - 0.44
   * - V8, M9
     - 0.13
     - 0.11
     - 0.20
     - 0.15
   * - drop
     - 2.20
     - 1.79
     - 2.18
     - 1.21

The top's analysis draws each tile's current at the middle of each of the
tile's M6 supply straps, which the tile's own analysis takes as ideal
sources. The run along the tile's M6 from the nearest V6 array to that
middle is therefore counted at the top, and in release 1.1 it is the
largest share at a tile.

Pitch and width
^^^^^^^^^^^^^^^

A strap layer's share scales with its pitch over its width, and the tile's
M6 share with the distance from a strap's middle to the nearest V6 array,
which is at most half the M7 pitch. M7 already has the widest width of its
width table (0.544 um), so it can only be made denser. Half the pitch
halves the M6, V6 and M7 shares, which is about 0.2% at the buffer cluster
and 0.7% at a tile. M8 carries no signal. A third of its pitch
would take two thirds of its share if M8 alone spread the current, but M9
feeds it only every 21.6 um, so about half is expected, 0.2% at the
cluster. The two together remove about 0.4% at the cluster and 1% at a
tile. M8 keeps the width of 1.6 um, so the V7 and V8 arrays stay those of
release 1.1. A width of 2.0 um, M8's maximum, at 10.8 um gives the same
drop within 0.03% (grid_r12_1).

The rails, single-cut V2 to V4 stacks and M5 straps under the cluster carry
1.24% of its drop, and no change above M6 reaches them. A cluster of that
density therefore sets the top's figure in release 1.2, and its share
depends on release 1.2's own placement.

M7 straps that only cover the tiles, drawn by the tiles' macro grid with M8
at 10.8 um, cut the top grid's M7 at every tile halo. The corridor straps
then lose their path into the tiles and the cluster's drop rises to 2.31%
(grid_r12_1), so the M7 pitch is uniform.

Expected drop
^^^^^^^^^^^^^

grid_r12_1 builds each grid with pdngen on release 1.1's final top database
and solves both rails with OpenROAD's analyze_power_grid, with the
instance power, layer resistances and bump sites of eco_signoff_4. It was
an exploration in a scratch folder, and its scripts are not part of the
project, so its figures are estimates that release 1.2's sign-off
replaces. The
grid of release 1.1 built this way gives 2.199% and 2.078%, exactly the
sign-off's figures. The placed database of release 1.1 was also run, with
the sign-off's power on the 25,797 instances that it shares with the final
one (186.4 mW of 190.4 mW).

.. list-table:: Worst drop of the top (% of VDD, grid_r12_1)
   :header-rows: 1

   * - database
     - rail
     - release 1.1 grid
     - release 1.2 grid
     - ratio
   * - final
     - VDD
     - 2.199 (place16533)
     - 1.787 (place16533)
     - 0.81
   * - final
     - VSS
     - 2.078 (u_tile5)
     - 1.721 (place16662)
     - 0.83
   * - final, worst tile
     - VDD
     - 2.182 (u_tile3)
     - 1.209 (u_tile3)
     - 0.55
   * - final, worst tile
     - VSS
     - 2.078 (u_tile5)
     - 1.308 (u_tile5)
     - 0.63
   * - placed
     - VDD
     - 2.167 (u_tile3)
     - 1.621 (place17618)
     - 0.75
   * - placed
     - VSS
     - 2.130 (place16497)
     - 1.820 (place16497)
     - 0.85

On release 1.1's placement the same analysis gives the top 1.79% on VDD
and 1.72% on VSS, so the sums would be 2.12% and 2.02%. With the placed
database's ratios they would be 1.98% and 2.08%.

Routing and vias
^^^^^^^^^^^^^^^^

A pair of M7 straps blocks 22 of the 84 M7 tracks in each 5.4 um, so the
grid takes 26% of M7 over the band and over the tiles, against 13% in
release 1.1. Release 1.1's routed top uses M7 lightly. At most 112 M7
wires cross any 21.6 um window (in the east margin), where 250 tracks stay
free. The middle of the band is crossed by 31 wires, and the tiles of a
row by 2.

The V6 arrays keep 3 by 2 cuts at a pitch of 0.34 by 0.08 um, the V7
arrays 21 by 7 cuts at 0.078 um and the V8 arrays 14 by 14 cuts at
0.114 um. The tile origins are not on the 5.4 um pitch, so 69 V6 arrays
at the ends of tile pins have one or two columns at the same pitch. The
closest cuts are 48 nm apart on V6, 46 nm on V7 and 74 nm on V8, against
the deck's 45, 45 and 57 nm. The same count finds V6 cuts 34 nm apart in
a grid built without the cut pitches. pdngen gives the same 162 warnings as for release
1.1, which are M4 to M5 and M2 to M5 vias that it leaves out beside the
SRAMs.

The deck, routing and timing of the new grid were not run. They wait for
release 1.2's top build, as does the drop with release 1.2's power and
placement.

Timing budgets
--------------

Budgets hold at SS, 0.63 V, 100 C with 5% OCV derate, 30 ps of setup
uncertainty and 8 ps of hold uncertainty, and hold is also checked at
FF. SLVT cells may make up at most 32% of the cells, and LVT cells are
unrestricted.

Port budgets count from the mean clock arrival at each level's
registers (at_mean_arrival), not from the clock pin, so a tile's
budgets leave out its insertion delay. The top's tree therefore clocks
each tile's clock pin early by that delay, measured on the tile's own
tree, so that tile and top registers are clocked together.

.. list-table::
   :header-rows: 1

   * - path
     - budget (ps)
   * - SRAM 8 to tile operand registers
     - 240 SRAM (estimate), 390 top wiring, 210 tile, 60 skew, 30 margin
   * - tile result to top output register
     - 250 tile, 720 top wiring and setup
   * - wit_* to input register
     - 450 outside, 490 inside
   * - output register to out_*
     - 400 outside, 570 inside
   * - multiplier segment
     - about 850 of logic and wire

The SRAM has only a typical view. Its clock-to-output of 218 ps is
derated by 10% to 240 ps, so all slack on the factor path and on the
lookup paths is an estimate, and the 30 ps margin is kept for it. The
top's share of the factor path is 240 + 390 + 60 + 30 = 720 ps, and its
5% derate of 36 ps brings the tile pin to 760 ps. The tile keeps
1,000 - 30 - 760 = 210 ps for the operand multiplexer and setup, which
is why the operand registers sit at the pins. The 390 ps of wiring
covers the 290 um to the farthest pin with buffers.

The first estimate gave the top 450 ps of wiring and the tile 820 ps at
its pins, which left the tile 150 ps. Timed flat on release 1.1's final
databases, the factor path reached the tile pins 526.8 ps after the
tile's mean register clock at SS (runs/flat_timing.rst), 293 ps inside
that estimate, while the reset mend's tile, laid out against 820 ps,
missed it by 20 ps at SS on 85 operand registers whose clock subtree
arrived 45 ps before the mean (runs/top_reset.rst). The budget was
therefore moved to 760 ps, which still leaves the top 233 ps over the
measured arrival. The tile's layout keeps aiming at 820 ps
(flow/tile/flow.sdc), 60 ps inside the sign-off budget, so that the
operand multiplexer keeps that margin against the subtree's offset.

With the factor paths met, the same tile missed setup at SS by 3.6 ps
on one command path, cmd_op[0] into the enable of an accumulator clock
gate. Timed flat on release 1.1's final databases the command pins read
419.2 ps after the tile's mean (runs/flat_timing.rst), so the command
budget was moved from 550 to 540 ps, which leaves the top 121 ps over
that arrival; the layout keeps aiming at 550 ps. core_busy and
core_rst_n stay at 550 ps.

On the result path the tile needs about 150 ps from its clock to the
pin, for the scan flop's clock to output, the inverter behind its QN
and the port buffer. Timed flat (flat_run8), the result pins arrive
224.7 ps after the tile's mean register clock, because the arrival also
carries the derate of the top's clock path to the tile, which the tile
alone does not see. The tile keeps 250 ps, and its output delay is
720 ps, which leaves the top 720 ps less 5% derate and 60 ps of skew,
about 625 ps, for the wire east along the band and the output register's
setup. That path had 283.6 ps of slack in flat_run8. The
sum and weight buses start from top registers, about 180 ps faster
than the SRAM, and need about 630 ps with the same wiring, skew, margin
and derate. They are given
750 ps, which leaves the tile 220 ps. The command pins, core_busy and
core_rst_n get 550 ps, and the tile 420 ps; the command pins were later
moved to 540 ps (below). Inside the tile these pins
drive clock gates, whose clock arrives about 140 ps before the
registers' mean and whose setup at the slow corner is about 70 ps, and
the operand selects of 256 register bits. The top keeps each tile's
command register beside its pins, so its share is the clock to output
of one register, a short wire and the buffer trees of the advance,
busy and reset nets.

A multiplier segment has 1,000 - 30 ps less about 70 ps of clock to
output and setup, and the 5% derate leaves about 850 ps of logic and
wire. On the witness input 1,000 - 30 - 450 = 520 ps remain inside, of
which 490 ps are budgeted and 30 ps kept as margin. On the output
1,000 - 30 - 400 = 570 ps remain.

.. list-table::
   :header-rows: 1

   * - tile port
     - delay (ps)
     - inside the tile (ps)
   * - factor_data
     - 760 input
     - 210
   * - sum_data, weight_data
     - 750 input
     - 220
   * - cmd_*
     - 540 input
     - 430
   * - core_busy, core_rst_n
     - 550 input
     - 420
   * - result_data, result_valid
     - 720 output
     - 250
   * - ring_in, ring_out
     - 2,770 input and output
     - 2,200

The ring delays are set from what the tile keeps, 2.2 ns on each ring
port. Each tile is timed alone, so the two tiles on a link must together
leave time for the wire between them. 5,000 - 30 - 2 x 2,200 = 570 ps
remain for it. ring_in is registered at the west edge, so the top's
2,500 ps at ring_in leave 2,470 ps to that register, and the register
drives the ring_in pin of tile 0 over a link of its own.

Hold between two registers of a tile needs margin in the tile alone.
Where their clock paths part at the tile's clock pin, the tile credits no
common path, but inside the top the wire from the top's last clock buffer
to the tile pin (about 120 ps at FF) carries the early and late derates
uncredited, which costs such a pair about 12 ps (runs/tile_hold.rst). The
tile's hold stage therefore holds register-to-register hold at 18 ps in
the tile alone. In release 1.2 each tile clock pin drives the tile tree's
root buffer alone, so no pair parts at the pin, and the worst pair of each
clock reads the same slack flat and in the tile alone (7.6 and 13.4 ps at
FF, runs/tile_hold_r12.rst): flat timing needs no margin in the tile. The
stage is kept at 18 ps in release 1.2's tile because its Vt moves save
about 0.05 mW a tile and add no cell. At the top, the Vt stage moves the cells of the command,
busy and reset paths into the tiles to SLVT, so that the top's share
stays within its 540 and 550 ps.

Sizes
-----

Tile size
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - flops
     - count
   * - operands
     - 256
   * - bank 1
     - 1,458
   * - bank 2
     - 288
   * - accumulators
     - 256
   * - base and weight
     - 256
   * - result and result_valid
     - 129
   * - command tags
     - 12
   * - coefficient crossing
     - 3
   * - ring node
     - about 275
   * - reset synchronizers
     - 4
   * - total
     - about 2,940

The flops outside the multiplier come to about 1,190 at any depth. The
ring node is dominated by the 120-bit coefficient assembly register and
the 128-bit hold register.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
   * - synthesis, before scan
     - 20,522
     - 3,073.9
   * - placed, ideal clocks
     -
     - 3,250
   * - routed
     - 21,760
     - 3,398

The synthesis row is the depth-6 trial, which has 8,520 XOR and XNOR
cells and 962 um2 of flops, and carries 360 more bank 2 flops than the
RTL now has. The 729 leaves take 2,916 AND terms. The placed and routed
areas include 934 taps, and the routed area also the clock tree, the
scan flops (0.073 um2 more each) and the repair buffers.

Top size
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - flops
     - count
   * - output register and two-beat skid buffer
     - 3,072
   * - pair registers
     - 512
   * - sum and weight registers
     - 256
   * - input register, load low beat, lookup addresses
     - 192
   * - command registers (four per tile), core_busy, tile resets
     - 35
   * - counters, captured configuration, advance, control
     - about 200
   * - ring node and registers
     - about 150
   * - total
     - about 4,500

With the queue multiplexers, the XOR trees and the bus buffers the top
was planned at 15,000 cells.

Each bit of the factor bus drives operand A of eight tiles, 1,024 loads
spread over both tile rows. The sum bus has the same 1,024 loads, and
1,024 result bits return to the output buffer.

Cell counts
~~~~~~~~~~~

The counts below are standard cells in the final databases, without
fill, decap and tap cells and without the SRAM and tile macros, counted
by scripts/cell_counts.tcl. Clock tree, repair and hold buffers are
included. The tile is counted after its hold stage (the same as in
tile_eco3) and the top after the ECO of release 1.1 (top_eco_clock_4),
and the full unit is the top and eight tiles.

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - measured
     - flops
     - buffers and inverters
     - taps
   * - tile
     - 20,000
     - 21,575
     - 2,937
     - 3,900
     - 927
   * - top
     - 15,000
     - 28,753
     - 4,527
     - 11,583
     - 8,778
   * - full unit
     - about 175,000
     - 201,353
     - 28,023
     - 42,783
     - 16,194

The tile is 8% over its plan, and about 1,050 cells above the depth-6
trial synthesis, which had no clock tree, scan or repair cells. The top
is 92% over, most of it in buffers that repair added during placement,
hold repair and the port and clock buffers, none of which the plan
counted. The full unit is therefore 15% over 175,000.
