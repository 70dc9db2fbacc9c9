#!/usr/bin/env python3
# ============================================================================
# decap_capacitance.py: supply capacitance of the kit's decap cells
# ============================================================================
# python3 scripts/decap_capacitance.py --out CSV --work DIR [--kit DIR] [--models DIR] CELL...
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from decap_deck import deck  # noqa: E402

# Corners of the Liberty views: typical, slow and fast
CORNERS = [
    ("tt", "7nm_TT.pm", 0.70, 25),
    ("ss", "7nm_SS.pm", 0.63, 100),
    ("ff", "7nm_FF.pm", 0.77, 0),
]

# The cells' gate and wiring resistances are below 100 ohm, so the current at
# 100 MHz is capacitive to well within 0.1%.
FREQUENCY = 100e6

# Every node of a settled decap is at one rail or the other.
RAIL_TOLERANCE = 0.05


def fail(message):
    print(f"decap_capacitance: {message}")
    sys.exit(1)


def measure(cell, corner, kit, models, work):
    name, model_file, voltage, temperature = corner
    flavour = cell.rsplit("_", 1)[1]
    netlist = os.path.join(kit, "netlist", f"asap7sc7p5t_28_{flavour}.sp")
    model_path = os.path.join(models, model_file)
    osdi = os.path.join(kit, "models", "osdi", "bsimcmg.osdi")
    for path in (netlist, model_path, osdi):
        if not os.path.isfile(path):
            fail(f"{cell} {name}: {path} is missing")

    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as init:
        init.write(f"osdi {osdi}\n")
    # ngspice
    # The operating point of some tie pairs does not converge (DECAPx2 in SLVT
    # at TT, in RVT at SS once shunted), so a deck that does not finish is run
    # again with a 1 Tohm shunt at every node, which moves no capacitance.
    deck_path = os.path.join(folder, f"{cell}.sp")
    log_path = os.path.join(folder, f"{cell}.log")
    result = None
    for shunt in (False, True):
        with open(deck_path, "w") as out:
            out.write(deck(netlist, cell, model_path, voltage, temperature, f"{FREQUENCY:.0f}", shunt))
        try:
            result = subprocess.run(["ngspice", "-b", f"{cell}.sp"], cwd=folder, capture_output=True,
                                    text=True, timeout=60)
            break
        except subprocess.TimeoutExpired:
            continue
        except OSError as error:
            fail(f"{cell} {name}: ngspice did not start ({error})")
    if result is None:
        fail(f"{cell} {name}: ngspice did not finish, with or without a shunt")
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    if result.returncode != 0:
        fail(f"{cell} {name}: ngspice exited with {result.returncode}, see {log_path}")
    errors = [line for line in output.splitlines() if re.match(r"\s*error", line, re.IGNORECASE)]
    if errors:
        fail(f"{cell} {name}: {errors[0].strip()}, see {log_path}")

    # Operating point: the tie pair must hold each gate at its rail.
    nodes = re.findall(r"^(\S+) = (\S+)$", output, re.MULTILINE)
    voltages = {node: float(value) for node, value in nodes
                if "#branch" not in node and node not in ("capacitance", "conductance")}
    if len(voltages) < 4:
        fail(f"{cell} {name}: no operating point in {log_path}")
    for node, value in voltages.items():
        if min(abs(value), abs(value - voltage)) > RAIL_TOLERANCE * voltage:
            fail(f"{cell} {name}: node {node} settled at {value:.3f} V, off both rails")

    # AC result
    values = dict(nodes)
    try:
        capacitance = float(values["capacitance"])
        conductance = float(values["conductance"])
    except (KeyError, ValueError):
        fail(f"{cell} {name}: no capacitance in {log_path}")
    if not capacitance > 0:
        fail(f"{cell} {name}: capacitance {capacitance} F is not positive")
    return capacitance * 1e15, conductance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--models")
    parser.add_argument("cells", nargs="+")
    arguments = parser.parse_args()
    models = arguments.models or os.path.join(arguments.kit, "models", "ngspice")

    rows = []
    for cell in arguments.cells:
        if not re.fullmatch(r"DECAPx\d+_ASAP7_75t_(R|L|SL)", cell):
            fail(f"{cell} is not a decap cell of the kit")
        figures = [measure(cell, corner, arguments.kit, models, arguments.work) for corner in CORNERS]
        rows.append((cell, [capacitance for capacitance, _ in figures]))
        print(f"{cell:22s}" + "".join(f" {capacitance:8.3f} fF" for capacitance, _ in figures))

    # The table is written only once every cell and corner has a figure.
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    corner_names = ", ".join(f"{name.upper()} {voltage:.2f} V {temperature} C"
                             for name, _, voltage, temperature in CORNERS)
    with open(arguments.out + ".new", "w") as table:
        table.write(f"# Generated by scripts/decap_capacitance.py (make decap-capacitance): VDD to VSS, "
                    f"{FREQUENCY / 1e6:.0f} MHz, kit's extracted netlists, {corner_names}\n")
        table.write("cell," + ",".join(f"{name}_fF" for name, *_ in CORNERS) + "\n")
        for cell, capacitances in rows:
            table.write(cell + "," + ",".join(f"{value:.4f}" for value in capacitances) + "\n")
    os.replace(arguments.out + ".new", arguments.out)


if __name__ == "__main__":
    main()
