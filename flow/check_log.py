#!/usr/bin/env python3
"""Fail a stage whose log holds a message from the stop list."""
import re
import sys
from pathlib import Path


def main():
    log, stop_list = Path(sys.argv[1]), Path(sys.argv[2])
    patterns = [line.strip() for line in stop_list.read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    found = [line for line in log.read_text(errors="replace").splitlines()
             if any(re.search(pattern, line) for pattern in patterns)]
    for line in found[:20]:
        print(f"check_log: {log.name}: {line}")
    if found:
        sys.exit(f"check_log: {log.name}: {len(found)} messages stop the flow")


if __name__ == "__main__":
    main()
