#!/usr/bin/env python3
# Warbler-RQN cycle model

import argparse
import os
import random
import statistics
import sys
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rqn_model import middle_switch  # noqa: E402

LINKS = 16
TILES = 8
GROUPS = 8
INGRESS_DEPTH = 6
ROB_CREDITS_MAX = 4
ROB_ENTRIES = 64
SEQ_MODULUS = 64
PLANNED_LATENCY = 7


class ModelError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ModelError(message)


def round_robin(requests, pointer):
    count = len(requests)
    for step in range(count):
        index = (pointer + step) % count
        if requests[index]:
            return index
    return None


class Flit:
    __slots__ = ("ident", "link", "addr", "group", "switch", "seq", "born")

    def __init__(self, ident, link, addr, switch, born):
        self.ident = ident
        self.link = link
        self.addr = addr
        self.group = (addr >> 6) & 0x7
        self.switch = switch
        self.seq = None
        self.born = born


class Network:
    def __init__(self, depth, seed=1, hash_seed=0, path_mask=0, mid_limit=None,
                 rob_limit=ROB_CREDITS_MAX, merge_depth=1):
        self.depth = depth
        self.mid_limit = min(max(mid_limit or depth, 1), depth)
        self.rob_limit = min(max(rob_limit, 1), ROB_CREDITS_MAX)
        self.merge_depth = merge_depth
        self.hash_seed = hash_seed
        self.path_mask = path_mask
        self.rng = random.Random(seed)
        self.cycle = 0
        self.next_ident = 0
        self.offer = [False] * LINKS
        self.ready = [True] * GROUPS
        self.delivered = []
        self.waits = Counter()

        # Link senders
        self.sender_credits = [INGRESS_DEPTH] * LINKS
        self.sender_credit_in = [0] * LINKS
        self.pin_flit = [None] * LINKS

        # Ingress
        self.ingress = [deque() for _ in range(LINKS)]
        self.link_credit_out = [0] * LINKS
        self.next_seq = [[0] * GROUPS for _ in range(LINKS)]
        self.rob_outstanding = [[0] * GROUPS for _ in range(LINKS)]
        self.rob_credit_in = [[0] * GROUPS for _ in range(LINKS)]

        # Stage 1, indexed [tile][output]
        self.xo = [[None] * TILES for _ in range(TILES)]
        self.mid_outstanding = [[0] * TILES for _ in range(TILES)]
        self.mid_credit_in = [[0] * TILES for _ in range(TILES)]
        self.stage1_pointer = [[0] * TILES for _ in range(TILES)]

        # Middle switch, indexed [tile][input] and [tile][group]
        self.mid_fifo = [[deque() for _ in range(TILES)] for _ in range(TILES)]
        self.mid_credit_out = [[0] * TILES for _ in range(TILES)]
        self.mo = [[None] * GROUPS for _ in range(TILES)]
        self.merge_credits = [[merge_depth] * GROUPS for _ in range(TILES)]
        self.merge_credit_in = [[0] * GROUPS for _ in range(TILES)]
        self.alloc_pointer = [[0] * GROUPS for _ in range(TILES)]

        # Vault groups, indexed [group][merge input] and [group][link]
        self.merge_in = [[deque() for _ in range(TILES)] for _ in range(GROUPS)]
        self.merge_credit_out = [[0] * TILES for _ in range(GROUPS)]
        self.merge_pointer = [0] * GROUPS
        self.expected = [[0] * LINKS for _ in range(GROUPS)]
        self.rob_valid = [[False] * ROB_ENTRIES for _ in range(GROUPS)]
        self.rob_data = [[None] * ROB_ENTRIES for _ in range(GROUPS)]
        self.release_pointer = [0] * GROUPS
        self.release_out = [[0] * LINKS for _ in range(GROUPS)]
        self.bypass_clear = [None] * GROUPS
        self.read_data = [None] * GROUPS
        self.release_register = [None] * GROUPS
        self.out_register = [None] * GROUPS
        self.rob_peak = [0] * GROUPS

    # Traffic

    def new_flit(self, link, addr=None):
        if addr is None:
            addr = self.rng.getrandbits(36)
        switch = middle_switch(addr, self.hash_seed, self.path_mask)
        flit = Flit(self.next_ident, link, addr, switch, self.cycle + 1)
        self.next_ident += 1
        return flit

    def inject_now(self, link, addr):
        require(self.pin_flit[link] is None, f"link {link} pins busy")
        require(self.sender_credits[link] > 0, f"link {link} has no credit")
        flit = self.new_flit(link, addr)
        flit.born = self.cycle
        self.sender_credits[link] -= 1
        self.pin_flit[link] = flit
        return flit

    # One clock cycle

    def step(self):
        mid_limit = self.mid_limit
        rob_limit = self.rob_limit

        # Decide the link sender launches
        launch = [None] * LINKS
        for link in range(LINKS):
            available = self.sender_credits[link] + self.sender_credit_in[link]
            if self.offer[link] and available > 0:
                launch[link] = self.new_flit(link)

        # Request first-stage outputs from the ingress heads
        stage1_request = [None] * LINKS
        for link in range(LINKS):
            fifo = self.ingress[link]
            if not fifo:
                continue
            head = fifo[0]
            tile = link // 2
            output = (head.switch - tile) % TILES
            rob_free = (self.rob_outstanding[link][head.group]
                        - self.rob_credit_in[link][head.group]) < rob_limit
            mid_free = (self.mid_outstanding[tile][output]
                        - self.mid_credit_in[tile][output]) < mid_limit
            if not rob_free:
                self.waits["no reorder credit"] += 1
            elif not mid_free:
                self.waits["no middle-switch credit"] += 1
            else:
                stage1_request[link] = output

        # Arbitrate stage 1 between the two links of a tile
        stage1_grant = [False] * LINKS
        for tile in range(TILES):
            first, second = 2 * tile, 2 * tile + 1
            for output in range(TILES):
                wants = [stage1_request[first] == output, stage1_request[second] == output]
                if not any(wants):
                    continue
                port = round_robin(wants, self.stage1_pointer[tile][output])
                stage1_grant[2 * tile + port] = True
                if wants[1 - port]:
                    self.waits["lost stage-1 round robin"] += 1
                self.stage1_pointer[tile][output] = 1 - port
        self.waits["head sent"] += sum(stage1_grant)

        # Allocate the middle-switch outputs
        mid_grant = [[None] * GROUPS for _ in range(TILES)]
        for tile in range(TILES):
            heads = [fifo[0].group if fifo else None for fifo in self.mid_fifo[tile]]
            for group in range(GROUPS):
                wants = [head == group for head in heads]
                if not any(wants):
                    continue
                credits = self.merge_credits[tile][group] + self.merge_credit_in[tile][group]
                if credits == 0:
                    self.waits["mid head: no merge credit"] += sum(wants)
                    continue
                port = round_robin(wants, self.alloc_pointer[tile][group])
                mid_grant[tile][group] = port
                self.alloc_pointer[tile][group] = (port + 1) % TILES
                self.waits["mid head: lost allocation"] += sum(wants) - 1

        # Merge and release decisions
        merged = [None] * GROUPS
        decisions = [None] * GROUPS
        for group in range(GROUPS):
            inputs = self.merge_in[group]
            port = round_robin([bool(fifo) for fifo in inputs], self.merge_pointer[group])
            if port is not None:
                self.merge_pointer[group] = (port + 1) % TILES
                merged[group] = (port, inputs[port][0])
            decisions[group] = self.release_decision(group, merged[group])

        # Commit the vault groups
        release_sent = [row[:] for row in self.release_out]
        for group in range(GROUPS):
            self.release_out[group] = self.commit_release(group, merged[group], decisions[group])

        # Commit the merge input registers
        merge_credit_sent = [row[:] for row in self.merge_credit_out]
        for group in range(GROUPS):
            pulses = [0] * TILES
            if merged[group] is not None:
                port = merged[group][0]
                self.merge_in[group][port].popleft()
                pulses[port] = 1
            self.merge_credit_out[group] = pulses
            for tile in range(TILES):
                flit = self.mo[tile][group]
                if flit is not None:
                    require(len(self.merge_in[group][tile]) < self.merge_depth,
                            f"group {group} merge input {tile} overflow")
                    self.merge_in[group][tile].append(flit)

        # Commit the middle switches
        mid_credit_sent = [row[:] for row in self.mid_credit_out]
        for tile in range(TILES):
            for group in range(GROUPS):
                port = mid_grant[tile][group]
                credits = (self.merge_credits[tile][group] + self.merge_credit_in[tile][group]
                           - (port is not None))
                require(0 <= credits <= self.merge_depth,
                        f"tile {tile} merge credit {group} out of range: {credits}")
                self.merge_credits[tile][group] = credits
                self.merge_credit_in[tile][group] = merge_credit_sent[group][tile]
                self.mo[tile][group] = None
                if port is not None:
                    self.mo[tile][group] = self.mid_fifo[tile][port].popleft()
            for port in range(TILES):
                self.mid_credit_out[tile][port] = int(port in mid_grant[tile])
            for port in range(TILES):
                source = (tile - port) % TILES
                flit = self.xo[source][port]
                if flit is not None:
                    require(len(self.mid_fifo[tile][port]) < self.depth,
                            f"tile {tile} middle FIFO {port} overflow")
                    self.mid_fifo[tile][port].append(flit)

        # Commit stage 1 and the ingress
        link_credit_sent = self.link_credit_out[:]
        for tile in range(TILES):
            sent_outputs = [0] * TILES
            new_xo = [None] * TILES
            for port in range(2):
                link = 2 * tile + port
                if not stage1_grant[link]:
                    continue
                flit = self.ingress[link].popleft()
                flit.seq = self.next_seq[link][flit.group]
                self.next_seq[link][flit.group] = (flit.seq + 1) % SEQ_MODULUS
                self.rob_outstanding[link][flit.group] += 1
                output = stage1_request[link]
                sent_outputs[output] = 1
                new_xo[output] = flit
            for output in range(TILES):
                outstanding = (self.mid_outstanding[tile][output] + sent_outputs[output]
                               - self.mid_credit_in[tile][output])
                require(0 <= outstanding <= self.mid_limit,
                        f"tile {tile} middle-switch credit {output} out of range: {outstanding}")
                self.mid_outstanding[tile][output] = outstanding
                self.mid_credit_in[tile][output] = mid_credit_sent[(tile + output) % TILES][output]
            self.xo[tile] = new_xo

        for link in range(LINKS):
            for group in range(GROUPS):
                outstanding = self.rob_outstanding[link][group] - self.rob_credit_in[link][group]
                require(0 <= outstanding <= self.rob_limit,
                        f"link {link} reorder credit {group} out of range: {outstanding}")
                self.rob_outstanding[link][group] = outstanding
                self.rob_credit_in[link][group] = release_sent[group][link]
            self.link_credit_out[link] = int(stage1_grant[link])
            flit = self.pin_flit[link]
            if flit is not None:
                require(len(self.ingress[link]) < INGRESS_DEPTH, f"link {link} ingress overflow")
                self.ingress[link].append(flit)

        # Commit the link senders
        for link in range(LINKS):
            credits = self.sender_credits[link] + self.sender_credit_in[link] - (launch[link] is not None)
            require(0 <= credits <= INGRESS_DEPTH, f"link {link} sender credits out of range: {credits}")
            self.sender_credits[link] = credits
            self.sender_credit_in[link] = link_credit_sent[link]
            self.pin_flit[link] = launch[link]

        self.cycle += 1

    # A ready stored entry goes first, by round robin over the links, and
    # its read starts from registered state whether or not it is released.
    # The merged flit is bypassed only when no entry is ready.
    def release_decision(self, group, merged):
        expected = self.expected[group]
        valid = self.rob_valid[group]
        out_full = self.out_register[group] is not None
        held = self.release_register[group] is not None
        landing = self.read_data[group] is not None
        ready = self.ready[group]
        require(not (held and landing), f"group {group} release register full while read data land")

        stored_ready = [valid[4 * link + expected[link] % 4] for link in range(LINKS)]
        read_link = round_robin(stored_ready, self.release_pointer[group])
        arriving = merged[1] if merged else None
        candidate = arriving is not None and arriving.seq % 4 == expected[arriving.link] % 4
        if candidate:
            require(arriving.seq == expected[arriving.link],
                    f"group {group} link {arriving.link}: sequence {arriving.seq} passes as next")
            require(not stored_ready[arriving.link],
                    f"group {group} link {arriving.link}: bypass and stored entry compete")

        release_ready = not (out_full and (held or landing)) or ready
        bypass_ready = not (out_full and (held or landing)) or (ready and not landing)
        release_stored = read_link is not None and release_ready
        release_bypass = candidate and read_link is None and bypass_ready
        if read_link is not None and not release_stored:
            self.waits["release: output path full"] += 1
        elif candidate and read_link is None and not bypass_ready:
            self.waits["release: bypass held back"] += 1
        return read_link, release_stored, release_bypass

    def commit_release(self, group, merged, decision):
        read_link, release_stored, release_bypass = decision
        expected = self.expected[group]
        valid = self.rob_valid[group]
        ready = self.ready[group]

        # Move the output register and the release register
        out_flit = self.out_register[group]
        held = self.release_register[group]
        landing = self.read_data[group]
        out_free = out_flit is None or ready
        if out_flit is not None and ready:
            self.delivered.append((self.cycle, group, out_flit))
        if out_free:
            self.out_register[group] = held if held is not None else landing
            self.release_register[group] = None
        elif landing is not None:
            self.release_register[group] = landing
        self.read_data[group] = None

        # Read the picked entry, released or not
        if read_link is not None and merged is not None:
            entry = 4 * read_link + expected[read_link] % 4
            require(4 * merged[1].link + merged[1].seq % 4 != entry,
                    f"group {group} entry {entry} read in the cycle it is written")

        # Release a stored flit or the bypass flit
        release_pulse = [0] * LINKS
        clear = self.bypass_clear[group]
        self.bypass_clear[group] = None
        if release_stored:
            entry = 4 * read_link + expected[read_link] % 4
            flit = self.rob_data[group][entry]
            require(flit is not None and flit.link == read_link and flit.seq == expected[read_link],
                    f"group {group} entry {entry} holds another flit than link {read_link} expects")
            valid[entry] = False
            self.rob_data[group][entry] = None
            self.read_data[group] = flit
            self.release_pointer[group] = (read_link + 1) % LINKS
            expected[read_link] = (expected[read_link] + 1) % SEQ_MODULUS
            release_pulse[read_link] = 1
        if release_bypass:
            flit = merged[1]
            require(self.release_register[group] is None, f"group {group} release register overwritten")
            self.release_register[group] = flit
            expected[flit.link] = (expected[flit.link] + 1) % SEQ_MODULUS
            release_pulse[flit.link] = 1

        # Write every merged flit, and clear a bypassed one a cycle later
        if clear is not None:
            valid[clear] = False
            self.rob_data[group][clear] = None
        if merged is not None:
            flit = merged[1]
            entry = 4 * flit.link + flit.seq % 4
            require(entry != clear, f"group {group} entry {entry} claimed before its late clear")
            require(not valid[entry], f"group {group} entry {entry} claimed twice")
            valid[entry] = True
            self.rob_data[group][entry] = flit
            if release_bypass:
                self.bypass_clear[group] = entry
        stored = sum(valid) - (self.bypass_clear[group] is not None)
        self.rob_peak[group] = max(self.rob_peak[group], stored)
        return release_pulse

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def idle(self):
        busy = any(self.ingress) or any(self.pin_flit)
        busy = busy or any(f is not None for row in self.xo for f in row)
        busy = busy or any(fifo for row in self.mid_fifo for fifo in row)
        busy = busy or any(f is not None for row in self.mo for f in row)
        busy = busy or any(fifo for row in self.merge_in for fifo in row)
        busy = busy or any(any(row) for row in self.rob_valid)
        busy = busy or any(s is not None for s in self.read_data)
        busy = busy or any(s is not None for s in self.release_register)
        busy = busy or any(s is not None for s in self.out_register)
        return not busy


