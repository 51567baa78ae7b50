#!/usr/bin/env python3
"""Flat timing, clock insertion and skew across both levels, one sta session per mode and corner."""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SESSION = HERE / "flat_session.tcl"
CORNERS = ("ss", "ff")


def fail(tag, message):
    print(f"{tag} FAIL: {message}")
    sys.exit(1)


def run_session(args, mode, corner, tasks):
    out = Path(args.out) / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    log = out / "session.log"
    env = dict(os.environ,
               FLAT_CORNER=corner, FLAT_TASKS=" ".join(tasks), FLAT_OUT=str(out),
               FLAT_SDC=str(Path(args.sdc[mode]).resolve()),
               PORT_NETLIST=str(Path(args.port_netlist).resolve()), TOP_NETLIST=str(Path(args.top_netlist).resolve()),
               PORT_SPEF=str(Path(args.port_spef).resolve()), TOP_SPEF=str(Path(args.top_spef).resolve()))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout_min * 60).returncode
    except subprocess.TimeoutExpired:
        return {"error": f"{mode}/{corner} timed out after {args.timeout_min} min (log {log})"}

    results = {"paths": [], "missing": [], "limits": [], "generated": set(), "out": out}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("RESULT "):
            _, key, value = line.split(maxsplit=2)
            results[key] = value
        elif line.startswith("PATH "):
            results["paths"].append(line.split(maxsplit=4)[1:])
        elif line.startswith("UNANNOTATED "):
            results["missing"].append(line.split(maxsplit=1)[1])
        elif line.startswith("GENERATED "):
            results["generated"].add(line.split()[1])
        elif line.startswith("LIMIT "):
            results["limits"].append(line.split()[1:])
    if status != 0 or results.get("complete") != "1":
        errors = [line for line in log.read_text(errors="replace").splitlines()
                  if line.startswith(("Error", "FLAT ERROR", "[ERROR"))]
        detail = errors[-1] if errors else f"exit status {status}, no complete result"
        results["error"] = f"{mode}/{corner} did not finish: {detail} (log {log})"
    return results


def run_sessions(args, jobs, tasks):
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {job: pool.submit(run_session, args, *job, tasks) for job in jobs}
        return {job: future.result() for job, future in futures.items()}


def annotation_problems(job, results):
    count = int(results.get("unannotated", "-1"))
    if count < 0:
        return [f"{job[0]}/{job[1]}: no parasitic annotation count"]
    if count:
        names = ", ".join(results["missing"][:5])
        return [f"{job[0]}/{job[1]}: {count} loaded drivers without parasitics ({names})"]
    return []


def check_timing(args):
    jobs = [(mode, corner) for mode in ("func", "shift") for corner in CORNERS
            if not args.sessions or f"{mode}/{corner}" in args.sessions]
    sessions = run_sessions(args, jobs, ["timing"])
    problems = []
    rows = []
    for job, results in sessions.items():
        if "error" in results:
            problems.append(results["error"])
            continue
        problems += annotation_problems(job, results)
        row = list(job)
        for check in ("setup", "hold"):
            try:
                wns = float(results[f"{check}_wns_ps"])
                tns = float(results[f"{check}_tns_ps"])
                count = int(results[f"{check}_violations"])
            except (KeyError, ValueError):
                problems.append(f"{job[0]}/{job[1]}: no {check} result")
                row += ["-", "-", "-"]
                continue
            row += [f"{wns:.1f}", f"{tns:.1f}", str(count)]
            if wns < 0 or count:
                worst = sorted((path for path in results["paths"] if path[0] == check), key=lambda path: float(path[1]))[:3]
                lines = "; ".join(f"{slack} ps {start} -> {end}" for _, slack, start, end in worst)
                problems.append(f"{job[0]}/{job[1]} {check}: WNS {wns:.1f} ps, TNS {tns:.1f} ps, "
                                f"{count} endpoints ({lines})")
        row.append(results.get("instances", "-"))
        rows.append(row)

    header = ["mode", "corner", "setup WNS", "setup TNS", "viol", "hold WNS", "hold TNS", "viol", "instances"]
    table = format_table(header, rows)
    (Path(args.out) / "summary.txt").write_text(table + "\n" + "\n".join(problems) + "\n")
    print(table)
    print(f"worst paths: {args.out}/MODE_CORNER/setup_paths.rpt and hold_paths.rpt")
    print("Both corners read the same SPEF of each level, because the kit's extraction rules have one corner.")
    if problems:
        for problem in problems:
            print(f"FLAT FAIL: {problem}")
        sys.exit(1)
    names = ", ".join(f"{mode}/{corner}" for mode, corner in jobs)
    print(f"FLAT PASS: setup and hold met flat in {names}, every loaded net annotated")


