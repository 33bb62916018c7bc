#!/usr/bin/env python3
"""Cell counts of synthesized netlists, the way the sign-off size check counts them.

count_cells.py TABLE_OUT SLOTS:BANK_NETLIST:TOP_NETLIST ...
count_cells.py --unit NETLIST

logic cells are all cell instances except macros (SRAMs, partitions), buffers and tie
cells; all levels counts eight partitions and the top's own cells. Writes a table in
reStructuredText and prints it. Fails on a missing or empty netlist.
"""
import re
import sys

MACROS = ("fakeram_256x128", "pre_bank")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count(path):
    with open(path) as f:
        text = f.read()
    cells = macros = buffers = 0
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master in MACROS:
            macros += 1
        elif master.startswith(("BUF", "TIE")):
            buffers += 1
        else:
            cells += 1
    if cells == 0:
        sys.exit("count_cells: no cells in %s" % path)
    return cells, macros


def main():
    if sys.argv[1] == "--unit":
        cells, macros = count(sys.argv[2])
        print("%-60s %7d cells %2d macros" % (sys.argv[2], cells, macros))
        return
    out = sys.argv[1]
    rows = []
    for spec in sys.argv[2:]:
        slots, bank, top = spec.split(":")
        bank_cells, srams = count(bank)
        top_cells, blocks = count(top)
        if blocks != 8:
            sys.exit("count_cells: %s holds %d partitions, not 8" % (top, blocks))
        rows.append((slots, bank_cells, srams, top_cells, 8 * bank_cells + top_cells, 8 * srams))
    lines = ["=====  ==========  ==============  =========  ==========  ======",
             "SLOTS  partition   partition SRAM  top own    all levels  SRAMs",
             "=====  ==========  ==============  =========  ==========  ======"]
    for slots, bank_cells, srams, top_cells, total, all_srams in rows:
        lines.append("%-5s  %-10s  %-14s  %-9s  %-10s  %-6s" % (
            slots, "{:,}".format(bank_cells), srams, "{:,}".format(top_cells), "{:,}".format(total), all_srams))
    lines.append(lines[0])
    best = min(rows, key=lambda row: abs(row[4] - 185000))
    lines.append("")
    lines.append("Nearest 185,000: SLOTS = %s (%s cells over all levels)" % (best[0], "{:,}".format(best[4])))
    text = "\n".join(lines) + "\n"
    with open(out, "w") as f:
        f.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
