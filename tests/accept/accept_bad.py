#!/usr/bin/env python3
"""Broken copies of the hand-off package, each of which acceptance must fail at the named check."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def edit(package, name, change):
    path = os.path.join(package, name)
    text = open(path).read()
    changed = change(text)
    if changed == text:
        raise SystemExit(f"accept-bad: the edit of {name} changed nothing")
    open(path, "w").write(changed)


def rewrite_manifest(package, drop=()):
    """The manifest follows each edit, so that only the check under test can notice it."""
    path = os.path.join(package, "MANIFEST.tsv")
    lines = open(path).read().rstrip("\n").split("\n")
    rows = [lines[0]]
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] in drop:
            continue
        target = os.path.join(package, fields[0])
        fields[1], fields[2] = str(os.path.getsize(target)), sha256(target)
        rows.append("\t".join(fields))
    open(path, "w").write("\n".join(rows) + "\n")


def renamed_pin(package):
    edit(package, "rcc_top/rcc_top.lef", lambda text: re.sub(r"\b(PIN|END) cpl_ready\b", r"\1 cpl_ready_n", text))
    rewrite_manifest(package)


def missing_corner(package):
    os.remove(os.path.join(package, "rcc_plane", "rcc_plane_FF.lib"))
    rewrite_manifest(package, drop=("rcc_plane/rcc_plane_FF.lib",))


def shifted_figure(package):
    def shift(text):
        return re.sub(r"^(rcc_plane\tfunc\tSS\tsetup\t)([\d.]+)", lambda m: m.group(1) + f"{float(m.group(2)) + 5:.3f}", text, flags=re.M)
    edit(package, "signoff_figures.tsv", shift)
    rewrite_manifest(package)


def unexplained_exception(package):
    def drop_reason(text):
        lines = text.split("\n")
        at = next(i for i, line in enumerate(lines) if line.startswith("set_false_path"))
        while lines[at - 1].startswith("#"):
            del lines[at - 1]
            at -= 1
        return "\n".join(lines)
    edit(package, "rcc_plane/rcc_plane.func.sdc", drop_reason)
    rewrite_manifest(package)


def build_path(package):
    edit(package, "rcc_top/rcc_top.shift.sdc", lambda text: text.replace("current_design rcc_top", "current_design rcc_top\nsource /opt/signoff/sdc.tcl", 1))
    rewrite_manifest(package)


# case, breakage, checks to run, the check that must fail
CASES = [
    ("renamed_pin", renamed_pin, "ports", "ports/rcc_top"),
    ("missing_corner", missing_corner, "ports", "contents"),
    ("shifted_figure", shifted_figure, "timing", "timing/rcc_plane/func/SS"),
    ("unexplained_exception", unexplained_exception, "sdc", "sdc/rcc_plane/func"),
    ("build_path", build_path, "sdc", "sdc/rcc_top/shift"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)

    missed = []
    for name, breakage, checks, expected in CASES:
        broken = os.path.join(arguments.work, name, "package")
        shutil.copytree(arguments.package, broken)
        breakage(broken)
        log = os.path.join(arguments.work, name, "accept.log")
        with open(log, "w") as handle:
            code = subprocess.run([sys.executable, os.path.join(HERE, "accept.py"), "--package", broken,
                                   "--work", os.path.join(arguments.work, name, "accept"), "--platform", arguments.platform,
                                   "--threads", str(arguments.threads), "--checks", checks],
                                  stdout=handle, stderr=subprocess.STDOUT).returncode
        failures = [line for line in open(log) if line.startswith("FAIL ")]
        caught = code != 0 and any(line.startswith(f"FAIL {expected}:") for line in failures)
        print(f"{'caught' if caught else 'MISSED'} {name}: accept exit {code}, failed "
              + (", ".join(line.split(":", 1)[0][5:] for line in failures) or "nothing"), flush=True)
        for line in failures:
            print("    " + line.rstrip()[:300])
        if not caught:
            missed.append(name)
        shutil.rmtree(broken)
    print(f"{len(CASES) - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