def sdc_limits_clock_slew(path, seen=None):
    """Whether the SDC text, or a file it sources by a literal path, sets set_max_transition -clock_path."""
    seen = seen if seen is not None else set()
    path = Path(path)
    if path in seen or not path.exists():
        return False
    seen.add(path)
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0]
        if re.search(r"\bset_max_transition\b.*-clock_path", line):
            return True
        source = re.match(r"\s*source\s+(\S+)", line)
        if source and sdc_limits_clock_slew(source.group(1), seen):
            return True
    return False


def check_clock(args):
    limits = {}
    for item in args.insertion:
        clock, value = item.split("=")
        limits[clock] = float(value)

    main_job = ("func", "ss")
    sessions = run_sessions(args, [main_job], ["clock", "slew"])
    results = sessions[main_job]
    if "error" in results:
        fail("CLOCK", results["error"])
    problems = annotation_problems(main_job, results)

    # insertion and skew
    # Late arrivals at SS, with the 5% late derate, as the clock budget in
    # the plan counts them. The SRAM clock pins hang on a branch planned to
    # arrive about 60 ps early, so they are held to the insertion limit but
    # left out of the skew.
    sinks = {}
    with open(results["out"] / "register_clocks.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            sinks.setdefault(row["pin"], []).append(row)
    if not sinks:
        fail("CLOCK", "no register clock pin was found")
    groups = {}
    for pin, rows in sinks.items():
        # A register behind the control-clock gate also sees the core clock
        # through it, so the clock generated nearest to it owns it.
        clocks = {row["clock"]: row for row in rows}
        row = clocks[sorted(clocks, key=lambda name: (name not in results["generated"], name))[0]]
        groups.setdefault((row["clock"], row["level"], row["kind"]), []).append(float(row["late_ps"]))

    rows = []
    domains = {}
    for (clock, level, kind), values in sorted(groups.items(), key=lambda item: (item[0][0], level_order(item[0][1]), item[0][2])):
        rows.append([clock, level, kind, str(len(values)), f"{min(values):.1f}", f"{max(values):.1f}",
                     f"{max(values) - min(values):.1f}"])
        domain = domains.setdefault(clock, {"register": [], "sram": []})
        domain[kind] += values
    table = format_table(["clock", "level", "sinks", "count", "min ps", "max ps", "spread ps"], rows)

    verdicts = []

    # terms of the skew
    # The partitions' mean arrivals differ by the trunk's spread, since every
    # copy has the same tree behind its pin.
    for clock in sorted(domains):
        levels = {level: values for (name, level, kind), values in groups.items()
                  if name == clock and kind == "register"}
        ports = {level: values for level, values in levels.items() if level != "top"}
        if not ports:
            continue
        means = {level: sum(values) / len(values) for level, values in ports.items()}
        own = {level: max(values) - min(values) for level, values in ports.items()}
        port_all = [value for values in ports.values() for value in values]
        line = (f"{clock} skew terms: trunk spread {max(means.values()) - min(means.values()):.1f} ps "
                f"(partition register means {min(means.values()):.1f} to {max(means.values()):.1f} ps), "
                f"partition spread {max(own.values()):.1f} ps (worst copy)")
        if "top" in levels:
            top = levels["top"]
            line += (f", top registers {min(top):.1f} to {max(top):.1f} ps against the partitions' "
                     f"{min(port_all):.1f} to {max(port_all):.1f} ps (offset {min(top) - min(port_all):+.1f} "
                     f"and {max(top) - max(port_all):+.1f} ps)")
        verdicts.append(line)

    for clock in sorted(set(limits) - set(domains)):
        problems.append(f"{clock} reaches no register")
    for clock, domain in sorted(domains.items()):
        if clock not in limits:
            problems.append(f"{clock} has no insertion limit")
            continue
        everything = domain["register"] + domain["sram"]
        insertion = max(everything)
        skew = max(domain["register"]) - min(domain["register"]) if domain["register"] else 0.0
        verdicts.append(f"{clock}: insertion {insertion:.1f} ps (limit {limits[clock]:.0f}), "
                        f"register skew {skew:.1f} ps (limit {args.skew_ps:.0f}), "
                        f"{len(domain['register'])} registers and {len(domain['sram'])} SRAM clock pins")
        if insertion > limits[clock]:
            problems.append(f"{clock} insertion {insertion:.1f} ps is over {limits[clock]:.0f} ps")
        if skew > args.skew_ps:
            problems.append(f"{clock} skew {skew:.1f} ps is over {args.skew_ps:.0f} ps")

    # clock-tree slew
    limited = {mode: sdc_limits_clock_slew(args.sdc[mode]) for mode in ("func", "shift")}
    if int(results.get("clock_slew_limits", "0")):
        limited["func"] = True
    slew_lines = []
    if not any(limited.values()):
        slew_lines.append("clock-tree slew: neither the func nor the shift SDC sets set_max_transition "
                          "-clock_path, so no clock-path slew limit applies and none is judged here")
    else:
        jobs = [(mode, corner) for mode in ("func", "shift") for corner in CORNERS if limited[mode]]
        slew_sessions = run_sessions(args, [job for job in jobs if job != main_job], ["slew"])
        if main_job in jobs:
            slew_sessions[main_job] = results
        for job, res in sorted(slew_sessions.items()):
            if "error" in res:
                problems.append(res["error"])
                continue
            if not int(res.get("clock_slew_limits", "0")):
                problems.append(f"{job[0]}/{job[1]}: the SDC text sets a clock-path slew limit that the session "
                                f"did not see")
                continue
            over = int(res.get("clock_slew_over", "-1"))
            slew_lines.append(f"clock-tree slew {job[0]}/{job[1]}: {res.get('clock_tree_pins')} pins, worst "
                              f"{res.get('clock_slew_worst_ps')} ps against {', '.join(' '.join(limit) for limit in res['limits'])}, "
                              f"{over} over (list in {res['out']}/clock_slew.tsv)")
            if over != 0:
                problems.append(f"{job[0]}/{job[1]}: {over} clock-tree pins over their slew limit")

    report = "\n".join([table, ""] + verdicts + slew_lines + problems)
    (Path(args.out) / "clock_summary.txt").write_text(report + "\n")
    print(table)
    print()
    for line in verdicts + slew_lines:
        print(line)
    if problems:
        for problem in problems:
            print(f"CLOCK FAIL: {problem}")
        sys.exit(1)
    print("CLOCK PASS: insertion and skew within their limits in every domain")


def level_order(level):
    return (0, 0) if level == "top" else (1, int(level[len("u_port"):]))


def format_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "clock"])
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout-min", type=int, default=60)
    parser.add_argument("--insertion", action="append", default=[],
                        help="CLOCK=PS, the insertion limit of a clock")
    parser.add_argument("--skew-ps", type=float, default=100.0)
    parser.add_argument("--sessions", nargs="*", help="MODE/CORNER pairs to time, all four by default")
    args = parser.parse_args()
    args.sdc = {"func": args.func_sdc, "shift": args.shift_sdc}

    tag = "FLAT" if args.check == "timing" else "CLOCK"
    for name in ("port_netlist", "top_netlist", "port_spef", "top_spef", "func_sdc", "shift_sdc"):
        path = getattr(args, name)
        if not Path(path).is_file():
            fail(tag, f"{name.replace('_', ' ')} {path} is missing")
    Path(args.out).mkdir(parents=True, exist_ok=True)
    if args.check == "timing":
        check_timing(args)
    else:
        check_clock(args)


if __name__ == "__main__":
    main()
