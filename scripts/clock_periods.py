# -----------------------------------------------------------------------------
# clock_periods.py  Clock periods of an SDC, as the timer reads them
# -----------------------------------------------------------------------------

import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
EVALUATOR = ROOT / "scripts" / "sdc_eval.tcl"
CLOCK = re.compile(r"^clock (\S+) (\S+)$")


class PeriodError(Exception):
    pass


# The SDC is evaluated in Tcl, so that a period given by a variable of the
# grade file is read as the timer reads it. A period that cannot be read
# stops the caller: taking the other clocks' periods instead would set a
# tolerance from the wrong clock.
def clock_periods(sdc):
    command = [os.environ.get("TCLSH", "tclsh"), str(EVALUATOR), "periods", str(sdc)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PeriodError(f"{sdc}: the SDC evaluator did not run: {error}")

    periods = {}
    problems = []
    for line in result.stdout.splitlines():
        match = CLOCK.match(line)
        if line.startswith("FAIL"):
            problems.append(line)
        elif not match:
            problems.append(f"unparsed evaluator line: {line}")
        else:
            try:
                periods[match.group(1)] = float(match.group(2))
            except ValueError:
                problems.append(f"clock {match.group(1)} has period {match.group(2)}, not a number")
    if result.returncode != 0 and not problems:
        problems.append(f"evaluator exit {result.returncode}: {result.stderr.strip()[-300:]}")
    if problems:
        raise PeriodError(f"{sdc}: " + "; ".join(problems))
    if not periods:
        raise PeriodError(f"{sdc} defines no clock")
    return periods


def shortest_period(sdc):
    return min(clock_periods(sdc).values())
