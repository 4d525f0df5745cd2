#!/usr/bin/env python3
"""Reads the installed sky130hd kit and writes the derates and limits that the SDC and the clock-tree hook source."""

import argparse
import os
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
CELLS = ["sky130_fd_sc_hd__buf_2", "sky130_fd_sc_hd__clkbuf_8", "sky130_fd_sc_hd__clkbuf_16",
         "sky130_fd_sc_hd__sdlclkp_4", "sky130_fd_sc_hd__sdfxtp_1"]
TRUNK_LAYERS = ["met3", "met4"]

# Derate terms
OCV = 0.05
AGING = 0.08
FAST_CLOCK_SPREAD = 0.04
TYPICAL_VIEW = 0.10

# Transition limits in ns
DATA_TRANSITION = 1.0
CLOCK_TRANSITION = 0.5


class KitError(Exception):
    pass


def read(path, what):
    if not path.is_file():
        raise KitError(f"{what} not found: {path}")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise KitError(f"{what} is empty: {path}")
    return text


def attribute(text, name, path):
    found = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", text, re.M)
    if not found:
        raise KitError(f"{path}: no {name}")
    return found.group(1).strip()


def corner_of(voltage, temperature):
    return f"{'n' if temperature < 0 else ''}{abs(temperature):g}C_{voltage:.2f}".replace(".", "v")


# Standard-cell Liberty
def check_liberty(role, path):
    text = read(path, f"{role} Liberty")
    if attribute(text, "time_unit", path) != "1ns":
        raise KitError(f"{path}: time unit is not 1ns, and the SDC is written in ns")
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*\"?(\w+)\"?\s*\)", text)
    if not load or float(load.group(1)) != 1.0 or load.group(2).lower() != "pf":
        raise KitError(f"{path}: capacitance unit is not 1pF, and the SDC's loads are in pF")
    voltage = float(attribute(text, "nom_voltage", path))
    temperature = float(attribute(text, "nom_temperature", path))
    name = CORNERS[role]
    if not name.endswith(corner_of(voltage, temperature)):
        raise KitError(f"{path}: conditions {voltage:g} V and {temperature:g} C are not those of {name}")
    limit = float(attribute(text, "default_max_transition", path))
    if limit < DATA_TRANSITION:
        raise KitError(f"{path}: the library's own transition limit of {limit:g} ns is below the {DATA_TRANSITION:g} ns planned")
    for cell in CELLS:
        if not re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)", text):
            raise KitError(f"{path}: no cell {cell}")
    return {"voltage": voltage, "temperature": temperature, "max_transition": limit}


# Technology LEF
def layer_rules(text, layer, path):
    block = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\s*$", text, re.M | re.S)
    if not block:
        raise KitError(f"{path}: no layer {layer}")
    body = re.sub(r"#.*", "", block.group(1))
    if not re.search(r"\bTYPE\s+ROUTING\s*;", body):
        raise KitError(f"{path}: {layer} is not a routing layer")
    width = re.search(r"^\s*MINWIDTH\s+([\d.]+)\s*;", body, re.M) or re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    if not width:
        raise KitError(f"{path}: {layer} has no minimum width")
    spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.\s]+?WIDTH\s+[\d.]+\s+([\d.]+)", body)
    if table:
        spacings.append(float(table.group(1)))
    if not spacings:
        raise KitError(f"{path}: {layer} has no minimum spacing")
    return float(width.group(1)), min(spacings)


# SRAM views
def sram_views(folder):
    views = {}
    for path in sorted(folder.glob(f"{SRAM}_*.lib")):
        process = path.stem[len(SRAM) + 1:].split("_")[0].upper()
        role = {"TT": "typical", "SS": "slow", "FF": "fast"}.get(process)
        if role is None:
            raise KitError(f"{path}: corner {process} is none of TT, SS and FF")
        views[role] = path
    if not views:
        raise KitError(f"no Liberty for {SRAM} in {folder}")
    return views


