#!/usr/bin/env python3
"""Force return unit reference model"""

import argparse
import sys
from dataclasses import dataclass, field

NUM_BANKS = 8
NUM_LANES = 4
PRIMARY_ENTRIES = 192
BANK_ENTRIES = 256
DRAIN_GROUP = 8
HASH_MULTIPLIER = 7
KEY_MASK = (1 << 13) - 1

EMPTY_ID = 0xFFFFFF
CLAMP_POS = 0x7FFFFFFF
CLAMP_NEG = -0x80000000

SLOT_WIDTH = 121
SLOT_VALID_BIT = 120
SLOT_ID_LSB = 96
SLOTS_PER_FLIT = 4
FLIT_WIDTH = 512
END_OF_STEP_BIT = 484
NODE_LSB = 484
LAST_BIT = 493


# Field helpers

def home_node(atom_id):
    return atom_id >> 15


def local_id(atom_id):
    return atom_id & 0x7FFF


def make_id(node, local):
    return (node << 15) | local


def to_signed(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def to_unsigned(value):
    return value & 0xFFFFFFFF


# Hash

def hash_bank(atom_id, num_banks=NUM_BANKS):
    return (local_id(atom_id) + home_node(atom_id)) % num_banks


def hash_index(atom_id, num_banks=NUM_BANKS, multiplier=HASH_MULTIPLIER):
    # Keep the key to 13 bits, as the hardware does
    key = (local_id(atom_id) // num_banks + multiplier * home_node(atom_id)) & KEY_MASK
    return key % PRIMARY_ENTRIES


# Saturating addition

def is_clamp(value):
    return value == CLAMP_POS or value == CLAMP_NEG


def sat_add(total, addend):
    """Add one signed component; return (result, saturation event)."""
    if is_clamp(total):
        return total, True
    if is_clamp(addend):
        return addend, True
    exact = total + addend
    if exact > CLAMP_POS:
        return CLAMP_POS, True
    if exact < CLAMP_NEG:
        return CLAMP_NEG, True
    return exact, False


def sat_add_vector(sums, force):
    results = []
    event = False
    for total, addend in zip(sums, force):
        result, saturated = sat_add(total, addend)
        results.append(result)
        event = event or saturated
    return tuple(results), event


# Slot and flit packing

def pack_slot(atom_id, force, valid=True):
    word = 0
    for component, value in enumerate(force):
        word |= to_unsigned(value) << (32 * component)
    word |= (atom_id & 0xFFFFFF) << SLOT_ID_LSB
    if valid:
        word |= 1 << SLOT_VALID_BIT
    return word


def unpack_slot(word):
    valid = (word >> SLOT_VALID_BIT) & 1
    atom_id = (word >> SLOT_ID_LSB) & 0xFFFFFF
    force = tuple(to_signed(word >> (32 * component)) for component in range(3))
    return valid, atom_id, force


def pack_ingress_flit(updates, end_of_step=False):
    word = 0
    for slot, update in enumerate(updates):
        if update is not None:
            word |= pack_slot(update[0], update[1]) << (SLOT_WIDTH * slot)
    if end_of_step:
        word |= 1 << END_OF_STEP_BIT
    return word


def unpack_flit_slots(word):
    mask = (1 << SLOT_WIDTH) - 1
    return [unpack_slot((word >> (SLOT_WIDTH * slot)) & mask) for slot in range(SLOTS_PER_FLIT)]


@dataclass
class EgressFlit:
    node: int
    records: list
    last: bool

    def word(self):
        value = 0
        for slot, (atom_id, sums) in enumerate(self.records):
            value |= pack_slot(atom_id, sums) << (SLOT_WIDTH * slot)
        value |= self.node << NODE_LSB
        if self.last:
            value |= 1 << LAST_BIT
        return value


def decode_egress_flit(word):
    records = []
    slots = unpack_flit_slots(word)
    for valid, atom_id, sums in slots:
        if valid:
            records.append((atom_id, sums))
    filled = [valid for valid, _, _ in slots]
    if filled != sorted(filled, reverse=True):
        raise ValueError("egress flit has a gap between valid slots")
    if word >> (LAST_BIT + 1):
        raise ValueError("egress flit has nonzero bits above the last bit")
    node = (word >> NODE_LSB) & 0x1FF
    last = bool((word >> LAST_BIT) & 1)
    return EgressFlit(node, records, last)


# Bank

@dataclass
class UpdateResult:
    kind: str
    entry: int
    hops: int
    link: bool
    collision: bool

    def reads(self):
        return 1 + self.hops

    def writes(self):
        if self.kind == "drop":
            return 0
        return 2 if self.link else 1


class Bank:
    def __init__(self, number, num_banks=NUM_BANKS, multiplier=HASH_MULTIPLIER):
        self.number = number
        self.num_banks = num_banks
        self.multiplier = multiplier
        self.ids = [EMPTY_ID] * BANK_ENTRIES
        self.sums = [(0, 0, 0)] * BANK_ENTRIES
        self.pointers = [0] * BANK_ENTRIES
        self.free = PRIMARY_ENTRIES
        self.collisions = 0
        self.dropped = 0
        self.saturations = 0
        self.overflow_flag = False
        self.saturated_flag = False

    def clear_counters(self):
        self.collisions = 0
        self.dropped = 0
        self.saturations = 0
        self.overflow_flag = False
        self.saturated_flag = False

    def update(self, atom_id, force, index=None):
        if index is None:
            index = hash_index(atom_id, self.num_banks, self.multiplier)

        # Take an empty primary entry
        if self.ids[index] == EMPTY_ID:
            self.ids[index] = atom_id
            self.sums[index], event = sat_add_vector((0, 0, 0), force)
            self.pointers[index] = 0
            self._count_saturation(event)
            return UpdateResult("new", index, 0, False, False)

        # Follow the chain
        collision = self.ids[index] != atom_id
        if collision:
            self.collisions += 1
        entry = index
        hops = 0
        while self.ids[entry] != atom_id and self.pointers[entry] != 0:
            entry = self.pointers[entry]
            hops += 1
        if self.ids[entry] == atom_id:
            self.sums[entry], event = sat_add_vector(self.sums[entry], force)
            self._count_saturation(event)
            return UpdateResult("add", entry, hops, False, collision)

        # Allocate an overflow entry, or drop when the region is full
        if self.free >= BANK_ENTRIES:
            self.dropped += 1
            self.overflow_flag = True
            return UpdateResult("drop", entry, hops, False, collision)
        allocated = self.free
        self.free += 1
        self.pointers[entry] = allocated
        self.ids[allocated] = atom_id
        self.sums[allocated], event = sat_add_vector((0, 0, 0), force)
        self.pointers[allocated] = 0
        self._count_saturation(event)
        return UpdateResult("new", allocated, hops, True, collision)

    def _count_saturation(self, event):
        if event:
            self.saturations += 1
            self.saturated_flag = True

    def records(self):
        return [(entry, self.ids[entry], self.sums[entry])
                for entry in range(BANK_ENTRIES) if self.ids[entry] != EMPTY_ID]

    def clear_entry(self, entry):
        self.ids[entry] = EMPTY_ID
        self.sums[entry] = (0, 0, 0)
        self.pointers[entry] = 0

    def reset_free(self):
        self.free = PRIMARY_ENTRIES


# Drain and packer

def drain_banks(banks, presence, drain_group=DRAIN_GROUP):
    """Walk the banks pass by pass and return the egress flits in packer order."""
    flits = []
    nodes = sorted(presence)
    for start in range(0, len(nodes), drain_group):
        group = nodes[start:start + drain_group]
        members = set(group)
        open_flits = {node: [] for node in group}

        # Walk every entry of every bank
        for entry in range(BANK_ENTRIES):
            for bank in banks:
                atom_id = bank.ids[entry]
                if atom_id == EMPTY_ID or home_node(atom_id) not in members:
                    continue
                node = home_node(atom_id)
                if len(open_flits[node]) == SLOTS_PER_FLIT:
                    flits.append(EgressFlit(node, open_flits[node], False))
                    open_flits[node] = []
                open_flits[node].append((atom_id, bank.sums[entry]))
                bank.clear_entry(entry)

        # Close every open flit at the end of the pass
        for node in group:
            if open_flits[node]:
                flits.append(EgressFlit(node, open_flits[node], True))

    for bank in banks:
        bank.reset_free()
    return flits


# Whole block

@dataclass
class StepResult:
    sums: dict
    exact: dict
    saturated_atoms: set
    dropped_atoms: set
    flits: list
    updates: int
    accepted: int
    home_nodes: list
    bank_updates: list
    bank_atoms: list
    chained_atoms: int
    collisions: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    saturations: list = field(default_factory=list)
    overflow_flags: list = field(default_factory=list)
    saturated_flags: list = field(default_factory=list)
    reserved_id: bool = False


class FruModel:
    def __init__(self, num_banks=NUM_BANKS, drain_group=DRAIN_GROUP, multiplier=HASH_MULTIPLIER):
        self.num_banks = num_banks
        self.drain_group = drain_group
        self.multiplier = multiplier
        self.banks = [Bank(number, num_banks, multiplier) for number in range(num_banks)]
        self.reserved_id = False
        self.accepted = 0
        self.steps = 0

    def clear(self):
        for bank in self.banks:
            bank.clear_counters()
        self.reserved_id = False

    def run_steps(self, steps):
        """Run a list of steps; counters and flags carry over until clear()."""
        return [self.run_step(updates) for updates in steps]

    def run_step(self, updates):
        """Apply one step of (atom ID, force) updates in arrival order, then drain."""
        sums = {}
        exact = {}
        dropped_atoms = set()
        presence = set()
        bank_updates = [0] * self.num_banks
        bank_atoms = [set() for _ in range(self.num_banks)]
        chained = set()
        accepted = 0

        for atom_id, force in updates:
            if atom_id == EMPTY_ID:
                self.reserved_id = True
                continue
            accepted += 1
            bank_number = hash_bank(atom_id, self.num_banks)
            result = self.banks[bank_number].update(atom_id, force)
            bank_updates[bank_number] += 1
            bank_atoms[bank_number].add(atom_id)
            previous = exact.get(atom_id, (0, 0, 0))
            exact[atom_id] = tuple(a + b for a, b in zip(previous, force))
            if result.kind == "drop":
                dropped_atoms.add(atom_id)
                continue
            if result.kind == "new":
                presence.add(home_node(atom_id))
            if result.entry >= PRIMARY_ENTRIES:
                chained.add(atom_id)

        # Read the sums back before the drain clears them
        for bank in self.banks:
            for _, atom_id, record in bank.records():
                sums[atom_id] = record
        saturated_atoms = {atom_id for atom_id, record in sums.items()
                           if tuple(record) != exact[atom_id]}

        flits = drain_banks(self.banks, presence, self.drain_group)
        self.accepted += accepted
        self.steps += 1
        return StepResult(
            sums=sums, exact=exact, saturated_atoms=saturated_atoms,
            dropped_atoms=dropped_atoms, flits=flits, updates=len(updates), accepted=accepted,
            home_nodes=sorted(presence), bank_updates=bank_updates,
            bank_atoms=[len(atoms) for atoms in bank_atoms], chained_atoms=len(chained),
            collisions=[bank.collisions for bank in self.banks],
            dropped=[bank.dropped for bank in self.banks],
            saturations=[bank.saturations for bank in self.banks],
            overflow_flags=[bank.overflow_flag for bank in self.banks],
            saturated_flags=[bank.saturated_flag for bank in self.banks],
            reserved_id=self.reserved_id)


# Checker for egress flits

def component_matches(observed, expected, saturated_flag):
    if observed == expected:
        return True
    return saturated_flag and is_clamp(observed)


def check_egress(flits, result, drain_group=DRAIN_GROUP, num_banks=NUM_BANKS):
    """Compare observed egress flits of one step with a model result; return a list of errors."""
    errors = []
    by_node = {}
    for flit in flits:
        if not 1 <= len(flit.records) <= SLOTS_PER_FLIT:
            errors.append(f"flit to node {flit.node} holds {len(flit.records)} records")
        if flit.node not in by_node:
            by_node[flit.node] = []
        by_node[flit.node].append(flit)

    # Check that passes come in ascending node order
    expected_nodes = result.home_nodes
    if sorted(by_node) != expected_nodes:
        errors.append(f"nodes {sorted(by_node)} differ from expected {expected_nodes}")
    passes = [expected_nodes[start:start + drain_group]
              for start in range(0, len(expected_nodes), drain_group)]
    pass_of = {node: number for number, group in enumerate(passes) for node in group}
    sequence = [pass_of.get(flit.node, -1) for flit in flits]
    if sequence != sorted(sequence):
        errors.append("a flit of a later pass precedes a flit of an earlier pass")

    # Check each node's flits and records
    expected_by_node = {}
    for atom_id, sums in result.sums.items():
        expected_by_node.setdefault(home_node(atom_id), {})[atom_id] = sums
    for node, node_flits in by_node.items():
        lasts = [flit.last for flit in node_flits]
        if lasts[-1] is not True or any(lasts[:-1]):
            errors.append(f"node {node}: last bit pattern {lasts}")
        if any(len(flit.records) != SLOTS_PER_FLIT for flit in node_flits[:-1]):
            errors.append(f"node {node}: a flit before the last is not full")
        seen = {}
        for flit in node_flits:
            for atom_id, sums in flit.records:
                if home_node(atom_id) != node:
                    errors.append(f"node {node}: record of atom {atom_id:06x} from node {home_node(atom_id)}")
                if atom_id in seen:
                    errors.append(f"node {node}: atom {atom_id:06x} returned twice")
                seen[atom_id] = sums
        expected = expected_by_node.get(node, {})
        for atom_id in sorted(set(expected) - set(seen)):
            errors.append(f"node {node}: atom {atom_id:06x} missing")
        for atom_id in sorted(set(seen) - set(expected)):
            errors.append(f"node {node}: atom {atom_id:06x} not expected")
        for atom_id in sorted(set(seen) & set(expected)):
            flag = result.saturated_flags[hash_bank(atom_id, num_banks)]
            want = result.exact[atom_id]
            for component in range(3):
                if not component_matches(seen[atom_id][component], want[component], flag):
                    errors.append(f"atom {atom_id:06x} component {component}: "
                                  f"{seen[atom_id][component]:#x} against {want[component]:#x}")
    return errors


# Files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def steps_from_flits(words):
    steps = []
    current = []
    for word in words:
        for valid, atom_id, force in unpack_flit_slots(word):
            if valid:
                current.append((atom_id, force))
        if (word >> END_OF_STEP_BIT) & 1:
            steps.append(current)
            current = []
    if current:
        raise ValueError("workload ends without an end-of-step flit")
    return steps


def expected_lines(result):
    lines = []
    for atom_id in sorted(result.sums):
        lines.append(f"{pack_slot(atom_id, result.sums[atom_id]):031x}")
    return lines


def write_expected(path, result, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for line in expected_lines(result):
            handle.write(line + "\n")


def print_summary(number, result, out=sys.stdout):
    print(f"step {number}: {result.accepted} updates accepted, {len(result.sums)} atoms, "
          f"{len(result.home_nodes)} home nodes, {len(result.flits)} egress flits", file=out)
    print(f"  updates per bank  {result.bank_updates}", file=out)
    print(f"  atoms per bank    {result.bank_atoms}", file=out)
    print(f"  collisions        {result.collisions}", file=out)
    print(f"  dropped           {result.dropped}", file=out)
    print(f"  saturations       {result.saturations}", file=out)
    print(f"  overflow flags    {[int(flag) for flag in result.overflow_flags]}", file=out)
    print(f"  saturated flags   {[int(flag) for flag in result.saturated_flags]}", file=out)
    print(f"  reserved ID flag  {int(result.reserved_id)}", file=out)
    print(f"  chained atoms     {result.chained_atoms}", file=out)
    if result.saturated_atoms:
        print(f"  saturated atoms   {len(result.saturated_atoms)}", file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the force return unit reference model on a workload.")
    parser.add_argument("workload", help="ingress flits, one 512-bit word per line in hex")
    parser.add_argument("--expected", help="write the expected per-atom records of the last step here")
    parser.add_argument("--compare", help="compare the last step with an expected file and fail on a difference")
    parser.add_argument("--flits", help="write the egress flits of every step here")
    parser.add_argument("--banks", type=int, default=NUM_BANKS)
    parser.add_argument("--drain-group", type=int, default=DRAIN_GROUP)
    parser.add_argument("--multiplier", type=int, default=HASH_MULTIPLIER)
    args = parser.parse_args(argv)

    print(f"reading {args.workload}")
    steps = steps_from_flits(read_hex(args.workload))
    model = FruModel(args.banks, args.drain_group, args.multiplier)
    results = []
    for number, updates in enumerate(steps):
        result = model.run_step(updates)
        errors = check_egress(result.flits, result, args.drain_group, args.banks)
        if errors:
            print(f"step {number}: model flits fail the egress check: {errors[:5]}")
            return 1
        print_summary(number, result)
        results.append(result)
    if not results:
        print("no step in the workload")
        return 1

    if args.flits:
        with open(args.flits, "w") as handle:
            handle.write(f"// egress flits from model/fru_model.py {args.workload}\n")
            for number, result in enumerate(results):
                handle.write(f"// step {number}\n")
                for flit in result.flits:
                    handle.write(f"{flit.word():0128x}\n")
        print(f"wrote {args.flits}")
    if args.expected:
        write_expected(args.expected, results[-1],
                       f"expected sums from model/fru_model.py {args.workload}")
        print(f"wrote {args.expected}")
    if args.compare:
        want = [f"{word:031x}" for word in read_hex(args.compare)]
        have = expected_lines(results[-1])
        if want != have:
            mismatches = sum(1 for a, b in zip(want, have) if a != b) + abs(len(want) - len(have))
            print(f"FAIL: {mismatches} lines differ from {args.compare}")
            return 1
        print(f"PASS: {len(have)} records match {args.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
