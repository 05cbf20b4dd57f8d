#!/usr/bin/env python3
"""Usage: explain_eco_ports.py RUN_FOLDER [--capture-busy]"""

import re
import sys

# A difference is explained by one of the two changes of release 1.3, or
# not at all:
# - STATUS bit 19 (saturated) in the data of a served STATUS read on
#   ring_out_data, every other bit of the word equal;
# - a START that the reference accepts with no capture stored and the
#   patched RTL refuses. The reference then runs and the patched RTL does
#   not, so the first difference is peak_ready, which the reference lowers
#   at the edge that accepts the START. The bench reacts to what it sees
#   from then on, and every later difference of the run follows from it.
# With --capture-busy, for the RTL of release 1.5, also:
# - STATUS bit 0 (capturing) set in a served read in which the reference
#   shows neither capturing nor captured, every other bit of the word equal.
PEAK_READY_EDGES = 2
STATUS_ADDRESS = 0x20
SATURATED_BIT = 19
CAPTURING_BIT = 0
CAPTURED_BIT = 2
START_CODE = "010"


class Trace:
    def __init__(self, path):
        self.path = path
        self.file = open(path)
        self.header = None
        self.settled = None
        self.ended = False
        self.unparsed = None
        self.early = []
        self.skipped = {"core": 0, "ring": 0}

    def next_line(self):
        for line in self.file:
            line = line.rstrip("\n")
            if line.startswith("# clock "):
                self.header = line[2:].split()
            elif line.startswith("# settled "):
                self.settled = line[len("# settled at "):]
            elif line.startswith("# end "):
                self.ended = True
            elif re.match(r"^# (core|ring) ", line):
                fields = line[2:].split()
                self.skipped[fields[0]] += 1
                self.early.append(fields)
            elif re.match(r"^(core|ring) ", line):
                return line.split()
            else:
                self.unparsed = line
                return None
        return None


def read_starts(path):
    starts = []
    ended = False
    with open(path) as file:
        for line in file:
            fields = line.split()
            if line.startswith("# end "):
                ended = True
            elif fields and fields[0] == "start" and len(fields) == 8:
                starts.append({"edge": int(fields[1]), "time": float(fields[2]), "code": fields[3],
                               "running": fields[4], "capturing": fields[5], "captured": fields[6],
                               "accepted": fields[7]})
            elif not line.startswith("#"):
                raise ValueError(f"{path}: line not read: {line.strip()}")
    return starts, ended


def status_read(reference, new, bit):
    """Both ring words as numbers when they differ only in one STATUS bit of a
    served read, set in the new word, else None."""
    try:
        a = int(reference, 16)
        b = int(new, 16)
    except ValueError:
        return None
    node = (b >> 44) & 0xF
    served = (b >> 41) & 1
    write = (b >> 40) & 1
    address = (b >> 32) & 0xFF
    if (a ^ b) == (1 << bit) and (b >> bit) & 1 == 1 and node == 1 and served == 1 and write == 0 \
            and address == STATUS_ADDRESS:
        return a, b
    return None


def saturated_read(reference, new):
    return status_read(reference, new, SATURATED_BIT) is not None


def capture_busy_read(reference, new):
    """True when the new read shows capturing where the reference shows
    neither capturing nor captured."""
    words = status_read(reference, new, CAPTURING_BIT)
    return words is not None and (words[0] >> CAPTURED_BIT) & 1 == 0


def bench_verdict(path):
    first_fail = None
    last = None
    with open(path, errors="replace") as file:
        for line in file:
            if line.startswith("BENCH FAIL") and first_fail is None:
                first_fail = line.strip()
            if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                last = line.strip()
    return last, first_fail


