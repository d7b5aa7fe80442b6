#!/usr/bin/env python3
# ===========================================================================
# reset_equiv_trace.py : list the events of a reset proof trace
# ===========================================================================

import re
import sys

UNIT_PS = 1142.86 / 8


def read_vcd(path):
    names = {}
    scope = []
    steps = []
    values = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                name = ".".join(scope[1:] + [fields[4]])
                names.setdefault(fields[3], []).append(name)
            elif fields[0].startswith("#"):
                if time is not None and time % 10 == 0:
                    steps.append(dict(values))
                time = int(fields[0][1:])
            elif fields[0][0] in "01xz" and len(fields) == 1:
                for name in names.get(fields[0][1:], []):
                    values[name] = fields[0][0]
            elif fields[0][0] == "b":
                for name in names.get(fields[1], []):
                    values[name] = fields[0][1:]
    if time is not None and time % 10 == 0:
        steps.append(dict(values))
    return steps


def show(value):
    if value is None:
        return "-"
    if len(value) > 1 and set(value) <= set("01"):
        return "%x" % int(value, 2)
    return value


def main():
    path = sys.argv[1]
    patterns = [re.compile(pattern) for pattern in sys.argv[2:]]
    steps = read_vcd(path)
    watched = sorted({name for step in steps for name in step
                      if any(pattern.search(name) for pattern in patterns)})

    # Time from the edge before the first step, in the harness's units of
    # elapsed time where it has them, else in clk periods
    now = 0.0
    last = {}
    print("%10s  %4s  %s" % ("ns", "step", "change"))
    for index, step in enumerate(steps):
        elapsed = step.get("elapsed")
        now += int(elapsed, 2) * UNIT_PS if elapsed else 1142.86
        for name in watched:
            value = step.get(name)
            if index == 0 or value != last.get(name):
                print("%10.3f  %4d  %s = %s" % (now / 1000, index, name, show(value)))
            last[name] = value


if __name__ == "__main__":
    main()
