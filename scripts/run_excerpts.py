#!/usr/bin/env python3
"""Excerpts of a whole sign-off run and the back end's logs for a run record."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
NUMBER = re.compile(r"-?\d+\.\d+|\d+")
BORROW = re.compile(r"^(\S.*?)\s+(-?\d+\.\d+)$")
BORROW_LABELS = ("nominal pulse width", "clock latency difference", "library setup time",
                 "library hold time", "max time borrow", "actual time borrow")
CONGESTION_ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")
PIN_ROW = re.compile(r"^\S+ \(\S+\)$")
TIME_ROW = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \(\w+\)|"
                      r"(input|output) external delay|data (arrival|required) time|clock uncertainty|"
                      r"clock reconvergence pessimism|library (setup|hold) time|time borrowed from endpoint|"
                      r"(max|min)_delay|slack \((MET|VIOLATED)\))$")
ITEM_VALUE = re.compile(r"^(-?[\d.]+(?:e-?\d+)?) ?(ns|ps|%|um|mV)? \((at least|at most) (-?[\d.]+)\)")


class Unparsed(Exception):
    pass


def fail(message):
    print(f"run_excerpts: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text().splitlines()


class Row:
    """One line of a path's table, split by the columns of the table header."""

    def __init__(self, text, ends):
        self.text = text
        self.values = {}
        position = 0
        for match in NUMBER.finditer(text):
            if text[position:match.start()].strip():
                break
            column = next((name for name, end in ends if end == match.end()), None)
            if column is None:
                raise Unparsed(text)
            self.values[column] = float(match.group())
            position = match.end()
        rest = text[position:].strip()
        if "Time" not in self.values or not rest:
            raise Unparsed(text)
        self.edge = rest[0] if rest[:2] in ("^ ", "v ") else None
        self.description = rest[2:].strip() if self.edge else rest
        if "Slew" in self.values:
            if not self.edge or not PIN_ROW.match(self.description):
                raise Unparsed(text)
        elif not TIME_ROW.match(self.description):
            raise Unparsed(text)
        self.delay = self.values.get("Delay", 0.0)
        self.time = self.values["Time"]


class TimingPath:
    def __init__(self, lines, number):
        self.number = number
        self.fields = {}
        self.rows = []
        self.slack = None
        self.parse(lines)

    def parse(self, lines):
        index = 0
        key = None
        while index < len(lines) and not HEADER.match(lines[index].strip()):
            line = lines[index]
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
            if match:
                key = match.group(1)
                self.fields[key] = match.group(2).strip()
            elif key in ("Startpoint", "Endpoint") and line.startswith(" ") and line.strip().startswith("("):
                self.fields[key] += " " + line.strip()
            elif line.strip():
                raise Unparsed(line)
            index += 1
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if key not in self.fields:
                raise Unparsed(f"path {self.number} has no {key} line")
        if index == len(lines):
            raise Unparsed(f"path {self.number} has no table header")
        header = lines[index]
        ends = [(word.group(), word.end()) for word in re.finditer(r"\S+", header)][:5]
        borrowing = False
        for line in lines[index + 1:]:
            stripped = line.strip()
            if not stripped or set(stripped) == {"-"}:
                continue
            if stripped == "Time Borrowing Information":
                borrowing = True
                continue
            if borrowing:
                match = BORROW.match(stripped)
                if not match or not match.group(1).endswith(BORROW_LABELS):
                    raise Unparsed(line)
                continue
            row = Row(line, ends)
            if row.description in ("slack (MET)", "slack (VIOLATED)"):
                self.slack = row.time
            self.rows.append(row)
        if self.slack is None:
            raise Unparsed(f"path {self.number} ({self.fields['Endpoint']}) has no slack line")

    def name(self, key):
        return self.fields[key].split(" (")[0]

    def sections(self):
        """Rows of the arrival, from the launch clock edge to the data arrival time, and of the required time."""
        arrival_end = next((i for i, row in enumerate(self.rows) if row.description == "data arrival time"), None)
        if arrival_end is None:
            raise Unparsed(f"path {self.number} has no data arrival time")
        arrival = self.rows[:arrival_end]
        rest = self.rows[arrival_end + 1:]
        required_end = next((i for i, row in enumerate(rest) if row.description == "data required time"), None)
        if required_end is None:
            raise Unparsed(f"path {self.number} has no data required time")
        return arrival, rest[:required_end]

    def launch_index(self, arrival):
        start = self.name("Startpoint")
        for index, row in enumerate(arrival):
            if row.description.startswith(start + "/") or row.description == f"{start} (in)":
                return index
        raise Unparsed(f"path {self.number}: no row for its startpoint {start}")


