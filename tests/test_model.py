"""Reference model tests: python3 -m pytest tests/test_model.py"""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import field, gkr, trace, vectors, verifier  # noqa: E402
from model import transcript as tr  # noqa: E402
from model.verifier import Reject  # noqa: E402

CASES = ROOT / "tests" / "cases"
P = field.P


def random_element(generator):
    return tuple(generator.randrange(P) for _ in range(4))


EDGE_VALUES = [0, 1, 2, P - 1, P - 2, 1 << 30, (1 << 30) - 1]


def edge_elements():
    generator = random.Random(7)
    for _ in range(64):
        yield tuple(generator.choice(EDGE_VALUES) for _ in range(4))


@pytest.fixture(scope="module")
def segments():
    """Model proofs of three traces in both revisions."""
    result = {}
    for seed in (1, 2, 3):
        start = vectors.start_value(0x0100 + seed, seed)
        tuples, _, _ = trace.segment_tuples(seed, start)
        for revision in (0, 1):
            engine, proof, challenges = gkr.prove_segment(start, tuples, revision)
            result[seed, revision] = (start, tuples, proof, challenges, engine)
    return result


# Arithmetic

def test_basis_relations():
    i = (0, 1, 0, 0)
    u = (0, 0, 1, 0)
    assert field.mul(i, i) == (P - 1, 0, 0, 0)
    assert field.mul(u, u) == (2, 1, 0, 0)
    assert field.mul(field.ONE, u) == u


def test_field_identities():
    generator = random.Random(1)
    for _ in range(300):
        a, b, c = (random_element(generator) for _ in range(3))
        assert field.mul(a, b) == field.mul(b, a)
        assert field.mul(field.mul(a, b), c) == field.mul(a, field.mul(b, c))
        assert field.mul(a, field.add(b, c)) == field.add(field.mul(a, b), field.mul(a, c))
        assert field.add(field.sub(a, b), b) == a
        assert field.scale(a, c[0]) == field.mul(a, field.from_int(c[0]))
        if not field.is_zero(a):
            assert field.mul(a, field.inv(a)) == field.ONE


def test_frobenius_order():
    # The multiplicative group of QM31 has order p^4 - 1.
    generator = random.Random(2)
    for _ in range(5):
        a = random_element(generator)
        assert field.power(a, P ** 4 - 1) == field.ONE


def test_karatsuba_matches_schoolbook():
    generator = random.Random(3)
    pairs = [(random_element(generator), random_element(generator)) for _ in range(2000)]
    edges = list(edge_elements())
    pairs += [(a, b) for a in edges[:16] for b in edges[16:32]]
    for a, b in pairs:
        assert field.mul(a, b) == field.mul_schoolbook(a, b)
        products = [x * y for x, y in field.karatsuba_operands(a, b)]
        assert len(products) == 9
        assert field.recombine(products) == field.mul_schoolbook(a, b)


def test_schoolbook_catches_a_wrong_product():
    a = (1, 2, 3, 4)
    b = (5, 6, 7, 8)
    wrong = list(field.mul(a, b))
    wrong[2] = (wrong[2] + 1) % P
    assert tuple(wrong) != field.mul_schoolbook(a, b)


def test_packing():
    generator = random.Random(4)
    for _ in range(100):
        a = random_element(generator)
        word = field.pack(a)
        assert word >> 124 == 0
        assert field.unpack(word) == a
        assert field.is_canonical(word)
    assert not field.is_canonical(P << 62)
    assert field.pack((1, 0, 0, 0)) == 1
    assert field.pack((0, 0, 0, 1)) == 1 << 93


# Trace

def fingerprint_products(sets, alpha, gamma, revision):
    products = {}
    for s, entries in sets.items():
        product = field.ONE
        for a, v, t, _, table_id in entries:
            fields = {"address": a, "value": v, "timestamp": t, "table_id": table_id}
            product = field.mul(product, gkr.fingerprint(fields, alpha, gamma, revision))
        products[s] = product
    return products


