#!/usr/bin/env python3
# WCC transaction reference model
#
# Records, one a line, fields separated by blanks, decimal unless hex
#   # text                            comment, the first line names the generator
#   W cycle port addr buf be data     accepted write (addr, be, data hex)
#   F cycle buf                       accepted flush
#   K cycle channel mode              drain credit return, for the testbench only
#   E                                 end of stimulus
#   I channel line mask data          final image of one line (line, mask, data hex)
#   X channel line byte value         another legal final value of one byte (value hex)
#   S segment channel line buf mask data full fixed count
#   V write segment                   the segment that holds a write
#   A flush buf count                 acknowledge order, count of writes it waits for
#   R flush write                     write that must drain before that acknowledge
#   Z                                 end of file
#
# Field widths
#   addr 9, be 8, data 64 (W), line 7, mask 16, data 128 (I, S), value 2
#   byte i of data is bits 8i+7..8i, as on the ports
#
# Order of records
#   W, F and K sorted by cycle; in one cycle port 0, port 1, then the flush
#   writes, flushes and segments numbered from 0 in file order
#
# Credit modes
#   0 stop returning credits, 1 return each credit one cycle after its line

import argparse
import bisect
import random
import sys
from dataclasses import dataclass, field

LINE_BYTES = 64
HALF_BYTES = 32
FULL_MASK = (1 << LINE_BYTES) - 1


@dataclass
class Write:
    index: int
    cycle: int
    port: int
    addr: int
    buf: int
    be: int
    data: int

    @property
    def channel(self):
        return (self.addr >> 6) & 7

    @property
    def line(self):
        return self.addr >> 9

    @property
    def key(self):
        return (self.channel, self.line)

    @property
    def half(self):
        return (self.addr >> 5) & 1

    @property
    def mask(self):
        return self.be << (HALF_BYTES * self.half)

    def byte(self, position):
        return (self.data >> (8 * (position - HALF_BYTES * self.half))) & 0xFF


@dataclass
class Flush:
    index: int
    cycle: int
    buf: int


@dataclass
class Credit:
    cycle: int
    channel: int
    mode: int


@dataclass
class Trace:
    writes: list = field(default_factory=list)
    flushes: list = field(default_factory=list)
    credits: list = field(default_factory=list)

    def write(self, cycle, port, addr, buf, be, data):
        self.writes.append(Write(len(self.writes), cycle, port, addr & ~0x1F & ((1 << 35) - 1),
                                 buf, be & 0xFFFFFFFF, data & ((1 << 256) - 1)))

    def flush(self, cycle, buf):
        self.flushes.append(Flush(len(self.flushes), cycle, buf))

    def credit(self, cycle, channel, mode):
        self.credits.append(Credit(cycle, channel, mode))

    def sort(self):
        self.writes.sort(key=lambda w: (w.cycle, w.port))
        self.flushes.sort(key=lambda f: f.cycle)
        self.credits.sort(key=lambda c: c.cycle)
        for i, w in enumerate(self.writes):
            w.index = i
        for i, f in enumerate(self.flushes):
            f.index = i

    def validate(self):
        seen = set()
        for w in self.writes:
            if w.port not in (0, 1):
                raise ValueError(f"write {w.index}: port {w.port}")
            if not 0 <= w.buf < 16:
                raise ValueError(f"write {w.index}: buffer {w.buf}")
            if (w.cycle, w.port) in seen:
                raise ValueError(f"write {w.index}: two writes of port {w.port} in cycle {w.cycle}")
            seen.add((w.cycle, w.port))
        cycles = [f.cycle for f in self.flushes]
        if len(set(cycles)) != len(cycles):
            raise ValueError("two flushes in one cycle")
        for f in self.flushes:
            if not 0 <= f.buf < 16:
                raise ValueError(f"flush {f.index}: buffer {f.buf}")
        order = [(w.cycle, w.port) for w in self.writes]
        if order != sorted(order) or cycles != sorted(cycles):
            raise ValueError("records are not in cycle order")

    def stimulus_lines(self):
        events = []
        for w in self.writes:
            events.append((w.cycle, w.port, f"W {w.cycle} {w.port} {w.addr:09x} {w.buf} {w.be:08x} {w.data:064x}"))
        for f in self.flushes:
            events.append((f.cycle, 2, f"F {f.cycle} {f.buf}"))
        for c in self.credits:
            events.append((c.cycle, 3, f"K {c.cycle} {c.channel} {c.mode}"))
        events.sort(key=lambda e: (e[0], e[1]))
        return [e[2] for e in events] + ["E"]


