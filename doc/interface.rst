Jamesonite-GKR interface
========================

This is what the engine shows at its ports and registers. The engine has two clock
domains, the core (``clk``) and the register ring (``ring_clk``). Every port belongs
to one of them, and all link ports are sampled and driven on the rising edge.

Field elements
--------------

Every value on the transcript links is a QM31 element packed into 124 bits. The four
Mersenne-31 coordinates are ``c0`` in bits 30:0, ``c1`` in 61:31, ``c2`` in 92:62 and
``c3`` in 123:93, for the element ``(c0 + c1 i) + (c2 + c3 i) u`` with ``i^2 = -1`` and
``u^2 = 2 + i``. A coordinate is canonical when it is below ``p = 2^31 - 1``. The engine
sends only canonical coordinates. A coordinate equal to ``p`` in a challenge beat or a
tuple field is a protocol error (code 5).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 938 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, at least four ring cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 5 ns, asynchronous to ``clk``, with a period of at least four ``clk``
       periods in functional mode
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring reset, active low, synchronous, at least four ring cycles
   * - ``tuple_valid``
     - in
     - 1
     - ``clk``
     - west
     - tuple beat valid
   * - ``tuple_ready``
     - out
     - 1
     - ``clk``
     - west
     - tuple beat taken when valid and ready are both high
   * - ``tuple_data``
     - in
     - 128
     - ``clk``
     - west
     - tuple, see below
   * - ``challenge_valid``
     - in
     - 1
     - ``clk``
     - notch west
     - challenge beat valid
   * - ``challenge_ready``
     - out
     - 1
     - ``clk``
     - notch west
     - challenge beat taken
   * - ``challenge_data``
     - in
     - 128
     - ``clk``
     - notch west
     - challenge beat, see below
   * - ``proof_valid``
     - out
     - 1
     - ``clk``
     - notch south
     - proof beat valid
   * - ``proof_ready``
     - in
     - 1
     - ``clk``
     - notch south
     - proof beat taken
   * - ``proof_data``
     - out
     - 128
     - ``clk``
     - notch south
     - proof beat, see below
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - flit from the previous node
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - south
     - flit, see below
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - flit to the next node
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - south
     - flit
   * - ``ring_node_id``
     - in
     - 4
     - static
     - south
     - this engine's node number, tied off at the top
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in every test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - scan chain outputs

Every output and every ``*_ready`` comes straight from a flop. Every valid/ready input
lands in a two-entry skid buffer. A beat is transferred in each cycle in which valid and
ready are both high. The sender must hold valid and data until the beat is taken. The
one exception is ``rst_n``: the engine then drops ``proof_valid`` whether or not the beat
was taken, and the transcript learns of the lost segment from the next START.

Tuple beat
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 30:0
     - address ``a``
   * - 61:31
     - value ``v``
   * - 92:62
     - timestamp ``t``
   * - 95:93
     - set: 0 init, 1 read, 2 write, 3 final (4 to 7 are a protocol error)
   * - 103:96
     - table ID (read by the drop revision only)
   * - 111:104
     - epoch
   * - 127:112
     - segment number

A tuple belongs to the running segment when its segment number and epoch equal those
of the start. Other tuples are stale: they are accepted and dropped at one a cycle whenever
``tuple_ready`` is high. It is low from a start until the alpha powers are ready, and
during ingest whenever the array cannot take another fingerprint job. A tuple of the running segment becomes the leaf
``gamma - (a + alpha v + alpha^2 t)`` (drop: ``- alpha^3 id`` as well) of its set's
tree, at the next free leaf index of that set (arrival order within the set).

Proof beats (engine to transcript)
----------------------------------

Bits 127:124 hold the kind and bits 123:0 the value.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - value
   * - 1
     - START
     - bits 15:0 segment number, 23:16 epoch, rest zero
   * - 2
     - ROOT
     - root of tree ``t``
   * - 3
     - LAYER
     - a layer-1 entry of tree ``t``
   * - 4
     - ROUND
     - one evaluation of a round polynomial
   * - 5
     - CLAIM
     - an end-of-layer value of tree ``t``
   * - 6
     - DONE
     - as START
   * - 7
     - ABORT
     - as START, with the error code in bits 27:24

Challenge beats (transcript to engine)
--------------------------------------

