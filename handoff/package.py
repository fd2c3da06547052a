#!/usr/bin/env python3
"""Hand-off package of one signed-off run: views of both levels, sign-off parasitics and figures, manifest."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdc_reasons  # noqa: E402

LEVELS = ("rcc_plane", "rcc_top")
MODES = ("func", "shift")
SPEF_CORNERS = ("SS", "FF")
FIGURE_CORNERS = ("SS", "FF", "TT")
# Figures of the sign-off report and of its timing folder must agree to this, in ps.
FIGURE_AGREEMENT_PS = 0.5


class PackageError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path):
        raise PackageError(f"missing {path}")
    return path


def commit(repository):
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=repository, capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=repository,
                            capture_output=True, text=True, check=True).stdout
    # The sign-off command rewrites its figures in runs/signoff.csv on every recorded run, so that file
    # alone leaves the checkout clean.
    dirty = [line for line in status.splitlines() if line[3:] != "runs/signoff.csv"]
    return head + ("-dirty" if dirty else "")


def signoff_report(build, level):
    """The report of a whole sign-off run of the level, with every timing corner run."""
    report = json.load(open(need(os.path.join(build, "signoff", level, "report.json"))))
    if report.get("not_run"):
        raise PackageError(f"{level}: the sign-off left checks out ({', '.join(report['not_run'])}); a whole run is needed")
    if report.get("verdict") in (None, "PARTIAL", "ERROR"):
        raise PackageError(f"{level}: sign-off verdict {report.get('verdict')}; a whole run is needed")
    return report


def same_run(build, level, report, package_sources):
    """Every layout file that sign-off read must be unchanged, and every packaged view it names must be the one it read."""
    checked = []
    inputs = report.get("inputs", {})
    for key in (f"build/{level}/route/{level}.def", f"build/{level}/gds/{level}.gds"):
        if key not in inputs:
            raise PackageError(f"{level}: the sign-off report does not list {key}")
    for key, digest in inputs.items():
        if not key.startswith("build/"):
            continue
        path = os.path.join(build, key[len("build/"):])
        if os.path.isfile(path):
            if sha256(path) != digest:
                raise PackageError(f"{level}: {path} changed after sign-off read it")
            checked.append(key)
    for name, source in package_sources.items():
        for key, digest in inputs.items():
            if key.startswith("build/") and os.path.basename(key) == os.path.basename(source) and sha256(source) != digest:
                raise PackageError(f"{level}: the packaged {name} is not the {key} that sign-off read")
    return checked


def figures(build, level, report):
    rows = []
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    for mode in MODES:
        for corner in FIGURE_CORNERS:
            timing = os.path.join(build, "signoff", level, "timing", mode, corner, "sta.tsv")
            worst = {}
            for line in open(need(timing), errors="replace"):
                if line.startswith("worst\t"):
                    _, side, value = line.rstrip("\n").split("\t")
                    worst[side] = float(value) * 1000
            for check, side in (("setup", "max"), ("hold", "min")):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in report["figures"]:
                    raise PackageError(f"{level}: no {key} in the sign-off report")
                slack = report["figures"][key] * 1000
                if side not in worst or abs(worst[side] - slack) > FIGURE_AGREEMENT_PS:
                    raise PackageError(f"{level}: {key} is {slack:.3f} ps, its timing folder says {worst.get(side)}")
                path = items.get(f"{check}/{mode}/{corner}", "")
                rows.append((level, mode, corner, check, f"{slack:.3f}", path.split(", ", 1)[-1]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--skew-schedule", nargs="*", default=[])
    arguments = parser.parse_args()
    repository = os.getcwd()

    if not arguments.run:
        raise PackageError("no run name: give RUN_NAME")
    if len(arguments.skew_schedule) != 1:
        raise PackageError(f"SKEW_SCHEDULE must name one file, not {arguments.skew_schedule or 'none'}")
    run_commit = commit(repository)

    # The package is put together beside its place and moved there whole.
    staging = arguments.out.rstrip("/") + ".part"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    files = []

    def add(source, name, level):
        target = os.path.join(staging, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(need(source), target)
        files.append((name, level))

    table = []
    for level in LEVELS:
        views = os.path.join(arguments.build, "views", level)
        sources = {f"{level}.gds": os.path.join(views, f"{level}.gds"), f"{level}.lef": os.path.join(views, f"{level}.lef"),
                   f"{level}.v": os.path.join(views, f"{level}.v")}
        for corner in FIGURE_CORNERS:
            sources[f"{level}_{corner}.lib"] = os.path.join(views, f"{level}_{corner}.lib")
        for corner in SPEF_CORNERS:
            sources[f"{level}_{corner}.spef"] = os.path.join(arguments.build, "signoff", level, "parasitics", f"{corner}.spef")
        for path in sources.values():
            need(path)

        report = signoff_report(arguments.build, level)
        checked = same_run(arguments.build, level, report, sources)
        print(f"{level}: sign-off {report['verdict']}, {len(checked)} of its inputs unchanged in {arguments.build}")
        # The top's report names the partition's views, which must be those packaged.
        if level == "rcc_top":
            same_run(arguments.build, level, report, partition_sources)
        partition_sources = sources

        for name, path in sources.items():
            add(path, f"{level}/{name}", level)
        for mode in MODES:
            name = f"{level}/{level}.{mode}.sdc"
            target = os.path.join(staging, name)
            status = sdc_reasons.run(source=f"constraints/{level}.{mode}.sdc",
                                     written=need(os.path.join(views, f"{level}.{mode}.sdc")), out=target,
                                     title=f"{level}, {mode} mode, as the timer resolved it on the routed layout of run "
                                           f"{arguments.run} (commit {run_commit}). Each exception carries the reason "
                                           f"written beside it in the team's constraints.")
            if status:
                raise PackageError(f"{level} {mode}: the hand-off SDC could not be written")
            files.append((name, level))
        table += figures(arguments.build, level, report)

    with open(os.path.join(staging, "signoff_figures.tsv"), "w") as handle:
        handle.write("level\tmode\tcorner\tcheck\tslack_ps\tworst_path\n")
        handle.writelines("\t".join(row) + "\n" for row in table)
    files.append(("signoff_figures.tsv", "both"))
    add(arguments.skew_schedule[0], os.path.basename(arguments.skew_schedule[0]), "rcc_top")

    with open(os.path.join(staging, "MANIFEST.tsv"), "w") as handle:
        handle.write("file\tbytes\tsha256\tlevel\trun\tcommit\n")
        for name, level in files:
            path = os.path.join(staging, name)
            handle.write(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{level}\t{arguments.run}\t{run_commit}\n")

    shutil.rmtree(arguments.out, ignore_errors=True)
    os.rename(staging, arguments.out)
    print(f"{arguments.out}: {len(files)} files, run {arguments.run}, commit {run_commit}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PackageError as error:
        print(f"handoff: {error}", file=sys.stderr)
        sys.exit(1)
