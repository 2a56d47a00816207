"""Setup and hold checks of a timing view as tables over the data pin's transition, with the block's derates.

The base view is write_timing_model's, at no transition and without derates. The checks file is
flow/lib/view_checks.tcl's: the worst setup and hold slack of the paths from each data input, against each clock, for
each transition with the constraints' derates, and once more without derates and at no transition (the calibration).

A check of the model writer is the clock's period less the setup slack, or the negated hold slack, each less the
block's own uncertainty on that check. The uncertainty is read back from the calibration: for each clock and kind of
check it must be the same for every check of the base view within 0.05 ps, so that the timer's figures are seen to be
the model writer's own. Each setup_* and hold_* constraint of the base view then becomes a table over
constrained_pin_transition, with the derated figures at each transition, and every other line of the view stays. A
check that the file does not cover, a figure that is not timed, a calibration that does not agree or a transition
list that does not rise fails the run.

    view_checks.py VIEW BASE CHECKS TRANSITIONS_PS
"""
import csv
import re
import statistics
import sys

TEMPLATE = "dfa_check_slew"
CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);$')
TIMING_TYPE = re.compile(r'^\s*timing_type : (\w+);$')
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TOLERANCE = 0.05


def fail(text):
    sys.exit("view_checks: " + text)


def read_checks(path, transitions):
    derated = {}
    calibration = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no figures")
    for row in rows:
        key = (row["clock"], row["input"])
        figures = {name: float(row[name]) for name in ("setup_rise", "setup_fall", "hold_rise", "hold_fall")}
        figures["period"] = float(row["period"])
        transition = float(row["transition"])
        if row["pass"] == "derated":
            derated.setdefault(key, {})[transition] = figures
        elif row["pass"] == "calibration":
            calibration[key] = figures
        else:
            fail(f"unknown pass {row['pass']} in {path}")
    for key, by_transition in derated.items():
        missing = [t for t in transitions if t not in by_transition]
        if missing:
            fail(f"{key[1]} against {key[0]} has no figures at {missing} ps")
    return derated, calibration


def model_value(figures, kind, edge):
    """the check as the model writer counts it, before the uncertainty"""
    slack = figures[f"{kind}_{edge}"]
    return figures["period"] - slack if kind == "setup" else -slack


def main():
    if len(sys.argv) != 5:
        fail("usage: view_checks.py VIEW BASE CHECKS TRANSITIONS_PS")
    view, base, checks, transitions = sys.argv[1], sys.argv[2], sys.argv[3], [float(t) for t in sys.argv[4].split()]
    if len(transitions) < 2 or any(b <= a for a, b in zip(transitions, transitions[1:])):
        fail(f"the transitions do not rise: {sys.argv[4]}")
    derated, calibration = read_checks(checks, transitions)
    lines = open(base).read().split("\n")
    if "1ps" not in "\n".join(lines[:40]):
        fail(f"{base} does not state time in ps")

    # the base view's checks
    found = []
    pin = related = timing_type = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if line.strip() == "timing() {":
            related = timing_type = None
        match = RELATED.match(line)
        if match:
            related = match.group(1)
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        match = CONSTRAINT.match(line)
        if match and timing_type and timing_type.split("_")[0] in ("setup", "hold"):
            value = VALUES.match(lines[number + 1])
            if not value:
                fail(f"line {number + 2} of {base} is no scalar value")
            found.append((number, pin, related, timing_type.split("_")[0], match.group(2), float(value.group(2))))
    if not found:
        fail(f"{base} has no setup or hold check")

    # the uncertainty of each clock and kind of check, from the calibration
    offsets = {}
    for number, pin, related, kind, edge, value in found:
        figures = calibration.get((related, pin))
        if figures is None or figures[f"{kind}_{edge}"] == float("inf"):
            fail(f"the calibration has no {kind} figure for {pin} against {related}")
        offsets.setdefault((related, kind), []).append((model_value(figures, kind, edge) - value, pin, edge))
    uncertainty = {}
    for key, items in offsets.items():
        middle = statistics.median(offset for offset, _, _ in items)
        worst = max(items, key=lambda item: abs(item[0] - middle))
        if abs(worst[0] - middle) > TOLERANCE:
            fail(f"the calibration differs from the model writer by {worst[0] - middle:.3f} ps on the "
                 f"{key[1]} check of {worst[1]} ({worst[2]}) against {key[0]}")
        uncertainty[key] = middle

    # the tables
    replace = {}
    widest = (0.0, "")
    for number, pin, related, kind, edge, value in found:
        by_transition = derated.get((related, pin))
        if by_transition is None:
            fail(f"no derated figures for {pin} against {related}")
        table = []
        for transition in transitions:
            figure = by_transition[transition][f"{kind}_{edge}"]
            if figure == float("inf"):
                fail(f"{pin}: no {kind} path against {related} at {transition} ps")
            table.append(model_value(by_transition[transition], kind, edge) - uncertainty[(related, kind)])
        shift = table[0] - value
        if abs(shift) > abs(widest[0]):
            widest = (shift, f"{pin} {kind} {edge}")
        replace[number] = table

    out = []
    template_written = False
    skip = False
    for number, line in enumerate(lines):
        if skip:
            skip = False
            indent = VALUES.match(line).group(1)
            out.append(f'{indent}values("' + ", ".join(f"{v:.5f}" for v in replace[number - 1]) + '");')
            continue
        if not template_written and line.strip().startswith("lu_table_template("):
            indent = line[: len(line) - len(line.lstrip())]
            out += [f"{indent}lu_table_template({TEMPLATE}) {{",
                    f"{indent}  variable_1 : constrained_pin_transition;",
                    f'{indent}  index_1("' + ", ".join(f"{t:.5f}" for t in transitions) + '");',
                    f"{indent}}}"]
            template_written = True
        if number in replace:
            match = CONSTRAINT.match(line)
            out.append(f"{match.group(1)}{match.group(2)}_constraint({TEMPLATE}) {{")
            skip = True
            continue
        out.append(line)
    if not template_written:
        fail(f"{base} has no lu_table_template to follow")
    with open(view, "w") as handle:
        handle.write("\n".join(out))
    print(f"view_checks: {view}: {len(found)} checks over {len(transitions)} transitions with the derates; "
          + ", ".join(f"{clock} {kind} uncertainty {value:.1f} ps" for (clock, kind), value in sorted(uncertainty.items()))
          + f"; the derates move the checks at no transition by up to {widest[0]:+.1f} ps ({widest[1]})")


if __name__ == "__main__":
    main()
