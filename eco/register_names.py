#!/usr/bin/env python3
"""Rename registers of a synthesized netlist after the spare flops that an ECO put them on."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--names", required=True, help="lines of 'register spare', the register as in the RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    pairs = [line.split() for line in open(args.names) if line.strip()]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        sys.exit(f"register_names: {args.names} holds no pairs or an unread line")

    # Each register's cell is named after it with a suffix from synthesis, escaped with a backslash
    for register, spare in pairs:
        pattern = re.compile(r"\\" + re.escape(register) + r"\$\S* ")
        text, count = pattern.subn(spare + " ", text)
        if count != 1:
            sys.exit(f"register_names: {count} cells of {register} in {args.netlist}, not one")
        print(f"register_names: {register} is {spare}")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
