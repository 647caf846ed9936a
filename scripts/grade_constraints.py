#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PERIOD = re.compile(r"^set dsp_period (\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write a speed grade's constraints: A0's with another dsp_clk period.")
    parser.add_argument("--period", type=int, required=True, help="the grade's dsp_clk period in ps")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("sdc", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    # every budget that scales with the clock derives from the one period line, so a file whose functional clock
    # is set without it, or twice, cannot be carried over
    written = {}
    for path in arguments.sdc:
        text = path.read_text()
        found = PERIOD.findall(text)
        if len(found) > 1:
            print(f"grade constraints: FAIL: {path} sets dsp_period {len(found)} times")
            return 1
        if ".func." in path.name and not found:
            print(f"grade constraints: FAIL: {path} sets no dsp_period")
            return 1
        written[path.name] = PERIOD.sub(f"set dsp_period {arguments.period}", text)

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in written.items():
        (arguments.out / name).write_text(text)
    changed = sorted(name for name, text in written.items() if PERIOD.search(text))
    print(f"grade constraints: {arguments.out}, dsp_period {arguments.period} ps in {', '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
