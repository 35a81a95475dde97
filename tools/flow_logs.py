#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# STAGES
# Each stage names the step whose metrics hold its last timing, the metric prefix of that step, and the first
# digit of every step log that belongs to it or to an earlier stage.
STAGES = {
    "placed": ("3_5_place_dp", "detailedplace", 3),
    "cts": ("4_1_cts", "cts", 4),
    "grt": ("5_1_grt", "globalroute", 5),
    "final": ("6_report", "finish", 6),
}

SYNTH_SDC_WARNING = re.compile(r"^Warning: \[SDC-\d+\]")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)")
ANY_WARNING = re.compile(r"\[WARNING [A-Z]+-\d+\]")
READ_SDC = re.compile(r"^read_sdc\s")
READ_DONE = re.compile(r"^read \S+\.sdc generated-by")


def emit(item, value, detail=""):
    print(f"{item} {value} {detail}".rstrip())


def missing(what):
    emit("missing", 1, what)


def sdc_warnings(synthesis_log, logs, last_step):
    found = []
    if synthesis_log.is_file():
        for line in synthesis_log.read_text(errors="replace").splitlines():
            if SYNTH_SDC_WARNING.search(line):
                found.append(f"{synthesis_log.name}: {line.strip()}")
    else:
        missing(f"synthesis log {synthesis_log}")

    step_logs = sorted(path for path in logs.glob("[1-6]_*.log") if int(path.name[0]) <= last_step)
    if not step_logs:
        missing(f"step logs in {logs}")
    for path in step_logs:
        reading = False
        for line in path.read_text(errors="replace").splitlines():
            if READ_SDC.search(line):
                reading = True
            elif reading and READ_DONE.search(line):
                reading = False
            if UNMATCHED.search(line) or (reading and ANY_WARNING.search(line)):
                found.append(f"{path.name}: {line.strip()}")

    emit("sdc_warnings", len(found))
    for line in found[:20]:
        print(f"# {line}")


def metrics(logs, step):
    path = logs / f"{step}.json"
    if not path.is_file():
        missing(f"metrics {path}")
        return None
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        missing(f"metrics {path} ({error})")
        return None


def repaired_setup(reports):
    # The top repairs setup in a hook after the detailed placement step has written its metrics.
    report = reports / "3_repaired_place.rpt"
    if not report.is_file():
        return None
    text = report.read_text(errors="replace")
    worst = re.search(r"^worst slack max (\S+)", text, re.M)
    total = re.search(r"^tns max (\S+)", text, re.M)
    if not worst or not total:
        missing(f"worst slack and tns in {report}")
        return None
    return float(worst[1]), float(total[1]), report.name


def slack(logs, reports, stage):
    step, prefix, _ = STAGES[stage]
    figures = metrics(logs, step)
    if figures is None:
        return
    repaired = repaired_setup(reports) if stage == "placed" else None
    for check in ("setup", "hold"):
        if check == "setup" and repaired:
            worst, total, name = repaired
            emit(f"{check}_{stage}", worst, f"ps worst, {total} ps total, from {name}")
            continue
        worst = figures.get(f"{prefix}__timing__{check}__ws")
        total = figures.get(f"{prefix}__timing__{check}__tns")
        if not isinstance(worst, (int, float)):
            missing(f"{prefix}__timing__{check}__ws in {step}.json")
            continue
        emit(f"{check}_{stage}", worst, f"ps worst, {total} ps total, from {step}.json")


def router_drc(logs, reports):
    report = reports / "5_route_drc.rpt"
    if not report.is_file():
        missing(f"router DRC report {report}")
        return
    violations = [line for line in report.read_text(errors="replace").splitlines()
                  if line.startswith("violation type:")]
    emit("router_drc", len(violations), f"from {report.name}")
    for line in sorted(set(violations))[:10]:
        print(f"# {line}")

    figures = metrics(logs, "5_2_route")
    if figures is None:
        return
    count = figures.get("detailedroute__route__drc_errors")
    if not isinstance(count, (int, float)):
        missing("detailedroute__route__drc_errors in 5_2_route.json")
    elif count != len(violations):
        emit("router_drc", int(count), "from 5_2_route.json, which disagrees with the report")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, choices=sorted(STAGES))
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--synthesis-log", required=True, type=Path)
    arguments = parser.parse_args()

    last_step = STAGES[arguments.stage][2]
    sdc_warnings(arguments.synthesis_log, arguments.logs, last_step)
    slack(arguments.logs, arguments.reports, arguments.stage)
    if arguments.stage == "final":
        router_drc(arguments.logs, arguments.reports)
    return 0


if __name__ == "__main__":
    sys.exit(main())