# Measurements

def zero_load_latency(depth, seed=1, merge_depth=1):
    rng = random.Random(seed)
    latencies = {}
    for link in range(LINKS):
        for group in range(GROUPS):
            network = Network(depth, seed, merge_depth=merge_depth)
            addr = (rng.getrandbits(36) & ~(0x7 << 6)) | (group << 6)
            flit = network.inject_now(link, addr)
            for _ in range(50):
                network.step()
                if network.delivered:
                    break
            require(len(network.delivered) == 1, f"link {link} group {group}: flit not delivered")
            cycle, out_group, out_flit = network.delivered[0]
            require(out_flit is flit and out_group == group,
                    f"link {link} group {group}: wrong flit or group delivered")
            latencies[(link, group)] = cycle - flit.born
    return latencies


def full_load(depth, seed, warmup, cycles, **options):
    network = Network(depth, seed, **options)
    network.offer = [True] * LINKS
    network.run(warmup)
    start = len(network.delivered)
    network.waits.clear()
    network.run(cycles)
    window = network.delivered[start:]
    latency = statistics.mean(cycle - flit.born for cycle, _, flit in window)
    return len(window) / cycles, latency, network.waits, max(network.rob_peak)


def check_order(network, injected):
    count = {}
    last = {}
    for _, group, flit in network.delivered:
        require(flit.group == group, f"flit {flit.ident} left at group {group}, not {flit.group}")
        key = (flit.link, group)
        seq = count.get(key, 0)
        require(flit.seq == seq % SEQ_MODULUS,
                f"link {key[0]} group {group}: sequence {flit.seq}, expected {seq % SEQ_MODULUS}")
        require(flit.ident > last.get(key, -1), f"link {key[0]} group {group}: order broken")
        count[key] = seq + 1
        last[key] = flit.ident
    delivered = [flit.ident for _, _, flit in network.delivered]
    require(len(delivered) == len(set(delivered)), "a flit was delivered twice")
    require(len(delivered) == injected, f"{injected} injected, {len(delivered)} delivered")


