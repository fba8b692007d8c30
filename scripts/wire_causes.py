#!/usr/bin/env python3
# ============================================================================
# wire_causes.py  Nets behind the wire-estimate stage margins
# ============================================================================

import argparse
import math
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rc_causes  # noqa: E402

# Net classes, first match wins
OVER_SLICE_UM = 20.0
HIGH_FANOUT = 8
CLOCK_SHARE = 0.20
CLASSES = ("over a slice", "port net", "high fanout", "clock beside", "full tracks", "other")


def give_up(text):
    print(f"wire causes: cannot run: {text}")
    print("WIRE CAUSES FAIL")
    sys.exit(1)


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        give_up(f"{path} line {line_number}: '{text}' is no number")


def optional(text, path, line_number):
    return None if text == "-" else number(text, path, line_number)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_stage(path):
    endpoints, arcs, lengths = [], [], {}
    stage, finished = None, False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        give_up(f"{path}: {error.strerror}")
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if line.startswith("# stage ") and stage is None:
            stage = line.split()[2]
        elif line.startswith("#"):
            continue
        elif kind == "endpoint" and len(fields) == 8:
            endpoints.append({"name": fields[1], "optimism": number(fields[2], path, line_number),
                              "clock": number(fields[3], path, line_number),
                              "wire": number(fields[5], path, line_number), "match": fields[7]})
        elif kind == "net" and len(fields) == 13:
            arcs.append({"endpoint": fields[1], "arc": int(number(fields[2], path, line_number)),
                         "driver": fields[3], "load": fields[4], "stage_net": fields[5],
                         "signoff_cell": number(fields[6], path, line_number),
                         "signoff_wire": number(fields[7], path, line_number),
                         "stage_cell": optional(fields[8], path, line_number),
                         "stage_wire": optional(fields[9], path, line_number),
                         "stage_ff": optional(fields[10], path, line_number),
                         "stage_pin_ff": optional(fields[11], path, line_number),
                         "stage_fanout": optional(fields[12], path, line_number)})
        elif kind == "length" and len(fields) == 5:
            lengths[fields[1]] = {"ff": number(fields[2], path, line_number),
                                  "um": number(fields[3], path, line_number), "layers": fields[4]}
        elif kind == "end" and len(fields) == 1:
            finished = True
        else:
            give_up(f"{path} line {line_number} not understood: {line}")
    if stage is None or not finished:
        give_up(f"{path} is incomplete")
    names = {endpoint["name"] for endpoint in endpoints}
    for arc in arcs:
        if arc["endpoint"] not in names:
            give_up(f"{path}: net row of {arc['endpoint']}, which has no endpoint row")
    return stage, endpoints, arcs, lengths


def read_routed(path):
    nets, clocks, finished = {}, set(), False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        give_up(f"{path}: {error.strerror}")
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line.startswith("#"):
            continue
        if fields[0] == "net" and len(fields) == 12:
            layers = {}
            if fields[11] != "-":
                for item in fields[11].split(","):
                    layer, _, length = item.partition(":")
                    layers[layer] = number(length, path, line_number)
            nets[fields[1]] = {"driver": fields[2], "net": fields[3],
                               "fanout": int(number(fields[4], path, line_number)),
                               "ports": int(number(fields[5], path, line_number)),
                               "slice_pins": int(number(fields[6], path, line_number)),
                               "um": number(fields[7], path, line_number),
                               "over_slice": number(fields[8], path, line_number),
                               "ff": number(fields[9], path, line_number),
                               "pin_ff": number(fields[10], path, line_number), "layers": layers}
        elif fields[0] == "clock" and len(fields) == 2:
            clocks.add(fields[1])
        elif fields[0] == "end" and len(fields) == 1:
            finished = True
        else:
            give_up(f"{path} line {line_number} not understood: {line}")
    if not finished:
        give_up(f"{path} is incomplete")
    return nets, clocks


# ----------------------------------------------------------------------------
# Neighbouring tracks
# ----------------------------------------------------------------------------

def track_shares(nets_path, shapes_path, wanted, clocks):
    """Occupancy of the adjacent tracks as the RC causes report measures it,
    the same share for clock wires alone, and the quartile edges of the
    occupancy over every net that the RC fit judges."""
    _, _, judged = rc_causes.read_nets(nets_path)
    pitches, shapes = rc_causes.read_shapes(shapes_path)
    everything = wanted | {row["net"] for row in judged}
    occupied = rc_causes.occupancy(pitches, shapes, everything)

    # Clock wires are given the owner that the measure keeps for power, and
    # the power shapes are left out, so its power share reads the clocks.
    clock_shapes = [(kind, "-" if owner in clocks else owner, layer, *box)
                    for kind, owner, layer, *box in shapes if kind == "wire"]
    clocked = rc_causes.occupancy(pitches, clock_shapes, wanted)

    spread = sorted(occupied[row["net"]][0] for row in judged if row["net"] in occupied)
    if len(spread) < 4:
        give_up(f"{nets_path}: too few nets for the occupancy quartiles")
    edges = [spread[int(len(spread) * share)] for share in (0.25, 0.5, 0.75)]
    return occupied, clocked, edges, len(spread)


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

