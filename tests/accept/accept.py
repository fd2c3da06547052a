#!/usr/bin/env python3
"""Acceptance of the hand-off package, from a copy of the package alone."""

import argparse
import concurrent.futures
import fnmatch
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "handoff"))
import sdc_reasons  # noqa: E402
LEVELS = ("rcc_plane", "rcc_top")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SLACK_TOLERANCE_PS = 2.0
MODEL_TOLERANCE_PS = 5.0
MODEL_TOLERANCE_SHARE = 0.03
EDGE_TOLERANCE_UM = 0.001
# Data ports of the east, north and west edges, which the timing model must reproduce.
MODEL_PORTS = {
    "rcc_top": ["plane_valid*", "plane_data*", "plane_credit*", "plane_link_up*", "cpl_*", "evt_*", "s_axi_*"],
    "rcc_plane": ["plane_valid", "plane_data*", "plane_credit", "plane_link_up", "ring_*", "upd_*", "stat_*"],
}

results = []


def record(check, passed, text):
    results.append((check, passed, text))
    print(f"{'PASS' if passed else 'FAIL'} {check}: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.func.sdc", f"{level}.shift.sdc"]
    names += [f"{level}_{corner}.lib" for corner in ("SS", "FF", "TT")]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    return [f"{level}/{name}" for name in names]


# MANIFEST AND CONTENTS
def check_manifest(package):
    rows = read_table(os.path.join(package, "MANIFEST.tsv"))
    listed = {row["file"] for row in rows}
    problems = []
    for row in rows:
        path = os.path.join(package, row["file"])
        if not os.path.isfile(path):
            problems.append(f"{row['file']} missing")
        elif os.path.getsize(path) != int(row["bytes"]) or sha256(path) != row["sha256"]:
            problems.append(f"{row['file']} differs from its manifest row")
    for root, _, files in os.walk(package):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), package)
            if relative != "MANIFEST.tsv" and relative not in listed:
                problems.append(f"{relative} not in the manifest")
    runs = {(row["run"], row["commit"]) for row in rows}
    if len(runs) != 1:
        problems.append(f"files of more than one run or commit: {sorted(runs)}")
    record("manifest", not problems, "; ".join(problems) or f"{len(rows)} files, run {rows[0]['run']}, commit {rows[0]['commit']}")

    missing = [name for level in LEVELS for name in expected_files(level) if name not in listed]
    for name in ("signoff_figures.tsv",):
        if name not in listed:
            missing.append(name)
    if not any(name.startswith("skew_schedule") for name in listed):
        missing.append("skew schedule")
    record("contents", not missing, "missing " + ", ".join(missing) if missing else "every view, corner and mode present")


# CONSTRAINTS
def check_sdc(package):
    for level in LEVELS:
        for mode in MODES:
            path = os.path.join(package, level, f"{level}.{mode}.sdc")
            if not os.path.exists(path):
                record(f"sdc/{level}/{mode}", False, "missing")
                continue
            problems = sdc_reasons.check(open(path).read(), os.path.basename(path))
            record(f"sdc/{level}/{mode}", not problems, "; ".join(problems[:10]) if problems else
                   "reads without the helper, no build path, every budget a number, a reason above every exception")


# PORT LISTS
def lef_pins(path, level):
    text = open(path).read()
    macro = re.search(rf"MACRO {re.escape(level)}\b(.*?)END {re.escape(level)}\b", text, re.S)
    if not macro:
        raise ValueError(f"{path}: no macro {level}")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for match in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", body, re.S):
        name, pin = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin).group(1).lower()
        shapes = []
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", pin):
            if token.group(1):
                layer = token.group(1)
            else:
                shapes.append((layer, *map(float, token.group(2).split())))
        pins[name] = {"direction": direction, "shapes": shapes}
    return pins, width, height


