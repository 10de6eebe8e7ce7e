# ============================================================================
# bad_views.py  Copies of the hand-off views with planted faults
# ============================================================================

# Usage: klayout -zz -r tests/cases/bad_views.py -rd good=VIEWS -rd bad=DIR
# Every view check of make views must fail on its copy in DIR.

import re
import shutil
from pathlib import Path

import pya

STEM = "snaefell_iqc"


def plant(good, bad):
    good, bad = Path(good), Path(bad)
    shutil.rmtree(bad, ignore_errors=True)
    shutil.copytree(good, bad)

    # LEF: m_axis_tvalid 1 um north, and M3 open over the block
    lef = (bad / f"{STEM}.lef").read_text()
    lef = re.sub(r"(PIN m_axis_tvalid\n(?:.*\n)*?\s*RECT\s+[\d.]+ )([\d.]+)( [\d.]+ )([\d.]+)",
                 lambda m: f"{m[1]}{float(m[2]) + 1:.3f}{m[3]}{float(m[4]) + 1:.3f}", lef, count=1)
    lef = re.sub(r"\n    LAYER M3 ;\n      RECT [^\n]*", "", lef, count=1)
    (bad / f"{STEM}.lef").write_text(lef)

    # Liberty at SS: s_axis_tvalid without its setup arc, VDD a plain pin
    liberty = (bad / f"{STEM}_ss.lib").read_text()
    liberty = re.sub(r'(pin\("s_axis_tvalid"\) \{(?:(?!pin\().)*?)\n\s*timing\(\) \{\s*related_pin : "clk";\s*'
                     r'timing_type : setup_rising;.*?\n      \}\n', r"\1\n", liberty, count=1, flags=re.S)
    liberty = liberty.replace('pg_pin("VDD")', 'pin("VDD")', 1)
    (bad / f"{STEM}_ss.lib").write_text(liberty)

    # Netlist: one flop of a cell that no library holds, scan_out[7] gone
    netlist = (bad / f"{STEM}.v").read_text()
    netlist = re.sub(r"\bSDFHx1_ASAP7_75t_L\b", "SDFHx9_ASAP7_75t_L", netlist, count=1)
    netlist = netlist.replace(" output [7:0] scan_out;", " output [6:0] scan_out;", 1)
    (bad / f"{STEM}.v").write_text(netlist)

    # Slice sites: one register renamed
    lines = (bad / f"{STEM}_slice_sites.txt").read_text().splitlines()
    lines[1] = lines[1].replace("read_data_reg", "read_date_reg", 1)
    (bad / f"{STEM}_slice_sites.txt").write_text("\n".join(lines) + "\n")

    # SPEF at FF: the second half of the nets left out
    spef = (bad / f"{STEM}_ff.spef").read_text()
    nets = [match.start() for match in re.finditer(r"^\*D_NET ", spef, re.M)]
    (bad / f"{STEM}_ff.spef").write_text(spef[:nets[len(nets) // 2]])

    # SDC: clock at 1000 ps and the reason of the hold exception dropped
    sdc = (bad / f"{STEM}_func.sdc").read_text()
    sdc = sdc.replace("-period 941.000", "-period 1000.000", 1)
    sdc = re.sub(r"\n# Write data[^\n]*\n(# [^\n]*\n)*", "\n", sdc, count=1)
    (bad / f"{STEM}_func.sdc").write_text(sdc)

    # GDS: one coefficient SRAM taken out
    layout = pya.Layout()
    layout.read(str(bad / f"{STEM}.gds"))
    top = layout.cell(STEM)
    for instance in top.each_inst():
        if instance.cell.name == "fakeram7_64x256":
            instance.delete()
            break
    layout.write(str(bad / f"{STEM}.gds"))
    print(f"planted faults in {bad}")


plant(good, bad)  # noqa: F821, set by -rd