def class_of(net, edges):
    if net["over_slice"] >= OVER_SLICE_UM:
        return "over a slice"
    if net["ports"] > 0:
        return "port net"
    if net["fanout"] >= HIGH_FANOUT:
        return "high fanout"
    if net["clock"] >= CLOCK_SHARE:
        return "clock beside"
    if net["occupancy"] >= edges[2]:
        return "full tracks"
    return "other"


def ratio(top, bottom):
    return top / bottom if top is not None and bottom and bottom > 0 else None


def text(value, form, empty="-"):
    return empty if value is None else format(value, form)


def layer_text(layers):
    total = sum(layers.values())
    if total <= 0:
        return "-"
    main = sorted(layers.items(), key=lambda item: -item[1])
    return "/".join(f"{layer}" for layer, length in main if length >= 0.1 * total)


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def analyse(level, stages, routed_path, nets_path, shapes_path):
    lines = []
    say = lines.append
    summary = []
    if not any(arcs for _, _, arcs, _ in stages):
        for stage, endpoints, _, _ in stages:
            say(f"wire causes: {level}, {stage}, no wire estimate endpoint over the margin")
            summary.append(lines[-1])
        return lines, summary
    if not routed_path or not shapes_path or not nets_path:
        give_up(f"{level} has wire estimate endpoints but no routed table, net table or shape file")

    routed, clocks = read_routed(routed_path)
    wanted = set()
    for _, _, arcs, _ in stages:
        for arc in arcs:
            if arc["load"] not in routed:
                give_up(f"{routed_path} has no net at {arc['load']}")
            wanted.add(routed[arc["load"]]["net"])
    occupied, clocked, edges, judged = track_shares(nets_path, shapes_path, wanted, clocks)
    for net in routed.values():
        net["occupancy"], net["power"] = occupied.get(net["net"], (0.0, 0.0))
        net["clock"] = clocked.get(net["net"], (0.0, 0.0))[1]

    say(f"wire causes: {level}, routed nets and extraction from {routed_path}")
    say(f"wire causes: {level}, adjacent-track occupancy quartiles over {judged} nets over 20 um: "
        f"{edges[0]:.2f} / {edges[1]:.2f} / {edges[2]:.2f}; full tracks from {edges[2]:.2f}")
    say(f"wire causes: {level}, classes in order: over a slice ({OVER_SLICE_UM:.0f} um or more inside a slice "
        f"outline), port net, high fanout ({HIGH_FANOUT} or more), clock beside (clock wires on "
        f"{CLOCK_SHARE:.0%} or more of the adjacent tracks), full tracks, other")

    later = {}
    for stage, _, _, lengths in stages:
        later[stage] = lengths
    global_lengths = later.get("5_1_grt", {})

    for stage, endpoints, arcs, lengths in stages:
        by_endpoint = {}
        for arc in arcs:
            net = routed[arc["load"]]
            estimate = lengths.get(arc["stage_net"])
            row = dict(arc)
            row.update({"net": net["net"], "routed": net, "estimate": estimate,
                        "global": global_lengths.get(arc["stage_net"]) if stage != "5_1_grt" else None})
            if arc["stage_cell"] is not None and arc["stage_wire"] is not None:
                row["optimism"] = arc["signoff_cell"] + arc["signoff_wire"] - arc["stage_cell"] - arc["stage_wire"]
            else:
                row["optimism"] = None
            row["class"] = class_of(net, edges)
            by_endpoint.setdefault(arc["endpoint"], []).append(row)

        # Endpoints and their nets
        say("")
        say(f"{level} {stage}: wire estimate endpoints over the margin, nets of sign-off's path in path order")
        say("  Cell and wire give sign-off's delay over the stage's in ps, cell being the driving arc, whose delay")
        say("  follows the load. Wire capacitance in fF, lengths in um (estimate: the length that the stage's")
        say("  estimate used, routed: the routed wires), slice: routed length inside a slice outline.")
        header = (f"  {'net':<28} {'adds':>6} {'cell':>9} {'wire':>9} {'C stage':>8} {'C sign':>7} "
                  f"{'C grt':>6} {'L est':>6} {'L rte':>6} {'layers':<12} {'fo':>3} {'slice':>6} "
                  f"{'occ':>5} {'clock':>5}  class")
        dominant = {}
        for endpoint in endpoints:
            rows = by_endpoint.get(endpoint["name"], [])
            known = [row for row in rows if row["optimism"] is not None]
            total = sum(row["optimism"] for row in known)
            say("")
            say(f"{endpoint['name']}: optimism {endpoint['optimism']:.1f} ps, wire part {endpoint['wire']:.1f} ps, "
                f"nets on the path {total:+.1f} ps ({len(known)} of {len(rows)} nets timed at both)")
            say(header)
            for row in rows:
                net = row["routed"]
                stage_cell = text(row["stage_cell"], ".0f")
                stage_wire = text(row["stage_wire"], ".0f")
                say(f"  {row['net'][:28]:<28} {text(row['optimism'], '+6.1f'):>6} "
                    f"{row['signoff_cell']:4.0f}/{stage_cell:<4} {row['signoff_wire']:4.0f}/{stage_wire:<4} "
                    f"{text(row['stage_ff'], '8.2f'):>8} {net['ff']:7.2f} "
                    f"{text(row['global']['ff'] if row['global'] else None, '6.2f'):>6} "
                    f"{text(row['estimate']['um'] if row['estimate'] else None, '6.0f'):>6} {net['um']:6.0f} "
                    f"{layer_text(net['layers']):<12} {net['fanout']:3d} {net['over_slice']:6.0f} "
                    f"{net['occupancy']:5.2f} {net['clock']:5.2f}  {row['class']}")
            if known:
                dominant[endpoint["name"]] = max(known, key=lambda row: row["optimism"])

        # Distinct nets of the stage, worst first
        nets = {}
        for rows in by_endpoint.values():
            for row in rows:
                entry = nets.setdefault(row["net"], {"row": row, "endpoints": set(), "worst": None})
                entry["endpoints"].add(row["endpoint"])
                if row["optimism"] is not None and (entry["worst"] is None or row["optimism"] > entry["worst"]):
                    entry["worst"] = row["optimism"]
                    entry["row"] = row
        say("")
        say(f"{level} {stage}: nets that add 5 ps or more to an endpoint, worst first")
        say(f"  {'net':<28} {'ends':>4} {'worst':>6} {'C sign/st':>11} {'L rte/est':>9} {'per um':>7} "
            f"{'layers':<12} {'fo':>3} {'slice':>6} {'occ':>5} {'clock':>5}  class")
        ordered = sorted(nets.items(), key=lambda item: -(item[1]["worst"] or -1e9))
        for name, entry in ordered:
            if entry["worst"] is None or entry["worst"] < 5.0:
                continue
            row, net = entry["row"], entry["row"]["routed"]
            estimate = row["estimate"]
            c_ratio = ratio(net["ff"], row["stage_ff"])
            l_ratio = ratio(net["um"], estimate["um"] if estimate else None)
            per_um = c_ratio / l_ratio if c_ratio and l_ratio else None
            say(f"  {name[:28]:<28} {len(entry['endpoints']):4d} {entry['worst']:+6.1f} {text(c_ratio, '11.2f'):>11} "
                f"{text(l_ratio, '9.2f'):>9} {text(per_um, '7.2f'):>7} {layer_text(net['layers']):<12} "
                f"{net['fanout']:3d} {net['over_slice']:6.0f} {net['occupancy']:5.2f} {net['clock']:5.2f}  "
                f"{row['class']}")

        # Summary by class
        added = {label: 0.0 for label in CLASSES}
        for rows in by_endpoint.values():
            for row in rows:
                if row["optimism"] is not None and row["optimism"] > 0:
                    added[row["class"]] += row["optimism"]
        all_added = sum(added.values())
        say("")
        say(f"{level} {stage}: summary by net class. Ends: endpoints whose largest net is of the class. Added: the")
        say("  positive net parts over all endpoints, and its share. The ratios are medians over the nets that add")
        say("  5 ps or more (C sign/st: sign-off over stage wire capacitance, C sign/grt: sign-off over the global")
        say("  route's estimate of the same net, L rte/est: routed over estimated length, per um: the rest).")
        say(f"  {'class':<14} {'ends':>5} {'worst ps':>9} {'nets':>5} {'added ps':>9} {'share':>6} {'C sign/st':>11} "
            f"{'C sign/grt':>10} {'L rte/est':>9} {'per um':>7} {'occ':>5}")
        for label in CLASSES:
            ends = [name for name, row in dominant.items() if row["class"] == label]
            worst = max((endpoint["optimism"] for endpoint in endpoints if endpoint["name"] in ends), default=None)
            members = [entry["row"] for entry in nets.values()
                       if entry["row"]["class"] == label and entry["worst"] is not None and entry["worst"] >= 5.0]
            if not ends and not members and added[label] <= 0:
                continue
            c_ratios = [ratio(row["routed"]["ff"], row["stage_ff"]) for row in members]
            g_ratios = [ratio(row["routed"]["ff"], row["global"]["ff"] if row["global"] else None) for row in members]
            l_ratios = [ratio(row["routed"]["um"], row["estimate"]["um"] if row["estimate"] else None)
                        for row in members]
            per_um = [c / l if c and l else None for c, l in zip(c_ratios, l_ratios)]
            share = added[label] / all_added if all_added > 0 else 0.0
            say(f"  {label:<14} {len(ends):5d} {text(worst, '9.1f'):>9} {len(members):5d} {added[label]:9.1f} "
                f"{share:6.1%} {text(median(c_ratios), '11.2f'):>11} {text(median(g_ratios), '10.2f'):>10} "
                f"{text(median(l_ratios), '9.2f'):>9} {text(median(per_um), '7.2f'):>7} "
                f"{text(median([row['routed']['occupancy'] for row in members]), '5.2f'):>5}")
            summary.append(f"wire causes: {level}, {stage}, {label}: leads {len(ends)} endpoints (worst "
                           f"{text(worst, '.1f')} ps), {len(members)} nets of 5 ps or more, {share:.0%} of the "
                           f"added optimism")
        # Summary by occupancy quartile
        bounds = [0.0] + edges + [1.0]
        say("")
        say(f"{level} {stage}: added optimism by quartile of the adjacent-track occupancy of all nets over 20 um")
        say(f"  {'quartile':<12} {'from':>5} {'to':>5} {'nets':>5} {'added ps':>9} {'share':>6} {'C sign/st':>11} "
            f"{'per um':>7}")
        for quartile in range(4):
            low, high = bounds[quartile], bounds[quartile + 1]
            inside = [entry["row"] for entry in nets.values()
                      if low <= entry["row"]["routed"]["occupancy"] < high
                      or (quartile == 3 and entry["row"]["routed"]["occupancy"] >= high)]
            part = sum(row["optimism"] for rows in by_endpoint.values() for row in rows
                       if row["optimism"] is not None and row["optimism"] > 0
                       and (low <= row["routed"]["occupancy"] < high
                            or (quartile == 3 and row["routed"]["occupancy"] >= high)))
            big = [row for row in inside if nets[row["net"]]["worst"] is not None and nets[row["net"]]["worst"] >= 5.0]
            c_ratios = [ratio(row["routed"]["ff"], row["stage_ff"]) for row in big]
            l_ratios = [ratio(row["routed"]["um"], row["estimate"]["um"] if row["estimate"] else None) for row in big]
            per_um = [c / l if c and l else None for c, l in zip(c_ratios, l_ratios)]
            share = part / all_added if all_added > 0 else 0.0
            say(f"  {quartile + 1:<12} {low:5.2f} {high:5.2f} {len(inside):5d} {part:9.1f} {share:6.1%} "
                f"{text(median(c_ratios), '11.2f'):>11} {text(median(per_um), '7.2f'):>7}")
            if quartile == 3:
                summary.append(f"wire causes: {level}, {stage}, fullest quartile of the tracks (occupancy "
                               f"{low:.2f} or more): {share:.0%} of the added optimism")
        untimed = [name for name in (endpoint["name"] for endpoint in endpoints) if name not in dominant]
        if untimed:
            give_up(f"{level} {stage}: no net of {untimed[0]} is timed at both the stage and sign-off")
    return lines, summary


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="name:stage tables joined by commas[:routed table:RC causes nets:RC causes shapes]")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report, summary = [], []
    for level in arguments.level:
        parts = level.split(":")
        if len(parts) not in (2, 5):
            give_up(f"--level {level} is not name:stages or name:stages:routed:nets:shapes")
        name, tables = parts[0], parts[1].split(",")
        stages = [read_stage(path) for path in tables]
        extra = parts[2:] if len(parts) == 5 else [None, None, None]
        lines, rows = analyse(name, stages, *extra)
        report += lines + [""]
        summary += rows
    report += summary
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    for line in summary:
        print(line)
    print(f"wire causes: report {arguments.report}")
    print("WIRE CAUSES DONE")


if __name__ == "__main__":
    main()
