# ---------------------------------------------------------------------------
# test_pdwc_model.py    Tests of the pdwc reference model
# ---------------------------------------------------------------------------

import itertools
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))
import pdwc_model as m  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent


def colliding_keys(count, slice_index=1, sets=(3, 17), seed=1):
    rng = random.Random(seed)
    tags = rng.sample(range(1 << 23), count)
    return [m.key_from(slice_index, sets[i % len(sets)], tag) for i, tag in enumerate(tags)]


def drive(block, key, disk, tag, new, old):
    assert block.host_write(key, disk, tag, new)
    block.old_data(tag, disk, key & 0x3F, old)


# ---------------------------------------------------------------------------
# GF(2^8)
# ---------------------------------------------------------------------------

def test_generator_has_order_255():
    assert m.gf_pow(2, 255) == 1
    assert all(m.gf_pow(2, n) != 1 for n in range(1, 255))


def test_q_coefficient_of_disks():
    assert m.q_coefficient(0) == 1
    assert m.q_coefficient(1) == 2
    assert m.q_coefficient(254) == 0x8E
    assert m.gf_mul(m.q_coefficient(254), 2) == 1
    with pytest.raises(ValueError):
        m.q_coefficient(255)


def test_q_scale_is_bytewise_and_linear():
    rng = random.Random(2)
    for disk in (0, 1, 37, 254):
        a, b = rng.getrandbits(512), rng.getrandbits(512)
        assert m.q_scale(a ^ b, disk) == m.q_scale(a, disk) ^ m.q_scale(b, disk)
        scaled = m.q_scale(a, disk)
        for i in range(m.BEAT_BYTES):
            byte = (a >> (8 * i)) & 0xFF
            assert (scaled >> (8 * i)) & 0xFF == m.gf_mul(byte, m.q_coefficient(disk))
    data = rng.getrandbits(512)
    assert m.q_scale(data, 0) == data


# ---------------------------------------------------------------------------
# Address functions
# ---------------------------------------------------------------------------

def test_key_recovery_from_slice_set_tag():
    rng = random.Random(3)
    for key in [0, (1 << 30) - 1] + [rng.getrandbits(30) for _ in range(20000)]:
        assert m.key_from(m.slice_of(key), m.set_of(key), m.tag_of(key)) == key


def test_address_function_examples():
    key = m.make_key(0b11, 0)
    assert (m.slice_of(key), m.set_of(key), m.tag_of(key)) == (3, 0, 0)
    key = m.make_key(1 << 2, 0x21)
    assert (m.slice_of(key), m.set_of(key), m.tag_of(key)) == (1, 0, 3)
    key = m.make_key(1 << 22, 0)
    assert (m.slice_of(key), m.set_of(key), m.bucket_of(key)) == (1, 1, 1 << 10)
    key = m.make_key(0xABC123, 5)
    assert m.bucket_of(key) == 0x123 ^ 0xABC


def test_stripe_stays_in_one_slice():
    rng = random.Random(4)
    for _ in range(1000):
        stripe = rng.getrandbits(24)
        assert len({m.slice_of(m.make_key(stripe, chunk)) for chunk in range(64)}) == 1


# ---------------------------------------------------------------------------
# SEC-DED
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("code,data_bits,check_bits", [(m.LINE_CODE, 64, 8), (m.INDEX_CODE, 32, 7)])
def test_secded_single_and_double_errors(code, data_bits, check_bits):
    rng = random.Random(data_bits)
    width = data_bits + check_bits
    for _ in range(12):
        data = rng.getrandbits(data_bits)
        word = data | (code.encode(data) << data_bits)
        assert code.decode(data, code.encode(data)) == (data, m.OK)
        for bit in range(width):
            flipped = word ^ (1 << bit)
            corrected, status = code.decode(flipped & ((1 << data_bits) - 1), flipped >> data_bits)
            assert (corrected, status) == (data, m.CORRECTED)
        for first, second in itertools.combinations(range(width), 2):
            flipped = word ^ (1 << first) ^ (1 << second)
            _, status = code.decode(flipped & ((1 << data_bits) - 1), flipped >> data_bits)
            assert status == m.UNCORRECTABLE


# ---------------------------------------------------------------------------
# Pseudo-LRU and allocation
# ---------------------------------------------------------------------------

def test_plru_points_away_from_touched_way():
    for bits in range(8):
        for way in range(4):
            touched = m.plru_touch(bits, way)
            assert m.plru_victim(touched) != way
            assert m.plru_victim(m.plru_touch(touched, way ^ 1)) not in (way, way ^ 1)


def test_plru_sequence():
    bits = 0
    assert m.plru_victim(bits) == 0
    for way in (0, 1, 2, 3):
        bits = m.plru_touch(bits, way)
    assert bits == 0b000 and m.plru_victim(bits) == 0
    assert m.plru_victim(m.plru_touch(bits, 0)) == 2


def test_allocation_prefers_lowest_invalid_way():
    assert m.allocate_way([True, False, False, True], 0b111) == 1
    assert m.allocate_way([True] * 4, 0b101) == 3


