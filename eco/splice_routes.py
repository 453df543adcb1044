#!/usr/bin/env python3
# ============================================================================
# splice_routes.py  Routes of the ECO's nets into the edited DEF
# ============================================================================

import argparse
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = text.index(f"\nEND {name}", start.end())
    return start.start(), start.end(), end


def entries(body):
    """Entries of a DEF section, by name, each with its whole text."""
    found = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", body):
        if not entry.strip():
            continue
        name = entry.split()[1]
        found[name] = entry
        order.append(name)
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="DEF with the patch, its held nets routed")
    parser.add_argument("routed", help="DEF of the scratch session that routed the patch's nets")
    parser.add_argument("nets", help="names of the nets to take from the scratch session")
    parser.add_argument("output")
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]

    _, body_start, body_end = section(routed, "NETS")
    routed_nets, _ = entries(routed[body_start:body_end + 1])
    head, body_start, body_end = section(edited, "NETS")
    edited_nets, order = entries(edited[body_start:body_end + 1])

    missing = [name for name in names if name not in routed_nets or name not in edited_nets]
    if missing:
        sys.exit(f"nets missing from a DEF: {missing[:10]}")
    # A net left with its driver alone has nothing to route.
    unrouted = [name for name in names
                if "+ ROUTED" not in routed_nets[name] and routed_nets[name].count("( ") > 1]
    if unrouted:
        sys.exit(f"{len(unrouted)} nets left unrouted: {unrouted[:10]}")
    for name in names:
        old_pins = edited_nets[name].split("+")[0].split()
        new_pins = routed_nets[name].split("+")[0].split()
        if sorted(old_pins) != sorted(new_pins):
            sys.exit(f"net {name} has other pins in the routed DEF")
        edited_nets[name] = routed_nets[name]
    body = "".join(edited_nets[name] for name in order)
    if not body.endswith("\n"):
        body += "\n"

    # Vias that the router defined in the scratch session
    vias_added = 0
    _, via_start, via_end = section(edited, "VIAS")
    edited_vias, via_order = entries(edited[via_start:via_end + 1])
    _, routed_via_start, routed_via_end = section(routed, "VIAS")
    routed_vias, routed_via_order = entries(routed[routed_via_start:routed_via_end + 1])
    for name in routed_via_order:
        if name not in edited_vias:
            edited_vias[name] = routed_vias[name]
            via_order.append(name)
            vias_added += 1
        elif edited_vias[name] != routed_vias[name]:
            sys.exit(f"via {name} differs between the DEFs")

    text = edited[:body_start] + body + edited[body_end + 1:]
    if vias_added:
        _, via_start, via_end = section(text, "VIAS")
        vias = "".join(edited_vias[name] for name in via_order)
        text = (text[:via_start].replace(f"VIAS {len(via_order) - vias_added} ;", f"VIAS {len(via_order)} ;")
                + vias + text[via_end + 1:])
    with open(args.output, "w") as out:
        out.write(text)
    print(f"spliced the routes of {len(names)} nets, {vias_added} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
