#!/usr/bin/env python3
"""Static IR drop per rail, the partition's drop added to the top's."""

import argparse
import json
import re
import sys

TOTAL_LIMIT_PCT = 3.0
SHARES_PCT = {"carrier": 0.5, "snowbell": 2.5}
RAILS = ("VDD", "VSS")

# Item text as signoff writes it, e.g.
# "0.41 % (at most 0.5), 2.87 mV at u_parser/_0412_ (31.2, 40.5)"
DROP_TEXT = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at (.+)$")


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_drops(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        stop(f"{path} is not JSON: {error}")

    if report.get("top") != level:
        stop(f"{path} is a report on {report.get('top')!r}, not on {level}")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        stop(f"{path} has no ir check of {level}")

    # A net whose solve failed leaves an error item and no figure.
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        broken = [f"{item['name']}: {item['text']}" for item in ir.get("items", []) if item.get("status") == "error"]
        stop(f"{path} gives no ir_drop_pct for {level}" + (f" ({broken[0]})" if broken else ""))

    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            stop(f"{path}: no drop figure in {item['name']} ({item.get('text')!r})")
        try:
            drops[net] = (float(found[1]), float(found[2]), found[3])
        except ValueError:
            stop(f"{path}: unreadable figures in {item['name']} ({item['text']!r})")
    return drops, figure


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("carrier", nargs="?", default="build/signoff/carrier/report.json")
parser.add_argument("snowbell", nargs="?", default="build/signoff/snowbell/report.json")
arguments = parser.parse_args()

partition, partition_worst = read_drops(arguments.carrier, "carrier")
top, top_worst = read_drops(arguments.snowbell, "snowbell")
print(f"partition {arguments.carrier}: worst {partition_worst:.3f}%")
print(f"top       {arguments.snowbell}: worst {top_worst:.3f}%")

# Every rail must be solved at both levels
nets = sorted(set(RAILS) | partition.keys() | top.keys())
for net in nets:
    for level, drops in (("carrier", partition), ("snowbell", top)):
        if net not in drops:
            stop(f"no IR drop for {net} in the {level} report")

print()
print(f"{'rail':<6} {'carrier %':>10} {'snowbell %':>11} {'total %':>8} {'total mV':>9} {'limit %':>8}")
missed = []
for net in nets:
    partition_pct, partition_mv, partition_where = partition[net]
    top_pct, top_mv, top_where = top[net]
    total = partition_pct + top_pct
    verdict = "ok" if total <= TOTAL_LIMIT_PCT else "OVER"
    if total > TOTAL_LIMIT_PCT:
        missed.append(net)
    print(f"{net:<6} {partition_pct:>10.3f} {top_pct:>11.3f} {total:>8.3f} {partition_mv + top_mv:>9.2f} "
          f"{TOTAL_LIMIT_PCT:>8.1f}  {verdict}")
    print(f"       worst in carrier at {partition_where}, in snowbell at {top_where}")

# Shares
# Each level's own share is judged by signoff at that level, and is shown here
# only to say which level used up the margin.
print()
for level, drops in (("carrier", partition), ("snowbell", top)):
    over = [f"{net} {drops[net][0]:.3f}%" for net in nets if drops[net][0] > SHARES_PCT[level]]
    print(f"{level} share {SHARES_PCT[level]}%: " + (f"exceeded by {', '.join(over)}" if over else "held"))

if missed:
    stop(f"total static IR drop over {TOTAL_LIMIT_PCT}% on {', '.join(missed)}")
print(f"ir_total: every rail within {TOTAL_LIMIT_PCT}%")
