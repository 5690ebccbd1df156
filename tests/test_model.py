"""Reference model checks"""

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fru_model as fm  # noqa: E402
import queue_model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
WORKLOADS = ["dhfr", "dilute"]


def colliding_ids(count, bank=0, index=0):
    """Return IDs of different home nodes that share one bank and primary entry."""
    ids = []
    for home in range(512):
        key_low = (index - 7 * home) % fm.PRIMARY_ENTRIES
        local = 8 * key_low + (bank - home) % 8
        atom_id = fm.make_id(home, local)
        assert fm.hash_bank(atom_id) == bank and fm.hash_index(atom_id) == index
        ids.append(atom_id)
        if len(ids) == count:
            return ids
    raise AssertionError("not enough colliding IDs")


def flits_of(result, node):
    return [flit for flit in result.flits if flit.node == node]


# Saturating addition

def test_clamp_absorbs_later_updates():
    total, event = fm.sat_add(0x7FFFFFF0, 0x20)
    assert (total, event) == (fm.CLAMP_POS, True)
    total, event = fm.sat_add(total, -0x100)
    assert (total, event) == (fm.CLAMP_POS, True)


def test_exact_clamp_value_is_no_event():
    assert fm.sat_add(0x7FFFFFF0, 0xF) == (fm.CLAMP_POS, False)
    assert fm.sat_add(-0x7FFFFFF0, -0x10) == (fm.CLAMP_NEG, False)


def test_opposite_clamp_and_zero_keep_the_clamp():
    assert fm.sat_add(fm.CLAMP_NEG, fm.CLAMP_POS) == (fm.CLAMP_NEG, True)
    assert fm.sat_add(fm.CLAMP_POS, 0) == (fm.CLAMP_POS, True)
    assert fm.sat_add(-5, fm.CLAMP_NEG) == (fm.CLAMP_NEG, True)


def test_saturated_atom_through_the_block():
    atom_id = fm.make_id(3, 9)
    updates = [(atom_id, (0x7FFFFFF0, 1, -1)), (atom_id, (0x20, 1, 0)), (atom_id, (-0x100, 0, 0))]
    model = fm.FruModel()
    result = model.run_step(updates)
    bank = fm.hash_bank(atom_id)
    assert result.sums[atom_id] == (fm.CLAMP_POS, 2, -1)
    assert result.exact[atom_id] == (0x7FFFFF10, 2, -1)
    assert result.saturations[bank] == 2
    assert result.saturated_flags[bank]
    assert result.saturated_atoms == {atom_id}
    assert fm.check_egress(result.flits, result) == []


def test_unflagged_clamp_is_rejected():
    atom_id = fm.make_id(3, 9)
    result = fm.FruModel().run_step([(atom_id, (5, 6, 7))])
    flit = result.flits[0]
    flit.records[0] = (atom_id, (fm.CLAMP_POS, 6, 7))
    assert any("component 0" in error for error in fm.check_egress(result.flits, result))


# Egress packing

def test_eight_record_node_gives_two_flits():
    updates = [(fm.make_id(10, local), (local, 0, 0)) for local in range(8)]
    result = fm.FruModel().run_step(updates)
    flits = flits_of(result, 10)
    assert [len(flit.records) for flit in flits] == [4, 4]
    assert [flit.last for flit in flits] == [False, True]
    assert fm.check_egress(result.flits, result) == []


def test_four_record_node_gives_one_last_flit():
    updates = [(fm.make_id(20, local), (1, 2, 3)) for local in range(4)]
    result = fm.FruModel().run_step(updates)
    assert len(result.flits) == 1
    flit = result.flits[0]
    assert flit.last and len(flit.records) == 4
    word = flit.word()
    assert (word >> fm.LAST_BIT) & 1 == 1
    assert (word >> fm.NODE_LSB) & 0x1FF == 20
    assert word >> (fm.LAST_BIT + 1) == 0
    decoded = fm.decode_egress_flit(word)
    assert decoded.node == 20 and decoded.last and decoded.records == flit.records