def drain(network, limit=5000):
    network.offer = [False] * LINKS
    for _ in range(limit):
        if network.idle():
            return
        network.step()
    raise ModelError("network did not drain")


# Self-test

def self_test(merge_depth):
    print(f"self-test: merge input depth {merge_depth}")
    print("self-test: zero-load latency on every link and vault group")
    for depth in (2, 3, 4):
        latencies = zero_load_latency(depth, merge_depth=merge_depth)
        wrong = {key: value for key, value in latencies.items() if value != PLANNED_LATENCY}
        require(not wrong, f"depth {depth}: latency other than {PLANNED_LATENCY}: {wrong}")
    print(f"  128 paths at depths 2 to 4 take {PLANNED_LATENCY} cycles")

    cases = [
        ("full load, depth 2", dict(depth=2)),
        ("full load, depth 4", dict(depth=4)),
        ("one middle switch, reorder limit 1", dict(depth=3, path_mask=0x10, rob_limit=1)),
        ("middle-switch limit 1, seeded hash", dict(depth=3, mid_limit=1, hash_seed=0x5A5A1234)),
        ("random output stalls", dict(depth=3, stall=0.5)),
        ("output 5 held off", dict(depth=3, stall_group=5)),
    ]
    for name, options in cases:
        stall = options.pop("stall", 0.0)
        stall_group = options.pop("stall_group", None)
        depth = options.pop("depth")
        print(f"self-test: {name}")
        network = Network(depth, seed=7, merge_depth=merge_depth, **options)
        rng = random.Random(11)
        network.offer = [True] * LINKS
        for cycle in range(3000):
            network.ready = [rng.random() >= stall for _ in range(GROUPS)]
            if stall_group is not None:
                network.ready[stall_group] = cycle >= 2000
            network.step()
        network.ready = [True] * GROUPS
        drain(network)
        check_order(network, network.next_ident)
        print(f"  {len(network.delivered)} flits delivered in order, "
              f"reorder buffer peak {max(network.rob_peak)}")
    print("SELF-TEST PASS")


