#!/usr/bin/env python3
# Warbler-RQN reference model

import argparse
import sys

LINKS = 16
GROUPS = 8
SWITCHES = 8
SEQ_MODULUS = 64

FLIT_MASK = (1 << 96) - 1
STAMP_MASK = ((1 << 10) - 1) << 10


# Flit fields

def address(flit):
    return (flit >> 24) & ((1 << 36) - 1)


def vault_group(flit):
    return (flit >> 30) & 0x7


def source_link(flit):
    return (flit >> 16) & 0xF


def sequence(flit):
    return (flit >> 10) & 0x3F


def stamp(flit, link, seq):
    flit &= ~STAMP_MASK & FLIT_MASK
    return flit | (link << 16) | ((seq % SEQ_MODULUS) << 10)


def unstamped(flit):
    return flit & ~STAMP_MASK & FLIT_MASK


def make_flit(addr, command=0, tag=0, byte_enables=0, data=0):
    flit = (data & 0xFFFFFFFF) << 64
    flit |= (byte_enables & 0xF) << 60
    flit |= (addr & ((1 << 36) - 1)) << 24
    flit |= (command & 0xF) << 20
    flit |= tag & 0x3FF
    return flit


# Hash and path mask steering

def hash_index(addr, seed):
    key = ((addr >> 9) & ((1 << 27) - 1)) ^ (seed & 0xFFFFFFFF)
    index = 0
    for group in range(10):
        index ^= (key >> (3 * group)) & 0x7
    return index ^ ((key >> 30) & 0x3)


def steer(index, path_mask):
    mask = 0xFF if (path_mask & 0xFF) == 0 else path_mask & 0xFF
    for step in range(SWITCHES):
        switch = (index + step) % SWITCHES
        if (mask >> switch) & 1:
            return switch
    raise AssertionError("empty path mask")


def middle_switch(addr, seed, path_mask):
    return steer(hash_index(addr, seed), path_mask)


def first_stage_output(tile, switch):
    return (switch - tile) % SWITCHES


# Ingress stamping

class Stamper:
    def __init__(self):
        self.reset()

    def reset(self):
        self.next_seq = [[0] * GROUPS for _ in range(LINKS)]

    def stamp(self, link, flit):
        group = vault_group(flit)
        seq = self.next_seq[link][group]
        self.next_seq[link][group] = (seq + 1) % SEQ_MODULUS
        return stamp(flit, link, seq)


# Trace log checker

class CheckFailure(Exception):
    pass


def parse_line(number, line):
    words = line.split()
    if not words or words[0] != "TRACE":
        return None
    if len(words) < 3:
        raise CheckFailure(f"line {number}: short TRACE line")
    kind = words[1]
    try:
        cycle = int(words[2])
        if kind in ("IN", "OUT"):
            if len(words) != 5 or len(words[4]) != 24:
                raise CheckFailure(f"line {number}: bad {kind} line")
            return kind, cycle, int(words[3]), int(words[4], 16)
        if kind == "CFG":
            if len(words) != 7:
                raise CheckFailure(f"line {number}: bad CFG line")
            return kind, cycle, int(words[3], 16), int(words[4], 16), int(words[5]), int(words[6])
        if kind == "RESET":
            if len(words) != 4:
                raise CheckFailure(f"line {number}: bad RESET line")
            return kind, cycle, words[3]
    except ValueError as error:
        raise CheckFailure(f"line {number}: {error}") from None
    raise CheckFailure(f"line {number}: unknown TRACE kind {kind}")


def check_log(lines, out=sys.stdout):
    stamper = Stamper()
    pending = {}
    epoch = 0
    counts = {"in": 0, "out": 0, "lost": 0, "cfg": 0, "reset": 0}
    last_cycle = -1

    for number, line in enumerate(lines, 1):
        record = parse_line(number, line)
        if record is None:
            continue
        kind, cycle = record[0], record[1]
        if cycle < last_cycle:
            raise CheckFailure(f"line {number}: cycle {cycle} goes back from {last_cycle}")
        last_cycle = cycle

        if kind == "CFG":
            counts["cfg"] += 1
            continue

        if kind == "RESET":
            if record[2] != "core":
                continue
            lost = sum(len(queue) for queue in pending.values())
            counts["lost"] += lost
            counts["reset"] += 1
            print(f"core reset at cycle {cycle}: {lost} flits in flight dropped", file=out)
            pending = {}
            stamper.reset()
            epoch += 1
            continue

        link_or_group, flit = record[2], record[3]
        if kind == "IN":
            if not 0 <= link_or_group < LINKS:
                raise CheckFailure(f"line {number}: link {link_or_group} out of range")
            expected = stamper.stamp(link_or_group, flit)
            key = (link_or_group, vault_group(flit))
            pending.setdefault(key, []).append((expected, cycle, number))
            counts["in"] += 1
            continue

        group = link_or_group
        if not 0 <= group < GROUPS:
            raise CheckFailure(f"line {number}: vault group {group} out of range")
        if vault_group(flit) != group:
            raise CheckFailure(f"line {number}: flit {flit:024x} for vault group "
                               f"{vault_group(flit)} left at {group}")
        key = (source_link(flit), group)
        queue = pending.get(key)
        if not queue:
            raise CheckFailure(f"line {number}: flit {flit:024x} from link {key[0]} "
                               "was never accepted or is delivered twice")
        expected, in_cycle, in_line = queue[0]
        if flit != expected:
            if any(entry[0] == flit for entry in queue[1:]):
                raise CheckFailure(f"line {number}: link {key[0]} group {group} out of order, "
                                   f"got sequence {sequence(flit)} before {sequence(expected)}")
            raise CheckFailure(f"line {number}: flit {flit:024x} differs from {expected:024x} "
                               f"accepted at line {in_line}")
        if cycle <= in_cycle:
            raise CheckFailure(f"line {number}: delivered at cycle {cycle}, not after {in_cycle}")
        queue.pop(0)
        counts["out"] += 1
        if counts["out"] % 10000 == 0:
            print(f"checked {counts['out']} deliveries", file=out)

    missing = sum(len(queue) for queue in pending.values())
    if missing:
        key = next(key for key, queue in pending.items() if queue)
        raise CheckFailure(f"{missing} accepted flits never delivered, first from link "
                           f"{key[0]} to group {key[1]} at line {pending[key][0][2]}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check a bench trace against the reference model")
    parser.add_argument("log", help="bench log with TRACE lines")
    arguments = parser.parse_args()

    print(f"reading {arguments.log}")
    try:
        with open(arguments.log) as handle:
            counts = check_log(handle)
    except (OSError, CheckFailure) as error:
        print(f"MODEL FAIL {error}")
        return 1
    print(f"{counts['in']} accepted, {counts['out']} delivered, {counts['lost']} lost across "
          f"{counts['reset']} core resets, {counts['cfg']} configuration writes")
    if counts["in"] == 0:
        print("MODEL FAIL no accepted flits in the log")
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
