#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import MACROS, ROOT, Failure, run, used_masters, write_models

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog")
OWN_MODELS = ("sim/fakeram7_64x28.sv", "sim/fakeregfile_64x64.sv")
TESTS = {"workload": 1, "latency": 2}

# figure, test, target text, check
# The throughput goal is the requirements' 10 bytes per cycle at 4 lanes. The lane step and the verdict path are the
# interface specification's, section "Timing at the ports": 1 cycle per byte, and 6 cycles against a limit of 7.
FIGURES = (
    ("bytes_per_cycle", "workload", "at least 10", lambda value: value >= 10.0),
    ("step_cycles", "latency", "1", lambda value: abs(value - 1.0) < 0.005),
    ("verdict_cycles", "latency", "6 (limit 7)", lambda value: value == 6.0),
)


def digest(path):
    hasher = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# The kit's 256x64 and 256x128 models OR each write into the old row, which corrupts a row written twice, so a write
# replaces the row here.
def sram_models(work):
    paths = []
    for name in ("fakeram_256x64", "fakeram_256x128"):
        with open(os.path.join(KIT_MODELS, name + ".v")) as handle:
            text = handle.read()
        text, count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
        if count != 1:
            raise Failure(f"the write of the kit's {name} model was not found")
        path = os.path.join(work, name + ".v")
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths + [os.path.join(ROOT, path) for path in OWN_MODELS]


# Ingress takes a beat only every second cycle in a copy of the top, which halves the rate at which packets enter.
# The bench still passes, and the throughput must then miss its goal.
def throttle_ingress(netlist, path):
    with open(netlist) as handle:
        text = handle.read()
    text, inputs = re.subn(r"\(\s*in_valid\s*\)", "(in_valid_throttled)", text)
    text, outputs = re.subn(r"\.Y\(\s*in_ready\s*\)", ".Y(in_ready_unthrottled)", text)
    if inputs == 0 or outputs != 1:
        raise Failure(f"in_valid has {inputs} loads and in_ready {outputs} drivers in {netlist}")
    throttle = """ input in_valid;
 wire in_valid_throttled;
 wire in_ready_unthrottled;
 reg throttle_phase = 1'b0;
 always @(posedge clk) throttle_phase <= ~throttle_phase;
 assign in_valid_throttled = in_valid & throttle_phase;
 assign in_ready = in_ready_unthrottled & throttle_phase;
"""
    text, count = re.subn(r"^ input in_valid;\n", throttle, text, count=1, flags=re.M)
    if count != 1:
        raise Failure(f"no declaration of in_valid in {netlist}")
    with open(path, "w") as handle:
        handle.write(text)
    print("broken copy: ingress takes a beat every second cycle")


def build(sources, work, threads, options=()):
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", *options, "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "dfa_engine_tb",
               "--prefix", "Vbench", "-o", "bench", "--Mdir", objects, "-j", str(threads),
               "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE="] + sources
    log = os.path.join(work, "build.log")
    if run(command, log) != 0:
        raise Failure(f"Verilator could not build the bench, see {log}")
    return os.path.join(objects, "bench")


def simulate(binary, test, seed, work, state_seed, limit):
    log = os.path.join(work, f"{test}.log")
    command = [binary, f"+test={test}", f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{state_seed}"]
    try:
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=limit)
    except subprocess.TimeoutExpired:
        return log, None
    with open(log) as handle:
        return log, handle.read()


# Verilator's SAIF counts from $dumpvars to the end of the run, whatever its scope argument and $dumpoff, so the
# dump starts with the throughput window, at the ninth result, and the window's cycles are printed for the count.
# Tracing the bench's own variables stops Verilator 5.046 with an internal error. With tracing off in the bench's file,
# the top's own nets, which Verilator inlines into the bench, go untraced too, and kept out of line they stop it
# again, so the counts cover the clusters only.
def activity_sources(work):
    dump = os.path.join(work, "activity_dump.sv")
    with open(dump, "w") as handle:
        handle.write(f"""module activity_dump;
  initial begin
    wait (dfa_engine_tb.results_taken == 9);
    $display("ACTIVITY from cycle %0d", dfa_engine_tb.cycle);
    $dumpfile("{os.path.join(work, 'workload.saif')}");
    $dumpvars(0, dfa_engine_tb.dut);
  end

  final $display("ACTIVITY to cycle %0d", dfa_engine_tb.cycle);
endmodule

bind dfa_engine_tb activity_dump u_activity_dump();
""")
    config = os.path.join(work, "activity.vlt")
    with open(config, "w") as handle:
        handle.write('`verilator_config\ntracing_off -file "*/tb/dfa_engine_tb.sv"\n')
    return [config, dump]


