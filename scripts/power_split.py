#!/usr/bin/env python3
"""Split a sign-off run's power at TT into clock network, registers, other
logic and SRAMs.

Reads the run's power/instances.tsv (one row per instance: internal,
switching, leakage and total watts) and its report.json (power_mw, the
total). A net's switching power is counted at its driver, so the clock
network is the clock tree's buffers (clkbuf_*) and the clock gates (ICG*),
with the wires and clock pins they drive. Registers are the scan flops
(SDFH*), SRAMs the fakeram instances, and other logic every other cell;
fill and tap cells draw only leakage and count there. The run's total also
holds the SRAM powers that the limits give for each macro ([power]
macro_mw), which the instance file does not list, so the SRAM figure is the
SRAM instances plus that difference. The script stops on a missing file or
column, an unparsed row, or a difference that is not those macro powers
within 0.05 mW.
"""
import argparse
import csv
import json
import pathlib
import sys
import tomllib

COLUMNS = ("instance", "cell", "total_w")


def group(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if instance.startswith("clkbuf_") or cell.startswith("ICG"):
        return "clock network"
    if cell.startswith("SDFH"):
        return "registers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=pathlib.Path, help="a sign-off run's output folder")
    parser.add_argument("--limits", type=pathlib.Path, default=pathlib.Path("signoff/ric.limits.toml"))
    args = parser.parse_args()
    table = args.run / "power" / "instances.tsv"
    report = args.run / "report.json"
    for path in (table, report, args.limits):
        if not path.is_file():
            sys.exit(f"power_split: FAIL no {path}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power_split: FAIL {report} has no power_mw figure")
    total = float(figures["power_mw"])

    sums = {name: 0.0 for name in ("clock network", "registers", "other logic", "SRAMs")}
    counts = dict.fromkeys(sums, 0)
    sram_cells = {}
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"power_split: FAIL {table} lacks the columns {', '.join(missing)}")
        for line, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_split: FAIL {table} line {line} is not a power row: {row}")
            name = group(row["instance"], row["cell"])
            if name == "SRAMs":
                sram_cells[row["cell"]] = sram_cells.get(row["cell"], 0) + 1
            sums[name] += watts * 1e3
            counts[name] += 1
    if not counts["SRAMs"] or not counts["clock network"]:
        sys.exit(f"power_split: FAIL {table} lists no SRAM or no clock cell")
    macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        sys.exit(f"power_split: FAIL {args.limits} gives no [power] macro_mw")
    specified = sum(float(macro_mw[cell]) * count for cell, count in sram_cells.items() if cell in macro_mw)
    if set(sram_cells) - set(macro_mw):
        sys.exit(f"power_split: FAIL no macro power for {', '.join(sorted(set(sram_cells) - set(macro_mw)))}")
    listed = sum(sums.values())
    added = total - listed
    if abs(added - specified) > 0.05:
        sys.exit(f"power_split: FAIL the run's total {total:.2f} mW less the instances' {listed:.2f} mW is "
                 f"{added:.2f} mW, not the limits' macro powers of {specified:.2f} mW")

    print(f"power_split: {args.run}, TT, total {total:.2f} mW")
    print(f"{'group':16} {'cells':>8} {'power':>10}")
    for name in ("clock network", "registers", "other logic"):
        print(f"{name:16} {counts[name]:8d} {sums[name]:7.2f} mW")
    print(f"{'SRAMs':16} {counts['SRAMs']:8d} {sums['SRAMs'] + added:7.2f} mW"
          f"  ({sums['SRAMs']:.2f} in the instances, {added:.2f} from the limits' macro powers)")
    print(f"{'total':16} {sum(counts.values()):8d} {total:7.2f} mW")


if __name__ == "__main__":
    main()
