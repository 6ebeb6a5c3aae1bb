Jamesonite-GKR specification
============================

Jamesonite-GKR is the offline memory-checking prover of the accelerator, and the chip
carries 16 of these engines. For one memory segment it takes 1,024 tuples (address,
value, timestamp) in four sets (init, read, write, final) and proves to its neighbor,
the transcript hash unit, what the grand product of each set is. A memory trace is
consistent when the init product times the write product equals the read product times
the final product, and the verifier checks that identity on the four roots we send.
All arithmetic is in QM31, the degree-4 extension of Mersenne-31. The block is
implemented flat in ASAP7 at a 938 ps core clock, in two revisions (base and drop)
that share one outline.

Ports, beat formats, the message order, registers and the outcome wherever requests
meet are fixed in the interface document (Jamesonite-GKR interface) and are not
repeated here.

How a segment is proved
-----------------------

Fingerprints
~~~~~~~~~~~~

A tuple ``(a, v, t)`` of the running segment becomes the leaf
``gamma - (a + alpha v + alpha^2 t)``, with ``alpha`` and ``gamma`` taken from the
transcript at the start of the segment. The drop revision adds an 8-bit table ID as
``alpha^3 id``, so that several lookup tables can share one memory check. Leaves are
written in arrival order within their set, and the four sets may arrive interleaved in
any order.

Product trees
~~~~~~~~~~~~~

Each set fills one 256-leaf tree. Layer 8 holds the leaves, a node of layer ``m`` is the
product of its two children in layer ``m + 1``, and layer 0 is the root. We keep every
layer in SRAM because the sumcheck walks back down through all of them. A tree takes 255
products, so the four take 1,020.

Batched sumcheck, layer by layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the trees are built we send the four roots and the two layer-1 entries of every
tree. From then on each layer ``k`` (1 to 7) reduces a claim about layer ``k`` to a claim
about layer ``k + 1``. Layer ``k`` has ``2^k`` entries, and its sumcheck runs over two
tables per tree taken from layer ``k + 1``: ``L_t`` holds the even entries and ``R_t``
the odd ones, ``2^k`` words each. The four trees are combined by a batching challenge
``lambda``, so one sumcheck of ``k`` rounds serves all four.

A layer starts with two preparation passes:

* Lambda scaling multiplies ``L_t`` by ``lambda^t`` in place for trees 1 to 3, so that
  the four trees' terms can simply be added during the rounds.
* The eq build writes the equality table of the layer's point ``r_k`` into an EQ SRAM.
  It starts from the single entry 1 and doubles the table once per coordinate ``z``.
  Each entry ``e`` becomes ``e z`` and ``e - e z``, so a doubling costs one product per
  existing entry.

Each round then has two passes. Round ``j`` works on ``h = 2^(k - j)`` pairs ``T[x]`` and
``T[x + h]``, binding the highest remaining variable first.

* The evaluation pass computes ``s(0)``, ``s(2)`` and ``s(3)`` of the round polynomial.
  Every table is linear in ``X`` between ``T[x]`` and ``T[x + h]``, so its values at 2 and
  3 are ``2 T[x + h] - T[x]`` and ``3 T[x + h] - 2 T[x]``. Per pair we form ``L_t R_t`` at
  the three points for each tree (12 products), add over the trees, and multiply each sum
  by the eq value at the same point (3 products). That is 15 products a pair. We do not
  send ``s(1)``, because the transcript derives it from its own running claim. The
  engine therefore keeps no claim.
* After the round challenge ``r`` arrives, the fold pass replaces ``T[x]`` with
  ``T[x] + r (T[x + h] - T[x])`` for the eight layer tables and the eq table. That is 9
  products a pair.

After the last round every table is down to one word, and we send ``lambda^t L_t(r)``
and ``R_t(r)`` for each tree. The engine has no inverter, so the verifier divides the
first by ``lambda^t`` itself. This is also why a zero ``lambda`` is a protocol error.
For ``k < 7`` the transcript then sends a line challenge ``c`` and the next ``lambda``.
The point of layer ``k + 1`` is ``c`` followed by the round challenges, as the interface
document gives it (section Message order of a segment).

As an example, take layer 3. Its tables are layer 4's 16 entries, with ``L_t`` at words
240 to 247 of ``A_t`` and ``R_t`` at the same words of ``B_t``. Lambda scaling takes 24
products and the eq build 7. Round 1 folds the pairs (240, 244) to (243, 247), round 2
the pairs (240, 242) and (241, 243), and round 3 the single pair (240, 241). After that
``A_t[240]`` holds ``lambda^t L_t(r)`` and ``B_t[240]`` holds ``R_t(r)``. The layer has
7 pairs in all, and in general layer ``k`` has ``2^k - 1``.

Exchange with the transcript
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine drives the protocol and the transcript answers. A segment starts with a
START beat that carries the segment number and an epoch. The transcript answers with an
ECHO of that value and the challenges ``alpha`` and ``gamma``. The roots and layer-1
entries are answered by the first line challenge and ``lambda``, every third ROUND
beat by a round challenge, and every layer's claims but the last by a line challenge and
a new ``lambda``. DONE ends the segment. That makes 36 turnarounds: the start, the
first line challenge, 28 rounds and 6 layer ends.

Stale beats are the main protocol hazard. After a reset, an error or a retry, the tuple
router and the transcript may still hold beats of an earlier segment. A retry reuses the
segment number, and when the 16 engines are dealt segments in turn, the number's low
bit (all that a challenge beat carries) never changes on one engine. Every start
therefore carries an epoch as well as the segment number. The engine drops every
challenge beat until it takes the ECHO that matches its START, and a tuple is taken
only when both its segment number and epoch match. While no segment runs, every tuple
and challenge beat is accepted and dropped, so neither partner stalls. The ring
response to the START write comes back only after the core has left idle, and tuples of
the new segment must not be sent before that response.

Arithmetic
----------

An element is four 31-bit coordinates (124 bits), stored in a 128-bit word with the top
four bits zero. Inside the datapath a coordinate may hold ``p = 2^31 - 1`` as a second
code for zero, which saves a compare after every add. Every value written to an SRAM or
a port is canonical.

A QM31 product (an E job) is nine base products. It uses Karatsuba over CM31 (three CM31
products), and Karatsuba again inside each CM31 product (three base products each).
The pre-adds form the nine operand pairs, and the recombination subtracts and multiplies
by ``2 + i``. Multiplying by 2 is a one-bit rotation modulo ``p``. A fingerprint job is
the two scalar products ``alpha v`` and ``alpha^2 t`` (four base products each, no
recombination), summed when the job is released. The drop adds ``alpha^3 id``, so its
fingerprint job has twelve base products.

The write-back value, the tree sums of a pair and the three round sums all go through
one shared adder in the corner datapath, where the array's results arrive. Each sum
closes its 4 x 31-bit end-around-carry add in that one cycle. This is one of the two
tightest path groups of the placed base (2 to 6 ps left in ``base-2``, ideal clocks).

On the routed databases, timed with their SPEF at SS in the functional mode with the test
inputs low, the registers that this adder feeds end as follows:

.. list-table:: Worst setup slack at SS behind the shared adder (final databases of ``closure-3``, ``make risks``)
   :header-rows: 1

   * - registers (124 each)
     - base
     - drop
   * - round sums, ``u_datapath.round_sum[2]``
     - +4.0 ps
     - +5.4 ps
   * - tree sums, ``u_datapath.tree_sum0[2]``
     - +4.1 ps
     - +11.9 ps
   * - tree sums, ``u_datapath.tree_sum1[2]``
     - +7.1 ps
     - +12.3 ps
   * - write bus, ``u_datapath.write_data``
     - +5.8 ps
     - +12.7 ps

All 496 meet setup in both revisions of ``closure-3``, and the base's worst path of all
(+4.0 ps) is a round sum: the adder's registers remain the tightest group. In
``release-1.0`` 27 failed in the drop, by up to 49.7 ps on the round sums; that drop had
lost about 120 ps of data-path delay on these paths from the placement estimate to
global route, with long nets left on M2 and M3, which the resistance-aware layer
assignment of ``closure-3`` removed (run ``grt-layers``). In ``closure-2`` all 496 met
setup (+3.7 to +31.7 ps), and in ``drop-5`` ten failed, by up to 9.8 ps. The margin is a
few ps on the base, so a slower corner or a longer wire on these paths would show here
first.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - unit
     - job
     - cells at P = 4 (plan, estimate)
   * - tuple ingest
     - 128-bit skid buffer, field split, set tag and counts, fingerprint adds, leaf writes
     - 3,500
   * - multiplier array
     - P pipelined M31 lanes, slot ledger, pre-adds, recombination
     - 22,500 (4,500 a lane)
   * - layer builder
     - pair reads, products and write-back of each tree layer
     - 1,500
   * - batched sumcheck
     - set-up, evaluation and fold job streams, corner datapath with the extrapolation,
       tree sums, round sums and the shared result adder
     - 7,000
   * - leg interfaces (two)
     - five SRAM wrappers each, command registers, one read bus and one write bus per
       leg, leg-mouth register
     - 5,500
   * - transcript links
     - challenge receiver and proof sender with their skid buffers, beat kinds
     - 1,500
   * - sequencer and register ring
     - segment control, job launch with the scoreboard and port reservations, ring
       node, register file, crossing
     - 3,500
   * - clock gates, resets, scan
     -
     - 500
   * - repair and buffering after placement
     - about 10%
     - 4,500
   * - total
     -
     - about 50,000

