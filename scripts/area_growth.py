#!/usr/bin/env python3
"""Cells and area added from the synthesized netlist to the final database, by class.

usage: area_growth.py OUT.rst SYNTH_LIST STAGE=LIST ...

Each list has one line per standard cell (name, master, area in um2), written by
scripts/cell_list.tcl. The synthesized netlist is counted without its sg13g2_buf cells, which ABC
adds and the floorplan stage removes. From one stage to the next, a cell that is new is counted in
the class that its name and its stage give, a cell that is gone is counted against that class, and a
cell whose master changed adds the difference in area to the class of the change.
"""
import re
import sys

# Name prefixes that OpenROAD's repair commands and the flow's own scripts give to the cells they add.
DESIGN_REPAIR = ("fanout", "wire", "load_slew", "max_cap", "max_length", "input", "output", "split_load")
TIMING_REPAIR = ("rebuffer", "split", "clone", "gate_clone", "buffer")
HOLD = ("hold", "sram_hold")
CLOCK = ("clkbuf", "clkload", "clk_", "cts", "trunk", "leaf")
ANTENNA = ("ANTENNA", "sram_antenna", "antenna")
SCAN = ("lockup", "scan_out_buffer")

CLASSES = [
    "scan flops and port buffers", "tie cells", "design repair buffers", "timing repair buffers",
    "timing repair sizing", "clock tree", "hold buffers", "antenna diodes",
    "ECO rounds", "scan chain ends", "other",
]


def read_list(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"area_growth: {path}:{number}: unparsed line: {line.rstrip()}")
            cells[fields[0]] = (fields[1], float(fields[2]))
    if not cells:
        sys.exit(f"area_growth: {path}: no cells")
    return cells


def leaf(name):
    return re.sub(r"\\", "", name).split(".")[-1]


def class_of(stage, name, master):
    """The class of a cell that a stage added or removed."""
    base = leaf(name)
    if stage.startswith("8_1_eco"):
        return "ECO rounds"
    if stage.startswith("8_2"):
        return "scan chain ends"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_antenna") or base.startswith(ANTENNA):
        return "antenna diodes"
    if master.startswith("sg13g2_dllrq") or base.startswith(SCAN):
        return "scan flops and port buffers"
    if base.startswith(HOLD) or master.startswith("sg13g2_dlygate"):
        return "hold buffers"
    if base.startswith(DESIGN_REPAIR):
        return "design repair buffers"
    if base.startswith(TIMING_REPAIR):
        return "timing repair buffers"
    if stage.startswith("6_cts") and (base.startswith(CLOCK) or "clk" in base or "clock" in base):
        return "clock tree"
    return "other"


def class_of_change(stage, old, new):
    if stage.startswith("8_1_eco"):
        return "ECO rounds"
    if stage.startswith("8_2"):
        return "scan chain ends"
    if "sdf" in new and "sdf" not in old:
        return "scan flops and port buffers"
    if new.startswith("sg13g2_buf") or new.startswith("sg13g2_inv") or old.startswith("sg13g2_buf"):
        if stage.startswith("6_cts"):
            return "clock tree"
    return "timing repair sizing"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out = sys.argv[1]
    synth = {name: cell for name, cell in read_list(sys.argv[2]).items() if not cell[0].startswith("sg13g2_buf_")}
    stages = []
    for argument in sys.argv[3:]:
        stage, _, path = argument.partition("=")
        if not path:
            sys.exit(f"area_growth: {argument}: expected STAGE=LIST")
        stages.append((stage, read_list(path)))

    table = {name: [0, 0.0] for name in CLASSES}
    others = {}
    before = synth
    before_stage = "synthesis"
    for stage, after in stages:
        for name, (master, area) in after.items():
            if name not in before:
                group = class_of(stage, name, master)
                table[group][0] += 1
                table[group][1] += area
                if group == "other":
                    others.setdefault(f"{stage} {leaf(name).rstrip('0123456789_')}", [0, 0.0])
                    others[f"{stage} {leaf(name).rstrip('0123456789_')}"][0] += 1
            elif after[name][0] != before[name][0]:
                group = class_of_change(stage, before[name][0], master)
                table[group][1] += area - before[name][1]
        for name, (master, area) in before.items():
            if name not in after:
                # ABC's buffers are not in the synthesized count, so they are not taken off again.
                group = class_of(stage, name, master)
                table[group][0] -= 1
                table[group][1] -= area
        before = after
        before_stage = stage

    synth_cells = len(synth)
    synth_area = sum(area for _, area in synth.values())
    final_cells = len(before)
    final_area = sum(area for _, area in before.values())
    added_cells = sum(row[0] for row in table.values())
    added_area = sum(row[1] for row in table.values())
    if added_cells != final_cells - synth_cells or abs(added_area - (final_area - synth_area)) > 0.5:
        sys.exit(f"area_growth: the classes add {added_cells} cells and {added_area:.1f} um2, "
                 f"the stages {final_cells - synth_cells} and {final_area - synth_area:.1f}")

    lines = [".. Written by scripts/area_growth.py.", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Class", "     - Cells added", "     - Area added (um2)", "     - Share of the growth"]
    for name in CLASSES:
        cells, area = table[name]
        share = 100.0 * area / added_area if added_area else 0.0
        lines += [f"   * - {name}", f"     - {cells:,}", f"     - {area:,.0f}", f"     - {share:.1f}%"]
    lines += ["   * - synthesized netlist", f"     - {synth_cells:,}", f"     - {synth_area:,.0f}", "     - ",
              f"   * - {before_stage}", f"     - {final_cells:,}", f"     - {final_area:,.0f}",
              f"     - +{100.0 * (final_area - synth_area) / synth_area:.1f}%"]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for key, (cells, _) in sorted(others.items()):
        print(f"other: {key}: {cells}")


if __name__ == "__main__":
    main()