# Verilator traces the pins of every flop and clock gate, and of only part of the other cells, so each cluster's
# activity is given as its registers' mean toggles a cycle and the share of cycles in which its clock gates pass
# the clock.
def read_activity(saif, cycles):
    scope = []
    in_net = False
    counts = {}
    net = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)")
    with open(saif) as handle:
        for line in handle:
            match = net.match(line)
            if match:
                if in_net and len(scope) == 4 and re.fullmatch(r"u_cluster\d", scope[2]) \
                        and match.group(1) in ("QN", "GCLK"):
                    key = (scope[2], match.group(1))
                    total, pins = counts.get(key, (0, 0))
                    counts[key] = (total + int(match.group(2)), pins + 1)
                continue
            opened = re.match(r"^\s*\(INSTANCE (\S+)", line)
            if opened:
                scope.append(opened.group(1))
            elif re.match(r"^\s*\(NET", line):
                in_net = True
            elif re.match(r"^\s*\)\s*$", line):
                if in_net:
                    in_net = False
                elif scope:
                    scope.pop()
    rows = []
    for level in [f"u_cluster{index}" for index in range(4)]:
        if (level, "QN") not in counts or (level, "GCLK") not in counts:
            raise Failure(f"no register or clock gate pins of {level} in {saif}")
        toggles, registers = counts[(level, "QN")]
        edges, gates = counts[(level, "GCLK")]
        rows.append((level, registers, toggles / registers / cycles, gates, edges / 2 / gates / cycles))
    return rows


def bench_verdict(text):
    if re.search(r"^(BENCH FAIL|ERROR )", text, re.M) or not re.search(r"^BENCH PASS$", text, re.M):
        return "FAIL"
    return "PASS"