@dataclass
class Segment:
    index: int
    key: tuple
    buf: int
    writes: list = field(default_factory=list)
    mask: int = 0
    data: dict = field(default_factory=dict)
    fixed: bool = True

    @property
    def full(self):
        return self.mask == FULL_MASK


@dataclass
class Result:
    image: dict
    alternatives: dict
    segments: list
    segment_of: dict
    acks: list


# order of two writes: a is applied before b
class Order:
    def __init__(self, trace):
        self.flush_cycles = sorted(f.cycle for f in trace.flushes)

    def flush_between(self, first_cycle, last_cycle):
        i = bisect.bisect_left(self.flush_cycles, first_cycle)
        return i < len(self.flush_cycles) and self.flush_cycles[i] < last_cycle

    def before(self, a, b):
        if a.port == b.port and a.cycle < b.cycle:
            return True
        return self.flush_between(a.cycle, b.cycle)


def flush_of_buffer_between(trace, buf, first_cycle, last_cycle):
    return any(f.buf == buf and first_cycle <= f.cycle < last_cycle for f in trace.flushes)


def evaluate(trace):
    trace.validate()
    order = Order(trace)
    by_line = {}
    for w in trace.writes:
        by_line.setdefault(w.key, []).append(w)

    # cut each line's writes into segments in the reference order
    segments = []
    segment_of = {}
    for key in sorted(by_line, key=lambda k: by_line[k][0].index):
        writes = by_line[key]
        fixed = all(order.before(a, b) for i, a in enumerate(writes) for b in writes[i + 1:])
        current = None
        for w in writes:
            if current is not None:
                last = current.writes[-1]
                if (w.buf != current.buf or current.full
                        or flush_of_buffer_between(trace, current.buf, last.cycle, w.cycle)):
                    current = None
            if current is None:
                current = Segment(len(segments), key, w.buf, fixed=fixed)
                segments.append(current)
            current.writes.append(w)
            current.mask |= w.mask
            for position in range(LINE_BYTES):
                if w.mask >> position & 1:
                    current.data[position] = w.byte(position)
            segment_of[w.index] = current.index

    # final image and the other legal values of each byte
    image = {}
    alternatives = {}
    for key, writes in by_line.items():
        mask = 0
        data = [0] * LINE_BYTES
        for position in range(LINE_BYTES):
            writers = [w for w in writes if w.mask >> position & 1]
            if not writers:
                continue
            mask |= 1 << position
            data[position] = writers[-1].byte(position)
            maximal = [w for w in writers if not any(order.before(w, u) for u in writers)]
            values = sorted({w.byte(position) for w in maximal} - {data[position]})
            if values:
                alternatives[(key, position)] = values
        image[key] = (mask, data)

    # acknowledge order and the writes each acknowledge waits for
    acks = []
    for f in trace.flushes:
        waits = [w.index for w in trace.writes if w.buf == f.buf and w.cycle <= f.cycle and w.be]
        acks.append((f.index, f.buf, waits))
    return Result(image, alternatives, segments, segment_of, acks)


def line_hex(data):
    return "".join(f"{data[i]:02x}" for i in reversed(range(LINE_BYTES)))


def result_lines(result):
    lines = []
    for key in sorted(result.image):
        mask, data = result.image[key]
        lines.append(f"I {key[0]} {key[1]:07x} {mask:016x} {line_hex(data)}")
    for (key, position), values in sorted(result.alternatives.items()):
        for value in values:
            lines.append(f"X {key[0]} {key[1]:07x} {position} {value:02x}")
    for s in result.segments:
        data = [s.data.get(i, 0) for i in range(LINE_BYTES)]
        lines.append(f"S {s.index} {s.key[0]} {s.key[1]:07x} {s.buf} {s.mask:016x} {line_hex(data)} "
                     f"{int(s.full)} {int(s.fixed)} {len(s.writes)}")
    for index in sorted(result.segment_of):
        lines.append(f"V {index} {result.segment_of[index]}")
    for flush, buf, waits in result.acks:
        lines.append(f"A {flush} {buf} {len(waits)}")
        for index in waits:
            lines.append(f"R {flush} {index}")
    return lines + ["Z"]


