Mutant survivors
================

The sign-off command's mutants check draws 30 mutants over all modules
and 20 more in control logic, each from the text of one expression, so
that the same RTL gives the same draw. A mutant is caught when a run of
the bench fails or hangs. The bars are 26 of 30 and 14 of 20. A mutant
that a proof shows to change no output is replaced, and one whose proof
does not finish within about a minute stays a survivor.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all modules
     - control logic
     - survivors
   * - top
     - mutants, at commit 3a8f656
     - 26 of 30
     - 17 of 20
     - 7
   * - top
     - mut_mle2
     - 26 of 30
     - 18 of 20
     - 6
   * - top
     - mle_bench, witness skid entries removed
     - 26 of 30
     - 18 of 20
     - 6
   * - top
     - mut_mle3
     - 27 of 30
     - 18 of 20
     - 5
   * - top
     - mut_mle4, wit_ready check added
     - 27 of 30
     - 18 of 20
     - 5
   * - tile
     - mut_tile2
     - 29 of 30
     - 20 of 20
     - 1
   * - tile
     - mut_tile3
     - 29 of 30
     - 20 of 20
     - 1

The figures are those of each run's sign-off report, and
mutants/mutants.csv beside it lists every mutant with its verdict. All
runs of the top bench take 16.7 s of simulation (mut_mle3), and those
of the tile, with its own bench, 21.8 s (mut_tile3). mle_bench ran
the bench of mut_mle2 on the RTL without the witness skid entries, and
drew the same survivors.

wit_ready check
---------------

The interface's rule that wit_ready stays high from its first rise until
the last word of a load or an evaluation is taken had no bench check of
its own. The top bench now flags a fall of wit_ready while words are
still needed, outside a core reset. On a copy of the RTL whose witness
buffer drops wit_ready for one cycle when 100 words remain, every one of
the 11 runs failed on that message alone (119 errors; the workload run
ends ``BENCH FAIL (13 errors in test workload)``). On the RTL every run
passes (mut_mle4: ``signoff run --only lock,design,bench,mutants,coverage``,
6 threads, 11 minutes)::

   PASS  bench        15 of 15 items passed, 275 s
   PASS  coverage     4 of 4 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 661 s

The draw and its survivors (4, 13, 23, 94, 96) are those of mut_mle3,
since the RTL is unchanged and the added check sees none of them.

Survivors at the top
--------------------

The table lists the survivors of mut_mle2 and how each is answered.
Line numbers are those of commit 3a8f656, and mut_mle3 reports the same
lines.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - seen at the ports
     - answer
   * - 4
     - rtl/skarn_tile.sv:80, ``cmd_valid & (cmd_op >= OP_EXPAND)`` stuck
       at 1 in the operand load enable
     - never
     - none possible, see below
   * - 13
     - rtl/skarn_reset_sync.sv:12, the first stage of a tile's core-side
       copy of the ring reset is never reset
     - never
     - none possible
   * - 23
     - rtl/skarn_tile.sv:239, the weight gate not forced open in reset
     - at the tile only, as the weight after a core reset
     - tile bench, run ``commands``
   * - 25
     - rtl/skarn_sequencer.sv:225, the evaluation set-up one step short
     - as the time from START to the first wit_ready
     - caught in mut_mle3, first by the run ``smoke``
   * - 94
     - rtl/skarn_tile_ring.sv:191, the hold register's gate open at
       every ring edge outside reset
     - at the tile only
     - tile bench, run ``coefficient``
   * - 96
     - rtl/skarn_sync.sv:14, a tile's busy synchronizer never reset
     - never at the top, at the tile only in the cycles where refusals
       stop after a core reset
     - tile bench, run ``coefficient``
   * - 99
     - rtl/skarn_tile.sv:224, the result gate not forced open in reset
     - at the tile only, as result_data after a core reset
     - proved equivalent from a start of zeros at the top, tile bench,
       run ``coefficient``

