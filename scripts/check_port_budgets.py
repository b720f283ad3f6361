#!/usr/bin/env python3
"""Hold the port delays of SDC files, as the timer wrote them back, to a least maximum delay."""

import argparse
import fnmatch
import re
import sys

from check_floorplan import Check, unescape

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?\d+(?:\.\d+)?)\s+(.*)$")


def read_directions(path):
    directions = {}
    section = False
    record = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["PINS"]:
                section = True
            elif section and words[:2] == ["END", "PINS"]:
                break
            elif section:
                record += " " + line.strip()
                if record.endswith(";"):
                    name = re.match(r"\s*-\s+(\S+)", record)
                    way = re.search(r"\+\s+DIRECTION\s+(\S+)", record)
                    if name and way:
                        directions[unescape(name.group(1))] = way.group(1).lower()
                    record = ""
    if not directions:
        raise ValueError("%s has no pins" % path)
    return directions


def read_delays(path, clock):
    """{(port, way): {(side, edge): [delays]}} of the given clock"""
    found = {}
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        clocks = re.findall(r"-clock\s+(?:\[get_clocks\s+\{?([^}\]]+)\}?\]|(\S+))", line)
        ports = re.search(r"\[get_ports\s+\{([^}]*)\}\]\s*$", line) or re.search(r"\[get_ports\s+(\S+)\]\s*$", line)
        if not match or len(clocks) != 1 or not ports:
            raise ValueError("%s: unread line: %s" % (path, line[:120]))
        if (clocks[0][0] or clocks[0][1]).strip() != clock:
            continue
        way, value, rest = match.group(1), float(match.group(2)), match.group(3)
        sides = [side for side in ("min", "max") if "-" + side in rest.split()] or ["min", "max"]
        edges = [edge for edge in ("rise", "fall") if "-" + edge in rest.split()] or ["rise", "fall"]
        for port in ports.group(1).split():
            for side in sides:
                for edge in edges:
                    found.setdefault((unescape(port), way), {}).setdefault((side, edge), []).append(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the ports and their directions")
    parser.add_argument("--ports", required=True, help="glob pattern of the ports")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--max", type=float, required=True, help="least maximum delay, in the SDC's time unit")
    parser.add_argument("sdc", nargs="+", help="constraints written back by the timer, one file a mode")
    args = parser.parse_args()

    directions = read_directions(args.def_file)
    ports = sorted(name for name, way in directions.items()
                   if fnmatch.fnmatchcase(name, args.ports) and way in ("input", "output"))
    check = Check()
    check.expect(bool(ports), "ports matching %s in %s: %d" % (args.ports, args.def_file, len(ports)))
    for path in args.sdc:
        delays = read_delays(path, args.clock)
        short = []
        for port in ports:
            given = delays.get((port, directions[port]), {})
            worst = min((max(given[key]) for key in given if key[0] == "max"), default=None)
            if worst is None or len(given.get(("max", "rise"), [])) == 0 or len(given.get(("max", "fall"), [])) == 0 \
                    or worst < args.max:
                short.append("%s (%s)" % (port, "none" if worst is None else "%g" % worst))
        check.expect(ports and not short, "%s: %d of %d ports with a maximum delay of at least %g after %s%s"
                     % (path, len(ports) - len(short), len(ports), args.max, args.clock,
                        ("; short: " + ", ".join(short[:3]) + (" ..." if len(short) > 3 else "")) if short else ""))
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