The sizing parameter is ``MUL_LANES`` (P), 3 to 5. The specified sizes (50,000 cells
base, 54,000 drop) count placed cells, so we carried the base through placement and
repair at three and four lanes and kept the count nearer 50,000 (the ``sizing`` run).
P is 3.

.. list-table:: Base cell counts, ``sizing`` run (no clock tree, taps and SRAMs not counted)
   :header-rows: 1

   * - P
     - synthesized
     - placed
     - flops
   * - 3
     - 50,808
     - 51,207
     - 8,740
   * - 4
     - 55,023
     - 55,681
     - 9,218

A lane with its share of the queue and recombination costs about 4,500 placed cells, as
planned. Five lanes were not placed. The drop synthesizes to 53,144 cells at three
lanes (the ``outline`` run), 2,336 more than the base, well under the 4,000 that the
specification estimates, because its three extra scalar products reuse the lanes. The
drop has not been placed.

Memories
--------

Ten ``fakeram_256x128`` macros (16.72 x 84 um) hold every table, each behind the wrapper
``sram_256x128`` (macro instance ``u_macro``). Tree ``t`` has ``A_t`` for the even
entries of every layer and ``B_t`` for the odd entries. EQ0 and EQ1 hold the equality
table.

.. list-table::
   :header-rows: 1

   * - leg
     - quarter of the L
     - SRAMs
     - wrapper instances
   * - ``u_leg0``
     - northwest
     - ``A_0``, ``B_0``, ``A_1``, ``B_1``, EQ0
     - ``u_sram_a0``, ``u_sram_b0``, ``u_sram_a1``, ``u_sram_b1``, ``u_sram_eq``
   * - ``u_leg1``
     - southeast
     - ``A_2``, ``B_2``, ``A_3``, ``B_3``, EQ1
     - the same names, numbered within the leg (``u_leg1.u_sram_a0`` is ``A_2``)

