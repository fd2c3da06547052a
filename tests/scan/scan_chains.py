#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from netlist import BUFFER, INVERTER, Design, NetlistError


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []         # hierarchical names, scan_in side first
        self.roots = []         # clock root of each flop, as seen from the module traced
        self.own = 0            # flops of the module itself rather than of a partition inside it
        self.inversions = 0
        self.end = None


class Tracer:
    def __init__(self, design, top, root_gates=()):
        self.design = design
        self.top = design.module(top)
        self.cache = {}
        self.root_gates = list(root_gates)  # clock gates that start a clock of their own

    def scan_flop(self, master):
        return master not in self.design.modules and master.startswith("SDF")

    # CLOCK ROOTS
    # The port or cell that starts a flop's clock, traced back through clock gates, buffers and inverters.
    # A gate named as a root gate starts its own clock and is the root.
    def clock_root(self, module, net):
        drivers, _ = self.design.connectivity(module)
        seen = set()
        while net not in seen:
            seen.add(net)
            sources = drivers.get(net, [])
            if len(sources) != 1:
                raise NetlistError(f"{module.name}: clock net {net} has {len(sources)} drivers")
            source = sources[0]
            if source[0] == "port":
                return source[1]
            instance = module.instances[source[0]]
            if instance.master.startswith("ICG") and \
                    any(fnmatch.fnmatchcase(instance.name.replace("\\", ""), gate) for gate in self.root_gates):
                return instance.name.replace("\\", "")
            if instance.master.startswith("ICG"):
                net = module.net(instance.pins["CLK"][0])
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = module.net(instance.pins["A"][0])
            else:
                return instance.name
        raise NetlistError(f"{module.name}: clock net {net} loops")

    # A partition's root that is one of its ports continues outside, from the net on that pin.
    def resolve_root(self, parent, instance, child, root):
        if root in child.ports:
            return self.clock_root(parent, self.pin_net(parent, instance, child, root))
        return f"{instance.name}/{root}"

    @staticmethod
    def pin_net(parent, instance, child, port_bit):
        name = port_bit.partition("[")[0]
        nets = instance.pins.get(name)
        if not nets:
            raise NetlistError(f"{instance.name}.{name} is not connected")
        bits = child.bits(name)
        return parent.net(nets[bits.index(port_bit)])

    # CHAINS
    # From a net, the next scan element: an SI pin, a scan output port, or a scan input of a partition.
    # Buffers and inverters on the way are followed, and anything else that the net feeds is functional.
    def next_element(self, module, net):
        _, loads = self.design.connectivity(module)
        found = []
        inversions = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            for load in loads.get(current, []):
                if load[0] == "port":
                    if load[1].startswith("scan_out["):
                        found.append((load, inversions[current]))
                    continue
                instance = module.instances[load[0]]
                if self.scan_flop(instance.master) and load[1] == "SI":
                    found.append((load, inversions[current]))
                elif instance.master in self.design.modules and load[1] == "scan_in":
                    found.append((load, inversions[current]))
                elif load[1] == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                    output = module.net(instance.pins["Y"][0])
                    if output in inversions:
                        raise NetlistError(f"buffer loop at {instance.name}")
                    inversions[output] = inversions[current] + (1 if INVERTER.match(instance.master) else 0)
                    queue.append(output)
        return found

    def trace(self, module, start_port):
        key = (module.name, start_port)
        if key in self.cache:
            return self.cache[key]
        index = int(re.search(r"\[(\d+)\]", start_port).group(1))
        chain = Chain(index)
        net = module.net(start_port)
        seen = set()
        while True:
            found = self.next_element(module, net)
            if len(found) != 1:
                where = chain.flops[-1] if chain.flops else start_port
                what = "reaches no further scan element" if not found else \
                    "feeds several scan elements: " + ", ".join(f"{item[0][0]}.{item[0][1]}" for item in found)
                raise NetlistError(f"{module.name} chain {index}: {where} {what}")
            (load, inversions), = found
            chain.inversions += inversions
            if load[0] == "port":
                chain.end = load[1]
                break
            instance = module.instances[load[0]]
            if load in seen:
                raise NetlistError(f"{module.name} chain {index} loops at {instance.name}")
            seen.add(load)
            if instance.master in self.design.modules:
                child = self.design.module(instance.master)
                inner = self.trace(child, f"scan_in[{load[2]}]")
                chain.flops += [f"{instance.name}/{flop}" for flop in inner.flops]
                chain.roots += [self.resolve_root(module, instance, child, root) for root in inner.roots]
                chain.inversions += inner.inversions
                net = self.pin_net(module, instance, child, inner.end)
                continue
            chain.flops.append(instance.name)
            chain.own += 1
            chain.roots.append(self.clock_root(module, module.net(instance.pins["CLK"][0])))
            if "QN" in instance.pins:
                chain.inversions += 1
                net = module.net(instance.pins["QN"][0])
            else:
                net = module.net(instance.pins["Q"][0])
        self.cache[key] = chain
        return chain

    def scan_flops(self, module):
        count = 0
        for instance in module.instances.values():
            if self.scan_flop(instance.master):
                count += 1
            elif instance.master in self.design.modules:
                count += self.scan_flops(self.design.module(instance.master))
        return count


