"""Transaction-level reference model of one hearne_fdb table slice.

The model keeps the 4,096 stored codewords, the hit and stale bits, the learn
queue and the pending-insert CAM, and applies each lookup, insert, sweeper step
and CPU command whole, in the order the caller gives. Cycles, bank conflicts
and coalescing are left to the RTL; what the model fixes is the outcome that
each ordering must produce.
"""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass

from model import fdb_codes as codes

KEY_MASK = (1 << 64) - 1
RESULT_MASK = (1 << 24) - 1
SIGNATURE_MASK = (1 << 24) - 1
COUNTER_MAX = (1 << 32) - 1

WAYS = 8
WORDS = 256
ENTRIES = 4096
QUEUE_DEPTH = 32
HIT_STALE_WORDS = 128
ENTRIES_PER_HIT_STALE_WORD = 32

COUNTERS = (
    "CNT_LOOKUPS",
    "CNT_HITS",
    "CNT_LEARN_QUEUED",
    "CNT_DROP_FULL",
    "CNT_DROP_DUP",
    "CNT_INSERTS",
    "CNT_BUCKET_FULL",
    "CNT_AGED",
    "CNT_DELETE_CANCEL",
    "CNT_ECC_CORRECTED",
    "CNT_ECC_UNCORR",
)


@dataclass(frozen=True)
class Entry:
    key: int = 0
    result: int = 0
    valid: bool = False
    static: bool = False

    def pack(self):
        return int(self.static) << 89 | int(self.valid) << 88 | self.result << 64 | self.key

    @classmethod
    def unpack(cls, bits):
        return cls(
            key=bits & KEY_MASK,
            result=bits >> 64 & RESULT_MASK,
            valid=bool(bits >> 88 & 1),
            static=bool(bits >> 89 & 1),
        )


@dataclass
class Insert:
    key: int
    result: int
    free_mask: int
    signature: int


@dataclass(frozen=True)
class Answer:
    hit: bool
    result: int
    entry_id: int = None
    from_cam: bool = False
    learn: str = None


@dataclass(frozen=True)
class ReadBack:
    entry: Entry
    check: int
    syndrome: int
    corrected: bool
    uncorrectable: bool


def signature(key):
    return (key ^ key >> 24 ^ key >> 48) & SIGNATURE_MASK


def entry_id(way, index):
    return way << 9 | index


def slot_id(way, bank, word):
    return way << 9 | bank << 8 | word


def bank_of(identifier):
    return 2 * (identifier >> 9) + (identifier >> 8 & 1)


