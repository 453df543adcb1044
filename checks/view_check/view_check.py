#!/usr/bin/env python3
# ============================================================================
# view_check.py  Cluster view against the extracted cluster
# ============================================================================

# Exits 0 when every figure of the view is within its limit, 1 on a miss and
# 2 where a report is missing or can't be read.

import argparse
import re
import sys

LIMIT_PS = 5.0
LIMIT_SHARE = 0.03

ROW = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.*?)\s*$")
EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)$")


class Unreadable(Exception):
    pass


def path_figure(check, lines):
    """Figure in ps of one reported path (the setup or hold that it asks at
    the port, or the latest or earliest time from the clock edge to the
    output) and whether a max_delay or min_delay bound stands in place of
    the capturing edge."""
    edges = []
    bound = False
    port = arrival = required = None
    for line in lines:
        match = ROW.match(line)
        if not match:
            continue
        delay, time, description = match.group(1), float(match.group(2)), match.group(3)
        if EDGE.search(description):
            edges.append(time)
        elif description in ("max_delay", "min_delay"):
            edges.append(float(delay))
            bound = True
        elif description == "input external delay" and port is None:
            port = time
        elif description == "data arrival time" and arrival is None:
            arrival = time
        elif description == "data required time" and required is None:
            required = time

    if arrival is None or required is None:
        raise Unreadable("path without arrival or required time")
    if check in ("clock_to_output", "clock_to_output_min"):
        if not edges:
            raise Unreadable("output path without a launching clock edge")
        return arrival - edges[0], bound

    # An input path with a clocked input delay shows the launching edge
    # first; an unclocked one (a reset under max_delay) shows only the
    # capturing edge or bound.
    if port is None or not edges:
        raise Unreadable("input path without its port delay or capturing edge")
    capture = edges[-1]
    data = arrival - port
    margin = required - capture
    return (data - margin if check == "setup" else margin - data), bound


def read_report(path):
    """{(group, check): (ports, figure or None, bound)} and the corner of one
    session."""
    try:
        with open(path) as report:
            text = report.read()
    except OSError as error:
        raise Unreadable(str(error))

    corner = re.search(r"^corner (\S+)", text, re.M)
    if not corner:
        raise Unreadable(f"{path}: no corner line")
    sections = re.split(r"^#### ", text, flags=re.M)[1:]
    if not sections:
        raise Unreadable(f"{path}: no port groups")

    figures = {}
    for section in sections:
        head, _, body = section.partition("\n")
        group, check, ports = head.split()
        paths = re.split(r"^Startpoint:", body, flags=re.M)[1:]
        if not paths:
            if "No paths found." not in body:
                raise Unreadable(f"{path}: {group} {check} has neither paths nor 'No paths found.'")
            figures[(group, check)] = (int(ports), None, False)
            continue
        try:
            values = [path_figure(check, chunk.splitlines()) for chunk in paths]
        except Unreadable as error:
            raise Unreadable(f"{path}: {group} {check}: {error}")
        figure, bound = min(values) if check == "clock_to_output_min" else max(values)
        figures[(group, check)] = (int(ports), figure, bound or any(flag for _, flag in values))
    return corner.group(1), figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", nargs="+", required=True, help="reports of the routed cluster")
    parser.add_argument("--view", nargs="+", required=True, help="reports of the view, same corners")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        extracted = dict(read_report(path) for path in args.extracted)
        views = dict(read_report(path) for path in args.view)
    except Unreadable as error:
        print(f"view check could not run: {error}")
        return 2
    if sorted(extracted) != sorted(views):
        print(f"view check could not run: corners {sorted(extracted)} against {sorted(views)}")
        return 2

    rows = []
    misses = 0
    compared = 0
    bounded = set()
    for corner in extracted:
        keys = sorted(set(extracted[corner]) | set(views[corner]))
        for group, check in keys:
            ports, reference, bound = extracted[corner].get((group, check), (None, None, False))
            view_ports, figure, _ = views[corner].get((group, check), (None, None, False))
            if reference is None and figure is None and ports == view_ports:
                rows.append((corner, group, check, "-", "-", "-", "-", "none"))
                continue

            # A port path under max_delay -ignore_clock_latency (the resets)
            # has no counterpart in Liberty, which the view gives a setup
            # arc against its clock pin instead. Both figures are listed and
            # the pair is not judged.
            if bound and reference is not None and figure is not None and ports == view_ports:
                bounded.add(f"{group} {check}")
                rows.append((corner, group, check, fmt(reference), fmt(figure), fmt(figure - reference),
                             "-", "bound"))
                continue
            if reference is None or figure is None or ports != view_ports:
                misses += 1
                rows.append((corner, group, check, fmt(reference), fmt(figure), "-", "-", "MISS"))
                continue
            limit = max(LIMIT_PS, LIMIT_SHARE * abs(reference))
            difference = figure - reference
            state = "pass" if abs(difference) <= limit else "MISS"
            misses += state == "MISS"
            compared += 1
            rows.append((corner, group, check, fmt(reference), fmt(figure), fmt(difference), fmt(limit), state))

    if compared == 0:
        print("view check could not run: no figure was compared")
        return 2

    lines = [f"{'corner':<8} {'group':<12} {'check':<16} {'extracted':>10} {'view':>10} "
             f"{'diff':>8} {'limit':>7}  state"]
    for row in rows:
        lines.append(f"{row[0]:<8} {row[1]:<12} {row[2]:<16} {row[3]:>10} {row[4]:>10} "
                     f"{row[5]:>8} {row[6]:>7}  {row[7]}")
    verdict = "MISS" if misses else "PASS"
    lines.append(f"{verdict}  {compared} figures compared, {misses} outside "
                 f"{LIMIT_PS:.0f} ps or {LIMIT_SHARE:.0%} of the extracted figure")
    if bounded:
        lines.append(f"not judged, under a path delay bound in the extracted timing: {', '.join(sorted(bounded))}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


if __name__ == "__main__":
    sys.exit(main())
