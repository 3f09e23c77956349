"""Detailed-route markers by kind and place."""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD", "VSS"}
PLACED = re.compile(r"^Placed (\S+)\s+(\S+)\s+(\S+) at ([\d.]+) ([\d.]+)\s*$")
BOX = re.compile(r"^\s*bbox = \(([\d.-]+), ([\d.-]+)\) - \(([\d.-]+), ([\d.-]+)\) on Layer (\S+)\s*$")


def fail(message):
    print(f"drc_markers: FAIL {message}", flush=True)
    sys.exit(1)


def read_markers(path):
    markers = []
    marker = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("violation type:"):
            marker = {"type": line.split(":", 1)[1].strip(), "sources": None}
            continue
        if marker is None:
            fail(f"{path}:{number}: a line before the first marker: {line!r}")
        stripped = line.strip()
        if stripped.startswith("srcs:"):
            marker["sources"] = stripped.split()[1:]
            continue
        match = BOX.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line {line!r}")
        x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
        marker.update(x=(x0 + x1) / 2, y=(y0 + y1) / 2, layer=match.group(5))
        if marker["sources"] is None:
            fail(f"{path}:{number}: a marker without sources")
        markers.append(marker)
        marker = None
    if marker is not None:
        fail(f"{path}: the last marker has no box")
    return markers


def macro_size(master):
    lef = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef" / f"{master}.lef"
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read_text())
    if not match:
        fail(f"{lef} has no SIZE")
    return float(match.group(1)), float(match.group(2))


def read_macros(path):
    macros = []
    for line in path.read_text().splitlines():
        match = PLACED.match(line)
        if match:
            name, master, _, x, y = match.groups()
            width, height = macro_size(master)
            macros.append((name, float(x), float(y), float(x) + width, float(y) + height))
    if not macros:
        fail(f"{path} places no macro")
    return macros


def source_kind(sources):
    nets = [source[4:] for source in sources if source.startswith("net:")]
    others = [source for source in sources if not source.startswith("net:")]
    supplies = [net for net in nets if net in SUPPLIES]
    if others:
        return "signal and cell or blockage" if len(supplies) < len(nets) else "supply and cell or blockage"
    if supplies and len(supplies) < len(nets):
        return "signal and supply"
    if supplies:
        return "supply and supply"
    return "signal and signal" if len(set(nets)) > 1 else "one net"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="the router's -output_drc report")
    parser.add_argument("--macros", type=Path, help="the floorplan log with the 'Placed' lines of the SRAMs")
    parser.add_argument("--near-um", type=float, default=3.0, help="distance that counts as beside a macro")
    parser.add_argument("--bin-um", type=float, default=20.0)
    arguments = parser.parse_args()

    if not arguments.report.is_file():
        fail(f"no report {arguments.report}")
    markers = read_markers(arguments.report)
    if not markers:
        fail(f"{arguments.report} holds no marker")
    print(f"drc_markers: {len(markers)} markers in {arguments.report}", flush=True)

    # Count by type and layer
    layers = sorted({marker["layer"] for marker in markers}, key=lambda name: (len(name), name))
    table = collections.Counter((marker["type"], marker["layer"]) for marker in markers)
    types = sorted({marker["type"] for marker in markers})
    print(f"drc_markers: {'type':<22}" + "".join(f"{layer:>7}" for layer in layers))
    for kind in types:
        print(f"drc_markers: {kind:<22}" + "".join(f"{table[kind, layer]:>7}" for layer in layers))

    # Count by what meets
    kinds = collections.Counter(source_kind(marker["sources"]) for marker in markers)
    for kind, count in kinds.most_common():
        print(f"drc_markers: {kind:<28} {count:>6} ({100 * count / len(markers):.1f}%)")

    # Count along the strip
    width = arguments.bin_um
    columns = collections.Counter(int(marker["x"] // width) for marker in markers)
    for column in range(max(columns) + 1):
        count = columns[column]
        print(f"drc_markers: x {column * width:6.0f} to {(column + 1) * width:6.0f} um {count:>6} {'#' * (60 * count // max(columns.values()))}")
    rows = collections.Counter(int(marker["y"] // width) for marker in markers)
    for row in range(max(rows) + 1):
        print(f"drc_markers: y {row * width:6.0f} to {(row + 1) * width:6.0f} um {rows[row]:>6}")

    # Count beside the SRAMs
    if arguments.macros:
        macros = read_macros(arguments.macros)
        near = arguments.near_um
        beside = collections.Counter()
        for marker in markers:
            for name, x0, y0, x1, y1 in macros:
                if x0 - near <= marker["x"] <= x1 + near and y0 - near <= marker["y"] <= y1 + near:
                    beside[name] += 1
                    break
        total = sum(beside.values())
        print(f"drc_markers: {total} markers ({100 * total / len(markers):.1f}%) within {near} um of {len(macros)} SRAMs")
        for name, count in beside.most_common():
            print(f"drc_markers:   {name:<36} {count:>6}")

    # Name the nets with the most markers
    nets = collections.Counter(source[4:] for marker in markers for source in marker["sources"]
                               if source.startswith("net:") and source[4:] not in SUPPLIES)
    for net, count in nets.most_common(10):
        print(f"drc_markers: net {net:<40} {count:>6}")


if __name__ == "__main__":
    main()