Mutant 4 lets the operand registers load at every advancing edge
without a command. Every command that reads the operands (expand to
rescale) loads them at its own issue edge, and bank 1 takes them at the
next advancing edge, which is also the first edge at which a later load
could change them. Clear, drain and the reserved code use no product.
No output changes at either level, and the proof does not finish
within its time because of the multiplier behind the operands.

Mutant 13 makes the copy release one core edge after the tile's
ring_rst_n rises instead of two. The ring end of the coefficient
crossing is cleared by the same reset at its first edge, and no write
can toggle it again for 17 ring cycles, so both ends read 0 whichever
edge the copy releases on.

Mutant 23 leaves the weight register unchanged through a core reset,
where the RTL shifts weight_data in. The top shifts a whole weight in
before any take, block or rescale reads it, so the top's outputs do not
change. At the tile's ports the weight after a core reset is now given
in doc/interface.rst (Commands), and the tile bench's run ``commands``
multiplies with it before a new weight is shifted in.

Mutant 25 ends the evaluation's set-up one edge early, so wit_ready
first rises one core cycle sooner after START and every later event
moves with it. doc/interface.rst (Evaluation) now gives wit_ready's
first rise as 5 or 6 core cycles after the START write completes at the
top node, and every evaluation of a case checks it.

Mutant 94 lets every ring edge overwrite the held coefficient. At the
top the tile copies it within three core cycles of the latch edge,
before the next ring edge, because ring order keeps core_busy low then
(doc/plan.rst, Configuration ring). At the tile's ports core_busy can
rise in the ring cycle that ends the write, so the ring node takes the
write while the core side waits, as doc/interface.rst gives for a
toggle that arrives while core_busy is high. The tile bench's run
``coefficient`` does this, passes further packets, checks that the copy
made when core_busy falls is the held value, and fails with the mutant
built in by hand. It counts in the tile configuration's mutants check.
The sign-off command does not count an extra bench at a release.

Mutant 96 lets the synchronizer pass core_busy during a reset instead
of reading 0, which changes refusal only in the two ring edges after a
reset ends. No coefficient write can complete there at the top: after a
ring reset a write needs 17 flits, and after a core reset core_busy is
already low. At the tile's ports, with core_busy held high across the
end of a core reset, the RTL takes writes that complete at ring edges 3
and 4 after the reset and refuses them from edge 5, as doc/interface.rst
(Ring node of a tile) now gives. The tile bench's run ``coefficient``
checks edges 2 to 5.

Mutant 99 keeps the last result through a core reset, where the RTL
loads the cleared acc1. The output buffer takes result_data only at a
push, which always follows a fresh result, so the top's outputs do not
change, and the proof replaces this mutant as equivalent at the top.
At the tile's ports result_data reads 0 from the second edge of a core
reset (doc/interface.rst, Commands), and the tile bench compares it in
every cycle.

Checks added
------------

.. list-table::
   :header-rows: 1

   * - check
     - bench run
     - specification
   * - STATUS reads busy after a ring reset alone while an expansion
       still runs
     - reset_ring
     - doc/interface.rst, Top node registers
   * - the first beat of an expansion leaves 26 or 27 core cycles after
       START completes at the top node
     - every expansion of a case
     - doc/plan.rst, Start-up
   * - out_valid rises at most 64 cycles after an evaluation's last word
     - every evaluation of a case
     - doc/interface.rst, Evaluation
   * - every tile command against a model of the command table, with
       result and result_valid compared in every cycle, through stalls
       and both resets
     - tile bench, commands
     - doc/interface.rst, Commands
   * - a coefficient copy waits while core_busy is high, survives later
       traffic and is dropped by either reset
     - tile bench, coefficient
     - doc/interface.rst, Ring node of a tile
   * - wit_ready first rises 5 or 6 core cycles after START completes at
       the top node
     - every evaluation of a case
     - doc/interface.rst, Evaluation
   * - the weight after a core reset is the last eight weight_data values
       sampled in reset
     - tile bench, commands
     - doc/interface.rst, Commands
   * - result_data reads 0 from the second edge of a core reset
     - tile bench, commands and coefficient
     - doc/interface.rst, Commands
   * - with core_busy high across the end of a core reset, writes that
       complete at ring edges 2 and 5 are refused and those at edges 3
       and 4 are taken
     - tile bench, coefficient
     - doc/interface.rst, Ring node of a tile

