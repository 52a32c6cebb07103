#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sum.py  summed static drop of partition and top
# ----------------------------------------------------------------------------
import json
import sys

LIMIT_PCT = 2.5


def drop_of(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"ir_sum: FAIL cannot read {path}: {error}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        sys.exit(f"ir_sum: FAIL {path} has no ir_drop_pct figure")
    return report.get("name", path), float(figure)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scripts/ir_sum.py PARTITION_REPORT TOP_REPORT")
    # A partition's cells see the top's drop at its supply pins and its own
    # drop on top of that, so the two figures add.
    rows = [drop_of(path) for path in sys.argv[1:]]
    total = sum(drop for _, drop in rows)
    for name, drop in rows:
        print(f"{name:<10} {drop:6.3f} %")
    verdict = "pass" if total <= LIMIT_PCT else "FAIL"
    print(f"{'sum':<10} {total:6.3f} %  limit {LIMIT_PCT} %  {verdict}")
    return 0 if total <= LIMIT_PCT else 1


if __name__ == "__main__":
    sys.exit(main())
