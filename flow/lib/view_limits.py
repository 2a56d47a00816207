"""Transition and capacitance limits for the pins of a timing view, written in place.

OpenSTA's write_timing_model gives a view's pins no limits, so a design that instantiates the view checks neither the
slew at its input pins nor the load on its outputs. This gives every data input max_transition, the cell library's
limit times the given fraction, which leaves the rest for the wire from the pin to the first cell inside; and every
output max_capacitance, the load at which the worst of its own rise and fall transition tables reaches the same bound,
or the end of the tables' range where they stay under it. Clock inputs keep none: the clock tree's own checks stand
there, and a tied output, which has no arc, keeps none. An output with an arc but no transition table that is read
here fails the run.

    view_limits.py LIBERTY LIMIT_PS FRACTION
"""
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{$')
VALUES = re.compile(r'values\("([^"]*)"\)')
INDEX = re.compile(r'index_1\("([^"]*)"\)')


def load_at(index, values, bound):
    """the load at which a 1-D transition table, increasing in load, reaches the bound"""
    for number in range(1, len(index)):
        if values[number] >= bound:
            low, high = values[number - 1], values[number]
            part = (bound - low) / (high - low) if high > low else 0.0
            return index[number - 1] + part * (index[number] - index[number - 1])
    return None


def main():
    path, limit_ps, fraction = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    if "1ps" not in open(path).read(4000) or "capacitive_load_unit (1,fF)" not in open(path).read(4000):
        sys.exit(f"view_limits: {path} does not state time in ps and load in fF")
    bound = limit_ps * fraction
    lines = open(path).read().split("\n")
    out = []
    inputs = outputs = constants = 0
    number = 0
    while number < len(lines):
        line = lines[number]
        match = PIN.match(line)
        if not match:
            out.append(line)
            number += 1
            continue
        indent, name = match.groups()
        # the pin's group, to its closing brace at the same indent
        end = number + 1
        while end < len(lines) and lines[end] != indent + "}":
            end += 1
        if end == len(lines):
            sys.exit(f"view_limits: the group of pin {name} in {path} does not end")
        group = lines[number:end + 1]
        text = "\n".join(group)
        if any(re.search(r"max_transition|max_capacitance", item) for item in group):
            sys.exit(f"view_limits: pin {name} in {path} already has a limit")
        direction = re.search(r"direction : (\w+);", text)
        if not direction:
            sys.exit(f"view_limits: pin {name} in {path} has no direction")
        body = indent + "  "
        if direction.group(1) == "input" and "clock : true;" not in text:
            group.insert(2, f"{body}max_transition : {bound:.2f};")
            inputs += 1
        elif direction.group(1) == "output":
            loads = []
            for kind in ("rise_transition", "fall_transition"):
                for table in re.finditer(kind + r"\(\w+\) \{\s*" + INDEX.pattern + r";\s*" + VALUES.pattern, text):
                    index = [float(item) for item in table.group(1).split(",")]
                    values = [float(item) for item in table.group(2).split(",")]
                    if len(index) != len(values):
                        sys.exit(f"view_limits: a transition table of pin {name} in {path} is not one-dimensional")
                    # a table that stays under the bound holds the load to its own range
                    load = load_at(index, values, bound)
                    loads.append(index[-1] if load is None else load)
            if "timing()" not in text:
                # an output with no arc is tied, and nothing switches on it
                constants += 1
                out.extend(group)
                number = end + 1
                continue
            if not loads:
                sys.exit(f"view_limits: output {name} in {path} has no transition table")
            if len(loads) != text.count("rise_transition(") + text.count("fall_transition("):
                sys.exit(f"view_limits: a transition table of output {name} in {path} was not understood")
            group.insert(2, f"{body}max_capacitance : {min(loads):.2f};")
            outputs += 1
        out.extend(group)
        number = end + 1
    if not inputs or not outputs:
        sys.exit(f"view_limits: {path}: {inputs} inputs and {outputs} outputs got limits")
    open(path, "w").write("\n".join(out))
    print(f"view_limits: {path}: max_transition {bound:.2f} ps on {inputs} inputs, max_capacitance on {outputs} outputs"
          f" ({constants} tied outputs without an arc)")


if __name__ == "__main__":
    main()
