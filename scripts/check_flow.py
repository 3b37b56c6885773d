#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_flow.py    Findings in the layout flow's logs of a level
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

# ===========================================================================
# Stages and patterns
# ===========================================================================

STAGES = [
    ("floorplan", "floorplan",      ["1_synth", "2_1_floorplan", "2_2_floorplan_macro",
                                     "2_3_floorplan_tapcell", "2_4_floorplan_pdn"]),
    ("place",     "placement",      ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp",
                                     "3_4_place_resized", "3_5_place_dp"]),
    ("cts",       "clock tree",     ["4_1_cts"]),
    ("grt",       "global route",   ["5_1_grt"]),
    ("route",     "detailed route", ["5_2_route", "5_3_fillcell"]),
]
LABELS = {stage: label for stage, label, _ in STAGES}

# A log older than the one before it by more than this is left from an
# earlier run, so the stages from it on count as not reached.
CLOCK_SLACK_S = 2.0

UNCONSTRAINED  = re.compile(r"There (?:is|are) (\d+) (unconstrained endpoints?|unclocked register/latch pins?)")
SDC_UNMATCHED  = re.compile(r"\[WARNING STA-\d+\] .*(not found\.|does nothing)")
PLACEMENT_FAIL = re.compile(r"\[(?:ERROR|WARNING) DPL-\d+\] .*checks? failed")
GLOBAL_CONNECT = re.compile(r"\[(?:ERROR|WARNING) (?:ODB|PDN)-\d+\] .*global connection", re.IGNORECASE)
GRID_FAULT     = re.compile(r"\[(?:ERROR|WARNING) PSM-\d+\]")
GRID_CONNECTED = re.compile(r"\[INFO PSM-\d+\] All shapes on net (\S+) are connected\.")
UNROUTED       = re.compile(r"has unrouted|\b[1-9][\d,]* unrouted", re.IGNORECASE)
WORST_SLACK    = re.compile(r"^worst slack (max|min) (\S+)$")
STAGE_ERROR    = re.compile(r"^(?:\[ERROR .*|Error: .*)$")


def metrics(path):
    """Last value of each key of a metrics file, in which keys repeat."""
    if not path.is_file():
        return {}
    return dict(json.loads(path.read_text(), object_pairs_hook=list))


def last_metric(values, suffix):
    found = [value for key, value in values.items() if key.endswith(suffix)]
    return found[-1] if found else None


def lines(texts, pattern):
    return [line for _, _, text in texts for line in text.splitlines() if pattern.search(line)]


# ===========================================================================
# Stages reached
# ===========================================================================

def stages_reached(logs):
    """Finished stages in order with their logs, and where the flow stopped."""
    reached = []
    previous = 0.0
    for stage, _, names in STAGES:
        files = []
        for name in names:
            log = logs / f"{name}.log"
            if not log.is_file():
                return reached, (stage, f"{log.name} is missing", "")
            text = log.read_text(errors="replace")
            if "Command exited with non-zero status" in text or "Elapsed time" not in text:
                errors = [line for line in text.splitlines() if STAGE_ERROR.match(line)]
                detail = errors[0] if errors else "it ends before the stage finished"
                return reached, (stage, f"{log.name}: {detail}", text)
            if log.stat().st_mtime < previous - CLOCK_SLACK_S:
                return reached, (stage, f"{log.name} is older than the step before it", "")
            previous = log.stat().st_mtime
            files.append((name, text))
        reached.append((stage, files))
    return reached, None


# ===========================================================================
# Findings
# ===========================================================================

