#!/usr/bin/env python3
"""Gather the flat timing sessions' summaries into one table and fail unless every session passed."""

import os
import sys


def read_summary(path):
    fields = {"misses": []}
    if not os.path.exists(path):
        return fields
    with open(path) as stream:
        for line in stream:
            key, _, value = line.strip().partition(": ")
            if key == "miss":
                fields["misses"].append(value)
            elif key:
                fields[key] = value
    return fields


def main():
    failed = 0
    print("%-8s %-6s %-6s %-11s %10s %10s %14s  %s" % ("mode", "corner", "check", "clocks", "WNS (ps)", "TNS (ps)",
                                                       "boundary (ps)", "result"))
    for path in sys.argv[1:]:
        fields = read_summary(path)
        result = fields.get("result", "incomplete")
        if result != "pass":
            failed += 1
        print("%-8s %-6s %-6s %-11s %10s %10s %14s  %s" % (
            fields.get("mode", "?"), fields.get("corner", "?"), fields.get("check", "?"), fields.get("clocks", "?"),
            fields.get("wns_ps", "-"), fields.get("tns_ps", "-"), fields.get("boundary_wns_ps", "-"),
            result + ("" if "result" in fields else " (" + os.path.dirname(path) + " has no result)")))
        for text in fields["misses"]:
            print("    miss: " + text)
    if failed or len(sys.argv) < 2:
        print("%d of %d sessions did not pass" % (failed, len(sys.argv) - 1))
        sys.exit(1)
    print("every session passed")


if __name__ == "__main__":
    main()
