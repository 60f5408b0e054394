# ===========================================================================
# check_cells.py  Utilization and SLVT share of a database
# ===========================================================================
"""Counts the standard cells of a placed or final database.

    openroad -python -exit scripts/check_cells.py -- ODB [--slvt-max 25] [--util-max PCT]

Utilization is the area of the standard cells, taps included and fill and
decap left out, over the core area less the macros. The SLVT share counts
the logic cells (no fill, decap or tap) whose master ends in _SL. Prints one
CHECK line each and exits 1 if a bound is passed.
"""

import argparse
import sys

import odb

PHYSICAL = ("FILLER", "DECAP")


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--slvt-max", type=float, default=25.0)
    parser.add_argument("--util-max", type=float, default=None)
    args = parser.parse_args(arguments)

    database = odb.read_db(odb.dbDatabase.create(), args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    macro_area, cell_area, logic, slvt = 0.0, 0.0, 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            continue
        name = master.getName()
        if name.startswith(PHYSICAL):
            continue
        cell_area += area
        if name.startswith("TAPCELL"):
            continue
        logic += 1
        if name.endswith("_SL"):
            slvt += 1

    utilization = 100.0 * cell_area / (core_area - macro_area)
    share = 100.0 * slvt / logic if logic else 100.0
    results = []
    util_ok = args.util_max is None or utilization <= args.util_max
    bound = f" (at most {args.util_max:.1f}%)" if args.util_max is not None else ""
    print(f"CHECK {'PASS' if util_ok else 'FAIL'} utilization: {utilization:.1f}%{bound}, "
          f"{cell_area:.0f} um2 of cells in {core_area - macro_area:.0f} um2 beside {macro_area:.0f} um2 of macros")
    results.append(util_ok)
    slvt_ok = logic > 0 and share <= args.slvt_max
    print(f"CHECK {'PASS' if slvt_ok else 'FAIL'} slvt_share: {share:.1f}% ({slvt} of {logic} cells, "
          f"at most {args.slvt_max:.1f}%)")
    results.append(slvt_ok)
    sys.exit(0 if all(results) else 1)


main()