Bits 127:125 hold the kind, bit 124 the low bit of the segment number, and bits 123:0
the value.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - value
   * - 1
     - ECHO
     - the START value, bits 23:0 (segment number and epoch), rest zero
   * - 2
     - ALPHA
     - fingerprint challenge alpha
   * - 3
     - GAMMA
     - fingerprint challenge gamma
   * - 4
     - LINE
     - line challenge (the new low coordinate of the next layer's point)
   * - 5
     - LAMBDA
     - batching challenge, never zero
   * - 6
     - ROUND
     - round challenge

Kinds 0 and 7 are never valid.

Message order of a segment
--------------------------

Trees are numbered ``t = 0`` (init), 1 (read), 2 (write), 3 (final). Layer ``m`` of a
tree has ``2^m`` entries: layer 8 holds the 256 leaves, layer 0 the root. The
sumcheck of layer ``k`` (``k = 1`` to 7) has ``k`` rounds and works on the tables
``L(x)`` = entry ``2x`` and ``R(x)`` = entry ``2x + 1`` of layer ``k + 1``.

1. START. The transcript answers ECHO, ALPHA, GAMMA.
2. 1,024 tuples are taken (256 a set, sets interleaved in any order).
3. ROOT for ``t`` = 0 to 3, then LAYER twice for each ``t`` = 0 to 3 (entries 0 and 1
   of layer 1). The transcript answers LINE and LAMBDA.
4. For each layer ``k`` = 1 to 7, each round ``j`` = 1 to ``k``: ROUND three times, with
   ``s(0)``, ``s(2)`` and ``s(3)``. The transcript answers ROUND. After the last round,
   CLAIM twice for each ``t`` = 0 to 3: ``lambda^t L_t(r)`` and then ``R_t(r)``. For
   ``k`` < 7 the transcript answers LINE and LAMBDA.
5. DONE.

Round ``j`` binds the highest remaining variable of the tables, so that a pair is
``T[x]`` and ``T[x + h]`` with ``h`` half the remaining table, and the folded value
``T[x] + r (T[x + h] - T[x])`` replaces ``T[x]``. The round polynomial is

``s(X) = sum over x < h of eq(X, x) * sum over t of lambda^t L_t(X, x) R_t(X, x)``

where each table is taken as linear in ``X`` between ``T[x]`` (``X = 0``) and
``T[x + h]`` (``X = 1``), and ``eq`` is the equality table of the layer's point,
folded in the same way. The point of layer 1 is ``r_1 = (c)``, with ``c`` the first LINE
challenge. After the sumcheck of layer ``k`` with round challenges ``r^(1)`` to
``r^(k)``, the point of layer ``k + 1`` is ``(c, r^(k), ..., r^(1))`` from its lowest
variable (the entry index's bit 0) to its highest, with ``c`` the next LINE challenge.
The equality table of a point ``z`` is ``eq(z, x) = prod over b of (z_b x_b + (1 - z_b)(1 - x_b))``
for ``x`` = ``sum of x_b 2^b``. The lambda of layer ``k`` is the LAMBDA that follows
its LINE.

Stale beats and the start handshake
-----------------------------------

While no segment runs, every tuple and challenge beat is accepted and dropped, so that
no partner stalls. After START the engine drops every challenge beat until it takes an
ECHO whose value equals the START value and whose bit 124 matches. From then on, the
challenge beats of the segment are taken in link order. Their timing relative to the
proof beats is free: a challenge that arrives early waits in the skid buffer until the
engine needs it.

``tuple_ready`` is low from the start until alpha and gamma have arrived and the alpha
powers are ready. Tuples of the running segment may be sent only after the ring
response to the START write, which the engine returns only after it has left idle.

After ECO 1 the engine records these drops in STATUS.dropped (bit 8). The bit is set one
core cycle after every core cycle in which the engine accepts a tuple or challenge beat
and drops it: with no segment running (the beats that follow an abort included), a tuple
of another segment number or epoch, and a challenge beat before the segment's ECHO. The
cycle of latency comes from the metal revision, which registers the drops in spare flops
before they set the bit; a read of STATUS performed in the cycle right after a drop does
not yet show it. A beat that raises a
protocol error sets only STATUS.error and the code, and a segment whose beats are all
used leaves the bit clear. For example, a 257th tuple of a set sets the error, and the
tuple sent right behind it sets dropped.

When a segment aborts, the challenge beat at the head of the link's buffer is removed
without setting the bit. It is the beat that raised the error, or after a tuple error
normally GAMMA, which the engine holds through ingest. So a challenge beat that arrived
early, and had not yet been checked when a tuple error ended the segment, is dropped
without being recorded.

Protocol errors
---------------

A protocol error sets STATUS.error and the code, sends ABORT, and ends the segment.
The segment number and epoch in the ABORT value are those of the segment.

.. list-table::
   :header-rows: 1

   * - code
     - cause
   * - 1
     - after ECHO, a challenge beat of a kind other than the one due, or with the wrong
       segment bit
   * - 2
     - LAMBDA equal to zero
   * - 3
     - a 257th tuple of one set
   * - 4
     - a set field of 4 to 7
   * - 5
     - a non-canonical coordinate in a challenge or a tuple field

A beat with several faults gives the first code that applies in the order 1, 4, 5, 3, 2.
A LAMBDA with a coordinate equal to ``p``, for example, gives 5.

Register ring
-------------

The ring carries one 48-bit flit per ring cycle with no back-pressure. Each node
forwards every flit that is not a request to itself, one ring cycle later.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - data (write data, read data)
   * - 39:32
     - register address
   * - 43:40
     - node number: the destination of a request, the source of a response
   * - 46:44
     - opcode: 1 read, 2 write, 4 read response, 5 write response, 6 busy response
   * - 47
     - zero

A request to this node is taken off the ring. If the node is idle and the core is out
of reset, the node starts the access and the flit's slot leaves empty. Otherwise the
node replaces the request by a busy response in the same slot. A busy response carries
the request's address and data fields. When the access has been performed by the core,
the node sends the read or write response (address echoed, data the read value, or the
write data) in the first slot that it has free. The node holds one access at a time, and
is idle again once it has sent its response.

Registers
---------

Registers are 32 bits wide. Unlisted addresses read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - CAPABILITY
     - RO
     - 3:0 ``MUL_LANES``, 7:4 revision (0 base, 1 drop), 11:8 metal revision (0 in the
       base layers of either revision, 1 after ECO 1), 31:16 0x4A47
   * - 0x01
     - START
     - WO
     - 15:0 segment number, 23:16 epoch, 31:24 ignored. A write starts a segment when
       STATUS.busy reads 0, and is ignored otherwise (STATUS.start_ignored). Reads
       return zero.
   * - 0x02
     - STATUS
     - RO, W1C
     - 0 busy, 1 done, 2 error, 3 start_ignored, 7:4 the code of the latest error,
       8 dropped (ECO 1 only, 0 in the base layers). Bits 1 to 3 and 8 are sticky and
       cleared by writing 1, and clearing bit 2 also clears the code. Busy is 1 from an
       accepted START until the segment's DONE or ABORT beat is queued for the proof
       link, which can be before that beat is offered or taken. Done, or error with its
       code, is set one core cycle after busy falls.
   * - 0x03
     - SEGMENT
     - RO
     - 15:0 segment number, 23:16 epoch of the running or last segment
   * - 0x04
     - CYCLES
     - RO
     - core cycles from the START write until the segment's DONE or ABORT beat is queued
       for the proof link, or so far
   * - 0x05
     - TUPLES
     - RO
     - tuples of the running or last segment taken into its trees so far; a stale
       tuple, and a tuple that causes a protocol error, are not counted
   * - 0x06
     - SCRATCH
     - RW
     - 32 bits for software, cleared by ``rst_n``

Where requests meet
-------------------

* A ring write to STATUS in the cycle in which the sequencer sets a sticky bit: the
  bit is set (the event is not lost).
* A ring write of 1 to STATUS.dropped in the cycle in which a drop sets the bit, one
  cycle after the beat is dropped (after ECO 1): the bit is set. The write clears only
  the bit that earlier drops set.
* A ring read of CYCLES, STATUS or TUPLES while the sequencer updates them: the read
  returns the whole 32-bit value of one core cycle, before or after the update.
* A START write while STATUS.busy is 1: ignored, STATUS.start_ignored is set. An
  aborting segment stays busy until its pipelines are empty and its ABORT beat is
  queued.
* A START write after the segment's DONE or ABORT beat is queued, while that beat or
  earlier ones still wait on a stalled proof link: taken, and its START beat follows
  them on the link.
* A tuple or challenge beat with no segment running: accepted and dropped.
* A tuple of the running segment's number but another epoch, or another number:
  accepted and dropped.
* A challenge beat before the segment's ECHO: dropped.
* A stale beat after ``rst_n``: as with no segment running.

Resets
------

``rst_n`` resets the core domain. It is synchronized to ``clk`` and then applied
synchronously. The ready outputs go low in the first core cycle of the synchronized
reset, and the logic behind them is reset one cycle later, so that no beat is taken
by logic that is in reset. The node answers accesses with busy while the core is in
reset, and keeps forwarding other flits. An access in flight when the core reset begins
is answered with busy, and may or may not have been performed. Any segment ends without
a message. ``rst_n``
must stay low for at least four ring cycles (20 ns in functional mode, 40 ns in shift
mode).

With ``test_mode`` high, ``rst_n`` bypasses the synchronizer and resets the ready
flops and the logic behind them directly, in the same cycle, so that a tester controls
the reset. Functional traffic is not specified in test mode.

``ring_rst_n`` resets the ring node and the ring side of the crossing. A running
segment continues. The node takes a flit in the first ring cycle after the reset
ends. An access that was in flight is abandoned, so its response never comes. It may
or may not have been performed by the core, so the ring master reads back STATUS and
SEGMENT before it repeats a START.
``ring_rst_n`` must stay low for at least four ring cycles, so that the core side
sees it and the crossing returns to idle.
