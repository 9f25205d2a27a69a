#!/usr/bin/env python3
"""Run-record excerpt of a sign-off run: signoff_excerpt.py BUILD_SIGNOFF_DIR LEVEL OUTPUT"""
import json, sys
folder, level, out = sys.argv[1], sys.argv[2], sys.argv[3]
r = json.load(open(f"{folder}/{level}/report.json"))
lines = [f"# Written from build/signoff/{level}/report.json of the kept run of signoff run signoff/{level}.toml --record",
         f"# (signoff {r['version']}, by flow/signoff_excerpt.py); one line a check, with each item that did not pass and the surviving mutants"]
for name, check in r["checks"].items():
    items = check.get("items", [])
    passed = sum(1 for item in items if item["status"] == "pass")
    status = check["status"].upper().replace("NA", "N/A")
    lines.append(f"{status:<5} {name:<12} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
    for item in items:
        if item["status"] != "pass":
            text = item["text"] + (f" [pending: {item['pending']}]" if item.get("pending") else "")
            lines.append(f"        {item['status']} {item['name']}: {text}")
    for note in check.get("notes", []):
        if "survivor" in str(note):
            lines.append(f"        note: {note}")
lines.append("figures: " + " ".join(f"{k}={v}" for k, v in r["figures"].items() if "_func_" not in k and "_shift_" not in k))
lines.append(f"verdict: {r['verdict']}")
open(out, "w").write("\n".join(lines) + "\n")