class FdbModel:

    def __init__(self, cam_depth=16):
        if not 8 <= cam_depth <= 24:
            raise ValueError(f"CAM_DEPTH {cam_depth} is outside 8 to 24")
        self.cam_depth = cam_depth
        self.learn_enabled = True
        self.data = [0] * ENTRIES
        self.check = [0] * ENTRIES
        self.hit_stale = [0] * HIT_STALE_WORDS
        self.queue = deque()
        self.cam = deque()
        self.occupancy = [0] * WAYS
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.ecc_error_info = None
        self.pending_deletes = {}
        self.sweep_word = 0

    # Counters and error capture
    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def _read_slot(self, identifier, count_errors):
        data, syndrome, outcome = codes.ecc_decode(self.data[identifier], self.check[identifier])
        uncorrectable = outcome == codes.ECC_UNCORRECTABLE
        if count_errors and outcome != codes.ECC_CLEAN:
            self._count("CNT_ECC_UNCORR" if uncorrectable else "CNT_ECC_CORRECTED")
            if self.ecc_error_info is None:
                self.ecc_error_info = (identifier, uncorrectable, syndrome)
        return Entry.unpack(data), syndrome, uncorrectable

    def clear_ecc_error_info(self):
        self.ecc_error_info = None

    # Table and hit and stale storage
    def _write_slot(self, identifier, entry, check_flip=0):
        bits = entry.pack()
        self.data[identifier] = bits
        self.check[identifier] = codes.ecc_encode(bits) ^ check_flip
        if identifier in self.pending_deletes:
            self.pending_deletes[identifier] = False

    def _set_hit_stale(self, identifier, hit, stale):
        word, pair = divmod(identifier, ENTRIES_PER_HIT_STALE_WORD)
        value = self.hit_stale[word] & ~(3 << 2 * pair)
        self.hit_stale[word] = value | (int(hit) | int(stale) << 1) << 2 * pair

    def hit_bit(self, identifier):
        word, pair = divmod(identifier, ENTRIES_PER_HIT_STALE_WORD)
        return bool(self.hit_stale[word] >> 2 * pair & 1)

    def stale_bit(self, identifier):
        word, pair = divmod(identifier, ENTRIES_PER_HIT_STALE_WORD)
        return bool(self.hit_stale[word] >> 2 * pair + 1 & 1)

    def flip_stored_bit(self, identifier, bit):
        if bit < codes.DATA_BITS:
            self.data[identifier] ^= 1 << bit
        else:
            self.check[identifier] ^= 1 << bit - codes.DATA_BITS

    def buckets(self, key):
        return [entry_id(way, index) for way, index in enumerate(codes.hash_indexes(key))]

    def copies(self, key):
        found = []
        for identifier in self.buckets(key):
            entry, _, uncorrectable = self._read_slot(identifier, count_errors=False)
            if entry.valid and entry.key == key and not uncorrectable:
                found.append(identifier)
        return found

    # Lookup
    def lookup(self, key, learn=False, src_result=0):
        self._count("CNT_LOOKUPS")
        matches = []
        free_mask = 0
        for way, identifier in enumerate(self.buckets(key)):
            entry, _, uncorrectable = self._read_slot(identifier, count_errors=True)
            if uncorrectable:
                continue
            if not entry.valid:
                free_mask |= 1 << way
            elif entry.key == key:
                matches.append((not entry.static, way, identifier, entry))

        if matches:
            _, _, identifier, entry = min(matches)
            self._set_hit_stale(identifier, hit=True, stale=False)
            if identifier in self.pending_deletes:
                self.pending_deletes[identifier] = False
            self._count("CNT_HITS")
            return Answer(hit=True, result=entry.result, entry_id=identifier)

        for pending in self.cam:
            if pending.key == key:
                self._count("CNT_HITS")
                return Answer(hit=True, result=pending.result, from_cam=True)

        outcome = None
        if learn and self.learn_enabled:
            outcome = self._learn(key, src_result, free_mask)
        return Answer(hit=False, result=0, learn=outcome)

    # Learning
    def _is_duplicate(self, key, key_signature):
        # A signature is released when its insert leaves the queue, so a
        # pending insert drops only a learn of its own key.
        if any(pending.key == key for pending in self.cam):
            return True
        return any(pending.signature == key_signature for pending in self.queue)

    def _learn(self, key, result, free_mask):
        key_signature = signature(key)
        if self._is_duplicate(key, key_signature):
            self._count("CNT_DROP_DUP")
            return "duplicate"
        if len(self.queue) == QUEUE_DEPTH:
            self._count("CNT_DROP_FULL")
            return "queue_full"
        self.queue.append(Insert(key, result & RESULT_MASK, free_mask, key_signature))
        self._count("CNT_LEARN_QUEUED")
        return "queued"

    def admit(self):
        if not self.queue or len(self.cam) == self.cam_depth:
            return False
        self.cam.append(self.queue.popleft())
        return True

    def commit(self):
        """Write the oldest CAM entry into the table, or drop it as bucket full."""
        pending = self.cam.popleft()
        indexes = codes.hash_indexes(pending.key)
        mask = pending.free_mask

        while mask:
            ways = [way for way in range(WAYS) if mask >> way & 1]
            way = min(ways, key=lambda candidate: (self.occupancy[candidate], candidate))
            identifier = entry_id(way, indexes[way])
            entry, _, uncorrectable = self._read_slot(identifier, count_errors=False)
            if entry.valid or uncorrectable:
                mask &= ~(1 << way)
                continue

            self._write_slot(identifier, Entry(pending.key, pending.result, valid=True))
            self._set_hit_stale(identifier, hit=True, stale=False)
            self.occupancy[way] += 1
            self._count("CNT_INSERTS")
            return identifier

        self._count("CNT_BUCKET_FULL")
        return None

    def drain(self):
        while self.queue or self.cam:
            while self.admit():
                pass
            self.commit()

    # Aging
    def sweep_read(self, word=None):
        """Apply the sweeper's update of one hit and stale word and return its delete candidates."""
        if word is None:
            word = self.sweep_word
            self.sweep_word = (word + 1) % HIT_STALE_WORDS
        candidates = []
        for pair in range(ENTRIES_PER_HIT_STALE_WORD):
            identifier = word * ENTRIES_PER_HIT_STALE_WORD + pair
            if self.hit_bit(identifier):
                self._set_hit_stale(identifier, hit=False, stale=self.stale_bit(identifier))
                continue
            if not self.stale_bit(identifier):
                self._set_hit_stale(identifier, hit=False, stale=True)
                continue
            entry, _, uncorrectable = self._read_slot(identifier, count_errors=False)
            if entry.valid and not entry.static and not uncorrectable:
                self.pending_deletes[identifier] = True
                candidates.append(identifier)
        return candidates

    def sweep_commit(self):
        for identifier, still_pending in self.pending_deletes.items():
            if not still_pending:
                self._count("CNT_DELETE_CANCEL")
                continue
            self._write_slot(identifier, Entry())
            self._set_hit_stale(identifier, hit=False, stale=False)
            way = identifier >> 9
            self.occupancy[way] = max(self.occupancy[way] - 1, 0)
            self._count("CNT_AGED")
        self.pending_deletes = {}

    def sweep(self, word=None):
        candidates = self.sweep_read(word)
        self.sweep_commit()
        return candidates

    def sweep_pass(self):
        for word in range(HIT_STALE_WORDS):
            self.sweep(word)

    # CPU access
    def cpu_read(self, way, bank, word):
        identifier = slot_id(way, bank, word)
        entry, syndrome, uncorrectable = self._read_slot(identifier, count_errors=True)
        return ReadBack(
            entry=entry,
            check=self.check[identifier],
            syndrome=syndrome,
            corrected=syndrome != 0 and not uncorrectable,
            uncorrectable=uncorrectable,
        )

    def cpu_write(self, way, bank, word, entry, check_flip=0):
        identifier = slot_id(way, bank, word)
        self._write_slot(identifier, entry, check_flip)
        self._set_hit_stale(identifier, hit=entry.valid, stale=False)
        if not entry.valid:
            return

        # A learn of this key that is still queued or pending would write a
        # second copy, so both are dropped without a count.
        key_signature = signature(entry.key)
        self.queue = deque(pending for pending in self.queue if pending.signature != key_signature)
        self.cam = deque(pending for pending in self.cam if pending.key != entry.key)

    def cpu_hash(self, key):
        return codes.hash_indexes(key)


