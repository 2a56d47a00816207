#!/usr/bin/env bash
set -u

work=${WORK_DIR:-build/bench_lanes}
threads=${THREADS:-3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lane_counts=${*:-3 5 6}
runs=${RUNS:-lengths:3 rounds:5 workload:1 latency:2 core_reset:8}

if ! command -v verilator > /dev/null; then
  echo "bench_lanes: FAIL (verilator is not installed)"
  exit 2
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)

# SRAM and clock gate models
# The kit's 256x64 and 256x128 models OR each write into the old row, so a write replaces the row here.
models=$work/models.v
for name in fakeram_256x64 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$flow_home/platforms/asap7/verilog/$name.v"
done > "$models"
if [ "$(grep -c 'mem\[addr_in\] <= wd_in;' "$models")" != 2 ]; then
  echo "bench_lanes: FAIL (the write of the kit's SRAM models was not found)"
  exit 2
fi
cat >> "$models" << 'EOF'
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF

status=0
summary=$work/summary.txt
: > "$summary"
for lanes in $lane_counts; do
  build=$work/lanes$lanes
  rm -rf "$build"
  mkdir -p "$build"

  # The sign-off bench may not set the design's parameters, so each lane count builds a copy of the RTL whose package
  # gives it to both levels. The bench reads the count from the ID register and checks it against +lanes.
  cp -r rtl "$build/rtl"
  sed -i "s/^\(\s*localparam int CLUSTER_LANES = \)[0-9]*;/\1$lanes;/" "$build/rtl/dfa_pkg.sv"
  if [ "$(grep -c "^\s*localparam int CLUSTER_LANES = $lanes;" "$build/rtl/dfa_pkg.sv")" != 1 ]; then
    echo "bench_lanes: FAIL (no CLUSTER_LANES found in rtl/dfa_pkg.sv)" | tee -a "$summary"
    exit 2
  fi
  sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/dfa_engine.json'))['files']))" \
    | sed "s#rtl/#$build/rtl/#g")

  # At -O1 the bench's own code takes over five minutes to compile, and at -O0 about one, for runs six times slower.
  start=$(date +%s)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-assign unique --x-initial unique --top-module dfa_engine_tb \
      --prefix Vbench -o bench --Mdir "$build/obj" -j "$threads" --output-split 20000 --output-split-cfuncs 1000 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE=" \
      "$models" sim/fakeram7_64x28.sv sim/fakeregfile_64x64.sv $sources tb/dfa_engine_tb.sv \
      > "$build/build.log" 2>&1; then
    echo "lanes $lanes  build  FAIL (see $build/build.log)" | tee -a "$summary"
    status=1
    continue
  fi
  echo "lanes $lanes  build  $(($(date +%s) - start)) s" | tee -a "$summary"

  # runs in parallel, at most one a thread
  for run in $runs; do
    test=${run%%:*}
    seed=${run##*:}
    (
      begin=$(date +%s)
      timeout 900 "$build/obj/bench" +test="$test" +seed="$seed" +lanes="$lanes" +period_ns=1 \
        > "$build/$test.log" 2>&1
      echo "$(($(date +%s) - begin))" > "$build/$test.seconds"
    ) &
    while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do sleep 1; done
  done
  wait

  for run in $runs; do
    test=${run%%:*}
    log=$build/$test.log
    figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | paste -sd' ')
    # Verilator's own report follows the bench's last line
    last=$(grep -v '^- \|^$' "$log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL\|^ERROR ' "$log"; then
      result=FAIL
      status=1
    else
      result=PASS
    fi
    printf "lanes %s  %-11s %s  %s s  %s\n" "$lanes" "$test" "$result" "$(cat "$build/$test.seconds")" "$figures" \
      | tee -a "$summary"
    [ "$result" = PASS ] || grep '^ERROR ' "$log" | head -5
  done
done

if [ $status -ne 0 ]; then
  echo "bench_lanes: FAIL"
  exit 1
fi
echo "bench_lanes: PASS"