# ---------------------------------------------------------------------------
# Pairing
# ---------------------------------------------------------------------------

def test_pairing_rules():
    block = m.Block()
    key = m.make_key(7, 9)

    drive(block, key, 3, 10, 0xF0, 0x0F)
    assert block.cached(key).p == 0xFF

    drive(block, key, 255, 11, 1, 2)
    assert block.counters["disk_err"] == 1

    block.host_write(key, 3, 12, 1)
    block.old_data(12, 4, 9, 0)
    assert block.counters["pair_err"] == 1

    block.host_write(key, 3, 13, 1)
    block.host_write(key, 3, 14, 4)
    block.old_data(14, 3, 9, 0)
    assert block.counters["pair_err"] == 2 and block.cached(key).p == 0xFF ^ 4

    block.host_write(key, 3, 20, 1)
    block.old_data(19, 3, 9, 0)
    assert block.counters["unmatched"] == 1 and len(block.host_queue) == 1
    block.old_data(20, 3, 9, 0)
    block.old_data(21, 3, 9, 0)
    assert block.counters["unmatched"] == 2 and block.cached(key).p == 0xFF ^ 4 ^ 1
    assert block.irq_status == 0b111


def test_tag_distance_boundary():
    block = m.Block()
    key = m.make_key(2, 3)
    block.host_write(key, 0, 0, 1)
    block.old_data(0x8000, 0, 3, 0)
    assert block.counters["unmatched"] == 1 and len(block.host_queue) == 1
    block.old_data(0x7FFF, 0, 3, 0)
    assert block.counters["pair_err"] == 1 and block.counters["unmatched"] == 2
    assert not block.host_queue


def test_tag_distance_wraps():
    block = m.Block()
    key = m.make_key(1, 1)
    drive(block, key, 0, 0xFFFF, 5, 0)
    block.host_write(key, 0, 0xFFFE, 1)
    block.old_data(0x0001, 0, 1, 0)
    assert block.counters["pair_err"] == 1 and not block.host_queue


# ---------------------------------------------------------------------------
# Lines, merges and the log
# ---------------------------------------------------------------------------

def test_merge_takes_line_and_later_deltas_start_new_line():
    block = m.Block()
    key = m.make_key(0x123, 4)
    drive(block, key, 1, 1, 0x10, 0)
    drive(block, key, 2, 2, 0x01, 0)
    block.old_p(key, 0xAA)
    drive(block, key, 0, 3, 0x100, 0)
    block.old_q(key, 0x55)
    parity = block.parities[0]
    assert parity.hit and parity.p == 0xAA ^ 0x11
    assert parity.q == 0x55 ^ m.q_scale(0x10, 1) ^ m.q_scale(0x01, 2)
    assert block.cached(key).p == 0x100


def test_merge_miss_and_order_errors():
    block = m.Block()
    key = m.make_key(5, 5)
    block.old_q(key, 0)
    block.old_p(key, 7)
    block.old_p(key, 7)
    block.old_q(key + 1, 0)
    block.reserved_parity()
    block.old_q(key, 9)
    assert block.counters["order_err"] == 4
    parity = block.parities[0]
    assert (parity.hit, parity.p, parity.q, parity.newest) == (False, 7, 9, None)
    assert [meta & 3 for meta, _ in block.port] == [2, 3]


def test_conservation_and_chains_on_random_traffic():
    rng = random.Random(5)
    block = m.Block()
    block.rec_next = m.RECORD_MODULUS - 40
    block.log_tail = block.rec_next
    keys = colliding_keys(12) + colliding_keys(6, slice_index=2, sets=(3,), seed=9)
    expected = {key: [0, 0] for key in keys}
    found = {key: [0, 0] for key in keys}
    newest = {}
    dropped = []

    def live(number):
        used = (block.rec_next - block.log_tail) % m.RECORD_MODULUS
        return number is not None and (block.rec_next - number) % m.RECORD_MODULUS <= used

    def check_records(first):
        for record in block.records[first:]:
            bucket = m.bucket_of(record.key)
            used = (record.number - block.log_tail) % m.RECORD_MODULUS
            previous = newest.get(bucket)
            if previous is not None and (record.number - previous) % m.RECORD_MODULUS > used:
                dropped.append(previous)
                previous = None
            assert record.previous == previous
            newest[bucket] = record.number
            found[record.key][0] ^= record.p
            found[record.key][1] ^= record.q

    tag = 0
    for step in range(3000):
        first = len(block.records)
        key = rng.choice(keys)
        if rng.random() < 0.08:
            old_p, old_q = rng.getrandbits(512), rng.getrandbits(512)
            reported = newest.get(m.bucket_of(key))
            block.old_p(key, old_p)
            if rng.random() < 0.5:
                drive(block, rng.choice(keys), 1, tag, 0, 0)
                tag = (tag + 1) % m.TAG_MODULUS
            block.old_q(key, old_q)
            parity = block.parities[-1]
            assert parity.newest == (reported if live(reported) else None)
            found[key][0] ^= parity.p ^ old_p
            found[key][1] ^= parity.q ^ old_q
        else:
            disk = rng.randrange(255)
            new, old = rng.getrandbits(512), rng.getrandbits(512)
            drive(block, key, disk, tag, new, old)
            tag = (tag + 1) % m.TAG_MODULUS
            expected[key][0] ^= new ^ old
            expected[key][1] ^= m.q_scale(new ^ old, disk)
        check_records(first)
        if step % 500 == 499:
            block.log_tail = (block.rec_next - 30) % m.RECORD_MODULUS

    first = len(block.records)
    block.flush()
    check_records(first)
    assert found == expected
    assert block.log_overruns == 0
    assert any(record.number < 10 for record in block.records)
    assert dropped
    assert all(block.cached(key) is None for key in keys)