def main(summary):
    parser = argparse.ArgumentParser(description="bench figures on the routed netlists of both levels")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tests", nargs="+", default=list(TESTS), choices=list(TESTS))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--state-seed", type=int, default=1, help="seed of the random start state of every flop")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for each test")
    parser.add_argument("--activity", action="store_true", help="toggle counts of the workload, in a traced build")
    parser.add_argument("--throttle-ingress", action="store_true", help="halve the ingress rate in a copy")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    summary.append(os.path.join(work, "summary.txt"))
    if os.path.exists(summary[0]):
        os.remove(summary[0])
    for level, path in (("top", args.top_netlist), ("cluster", args.cluster_netlist)):
        if not os.path.isfile(path):
            raise Failure(f"no {level} netlist {path}")
    began = time.time()

    # models and sources
    top = args.top_netlist
    if args.throttle_ingress:
        top = os.path.join(work, "dfa_engine_throttled.v")
        throttle_ingress(args.top_netlist, top)
    masters = used_masters([args.cluster_netlist, top])
    if "dfa_cluster" in masters:
        raise Failure(f"{args.cluster_netlist} does not define dfa_cluster")
    cells = write_models({name for name in masters if not MACROS.match(name)}, work)
    sources = [cells] + sram_models(work) + [args.cluster_netlist, top, os.path.join(ROOT, "tb/dfa_engine_tb.sv")]
    sources = [os.path.abspath(path) for path in sources]
    binary = build(sources, work, args.threads)
    built = time.time()

    # tests
    figures = {}
    rows = []
    failed = []
    for test in args.tests:
        seed = TESTS[test]
        started = time.time()
        log, text = simulate(binary, test, seed, work, args.state_seed, args.time_limit)
        seconds = time.time() - started
        if text is None:
            rows.append((test, seed, "TIMEOUT", "", seconds))
            failed.append(f"{test} ran past {args.time_limit} s")
            continue
        verdict = bench_verdict(text)
        if verdict == "FAIL":
            failed.append(f"the bench fails {test}, see {log}")
        cycles = re.search(r"^(\d+) cycles, \d+ results$", text, re.M)
        rows.append((test, seed, verdict, cycles.group(1) if cycles else "", seconds))
        for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M):
            figures[name] = float(value)
    finished = time.time()

    # figures against their targets
    results = []
    for name, test, target, check in FIGURES:
        if test not in args.tests:
            continue
        if name not in figures:
            results.append((name, "missing", target, "FAIL"))
            failed.append(f"no {name} line")
            continue
        value = figures[name]
        shown = f"{value:.0f}" if name == "verdict_cycles" else f"{value:.2f}"
        met = check(value)
        results.append((name, shown, target, "met" if met else "MISSED"))
        if not met:
            failed.append(f"{name} {shown} misses its target, {target}")

    # activity of the sustained workload
    activity = []
    if args.activity:
        traced = os.path.join(work, "activity")
        os.makedirs(traced, exist_ok=True)
        binary = build(sources + activity_sources(traced), traced, args.threads, ["--trace-saif"])
        log, text = simulate(binary, "workload", TESTS["workload"], traced, args.state_seed, args.time_limit)
        window = re.search(r"^ACTIVITY from cycle (\d+)$", text or "", re.M)
        end = re.search(r"^ACTIVITY to cycle (\d+)$", text or "", re.M)
        if text is None or bench_verdict(text) == "FAIL" or not window or not end:
            failed.append(f"the traced workload run failed, see {log}")
        else:
            cycles = int(end.group(1)) - int(window.group(1))
            activity.append(f"activity of the workload from cycle {window.group(1)} (ninth result) to "
                            f"{end.group(1)}, {cycles} cycles, {os.path.join(traced, 'workload.saif')}")
            activity.append(f"{'instance':<12}{'registers':>10}{'toggles a cycle':>17}{'clock gates':>13}"
                            f"{'enabled':>9}")
            for level, registers, rate, gates, enabled in read_activity(os.path.join(traced, "workload.saif"),
                                                                        cycles):
                activity.append(f"{level:<12}{registers:>10}{rate:>17.4f}{gates:>13}{enabled:>9.1%}")
            activity.append("the top's own registers are not traced")
            activity.append(f"traced build and run {time.time() - finished:.0f} s")

    # summary
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.split(" rev")[0]
    lines = ["bench figures on the routed netlists", ""]
    lines.append(f"top      {args.top_netlist}  md5 {digest(args.top_netlist)}")
    lines.append(f"cluster  {args.cluster_netlist}  md5 {digest(args.cluster_netlist)}, in u_cluster0 to u_cluster3")
    if args.throttle_ingress:
        lines.append(f"         simulated as a broken copy, {top}")
    lines.append(f"bench    tb/dfa_engine_tb.sv on {version}, zero delay, random start state "
                 f"(+verilator+rand+reset+2 +verilator+seed+{args.state_seed})")
    lines.append("")
    lines.append(f"{'test':<10}{'seed':>5}  {'bench':<8}{'cycles':>7}{'seconds':>9}")
    for test, seed, verdict, cycles, seconds in rows:
        lines.append(f"{test:<10}{seed:>5}  {verdict:<8}{cycles:>7}{seconds:>9.0f}")
    lines.append("")
    lines.append(f"{'figure':<17}{'value':>8}  {'target':<13}result")
    for name, shown, target, result in results:
        lines.append(f"{name:<17}{shown:>8}  {target:<13}{result}")
    lines.append("")
    lines.append(f"build {built - began:.0f} s, simulation {finished - built:.0f} s")
    if activity:
        lines += [""] + activity
    lines.append("")
    for reason in failed:
        lines.append(f"FAIL  {reason}")
    lines.append("routed_figures: " + ("FAIL" if failed else "PASS"))
    with open(summary[0], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    summary = []
    try:
        sys.exit(main(summary))
    except Failure as error:
        print(f"routed_figures: FAIL ({error})")
        if summary:
            with open(summary[0], "w") as handle:
                handle.write(f"routed_figures: FAIL ({error})\n")
        sys.exit(2)
