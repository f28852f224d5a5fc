#!/usr/bin/env python3
"""Table of endpoint slacks over stages, as reStructuredText.

endpoint_table.py COLUMN=FILE ...  (each FILE written by flow/endpoint_slack.tcl)
"""
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = []
    order = []
    for argument in sys.argv[1:]:
        title, _, path = argument.partition("=")
        values = {}
        with open(path) as listing:
            for line in listing:
                fields = line.split()
                if len(fields) != 2:
                    sys.exit(f"endpoint_table: unparsed line in {path}: {line.strip()}")
                values[fields[0]] = fields[1]
                if fields[0] not in order:
                    order.append(fields[0])
        columns.append((title, values))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Endpoint")
    for title, _ in columns:
        print(f"     - {title}")
    for name in order:
        print(f"   * - ``{name}``")
        for _, values in columns:
            print(f"     - {values.get(name, 'missing')}")


if __name__ == "__main__":
    main()
