#!/usr/bin/env python3
# ============================================================================
# partition_antenna.py : antenna ratios of the gates inside the partitions
# ============================================================================
# Run with $PYTHON_EXE, which holds the klayout module:
#   partition_antenna.py --gds GDS --top CELL --partition CELL --work DIR
#                        [--report FILE] [--threads N]
#
# The partition's abstract carries no ANTENNAGATEAREA, so the sign-off
# command's antenna check cannot count the gates inside a partition that a
# top-level net reaches, and says so. This check runs the kit's antenna deck
# on the top's GDS, with the partition's layout in place, in a stricter
# form: a net counts as protected at a metal step only when a diode (or a
# driver's diffusion) joins it at that step or below. The kit's deck decides
# protection on the fully connected net, so it lets a gate stand whose
# driver only a higher metal joins, although the gate meets the lower metal
# first in the process. The deck is written into DIR from the kit's own at
# each run (the kit's file is not copied into the project).
#
# Every gate over the ratio that lies inside an instance of the partition's
# cell fails the check. A gate over it elsewhere is listed, but judged by the
# sign-off command's antenna check, not here. A missing file, a deck that no
# longer takes the three edits, a crash of the deck, a missing or unread
# report, or no instance of the partition fails the check.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

NAME = "partition_antenna"
report_lines = []
failures = []


def note(line):
    print(line, flush=True)
    report_lines.append(line)


def fault(reason):
    note(f"  fault: {reason}")
    failures.append(reason)


def finish(report):
    if failures:
        verdict = f"FAIL {NAME}: {failures[0]}"
        if len(failures) > 1:
            verdict += f" (and {len(failures) - 1} more)"
    else:
        verdict = f"PASS {NAME}"
    note(verdict)
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write("\n".join(report_lines) + "\n")
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# The stricter deck
# ----------------------------------------------------------------------------
# Three edits of the kit's deck: no diode flag on the fully connected net,
# the diode's area read at each metal step beside that step's metal, and a
# ratio of 0 at a step where a diode larger than the deck's own 0.16 um2
# joins the net; the deck's own folder for its includes.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def write_deck(work):
    folder = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(folder, "antenna.drc")
    if not os.path.isfile(source):
        raise RuntimeError(f"the kit's antenna deck {source} is missing")
    with open(source) as handle:
        text = handle.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"the kit's antenna deck holds '{old}' {count} times, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{folder}'", text)
    if count != 1:
        raise RuntimeError(f"the kit's antenna deck sets script_dir {count} times, not once")
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


# ----------------------------------------------------------------------------
# Report of the deck
# ----------------------------------------------------------------------------
# Each item is one gate polygon under one rule (Ant.b_<metal>), with the
# ratios of the net as values. A gate is named by its polygon's box.
def read_items(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"the deck wrote no report {path}")
    root = ET.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{path} has no items section")
    gates = {}
    for item in items:
        category = (item.findtext("category") or "").strip("'\"")
        values = [value.text or "" for value in item.find("values")]
        polygon = next((value for value in values if value.startswith(("polygon:", "box:"))), None)
        if polygon is None:
            raise RuntimeError(f"an item of {category} in {path} has no polygon: {values[:1]}")
        points = [tuple(float(number) for number in pair.split(","))
                  for pair in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
        if not points:
            raise RuntimeError(f"unread polygon in {path}: {polygon}")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = (min(xs), min(ys), max(xs), max(ys))
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        step = category.split("_", 1)[1] if "_" in category else category
        cumulative = max([ratio for key, ratio in ratios.items() if key.startswith("sum_")]
                         + [ratios.get("m1_ratio", 0.0)])
        gate = gates.setdefault(box, {"rules": [], "ratio": 0.0, "layers": {}})
        gate["rules"].append(category)
        gate["ratio"] = max(gate["ratio"], cumulative)
        for key, ratio in ratios.items():
            if re.fullmatch(r"(m\d|tm\d)_ratio", key) and ratio > gate["layers"].get(key, 0.0):
                gate["layers"][key] = ratio
        gate.setdefault("first", step)
    return gates


# ----------------------------------------------------------------------------
# Partition outlines in the top's GDS
# ----------------------------------------------------------------------------
def partition_outlines(gds, top, partition):
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"{gds} has no cell {top}")
    outlines = []
    for instance in cell.each_inst():
        if instance.cell.name != partition:
            continue
        box = instance.bbox()
        outlines.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
    return sorted(outlines)


def inside(box, outline):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return outline[0] <= x <= outline[2] and outline[1] <= y <= outline[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    # The deck reads and writes its files relative to its own folder
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)

    note(f"{NAME}: {args.gds}, cell {args.top}, partition cell {args.partition}")
    if not os.path.isfile(args.gds):
        fault(f"{args.gds} is missing")
        finish(args.report)
    os.makedirs(args.work, exist_ok=True)
    try:
        deck = write_deck(args.work)
        outlines = partition_outlines(args.gds, args.top, args.partition)
    except RuntimeError as error:
        fault(str(error))
        finish(args.report)
    if not outlines:
        fault(f"no instance of {args.partition} in {args.top}")
        finish(args.report)
    for outline in outlines:
        note(f"  partition outline ({outline[0]:.2f}, {outline[1]:.2f}) to ({outline[2]:.2f}, {outline[3]:.2f})")

    lyrdb = os.path.join(args.work, "antenna_strict.lyrdb")
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    log = os.path.join(args.work, "antenna_strict.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={lyrdb}", "-rd", f"threads={args.threads}"]
    note(f"  deck: {' '.join(command)}")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        fault(f"the deck stopped with exit status {status} (log {log})")
        finish(args.report)
    try:
        gates = read_items(lyrdb)
    except (RuntimeError, ET.ParseError) as error:
        fault(str(error))
        finish(args.report)

    judged = 0
    for box, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        where = next((index for index, outline in enumerate(outlines) if inside(box, outline)), None)
        layers = ", ".join(f"{key[:-6]} {ratio:.1f}" for key, ratio in
                           sorted(gate["layers"].items(), key=lambda entry: -entry[1]) if ratio >= 1.0)
        text = (f"gate shape at ({box[0]:.2f}, {box[1]:.2f}): ratio {gate['ratio']:.1f} from {gate['first']} on "
                f"({layers}); rules {', '.join(sorted(set(gate['rules'])))}")
        if where is None:
            note(f"  outside the partitions, judged by the sign-off command's antenna check: {text}")
            continue
        judged += 1
        fault(f"inside partition outline {where}: {text}")
    note(f"{NAME}: {len(gates)} gate shapes over the ratio by the stricter deck, {judged} of them inside a partition")
    finish(args.report)


if __name__ == "__main__":
    main()
