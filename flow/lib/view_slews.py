"""Setup and hold checks of a timing view as tables over the data pin's transition, written in place.

OpenSTA's write_timing_model writes each check from an input port to the registers inside as one number, found at the
input transition that the session sets on the port. The cluster's views are written with no driver on the inputs, so
at a transition of 0, and a design that instantiates the view then times the paths inside as if its own slew at the pin
were 0: on the trial build of run 030b the engine's sign-off read scan input setup 20.4 ps better through the cluster
views at SS than the engine's views, which are timed through the cluster's netlist and extraction.

The view is written once for each transition in the list, with every data input at that transition (clock inputs
keep their own), and this merges the copies: each setup_* and hold_* constraint becomes a table over
constrained_pin_transition, with the copies' values in the order of the list, and every other line must be the same in
all copies. The first copy is the base, and the merged view replaces it. A line that differs elsewhere, a copy of
another length or a transition list that does not rise fails the run.

    view_slews.py VIEW TRANSITIONS_PS COPY...
"""
import re
import sys

TEMPLATE = "dfa_check_slew"
CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);$')
TIMING_TYPE = re.compile(r'^\s*timing_type : (\w+);$')


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: view_slews.py VIEW TRANSITIONS_PS COPY...")
    view, transitions, copies = sys.argv[1], [float(t) for t in sys.argv[2].split()], sys.argv[3:]
    if len(transitions) != len(copies) or len(copies) < 2:
        sys.exit(f"view_slews: {len(transitions)} transitions for {len(copies)} copies")
    if any(b <= a for a, b in zip(transitions, transitions[1:])):
        sys.exit(f"view_slews: the transitions do not rise: {sys.argv[2]}")
    texts = [open(path).read().split("\n") for path in copies]
    if any(len(text) != len(texts[0]) for text in texts):
        sys.exit("view_slews: the copies differ in length: " + ", ".join(str(len(text)) for text in texts))
    if "1ps" not in "\n".join(texts[0][:40]):
        sys.exit(f"view_slews: {copies[0]} does not state time in ps")

    out = []
    timing_type = None
    in_check = False
    tables = 0
    spread = 0.0
    spread_where = ""
    pin = ""
    template_written = False
    for number, line in enumerate(texts[0]):
        others = [text[number] for text in texts[1:]]
        if not template_written and line.strip().startswith("lu_table_template("):
            indent = line[: len(line) - len(line.lstrip())]
            index = ", ".join(f"{t:.5f}" for t in transitions)
            out += [f"{indent}lu_table_template({TEMPLATE}) {{",
                    f"{indent}  variable_1 : constrained_pin_transition;",
                    f'{indent}  index_1("{index}");',
                    f"{indent}}}"]
            template_written = True
        if line.strip().startswith("pin("):
            pin = line.strip().split('"')[1] if '"' in line else line.strip()
        if line.strip() == "timing() {":
            timing_type = None
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        match = CONSTRAINT.match(line)
        if match and timing_type and (timing_type.startswith("setup_") or timing_type.startswith("hold_")):
            if any(other != line for other in others):
                sys.exit(f"view_slews: line {number + 1} differs between the copies: {line.strip()}")
            out.append(f"{match.group(1)}{match.group(2)}_constraint({TEMPLATE}) {{")
            in_check = True
            continue
        if in_check:
            match = VALUES.match(line)
            if not match:
                sys.exit(f"view_slews: line {number + 1} is no scalar value: {line.strip()}")
            values = [match.group(2)] + [VALUES.match(other).group(2) if VALUES.match(other) else None
                                         for other in others]
            if None in values:
                sys.exit(f"view_slews: line {number + 1} is no scalar value in every copy")
            numbers = [float(v) for v in values]
            if max(numbers) - min(numbers) > spread:
                spread = max(numbers) - min(numbers)
                spread_where = f"{pin} {timing_type}"
            out.append(f'{match.group(1)}values("' + ", ".join(f"{v:.5f}" for v in numbers) + '");')
            tables += 1
            in_check = False
            continue
        if any(other != line for other in others):
            sys.exit(f"view_slews: line {number + 1} differs between the copies outside a check: {line.strip()}")
        out.append(line)
    if not template_written:
        sys.exit(f"view_slews: {copies[0]} has no lu_table_template to follow")
    if tables == 0:
        sys.exit(f"view_slews: {copies[0]} has no setup or hold check")
    with open(view, "w") as handle:
        handle.write("\n".join(out))
    print(f"view_slews: {view}: {tables} check tables over {len(transitions)} transitions, "
          f"widest spread {spread:.1f} ps at {spread_where}")


if __name__ == "__main__":
    main()
