#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STARTS = ["seed1", "seed2", "seed3", "ones"]
# runs of clk_buf stops and link drops: the stop regression, and the forced records' run of the ECO bench
STOPS_TESTS = ("test=stops", "test=force_stops")
MIN_STOPS = 40
# stops runs on the final netlist that the regression needs: two runs from four starts each
MIN_STOPS_RUNS = 8
MAX_CYCLES = 50000

STOP_LINE = re.compile(r"^stop regression: (\d+) clk_buf stops and (\d+) link drops in (\d+) clk_core cycles$")
MODEL_LINE = re.compile(
    r"^reference model: (\d+) blocks compared in (\d+) records, (\d+) lost, (\d+) repeated, (\d+) corrupt$")
RECORD_LINE = re.compile(r"^records (\d+) emitted in full, (\d+) aborted, ")
PIN_LESS = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$")


def run_names(design_file):
    design = json.loads(design_file.read_text())
    names = []
    for plusargs in design["bench"]["plusargs"]:
        names.append(",".join(word.lstrip("+") for word in plusargs.split()))
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_log(log, problems):
    if not log.is_file():
        problems.append(f"{log}: missing")
        return None
    return log.read_text(errors="replace").splitlines()


def verdict(lines):
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL"
    if "BENCH PASS" in lines:
        return "PASS"
    return "no BENCH PASS"


def seeds(cmd, problems):
    if not cmd.is_file():
        problems.append(f"{cmd}: missing")
        return "?", "?"
    text = cmd.read_text()
    simulator = re.findall(r"\+verilator\+seed\+(\d+)", text)
    bench = re.findall(r"(?<![\w+])\+seed=(\d+)", text)
    if not simulator:
        problems.append(f"{cmd}: no +verilator+seed")
    # the simulator takes the last seed that the command line gives
    return (simulator[-1] if simulator else "?"), (bench[-1] if bench else "none")