Inside the sequencer an SRAM is a 4-bit number, with the leg in bit 3 and the wrapper
in bits 2:0 (0 to 3 for ``A``, ``B`` of the leg's two trees, 4 for EQ). So ``A_t`` is
``{t[1], 0, t[0], 0}``, EQ0 is 0x4 and EQ1 is 0xC.

Layer ``m`` has ``2^m`` entries. Entry ``i`` sits at word ``256 - 2^m + floor(i / 2)``
of ``A_t`` when ``i`` is even and of ``B_t`` when ``i`` is odd.

.. list-table::
   :header-rows: 1

   * - layer
     - entries
     - words in ``A_t`` and ``B_t``
   * - 8 (leaves)
     - 256
     - 0 to 127
   * - 7
     - 128
     - 128 to 191
   * - 6
     - 64
     - 192 to 223
   * - 5
     - 32
     - 224 to 239
   * - 4
     - 16
     - 240 to 247
   * - 3
     - 8
     - 248 to 251
   * - 2
     - 4
     - 252 and 253
   * - 1
     - 2
     - 254
   * - 0 (root)
     - 1
     - 255 of ``A_t`` only

With this map the tree builder finds both children of a node at the same word of
``A_t`` and ``B_t``, and the sumcheck of layer ``k`` finds ``L_t`` in ``A_t`` and
``R_t`` in ``B_t`` at the words of layer ``k + 1``. The folds work in place, so they
destroy layer ``k + 1``, which is never needed again.

The equality table of layer ``k`` takes words 0 to ``2^k - 1`` of an EQ SRAM, at most
127. The top of EQ0 holds the layer's point and the powers of ``lambda``, which the
set-up jobs read like any other operand:

.. list-table:: Upper words of EQ0
   :header-rows: 1

   * - word
     - contents
     - written by
   * - 0xF0
     - the line challenge ``c`` of the current layer
     - the LINE beat
   * - 0xF1 to 0xF6
     - the round challenges of the previous layer, the last one at 0xF1
     - round ``j`` of layer ``k`` writes word ``0xF0 + k + 1 - j``
   * - 0xF9
     - ``lambda``
     - the LAMBDA beat
   * - 0xFA, 0xFB
     - ``lambda^2``, ``lambda^3``
     - the first two set-up jobs of the layer

So the point of layer ``k + 1``, ``(c, r^(k), ..., r^(1))``, is already in words 0xF0
to 0xF0 + k when its eq build starts, and no word is copied. The round challenges of
layer 7 are written up to 0xF7 as well and never read, and 0xF8 is unused.

Every macro is single-port, so it takes one read or one write a cycle. The wrapper
registers the command beside the macro, and the read word is registered at the leg
mouth. Each leg merges its five macros onto one 124-bit read bus and one 124-bit write
bus, and the write bus register sits at the corner and drives both legs. Two macros of
one leg are never read in the same cycle, so the tree builder reads the two children of
a node in consecutive cycles. The eq table ping-pongs, so every pass that rewrites it
(a doubling or a fold) reads one EQ SRAM and writes the other. This also spreads the eq
traffic over both legs.

Multiplier array
----------------

Every product in the engine passes through one array of P lanes. A lane is a
three-stage pipelined Mersenne-31 multiplier, and a slot is one lane in one cycle. An E
job takes nine slots. A fingerprint job takes eight, or twelve in the drop, and at P = 3
it is padded to whole rows (nine, or twelve in the drop) so that every job starts on
lane 0. Because every job has at least eight slots, at most one job completes a cycle
for any P up to 8, and the recombination stage releases at most one result a cycle.

Jobs are reserved ``RESERVE_AHEAD`` = 5 cycles before they arrive. The slot ledger
(``mul_packer``) counts the slots already taken in the issue window and grants a
reservation only when the job's slots still fit in that window behind the earlier
jobs. The window is three cycles of P slots, except in the drop at P = 3, where a
twelve-slot job needs four. A granted job therefore always finds its slots free, and a
job that does not fit waits in the sequencer, not in the array.

.. list-table:: Issue window and latency (``ARRAY_LATENCY`` in the package)
   :header-rows: 1

   * - P
     - window, base
     - latency, base
     - window, drop
     - latency, drop
   * - 3
     - 3 cycles (9 slots)
     - 10
     - 4 cycles (12 slots)
     - 11
   * - 4
     - 3 cycles (12 slots)
     - 10
     - 3 cycles (12 slots)
     - 10
   * - 5
     - 3 cycles (15 slots)
     - 10
     - 3 cycles (15 slots)
     - 10

Recombination always waits for the last row of the window, so the latency from a job's
arrival to its result is the same for every job of a build and results leave in
arrival order. In the drop at P = 4 a fingerprint job fits only when the window is
empty, and at P = 5 only behind at most three taken slots. That costs the drop a few
cycles over the slot count, which the bench measures (see Cycle budget).

Scheduling
----------

Job timing
~~~~~~~~~~

Every job is launched by the sequencer and then runs on a fixed schedule, so its
write-back cycle is known at launch. For a job launched in cycle ``D`` at latency 10:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - ``D``
     - launch: slots granted, read and write ports free, no write pending to a word read
   * - ``D + 1``
     - first read command to its SRAM wrapper, which registers it
   * - ``D + 2``, ``D + 3``
     - the macros read the first and the second word
   * - ``D + 4``
     - first word in the leg-mouth register, captured at the corner
   * - ``D + 5``
     - second word at the leg mouth, the job meets the array (``RESERVE_AHEAD``)
   * - ``D + 15``
     - result leaves the array, the first word is added back for a fold or a leaf,
       the sum is made canonical into the write bus register
   * - ``D + 16``
     - the macro writes the result (``D + 6 + ARRAY_LATENCY``)

``JOB_WRITE`` = ``RESERVE_AHEAD + ARRAY_LATENCY`` = 15 (16 in the drop at P = 3) is the
depth of the sequencer's write pipeline.

Fold latency
~~~~~~~~~~~~

The architecture allows at most 16 cycles from a layer read to the write-back of its
folded value, because the last rounds of each layer re-read tables of a few words at
once. A fold reads ``T[x]`` and ``T[x + h]`` in cycles ``D + 2`` and ``D + 3`` and writes
``T[x]`` in ``D + 16``, so the read-to-write-back time is 14 cycles, and 15 in the drop
at P = 3. That leaves two cycles of margin, one in the drop at P = 3. The leg-mouth
register could still be removed if routed timing allows it, which would give one cycle
more.

On the frozen RTL (b7ac2f7) every fold in the twelve bench runs writes back exactly 14
cycles after the macro read of its first word in the base, and 15 in the drop at P = 3.
There is no spread, because nothing can delay a launched fold. We measure this with a
monitor bound into the sequencer (``tb/fold_latency.sh``), outside sign-off, whose bench
may not look inside the design. Note that the RTL assertion counts from the read command,
one cycle before the macro read. Its count is 15 and 16, so by that count the drop meets
the bound with no cycle to spare.

A queue at the array would stretch this. In the last round of a layer nine fold jobs
reach the array within 13 cycles, and queued, the ninth would write 25 cycles after its
read (31 at P = 3). A fold is therefore launched only when the ledger has granted its
nine slots for the cycle in which its operands arrive.

Scoreboard and port reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads often follow closely on writes to the same word. At P = 4, for example, the root
of tree 0 reads ``B_0`` word 254 five cycles before layer-1 entry 1 is written there,
and the first eq doublings read words whose writes are still in the array. Since a
job's write-back cycle is fixed at launch, one shift register of ``JOB_WRITE`` entries
(SRAM, word and kind of every launched job's write) serves both as the scoreboard and
as the port reservation. A candidate job is launched only when all of the following
hold:

* the array grants its reservation,
* no entry but the oldest holds a write to a word that the job reads (the oldest writes
  before the job's first read),
* the entries two and three from the end, which write in the cycles of the job's two
  reads, do not write the SRAMs that it reads,
* the previous job's second read is not on the leg of this job's first read, since both
  would use that leg's read bus in one cycle.

A held job keeps its place, and its source offers it again the next cycle. The holds
bind at the top of the trees, in the first eq doublings and in the last rounds of each
layer, and their cost is in the measured segment cycles.

The RTL checks these rules with assertions on every bench run: the array receives a job
only in a cycle reserved for it, no leg has two reads in one cycle, no SRAM is read at a
word with a write in flight, no SRAM sees a read and a write or two commands on one bus
in one cycle (in ``leg_interface``), and every fold writes back at most 16 cycles after
its first read.

Challenges held on the link
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head of the challenge link's skid buffer doubles as storage for the two challenges
that a whole pass uses. ALPHA is copied into the datapath when it is taken. GAMMA is
left at the head while the tuples are ingested, where the fingerprint adds read it, and
is taken only once the last leaf job has drained. A ROUND challenge is written to its
point word at once but also stays at the head through its fold pass, as the fold's
``r``, and is taken when the pass's last fold job meets the array. LINE and LAMBDA are
taken when their write jobs meet the array. While a challenge is held the buffer takes
one more beat at most, so a transcript that answers early sees ``challenge_ready`` fall
until the held beat is taken (the ``early_answers`` run).

Cycle budget
------------

The bound is 120,000 / P cycles a segment, measured from the START write to the DONE
beat (the CYCLES register), with the transcript answering 32 cycles after the last beat
of each request. The work in the array follows from the algorithm above.

.. list-table:: Products in a segment
   :header-rows: 1

   * - work
     - count
     - products
   * - fingerprints
     - 1,024 tuples
     - 1,024 jobs of 8 slots (9 at P = 3, 12 in the drop)
   * - tree build
     - 4 trees x 255 nodes
     - 1,020 E
   * - evaluation
     - 247 pairs x 15
     - 3,705 E
   * - fold
     - 247 pairs x 9
     - 2,223 E
   * - eq build
     - sum of ``2^k - 1`` over k = 1 to 7
     - 247 E
   * - lambda scaling
     - 3 trees x sum of ``2^k``
     - 762 E
   * - lambda powers
     - 2 a layer
     - 14 E
   * - sumcheck, total
     -
     - 6,951 E

The 247 pairs are the sum of ``2^k - 1`` over the seven layers. An E job costs 9/P
cycles of the array and a fingerprint job 8/P (3 at P = 3, 12/P in the drop). With 36
exchanges at about 70 cycles (the 32 cycles of transcript latency plus the drain and
refill of the array) and about 800 cycles of serial steps, the estimate and the
workload run's measurement compare as follows. The measured figures are from the
``drop-bench`` run at three, four and five lanes for both revisions.

.. list-table:: Cycles of a segment (drop in brackets)
   :header-rows: 1

   * - phase
     - P = 3
     - P = 4
     - P = 5
   * - fingerprints (estimate)
     - 3,072 [4,096]
     - 2,048 [3,072]
     - 1,639 [2,458]
   * - tree build (estimate)
     - 3,060
     - 2,295
     - 1,836
   * - sumcheck, 6,951 E (estimate)
     - 20,853
     - 15,640
     - 12,512
   * - exchanges and serial steps (estimate)
     - 3,320
     - 3,320
     - 3,320
   * - total, estimate
     - 30,305 [31,329]
     - 23,303 [24,327]
     - 19,307 [20,126]
   * - total, measured
     - 30,723 [31,759]
     - 23,866 [24,908]
     - 19,805 [20,744]
   * - bound, 120,000 / P
     - 40,000
     - 30,000
     - 24,000
   * - margin, measured
     - 23.2% [20.6%]
     - 20.4% [17.0%]
     - 17.5% [13.6%]

The measurement runs 420 to 620 cycles above the estimate at every P. The bench reports
only the total, so we have not split the difference by phase. The drop costs 1,036,
1,042 and 939 cycles over the base at three, four and five lanes, against 1,024, 1,024
and 819 from its extra slots. The extra 120 cycles at P = 5 most likely come from the
ledger's rule that a twelve-slot job must fit in the three-cycle window, but we have not
traced them. The configured P = 3 keeps 23.2% in the base
and 20.6% in the drop.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - domain
   * - ``clk``
     - 0.938 ns
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - ring node and the ring side of the crossing, asynchronous to ``clk``

The port budgets (516 ps on the tuple stream, 330 ps on both transcript links, 2.5 ns on
the ring) leave no room for logic at a port. Every output and every ready therefore comes
straight from a flop, and every valid/ready input lands in a two-entry skid buffer.


Clock gates
~~~~~~~~~~~

The base has 13 clock gates, all the wrapper ``clock_gate`` around
``ICGx2_ASAP7_75t_L``. The drop adds a fourteenth for ``alpha^3``.

.. list-table::
   :header-rows: 1

   * - instance
     - flops behind it
     - enabled when
   * - ``u_gate_datapath``
     - the whole corner datapath (``u_datapath``)
     - a segment runs, a START is accepted, a job is in flight or a proof beat waits
   * - ``u_leg0.u_gate_mouth``, ``u_leg1.u_gate_mouth``
     - the leg-mouth register
     - a macro of the leg delivers a word
   * - ``u_gate_low``, ``u_gate_right``, ``u_gate_step``
     - operand registers of the extrapolation to X = 2 and 3
     - the matching operand form arrives
   * - ``u_gate_tree0``, ``u_gate_tree1``
     - the two tree-sum banks
     - a tree-sum result or a weight read of that bank
   * - ``u_gate_round``
     - the three round sums
     - a round-sum result
   * - ``u_gate_write``
     - the write bus register
     - any result
   * - ``u_gate_alpha``, ``u_gate_alpha2``
     - ``alpha`` and ``alpha^2``
     - ALPHA taken, ``alpha^2`` result
   * - ``u_gate_send``
     - the proof value register
     - a proof beat is loaded
   * - ``table_id.u_gate_alpha3`` (drop)
     - ``alpha^3``
     - ``alpha^3`` result

The ten gates inside ``u_datapath`` are clocked from ``u_gate_datapath``, so their flops
sit behind two gates in series. The clock tree must balance them against the ungated
flops of the corner. Every wrapper ORs the inverted reset into its enable, so the clock
runs while the domain is in reset and every gated flop sees its synchronous reset. SE
is driven by ``scan_en``, which opens every gate in shift mode.

A gate passes a clock edge only in a cycle whose enable, reset or ``scan_en`` asks for
it, and must pass it then. Sign-off's bench may not look inside the engine, so this is
checked by a monitor bound into every wrapper (``make fold-latency``). A gate stuck
open changes no output, only the power.

Clock tree
~~~~~~~~~~

The ``clk`` tree reaches about 8,600 registers in the base and 9,300 in the drop, the
ten SRAMs and the clock gates. Its design targets come from the period and from what
sign-off holds the tree to:

.. list-table:: Design targets of the ``clk`` tree
   :header-rows: 1

   * - figure
     - target
     - reason
   * - skew at the registers, SS (latest less earliest late arrival)
     - 60 ps
     - about 6% of the 938 ps period. In ``base-5`` and ``drop-5`` the tree had 110 and
       123 ps, and the drop missed setup by 24 ps on a path launched 95 ps after its
       gated capture.
   * - port registers from the mean register arrival, SS
     - 25 ps
     - port budgets count from the mean arrival, and sign-off allows 5% of the period
       (46.9 ps). Half of that leaves room for the step from placement estimates to
       the extracted layout.
   * - clock-pin slew, TT
     - 45 ps
     - sign-off's limit is 60 ps. The drop's routed tree had 32 pins at 241 ps on one
       branch net.

``scripts/clock_tree.py`` prints these three figures against their targets for every
database it reads. After the clock-tree stage the figures are estimates from placement
(clock wires as M5), and the script only reports them. At sign-off it reads the final
SPEF and fails on a missed target.

The tree is built in six steps, four at the clock-tree stage (``flow/cts.tcl`` and
``flow/clock_balance.tcl``), one on a first global route and one on the routed database
(both ``flow/clock_tune.tcl``):

1. The tree builder makes an H-tree of ``BUFx12_ASAP7_75t_L`` for the registers and one
   below each clock gate, with leaves of at most 16 sinks within 25 um. Its root nets
   keep the builder's non-default rule (double spacing). In run ``recover-1``, with
   step 5, the base's routed register skew before the ECO's tuning was 53.0 ps with the
   rule and 74.6 ps without it (attempts A5 and A4), at twice the detailed-route time
   and memory (23 to 26 min and 26 GB a revision in ``release-1.2``).
2. The SRAM clock pins are taken off the builder's macro tree, and each SRAM gets a
   ``BUFx12`` of its own on the net that feeds the nearest register leaf.
3. Registers that the builder hangs directly on a branch net, beside other tree cells,
   get leaf buffers of their own (groups of at most 16 within 25 um). Before this step
   such registers arrived 60 to 90 ps early and could not be delayed apart from their
   branch. A group farther than 25 um from its driver gets its buffer halfway, and so
   does a clock gate fed from farther than 25 um, so that no branch net carries a long
   wire to several far loads (in ``closure-2`` one such net of the drop delayed its
   registers by 100 ps against the estimate, and a gate fed over 54 um saw 126.5 ps of
   slew).
4. From the root down, every subtree whose latest register arrives 15 ps or more before
   the latest register of ``clk`` gets ``BUFx2_ASAP7_75t_L`` pad buffers at its input,
   one for each 15 ps. A branch that is early as a whole is padded at its top, which for
   a gated branch means ahead of its gate, so the gate sits as deep as its registers
   need. Nested gates, ungated registers and the port registers all end within about one
   pad step of the latest register, so no group needs a rule of its own.

Setup and hold repair run only after step 4, against the balanced tree. The scan
chains are stitched along the leaves at the same point (section Modes and scan).

5. A first global route is timed from a SPEF of its estimates, and leaf buffers and the
   buffers above them take their threshold twins as in step 6 until the register skew
   at SS is 40 ps. This takes back the step from the tree's estimate, with every clock
   wire as M5, to the layers that global route assigns (47 to 64 ps on release-1.1's
   base). Global route and its repair then start again from the tuned database.
6. On the routed database, before the ECO's data-path repair, leaf buffers and the
   buffers above them take their threshold twins (no wire moves) from the ends of the
   arrival range inwards, on the extracted parasitics, until the register skew at SS is
   50 ps or setup and hold have no slack left to give. The routed leaf nets scatter
   around the placement estimate by 9 to 14 ps (one standard deviation, between leaf
   nets), which no wire model at the clock-tree stage predicted (run ``clock-tune``).
   With resistance-aware layer assignment at global route the scatter at global route
   fell from 9.9 to 3.4 ps (run ``grt-layers``). In ``closure-3`` the routed register
   skew was 50.3 ps (base) and 50.9 ps (drop) before this step, and both final trees meet
   the three targets. In ``release-1.2`` it was 53.0 ps (base) and 57.8 ps (drop) before
   this step and 50.0 and 49.7 ps after it, with 1 and 59 clock leaf swaps. In
   ``release-1.3``, with the spare flops as sinks, it was 45.3 ps (base) and 61.9 ps (drop)
   before this step, the drop's over the 60 ps design target, and 45.3 and 49.9 ps after
   it, with 0 and 47 clock leaf swaps in the drop's two ECO rounds. Without the
   root nets' rule (``recover-1``, A4) the base's was 74.6 ps, because its trunk moved
   by subtree from global route to routing, by 9.8 ps (one standard deviation per
   register).

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous. The reset synchronizer (``u_reset``) brings it into ``clk``
through a two-flop synchronizer and applies it synchronously, because ASAP7 scan flops
have no asynchronous reset. It has two outputs:

* ``port_rst_n``, straight from the synchronizer, clears the ready flops of the input
  links (``tuple_ready``, ``challenge_ready``).
* ``logic_rst_n``, one core cycle later, clears every other core flop, ``proof_valid``
  included.

So the ready outputs go low in the first core cycle of the synchronized reset, and a
beat taken in the cycle before is taken by logic that is still out of reset. On release,
ready rises only after the logic behind it has left reset. No port therefore accepts a
beat while the logic behind it is in reset.

With ``test_mode`` high both outputs follow ``rst_n`` directly, bypassing the
synchronizer and the stage, so that a tester controls the reset in the cycle it asserts
it. The testbench accounts for this by starting the quiet period two core cycles
earlier and ending it one cycle earlier in test mode.

A core reset ends any running segment without a message. ``proof_valid`` falls whether
or not its beat was taken, which is the one case in which valid drops without a
transfer. The register file is cleared (SCRATCH included), but the read-data hold
register keeps its value. The ring node keeps forwarding other nodes' flits, answers
every access to this engine with a busy response while it sees the core in reset, and
abandons an access in flight with a busy response. After the reset the engine is idle
and drops every tuple and challenge beat, so old beats still held by the router or the
transcript never enter the next segment.

Crossing
~~~~~~~~

Only register accesses cross between the domains. The ring side raises a request with
the address, write flag and write data held stable, and the core side answers with an
acknowledge in a four-phase handshake. Read data crosses from a hold register that no reset clears, and the ring
side samples it only once it has seen the acknowledge. Both handshake lines and both
resets cross through two-flop synchronizers without reset (the first stage is named
``sync_first``), and no other flop samples a signal of the other domain.

The core side acts only on a request that rises after its own reset has ended, which it
does by resetting its copy of the previous request to 1. An access is therefore never
performed twice. A START write is performed only in the cycle in which the sequencer
accepts it, and the acknowledge follows that cycle, so the ring response to a START
comes after the core has left idle.

Note that the request and the ring reset cross through separate synchronizers and can
reach the core a core cycle apart. A request raised in the ring cycle in which the ring
reset ends must still be performed exactly once, so the core must not consume a rising
request while it still sees the ring in reset.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` is synchronous to ``ring_clk``. It comes from the ring master and is
common to the master and all 16 nodes, so no node loses the first flit after it. It
resets the ring node and the ring side of the crossing only. A running segment
continues to DONE. An access in flight is abandoned and its response never comes. The
master cannot tell whether an abandoned write took effect, so after a ring reset it
reads back what it needs (SEGMENT and STATUS for a START). The node takes a flit in the
first ring cycle after the reset ends. Note that the core can still take the abandoned
request in the core cycles before it sees the ring reset, so that access's acknowledge
can rise after the reset has begun. The reset's length lets the node see it low again
before the first flit after the reset (section Minimum lengths).

Minimum lengths
~~~~~~~~~~~~~~~

Both reset lengths, and the order in which the crossing leaves a core reset, rest on a
``ring_clk`` period of at least four ``clk`` periods in functional mode. The specified
clocks give 5.3 (5 ns against 938 ps), and the 1.2 GHz grade 6.0. We derive each case at
the worst end of that limit, a ring cycle (``P``) of exactly four core cycles (``T``). Every
crossing path, and ``rst_n`` to its synchronizer, takes up to one core cycle (the
constraints' bound), and a synchronizer whose input can change just before the edge
that samples it is given one extra cycle for a metastable sample.

``rst_n`` must stay low for at least four ring cycles (20 ns in functional mode). The
binding need is that the ring side sees every core reset, because otherwise a request
could stay high across the reset and the core, which waits for a fresh rise, would never
answer it. Four ring cycles give the ring-side synchronizer at least two clean samples
even when the edges at both ends fall in its metastable window. Within the clock limit
they are also at least 16 core cycles, against the two of the core's synchronizer and the
one of the staged reset, so ``rst_n`` needs no rule in core cycles. A synchronous reset
clears every control flop of every pipeline in one cycle, including those behind clock
gates, so pipeline depth adds nothing. If ``ring_clk`` ever runs slower than 5 ns, the
rule is four of its cycles.

When ``rst_n`` rises, the ring side must not raise a request before the core compares
the request with its copy of the previous one, because that copy leaves reset at 1 and
a request that is already high would never be seen to rise. The core's synchronizer
captures the rise by ``3T`` (path, next edge, metastable sample), so its logic leaves
reset two edges later and first takes the request as the request synchronizer sampled
it at ``4T`` at the latest. The node's own synchronizer sees ``rst_n`` high after two
ring edges at the earliest, so its first request rises at the third ring edge, no
earlier than ``2P`` = ``8T``. That leaves ``4T``. The case needs ``P`` > ``2T``.

``ring_rst_n`` must stay low for at least four ring cycles, so that the crossing is idle
on both sides when the first flit after it arrives. The worst case is a request that the
core takes at the last edge before it sees the ring reset, so that its acknowledge rises
after the reset has begun:

.. list-table::
   :header-rows: 1

   * - time after ring edge 1
     - event
   * - 0 (ring edge 1)
     - ring side in reset, request low, the ring-reset flop toward the core goes high
   * - by ``3T``
     - the core's ring-reset synchronizer has captured the reset (path, next edge,
       metastable sample)
   * - by ``4T``
     - the core sees the ring reset. At this edge it can still take the abandoned
       request, if the request's rise has just come through its synchronizer.
   * - by ``5T``
     - the access is performed and the acknowledge rises
   * - by ``6T``
     - the acknowledge falls, at the first edge with the ring reset seen and no access
       pending
   * - by ``7T``
     - the low acknowledge reaches the node's synchronizer
   * - ring edge 3 (``8T``)
     - the synchronizer samples the low acknowledge, which has been stable for a core
       cycle at least
   * - ring edge 4
     - the acknowledge seen by the node is low
   * - ring edge 5
     - first ring cycle after the reset, the crossing is idle and the node takes a flit

The case needs ``7T`` < ``2P``, or ``P`` > 3.5 ``T``, and the limit of four leaves a core
cycle. At the specified clocks the low acknowledge arrives by 6.6 ns, 3.4 ns before
ring edge 3. An acknowledge still high at ring edge 3 would turn the first request after
the reset into a busy response. One that rose after ring edge 3 would be taken as the
acknowledge of the next access, which the node starts as soon as it sees the
acknowledge low.

Both resets may be asserted together, and each must then meet its own length.

Modes and scan
--------------

Two modes are signed off, ``func`` and ``shift``. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1, both clocks run at 10 ns, and every port has 3.0 ns in and out.

Scan is full. Every flop is a scan flop except the first stage of each synchronizer,
which samples the other domain asynchronously. The flops form eight chains
(``scan_in[7:0]`` to ``scan_out[7:0]``). Chains 0 to 6 hold ``clk`` flops and
chain 7 the ``ring_clk`` flops, so no chain changes clock. The RTL carries the scan
ports with ``scan_out`` tied to 0, because the flow's ``scan_replace`` fails on ASAP7.
Our own scripts do the work instead:

* Before the floorplan is sized, every flop is swapped for its scan twin, so the outline
  is computed with scan flop area. ``DFFHQx4`` is kept out of synthesis because it has
  no twin.
* After global placement, the flops are sorted by the clock port behind their clock pin
  and ordered in a serpentine over 5.4 um strips, south to north. The ``clk`` flops are
  cut into seven equal runs. The tie cell on each ``scan_out`` is removed and a buffer
  from the chain's last flop drives the port. This order serves placement only.
* Once the clock tree is built and balanced, the chains are stitched again along its
  leaves (``flow/scan_order.tcl``), within the same eight chains and ports. Each chain
  runs through all registers of one leaf buffer before it moves on, and it moves to
  the leaf of least cost, counted as the distance plus 2 um for every ps by which the
  next leaf is clocked more than 5 ps later. A link inside one leaf shares its whole
  clock path, so common-path pessimism removal takes back the 5% derates, and such a
  link needs no hold buffer. In ``release-1.1``, stitched by location alone, 78% of the
  11,184 hold buffers of the base sat on scan links between flops of different leaves
  (run ``hold-cause``). On the same tree the new order keeps 8,081 of the base's 8,741
  links inside a leaf.
* Right after stitching, ``scan_en`` gets a buffer tree by location
  (``flow/scan_enable.tcl``), which placement legalizes before the clock tree is
  built. The buffers that timing-driven global placement put on the net are removed
  first. Groups of at most 24 SE pins within 30 um each get a ``BUFx4_ASAP7_75t_L``
  at their centre, groups of at most 12 of those within 70 um a ``BUFx8``, and groups
  of at most 8 of those within 150 um a ``BUFx12``. The port's input buffer drives
  the top level. In ``drop-5``, where the resizer alone buffered the net, SE pins
  reached 896 ps of slew after routing.

.. list-table:: Chains of the ``base-2`` run (an earlier, larger RTL)
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 6
     - ``clk``
     - 1,297 or 1,298
   * - 7
     - ``ring_clk``
     - 132

That run swapped 9,213 flops and kept the five synchronizer first stages as plain flops.
At sign-off, ``scripts/scan_shift.py`` shifts patterns through every chain of the final
netlist.

Errors and abnormal events
--------------------------

The interface document lists the five protocol errors and their codes (section Protocol
errors). Every one of them sends ABORT with the code and the segment's number and epoch,
sets STATUS.error and the code, and ends the segment. The engine returns to idle once its
pipelines are empty, and from then on accepts and drops every tuple and challenge beat,
including those that the transcript had already sent for the aborted segment.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - what the engine does
   * - challenge of the wrong kind or segment bit (code 1)
     - detected when the engine needs the beat as its next challenge, not when the beat
       arrives. GAMMA is checked as soon as it follows ALPHA, before any tuple is taken,
       although it is taken off the link only after ingest.
   * - LAMBDA equal to zero (code 2)
     - detected when the LAMBDA is taken, before any scaling
   * - 257th tuple of one set (code 3)
     - the tuple is not written, so no leaf is overwritten
   * - set field of 4 to 7 (code 4)
     - the tuple is not written
   * - coordinate equal to ``p`` in a challenge or a tuple field (code 5)
     - the value is not used
   * - START write while a segment runs
     - ignored, STATUS.start_ignored is set, the segment continues
   * - stale tuple or challenge beat
     - accepted and dropped, at one a cycle
   * - challenge beat before the matching ECHO
     - dropped
   * - ``rst_n`` during a segment
     - the segment ends without a message (see Core reset)
   * - ``ring_rst_n`` during a segment
     - the segment continues, an access in flight is abandoned
   * - ``proof_ready`` held low, or a request never answered
     - the engine waits. There is no time-out, and ``rst_n`` is the way out.

Floorplan
---------

Outline
~~~~~~~

The outline is an L, the bounding box W x W with its northeast quarter removed,
because that quarter belongs to the transcript hash unit. The die is drawn as a
six-point polygon and the core as the same L inset by a 1.08 um margin. Every tool step
we use takes the polygon (``base-1``), so the fallback of a box with a blocked quarter
is not needed.

The outline is sized from the drop's synthesized netlist with scan flops at 48%
utilization, so that both revisions fit one floorplan and the base lands lower.
Utilization is standard-cell area with taps over the L's core area less the SRAM
keep-outs. With cell area ``A``, ``U`` = 0.48, taps at a share ``r`` = 0.7% of the
core, SRAM keep-out ``K`` and core margin ``m``, the L core must be

``C = (A + U K) / (U - r)``

and since ``C = (W/2 - 2m)(3W/2 - 2m)``, the side of the box is

``W = (4m + sqrt(4m^2 + 3C)) / 1.5``

rounded to 1.08 um, which keeps the half side on the row, site and lower track grids.
The keep-out is each macro with a 0.54 um halo on both sides and on the side facing the
die's middle, less the halos that fall outside the core.

.. list-table:: Frozen outline, ``outline`` run
   :header-rows: 1

   * - figure
     - value
   * - drop cell area with scan flops (53,144 cells)
     - 8,198.5 um2
   * - taps (estimate, 0.7% of the core)
     - 226.5 um2
   * - SRAM keep-out, ten macros
     - 14,956.8 um2
   * - W before rounding (derived)
     - 211.1 um
   * - W (``DIE_SIZE``)
     - 210.60 um, notch 105.30 x 105.30 um
   * - L core area
     - 32,359.1 um2
   * - drop utilization
     - 48.4%
   * - base utilization (7,784.1 um2 of cells)
     - 46.0%

The next grid step, 211.68 um, would give about 47.5%. The drop adds less logic than
the specification expects, so the base lies 2.4 points below the drop instead of about
4. Placement repair and the clock tree will add area to both revisions, and the
utilization after them is not measured yet for this outline.

SRAMs and edges
~~~~~~~~~~~~~~~

The SRAMs stand in two rows, placed by query from their instance names in
``flow/macros.tcl``:

* ``u_leg0`` on the north core edge, from the west edge to the notch, mirrored (MY) so
  that the pins face east. The order is ``A_0``, ``B_0``, ``A_1``, ``B_1``, EQ0 from
  west to east, with EQ0 next to the inner corner.
* ``u_leg1`` on the south core edge, from the die's vertical center line to the east
  edge, upright (R0) with the pins facing west. EQ1 is the westmost, next to the inner
  corner, followed by ``A_2``, ``B_2``, ``A_3``, ``B_3``.

Each row has five equal slots for the 16.72 um macros, about 20.6 um wide in the
northwest and 20.8 um in the southeast, so every macro has a channel of 3.9 to 4.1 um
in front of its pins (derived from the script at 210.60 um). M4
pins sit on M4 tracks, and the rows stop at each halo with an end cap. Between the
northwest row and the notch's level, and between the southeast row and the notch, a
band of about 20 um of rows remains. The logic gathers in the southwest quarter, in
those bands and along the south edge.

Pins are placed by ``flow/pins.tcl`` from the port prefixes, spread evenly over each
edge's span on the layer's track grid. Within an edge the order is the prefix order,
then the port name, then the bit, from the low end of the edge.

.. list-table:: Pins by edge (``base-2``, 212.76 um box)
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
     - spacing
   * - west, below the northwest SRAMs
     - ``tuple_*``
     - M4
     - 130
     - 0.961 um
   * - notch, west inner edge
     - ``challenge_*``
     - M4
     - 130
     - 0.143 um
   * - notch, south inner edge
     - ``proof_*``
     - M5
     - 130
     - 0.802 um
   * - south, southwest quarter only
     - ``ring_*``, ``scan_*``, ``test_mode``, ``rst_n``, ``clk``
     - M5
     - 124
     - 0.840 um

The notch's west inner edge is only about 18 um long below the northwest SRAMs, so the
challenge link's 130 pins sit on about every third M4 track. In the frozen outline the spans
shrink by about 1% (derived). The routed pin positions are listed in the Jamesonite-GKR
pin list.

Density by quarter
~~~~~~~~~~~~~~~~~~

The legs hold only the leg interfaces in their channels, so nearly all logic sits in
the southwest quarter. The placed base of ``base-2`` shows it:

.. list-table:: Placed density by quarter, ``base-2`` (base, 212.76 um box)
   :header-rows: 1

   * - quarter
     - density
   * - southwest
     - 58.6%
   * - northwest
     - 46.8%
   * - southeast
     - 34.6%
   * - L, after repair
     - 49.4%

The placer spreads logic into the leg bands, so the corner stays well below the 71%
that the plan estimated with all logic in the corner.

The final databases of ``closure-2`` confirm it. The cell report now cuts the rows at
the quarter lines (before, whole rows went to the quarter of their centre, which
overstated the southwest by about 9 points):

.. list-table:: Density by quarter, final databases of ``closure-2`` (fill not counted)
   :header-rows: 1

   * - region
     - base
     - drop
   * - southwest
     - 52.3%
     - 54.6%
   * - northwest
     - 48.8%
     - 51.8%
   * - southeast
     - 52.5%
     - 61.5%
   * - inner corner (within 30 um of the notch's corner)
     - 55.5%
     - 56.2%
   * - L
     - 51.7%
     - 55.3%

In ``closure-3`` global routing ended with no overflow on any layer in either revision
(``GRT-0096``), with resistance-aware layer assignment, and both routed with no violation.
``make risks`` reads the routed metal around the inner corner from the final GDS
(``scripts/corner_density.py``): 27 tiles of 10 um within 30 um of the corner, drawn metal
over tile area, against the whole L.

.. list-table:: Routed metal around the inner corner, ``closure-3`` (corner mean / highest tile / whole L)
   :header-rows: 1

   * - layer
     - base
     - drop
   * - M2
     - 15.3 / 21.3 / 8.9%
     - 15.3 / 20.4 / 9.1%
   * - M3
     - 11.6 / 19.3 / 5.9%
     - 10.8 / 19.2 / 6.2%
   * - M4
     - 13.4 / 29.4 / 4.1%
     - 14.4 / 27.7 / 4.4%
   * - M5
     - 15.9 / 28.2 / 10.9%
     - 15.4 / 31.2 / 11.2%
   * - M6
     - 30.4 / 39.2 / 23.4%
     - 31.1 / 40.0 / 23.9%
   * - M7
     - 27.4 / 39.9 / 16.9%
     - 26.7 / 40.2 / 17.4%

The corner carries one and a half to three times the L's mean metal on each layer, and it
routed clean in both revisions. Against ``release-1.0`` (stock layer assignment, corner
means of 17 to 21% on M2 to M4 and 16 to 23% on M5 to M7) the wire moved from M2 to M4
up to M6 and M7.

In ``closure-2``, global routing ended with no overflow on any layer in either revision,
and both revisions routed with no violation. The last per-gcell reading is from
``drop-2``, where the demand within 20 um of the inner corner was 48.6% of the free
tracks (64.8% on M2). In ``drop-5`` the router left one M2 spacing violation at
(105.29, 137.61) um, where it used the last M3 track along the notch's west edge. The
floorplan now keeps M3 off that track (run ``notch``).

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds the grid for the core and a second grid over the macros:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
   * - M1, M2
     - rails
     - 0.018 um
     - row
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal
     - 2.0 um
     - 6.48 um
   * - M9
     - vertical
     - 2.0 um
     - 6.48 um
   * - M5 over each SRAM
     - vertical
     - 0.12 um
     - 2.16 um

M6 and M8 both run horizontally, so the M7 straps are what join the upper mesh to the
lower grid. The SRAM straps join each macro's M4 rails to the core's M6 straps. The
vias from M6 to M7 and from M8 to M9 have their cut pitch set in the script, because
the default cut arrays break the V6 and V8 spacing rules. No signal or clock net goes above M7.

Static IR drop must stay within 3% per rail, 18.9 mV of the 0.63 V supply at SS. The
block is flat and fed straight from bumps on its own M9, so the whole 3% is its own.
For the analysis the supply enters only at micro-bump landings, 16 um wide at a 50 um
pitch for each rail, with VSS offset by 25 um in both directions, and only where a whole
pad fits inside the L. The integration notes give the landings that this leaves in the
outline. Each SRAM draws 3 mW at full activity (estimate). At SS on the workload the
routed base drops 1.31% on VDD and 1.00% on VSS (run ``base-5``); with the earlier mesh
of 1.6 um straps every 12.96 um it dropped 3.72% at the top of the northwest leg.

Timing margins
--------------

Each repair step of the flow aims above zero slack by what the later steps are measured
to lose, so that a rebuild with a new netlist or placement still meets sign-off. We
measured two differences on the runs that reached sign-off with the current layer
assignment at global route:

.. list-table:: Slack lost between steps (flow's view, functional mode unless named)
   :header-rows: 1

   * - run, revision
     - setup at SS, global route to routed
     - hold at FF, global route to routed
     - setup at SS, routed flow to sign-off
     - hold at FF, routed flow to sign-off
   * - ``closure-3``, base
     - 10.3 to -1.3 ps (-11.6)
     - 15.0 to 4.4 ps (-10.6)
     - 4.0 to 4.0 ps (0.0)
     - 4.4 to 4.9 ps (+0.5); shift 8.0 to 4.9 ps (-3.1)
   * - ``closure-3``, drop
     - 10.9 to -11.4 ps (-22.3)
     - 15.0 to 5.7 ps (-9.3)
     - 3.2 to 2.2 ps (-1.0)
     - 5.7 to 5.7 ps (0.0); shift 5.8 to 5.7 ps (-0.1)
   * - ``rebuild-1``, base
     - 10.0 to 8.0 ps (-2.0)
     - 15 to 1.0 ps (-14.0)
     - 8.0 to 8.75 ps (+0.75)
     - 1.0 to 1.02 ps (0.0)
   * - ``rebuild-1``, drop
     - 10.1 to -4.9 ps (-15.0)
     - 15 to 9.0 ps (-6.0)
     - 3.9 to 3.5 ps (-0.4)
     - 9.0 to 8.98 ps (0.0)
   * - ``closure-4``, base
     - 25.1 to 0.8 ps (-24.3)
     - 20.0 to 4.0 ps (-16.0)
     - 3.1 to 3.13 ps (0.0)
     - 7.7 to 7.68 ps (0.0); shift 10.3 to 7.68 ps (-2.6)
   * - ``closure-4``, drop
     - 25.4 to 12.8 ps (-12.6)
     - 19.7 to 1.5 ps (-18.2)
     - 13.5 to 13.47 ps (0.0)
     - 10.5 to 10.48 ps (0.0)
   * - ``release-1.1``, base
     - 25.1 to 6.9 ps (-18.2)
     - 17.0 to 6.1 ps (-10.9)
     - 6.9 to 6.89 ps (0.0)
     - 8.0 to 8.03 ps (0.0); shift 8.2 to 8.03 ps (-0.2)
   * - ``release-1.1``, drop
     - 25.4 to 17.9 ps (-7.5)
     - 16.8 to -5.5 ps (-22.3)
     - 17.8 to 17.80 ps (0.0)
     - 5.7 to 5.75 ps (0.0)
   * - ``recover-1`` (A4), base
     - 26.5 to 27.3 ps (+0.8)
     - 10.0 to -4.0 ps (-14.0)
     - see the run record
     - see the run record
   * - ``recover-1`` (A4), drop
     - 25.9 to 14.3 ps (-11.6)
     - 10.1 to 1.1 ps (-9.0)
     - see the run record
     - see the run record
   * - ``release-1.2``, base
     - 25.8 to 23.5 ps (-2.3)
     - 10.1 to 2.8 ps (-7.3)
     - 7.9 to 7.92 ps (0.0)
     - 5.4 to 5.38 ps (0.0); shift 5.8 to 5.38 ps (-0.4)
   * - ``release-1.2``, drop
     - 25.1 to 10.0 ps (-15.1)
     - 10.0 to -6.3 ps (-16.3)
     - 7.2 to 7.18 ps (0.0)
     - 5.6 to 5.73 ps (+0.1); shift 6.2 to 5.73 ps (-0.5)
   * - ``release-1.3``, base
     - 25.8 to 32.7 ps (+6.9)
     - 10.1 to -4.2 ps (-14.3)
     - 31.8 to 31.82 ps (0.0)
     - 5.3 to 5.23 ps (-0.1); shift 5.8 to 5.23 ps (-0.6)
   * - ``release-1.3``, drop
     - 25.3 to 15.6 ps (-9.7)
     - 10.0 to -4.8 ps (-14.8)
     - 15.3 to 15.27 ps (0.0)
     - 5.2 to 5.53 ps (+0.3); shift 6.4 to 5.53 ps (-0.9)

``closure-3a`` routed the same databases as ``closure-3`` and adds no sample of the
first two columns. Its drop read setup 1.0 ps in the flow and -0.03 ps at sign-off
(-1.0), on an input-port path. The hold losses in shift mode come from the port
``scan_in[3]``, whose input delay is taken at the mean clock arrival: the flow, with
both corners loaded, places that arrival a few ps from where sign-off puts it.

The margins were set from the first four rows, each the largest loss of its kind
rounded up:

.. list-table::
   :header-rows: 1

   * - margin (``flow/config.mk``)
     - value
     - derivation
   * - ``ECO_SETUP_MARGIN``
     - 3 ps
     - sign-off read setup up to 1.0 ps below the flow
   * - ``ECO_HOLD_MARGIN``
     - 5 ps
     - sign-off read hold up to 3.1 ps below the flow
   * - ``GRT_SETUP_MARGIN``
     - 25 ps
     - 22.3 ps lost from global route to routing, plus the ECO's 3 ps
   * - ``GRT_HOLD_MARGIN``
     - 10 ps
     - twice the ECO's 5 ps. The 9 to 22 ps that routing loses is left to the ECO
       (below)
   * - ``SETUP_MARGIN``, ``HOLD_MARGIN``
     - 10 ps, 10 ps
     - after the clock tree, on placement parasitics; global route repairs again

The ECO passes the routed database on only when both modes read at least the ECO's
margins. Otherwise threshold swaps, and then buffers and a new route, work up to them.

``closure-4``, the first run at these margins, lost more than any earlier run from
global route to routing: 24.3 ps of setup on the base and 18.2 ps of hold on the drop.
Its routed clock trees were also about 30 ps more skewed than before, and the ECO's
clock tuning and threshold swaps made up the difference (26 and 106 swaps, no cell
added). So the global-route targets cover the typical loss but not the worst, and it is
the ECO's margins that carry a rebuild to sign-off. Those held: sign-off read both
revisions within 0.04 ps of the flow's view after the ECO. We left the global-route
targets where they are, because raising the hold target from 15 to 20 ps raised the
hold lost in routing from at most 14.0 ps to 16.0 and 18.2 ps, for about 3,600 more
hold buffers and half an hour more of global route.

The release run ``release-1.1``, whose flow no longer mirrors cells after the tree so
that its layouts repeat in any folder (run record ``synth-folders``), bore this out.
Global route ended about 3 ps short of its hold target in both revisions, the drop then
lost 22.3 ps of hold in routing, the largest loss yet, and its routed tree was 82 ps
skewed. The ECO's tuning (88 clock leaf swaps) and one hold swap brought it to +5.7 ps,
and sign-off read it within 0.05 ps. The routed loss of hold thus spreads from 6 to 22
ps between runs of one flow, and only the ECO's margin, applied on the routed database,
is reliable.

The hold targets were therefore lowered to 10 ps after the tree and at global route
(run ``recover-1``), once the scan chains were stitched along the clock leaves. At
20 ps, global route had added about 3,600 hold buffers to release-1.1's base, most on
short scan links inside one leaf, whose clock-to-output delay at FF leaves about 15 ps
of hold slack before any margin. At 10 ps it added 185 (base) and 43 (drop). Routing
then lost 14.0 and 9.0 ps of hold, and the ECO made that up with clock tuning and
threshold swaps, plus three hold buffers and a second round on the base. The ECO
runs its second round whenever a new route leaves its view under its margins.

The release run ``release-1.2`` keeps the tree's root-net rule (section Clock tree).
Routing lost 7.3 ps (base) and 16.3 ps (drop) of hold against global route's 10 ps. The
ECO made that up on the base with six threshold swaps, and on the drop with 73 swaps,
a slew buffer and a hold buffer, a new route of every net, and a second round of six
swaps. Sign-off read both revisions within 0.5 ps of the flow's view after the ECO, and
the margins stand.

The release run ``release-1.3`` builds both revisions with the spare groups. Routing
lost 14.3 ps (base) and 14.8 ps (drop) of hold against global route's 10 ps, and the
ECO made it up with 6 and 42 threshold swaps, 4 and 5 added cells and a new route of
every net on each revision, and on the drop a second round of 10 swaps. Sign-off read
both revisions within 0.9 ps of the flow's view after the ECO, and the margins stand.
The ECO 1 layouts are built in metal from these final databases and do not pass through
the closure ECO (section ECO 1, in metal).

Revisions
---------

The drop's logic is in the base RTL behind the package parameter ``REVISION``. With
``REVISION`` = 1 the fingerprint job grows to twelve slots, the sequencer computes
``alpha^3`` after ``alpha^2``, the datapath keeps it behind its own clock gate, the
array latency at P = 3 becomes 11, and CAPABILITY reports revision 1. The drop's RTL is
the base RTL with one patch line, which sets ``REVISION`` to 1, applied by make to a
copy. The tuple beat already carries the table ID, so the pins do not change, and the
testbench picks its expected beats from CAPABILITY.

The drop is built with the same flow scripts and settings as the base (``REV=drop``).
``DIE_SIZE`` fixes the outline, and the pins and SRAMs are placed by the same queries, so
they land where the base's do. The base RTL stays unchanged after RTL freeze, so that make can always rebuild
the base. The drop's sign-off
configuration has the same limits and a frozen table that compares ports, pins, pin
order and outline with the base's final database. The drop is placed in the frozen
outline (run ``drop-1``), and its floorplan equals the base's in outline, pins, SRAM
placement and power grid (``compare_revisions``).

Spares and the metal revision
-----------------------------

Both revisions carry spare cells in their base layers, so that a fix found after the
base layers are taped out can be made by changing metal alone. After global placement,
``flow/spares.tcl`` puts a spare group at each point of a 28 um square grid that lies on
the rows, and then adds groups where a row point is still more than 20 um from every
group. A point of a 28 um square is at most 19.8 um from its centre. The grid gives 22
groups, and 25 more go beside the SRAMs and into the 3 um channels between them, 47 in
all. Every point of the rows then lies within 20.0 um of a group. The pattern depends
on the rows alone, so the base and the drop get the same groups.

.. list-table:: One spare group
   :header-rows: 1

   * - cells
     - kind
     - why
   * - 2
     - ``NAND2x1``
     - the general gate; x1 drives a 40 um wire to the next group within a few tens of ps
   * - 2
     - ``NOR2x1``
     - the other polarity of the same
   * - 2
     - ``INVx2``
     - polarity, and a small buffer
   * - 1 each
     - ``AOI22x1``, ``OAI22x1``
     - and-or logic in one stage; with one pair tied, AOI21 and OAI21, which build a
       sticky bit with a clear
   * - 1
     - ``XNOR2x1``
     - compares and parity
   * - 1
     - ``AO22x1``
     - a two-input mux with an inverter, or one more term ORed into a register's next
       state
   * - 1
     - ``BUFx2``
     - a long wire
   * - 1
     - ``HB2xp67``
     - hold delay on a new short path
   * - 1
     - ``SDFHx1`` (LVT)
     - a new register, a scan flop like every other
   * - 1 each
     - ``TIEHIx1``, ``TIELOx1``
     - the group's own ties: every input is on its tie-low net, and the tie-high is free
       for a metal change

The gates and ties are RVT. A metal change cannot change a threshold later, and RVT
leaks several times less than LVT, while a gate still has a core cycle for its wire.
The flop is LVT, as every flop of the design, so that its clock-to-output and setup
match its neighbours'. Gates and ties are ``dont_touch``, with their outputs left open.
The flop is not: the tree builder stops on a ``dont_touch`` sink (ODB-0370), and the
scan reorder reconnects every SI. The flops are sinks of the ``clk`` tree, on leaves
that no clock gate stops, and are stitched into the same eight chains. Their D inputs
are tied low, so scan shift passes through them. Held ``dont_touch`` while the resizer
ran, they stopped hold repair, which cannot buffer a scan link into a ``dont_touch``
flop (RSZ-3009). So after each repair step any spare flop that the resizer retyped is
put back to ``SDFHx1_ASAP7_75t_L`` by name, and the closure ECO's threshold swaps skip
every cell whose name starts with ``spare_``.

CAPABILITY bits 11:8 hold the metal revision, 0 in the base layers of either
revision. Synthesis folds a constant into the read mux before it maps tie cells, and a
metal change could then not reach the field. ``rtl/metal_revision.sv`` therefore
instantiates one kit tie cell for each bit when it is synthesized, and gives the
constant in simulation. The flow keeps the four cells ``dont_touch`` and places a free
tie-high (``spare_revision_tiehi``) at their centre. ``scripts/metal_revision.py``
shows on every final netlist that each of the four bits comes from a tie cell of its
own.

ECO 1, in metal
---------------

ECO 1 is the first metal revision of both revisions. It adds STATUS bit 8
(``dropped``), which the ring master reads to learn that the engine took and dropped
tuple or challenge beats in drop mode, and it sets CAPABILITY's metal revision to 1
(the interface document gives the bit's rules). Its layouts are
``jamesonite_eco1`` and ``jamesonite_drop_eco1``, built from the final databases of
``jamesonite`` and ``jamesonite_drop`` with no cell added, removed, moved or resized.

The RTL of the change is a patch (``eco/eco1/rtl.patch``), and the spare gates that
build it are written by hand as a small netlist for each revision
(``eco/eco1/*.map``). Its inputs are register pins and nets of the released layout
that have the function of a named wire of the ECO RTL. The released netlist has no
net for the 124-bit ECHO compare on its own, so the ECO RTL registers a beat offered
in TAKE_ECHO (``echo_pending``) and counts it as dropped when the state has not moved
on to TAKE_ALPHA in the next cycle. The state can then only be TAKE_ECHO, TAKE_ALPHA or
ABORT, which the state register's bits 0, 3 and 4 tell apart. So that every drop sets
the bit with the same latency, and its path is short in spare cells, the drops of
each cycle are registered too (``drop_seen``): STATUS.dropped is set one cycle after
the drop. A first build that took the ECHO case from the state register's next value,
without the cycle, missed setup by up to 384.6 ps (run ``eco1-1``). The maps differ
in one place: the base's layout has a net for the tuple discard condition, and the
drop's has ``accept`` and the skid buffer's ``main_free`` instead.

.. list-table:: ECO 1 in spare cells
   :header-rows: 1

   * - part
     - spare cells
   * - state decode (bits 3 and 4, 1 and 2, 0 and 2), beside the state register
     - 2 NAND2, 1 OAI22 used as a NAND2
   * - a challenge beat flushed in IDLE or SEND_START, or in ABORT after its first cycle
     - 2 NOR2, 1 AOI22
   * - a tuple popped and not taken
     - 1 NAND2 (base), or 1 NOR2, 1 inverter and 1 NAND2 (drop)
   * - ``drop_seen``: any drop of this cycle, out of reset
     - 1 AOI22, a scan flop
   * - ``echo_pending``: a beat offered in TAKE_ECHO, out of reset
     - 1 NAND2, 2 NOR2, 1 AO22, a scan flop
   * - the sticky bit: set, clear and reset
     - 1 NOR2 (TAKE_ALPHA), 1 OAI22, 2 NOR2, 1 AO22, a scan flop
   * - STATUS read of bit 8 (address 2 and the bit, then ``perform_read`` in the AO22)
     - 5 NAND2, 3 NOR2, 1 inverter, 1 AO22
   * - CAPABILITY bits 11:8 = 1
     - bit 8's loads move to ``spare_revision_tiehi``

Each spare flop keeps its clock, its place in its chain and its SI. Its D input takes
the register's next value and its QN, the scan link to the next flop, also feeds the
new gates. Only the nets whose connections change are routed, by the method of
``eco/README.rst``, and the masks that differ from the base layers are listed at
sign-off (M8, M9 and their vias may not differ).

The ECO's sign-off configurations hold the ECO RTL's netlist as ``files.synth``, so that
``equiv`` proves the patched layout against it and ``rtl`` against the patched RTL, and
their ``[frozen]`` tables start from the same revision's final database and keep the
base layers, the clock tree, ports, pins, pin order and outline.

RTL freeze
----------

The RTL was frozen at commit b7ac2f7, with ``MUL_LANES`` = 3 and the outline at
210.60 um. A later change to ``rtl/`` needs a reason from a report, a review or a
failing test, given in its commit message and in a record in ``runs/``.

One such change followed, in commit a8932e6. The layer builder held constant bits
of its SRAM numbers in registers, which synthesis removes. The register that always
holds 1 then had no partner in the netlist, and sign-off's RTL proof left the
builder's outputs to random cycles in which the builder never runs, so the check
failed on one netlist and passed on another (run ``rtl-proof``). The builder now
registers only the varying bits and adds the constant ones after its registers. Its
outputs are unchanged after the first job, and the drop's patch applies as before.

The metal revision field is the second. Its reason is a finding of the review of
release 1.3's plan: a metal-only change cannot set a field whose constant synthesis
has folded. The field reads 0, so the bench passes unchanged, and the drop's patch
took one more line of context.

The 1.2 GHz grade's registers are the third change, made for a speed grade and
selected by a define, so that the 1.066 GHz netlists stay as released (section Speed
grade: 1.2 GHz).

Speed grade: 1.2 GHz
--------------------

A second grade of the drop closes the core clock at 0.833 ns (1.2 GHz) for a faster
part. It is a full-layer implementation of its own, with the drop's function, the
same L outline, pins, pin order, SRAM places, power grid and bumps, spares and
metal revision field, so that either grade drops into the same tile slot. ECO 1 is
not part of it.

.. list-table::
   :header-rows: 1

   * - item
     - 1.066 GHz grade (released)
     - 1.2 GHz grade
   * - sign-off configuration
     - ``jamesonite_drop``
     - ``jamesonite_drop_1200``
   * - ``clk`` (functional mode)
     - 0.938 ns
     - 0.833 ns
   * - ``ring_clk``, shift clocks
     - 5 ns, 10 ns
     - the same
   * - tuple stream budget, in and out
     - 516 ps (55%)
     - 458 ps
   * - transcript link budget (``challenge_``, ``proof_``)
     - 330 ps (35%)
     - 293 ps
   * - idle scan ports in the functional mode
     - 281 ps (30%)
     - 250 ps
   * - reset and cross-clock bounds
     - 938 ps
     - 833 ps
   * - port registers from the mean clock arrival (sign-off, 5% of the period)
     - 46.9 ps
     - 41.7 ps
   * - uncertainty, derates
     - 8 / 28 ps, 0.95 / 1.05, SRAM 0.90 / 1.10
     - the same
   * - constraints
     - ``constraints/func.sdc``, ``shift.sdc``
     - ``constraints/func_1200.sdc``, ``shift_1200.sdc``, made from the former by
       ``scripts/grade_sdc.py``
   * - flow settings
     - ``flow/config.mk``
     - ``flow/grade_1200.mk``, read ahead of it
   * - RTL
     - the drop's
     - the drop's with the define ``JAMESONITE_GRADE_1200``

Pipeline of the grade
~~~~~~~~~~~~~~~~~~~~~

With release 1.3's flow at 0.833 ns every failing path ends at the result's shared
adder: from the result's valid and tag, through their decode into the adder's operand
select, and from the sequencer's fold and leaf pipes through ``write_add_first``
(run ``speed-1``). The grade moves registers across that logic and adds no cycle:

- The datapath registers the decode of each result (the tree sums' and the round
  sums' turns, and which ring head the adder takes), from the array's valid and tag
  a cycle early, the inputs of their registers in the recombination's second stage.
  The array and these registers share the datapath's gated clock and its reset, so
  each register holds in every cycle what the decode of the result's own valid and
  tag gave before.
- The sequencer's ``write_add_first`` is a register of its own, loaded from the fold
  and leaf pipes' stage before the last. ``write_negate`` is a register already.

Every latency of the section Job timing holds for the grade, and the model, which
counts no cycles, is the same. As in the drop at P = 3, a fold reads in ``D + 2`` and
``D + 3`` and writes in ``D + 17``, 15 cycles from read to write-back by the fold
latency monitors on the grade's RTL (``scripts/grade_fold_latency.sh``), and each
accumulator's modular add stays in one cycle. With the define unset, the base, the drop and both ECO 1 netlists
synthesize byte-equal to release 1.3's (``make synth-1066-check``).

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

The grade's limits are the 1.066 GHz grade's with the period and the port budgets
scaled, and its goals are release 1.3's drop plus 10% of cell area, and its power
scaled by the clock ratio plus 5%. Figures are from step 1 of run ``release-1.4``
(``make signoff-1200`` at 140609e).

.. list-table::
   :header-rows: 1

   * - target
     - value
     - step 1
   * - setup at SS, functional mode, at 0.833 ns
     - at least +3 ps
     - +5.4 ps
   * - hold at FF, both modes
     - at least +5 ps
     - +6.1 ps
   * - port registers from the mean clock arrival; clock-pin slew at TT; static IR
     - 41.7 ps; 60 ps; 3%
     - 20.3 ps; 25.8 ps; 1.33%
   * - routed register skew before the ECO's tuning (design target)
     - at most 60 ps
     - 41.4 ps
   * - hold cells
     - at most 4,000
     - 2,878
   * - placed cells without spares
     - at most 63,400
     - 59,088
   * - spares
     - release 1.3's pattern
     - 706 in 47 groups, as in release 1.3
   * - SLVT share (leakage of the SLVT cells)
     - at most 32%
     - 14.4% (0.62 mW)
   * - cell area (goal)
     - at most 9,729.1 um2
     - 8,992.8 um2
   * - power on the workload at SS (goal)
     - at most 107.0 mW
     - 98.73 mW
   * - segment cycles x lanes
     - at most 120,000
     - 95,277

No useful skew, placement region or bound is used. The grade's clock tree is built
by release 1.3's flow, and its planned insertion delay is that tree's, 515 to 556 ps
at the registers at SS on placement parasitics (run ``speed-1``); step 1 reads 438.0 to 483.1 ps at the registers (late arrivals, the own
clock-tree check) and a mean of 430.1 ps at sign-off.
