import os
import re
import sys

import klayout.db as kdb


def main():
    def_file, gds_file = sys.argv[1:3]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    gds_files = [os.path.join(platform, "gds", name) for name in
                 ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds",
                  "asap7sc7p5t_28_R_220121a.gds")]

    # DEF with the LEF abstracts
    tech = kdb.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cell layouts replace the abstracts. The fakeram SRAMs have no layout
    # in the kit and stay empty.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and cell.cell_index() != top.cell_index()
             and not re.match(r"fakeram", cell.name)]
    if empty:
        sys.exit("gds: no layout for " + ", ".join(sorted(empty)[:10]))
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(gds_file)
    print(f"gds: {gds_file} with top cell {top.name}")


if __name__ == "__main__":
    main()
