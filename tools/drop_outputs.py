#!/usr/bin/env python3
import re
import sys


def drop_outputs(text, ports):
    for port in ports:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if not header or not re.search(rf"\b{port}\b", header.group(1)):
            sys.exit(f"drop_outputs.py: {port} is not a port of the top module")
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[: header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs.py: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drop_outputs.py NETLIST PORT... > COPY")
    with open(sys.argv[1]) as netlist:
        sys.stdout.write(drop_outputs(netlist.read(), sys.argv[2:]))


if __name__ == "__main__":
    main()
