#!/usr/bin/env python3
"""Antenna ratios of a GDS, counting a diffusion only where it is joined

The kit's antenna deck takes a net's protection from any diffusion on the
whole net, including one that only a higher metal joins. While the lower
metals are etched, that diffusion is not yet connected, so the charge that
they collect reaches the gate unprotected. This check runs the kit's deck
from a copy derived at run time in the output folder (never committed), in
which

  - each layer's ratio is taken as zero where the net, as far as it is
    built up to that layer, already reaches more than 0.16 um2 of
    diffusion, and as area over gate area otherwise;
  - every gate is then judged by the limits without a protection diode
    (Ant.b on metal, Ant.d on vias), since the protection is already
    counted layer by layer.

With --deck kit the kit's deck runs unchanged. The check fails on any
marker, on a deck whose text no longer matches the edits, on a run that
ends without its last rule, and on a missing or unreadable report.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
LISTED = 10


def fail(message):
    print("antenna_strict: FAIL: " + message)
    sys.exit(1)


def edit(text, pattern, replacement, what):
    """Apply one edit, which must match exactly once"""
    changed, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != 1:
        fail("the kit's antenna deck has %d places for the edit '%s', expected 1" % (count, what))
    return changed


def derive(kit_text):
    text = kit_text
    # The rule values and layer definitions stay in the kit's folder
    text = edit(text, r"^(\s*)script_dir\s*=.*$", lambda m: "%sscript_dir = %r" % (m.group(1), DECKS), "rule folder")
    # Each layer's ratio is zero where a diffusion is already joined
    text = edit(text, r"\{\s*var\s*=>\s*eval\(layer\.to_s\)\s*\}",
                "{ 'joined' => diode, var => eval(layer.to_s) }", "diffusion beside each layer")
    text = edit(text, r"area\(#\{var\}\) / area",
                "area(joined) > 0.16 ? 0 : area(#{var}) / area", "ratio behind a joined diffusion")
    # Every gate is judged by the limits without a diode
    text = edit(text, r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)", "diode flag")
    return text


def last_rule(text):
    """The name of the last rule that the deck outputs"""
    names = re.findall(r"logger\.info\('Executing rule (Ant\.\w+)'\)", text)
    return names[-1] if names else None


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios with diffusion counted only where joined")
    parser.add_argument("gds")
    parser.add_argument("--top", default="stowe_csc")
    parser.add_argument("--out", required=True, help="folder for the derived deck, the log and the report")
    parser.add_argument("--deck", choices=["strict", "kit"], default="strict")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    kit_deck = os.path.join(DECKS, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail("no antenna deck at %s" % kit_deck)
    if not os.path.isfile(arguments.gds):
        fail("no GDS at %s" % arguments.gds)
    os.makedirs(arguments.out, exist_ok=True)
    kit_text = open(kit_deck).read()
    final_rule = last_rule(kit_text)
    if final_rule is None:
        fail("no rule names found in %s" % kit_deck)

    if arguments.deck == "strict":
        deck = os.path.join(arguments.out, "antenna_strict.drc")
        with open(deck, "w") as stream:
            stream.write("# Derived at run time from the kit's antenna deck by scripts/antenna_strict.py; not committed\n")
            stream.write(derive(kit_text))
    else:
        deck = kit_deck

    report = os.path.abspath(os.path.join(arguments.out, "antenna_%s.lyrdb" % arguments.deck))
    log = os.path.join(arguments.out, "antenna_%s.log" % arguments.deck)
    if os.path.exists(report):
        os.remove(report)
    command = [arguments.klayout, "-b", "-r", deck, "-rd", "input=" + os.path.abspath(arguments.gds),
               "-rd", "topcell=" + arguments.top, "-rd", "report=" + report, "-rd", "threads=%d" % arguments.threads]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0:
        fail("the deck exits %d, log in %s" % (result.returncode, log))
    if "Executing rule %s" % final_rule not in text:
        fail("the run ends before rule %s, log in %s" % (final_rule, log))
    if not os.path.isfile(report):
        fail("no report at %s" % report)
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail("unreadable report %s: %s" % (report, error))
    items = root.find("items")
    if items is None:
        fail("report %s has no items section" % report)

    counts = Counter()
    for item in items:
        category = item.findtext("category")
        if category is None:
            fail("a marker without a category in %s" % report)
        counts[category.strip("'")] += 1
    print("antenna_strict: %s deck on %s, top %s: %d markers" % (arguments.deck, arguments.gds, arguments.top, sum(counts.values())))
    for category, count in counts.most_common(LISTED):
        print("  %-20s %d" % (category, count))
    if counts:
        print("antenna_strict: FAIL: %d markers, report in %s" % (sum(counts.values()), report))
        sys.exit(1)
    print("antenna_strict: PASS, report in %s" % report)


if __name__ == "__main__":
    main()
