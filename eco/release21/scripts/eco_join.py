#!/usr/bin/env python3
"""Joins the wires of the changed nets to the start layout's DEF.

    eco_join.py EDITED.def ROUTED.def CHANGED.txt OUT.def

EDITED.def holds the change's connections with the changed nets unrouted,
and ROUTED.def the same layout with only the changed nets routed. The
result is EDITED.def with each changed net's entry taken from ROUTED.def.
"""

import re
import sys


def fail(message):
    print(f"eco_join: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail(f"no NETS section in {path}")
    entries = {}
    order = []
    for entry in re.findall(r"^    - .*?;\n", match.group(2), re.S | re.M):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    if len(entries) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} nets and holds {len(entries)}")
    return match, entries, order


def main():
    if len(sys.argv) != 5:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    edited_path, routed_path, changed_path, out_path = sys.argv[1:]
    edited = open(edited_path).read()
    routed = open(routed_path).read()
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    if not changed:
        fail(f"{changed_path} lists no net")

    match, edited_entries, order = nets_section(edited, edited_path)
    _, routed_entries, _ = nets_section(routed, routed_path)
    if set(edited_entries) != set(routed_entries):
        fail("the two layouts do not hold the same nets")
    for name in changed:
        key = name if name in edited_entries else re.sub(r"([\[\]])", r"\\\1", name)
        if key not in edited_entries:
            fail(f"no net {name} in {edited_path}")
        if "+ ROUTED" in edited_entries[key]:
            fail(f"net {name} still has wires in {edited_path}")
        if "+ ROUTED" not in routed_entries[key] and routed_entries[key].count("(") > 2 * 2 - 1:
            fail(f"net {name} has no wires in {routed_path}")
        edited_entries[key] = routed_entries[key]

    body = "".join(edited_entries[name] for name in order)
    result = edited[:match.start(2)] + body + edited[match.end(2):]
    with open(out_path, "w") as channel:
        channel.write(result)
    print(f"eco_join: wires of {len(changed)} nets joined to {edited_path}")


if __name__ == "__main__":
    main()
