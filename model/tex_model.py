#!/usr/bin/env python3
"""Reference model of the texture cache."""

import argparse
import json
import sys

SECTOR_BITS = 35
BANKS = 4
SETS = 16
WAYS = 4
SECTORS_PER_LINE = 4
TEXELS = 16
WORDS = 8
QUAD_TAGS = 16
REPLAY_ENTRIES = 16
STEPPINGS = ("A0", "A1")


def bank_of(sector):
    return (sector >> 2) & 0x3


def set_of(sector):
    return (sector >> 4) & 0xF


def tag_of(sector):
    return sector >> 8


def sector_in_line(sector):
    return sector & 0x3


def memory_index(sector, word):
    return ((sector << 3) | word) & 0xFFFFFFFF


def memory_hash(sector, word):
    return (((sector << 3) | word) * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF


MEMORY_FUNCTIONS = {"index": memory_index, "hash": memory_hash}


class Request:
    def __init__(self, quad, texel, sector, mask):
        self.quad = quad
        self.texel = texel
        self.sector = sector
        self.mask = mask
        self.bank = bank_of(sector)
        self.cycle = None
        self.outcome = None
        self.way = None

    def as_dict(self):
        return {
            "quad": self.quad,
            "tag": self.quad % QUAD_TAGS,
            "texel": self.texel,
            "sector": self.sector,
            "bank": self.bank,
            "mask": self.mask,
            "cycle": self.cycle,
            "outcome": self.outcome,
            "way": self.way,
        }


def check_quad(quad):
    if len(quad) != TEXELS:
        raise ValueError("a quad has %d texels, not %d" % (TEXELS, len(quad)))
    for sector, word in quad:
        if not 0 <= sector < (1 << SECTOR_BITS):
            raise ValueError("sector address 0x%x is wider than 35 bits" % sector)
        if not 0 <= word < WORDS:
            raise ValueError("word index %d is out of range" % word)


def coalesce(quad, index=0):
    # the first texel of each equal group is the request, in texel order
    check_quad(quad)
    requests = []
    owner = {}
    for texel, (sector, _) in enumerate(quad):
        if sector in owner:
            owner[sector].mask |= 1 << texel
        else:
            request = Request(index, texel, sector, 1 << texel)
            owner[sector] = request
            requests.append(request)
    return requests


def texel_words(quad, memory):
    return [memory(sector, word) for sector, word in quad]


def schedule(quad_requests, replay_entries=REPLAY_ENTRIES, arrival=None, full_cycles=None):
    # cycle 0 is the first cycle with quad 0 in the scheduler register.
    # credits are taken as always available, so the cycles hold only while no
    # credit, window or in-flight limit stops the scheduler.
    if not 8 <= replay_entries <= 24:
        raise ValueError("the replay queue holds 8 to 24 entries")
    count = len(quad_requests)
    if arrival is None:
        arrival = list(range(count))
    entry = [None] * count
    replay = []
    waiting = []
    current = None
    next_quad = 0
    cycle = 0
    while next_quad < count or current is not None or replay:
        if current is None and next_quad < count and arrival[next_quad] <= cycle:
            current = next_quad
            entry[current] = cycle
            waiting = list(quad_requests[current])
            next_quad += 1

        # issue, oldest replay entry of a bank first
        issued = []
        for bank in range(BANKS):
            queued = [request for request in replay if request.bank == bank]
            if queued:
                issued.append(queued[0])
                continue
            direct = [request for request in waiting if request.bank == bank]
            if direct:
                issued.append(direct[0])
        for request in issued:
            request.cycle = cycle
            if request in waiting:
                waiting.remove(request)

        # the rest into entries free at the start of the cycle
        free = replay_entries - len(replay)
        moved = waiting[:free]
        waiting = waiting[free:]
        replay = [request for request in replay if request not in issued]
        replay.extend(moved)
        # the entries written at the end of this cycle are held from the next
        if full_cycles is not None and len(replay) == replay_entries:
            full_cycles.append(cycle + 1)

        if current is not None and not waiting:
            current = None
        cycle += 1
    return entry


class Bank:
    # fills complete at the lookup and no way is ever pinned or pending, so a
    # victim can differ from the block's where the block must skip a way

    def __init__(self):
        self.tag = [[None] * WAYS for _ in range(SETS)]
        self.valid = [[[False] * SECTORS_PER_LINE for _ in range(WAYS)] for _ in range(SETS)]
        self.pointer = [0] * SETS

    def invalidate(self):
        for line_set in self.valid:
            for line in line_set:
                for sector in range(SECTORS_PER_LINE):
                    line[sector] = False

    def present(self, line_set, way):
        return any(self.valid[line_set][way])

    def lookup(self, sector):
        line_set = set_of(sector)
        tag = tag_of(sector)
        part = sector_in_line(sector)
        for way in range(WAYS):
            if self.present(line_set, way) and self.tag[line_set][way] == tag:
                if self.valid[line_set][way][part]:
                    return "hit", way
                self.valid[line_set][way][part] = True
                return "miss", way

        # an empty way first, else the way the set's pointer names
        empty = [way for way in range(WAYS) if not self.present(line_set, way)]
        victim = empty[0] if empty else self.pointer[line_set]
        self.pointer[line_set] = (victim + 1) % WAYS
        self.tag[line_set][victim] = tag
        self.valid[line_set][victim] = [False] * SECTORS_PER_LINE
        self.valid[line_set][victim][part] = True
        return "miss", victim


def run(sequence, memory=memory_hash, replay_entries=REPLAY_ENTRIES, stepping="A0"):
    # the word "invalidate" between quads clears every valid bit there
    quads = []
    clear_before = []
    pending_clear = False
    for item in sequence:
        if item == "invalidate":
            pending_clear = True
            continue
        quads.append([tuple(texel) for texel in item])
        clear_before.append(pending_clear)
        pending_clear = False

    if stepping not in STEPPINGS:
        raise ValueError("unknown stepping %s" % stepping)
    quad_requests = [coalesce(quad, index) for index, quad in enumerate(quads)]
    full_cycles = []
    entry = schedule(quad_requests, replay_entries, full_cycles=full_cycles)

    # each bank looks its requests up in issue order
    banks = [Bank() for _ in range(BANKS)]
    order = [[] for _ in range(BANKS)]
    for index, requests in enumerate(quad_requests):
        if clear_before[index]:
            for bank in banks:
                bank.invalidate()
        for request in sorted(requests, key=lambda r: (r.cycle, r.texel)):
            request.outcome, request.way = banks[request.bank].lookup(request.sector)
            order[request.bank].append(request)

    # A1 sets STATUS.REPLAY_FULL at the end of the first cycle in which the queue
    # is full, so the flag reads 1 from the next cycle, and nothing in a run clears it. The banks differ between
    # the steppings in timing alone, which this model does not keep.
    result = {"replay_entries": replay_entries, "stepping": stepping, "quads": [], "banks": []}
    result["replay_full_cycle"] = full_cycles[0] if full_cycles else None
    result["status_replay_full"] = int(stepping == "A1" and bool(full_cycles))
    result["status_replay_full_from"] = full_cycles[0] + 1 if stepping == "A1" and full_cycles else None
    for index, quad in enumerate(quads):
        requests = quad_requests[index]
        result["quads"].append({
            "index": index,
            "tag": index % QUAD_TAGS,
            "entry_cycle": entry[index],
            "last_issue_cycle": max(request.cycle for request in requests),
            "texels": texel_words(quad, memory),
            "unique_sectors": [request.sector for request in requests],
            "requests": [request.as_dict() for request in requests],
            "hits": sum(request.outcome == "hit" for request in requests),
            "misses": sum(request.outcome == "miss" for request in requests),
        })
    for bank in range(BANKS):
        result["banks"].append({
            "bank": bank,
            "requests": [(request.quad, request.texel, request.cycle) for request in order[bank]],
            "l2_requests": [request.sector for request in order[bank] if request.outcome == "miss"],
            "hits": sum(request.outcome == "hit" for request in order[bank]),
            "misses": sum(request.outcome == "miss" for request in order[bank]),
        })
    result["hits"] = sum(bank["hits"] for bank in result["banks"])
    result["misses"] = sum(bank["misses"] for bank in result["banks"])
    result["groups"] = len(quads)
    return result


def sector(tag, line_set, bank, part):
    return (tag << 8) | (line_set << 4) | (bank << 2) | part


def single(address, word=0):
    return [(address, word)] * TEXELS


def issue_cycles(result, index):
    return [(request["texel"], request["cycle"]) for request in result["quads"][index]["requests"]]


def selftest():
    failures = 0

    def expect(name, seen, wanted):
        nonlocal failures
        if seen == wanted:
            print("PASS %s" % name)
        else:
            failures += 1
            print("FAIL %s: got %r, expected %r" % (name, seen, wanted))

    # one sector per bank, four texels each
    lines = [sector(1, 0, bank, 0) for bank in range(BANKS)]
    peak = [(lines[texel // 4], texel % 4) for texel in range(TEXELS)]
    result = run([peak, peak], memory_index)
    expect("peak texel words", result["quads"][0]["texels"][:6],
           [0x800, 0x801, 0x802, 0x803, 0x820, 0x821])
    expect("peak unique sectors", result["quads"][0]["unique_sectors"], [0x100, 0x104, 0x108, 0x10C])
    expect("peak slot masks", [r["mask"] for r in result["quads"][0]["requests"]],
           [0x000F, 0x00F0, 0x0F00, 0xF000])
    expect("peak issue cycles", [issue_cycles(result, 0), issue_cycles(result, 1)],
           [[(0, 0), (4, 0), (8, 0), (12, 0)], [(0, 1), (4, 1), (8, 1), (12, 1)]])
    expect("peak hits and misses", (result["hits"], result["misses"]), (4, 4))

    # shared sectors in mixed texel order
    a, b, c = sector(2, 3, 1, 0), sector(2, 3, 1, 1), sector(7, 0, 2, 3)
    texels = [a, b, a, c, b, a, c, c, a, b, a, c, b, a, c, c]
    mixed = [(address, texel % 8) for texel, address in enumerate(texels)]
    result = run([mixed], memory_index)
    requests = result["quads"][0]["requests"]
    expect("merged requests", [(r["texel"], r["mask"]) for r in requests],
           [(0, 0x2525), (1, 0x1212), (3, 0xC8C8)])
    expect("merged texel words", result["quads"][0]["texels"][:4],
           [(a << 3) | 0, (b << 3) | 1, (a << 3) | 2, (c << 3) | 3])
    expect("same bank, next cycle", [(r["texel"], r["cycle"]) for r in requests],
           [(0, 0), (1, 1), (3, 0)])

    # sixteen sectors in bank 0, then one sector per bank
    crowded = [(sector(texel + 1, texel, 0, 0), 0) for texel in range(TEXELS)]
    spread = [(sector(40, 0, texel // 4, 0), 0) for texel in range(TEXELS)]
    result = run([crowded, spread], memory_index, replay_entries=8)
    expect("16 in one bank, 8 entries", issue_cycles(result, 0), [(t, t) for t in range(TEXELS)])
    expect("next quad, 8 entries", (result["quads"][1]["entry_cycle"], issue_cycles(result, 1)),
           (9, [(0, 16), (4, 9), (8, 9), (12, 9)]))
    expect("replay queue full, A0", (result["replay_full_cycle"], result["status_replay_full"]), (1, 0))
    result = run([crowded, spread], memory_index, replay_entries=8, stepping="A1")
    expect("replay queue full, A1", (result["status_replay_full"], result["status_replay_full_from"]), (1, 2))
    expect("same issues in both steppings", issue_cycles(result, 0), [(t, t) for t in range(TEXELS)])
    result = run([crowded, spread], memory_index, replay_entries=16, stepping="A1")
    expect("16 in one bank, 16 entries", issue_cycles(result, 0), [(t, t) for t in range(TEXELS)])
    expect("15 entries used of 16, A1", (result["replay_full_cycle"], result["status_replay_full"]), (None, 0))
    expect("next quad, 16 entries", (result["quads"][1]["entry_cycle"], issue_cycles(result, 1)),
           (1, [(0, 16), (4, 1), (8, 1), (12, 1)]))

    # four sectors in every bank at the smallest queue
    four = [(sector(texel + 1, 0, texel % 4, 0), 0) for texel in range(TEXELS)]
    result = run([four, spread], memory_index, replay_entries=8)
    expect("four per bank, 8 entries", [cycle for _, cycle in issue_cycles(result, 0)],
           [0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3])
    expect("after four per bank", (result["quads"][1]["entry_cycle"], issue_cycles(result, 1)),
           (3, [(0, 4), (4, 4), (8, 4), (12, 4)]))

    # a two-sector quad followed by single-sector quads in the same bank
    pair = [(sector(50, 1, 0, 0) if texel < 8 else sector(51, 1, 0, 0), 0) for texel in range(TEXELS)]
    result = run([pair] + [single(sector(60 + k, 2, 0, 0)) for k in range(3)], memory_index)
    expect("conflict then single-bank quads",
           [issue_cycles(result, k) for k in range(4)],
           [[(0, 0), (8, 1)], [(0, 2)], [(0, 3)], [(0, 4)]])

    # round-robin replacement in one set: E takes A's way although A was used last
    names = {"A": 1, "B": 2, "C": 3, "D": 4, "E": 5}
    trace = "ABCDAEBCABD"
    result = run([single(sector(names[n], 5, 3, 0)) for n in trace], memory_index)
    outcomes = [result["quads"][k]["requests"][0]["outcome"] for k in range(len(trace))]
    expect("replacement outcomes", outcomes,
           ["miss", "miss", "miss", "miss", "hit", "miss", "hit", "hit", "miss", "miss", "hit"])
    expect("replacement ways", [result["quads"][k]["requests"][0]["way"] for k in range(len(trace))],
           [0, 1, 2, 3, 0, 0, 1, 2, 1, 2, 3])
    expect("replacement counts", (result["hits"], result["misses"]), (4, 7))

    # sectors of one line, then invalidation
    line = [single(sector(9, 2, 1, part)) for part in (0, 1, 0, 1)]
    result = run(line, memory_index)
    expect("sectors of one line", [q["misses"] for q in result["quads"]], [1, 1, 0, 0])
    result = run([single(sector(9, 2, 1, 0)), "invalidate", single(sector(9, 2, 1, 0)),
                  single(sector(10, 2, 1, 0))], memory_index)
    expect("invalidation", [q["misses"] for q in result["quads"]], [1, 1, 1])
    expect("L2 requests after invalidation", result["banks"][1]["l2_requests"],
           [sector(9, 2, 1, 0), sector(9, 2, 1, 0), sector(10, 2, 1, 0)])

    print("%d failed" % failures if failures else "selftest passed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true", help="check the model on hand-worked cases")
    parser.add_argument("--run", metavar="FILE", help="JSON list of quads and \"invalidate\" marks")
    parser.add_argument("--replay-entries", type=int, default=REPLAY_ENTRIES)
    parser.add_argument("--memory", choices=sorted(MEMORY_FUNCTIONS), default="hash")
    parser.add_argument("--stepping", choices=STEPPINGS, default="A0")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    if arguments.run:
        with open(arguments.run) as handle:
            sequence = json.load(handle)
        result = run(sequence, MEMORY_FUNCTIONS[arguments.memory], arguments.replay_entries, arguments.stepping)
        json.dump(result, sys.stdout, indent=1)
        print()
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
