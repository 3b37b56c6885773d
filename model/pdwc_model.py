#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pdwc_model.py    Bit-accurate reference model of pdwc
# ---------------------------------------------------------------------------

import random
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

RECORD_MODULUS = 1 << 31
TAG_MODULUS    = 1 << 16
LOG_RESERVE    = 256
HOST_DEPTH     = 16
SLICES         = 4
SETS           = 32
WAYS           = 4
BEAT_BYTES     = 64

# ---------------------------------------------------------------------------
# GF(2^8), polynomial 0x11D, generator 2
# ---------------------------------------------------------------------------

GF_POLY = 0x11D


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= GF_POLY
    return product


def gf_pow(base, exponent):
    result = 1
    for _ in range(exponent):
        result = gf_mul(result, base)
    return result


def q_coefficient(disk):
    # g^255 = g^0, so disk 255 would alias disk 0 in Q
    if not 0 <= disk <= 254:
        raise ValueError(f"disk {disk} has no Q coefficient")
    return gf_pow(2, disk)


def q_scale(delta, disk):
    coefficient = q_coefficient(disk)
    scaled = 0
    for i in range(BEAT_BYTES):
        byte = (delta >> (8 * i)) & 0xFF
        scaled |= gf_mul(byte, coefficient) << (8 * i)
    return scaled


# ---------------------------------------------------------------------------
# Address functions
# ---------------------------------------------------------------------------

def make_key(stripe, chunk):
    return (stripe << 6) | chunk


def split_key(key):
    return key >> 6, key & 0x3F


def fold(value, width, group):
    result = 0
    mask = (1 << group) - 1
    for shift in range(0, width, group):
        result ^= (value >> shift) & mask
    return result


def slice_of(key):
    stripe, _ = split_key(key)
    return fold(stripe, 24, 2)


def set_of(key):
    stripe, chunk = split_key(key)
    return (chunk & 0x1F) ^ fold(stripe >> 2, 22, 5)


def tag_of(key):
    stripe, chunk = split_key(key)
    return ((stripe >> 2) << 1) | (chunk >> 5)


def bucket_of(key):
    stripe, _ = split_key(key)
    return (stripe & 0xFFF) ^ (stripe >> 12)


def key_from(slice_index, set_index, tag):
    upper = tag >> 1
    stripe = (upper << 2) | (slice_index ^ fold(upper, 22, 2))
    chunk = ((tag & 1) << 5) | (set_index ^ fold(upper, 22, 5))
    return make_key(stripe, chunk)


# ---------------------------------------------------------------------------
# SEC-DED codes
# ---------------------------------------------------------------------------
# The model uses Hsiao codes: every data column of the check matrix has odd
# weight, weight 3 first and then weight 5, each in increasing numeric order,
# and the check bits are the unit columns. The RTL may use any SEC-DED code,
# because no port shows the check bits.

OK, CORRECTED, UNCORRECTABLE = 0, 1, 2


class SecDed:
    def __init__(self, data_bits, check_bits):
        self.data_bits = data_bits
        self.check_bits = check_bits
        columns = []
        for weight in (3, 5, 7):
            columns += [c for c in range(1 << check_bits) if bin(c).count("1") == weight]
        self.columns = columns[:data_bits]
        self.position = {column: i for i, column in enumerate(self.columns)}
        self.masks = [sum(1 << i for i, column in enumerate(self.columns) if column >> j & 1)
                      for j in range(check_bits)]

    def encode(self, data):
        check = 0
        for j, mask in enumerate(self.masks):
            check |= (bin(data & mask).count("1") & 1) << j
        return check

    def decode(self, data, check):
        syndrome = self.encode(data) ^ check
        if syndrome == 0:
            return data, OK
        if syndrome in self.position:
            return data ^ (1 << self.position[syndrome]), CORRECTED
        if bin(syndrome).count("1") == 1:
            return data, CORRECTED
        return data, UNCORRECTABLE


LINE_CODE  = SecDed(64, 8)
INDEX_CODE = SecDed(32, 7)


# ---------------------------------------------------------------------------
# Tree pseudo-LRU and allocation
# ---------------------------------------------------------------------------

def plru_victim(bits):
    if bits & 1 == 0:
        return (bits >> 1) & 1
    return 2 + ((bits >> 2) & 1)


def plru_touch(bits, way):
    if way < 2:
        return (bits & 0b100) | 0b001 | ((way ^ 1) << 1)
    return (bits & 0b010) | ((way ^ 3) << 2)


def allocate_way(valid, bits):
    for way in range(WAYS):
        if not valid[way]:
            return way
    return plru_victim(bits)


# ---------------------------------------------------------------------------
# Write-port beats
# ---------------------------------------------------------------------------

STATUS_CORRECTED     = 1
STATUS_UNCORRECTABLE = 2
STATUS_FLUSHED       = 4


