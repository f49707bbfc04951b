#!/usr/bin/env -S openroad -python -exit
"""SLVT share of the instances in a placed or routed database, and the kit update's banned cells."""

import argparse
import fnmatch
import os
import sys
from collections import Counter

import odb

BANNED = {
    "SLVT xp33": "*xp33_ASAP7_75t_SL",
    "SLVT XOR2": "XOR2*_ASAP7_75t_SL",
    "SLVT XNOR2": "XNOR2*_ASAP7_75t_SL",
}


def verdict(passed):
    print("VT SHARE PASS" if passed else "VT SHARE FAIL")
    sys.exit(0 if passed else 1)


def physical_kind(master):
    """Taps, fill and decap: cells with no logic function."""
    kind = master.getType()
    if kind == "CORE_WELLTAP":
        return "tap"
    if kind == "CORE_SPACER":
        return "decap" if master.getName().startswith("DECAP") else "fill"
    if kind.startswith("ENDCAP"):
        return "endcap"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="an .odb file")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"database {args.database} not found")
        verdict(False)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"database {args.database} holds no design")
        verdict(False)

    # Count by threshold voltage, leaving physical-only cells aside
    physical = Counter()
    by_vt = Counter()
    banned = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        kind = physical_kind(master)
        if kind:
            physical[kind] += 1
            continue
        if master.isBlock():
            by_vt["macro"] += 1
        elif name.endswith("_ASAP7_75t_SL"):
            by_vt["SLVT"] += 1
        elif name.endswith("_ASAP7_75t_L"):
            by_vt["LVT"] += 1
        elif name.endswith("_ASAP7_75t_R"):
            by_vt["RVT"] += 1
        else:
            by_vt["other"] += 1
        for label, pattern in BANNED.items():
            if fnmatch.fnmatchcase(name, pattern):
                banned[label] += 1

    total = sum(by_vt.values())
    if total == 0:
        print(f"database {args.database} has no logic instances")
        verdict(False)
    share = 100.0 * by_vt["SLVT"] / total

    print(f"database {args.database}")
    print(f"physical-only cells  {sum(physical.values()):7d}  (" +
          ", ".join(f"{kind} {physical[kind]}" for kind in ("tap", "fill", "decap", "endcap")) + "), not counted")
    for vt in ("LVT", "RVT", "SLVT", "macro", "other"):
        print(f"{vt:<20s} {by_vt[vt]:7d}  {100.0 * by_vt[vt] / total:5.1f}%")
    print(f"instances counted    {total:7d}")
    for label in BANNED:
        print(f"banned {label:<13s} {banned[label]:7d}  (reported, not judged)")
    print(f"banned total         {sum(banned.values()):7d}")
    print(f"SLVT share           {share:7.2f}%  (limit {args.limit:g}%)")
    verdict(share <= args.limit)


main()