def case_text(title, generator, trace):
    trace.sort()
    result = evaluate(trace)
    head = [f"# generated by {generator} with model/wcc_model.py, do not edit: {title}"]
    return "\n".join(head + trace.stimulus_lines() + result_lines(result)) + "\n"


def parse(text):
    trace = Trace()
    expected = []
    stimulus = True
    for number, raw in enumerate(text.splitlines(), 1):
        fields = raw.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        try:
            if stimulus and kind == "W":
                cycle, port, addr, buf, be, data = fields[1:]
                trace.writes.append(Write(len(trace.writes), int(cycle), int(port), int(addr, 16),
                                          int(buf), int(be, 16), int(data, 16)))
            elif stimulus and kind == "F":
                cycle, buf = fields[1:]
                trace.flushes.append(Flush(len(trace.flushes), int(cycle), int(buf)))
            elif stimulus and kind == "K":
                cycle, channel, mode = fields[1:]
                trace.credits.append(Credit(int(cycle), int(channel), int(mode)))
            elif stimulus and kind == "E":
                stimulus = False
            elif not stimulus and kind in "IXSVARZ" and len(kind) == 1:
                expected.append(" ".join(fields))
            else:
                raise ValueError(f"unexpected record {kind}")
        except ValueError as error:
            raise ValueError(f"line {number}: {error}") from None
    return trace, expected


# Check an observed run against the trace. Drains are (cycle, channel, line,
# mask, data) with data a list of 64 bytes, acknowledges are (cycle, buf).
# With complete set, every flush must be acknowledged and every write that a
# flush of its buffer follows must have drained.
def check_run(trace, drains, acks, complete=True):
    errors = []
    order = Order(trace)
    by_line = {}
    for w in trace.writes:
        by_line.setdefault(w.key, []).append(w)
    ports = {key: [[w for w in writes if w.port == p] for p in (0, 1)] for key, writes in by_line.items()}
    states = {key: {(0, 0)} for key in by_line}

    def flushed_later(w):
        return any(f.buf == w.buf and f.cycle >= w.cycle for f in trace.flushes)

    def consumed(key, state, w):
        lists = ports[key]
        return lists[w.port].index(w) < state[w.port]

    def next_writes(key, state):
        lists = ports[key]
        heads = [lists[p][state[p]] if state[p] < len(lists[p]) else None for p in (0, 1)]
        choices = []
        for p in (0, 1):
            w = heads[p]
            other = heads[1 - p]
            if w is not None and not (other is not None and order.before(other, w)):
                choices.append(w)
        return choices

    def advance(state, w):
        new = list(state)
        new[w.port] += 1
        return tuple(new)

    # every way one drained line can consume the next writes of its line
    def explain(key, state, mask, data):
        found = set()
        stack = [(state, None, 0, {})]
        while stack:
            current, last, run_mask, run_data = stack.pop()
            for w in next_writes(key, current):
                if last is not None:
                    if (w.buf != last.buf or run_mask == FULL_MASK
                            or flush_of_buffer_between(trace, last.buf, last.cycle, w.cycle)):
                        continue
                new_mask = run_mask | w.mask
                if new_mask & ~mask:
                    continue
                new_data = dict(run_data)
                for position in range(LINE_BYTES):
                    if w.mask >> position & 1:
                        new_data[position] = w.byte(position)
                after = advance(current, w)
                if new_mask == mask and all(new_data[i] == data[i] for i in new_data):
                    found.add(after)
                stack.append((after, w, new_mask, new_data))
        return found

    # zero-mask lines carry no data, and any write without enables may be one
    def close_empty(key, group):
        result = set(group)
        stack = list(group)
        while stack:
            current = stack.pop()
            for w in next_writes(key, current):
                if w.be == 0:
                    after = advance(current, w)
                    if after not in result:
                        result.add(after)
                        stack.append(after)
        return result

    for key in states:
        states[key] = close_empty(key, states[key])

    events = [(c, 0, i) for i, (c, _) in enumerate(acks)] + [(d[0], 1, i) for i, d in enumerate(drains)]
    events.sort()
    ack_count = 0
    last_ack_cycle = None
    memory = {}
    for cycle, kind, i in events:
        if kind == 0:
            buf = acks[i][1]
            if ack_count >= len(trace.flushes):
                errors.append(f"cycle {cycle}: acknowledge with no flush waiting")
                continue
            flush = trace.flushes[ack_count]
            if buf != flush.buf:
                errors.append(f"cycle {cycle}: acknowledge of buffer {buf}, expected flush {flush.index} of buffer {flush.buf}")
            if last_ack_cycle == cycle:
                errors.append(f"cycle {cycle}: two acknowledges in one cycle")
            last_ack_cycle = cycle
            waits = [w for w in trace.writes if w.buf == flush.buf and w.cycle <= flush.cycle and w.be]
            for key in states:
                needed = [w for w in waits if w.key == key]
                if not needed:
                    continue
                kept = {s for s in states[key] if all(consumed(key, s, w) for w in needed)}
                if not kept:
                    names = ", ".join(str(w.index) for w in needed)
                    errors.append(f"cycle {cycle}: flush {flush.index} acknowledged before writes {names} drained")
                else:
                    states[key] = kept
            ack_count += 1
            continue
        _, channel, line, mask, data = drains[i]
        key = (channel, line)
        if mask == 0:
            continue
        if key not in states:
            errors.append(f"cycle {cycle}: drain of channel {channel} line {line:07x} that no write touched")
            continue
        found = set()
        for s in states[key]:
            found |= explain(key, s, mask, data)
        if not found:
            errors.append(f"cycle {cycle}: drain of channel {channel} line {line:07x} mask {mask:016x} "
                          "does not match the next writes of its line")
            continue
        states[key] = close_empty(key, found)
        line_memory = memory.setdefault(key, {})
        for position in range(LINE_BYTES):
            if mask >> position & 1:
                line_memory[position] = data[position]

    if complete:
        if ack_count < len(trace.flushes):
            errors.append(f"{len(trace.flushes) - ack_count} flushes never acknowledged")
        for key, writes in by_line.items():
            needed = [w for w in writes if w.be and flushed_later(w)]
            if needed and not any(all(consumed(key, s, w) for w in needed) for s in states[key]):
                errors.append(f"channel {key[0]} line {key[1]:07x}: writes left in the cache after their flush")
        result = evaluate(trace)
        for key, (mask, data) in result.image.items():
            if not all(flushed_later(w) for w in by_line[key] if w.be):
                continue
            line_memory = memory.get(key, {})
            for position in range(LINE_BYTES):
                if mask >> position & 1:
                    legal = [data[position]] + result.alternatives.get((key, position), [])
                    if line_memory.get(position) not in legal:
                        errors.append(f"channel {key[0]} line {key[1]:07x} byte {position}: "
                                      f"final value {line_memory.get(position)} not in {legal}")
    return errors