def main():
    arguments = sys.argv[1:]
    capture_busy = "--capture-busy" in arguments
    if capture_busy:
        arguments.remove("--capture-busy")
    if len(arguments) != 1:
        print("usage: explain_eco_ports.py RUN_FOLDER [--capture-busy]")
        return 2
    folder = arguments[0]
    reference = Trace(f"{folder}/reference.trace")
    new = Trace(f"{folder}/new.trace")
    faults = []

    # START DECISIONS
    decisions = {}
    for side in ("reference", "new"):
        try:
            starts, ended = read_starts(f"{folder}/{side}.trace.starts")
        except (OSError, ValueError) as error:
            faults.append(f"{side} START decisions not read: {error}")
            starts, ended = [], True
        if not ended:
            faults.append(f"{side} START decisions have no end mark (the run stopped early)")
        for start in starts:
            decisions.setdefault(start["edge"], {})[side] = start
    pending = sorted(decisions.items())

    # COMPARE
    compared = {"core": 0, "ring": 0}
    counts = {"saturated": {"core": 0, "ring": 0}, "start": {"core": 0, "ring": 0}, "busy": {"core": 0, "ring": 0}}
    first_saturated = None
    saturated_reads = 0
    first_busy = None
    busy_reads = 0
    refusal = None            # edge, time of the refused START
    refusal_first = None      # first difference after it
    refusal_ports = set()
    unexplained = 0
    first_unexplained = {}
    steps = None
    listing = open(f"{folder}/differences.txt", "w")
    a = b = None
    while True:
        a = reference.next_line()
        b = new.next_line()
        if a is None or b is None:
            break
        if a[:3] != b[:3]:
            steps = f"{a[0]} edge {a[1]} at {a[2]} ns in the reference, {b[0]} edge {b[1]} at {b[2]} ns in the new RTL"
            break
        clock, edge, time = a[0], int(a[1]), float(a[2])
        compared[clock] += 1

        # Decisions of earlier edges act from this line on.
        while pending and decisions_time(pending[0][1]) < time:
            start_edge, sides = pending.pop(0)
            # Once the runs part, their decisions need not match.
            if refusal is not None or unexplained > 0:
                continue
            one = sides.get("reference")
            other = sides.get("new")
            if one is None or other is None or [one[k] for k in ("code", "running", "capturing", "captured")] != \
                    [other[k] for k in ("code", "running", "capturing", "captured")]:
                faults.append(f"the sequencers decide a START at core_clk edge {start_edge} from different states: "
                              f"{one} in the reference, {other} in the new RTL")
                continue
            if one["accepted"] == other["accepted"]:
                continue
            if one["accepted"] == "1" and one["code"] == START_CODE and one["running"] == "0" \
                    and one["capturing"] == "0" and one["captured"] == "0":
                refusal = (start_edge, one["time"])
            else:
                faults.append(f"START at core_clk edge {start_edge} accepted {one['accepted']} in the reference and "
                              f"{other['accepted']} in the new RTL with captured {one['captured']}, running "
                              f"{one['running']}, capturing {one['capturing']}, code {one['code']}")

        if a == b:
            continue
        names = reference.header
        differing = [names[i] for i in range(3, len(a)) if a[i] != b[i]]
        ring_index = names.index("ring_out_data")
        if differing == ["ring_out_data"] and refusal_first is None and saturated_read(a[ring_index], b[ring_index]):
            counts["saturated"][clock] += 1
            # A word is valid for one ring_clk edge, and stays on the port after it.
            if clock == "ring" and b[names.index("ring_out_valid")] == "1":
                saturated_reads += 1
            if first_saturated is None:
                first_saturated = f"{clock}_clk edge {edge} ({time:.3f} ns)"
            listing.write(f"{clock} {edge} {time:.3f} ring_out_data {a[ring_index]} {b[ring_index]}: "
                          f"STATUS bit {SATURATED_BIT} (saturated) in a served read\n")
            continue
        if capture_busy and differing == ["ring_out_data"] and refusal_first is None \
                and capture_busy_read(a[ring_index], b[ring_index]):
            counts["busy"][clock] += 1
            if clock == "ring" and b[names.index("ring_out_valid")] == "1":
                busy_reads += 1
            if first_busy is None:
                first_busy = f"{clock}_clk edge {edge} ({time:.3f} ns)"
            listing.write(f"{clock} {edge} {time:.3f} ring_out_data {a[ring_index]} {b[ring_index]}: "
                          f"STATUS bit {CAPTURING_BIT} (capturing) in a served read that shows neither flag in the "
                          f"reference\n")
            continue
        if refusal is not None:
            if refusal_first is None:
                peak_index = names.index("peak_ready")
                if clock == "core" and "peak_ready" in differing and a[peak_index] == "0" and b[peak_index] == "1" \
                        and edge - refusal[0] <= PEAK_READY_EDGES:
                    refusal_first = (edge, time)
                else:
                    faults.append(f"the first difference after the START refused at core_clk edge {refusal[0]} is "
                                  f"{' '.join(differing)} at {clock}_clk edge {edge} ({time:.3f} ns), not peak_ready "
                                  f"low in the reference and high in the new RTL within {PEAK_READY_EDGES} edges")
                    refusal = None
            if refusal is not None:
                counts["start"][clock] += 1
                refusal_ports.update(differing)
                listing.write(f"{clock} {edge} {time:.3f} {' '.join(differing)}: follows from the START refused "
                              f"at core_clk edge {refusal[0]}\n")
                continue
        unexplained += 1
        for port in differing:
            index = names.index(port)
            if port not in first_unexplained:
                first_unexplained[port] = (f"{clock}_clk edge {edge} ({time:.3f} ns): {a[index]} in the reference, "
                                           f"{b[index]} in the new RTL")
        listing.write(f"{clock} {edge} {time:.3f} {' '.join(differing)}: not explained\n")

    # One trace may end first, which only a refused START explains.
    extra = {"reference": 0, "new": 0}
    if steps is None:
        if a is not None:
            extra["reference"] = 1
            while reference.next_line() is not None:
                extra["reference"] += 1
        if b is not None:
            extra["new"] = 1
            while new.next_line() is not None:
                extra["new"] += 1
    listing.close()

    for side, trace in (("reference", reference), ("new", new)):
        if trace.header is None:
            faults.append(f"{side} trace has no header")
        if trace.settled is None:
            faults.append(f"{side} trace never reached the end of the first reset")
        if not trace.ended:
            faults.append(f"{side} trace has no end mark (the run stopped early)")
        if trace.unparsed is not None:
            faults.append(f"{side} trace line not read: {trace.unparsed}")
    if reference.header != new.header:
        faults.append("the traces have different headers")
    if steps is not None:
        faults.append(f"traces out of step: {steps}")
    elif extra["reference"] + extra["new"] > 0:
        shorter = "new" if extra["reference"] > 0 else "reference"
        ending = (f"the {shorter} trace ends first, after {compared['core']} core_clk edges, and the other has "
                  f"{extra['reference'] + extra['new']} edges more")
        if refusal_first is not None:
            print(f"NOTE {ending}")
        else:
            faults.append(ending)

    # The new run's verdict must follow from the differences.
    last, first_fail = bench_verdict(f"{folder}/new.log")
    differing_edges = sum(sum(kind.values()) for kind in counts.values()) + unexplained
    if last != "BENCH PASS":
        if differing_edges == 0:
            faults.append(f"the bench fails on the new RTL although every port is equal: {first_fail or last}")
        else:
            print(f"NOTE the locked bench ends with {last or 'no verdict'} on the new RTL, first: {first_fail}")

    # REPORT
    if first_saturated is not None:
        print(f"EXPLAINED STATUS bit {SATURATED_BIT} (saturated) in {saturated_reads} served reads of STATUS: "
              f"{counts['saturated']['core']} core_clk and {counts['saturated']['ring']} ring_clk edges, "
              f"first at {first_saturated}")
    if first_busy is not None:
        print(f"EXPLAINED STATUS bit {CAPTURING_BIT} (capturing) in {busy_reads} served reads of STATUS that show "
              f"neither flag in the reference: {counts['busy']['core']} core_clk and {counts['busy']['ring']} "
              f"ring_clk edges, first at {first_busy}")
    if refusal_first is not None:
        print(f"EXPLAINED START refused for want of a capture at core_clk edge {refusal[0]} ({refusal[1]:.3f} ns), "
              f"peak_ready differs from edge {refusal_first[0]} on: {counts['start']['core']} core_clk and "
              f"{counts['start']['ring']} ring_clk edges follow from it, in {' '.join(sorted(refusal_ports))}")
    elif refusal is not None:
        print(f"NOTE START refused for want of a capture at core_clk edge {refusal[0]} ({refusal[1]:.3f} ns), "
              f"with no port differing after it")
    for port, text in first_unexplained.items():
        print(f"DIFF {port} first at {text}")
    for fault in faults:
        print(f"FAULT {fault}")
    settled = (reference.settled or "").strip()
    print(f"COUNTS core {compared['core']} ring {compared['ring']} skipped_core {reference.skipped['core']} "
          f"skipped_ring {reference.skipped['ring']} differing {unexplained} faults {len(faults)} from {settled}")
    for x, y in zip(reference.early, new.early):
        if x != y:
            names = reference.header or []
            i = next((i for i in range(3, len(x)) if i < len(y) and x[i] != y[i]), None)
            if i is not None and i < len(names):
                print(f"EARLY {names[i]} at {x[0]}_clk edge {x[1]} ({x[2]} ns): {x[i]} in the reference, {y[i]} in the "
                      f"new RTL")
            break
    return 0


def decisions_time(sides):
    return min(side["time"] for side in sides.values())


if __name__ == "__main__":
    sys.exit(main())
