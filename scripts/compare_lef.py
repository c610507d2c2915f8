#!/usr/bin/env python3
"""Compare the pins, obstructions and size of two LEF abstracts of one block."""

import argparse
import re
import sys
from pathlib import Path


def read_abstract(path: Path) -> dict:
    """Return the block's size, each pin's properties and shapes, and the obstructions."""
    abstract = {"size": None, "pins": {}, "obstructions": set()}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE" and section is None:
            abstract["size"] = " ".join(words[1:])
        elif keyword == "PIN":
            pin = {"properties": set(), "shapes": set()}
            abstract["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and section == "pin" and len(words) > 1 and pin is not None:
            section = None
            pin = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            shape = (layer, keyword, " ".join(f"{float(value):.4f}" for value in words[1:]
                                              if re.fullmatch(r"-?[0-9.]+", value)))
            if section == "pin":
                pin["shapes"].add(shape)
            elif section == "obs":
                abstract["obstructions"].add(shape)
            else:
                raise ValueError(f"{path}:{number}: a shape outside a pin or OBS")
        elif section == "pin" and keyword in ("DIRECTION", "USE", "SHAPE"):
            pin["properties"].add(" ".join(words))
    if abstract["size"] is None or not abstract["pins"]:
        raise ValueError(f"{path}: no SIZE or no PIN read")
    return abstract


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference)
        candidate = read_abstract(args.candidate)
    except (OSError, ValueError) as error:
        print(f"compare_lef: FAIL {error}")
        return 1

    differences = []
    if reference["size"] != candidate["size"]:
        differences.append(f"size {reference['size']} against {candidate['size']}")
    for name in sorted(set(reference["pins"]) ^ set(candidate["pins"])):
        side = "reference" if name in reference["pins"] else "candidate"
        differences.append(f"pin {name} only in the {side}")
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        ours, theirs = reference["pins"][name], candidate["pins"][name]
        if ours["properties"] != theirs["properties"]:
            differences.append(f"pin {name}: {sorted(ours['properties'])} against {sorted(theirs['properties'])}")
        for shape in sorted(ours["shapes"] ^ theirs["shapes"]):
            side = "reference" if shape in ours["shapes"] else "candidate"
            differences.append(f"pin {name}: shape {' '.join(shape)} only in the {side}")
    for shape in sorted(reference["obstructions"] ^ candidate["obstructions"]):
        side = "reference" if shape in reference["obstructions"] else "candidate"
        differences.append(f"obstruction {' '.join(shape)} only in the {side}")

    pins = len(reference["pins"])
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    obstructions = len(reference["obstructions"])
    print(f"compare_lef: reference {args.reference}: size {reference['size']}, "
          f"{pins} pins with {shapes} shapes, {obstructions} obstruction shapes")
    for line in differences[:20]:
        print(f"compare_lef: differs: {line}")
    if len(differences) > 20:
        print(f"compare_lef: and {len(differences) - 20} more differences")
    print(f"compare_lef: {'FAIL' if differences else 'PASS'} {args.candidate}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