# STITCH REPORT
def read_report(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise NetlistError(f"{path} has no chain table")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+) -> (\S+)$", line)
        if not match:
            raise NetlistError(f"{path}: unparsed line: {line}")
        index, root, length, first, last = match.groups()
        chains[int(index)] = (root, int(length), first.replace("\\", ""), last.replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", action="append", default=[], help="MODULE=REPORT, one for each level")
    parser.add_argument("--limit", type=int, default=500)
    parser.add_argument("--root-gate", action="append", default=[], help="clock gate that starts a clock of its own")
    parser.add_argument("--first-stage", default="*stage1_q*")
    parser.add_argument("--table", required=True, help="chain table for the bench")
    parser.add_argument("--listing", required=True, help="every chain with its flops")
    args = parser.parse_args()

    failures = []
    try:
        design = Design(args.netlist)
        tracer = Tracer(design, args.top, args.root_gate)
        top = tracer.top
        indexes = sorted(int(bit[len("scan_in["):-1]) for bit in top.port_bits("input") if bit.startswith("scan_in["))
        outputs = sorted(int(bit[len("scan_out["):-1]) for bit in top.port_bits("output") if bit.startswith("scan_out["))
        if not indexes or indexes != outputs:
            raise NetlistError(f"scan_in has {len(indexes)} bits and scan_out {len(outputs)}")
        chains = [tracer.trace(top, f"scan_in[{index}]") for index in indexes]
        reports = {}
        for entry in args.report:
            module, _, path = entry.partition("=")
            reports[module] = read_report(path)
    except (NetlistError, OSError) as error:
        print(f"FAIL scan trace: {error}")
        return 1

    # LIMITS
    on_chains = 0
    for (module, _), chain in sorted(tracer.cache.items()):
        if chain.end != f"scan_out[{chain.index}]":
            failures.append(f"{module} chain {chain.index} ends at {chain.end}")
    for chain in chains:
        on_chains += len(chain.flops)
        if not chain.flops:
            failures.append(f"chain {chain.index} holds no flop")
            continue
        if len(chain.flops) > args.limit:
            failures.append(f"chain {chain.index} holds {len(chain.flops)} flops, over the limit of {args.limit}")
        if len(set(chain.roots)) != 1:
            failures.append(f"chain {chain.index} mixes clock roots {sorted(set(chain.roots))}")
        if fnmatch.fnmatchcase(chain.flops[-1].rpartition("/")[2], args.first_stage):
            failures.append(f"chain {chain.index} ends on synchronizer first stage {chain.flops[-1]}")
    total = tracer.scan_flops(top)
    if on_chains != total:
        failures.append(f"{on_chains} flops on chains, but the netlist holds {total} scan flops")

    # REPORT COMPARISON
    # Each module's chains are held to that module's own stitch report. The top's report lists only the
    # chains of its own flops, so a chain that runs through a partition is held to the partition's report.
    for module, report in reports.items():
        traced = {chain.index: chain for (name, _), chain in tracer.cache.items() if name == module and chain.own}
        for index in sorted(set(report) - set(traced)):
            failures.append(f"{module} chain {index} is in the report but was not traced")
        for index in sorted(set(traced) - set(report)):
            failures.append(f"{module} chain {index} was traced but is not in the report")
        for index in sorted(set(report) & set(traced)):
            chain = traced[index]
            own = [flop for flop in chain.flops if "/" not in flop]
            root = chain.roots[chain.flops.index(own[0])]
            found = (root, len(own), own[0], own[-1])
            if found != report[index]:
                failures.append(f"{module} chain {index}: traced {found[1]} flops on {found[0]}, {found[2]} -> {found[3]}; "
                                f"report {report[index][1]} flops on {report[index][0]}, {report[index][2]} -> {report[index][3]}")
    for module in {name for name, _ in tracer.cache} - set(reports):
        failures.append(f"no stitch report given for {module}")

    if not failures:
        with open(args.table, "w") as handle:
            for chain in chains:
                handle.write(f"{chain.inversions % 2:01x}_{len(chain.flops):04x}\n")
    with open(args.listing, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain.index} root {chain.roots[0] if chain.roots else '-'} flops {len(chain.flops)} "
                         f"inversions {chain.inversions}\n")
            for flop in chain.flops:
                handle.write(f"  {flop}\n")

    lengths = [len(chain.flops) for chain in chains]
    for chain in chains:
        print(f"chain {chain.index:2d} {chain.roots[0] if chain.roots else '-':24s} {len(chain.flops):4d} flops, "
              f"output {'inverted' if chain.inversions % 2 else 'true'}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS scan trace {args.top}: {len(chains)} chains, {on_chains} flops, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