# Throughput table

def main():
    parser = argparse.ArgumentParser(description="Cycle model of the request network")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--depths", default="2,3,4")
    parser.add_argument("--seeds", default="1,2,3,4,5")
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--cycles", type=int, default=10000)
    parser.add_argument("--rob-limit", type=int, default=ROB_CREDITS_MAX)
    parser.add_argument("--merge-depth", type=int, default=2)
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            self_test(arguments.merge_depth)
            return 0

        depths = [int(value) for value in arguments.depths.split(",")]
        seeds = [int(value) for value in arguments.seeds.split(",")]
        print(f"full load, {arguments.warmup} cycles warm-up, {arguments.cycles} measured, "
              f"seeds {seeds}, reorder limit {arguments.rob_limit}, "
              f"merge input depth {arguments.merge_depth}")
        print("depth  mean    min     max     zero-load  loaded latency  rob peak")
        for depth in depths:
            zero_load = max(zero_load_latency(depth, merge_depth=arguments.merge_depth).values())
            rates, latencies, peaks = [], [], []
            waits = Counter()
            for seed in seeds:
                rate, latency, seed_waits, peak = full_load(
                    depth, seed, arguments.warmup, arguments.cycles,
                    rob_limit=arguments.rob_limit, merge_depth=arguments.merge_depth)
                print(f"  depth {depth} seed {seed}: {rate:.3f} requests per cycle", flush=True)
                rates.append(rate)
                latencies.append(latency)
                peaks.append(peak)
                waits.update(seed_waits)
            print(f"{depth:<6} {statistics.mean(rates):.3f}  {min(rates):.3f}  {max(rates):.3f}"
                  f"   {zero_load:<10} {statistics.mean(latencies):<15.1f} {max(peaks)}")
            heads = sum(waits[key] for key in ("head sent", "no reorder credit",
                                               "no middle-switch credit", "lost stage-1 round robin"))
            for key, value in waits.most_common():
                base = heads if not key.startswith(("mid head", "release")) else None
                share = f"{100.0 * value / heads:5.1f}% of ingress head-cycles" if base else ""
                print(f"       {key:<30} {value / (len(seeds) * arguments.cycles):8.3f} per cycle  {share}")
    except ModelError as error:
        print(f"MODEL ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