def test_memory_identity_holds_and_fails_when_corrupted():
    generator = random.Random(5)
    alpha = random_element(generator)
    gamma = random_element(generator)
    for revision in (0, 1):
        sets, _ = trace.memory_trace(11)
        products = fingerprint_products(sets, alpha, gamma, revision)
        left = field.mul(products[gkr.INIT], products[gkr.WRITE])
        right = field.mul(products[gkr.READ], products[gkr.FINAL])
        assert left == right

        a, v, t, s, table_id = sets[gkr.READ][17]
        sets[gkr.READ][17] = (a, (v + 1) % P, t, s, table_id)
        products = fingerprint_products(sets, alpha, gamma, revision)
        left = field.mul(products[gkr.INIT], products[gkr.WRITE])
        right = field.mul(products[gkr.READ], products[gkr.FINAL])
        assert left != right


def test_table_id_only_counts_in_the_drop():
    generator = random.Random(6)
    alpha = random_element(generator)
    gamma = random_element(generator)
    sets, _ = trace.memory_trace(12)
    a, v, t, s, table_id = sets[gkr.WRITE][3]
    sets[gkr.WRITE][3] = (a, v, t, s, table_id ^ 0x5A)
    for revision, holds in ((0, True), (1, False)):
        products = fingerprint_products(sets, alpha, gamma, revision)
        left = field.mul(products[gkr.INIT], products[gkr.WRITE])
        right = field.mul(products[gkr.READ], products[gkr.FINAL])
        assert (left == right) == holds


def test_tuple_fields_round_trip():
    word = gkr.tuple_word(P - 1, 12345, 67, 2, 0xA5, 0x3C, 0xBEEF)
    fields = gkr.tuple_fields(word)
    assert fields == {"address": P - 1, "value": 12345, "timestamp": 67, "set": 2,
                      "table_id": 0xA5, "epoch": 0x3C, "segment": 0xBEEF}


# Engine against the verifier

@pytest.mark.parametrize("seed", (1, 2, 3))
@pytest.mark.parametrize("revision", (0, 1))
def test_verifier_accepts(segments, seed, revision):
    start, tuples, proof, challenges, engine = segments[seed, revision]
    assert engine.error is None
    assert len(proof) == 154
    assert len(challenges) == 45
    verifier.verify(start, tuples, proof, revision, challenges)


def test_revisions_differ(segments):
    assert segments[1, 0][2][1:] != segments[1, 1][2][1:]
    start, tuples, proof, challenges, _ = segments[1, 1]
    with pytest.raises(Reject):
        verifier.verify(start, tuples, proof, 0, challenges)


