#!/usr/bin/env python3
"""Time the hand-off views in OpenSTA and compare the worst slacks with those of the sign-off report."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def time_views(mode, corner, top, arguments):
    work = pathlib.Path(arguments.work)
    figures = work / f"{mode}_{corner}.figures"
    log = work / f"{mode}_{corner}.log"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ,
                       LIBERTY=" ".join(arguments.liberty_ss if corner == "SS" else arguments.liberty_ff),
                       TOP=top,
                       NETLIST=str(pathlib.Path(arguments.views) / f"{top}.v"),
                       SPEF=str(pathlib.Path(arguments.views) / f"{top}.spef"),
                       SDC=getattr(arguments, f"sdc_{mode}") or str(pathlib.Path(arguments.views) / f"{mode}.sdc"),
                       FIGURES=str(figures))
    script = pathlib.Path(__file__).with_name("view_timing.tcl")
    with open(log, "w") as output:
        try:
            status = subprocess.run([arguments.sta, "-no_init", "-exit", str(script)], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {arguments.timeout} s ({log})", {}
    if status != 0 or not figures.exists():
        return f"timer ended with exit {status} ({log})", {}

    found = {}
    for line in figures.read_text().splitlines():
        match = re.fullmatch(r"(setup|hold) (worst|clock \S+) (-?[0-9.]+)", line)
        if not match:
            return f"unread line in {figures}: {line}", {}
        found[(match.group(1), match.group(2))] = float(match.group(3))
    return "", found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--liberty-ss", nargs="+", required=True)
    parser.add_argument("--liberty-ff", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run on the same layout")
    parser.add_argument("--inputs", nargs="+", default=[],
                        help="files that the sign-off report must list with the same content")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdc-func", help="another func SDC in place of the view's")
    parser.add_argument("--sdc-shift", help="another shift SDC in place of the view's")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    pathlib.Path(arguments.work).mkdir(parents=True, exist_ok=True)

    failures = []
    try:
        with open(arguments.signoff) as source:
            signoff = json.load(source)
        figures = signoff["figures"]
        listed = set(signoff["inputs"].values())
        top = signoff["top"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL sign-off report {arguments.signoff} unread: {error}")
        return 1

    # figures of another layout or other constraints would compare nothing
    for path in arguments.inputs:
        if sha256(path) not in listed:
            failures.append(f"{path} differs from the file that the sign-off report {arguments.signoff} timed")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = {(mode, corner): pool.submit(time_views, mode, corner, top, arguments)
                for mode in MODES for corner in CORNERS}
        results = {key: run.result() for key, run in runs.items()}

    lines = [f"{'mode':6} {'corner':6} {'check':6} {'views_ps':>9} {'signoff_ps':>10} {'difference':>10}"]
    for (mode, corner), (problem, found) in results.items():
        if problem:
            failures.append(f"{mode} {corner}: {problem}")
        for check in CHECKS:
            key = f"{check}_slack_{mode}_{corner}_ns"
            views = found.get((check, "worst"))
            reference = figures.get(key)
            if views is None or not isinstance(reference, (int, float)):
                failures.append(f"{mode} {corner} {check}: no figure from the views or no {key} in the report")
                continue
            reference *= 1000.0
            difference = views - reference
            verdict = "pass" if abs(difference) <= arguments.tolerance else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{mode} {corner} {check}: {views:.1f} ps against {reference:.1f} ps")
            lines.append(f"{mode:6} {corner:6} {check:6} {views:9.1f} {reference:10.1f} {difference:10.1f} {verdict}")

    lines.append("")
    lines.append("worst slack by capture clock on the views, ps")
    for (mode, corner), (problem, found) in results.items():
        for check in CHECKS:
            clocks = [f"{name.split()[1]} {value:.1f}" for (side, name), value in sorted(found.items())
                      if side == check and name.startswith("clock ")]
            lines.append(f"{mode:6} {corner:6} {check:6} " + ", ".join(clocks))

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"view timing: {len(failures)} failures, tolerance {arguments.tolerance} ps")
    text = "\n".join(lines) + "\n"
    pathlib.Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
