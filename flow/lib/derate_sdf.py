import argparse
import re
import sys

TRIPLE = re.compile(r"\(([-\d.eE+]*):([-\d.eE+]*):([-\d.eE+]*)\)")


def parse_derates(sdc_path):
    cell = {"early": 1.0, "late": 1.0}
    net = {"early": 1.0, "late": 1.0}
    by_cell = {}
    found = 0
    for line in open(sdc_path):
        if not line.startswith("set_timing_derate"):
            continue
        found += 1
        words = line.split()
        side = "early" if "-early" in words else "late" if "-late" in words else None
        kinds = [kind for kind in ("-cell_delay", "-net_delay", "-cell_check") if kind in words]
        values = [word for word in words[1:] if re.fullmatch(r"[\d.]+", word)]
        if side is None or len(values) != 1 or "-cell_check" in kinds or "-rise" in words or "-fall" in words:
            sys.exit("derate_sdf: cannot read %s" % line.strip())
        value = float(values[0])
        cells = re.search(r"\[get_lib_cells \{(.*)\}\]", line)
        if cells:
            if kinds != ["-cell_delay"]:
                sys.exit("derate_sdf: cannot read %s" % line.strip())
            for name in cells.group(1).split():
                by_cell.setdefault(name.split("/")[-1], {})[side] = value
            continue
        if "[" in line:
            sys.exit("derate_sdf: derates on objects other than library cells are not taken: %s" % line.strip())
        if not kinds or "-cell_delay" in kinds:
            cell[side] = value
        if not kinds or "-net_delay" in kinds:
            net[side] = value
    if not found:
        sys.exit("derate_sdf: %s sets no derate" % sdc_path)
    return cell, net, by_cell


# The early file holds early delays in both fields, so that a model written from it has early clock-to-output arcs.
def scale(triples, factors, kind):
    scaled = []
    for low, typical, high in triples:
        early = low * factors["early"]
        late = high * factors["late"]
        scaled.append((early, early) if kind == "early" else (early, late))
    return scaled


def text(triples):
    return " ".join("(%.6f::%.6f)" % pair for pair in triples)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("kind", choices=["early", "late"])
    arguments = parser.parse_args()
    cell, net, by_cell = parse_derates(arguments.sdc)

    output = open(arguments.output, "w")
    factors = cell
    paths = {}
    conditional = False
    check_depth = 0
    for line in open(arguments.sdf):
        if check_depth:
            check_depth += line.count("(") - line.count(")")
            continue
        stripped = line.strip()
        match = re.match(r'\(CELLTYPE "(.*)"\)', stripped)
        if match:
            factors = dict(cell, **by_cell.get(match.group(1), {}))
        # checks keep the library's values
        if stripped.startswith("(TIMINGCHECK"):
            check_depth = line.count("(") - line.count(")")
            continue
        # The reader finds no library condition for a conditional path, so each pin pair gets one entry with the least
        # minimum and the largest maximum of its conditions.
        if stripped.startswith("(COND"):
            conditional = True
            continue
        if stripped.startswith("(IOPATH"):
            found = [tuple(float(value) if value else 0.0 for value in triple) for triple in TRIPLE.findall(stripped)]
            key = stripped[: TRIPLE.search(stripped).start()].strip()
            if key in paths:
                merged = paths[key]
                if len(merged) != len(found):
                    sys.exit("derate_sdf: %s has entries of different sizes" % key)
                paths[key] = [(min(a[0], b[0]), 0.0, max(a[2], b[2])) for a, b in zip(merged, found)]
            else:
                paths[key] = found
            conditional = False
            continue
        if stripped.startswith("(INTERCONNECT"):
            found = [tuple(float(value) if value else 0.0 for value in triple) for triple in TRIPLE.findall(stripped)]
            prefix = line[: line.index("(INTERCONNECT")]
            ports = TRIPLE.split(stripped)[0].strip()
            output.write("%s%s %s)\n" % (prefix, ports, text(scale(found, net, arguments.kind))))
            continue
        if stripped == ")" and paths:
            prefix = line[: line.index(")")] + " "
            for key, found in paths.items():
                output.write("%s%s %s)\n" % (prefix, key, text(scale(found, factors, arguments.kind))))
            paths = {}
        if conditional:
            sys.exit("derate_sdf: a condition without its path before: %s" % stripped)
        output.write(line)
    output.close()


if __name__ == "__main__":
    main()
