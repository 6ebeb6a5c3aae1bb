#!/usr/bin/env python3
"""Summary of a metal-only ECO's layout folder (build/flow/REV_eco1): the spares
connected, the nets whose connections changed, the nets rerouted and the routing
blockages that steered them, the masks that differ from the base layers, and the
slack of the new paths. Fails when a report is missing or unread, when a net whose
connections did not change was rerouted without a reason, when the rerouted nets exceed 1% of the
nets, when a mask that must stay differs, or when a new path misses the sign-off
margins (setup 3 ps, hold 5 ps)."""

import argparse
import os
import re
import sys

SETUP_MARGIN_PS = 3.0
HOLD_MARGIN_PS = 5.0
REROUTE_SHARE = 0.01


def fail(message):
    print(f"eco_report: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(str(error))


def net_list(path):
    return [line.split()[0] for line in read(path).splitlines() if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the ECO's layout folder")
    parser.add_argument("--masks", required=True, help="log of scripts/gds_compare.py, base layers against the ECO")
    arguments = parser.parse_args()
    folder = arguments.folder

    # Spares and their connections
    rows = [line.split() for line in read(os.path.join(folder, "eco_map.rpt")).splitlines()[1:] if line.strip()]
    spares = sorted({row[1] for row in rows if row[0] not in ("move", "retie")})
    if not spares:
        fail("eco_map.rpt lists no spare")
    print(f"eco_report: {len(spares)} spares connected, {len(rows)} pin connections changed")

    # Nets: changed connections and rerouted
    changed = net_list(os.path.join(folder, "eco_nets.txt"))
    rerouted = net_list(os.path.join(folder, "reroute_nets.txt"))
    reasons = {}
    for line in read(os.path.join(folder, "reroute_reasons.txt")).splitlines():
        if line.strip() and not line.startswith("#"):
            name, reason = line.split(" ", 1)
            reasons[name] = reason
    extra = [net for net in rerouted if net not in changed]
    unexplained = [net for net in extra if net not in reasons]
    if unexplained:
        fail(f"rerouted nets whose connections did not change, without a reason: {' '.join(unexplained)}")
    blockages = [line for line in read(os.path.join(folder, "reroute_blockages.txt")).splitlines()
                 if line.strip() and not line.startswith("#")]

    compare = read(os.path.join(folder, "6_final_compare.rpt"))
    summary = re.search(r"compare: (\d+) / (\d+) nets, (\d+) with other connections, (\d+) with other wiring, "
                        r"(\d+) removed, (\d+) added", compare)
    if not summary:
        fail("6_final_compare.rpt has no summary line")
    total, _, connections, wiring, removed, added = (int(value) for value in summary.groups())
    wired = set(re.findall(r"^compare: wiring\s+(\S+)", compare, re.M))
    outside = sorted(wired - set(rerouted))
    if outside:
        fail(f"wiring differs on nets outside the reroute list: {' '.join(outside[:10])}")
    share = wiring / total
    print(f"eco_report: {len(changed)} nets with new connections, {wiring} nets with new wiring of {total} "
          f"({100 * share:.3f}%, {added} new), {len(blockages)} routing blockages from the router's checker")
    for line in blockages:
        print(f"eco_report:   blockage {line}")
    for net in extra:
        print(f"eco_report:   held net rerouted: {net}, {reasons[net]}")
    if removed:
        fail(f"{removed} nets of the base layers are gone")
    if share > REROUTE_SHARE:
        fail(f"{wiring} rerouted nets are more than {100 * REROUTE_SHARE:.0f}% of the {total} nets")

    # Masks
    masks = read(arguments.masks)
    if "gds_compare: PASS" not in masks:
        fail(f"the mask comparison did not pass ({arguments.masks})")
    differing = re.search(r"gds_compare: (\d+) of (\d+) layers differ: (.*)", masks)
    if differing:
        print(f"eco_report: masks that differ from the base layers: {differing.group(3)}")
    elif "gds_compare: no layer differs" in masks:
        print("eco_report: no mask differs from the base layers")
    else:
        fail("the mask comparison gives no layer summary")

    # New paths
    worst = {}
    for kind in ("setup", "hold"):
        text = read(os.path.join(folder, f"6_final_eco_{kind}.rpt"))
        slacks = [float(value) for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
        if not slacks:
            fail(f"6_final_eco_{kind}.rpt holds no path")
        endpoint = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
        worst[kind] = (min(slacks), endpoint)
    print(f"eco_report: new paths, worst setup {worst['setup'][0]:.1f} ps (to {worst['setup'][1]}), "
          f"worst hold {worst['hold'][0]:.1f} ps (to {worst['hold'][1]})")
    if worst["setup"][0] < SETUP_MARGIN_PS or worst["hold"][0] < HOLD_MARGIN_PS:
        fail("new paths under the margins of 3 ps setup and 5 ps hold")

    started = os.path.join(folder, "eco_started")
    finished = os.path.join(folder, "6_final.gds")
    if os.path.exists(started) and os.path.exists(finished):
        seconds = os.path.getmtime(finished) - int(read(started).strip())
        print(f"eco_report: stage time {seconds / 60:.1f} min, ECO RTL synthesis not counted")
    print("eco_report: PASS")


if __name__ == "__main__":
    main()
