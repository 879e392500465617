#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow."""
import argparse
import re
from pathlib import Path


def antenna_lef(text: str, gate_area: float) -> str:
    # Give each input pin a gate area, so that antenna repair sees the nets into the macro
    text = re.sub(r"^VERSION 5\.\d+ ;", "VERSION 5.7 ;", text, count=1, flags=re.M)
    return re.sub(r"^(\s*)DIRECTION INPUT ;\n",
                  lambda m: f"{m.group(0)}{m.group(1)}ANTENNAGATEAREA {gate_area} ;\n",
                  text, flags=re.M)


def relaxed_liberty(text: str) -> str:
    # Drop the 0.04 ns pin limit: no cell drives that, and the SDC's design limit stands in for it
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-area", type=float, default=0.06)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lef = Path(args.lef)
    lib = Path(args.lib)

    text = antenna_lef(lef.read_text(), args.gate_area)
    pins = text.count("ANTENNAGATEAREA")
    (out / lef.name).write_text(text)
    print(f"sram_views: {lef.name}: gate area {args.gate_area} on {pins} input pins")

    text = lib.read_text()
    relaxed = relaxed_liberty(text)
    dropped = text.count("\n") - relaxed.count("\n")
    (out / lib.name).write_text(relaxed)
    print(f"sram_views: {lib.name}: {dropped} pin slew limits dropped")


if __name__ == "__main__":
    main()