def liberty_pins(path):
    text = open(path).read()
    widths = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        values = dict(re.findall(r"(\w+)\s*:\s*([\w.]+)", match.group(2)))
        widths[match.group(1)] = (int(values["bit_from"]), int(values["bit_to"]))
    pins, buses = {}, {}
    cell = re.search(r"\bcell\s*\(", text)
    body = text[cell.start():]
    for match in re.finditer(r'\n\s*(bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
        kind, name = match.groups()
        block = body[match.end():match.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        if kind == "bus":
            bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', block).group(1)
            high, low = widths[bus_type]
            buses[name] = (max(high, low), min(high, low), direction.group(1))
        elif "[" not in name and direction:
            pins[name] = direction.group(1)
    for name, (high, low, direction) in buses.items():
        for bit in range(low, high + 1):
            pins[f"{name}[{bit}]"] = direction
    return pins, {name: high - low + 1 for name, (high, low, _) in buses.items()}


def netlist_pins(path, level):
    text = open(path).read()
    module = re.search(rf"\bmodule\s+{re.escape(level)}\b(.*?)\bendmodule", text, re.S).group(1)
    pins, buses = {}, {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module):
        direction, high, low, names = match.groups()
        for name in (n.strip() for n in names.split(",")):
            if high is None:
                pins[name] = direction
            else:
                first, last = sorted((int(high), int(low)))
                buses[name] = last - first + 1
                for bit in range(first, last + 1):
                    pins[f"{name}[{bit}]"] = direction
    return pins, buses


def gds_labels(path, level):
    import klayout.db as db
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    layout.read(path, options)
    cell = layout.cell(level)
    if cell is None:
        raise ValueError(f"{path}: no cell {level}")
    labels = {}
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            text = shape.text
            position = (text.x * layout.dbu, text.y * layout.dbu)
            labels.setdefault(text.string, []).append(position)
    return labels


def bus_widths(pins):
    widths = {}
    for name in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            widths[match.group(1)] = widths.get(match.group(1), 0) + 1
    return widths


def check_ports(package, level):
    problems = []
    lef, width, height = lef_pins(os.path.join(package, level, f"{level}.lef"), level)
    supplies = {name for name in lef if name in ("VDD", "VSS")}
    lef_signals = {name: pin["direction"] for name, pin in lef.items() if name not in supplies}
    netlist, netlist_buses = netlist_pins(os.path.join(package, level, f"{level}.v"), level)
    views = {"LEF": lef_signals, "netlist": netlist}
    for corner in ("SS", "FF", "TT"):
        pins, buses = liberty_pins(os.path.join(package, level, f"{level}_{corner}.lib"))
        views[f"Liberty {corner}"] = pins
        for name, count in buses.items():
            if netlist_buses.get(name) != count:
                problems.append(f"bus {name} is {count} wide in Liberty {corner} and {netlist_buses.get(name)} in the netlist")
    labels = gds_labels(os.path.join(package, level, f"{level}.gds"), level)

    reference = views["netlist"]
    for view, pins in views.items():
        for name in sorted(set(reference) ^ set(pins)):
            problems.append(f"{name} in {'the netlist' if name in reference else view} only ({view})")
        for name in sorted(set(reference) & set(pins)):
            if pins[name] != reference[name]:
                problems.append(f"{name} is {pins[name]} in {view} and {reference[name]} in the netlist")
    for name, count in bus_widths(lef_signals).items():
        if netlist_buses.get(name) != count:
            problems.append(f"bus {name} has {count} bits in the LEF and {netlist_buses.get(name)} in the netlist")

    # A label must name every pin and stand on one of its shapes.
    for name, pin in lef.items():
        if name not in labels:
            problems.append(f"{name} has no label in the GDS")
            continue
        on_shape = any(x0 - EDGE_TOLERANCE_UM <= x <= x1 + EDGE_TOLERANCE_UM and y0 - EDGE_TOLERANCE_UM <= y <= y1 + EDGE_TOLERANCE_UM
                       for x, y in labels[name] for _, x0, y0, x1, y1 in pin["shapes"])
        if not on_shape:
            problems.append(f"the GDS label of {name} lies off its LEF shapes")
    extra = sorted(set(labels) - set(lef))
    if extra:
        problems.append(f"GDS labels without a LEF pin: {', '.join(extra[:10])}")
    for supply in ("VDD", "VSS"):
        if supply not in lef:
            problems.append(f"no {supply} pin in the LEF")
    record(f"ports/{level}", not problems, "; ".join(problems[:20]) + (f" and {len(problems) - 20} more" if len(problems) > 20 else "")
           if problems else f"{len(reference)} signal bits agree in LEF, Liberty SS/FF/TT, netlist and GDS labels")
    return lef, width, height


def pin_edge(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if abs(x0) <= EDGE_TOLERANCE_UM:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) <= EDGE_TOLERANCE_UM:
        return "east", (y0 + y1) / 2
    if abs(y0) <= EDGE_TOLERANCE_UM:
        return "south", (x0 + x1) / 2
    if abs(y1 - height) <= EDGE_TOLERANCE_UM:
        return "north", (x0 + x1) / 2
    return "inside", None


def check_pin_plan(level, lef, width, height):
    plan = [row for row in read_table(os.path.join(HERE, "pin_plan.tsv")) if row["level"] == level]
    problems = []
    for name, pin in sorted(lef.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        row = next((row for row in plan if any(fnmatch.fnmatchcase(base, p) for p in row["pins"].split())), None)
        if row is None:
            problems.append(f"{name} has no planned edge")
            continue
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
        for shape in pin["shapes"]:
            if shape[0] != row["layer"]:
                problems.append(f"{name} is on {shape[0]}, planned {row['layer']}")
            if row["edge"] == "supply":
                continue
            edge, along = pin_edge(shape, width, height)
            if edge != row["edge"]:
                problems.append(f"{name} is on the {edge} edge, planned {row['edge']}")
            elif row["from_um"] != "*" and not float(row["from_um"]) <= along <= float(row["to_um"]):
                problems.append(f"{name} at {along:.3f} um, planned {row['from_um']} to {row['to_um']} um")
    record(f"pin_plan/{level}", not problems, "; ".join(problems[:20]) + (f" and {len(problems) - 20} more" if len(problems) > 20 else "")
           if problems else f"{len(lef)} pins on their planned edges and layers")


# TIMING SESSIONS
def kit_libraries(platform, corner, work):
    folder = os.path.join(work, "lib")
    os.makedirs(folder, exist_ok=True)
    kit = os.path.join(platform, "lib", "NLDM")
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        names = [f"asap7sc7p5t_AO_{flavour}_{corner}_nldm_211120.lib", f"asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib",
                 f"asap7sc7p5t_OA_{flavour}_{corner}_nldm_211120.lib", f"asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib",
                 f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"]
        for name in names:
            plain = os.path.join(kit, name)
            if os.path.exists(plain):
                libraries.append(plain)
                continue
            target = os.path.join(folder, name)
            if not os.path.exists(target):
                with gzip.open(plain + ".gz", "rb") as source, open(target + ".part", "wb") as copy:
                    shutil.copyfileobj(source, copy)
                os.rename(target + ".part", target)
            libraries.append(target)
    libraries += [os.path.join(kit, "fakeregfile_128x64.lib"), os.path.join(kit, "fakeregfile_32x46.lib")]
    return libraries


def run_sta(script, environment, log, timer, timeout):
    env = dict(os.environ, **environment)
    with open(log, "w") as handle:
        try:
            code = subprocess.run([timer, "-no_splash", "-exit", os.path.join(HERE, script)], env=env,
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timed out"
    text = open(log, errors="replace").read()
    if code != 0:
        return f"exit {code}"
    errors = [line for line in text.split("\n") if line.startswith("Error")]
    if errors:
        return errors[0][:200]
    missing = [line for line in text.split("\n") if re.match(r"Warning \d+: .*\.spef.* not found", line)]
    if missing:
        return f"{len(missing)} SPEF names not found in the netlist, e.g. {missing[0][-80:]}"
    return None


def timing_job(package, work, level, mode, corner, arguments):
    libraries = kit_libraries(arguments.platform, corner, work)
    if level == "rcc_top":
        libraries.append(os.path.join(package, "rcc_plane", f"rcc_plane_{corner}.lib"))
    for path in libraries:
        if not os.path.exists(path):
            return level, mode, corner, f"missing {os.path.basename(path)}", None
    name = f"{level}.{mode}.{corner}"
    result = os.path.join(work, "timing", name + ".tsv")
    error = run_sta("timing.tcl", {
        "ACCEPT_LIBS": " ".join(libraries), "ACCEPT_TOP": level,
        "ACCEPT_NETLIST": os.path.join(package, level, f"{level}.v"),
        "ACCEPT_SDC": os.path.join(package, level, f"{level}.{mode}.sdc"),
        "ACCEPT_SPEF": os.path.join(package, level, f"{level}_{corner}.spef"),
        "ACCEPT_RESULT": result}, os.path.join(work, "timing", name + ".log"), arguments.timer, arguments.timeout)
    if error:
        return level, mode, corner, error, None
    figures = {}
    for line in open(result):
        fields = line.rstrip("\n").split("\t")
        figures[fields[0]] = fields[1:]
    return level, mode, corner, None, figures


def check_timing(package, work, arguments, pool):
    os.makedirs(os.path.join(work, "timing"), exist_ok=True)
    signed = {}
    for row in read_table(os.path.join(package, "signoff_figures.tsv")):
        signed[(row["level"], row["mode"], row["corner"], row["check"])] = float(row["slack_ps"])
    jobs = [pool.submit(timing_job, package, work, level, mode, corner, arguments)
            for level in LEVELS for mode in MODES for corner in CORNERS]
    for job in jobs:
        level, mode, corner, error, figures = job.result()
        label = f"timing/{level}/{mode}/{corner}"
        if error:
            record(label, False, f"the session failed: {error}")
            continue
        texts, passed = [], True
        for check in ("setup", "hold"):
            key = (level, mode, corner, check)
            if key not in signed:
                passed = False
                texts.append(f"{check}: no sign-off figure in the package")
                continue
            ours = float(figures[check][0])
            delta = ours - signed[key]
            passed &= abs(delta) <= SLACK_TOLERANCE_PS
            texts.append(f"{check} {ours:.2f} ps against sign-off {signed[key]:.2f} ps ({delta:+.2f}) at {figures[check][1]}")
        count, exempt, examples = (figures.get("unconstrained", []) + [None, None, ""])[:3]
        if count is None or exempt is None:
            passed = False
            texts.append("no count of unconstrained endpoints")
        elif int(count):
            passed = False
            texts.append(f"{count} endpoints unconstrained, among them {examples}")
        else:
            texts.append("every endpoint constrained" + (f" but {exempt} clock-gate test pins and clock ports" if int(exempt) else ""))
        record(label, passed, "; ".join(texts))


# TIMING MODEL AGAINST THE NETLIST
def sdc_commands(path):
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield pending + line
        pending = ""


def generated_clocks(sdc):
    """Each generated clock's master, and the port that it stands on, if any."""
    masters = {}
    for command in sdc_commands(sdc):
        match = re.match(r"create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\].*\[get_(ports|pins) \{(\S+)\}\]\s*$", command)
        if match:
            masters[match.group(1)] = (match.group(2), match.group(4) if match.group(3) == "ports" else None)
    return masters


def root_clock(clock, masters):
    while clock in masters:
        clock = masters[clock][0]
    return clock


def port_clocks(sdc):
    """Each data port's clock in the mode's SDC, with the divided and forwarded clocks counted from their root clock."""
    masters = generated_clocks(sdc)
    clocks = {}
    for command in sdc_commands(sdc):
        match = re.match(r"set_(input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$", command)
        if match:
            clocks[match.group(3)] = root_clock(match.group(2), masters)
    for clock, (_, port) in masters.items():
        if port:
            clocks[port] = root_clock(clock, masters)
    return clocks


def forwarded_ports(sdc):
    return {port for _, port in generated_clocks(sdc).values() if port}


def characterization_sdc(sdc, target, ports, clocks, with_netlist):
    # The model's checks carry the block's derates, while its delay arcs are written underated and take
    # the derates of the session that reads them, as a cell's do. The model side therefore keeps the
    # design-wide derates and drops those of the block's own cells.
    kept = ["create_clock", "set_propagated_clock", "set_case_analysis", "set_load"]
    if with_netlist:
        kept += ["create_generated_clock", "set_timing_derate"]
    lines = [command for command in sdc_commands(sdc) if command.split(" ", 1)[0] in kept]
    if not with_netlist:
        lines += [command for command in sdc_commands(sdc)
                  if command.startswith("set_timing_derate") and "[get_" not in command]
    for port, direction in ports:
        # A forwarded clock's port is read from its arrivals on both sides, and takes no delay.
        if direction == "forwarded":
            continue
        kind = "input" if direction == "input" else "output"
        lines.append(f"set_{kind}_delay 0 -clock [get_clocks {{{clocks[port]}}}] [get_ports {{{port}}}]")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bus_groups(netlist_ports):
    buses = {}
    for name, direction in netlist_ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    return buses


def wrapper(level, netlist_ports, target):
    """A top of one instance of the block, with every pin on a port of the same name."""
    buses = bus_groups(netlist_ports)
    declarations, connections = [], []
    for base, (direction, bits) in sorted(buses.items()):
        size = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {size}{base};")
        connections.append(f"    .{base}({base})")
    with open(target, "w") as handle:
        handle.write(f"module {level}_model_top ({', '.join(sorted(buses))});\n" + "\n".join(declarations) + "\n")
        handle.write(f"  {level} u_block (\n" + ",\n".join(connections) + ");\nendmodule\n")


def model_job(package, work, level, corner, netlist, arguments):
    libraries = kit_libraries(arguments.platform, corner, work)
    folder = os.path.join(work, "model")
    sdc = os.path.join(package, level, f"{level}.func.sdc")
    clocks = port_clocks(sdc)
    netlist_ports, _ = netlist_pins(os.path.join(package, level, f"{level}.v"), level)
    # A forwarded clock's port is compared by its arrivals, each counted from the edge that launches it.
    forwarded = forwarded_ports(sdc)
    ports = sorted((name, "forwarded" if name in forwarded else direction) for name, direction in netlist_ports.items()
                   if (any(fnmatch.fnmatchcase(name, p) for p in MODEL_PORTS[level]) or name in forwarded) and name in clocks)
    port_list = os.path.join(folder, f"{level}.ports")
    with open(port_list, "w") as handle:
        handle.writelines(f"{name}\t{direction}\n" for name, direction in ports)
    name = f"{level}.{corner}.{'netlist' if netlist else 'model'}"
    setup = os.path.join(folder, name + ".sdc")
    characterization_sdc(sdc, setup, ports, clocks, netlist)
    if netlist:
        if level == "rcc_top":
            libraries.append(os.path.join(package, "rcc_plane", f"rcc_plane_{corner}.lib"))
        environment = {"ACCEPT_NETLIST": os.path.join(package, level, f"{level}.v"), "ACCEPT_TOP": level,
                       "ACCEPT_SPEF": os.path.join(package, level, f"{level}_{corner}.spef")}
    else:
        libraries = [os.path.join(package, level, f"{level}_{corner}.lib")]
        top = os.path.join(folder, f"{level}_model_top.v")
        wrapper(level, netlist_ports, top)
        environment = {"ACCEPT_NETLIST": top, "ACCEPT_TOP": f"{level}_model_top", "ACCEPT_SPEF": ""}
    result = os.path.join(folder, name + ".tsv")
    environment.update({"ACCEPT_LIBS": " ".join(libraries), "ACCEPT_SDC": setup, "ACCEPT_PORTS": port_list, "ACCEPT_RESULT": result})
    error = run_sta("ports.tcl", environment, os.path.join(folder, name + ".log"), arguments.timer, arguments.timeout)
    if error:
        return error, None
    figures = {}
    for line in open(result):
        port, quantity, value = line.rstrip("\n").split("\t")
        figures[(port, quantity)] = value
    return None, figures


def check_model(package, work, arguments, pool):
    os.makedirs(os.path.join(work, "model"), exist_ok=True)
    jobs = {(level, corner, netlist): pool.submit(model_job, package, work, level, corner, netlist, arguments)
            for level in LEVELS for corner in CORNERS for netlist in (True, False)}
    for level in LEVELS:
        for corner in CORNERS:
            label = f"model/{level}/{corner}"
            error_netlist, netlist = jobs[(level, corner, True)].result()
            error_model, model = jobs[(level, corner, False)].result()
            if error_netlist or error_model:
                record(label, False, f"the session failed: {error_netlist or error_model}")
                continue
            problems, worst, untimed = [], (0.0, ""), []
            for key, value in sorted(netlist.items()):
                # A pin that the netlist times nowhere (an unread input or a constant output) must have no arc in the model either.
                if value == "unconstrained" and model.get(key) == "unconstrained":
                    untimed.append(key[0])
                    continue
                if value == "unconstrained" or model.get(key) in (None, "unconstrained"):
                    problems.append(f"{key[0]} {key[1]}: netlist {value}, model {model.get(key)}")
                    continue
                delta = float(model[key]) - float(value)
                limit = max(MODEL_TOLERANCE_PS, MODEL_TOLERANCE_SHARE * abs(float(value)))
                if abs(delta) > abs(worst[0]):
                    worst = (delta, f"{key[0]} {key[1]} (netlist {float(value):.1f} ps, model {float(model[key]):.1f} ps)")
                if abs(delta) > limit:
                    problems.append(f"{key[0]} {key[1]}: netlist {float(value):.1f} ps, model {float(model[key]):.1f} ps")
            summary = f"{len(netlist) - len(untimed)} port figures, largest difference {worst[0]:+.1f} ps at {worst[1]}"
            if untimed:
                summary += f"; untimed in both: {', '.join(untimed)}"
            record(label, not problems, f"{len(problems)} outside {MODEL_TOLERANCE_PS:.0f} ps or 3%: " + "; ".join(problems[:12])
                   + f"; {summary}" if problems else summary)
            with open(os.path.join(work, "model", f"{level}.{corner}.compare.tsv"), "w") as handle:
                handle.write("port\tquantity\tnetlist_ps\tmodel_ps\n")
                for key, value in sorted(netlist.items()):
                    handle.write(f"{key[0]}\t{key[1]}\t{value}\t{model.get(key)}\n")


# TWO COPIES
def check_two_copies(package, work, arguments, pool):
    folder = os.path.join(work, "chip")
    os.makedirs(folder, exist_ok=True)
    lef, width, height = lef_pins(os.path.join(package, "rcc_top", "rcc_top.lef"), "rcc_top")
    netlist_ports, _ = netlist_pins(os.path.join(package, "rcc_top", "rcc_top.v"), "rcc_top")

    # Outline: the copies side by side, 10 um apart and 10 um from the chip edge.
    margin = 10.0
    places = {"u_host0": (margin, margin), "u_host1": (2 * margin + width, margin)}
    chip = (3 * margin + 2 * width, 2 * margin + height)
    boxes = {name: (x, y, x + width, y + height) for name, (x, y) in places.items()}
    problems = []
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 < 0 or y0 < 0 or x1 > chip[0] or y1 > chip[1]:
            problems.append(f"{name} outside the chip")
    (a, b) = boxes.values()
    if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
        problems.append("the copies overlap")

    # Chip netlist: each copy's pins on ports of their own, and both copies on the chip's supplies. The
    # timer takes no supply pin as a net pin, so the shared nets that it counts are signal nets alone.
    groups = bus_groups(netlist_ports)
    supplies = sorted(name for name in lef if name in ("VDD", "VSS"))
    ports, declarations, instances = [], [f"  supply1 {name};" if name == "VDD" else f"  supply0 {name};" for name in supplies], []
    for index, instance in enumerate(places):
        connections = [f"    .{name}({name})" for name in supplies]
        for base, (direction, bits) in sorted(groups.items()):
            port = f"h{index}_{base}"
            ports.append(port)
            size = f"[{max(bits)}:{min(bits)}] " if bits else ""
            declarations.append(f"  {direction} {size}{port};")
            connections.append(f"    .{base}({port})")
        instances.append(f"  rcc_top {instance} (\n" + ",\n".join(connections) + ");")
    netlist = os.path.join(folder, "chip.v")
    with open(netlist, "w") as handle:
        handle.write(f"module chip ({', '.join(ports)});\n" + "\n".join(declarations) + "\n" + "\n".join(instances) + "\nendmodule\n")
    with open(os.path.join(folder, "chip.place.tsv"), "w") as handle:
        handle.write(f"chip\t0\t0\t{chip[0]:.3f}\t{chip[1]:.3f}\n")
        handle.writelines(f"{name}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\n" for name, (x0, y0, x1, y1) in boxes.items())

    # Every data pin takes a budget, and a pin may go untimed only where the model has no arc on it.
    data = [name for name in netlist_ports if any(fnmatch.fnmatchcase(name, p) for p in MODEL_PORTS["rcc_top"])]
    budgets = read_table(os.path.join(HERE, "budgets.tsv"))
    for name in sorted(data):
        if not any(row["direction"] == netlist_ports[name] and any(fnmatch.fnmatchcase(name, p) for p in row["pins"].split())
                   for row in budgets):
            problems.append(f"{name} has no budget")

    jobs = [pool.submit(chip_job, package, folder, netlist, corner, arguments) for corner in CORNERS]
    for job in jobs:
        corner, error, figures = job.result()
        if error:
            problems.append(f"{corner}: the session failed: {error}")
            continue
        shared = int(figures["shared_nets"][0][0])
        if shared:
            names = [row[0] for row in figures.get("shared_net", [])]
            problems.append(f"{corner}: {shared} nets join pins of both copies: {', '.join(names[:10])}")
        clocks = {row[0]: row[1] for row in figures.get("clock", [])}
        for index, instance in enumerate(places):
            if clocks.get(f"h{index}_cfg_clk_out") != f"{instance}/cfg_clk_out":
                problems.append(f"{corner}: no forwarded clock on {instance}/cfg_clk_out")
        without_arc = model_pins_without_arcs(os.path.join(package, "rcc_top", f"rcc_top_{corner}.lib"))
        for port in sorted(forwarded_ports(os.path.join(package, "rcc_top", "rcc_top.func.sdc")) & without_arc):
            problems.append(f"{corner}: the model has no arc on the forwarded clock {port}")
        untimed = sorted({row[0] for row in figures.get("unconstrained", [])})
        missed = [name for name in untimed if name.split("_", 1)[1] not in without_arc]
        if missed:
            problems.append(f"{corner}: {len(missed)} data pins of the copies untimed although the model has arcs on them: "
                            + ", ".join(missed[:10]))
        for check in ("setup", "hold"):
            slacks = [float(figures[f"{check}_{index}"][0][0]) for index in (0, 1)]
            if min(slacks) < 0:
                problems.append(f"{corner} {check} slack {min(slacks):.1f} ps at the budgets, at {figures[f'{check}_0'][0][1]}")
            if abs(slacks[0] - slacks[1]) > 0.01:
                problems.append(f"{corner} {check}: the copies differ ({slacks[0]:.2f} and {slacks[1]:.2f} ps)")
        print(f"     two copies at {corner}: setup {figures['setup_0'][0][0]} and {figures['setup_1'][0][0]} ps "
              f"at {figures['setup_0'][0][1]}, hold {figures['hold_0'][0][0]} and {figures['hold_1'][0][0]} ps at "
              f"{figures['hold_0'][0][1]}, {shared} shared nets, {len(untimed)} pins without an arc in the model: "
              f"{', '.join(untimed)}", flush=True)
    record("two_copies", not problems, "; ".join(problems) if problems else
           f"two copies in a {chip[0]:.1f} x {chip[1]:.1f} um outline, sharing {' and '.join(supplies)} and no signal net, "
           f"every data pin budgeted, AXI4-Lite against each copy's cfg_clk_out, budgets met at SS and FF")


def model_pins_without_arcs(path):
    text = open(path).read()
    pins = set()
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        depth, at = 1, match.end()
        while depth:
            at = min(index for index in (text.find("{", at), text.find("}", at)) if index >= 0)
            depth += 1 if text[at] == "{" else -1
            at += 1
        if "related_pin" not in text[match.end():at]:
            pins.add(match.group(1))
    return pins


def reference_arrivals(package, folder, sdc, corner, arguments):
    """Early and late clock arrival in ps at the reference register of each clock in the hand-off constraints."""
    references = {}
    for command in sdc_commands(sdc):
        pin = re.search(r"-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\]", command)
        if not pin:
            continue
        name = pin.group(1) or pin.group(2)
        clock = re.search(r"-clock \[get_clocks \{?([^}\]\s]+)\}?\]", command)
        if not clock:
            raise ValueError(f"a reference pin without its clock: {command[:120]}")
        references.setdefault(clock.group(1), set()).add(name)
    for clock, pins in references.items():
        if len(pins) != 1:
            raise ValueError(f"{clock} has {len(pins)} reference pins, for one")
    if not references:
        raise ValueError("the hand-off constraints name no reference pin")
    libraries = kit_libraries(arguments.platform, corner, folder) + [os.path.join(package, "rcc_plane", f"rcc_plane_{corner}.lib")]
    # The model's arcs count from its clock pin without a driving cell, so the arrivals are taken so too.
    undriven = os.path.join(folder, f"references.{corner}.sdc")
    with open(undriven, "w") as handle:
        handle.writelines(line for line in open(sdc) if not line.startswith("set_driving_cell"))
    result = os.path.join(folder, f"references.{corner}.tsv")
    error = run_sta("insertion.tcl", {
        "ACCEPT_LIBS": " ".join(libraries), "ACCEPT_TOP": "rcc_top",
        "ACCEPT_NETLIST": os.path.join(package, "rcc_top", "rcc_top.v"), "ACCEPT_SDC": undriven,
        "ACCEPT_SPEF": os.path.join(package, "rcc_top", f"rcc_top_{corner}.spef"),
        "ACCEPT_REFERENCES": " ".join(f"{clock} {{{next(iter(pins))}}}" for clock, pins in sorted(references.items())),
        "ACCEPT_RESULT": result}, os.path.join(folder, f"references.{corner}.log"), arguments.timer, arguments.timeout)
    if error:
        raise ValueError(f"the reference arrivals at {corner} failed: {error}")
    arrivals = {}
    for line in open(result):
        clock, _, early, late = line.rstrip("\n").split("\t")
        arrivals[clock] = (float(early), float(late))
    if set(arrivals) != set(references):
        raise ValueError(f"reference arrivals found for {sorted(arrivals)}, for {sorted(references)}")
    return arrivals


def chip_job(package, folder, netlist, corner, arguments):
    budgets = read_table(os.path.join(HERE, "budgets.tsv"))
    sdc = os.path.join(package, "rcc_top", "rcc_top.func.sdc")
    try:
        insertion = reference_arrivals(package, folder, sdc, corner, arguments)
    except ValueError as problem:
        return corner, str(problem), None
    periods, uncertainties, derates = {}, [], []
    for command in sdc_commands(sdc):
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", command)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = re.match(r"set_clock_uncertainty (-setup|-hold) ([\d.]+) (\S+)$", command)
        if match:
            uncertainties.append(match.groups())
        if command.startswith("set_timing_derate") and "[get_" not in command:
            derates.append(command)
    netlist_ports, _ = netlist_pins(os.path.join(package, "rcc_top", "rcc_top.v"), "rcc_top")
    lines = list(derates)
    for index, instance in enumerate(("u_host0", "u_host1")):
        prefix = f"h{index}_"
        for clock, period in periods.items():
            lines.append(f"create_clock -name {prefix}{clock} -period {period} [get_ports {prefix}{clock}]")
        # The forwarded clock follows the model's arc from core_clk, high in the first half of every second core cycle.
        lines.append(f"create_generated_clock -name {prefix}cfg_clk_out -source [get_ports {prefix}core_clk] -edges {{1 2 5}} "
                     f"[get_pins {instance}/cfg_clk_out]")
        lines.append(f"set_propagated_clock [get_clocks {prefix}*]")
        for side, value, clock in uncertainties:
            if clock in periods or clock == "cfg_clk_out":
                lines.append(f"set_clock_uncertainty {side} {value} [get_clocks {prefix}{clock}]")
        lines.append(f"set_case_analysis 0 [get_ports {{{prefix}test_mode {prefix}scan_en}}]")
        # The model checks and launches the AXI4-Lite pins on core_clk, every other edge of which is a
        # cfg_clk edge. These multicycles keep the cfg_clk_out edges: setup on the next cfg_clk edge, hold
        # on the same one. Each hold multiplier names its clock, because a hold multiplier counts launch
        # periods unless told otherwise.
        lines.append(f"set_multicycle_path -setup 2 -from [get_clocks {prefix}cfg_clk_out] -to [get_clocks {prefix}core_clk]")
        lines.append(f"set_multicycle_path -hold -end 1 -from [get_clocks {prefix}cfg_clk_out] -to [get_clocks {prefix}core_clk]")
        lines.append(f"set_multicycle_path -setup -start 2 -from [get_clocks {prefix}core_clk] -to [get_clocks {prefix}cfg_clk_out]")
        lines.append(f"set_multicycle_path -hold -start 1 -from [get_clocks {prefix}core_clk] -to [get_clocks {prefix}cfg_clk_out]")
        for row in budgets:
            for name, direction in sorted(netlist_ports.items()):
                if direction != row["direction"] or not any(fnmatch.fnmatchcase(name, p) for p in row["pins"].split()):
                    continue
                port = prefix + name
                plane = re.match(r"plane_\w+?(\d)", name)
                clock = f"plane_clk{plane.group(1)}" if row["clock"] == "plane_clk" else row["clock"]
                kind = "input" if direction == "input" else "output"
                # A budget with a reference register counts from that register's clock arrival, late for the
                # maximum and early for the minimum. The others count from the clock at the pin.
                early, late = insertion.get(row["clock"], (0.0, 0.0))
                if kind == "input":
                    high, low = late + float(row["max_ps"]), early + float(row["min_ps"])
                else:
                    high, low = float(row["max_ps"]) - early, float(row["min_ps"]) - late
                lines.append(f"set_{kind}_delay -max {high:.3f} -clock {prefix}{clock} [get_ports {{{port}}}]")
                lines.append(f"set_{kind}_delay -min {low:.3f} -clock {prefix}{clock} [get_ports {{{port}}}]")
    constraints = os.path.join(folder, f"chip.{corner}.sdc")
    with open(constraints, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = os.path.join(folder, f"chip.{corner}.tsv")
    error = run_sta("chip.tcl", {"ACCEPT_LIBS": os.path.join(package, "rcc_top", f"rcc_top_{corner}.lib"),
                                 "ACCEPT_NETLIST": netlist, "ACCEPT_TOP": "chip", "ACCEPT_SDC": constraints,
                                 "ACCEPT_RESULT": result}, os.path.join(folder, f"chip.{corner}.log"),
                    arguments.timer, arguments.timeout)
    if error:
        return corner, error, None
    figures = {}
    for line in open(result):
        fields = line.rstrip("\n").split("\t")
        figures.setdefault(fields[0], []).append(fields[1:])
    return corner, None, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--work", required=True, help="an empty folder, or one this script made before")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--checks", default="sdc,ports,timing,model,copies")
    arguments = parser.parse_args()
    checks = arguments.checks.split(",")

    # Only the package is copied, so that no check can reach the build.
    work = os.path.abspath(arguments.work)
    if os.path.exists(work):
        shutil.rmtree(work)
    package = os.path.join(work, "package")
    shutil.copytree(arguments.package, package)

    if not os.path.exists(os.path.join(package, "MANIFEST.tsv")):
        record("manifest", False, "no MANIFEST.tsv")
    else:
        check_manifest(package)
    if "sdc" in checks:
        check_sdc(package)
    if {"timing", "model"} & set(checks):
        for corner in CORNERS:
            kit_libraries(arguments.platform, corner, work)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        for level in LEVELS:
            if "ports" not in checks:
                break
            try:
                lef, width, height = check_ports(package, level)
                check_pin_plan(level, lef, width, height)
            except (OSError, ValueError, AttributeError, KeyError) as error:
                record(f"ports/{level}", False, f"could not read the views: {error}")
        for check, function in (("timing", check_timing), ("model", check_model), ("copies", check_two_copies)):
            if check not in checks:
                continue
            try:
                function(package, work, arguments, pool)
            except (OSError, ValueError, KeyError) as error:
                record(check, False, f"could not run: {error}")

    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
