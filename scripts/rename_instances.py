#!/usr/bin/env python3
"""Copies a flat netlist with instances renamed, from a file of old and new names."""
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rename_instances.py NETLIST|- NAMES > COPY")
    text = sys.stdin.read() if sys.argv[1] == "-" else open(sys.argv[1]).read()
    renamed = 0
    for line in open(sys.argv[2]):
        if not line.strip() or line.startswith("#"):
            continue
        old, new = line.split()
        pattern = re.compile(rf"^(\s*\w+\s+){re.escape(escaped(old).rstrip())}(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(new) + match.group(2), text)
        if count != 1:
            sys.exit(f"rename_instances.py: {count} instances named {old}")
        renamed += 1
    if not renamed:
        sys.exit(f"rename_instances.py: no names in {sys.argv[2]}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
