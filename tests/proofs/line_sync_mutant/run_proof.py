#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_proof.py  Line unit against a mutant copy, one prover task each
# -----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent

SOURCES = ["rtl/top/prx_top_pkg.sv", "rtl/common/prx_sync.sv", "rtl/common/prx_clock_gate.sv",
           "rtl/top/prx_line_sync.sv"]
PROOF_FILES = ["line_sync_mutant.sby", "line_sync_miter.sv", "proof_cells.v"]
TASKS = ["idle", "idle_free", "status"]
TOOLS = ["sby", "yosys", "yosys-smtbmc", "yices-smt2"]

MODULE_LINE = "module prx_line_sync\n"
MUTANT_LINE = "module prx_line_sync_mutant\n"

# Signals printed for each cycle of a counterexample, as the VCD names them
TRACE_SIGNALS = [
    ("config_load", "config_load"),
    ("running", "running"),
    ("edge", "released.line_edge"),
    ("lines", "released.lines"),
    ("segment_start", "segment_start"),
    ("convert", "convert"),
    ("locked", "released.line_locked"),
    ("valid", "released.period_valid"),
    ("L", "released.line_period"),
    ("mode", "released.mode"),
    ("step", "released.step"),
    ("delay_sum", "released.delay_sum"),
]
TAP_SIGNALS = ("released.tap_delay", "mutant.tap_delay")


