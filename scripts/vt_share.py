# SLVT share of each level

import argparse
import os
import re
import sys

import odb

# SLVT at most 25% of instances at each level, a target of the requirements
SLVT_LIMIT_PCT = 25.0

# Cells that are not counted, by LEF class, as the placement figures of
# sign-off leave them out (fill, decap and taps); macros have no Vt flavour
SKIPPED_CLASSES = {"CORE_SPACER": "fill and decap", "CORE_WELLTAP": "taps", "ENDCAP": "end caps"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count_level(path):
    """Instances of one database by Vt flavour, with what was skipped."""
    if not os.path.isfile(path):
        raise RuntimeError(f"missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise RuntimeError(f"{path} holds no design")

    counts = {name: 0 for name in FLAVOURS.values()}
    skipped = {}
    unknown = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind in SKIPPED_CLASSES:
            label = SKIPPED_CLASSES[kind]
            skipped[label] = skipped.get(label, 0) + 1
            continue
        if master.isBlock():
            skipped["macros"] = skipped.get("macros", 0) + 1
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
        if match and match.group(1) in FLAVOURS:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[master.getName()] = unknown.get(master.getName(), 0) + 1
    return block.getName(), counts, skipped, unknown


def main():
    parser = argparse.ArgumentParser(prog="openroad -python -no_splash -exit scripts/vt_share.py")
    parser.add_argument("report", help="report file to write")
    parser.add_argument("databases", nargs="+", help="one database of each level")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="SLVT limit in percent")
    args = parser.parse_args()
    if args.limit > SLVT_LIMIT_PCT:
        parser.error(f"--limit may tighten the {SLVT_LIMIT_PCT:.0f}% target, never loosen it")

    # Leave a failing report until the run finishes
    with open(args.report, "w") as report:
        report.write("verdict: FAIL, the run did not finish\n")

    lines = [f"SLVT share of instances at each level, limit {args.limit:.1f}%", "",
             "Counted: every instance but fill and decap (LEF class CORE SPACER), taps (CORE WELLTAP),",
             "end caps and macros, by the flavour at the end of the master name (_L, _R, _SL).", ""]
    lines.append(f"{'level':<10} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'counted':>8} {'slvt_pct':>9}  skipped  database")
    failures = []
    for path in args.databases:
        print(f"vt_share: reading {path}")
        try:
            name, counts, skipped, unknown = count_level(path)
        except Exception as error:
            failures.append(f"{path}: {error}")
            lines.append(f"{'-':<10} {'-':>7} {'-':>7} {'-':>7} {'-':>8} {'-':>9}  -  {path}")
            continue
        counted = sum(counts.values())
        share = 100.0 * counts["SLVT"] / counted if counted else float("nan")
        left_out = ", ".join(f"{value} {label}" for label, value in sorted(skipped.items())) or "none"
        lines.append(f"{name:<10} {counts['LVT']:>7} {counts['RVT']:>7} {counts['SLVT']:>7} {counted:>8} "
                     f"{share:>8.1f}%  {left_out}  {path}")
        print(f"vt_share: {name}: {counts['SLVT']} SLVT of {counted} instances, {share:.1f}%")
        if unknown:
            names = ", ".join(f"{master} ({value})" for master, value in sorted(unknown.items())[:5])
            failures.append(f"{name}: {sum(unknown.values())} instances of no known flavour: {names}")
        if not counted:
            failures.append(f"{name}: no instances to count")
        elif share > args.limit:
            failures.append(f"{name}: SLVT share {share:.1f}% is above {args.limit:.1f}%")

    lines.append("")
    lines += [f"failure: {text}" for text in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"verdict: {verdict}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for text in failures:
        print(f"vt_share: FAIL {text}")
    print(f"vt_share: {verdict}, report in {args.report}")
    sys.exit(1 if failures else 0)


main()
