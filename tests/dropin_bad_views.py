"""Copies of the hand-off views with one fault each, for the drop-in check."""

import re
import sys
from pathlib import Path

DESIGN = "londrina_nsr"
MOVED_PIN = "in_valid"
RAISED_PIN = "in_ready"
DROPPED_PORT = "out_ready"

views, target = Path(sys.argv[1]).resolve(), Path(sys.argv[2])


def copy_views(name, replaced):
    """A folder that links every view but the replaced one."""
    folder = target / name
    folder.mkdir(parents=True, exist_ok=True)
    for view in views.iterdir():
        if view.is_file() and view.name != replaced:
            link = folder / view.name
            if link.is_symlink() or link.exists():
                link.unlink()
            link.symlink_to(view)
    return folder / replaced


# Move one north pin to the middle of the west edge
lef = (views / f"{DESIGN}.lef").read_text()
pin = re.search(rf"^(\s*PIN {re.escape(MOVED_PIN)}\n.*?RECT\s+)([\d.]+ [\d.]+ [\d.]+ [\d.]+)(\s*;.*?END {re.escape(MOVED_PIN)}\n)",
                lef, re.M | re.S)
if not pin:
    sys.exit(f"dropin_bad_views: no PIN {MOVED_PIN} with a RECT in the LEF")
height = float(re.search(r"SIZE [\d.]+ BY ([\d.]+)", lef).group(1))
west = f"0 {height / 2 - 0.012:.3f} 0.48 {height / 2 + 0.012:.3f}"
copy_views("pin_on_west_edge", f"{DESIGN}.lef").write_text(lef[:pin.start(2)] + west + lef[pin.end(2):])
print(f"dropin_bad_views: {MOVED_PIN} moved to the west edge at ({west})")

# Raise one north pin from M5 to M7 at the same place. The pin keeps its
# edge, order and position, so only the comparison with release 1.0's LEF
# can see that the neighbour's M5 wire no longer meets it.
pin = re.search(rf"^\s*PIN {re.escape(RAISED_PIN)}\n.*?END {re.escape(RAISED_PIN)}\n", lef, re.M | re.S)
if not pin:
    sys.exit(f"dropin_bad_views: no PIN {RAISED_PIN} in the LEF")
raised, count = re.subn(r"\bLAYER M5\b", "LAYER M7", pin.group(0))
if count != 1:
    sys.exit(f"dropin_bad_views: PIN {RAISED_PIN} has {count} LAYER M5 statements, not one")
copy_views("pin_on_m7", f"{DESIGN}.lef").write_text(lef[:pin.start()] + raised + lef[pin.end():])
print(f"dropin_bad_views: {RAISED_PIN} raised from M5 to M7 at the same place")

# Drop one port from the FF model
liberty = (views / f"{DESIGN}_ff.lib").read_text()
start = re.search(rf"^(\s*)pin\s*\(\s*\"?{re.escape(DROPPED_PORT)}\"?\s*\)\s*{{", liberty, re.M)
if not start:
    sys.exit(f"dropin_bad_views: no pin {DROPPED_PORT} in the FF model")
depth = 0
for index in range(start.end() - 1, len(liberty)):
    depth += {"{": 1, "}": -1}.get(liberty[index], 0)
    if depth == 0:
        break
copy_views("port_missing_from_ff", f"{DESIGN}_ff.lib").write_text(liberty[:start.start()] + liberty[index + 1:])
print(f"dropin_bad_views: {DROPPED_PORT} removed from the FF model")

# A functional view that sources an outside file: the project's own
# constraints, which source the sign-off command's helper by its install
# path, as release 1.0's view did
project = Path(__file__).resolve().parents[1] / "constraints" / f"{DESIGN}_func.sdc"
text = project.read_text()
if not re.search(r"^source ", text, re.M):
    sys.exit(f"dropin_bad_views: {project} sources no file")
copy_views("sdc_sources_file", f"{DESIGN}_func.sdc").write_text(text)
print(f"dropin_bad_views: the functional view replaced by {project.name}, which sources a file")

# A shift view whose budgets lost their reference pin, so they count from
# the ideal edge at the clock port
shift = (views / f"{DESIGN}_shift.sdc").read_text()
stripped, count = re.subn(r"\s-reference_pin\s+(\[get_pins\s+\{[^}]*\}\]|\S+)", "", shift)
if not count:
    sys.exit("dropin_bad_views: the shift view has no reference pin to take out")
copy_views("sdc_no_reference", f"{DESIGN}_shift.sdc").write_text(stripped)
print(f"dropin_bad_views: {count} reference pins taken out of the shift view")
