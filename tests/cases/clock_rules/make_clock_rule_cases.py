#!/usr/bin/env python3
"""Writes the clock rule check's cases good_rules.def and bad_rules.def (default into this folder).

A small clk tree: the port, a root buffer, a level 1 buffer, a tap buffer
and a leaf buffer that clocks two flops. The port net, the root net and the
level 1 net are planned on CLK_5W2S, the tap net on CLK_2S, and the leaf net
stays on the default rule. The ruled nets run on M4 and M7, and a signal
net runs beside the root net on M4.

In the good case every planned net carries its rule, is routed to it, and
the signal net keeps 0.048 um from the root net. The bad case has three
faults:
  * the signal net runs at the layer's minimum spacing of 0.024 um beside
    the root net (CLK_5W2S asks 0.048);
  * the level 1 net carries CLK_5W2S but is routed at the default width
    (TAPER), as a rule set after the route leaves it;
  * the tap net carries no rule.
"""

import os
import sys

HEADER = "# Written by tests/cases/clock_rules/make_clock_rule_cases.py; do not edit."


def write(path, bad):
    rules = """NONDEFAULTRULES 2 ;
- CLK_5W2S
  + LAYER M1 WIDTH 18 SPACING 18
  + LAYER M2 WIDTH 18 SPACING 18
  + LAYER M3 WIDTH 18 SPACING 18
  + LAYER M4 WIDTH 24 SPACING 48
  + LAYER M5 WIDTH 24 SPACING 48
  + LAYER M6 WIDTH 160 SPACING 64
  + LAYER M7 WIDTH 160 SPACING 64
  + LAYER M8 WIDTH 40 SPACING 40
  + LAYER M9 WIDTH 40 SPACING 40
 ;
- CLK_2S
  + LAYER M1 WIDTH 18 SPACING 18
  + LAYER M2 WIDTH 18 SPACING 18
  + LAYER M3 WIDTH 18 SPACING 18
  + LAYER M4 WIDTH 24 SPACING 48
  + LAYER M5 WIDTH 24 SPACING 48
  + LAYER M6 WIDTH 32 SPACING 64
  + LAYER M7 WIDTH 32 SPACING 64
  + LAYER M8 WIDTH 40 SPACING 40
  + LAYER M9 WIDTH 40 SPACING 40
 ;
END NONDEFAULTRULES
"""
    components = [
        ("clkbuf_clk_root", "BUFx24_ASAP7_75t_L", 30000, 10800),
        ("clkbuf_clk_1_0", "BUFx12_ASAP7_75t_L", 15000, 10800),
        ("clkbuf_clk_5_0", "BUFx12_ASAP7_75t_L", 15000, 5400),
        ("clkbuf_clk_6_0", "BUFx4_ASAP7_75t_L", 5000, 5400),
        ("reg_a", "SDFHx1_ASAP7_75t_L", 2000, 2160),
        ("reg_b", "SDFHx1_ASAP7_75t_L", 6000, 2160),
        ("drv", "INVx1_ASAP7_75t_L", 20000, 12960),
        ("rcv", "INVx1_ASAP7_75t_L", 26000, 12960),
    ]
    # The signal net's M4 run: 0.048 um above the root net's wire (its top
    # edge at 11.412 um) in the good case, 0.024 um in the bad one. The level
    # 1 net runs on M7, 160 nm wide in the good case and at the default 32 nm
    # (TAPER) in the bad one.
    root_y = 11400
    signal_y = root_y + 12 + (24 if bad else 48) + 12
    level1 = "+ ROUTED M7 TAPER ( 15000 11100 ) ( 15000 6000 )" if bad else "+ ROUTED M7 ( 15000 11100 ) ( 15000 6000 )"
    nets = [
        ("clk", [("PIN", "clk"), ("clkbuf_clk_root", "A")], "CLK_5W2S",
         "+ ROUTED M4 ( 40000 11400 ) ( 30500 11400 )"),
        ("clknet_clk_root", [("clkbuf_clk_root", "Y"), ("clkbuf_clk_1_0", "A")], "CLK_5W2S",
         f"+ ROUTED M4 ( 29500 {root_y} ) ( 15500 {root_y} )"),
        ("clknet_clk_1_0", [("clkbuf_clk_1_0", "Y"), ("clkbuf_clk_5_0", "A")], "CLK_5W2S", level1),
        ("clknet_clk_5_0", [("clkbuf_clk_5_0", "Y"), ("clkbuf_clk_6_0", "A")], None if bad else "CLK_2S",
         "+ ROUTED M4 ( 14500 5600 ) ( 5500 5600 )"),
        ("clknet_clk_6_0", [("clkbuf_clk_6_0", "Y"), ("reg_a", "CLK"), ("reg_b", "CLK")], None,
         "+ ROUTED M4 ( 5000 3000 ) ( 2000 3000 )"),
        ("n_signal", [("drv", "Y"), ("rcv", "A")], None,
         f"+ ROUTED M4 ( 18000 {signal_y} ) ( 26000 {signal_y} )"),
    ]
    lines = [HEADER, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN clock_rules ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 45000 16200 ) ;", "", rules,
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"- {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "", "PINS 1 ;",
              "- clk + NET clk + DIRECTION INPUT + USE CLOCK",
              "  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44000 11400 ) N ;",
              "END PINS", "", f"NETS {len(nets)} ;"]
    for name, pins, rule, route in nets:
        text = f"- {name}"
        for inst, pin in pins:
            text += f" ( {inst} {pin} )"
        if name.startswith("clk"):
            text += " + USE CLOCK"
        if rule:
            text += f" + NONDEFAULTRULE {rule}"
        lines += [text, f"  {route} ;"]
    lines += ["END NETS", "", "END DESIGN", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "good_rules.def"), bad=False)
    write(os.path.join(folder, "bad_rules.def"), bad=True)


if __name__ == "__main__":
    main()