def read_paths(path):
    lines = read(path)
    blocks = []
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            blocks.append((number, []))
        if blocks:
            blocks[-1][1].append(line)
        elif line.strip():
            fail(f"{path}:{number}: unparsed line before the first path: {line.strip()}")
    if not blocks:
        fail(f"{path}: no path")
    paths = []
    for number, block in blocks:
        try:
            paths.append(TimingPath(block, number))
        except Unparsed as problem:
            fail(f"{path}: path at line {number}: unparsed: {str(problem).strip()}")
    return paths


def report_items(report):
    items = {}
    for name, check in report["checks"].items() if isinstance(report["checks"], dict) else report["checks"]:
        for item in check["items"]:
            items[f"{name}/{item['name']}"] = (item["status"], item["text"])
    return items


def worst(path, kind, mode, corner, items, root):
    """The worst path of a report, checked against the run's own item for it."""
    paths = read_paths(path)
    expected_type = "max" if kind == "setup" else "min"
    for candidate in paths:
        if candidate.fields["Path Type"] != expected_type:
            fail(f"{path}: path at line {candidate.number} is of type {candidate.fields['Path Type']}")
    least = min(candidate.slack for candidate in paths)
    key = f"slack/{kind}/{mode}/{corner}"
    if key not in items:
        fail(f"{root / 'report.json'}: no item {key}")
    match = re.match(r"^(-?[\d.]+) ns \(at least [\d.-]+\), (\S+) to (\S+)$", items[key][1])
    if not match:
        fail(f"{root / 'report.json'}: unparsed item {key}: {items[key][1]}")
    value, start, end = float(match.group(1)), match.group(2), match.group(3)
    if abs(value - least) > 0.00006:
        fail(f"{path}: worst slack {least:.4f} ns, but the run's item {key} says {value} ns")
    for candidate in paths:
        if abs(candidate.slack - least) < 1e-9 and candidate.name("Startpoint") in (start, start.rsplit("/", 1)[0]) \
                and end.startswith(candidate.name("Endpoint")):
            return candidate
    fail(f"{path}: no path of slack {least:.4f} ns from {start} to {end}")


def describe(path, title):
    arrival, required = path.sections()
    launch = path.launch_index(arrival)
    data = arrival[launch + 1:]
    cells = [row for row in data if row.edge and "Fanout" in row.values]
    holds = [row for row in cells if row.description.startswith("hold")]
    capture_pin = next((row for row in reversed(required) if row.edge), None)
    if capture_pin is None:
        raise Unparsed(f"path {path.number}: no clock row at its endpoint")
    out = [f"{title}: slack {path.slack * 1000:+.1f} ps, group {path.fields['Path Group']}",
           f"  start  {path.fields['Startpoint']}",
           f"  end    {path.fields['Endpoint']}",
           f"  start at {arrival[launch].time:.4f} ns, data path {arrival[-1].time - arrival[launch].time:.4f} ns "
           f"through {len(cells)} cell{'s' if len(cells) != 1 else ''}, capture clock at {capture_pin.time:.4f} ns"]
    if holds:
        out.append(f"  {len(holds)} hold buffers on the path, {sum(row.delay for row in holds):.4f} ns")
    largest = sorted(range(len(data)), key=lambda i: -data[i].delay)[:3]
    shown = [arrival[launch - 1]] if launch and arrival[launch - 1].description == "input external delay" else []
    shown += [arrival[launch]] + [data[i] for i in sorted(largest)] + data[-1:]
    shown += [row for row in required if row.description in (
        "clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
        "time borrowed from endpoint", "max_delay", "min_delay", "output external delay")]
    seen = set()
    for row in shown:
        if id(row) not in seen:
            out.append("    " + row.text.rstrip())
            seen.add(id(row))
    return out


