"""Engine model: fingerprints, product trees and the batched layer sumcheck.

The model keeps the engine's own SRAM layout and works on it as the hardware
does. Leaves and tree layers live in A_t (even entries) and B_t (odd entries),
the sumcheck folds the layer tables in place, and the equality table is built
by doublings and folded in the EQ0/EQ1 pair. Challenges come from a link object
that answers like the transcript neighbour, so the same code produces the error
cases when the link is told to misbehave.
"""

from collections import deque

from . import field
from . import transcript as tr

TREES = 4
LEAVES = 256
DEPTH = 8
WORDS = 256
INIT, READ, WRITE, FINAL = range(TREES)


class Abort(Exception):
    def __init__(self, code):
        super().__init__(f"protocol error {code}")
        self.code = code


def layer_base(m):
    """First SRAM word of layer m (2^m entries, half in A_t and half in B_t)."""
    return WORDS - (1 << m)


# Tuple words

def tuple_word(address, value, timestamp, set_index, table_id, epoch, segment):
    return (address | (value << 31) | (timestamp << 62) | (set_index << 93)
            | (table_id << 96) | (epoch << 104) | (segment << 112))


def tuple_fields(word):
    return {
        "address": word & field.MASK31,
        "value": (word >> 31) & field.MASK31,
        "timestamp": (word >> 62) & field.MASK31,
        "set": (word >> 93) & 7,
        "table_id": (word >> 96) & 0xFF,
        "epoch": (word >> 104) & 0xFF,
        "segment": (word >> 112) & 0xFFFF,
    }


def fingerprint(fields, alpha, gamma, revision):
    alpha2 = field.mul(alpha, alpha)
    total = field.add(field.from_int(fields["address"]), field.scale(alpha, fields["value"]))
    total = field.add(total, field.scale(alpha2, fields["timestamp"]))
    if revision == 1:
        alpha3 = field.mul(alpha2, alpha)
        total = field.add(total, field.scale(alpha3, fields["table_id"]))
    return field.sub(gamma, total)


class Link:
    """Transcript neighbour as the engine sees it.

    It answers at the points of the message order. `overrides` maps the index
    of an answer beat (0 is ECHO) to a (kind, value) pair that replaces it. A
    value of None is drawn from the stand-in as usual. `prefix` beats are queued
    ahead of the ECHO, as stale beats that the engine must drop.
    """

    def __init__(self, start, overrides=None, prefix=()):
        self.transcript = tr.Transcript(start)
        self.overrides = overrides or {}
        self.prefix = list(prefix)
        self.queue = deque()
        self.proof = []
        self.taken = []
        self.issued = 0
        self.layer_beats = 0
        self.round_beats = 0
        self.claim_beats = 0

    def answer(self, *kinds):
        for kind in kinds:
            if self.issued in self.overrides:
                kind, value = self.overrides[self.issued]
                if value is None:
                    value = self.transcript.draw()
                beat = self.transcript.send_challenge(kind, value)
            elif kind == tr.ECHO:
                beat = self.transcript.echo()
            else:
                beat = self.transcript.challenge(kind)
            self.queue.append(beat)
            self.issued += 1

    def send(self, beat):
        self.proof.append(beat)
        self.transcript.absorb(beat)
        kind = tr.proof_kind(beat)

        if kind == tr.START:
            self.queue.extend(self.prefix)
            self.answer(tr.ECHO, tr.ALPHA, tr.GAMMA)
        elif kind == tr.LAYER:
            self.layer_beats += 1
            if self.layer_beats == 2 * TREES:
                self.answer(tr.LINE, tr.LAMBDA)
        elif kind == tr.ROUND:
            self.round_beats += 1
            if self.round_beats % 3 == 0:
                self.answer(tr.ROUND_CHALLENGE)
        elif kind == tr.CLAIM:
            self.claim_beats += 1
            if self.claim_beats % (2 * TREES) == 0 and self.claim_beats < 2 * TREES * (DEPTH - 1):
                self.answer(tr.LINE, tr.LAMBDA)

    def take(self):
        beat = self.queue.popleft()
        self.taken.append(beat)
        return beat


