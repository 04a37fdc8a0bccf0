# Tile utilization

import argparse
import os
import sys

import odb

# The tile's core is sized for 50% utilization after the scan swap (Floorplan
# and power grid, Tile). The final figure is reported, not judged, because no
# bound is set for it.
START_UTILIZATION_PCT = 50.0


def measure(path):
    """Areas of one database by kind of cell, in um2, and the core area."""
    if not os.path.isfile(path):
        raise RuntimeError(f"missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise RuntimeError(f"{path} holds no design")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    if core_area <= 0:
        raise RuntimeError(f"{path} has no core area")

    areas = {"logic": 0.0, "taps": 0.0, "decap": 0.0, "fill": 0.0, "macros": 0.0}
    counts = dict.fromkeys(areas, 0)
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            group = "macros"
        elif kind == "CORE_WELLTAP":
            group = "taps"
        elif kind == "CORE_SPACER":
            group = "decap" if master.getName().startswith("DECAP") else "fill"
        else:
            group = "logic"
        areas[group] += master.getWidth() * master.getHeight() / dbu ** 2
        counts[group] += 1
        if not inst.isPlaced():
            unplaced += 1
    return block.getName(), core_area, areas, counts, unplaced


def main():
    parser = argparse.ArgumentParser(prog="openroad -python -no_splash -exit scripts/tile_utilization.py")
    parser.add_argument("report", help="report file to write")
    parser.add_argument("database", nargs="?", default="build/alu_tile/6_final.odb", help="tile database")
    args = parser.parse_args()

    # Leave a failing report until the run finishes
    with open(args.report, "w") as report:
        report.write("verdict: FAIL, the run did not finish\n")

    print(f"tile_utilization: reading {args.database}")
    try:
        name, core_area, areas, counts, unplaced = measure(args.database)
    except Exception as error:
        print(f"tile_utilization: FAIL {error}")
        with open(args.report, "w") as report:
            report.write(f"failure: {error}\nverdict: FAIL\n")
        sys.exit(1)

    # Standard cells are logic, taps and decap; fill is left out
    cells = areas["logic"] + areas["taps"] + areas["decap"]
    utilization = 100.0 * cells / core_area
    logic_only = 100.0 * areas["logic"] / core_area
    filled = 100.0 * (cells + areas["fill"] + areas["macros"]) / core_area
    lines = [f"Utilization of {name}, from {args.database}", ""]
    lines.append(f"{'cells':<8} {'count':>7} {'area_um2':>10}")
    for group in areas:
        lines.append(f"{group:<8} {counts[group]:>7} {areas[group]:>10.1f}")
    lines += ["",
              f"core_area_um2        {core_area:.1f}",
              f"utilization_pct      {utilization:.1f}   logic, taps and decap over the core, fill left out",
              f"logic_only_pct       {logic_only:.1f}   logic over the core",
              f"rows_filled_pct      {filled:.1f}   every cell, fill included, over the core",
              f"start_target_pct     {START_UTILIZATION_PCT:.1f}   the core's sizing at the floorplan",
              ""]
    if not counts["fill"]:
        lines.append("note: the database holds no fill, so it is not the final tile after routing")
    if unplaced:
        lines.append(f"note: {unplaced} instances are not placed")
    if counts["macros"]:
        lines.append(f"note: {counts['macros']} macros are counted in rows_filled_pct only")
    lines.append("verdict: figure only; no bound is set on the final utilization")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"tile_utilization: {name}: {cells:.1f} um2 of cells over {core_area:.1f} um2 of core, "
          f"{utilization:.1f}% ({logic_only:.1f}% logic only, {counts['fill']} fill cells left out)")
    print(f"tile_utilization: report in {args.report}")


main()