# Self-test
def selftest(seed=1, lookups=20000, key_count=3000):
    """Random learning and aging traffic, checked against the key's own result."""
    rng = random.Random(seed)
    model = FdbModel()
    keys = [rng.getrandbits(64) for _ in range(key_count)]
    result_of = {key: rng.getrandbits(24) for key in keys}
    faults = []

    for step in range(lookups):
        key = rng.choice(keys)
        answer = model.lookup(key, learn=True, src_result=result_of[key])
        if answer.hit and answer.result != result_of[key]:
            faults.append(f"lookup {step}: result {answer.result:06x} for key {key:016x}")

        model.admit()
        if model.cam and step % 4 == 0:
            model.commit()
        if step % 10 == 0:
            model.sweep_read()
        if step % 10 == 5:
            model.sweep_commit()

    model.drain()

    for key in keys:
        if len(model.copies(key)) > 1:
            faults.append(f"key {key:016x} is stored {len(model.copies(key))} times")
    for way in range(WAYS):
        stored = sum(
            Entry.unpack(model.data[entry_id(way, index)]).valid for index in range(512)
        )
        if stored != model.occupancy[way]:
            faults.append(f"way {way}: {stored} entries against occupancy {model.occupancy[way]}")

    written = model.counters["CNT_INSERTS"] + model.counters["CNT_BUCKET_FULL"]
    if written != model.counters["CNT_LEARN_QUEUED"]:
        faults.append(f"{model.counters['CNT_LEARN_QUEUED']} learns queued, {written} left the CAM")
    return model, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true", help="run random traffic and check it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hash", metavar="KEY", help="print the eight bucket indexes of a hex key")
    args = parser.parse_args()

    if args.hash:
        key = int(args.hash, 16)
        indexes = codes.hash_indexes(key)
        print(" ".join(f"way{way}={index:03x}" for way, index in enumerate(indexes)))

    if args.selftest:
        model, faults = selftest(args.seed)
        for name, value in model.counters.items():
            print(f"{name:20} {value}")
        print(f"occupancy            {model.occupancy}")
        for fault in faults:
            print(f"FAULT {fault}")
        print(f"selftest: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
        return 1 if faults else 0

    if not args.hash:
        parser.print_usage()
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