@dataclass
class Record:
    number: int
    key: int
    p: int
    q: int
    previous: int | None
    status: int

    def beats(self):
        p_meta = 0 | (self.key << 2) | (self.number << 32)
        q_meta = 1 | ((self.previous or 0) << 2) | ((self.previous is not None) << 33) | (self.status << 34)
        return [(p_meta, self.p), (q_meta, self.q)]


@dataclass
class NewParity:
    key: int
    hit: bool
    newest: int | None
    p: int
    q: int
    status: int

    def beats(self):
        p_meta = 2 | (self.key << 2) | (self.hit << 32) | ((self.newest or 0) << 33)
        q_meta = (3 | (self.key << 2) | (self.hit << 32) | ((self.newest is not None) << 33)
                  | (self.status << 34))
        return [(p_meta, self.p), (q_meta, self.q)]


# ---------------------------------------------------------------------------
# Block model
# ---------------------------------------------------------------------------

@dataclass
class Line:
    key: int
    p: int = 0
    q: int = 0
    status: int = 0
    stored_flip: int = 0


@dataclass
class HostBeat:
    key: int
    disk: int
    tag: int
    data: int


class Block:
    # Every call completes before the next one, so deltas, lines and records
    # are handled in call order. That is one of the allowed orders, and a
    # testbench must not expect the RTL to follow it cycle for cycle.

    def __init__(self):
        self.host_en = True
        self.log_tail = 0
        self.log_size = RECORD_MODULUS - 1
        self.rec_next = 0
        self.counters = dict.fromkeys(("disk_err", "pair_err", "unmatched", "ecc_corr", "ecc_uncorr",
                                       "order_err", "record", "merge"), 0)
        self.irq_status = 0
        self.lines = [[[None] * WAYS for _ in range(SETS)] for _ in range(SLICES)]
        self.plru = [[0] * SETS for _ in range(SLICES)]
        self.inject = [0] * SLICES
        self.index = {}
        self.host_queue = deque()
        self.merge_key = None
        self.merge_pending = None
        self.records = []
        self.parities = []
        self.port = []
        self.log_overruns = 0
        self.flush_running = False

    # status and interrupt
    def _count(self, name, irq_bit):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        self.irq_status |= 1 << irq_bit

    def used_records(self):
        return (self.rec_next - self.log_tail) % RECORD_MODULUS

    def log_full(self):
        return self.log_size - self.used_records() < LOG_RESERVE

    def host_ready(self):
        return (self.host_en and not self.flush_running and len(self.host_queue) < HOST_DEPTH
                and not self.log_full())

    def live(self, record):
        return (self.rec_next - record) % RECORD_MODULUS <= self.used_records()

    # pairing
    def host_write(self, key, disk, tag, data):
        if not self.host_ready():
            return False
        self.host_queue.append(HostBeat(key, disk, tag, data))
        return True

    def old_data(self, tag, disk, chunk, data):
        while self.host_queue:
            head = self.host_queue[0]
            distance = (tag - head.tag) % TAG_MODULUS
            if distance == 0:
                self.host_queue.popleft()
                if disk != head.disk or chunk != head.key & 0x3F:
                    self._count("pair_err", 1)
                elif disk == 255:
                    self._count("disk_err", 0)
                else:
                    self.delta(head.key, head.disk, head.data ^ data)
                return
            if distance < TAG_MODULUS // 2:
                self.host_queue.popleft()
                self._count("pair_err", 1)
                continue
            break
        self._count("unmatched", 2)

    # slice line operations
    def _read(self, line):
        if line.stored_flip:
            if line.stored_flip == 1:
                line.status |= STATUS_CORRECTED
                self._count("ecc_corr", 3)
            else:
                line.p ^= line.stored_flip
                line.status |= STATUS_UNCORRECTABLE
                self._count("ecc_uncorr", 4)
            line.stored_flip = 0
        return line

    def _write(self, slice_index, line):
        if self.inject[slice_index]:
            line.stored_flip = self.inject[slice_index]
            self.inject[slice_index] = 0

    def delta(self, key, disk, p_delta):
        slice_index, set_index = slice_of(key), set_of(key)
        ways = self.lines[slice_index][set_index]
        q_delta = q_scale(p_delta, disk)
        hits = [w for w in range(WAYS) if ways[w] is not None and ways[w].key == key]
        if hits:
            way = hits[0]
            line = self._read(ways[way])
            line.p ^= p_delta
            line.q ^= q_delta
        else:
            way = allocate_way([line is not None for line in ways], self.plru[slice_index][set_index])
            if ways[way] is not None:
                self._append(self._read(ways[way]), 0)
            line = ways[way] = Line(key, p_delta, q_delta)
        self._write(slice_index, line)
        self.plru[slice_index][set_index] = plru_touch(self.plru[slice_index][set_index], way)

    def _take(self, key):
        ways = self.lines[slice_of(key)][set_of(key)]
        for way in range(WAYS):
            if ways[way] is not None and ways[way].key == key:
                line = self._read(ways[way])
                ways[way] = None
                return line
        return None

    # log appender
    def _append(self, line, flushed):
        bucket = bucket_of(line.key)
        previous = self.index.get(bucket)
        if previous is not None and not self.live(previous):
            previous = None
        if self.used_records() >= self.log_size:
            self.log_overruns += 1
        record = Record(self.rec_next, line.key, line.p, line.q, previous, line.status | flushed)
        self.index[bucket] = record.number
        self.rec_next = (self.rec_next + 1) % RECORD_MODULUS
        self.counters["record"] = (self.counters["record"] + 1) % (1 << 32)
        self.records.append(record)
        self.port += record.beats()
        if self.log_full():
            self.irq_status |= 1 << 6
        return record

    def newest(self, key):
        number = self.index.get(bucket_of(key))
        return number if number is not None and self.live(number) else None

    # merge
    def old_p(self, key, data):
        if self.merge_key is not None:
            self._count("order_err", 5)
            return
        line = self._take(key)
        self.merge_key = key
        self.merge_pending = NewParity(key, line is not None, self.newest(key),
                                       data ^ (line.p if line else 0), line.q if line else 0,
                                       line.status if line else 0)
        self.port.append(self.merge_pending.beats()[0])

    def old_q(self, key, data):
        if self.merge_key is None or key != self.merge_key:
            self._count("order_err", 5)
            return
        parity = self.merge_pending
        parity.q ^= data
        self.port.append(parity.beats()[1])
        self.parities.append(parity)
        self.merge_key = None
        self.merge_pending = None
        self.counters["merge"] = (self.counters["merge"] + 1) % (1 << 32)

    def reserved_parity(self):
        self._count("order_err", 5)

    # flush and error injection
    def flush(self):
        # Flush commands start once every host beat has paired, because a
        # delta behind the flush command of its way would stay cached. None
        # is sent while the log is full, so a flush into a nearly full ring
        # waits for the tail to move. Call again to go on.
        self.flush_running = True
        if self.host_queue:
            return False
        for slice_index in range(SLICES):
            for ways in self.lines[slice_index]:
                for way in range(WAYS):
                    if self.log_full():
                        return False
                    if ways[way] is not None:
                        self._append(self._read(ways[way]), STATUS_FLUSHED)
                        ways[way] = None
        self.flush_running = False
        self.irq_status |= 1 << 7
        return True

    def inject_error(self, slice_mask, double):
        for slice_index in range(SLICES):
            if slice_mask >> slice_index & 1:
                self.inject[slice_index] = 3 if double else 1

    def cached(self, key):
        for line in self.lines[slice_of(key)][set_of(key)]:
            if line is not None and line.key == key:
                return line
        return None


