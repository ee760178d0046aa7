#!/usr/bin/env python3
"""Endpoints that an eqcheck report finds different, one line each for flow/eco_cones.py.

Usage: eco_points.py REPORT.json OUT.txt
"""

import json
import re
import sys

# eqcheck names a register's next state as INSTANCE:data, a macro's input as INSTANCE.PIN
# and an output by its port.
PIN_OF = {"data": "D"}


def endpoint(name):
    if ":" in name:
        instance, kind = name.rsplit(":", 1)
        if kind not in PIN_OF:
            sys.exit("eco_points: FAIL, unknown point kind in %s" % name)
        return "%s %s -" % (instance, PIN_OF[kind])
    pin = re.fullmatch(r"(.+)\.([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", name)
    if pin:
        return "%s %s %s" % (pin.group(1), pin.group(2), pin.group(3) or "-")
    return "port %s -" % name


def main():
    report_path, out_path = sys.argv[1:3]
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("verdict") == "EQUIVALENT":
        sys.exit("eco_points: the report is a pass, there is nothing to name")
    names = [item["golden"] for item in report["comparison"].get("differences", [])]
    names += [item["golden"] for item in (report.get("diagnosis") or {}).get("failing", [])]
    if not names:
        sys.exit("eco_points: FAIL, the report names no difference (verdict %s)" % report.get("verdict"))
    lines = sorted({endpoint(name) for name in names})
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("eco_points: %d endpoints named" % len(lines))


if __name__ == "__main__":
    main()
