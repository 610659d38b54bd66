#!/usr/bin/env python3
# ============================================================================
# trunk_left.py : trunk groups left by the pass, as tables
# ============================================================================
"""Tables by cause and by net of the groups that the trunk pass left.

Reads the "trunk access: left" lines of the trunk stages' logs, for
example build/scp_channel/logs/eco2_trunk.log and
build/enping_scp/logs/eco3_trunk.log, and prints them as reStructuredText.
A log without the pass's summary line fails, so that a stage that did not
run is never read as one that left nothing.
"""

import re
import sys
from collections import Counter

LEFT = re.compile(r"^trunk access: left (\S+) (\S+) (\S+) at (.+) \(([-0-9.]+), ([-0-9.]+)\): (.+)$")
SUMMARY = re.compile(r"^trunk access: \d+ pins straightened on .* (\d+) groups left, ")


def read(path):
    groups = []
    summaries = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = LEFT.match(line)
            if match:
                level, stage, net, pin, x, y, cause = match.groups()
                groups.append((level, stage, net, pin, float(x), float(y), cause))
                continue
            match = SUMMARY.match(line)
            if match:
                summaries.append(int(match.group(1)))
    if not summaries:
        sys.exit(f"trunk_left: {path} has no trunk pass summary")
    if summaries[-1] != len(groups):
        sys.exit(f"trunk_left: {path} names {len(groups)} groups, its summary {summaries[-1]}")
    return groups


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: trunk_left.py STAGE_LOG [STAGE_LOG ...]")
    groups = []
    for path in sys.argv[1:]:
        groups.extend(read(path))

    causes = Counter((level, stage, cause) for level, stage, _, _, _, _, cause in groups)
    print(table(["Level", "Stage", "Groups", "Cause"],
                [[level, stage, count, cause] for (level, stage, cause), count in sorted(causes.items())]))
    print()
    print(table(["Level", "Stage", "Net", "Pin", "x um", "y um", "Cause"],
                [[level, stage, f"``{net}``", pin.replace(" ", ""), f"{x:.2f}", f"{y:.2f}", cause]
                 for level, stage, net, pin, x, y, cause in sorted(groups)]))
    print()
    print(f"{len(groups)} groups left in {len(sys.argv) - 1} logs")


if __name__ == "__main__":
    main()