def congestion(log):
    lines = read(log)
    out = []
    starts = [i for i, line in enumerate(lines) if "GRT-0096" in line]
    if not starts:
        fail(f"{log}: no final congestion report (GRT-0096)")
    first = starts[0]
    overflow = [line for line in lines[:first] if "GRT-9038" in line]
    if not overflow:
        fail(f"{log}: no overflow line (GRT-9038) before the congestion report")
    out += [overflow[0], overflow[-1]]
    out += [line for line in lines[:first] if "GRT-9010" in line]
    table = lines[first:first + 14]
    rows = 0
    for line in table[1:]:
        stripped = line.strip()
        if not stripped or set(stripped) == {"-"} or stripped.startswith("Layer"):
            out.append(line)
            if not stripped:
                break
            continue
        match = CONGESTION_ROW.match(stripped)
        if not match:
            fail(f"{log}: unparsed line in the congestion report: {stripped}")
        rows += 1
        out.append(line)
        if match.group(1) == "Total":
            break
    else:
        fail(f"{log}: congestion report has no Total row")
    if rows < 2 or not CONGESTION_ROW.match(out[-1].strip()) or not out[-1].strip().startswith("Total"):
        fail(f"{log}: congestion report has no Total row")
    tightest = [line for line in lines[first:] if "GRT-9011" in line]
    if not tightest or not any("GRT-9010" in line for line in out):
        fail(f"{log}: no GRT-9010 line before or no GRT-9011 line after the congestion report")
    out.append(tightest[0])
    later = [line for line in lines[first:] if "GRT-9010" in line]
    if later:
        out.append("after the repair on the routed estimates:")
        out += later
    return [line.rstrip() for line in out]


def margins(items, root):
    """Items with a limit, ranked by how close they come to it."""
    slacks = {}
    usage = []
    for key, (_status, text) in items.items():
        match = ITEM_VALUE.match(text)
        # The sdc items compare the constraints' periods with the target, which they equal.
        if not match or key.startswith("sdc/"):
            continue
        value, unit, sense, limit = float(match.group(1)), match.group(2) or "", match.group(3), float(match.group(4))
        if sense == "at least" and limit == 0 and unit == "ns":
            # the worst of each kind of slack, with every mode that has it
            kind, mode, corner = key.split("/")[1:4]
            if kind not in slacks or value < slacks[kind][0]:
                slacks[kind] = (value, corner, text, [mode])
            elif value == slacks[kind][0] and corner == slacks[kind][1]:
                slacks[kind][3].append(mode)
        elif sense == "at most" and limit > 0:
            # one line for a figure that several modes share
            usage.append((value / limit, key, text))
    if not slacks or not usage:
        fail(f"{root / 'report.json'}: no item with a limit")
    ranked = [(f"slack/{kind}/{','.join(modes)}/{corner}", text)
              for kind, (_value, corner, text, modes) in sorted(slacks.items(), key=lambda entry: entry[1][0])]
    shown = {}
    for share, key, text in sorted(usage, reverse=True):
        shown.setdefault((round(share, 6), key.split("/")[0], key.split("/")[1]), (share, key, text))
    return ranked[:4], list(shown.values())[:5]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="the run's folder, which holds report.json")
    parser.add_argument("backend", type=Path, help="the back end's build folder")
    args = parser.parse_args()

    try:
        report = json.loads("\n".join(read(args.signoff / "report.json")))
        verdict = report["verdict"]
        items = report_items(report)
    except (ValueError, KeyError, TypeError) as problem:
        fail(f"{args.signoff / 'report.json'}: unreadable: {problem}")
    if report.get("not_run"):
        fail(f"{args.signoff}: not a whole run, left out: {', '.join(report['not_run'])}")
    print(f"sign-off {report.get('name', '?')}: {verdict}, no check left out")
    print()

    try:
        for mode in MODES:
            path = worst(args.signoff / "timing" / mode / "SS" / "setup.rpt", "setup", mode, "SS", items, args.signoff)
            print("\n".join(describe(path, f"worst setup, {mode} at SS")))
            print()
        holds = []
        for mode in MODES:
            path = worst(args.signoff / "timing" / mode / "FF" / "hold.rpt", "hold", mode, "FF", items, args.signoff)
            holds.append((path.slack, mode, path))
        least = min(slack for slack, _, _ in holds)
        modes = [mode for slack, mode, _ in holds if abs(slack - least) < 1e-9]
        path = next(path for slack, mode, path in holds if mode == modes[0])
        print("\n".join(describe(path, f"worst hold at FF, in {', '.join(modes)}")))
        print()
    except Unparsed as problem:
        fail(f"unparsed: {problem}")

    summary = congestion(args.backend / "logs" / "route.log")
    print("global route (route stage)")
    print("\n".join("  " + line for line in summary))
    print()

    slacks, usage = margins(items, args.signoff)
    print("closest to the limits")
    for key, text in slacks:
        print(f"  {key}: {text}")
    for share, key, text in usage:
        print(f"  {key}: {text}, {share:.0%} of the limit")
    tightest = next(line for line in summary if "GRT-9011" in line)
    area = re.search(r"um: (\d+)% of what detailed routing can fill", tightest)
    if not area:
        fail(f"unparsed: {tightest}")
    print(f"  global route: the tightest gcell area is at {area.group(1)}% of what detailed routing can fill")


if __name__ == "__main__":
    main()
