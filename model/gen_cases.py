#!/usr/bin/env python3
# WCC directed case generator

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from wcc_model import Trace, case_text  # noqa: E402

GENERATOR = "model/gen_cases.py"
ALL = 0xFFFFFFFF


def address(channel, set_index, tag, half):
    return (tag << 15) | (set_index << 9) | (channel << 6) | (half << 5)


class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.trace = Trace()
        self.buffers = []
        self.last = 0

    # Give every write its own bytes, so that a drained byte names its write.
    def write(self, cycle, port, channel, set_index, tag, half, buf, be=ALL):
        number = len(self.trace.writes) + 1
        data = 0
        for i in range(32):
            data |= (((number * 13) + i * 29) & 0xFF) << (8 * i)
        self.trace.write(cycle, port, address(channel, set_index, tag, half), buf, be, data)
        self.note(cycle, buf)

    def flush(self, cycle, buf):
        self.trace.flush(cycle, buf)
        self.note(cycle, buf)

    def credit(self, cycle, channel, mode):
        self.trace.credit(cycle, channel, mode)
        self.last = max(self.last, cycle)

    def note(self, cycle, buf):
        if buf not in self.buffers:
            self.buffers.append(buf)
        self.last = max(self.last, cycle)

    # flush every buffer once the case is over, so that every line drains
    def close(self, gap=20):
        cycle = self.last + gap
        for buf in self.buffers:
            self.trace.flush(cycle, buf)
            cycle += 1

    def text(self):
        return case_text(self.title, GENERATOR, self.trace)


# Use up the four drain credits of a channel with full lines while the
# controller returns none.
def spend_credits(case, channel, port=0, start=0):
    case.credit(0, channel, 0)
    cycle = start
    for set_index in range(40, 44):
        case.write(cycle, port, channel, set_index, 0x7F, 0, 15)
        case.write(cycle + 1, port, channel, set_index, 0x7F, 1, 15)
        cycle += 2
    return cycle


