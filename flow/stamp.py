#!/usr/bin/env python3
"""Write a stage's input stamp, only when the inputs' content has changed."""
import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        digest.update(item.encode() + b"\0")
        path = Path(item)
        if path.is_file():
            with path.open("rb") as handle:
                for chunk in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(chunk)
        elif "=" not in item:
            sys.exit(f"stamp: {item} is missing")
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
        print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main()
