#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
FLAT_OUT=${FLAT_OUT:-build/flat_timing}
FLAT_THREADS=${FLAT_THREADS:-4}
FLAT_SESSIONS=${FLAT_SESSIONS:-func:SS func:FF func:TT shift:SS shift:FF shift:TT}
FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/signoff/dfa_engine/layout/final.v}
FLAT_CLUSTER_NETLIST=${FLAT_CLUSTER_NETLIST:-build/signoff/dfa_cluster/layout/final.v}
FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/signoff/dfa_engine/parasitics/CORNER.spef}
FLAT_CLUSTER_SPEF=${FLAT_CLUSTER_SPEF:-build/signoff/dfa_cluster/parasitics/CORNER.spef}
FLAT_CLUSTER_REPORT=${FLAT_CLUSTER_REPORT:-build/signoff/dfa_cluster/report.json}
FLAT_FLOW_FALLBACK=${FLAT_FLOW_FALLBACK:-0}
FLAT_DEVELOPMENT=${FLAT_DEVELOPMENT:-0}
export FLAT_OUT FLAT_DEVELOPMENT

TOP_RESULTS=build/dfa_engine/results/asap7/dfa_engine/${TOP_VARIANT:-eco6}
CLUSTER_RESULTS=build/dfa_cluster/results/asap7/dfa_cluster/${CLUSTER_VARIANT:-eco}
NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$FLAT_OUT"
mkdir -p "$FLAT_OUT/liberty"

# The flow's own results stand in for the sign-off's extraction only when asked for.
fallback() {
  local wanted=$1 flow=$2
  if [[ ! -e $wanted && $FLAT_FLOW_FALLBACK == 1 ]]; then
    echo "flat_timing: $wanted is missing, reading $flow from the flow instead" >&2
    echo "$flow"
  else
    echo "$wanted"
  fi
}

export FLAT_TOP_NETLIST=$(fallback "$FLAT_TOP_NETLIST" $TOP_RESULTS/6_final.v)
export FLAT_CLUSTER_NETLIST=$(fallback "$FLAT_CLUSTER_NETLIST" $CLUSTER_RESULTS/6_final.v)

# libraries, one corner a session
# ICG cells lose the condition on their falling-only clock arc. With it, a gate held open by case analysis passes
# no rising edge, so the registers behind it would be left unclocked.
vts=$(awk '$2 == "ASAP7_USE_VT" { for (i = 4; i <= NF; i++) print $i }' flow/dfa_cluster/config.mk flow/dfa_engine/config.mk | sort -u)
libraries() {
  local corner=$1 vt tag list=""
  for vt in $vts; do
    tag=${vt%VT}VT
    list+=" $NLDM/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz"
    list+=" $NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz"
    list+=" $NLDM/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz"
    list+=" $NLDM/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz"
    local seq=asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$NLDM/$seq" > "$FLAT_OUT/liberty/$seq"
    list+=" $FLAT_OUT/liberty/$seq"
  done
  for macro in fakeram_256x64 fakeram7_64x28 fakeram_256x128 fakeregfile_64x64; do
    list+=" $NLDM/$macro.lib"
  done
  echo "$list"
}

# parasitics across the cluster pins, one file a corner
# A cluster SPEF named for one instance alone is joined there, the shared one everywhere else.
stitch() {
  local corner=$1 top cluster instance arguments=()
  top=$(fallback "${FLAT_TOP_SPEF//CORNER/$corner}" $TOP_RESULTS/6_final.spef)
  cluster=$(fallback "${FLAT_CLUSTER_SPEF//CORNER/$corner}" $CLUSTER_RESULTS/6_final.spef)
  [[ -e $top ]] || return 0
  for instance in u_cluster0 u_cluster1 u_cluster2 u_cluster3; do
    local own=FLAT_SPEF_$instance
    arguments+=(--cluster "$instance=${!own:-$cluster}")
  done
  python3 scripts/stitch_spef.py --top "$top" "${arguments[@]}" --out "$FLAT_OUT/boundary.$corner.spef" \
    > "$FLAT_OUT/boundary.$corner.log" 2>&1
}

cluster_hold() {
  python3 -c 'import json, sys
try:
    print(json.load(open(sys.argv[1]))["figures"].get(sys.argv[2], ""))
except OSError:
    print("")' "$FLAT_CLUSTER_REPORT" "hold_slack_$1_$2_ns"
}

