#!/usr/bin/env python3
"""Setup slack at global route against the routed block, endpoint by endpoint"""

import argparse
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            # Keep the worst path group of an endpoint that several clocks reach
            slack = float(fields[1])
            slacks[fields[0]] = min(slack, slacks.get(fields[0], slack))
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


def summary(label, names, global_route, routed):
    losses = sorted(global_route[name] - routed[name] for name in names)
    print(f"{label}: {len(names)} endpoints, loss = global-route slack minus routed slack")
    print(f"  loss mean {statistics.mean(losses):.1f} ps, median {statistics.median(losses):.1f} ps, "
          f"90th percentile {losses[int(0.9 * (len(losses) - 1))]:.1f} ps, largest {losses[-1]:.1f} ps, "
          f"smallest {losses[0]:.1f} ps")
    return losses


def main():
    parser = argparse.ArgumentParser(description="Compare endpoint setup slack at global route and after routing.")
    parser.add_argument("global_route")
    parser.add_argument("routed")
    parser.add_argument("--count", type=int, default=100)
    args = parser.parse_args()

    # Read both stages
    try:
        global_route = read_slacks(args.global_route)
        routed = read_slacks(args.routed)
    except (OSError, ValueError) as error:
        print(f"route_correlation: {error}")
        return 1
    common = set(global_route) & set(routed)
    print(f"route_correlation: {len(global_route)} endpoints at global route, {len(routed)} routed, {len(common)} in both")

    # Take the worst endpoints of each stage that the other stage also lists
    by_routed = [name for name in sorted(routed, key=routed.get) if name in common][:args.count]
    by_global = [name for name in sorted(global_route, key=global_route.get) if name in common][:args.count]
    if len(by_routed) < args.count or len(by_global) < args.count:
        print(f"route_correlation: fewer than {args.count} endpoints in both lists")
        return 1
    print(f"worst routed slack {routed[by_routed[0]]:.1f} ps at {by_routed[0]}, "
          f"worst global-route slack {global_route[by_global[0]]:.1f} ps at {by_global[0]}")
    summary(f"worst {args.count} routed", by_routed, global_route, routed)
    summary(f"worst {args.count} at global route", by_global, global_route, routed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
