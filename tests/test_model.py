import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from asc_model import NULL_POINTER, Config, compact, config_refused, owner, slice_ranges  # noqa: E402
from gen_cases import CASES_DIR, build_cases  # noqa: E402


def slot(valid, kind=0, children=0, primitives=0, child_base=0, primitive_base=0, fill=0):
    flags = valid | (kind << 1) | (children << 4) | (primitives << 8) | 0xA5A5_0000
    head = flags.to_bytes(4, "little") + child_base.to_bytes(4, "little")
    head += primitive_base.to_bytes(4, "little") + (0x1234_5678 + fill).to_bytes(4, "little")
    return head + bytes((fill * 7 + k) & 0xFF for k in range(48))


def patched(data, offset, value):
    return data[:offset] + value.to_bytes(4, "little") + data[offset + 4:]


# HAND-WORKED TREELET

def four_slots(child_base=1):
    return [
        slot(1, kind=0, children=2, child_base=child_base, primitive_base=0xDEAD_BEEF, fill=1),
        slot(1, kind=1, children=5, primitives=3, child_base=0x7777, primitive_base=0x0BAD, fill=2),
        slot(0, kind=1, children=6, primitives=6, child_base=0, fill=3),
        slot(1, kind=1, primitives=7, primitive_base=0x1111, fill=4),
    ]


def test_four_slot_treelet():
    # N = 4 gives one slot to each slice: sizes (32, 0), (16, 24), (0, 0) and (16, 48)
    slots = four_slots()
    result = compact(slots, Config(4, 0x1000, 0x8000, 0x9000))

    assert not result.cfg_error
    assert result.node_totals == [32, 16, 0, 16]
    assert result.leaf_totals == [0, 24, 0, 48]
    assert result.node_bases == [0, 32, 48, 48]
    assert result.leaf_bases == [0, 0, 24, 24]
    assert result.error_count == 0
    assert result.error_slot is None
    assert result.error_slot_register() == 0
    assert result.lookups == [1, 1, 0, 1]

    node_region = patched(slots[0], 4, 32)[:32] + patched(slots[1], 8, 0)[:16] + patched(slots[3], 8, 24)[:16]
    leaf_region = slots[1][16:40] + slots[3][16:64]
    assert result.node_region == node_region
    assert result.leaf_region == leaf_region
    assert result.node_bytes == 64
    assert result.leaf_bytes == 72
    assert not result.overlap


def test_dead_child():
    result = compact(four_slots(child_base=2), Config(4, 0x1000, 0x8000, 0x9000))
    assert result.pointers[0] == NULL_POINTER
    assert result.node_region[4:8] == b"\xff\xff\xff\xff"
    assert result.error_count == 1
    assert result.error_slot_register() == 0x8000_0000


@pytest.mark.parametrize("child_base", [4, 5, 0x0001_0001, 0x8000_0001, 0xFFFF_FFFF])
def test_out_of_range_child(child_base):
    result = compact(four_slots(child_base=child_base), Config(4, 0x1000, 0x8000, 0x9000))
    assert result.pointers[0] == NULL_POINTER
    assert result.error_count == 1
    assert result.error_slot == 0


def test_whole_word_compare_at_full_size():
    slots = [slot(0)] * 4096
    slots[7] = slot(1, kind=0, children=1, child_base=0x1000)
    slots[2000] = slot(1, kind=0, children=1, child_base=0xFFFF_FFFF)
    slots[3500] = slot(1, kind=0, children=1, child_base=4095)
    slots[4095] = slot(1, kind=1, primitives=2)
    result = compact(slots, Config(4096, 0, 0x100_0000, 0x200_0000))
    assert result.node_bases == [0, 24, 48, 48]
    assert result.error_count == 2
    assert result.error_slot == 7
    assert result.pointers[3500] == 72
    assert result.pointers[4095] == 0


# SLOT RANGES

@pytest.mark.parametrize("count, ranges", [
    (1, [(0, 1), (1, 1), (1, 1), (1, 1)]),
    (3, [(0, 1), (1, 2), (2, 3), (3, 3)]),
    (5, [(0, 2), (2, 4), (4, 5), (5, 5)]),
    (100, [(0, 25), (25, 50), (50, 75), (75, 100)]),
    (4096, [(0, 1024), (1024, 2048), (2048, 3072), (3072, 4096)]),
])
def test_slice_ranges(count, ranges):
    assert slice_ranges(count) == ranges


