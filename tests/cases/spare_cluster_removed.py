#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_cluster_removed.py    Layout with one spare cluster taken out
# ----------------------------------------------------------------------

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(lines, start, end):
    """Index ranges of the statements between a section's header and its end."""
    found = []
    first = None
    for index in range(start + 1, len(lines)):
        if first is None and lines[index].startswith(end):
            return found, index
        if first is None:
            first = index
        if lines[index].rstrip().endswith(";"):
            found.append((first, index + 1))
            first = None
    raise ValueError(f"no {end}")


def section(lines, keyword):
    for index, line in enumerate(lines):
        if line.startswith(keyword + " "):
            return index
    raise ValueError(f"no {keyword} section")


def main():
    parser = argparse.ArgumentParser(description="Remove every cell of one spare cluster, and its connections.")
    parser.add_argument("layout", help="DEF")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--cluster", default="6_4", help="column and row of the cluster")
    args = parser.parse_args()

    prefix = f"spare_{args.cluster}_"
    with open(args.layout) as handle:
        lines = handle.readlines()

    # Cells of the cluster
    header = section(lines, "COMPONENTS")
    found, _ = statements(lines, header, "END COMPONENTS")
    cells = {first for first, last in found if lines[first].split()[1].startswith(prefix)}
    if not cells:
        print(f"spare_cluster_removed: no cell named {prefix}* in {args.layout}")
        return 1
    dropped = {index for first, last in found if first in cells for index in range(first, last)}
    lines[header] = f"COMPONENTS {len(found) - len(cells)} ;\n"

    # Their connections, and the nets left with none
    header = section(lines, "NETS")
    found, _ = statements(lines, header, "END NETS")
    connections = 0
    emptied = 0
    for first, last in found:
        text = "".join(lines[first:last])
        head = re.split(r"\s\+\s|;", text, maxsplit=1)[0]
        members = [match.group(1) for match in CONNECTION.finditer(head)]
        ours = sum(1 for member in members if member.startswith(prefix))
        if not ours:
            continue
        connections += ours
        if ours == len(members):
            dropped.update(range(first, last))
            emptied += 1
            continue
        for index in range(first, last):
            lines[index] = CONNECTION.sub(lambda match: "" if match.group(1).startswith(prefix) else match.group(0),
                                          lines[index])
    lines[header] = f"NETS {len(found) - emptied} ;\n"

    with open(args.output, "w") as handle:
        handle.writelines(line for index, line in enumerate(lines) if index not in dropped)
    print(f"spare_cluster_removed: {len(cells)} cells of {prefix}*, {connections} connections "
          f"and {emptied} nets left without one removed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"spare_cluster_removed: {error}")
        sys.exit(1)
