#!/usr/bin/env python3
"""Bad inputs for the idle power self-test"""

import argparse
import pathlib
import sys

CLOCK_HALF_PS = 468


def write_vcd(path, scopes, names):
    lines = ["$timescale 1ps $end"]
    lines += [f"$scope module {scope} $end" for scope in scopes]
    codes = {}
    for index, name in enumerate(names):
        codes[name] = chr(ord("!") + index)
        lines.append(f"$var wire 1 {codes[name]} {name} $end")
    lines += ["$upscope $end"] * len(scopes)
    lines.append("$enddefinitions $end")

    # Toggle every signal at the core clock's pace for ten cycles
    for step in range(21):
        lines.append(f"#{step * CLOCK_HALF_PS}")
        lines += [f"{step % 2}{code}" for code in codes.values()]
    path.write_text("\n".join(lines) + "\n")
    print(f"write_cases: {path}, scope {'/'.join(scopes)}, {len(names)} signals")


def write_one_net_spef(path):
    header = ['*SPEF "IEEE 1481-1998"', '*DESIGN "dcp_slice"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
              '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
              "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY"]
    net = ["", "*D_NET cfg_clear 0.001", "*CONN", "*P cfg_clear I", "*CAP", "1 cfg_clear 0.001", "*END"]
    path.write_text("\n".join(header + net) + "\n")
    print(f"write_cases: {path}, the net cfg_clear alone")


def write_code_valid_high(path, netlist):
    if not netlist.is_file():
        sys.exit(f"write_cases: FAIL  {netlist} is missing")
    text = netlist.read_text()
    driver = ".Y(code_valid));"
    if text.count(driver) != 1:
        sys.exit(f"write_cases: expected one driver '{driver}' in {netlist}, found {text.count(driver)}")
    text = text.replace(driver, ".Y(code_valid_cut));")
    end = text.rstrip().rfind("endmodule")
    if end < 0:
        sys.exit(f"write_cases: no endmodule in {netlist}")
    text = text[:end] + " wire code_valid_cut;\n assign code_valid = 1'b1;\n" + text[end:]
    path.write_text(text)
    print(f"write_cases: {path}, {netlist} with code_valid tied high")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--tile-netlist", help="routed tile netlist to copy with code_valid tied high")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # The tile's own port names under another bench's scope
    write_vcd(folder / "foreign_scope.vcd", ["other_tb", "dut"], ["core_clk", "fabric_clk", "key_valid"])

    # The bench's scope with names that the tile does not have
    write_vcd(folder / "foreign_names.vcd", ["tile_idle_tb", "dut"], ["other_clk", "other_valid", "other_ready"])

    # Slice parasitics of one net
    write_one_net_spef(folder / "one_net_slice.spef")

    # A tile that offers a code beat in every cycle
    if args.tile_netlist:
        write_code_valid_high(folder / "code_valid_high.v", pathlib.Path(args.tile_netlist))


if __name__ == "__main__":
    main()
