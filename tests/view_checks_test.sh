#!/bin/sh
# flow/lib/view_checks.py on a small view: the checks must become tables over the transition with the measured
# figures, and a calibration that disagrees with the view, a check without figures or a transition list that does not
# rise must fail the merge.
set -eu
work=${1:-build/view_checks_test}
mkdir -p "$work"
cat > "$work/base.lib" <<'LIB'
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
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("12.00000");
        }
        fall_constraint(scalar) {
          values("14.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-40.00000");
        }
        fall_constraint(scalar) {
          values("-42.00000");
        }
      }
    }
  }
}
LIB
# setup: period 1000 less the slack less 30 ps of uncertainty; hold: the negated slack less 8 ps
checks() {
  printf 'pass\tclock\ttransition\tinput\tsetup_rise\tsetup_fall\thold_rise\thold_fall\tperiod\n'
  printf 'derated\tclk\t0\td\t1000\t1001\t-25\t-27\t1000\n'
  printf 'derated\tclk\t80\td\t990\t991\t-15\t-17\t1000\n'
  printf 'calibration\tclk\t0\td\t%s\t1012\t-20\t-22\t1000\n' "$1"
}
checks 1010 > "$work/good.tsv"
python3 flow/lib/view_checks.py "$work/view.lib" "$work/base.lib" "$work/good.tsv" "0 80"
grep -q 'variable_1 : constrained_pin_transition;' "$work/view.lib"
grep -q 'values("-30.00000, -20.00000");' "$work/view.lib"
grep -q 'values("17.00000, 7.00000");' "$work/view.lib"
checks 1011 > "$work/bad.tsv"
if python3 flow/lib/view_checks.py "$work/bad.lib" "$work/base.lib" "$work/bad.tsv" "0 80" > "$work/bad.log" 2>&1; then
  echo "view_checks_test: a calibration 1 ps off the view was taken"; exit 1
fi
grep -q 'the calibration differs from the model writer' "$work/bad.log"
grep -v '^derated	clk	80' "$work/good.tsv" > "$work/short.tsv"
if python3 flow/lib/view_checks.py "$work/short.lib" "$work/base.lib" "$work/short.tsv" "0 80" > "$work/short.log" 2>&1; then
  echo "view_checks_test: a transition without figures was taken"; exit 1
fi
grep -q 'has no figures at' "$work/short.log"
if python3 flow/lib/view_checks.py "$work/order.lib" "$work/base.lib" "$work/good.tsv" "80 0" > "$work/order.log" 2>&1; then
  echo "view_checks_test: falling transitions were taken"; exit 1
fi
grep -q 'do not rise' "$work/order.log"
echo "view_checks_test: passed"
