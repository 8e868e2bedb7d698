#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lib_slow_delays.py    Fast timing model that carries the slow delays
# ----------------------------------------------------------------------

import re
import sys

TABLES = re.compile(r"^\s*lu_table_template\s*\(")


def split_at_tables(path):
    with open(path) as source:
        lines = source.readlines()
    for number, line in enumerate(lines):
        if TABLES.match(line):
            return lines[:number], lines[number:]
    raise ValueError("no lu_table_template in %s" % path)


def main():
    if len(sys.argv) != 4:
        print("usage: lib_slow_delays.py FAST.lib SLOW.lib OUTPUT.lib")
        return 1
    try:
        header, _ = split_at_tables(sys.argv[1])
        _, body = split_at_tables(sys.argv[2])
    except ValueError as error:
        print("lib_slow_delays.py: %s" % error)
        return 1
    with open(sys.argv[3], "w") as output:
        output.writelines(header + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
