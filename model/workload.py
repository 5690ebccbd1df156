#!/usr/bin/env python3
"""Sustained workload generator"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fru_model  # noqa: E402

GRID = 8
FORCE_LIMIT = 1 << 20

SYSTEMS = {
    # DHFR-sized box, about 0.098 atoms per cubic angstrom
    "dhfr": dict(atoms=23558, box=62.2, cutoff=9.0),
    # Larger, dilute system: same cutoff, 45 A node box, a twelfth of the density
    "dilute": dict(atoms=373000, box=360.0, cutoff=9.0),
}


def node_of(cells):
    return cells[:, 0] + GRID * cells[:, 1] + GRID * GRID * cells[:, 2]


def make_updates(atoms, box, cutoff, node, seed, order_seed=None):
    """Return (updates in arrival order, statistics) for the pairs assigned to one node."""
    rng = np.random.default_rng(seed)
    positions = rng.uniform(0.0, box, size=(atoms, 3))
    side = box / GRID

    # Give every atom its home node and a dense local ID
    cells = np.minimum((positions // side).astype(np.int64), GRID - 1)
    homes = node_of(cells)
    order = np.argsort(homes, kind="stable")
    locals_ = np.empty(atoms, dtype=np.int64)
    counts = np.bincount(homes, minlength=GRID ** 3)
    starts = np.concatenate(([0], np.cumsum(counts)[:-1]))
    locals_[order] = np.arange(atoms) - np.repeat(starts, counts)
    if counts.max() >= 1 << 15:
        raise ValueError("a node holds more atoms than a local ID can name")
    ids = (homes << 15) | locals_

    # Keep atoms within half a cutoff of the node box
    corner = np.array([node % GRID, (node // GRID) % GRID, node // (GRID * GRID)]) * side
    centre = corner + side / 2
    offset = positions - centre
    offset -= box * np.round(offset / box)
    outside = np.maximum(np.abs(offset) - side / 2, 0.0)
    near = np.nonzero(np.sum(outside ** 2, axis=1) < (cutoff / 2) ** 2)[0]
    local_offsets = offset[near]

    # Find pairs within the cutoff whose midpoint lies in the node box
    first, second = np.triu_indices(len(near), k=1)
    delta = local_offsets[second] - local_offsets[first]
    delta -= box * np.round(delta / box)
    close = np.sum(delta ** 2, axis=1) < cutoff ** 2
    midpoint = local_offsets[first] + delta / 2
    inside = np.all((midpoint >= -side / 2) & (midpoint < side / 2), axis=1)
    chosen = close & inside
    pair_first = near[first[chosen]]
    pair_second = near[second[chosen]]

    # Give each pair a small force and its opposite
    force_rng = np.random.default_rng(seed + 1)
    forces = force_rng.integers(-(FORCE_LIMIT - 1), FORCE_LIMIT, size=(len(pair_first), 3))
    updates = []
    for a, b, force in zip(pair_first, pair_second, forces):
        updates.append((int(ids[a]), tuple(int(value) for value in force)))
        updates.append((int(ids[b]), tuple(int(-value) for value in force)))

    # Shuffle the arrival order
    shuffle_rng = np.random.default_rng(seed + 2 if order_seed is None else order_seed)
    permutation = shuffle_rng.permutation(len(updates))
    updates = [updates[index] for index in permutation]

    stats = dict(pairs=int(chosen.sum()), candidates=len(near), node_atoms=int(counts[node]),
                 mean_node_atoms=atoms / GRID ** 3)
    return updates, stats


def to_flits(updates):
    flits = []
    for start in range(0, len(updates), fru_model.SLOTS_PER_FLIT):
        group = updates[start:start + fru_model.SLOTS_PER_FLIT]
        last = start + fru_model.SLOTS_PER_FLIT >= len(updates)
        flits.append(fru_model.pack_ingress_flit(group, end_of_step=last))
    return flits


def describe(updates, num_banks=fru_model.NUM_BANKS, multiplier=fru_model.HASH_MULTIPLIER):
    model = fru_model.FruModel(num_banks, fru_model.DRAIN_GROUP, multiplier)
    result = model.run_step(updates)
    per_atom = {}
    for atom_id, _ in updates:
        per_atom[atom_id] = per_atom.get(atom_id, 0) + 1
    counts = np.array(sorted(per_atom.values()))
    loads = np.array(result.bank_updates)
    return dict(
        result=result,
        atoms=len(per_atom),
        home_nodes=len(result.home_nodes),
        updates=len(updates),
        per_atom_min=int(counts.min()), per_atom_median=float(np.median(counts)),
        per_atom_max=int(counts.max()),
        bank_updates=result.bank_updates,
        bank_atoms=result.bank_atoms,
        bank_spread=float(loads.max() / loads.mean()),
        chained=result.chained_atoms,
        chain_rate=result.chained_atoms / len(per_atom),
        collision_updates=sum(result.collisions),
    )


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the sustained workload for one node.")
    parser.add_argument("--system", choices=sorted(SYSTEMS), default="dhfr")
    parser.add_argument("--node", type=int, default=292, help="home node whose pairs are taken (x + 8y + 64z)")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--flits", help="write the ingress flits here")
    parser.add_argument("--expected", help="write the expected per-atom sums here")
    args = parser.parse_args(argv)

    system = SYSTEMS[args.system]
    print(f"generating {args.system}: {system['atoms']} atoms, {system['box']} A box, "
          f"{system['cutoff']} A cutoff, node {args.node}, seed {args.seed}")
    updates, stats = make_updates(system["atoms"], system["box"], system["cutoff"], args.node, args.seed)
    summary = describe(updates)
    print(f"  pairs {stats['pairs']}, updates {summary['updates']}, distinct atoms {summary['atoms']}, "
          f"home nodes {summary['home_nodes']}")
    print(f"  atoms within half a cutoff of the node box {stats['candidates']}")
    print(f"  atoms in the node box {stats['node_atoms']}, updates per atom min/median/max "
          f"{summary['per_atom_min']}/{summary['per_atom_median']:.0f}/{summary['per_atom_max']}")
    print(f"  updates per bank {summary['bank_updates']} (max/mean {summary['bank_spread']:.3f})")
    print(f"  atoms per bank {summary['bank_atoms']}")
    print(f"  chained atoms {summary['chained']} ({100 * summary['chain_rate']:.1f} %), "
          f"collision updates {summary['collision_updates']}")

    arguments = f"--system {args.system} --node {args.node} --seed {args.seed}"
    if args.flits:
        flits = to_flits(updates)
        with open(args.flits, "w") as handle:
            handle.write(f"// generated by model/workload.py {arguments}\n")
            for word in flits:
                handle.write(f"{word:0128x}\n")
        print(f"wrote {len(flits)} flits to {args.flits}")
    if args.expected:
        fru_model.write_expected(args.expected, summary["result"],
                                 f"generated by model/workload.py {arguments}")
        print(f"wrote {summary['atoms']} records to {args.expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