def design_review_cases():
    cases = []

    # R1: an evicting miss one or two slots after a write to the victim
    for gap in (1, 2):
        case = Case(f"r1_evict_after_write_gap{gap}",
                    f"R1, miss evicts line A {gap} slot(s) after a write to bytes 32 to 47 of A")
        case.write(0, 0, 1, 3, 0x0A, 0, 1)
        case.write(1, 0, 1, 3, 0x0B, 0, 1)
        case.write(10, 0, 1, 3, 0x0A, 1, 1, be=0x0000FFFF)
        case.write(10 + gap, 0, 1, 3, 0x0C, 0, 1, be=0x000000FF)
        case.close()
        cases.append(case)

    case = Case("r1_evict_after_both_ways",
                "R1, both ways written in the two cycles before two evicting misses")
    case.write(0, 0, 1, 3, 0x0A, 0, 1)
    case.write(1, 0, 1, 3, 0x0B, 1, 2)
    case.write(10, 0, 1, 3, 0x0A, 1, 1, be=0x0000FFFF)
    case.write(11, 0, 1, 3, 0x0B, 0, 2, be=0xFFFF0000)
    case.write(12, 0, 1, 3, 0x0C, 0, 1, be=0x0000000F)
    case.write(13, 0, 1, 3, 0x0D, 1, 2, be=0xF0000000)
    case.close()
    cases.append(case)

    # R2: fill, fill and rewrite of one line in consecutive cycles
    case = Case("r2_fill_fill_rewrite", "R2, line drains once full, the rewrite starts a second line")
    case.write(0, 0, 2, 9, 0x21, 0, 4)
    case.write(1, 0, 2, 9, 0x21, 1, 4)
    case.write(2, 0, 2, 9, 0x21, 0, 4, be=0x000000FF)
    case.write(3, 0, 2, 9, 0x21, 1, 4, be=0xFF000000)
    case.close()
    cases.append(case)

    # R3: a flush followed by a write of its buffer to the same line
    for gap in range(0, 5):
        title = ("R3, write in the flush's own cycle is older and drains before the acknowledge"
                 if gap == 0 else f"R3, write to the flushed line {gap} slot(s) after the flush")
        case = Case(f"r3_flush_then_write_gap{gap}", title)
        case.write(0, 0, 3, 17, 0x31, 0, 1)
        case.flush(5, 1)
        case.write(5 + gap, 0, 3, 17, 0x31, 1, 1)
        case.write(6 + gap, 0, 3, 17, 0x31, 0, 1, be=0x0000FF00)
        case.close()
        cases.append(case)

    # R4: a victim of the flushed buffer waits for a drain credit
    case = Case("r4_flush_victim_without_credit",
                "R4, evicted line of buffer 3 waits without credits, its flush waits for it")
    cycle = spend_credits(case, 2)
    case.write(cycle + 10, 0, 2, 5, 0x41, 0, 3)
    case.write(cycle + 11, 0, 2, 5, 0x42, 0, 7)
    case.write(cycle + 12, 0, 2, 5, 0x43, 1, 9)
    case.flush(cycle + 13, 3)
    case.credit(cycle + 60, 2, 1)
    case.close()
    cases.append(case)

    case = Case("r4_two_flushes_one_buffer", "R4, two flushes of one buffer back to back get two acknowledges")
    case.write(0, 0, 4, 8, 0x51, 0, 1)
    case.write(0, 1, 5, 8, 0x51, 1, 1)
    case.flush(1, 1)
    case.flush(2, 1)
    case.close()
    cases.append(case)

    case = Case("r4_empty_flush_behind_busy",
                "R4, flush of an empty buffer behind a flush with lines is acknowledged second")
    for channel in range(8):
        case.write(channel, 0, channel, 12, 0x52, channel & 1, 1)
    case.flush(8, 1)
    case.flush(9, 2)
    case.close()
    cases.append(case)

    # R5: a buffer boundary inside a line, in the lower and the upper half
    case = Case("r5_boundary_lower_half", "R5, buffer 2 ends and buffer 5 begins at byte 16 of a line")
    case.write(0, 0, 6, 20, 0x61, 0, 2, be=0x0000FFFF)
    case.write(1, 0, 6, 20, 0x61, 0, 5, be=0xFFFF0000)
    case.write(2, 0, 6, 20, 0x61, 1, 5)
    case.write(3, 0, 6, 20, 0x62, 0, 5)
    case.close()
    cases.append(case)

    case = Case("r5_boundary_upper_half", "R5, buffer 2 ends and buffer 5 begins at byte 48 of a line")
    case.write(0, 0, 7, 21, 0x71, 0, 2)
    case.write(1, 0, 7, 21, 0x71, 1, 2, be=0x0000FFFF)
    case.write(2, 0, 7, 21, 0x71, 1, 5, be=0xFFFF0000)
    case.write(3, 0, 7, 21, 0x72, 0, 5)
    case.close()
    cases.append(case)

    case = Case("r5_boundary_at_half", "R5, buffer 2 ends and buffer 5 begins at byte 32 of a line")
    case.write(0, 0, 7, 22, 0x73, 0, 2)
    case.write(1, 0, 7, 22, 0x73, 1, 5)
    case.write(2, 0, 7, 22, 0x74, 0, 5)
    case.close()
    cases.append(case)
    return cases