def test_previous_record_is_dropped_when_not_live():
    block = m.Block()
    first, second = m.make_key(0x001002, 0), m.make_key(0x002001, 1)
    assert m.bucket_of(first) == m.bucket_of(second)
    drive(block, first, 0, 0, 1, 0)
    block.flush()
    drive(block, second, 0, 1, 1, 0)
    block.flush()
    assert [r.previous for r in block.records] == [None, 0]
    block.log_tail = block.rec_next
    drive(block, first, 0, 2, 1, 0)
    block.flush()
    assert block.records[-1].previous is None
    assert block.newest(second) == 2


def test_eviction_before_merge_is_reported():
    block = m.Block()
    keys = colliding_keys(5, sets=(3,))
    for i, key in enumerate(keys):
        drive(block, key, 0, i, i + 1, 0)
    victim = block.records[0]
    assert victim.key == keys[0] and victim.status == 0
    block.old_p(keys[0], 0)
    block.old_q(keys[0], 0)
    parity = block.parities[0]
    assert not parity.hit and parity.newest == victim.number


def test_log_space_rule():
    block = m.Block()
    block.log_size = 300
    block.rec_next = 44
    assert block.host_ready()
    block.rec_next = 45
    assert not block.host_ready() and block.log_full()
    block.log_tail = 1
    assert block.host_ready()


def test_flush_waits_for_host_queue_and_log_space():
    block = m.Block()
    block.log_size = 300
    tag = 0
    for slice_index in range(m.SLICES):
        for set_index in range(m.SETS):
            for way in range(m.WAYS):
                key = m.key_from(slice_index, set_index, way)
                drive(block, key, 0, tag, 1, 0)
                tag += 1
    assert not block.records and block.host_ready()
    waiting = m.key_from(0, 0, 99)
    assert block.host_write(waiting, 1, tag, 6)
    assert not block.flush()
    assert not block.records and not block.host_ready()
    block.old_data(tag, 1, waiting & 0x3F, 0)
    assert len(block.records) == 1
    assert not block.flush()
    assert len(block.records) == 45 and block.log_full() and not block.host_ready()
    assert not block.irq_status & 0x80
    calls = 2
    while True:
        block.log_tail = block.rec_next
        calls += 1
        if block.flush():
            break
    assert calls == 13 and len(block.records) == 513 and block.irq_status & 0x80
    assert block.log_overruns == 0 and block.host_ready()
    assert any(r.key == waiting and r.p == 6 for r in block.records)
    assert block.cached(waiting) is None


def test_error_injection_status():
    block = m.Block()
    key, other = m.make_key(0x10, 1), m.make_key(0x20, 2)
    block.inject_error(1 << m.slice_of(key), double=False)
    drive(block, key, 0, 0, 0xF0, 0)
    drive(block, key, 0, 1, 0x0F, 0)
    assert block.cached(key).status == m.STATUS_CORRECTED
    block.inject_error(1 << m.slice_of(other), double=True)
    drive(block, other, 0, 2, 0xF0, 0)
    block.flush()
    statuses = {r.key: (r.status, r.p) for r in block.records}
    assert statuses[key] == (m.STATUS_CORRECTED | m.STATUS_FLUSHED, 0xFF)
    assert statuses[other] == (m.STATUS_UNCORRECTABLE | m.STATUS_FLUSHED, 0xF3)
    assert block.counters["ecc_corr"] == 1 and block.counters["ecc_uncorr"] == 1


def test_write_port_meta():
    record = m.Record(0x7FFFFFFF, 0x3FFFFFFF, 1, 2, 5, m.STATUS_FLUSHED)
    (p_meta, p_data), (q_meta, q_data) = record.beats()
    assert p_meta == 0 | (0x3FFFFFFF << 2) | (0x7FFFFFFF << 32) and p_data == 1
    assert q_meta == 1 | (5 << 2) | (1 << 33) | (4 << 34) and q_data == 2
    parity = m.NewParity(3, True, None, 0, 0, 0)
    assert [meta for meta, _ in parity.beats()] == [2 | (3 << 2) | (1 << 32), 3 | (3 << 2) | (1 << 32)]


# ---------------------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------------------

def test_vector_files_are_current(tmp_path):
    m.write_vectors(tmp_path)
    names = sorted(p.name for p in tmp_path.iterdir())
    assert names
    for name in names:
        committed = REPOSITORY / "tests" / "cases" / name
        assert committed.read_text() == (tmp_path / name).read_text(), name
