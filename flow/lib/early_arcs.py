"""Move the clock-to-output arcs of an early timing view down to the earliest path.

The model writer gives each output one clock-to-output arc, taken along its latest path, also when it is written
from the early delays. Where two or more registers launch an output, the early view then reads that output late,
which is optimistic for hold. The views session writes, for each such output, the gap between the latest and the
earliest arrival at the port on the early delays (flow/lib/views.tcl); this script subtracts the rise gap from the
cell_rise tables and the fall gap from the cell_fall tables of the output's clock arcs.

Usage: early_arcs.py VIEW GAPS
GAPS holds one line per output: port, rise gap and fall gap, in the view's time unit.
"""
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{$')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall)\(')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')


def main():
    view_path, gaps_path = sys.argv[1:3]
    gaps = {}
    for line in open(gaps_path):
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            sys.exit("early_arcs: cannot read %r in %s" % (line.rstrip("\n"), gaps_path))
        gaps[words[0]] = {"cell_rise": float(words[1]), "cell_fall": float(words[2])}
    lines = open(view_path).read().split("\n")
    pin = None
    table = None
    moved = {}
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            table = None
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1)
            continue
        match = VALUES.match(line)
        if match and table and pin in gaps:
            gap = gaps[pin][table]
            values = []
            for value in match.group(2).split(","):
                moved_value = float(value) - gap
                if moved_value <= 0:
                    sys.exit("early_arcs: %s %s would fall to %.5f" % (pin, table, moved_value))
                values.append("%.5f" % moved_value)
            lines[index] = match.group(1) + ",".join(values) + match.group(3)
            moved.setdefault(pin, set()).add(table)
            table = None
    missing = [pin for pin in gaps if moved.get(pin) != {"cell_rise", "cell_fall"}]
    if missing:
        sys.exit("early_arcs: no cell_rise and cell_fall arcs of %s in %s" % (", ".join(missing), view_path))
    open(view_path, "w").write("\n".join(lines))
    print("early_arcs: %s: %d outputs moved to their earliest path (%s)" % (
        view_path, len(gaps), ", ".join("%s %.1f/%.1f" % (pin, gaps[pin]["cell_rise"], gaps[pin]["cell_fall"])
                                        for pin in sorted(gaps)) or "none"))


if __name__ == "__main__":
    main()
