"""Tests of the codes, the generated packages and the table model."""

import importlib.util
import itertools
import pathlib
import random

import pytest

from model import fdb_codes as codes
from model.fdb_model import (
    QUEUE_DEPTH,
    Entry,
    FdbModel,
    entry_id,
    selftest,
    signature,
    slot_id,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent


def load_generator():
    spec = importlib.util.spec_from_file_location("gen_packages", ROOT / "scripts" / "gen_packages.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def key_in_way_bucket(model, key, way):
    index = codes.hash_indexes(key)[way]
    return index >> 8, index & 0xFF


def fill_buckets(model, key, ways):
    for way in ways:
        bank, word = key_in_way_bucket(model, key, way)
        model.cpu_write(way, bank, word, Entry(key=~key & (1 << 64) - 1, result=way, valid=True))


# ECC
def test_ecc_matrices_meet_their_rules():
    assert codes.check_hsiao(codes.ECC_ROW, codes.ECC_COL) == []
    assert [codes.popcount(column) for column in codes.ECC_COL] == [3] * 56 + [5] * 34


def test_ecc_check_catches_a_bad_matrix():
    columns = list(codes.ECC_COL)
    columns[10] = columns[11]
    assert "columns repeat" in codes.check_hsiao(codes.ECC_ROW, columns)


def test_ecc_corrects_every_single_error():
    rng = random.Random(11)
    for _ in range(40):
        data = rng.getrandbits(codes.DATA_BITS)
        check = codes.ecc_encode(data)
        for bit in range(codes.DATA_BITS):
            decoded, syndrome, outcome = codes.ecc_decode(data ^ 1 << bit, check)
            assert (decoded, syndrome, outcome) == (data, codes.ECC_COL[bit], codes.ECC_DATA_BIT)
        for bit in range(codes.CHECK_BITS):
            decoded, syndrome, outcome = codes.ecc_decode(data, check ^ 1 << bit)
            assert (decoded, syndrome, outcome) == (data, 1 << bit, codes.ECC_CHECK_BIT)


def test_ecc_detects_every_double_error():
    rng = random.Random(12)
    width = codes.DATA_BITS + codes.CHECK_BITS
    for _ in range(4):
        data = rng.getrandbits(codes.DATA_BITS)
        word = codes.ecc_encode(data) << codes.DATA_BITS | data
        for first, second in itertools.combinations(range(width), 2):
            flipped = word ^ 1 << first ^ 1 << second
            _, syndrome, outcome = codes.ecc_decode(flipped & (1 << codes.DATA_BITS) - 1,
                                                    flipped >> codes.DATA_BITS)
            assert outcome == codes.ECC_UNCORRECTABLE
            assert syndrome != 0 and codes.popcount(syndrome) % 2 == 0


def test_ecc_flags_an_odd_syndrome_outside_the_code():
    unused = next(value for value in range(256)
                  if codes.popcount(value) == 5 and value not in codes.ECC_COL)
    data = 0x123456789ABCDEF
    _, syndrome, outcome = codes.ecc_decode(data, codes.ecc_encode(data) ^ unused)
    assert (syndrome, outcome) == (unused, codes.ECC_UNCORRECTABLE)


# Hash
def test_h3_matrices_meet_their_rules():
    assert codes.check_h3(codes.H3_ROW) == []


def test_h3_check_catches_a_repeated_matrix():
    matrices = [list(matrix) for matrix in codes.H3_ROW]
    matrices[5] = list(matrices[2])
    assert "ways 2 and 5 share a matrix" in codes.check_h3(matrices)


def test_h3_check_catches_a_rank_loss():
    matrix = list(codes.H3_ROW[0])
    matrix[8] = matrix[0] ^ matrix[1]
    assert any("rank 8" in problem for problem in codes.check_h3([matrix] + codes.H3_ROW[1:]))


def test_hash_is_deterministic_linear_and_in_range():
    rng = random.Random(13)
    for _ in range(500):
        first = rng.getrandbits(64)
        second = rng.getrandbits(64)
        indexes = codes.hash_indexes(first)
        assert indexes == codes.hash_indexes(first)
        assert all(0 <= index < 512 for index in indexes)
        combined = codes.hash_indexes(first ^ second)
        assert combined == [a ^ b for a, b in zip(indexes, codes.hash_indexes(second))]


def test_hash_spreads_random_keys_evenly():
    rng = random.Random(14)
    samples = 25600
    counts = [[0] * 512 for _ in range(codes.WAYS)]
    for _ in range(samples):
        for way, index in enumerate(codes.hash_indexes(rng.getrandbits(64))):
            counts[way][index] += 1
    expected = samples / 512
    for way in range(codes.WAYS):
        chi_square = sum((count - expected) ** 2 / expected for count in counts[way])
        # 511 degrees of freedom: the 0.999 quantile is about 620.
        assert chi_square < 620, f"way {way}: chi-square {chi_square:.0f}"


def test_keys_one_or_two_bits_apart_never_share_a_bucket():
    # The hash is linear, so it is enough that no such difference hashes to zero.
    for first in range(64):
        for second in range(first, 64):
            difference = 1 << first | 1 << second
            assert 0 not in codes.hash_indexes(difference)


# Generated files
def test_committed_files_match_the_generator():
    assert load_generator().stale_files(ROOT) == []


def test_generator_check_sees_an_edited_copy(tmp_path):
    generator = load_generator()
    for name, text in generator.outputs().items():
        path = tmp_path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    edited = tmp_path / "tests/cases/ecc_rows.hex"
    edited.write_text(edited.read_text().replace("2", "3", 1))
    assert generator.stale_files(tmp_path) == ["tests/cases/ecc_rows.hex"]


def test_vector_files_agree_with_the_model():
    lines = (ROOT / "tests/cases/hash_vectors.hex").read_text().splitlines()
    assert lines[0].startswith("// Generated by scripts/gen_packages.py")
    for line in lines[1:]:
        word = int(line, 16)
        key = word >> 72
        assert [word >> 9 * way & 0x1FF for way in range(8)] == codes.hash_indexes(key)

    lines = (ROOT / "tests/cases/ecc_vectors.hex").read_text().splitlines()
    for line in lines[1:]:
        word = int(line, 16)
        assert word >> 90 == codes.ecc_encode(word & (1 << 90) - 1)


# Lookup and learning
def test_learned_key_moves_from_queue_to_cam_to_table():
    model = FdbModel()
    key = 0x0001_0203_0405_0607
    first = model.lookup(key, learn=True, src_result=0xABCDEF)
    assert (first.hit, first.learn) == (False, "queued")

    assert model.lookup(key, learn=True, src_result=0xABCDEF).learn == "duplicate"
    assert model.counters["CNT_DROP_DUP"] == 1

    model.admit()
    in_cam = model.lookup(key)
    assert (in_cam.hit, in_cam.result, in_cam.from_cam) == (True, 0xABCDEF, True)

    identifier = model.commit()
    assert identifier == entry_id(0, codes.hash_indexes(key)[0])
    in_table = model.lookup(key)
    assert (in_table.hit, in_table.result, in_table.entry_id) == (True, 0xABCDEF, identifier)
    assert model.hit_bit(identifier) and not model.stale_bit(identifier)
    assert model.counters["CNT_HITS"] == 2 and model.counters["CNT_INSERTS"] == 1


def test_lookup_without_learn_flag_queues_nothing():
    model = FdbModel()
    assert model.lookup(0x55, learn=False).learn is None
    model.learn_enabled = False
    assert model.lookup(0x55, learn=True).learn is None
    assert not model.queue and model.counters["CNT_LEARN_QUEUED"] == 0


def test_insert_takes_least_loaded_way_and_lowest_on_a_tie():
    model = FdbModel()
    keys = [0x1000 + n for n in range(9)]
    for key in keys:
        model.lookup(key, learn=True, src_result=key)
    model.drain()
    ways = [model.copies(key)[0] >> 9 for key in keys]
    assert ways == [0, 1, 2, 3, 4, 5, 6, 7, 0]
    assert model.occupancy == [2, 1, 1, 1, 1, 1, 1, 1]


def test_insert_skips_ways_that_the_lookup_found_full():
    model = FdbModel()
    key = 0xFEED_0000_0000_0001
    fill_buckets(model, key, ways=[0, 1, 2])
    model.lookup(key, learn=True, src_result=7)
    assert model.queue[0].free_mask == 0b1111_1000
    model.drain()
    assert [identifier >> 9 for identifier in model.copies(key)] == [3]


def test_insert_verifies_a_slot_written_after_its_lookup():
    model = FdbModel()
    key = 0xBEEF_0000_0000_0002
    model.lookup(key, learn=True, src_result=9)
    fill_buckets(model, key, ways=[0])
    model.drain()
    assert [identifier >> 9 for identifier in model.copies(key)] == [1]


def test_bucket_full_counts_and_drops_the_insert():
    model = FdbModel()
    key = 0xCAFE_0000_0000_0003
    fill_buckets(model, key, ways=range(8))
    assert model.lookup(key, learn=True, src_result=1).learn == "queued"
    model.drain()
    assert model.counters["CNT_BUCKET_FULL"] == 1 and model.counters["CNT_INSERTS"] == 0
    assert not model.lookup(key).hit


def test_queue_full_drops_the_33rd_learn():
    model = FdbModel()
    outcomes = [model.lookup(0x5000_0000_0000_0000 + n, learn=True).learn for n in range(QUEUE_DEPTH + 1)]
    assert outcomes == ["queued"] * QUEUE_DEPTH + ["queue_full"]
    assert model.counters["CNT_DROP_FULL"] == 1


def test_duplicate_filter_takes_queued_signatures_and_pending_keys():
    model = FdbModel()
    key = 0x0000_1111_2222_3333
    alias = key ^ 0x0000_0000_00AB_CDEF ^ 0x0000_00AB_CDEF_0000 << 8
    assert alias != key and signature(alias) == signature(key)

    # While the key is queued, its signature drops the alias
    model.lookup(key, learn=True, src_result=0x111)
    assert model.lookup(alias, learn=True, src_result=0x222).learn == "duplicate"
    assert model.counters["CNT_DROP_DUP"] == 1

    # Once it is a pending insert only the key itself is a duplicate
    model.admit()
    assert model.lookup(key, learn=True).hit
    assert model.lookup(alias, learn=True, src_result=0x222).learn == "queued"
    assert model.lookup(alias, learn=True).learn == "duplicate"
    assert model.counters["CNT_LEARN_QUEUED"] == 2 and model.counters["CNT_DROP_DUP"] == 2

    model.drain()
    assert model.lookup(key).result == 0x111 and model.lookup(alias).result == 0x222
    assert model.counters["CNT_INSERTS"] == 2


def test_signature_folds_three_key_fields():
    key = 0xAAAA_BBBB_BBCC_CCCC
    assert signature(key) == 0xCCCCCC ^ 0xBBBBBB ^ 0x00AAAA


def test_static_entry_wins_then_lowest_way():
    model = FdbModel()
    key = 0x7777_0000_0000_0004
    for way, static in ((1, False), (3, True), (5, False)):
        bank, word = key_in_way_bucket(model, key, way)
        model.cpu_write(way, bank, word, Entry(key, result=way, valid=True, static=static))
    assert model.lookup(key).result == 3

    bank, word = key_in_way_bucket(model, key, 3)
    model.cpu_write(way=3, bank=bank, word=word, entry=Entry())
    assert model.lookup(key).result == 1


def test_hit_marks_only_the_winner():
    model = FdbModel()
    key = 0x7777_0000_0000_0005
    identifiers = []
    for way in (2, 6):
        bank, word = key_in_way_bucket(model, key, way)
        model.cpu_write(way, bank, word, Entry(key, result=way, valid=True))
        identifiers.append(slot_id(way, bank, word))
    model.sweep_pass()
    assert not model.hit_bit(identifiers[0]) and not model.hit_bit(identifiers[1])
    model.lookup(key)
    assert model.hit_bit(identifiers[0]) and not model.hit_bit(identifiers[1])


# Aging
def learned(model, key, result=0x42):
    model.lookup(key, learn=True, src_result=result)
    model.drain()
    return model.copies(key)[0]


def test_idle_entry_is_deleted_on_the_third_pass():
    model = FdbModel()
    key = 0x0A0A_0000_0000_0006
    identifier = learned(model, key)
    word = identifier // 32

    model.sweep(word)
    assert (model.hit_bit(identifier), model.stale_bit(identifier)) == (False, False)
    model.sweep(word)
    assert (model.hit_bit(identifier), model.stale_bit(identifier)) == (False, True)
    model.sweep(word)
    assert not model.lookup(key).hit
    assert (model.hit_bit(identifier), model.stale_bit(identifier)) == (False, False)
    assert model.counters["CNT_AGED"] == 1 and model.occupancy == [0] * 8


def test_hit_between_passes_keeps_the_entry():
    model = FdbModel()
    key = 0x0B0B_0000_0000_0007
    identifier = learned(model, key)
    for _ in range(6):
        model.sweep(identifier // 32)
        model.sweep(identifier // 32)
        assert model.lookup(key).hit
    assert model.counters["CNT_AGED"] == 0


def test_static_entry_is_never_aged():
    model = FdbModel()
    key = 0x0C0C_0000_0000_0008
    bank, word = key_in_way_bucket(model, key, 4)
    model.cpu_write(4, bank, word, Entry(key, result=1, valid=True, static=True))
    for _ in range(5):
        model.sweep_pass()
    assert model.lookup(key).hit and model.counters["CNT_AGED"] == 0


def test_hit_after_the_sweeper_read_cancels_the_delete():
    model = FdbModel()
    key = 0x0D0D_0000_0000_0009
    identifier = learned(model, key)
    model.sweep(identifier // 32)
    model.sweep(identifier // 32)

    assert model.sweep_read(identifier // 32) == [identifier]
    assert model.lookup(key).hit
    model.sweep_commit()
    assert model.lookup(key).hit
    assert model.counters["CNT_DELETE_CANCEL"] == 1 and model.counters["CNT_AGED"] == 0
    assert model.hit_bit(identifier) and not model.stale_bit(identifier)


def test_cpu_write_after_the_sweeper_read_cancels_the_delete():
    model = FdbModel()
    key = 0x0E0E_0000_0000_000A
    identifier = learned(model, key)
    model.sweep(identifier // 32)
    model.sweep(identifier // 32)

    model.sweep_read(identifier // 32)
    way, bank, word = identifier >> 9, identifier >> 8 & 1, identifier & 0xFF
    model.cpu_write(way, bank, word, Entry(key, result=0x99, valid=True, static=True))
    model.sweep_commit()
    assert model.lookup(key).result == 0x99
    assert model.counters["CNT_DELETE_CANCEL"] == 1


def test_insert_into_a_slot_freed_by_aging_is_not_deleted():
    model = FdbModel()
    key = 0x0F0F_0000_0000_000B
    identifier = learned(model, key)
    for _ in range(3):
        model.sweep(identifier // 32)
    assert not model.lookup(key, learn=True, src_result=5).hit
    model.drain()
    assert model.copies(key) == [identifier]
    model.sweep(identifier // 32)
    assert model.lookup(key).hit and model.counters["CNT_AGED"] == 1


# CPU access and error injection
def test_cpu_write_then_read_returns_the_entry():
    model = FdbModel()
    entry = Entry(key=0x0123_4567_89AB_CDEF, result=0x00FACE, valid=True, static=True)
    model.cpu_write(way=6, bank=1, word=0x5A, entry=entry)
    readback = model.cpu_read(way=6, bank=1, word=0x5A)
    assert readback.entry == entry
    assert readback.check == codes.ecc_encode(entry.pack())
    assert (readback.syndrome, readback.corrected, readback.uncorrectable) == (0, False, False)
    assert model.hit_bit(slot_id(6, 1, 0x5A))


def test_cpu_write_of_a_key_cancels_its_pending_learns():
    model = FdbModel()
    queued, pending = 0x1111_0000_0000_000C, 0x2222_0000_0000_000D
    model.lookup(pending, learn=True)
    model.admit()
    model.lookup(queued, learn=True)
    for way, key in ((2, queued), (3, pending)):
        bank, word = key_in_way_bucket(model, key, way)
        model.cpu_write(way, bank, word, Entry(key, result=way, valid=True))
    assert not model.queue and not model.cam
    model.drain()
    assert len(model.copies(queued)) == 1 and len(model.copies(pending)) == 1
    assert model.counters["CNT_INSERTS"] == 0


def test_cpu_hash_query_matches_the_hash():
    model = FdbModel()
    key = 0xDEAD_BEEF_0000_0001
    assert model.cpu_hash(key) == codes.hash_indexes(key)


def test_check_flip_of_one_bit_reads_back_corrected():
    model = FdbModel()
    entry = Entry(key=0x1234, result=0x56, valid=True)
    model.cpu_write(way=1, bank=0, word=3, entry=entry, check_flip=0x10)
    readback = model.cpu_read(way=1, bank=0, word=3)
    assert (readback.entry, readback.syndrome, readback.corrected) == (entry, 0x10, True)
    assert model.counters["CNT_ECC_CORRECTED"] == 1


def test_stored_data_error_is_corrected_on_lookup():
    model = FdbModel()
    key = 0x3333_0000_0000_000E
    identifier = learned(model, key, result=0x777)
    model.flip_stored_bit(identifier, 70)
    answer = model.lookup(key)
    assert (answer.hit, answer.result) == (True, 0x777)
    assert model.counters["CNT_ECC_CORRECTED"] == 1
    assert model.ecc_error_info == (identifier, False, codes.ECC_COL[70])


def test_double_error_is_a_miss_and_not_free():
    model = FdbModel()
    key = 0x4444_0000_0000_000F
    identifier = learned(model, key)
    model.flip_stored_bit(identifier, 3)
    model.flip_stored_bit(identifier, 93)
    answer = model.lookup(key, learn=True)
    assert not answer.hit and answer.learn == "queued"
    assert model.queue[0].free_mask == 0b1111_1110
    assert model.counters["CNT_ECC_UNCORR"] == 1
    assert model.ecc_error_info[:2] == (identifier, True)

    model.drain()
    assert model.copies(key) == [entry_id(1, codes.hash_indexes(key)[1])]


def test_error_info_keeps_the_first_error_until_cleared():
    model = FdbModel()
    model.flip_stored_bit(5, 0)
    model.flip_stored_bit(9, 91)
    model.cpu_read(way=0, bank=0, word=5)
    model.cpu_read(way=0, bank=0, word=9)
    assert model.ecc_error_info[0] == 5
    model.clear_ecc_error_info()
    model.cpu_read(way=0, bank=0, word=9)
    assert model.ecc_error_info == (9, False, 0x02)


def test_cam_depth_outside_its_range_is_refused():
    with pytest.raises(ValueError):
        FdbModel(cam_depth=4)


# Self-test traffic
@pytest.mark.parametrize("seed", [1, 2])
def test_selftest_traffic_has_no_faults(seed):
    model, faults = selftest(seed=seed, lookups=8000, key_count=1500)
    assert faults == []
    assert model.counters["CNT_INSERTS"] > 1000 and model.counters["CNT_AGED"] > 0