def test_owner():
    assert [owner(j, 5) for j in range(5)] == [0, 0, 1, 1, 2]
    assert owner(99, 100) == 3
    with pytest.raises(ValueError):
        owner(5, 5)


def test_count_seven_reads_as_six():
    slots = [slot(1, kind=0, children=7, child_base=1), slot(1, kind=1, primitives=7)]
    result = compact(slots, Config(2, 0, 0x1000, 0x2000))
    assert result.node_totals == [64, 16, 0, 0]
    assert result.leaf_totals == [0, 48, 0, 0]
    assert result.node_bytes == 16 + 48 + 16
    assert result.leaf_bytes == 48
    assert result.node_region[0] & 0x70 == 0x70


def test_zero_counts():
    slots = [slot(1, kind=0, children=0, child_base=1), slot(1, kind=1, primitives=0), slot(1, kind=1, primitives=1)]
    result = compact(slots, Config(3, 0, 0x1000, 0x2000))
    assert result.node_bytes == 48
    assert result.leaf_bytes == 8
    assert result.pointers == {0: 16, 1: 0, 2: 0}


# INJECTED ERRORS

def test_single_bit_error_is_corrected():
    slots = four_slots()
    plain = compact(slots, Config(4, 0x1000, 0x8000, 0x9000))
    for mode in (1, 3):
        injected = compact(slots, Config(4, 0x1000, 0x8000, 0x9000, mode, 1))
        assert injected.node_region == plain.node_region
        assert injected.error_count == 0


def test_double_bit_error_nulls_every_lookup():
    slots = four_slots() + [slot(1, kind=0, children=1, child_base=1)]
    result = compact(slots, Config(5, 0x1000, 0x8000, 0x9000, 2, 1))
    assert result.pointers[0] == NULL_POINTER
    assert result.pointers[1] == NULL_POINTER
    assert result.pointers[4] == NULL_POINTER
    assert result.error_count == 3
    assert result.error_slot == 0


def test_injection_outside_treelet_has_no_effect():
    result = compact(four_slots(), Config(4, 0x1000, 0x8000, 0x9000, 2, 5))
    assert result.error_count == 0


def test_ecc_inject_register():
    assert Config(1, inject_mode=2, inject_slot=0xABC).ecc_inject_register() == 0x0ABC_0002
    assert Config(1, inject_mode=1, inject_slot=4095).ecc_inject_register() == 0x0FFF_0001


# CONFIGURATION

@pytest.mark.parametrize("config, refused", [
    (Config(0), True),
    (Config(4097), True),
    (Config(4096), False),
    (Config(1, src_base=0x40), False),
    (Config(1, src_base=0x20), True),
    (Config(1, node_dst=0x8), False),
    (Config(1, node_dst=0x4), True),
    (Config(1, leaf_dst=0x18), False),
    (Config(1, leaf_dst=0x1), True),
])
def test_refused_configurations(config, refused):
    assert config_refused(config) == refused
    slots = four_slots() * 1100
    assert compact(slots, config).cfg_error == refused


def test_overlap_flag():
    slots = four_slots()
    assert compact(slots, Config(4, 0x1000, 0x10F8, 0x9000)).overlap
    assert not compact(slots, Config(4, 0x1000, 0x1100, 0x9000)).overlap
    assert compact(slots, Config(4, 0x1000, 0x8000, 0x0FC0)).overlap
    assert not compact(slots, Config(4, 0x1000, 0x8000, 0x0FB8)).overlap
    assert compact(slots, Config(4, 0x1000, 0x8000, 0x8038)).overlap


# COMMITTED CASES

def test_cases_match_generator():
    files = build_cases()
    committed = {path.name for path in CASES_DIR.glob("*.hex")}
    assert committed == set(files)
    for name, text in files.items():
        assert (CASES_DIR / name).read_text() == text, name


def test_cases_folder_size():
    assert sum(path.stat().st_size for path in CASES_DIR.iterdir()) < 5_000_000


def test_full_size_cases_match_generator():
    sys.path.insert(0, str(CASES_DIR))
    from full_size import build_files

    files = build_files()
    committed = {path.name for path in CASES_DIR.glob("full_size*.mem")}
    assert committed == set(files)
    for name, text in files.items():
        assert (CASES_DIR / name).read_text() == text, name
