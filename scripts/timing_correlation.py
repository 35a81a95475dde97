#!/usr/bin/env python3
"""Join the router's and the sign-off timer's slack at the least-slack ends (scripts/timing_correlation.tcl).

  timing_correlation.py ends FLOW.tsv [SIGNOFF_FOLDER]      ends to read in both timers
  timing_correlation.py table FLOW.tsv SIGNOFF_FOLDER [BOUND]
                                                           table of the least-slack ends of each check, by kind;
                                                           with BOUND, fails at a hold end that the router reads
                                                           more than BOUND ps above sign-off, and sign-off under it

FLOW.tsv is the router's reading, SIGNOFF_FOLDER holds sign-off's as signoff_MODE_CORNER.tsv.
"""
import sys
from pathlib import Path

COUNT = 30
KINDS = ["input port to register", "input port to output port", "register to output port", "register to register",
         "crossing", "scan link in shift"]


def read(path):
    rows = []
    if not path.exists():
        sys.exit(f"FAIL correlation: missing {path}")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] not in ("worst", "kind", "listed"):
            sys.exit(f"FAIL correlation: unparsed line in {path}: {line}")
        source, check, corner, end, start, launch, capture, slack = fields
        if slack == "untimed":
            continue
        rows.append(dict(source=source, check=check, end=end, start=start, launch=launch, capture=capture,
                         slack=float(slack)))
    return rows


def signoff_rows(folder, check):
    # Scan links are timed in shift mode, every other end in functional mode; setup in shift runs at 10 ns.
    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for row in read(folder / f"signoff_{mode}_{corner}.tsv"):
                if row["check"] == check and (mode == "shift") == row["end"].endswith("/SI"):
                    rows.append(row)
    return rows


def kind(row):
    if row["end"].endswith("/SI"):
        return "scan link in shift"
    if "/" not in row["start"]:
        return "input port to output port" if "/" not in row["end"] else "input port to register"
    if "/" not in row["end"]:
        return "register to output port"
    if row["launch"] != row["capture"]:
        return "crossing"
    return "register to register"


def by_end(rows, check, sources=("worst", "kind", "listed")):
    best = {}
    for row in rows:
        if row["check"] == check and row["source"] in sources and \
                (row["end"] not in best or row["slack"] < best[row["end"]]["slack"]):
            best[row["end"]] = row
    return best


def chosen(rows, check):
    """The COUNT least-slack ends and the few ends of each kind that the reading gave."""
    least = sorted(by_end(rows, check, ("worst",)).values(), key=lambda row: row["slack"])[:COUNT]
    ends = {row["end"] for row in least} | set(by_end(rows, check, ("kind",)))
    return {end for end in ends if not (check == "setup" and end.endswith("/SI"))}


def main():
    command, flow_file = sys.argv[1], Path(sys.argv[2])
    folder = Path(sys.argv[3]) if len(sys.argv) > 3 else None
    bound = float(sys.argv[4]) if len(sys.argv) > 4 else None
    flow = read(flow_file)
    above = []
    if command == "ends":
        for check in ("hold", "setup"):
            ends = chosen(flow, check) | (chosen(signoff_rows(folder, check), check) if folder else set())
            for end in sorted(ends):
                print(f"{check}\t{end}")
        return
    for check, corner in (("hold", "FF"), ("setup", "SS")):
        signoff = signoff_rows(folder, check)
        ends = chosen(flow, check) | chosen(signoff, check)
        flow_ends, signoff_ends = by_end(flow, check), by_end(signoff, check)
        missing = sorted(end for end in ends if end not in flow_ends or end not in signoff_ends)
        if missing:
            sys.exit(f"FAIL correlation: {check} ends read by one timer only: {missing[:5]}")
        pairs = sorted(((flow_ends[end], signoff_ends[end]) for end in ends), key=lambda pair: pair[1]["slack"])
        print(f"{check} at {corner}: {len(pairs)} ends, slack in ps")
        print(f"  {'kind of end':26} {'ends':>4} {'least flow':>10} {'least sign-off':>14} "
              f"{'flow - sign-off: min':>20} {'mean':>6} {'max':>6}")
        for name in KINDS:
            group = [(f, s) for f, s in pairs if kind(s) == name]
            if group:
                gaps = [f["slack"] - s["slack"] for f, s in group]
                print(f"  {name:26} {len(group):4d} {min(f['slack'] for f, s in group):10.2f} "
                      f"{min(s['slack'] for f, s in group):14.2f} {min(gaps):20.2f} "
                      f"{sum(gaps) / len(gaps):6.2f} {max(gaps):6.2f}")
        print()
        print(f"    {'kind of end':26} {'end':56} {'start':56} {'flow':>8} {'sign-off':>8} {'gap':>6}")
        if check == "hold" and bound is not None:
            above += [(f, s) for f, s in pairs if f["slack"] - s["slack"] > bound and s["slack"] < bound]
        for f, s in pairs:
            print(f"    {kind(s):26} {s['end']:56} {s['start']:56} {f['slack']:8.2f} {s['slack']:8.2f} "
                  f"{f['slack'] - s['slack']:6.2f}")
        print()
    if bound is not None:
        for f, s in above:
            print(f"FAIL correlation: hold at {s['end']} read {f['slack'] - s['slack']:.2f} ps above sign-off's "
                  f"{s['slack']:.2f} ps, over the {bound:g} ps bound")
        if above:
            sys.exit(1)
        print(f"PASS correlation: no hold end under {bound:g} ps at sign-off read more than that above it")


if __name__ == "__main__":
    main()
