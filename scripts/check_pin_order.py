#!/usr/bin/env python3
import argparse
import csv
import sys

HEADER = ["pin", "direction", "side", "layer", "x_um", "y_um", "lane_index"]


def read_order(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if line and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Lane pins of a level along their edge in the order of the lane order file")
    parser.add_argument("pins", help="pin CSV of the level's views")
    parser.add_argument("--order", required=True, help="lane order file, west to east or south to north")
    parser.add_argument("--edge", required=True, choices=["north", "south", "east", "west"])
    args = parser.parse_args()

    order = read_order(args.order)
    with open(args.pins, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != HEADER:
            print(f"FAIL pin order: {args.pins} has the header {reader.fieldnames}, not {HEADER}")
            return 1
        rows = list(reader)

    findings = []
    seen = {}
    for row in rows:
        if row["pin"] in seen:
            findings.append(f"{row['pin']} is listed twice")
        seen[row["pin"]] = row

    # PRESENCE AND SIDE
    along = "x_um" if args.edge in ("north", "south") else "y_um"
    placed = []
    for index, pin in enumerate(order):
        row = seen.get(pin)
        if row is None:
            findings.append(f"{pin} is not in the CSV")
            continue
        if row["side"] != args.edge:
            findings.append(f"{pin} is on the {row['side']} edge, not {args.edge}")
        if row["lane_index"] != str(index):
            findings.append(f"{pin} has lane_index '{row['lane_index']}', the order file gives {index}")
        placed.append((float(row[along]), index, pin))
    for pin, row in seen.items():
        if row["lane_index"] and pin not in order:
            findings.append(f"{pin} has lane_index {row['lane_index']} but is not in the order file")

    # ORDER ALONG THE EDGE
    placed.sort()
    for (position, index, pin), (next_position, next_index, next_pin) in zip(placed, placed[1:]):
        if next_index <= index or next_position == position:
            findings.append(f"{next_pin} (entry {next_index} of the order) at {next_position:.3f} um follows "
                            f"{pin} (entry {index}) at {position:.3f} um")

    if findings:
        for finding in findings[:20]:
            print(f"  {finding}")
        print(f"FAIL pin order: {len(findings)} findings in {args.pins} against {args.order}")
        return 1
    print(f"PASS pin order: {len(order)} lane pins along the {args.edge} edge in the order of {args.order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
