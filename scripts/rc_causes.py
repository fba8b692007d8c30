#!/usr/bin/env python3
# ============================================================================
# rc_causes.py  Error budget of the wire RC estimate
# ============================================================================

import argparse
import bisect
import math
import sys

import numpy as np

TOLERANCE = 0.10
MAIN_SHARE = 0.70


def give_up(text):
    print(f"rc causes: cannot run: {text}")
    print("RC CAUSES FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_nets(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        give_up(f"{path}: {error.strerror}")
    if len(lines) < 3 or not lines[0].startswith("# capacitance fF/um"):
        give_up(f"{path}: no layer values or no nets")
    words = lines[0].split("\t")[1:]
    values = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    header = lines[1].split("\t")
    nets = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(header):
            give_up(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
        try:
            row = {key: (field if key == "net" else float(field)) for key, field in zip(header, fields)}
        except ValueError:
            give_up(f"{path} line {number} not understood")
        if row["extracted"] <= 0.0:
            give_up(f"{path} line {number}: net {row['net']} has no extracted capacitance")
        nets.append(row)
    layers = [key[len("routed_"):] for key in header if key.startswith("routed_") and key != "routed_estimate"]
    return values, layers, nets


def read_shapes(path):
    pitches, directions, shapes = {}, {}, []
    try:
        source = open(path)
    except OSError as error:
        give_up(f"{path}: {error.strerror}")
    for number, line in enumerate(source, 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "layer" and len(fields) == 4:
                pitches[fields[1]] = int(fields[2])
                directions[fields[1]] = fields[3]
            elif fields[0] in ("wire", "box") and len(fields) == 7:
                shapes.append((fields[0], fields[1], fields[2], *map(int, fields[3:])))
            else:
                raise ValueError
        except ValueError:
            give_up(f"{path} line {number} not understood")
    if not shapes:
        give_up(f"{path} has no shapes")
    return pitches, shapes


# ----------------------------------------------------------------------------
# Track occupancy
# ----------------------------------------------------------------------------

class Tracks:
    """Shapes of one layer and orientation, by their cross coordinate."""

    def __init__(self):
        self.rows = {}

    def add(self, cross, low, high, start, end, owner):
        self.rows.setdefault(cross, []).append((start, end, low, high, owner))

    def freeze(self):
        self.keys = sorted(self.rows)
        self.reach = 0
        self.index = {}
        for key, row in self.rows.items():
            row.sort()
            self.index[key] = ([item[0] for item in row], max(item[1] - item[0] for item in row))
            self.reach = max(self.reach, max(max(key - item[2], item[3] - key) for item in row))

    def covered(self, window_low, window_high, start, end, owner, power):
        spans = []
        first = bisect.bisect_left(self.keys, window_low - self.reach)
        last = bisect.bisect_right(self.keys, window_high + self.reach)
        for key in self.keys[first:last]:
            row = self.rows[key]
            starts, longest = self.index[key]
            for item in row[bisect.bisect_left(starts, start - longest):bisect.bisect_left(starts, end)]:
                if item[1] <= start or item[3] <= window_low or item[2] >= window_high:
                    continue
                if (item[4] == "-") != power or item[4] == owner:
                    continue
                spans.append((max(start, item[0]), min(end, item[1])))
        spans.sort()
        total, reach = 0, start
        for low, high in spans:
            if high > reach:
                total += high - max(low, reach)
                reach = high
        return total


def occupancy(pitches, shapes, wanted):
    """Length-weighted share of the two adjacent tracks taken by other signal
    nets and by power, along each wanted net's wires."""
    tracks = {}
    for kind, owner, layer, x1, y1, x2, y2 in shapes:
        if layer not in pitches:
            continue
        half = pitches[layer] // 8
        if kind == "wire":
            horizontal = y1 == y2
            if horizontal:
                cross, low, high, start, end = y1, y1 - half, y1 + half, min(x1, x2), max(x1, x2)
            else:
                cross, low, high, start, end = x1, x1 - half, x1 + half, min(y1, y2), max(y1, y2)
        else:
            horizontal = (x2 - x1) >= (y2 - y1)
            if horizontal:
                cross, low, high, start, end = (y1 + y2) // 2, y1, y2, x1, x2
            else:
                cross, low, high, start, end = (x1 + x2) // 2, x1, x2, y1, y2
        tracks.setdefault((layer, horizontal), Tracks()).add(cross, low, high, start, end, owner)
    for group in tracks.values():
        group.freeze()

    found = {}
    for kind, owner, layer, x1, y1, x2, y2 in shapes:
        if kind != "wire" or owner not in wanted or layer not in pitches or layer == "M1":
            continue
        pitch = pitches[layer]
        horizontal = y1 == y2
        cross, start, end = (y1, min(x1, x2), max(x1, x2)) if horizontal else (x1, min(y1, y2), max(y1, y2))
        group = tracks[(layer, horizontal)]
        sums = found.setdefault(owner, [0, 0, 0])
        sums[0] += 2 * (end - start)
        for side in (-1, 1):
            low = cross + side * pitch - pitch // 2
            high = cross + side * pitch + pitch // 2
            sums[1] += group.covered(low, high, start, end, owner, False)
            sums[2] += group.covered(low, high, start, end, owner, True)
    return {net: (signal / total, power / total) for net, (total, signal, power) in found.items() if total}


# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

def within(log_ratio):
    ratio = np.exp(log_ratio)
    return float(np.mean(np.abs(ratio - 1.0) <= TOLERANCE))


def percent(value):
    return f"{100 * value:.1f}%"


def analyse(name, nets_path, shapes_path):
    values, layers, nets = read_nets(nets_path)
    pitches, shapes = read_shapes(shapes_path)
    occupied = occupancy(pitches, shapes, {row["net"] for row in nets})
    missing = [row["net"] for row in nets if row["net"] not in occupied]
    if len(missing) > 0.01 * len(nets):
        give_up(f"{name}: {len(missing)} nets without wire above M1 in {shapes_path}, {missing[0]} first")

    count = len(nets)
    cap = np.array([row["extracted"] for row in nets])
    coupled = np.array([row["coupled"] for row in nets]) / cap
    on_pins = np.array([row["on_pins"] for row in nets]) / cap
    global_estimate = np.array([row["global_estimate"] for row in nets])
    routed_estimate = np.array([row["routed_estimate"] for row in nets])
    routed = np.array([[row[f"routed_{layer}"] for layer in layers] for row in nets])
    guided = np.array([[row[f"global_{layer}"] for layer in layers] for row in nets])
    length = routed.sum(axis=1)
    vias = np.array([row["vias"] for row in nets])
    spef_vias = np.array([row["spef_vias"] for row in nets])
    pins = np.array([row["pins"] for row in nets])
    signal = np.array([occupied.get(row["net"], (0.0, 0.0))[0] for row in nets])
    power = np.array([occupied.get(row["net"], (0.0, 0.0))[1] for row in nets])
    per_um = np.array([values[layer] for layer in layers])

    total_error = np.log(global_estimate / cap)
    length_term = np.log(global_estimate / routed_estimate)
    per_micron = np.log(routed_estimate / cap)

    # Per-micron error explained by the routed layer split (the value per
    # layer) and the geometry around the wire. Every term but the layer split
    # is centred, so removing one sets that feature to its mean, which a
    # value per layer already holds. Coupling share is an outcome of the
    # extraction rather than of the layout, so it is fitted on its own.
    split = routed / length[:, None]
    used = [i for i in range(len(layers)) if routed[:, i].sum() > 0.0]
    features = {
        "signal tracks beside": signal,
        "power tracks beside": power,
        "vias per um": vias / length,
        "pins per um": pins / length,
        "pin wire share": on_pins,
    }

    def regress(chosen):
        columns = [split[:, i] for i in used] + [feature - feature.mean() for feature in chosen.values()]
        matrix = np.column_stack(columns)
        # The estimate lacks log(C / routed estimate), so each term is
        # removed from the error by subtracting it
        coefficients, *_ = np.linalg.lstsq(matrix, -per_micron, rcond=None)
        parts = -(matrix * coefficients)
        layer = parts[:, :len(used)].sum(axis=1)
        terms = {key: parts[:, len(used) + k] for k, key in enumerate(chosen)}
        slopes = {key: coefficients[len(used) + k] for k, key in enumerate(chosen)}
        return layer, terms, slopes

    layer_part, terms, slopes = regress(features)
    residual = per_micron - layer_part - sum(terms.values())
    _, coupling_terms, coupling_slopes = regress({"coupling share": coupled})

    lines = []
    say = lines.append
    say(f"rc causes: {name}: {count} nets over 20 um, {percent(within(total_error))} within 10% by the global route, "
        f"{percent(within(per_micron))} on routed wires with the same values")

    # Length error per layer
    say("")
    say(f"{name}: global route length against routed wires, nets over 20 um, with the values in use")
    say(f"{'Layer':<6} {'C fF/um':>8} {'Global um':>10} {'Routed um':>10} {'Over':>7} {'C error':>8} "
        f"{'Net spread':>10} {'Within if fixed':>15}")
    for i in used:
        difference = (guided[:, i] - routed[:, i]) * per_um[i]
        fixed = np.log((global_estimate - difference) / cap)
        spread = np.std(difference / cap)
        say(f"{layers[i]:<6} {per_um[i]:8.4f} {guided[:, i].sum():10.0f} {routed[:, i].sum():10.0f} "
            f"{percent(guided[:, i].sum() / routed[:, i].sum() - 1):>7} {percent(difference.sum() / cap.sum()):>8} "
            f"{percent(spread):>10} {percent(within(fixed)):>15}")
    say(f"{'all':<6} {'':8} {guided.sum():10.0f} {routed.sum():10.0f} "
        f"{percent(guided.sum() / routed.sum() - 1):>7} "
        f"{percent((global_estimate - routed_estimate).sum() / cap.sum()):>8} "
        f"{percent(np.std(global_estimate / cap - routed_estimate / cap)):>10} {percent(within(per_micron)):>15}")

    # Spread per routed micron
    ratio = cap / routed_estimate
    say("")
    say(f"{name}: extracted over routed-length estimate, nets with at least {MAIN_SHARE:.0%} of their wire on one layer")
    say(f"{'Layer':<6} {'Nets':>6} {'fF/um p10':>10} {'p50':>7} {'p90':>7} {'Ratio p10':>10} {'p50':>6} {'p90':>6} "
        f"{'Coupling':>9} {'Beside':>7}")
    for i in used:
        main = split[:, i] >= MAIN_SHARE
        if main.sum() < 5:
            continue
        density = cap[main] / length[main]
        say(f"{layers[i]:<6} {main.sum():6d} {np.percentile(density, 10):10.4f} {np.percentile(density, 50):7.4f} "
            f"{np.percentile(density, 90):7.4f} {np.percentile(ratio[main], 10):10.3f} {np.median(ratio[main]):6.3f} "
            f"{np.percentile(ratio[main], 90):6.3f} {np.median(coupled[main]):9.2f} {np.median(signal[main]):7.2f}")

    for label, feature in (("coupling share", coupled), ("signal tracks beside", signal),
                           ("vias per um", vias / length), ("pin wire share", on_pins)):
        say("")
        say(f"{name}: extracted over routed-length estimate by {label}, quartiles of the nets")
        say(f"{'From':>7} {'To':>7} {'Nets':>6} {'Ratio p10':>10} {'p50':>6} {'p90':>6} {'Within, routed':>15}")
        edges = np.percentile(feature, [0, 25, 50, 75, 100])
        for low, high in zip(edges[:-1], edges[1:]):
            group = (feature >= low) & (feature <= high)
            say(f"{low:7.3f} {high:7.3f} {group.sum():6d} {np.percentile(ratio[group], 10):10.3f} "
                f"{np.median(ratio[group]):6.3f} {np.percentile(ratio[group], 90):6.3f} "
                f"{percent(within(per_micron[group])):>15}")

    # Vias and pins
    say("")
    say(f"{name}: vias and pins, median per net (10th and 90th percentile)")
    for label, feature in (("vias in the routed database", vias), ("via resistors in the extraction", spef_vias),
                           ("pins", pins), ("extracted capacitance on pin nodes", on_pins)):
        say(f"  {label:<38} {np.median(feature):9.3f} ({np.percentile(feature, 10):.3f}, "
            f"{np.percentile(feature, 90):.3f})")
    say("  Pin capacitance of the cells is left out of both sides, as in check-rc-fit (the extraction has PIN_CAP NONE).")

    # Budget
    say("")
    say(f"{name}: error budget of log(estimate / extracted), share within 10% with one cause removed")
    say(f"{'Cause':<34} {'Coefficient':>11} {'Spread':>7} {'Within':>7}")
    say(f"{'none removed (flow estimate)':<34} {'':>11} {percent(np.std(total_error)):>7} "
        f"{percent(within(total_error)):>7}")
    say(f"{'global route length, all layers':<34} {'':>11} {percent(np.std(length_term)):>7} "
        f"{percent(within(total_error - length_term)):>7}")
    say(f"{'value per layer on routed split':<34} {'':>11} {percent(np.std(layer_part)):>7} "
        f"{percent(within(total_error - layer_part)):>7}")
    for key, term in terms.items():
        say(f"{key:<34} {slopes[key]:11.3f} {percent(np.std(term)):>7} {percent(within(total_error - term)):>7}")
    term = coupling_terms["coupling share"]
    say(f"{'coupling share, fitted alone':<34} {coupling_slopes['coupling share']:11.3f} "
        f"{percent(np.std(term)):>7} {percent(within(total_error - term)):>7}")
    pairs = (("length and layer value", length_term + layer_part),
             ("length and signal tracks beside", length_term + terms["signal tracks beside"]),
             ("length, layer value and tracks", length_term + layer_part + terms["signal tracks beside"]
              + terms["power tracks beside"]))
    for label, term in pairs:
        say(f"{label:<34} {'':>11} {percent(np.std(term)):>7} {percent(within(total_error - term)):>7}")
    modelled = length_term + layer_part + sum(terms.values())
    say(f"{'all the above (residual left)':<34} {'':>11} {percent(np.std(modelled)):>7} "
        f"{percent(within(residual)):>7}")
    say(f"{'residual only':<34} {'':>11} {percent(np.std(residual)):>7} {percent(within(total_error - residual)):>7}")
    return lines


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="name:nets.tsv:shapes.tsv")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = []
    for level in arguments.level:
        parts = level.split(":")
        if len(parts) != 3:
            give_up(f"--level {level} is not name:nets:shapes")
        lines = analyse(*parts)
        report += lines + [""]
        print(lines[0])
    with open(arguments.report, "w") as out:
        out.write("\n".join(report))
    print(f"rc causes: report {arguments.report}")


if __name__ == "__main__":
    main()
