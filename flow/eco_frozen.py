#!/usr/bin/env python3
"""Rewrites the [frozen] except list of an ECO's sign-off configuration.

Usage: eco_frozen.py REMOVED.txt CONFIG.toml [EDITS.tcl]

REMOVED.txt is the ECO's list of removed cells, a line each: instance and master.
Registers that EDITS.tcl adds join the list, since each is a new sink of the clock tree.
The list in CONFIG.toml runs from the line 'except = [' to the line ']'.
"""

import re
import sys


def main():
    removed_path, config_path = sys.argv[1:3]
    names = []
    with open(removed_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                sys.exit("eco_frozen: FAIL, unread line in %s: %s" % (removed_path, line.strip()))
            names.append(words[0])
    if not names:
        sys.exit("eco_frozen: FAIL, no removed cells in %s" % removed_path)
    added = []
    if len(sys.argv) > 3:
        with open(sys.argv[3]) as handle:
            for line in handle:
                match = re.match(r"eco_cell \{([^}]*)\} (DFF|SDF)\S*", line)
                if match:
                    added.append(match.group(1))
    names += added
    with open(config_path) as handle:
        text = handle.read()
    entries = ["    \"%s\"," % name.replace("\\", "\\\\").replace("\"", "\\\"") for name in sorted(names)]
    block = "except = [\n" + "\n".join(entries) + "\n]"
    text, count = re.subn(r"(?ms)^except = \[\n.*?^\]", lambda match: block, text)
    if count != 1:
        sys.exit("eco_frozen: FAIL, %s has %d except lists, not one" % (config_path, count))
    with open(config_path, "w") as handle:
        handle.write(text)
    print("eco_frozen: %d removed cells and %d added registers listed" % (len(names) - len(added), len(added)))


if __name__ == "__main__":
    main()