def findings(logs, reports, supplies):
    """Yields (name, passed, text) for each check of the stages reached."""
    reached, stop = stages_reached(logs)
    names = [stage for stage, _ in reached]
    yield "stages", True, "reached " + (" ".join(names) if names else "no stage")
    if stop:
        stage, detail, text = stop
        unrouted = stage == "route" and UNROUTED.search(text)
        yield ("unrouted" if unrouted else stage), False, f"the flow stops at {LABELS[stage]}: {detail}"
    if not reached:
        return

    texts = [(stage, name, text) for stage, files in reached for name, text in files]
    missing = []

    # Unconstrained endpoints, from the floorplan's check_setup
    floorplan = dict(reached[0][1])["2_1_floorplan"]
    if "check_setup" in floorplan:
        counts = [f"{count} {kind}" for count, kind in UNCONSTRAINED.findall(floorplan)]
        yield "unconstrained", not counts, ", ".join(counts) or "none at the floorplan"
    else:
        missing.append("2_1_floorplan.log has no check_setup")

    # Constraints that match nothing
    unmatched = lines(texts, SDC_UNMATCHED)
    yield "sdc", not unmatched, (f"{len(unmatched)} constraints match nothing, such as {unmatched[0]}"
                                 if unmatched else "every constraint matches")

    # Legal placement, macros included
    failures = lines(texts, PLACEMENT_FAIL)
    counts = [last_metric(metrics(logs / f"{name}.json"), "design__violations") for _, name, _ in texts]
    counts = [int(count) for count in counts if count is not None]
    if counts:
        if failures or sum(counts):
            yield "placement", False, f"{sum(counts)} placement violations; " + "; ".join(failures[:3])
        else:
            yield "placement", True, "no illegal or overlapping cell or macro"
    else:
        missing.append("no placement check in the metrics")

    # Supply connections
    faults = lines(texts, GLOBAL_CONNECT) + lines(texts, GRID_FAULT)
    connected = {net for _, _, text in texts for net in GRID_CONNECTED.findall(text)}
    unchecked = [net for net in supplies if net not in connected]
    if faults:
        yield "supply", False, f"{len(faults)} supply faults, such as {faults[0]}"
    elif not unchecked:
        yield "supply", True, "every shape of " + " and ".join(supplies) + " is connected"
    if unchecked:
        missing.append("no check_power_grid result for " + " and ".join(unchecked))

    # Routing
    if names[-1] == "route":
        route = dict(reached[-1][1])["5_2_route"]
        unrouted = [line for line in route.splitlines() if UNROUTED.search(line)]
        yield "unrouted", not unrouted, unrouted[0] if unrouted else "every net is routed"
        drc = last_metric(metrics(logs / "5_2_route.json"), "route__drc_errors")
        if drc is None or not (reports / "5_route_drc.rpt").is_file():
            missing.append("no router DRC count or report")
        else:
            yield "drc", int(drc) == 0, f"{int(drc)} router DRC violations after detailed routing"

    # Worst slack, as last reported: the metrics of a stage at its report,
    # and the hooks' own reports after it
    slack = {}
    for stage, name, text in texts:
        values = metrics(logs / f"{name}.json")
        for line in text.splitlines():
            if line.startswith("Report metrics stage"):
                for kind, suffix in (("max", "timing__setup__ws"), ("min", "timing__hold__ws")):
                    value = last_metric(values, suffix)
                    if value is not None:
                        slack[kind] = (float(value), stage)
            match = WORST_SLACK.match(line.strip())
            if match:
                slack[match.group(1)] = (float(match.group(2)), stage)
    for kind, name, label in (("max", "slack", "setup"), ("min", "hold", "hold")):
        if kind in slack:
            value, stage = slack[kind]
            yield name, value >= 0.0, f"{label} WNS {value:.2f} ps after {LABELS[stage]}"
        else:
            missing.append(f"no {label} slack")

    if missing:
        yield "reports", False, "; ".join(missing)


# ===========================================================================
# Pending rows and verdict
# ===========================================================================

def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    prefix = f"flow-{args.level}-"
    pending = {key for key in pending_keys(args.pending) if key.startswith(prefix)}
    try:
        results = list(findings(args.logs, args.reports, args.supplies))
    except (OSError, ValueError) as error:
        results = [("reports", False, f"the flow's logs cannot be read: {error}")]

    failed = 0
    listed = 0
    for name, passed, text in results:
        key = prefix + name
        if passed:
            print(f"PASS {key}: {text}")
        elif key in pending:
            print(f"OPEN {key}: {text} (listed in signoff/pending)")
            listed += 1
        else:
            print(f"FAIL {key}: {text}")
            failed += 1

    # A row under which nothing fails must go
    failing = {prefix + name for name, passed, _ in results if not passed}
    for key in sorted(pending - failing):
        print(f"FAIL {key}: listed in signoff/pending, but nothing fails under it")
        failed += 1

    verdict = "FAIL" if failed else "OPEN" if listed else "PASS"
    print(f"FLOW {verdict} {args.level}: {failed} failed, {listed} listed in signoff/pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
