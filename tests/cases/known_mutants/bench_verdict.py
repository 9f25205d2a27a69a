#!/usr/bin/env python3
"""Verdict on one known mutant from its design and bench run"""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of the run on the patched copy")
parser.add_argument("status", type=int, help="the run's exit status")
parser.add_argument("name", help="the mutant's patch name")
parser.add_argument("test", help="the test that must catch it")
args = parser.parse_args()

run_name = f"run/test={args.test}"


def verdict(caught, text):
    print(f"{'PASS' if caught else 'FAIL'}  known mutant {args.name}: {text}")
    sys.exit(0 if caught else 1)


def problems(check):
    return [item for item in check.get("items", []) if item.get("status") != "pass"]


def listed(items):
    return "; ".join(f"{item.get('name')}: {item.get('status')}, {item.get('text', '')}" for item in items)


# Results
try:
    with open(args.report) as file:
        report = json.load(file)
    design = report["checks"]["design"]
    bench = report["checks"]["bench"]
except (OSError, ValueError, KeyError, TypeError) as error:
    verdict(False, f"no design and bench results ({error}), exit status {args.status}")

# Verdicts of the run and its two checks
if args.status == 0:
    verdict(False, f"not caught, the run ended {report.get('verdict')}")
if args.status != 1 or report.get("verdict") != "FAIL":
    verdict(False, f"the run ended {report.get('verdict')} with exit status {args.status}")
if design.get("status") != "pass":
    verdict(False, f"the design check did not pass: {listed(problems(design))}")
if bench.get("status") == "pass":
    verdict(False, "not caught, every bench run passed")
if bench.get("status") != "fail":
    verdict(False, f"the bench check ended {bench.get('status')}: {listed(problems(bench))}")

# Only run items may fail, each with the bench's own failure line
failed_runs = [item for item in problems(bench) if item.get("name", "").startswith("run/")]
others = [item for item in problems(bench) if item not in failed_runs]
if others:
    verdict(False, f"the bench failed for another reason: {listed(others)}")
unflagged = [item for item in failed_runs
             if item.get("status") != "fail" or not item.get("text", "").startswith("BENCH FAIL")]
if unflagged:
    verdict(False, f"a run failed without BENCH FAIL from the testbench: {listed(unflagged)}")

# The named test
if not any(item.get("name") == run_name for item in bench.get("items", [])):
    verdict(False, f"no {run_name} among the bench runs")
if not any(item.get("name") == run_name for item in failed_runs):
    names = ", ".join(item["name"].removeprefix("run/") for item in failed_runs)
    verdict(False, f"not caught by test={args.test}, the bench failed in {names} instead")
verdict(True, f"caught by test={args.test}")