session() {
  local mode=$1 corner=$2 start
  start=$(date +%s)
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$(libraries "$corner")" FLAT_SDC=constraints/dfa_engine_$mode.sdc \
  FLAT_TOP_SPEF=$(fallback "${FLAT_TOP_SPEF//CORNER/$corner}" $TOP_RESULTS/6_final.spef) \
  FLAT_CLUSTER_SPEF=$(fallback "${FLAT_CLUSTER_SPEF//CORNER/$corner}" $CLUSTER_RESULTS/6_final.spef) \
  FLAT_BOUNDARY_SPEF=$FLAT_OUT/boundary.$corner.spef FLAT_CLUSTER_HOLD_NS=$(cluster_hold "$mode" "$corner") \
    sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$FLAT_OUT/$mode.$corner.log" 2>&1
  local status=$?
  echo "$(( $(date +%s) - start ))" > "$FLAT_OUT/$mode.$corner.seconds"
  if [[ ! -s $FLAT_OUT/$mode.$corner.row ]]; then
    echo "flat_timing: $mode.$corner stopped before its summary (exit $status), see $FLAT_OUT/$mode.$corner.log" >&2
    return 1
  fi
  return $status
}

# sessions
# A corner whose parasitics can't be joined is left to its sessions, which stop on the missing file.
for corner in $(printf '%s\n' $FLAT_SESSIONS | sed 's/.*://' | sort -u); do
  stitch "$corner" || echo "flat_timing: parasitics of $corner could not be joined, see $FLAT_OUT/boundary.$corner.log" >&2
done

pids=()
for item in $FLAT_SESSIONS; do
  while (( $(jobs -rp | wc -l) >= FLAT_THREADS )); do wait -n; done
  session "${item%%:*}" "${item##*:}" &
  pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done

# the cluster budgets in the four contexts, from every session
python3 scripts/context_budgets_table.py --dir "$FLAT_OUT" --sessions "$FLAT_SESSIONS" --out "$FLAT_OUT/budgets.rst" || failed=1

# combined table
{
  printf '%-6s %-4s %8s %10s %6s %8s %6s %9s %9s %9s %9s %7s %8s %8s %5s %8s %5s %5s %s\n' mode corner setup tns n hold n \
    "in setup" "in hold" "out setup" "out hold" skew "cl hold" slew n cap n sec result
  for item in $FLAT_SESSIONS; do
    name=${item%%:*}.${item##*:}
    if [[ -s $FLAT_OUT/$name.row ]]; then
      IFS=$'\t' read -r -a row < "$FLAT_OUT/$name.row"
    else
      row=("${item%%:*}" "${item##*:}" - - - - - - - - - - - - - - - ERROR)
    fi
    printf '%-6s %-4s %8s %10s %6s %8s %6s %9s %9s %9s %9s %7s %8s %8s %5s %8s %5s %5s %s\n' "${row[@]:0:17}" \
      "$(cat "$FLAT_OUT/$name.seconds" 2>/dev/null)" "${row[17]}"
  done
  echo "slacks, skew and hold in ps; n counts violating endpoints; in and out are paths into and out of the clusters;"
  echo "slew (ps) and cap (fF) are the worst slack to the limit, n the pins over it"
  [[ $FLAT_DEVELOPMENT == 1 ]] && echo "development run: a missing top SPEF was allowed"
  grep -h '^error:\|^parasitics dfa_engine: none' "$FLAT_OUT"/*.txt 2>/dev/null | sort -u
} > "$FLAT_OUT/summary.txt"
cat "$FLAT_OUT/summary.txt"

# the same per check, for a run record
check() {
  awk -F'\t' -v class="$2" '$3 == class { print $4 }' "$FLAT_OUT/$1.classes" 2>/dev/null
}
{
  rule='======  ======  ========  =========  ========  =========  ========  ========  ==========  ==========  ======'
  echo "$rule"
  printf '%-6s  %-6s  %8s  %9s  %8s  %9s  %8s  %8s  %10s  %10s  %-6s\n' mode corner setup violating hold violating recovery \
    removal "slew over" "cap over" result
  echo "$rule"
  for item in $FLAT_SESSIONS; do
    name=${item%%:*}.${item##*:}
    if [[ -s $FLAT_OUT/$name.row && -s $FLAT_OUT/$name.classes ]]; then
      IFS=$'\t' read -r -a row < "$FLAT_OUT/$name.row"
      printf '%-6s  %-6s  %8s  %9s  %8s  %9s  %8s  %8s  %10s  %10s  %-6s\n' "${row[0]}" "${row[1]}" "$(check "$name" setup)" \
        "${row[4]}" "$(check "$name" hold)" "${row[6]}" "$(check "$name" recovery)" "$(check "$name" removal)" "${row[14]}" \
        "${row[16]}" "${row[17]}"
    else
      printf '%-6s  %-6s  %8s  %9s  %8s  %9s  %8s  %8s  %10s  %10s  %-6s\n' "${item%%:*}" "${item##*:}" - - - - - - - - ERROR
    fi
  done
  echo "$rule"
  echo
  echo "Slacks are in ps, and a dash marks a check with no constrained path. Slew over and cap over count the pins over"
  echo "their transition and capacitance limits. The worst path of each check:"
  echo
  for item in $FLAT_SESSIONS; do
    name=${item%%:*}.${item##*:}
    [[ -s $FLAT_OUT/$name.classes ]] || continue
    awk -F'\t' '$4 != "-" { printf "* %s %s, %s %s ps: ``%s`` to ``%s``\n", $1, $2, $3, $4, $5, $6 }' "$FLAT_OUT/$name.classes"
  done
} > "$FLAT_OUT/summary.rst"

exit $failed
