#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Remove the parameter list from every instance of the named black boxes in a "
        "netlist. The hardened views have no parameters, and OpenROAD's netlist reader takes none.")
    parser.add_argument("netlist")
    parser.add_argument("modules", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    total = 0
    for module in args.modules:
        pattern = re.compile(r"(\b%s\s*)#\((?:[^()]|\([^()]*\))*\)\s*" % re.escape(module))
        text, count = pattern.subn(r"\1", text)
        total += count
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"parameters dropped from {total} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
