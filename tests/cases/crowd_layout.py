import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--log", required=True)
    parser.add_argument("--hold-buffers", type=int, default=0)
    parser.add_argument("--master", default="BUFx16f_ASAP7_75t_R")
    parser.add_argument("--slvt-every", type=int, default=0)
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit(f"crowd_layout: {arguments.source} has no COMPONENTS section")
    body = match.group(2)

    # SLVT
    swapped = 0
    seen = 0

    def swap(component):
        nonlocal swapped, seen
        if re.match(r"(TAPCELL|FILLER|DECAP)", component.group(2)):
            return component.group(0)
        seen += 1
        if arguments.slvt_every and seen % arguments.slvt_every == 0:
            swapped += 1
            return f"{component.group(1)}{component.group(2)}_ASAP7_75t_SL"
        return component.group(0)

    body = re.sub(r"^(\s*- \S+ )(\S+?)_ASAP7_75t_(?:R|L|SL)\b", swap, body, flags=re.M)

    # HOLD BUFFERS
    numbers = [int(number) for number in re.findall(r"^\s*- hold(\d+) ", body, re.M)]
    first = max(numbers, default=0) + 1
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
    if not place:
        sys.exit(f"crowd_layout: {arguments.source} places no component")
    added = "".join(f"    - hold{number} {arguments.master} + PLACED ( {place.group(1)} {place.group(2)} ) {place.group(3)} ;\n"
                    for number in range(first, first + arguments.hold_buffers))
    count = int(match.group(1)) + arguments.hold_buffers
    text = text[:match.start()] + f"COMPONENTS {count} ;\n" + body + added + text[match.end(2):]
    with open(arguments.target, "w") as target:
        target.write(text)
    with open(arguments.log, "w") as log:
        log.write(f"[INFO RSZ-0032] Inserted {arguments.hold_buffers} hold buffers.\n")
    print(f"crowd_layout: {swapped} cells made SLVT, {arguments.hold_buffers} hold buffers added")


main()
