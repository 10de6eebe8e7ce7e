# ============================================================================
# check_view_gds.py  GDS view is the sign-off stream of the block
# ============================================================================

import filecmp
import re
import sys
from pathlib import Path

import pya

NAME = "view_gds"
MACROS = {"fakeram7_256x256": 8, "fakeram7_64x256": 2}
TOLERANCE_UM = 0.001


def verdict(ok, message):
    print(f"{'PASS' if ok else 'FAIL'} {NAME}: {message}")
    sys.exit(0 if ok else 1)


def check(gds, final, lef, top_name):
    for path in (gds, final, lef):
        if not Path(path).is_file():
            verdict(False, f"no file {path}")
    if not filecmp.cmp(gds, final, shallow=False):
        verdict(False, f"{gds} differs from the sign-off stream {final}")

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.M)
    if not size:
        verdict(False, f"no SIZE in {lef}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = pya.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        verdict(False, f"can't read {gds}: {error}")

    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        verdict(False, f"top cells {tops}, expected {top_name}")
    top = layout.cell(top_name)
    box = top.dbbox()
    if abs(box.width() - width) > TOLERANCE_UM or abs(box.height() - height) > TOLERANCE_UM:
        problems.append(f"extent {box.width():.3f} x {box.height():.3f} um, LEF {width:.3f} x {height:.3f}")

    # The kit has no SRAM layout: the macros stay named, empty cells, as the
    # sign-off stream leaves them.
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    for macro, wanted in MACROS.items():
        if counts.get(macro, 0) != wanted:
            problems.append(f"{counts.get(macro, 0)} instances of {macro}, expected {wanted}")
    cells = [layout.cell(index) for index in top.each_child_cell()]
    drawn = [cell for cell in cells if cell.name not in MACROS and not cell.name.startswith("VIA") and not cell.is_empty()]
    if not drawn:
        problems.append("no standard cell has layout")

    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        verdict(False, f"{len(problems)} problems in {gds}")
    verdict(True, f"{top_name} as streamed for sign-off, {box.width():.3f} x {box.height():.3f} um, "
                  f"{len(drawn)} drawn cells, SRAMs as empty cells {sorted(MACROS)}")


check(gds, final, lef, top)  # noqa: F821, set by -rd
