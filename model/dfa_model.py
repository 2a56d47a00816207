#!/usr/bin/env python3
"""Reference model of grapevine-dfa: the sequential scan that defines every result,
and the engine's view of the same packet."""

import argparse
import os
import random
import sys

STATES = 128
CLASSES = 32
CLUSTERS = 4
MAX_LENGTH = 4096
SEGMENT = 4

STATUS_SCANNED = 0
STATUS_ILLEGAL_LENGTH = 1
STATUS_SHORT_PACKET = 2

REPORT_FIRST = 0
REPORT_CONVERGED = 1
REPORT_NEW_FINAL = 2

# port timing, in clk cycles
STEP_CYCLES = 1
VERDICT_CYCLES = 6
RESCAN_OVERHEAD = 4
START_TO_FIRST_BYTE = 10
REPORT_TO_RELEASE = 4


class Tables:
    """Transition entries {accept, next[6:0]} at 32s + k, class map entries of 7 bits."""

    def __init__(self, trans=None, class_map=None):
        self.trans = list(trans) if trans else [0] * (STATES * CLASSES)
        self.class_map = list(class_map) if class_map else [0] * 256

    def klass(self, byte):
        return self.class_map[byte] & 0x1F

    def step(self, state, byte):
        entry = self.trans[32 * state + self.klass(byte)]
        return entry & 0x7F, (entry >> 7) & 1

    def transition_row(self, row):
        state, group = row >> 2, row & 3
        value = 0
        for entry in range(8):
            value |= self.trans[32 * state + 8 * group + entry] << (8 * entry)
        return value

    def class_row(self, row):
        value = 0
        for entry in range(4):
            value |= (self.class_map[4 * row + entry] & 0x7F) << (7 * entry)
        return value

    @classmethod
    def random(cls, rng, states=None, accept_percent=3, classes=CLASSES):
        used = states if states is not None else list(range(STATES))
        tables = cls()
        for byte in range(256):
            tables.class_map[byte] = (rng.randrange(4) << 5) | rng.randrange(classes)
        for state in used:
            for klass in range(CLASSES):
                accept = 1 if rng.randrange(100) < accept_percent else 0
                tables.trans[32 * state + klass] = (accept << 7) | rng.choice(used)
        return tables


def sequential_scan(tables, start, data):
    """The golden answer: (final state, match, first-match offset)."""
    state = start
    offset = None
    for index, byte in enumerate(data):
        state, accept = tables.step(state, byte)
        if accept and offset is None:
            offset = index
    return state, offset is not None, offset or 0