# One legal run: writes in the reference order with unordered writes of the
# two ports swapped at random, each open line evicted at random, full lines
# and flushed lines drained a few cycles later.
def legal_run(trace, seed, eviction=0.2):
    rng = random.Random(seed)
    drains = []
    acks = []
    open_lines = {}
    last_drain = {}
    events = [(w.cycle, 0, w) for w in trace.writes] + [(f.cycle, 1, f) for f in trace.flushes]
    events.sort(key=lambda e: (e[0], e[1], e[2].index))

    # reorder writes of the two ports that no rule orders
    order = Order(trace)
    for _ in range(len(events)):
        i = rng.randrange(len(events) - 1) if len(events) > 1 else 0
        if i + 1 < len(events) and events[i][1] == 0 and events[i + 1][1] == 0:
            a, b = events[i][2], events[i + 1][2]
            if not order.before(a, b) and not order.before(b, a):
                events[i], events[i + 1] = events[i + 1], events[i]

    def drain(key, entry, cycle):
        data = [entry["data"].get(i, 0) for i in range(LINE_BYTES)]
        cycle = max(cycle, last_drain.get(key, cycle - 1) + 1)
        last_drain[key] = cycle
        drains.append((cycle, key[0], key[1], entry["mask"], data))

    for cycle, kind, item in events:
        if kind == 1:
            done = cycle + 8
            for key in [k for k, e in open_lines.items() if e["buf"] == item.buf]:
                drain(key, open_lines.pop(key), done)
            done = max([done] + [d[0] for d in drains]) + 2
            acks.append((max(done, acks[-1][0] + 1 if acks else 0), item.buf))
            continue
        w = item
        entry = open_lines.get(w.key)
        if entry is not None and (entry["buf"] != w.buf or rng.random() < eviction):
            drain(w.key, open_lines.pop(w.key), cycle + 6)
            entry = None
        if entry is None:
            entry = {"buf": w.buf, "mask": 0, "data": {}}
            open_lines[w.key] = entry
        entry["mask"] |= w.mask
        for position in range(LINE_BYTES):
            if w.mask >> position & 1:
                entry["data"][position] = w.byte(position)
        if entry["mask"] == FULL_MASK:
            drain(w.key, open_lines.pop(w.key), cycle + 8)
    return drains, acks