def test_passes_follow_ascending_nodes():
    nodes = [30, 2, 17, 5, 9, 40, 1, 8, 33, 12]
    updates = [(fm.make_id(node, 0), (node, 0, 0)) for node in nodes]
    result = fm.FruModel(drain_group=4).run_step(updates)
    assert [flit.node for flit in result.flits] == sorted(nodes)
    assert fm.check_egress(result.flits, result, drain_group=4) == []


def test_flags_stay_set_across_steps():
    atom_id = fm.make_id(3, 9)
    model = fm.FruModel()
    first, second = model.run_steps([[(atom_id, (fm.CLAMP_POS, 0, 0)), (atom_id, (1, 0, 0))],
                                     [(atom_id, (1, 0, 0))]])
    bank = fm.hash_bank(atom_id)
    # A force equal to a clamp value is itself an event, so the first step counts two
    assert first.saturations[bank] == 2 and second.saturations[bank] == 2
    assert second.saturated_flags[bank] and second.sums[atom_id] == (1, 0, 0)
    model.clear()
    assert not model.banks[bank].saturated_flag and model.banks[bank].saturations == 0


def test_empty_step_sends_nothing():
    result = fm.FruModel().run_step([])
    assert result.flits == [] and result.sums == {}


def test_reserved_id_is_discarded():
    result = fm.FruModel().run_step([(fm.EMPTY_ID, (1, 1, 1)), (fm.make_id(1, 1), (2, 2, 2))])
    assert result.reserved_id
    assert list(result.sums) == [fm.make_id(1, 1)]
    assert result.accepted == 1


# Overflow and shared entries

def test_two_atoms_share_an_entry():
    first, second = colliding_ids(2)
    updates = [(first, (1, 0, 0)), (second, (10, 0, 0)), (first, (2, 0, 0)), (second, (20, 0, 0))]
    model = fm.FruModel()
    bank = model.banks[0]
    for atom_id, force in updates[:2]:
        bank.update(atom_id, force)
    assert bank.ids[0] == first and bank.pointers[0] == fm.PRIMARY_ENTRIES
    assert bank.ids[fm.PRIMARY_ENTRIES] == second

    result = fm.FruModel().run_step(updates)
    assert result.sums == {first: (3, 0, 0), second: (30, 0, 0)}
    assert result.collisions[0] == 2
    assert result.chained_atoms == 1
    assert fm.check_egress(result.flits, result) == []


def test_overflow_fills_then_drops():
    ids = colliding_ids(2 + fm.BANK_ENTRIES - fm.PRIMARY_ENTRIES)
    dropped_id = ids[-1]
    updates = [(atom_id, (1, 1, 1)) for atom_id in ids]
    updates += [(dropped_id, (1, 1, 1)), (ids[-2], (1, 1, 1))]
    result = fm.FruModel().run_step(updates)
    assert result.dropped[0] == 2
    assert result.overflow_flags[0] and not any(result.overflow_flags[1:])
    assert result.dropped_atoms == {dropped_id}
    assert dropped_id not in result.sums
    assert result.sums[ids[-2]] == (2, 2, 2)
    assert len(result.sums) == fm.BANK_ENTRIES - fm.PRIMARY_ENTRIES + 1
    assert result.collisions[0] == len(updates) - 1
    assert fm.check_egress(result.flits, result) == []


def test_drain_leaves_banks_empty():
    ids = colliding_ids(5)
    model = fm.FruModel()
    model.run_step([(atom_id, (1, 2, 3)) for atom_id in ids])
    for bank in model.banks:
        assert bank.records() == [] and bank.free == fm.PRIMARY_ENTRIES
    second = model.run_step([(ids[0], (4, 4, 4))])
    assert second.sums == {ids[0]: (4, 4, 4)}


# Hash

