#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_selftest.py  Verdict of one run of the reference model's self-test
# -----------------------------------------------------------------------------
"""Read the log and exit status of one run of model/prx_model_test.sv.

The self-test prints one line for each failed check, 'CHECK FAIL', the
check's name and its values separated by tabs, and ends with 'MODEL PASS'
or with 'MODEL FAIL' and the number of failed checks. With --expect-pass
the run must end in MODEL PASS with exit status 0 and no failed check.
With --expect-fails FILE it must end in MODEL FAIL with a non-zero status,
and the names of the failed checks must be exactly those of FILE, one a
line, with # comments. A log without a verdict line, a count that does not
match the failed checks, or a line of the self-test's own form that does
not parse is a failure in both cases.
"""

import argparse
import sys


def read_expected(path):
    names = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    if not names:
        raise SystemExit(f"model_selftest: {path} names no check")
    return names


def parse(path):
    failed = []
    verdicts = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("CHECK FAIL"):
                fields = line.split("\t")
                if fields[0] != "CHECK FAIL" or len(fields) != 3 or not fields[1]:
                    raise SystemExit(f"model_selftest: {path}:{number}: unparsed line: {line}")
                failed.append(fields[1])
            elif line.startswith("MODEL "):
                fields = line.split("\t")
                if fields == ["MODEL PASS"]:
                    verdicts.append(("pass", 0))
                elif len(fields) == 2 and fields[0] == "MODEL FAIL" and fields[1].isdigit():
                    verdicts.append(("fail", int(fields[1])))
                else:
                    raise SystemExit(f"model_selftest: {path}:{number}: unparsed line: {line}")
    return failed, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, type=int, help="exit status of the run")
    parser.add_argument("--out", required=True, help="names of the failed checks, one a line")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--expect-pass", action="store_true")
    group.add_argument("--expect-fails")
    args = parser.parse_args()

    failed, verdicts = parse(args.log)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.writelines(name + "\n" for name in failed)

    if len(verdicts) != 1:
        print(f"model_selftest: {len(verdicts)} verdict lines in {args.log}, expected 1")
        return 1
    verdict, count = verdicts[0]
    if verdict == "fail" and count != len(failed):
        print(f"model_selftest: MODEL FAIL counts {count} checks, the log lists {len(failed)}")
        return 1
    if verdict == "pass" and failed:
        print(f"model_selftest: MODEL PASS after {len(failed)} failed checks")
        return 1

    if args.expect_pass:
        if verdict != "pass" or args.status != 0:
            print(f"model_selftest: FAIL, {len(failed)} checks failed (status {args.status})")
            for name in failed:
                print(f"  {name}")
            return 1
        print("model_selftest: PASS")
        return 0

    expected = read_expected(args.expect_fails)
    if verdict != "fail" or args.status == 0:
        print(f"model_selftest: FAIL, the run passed, expected {len(expected)} failed checks")
        return 1
    missing = [name for name in expected if name not in failed]
    extra = [name for name in failed if name not in expected]
    if missing or extra or len(failed) != len(expected):
        print(f"model_selftest: FAIL, the failed checks differ from {args.expect_fails}")
        for name in missing:
            print(f"  did not fail: {name}")
        for name in extra:
            print(f"  failed, not expected: {name}")
        return 1
    print(f"model_selftest: PASS, failed in exactly the {len(expected)} checks of {args.expect_fails}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
