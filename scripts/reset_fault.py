#!/usr/bin/env python3
"""Copy of an RTL file with one register left out of its reset, to see the reset checks fail"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Drop a register's reset assignment in a copy of an RTL file")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("register")
    arguments = parser.parse_args()

    lines = open(arguments.source).read().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(arguments.register)}\s*<=")
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*!\s*\w*reset\w*\s*\)", line) or re.search(r"\bif\s*\(\s*\w*reset\w*\s*\)", line):
            in_reset = True
        elif re.search(r"\belse\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            del lines[number]
            open(arguments.target, "w").write("".join(lines))
            print(f"fault: {arguments.source}:{number + 1} dropped, {line.strip()}")
            return 0
    print(f"fault: no reset assignment of {arguments.register} in {arguments.source}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
