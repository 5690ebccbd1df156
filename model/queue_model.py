#!/usr/bin/env python3
"""Cycle model of the update path and the drain"""

import argparse
import os
import sys
from collections import deque
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fru_model  # noqa: E402
import workload  # noqa: E402

INGRESS_DEPTH = 2
LANE_DEPTH = 2
BUS_CYCLES = 1
CREDIT_CYCLES = 1
DRAIN_OUT_DEPTH = 2
PACKER_OUT_DEPTH = 2
STAGE_WRITE_CYCLES = 2


@dataclass
class Config:
    voq_depth: int = 2
    window_depth: int = 8
    num_banks: int = 8
    multiplier: int = 7
    bus_cycles: int = BUS_CYCLES
    merge_ports: int = 1
    merge_when_full: bool = False


@dataclass
class PathResult:
    updates: int
    accept_cycles: int
    updates_per_cycle: float
    retire_cycle: int
    merges: int
    sram_updates: int
    hops: int
    links: int
    busy: list
    window_full: list
    lane_stalls: int


def simulate(updates, config, limit=400000):
    """Run one step through the update path and measure it."""
    num_banks = config.num_banks
    lanes = fru_model.NUM_LANES
    flits = [updates[start:start + lanes] for start in range(0, len(updates), lanes)]
    banks = [fru_model.Bank(number, num_banks, config.multiplier) for number in range(num_banks)]

    ingress = deque()
    lane_fifos = [deque() for _ in range(lanes)]
    in_flight = deque()
    voqs = [[deque() for _ in range(lanes)] for _ in range(num_banks)]
    credits = [[config.voq_depth] * num_banks for _ in range(lanes)]
    credit_returns = deque()
    round_robin = [0] * num_banks
    windows = [[] for _ in range(num_banks)]
    sram_free = [0] * num_banks

    offered = 0
    accepted = 0
    first_cycle = None
    end_cycle = None
    retired = 0
    merges = 0
    sram_updates = 0
    hops = 0
    links = 0
    lane_stalls = 0
    busy = [0] * num_banks
    window_full = [0] * num_banks
    total = len(updates)

    cycle = 0
    while retired < total:
        if cycle > limit:
            raise RuntimeError(f"no progress after {limit} cycles: {retired} of {total} retired")
        ingress_held = len(ingress)

        # Deliver bus entries and returned credits
        while in_flight and in_flight[0][0] == cycle:
            _, lane, bank, update = in_flight.popleft()
            voqs[bank][lane].append(update)
        while credit_returns and credit_returns[0][0] == cycle:
            _, lane, bank = credit_returns.popleft()
            credits[lane][bank] += 1

        # Issue the oldest window entry once the SRAM port is free
        for bank in range(num_banks):
            if windows[bank] and sram_free[bank] <= cycle:
                atom_id, count = windows[bank].pop(0)
                result = banks[bank].update(atom_id, (0, 0, 0))
                cost = result.reads() + result.writes()
                sram_free[bank] = cycle + cost
                busy[bank] += cost
                sram_updates += 1
                hops += result.hops
                links += int(result.link)
                retired += count

        # Take VOQ heads into the merge windows, round robin over lanes
        for bank in range(num_banks):
            window = windows[bank]
            if len(window) >= config.window_depth:
                window_full[bank] += 1
            taken = 0
            for step in range(lanes):
                if taken >= config.merge_ports:
                    break
                lane = (round_robin[bank] + step) % lanes
                queue = voqs[bank][lane]
                if not queue:
                    continue
                atom_id = queue[0][0]
                position = next((index for index, entry in enumerate(window) if entry[0] == atom_id), None)
                if len(window) >= config.window_depth and (position is None or not config.merge_when_full):
                    continue
                queue.popleft()
                if position is None:
                    window.append([atom_id, 1])
                else:
                    window[position][1] += 1
                    merges += 1
                credit_returns.append((cycle + 1 + CREDIT_CYCLES, lane, bank))
                round_robin[bank] = (lane + 1) % lanes
                taken += 1

        # Send lane heads onto the bus while a credit is left
        for lane in range(lanes):
            fifo = lane_fifos[lane]
            if not fifo:
                continue
            bank = fru_model.hash_bank(fifo[0][0], num_banks)
            if credits[lane][bank] > 0:
                credits[lane][bank] -= 1
                in_flight.append((cycle + config.bus_cycles, lane, bank, fifo.popleft()))
            else:
                lane_stalls += 1

        # Fan a flit out when every lane has room for its slot
        if ingress:
            flit = ingress[0]
            if all(len(lane_fifos[lane]) < LANE_DEPTH for lane in range(len(flit))):
                ingress.popleft()
                for lane, update in enumerate(flit):
                    lane_fifos[lane].append(update)

        # Accept the offered flit while the registered ready is high
        if offered < len(flits) and ingress_held < INGRESS_DEPTH:
            ingress.append(flits[offered])
            accepted += len(flits[offered])
            if first_cycle is None:
                first_cycle = cycle
            offered += 1
            if offered == len(flits):
                end_cycle = cycle

        cycle += 1

    span = end_cycle - first_cycle + 1
    return PathResult(updates=accepted, accept_cycles=span, updates_per_cycle=accepted / span,
                      retire_cycle=cycle - first_cycle, merges=merges, sram_updates=sram_updates,
                      hops=hops, links=links, busy=busy, window_full=window_full,
                      lane_stalls=lane_stalls)


