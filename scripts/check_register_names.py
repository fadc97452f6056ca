#!/usr/bin/env python3
"""Every flop of a netlist must carry the name of an RTL register bit.

    scripts/check_register_names.py --netlist build/ric/1_synth.v
"""

import argparse
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

# Registers that synthesis adds, or recodes, and the RTL does not have
FSM = "fsm recodes the state machine one-hot, so its bits follow the new code"
TOOL_REGISTERS = {
    "u_tracker.hits$rdreg[0][*]":
        "memory_dff folds the address register step_count[2:0] into the read "
        "port of hits, and memory_map rebuilds it as a copy of those three flops",
    "u_bridge.state[*]": FSM,
    "u_bridge.u_wdata_gate.enable": FSM + ", and this bit is named after the PENDING decode",
    "u_registers.state[*]": FSM,
    "u_store.access[*]": FSM,
    "u_time_base.state[*]": FSM,
    "la_running": FSM + ", and this bit is named after the RUNNING decode",
    "u_tracker.phase[*]": FSM,
}

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
CELL_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]*_?$")
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\(.*\)$", re.S)


def unescape(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def rtl_registers(root, taps, flow_home, work):
    """Names of every register bit of the RTL, memories mapped word by word."""
    design = json.load(open(os.path.join(root, "design.json")))
    sources = [os.path.join(root, path) for path in design["files"]]
    lib_dir = os.path.join(flow_home, "platforms", design["platform"], "lib", "NLDM")
    libraries = glob.glob(os.path.join(lib_dir, "asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib"))[:1]
    libraries += [os.path.join(lib_dir, f"{macro}.lib") for macro in design["macros"]]
    if len(libraries) != len(design["macros"]) + 1:
        raise SystemExit(f"check_register_names: no sequential LVT library in {lib_dir}")
    for path in sources + libraries:
        if not os.path.isfile(path):
            raise SystemExit(f"check_register_names: missing {path}")

    # Memories are mapped before any memory pass can merge their words, so
    # that a flop is named after the word that the RTL declares.
    rtl_json = os.path.join(work, "rtl.json")
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [
        f"read_slang --top {design['top']} -G TAPS={taps} --ignore-assertions " + " ".join(sources),
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten",
        "memory_collect",
        "memory_map",
        "opt_expr -keepdc",
        "opt_clean",
        "select -assert-none t:$mem* t:$memrd* t:$memwr*",
        f"write_json {rtl_json}",
    ]
    script_path = os.path.join(work, "rtl.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    log_path = os.path.join(work, "rtl.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["yosys", "-q", "-s", script_path], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit(f"check_register_names: yosys did not run on the RTL: {error}")
    if result.returncode != 0:
        raise SystemExit(f"check_register_names: yosys failed on the RTL, see {log_path}")

    module = json.load(open(rtl_json))["modules"][design["top"]]

    # Aliases
    # Flattening joins each port to its outer net through a $buf cell, and a
    # multiplexer bit with equal inputs is a wire after optimization, so a
    # register bit goes by every name along those.
    parent = {}

    def root_of(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for cell in module["cells"].values():
        pins = cell["connections"]
        if cell["type"] == "$buf":
            pairs = zip(pins["A"], pins["Y"])
        elif cell["type"] == "$mux":
            pairs = ((a, y) for a, b, y in zip(pins["A"], pins["B"], pins["Y"]) if a == b)
        else:
            continue
        for a, y in pairs:
            if isinstance(a, int) and isinstance(y, int):
                parent[root_of(y)] = root_of(a)

    bit_names = {}
    for net, info in module["netnames"].items():
        if info.get("hide_name") or net.startswith("$"):
            continue
        bits = info["bits"]
        offset = info.get("offset", 0)
        for position, bit in enumerate(bits):
            if len(bits) == 1 and offset == 0:
                label = net
            elif info.get("upto"):
                label = f"{net}[{offset + len(bits) - 1 - position}]"
            else:
                label = f"{net}[{offset + position}]"
            bit_names.setdefault(root_of(bit), set()).add(label)

    registers = []
    for cell in module["cells"].values():
        if not re.match(r"^\$_?(a|s|al)?dff", cell["type"].lower()):
            continue
        for bit in cell["connections"]["Q"]:
            registers.append(bit_names.get(root_of(bit), set()))
    if not registers:
        raise SystemExit("check_register_names: the RTL read gave no register")
    return registers


def netlist_flops(path):
    """Flop instance names of a flat netlist, without the cell-type suffix."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    flops = []
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
            continue
        if statement.startswith(("endmodule", "wire", "input", "output", "inout", "assign")):
            continue
        instance = STATEMENT.match(statement)
        if not instance:
            raise SystemExit(f"check_register_names: cannot read statement '{statement[:80]}'")
        master, name = instance.groups()
        if FLOP.match(master):
            flops.append(CELL_SUFFIX.sub("", unescape(name)))
    if modules != 1:
        raise SystemExit(f"check_register_names: expected one flat module, found {modules}")
    if not flops:
        raise SystemExit("check_register_names: the netlist has no flop")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--taps", default=os.environ.get("TAPS", "3"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--work", help="folder for the RTL read (default: a temporary one)")
    parser.add_argument("--show", type=int, default=20, help="unnamed flops to print")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        raise SystemExit(f"check_register_names: missing {args.netlist}")
    flops = netlist_flops(args.netlist)

    if args.work:
        os.makedirs(args.work, exist_ok=True)
        registers = rtl_registers(args.root, args.taps, args.flow_home, args.work)
    else:
        with tempfile.TemporaryDirectory() as work:
            registers = rtl_registers(args.root, args.taps, args.flow_home, work)

    # Pairing
    names = set().union(*registers)
    seen = set()
    duplicates = []
    unnamed = []
    allowed = {pattern: 0 for pattern in TOOL_REGISTERS}
    for flop in flops:
        if flop in seen:
            duplicates.append(flop)
        seen.add(flop)
        pattern = next((p for p in TOOL_REGISTERS if fnmatch.fnmatchcase(flop, p.replace("[", "[[]"))), None)
        if pattern:
            allowed[pattern] += 1
        elif flop not in names:
            unnamed.append(flop)
    paired = len(flops) - len(unnamed) - sum(allowed.values())
    lost = sum(1 for aliases in registers if not aliases & seen)

    print(f"RTL register bits      {len(registers)}")
    print(f"netlist flops          {len(flops)}")
    print(f"paired by name         {paired}")
    for pattern, count in allowed.items():
        print(f"tool register          {count:5d}  {pattern}")
    print(f"no RTL register        {len(unnamed)}")
    print(f"RTL bits without flop  {lost}")

    failures = []
    for flop in sorted(unnamed)[:args.show]:
        print(f"  {flop}")
    if len(unnamed) > args.show:
        print(f"  and {len(unnamed) - args.show} more")
    if unnamed:
        failures.append(f"{len(unnamed)} flops carry no RTL register name")
    if duplicates:
        failures.append(f"{len(duplicates)} names are taken by more than one flop, such as {duplicates[0]}")
    for pattern, count in allowed.items():
        if count == 0:
            failures.append(f"tool register {pattern} matches no flop")

    for failure in failures:
        print(f"check_register_names: {failure}")
    if failures:
        print("check_register_names: FAIL")
        return 1
    print("check_register_names: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