def second_review_cases():
    cases = []

    # youngest of S4 and S5 selected, never ORed
    case = Case("rev2_case1_select_youngest_mask",
                "second review case 1, a line of another buffer is evicted and its way reused at once")
    case.write(0, 0, 0, 30, 0x81, 0, 0)
    case.write(1, 0, 0, 30, 0x81, 1, 1)
    case.write(2, 0, 0, 30, 0x81, 1, 1, be=0x00FF00FF)
    case.close()
    cases.append(case)

    # markers and writes share the input buffer and its credits
    case = Case("rev2_case3_markers_in_input_buffer",
                "second review case 3, flushes between two ports writing one slice every cycle")
    for cycle in range(16):
        case.write(cycle, 0, 1, cycle, 0x91, cycle & 1, 1 + (cycle % 3))
        case.write(cycle, 1, 1, 32 + cycle, 0x92, cycle & 1, 1 + ((cycle + 1) % 3))
        if cycle % 3 == 2:
            case.flush(cycle, 1 + (cycle // 3) % 3)
    case.close()
    cases.append(case)

    # the acknowledge comes after the last line of the flush has been sent
    case = Case("rev2_case4_done_after_last_line",
                "second review case 4, flush of lines held without credits, acknowledged after the last line")
    cycle = spend_credits(case, 4)
    case.write(cycle + 5, 0, 4, 6, 0xA1, 0, 6)
    case.write(cycle + 6, 0, 4, 7, 0xA2, 1, 6)
    case.write(cycle + 7, 1, 5, 6, 0xA3, 0, 6)
    case.flush(cycle + 8, 6)
    case.credit(cycle + 40, 4, 1)
    case.close()
    cases.append(case)

    # Flush reads must not wait forever behind writes. The acknowledge must
    # come while the writes still go on.
    case = Case("rev2_case5_flush_under_continuous_writes",
                "second review case 5, flushed lines of slice 3 drain while it takes a write every cycle")
    for set_index in range(3):
        case.write(set_index, 0, 3, set_index, 0xB1, 0, 4)
    case.flush(10, 4)
    for cycle in range(5, 69):
        case.write(cycle, 1, 3, 8 + (cycle // 2) % 48, 0xB2 + cycle // 96, cycle & 1, 8)
    case.close()
    cases.append(case)

    # both ways pending: the write leaves on its own
    case = Case("write_through_both_ways_pending",
                "full line and flushed line pending without credits, two writes to the set pass through")
    cycle = spend_credits(case, 6)
    case.write(cycle + 5, 0, 6, 2, 0xC1, 0, 1)
    case.write(cycle + 6, 0, 6, 2, 0xC1, 1, 1)
    case.write(cycle + 7, 0, 6, 2, 0xC2, 0, 2)
    case.flush(cycle + 8, 2)
    case.write(cycle + 20, 0, 6, 2, 0xC3, 0, 3)
    case.write(cycle + 21, 0, 6, 2, 0xC1, 1, 3, be=0x0000FFFF)
    case.credit(cycle + 50, 6, 1)
    case.close()
    cases.append(case)

    # cross-port order is free, except across a flush
    case = Case("cross_port_order", "both ports write one byte, with and without a flush in between")
    case.write(0, 0, 5, 40, 0xD1, 0, 1, be=0x0000000F)
    case.write(0, 1, 5, 40, 0xD1, 0, 1, be=0x000000FF)
    case.write(1, 1, 5, 40, 0xD1, 0, 1, be=0x00000003)
    case.flush(1, 7)
    case.write(2, 0, 5, 40, 0xD1, 0, 1, be=0x00000001)
    case.write(3, 1, 5, 41, 0xD1, 1, 1, be=0x0000FF00)
    case.write(4, 0, 5, 41, 0xD1, 1, 1, be=0x0000F000)
    case.write(20, 0, 5, 42, 0xD1, 0, 7, be=0)
    case.close()
    cases.append(case)
    return cases


# Counterexamples of the slice pipeline model, one write or marker a cycle on
# port 0 to one set of slice 2. Tags 0 and 1 of the model are 0x11 and 0x22,
# buffers 0 and 1 are 3 and 9, and a model write fills its half.
PIPELINE_COUNTEREXAMPLES = [
    ("no_full_forward", "without the full forward to S2",
     [("W", 0, 1, 1), ("W", 1, 1, 0), ("W", 0, 0, 1), ("W", 0, 0, 0)]),
    ("no_s4_bypass", "without the S4 mask bypass",
     [("W", 0, 1, 1), ("W", 0, 1, 0)]),
    ("or_s4_s5", "with the S4 and S5 masks ORed",
     [("W", 0, 1, 1), ("M", 1), ("W", 0, 0, 1), ("W", 1, 1, 1), ("W", 0, 0, 1)]),
    ("no_tag_bypass", "without the same-set tag bypass from S3",
     [("W", 0, 1, 1), ("W", 1, 1, 1), ("W", 0, 1, 1)]),
    ("alloc_keeps_mask", "with a new line merging the stored mask",
     [("M", 1), ("W", 0, 0, 1)]),
    ("victim_mask_from_macro", "with the victim mask taken from the mask macro alone",
     [("W", 0, 1, 1), ("W", 0, 1, 0)]),
    ("done_before_line_sent", "with the flush done before its last line is sent",
     [("W", 0, 1, 1), ("W", 0, 0, 0), ("M", 0)]),
    ("marker_marks_late", "with the flush marker marking its lines at S3",
     [("W", 1, 1, 1), ("W", 1, 1, 1), ("M", 1), ("W", 1, 1, 1)]),
]

# Counterexamples of the message model, one accepted write or flush a cycle.
# Lines A and B are tags 0x31 and 0x32 of set 7 in slice 1, buffers 0 and 1
# are 3 and 9.
MESSAGE_COUNTEREXAMPLES = [
    ("marker_marks_nothing", "with a flush marker that marks no line",
     [("W", 0, 0, 1, 1), ("W", 1, 1, 0, 1), ("F", 1), ("W", 1, 0, 1, 1)]),
    ("done_to_newest_flush", "with a flush done credited to the newest flush",
     [("W", 0, 0, 1, 1), ("W", 1, 0, 0, 1), ("W", 1, 1, 1, 0), ("F", 1), ("F", 1)]),
    ("grant_ignores_flush", "with writes granted past an older flush",
     [("W", 0, 0, 1, 1), ("W", 1, 1, 0, 1), ("F", 0), ("W", 1, 1, 0, 1)]),
    ("other_buffer_hit_waits", "with a write waiting on the line of another buffer",
     [("W", 1, 0, 1, 1), ("W", 0, 0, 0, 0), ("W", 1, 0, 1, 0), ("F", 1), ("F", 1)]),
]

BUFFERS = (3, 9)


def counterexample_cases():
    cases = []
    for name, change, steps in PIPELINE_COUNTEREXAMPLES:
        case = Case(f"cex_pipeline_{name}", f"counterexample of the pipeline model {change}")
        for cycle, step in enumerate(steps):
            if step[0] == "W":
                _, tag, half, buf = step
                case.write(cycle, 0, 2, 5, (0x11, 0x22)[tag], half, BUFFERS[buf])
            else:
                case.flush(cycle, BUFFERS[step[1]])
        case.close()
        cases.append(case)
    for name, change, steps in MESSAGE_COUNTEREXAMPLES:
        case = Case(f"cex_messages_{name}", f"counterexample of the message model {change}")
        for cycle, step in enumerate(steps):
            if step[0] == "W":
                _, port, line, buf, half = step
                case.write(cycle, port, 1, 7, (0x31, 0x32)[line], half, BUFFERS[buf])
            else:
                case.flush(cycle, BUFFERS[step[1]])
        case.close()
        cases.append(case)
    return cases


def main():
    parser = argparse.ArgumentParser(description="write the directed cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    cases = design_review_cases() + second_review_cases() + counterexample_cases()
    for case in cases:
        path = os.path.join(args.out, case.name + ".txt")
        with open(path, "w") as handle:
            handle.write(case.text())
        print(f"wrote {os.path.relpath(path)}: {len(case.trace.writes)} writes, {len(case.trace.flushes)} flushes")
    print(f"{len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
