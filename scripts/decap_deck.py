#!/usr/bin/env python3
# ============================================================================
# decap_deck.py: ngspice deck for one decap cell's supply capacitance
# ============================================================================
# python3 scripts/decap_deck.py NETLIST CELL MODELS VOLTAGE TEMPERATURE FREQUENCY > DECK
import re
import sys


def cell_netlist(path, cell):
    """Subcircuits of CELL and its parasitic networks, in ngspice's syntax."""
    lines = []
    keep = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0].lower() == ".subckt":
                keep = words[1] == cell or words[1].startswith(f"PM_{cell}%")
            if keep:
                # Extraction notes ($X=, $layer=) are no ngspice syntax. FinFET
                # width is set by nfin alone, and the OSDI model takes no W.
                line = re.sub(r"\s\$.*$", "", line.rstrip("\n"))
                line = re.sub(r"\sW=\S+", "", line)
                if line.strip() in ("", "+") or line.startswith("*"):
                    continue
                if re.match(r"[Mm]\w*\s", line):
                    line = "N" + line
                lines.append(line)
            if words and words[0].lower() == ".ends":
                keep = False
    if not any(line.split()[:2] == [".subckt", cell] for line in lines if line.startswith(".subckt")):
        raise SystemExit(f"decap_deck: {cell} not found in {path}")
    return lines


def deck(netlist, cell, models, voltage, temperature, frequency, shunt=False):
    return "\n".join([
        f"* {cell}: capacitance from VDD to VSS at {voltage} V, {temperature} C",
        f".include {models}",
        *cell_netlist(netlist, cell),
        "",
        f".temp {temperature}",
        *([".option rshunt=1e12"] if shunt else []),
        f"vdd vdd 0 dc {voltage} ac 1",
        "vss vss 0 dc 0",
        f"xcell vss vdd {cell}",
        "",
        ".control",
        "op",
        "print all",
        f"ac lin 1 {frequency} {frequency}",
        "let capacitance = -imag(i(vdd)) / (2 * pi * real(frequency))",
        "let conductance = -real(i(vdd))",
        "print capacitance conductance",
        ".endc",
        ".end",
        "",
    ])


if __name__ == "__main__":
    if len(sys.argv) != 7:
        raise SystemExit("usage: decap_deck.py NETLIST CELL MODELS VOLTAGE TEMPERATURE FREQUENCY")
    sys.stdout.write(deck(*sys.argv[1:]))