@dataclass
class DrainResult:
    cycles: int
    passes: int
    records: int
    flits: int
    pass_cycles: list


def simulate_drain(updates, num_banks=8, drain_group=8, multiplier=7, limit=200000):
    """Fill the banks with one step, then walk them pass by pass."""
    model = fru_model.FruModel(num_banks, drain_group, multiplier)
    presence = set()
    for atom_id, force in updates:
        bank = model.banks[fru_model.hash_bank(atom_id, num_banks)]
        if bank.update(atom_id, force).kind == "new":
            presence.add(fru_model.home_node(atom_id))
    nodes = sorted(presence)
    groups = [nodes[start:start + drain_group] for start in range(0, len(nodes), drain_group)]

    cycle = 0
    records = 0
    flit_count = 0
    pass_cycles = []
    for group in groups:
        members = set(group)
        start = cycle
        address = [0] * num_banks
        hold = [0] * num_banks
        outputs = [deque() for _ in range(num_banks)]
        open_flits = {node: 0 for node in group}
        packer_out = deque()
        next_stage = cycle
        round_robin = 0
        flushing = None

        while True:
            if cycle - start > limit:
                raise RuntimeError("drain pass does not finish")

            # Write one flit into staging every other cycle
            if packer_out and cycle >= next_stage:
                packer_out.popleft()
                next_stage = cycle + STAGE_WRITE_CYCLES
                flit_count += 1

            # Close the open flits at the end of the pass
            walked = all(value >= fru_model.BANK_ENTRIES for value in address)
            idle = walked and not any(hold) and not any(outputs)
            if idle and flushing is None:
                flushing = deque(node for node in group if open_flits[node])
            if flushing is not None:
                if flushing and len(packer_out) < PACKER_OUT_DEPTH:
                    open_flits[flushing.popleft()] = 0
                    packer_out.append(True)
                if not flushing and not packer_out:
                    cycle += 1
                    break

            # Move one record over the drain bus into the packer
            for step in range(num_banks):
                bank = (round_robin + step) % num_banks
                if not outputs[bank]:
                    continue
                node = outputs[bank][0]
                if open_flits[node] == fru_model.SLOTS_PER_FLIT:
                    if len(packer_out) >= PACKER_OUT_DEPTH:
                        break
                    packer_out.append(True)
                    open_flits[node] = 0
                outputs[bank].popleft()
                open_flits[node] += 1
                records += 1
                round_robin = (bank + 1) % num_banks
                break

            # Walk each bank one entry a cycle, two for a record it clears
            for number, bank in enumerate(model.banks):
                if hold[number]:
                    hold[number] -= 1
                    continue
                entry = address[number]
                if entry >= fru_model.BANK_ENTRIES:
                    continue
                atom_id = bank.ids[entry]
                if atom_id != fru_model.EMPTY_ID and fru_model.home_node(atom_id) in members:
                    if len(outputs[number]) >= DRAIN_OUT_DEPTH:
                        continue
                    outputs[number].append(fru_model.home_node(atom_id))
                    bank.clear_entry(entry)
                    hold[number] = 1
                address[number] = entry + 1

            cycle += 1
        pass_cycles.append(cycle - start)
    return DrainResult(cycles=cycle, passes=len(groups), records=records, flits=flit_count,
                       pass_cycles=pass_cycles)