class Engine:
    def __init__(self, revision=0, metal_revision=0):
        self.revision = revision
        self.metal_revision = metal_revision
        self.dropped = False
        self.tuples_left = 0
        self.a = [[field.ZERO] * WORDS for _ in range(TREES)]
        self.b = [[field.ZERO] * WORDS for _ in range(TREES)]
        self.eq = [[field.ZERO] * WORDS for _ in range(2)]
        self.eq_bank = 0
        self.snapshots = {}
        self.error = None
        self.error_tuple = None

    # Links

    def send(self, kind, value):
        packed = field.pack(value) if isinstance(value, tuple) else value
        self.link.send(tr.proof_beat(kind, packed))

    def take(self, due):
        beat = self.link.take()
        if tr.challenge_kind(beat) != due or tr.challenge_segment_bit(beat) != (self.start & 1):
            raise Abort(tr.ERROR_KIND)
        if not field.is_canonical(tr.beat_value(beat)):
            raise Abort(tr.ERROR_NON_CANONICAL)
        value = field.unpack(tr.beat_value(beat))
        if due == tr.LAMBDA and field.is_zero(value):
            raise Abort(tr.ERROR_LAMBDA_ZERO)
        return value

    def take_echo(self):
        while True:
            beat = self.link.take()
            if (tr.challenge_kind(beat) == tr.ECHO
                    and tr.challenge_segment_bit(beat) == (self.start & 1)
                    and tr.beat_value(beat) == (self.start & 0xFFFFFF)):
                return
            self.drop()

    # STATUS

    def drop(self):
        """A beat accepted and dropped. STATUS.dropped exists from metal revision 1 on."""
        if self.metal_revision >= 1:
            self.dropped = True

    def idle(self, beats):
        """Tuples or challenge beats that arrive while no segment runs."""
        if len(beats) > 0:
            self.drop()

    def status(self):
        """STATUS once the segment has ended: done, or error and code, and dropped."""
        if self.error is None:
            value = 1 << 1
        else:
            value = (1 << 2) | (self.error << 4)
        return value | (int(self.dropped) << 8)

    # Segment

    def run(self, start, tuples, link=None):
        self.start = start & 0xFFFFFF
        self.link = link if link is not None else Link(start)
        self.tuples_left = len(tuples)
        try:
            self.send(tr.START, self.start)
            self.take_echo()
            self.alpha = self.take(tr.ALPHA)
            self.gamma = self.take(tr.GAMMA)
            self.ingest(tuples)
            self.build_trees()
            self.snapshots["trees"] = self.memory_image()
            self.prove()
            self.send(tr.DONE, self.start)
        except Abort as error:
            self.error = error.code
            self.send(tr.ABORT, tr.abort_value(self.start, error.code))

            # The beat that raised the error is not dropped, but every one behind it is
            if self.tuples_left > 0 or len(self.link.queue) > 0:
                self.drop()
        return self.link.proof

    def ingest(self, tuples):
        counts = [0] * TREES
        segment = tr.segment_of(self.start)
        epoch = tr.epoch_of(self.start)
        for index, word in enumerate(tuples):
            self.tuples_left = len(tuples) - index - 1
            fields = tuple_fields(word)
            if fields["segment"] != segment or fields["epoch"] != epoch:
                self.drop()
                continue

            # Error checks
            self.error_tuple = index
            if fields["set"] >= TREES:
                raise Abort(tr.ERROR_SET_TAG)
            if field.P in (fields["address"], fields["value"], fields["timestamp"]):
                raise Abort(tr.ERROR_NON_CANONICAL)
            set_index = fields["set"]
            if counts[set_index] == LEAVES:
                raise Abort(tr.ERROR_SET_FULL)
            self.error_tuple = None

            # Leaf write
            leaf = counts[set_index]
            counts[set_index] += 1
            bank = self.a if leaf % 2 == 0 else self.b
            bank[set_index][layer_base(DEPTH) + leaf // 2] = fingerprint(fields, self.alpha, self.gamma, self.revision)
            if sum(counts) == TREES * LEAVES:
                return
        raise RuntimeError("tuple stream ended before every set was full")

    def build_trees(self):
        for m in range(DEPTH - 1, -1, -1):
            source = layer_base(m + 1)
            target = layer_base(m)
            for j in range(1 << m):
                for t in range(TREES):
                    product = field.mul(self.a[t][source + j], self.b[t][source + j])
                    bank = self.a if j % 2 == 0 else self.b
                    bank[t][target + j // 2] = product

    def memory_image(self):
        image = []
        for t in range(TREES):
            image.append(list(self.a[t]))
            image.append(list(self.b[t]))
        return image

    def build_eq(self, point):
        self.eq_bank = 0
        self.eq[0][0] = field.ONE
        for d, coordinate in enumerate(point):
            source = self.eq[self.eq_bank]
            target = self.eq[1 - self.eq_bank]
            size = 1 << d
            for x in range(size):
                high = field.mul(source[x], coordinate)
                target[x + size] = high
                target[x] = field.sub(source[x], high)
            self.eq_bank = 1 - self.eq_bank

    def evaluate_round(self, base, half):
        sums = [field.ZERO, field.ZERO, field.ZERO]
        eq = self.eq[self.eq_bank]
        for x in range(half):
            batched = [field.ZERO, field.ZERO, field.ZERO]
            for t in range(TREES):
                left = extrapolate(self.a[t][base + x], self.a[t][base + x + half])
                right = extrapolate(self.b[t][base + x], self.b[t][base + x + half])
                for e in range(3):
                    batched[e] = field.add(batched[e], field.mul(left[e], right[e]))
            weight = extrapolate(eq[x], eq[x + half])
            for e in range(3):
                sums[e] = field.add(sums[e], field.mul(weight[e], batched[e]))
        return sums

    def fold(self, base, half, challenge):
        for t in range(TREES):
            for bank in (self.a[t], self.b[t]):
                for x in range(half):
                    low = bank[base + x]
                    bank[base + x] = field.add(low, field.mul(challenge, field.sub(bank[base + x + half], low)))
        source = self.eq[self.eq_bank]
        target = self.eq[1 - self.eq_bank]
        for x in range(half):
            target[x] = field.add(source[x], field.mul(challenge, field.sub(source[x + half], source[x])))
        self.eq_bank = 1 - self.eq_bank

    def prove(self):
        for t in range(TREES):
            self.send(tr.ROOT, self.a[t][layer_base(0)])
        for t in range(TREES):
            self.send(tr.LAYER, self.a[t][layer_base(1)])
            self.send(tr.LAYER, self.b[t][layer_base(1)])
        line = self.take(tr.LINE)
        batching = self.take(tr.LAMBDA)
        point = [line]

        for k in range(1, DEPTH):
            base = layer_base(k + 1)

            # Lambda scaling of L_t
            powers = [field.ONE, batching]
            powers.append(field.mul(batching, batching))
            powers.append(field.mul(powers[2], batching))
            for t in range(1, TREES):
                for x in range(1 << k):
                    self.a[t][base + x] = field.mul(self.a[t][base + x], powers[t])

            self.build_eq(point)

            # Rounds
            challenges = []
            for j in range(k):
                half = 1 << (k - 1 - j)
                s0, s2, s3 = self.evaluate_round(base, half)
                self.send(tr.ROUND, s0)
                self.send(tr.ROUND, s2)
                self.send(tr.ROUND, s3)
                challenge = self.take(tr.ROUND_CHALLENGE)
                self.fold(base, half, challenge)
                challenges.append(challenge)

            # Layer end
            for t in range(TREES):
                self.send(tr.CLAIM, self.a[t][base])
                self.send(tr.CLAIM, self.b[t][base])
            if k < DEPTH - 1:
                line = self.take(tr.LINE)
                batching = self.take(tr.LAMBDA)
                point = [line] + challenges[::-1]


def extrapolate(low, high):
    """Values at X = 0, 2 and 3 of the line through (0, low) and (1, high)."""
    step = field.sub(high, low)
    at2 = field.add(high, step)
    return (low, at2, field.add(at2, step))


def prove_segment(start, tuples, revision=0, overrides=None, metal_revision=0, prefix=()):
    """Run one segment. Returns the engine, the proof beats and the challenge beats taken."""
    engine = Engine(revision, metal_revision)
    link = Link(start, overrides, prefix)
    proof = engine.run(start, tuples, link)
    return engine, proof, list(link.taken)
