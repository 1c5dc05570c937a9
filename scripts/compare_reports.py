#!/usr/bin/env python3
"""Tables of two sign-off reports side by side, for the run records.

    python3 scripts/compare_reports.py [--figures REGEX] BEFORE/report.json AFTER/report.json [CHECK ...]

Prints, as reStructuredText, the figures of both reports (those whose names match REGEX, if given) and,
for each named check (default: slack; none with --figures alone), the text of every item, matched by the
item's name. It stops with an error if a report can't be read
or lacks a named check, so that a table is never written from half the data.
"""
import json
import re
import sys


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"error: can't read {path}: {error}")


def cell(value):
    return f"{value:.6g}" if isinstance(value, float) else str(value)


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {cell(value)}")
    print()


def main(argv):
    pattern = None
    if len(argv) > 2 and argv[1] == "--figures":
        pattern = re.compile(argv[2])
        argv = argv[:1] + argv[3:]
    if len(argv) < 3:
        sys.exit(__doc__)
    before, after = load(argv[1]), load(argv[2])
    checks = argv[3:] or ([] if pattern else ["slack"])
    names = (before.get("name", "before"), after.get("name", "after"))

    figures = sorted(name for name in set(before.get("figures", {})) | set(after.get("figures", {}))
                     if pattern is None or pattern.search(name))
    if not figures:
        sys.exit("error: no figure of either report matches")
    table("Figures", ["figure", *names],
          [[name, before["figures"].get(name, "(none)"), after["figures"].get(name, "(none)")]
           for name in figures])

    for check in checks:
        items = []
        for report, path in ((before, argv[1]), (after, argv[2])):
            entry = report.get("checks", {}).get(check)
            if entry is None:
                sys.exit(f"error: {path} has no check {check}")
            items.append({item["name"]: f"{item['status']}: {item['text']}" for item in entry["items"]})
        rows = [[name, items[0].get(name, "(none)"), items[1].get(name, "(none)")]
                for name in sorted(set(items[0]) | set(items[1]))]
        if not rows:
            sys.exit(f"error: check {check} has no items in either report")
        table(f"Check {check}", ["item", *names], rows)


if __name__ == "__main__":
    main(sys.argv)
