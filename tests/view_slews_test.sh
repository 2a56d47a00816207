#!/bin/sh
# flow/lib/view_slews.py on two small copies of a view: the checks must become tables over the transition, and a copy
# that differs outside a check, or a transition list that does not rise, must fail the merge.
set -eu
work=${1:-build/view_slews_test}
mkdir -p "$work"
copy() {
  cat > "$work/$1" <<LIB
library (t) {
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0, 2.0");
  }
  cell (t) {
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("$2");
        }
        fall_constraint(scalar) {
          values("$3");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("$4, 20.0");
        }
      }
    }
  }
}
LIB
}
copy a.lib -10.0 -12.0 10.0
copy b.lib -4.5 -6.0 10.0
copy c.lib -4.5 -6.0 11.0
python3 flow/lib/view_slews.py "$work/merged.lib" "0 80" "$work/a.lib" "$work/b.lib"
grep -q 'rise_constraint(dfa_check_slew)' "$work/merged.lib"
grep -q 'values("-10.00000, -4.50000");' "$work/merged.lib"
grep -q 'variable_1 : constrained_pin_transition;' "$work/merged.lib"
grep -q 'cell_rise(template_1)' "$work/merged.lib"
if python3 flow/lib/view_slews.py "$work/bad.lib" "0 80" "$work/a.lib" "$work/c.lib" > "$work/bad.log" 2>&1; then
  echo "view_slews_test: a copy with another delay was merged"; exit 1
fi
grep -q 'differs between the copies outside a check' "$work/bad.log"
if python3 flow/lib/view_slews.py "$work/bad.lib" "80 0" "$work/a.lib" "$work/b.lib" > "$work/order.log" 2>&1; then
  echo "view_slews_test: falling transitions were taken"; exit 1
fi
grep -q 'do not rise' "$work/order.log"
echo "view_slews_test: passed"