# ---------------------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------------------

HEADER = "// generated by model/pdwc_model.py: python3 model/pdwc_model.py vectors tests/cases"


def write_vectors(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(0x50445743)

    lines = [HEADER, "// disk in out"]
    for disk in range(255):
        lines.append(f"{disk:02x} 01 {gf_mul(1, q_coefficient(disk)):02x}")
    for disk in (0, 1, 2, 7, 128, 200, 253, 254):
        for byte in [0x00, 0x01, 0x80, 0xFF] + [rng.randrange(256) for _ in range(12)]:
            lines.append(f"{disk:02x} {byte:02x} {gf_mul(byte, q_coefficient(disk)):02x}")
    (folder / "gf_vectors.hex").write_text("\n".join(lines) + "\n")

    lines = [HEADER, "// disk p_delta q_delta"]
    for disk in (0, 1, 2, 127, 254):
        for delta in [(1 << 512) - 1, 1 << 511] + [rng.getrandbits(512) for _ in range(4)]:
            lines.append(f"{disk:02x} {delta:0128x} {q_scale(delta, disk):0128x}")
    (folder / "qscale_vectors.hex").write_text("\n".join(lines) + "\n")

    lines = [HEADER, "// key slice set tag bucket"]
    keys = [0, (1 << 30) - 1] + [1 << bit for bit in range(30)]
    keys += [rng.getrandbits(30) for _ in range(224)]
    for key in keys:
        lines.append(f"{key:08x} {slice_of(key):x} {set_of(key):02x} {tag_of(key):06x} {bucket_of(key):03x}")
    (folder / "hash_vectors.hex").write_text("\n".join(lines) + "\n")

    for code, name, data_bits in ((LINE_CODE, "secded72_vectors.hex", 64), (INDEX_CODE, "secded39_vectors.hex", 32)):
        lines = [HEADER, "// data check (model's Hsiao code)"]
        words = [0, (1 << data_bits) - 1] + [1 << bit for bit in range(data_bits)] + \
                [rng.getrandbits(data_bits) for _ in range(30)]
        digits = data_bits // 4
        for word in words:
            lines.append(f"{word:0{digits}x} {code.encode(word):02x}")
        (folder / name).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] != "vectors":
        sys.exit("usage: pdwc_model.py vectors FOLDER")
    write_vectors(sys.argv[2])