class Refused(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================
def check_tools():
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        raise Refused(f"prover tools not found: {' '.join(missing)}")
    probe = subprocess.run(["yosys", "-q", "-m", "slang", "-p", "help read_slang"],
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if probe.returncode != 0:
        raise Refused("the slang front end of yosys does not load")


def make_mutant(source, replacements):
    text = source.read_text()
    if text.count(MODULE_LINE) != 1:
        raise Refused(f"{source}: the module line of prx_line_sync is not found once")
    text = text.replace(MODULE_LINE, MUTANT_LINE)
    for old, new in replacements:
        found = text.count(old)
        if found != 1:
            raise Refused(f"mutant: '{old.strip()}' found {found} times in {source.name}, expected once")
        text = text.replace(old, new)
    return text


def stage(inputs, rtl_root, replacements, depth):
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for name in SOURCES:
        path = rtl_root / name
        if not path.is_file():
            raise Refused(f"source not found: {path}")
        shutil.copy(path, inputs / path.name)
    for name in PROOF_FILES:
        shutil.copy(HERE / name, inputs / name)
    (inputs / "prx_line_sync_mutant.sv").write_text(
        make_mutant(inputs / "prx_line_sync.sv", replacements))

    # A depth given here replaces that of every task in the staged job only
    if depth:
        job = inputs / "line_sync_mutant.sby"
        text, count = re.subn(r"^(\w+:\s+depth\s+)\d+$", rf"\g<1>{depth}", job.read_text(), flags=re.M)
        if count != len(TASKS):
            raise Refused(f"{job.name}: {count} depth lines, expected {len(TASKS)}")
        job.write_text(text)


# =============================================================================
# Trace
# =============================================================================
def read_vcd(path):
    codes = {}
    scope = []
    rows = {}
    values = {}
    now = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "$scope":
            scope.append(words[2])
        elif head == "$upscope":
            scope.pop()
        elif head == "$var":
            codes.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif head.startswith("#"):
            if now is not None:
                rows[now] = dict(values)
            now = int(head[1:])
        elif head.startswith("b"):
            for name in codes.get(words[1], []):
                values[name] = int(head[1:].replace("x", "0").replace("z", "0"), 2)
        elif head[0] in "01xz" and len(head) > 1:
            for name in codes.get(head[1:], []):
                values[name] = 1 if head[0] == "1" else 0
    if now is not None:
        rows[now] = dict(values)
    return [rows[key] for key in sorted(rows)]


def tap(value, t):
    return (value >> (8 * (t - 1))) & 0xFF


def print_trace(path, cycles):
    rows = read_vcd(path)
    edges = [row for index, row in enumerate(rows)
             if row.get("clk") == 1 and index > 0 and rows[index - 1].get("clk") == 0]
    if not edges:
        print(f"  no clock edge in {path}")
        return
    shown = edges[-cycles:]
    first_cycle = len(edges) - len(shown) + 1
    widths = [max(5, len(label)) for label, _ in TRACE_SIGNALS]
    head = ["cycle"] + [label.rjust(width) for (label, _), width in zip(TRACE_SIGNALS, widths)]
    print("  " + "  ".join(head + ["taps that differ (released/mutant)"]))
    for offset, row in enumerate(shown):
        cells = [str(first_cycle + offset).rjust(5)]
        for (label, name), width in zip(TRACE_SIGNALS, widths):
            cells.append(str(row.get(name, "?")).rjust(width))
        released = row.get(TAP_SIGNALS[0], 0)
        mutant = row.get(TAP_SIGNALS[1], 0)
        taps = [f"{t}:{tap(released, t)}/{tap(mutant, t)}" for t in range(1, 16)
                if tap(released, t) != tap(mutant, t)]
        cells.append(" ".join(taps) if taps else "none")
        print("  " + "  ".join(cells))


# =============================================================================
# Prover
# =============================================================================
def run_task(inputs, out, task, timeout):
    work = out / task
    log = out / f"{task}.log"
    command = ["sby", "-f", "-d", str(work.resolve()), "line_sync_mutant.sby", task]
    start = time.monotonic()
    with log.open("w") as handle:
        process = subprocess.Popen(command, cwd=inputs, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return {"status": "TIMEOUT", "seconds": time.monotonic() - start, "log": log}
    seconds = time.monotonic() - start
    text = log.read_text()
    done = re.search(r"DONE \((\w+), rc=\d+\)", text)
    result = {"status": done.group(1) if done else "ERROR", "seconds": seconds, "log": log}
    induction = re.findall(r"induction: ##\s+\S+\s+Trying induction in step (\d+)", text)
    if "Temporal induction successful" in text and induction:
        result["induction_steps"] = int(induction[0]) - int(induction[-1]) + 1
    depth = re.findall(r"basecase: ##\s+\S+\s+Checking assertions in step (\d+)", text)
    if depth:
        result["base_steps"] = int(depth[-1]) + 1
    failed = re.findall(r"failed assertion (\S+) at \S+ step (\d+)", text)
    if failed:
        result["assertions"] = sorted({name.split(".")[-1] for name, _ in failed})
        result["fail_step"] = int(failed[0][1])
    trace = work / "engine_0" / "trace.vcd"
    if trace.is_file():
        result["trace"] = trace
    result["proved"] = "successful proof by k-induction" in text
    return result


def judge(task, result, expect, assertion):
    status = result["status"]
    words = f"{task}: {status} in {result['seconds']:.0f} s"
    if "induction_steps" in result:
        words += f", induction over {result['induction_steps']} steps"
    if "base_steps" in result:
        words += f", base case {result['base_steps']} steps"
    if "assertions" in result:
        words += f", {' '.join(result['assertions'])} failed at step {result['fail_step']}"
    if expect == "pass":
        ok = status == "PASS" and result["proved"]
    else:
        ok = status == "FAIL" and "trace" in result and (assertion is None or assertion in result.get("assertions", []))
    print(("" if ok else "FAIL ") + words + f" (log {result['log']})")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--task", action="append", choices=TASKS, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="substitution that makes the mutant, found exactly once")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--assertion", help="name of the assertion a failure must be at")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each task")
    parser.add_argument("--depth", type=int, help="prover depth in steps, for every task")
    parser.add_argument("--trace-cycles", type=int, default=20)
    parser.add_argument("--rtl-root", type=pathlib.Path, default=ROOT)
    args = parser.parse_args()

    try:
        check_tools()
        args.out.mkdir(parents=True, exist_ok=True)
        inputs = args.out / "inputs"
        stage(inputs, args.rtl_root, args.replace, args.depth)
    except Refused as error:
        print(f"FAIL run_proof.py: {error}")
        return 2

    changes = len(args.replace)
    print(f"mutant: {changes} substitution{'s' if changes != 1 else ''} in prx_line_sync.sv, "
          f"inputs in {inputs}")
    failed = 0
    for task in args.task:
        result = run_task(inputs, args.out, task, args.timeout)
        if not judge(task, result, args.expect, args.assertion):
            failed += 1
        if "trace" in result:
            print(f"  counterexample {result['trace']}, last cycles:")
            print_trace(result["trace"], args.trace_cycles)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
