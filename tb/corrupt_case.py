#!/usr/bin/env python3
"""Flip one expected bit in a copy of a model case, for make bench-selftest."""
import sys
from pathlib import Path


def flip_output(folder):
    # First valid output that is not repeated, bit 0 of out_q
    path = folder / "expect.hex"
    lines = path.read_text().splitlines()
    cycle = -1
    for index, line in enumerate(lines):
        if line.startswith("//") or not line.strip():
            continue
        if line.startswith("*"):
            cycle += int(line.split()[1], 16)
            continue
        cycle += 1
        fields = line.split()
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if fields[0] == "1" and not following.startswith("*"):
            fields[4] = f"{int(fields[4], 16) ^ 1:04x}"
            lines[index] = " ".join(fields)
            path.write_text("\n".join(lines) + "\n")
            return f"cycle {cycle}: out"
    sys.exit("no valid output record to flip")


def flip_read(folder):
    # First read that compares bit 0
    path = folder / "ops.hex"
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("//") or len(fields) != 5:
            continue
        if fields[1] == "02" and int(fields[4], 16) & 1:
            fields[3] = f"{int(fields[3], 16) ^ 1:08x}"
            lines[index] = " ".join(fields)
            path.write_text("\n".join(lines) + "\n")
            return f"ops line {index + 1} ("
    sys.exit("no read to flip")


target, folder = sys.argv[1], Path(sys.argv[2])
print(flip_output(folder) if target == "expect" else flip_read(folder))