def test_tree_layout(segments):
    """Leaves and layers sit in A_t and B_t as the engine stores them."""
    start, tuples, proof, _, engine = segments[1, 0]
    image = engine.snapshots["trees"]
    alpha = field.unpack(tr.beat_value(segments[1, 0][3][1]))
    gamma = field.unpack(tr.beat_value(segments[1, 0][3][2]))
    leaves = verifier.leaves_from_tuples(start, tuples, alpha, gamma, 0)
    for t in range(4):
        a_bank, b_bank = image[2 * t], image[2 * t + 1]
        layer = leaves[t]
        for m in range(8, -1, -1):
            base = 256 - (1 << m)
            for j, value in enumerate(layer):
                bank = a_bank if j % 2 == 0 else b_bank
                assert bank[base + j // 2] == value
            layer = [field.mul(layer[2 * j], layer[2 * j + 1]) for j in range(len(layer) // 2)]
        assert field.pack(a_bank[255]) == tr.beat_value(proof[1 + t])


def test_eq_table_by_doublings():
    generator = random.Random(8)
    point = [random_element(generator) for _ in range(5)]
    engine = gkr.Engine()
    engine.build_eq(point)
    table = engine.eq[engine.eq_bank]
    for x in range(32):
        bits = [field.from_int((x >> b) & 1) for b in range(5)]
        assert table[x] == verifier.eq_weight(point, bits)


def flip(beat, bit):
    return beat ^ (1 << bit)


@pytest.mark.parametrize("revision", (0, 1))
def test_every_proof_beat_changed_is_rejected(segments, revision):
    start, tuples, proof, challenges, _ = segments[1, revision]
    generator = random.Random(20 + revision)
    for index in range(len(proof)):
        for bit in (generator.randrange(124), 124 + generator.randrange(4)):
            changed = list(proof)
            changed[index] = flip(changed[index], bit)
            with pytest.raises(Reject):
                verifier.verify(start, tuples, changed, revision)


def test_each_proof_kind_replaced_by_a_random_value(segments):
    start, tuples, proof, challenges, _ = segments[2, 0]
    generator = random.Random(30)
    kinds = {}
    for index, beat in enumerate(proof):
        kinds.setdefault(tr.proof_kind(beat), []).append(index)
    assert sorted(kinds) == [tr.START, tr.ROOT, tr.LAYER, tr.ROUND, tr.CLAIM, tr.DONE]
    for kind, indices in kinds.items():
        for index in generator.sample(indices, min(5, len(indices))):
            changed = list(proof)
            changed[index] = tr.proof_beat(kind, field.pack(random_element(generator)))
            with pytest.raises(Reject):
                verifier.verify(start, tuples, changed, 0)


def test_challenge_beat_changed_is_rejected(segments):
    start, tuples, proof, challenges, _ = segments[1, 0]
    generator = random.Random(40)
    for index in range(len(challenges)):
        changed = list(challenges)
        changed[index] = flip(changed[index], generator.randrange(128))
        with pytest.raises(Reject):
            verifier.verify(start, tuples, proof, 0, changed)


def test_dropped_or_extra_beat_is_rejected(segments):
    start, tuples, proof, _, _ = segments[1, 0]
    with pytest.raises(Reject):
        verifier.verify(start, tuples, proof[:-1], 0)
    with pytest.raises(Reject):
        verifier.verify(start, tuples, proof + [proof[-1]], 0)
    with pytest.raises(Reject):
        verifier.verify(start, tuples, proof[:40] + proof[41:], 0)


def test_wrong_root_is_rejected(segments):
    """A root that matches its own layer-1 values but breaks the memory check."""
    start, tuples, proof, _, _ = segments[1, 0]
    changed = list(proof)
    left = field.unpack(tr.beat_value(proof[5]))
    right = field.add(field.unpack(tr.beat_value(proof[6])), field.ONE)
    changed[6] = tr.proof_beat(tr.LAYER, field.pack(right))
    changed[1] = tr.proof_beat(tr.ROOT, field.pack(field.mul(left, right)))
    with pytest.raises(Reject, match="memory check"):
        verifier.verify(start, tuples, changed, 0)


def test_wrong_claim_is_rejected(segments):
    start, tuples, proof, _, _ = segments[1, 0]
    first_claim = next(i for i, beat in enumerate(proof) if tr.proof_kind(beat) == tr.CLAIM)
    changed = list(proof)
    value = field.add(field.unpack(tr.beat_value(proof[first_claim + 3])), field.ONE)
    changed[first_claim + 3] = tr.proof_beat(tr.CLAIM, field.pack(value))
    with pytest.raises(Reject, match="layer 1"):
        verifier.verify(start, tuples, changed, 0)


def test_corrupted_trace_is_rejected():
    """An honest proof of a trace whose read set has one wrong value."""
    start = vectors.start_value(0x0200, 9)
    tuples, _, _ = trace.segment_tuples(9, start)
    index = next(i for i, word in enumerate(tuples) if gkr.tuple_fields(word)["set"] == gkr.READ)
    tuples[index] ^= 1 << 31
    _, proof, challenges = gkr.prove_segment(start, tuples, 0)
    with pytest.raises(Reject, match="memory check"):
        verifier.verify(start, tuples, proof, 0, challenges)


def test_leaf_layer_is_checked(segments):
    """The same proof against tuples that differ in one leaf."""
    start, tuples, proof, _, _ = segments[1, 0]
    changed = list(tuples)
    changed[500] ^= 1 << 62
    with pytest.raises(Reject, match="leaf layer"):
        verifier.verify(start, changed, proof, 0)


def test_stale_tuples_are_dropped(segments):
    start, tuples, proof, challenges, _ = segments[1, 0]
    stale = [word ^ (1 << 112) for word in tuples[:10]] + [word ^ (1 << 104) for word in tuples[10:20]]
    mixed = tuples[:300] + stale + tuples[300:]
    engine, again, _ = gkr.prove_segment(start, mixed, 0)
    assert engine.error is None
    assert again == proof


# Error cases

@pytest.mark.parametrize("case", sorted(vectors.CASES))
def test_case_outcome(case):
    start, tuples, overrides = vectors.CASES[case]()
    for revision in (0, 1):
        with vectors.stand_in(case):
            engine, proof, challenges = gkr.prove_segment(start, tuples, revision, overrides)
            assert engine.error == vectors.EXPECTED_ERRORS[case]
            last = proof[-1]
            if engine.error is None:
                assert tr.proof_kind(last) == tr.DONE
                verifier.verify(start, tuples, proof, revision, challenges)
            else:
                assert tr.proof_kind(last) == tr.ABORT
                assert tr.beat_value(last) == (start & 0xFFFFFF) | (engine.error << 24)
                with pytest.raises(Reject):
                    verifier.verify(start, tuples, proof, revision, challenges)


def test_abort_positions():
    start, tuples, overrides = vectors.lambda_zero()
    _, proof, challenges = gkr.prove_segment(start, tuples, 0, overrides)
    assert tr.challenge_kind(challenges[-1]) == tr.LAMBDA
    assert tr.beat_value(challenges[-1]) == 0
    assert sum(tr.proof_kind(b) == tr.CLAIM for b in proof) == 24

    start, tuples, overrides = vectors.lambda_early()
    _, proof, challenges = gkr.prove_segment(start, tuples, 0, overrides)
    assert [tr.challenge_kind(b) for b in challenges] == [tr.ECHO, tr.ALPHA, tr.GAMMA, tr.LAMBDA]
    assert [tr.proof_kind(b) for b in proof[-2:]] == [tr.LAYER, tr.ABORT]

    start, tuples, _ = vectors.set_overflow()
    engine, proof, _ = gkr.prove_segment(start, tuples, 0)
    assert engine.error_tuple == vectors.SET_OVERFLOW_POSITION
    assert len(tuples) == 1025
    assert [tr.proof_kind(b) for b in proof] == [tr.START, tr.ABORT]

    start, tuples, _ = vectors.non_canonical()
    engine, proof, _ = gkr.prove_segment(start, tuples, 0)
    assert engine.error_tuple == vectors.NON_CANONICAL_POSITION


def test_set_tag_error():
    start = vectors.start_value(0x0300, 4)
    tuples, _, _ = trace.segment_tuples(4, start)
    tuples[50] |= 4 << 93
    engine, proof, _ = gkr.prove_segment(start, tuples, 0)
    assert engine.error == tr.ERROR_SET_TAG
    assert tr.beat_value(proof[-1]) >> 24 == tr.ERROR_SET_TAG


def test_non_canonical_challenge():
    start = vectors.start_value(0x0301, 4)
    tuples, _, _ = trace.segment_tuples(4, start)
    engine, proof, _ = gkr.prove_segment(start, tuples, 0, {5: (tr.ROUND_CHALLENGE, (0, P, 0, 0))})
    assert engine.error == tr.ERROR_NON_CANONICAL


def test_edges_case():
    start, tuples, _ = vectors.edges()
    with vectors.stand_in("edges"):
        engine, proof, challenges = gkr.prove_segment(start, tuples, 1)
    assert tr.Transcript is not vectors.EdgeTranscript
    assert engine.error is None

    # Every edge coordinate in the challenges taken, no zero LAMBDA
    coordinates = {c for beat in challenges[1:] for c in field.unpack(tr.beat_value(beat))}
    assert set(EDGE_VALUES) <= coordinates
    for beat in challenges:
        if tr.challenge_kind(beat) == tr.LAMBDA:
            assert not field.is_zero(field.unpack(tr.beat_value(beat)))

    # Edge tuple fields, no zero leaf
    fields = [gkr.tuple_fields(word) for word in tuples]
    for name in ("address", "value", "timestamp"):
        assert set(EDGE_VALUES) <= {entry[name] for entry in fields}, name
    assert {0, 255} <= {entry["table_id"] for entry in fields}
    for t in range(4):
        leaves = engine.snapshots["trees"][2 * t][:128] + engine.snapshots["trees"][2 * t + 1][:128]
        assert field.ZERO not in leaves

    # The hash stand-in draws other challenges, so the proof fails without the edge one
    with pytest.raises(Reject):
        verifier.verify(start, tuples, proof, 1, challenges)


# STATUS.dropped, metal revision 1

def test_dropped_only_from_metal_revision_1(segments):
    start, tuples, proof, _, _ = segments[1, 0]
    stale = [word ^ (1 << 104) for word in tuples[:3]]
    for metal_revision, dropped in ((0, False), (1, True)):
        engine, again, _ = gkr.prove_segment(start, tuples[:500] + stale + tuples[500:], 0,
                                             metal_revision=metal_revision)
        assert again == proof
        assert engine.dropped is dropped
        assert engine.status() == 0x2 | (dropped << 8)


def test_dropped_clear_when_every_beat_is_used(segments):
    start, tuples, proof, _, _ = segments[2, 1]
    engine, again, _ = gkr.prove_segment(start, tuples, 1, metal_revision=1)
    assert again == proof
    assert not engine.dropped
    assert engine.status() == 0x2


def test_dropped_by_beats_ahead_of_echo(segments):
    start, tuples, proof, _, _ = segments[3, 0]
    echo = tr.challenge_beat(tr.ECHO, start & 1, start & 0xFFFFFF)
    for beat in (echo ^ (1 << 124), echo ^ (1 << 16), tr.challenge_beat(tr.ALPHA, start & 1, 5)):
        engine, again, _ = gkr.prove_segment(start, tuples, 0, metal_revision=1, prefix=[beat])
        assert again == proof
        assert engine.dropped


def test_dropped_with_no_segment_running():
    engine = gkr.Engine(0, 1)
    engine.idle([])
    assert not engine.dropped
    engine.idle([0])
    assert engine.dropped
    engine = gkr.Engine(0, 0)
    engine.idle([0])
    assert not engine.dropped


def test_dropped_after_an_abort():
    # The beat that raises the error is not dropped, the beats behind it are
    start, tuples, overrides = vectors.lambda_zero()
    engine, _, _ = gkr.prove_segment(start, tuples, 0, overrides, metal_revision=1)
    assert engine.error == tr.ERROR_LAMBDA_ZERO and not engine.dropped
    assert engine.status() == 0x24

    start, tuples, overrides = vectors.lambda_early()
    engine, _, _ = gkr.prove_segment(start, tuples, 0, overrides, metal_revision=1)
    assert engine.error == tr.ERROR_KIND and engine.dropped
    assert engine.status() == 0x114

    start, tuples, _ = vectors.set_overflow()
    engine, _, _ = gkr.prove_segment(start, tuples, 1, metal_revision=1)
    assert engine.status() == 0x134
    position = vectors.SET_OVERFLOW_POSITION
    engine, _, _ = gkr.prove_segment(start, tuples[:position + 1], 1, metal_revision=1)
    assert engine.error == tr.ERROR_SET_FULL and not engine.dropped

    # A challenge error ahead of ingest leaves every tuple to be dropped
    gamma_error = {2: (tr.GAMMA, (P, 0, 0, 0))}
    engine, _, _ = gkr.prove_segment(start, tuples, 0, gamma_error, metal_revision=1)
    assert engine.error == tr.ERROR_NON_CANONICAL and engine.dropped
    engine, _, _ = gkr.prove_segment(start, [], 0, gamma_error, metal_revision=1)
    assert engine.error == tr.ERROR_NON_CANONICAL and not engine.dropped


# Vectors on disk

def compare_case(folder, case):
    """File names whose contents differ from a fresh generation."""
    fresh = vectors.case_files(case)
    on_disk = {path.name for path in folder.glob("*") if path.is_file()}
    differences = sorted(on_disk.symmetric_difference(fresh))
    for name, text in fresh.items():
        path = folder / name
        if path.is_file() and path.read_text() != text:
            differences.append(name)
    return differences


@pytest.mark.parametrize("case", sorted(vectors.CASES))
def test_vectors_on_disk_are_fresh(case):
    folder = CASES / case
    assert folder.is_dir(), f"{folder} missing"
    assert compare_case(folder, case) == []


def test_vector_comparison_catches_a_change(tmp_path):
    case = "workload"
    for name, text in vectors.case_files(case).items():
        (tmp_path / name).write_text(text)
    assert compare_case(tmp_path, case) == []
    lines = (tmp_path / "proof_base.hex").read_text().splitlines()
    lines[20] = lines[20][:-1] + ("0" if lines[20][-1] != "0" else "1")
    (tmp_path / "proof_base.hex").write_text("\n".join(lines) + "\n")
    assert compare_case(tmp_path, case) == ["proof_base.hex"]