# Faults that every checker run must reject: a changed byte, a lost line,
# two lines of one address swapped, and an acknowledge before its lines.
def broken_runs(trace, drains, acks):
    result = evaluate(trace)
    fixed = {s.key for s in result.segments if s.fixed}
    data_drains = [i for i, d in enumerate(drains) if d[3] and (d[1], d[2]) in fixed]
    if data_drains:
        i = data_drains[0]
        cycle, channel, line, mask, data = drains[i]
        position = (mask & -mask).bit_length() - 1
        changed = list(data)
        changed[position] ^= 0xFF
        yield "changed byte", drains[:i] + [(cycle, channel, line, mask, changed)] + drains[i + 1:], acks
        yield "lost line", drains[:i] + drains[i + 1:], acks
    pairs = [(i, j) for i in data_drains for j in data_drains
             if i < j and drains[i][1:3] == drains[j][1:3] and drains[i][3:] != drains[j][3:]]
    if pairs:
        i, j = pairs[0]
        swapped = list(drains)
        swapped[i] = (drains[i][0],) + drains[j][1:]
        swapped[j] = (drains[j][0],) + drains[i][1:]
        yield "swapped lines", swapped, acks
    waiting = [flush for flush, _, waits in result.acks if waits]
    if waiting and drains:
        flush = waiting[0]
        first = min(d[0] for d in drains)
        early = [(first - flush - 1 + n, buf) for n, (_, buf) in enumerate(acks[:flush + 1])] + acks[flush + 1:]
        yield "early acknowledge", drains, early


def self_check(paths, runs):
    failures = 0
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        name = path.rsplit("/", 1)[-1]
        first = text.splitlines()[0] if text else ""
        if not first.startswith("# generated by"):
            print(f"FAIL {name}: first line does not name its generator")
            failures += 1
            continue
        try:
            trace, expected = parse(text)
            computed = result_lines(evaluate(trace))
        except ValueError as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        if computed != expected:
            diff = next((i for i, (a, b) in enumerate(zip(computed, expected)) if a != b),
                        min(len(computed), len(expected)))
            print(f"FAIL {name}: expected results differ from the model at record {diff}")
            failures += 1
            continue
        problems = []
        for seed in range(runs):
            drains, acks = legal_run(trace, seed)
            errors = check_run(trace, drains, acks)
            if errors:
                problems.append(f"legal run {seed} rejected: {errors[0]}")
                break
        drains, acks = legal_run(trace, 0)
        faults = 0
        for fault, bad_drains, bad_acks in broken_runs(trace, drains, acks):
            faults += 1
            if not check_run(trace, bad_drains, bad_acks):
                problems.append(f"{fault} accepted")
        if problems:
            print(f"FAIL {name}: " + "; ".join(problems))
            failures += 1
        else:
            print(f"ok   {name}: {len(trace.writes)} writes, {len(trace.flushes)} flushes, "
                  f"{runs} legal runs accepted, {faults} broken runs rejected")
    print(f"{len(paths) - failures} passed, {failures} failed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="WCC transaction reference model")
    parser.add_argument("files", nargs="+", help="trace or case files")
    parser.add_argument("--self-check", action="store_true",
                        help="check case files against the model and the run checker")
    parser.add_argument("--runs", type=int, default=20, help="legal runs per case in the self-check")
    args = parser.parse_args()
    if args.self_check:
        return 0 if self_check(args.files, args.runs) else 1
    for path in args.files:
        with open(path) as handle:
            trace, _ = parse(handle.read())
        trace.sort()
        print("\n".join(result_lines(evaluate(trace))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