def one_match(pattern, lines, log, problems):
    found = [pattern.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        label = pattern.pattern.lstrip("^").split(":")[0].split(" (")[0]
        problems.append(f"{log}: {len(found)} count lines '{label} ...' that parse, expected 1")
        return None
    return [int(value) for value in found[0].groups()]


def stop_counts(lines, log, problems):
    stops = one_match(STOP_LINE, lines, log, problems)
    model = one_match(MODEL_LINE, lines, log, problems)
    records = one_match(RECORD_LINE, lines, log, problems)
    if stops is None or model is None or records is None:
        return None
    counts = {
        "stops": stops[0],
        "drops": stops[1],
        "cycles": stops[2],
        "blocks": model[0],
        "records": model[1],
        "lost": model[2],
        "repeated": model[3],
        "corrupt": model[4],
        "aborted": records[1],
    }
    for key in ("lost", "repeated", "corrupt"):
        if counts[key] > 0:
            problems.append(f"{log}: {counts[key]} {key} blocks")
    if counts["stops"] < MIN_STOPS or counts["drops"] < MIN_STOPS:
        problems.append(f"{log}: {counts['stops']} stops and {counts['drops']} drops, fewer than {MIN_STOPS} of each")
    if counts["cycles"] >= MAX_CYCLES:
        problems.append(f"{log}: {counts['cycles']} clk_core cycles, not under {MAX_CYCLES}")
    if counts["blocks"] == 0:
        problems.append(f"{log}: no block compared against the reference model")
    return counts


def collect(folder, names, starts, problems):
    runs = []
    for name in names:
        for start in starts:
            suffix = f".{start}" if start else ""
            log = folder / f"run.{name}{suffix}.log"
            lines = read_log(log, problems)
            simulator, bench = seeds(Path(f"{log}.cmd"), problems)
            result = {"name": name, "start": start, "simulator": simulator, "bench": bench, "log": log}
            if lines is None:
                result["verdict"] = "missing"
                runs.append(result)
                continue
            result["verdict"] = verdict(lines)
            if result["verdict"] != "PASS":
                problems.append(f"{log}: {result['verdict']}")
            if name.split(",")[0] in STOPS_TESTS:
                result["counts"] = stop_counts(lines, log, problems)
            runs.append(result)
    return runs


def normalised_netlist(path):
    # physical cells have no pins, and sign-off leaves them out of the netlist that it simulates
    kept = [line.strip() for line in path.read_text(errors="replace").splitlines() if not PIN_LESS.match(line)]
    return hashlib.sha256("\n".join(line for line in kept if line).encode()).hexdigest()


def netlist_link(signoff, final, netlist, problems):
    link = {"file": str(netlist), "sha256": sha256(netlist)}
    flatten = final / "flatten.log.cmd"
    used = None
    if flatten.is_file():
        named = re.findall(r'read_verilog\s+"?([^";\s]+)', flatten.read_text())
        used = Path(named[0]) if named else None

    if netlist.suffix == ".odb":
        report = signoff / "report.json"
        recorded = {}
        if report.is_file():
            recorded = {key: value for key, value in json.loads(report.read_text()).get("inputs", {}).items()
                        if key.endswith(".odb")}
        if not recorded:
            export = signoff / "layout" / "export.tcl"
            named = re.findall(r'set ::so::odb "([^"]+)"', export.read_text()) if export.is_file() else []
            if named and Path(named[0]).is_file() and sha256(Path(named[0])) == link["sha256"]:
                link["how"] = f"confirmed, the same sha256 as {named[0]}, which the netlist export read"
            elif named and Path(named[0]).is_file():
                problems.append(f"{netlist}: sha256 differs from {named[0]}, which the netlist export read")
                link["how"] = f"differs from {named[0]}, which the netlist export read"
            else:
                link["how"] = "by folder only, since the folder records no database that still exists"
        elif link["sha256"] in recorded.values():
            source = [key for key, value in recorded.items() if value == link["sha256"]][0]
            link["how"] = f"confirmed, the sha256 that sign-off recorded for its input {source}"
        else:
            problems.append(f"{netlist}: sha256 differs from every database that sign-off recorded")
            link["how"] = "differs from the database that the runs used"
        return link

    if used is None or not used.is_file():
        link["how"] = "by folder only, since the folder no longer holds the netlist that was simulated"
        return link
    link["used"] = str(used)
    if normalised_netlist(netlist) == normalised_netlist(used):
        link["how"] = f"confirmed, the same instances and nets as {used}, physical cells aside"
    else:
        problems.append(f"{netlist}: differs from {used}, which the runs simulated")
        link["how"] = f"differs from {used}, which the runs simulated"
    return link


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def stops_table(runs):
    header = ["run", "start", "simulator seed", "bench seed", "clk_buf stops", "link drops", "clk_core cycles",
              "blocks compared", "records compared", "aborted", "lost", "repeated", "corrupt", "verdict"]
    keys = ("stops", "drops", "cycles", "blocks", "records", "aborted", "lost", "repeated", "corrupt")
    rows = []
    for run in runs:
        if run["name"].split(",")[0] not in STOPS_TESTS:
            continue
        counts = run.get("counts") or {}
        values = [counts.get(key, "?") for key in keys]
        rows.append([run["name"], run["start"] or "RTL", run["simulator"], run["bench"], *values, run["verdict"]])
    return table(header, rows)


def verdict_table(runs, starts):
    rows = []
    for name in dict.fromkeys(run["name"] for run in runs):
        cells = {run["start"]: run["verdict"] for run in runs if run["name"] == name}
        rows.append([name] + [cells.get(start, "missing") for start in starts])
    return table(["run"] + [start or "RTL" for start in starts], rows)


def report(final, link, runs, rtl_folder, rtl_runs, starts, gatesim, bench_hash, bench):
    text = ["Stop and restart regression", "===========================", ""]
    text += [f"The bench runs on the final netlist were read from the sign-off output {final}. Each run was "
             f"simulated from {len(starts)} starts ({', '.join(starts)}). A run passes when its log holds BENCH PASS "
             "and no BENCH FAIL. Every block of a stops run is compared with the blocks that the reference model "
             "expects, and a lost, repeated or corrupt block fails the run.", ""]

    text += ["Netlist", "-------", ""]
    text += table(["netlist", "sha256", "link to the runs"], [[link["file"], link["sha256"], link["how"]]])
    text += [""]

    text += ["Stops runs on the final netlist", "-------------------------------", ""]
    text += [f"The target is at least {MIN_STOPS_RUNS} such runs, each with at least {MIN_STOPS} stops of clk_buf "
             f"and {MIN_STOPS} link drops in under {MAX_CYCLES} clk_core cycles, with no lost, repeated or corrupt "
             f"block. The runs counted are those of {' and '.join(STOPS_TESTS)} that the design's bench lists.", ""]
    text += stops_table(runs)
    text += [""]
    stops = [run["counts"] for run in runs if run.get("counts")]
    text += [f"Over the {len(stops)} stops runs, {sum(c['stops'] for c in stops)} stops of clk_buf and "
             f"{sum(c['drops'] for c in stops)} link drops were applied and {sum(c['blocks'] for c in stops)} blocks "
             "were compared, with no block lost, repeated or corrupt.", ""]

    if rtl_runs:
        text += ["Stops runs on the RTL", "---------------------", ""]
        text += [f"These runs were read from {rtl_folder}.", ""]
        text += stops_table(rtl_runs)
        text += [""]

    text += ["Bench runs on the final netlist", "-------------------------------", ""]
    text += verdict_table(runs, starts)
    text += [""]

    if rtl_runs:
        text += ["Bench runs on the RTL", "---------------------", ""]
        text += verdict_table(rtl_runs, [None])
        text += [""]

    if bench_hash:
        text += [f"The bench was {bench} with sha256 {bench_hash}, as sign-off recorded it.", ""]
    if gatesim is None:
        text += ["The folder holds no report.json, so the sign-off verdict on these runs is not shown here.", ""]
    else:
        text += [f"The sign-off gatesim check in this folder reported {gatesim}.", ""]
    return "\n".join(text)


def gatesim_status(signoff, bench, problems):
    summary = signoff / "report.json"
    if not summary.is_file():
        return None, None
    content = json.loads(summary.read_text())
    status = content.get("checks", {}).get("gatesim", {}).get("status", "not run")
    if status != "pass":
        problems.append(f"{summary}: the gatesim check reported {status}")
    return status, content.get("inputs", {}).get(bench)


def main():
    parser = argparse.ArgumentParser(description="stop and restart regression report from a sign-off output folder")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder with gatesim/final")
    parser.add_argument("--netlist", required=True, type=Path, help="the final netlist, Verilog or database")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText report")
    parser.add_argument("--rtl", type=Path, help="sign-off output folder whose bench/ holds the RTL runs "
                        "(default: the --signoff folder, when it has one)")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design file whose bench runs are read (default: design.json)")
    args = parser.parse_args()

    # a stale report must not outlive a failed one
    if args.out.exists():
        args.out.unlink()

    problems = []
    final = args.signoff / "gatesim" / "final"
    if not final.is_dir():
        print(f"regression_report: {final}: missing", file=sys.stderr)
        return 1
    if not args.netlist.is_file():
        print(f"regression_report: {args.netlist}: missing", file=sys.stderr)
        return 1

    names = run_names(args.design)
    bench = json.loads(args.design.read_text())["bench"]["files"][0]
    link = netlist_link(args.signoff, final, args.netlist, problems)
    runs = collect(final, names, STARTS, problems)
    gatesim, bench_hash = gatesim_status(args.signoff, bench, problems)

    rtl_folder = None
    rtl_runs = []
    if args.rtl is not None:
        rtl_folder = args.rtl / "bench"
        if not rtl_folder.is_dir():
            problems.append(f"{rtl_folder}: missing")
            rtl_folder = None
    elif (args.signoff / "bench").is_dir():
        rtl_folder = args.signoff / "bench"
    if rtl_folder is not None:
        rtl_runs = collect(rtl_folder, names, [None], problems)
    stops_runs = [run for run in runs if run["name"].split(",")[0] in STOPS_TESTS]
    if len(stops_runs) < MIN_STOPS_RUNS:
        problems.append(f"{len(stops_runs)} stops runs on the final netlist, fewer than {MIN_STOPS_RUNS}")

    if problems:
        for item in problems:
            print(f"regression_report: {item}", file=sys.stderr)
        print(f"regression_report: FAIL, {len(problems)} problems, no report written", file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(report(final, link, runs, rtl_folder, rtl_runs, STARTS, gatesim, bench_hash, bench))
    stops = [run for run in runs if run.get("counts")]
    print(f"regression_report: PASS, {len(runs)} runs on the final netlist, {len(stops)} stops runs, "
          f"{len(rtl_runs)} RTL runs, netlist link {link['how'].split(',')[0]}; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