def sram_tight_pins(path):
    text = read(path, "SRAM Liberty")
    if not re.search(rf"\bcell\s*\(\s*\"?{SRAM}\"?\s*\)", text):
        raise KitError(f"{path}: no cell {SRAM}")
    if attribute(text, "time_unit", path) != "1ns":
        raise KitError(f"{path}: time unit is not 1ns")
    tight = {}
    for match in re.finditer(r"\b(bus|pin)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        start = match.end()
        following = re.search(r"\b(bus|pin)\s*\(", text[start:])
        head = text[start:start + following.start()] if following else text[start:]
        limit = re.search(r"max_transition\s*:\s*([\d.]+)\s*;", head)
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", head)
        if limit and direction and direction.group(1) == "input" and float(limit.group(1)) < DATA_TRANSITION:
            tight[match.group(2)] = float(limit.group(1))
    return tight


def derates(estimate):
    late, early = (1 + OCV), (1 - OCV)
    aged = late * (1 + AGING)
    sram_late, sram_early = (1 + TYPICAL_VIEW, 1 - TYPICAL_VIEW) if estimate else (late, early)
    # The SRAM's typical view takes its own derate in place of the OCV, with the aging on top at the slow corner
    table = {
        "slow": {"data_cell": (aged, early), "clock_cell": (aged, early), "net": (late, early),
                 "sram": (sram_late * (1 + AGING), sram_early)},
        "typical": {"data_cell": (late, early), "clock_cell": (late, early), "net": (late, early),
                    "sram": (sram_late, sram_early)},
        "fast": {"data_cell": (late, early),
                 "clock_cell": (late * (1 + FAST_CLOCK_SPREAD), early * (1 - FAST_CLOCK_SPREAD)),
                 "net": (late, early), "sram": (sram_late, sram_early)},
    }
    # Several corners in one session share one set of derates, so the flow takes the widest of each
    table["flow"] = {kind: (max(table[role][kind][0] for role in CORNERS), min(table[role][kind][1] for role in CORNERS))
                     for kind in table["slow"]}
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--tech-lef", help="default: the sky130hd platform's technology LEF")
    parser.add_argument("--out", default="build/constraints")
    options = parser.parse_args()

    try:
        if not options.pdk_root:
            raise KitError("PDK_ROOT is not set")
        if not options.flow_home:
            raise KitError("FLOW_HOME is not set")
        pdk = Path(options.pdk_root) / "sky130A" / "libs.ref"
        tech_lef = Path(options.tech_lef or Path(options.flow_home) / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")
        out = Path(options.out)
        out.mkdir(parents=True, exist_ok=True)
        kit = out / "kit.tcl"
        kit.unlink(missing_ok=True)

        libraries = {role: pdk / "sky130_fd_sc_hd/lib" / f"sky130_fd_sc_hd__{name}.lib" for role, name in CORNERS.items()}
        conditions = {role: check_liberty(role, path) for role, path in libraries.items()}

        tech = read(tech_lef, "technology LEF")
        rules = {layer: layer_rules(tech, layer, tech_lef) for layer in TRUNK_LAYERS}

        views = sram_views(pdk / "sky130_sram_macros/lib")
        estimate = set(views) == {"typical"}
        tight = sram_tight_pins(views.get("typical") or next(iter(views.values())))

        table = derates(estimate)
    except KitError as error:
        print(f"qualify: {error}", file=sys.stderr)
        return 1

    lines = [
        "# Generated by scripts/qualify.py from the installed kit. Run it again rather than edit this file.",
        "",
        "# Kit files read",
        *[f"set nlc_kit(liberty,{role}) {path}" for role, path in libraries.items()],
        f"set nlc_kit(tech_lef) {tech_lef}",
        *[f"set nlc_kit(sram_liberty,{role}) {path}" for role, path in views.items()],
        "",
        "# Derates by corner role, late and early",
        *[f"set nlc_derate({role},{kind},{side}) {value:.4g}"
          for role, kinds in table.items() for kind, pair in kinds.items() for side, value in zip(("late", "early"), pair)],
        "",
        "# Transition limits (ns)",
        f"set nlc_max_transition(data) {DATA_TRANSITION:g}",
        f"set nlc_max_transition(clock) {CLOCK_TRANSITION:g}",
        "",
        "# Clock trunk rule (um), twice the minimum width and spacing",
        *[f"set nlc_trunk({layer},{key}) {2 * value:.4g}" for layer, pair in rules.items()
          for key, value in zip(("width", "spacing"), pair)],
        "",
        "# SRAM",
        f"set nlc_sram(cell) {SRAM}",
        f"set nlc_sram(views) {{{' '.join(sorted(views))}}}",
        f"set nlc_sram(estimate) {int(estimate)}",
        f"set nlc_sram(tight_pins) {{{' '.join(sorted(tight))}}}",
        f"set nlc_sram(tight_limit) {min(tight.values()) if tight else DATA_TRANSITION:g}",
        "",
    ]
    kit.write_text("\n".join(lines))

    for role, found in conditions.items():
        print(f"qualify: {role} Liberty at {found['voltage']:g} V, {found['temperature']:g} C, "
              f"transition limit {found['max_transition']:g} ns")
    for layer, (width, spacing) in rules.items():
        print(f"qualify: {layer} minimum width {width:g} um, spacing {spacing:g} um")
    print(f"qualify: {SRAM} views {', '.join(sorted(views))}; "
          f"{'typical only, so its timing is an estimate' if estimate else 'corner views'}")
    print(f"qualify: SRAM pins under {DATA_TRANSITION:g} ns: {', '.join(f'{pin} {limit:g}' for pin, limit in sorted(tight.items()))}")
    print(f"qualify: wrote {kit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
