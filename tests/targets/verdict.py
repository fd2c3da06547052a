import argparse
import re
import sys

RESULT = re.compile(r"^(PASS|FAIL) (\S+?): (.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--steps", nargs="+", required=True)
    parser.add_argument("--items", nargs="+", required=True)
    parser.add_argument("--tables", nargs="*", default=[])
    parser.add_argument("--expect", nargs="*", default=[])
    arguments = parser.parse_args()
    folder = arguments.folder

    # STEPS
    ran = {}
    try:
        for line in open(f"{folder}/steps.txt"):
            fields = line.split()
            if len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit():
                ran[fields[0]] = (int(fields[1]), int(fields[2]))
    except OSError:
        pass

    results = []
    for step in arguments.steps:
        try:
            lines = open(f"{folder}/{step}.log").read().splitlines()
        except OSError:
            lines = []
        found = [match.groups() for match in map(RESULT.match, lines) if match]
        results += [(verdict, item, text, step) for verdict, item, text in found]
        if step not in ran:
            results.append(("FAIL", step, "the step did not run, or did not finish", step))
        elif ran[step][0] != 0 and not any(verdict == "FAIL" for verdict, _, _ in found):
            tail = " | ".join(line.strip() for line in lines[-3:])
            results.append(("FAIL", step, f"ended with status {ran[step][0]} and no result: {tail}", step))

    for item in arguments.items:
        if not any(name == item or name.startswith(item + "/") for _, name, _, _ in results):
            results.append(("FAIL", item, "no result was reported", "-"))

    # REPORT
    report = [arguments.title, "", f"{'step':<14} {'status':>6} {'seconds':>8}"]
    for step in arguments.steps:
        status, seconds = ran.get(step, ("-", "-"))
        report.append(f"{step:<14} {status:>6} {seconds:>8}")
    for table in arguments.tables:
        report.append("")
        try:
            report += open(table).read().splitlines()
        except OSError:
            results.append(("FAIL", table, "the table was not written", "-"))
    report.append("")
    report += [f"{verdict} {item}: {text}" for verdict, item, text, _ in results]
    failed = [item for verdict, item, _, _ in results if verdict == "FAIL"]
    report.append("")

    if arguments.expect:
        # A bad input passes only where every expected check fails.
        missed = [item for item in arguments.expect if item not in failed]
        report += [f"expected failure {'missed' if item in missed else 'seen'}: {item}" for item in arguments.expect]
        report.append("verdict: " + (f"{len(missed)} expected failures missed" if missed else "every expected failure seen"))
        passed = not missed
    else:
        report.append(f"verdict: {len(failed)} items failed" if failed else "verdict: every item passed")
        passed = not failed

    text = "\n".join(report) + "\n"
    with open(f"{folder}/report.txt", "w") as file:
        file.write(text)
    print(text, end="")
    sys.exit(0 if passed else 1)


main()
