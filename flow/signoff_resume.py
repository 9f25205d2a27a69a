#!/usr/bin/env python3
"""Whether a level's last sign-off run still stands for the current inputs.

make signoff runs the command again only for a level whose inputs changed.
The command's report lists the files it read with their SHA-256; the files
it reads without listing them (its configuration and the files that it
includes, the pending list, the constraints' sourced scripts and, at the
top, the lane's views and run) are
kept in a manifest beside the run folder when the run ends.

    signoff_resume.py check LEVEL   exit 0 if the last run passed, or failed only on pending
                                    items, on these inputs
    signoff_resume.py save LEVEL    write the manifest after a run
"""

import glob
import hashlib
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

OUT = Path("build/signoff")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def config_files(path):
    """A configuration and every file that it includes, in turn, with the
    configuration's [vars] entries put into the included paths"""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    include = config.get("include", [])
    names = [include] if isinstance(include, str) else include
    for key, value in config.get("vars", {}).items():
        names = [name.replace(f"${key}", str(value)) for name in names]
    files = [path]
    for name in names:
        files += config_files(os.path.expandvars(name))
    return files


def unlisted_inputs(level):
    files = config_files(f"signoff/{level}.toml") + ["signoff/pending"]
    files += sorted(glob.glob("flow/sdc/*.tcl"))
    files += ["/opt/signoff/sdc.tcl"]
    if level.startswith("hcu_top"):
        files += sorted(glob.glob("build/pnr/hcu_lane/views/hcu_lane*.l*"))
        files += ["build/pnr/hcu_lane/final.gds", str(OUT / "hcu_lane" / "report.json")]
    return files


def version():
    result = subprocess.run(["signoff", "--version"], capture_output=True, text=True, check=True)
    return result.stdout.strip()


def manifest(level):
    return {"version": version(), "files": {path: sha256(path) for path in unlisted_inputs(level)}}


def check(level):
    report_file = OUT / level / "report.json"
    manifest_file = OUT / f"{level}.inputs.json"
    if not report_file.exists() or not manifest_file.exists():
        return f"no earlier run of {level} with a manifest"
    report = json.loads(report_file.read_text())
    if report.get("verdict") not in ("PASS", "OPEN") or report.get("release"):
        return f"the last run of {level} gave {report.get('verdict')}"
    for path, digest in report["inputs"].items():
        if not Path(path).exists() or sha256(path) != digest:
            return f"{path} changed since the last run of {level}"
    saved = json.loads(manifest_file.read_text())
    current = manifest(level)
    if saved["version"] != current["version"]:
        return f"signoff changed from {saved['version']} to {current['version']}"
    for path, digest in current["files"].items():
        if saved["files"].get(path) != digest:
            return f"{path} changed since the last run of {level}"
    return ""


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("check", "save"):
        sys.exit(__doc__)
    action, level = sys.argv[1:]
    if action == "save":
        (OUT / f"{level}.inputs.json").write_text(json.dumps(manifest(level), indent=1) + "\n")
        return
    reason = check(level)
    if reason:
        print(f"run again: {reason}")
        sys.exit(1)
    verdict = json.loads((OUT / level / "report.json").read_text())["verdict"]
    print(f"SIGNOFF {verdict} {level} (the last run's inputs are unchanged, see {OUT / level / 'report.json'})")


if __name__ == "__main__":
    main()
