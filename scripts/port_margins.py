#!/usr/bin/env python3
"""Port margin per interface, mode and corner, from a sign-off run.

Reads the timer's endpoint table (timing/MODE/CORNER/sta.tsv) of a
`signoff run` folder and prints, for each interface of the block, the worst
setup and hold slack of the paths that start at one of its input ports or
end at one of its output ports, as an reStructuredText list-table. The
integration notes' port margin tables are made by this script.

    port_margins.py RUN_FOLDER MODE RUN_NAME

A missing table, a line that does not parse or an interface without a path
stops the script with status 1, so that no margin is left blank.
"""
import pathlib
import sys

INTERFACES = [
    ("request and promote", ("req_", "promote_")),
    ("fill", ("fill_",)),
    ("command", ("cmd_",)),
    ("fragment return", ("frag_",)),
    ("AHB", ("ahb_",)),
]
CORNERS = ["SS", "TT", "FF"]


def interface_of(name):
    for interface, prefixes in INTERFACES:
        if name.startswith(prefixes):
            return interface
    return None


def worst(folder, mode, corner):
    """worst setup and hold slack in ps of each interface at one corner"""
    table = pathlib.Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"port_margins: {table} is missing")
    result = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            sys.exit(f"port_margins: {table}:{number} does not parse: {line}")
        kind, slack, end, start = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
        # a port has no pin name after a slash
        port = end if "/" not in end else (start if "/" not in start else None)
        if port is None:
            continue
        interface = interface_of(port)
        if interface is None:
            continue
        side = "setup" if kind == "max" else "hold"
        key = (interface, side)
        if key not in result or slack < result[key]:
            result[key] = slack
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder, mode, run = sys.argv[1:]
    figures = {corner: worst(folder, mode, corner) for corner in CORNERS}
    print(f".. list-table:: Port margins in {mode}, worst slack of the interface's port paths")
    print("   :header-rows: 1")
    print()
    print("   * - interface")
    for side in ("setup", "hold"):
        for corner in CORNERS:
            print(f"     - {side} {corner}")
    for interface, _ in INTERFACES:
        print(f"   * - {interface}")
        for side in ("setup", "hold"):
            for corner in CORNERS:
                slack = figures[corner].get((interface, side))
                if slack is None:
                    sys.exit(f"port_margins: no {side} path of {interface} at {corner} in {mode}")
                print(f"     - {slack:+.1f} ps ({run})")


if __name__ == "__main__":
    main()
