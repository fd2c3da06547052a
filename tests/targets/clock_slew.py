import argparse
import fnmatch
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SIDES = ("rise", "fall")

failures = 0


def result(item, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
    if not passed:
        failures += 1


def some(names):
    shown = list(names)[:5]
    if len(names) > 5:
        shown.append(f"and {len(names) - 5} more")
    return ", ".join(shown)


# LIMITS
# The clock-path limits of one mode's constraints, as {clock pattern: {side: ps}}. A later line replaces an
# earlier one for the same clocks and side, as in the timer.
def read_limits(path):
    try:
        text = open(path).read()
    except OSError as error:
        return None, [f"{path} cannot be read ({error.strerror})"]
    lines = []
    joined = ""
    for number, line in enumerate(text.splitlines(), 1):
        joined += line.rstrip("\\")
        if line.endswith("\\"):
            continue
        lines.append((number, joined.split("#", 1)[0] if joined.lstrip().startswith("#") else joined))
        joined = ""
    last_clock = max((number for number, line in lines if re.match(r"\s*create_(generated_)?clock\b", line)), default=0)

    limits = []
    problems = []
    for number, line in lines:
        if not re.match(r"\s*set_max_transition\b", line) or "-clock_path" not in line:
            continue
        match = re.fullmatch(r"\s*set_max_transition((?:\s+-(?:clock_path|data_path|rise|fall))+)\s+([0-9.]+)\s+"
                             r"(\[all_clocks\]|\[get_clocks\s+(?:\{([^{}\[\]]+)\}|([^\s{}\[\]]+))\])\s*;?\s*", line)
        if not match:
            problems.append(f"{path}:{number} is not understood: {line.strip()}")
            continue
        options = match.group(1).split()
        sides = [side for side in SIDES if f"-{side}" in options] or list(SIDES)
        if match.group(3) == "[all_clocks]":
            if number < last_clock:
                problems.append(f"{path}:{number} limits [all_clocks] before line {last_clock} defines a clock")
            patterns = ["*"]
        else:
            patterns = (match.group(4) or match.group(5)).split()
        limits.append((number, patterns, sides, float(match.group(2))))
    if not limits and not problems:
        problems.append(f"{path} sets no set_max_transition -clock_path")
    return limits, problems


def limit_of(limits, clock, side):
    found = None
    for _, patterns, sides, value in limits:
        if side in sides and any(fnmatch.fnmatchcase(clock, pattern) for pattern in patterns):
            found = value
    return found


# SLEWS
def read_slews(path):
    data = {"pins": [], "clocks": {}, "annotation": None}
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, [f"{path} cannot be read ({error.strerror})"]
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line.startswith("#"):
            continue
        if fields[0] == "annotation" and len(fields) == 3 and fields[1].lstrip("-").isdigit():
            data["annotation"] = (int(fields[1]), fields[2])
        elif fields[0] == "pin" and len(fields) == 7 and fields[1] and fields[4]:
            pin, kind, cell, clocks, rise, fall = fields[1:]
            slews = {}
            for side, value in zip(SIDES, (rise, fall)):
                try:
                    slews[side] = float(value)
                except ValueError:
                    slews[side] = None
            data["pins"].append({"pin": pin, "kind": kind, "cell": cell, "clocks": clocks.split(","), "slew": slews})
        elif fields[0] == "clock" and len(fields) == 3 and fields[2].isdigit():
            data["clocks"][fields[1]] = int(fields[2])
        elif fields == ["end"]:
            ended = True
        else:
            problems.append(f"{path}:{number} is not understood")
    if data["annotation"] is None:
        problems.append(f"{path} has no annotation count")
    if not data["clocks"]:
        problems.append(f"{path} names no clock")
    if not data["pins"]:
        problems.append(f"{path} holds no pin")
    if not ended:
        problems.append(f"{path} ends early")
    return data, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "FILE"), required=True)
    parser.add_argument("--slews", nargs=3, action="append", metavar=("CORNER", "MODE", "FILE"), required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--over", required=True)
    arguments = parser.parse_args()

    # LIMITS
    sdcs = dict(arguments.sdc)
    limits = {}
    for mode in MODES:
        if mode not in sdcs:
            result(f"clock_slew/limit/{mode}", False, f"no constraints given for {mode}")
            continue
        found, problems = read_limits(sdcs[mode])
        if problems:
            result(f"clock_slew/limit/{mode}", False, some(problems))
            continue
        limits[mode] = found
        text = "; ".join(f"{value:g} ps on {'all clocks' if patterns == ['*'] else ' '.join(patterns)} ({'/'.join(sides)}, line {number})"
                         for number, patterns, sides, value in found)
        result(f"clock_slew/limit/{mode}", True, f"{sdcs[mode]}: {text}")

    # SESSIONS
    sessions = {}
    for corner, mode, path in arguments.slews:
        sessions[corner, mode] = path
    summary = ["corner\tmode\tpins\tregisters\tover\tworst_ps\tlimit_ps\tworst_pin\tkind\tclocks"]
    over_rows = ["corner\tmode\tpin\tkind\tcell\tclocks\tslew_ps\tlimit_ps"]
    for corner in CORNERS:
        for mode in MODES:
            item = f"clock_slew/{corner}/{mode}"
            if (corner, mode) not in sessions:
                result(item, False, "no session was run")
                continue
            data, problems = read_slews(sessions[corner, mode])
            if data is None or problems:
                result(item, False, some(problems))
                continue
            count, examples = data["annotation"]
            if count != 0:
                problems.append(f"{count} loaded nets without parasitics: {examples}" if count > 0 else
                                "the annotation report was not read")
            problems += [f"{clock} reaches no pin" for clock, reached in data["clocks"].items() if reached == 0]
            if mode not in limits:
                result(item, False, f"no clock-path limit was read for {mode}, so nothing is judged")
                continue

            over = []
            worst = None
            unlimited = set()
            for pin in data["pins"]:
                judged = []
                for side in SIDES:
                    slew = pin["slew"][side]
                    if slew is None:
                        problems.append(f"{pin['pin']} has no {side} slew")
                        continue
                    bounds = [limit_of(limits[mode], clock, side) for clock in pin["clocks"]]
                    unlimited.update(clock for clock, bound in zip(pin["clocks"], bounds) if bound is None)
                    bounds = [bound for bound in bounds if bound is not None]
                    if bounds:
                        judged.append((slew, min(bounds)))
                if not judged:
                    continue
                slew, bound = max(judged, key=lambda entry: entry[0] - entry[1])
                if worst is None or slew - bound > worst[0] - worst[1]:
                    worst = (slew, bound, pin)
                if slew > bound:
                    over.append((pin, slew, bound))
            problems += [f"{clock} has no clock-path limit" for clock in sorted(unlimited)]
            registers = sum(1 for pin in data["pins"] if pin["kind"] in ("register", "sram"))
            over.sort(key=lambda entry: entry[1] - entry[2], reverse=True)
            for pin, slew, bound in over:
                over_rows.append(f"{corner}\t{mode}\t{pin['pin']}\t{pin['kind']}\t{pin['cell']}\t{','.join(pin['clocks'])}"
                                 f"\t{slew:.1f}\t{bound:g}")
            if worst:
                slew, bound, pin = worst
                summary.append(f"{corner}\t{mode}\t{len(data['pins'])}\t{registers}\t{len(over)}\t{slew:.1f}\t{bound:g}"
                               f"\t{pin['pin']}\t{pin['kind']}\t{','.join(pin['clocks'])}")
            if worst is None:
                problems.append("no pin has a limit")
            problems += [f"{pin['pin']} at {slew:.1f} ps for {bound:g}" for pin, slew, bound in over]
            if problems:
                head = f"{len(over)} of {len(data['pins'])} pins over the limit, " if over else ""
                result(item, False, head + some(problems))
            else:
                slew, bound, pin = worst
                result(item, True, f"{len(data['pins'])} pins of {len(data['clocks'])} clocks ({registers} register and "
                       f"macro clock pins), worst {slew:.1f} ps (limit {bound:g}) at {pin['pin']}")

    with open(arguments.table, "w") as table:
        table.write("\n".join(summary) + "\n")
    with open(arguments.over, "w") as table:
        table.write("\n".join(over_rows) + "\n")
    print(f"clock_slew: {failures} items failed" if failures else "clock_slew: every item passed")
    sys.exit(1 if failures else 0)


main()
