#!/usr/bin/env python3
"""Drop of setup slack at SS from one stage to another, endpoint by endpoint.

    python3 scripts/slack_drop.py FROM.txt TO.txt

Each file is a dump of flow/slack_dump.tcl: an endpoint and its slack in ps
per line. The drop of an endpoint is its slack in FROM less its slack in TO,
so a positive drop is slack lost. The drop that bounds recovery before the
route is taken over the endpoints that FROM holds within 100 ps of the
margin's reach (slack at most 150 ps), since only those can fall under a
recovery margin; the script prints its percentiles and the largest drops.
It fails when a file is empty, a line does not parse, or the two share fewer
than 90% of their endpoints.
"""

import sys


def read(path):
    slacks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"slack_drop: FAIL {path} line {number} does not parse: {line.strip()}")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"slack_drop: FAIL {path} line {number} does not parse: {line.strip()}")
    if not slacks:
        sys.exit(f"slack_drop: FAIL {path} holds no endpoint")
    return slacks


def percentile(values, share):
    index = min(len(values) - 1, max(0, int(round(share * (len(values) - 1)))))
    return values[index]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before = read(sys.argv[1])
    after = read(sys.argv[2])
    common = sorted(set(before) & set(after))
    if len(common) < 0.9 * max(len(before), len(after)):
        sys.exit(f"slack_drop: FAIL only {len(common)} endpoints in common of {len(before)} and {len(after)}")
    drops = sorted((before[name] - after[name], name) for name in common if before[name] <= 150)
    if not drops:
        sys.exit("slack_drop: FAIL no endpoint within 150 ps at the first stage")
    values = [drop for drop, _ in drops]
    print(f"slack_drop: {len(common)} endpoints in both, {len(drops)} within 150 ps at the first stage")
    print("slack_drop: drop in ps (slack lost), " + ", ".join(
        f"p{share * 100:g} {percentile(values, share):.1f}" for share in (0.5, 0.9, 0.99, 0.999)) +
        f", largest {values[-1]:.1f}")
    lost = sum(1 for value in values if value > 0)
    print(f"slack_drop: {lost} of them lost slack, {len(values) - lost} gained or kept it")
    for drop, name in drops[-5:][::-1]:
        print(f"slack_drop:   {drop:7.1f} ps  {name}  {before[name]:.1f} -> {after[name]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
