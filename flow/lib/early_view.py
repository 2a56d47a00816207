import re
import sys

NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")


def main():
    late_path, early_path, output_path = sys.argv[1:4]
    late = open(late_path).read().split("\n")
    early = open(early_path).read().split("\n")
    if len(late) != len(early):
        sys.exit("early_view: %s and %s differ in length" % (late_path, early_path))
    # A hold check takes its value from the early library, and that value needs the late clock, so the early view
    # takes the hold checks of the late view. Both models come from one design and match line for line.
    lines = []
    in_hold = False
    holds = 0
    for late_line, early_line in zip(late, early):
        if late_line.startswith("library") or NUMBER.sub("0", late_line) == NUMBER.sub("0", early_line):
            pass
        else:
            sys.exit("early_view: the two models differ in form at %r" % early_line)
        if re.match(r"\s*timing_type : hold_", late_line):
            in_hold = True
            holds += 1
        elif in_hold and re.fullmatch(r" {6}\}", late_line):
            in_hold = False
        lines.append(late_line if in_hold and not late_line.startswith("library") else early_line)
    if not holds:
        sys.exit("early_view: %s has no hold check" % late_path)
    open(output_path, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
