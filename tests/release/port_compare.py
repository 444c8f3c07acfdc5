#!/usr/bin/env python3
# Output ports of two RTL copies, edge by edge

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TRACER = "port_tracer"
EDGES = (("clk", "clk+"), ("aclk", "aclk+"), ("tck", "tck+"))
EDGE_NAMES = {"clk+": "clk rising", "clk-": "clk falling", "aclk+": "aclk rising", "aclk-": "aclk falling",
              "tck+": "tck rising", "tck-": "tck falling"}
RULES = ("unknown_at_start", "held_last_slot", "held_next_frame", "read_data_cleared", "added_test")
OUTPUT = re.compile(r"^output\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)$")


def fail(message):
    print(f"port-compare: FAIL {message}", flush=True)


def output_ports(source, module):
    """Output ports of the module's ANSI header, as (name, width)."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(source).read_text(), flags=re.S)
    header = re.search(r"\bmodule\s+" + module + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", text,
                       flags=re.S)
    if not header:
        raise SystemExit(f"port-compare: FAIL no header of module {module} in {source}")
    ports = []
    direction = None
    for item in header.group(1).split(","):
        item = " ".join(item.split())
        first = item.split(" ")[0]
        if first in ("input", "output", "inout"):
            direction = first
        elif direction is None:
            raise SystemExit(f"port-compare: FAIL port '{item}' of {module} without a direction")
        if direction != "output":
            continue
        if first != "output":
            item = "output logic " + item
        match = OUTPUT.match(item)
        if not match:
            raise SystemExit(f"port-compare: FAIL output port '{item}' of {module} not understood")
        high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((name, width))
    if not ports:
        raise SystemExit(f"port-compare: FAIL module {module} in {source} has no output ports")
    return ports


def write_tracer(args):
    ports = None
    for source in args.top_source:
        found = output_ports(source, args.module)
        if ports is not None and found != ports:
            fail(f"the output ports of {source} differ from those of {args.top_source[0]}: {found} against {ports}")
            return 1
        ports = found
    instance = args.instance
    unit, precision = [part.strip() for part in args.timescale.split("/")]
    sampled = " ".join("%h" for _ in ports)
    values = ", ".join(f"$sampled({instance}.{name})" for name, _ in ports)
    listed = " ".join(f"{name}:{width}" for name, width in ports)
    lines = [
        "// Port tracer of the release comparison",
        "",
        f"`timescale {unit} / {precision}",
        "",
        f"module {TRACER};",
        "",
        "  int     trace_file = 0;",
        "  longint clk_cycle = 0;",
        "",
        "  // Open the trace named by +port_trace",
        "  initial begin",
        "    string path;",
        '    if (!$value$plusargs("port_trace=%s", path)) $fatal(1, "port_tracer: no +port_trace=FILE");',
        '    trace_file = $fopen(path, "w");',
        '    if (trace_file == 0) $fatal(1, "port_tracer: cannot write %s", path);',
        f'    $fwrite(trace_file, "ports {listed}\\n");',
        "  end",
        "",
        "  // Write the ports as they stood just before the edge",
        "  function automatic void sample(string edge_name);",
        "    if (trace_file == 0) return;",
        f'    $fwrite(trace_file, "%0d %0.3f %s {sampled}\\n", clk_cycle, $realtime, edge_name,',
        f"            {values});",
        "  endfunction",
        "",
    ]
    clocks = [clock for clock, _ in EDGES]
    lines += [f"  logic   {clock}_seen;" for clock in clocks]
    lines += [
        "",
        "  // Take the edges of one time step in a fixed order, in one process",
        f"  always @({' or '.join(f'{instance}.{clock}' for clock in clocks)}) begin",
    ]
    for clock, rising in EDGES:
        step = "clk_cycle++; " if clock == "clk" else ""
        lines += [
            f"    if ({instance}.{clock} !== {clock}_seen) begin",
            f"      if ({instance}.{clock} === 1'b1) begin {step}sample(\"{rising}\"); end",
            f"      else sample(\"{clock}-\");",
            f"      {clock}_seen = {instance}.{clock};",
            "    end",
        ]
    lines.append("  end")
    lines += [
        "",
        "  // Close the trace with its end mark, which a run that crashed lacks",
        "  final begin",
        "    if (trace_file != 0) begin",
        '      $fwrite(trace_file, "end %0d %0.3f\\n", clk_cycle, $realtime);',
        "      $fclose(trace_file);",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(args.out).write_text("\n".join(lines))
    print(f"port-compare: tracer of {len(ports)} output ports ({sum(width for _, width in ports)} bits) "
          f"of {instance}, sampled on both edges of clk, aclk and tck")
    return 0


def run_name(plusargs):
    words = dict(re.findall(r"\+(\w+)=(\S+)", plusargs))
    if "test" not in words:
        raise SystemExit(f"port-compare: FAIL bench run '{plusargs}' has no +test")
    name = words["test"].replace(",", "_")
    return f"{name}_seed{words['seed']}" if "seed" in words else name


def bench_runs(design):
    runs = json.loads(Path(design).read_text())["bench"]["plusargs"]
    names = [run_name(run) for run in runs]
    if not runs or len(set(names)) != len(names):
        raise SystemExit(f"port-compare: FAIL the bench runs of {design} are missing or not unique: {names}")
    return list(zip(names, runs))


def run_bench(args):
    root = Path(args.root).resolve()
    bench_root = Path(args.bench_root).resolve()
    design = json.loads((root / "design.json").read_text())
    bench_design = json.loads((bench_root / "design.json").read_text())
    bench = bench_design["bench"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "runs.json").unlink(missing_ok=True)

    # File list: cell models, the copy's RTL, the bench and the tracer
    files = [str(Path(model).resolve()) for model in args.models]
    files += [str(root / path) for path in design["files"]]
    files += [str(bench_root / path) for path in bench["files"]]
    files.append(str(Path(args.tracer).resolve()))
    files += [f"-I{bench_root / path}" for path in bench["inc"]]
    for path in files:
        if not path.startswith("-I") and not Path(path).is_file():
            fail(f"source {path} is missing")
            return 1
    file_list = out / "bench.f"
    file_list.write_text("\n".join(files) + "\n")

    command = shlex.split(args.sim.format(timescale=bench["timescale"], top=bench["top"], tracer=TRACER,
                                          files=file_list))
    runs = bench_runs(bench_root / "design.json")

    def one(item):
        name, plusargs = item
        trace = out / f"{name}.trace"
        log = out / f"{name}.log"
        trace.unlink(missing_ok=True)
        print(f"== bench run {name} on the {args.label} RTL", flush=True)
        start = time.time()
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command + shlex.split(plusargs) + [f"+port_trace={trace.resolve()}"],
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except FileNotFoundError as error:
            log.write_text(f"{error}\n")
            status = 127
        except subprocess.TimeoutExpired:
            with open(log, "a") as handle:
                handle.write(f"port-compare: ended after {args.timeout} s\n")
            status = "time-out"
        text = log.read_text(errors="replace")
        passed = status == 0 and re.search(r"^BENCH PASS", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
        return {"run": name, "plusargs": plusargs, "status": status, "bench": "pass" if passed else "fail",
                "seconds": round(time.time() - start, 1)}

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, runs))
    (out / "runs.json").write_text(json.dumps(results, indent=1) + "\n")
    for result in results:
        print(f"port-compare: {args.label} {result['run']}: exit {result['status']}, bench {result['bench']}, "
              f"{result['seconds']} s")
    return 0


def read_trace(path):
    """Header, samples and end mark of a trace; None where the file is missing."""
    if not path.is_file():
        return None
    lines = path.read_text(errors="replace").splitlines()
    header = lines[0].split()[1:] if lines and lines[0].startswith("ports ") else None
    end = lines[-1] if lines and lines[-1].startswith("end ") else None
    samples = lines[1:-1] if end else lines[1:]
    return header, samples, end


def describe(sample):
    cycle, moment, edge = sample.split()[:3]
    return f"clk cycle {cycle} at {moment} ns ({EDGE_NAMES.get(edge, edge)})"


def unknown(value):
    return set(value.lower()) == {"x"}


def read_allowances(path):
    """Port rules of the allowances file, each checked for its kind and fields."""
    if not path:
        return []
    try:
        rules = json.loads(Path(path).read_text())["ports"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"port-compare: FAIL allowances {path} unreadable: {error}")
    for rule in rules:
        missing = [key for key in ("name", "rule", "runs", "ports", "reason") if key not in rule]
        if missing or rule["rule"] not in RULES or (rule["rule"] == "added_test" and "test" not in rule):
            raise SystemExit(f"port-compare: FAIL allowance {rule.get('name')} in {path} is not understood")
    return rules


def rules_of(rules, name):
    return [rule for rule in rules if rule["runs"] == "*" or name in rule["runs"]]


def test_start(log, test):
    """Line number and clk cycle at which the log shows the test starting."""
    if not log.is_file():
        return None, None
    for number, line in enumerate(log.read_text(errors="replace").splitlines()):
        match = re.match(r"^\[(\d+)\] [^:]*: test (\w+)$", line)
        if match and match.group(2) == test:
            return number, int(match.group(1))
    return None, None


def first_error(log):
    for number, line in enumerate(log.read_text(errors="replace").splitlines()):
        if line.startswith("ERROR") or line.startswith("BENCH FAIL"):
            return number, line
    return None, None


class Run:
    """Both traces of one run, and the differences that the allowances give them."""

    def __init__(self, name, samples, ports, logs, rules):
        self.name = name
        self.samples = samples
        self.ports = ports
        self.logs = logs
        self.rules = rules
        self.used = {rule["name"]: [] for rule in rules}
        self.frames = {}
        self.next_frames = {}
        self.frame_limit = 0
        self.cleared = set()
        self.bytes = None
        self.starts = {}
        for rule in rules:
            if rule["rule"] == "added_test":
                self.starts[rule["name"]] = test_start(logs[1], rule["test"])[1]
            if rule["rule"] == "read_data_cleared":
                self.cleared |= self.read_data_segments(rule)
            if rule["rule"] in ("held_last_slot", "held_next_frame"):
                self.frame_limit = len(re.findall("^.*" + re.escape(rule["runs_in_log"]), logs[1].read_text(
                    errors="replace"), re.M)) if logs[1].is_file() else 0
                self.bytes = [self.launched(trace) for trace in (0, 1)]
        self.first_known = {}
        for rule in rules:
            if rule["rule"] == "unknown_at_start":
                for port in rule["ports"]:
                    position = ports.index(port) + 3
                    self.first_known[port] = next((index for index, (first, _) in enumerate(samples)
                                                   if not unknown(first[position])), len(samples))

    def field(self, index, trace, port):
        return self.samples[index][trace][self.ports.index(port) + 3]

    # Bytes at egress by the clk edge that launched them, from the sample at the falling edge after it
    def launched(self, trace):
        data = {}
        pulse = {}
        for fields in (pair[trace] for pair in self.samples):
            if fields[2] == "clk-":
                cycle = int(fields[0])
                data[cycle] = fields[3 + self.ports.index("egr_data")]
                pulse[cycle] = fields[3 + self.ports.index("egr_fp")]
        return data, pulse

    def launch_of(self, index):
        cycle, moment, edge = self.samples[index][1][:3]
        cycle = int(cycle)
        if edge == "clk-":
            return cycle
        if edge in ("clk+", "aclk+", "aclk-"):
            return cycle - 1
        rising = [fields for fields in (pair[1] for pair in self.samples[max(0, index - 4):index + 1])
                  if fields[2] == "clk+" and int(fields[0]) == cycle]
        return cycle - 1 if rising and rising[-1][1] == moment else cycle

    # Slot SLOTS - 1 of a frame that the working RTL holds idle on the lane, where the release shows the
    # idle byte in every slot but the last
    def held_last_slot(self, index, lane):
        launch = self.launch_of(index)
        (release_data, release_pulse), (working_data, working_pulse) = self.bytes
        if working_pulse.get(launch + 1) != "f" or release_pulse.get(launch + 1) != "f":
            return None
        first = launch
        while first > 0 and working_pulse.get(first) != "f":
            first -= 1
        slots = launch + 1 - first
        if not 32 <= slots <= 64 or any(release_pulse.get(cycle) != working_pulse.get(cycle)
                                         for cycle in range(first, launch + 1)):
            return None

        def lane_of(data, cycle):
            value = data.get(cycle, "")
            return value[len(value) - 2 * lane - 2:len(value) - 2 * lane]

        idle = lane_of(working_data, launch)
        if any(lane_of(working_data, cycle) != idle for cycle in range(first, launch + 1)):
            return None
        if any(lane_of(release_data, cycle) != idle for cycle in range(first, launch)):
            return None
        if lane_of(release_data, launch) == idle:
            return None
        if first not in self.frames and len(self.frames) >= self.frame_limit:
            return None
        self.frames[first] = slots
        return first

    # A frame that the working RTL holds idle on the lane after a frame that it also held, where the release held
    # that frame in every slot but maybe the last: the frame that the release sent as traffic after the second
    # frame boundary after a run's end
    def held_next_frame(self, index, lane):
        launch = self.launch_of(index)
        (release_data, release_pulse), (working_data, working_pulse) = self.bytes
        first = launch
        while first > 0 and working_pulse.get(first) != "f":
            first -= 1
        end = launch + 1
        while end in working_pulse and working_pulse.get(end) != "f":
            end += 1
        before = first - 1
        while before > 0 and working_pulse.get(before) != "f":
            before -= 1
        if working_pulse.get(first) != "f" or working_pulse.get(end) != "f" or working_pulse.get(before) != "f":
            return None
        if not 32 <= end - first <= 64 or not 32 <= first - before <= 64 or any(
                release_pulse.get(cycle) != working_pulse.get(cycle) for cycle in range(before, end + 1)):
            return None

        def lane_of(data, cycle):
            value = data.get(cycle, "")
            return value[len(value) - 2 * lane - 2:len(value) - 2 * lane]

        idle = lane_of(working_data, launch)
        if any(lane_of(working_data, cycle) != idle for cycle in range(before, end)):
            return None
        if any(lane_of(release_data, cycle) != idle for cycle in range(before, first - 1)):
            return None
        if first not in self.next_frames and len(self.next_frames) >= self.frame_limit:
            return None
        self.next_frames[first] = end - first
        return first

    # Stretches where only the working RTL's axi_rdata reads 0, with axi_rvalid low in both, that end
    # within the rule's cycles with the release's axi_rdata at 0 too
    def read_data_segments(self, rule):
        allowed = set()
        index = 0
        while index < len(self.samples):
            if self.field(index, 0, "axi_rdata") == self.field(index, 1, "axi_rdata"):
                index += 1
                continue
            end = index
            while end < len(self.samples) and self.field(end, 0, "axi_rdata") != self.field(end, 1, "axi_rdata"):
                end += 1
            cycles = int(self.samples[end - 1][1][0]) - int(self.samples[index][1][0])
            settled = end < len(self.samples) and set(self.field(end, 0, "axi_rdata")) == {"0"}
            quiet = all(self.field(step, trace, "axi_rvalid") == "0" for step in range(index, end) for trace in (0, 1))
            cleared = all(set(self.field(step, 1, "axi_rdata")) == {"0"} for step in range(index, end))
            if settled and quiet and cleared and cycles <= rule["cycles"]:
                allowed |= set(range(index, end))
            index = end
        return allowed

    # Name the allowance that takes a differing port at one sample, or None
    def allowance(self, index, port):
        release, working = self.samples[index][0], self.samples[index][1]
        position = self.ports.index(port) + 3
        for rule in self.rules:
            if port not in rule["ports"]:
                continue
            kind = rule["rule"]
            if kind == "unknown_at_start":
                if (index < self.first_known[port] and unknown(release[position])
                        and set(working[position]) == {"0"}):
                    return rule
            elif kind == "held_last_slot":
                lanes = [lane for lane in range(len(release[position]) // 2)
                         if release[position][-2 * lane - 2:len(release[position]) - 2 * lane]
                         != working[position][-2 * lane - 2:len(working[position]) - 2 * lane]]
                if lanes and all(self.held_last_slot(index, lane) is not None for lane in lanes):
                    return rule
            elif kind == "held_next_frame":
                lanes = [lane for lane in range(len(release[position]) // 2)
                         if release[position][-2 * lane - 2:len(release[position]) - 2 * lane]
                         != working[position][-2 * lane - 2:len(working[position]) - 2 * lane]]
                if lanes and all(self.held_next_frame(index, lane) is not None for lane in lanes):
                    return rule
            elif kind == "read_data_cleared":
                if index in self.cleared:
                    return rule
            elif kind == "added_test":
                start = self.starts[rule["name"]]
                if start is not None and int(working[0]) >= start:
                    return rule
        return None

    def use(self, rule, index):
        self.used[rule["name"]].append(int(self.samples[index][1][0]))


def compare_run(name, reference_dir, candidate_dir, labels, rules):
    traces = []
    for folder, label in zip((reference_dir, candidate_dir), labels):
        trace = read_trace(folder / f"{name}.trace")
        if trace is None:
            fail(f"{name}: no trace of the {label} RTL")
            return False
        header, samples, end = trace
        if header is None or end is None:
            fail(f"{name}: the trace of the {label} RTL is incomplete (header {'found' if header else 'missing'}, "
                 f"end mark {'found' if end else 'missing'}, {len(samples)} samples)")
            return False
        if not samples:
            fail(f"{name}: the trace of the {label} RTL holds no samples")
            return False
        traces.append(trace)
    (reference_header, reference_samples, _), (candidate_header, candidate_samples, _) = traces
    if reference_header != candidate_header:
        fail(f"{name}: the traced ports differ: {reference_header} against {candidate_header}")
        return False
    ports = [field.split(":")[0] for field in reference_header]
    for rule in rules:
        unknown_ports = [port for port in rule["ports"] if port not in ports]
        if unknown_ports:
            fail(f"{name}: allowance {rule['name']} names ports that are not traced: {unknown_ports}")
            return False
    logs = (reference_dir / f"{name}.log", candidate_dir / f"{name}.log")
    pairs = [(first.split(), second.split()) for first, second in zip(reference_samples, candidate_samples)]
    run = Run(name, pairs, ports, logs, rules)

    for index, (first, second) in enumerate(zip(reference_samples, candidate_samples)):
        if first == second:
            continue
        first_fields, second_fields = pairs[index]
        if first_fields[:3] != second_fields[:3]:
            fail(f"{name}: sample {index + 1} is at {describe(first)} in the {labels[0]} RTL and at "
                 f"{describe(second)} in the {labels[1]} RTL")
            return False
        differing = [port for port, a, b in zip(ports, first_fields[3:], second_fields[3:]) if a != b]
        left = []
        for port in differing:
            rule = run.allowance(index, port)
            if rule is None:
                left.append(port)
            else:
                run.use(rule, index)
        if not left:
            continue
        port = left[0]
        position = ports.index(port) + 3
        fail(f"{name}: first difference at {describe(first)}, port {port} is {first_fields[position]} in the "
             f"{labels[0]} RTL and {second_fields[position]} in the {labels[1]} RTL"
             f"{'' if len(left) == 1 else ', also ' + ' '.join(left[1:])}")
        return False

    # Report each allowance used
    for rule in rules:
        cycles = run.used[rule["name"]]
        if not cycles:
            continue
        extent = f"{len(cycles)} samples at clk cycles {cycles[0]} to {cycles[-1]}"
        if rule["rule"] == "held_last_slot":
            frames = ", ".join(f"slot {slots - 1} of the frame from cycle {first}" for first, slots in sorted(run.frames.items()))
            extent += f", the last slot of {len(run.frames)} frames (for {run.frame_limit} BIST runs): {frames}"
        if rule["rule"] == "held_next_frame":
            frames = ", ".join(f"the frame of {slots} slots from cycle {first}" for first, slots in sorted(run.next_frames.items()))
            extent += f", {len(run.next_frames)} frames (for {run.frame_limit} BIST runs): {frames}"
        print(f"port-compare: allowed '{rule['name']}' in {name}: {extent}", flush=True)

    added = [rule for rule in rules if rule["rule"] == "added_test" and run.starts[rule["name"]] is not None]
    if len(reference_samples) != len(candidate_samples) or traces[0][2] != traces[1][2]:
        shorter = min(len(reference_samples), len(candidate_samples))
        if added:
            print(f"port-compare: allowed '{added[0]['name']}' in {name}: {len(reference_samples)} samples in the "
                  f"{labels[0]} RTL and {len(candidate_samples)} in the {labels[1]} RTL, compared over the first "
                  f"{shorter}", flush=True)
            return shorter
    if len(reference_samples) == len(candidate_samples) and traces[0][2] != traces[1][2]:
        fail(f"{name}: the traces end differently, '{traces[0][2]}' in the {labels[0]} RTL and '{traces[1][2]}' in the "
             f"{labels[1]} RTL")
        return False
    if len(reference_samples) != len(candidate_samples):
        shorter = min(len(reference_samples), len(candidate_samples))
        fail(f"{name}: the traces differ in length, {len(reference_samples)} samples in the {labels[0]} RTL and "
             f"{len(candidate_samples)} in the {labels[1]} RTL, equal over the first {shorter}")
        return False
    allowed = sum(len(cycles) for cycles in run.used.values())
    print(f"port-compare: {name}: {len(reference_samples)} samples equal"
          f"{f' but for {allowed} allowed' if allowed else ''}, last at {describe(reference_samples[-1])}", flush=True)
    return len(reference_samples)


# An added test must fail on the release RTL, which has the fault that it checks, and only after it starts
def release_failure(name, rules, folder, result, label):
    added = [rule for rule in rules if rule["rule"] == "added_test"]
    if not added:
        if result["bench"] != "pass":
            fail(f"{name}: the bench run failed on the {label} RTL (exit {result['status']}, "
                 f"see {folder / (name + '.log')})")
            return 1
        return 0
    rule = added[0]
    log = folder / f"{name}.log"
    if result["bench"] == "pass":
        fail(f"{name}: the added test {rule['test']} passed on the {label} RTL, which has the fault that it checks")
        return 1
    start, _ = test_start(log, rule["test"])
    error, line = first_error(log) if log.is_file() else (None, None)
    if start is None or error is None or error < start:
        fail(f"{name}: the bench run failed on the {label} RTL before the added test {rule['test']} "
             f"(exit {result['status']}, see {log})")
        return 1
    print(f"port-compare: allowed '{rule['name']}' in {name}: the bench fails in the test on the {label} RTL, "
          f"first with '{line.strip()}'", flush=True)
    return 0


def compare(args):
    reference_dir = Path(args.reference)
    candidate_dir = Path(args.candidate)
    labels = (args.reference_label, args.candidate_label)
    expected = [name for name, _ in bench_runs(args.design)]
    rules = read_allowances(args.allowed)
    faults = 0
    for side, (folder, label) in enumerate(zip((reference_dir, candidate_dir), labels)):
        path = folder / "runs.json"
        if not path.is_file():
            fail(f"no results of the bench runs of the {label} RTL ({path})")
            return 1
        found = {result["run"]: result for result in json.loads(path.read_text())}
        if sorted(found) != sorted(expected):
            fail(f"the {label} RTL ran {sorted(found)}, the design description lists {sorted(expected)}")
            faults += 1
        for name in expected:
            result = found.get(name)
            if not result:
                continue
            if side == 0:
                faults += release_failure(name, rules_of(rules, name), folder, result, label)
            elif result["bench"] != "pass":
                fail(f"{name}: the bench run failed on the {label} RTL (exit {result['status']}, "
                     f"see {folder / (name + '.log')})")
                faults += 1
    for rule in rules:
        if rule["runs"] != "*":
            for name in sorted(set(rule["runs"]) - set(expected)):
                fail(f"allowance {rule['name']} names the run {name}, which the design description does not list")
                faults += 1

    samples = 0
    for name in expected:
        equal = compare_run(name, reference_dir, candidate_dir, labels, rules_of(rules, name))
        if equal is False:
            faults += 1
        else:
            samples += equal
    if faults:
        print(f"port-compare: FAIL {faults} faults between the {labels[0]} and {labels[1]} RTL")
        return 1
    print(f"port-compare: PASS every output port equal on every clk, aclk and tck edge of the {len(expected)} bench "
          f"runs, {samples} samples, {labels[1]} RTL against {labels[0]}, but for the allowances printed above")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    tracer = commands.add_parser("tracer", help="write the tracer module")
    tracer.add_argument("--top-source", nargs="+", required=True, help="top RTL file of each copy")
    tracer.add_argument("--module", default="tsf_slice")
    tracer.add_argument("--instance", default="tsf_slice_tb.dut")
    tracer.add_argument("--timescale", required=True)
    tracer.add_argument("--out", required=True)

    run = commands.add_parser("run", help="run every bench run of the design description with the tracer")
    run.add_argument("--root", required=True, help="copy whose design.json lists its RTL")
    run.add_argument("--bench-root", required=True, help="tree of the bench, model and runs")
    run.add_argument("--models", nargs="*", default=[], help="cell models")
    run.add_argument("--tracer", required=True)
    run.add_argument("--sim", required=True, help="simulator command with {timescale} {top} {tracer} {files}")
    run.add_argument("--jobs", type=int, default=2)
    run.add_argument("--timeout", type=int, default=300)
    run.add_argument("--label", required=True)
    run.add_argument("--out", required=True)

    check = commands.add_parser("compare", help="compare the traces of two folders")
    check.add_argument("--design", required=True, help="design.json whose runs must all be there")
    check.add_argument("--reference", required=True)
    check.add_argument("--candidate", required=True)
    check.add_argument("--reference-label", default="reference")
    check.add_argument("--candidate-label", default="candidate")
    check.add_argument("--allowed", help="allowances file, whose port rules name the differences allowed")

    args = parser.parse_args()
    return {"tracer": write_tracer, "run": run_bench, "compare": compare}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
