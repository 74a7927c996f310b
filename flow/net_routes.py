#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# net_routes.py
# Nets whose routing differs between two DEF files
# ----------------------------------------------------------------------------

import sys


def routes(path):
    nets = {}
    name = None
    parts = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside or not text:
                continue
            if text.startswith("- "):
                name = text.split()[1]
                parts = []
            parts.append(text)
            if text.endswith(";"):
                joined = " ".join(parts)
                start = joined.find("+ ROUTED")
                nets[name] = joined[start:] if start >= 0 else ""
    if not inside:
        raise SystemExit("net_routes: no NETS section in %s" % path)
    return nets


before = routes(sys.argv[1])
after = routes(sys.argv[2])
for name in sorted(set(before) | set(after)):
    if before.get(name) != after.get(name):
        print(name)
