#!/usr/bin/env python3
# ============================================================================
# route_check.py  Boxes to check, and faults of the ECO's routes
# ============================================================================

import argparse
import glob
import re
import sys


def def_routes(path, names):
    """Bounding box of each named net's routes in a DEF, in database units."""
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    boxes = {}
    for entry in re.split(r"(?m)^(?=    - )", text[start:end]):
        words = entry.split()
        if len(words) < 2 or words[1] not in names:
            continue
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", entry)]
        if points:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes[words[1]] = [min(xs), min(ys), max(xs), max(ys)]
    return boxes


def single_pin_nets(path, names):
    """Named nets with one pin, a driver left without loads, which need no route."""
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    single = set()
    for entry in re.split(r"(?m)^(?=    - )", text[start:end]):
        words = entry.split()
        if len(words) < 2 or words[1] not in names:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        if len(pins) < 2:
            single.add(words[1])
    return single


def merge(boxes, margin):
    merged = []
    for box in sorted([b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin] for b in boxes):
        for other in merged:
            if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                other[:] = [min(box[0], other[0]), min(box[1], other[1]),
                            max(box[2], other[2]), max(box[3], other[3])]
                break
        else:
            merged.append(box)
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    boxes = commands.add_parser("boxes", help="boxes around the routed nets")
    boxes.add_argument("def_file")
    boxes.add_argument("nets")
    boxes.add_argument("output")
    faults = commands.add_parser("faults", help="faults that touch the routed nets")
    faults.add_argument("reports", help="stem of the check's reports")
    faults.add_argument("nets")
    faults.add_argument("--avoid", required=True, help="keep-out list to extend")
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    if args.command == "boxes":
        routes = def_routes(args.def_file, names)
        unrouted = sorted(names - set(routes) - single_pin_nets(args.def_file, names))
        if unrouted:
            sys.exit(f"{len(unrouted)} of the nets have no route in {args.def_file}: {unrouted[:10]}")
        merged = merge(routes.values(), 2000)
        with open(args.output, "w") as out:
            for box in merged:
                out.write(" ".join(str(v) for v in box) + "\n")
        print(f"{len(merged)} boxes around {len(routes)} routed nets")
        return 0

    reports = sorted(glob.glob(args.reports + ".*"))
    if not reports:
        sys.exit(f"no report {args.reports}.*")
    found = []
    for report in reports:
        text = open(report).read()
        for block in re.split(r"(?m)^(?=violation type:)", text):
            if not block.startswith("violation type:"):
                continue
            kind = block.split("\n")[0].split(":", 1)[1].strip()
            sources = re.findall(r"net:(\S+)", block)
            match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", block)
            if not match:
                sys.exit(f"{report}: cannot read a violation: {block[:200]}")
            if not any(source in names for source in sources):
                continue
            x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
            found.append((kind, match.group(5), x0, y0, x1, y1, " ".join(sources)))
    with open(args.avoid, "a") as out:
        for kind, layer, x0, y0, x1, y1, sources in found:
            out.write(f"{layer} {x0 - 0.3:.3f} {y0 - 0.3:.3f} {x1 + 0.3:.3f} {y1 + 0.3:.3f} {kind} {sources}\n")
    print(f"{len(found)} faults touch the routed nets")
    for fault in found:
        print("  " + " ".join(str(v) for v in fault))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