The START edge at the top node is not visible at the ports. The bench
takes it from a packet for the next unit, which the top node registers
at the edge where it would have taken the same flit.

Each new check was seen to fail on a fault built in by hand. With the
expansion's last set-up step moved from 16 to 17, every expansion's first
beat left 27.7 core cycles after START (26.7 without the fault). With
STATUS.busy taken from the START and done toggles alone, STATUS read
``00000000`` after the ring reset in reset_ring. With the bound of the
evaluation's drain lowered to 17 cycles in a copy of the bench, every
evaluation failed at 18 cycles, which is the RTL's figure. In the tile
bench, the hold register's gate inverted (mutant 94) and result_valid
left out for a drain each failed, and so did the bench's own multiplier
with the multiply by X left out, against the model's vectors.

The four later checks were seen to fail in the same way, each with one
mutant built by hand into a copy of the RTL. With mutant 25 every
evaluation failed, wit_ready first rising 4.707 core cycles after START
(5.707 in the RTL). With mutant 23 the run ``commands`` failed on the
drain after the core reset, and with mutant 99 the run ``coefficient``
failed on result_data after each core reset. With mutant 96 the run
``coefficient`` failed on the report flits of the writes that complete
at ring edges 3 and 4.

Survivors at the tile
---------------------

The tile configuration draws its own 50 mutants from the tile's
modules. The one survivor of mut_tile3 is again mutant 6, which holds
the coefficient assembly register's gate open at every ring edge. A coefficient write's 16 data
flits follow its header on consecutive ring cycles, and any other flit
cuts the packet, so the 15 bytes in the assembly register when the last
flit arrives are those of the write either way, and no output changes.
The hold register's gate (mutants 15 and 98 of this draw) is caught by
the tile bench's run ``coefficient``. At a release, where only the top's
bench counts, the tile's figures are 27 of 30 and 18 of 20.

Remaining survivors
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - reason
   * - top
     - 4 (reset mend draw)
     - change no output at either level, and their proofs do not
       finish within the check's time
   * - top
     - 23, 96, 107 (reset mend draw)
     - change no output of the top. The tile bench fails on each of
       them built in by hand, but the sign-off command counts an extra
       bench only in the configuration that names it.
   * - tile
     - 5 (reset mend draw)
     - changes no output, since a coefficient write's flits arrive on
       consecutive ring cycles

Draw of the reset mend
----------------------

On the RTL of the second reset mend (bench33, the top's bench group at
29ee179) the top's draw keeps 28 of 30 and 18 of 20 (control). Its
survivors are 4 and 23 in the full draw and 96 and 107 in the control
draw, and 13 and 94 are caught. Mutant 107 inverts ring_reset_late_n in
the enable of a tile's hold register gate, so the hold register reloads
at every ring edge. In the top a copy never waits, because writes in
ring order are refused while busy, and the core copies the register
within a ring cycle of the write. A tile bench built by hand with the
mutant fails ``coefficient`` (3 errors) and ``reset_core_coefficient``
(2 errors, at the writes of edges 3 and 4 after a core reset). Those
catches depend on the idle byte on the ring when core_busy falls, so
``reset_core_coefficient`` now also writes a coefficient with no zero
byte at edges 3 and 4 and sends 74 flits of other traffic with non-zero
bytes past the node while its copy waits, and fails with 4 errors on
the mutant. The tile's own draw in reset_signoff_1 keeps 29 of 30 and
20 of 20, and its survivor (mutant 5) is the assembly gate held open, as
mutant 6 was above.

The plan's drain table puts an evaluation's result in the output
register at edge W+17 and lets the sink take it at W+18. The RTL XORs
the eight results in the head one edge after they land, so out_valid
rises after edge W+18, and the sink takes the result at W+19. The
plan's own figure of 65,554 cycles for a 2^22-bit column agrees with
the RTL. The bench holds the evaluation only to the interface's bound
of 64 cycles.
