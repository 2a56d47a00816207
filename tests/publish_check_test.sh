#!/bin/sh
set -eu
work=${1:-build/publish_check_test}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work/top" "$work/clocks" "$work/flat" "$work/view_check" "$work/scan/dfa_engine" "$work/scan/dfa_cluster"

# routed top with a few pins
cat > "$work/top/top.def" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfa_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
PINS 5 ;
- in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 0 5000 ) E ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 0 5096 ) E ;
- in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 0 5192 ) E ;
- out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 40000 6000 ) W ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 3000 20000 ) S ;
END PINS
NETS 5 ;
- in_data[0] ( PIN in_data[0] ) + USE SIGNAL ;
- in_valid ( PIN in_valid ) + USE SIGNAL ;
- in_ready ( PIN in_ready ) + USE SIGNAL ;
- out_data[0] ( PIN out_data[0] ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
DEF
cat > "$work/top/top.tcl" <<TCL
read_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_def $work/top/top.def
write_db $work/top/6_final.odb
TCL
openroad -exit -no_init -no_splash -threads 1 "$work/top/top.tcl" > "$work/top/top.log" 2>&1

# sign-off timing: port, direction, setup slack at SS and hold slack at FF in ns
# Every other corner shifts them, so that a figure read at the wrong corner shows.
timing() {
  awk -v corner="$2" 'BEGIN { OFS = "\t"; shift = corner == "SS" ? 0 : 0.2; late = corner == "FF" ? 0 : 0.05 }
    { clock = $2 == "clock"; print "port", $1, clock ? "input" : $2, 0, 0, clock }
    clock { next }
    $2 == "input" && $3 == "recovery" { print "slack", "max", "recovery", 0, $4 + shift, "u_sync/" $1 "_q0/RESET", $1; next }
    $2 == "input" { print "slack", "max", "setup", 0, $3 + shift, "u_pins/" $1 "_q/D", $1
                    print "slack", "min", "hold", 0, $4 + late, "u_pins/" $1 "_q/D", $1 }
    $2 == "output" { print "slack", "max", "output setup", 1, $3 + shift, $1, "u_pins/" $1 "_q/CLK"
                     print "slack", "min", "output hold", 1, $4 + late, $1, "u_pins/" $1 "_q/CLK" }
    END { print "slack", "max", "setup", 0, 0.0207, "u_core/state_q/D", "u_core/count_q/CLK"
          print "worst", "max", 0.0207; print "end" }' "$1"
}
cat > "$work/engine_ports" <<'PORTS'
clk clock
ring_clk clock
rst_n input recovery 0.0884
ring_rst_n input recovery 0.4607
in_valid input 0.0968 0.0113
in_first input 0.1012 0.0142
in_data[0] input 0.0990 0.0150
in_data[127] input 0.1033 0.0121
in_ready output 0.2977 0.0896
out_ready input 0.0257 0.0176
out_valid output 0.2583 0.0473
out_data[0] output 0.2601 0.0490
ring_in_valid input 2.7430 0.0144
ring_out_data[3] output 2.7722 0.0443
scan_in[0] input 0.0349 0.0031
scan_out[15] output 0.0413 0.0322
PORTS
cat > "$work/cluster_ports" <<'PORTS'
clk clock
ring_clk clock
rst_n input 0.3120 0.0410
ring_rst_n input 2.9010 0.0208
feed_valid input 0.3015 0.0220
feed_data[5] input 0.2990 0.0231
feed_req_valid output 0.3550 0.0121
order_state[3] input 0.2760 0.0300
report_state[25] output 0.2511 0.0008
scan_in[3] input 0.1200 0.0040
scan_in[15] input 1.8100 0.0061
scan_out[0] output 0.1500 0.0202
scan_out[15] output 1.9900 0.0251
ring_in_data[2] input 2.8500 0.0086
ring_out_valid output 2.8800 0.0331
PORTS
for level in dfa_engine dfa_cluster; do
  case $level in
    dfa_engine) ports=$work/engine_ports ;;
    dfa_cluster) ports=$work/cluster_ports ;;
  esac
  for corner in SS FF TT; do
    mkdir -p "$work/signoff/$level/timing/func/$corner"
    timing "$ports" $corner > "$work/signoff/$level/timing/func/$corner/sta.tsv"
  done
done
report() {
  printf '{"verdict": "PASS", "figures": {"power_mw": %s},\n "checks": {"ir": {"status": "pass", "items": [\n' "$1"
  printf '  {"name": "drop/VDD", "status": "pass", "text": "%s %% (at most 2), 11.1 mV at u_a (1, 2)"},\n' "$2"
  printf '  {"name": "drop/VSS", "status": "pass", "text": "%s %% (at most 2), 11.4 mV at u_b (3, 4)"}]}}}\n' "$3"
}
report 319.02 1.5812 1.6203 > "$work/signoff/dfa_engine/report.json"
report 66.891 0.54377 0.56911 > "$work/signoff/dfa_cluster/report.json"