def chunk_length(length, lanes=4):
    total = CLUSTERS * lanes
    return 16 * -(-length // (16 * total))


def taking_lanes(length, lanes=4):
    return -(-length // chunk_length(length, lanes))


class Lane:
    """One lane's chunk, log and reports."""

    def __init__(self, tables, data):
        self.tables = tables
        self.data = data
        self.log = []
        self.start = None
        self.final = None

    def _walk(self, state):
        entries = []
        for base in range(0, len(self.data), SEGMENT):
            first = None
            for position, byte in enumerate(self.data[base:base + SEGMENT]):
                state, accept = self.tables.step(state, byte)
                if accept and first is None:
                    first = position
            entries.append((state, first))
        return entries

    @staticmethod
    def _first_accept(entries, begin=0):
        for segment in range(begin, len(entries)):
            if entries[segment][1] is not None:
                return SEGMENT * segment + entries[segment][1]
        return None

    def first_pass(self, state):
        self.start = state
        self.log = self._walk(state)
        self.final = self.log[-1][0]
        return REPORT_FIRST, self.final, self._first_accept(self.log), None

    def rescan(self, state):
        """Returns kind, final state, first accept and the merge segment."""
        rescan = self._walk(state)
        self.start = state
        for segment, (reached, _) in enumerate(rescan):
            if reached == self.log[segment][0]:
                accept = self._first_accept(rescan[:segment + 1])
                if accept is None:
                    accept = self._first_accept(self.log, segment + 1)
                self.log[:segment + 1] = rescan[:segment + 1]
                return REPORT_CONVERGED, self.final, accept, segment
        self.log = rescan
        self.final = rescan[-1][0]
        return REPORT_NEW_FINAL, self.final, self._first_accept(rescan), None

    def accept(self):
        return self._first_accept(self.log)


def engine_scan(tables, start, guess, data, lanes=4):
    """The engine's view of one scanned packet."""
    length = len(data)
    chunk = chunk_length(length, lanes)
    count = taking_lanes(length, lanes)
    lane_list = [Lane(tables, data[g * chunk:min((g + 1) * chunk, length)]) for g in range(count)]
    for g, lane in enumerate(lane_list):
        lane.first_pass(start if g == 0 else guess)
    first_finals = [lane.final for lane in lane_list]

    rounds = []
    while True:
        orders = [(g, lane_list[g - 1].final) for g in range(1, count)
                  if lane_list[g - 1].final != lane_list[g].start]
        if not orders:
            break
        reports = []
        for g, state in orders:
            kind, final, accept, segment = lane_list[g].rescan(state)
            reports.append({"lane": g, "from": state, "kind": kind, "final": final,
                            "segment": segment, "accept": accept})
        rounds.append(reports)

    final = lane_list[-1].final
    offset = None
    for g, lane in enumerate(lane_list):
        accept = lane.accept()
        if accept is not None:
            offset = g * chunk + accept
            break
    return {
        "chunk": chunk,
        "lanes": count,
        "ranges": [(g * chunk, g * chunk + len(lane.data)) for g, lane in enumerate(lane_list)],
        "first_finals": first_finals,
        "rounds": rounds,
        "final": final,
        "match": offset is not None,
        "offset": offset or 0,
    }


def result_word(final, match, offset, status, sequence, tag):
    return ((final & 0x7F) | (int(match) << 7) | ((offset & 0x1FFF) << 8)
            | ((status & 7) << 21) | ((sequence & 0xFF) << 24) | ((tag & 0xFFFFFFFF) << 32))


def descriptor(length, start, tag):
    return (length & 0x1FFF) | ((start & 0x7F) << 16) | ((tag & 0xFFFFFFFF) << 32)


def data_beats(data):
    beats = []
    for base in range(0, len(data), 16):
        word = 0
        for index, byte in enumerate(data[base:base + 16]):
            word |= byte << (8 * index)
        beats.append(word)
    return beats


def ingress(tables, guess, beats, lanes=4, after_reset=False):
    """Framing rules on a beat list [(first, data)]: results and the ERRORS count."""
    results = []
    errors = 0
    open_packet = None
    silent = after_reset

    # data beats after an illegal length belong to that packet and are not counted
    for first, word in beats:
        if first:
            silent = False
            if open_packet is not None:
                results.append((open_packet[0], False, 0, STATUS_SHORT_PACKET, open_packet[1]))
                open_packet = None
            length = word & 0x1FFF
            start = (word >> 16) & 0x7F
            tag = (word >> 32) & 0xFFFFFFFF
            if length == 0 or length > MAX_LENGTH:
                results.append((start, False, 0, STATUS_ILLEGAL_LENGTH, tag))
                silent = True
            else:
                open_packet = (start, tag, length, [])
            continue
        if open_packet is None:
            if not silent:
                errors += 1
            continue
        start, tag, length, received = open_packet
        received.extend((word >> (8 * index)) & 0xFF for index in range(16))
        if len(received) >= length:
            final, match, offset = _scan(tables, start, guess, bytes(received[:length]), lanes)
            results.append((final, match, offset, STATUS_SCANNED, tag))
            open_packet = None
    words = []
    for sequence, (final, match, offset, status, tag) in enumerate(results):
        if status:
            errors += 1
        words.append(result_word(final, match, offset, status, sequence, tag))
    return words, errors


def _scan(tables, start, guess, data, lanes):
    view = engine_scan(tables, start, guess, data, lanes)
    return view["final"], view["match"], view["offset"]


def packet_cycles(length, lanes=4, segment=3, rescan=True):
    """Lane-bound and ingress-bound cycles for back-to-back packets of one length."""
    chunk = chunk_length(length, lanes)
    lane = START_TO_FIRST_BYTE + STEP_CYCLES * chunk + VERDICT_CYCLES + REPORT_TO_RELEASE
    if rescan:
        lane += RESCAN_OVERHEAD + SEGMENT * (segment + 1)
    beats = 1 + -(-length // 16)
    return max(lane, beats), lane, beats


def selftest(count, seed):
    rng = random.Random(seed)
    failures = 0
    most_rounds = 0
    new_finals = 0
    lengths = [1, 2, 3, 4, 5, 15, 16, 17, 100, 255, 256, 257, 511, 512, 1536, 4095, 4096]
    for trial in range(count):
        lanes = rng.choice([3, 4, 5, 6]) if trial % 4 == 0 else 4
        state_count = rng.choice([2, 3, 5, 8, 16, 128])
        states = rng.sample(range(STATES), state_count)
        tables = Tables.random(rng, states, accept_percent=rng.choice([0, 1, 5, 20]),
                               classes=rng.choice([2, 4, 32]))
        length = lengths[trial % len(lengths)] if trial < 4 * len(lengths) else rng.randint(1, MAX_LENGTH)
        data = bytes(rng.randrange(256) for _ in range(length))
        start, guess = rng.choice(states), rng.choice(states)
        expected = sequential_scan(tables, start, data)
        view = engine_scan(tables, start, guess, data, lanes)
        most_rounds = max(most_rounds, len(view["rounds"]))
        new_finals += sum(r["kind"] == REPORT_NEW_FINAL for reports in view["rounds"] for r in reports)
        if (view["final"], view["match"], view["offset"]) != expected:
            failures += 1
            print(f"FAIL trial {trial} lanes {lanes} length {length}: "
                  f"engine {view['final']},{view['match']},{view['offset']} sequential {expected}")
    failures += _check_r4() + _check_r7() + _check_framing(rng)
    print(f"selftest: {count} random packets, up to {most_rounds} rounds, "
          f"{new_finals} rescans without convergence, {failures} failures")
    return failures


def ab_tables():
    """DFA for "ab": 0 idle, 1 seen a, 2 matched (accepting)."""
    tables = Tables()
    for byte in range(256):
        tables.class_map[byte] = {ord("a"): 1, ord("b"): 2}.get(byte, 0)
    for state in range(3):
        tables.trans[32 * state + 0] = 0
        tables.trans[32 * state + 1] = 1
        tables.trans[32 * state + 2] = 0x80 | 2 if state == 1 else 0
    return tables


def r7_packet():
    # lane 1 sees "bxxx" and starts from the guess 1, so its first pass logs a false accept
    return b"xxxxxxxxxxxxxxxx" + b"bxxxxxxxxxxxxxxx" + b"xxxxxxxxxxxxxxxa" + b"bxxxxxxxxxxxxxxx"


def _check_r7():
    tables = ab_tables()
    data = r7_packet()
    view = engine_scan(tables, 0, 1, data)
    expected = sequential_scan(tables, 0, data)
    converged = any(report["lane"] == 1 and report["kind"] == REPORT_CONVERGED and report["segment"] == 0
                    for report in view["rounds"][0])
    good = converged and (view["final"], view["match"], view["offset"]) == expected == (0, True, 48)
    if not good:
        print(f"FAIL R7: engine {view} sequential {expected}")
    return 0 if good else 1


def r4_tables():
    """Class 1 resynchronizes to state 0; "ab" as above in the other classes."""
    tables = ab_tables()
    tables.class_map[ord("z")] = 3
    for state in range(3):
        tables.trans[32 * state + 3] = 0
    return tables


def r4_packet():
    # L = 255: lane 15 carries 15 bytes and a match ends at byte 254
    data = bytearray(b"x" * 255)
    for g in range(16):
        data[16 * g] = ord("z")
    data[253] = ord("a")
    data[254] = ord("b")
    return bytes(data)


def _check_r4():
    tables = r4_tables()
    data = r4_packet()
    view = engine_scan(tables, 0, 1, data)
    expected = sequential_scan(tables, 0, data)
    lane15 = [report for report in view["rounds"][0] if report["lane"] == 15]
    good = (lane15 and lane15[0]["segment"] == 0
            and (view["final"], view["match"], view["offset"]) == expected == (2, True, 254))
    if not good:
        print(f"FAIL R4: engine {view} sequential {expected}")
    return 0 if good else 1


def _check_framing(rng):
    tables = Tables.random(rng, [0, 1, 2])
    data = bytes(rng.randrange(256) for _ in range(40))
    beats = [(1, descriptor(40, 1, 7))] + [(0, word) for word in data_beats(data)]
    beats += [(0, 5)]
    beats += [(1, descriptor(0, 2, 8)), (0, 1), (0, 2)]
    beats += [(1, descriptor(40, 0, 9)), (0, 1)]
    beats += [(1, descriptor(16, 0, 10)), (0, 3), (0, 4)]
    words, errors = ingress(tables, 0, beats)
    final, match, offset = sequential_scan(tables, 1, data)
    expected = [result_word(final, match, offset, 0, 0, 7),
                result_word(2, False, 0, STATUS_ILLEGAL_LENGTH, 1, 8),
                result_word(0, False, 0, STATUS_SHORT_PACKET, 2, 9)]
    expected.append(result_word(*sequential_scan(tables, 0, bytes([3] + [0] * 15)), 0, 3, 10))
    good = words == expected and errors == 4
    if not good:
        print(f"FAIL framing: {[hex(w) for w in words]} errors {errors}")
    return 0 if good else 1


def write_cases(folder):
    """Directed cases read by the testbench, one packet a line."""
    os.makedirs(folder, exist_ok=True)
    lines = ["// generated by model/dfa_model.py cases, do not edit",
             "// per case: length, start, guess, expected result word, then the data beats",
             "// a length of 0 ends the list"]
    cases = [(ab_tables(), r7_packet(), 0, 1), (r4_tables(), r4_packet(), 0, 1)]
    records = []
    for tables, data, start, guess in cases:
        final, match, offset = sequential_scan(tables, start, data)
        records.append([len(data), start, guess, result_word(final, match, offset, 0, 0, 0)]
                       + data_beats(data))
    path = os.path.join(folder, "directed.hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for record in records:
            handle.write(" ".join(f"{value:032x}" for value in record) + "\n")
        handle.write(f"{0:032x}\n")
    print(f"wrote {path}")


def main(argv):
    parser = argparse.ArgumentParser(prog="dfa_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    test = commands.add_parser("selftest")
    test.add_argument("--count", type=int, default=400)
    test.add_argument("--seed", type=int, default=1)
    packet = commands.add_parser("packet")
    packet.add_argument("length", type=int)
    packet.add_argument("--seed", type=int, default=1)
    packet.add_argument("--guess", type=int, default=0)
    packet.add_argument("--start", type=int, default=0)
    rate = commands.add_parser("throughput")
    rate.add_argument("--length", type=int, default=1536)
    rate.add_argument("--lanes", type=int, default=4)
    rate.add_argument("--segment", type=int, default=3)
    cases = commands.add_parser("cases")
    cases.add_argument("--out", default="tests/cases")
    args = parser.parse_args(argv)

    if args.command == "selftest":
        return 1 if selftest(args.count, args.seed) else 0

    if args.command == "packet":
        rng = random.Random(args.seed)
        states = rng.sample(range(STATES), 8)
        tables = Tables.random(rng, states)
        start, guess = states[args.start % 8], states[args.guess % 8]
        data = bytes(rng.randrange(256) for _ in range(args.length))
        view = engine_scan(tables, start, guess, data)
        print(f"C {view['chunk']}  n {view['lanes']}  start {start}  guess {guess}")
        print("first-pass finals", view["first_finals"])
        for number, reports in enumerate(view["rounds"], 1):
            text = ", ".join(f"lane {r['lane']} from {r['from']} "
                             f"{'converged at segment ' + str(r['segment']) if r['kind'] == 1 else 'new final ' + str(r['final'])}"
                             for r in reports)
            print(f"round {number}: {text}")
        print(f"result final {view['final']} match {int(view['match'])} offset {view['offset']}")
        print(f"sequential {sequential_scan(tables, start, data)}")
        return 0

    if args.command == "throughput":
        cycles, lane, beats = packet_cycles(args.length, args.lanes, args.segment)
        print(f"length {args.length}: lane {lane} cycles, ingress {beats} beats, "
              f"{cycles} cycles a packet, {args.length / cycles:.2f} bytes per cycle")
        return 0

    write_cases(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
