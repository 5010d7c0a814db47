"""Per-layer R and C and setup slack before routing against the extraction: python3 flow/correlate.py BUILD SETRC OUT"""
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


VIA_NAME = re.compile(r"^(?:VIA|via)(\d)_?(\d)")
TOKEN = re.compile(r"\([^)]*\)|\S+")


def via_layers(name):
    """the two metal layers of a via, from its name (VIA12, VIA23_1_3_36_36, via5_6_120_288_...)"""
    match = VIA_NAME.match(name)
    if not match:
        raise ValueError(f"via name not understood: {name}")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def route_lengths(segment, lengths):
    """adds one ROUTED or NEW element's wire lengths to lengths by layer; returns its via count

    A route goes on in the other layer of each via that it passes, so each stretch is counted on the
    layer it lies in, not on the layer that the element names first."""
    tokens = TOKEN.findall(segment)
    layer = tokens[0]
    vias = 0
    last = None
    skip_next = False
    virtual = False
    for token in tokens[1:]:
        if skip_next:
            skip_next = False
            continue
        if token.startswith("("):
            values = token[1:-1].split()
            if len(values) == 4:
                continue  # the offsets of a RECT patch
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            if last is not None and not virtual and layer in lengths:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            virtual = False
            last = (x, y)
        elif token in ("RECT", "+", "TAPER"):
            continue
        elif token in ("MASK", "SHAPE", "STYLE", "TAPERRULE"):
            skip_next = True
        elif token == "VIRTUAL":
            virtual = True
        elif token.isdigit():
            continue  # a width
        else:
            bottom, top = via_layers(token)
            if layer not in (bottom, top):
                raise ValueError(f"via {token} does not touch {layer}")
            layer = top if layer == bottom else bottom
            vias += 1
    return vias


def def_lengths(path):
    """net -> (length in um by layer, via count), from the NETS section of a DEF"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets_section = text[text.index("\nNETS "):text.index("END NETS")]
    result = {}
    for block in nets_section.split(";")[:-1]:
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head or "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            segment = segment.split("+ USE")[0]
            if not segment.split() or segment.split()[0] not in LAYERS + ["M8", "M9"]:
                continue
            vias += route_lengths(segment, lengths)
        result[head.group(1)] = ({layer: value / units for layer, value in lengths.items()}, vias)
    return result


def spef_totals(path):
    """net -> (total R in ohm, total C in fF), from a SPEF"""
    names = {}
    totals = {}
    c_scale = 1.0
    r_scale = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and section is None and net is None:
                key, name = line.split()[:2]
                names[key] = name
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                totals[net] = [0.0, float(cap) * c_scale]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "other"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None and line.strip():
                totals[net][0] += float(line.split()[3]) * r_scale
    return totals


def set_layer_rc(path):
    values = {}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            # kohm/um and pF/um in the platform's units: shown as ohm/um and fF/um
            values[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
    return values


def endpoint_slacks(path):
    """endpoint -> worst setup slack in ps, from report_checks -format end"""
    slacks = {}
    for line in open(path):
        match = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def main():
    build, setrc, out_path = sys.argv[1:4]
    lengths = def_lengths(f"{build}/final.def")
    totals = spef_totals(f"{build}/final.spef")
    common = [net for net in lengths if net.replace("\\", "") in totals]
    if len(common) < 1000:
        sys.exit(f"correlate: only {len(common)} nets found in both the DEF and the SPEF")
    used = [layer for layer in LAYERS if sum(lengths[net][0][layer] for net in common) > 100.0]
    lengths_matrix = numpy.array([[lengths[net][0][layer] for layer in used] for net in common])
    vias = numpy.array([lengths[net][1] for net in common], dtype=float)
    resistance = numpy.array([totals[net.replace("\\", "")][0] for net in common])
    capacitance = numpy.array([totals[net.replace("\\", "")][1] for net in common])
    r_fit = numpy.linalg.lstsq(numpy.column_stack([lengths_matrix, vias]), resistance, rcond=None)[0]
    c_fit = numpy.linalg.lstsq(lengths_matrix, capacitance, rcond=None)[0]
    platform = set_layer_rc(setrc)
    lines = [f"nets fitted: {len(common)} (routed signal nets in both {build}/final.def and final.spef)",
             f"{'layer':6} {'length um':>12} {'R used':>10} {'R fitted':>10} {'ratio':>7} {'C used':>10} "
             f"{'C fitted':>10} {'ratio':>7}"]
    for index, layer in enumerate(used):
        r_used, c_used = platform.get(layer, (float("nan"), float("nan")))
        lines.append(f"{layer:6} {lengths_matrix[:, index].sum():12.0f} {r_used:10.2f} {r_fit[index]:10.2f} "
                     f"{r_fit[index] / r_used:7.2f} {c_used:10.4f} {c_fit[index]:10.4f} {c_fit[index] / c_used:7.2f}")
    lines.append(f"via term fitted: {r_fit[-1]:.2f} ohm a via")
    lines.append("units: R in ohm/um, C in fF/um")
    predicted = lengths_matrix @ c_fit
    lines.append(f"C of a net, fitted against extracted: mean error {numpy.mean(predicted - capacitance):.3f} fF, "
                 f"correlation {numpy.corrcoef(predicted, capacitance)[0, 1]:.3f}")

    before = endpoint_slacks(f"{build}/grt_endpoints.txt")
    after = endpoint_slacks(f"{build}/final_endpoints.txt")
    worst = sorted(before, key=before.get)[:200]
    shared = [name for name in worst if name in after]
    if len(shared) < 20:
        sys.exit(f"correlate: only {len(shared)} endpoints in both slack lists")
    difference = numpy.array([after[name] - before[name] for name in shared])
    lines.append(f"setup slack of {len(shared)} of the {len(worst)} worst endpoints at global route, extracted "
                 f"minus global route: mean {difference.mean():.1f} ps, standard deviation {difference.std():.1f} ps, "
                 f"least {difference.min():.1f} ps, most {difference.max():.1f} ps, correlation "
                 f"{numpy.corrcoef([before[n] for n in shared], [after[n] for n in shared])[0, 1]:.3f}")
    text = "\n".join(lines) + "\n"
    open(out_path, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
