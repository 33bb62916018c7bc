#!/usr/bin/env python3
"""Spare pool of a routed top: cells by master with area and TT leakage, and their
share of the top's cells and of the hub's area.

usage: spare_pool.py FINAL.DEF PLATFORM_DIR PARTITION.LEF
"""
import glob
import gzip
import re
import sys
from collections import Counter


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\( (-?\d+) (-?\d+) \)", rest)
        cells[name] = (master, tuple(int(v) for v in place.groups()) if place else None)
    return units, die, cells


def lef_sizes(platform, extra):
    sizes = {}
    for path in glob.glob(f"{platform}/lef/*.lef") + extra:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def tt_leakage(platform, masters):
    """State-averaged leakage (pW) of each master from the RVT TT Liberty: the
    leakage_power group that has no 'when' condition."""
    found = {}
    for path in glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for master in masters:
            if master in found:
                continue
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", body, re.S):
                if "when" in group.group(1):
                    continue
                if "VDD" not in group.group(1):
                    continue
                found[master] = float(re.search(r"value : ([-\d.eE]+)", group.group(1)).group(1))
                break
    missing = [m for m in masters if m not in found]
    if missing:
        sys.exit(f"spare_pool: no TT leakage for {missing}")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    units, die, cells = read_def(sys.argv[1])
    sizes = lef_sizes(sys.argv[2], [sys.argv[3]])
    # The buffers that hang the spare flops on the clock tree are part of the tree
    spares = {n: c for n, c in cells.items()
              if n.startswith("spare_") and not n.startswith("spare_clock_buffer_")}
    if not spares:
        sys.exit("spare_pool: no spare_ cells in the DEF")
    by_master = Counter(master for master, _ in spares.values())
    leakage = tt_leakage(sys.argv[2], list(by_master))
    logic = [n for n, (m, _) in cells.items()
             if not m.startswith(("FILLER", "TAPCELL", "DECAP")) and m not in ("pre_bank", "fakeram_256x128")]

    # The hub: the gap between the two inner partitions, over the die's height
    inner = sorted((cells[n][1][0], n) for n in cells if cells[n][0] == "pre_bank")
    west = max(x for x, n in inner if n.endswith("_w0"))
    east = min(x for x, n in inner if n.endswith("_w1"))
    if "pre_bank" not in sizes:
        sys.exit("spare_pool: no pre_bank size in the partition LEF")
    bank_width = sizes["pre_bank"][0]

    print(f"{'master':<24}{'count':>6}{'area um2':>10}{'TT leak nW':>12}")
    total_area = total_leak = 0.0
    for master in sorted(by_master):
        width, height = sizes[master]
        area = width * height * by_master[master]
        leak = leakage[master] * by_master[master] / 1000.0
        total_area += area
        total_leak += leak
        print(f"{master:<24}{by_master[master]:>6}{area:>10.2f}{leak:>12.2f}")
    hub_width = (east - west) / units - bank_width
    hub_area = hub_width * (die[3] - die[1]) / units
    print(f"{'total':<24}{len(spares):>6}{total_area:>10.2f}{total_leak:>12.2f}")
    print(f"top cells without fill, taps and macros: {len(logic)}; spares {100.0 * len(spares) / len(logic):.2f}%")
    print(f"hub {hub_width:.2f} um wide, {hub_area:.0f} um2; spares {100.0 * total_area / hub_area:.2f}% of it")


if __name__ == "__main__":
    main()
