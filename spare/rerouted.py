#!/usr/bin/env python3
"""Nets whose wires differ between two DEFs: new nets, and nets of the start."""
import sys


def wires(path):
    found, name, parts, inside = {}, None, [], False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                inside = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- ") and name is None:
                name, parts = text.split()[1], []
                text = text[len(name) + 2:]
            if name is None:
                continue
            # Connections in parentheses come ahead of the first '+'
            if not parts and "+" not in text:
                if text.endswith(";"):
                    found[name], name = "", None
                continue
            parts.append(text[text.index("+"):] if not parts else text)
            if text.endswith(";"):
                found[name], name = " ".join(parts), None
    if not inside:
        sys.exit(f"rerouted: no NETS section in {path}")
    return found


if len(sys.argv) != 5:
    sys.exit("usage: rerouted.py START_DEF NEW_DEF TOUCHED_LIST OUT_PREFIX")
start, new = wires(sys.argv[1]), wires(sys.argv[2])
touched = set(open(sys.argv[3]).read().split())
added = sorted(new.keys() - start.keys())
moved = sorted(name for name in new.keys() & start.keys() if new[name] != start[name])
removed = sorted(start.keys() - new.keys())
for suffix, names in (("new", added), ("moved", moved), ("removed", removed)):
    with open(f"{sys.argv[4]}_{suffix}.txt", "w") as handle:
        handle.writelines(f"{name}\n" for name in names)
edited = [name for name in moved if name in touched]
print(f"rerouted: {len(added)} new nets, {len(moved)} nets of the start rerouted "
      f"({len(edited)} edited, {len(moved) - len(edited)} moved by the router), {len(removed)} removed")