# clock arrival at the port registers, in ps
arrivals() {
  printf 'level\tcorner\tinterface\tclock\tregisters\tmin\tmean\tmax\tskew\toffset\tearly\tlate\n'
  awk -v level="$1" -v corner="$2" 'BEGIN { OFS = "\t"; scale = corner == "SS" ? 1 : corner == "TT" ? 0.78 : 0.66 }
    { printf "%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\n", level, corner, $1, $2, $3,
        $4 * scale, $5 * scale, $6 * scale, ($6 - $4) * scale, $7 * scale, $5 * scale - 4, $5 * scale + 4 }' "$3"
  printf '# reference clk: u_core/state_q\n'
}
cat > "$work/engine_arrivals" <<'ROWS'
all clk 3804 600.1 656.9 690.2 33.3
reference clk 1 656.8 656.8 656.8 0.1
all ring_clk 104 318.0 323.7 329.0 5.7
reference ring_clk 1 323.7 323.7 323.7 0.0
ingress clk 131 634.9 653.8 669.9 22.0
egress clk 71 645.1 649.6 651.4 11.8
ring ring_clk 36 320.6 323.9 325.3 3.1
scan clk 30 635.0 650.7 668.5 21.9
ROWS
cat > "$work/cluster_arrivals" <<'ROWS'
all clk 5124 349.2 395.4 515.0 119.7
reference clk 1 395.4 395.4 395.4 0.0
all ring_clk 100 77.9 80.6 82.7 2.7
reference ring_clk 1 80.6 80.6 80.6 0.0
feed clk 141 371.1 383.9 400.9 24.3
report clk 81 370.4 382.2 406.9 25.0
scan clk 30 352.7 389.7 430.0 42.7
reset ring_clk 1 80.5 80.5 80.5 0.1
ROWS
for corner in SS FF TT; do
  arrivals dfa_engine $corner "$work/engine_arrivals" > "$work/clocks/dfa_engine_$corner.tsv"
  arrivals dfa_cluster $corner "$work/cluster_arrivals" > "$work/clocks/dfa_cluster_$corner.tsv"
done