def test_hash_matches_the_cheap_form():
    for key in range(1 << 13):
        assert key % 192 == 64 * ((key >> 6) % 3) + (key & 63)
    for home in range(0, 512, 7):
        for local in range(0, 1 << 15, 331):
            atom_id = fm.make_id(home, local)
            assert fm.hash_bank(atom_id) == ((local & 7) + (home & 7)) % 8


def test_contiguous_locals_spread_evenly():
    for home in (0, 5, 292, 511):
        for length in (1, 7, 13, 46, 100):
            counts = [0] * fm.NUM_BANKS
            for local in range(length):
                counts[fm.hash_bank(fm.make_id(home, local))] += 1
            assert max(counts) - min(counts) <= 1


# Checker

def test_checker_catches_a_wrong_sum():
    updates = [(fm.make_id(7, local), (local, -local, 1)) for local in range(6)]
    result = fm.FruModel().run_step(updates)
    assert fm.check_egress(result.flits, result) == []
    atom_id, sums = result.flits[0].records[1]
    result.flits[0].records[1] = (atom_id, (sums[0] + 1, sums[1], sums[2]))
    assert fm.check_egress(result.flits, result) != []


def test_checker_catches_a_missing_last_bit():
    updates = [(fm.make_id(7, local), (1, 1, 1)) for local in range(5)]
    result = fm.FruModel().run_step(updates)
    result.flits[-1].last = False
    assert any("last bit" in error for error in fm.check_egress(result.flits, result))


# Workload files

@pytest.mark.parametrize("name", WORKLOADS)
def test_workload_file_format(name):
    path = os.path.join(CASES, f"workload_{name}.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by model/workload.py")
    assert f"--system {name}" in lines[0]
    assert all(len(line) == 128 for line in lines[1:])
    ends = [index for index, line in enumerate(lines[1:]) if (int(line, 16) >> fm.END_OF_STEP_BIT) & 1]
    assert ends == [len(lines) - 2]


@pytest.mark.parametrize("name", WORKLOADS)
def test_expected_file_matches_plain_sums(name):
    steps = fm.steps_from_flits(fm.read_hex(os.path.join(CASES, f"workload_{name}.hex")))
    assert len(steps) == 1
    sums = {}
    for atom_id, force in steps[0]:
        assert all(abs(value) < 1 << 20 for value in force)
        previous = sums.get(atom_id, (0, 0, 0))
        sums[atom_id] = tuple(a + b for a, b in zip(previous, force))
    path = os.path.join(CASES, f"workload_{name}_expected.hex")
    with open(path) as handle:
        header = handle.readline()
    assert header.startswith("// generated by model/workload.py")
    expected = {}
    for word in fm.read_hex(path):
        assert word >> 121 == 0
        valid, atom_id, record = fm.unpack_slot(word)
        assert valid
        expected[atom_id] = record
    assert expected == sums


# Queue model

def test_single_bank_stream_costs_two_cycles_an_update():
    count = 150
    updates = [(fm.make_id(0, 8 * number), (0, 0, 0)) for number in range(count)]
    assert len({fm.hash_bank(atom_id) for atom_id, _ in updates}) == 1
    result = queue_model.simulate(updates, queue_model.Config(2, 8, 8))
    assert result.merges == 0 and result.hops == 0
    assert result.busy[0] == 2 * count
    assert 2 * count <= result.retire_cycle <= 2 * count + 12


def test_hot_atom_merges_at_the_arbiter_rate():
    updates = [(fm.make_id(0, 0), (0, 0, 0))] * 400
    result = queue_model.simulate(updates, queue_model.Config(2, 8, 8))
    assert result.sram_updates + result.merges == 400
    assert result.merges >= 190
    assert 0.95 < result.updates_per_cycle <= 1.1


def test_drain_of_one_full_node():
    updates = [(fm.make_id(4, local), (1, 1, 1)) for local in range(8)]
    drain = queue_model.simulate_drain(updates, 8, 8)
    assert drain.passes == 1 and drain.records == 8 and drain.flits == 2
    assert fm.BANK_ENTRIES < drain.cycles < fm.BANK_ENTRIES + 20
