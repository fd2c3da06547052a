#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from netlist import BUFFER, INVERTER, Design  # noqa: E402
from scan_chains import Tracer  # noqa: E402


# TEXT EDITS
# The copy differs from the original only in the pins named, so the rest of the netlist is kept byte for byte.
def block_span(text, instance):
    for written in (f"\\{instance} ", f" {instance} "):
        start = text.find(written + " (")
        if start < 0:
            start = text.find(written + "(")
        if start >= 0:
            return start, text.index(";", start) + 1
    raise SystemExit(f"instance {instance} not found in the netlist text")


def pin_text(text, instance, pin):
    start, end = block_span(text, instance)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"{instance} has no pin {pin}")
    return match.group(1)


def set_pin(text, instance, pin, net_text):
    start, end = block_span(text, instance)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net_text})", text[start:end])
    if count != 1:
        raise SystemExit(f"{instance} has {count} pins {pin}")
    return text[:start] + block + text[end:]


def rename(text, instance, name):
    start, end = block_span(text, instance)
    block = text[start:end].replace(f"\\{instance} ", f"\\{name} ", 1)
    return text[:start] + block + text[end:]


def chain_of(design, top, index):
    chain = Tracer(design, top).trace(design.module(top), f"scan_in[{index}]")
    if any("/" in flop for flop in chain.flops):
        raise SystemExit("faults are placed only in chains of the module's own flops")
    return chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["move-si", "clock", "first-stage", "cut-reset"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the first one is edited")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=200)
    parser.add_argument("--other-chain", type=int, default=5, help="move-si and clock: the chain lent from")
    parser.add_argument("--output", default="stat_link_up", help="cut-reset: the control output to spoil")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Design(args.netlist)
    with open(args.netlist[0]) as handle:
        text = handle.read()

    if args.fault == "move-si":
        # The SI of one flop moves from its neighbour's output to the output of the flop before that,
        # so the neighbour falls off the chain and the chain is one flop shorter with the other parity.
        flops = chain_of(design, args.top, args.chain).flops
        flop, skipped, source = flops[args.position], flops[args.position - 1], flops[args.position - 2]
        text = set_pin(text, flop, "SI", pin_text(text, source, "QN"))
        note = f"SI of {flop} moved past {skipped}"
    elif args.fault == "clock":
        flop = chain_of(design, args.top, args.chain).flops[args.position]
        lender = chain_of(design, args.top, args.other_chain).flops[0]
        text = set_pin(text, flop, "CLK", pin_text(text, lender, "CLK"))
        note = f"{flop} clocked like {lender}"
    elif args.fault == "first-stage":
        flop = chain_of(design, args.top, args.chain).flops[-1]
        text = rename(text, flop, "u_spoiled_sync.stage1_q$_DFF_P_")
        note = f"{flop} renamed as a synchronizer first stage"
    else:
        # The flop behind the output, through buffers and inverters, takes its own output as D, so
        # no reset reaches it and it keeps the unknown start value.
        module = design.module(args.top)
        drivers, _ = design.connectivity(module)
        net = module.net(args.output)
        while True:
            sources = drivers.get(net, [])
            if len(sources) != 1 or sources[0][0] == "port":
                raise SystemExit(f"{args.output} is not driven by one cell")
            instance = module.instances[sources[0][0]]
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = module.net(instance.pins["A"][0])
                continue
            if "QN" not in instance.pins or "D" not in instance.pins:
                raise SystemExit(f"{args.output} comes from {instance.master} {instance.name}, not a flop")
            break
        text = set_pin(text, instance.name, "D", pin_text(text, instance.name, "QN"))
        note = f"reset of {instance.name} cut behind {args.output}"

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: {note}")


if __name__ == "__main__":
    main()
