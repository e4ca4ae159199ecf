"""Judges the patched bench on the frozen RTL: the runs that the test patch adds must fail, the
frozen bench's runs must pass, and every run must be in the sign-off report."""
import json
import sys

frozen, patched, report_path = sys.argv[1:4]
old_runs = json.load(open(frozen))["bench"]["plusargs"]
runs = json.load(open(patched))["bench"]["plusargs"]
report = json.load(open(report_path))
bench = report["checks"].get("bench")
if bench is None:
    sys.exit("tests before: the report has no bench check")
items = {item["name"]: item["status"] for item in bench["items"] if item["name"].startswith("run/")}


def status(run):
    # Sign-off names a run by its plusargs, with ':' written as '_', cut to a fixed length.
    full = "run/" + run.lstrip("+").replace(":", "_")
    found = [status for name, status in items.items() if full.startswith(name)]
    if len(found) != 1:
        sys.exit(f"tests before: {len(found)} report items match the run {run}")
    return found[0]


failures = 0
new_runs = [run for run in runs if run not in old_runs]
if not new_runs:
    sys.exit("tests before: the test patch adds no run")
for run in runs:
    result = status(run)
    expected = "fail" if run in new_runs else "pass"
    verdict = "as expected" if result == expected else "WRONG"
    print(f"{result:5} {run} ({'new' if run in new_runs else 'frozen'} run, {verdict})")
    failures += result != expected
print(f"tests before: {len(runs) - failures} of {len(runs)} runs as expected")
sys.exit(1 if failures else 0)