def format_row(config, result):
    return (f"| {config.num_banks} | {config.voq_depth} | {config.window_depth} | "
            f"{result.updates_per_cycle:.3f} | {result.accept_cycles} | "
            f"{100 * result.merges / result.updates:.1f} | {result.hops} | {result.links} | "
            f"{max(result.busy) / result.accept_cycles:.2f} |")


TABLE_HEADER = ("| banks | VOQ depth | window depth | updates per cycle | input cycles | merged % | "
                "chain hops | link writes | busiest port use |\n"
                "|---|---|---|---|---|---|---|---|---|")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sweep the update path and drain on the sustained workload.")
    parser.add_argument("--system", choices=sorted(workload.SYSTEMS), default="dhfr")
    parser.add_argument("--node", type=int, default=292)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--orders", type=int, default=0,
                        help="also rerun the chosen depths with this many other arrival orders")
    parser.add_argument("--voq", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--window", type=int, nargs="+", default=[4, 6, 8])
    parser.add_argument("--banks", type=int, nargs="+", default=[6, 8, 10])
    parser.add_argument("--multiplier", type=int, default=7)
    parser.add_argument("--merge-when-full", action="store_true")
    parser.add_argument("--merge-ports", type=int, default=1)
    parser.add_argument("--bus-cycles", type=int, default=BUS_CYCLES)
    parser.add_argument("--drain", action="store_true", help="also estimate the drain for groups of 4 and 8")
    args = parser.parse_args(argv)

    system = workload.SYSTEMS[args.system]
    updates, _ = workload.make_updates(system["atoms"], system["box"], system["cutoff"], args.node, args.seed)
    print(f"{args.system}: {len(updates)} updates, multiplier {args.multiplier}, "
          f"merge when full {args.merge_when_full}, merge ports {args.merge_ports}, bus cycles {args.bus_cycles}")
    print(TABLE_HEADER)
    for num_banks in args.banks:
        for voq_depth in args.voq:
            for window_depth in args.window:
                config = Config(voq_depth, window_depth, num_banks, args.multiplier, args.bus_cycles,
                                args.merge_ports, args.merge_when_full)
                result = simulate(updates, config)
                print(format_row(config, result), flush=True)

    if args.orders:
        print(f"other arrival orders, {args.orders} of them")
        for num_banks in args.banks:
            for voq_depth in args.voq:
                for window_depth in args.window:
                    config = Config(voq_depth, window_depth, num_banks, args.multiplier, args.bus_cycles,
                                    args.merge_ports, args.merge_when_full)
                    figures = []
                    for order in range(args.orders):
                        shuffled, _ = workload.make_updates(system["atoms"], system["box"], system["cutoff"],
                                                            args.node, args.seed, order_seed=1000 + order)
                        figures.append(simulate(shuffled, config).updates_per_cycle)
                    print(f"  banks {num_banks} VOQ {voq_depth} window {window_depth}: "
                          f"min {min(figures):.3f} mean {sum(figures) / len(figures):.3f} "
                          f"max {max(figures):.3f}", flush=True)

    if args.drain:
        for group in (4, 8):
            drain = simulate_drain(updates, 8, group, args.multiplier)
            print(f"drain group {group}: {drain.cycles} cycles, {drain.passes} passes "
                  f"{drain.pass_cycles}, {drain.records} records, {drain.flits} flits", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
