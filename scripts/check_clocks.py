#!/usr/bin/env python3
"""Hold the flat timing session's clock arrivals to the plan's clock budget."""

import argparse
import csv
import os
import sys

INSERTION = {"core_clk": 595.0, "axi_clk": 714.0}
SKEW = 100.0
SLICE_PIN_SPREAD = 30.0
PORT_REGISTER_OFFSET = 35.0


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, ok, text):
        print(("ok    " if ok else "MISS  ") + text)
        if not ok:
            self.misses.append(text)


def read_table(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_status(path):
    status = {"clocks": None, "tree": None, "sources": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["clocks"]:
                status["clocks"] = words[1]
            elif words[:1] == ["tree"]:
                status["tree"] = words[1]
            elif words[:1] == ["clock"]:
                status["sources"].append("%s drives %s register clock pins directly" % (words[1], words[5]))
    return status


def check_corner(check, folder):
    corner = os.path.basename(os.path.normpath(folder))
    status_path = os.path.join(folder, "clocks.txt")
    if not os.path.exists(status_path):
        check.expect(False, "%s: cannot measure, no clocks.txt from the flat timing session" % corner)
        return
    status = read_status(status_path)
    if status["clocks"] != "propagated" or status["tree"] != "built":
        check.expect(False, "%s: cannot measure, clocks %s and tree %s (%s)"
                     % (corner, status["clocks"], status["tree"], "; ".join(status["sources"])))
        return
    tables = {}
    for name in ("clock_sinks", "slice_pins", "port_registers"):
        path = os.path.join(folder, name + ".tsv")
        if not os.path.exists(path):
            check.expect(False, "%s: cannot measure, %s.tsv is missing" % (corner, name))
            return
        tables[name] = read_table(path)

    # insertion and skew at every flop and macro pin
    by_clock = {}
    for row in tables["clock_sinks"]:
        by_clock.setdefault(row["clock"], []).append(row)
    check.expect(bool(by_clock), "%s: clock sinks found (%d)" % (corner, len(tables["clock_sinks"])))
    means = {}
    for clock, rows in sorted(by_clock.items()):
        late = sorted(rows, key=lambda row: float(row["late_ps"]))
        first, last = late[0], late[-1]
        limit = INSERTION.get(clock)
        if limit is None:
            check.expect(False, "%s: %s has no insertion limit in the plan" % (corner, clock))
        else:
            check.expect(float(last["late_ps"]) <= limit,
                         "%s: %s insertion %.1f ps at most %.0f (%d sinks, %d macro pins; latest %s)"
                         % (corner, clock, float(last["late_ps"]), limit, len(rows),
                            sum(row["kind"] == "macro" for row in rows), last["pin"]))
        skew = float(last["late_ps"]) - float(first["late_ps"])
        check.expect(skew <= SKEW, "%s: %s skew %.1f ps at most %.0f, flat across top and slices (earliest %s)"
                     % (corner, clock, skew, SKEW, first["pin"]))
        middles = [(float(row["early_ps"]) + float(row["late_ps"])) / 2 for row in rows]
        means[clock] = sum(middles) / len(middles)

    # the four slice clock pins
    pins = tables["slice_pins"]
    if len(pins) != 4:
        check.expect(False, "%s: cannot measure, %d slice clock pins found, not 4" % (corner, len(pins)))
    else:
        arrivals = [float(row["late_ps"]) for row in pins]
        check.expect(max(arrivals) - min(arrivals) <= SLICE_PIN_SPREAD,
                     "%s: slice clock pins within %.1f ps at most %.0f (%s)"
                     % (corner, max(arrivals) - min(arrivals), SLICE_PIN_SPREAD,
                        ", ".join("%s %.1f" % (row["slice"], float(row["late_ps"])) for row in pins)))

    # registers on port paths against the mean arrival of their clock
    sinks = {row["pin"]: row for row in tables["clock_sinks"]}
    registers = {row["register_clock_pin"] for row in tables["port_registers"]}
    unknown = sorted(pin for pin in registers if pin not in sinks)
    check.expect(not unknown, "%s: every port register has an arrival (%d without%s)"
                 % (corner, len(unknown), ", such as " + unknown[0] if unknown else ""))
    worst = None
    for pin in registers - set(unknown):
        row = sinks[pin]
        offset = abs((float(row["early_ps"]) + float(row["late_ps"])) / 2 - means[row["clock"]])
        if worst is None or offset > worst[0]:
            worst = (offset, pin, row["clock"])
    if worst is None:
        check.expect(False, "%s: cannot measure, no register on a port path" % corner)
    else:
        check.expect(worst[0] <= PORT_REGISTER_OFFSET,
                     "%s: port registers within %.1f ps of their clock's mean arrival, at most %.0f (%d registers; "
                     "worst %s on %s, mean %s)"
                     % (corner, worst[0], PORT_REGISTER_OFFSET, len(registers), worst[1], worst[2],
                        ", ".join("%s %.1f ps" % item for item in sorted(means.items()))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="flat timing report folders, one a corner")
    arguments = parser.parse_args()
    check = Check()
    for folder in arguments.sessions:
        try:
            check_corner(check, folder)
        except (KeyError, ValueError, OSError) as error:
            check.expect(False, "%s: cannot measure, unreadable report (%s)" % (folder, error))
    if check.misses:
        print("%d misses" % len(check.misses))
        sys.exit(1)
    print("clock targets met")


if __name__ == "__main__":
    main()
