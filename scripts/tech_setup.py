#!/usr/bin/env python3
"""Restricted ASAP7 library set and don't-use list for Lytham-TPK."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

THRESHOLDS = ["R", "L"]
CORNERS = {"slow": "WC", "typical": "TC", "fast": "BC"}
MACROS = ["fakeram_256x64", "fakeram_256x128"]


def fail(message):
    print(f"tech_setup: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def make_variables(config):
    # joined continuation lines, then NAME = value or NAME += value
    text = re.sub(r"\\\n", " ", config.read_text())
    variables = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*(\+?=|\?=)\s*(.*)", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = value.split("#")[0].strip()
        if operator == "+=" and name in variables:
            variables[name] += " " + value
        elif operator != "?=" or name not in variables:
            variables[name] = value
    return variables


def library_cells(path):
    cells = {}
    text = read_text(path)
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body)
        kind = "logic"
        if re.search(r"\bclock_gating_integrated_cell\b", body):
            kind = "clock_gate"
        elif re.search(r"\n\s*ff\s*\(", body):
            kind = "flop"
        elif re.search(r"\n\s*latch\s*\(", body):
            kind = "latch"
        cells[name] = {
            "kind": kind,
            "pins": set(pins),
            "async": bool(re.search(r"\b(clear|preset)\s*:", body)),
        }
    return cells


def scan_twin(name, cell, scan_cells):
    """The scan flop of the same edge, output and drive, if the kit has one."""
    match = re.match(r"DFF([HL])Q(N?)x(\d+)(_ASAP7_75t_\w+)$", name)
    if not match or cell["async"]:
        return None
    edge, inverted, drive, suffix = match.groups()
    if not inverted:
        return None
    twin = f"SDF{edge}x{drive}{suffix}"
    if twin in scan_cells and "QN" in scan_cells[twin]["pins"]:
        return twin
    return None


def write_if_changed(path, text):
    """Leave an unchanged file alone, so that make redoes nothing for it."""
    if path.is_file() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/tech", help="output folder")
    parser.add_argument("--platform", default=None, help="ORFS asap7 platform folder")
    args = parser.parse_args()

    platform = Path(args.platform or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    config = platform / "config.mk"
    if not config.is_file():
        fail(f"no platform configuration at {config}")
    variables = make_variables(config)
    lib_dir = platform / "lib" / "NLDM"

    # Liberty per corner, thresholds in order, macros last
    libraries = {}
    for corner, key in CORNERS.items():
        template = variables.get(f"{key}_NLDM_LIB_FILES_T")
        if not template:
            fail(f"{key}_NLDM_LIB_FILES_T missing from {config}")
        files = []
        for threshold in THRESHOLDS:
            for word in template.split():
                path = Path(word.replace("$(LIB_DIR)", str(lib_dir)).replace("PLACEHOLDER", threshold))
                if not path.is_file():
                    fail(f"missing library {path}")
                files.append(path)
        for macro in MACROS:
            path = lib_dir / f"{macro}.lib"
            if not path.is_file():
                fail(f"missing macro view {path}")
            files.append(path)
        libraries[corner] = files

    # physical views
    lefs = [platform / "lef" / Path(variables["TECH_LEF"]).name]
    for threshold in THRESHOLDS:
        lefs.append(platform / "lef" / f"asap7sc7p5t_28_{threshold}_1x_220121a.lef")
    lefs += [platform / "lef" / f"{macro}.lef" for macro in MACROS]
    gds = [platform / "gds" / f"asap7sc7p5t_28_{threshold}_220121a.gds" for threshold in THRESHOLDS]
    for path in lefs + gds:
        if not path.is_file():
            fail(f"missing view {path}")

    # cells of the slow corner, by threshold
    cells = {}
    for path in libraries["slow"]:
        if path.stem.split(".")[0] in MACROS:
            continue
        cells.update(library_cells(path))
    scan_cells = {name: cell for name, cell in cells.items() if name.startswith("SDF")}
    if not scan_cells:
        fail("the kit has no scan flops")

    # platform defaults come first, then what the scan flow adds
    dont_use = {}
    for pattern in variables.get("DONT_USE_CELLS", "").split():
        dont_use[pattern] = "platform default"
    dont_use["*_ASAP7_75t_SL"] = "SLVT is not allowed in this block"
    removed = {}
    for name, cell in sorted(cells.items()):
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_*", name)
        if cell["kind"] == "flop" and not name.startswith("SDF") and not scan_twin(name, cell, scan_cells):
            dont_use.setdefault(base, "flip-flop without a scan twin")
        elif cell["kind"] == "latch":
            family = re.sub(r"x\d+_ASAP7_75t_\w+$", "x*_ASAP7_75t_*", name)
            dont_use.setdefault(family, "latch, no scan twin")
    for pattern, reason in dont_use.items():
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        for name in cells:
            if regex.match(name):
                removed.setdefault(name, reason)

    twins = {name: scan_twin(name, cell, scan_cells) for name, cell in cells.items() if cell["kind"] == "flop"}
    twins = {name: twin for name, twin in twins.items() if twin}
    if not twins:
        fail("no flip-flop has a scan twin")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "# generated by scripts/tech_setup.py from " + str(platform)

    for corner, files in libraries.items():
        write_if_changed(out / f"{corner}.libs", "\n".join(map(str, files)) + "\n")
    write_if_changed(out / "lefs.txt", "\n".join(map(str, lefs)) + "\n")
    write_if_changed(out / "dont_use.txt", "\n".join(dont_use) + "\n")
    lines = [header] + [f"{name}\t{removed[name]}" for name in sorted(removed)]
    write_if_changed(out / "dont_use_cells.txt", "\n".join(lines) + "\n")
    lines = [header] + [f"{name} {twins[name]}" for name in sorted(twins)]
    write_if_changed(out / "scan_twins.txt", "\n".join(lines) + "\n")

    # make include for the flow
    macro_libs = " ".join(str(path) for path in libraries["slow"] if path.stem in MACROS)
    lines = [
        header,
        f"TECH_SLOW_LIBS := {' '.join(map(str, libraries['slow']))}",
        f"TECH_TYPICAL_LIBS := {' '.join(map(str, libraries['typical']))}",
        f"TECH_FAST_LIBS := {' '.join(map(str, libraries['fast']))}",
        f"TECH_LEFS := {' '.join(map(str, lefs))}",
        f"TECH_MACRO_LEFS := {' '.join(str(path) for path in lefs[3:])}",
        f"TECH_MACRO_LIBS_SLOW := {macro_libs}",
        f"TECH_DONT_USE := {' '.join(dont_use)}",
    ]
    write_if_changed(out / "tech.mk", "\n".join(lines) + "\n")

    kept = len(cells) - len(removed)
    print(f"tech_setup: {len(cells)} cells in RVT and LVT, {len(removed)} barred, {kept} left")
    for pattern, reason in dont_use.items():
        print(f"tech_setup: don't use {pattern:28s} {reason}")
    print(f"tech_setup: {len(twins)} flip-flops with a scan twin")
    print(f"tech_setup: wrote {out}")


if __name__ == "__main__":
    main()
