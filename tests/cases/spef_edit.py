import argparse
import re
import sys


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_/])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--scale", nargs=2, action="append", default=[], metavar=("PIN", "FACTOR"))
    parser.add_argument("--drop", type=int, default=0)
    arguments = parser.parse_args()

    # NAME MAP
    lines = open(arguments.source).read().splitlines()
    names = {}
    for line in lines:
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            names[match.group(2)] = match.group(1)

    # PINS
    wanted = {}
    keys = {}
    for pin, factor in arguments.scale:
        if "/" in pin:
            instance, terminal = pin.rsplit("/", 1)
            options = {("*I", names.get(spef_name(instance), spef_name(instance)) + ":" + terminal)}
        else:
            options = {("*P", spef_name(pin)), ("*P", names.get(spef_name(pin), spef_name(pin)))}
        keys[pin] = options
        for key in options:
            wanted[key] = float(factor)

    # NETS
    output = []
    net = []
    count = 0
    found = set()

    def close(net):
        nonlocal count
        count += 1
        if arguments.drop and count % arguments.drop == 0:
            return []
        factor = None
        for line in net:
            fields = line.split()
            if len(fields) >= 2 and (fields[0], fields[1]) in wanted:
                factor = wanted[fields[0], fields[1]]
                found.add((fields[0], fields[1]))
        if factor is None:
            return net
        scaled = []
        section = ""
        for line in net:
            fields = line.split()
            if line.startswith("*D_NET"):
                fields[2] = f"{float(fields[2]) * factor:g}"
                line = " ".join(fields)
            elif line.startswith("*"):
                section = fields[0]
            elif section in ("*CAP", "*RES") and len(fields) >= 3:
                fields[-1] = f"{float(fields[-1]) * factor:g}"
                line = " ".join(fields)
            scaled.append(line)
        return scaled

    for line in lines:
        if line.startswith("*D_NET"):
            net = [line]
        elif net:
            net.append(line)
            if line.startswith("*END"):
                output += close(net)
                net = []
        else:
            output.append(line)
    missing = [pin for pin, options in keys.items() if not options & found]
    if missing:
        sys.exit(f"spef_edit: no net holds {', '.join(missing)}")
    with open(arguments.target, "w") as target:
        target.write("\n".join(output) + "\n")


main()
