#!/usr/bin/env python3
"""Fail unless every row of the pending lists is a tool row.

A whole sign-off run that is not held to the release bars ends OPEN when all
that failed stands in a pending list. Before such a run may count towards a
release, each row must say that the sign-off command itself is at fault, that
is, its reason must begin with 'tool:'. Any other row is an open design item.

A row is a key, white space, and a reason. Blank lines and lines that begin
with '#' are not rows. A list that does not exist holds no rows. A line that
has a key but no reason is not read as a row, and fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(\S.*)$")


def check(path):
    """Return (rows, problems) for one pending list."""
    rows, problems = 0, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = ROW.match(text)
        if not match:
            problems.append(f"{path}:{number}: a key without a reason: {text}")
            continue
        rows += 1
        key, reason = match.groups()
        if not reason.startswith("tool:"):
            problems.append(f"{path}:{number}: {key}: the reason does not begin with 'tool:': {reason[:80]}")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lists", nargs="+", type=Path, help="pending lists")
    args = parser.parse_args()
    total, problems = 0, []
    for path in args.lists:
        if not path.exists():
            print(f"{path}: no such list, so no rows")
            continue
        rows, found = check(path)
        print(f"{path}: {rows} row(s)")
        total += rows
        problems += found
    for problem in problems:
        print(problem)
    if problems:
        print(f"FAIL: {len(problems)} of the pending rows are not tool rows")
        return 1
    print(f"pass: all {total} pending row(s) are tool rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