# cluster budgets of the flat sessions
for mode in func shift; do
  for corner in SS FF TT; do
    for instance in u_cluster0 u_cluster1 u_cluster2 u_cluster3; do
      number=${instance#u_cluster}
      printf 'row\t%s\t%s\t%s\tfeed_*\t%s.5\t600\t%s.1\t0\t0\tfeed_data[5]\tfeed_valid\t%s.4\n' \
        $mode $corner $instance $((200 + 90 * number)) $((60 + 10 * number)) $((250 + 200 * number))
      printf 'row\t%s\t%s\t%s\treport_*\t%s.2\t600\t-%s.5\t-40\t0\treport_state[25]\treport_valid\t-\n' \
        $mode $corner $instance $((120 + 60 * number)) $((9 - 2 * number))
      printf 'row\t%s\t%s\t%s\tscan_in[14:0]\t%s.3\t400\t%s.1\t0\t15\tscan_in[3]\tscan_in[0]\t%s.8\n' \
        $mode $corner $instance $((440 + 40 * number)) $((12 + 15 * number)) $((70 + 40 * number))
      printf 'clock\t%s\t%s\t%s\tclk\t8%s.6\t31%s.0\t333.4\t39%s.1\t40%s.2\n' $mode $corner $instance $number $number $number $number
      printf 'clock\t%s\t%s\t%s\tring_clk\t%s.4\t6%s.0\t7%s.2\t7%s.5\t8%s.1\n' $mode $corner $instance $((10 + 8 * number)) $number $number $number $number
      printf 'miss\t%s\t%s\t%s\tscan_in[14:0]\tscan_in[3]\t%s.3\t400\t%s.1\t0\n' $mode $corner $instance $((440 + 40 * number)) $((12 + 15 * number))
    done > "$work/flat/$mode.$corner.budgets"
  done
done

cat > "$work/flat/summary.rst" <<'RST'
======  ======  ========  =========  ========  =========  ========  ========  ==========  ==========  ======
mode    corner     setup  violating      hold  violating  recovery   removal   slew over    cap over  result
======  ======  ========  =========  ========  =========  ========  ========  ==========  ==========  ======
func    SS          20.6          0      95.1          0     412.0     201.3           0           0  PASS
======  ======  ========  =========  ========  =========  ========  ========  ==========  ==========  ======
RST

# scan chain lengths, the inversion in bit 15
chains() {
  count=0
  while [ $count -lt 14 ]; do printf '%04x\n' $((32768 + $1)); count=$((count + 1)); done
  printf '%04x\n%04x\n' $2 $3
}
{
  chains 249 246 68
  for cluster in 0 1 2 3; do chains 341 338 100; done
} > "$work/scan/dfa_engine/chains.hex"
chains 341 338 100 > "$work/scan/dfa_cluster/chains.hex"

# hand-off views against the sign-off, in ps
{
  printf 'interface\tcheck\tcorner\tview\tsignoff\tdifference\tresult\tview_port\tsignoff_port\n'
  printf 'ingress\tinput setup\tSS\t97.7\t96.8\t0.9\tpass\tin_data[5]\tin_data[5]\n'
  printf 'ingress\toutput hold\tSS\t176.4\t175.7\t0.7\tpass\tin_ready\tin_ready\n'
  printf 'scan\tinput setup\tSS\t30.4\t34.9\t-4.5\tpass\tscan_in[27]\tscan_in[27]\n'
} > "$work/view_check/compare_SS.tsv"
sed 's/\tSS\t/\tFF\t/' "$work/view_check/compare_SS.tsv" > "$work/view_check/compare_FF.tsv"

publish() {
  make --no-print-directory "$@" TOP_RESULTS="$work/top" TOP_SIGNOFF="$work/signoff/dfa_engine" \
    CLUSTER_SIGNOFF="$work/signoff/dfa_cluster" FLAT_RESULTS="$work/flat" VIEW_CHECK="$work/view_check" \
    SCAN_WORK="$work/scan" PUBLISHED="$work/published"
}

# equal files pass
publish publish CLOCKS="$work/clocks" PUBLISH_WORK="$work/run" > "$work/publish.log" 2>&1
for file in pin_order port_slacks cluster_port_slacks reset_recovery clock_means port_clocks_engine port_clocks_cluster \
  view_agreement supply cluster_budgets flat_timing scan_chains; do
  head -1 "$work/published/$file.rst" | grep -q '^\.\. generated by scripts/'
done
grep -q '^``in_valid``  *in  *west  *M4  *5\.096  *0\.096$' "$work/published/pin_order.rst"
grep -q '^ingress  *in  *96\.8  *``in_valid``  *11\.3  *``in_valid``$' "$work/published/port_slacks.rst"
grep -q '^``ring_rst_n``  *460\.7  *660\.7$' "$work/published/reset_recovery.rst"
grep -q '^``clk``  *656\.9  *433\.6  *512\.4$' "$work/published/clock_means.rst"
grep -q '^``report_\*``  *out  *251\.1  *``report_state\[25\]``  *0\.8 ' "$work/published/cluster_port_slacks.rst"
grep -q '^each cluster  *14 of 341, 1 of 338  *100  *5212$' "$work/published/scan_chains.rst"
grep -q '^all 80 chains  *-  *-  *24648$' "$work/published/scan_chains.rst"
if grep -q '^all registers' "$work/published/port_clocks_engine.rst"; then
  echo "publish_check_test: the engine's interface table repeats the mean arrivals"; exit 1
fi
publish publish-check CLOCKS="$work/clocks" PUBLISH_WORK="$work/same" > "$work/same.log" 2>&1
grep -q '^publish-check: .* matches the build' "$work/same.log"

# one figure changed
cp -r "$work/clocks" "$work/clocks_changed"
sed -i 's/^\(dfa_engine\tSS\tall\tclk\t[0-9]*\t[0-9.]*\t\)656\.9/\1657.0/' "$work/clocks_changed/dfa_engine_SS.tsv"
if publish publish-check CLOCKS="$work/clocks_changed" PUBLISH_WORK="$work/changed" > "$work/changed.log" 2>&1; then
  echo "publish_check_test: a changed mean arrival passed"; exit 1
fi
grep -q '^-``clk``  *656\.9 ' "$work/changed.log"
grep -q '^+``clk``  *657\.0 ' "$work/changed.log"

# inputs missing
rm "$work/flat/shift.TT.budgets" "$work/signoff/dfa_cluster/timing/func/FF/sta.tsv"
if publish publish-check CLOCKS="$work/clocks" PUBLISH_WORK="$work/missing" > "$work/missing.log" 2>&1; then
  echo "publish_check_test: missing inputs passed"; exit 1
fi
grep -q 'shift.TT.budgets is missing' "$work/missing.log"
grep -q 'dfa_cluster/timing/func/FF/sta.tsv is missing' "$work/missing.log"
echo "publish_check_test: passed"
