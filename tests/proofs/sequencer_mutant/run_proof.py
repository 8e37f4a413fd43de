#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_proof.py  Sequencer against a mutant copy in the prover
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

SOURCES = ["rtl/top/prx_top_pkg.sv", "rtl/common/prx_clock_gate.sv", "rtl/top/prx_sequencer.sv"]
PROOF_FILES = [HERE / "sequencer_mutant.sby", HERE / "sequencer_miter.sv",
               HERE.parent / "line_sync_mutant" / "proof_cells.v"]
TASK = "outputs"
TOOLS = ["sby", "yosys", "yosys-smtbmc", "yices-smt2"]

MODULE_LINE = "module prx_sequencer\n"
MUTANT_LINE = "module prx_sequencer_mutant\n"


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
        raise Refused(f"{source}: the module line of prx_sequencer is not found once")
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
    for path in PROOF_FILES:
        if not path.is_file():
            raise Refused(f"proof file not found: {path}")
        shutil.copy(path, inputs / path.name)
    (inputs / "prx_sequencer_mutant.sv").write_text(make_mutant(inputs / "prx_sequencer.sv", replacements))

    # A depth given here replaces the job's in the staged copy only
    if depth:
        job = inputs / "sequencer_mutant.sby"
        text, count = re.subn(r"^depth\s+\d+$", f"depth {depth}", job.read_text(), flags=re.M)
        if count != 1:
            raise Refused(f"{job.name}: {count} depth lines, expected 1")
        job.write_text(text)


# =============================================================================
# Prover
# =============================================================================
def run_task(inputs, out, timeout):
    work = out / TASK
    log = out / f"{TASK}.log"
    command = ["sby", "-f", "-d", str(work.resolve()), "sequencer_mutant.sby", TASK]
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
            return {"status": "TIMEOUT", "seconds": time.monotonic() - start, "log": log, "proved": False}
    text = log.read_text()
    done = re.search(r"DONE \((\w+), rc=\d+\)", text)
    result = {"status": done.group(1) if done else "ERROR", "seconds": time.monotonic() - start,
              "log": log, "proved": "successful proof by k-induction" in text}
    induction = re.findall(r"induction: ##\s+\S+\s+Trying induction in step (\d+)", text)
    if result["proved"] and induction:
        result["induction_steps"] = int(induction[0]) - int(induction[-1]) + 1
    failed = re.findall(r"failed assertion (\S+) at \S+ step (\d+)", text)
    if failed:
        result["assertions"] = sorted({name.split(".")[-1] for name, _ in failed})
        result["fail_step"] = int(failed[0][1])
    trace = work / "engine_0" / "trace.vcd"
    if trace.is_file():
        result["trace"] = trace
    return result


def judge(result, expect, assertion):
    words = f"{TASK}: {result['status']} in {result['seconds']:.0f} s"
    if "induction_steps" in result:
        words += f", induction over {result['induction_steps']} steps"
    if "assertions" in result:
        words += f", {' '.join(result['assertions'])} failed at step {result['fail_step']}"
    if expect == "pass":
        ok = result["status"] == "PASS" and result["proved"]
    else:
        ok = (result["status"] == "FAIL" and "trace" in result
              and (assertion is None or assertion in result.get("assertions", [])))
    print(("" if ok else "FAIL ") + words + f" (log {result['log']})")
    if "trace" in result:
        print(f"  counterexample {result['trace']}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="substitution that makes the mutant, found exactly once")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--assertion", help="name of the assertion a failure must be at")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for the prover")
    parser.add_argument("--depth", type=int, help="prover depth in steps")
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
    print(f"mutant: {changes} substitution{'s' if changes != 1 else ''} in prx_sequencer.sv, inputs in {inputs}")
    result = run_task(inputs, args.out, args.timeout)
    return 0 if judge(result, args.expect, args.assertion) else 1


if __name__ == "__main__":
    sys.exit(main())
