#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's deck, counting a diode only from the metal
layer that joins it to the gate."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The kit's deck takes a net as protected when any diode sits anywhere on it, even one
# that only a higher metal joins, so the lower layers' charge is never counted. The
# strict deck drops the net-wide diode flag and counts each layer's area only while no
# diode is yet connected at that layer.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", "{ \"d\" => diode, var =>"),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(pdk_root):
    path = os.path.join(pdk_root, "ihp-sg13g2", DECK)
    with open(path) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            raise SystemExit(f"antenna deck: '{pattern}' matched {count} times, expected 1")
    # the deck finds its rule values beside itself
    text, count = re.subn(r"(?m)^ *script_dir = .*$",
                          f"  script_dir = '{os.path.dirname(path)}'", text)
    if count != 1:
        raise SystemExit(f"antenna deck: script_dir matched {count} times, expected 1")
    return text


def read_report(path):
    """violations by rule: count, distinct gate shapes and the worst cumulative ratio"""
    if not os.path.exists(path):
        raise SystemExit(f"antenna report missing: {path}")
    root = ElementTree.parse(path).getroot()
    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            rules[name.strip("'")] = {"count": 0, "gates": set(), "worst": 0.0}
    items = root.find("items")
    if items is None:
        raise SystemExit(f"antenna report has no items section: {path}")
    for item in items.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        rule = rules.setdefault(name, {"count": 0, "gates": set(), "worst": 0.0})
        rule["count"] += 1
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                rule["gates"].add(text)
            ratio = re.match(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", text)
            if ratio:
                rule["worst"] = max(rule["worst"], float(ratio.group(1)))
    return rules


def summarize(rules, out):
    failing = {name: rule for name, rule in rules.items() if rule["count"]}
    lines = [f"{name:20s} {rule['count']:5d} items {len(rule['gates']):5d} gates"
             f"  worst cumulative ratio {rule['worst']:.1f}"
             for name, rule in sorted(failing.items())]
    gates = set().union(*(rule["gates"] for rule in failing.values())) if failing else set()
    verdict = "PASS" if not failing else "FAIL"
    total = sum(rule["count"] for rule in failing.values())
    lines.append(f"rules read {len(rules)}, violations {total} on {len(gates)} gate shapes: {verdict}")
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return not failing


def self_test():
    report = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>'Ant.b_Metal2'</name></category>
  <category><name>'Ant.b_Metal3'</name></category>
 </categories>
 <items>
  <item><category>'Ant.b_Metal2'</category><cell>TOP</cell><values/></item>
 </items>
</report-database>
"""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "bad.lyrdb")
        with open(path, "w") as handle:
            handle.write(report)
        if summarize(read_report(path), None):
            raise SystemExit("self-test: a report with a violation passed")
        clean = report.replace(
            "<item><category>'Ant.b_Metal2'</category><cell>TOP</cell><values/></item>", "")
        with open(path, "w") as handle:
            handle.write(clean)
        if not summarize(read_report(path), None):
            raise SystemExit("self-test: a clean report failed")
        try:
            read_report(os.path.join(folder, "missing.lyrdb"))
        except SystemExit:
            pass
        else:
            raise SystemExit("self-test: a missing report was read")
    strict_deck(os.environ["PDK_ROOT"])
    print("self-test: pass")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int,
                        help="the deck's threads (default: every processor, as the deck has it)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return 0
    if not (args.gds and args.top and args.out):
        parser.error("--gds, --top and --out are needed")
    if not os.path.exists(args.gds):
        raise SystemExit(f"GDS missing: {args.gds}")
    # the deck opens its report relative to the GDS's folder
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(strict_deck(os.environ["PDK_ROOT"]))
    report = os.path.join(args.out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}"]
    if args.threads:
        command += ["-rd", f"threads={args.threads}"]
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        raise SystemExit(f"klayout stopped with status {status}")
    passed = summarize(read_report(report), os.path.join(args.out, "summary.txt"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
