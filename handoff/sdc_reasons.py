#!/usr/bin/env python3
"""Hand-off SDC: the timer's written constraints with the source's reason above each exception, or the
flow's own above an exception that the flow added."""

import argparse
import re
import sys
import tempfile
import tkinter

EXCEPTIONS = {
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
    "set_case_analysis", "set_disable_timing", "set_logic_zero", "set_logic_one", "set_logic_dc",
    "set_sense", "set_clock_sense", "set_max_time_borrow", "set_data_check", "create_generated_clock",
}
OBJECT_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                  "-rise_through", "-fall_through", "-source", "-master_clock", "-group",
                  "-logically_exclusive", "-physically_exclusive", "-asynchronous"}
VALUE_OPTIONS = {"-name", "-divide_by", "-multiply_by", "-duty_cycle", "-edges", "-edge_shift", "-comment"}
SPLIT_OPTIONS = ("-from", "-to", "-through")
BUILD_PATHS = re.compile(r"/var/|/opt/|/work|build/")
SOURCE_COMMAND = re.compile(r"(^|[;\[{])\s*source\s", re.M)

# STUB COMMANDS
# Every query returns tokens KIND:NAME, so that the source's patterns and the written names can be
# compared without a netlist. The source's helper is not read: its budgets are resolved in the written file.
STUBS = r"""
proc __objects {kind arguments} {
    set names {}
    set skip 0
    foreach word $arguments {
        if {$skip} { set skip 0; continue }
        if {$word in {-filter -of_objects -hsc}} { set skip 1; if {$word eq "-of_objects"} { set skip 2 }; continue }
        if {[string match -* $word]} continue
        foreach name $word { lappend names $kind:$name }
    }
    return $names
}
proc __of_objects {kind arguments} {
    set at [lsearch -exact $arguments -of_objects]
    if {$at < 0} { return [__objects $kind $arguments] }
    set result {}
    foreach token [lindex $arguments $at+1] {
        # The pins on a net can have any name.
        if {[string match net:* $token]} { lappend result $kind:*; continue }
        lappend result $kind:[regsub {^[a-z_]+:} $token {}]/*
    }
    return $result
}
proc get_full_name {object} { regsub {^[a-z_]+:} $object {} }
proc get_property {args} { return 0 }
proc get_ports {args} { __objects port $args }
proc get_pins {args} { __of_objects pin $args }
proc get_cells {args} { __objects cell $args }
proc get_nets {args} { __objects net $args }
proc get_clocks {args} { __objects clock $args }
proc get_lib_cells {args} { __objects lib_cell $args }
proc get_lib_pins {args} { __objects lib_pin $args }
proc all_clocks {args} { return clock:* }
proc all_inputs {args} { return port:* }
proc all_outputs {args} { return port:* }
proc all_registers {args} { return cell:* }
proc current_design {args} { return design }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc mean_clock_arrival {args} { return 0.0 }
proc __record {command args} {
    set line 0
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame line]} { set line [dict get $frame line]; break }
    }
    lappend ::__calls [list $command $line $args]
}
set ::__calls {}
"""

SDC_COMMANDS = (
    "create_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock "
    "set_input_delay set_output_delay set_load set_driving_cell set_input_transition set_timing_derate "
    "set_max_transition set_max_capacitance set_max_fanout set_fanout_load set_units set_operating_conditions "
    "set_wire_load_model set_wire_load_mode set_clock_gating_check set_ideal_network set_ideal_latency "
    "group_path set_max_area set_dont_touch"
).split()


def interpreter(lenient):
    tcl = tkinter.Tcl()
    tcl.eval(STUBS)
    for command in EXCEPTIONS:
        tcl.eval(f"proc {command} {{args}} {{ __record {command} {{*}}$args }}")
    for command in SDC_COMMANDS:
        tcl.eval(f"proc {command} {{args}} {{ __record {command} {{*}}$args }}")
    tcl.eval("rename source __source_file")
    if lenient:
        tcl.eval("proc source {args} {}")
    else:
        # A resolved file needs none of these.
        for command in ("at_mean_arrival", "mean_clock_arrival", "exec", "open", "cd"):
            tcl.eval(f"catch {{rename {command} {{}}}}")
    return tcl


def calls(tcl):
    result = []
    for index in range(int(tcl.eval("llength $::__calls"))):
        command = tcl.eval(f"lindex $::__calls {index} 0")
        line = int(tcl.eval(f"lindex $::__calls {index} 1"))
        count = int(tcl.eval(f"llength [lindex $::__calls {index} 2]"))
        words = [tcl.eval(f"lindex $::__calls {index} 2 {at}") for at in range(count)]
        words = [split_tokens(tcl, word) for word in words]
        result.append((command, line, words))
    return result


def split_tokens(tcl, word):
    """A word that is a list of KIND:NAME tokens becomes a Python list, any other word stays a string."""
    try:
        items = tcl.splitlist(word)
    except tkinter.TclError:
        return word
    flat = []
    for item in items:
        inner = tcl.splitlist(item)
        flat.extend(inner if inner else [item])
    if flat and all(re.match(r"^(port|pin|cell|net|clock|lib_cell|lib_pin):", item) for item in flat):
        return flat
    return word


def parse(command, words):
    """Options, flags and the positional words of one call."""
    options, flags, positional = {}, set(), []
    at = 0
    while at < len(words):
        word = words[at]
        if isinstance(word, str) and word in OBJECT_OPTIONS | VALUE_OPTIONS and at + 1 < len(words):
            value = words[at + 1]
            options.setdefault(word, []).extend(value if isinstance(value, list) else [value])
            at += 2
            continue
        if isinstance(word, str) and re.match(r"^-[a-z_]+$", word):
            flags.add(word)
        else:
            positional.append(word)
        at += 1
    return options, flags, positional


def glob_match(pattern, name):
    name_kind, _, name = name.partition(":")
    kind, _, rest = pattern.partition(":")
    if kind in ("port", "pin", "cell", "net", "clock", "lib_cell", "lib_pin"):
        pattern = rest
    else:
        kind = name_kind
    if kind != name_kind and not (kind == "cell" and name_kind == "pin"):
        return False
    if kind == "cell" and name_kind == "pin":
        pattern += "/*"
    pattern = pattern.replace(".", "/")
    name = name.replace(".", "/")
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None


def number(word):
    try:
        return float(word)
    except (TypeError, ValueError):
        return None


def same_values(source_positional, written_positional):
    source_numbers = [number(w) for w in source_positional if not isinstance(w, list) and number(w) is not None]
    written_numbers = [number(w) for w in written_positional if not isinstance(w, list) and number(w) is not None]
    if len(source_numbers) != len(written_numbers):
        return False
    return all(abs(a - b) <= 1e-3 * max(1.0, abs(a)) for a, b in zip(source_numbers, written_numbers))


def covers(source, written, objects):
    """Whether the source call constrains these written objects in the way the written call does."""
    s_command, _, s_words = source
    w_command, _, w_words = written
    if s_command != w_command:
        return False
    s_options, s_flags, s_positional = parse(s_command, s_words)
    w_options, w_flags, w_positional = parse(w_command, w_words)
    # A hold multicycle counts from the launch clock by default, so the timer writes it without -start.
    if s_command == "set_multicycle_path":
        for flags in (s_flags, w_flags):
            if "-hold" in flags:
                flags.discard("-start")
    if s_flags != w_flags:
        return False
    if not same_values(s_positional, w_positional):
        return False
    for option in set(s_options) | set(w_options):
        if option in SPLIT_OPTIONS and option in objects:
            continue
        s_value, w_value = s_options.get(option, []), w_options.get(option, [])
        if option in VALUE_OPTIONS:
            if [str(v) for v in s_value] != [str(v) for v in w_value] and not same_values(s_value, w_value):
                return False
            continue
        if not all(any(glob_match(p, n) for p in s_value) for n in w_value) or bool(s_value) != bool(w_value):
            return False
    s_objects = [w for w in s_positional if isinstance(w, list)]
    w_objects = [w for w in w_positional if isinstance(w, list)]
    if len(s_objects) != len(w_objects):
        return False
    for s_list, w_list in zip(s_objects, w_objects):
        if not all(any(glob_match(p, n) for p in s_list) for n in w_list):
            return False
    for option, names in objects.items():
        patterns = s_options.get(option, [])
        if not all(any(glob_match(p, n) for p in patterns) for n in names):
            return False
    return True


def reason(lines, line_number):
    """The comment above a source line within its paragraph, without the capital section labels."""
    found = []
    at = line_number - 2
    while at >= 0:
        text = lines[at].strip()
        if not text:
            break
        if text.startswith("#"):
            found.insert(0, text.lstrip("#").strip())
        elif found:
            break
        at -= 1
    sentences = [text for text in found if re.search(r"[a-z]", text)]
    return " ".join(sentences)


def commands(text, tcl):
    """The written file as (first line number, text) of each complete command, comments included."""
    result, pending, start = [], [], 0
    for number_, line in enumerate(text.split("\n"), 1):
        if not pending:
            start = number_
        pending.append(line)
        if line.endswith("\\"):
            continue
        joined = "\n".join(pending)
        if joined.lstrip().startswith("#") or tcl.call("info", "complete", joined) in (1, "1", True):
            result.append((start, joined))
            pending = []
    if pending:
        result.append((start, "\n".join(pending)))
    return result


def own_reason(comments):
    """The flow's reason in the comment lines directly above a written call, below any banner of write_sdc."""
    banners = [at for at, line in enumerate(comments) if re.fullmatch(r"#+", line)]
    if banners:
        comments = comments[banners[-1] + 1:]
    text = " ".join(line.lstrip("#").strip() for line in comments if re.search(r"[a-z]", line))
    return text if "write_sdc" not in text else ""


def token_text(token):
    kind, _, name = token.partition(":")
    return f"[get_{kind}s {{{name}}}]"


def rebuild(command, words, option, names):
    """One written call with the objects of one option narrowed to names."""
    out = [command]
    at = 0
    while at < len(words):
        word = words[at]
        if word == option:
            value = names
        elif isinstance(word, str) and word in OBJECT_OPTIONS and at + 1 < len(words):
            value = words[at + 1]
        else:
            value = None
        if value is not None:
            listed = value if isinstance(value, list) else [value]
            text = token_text(listed[0]) if len(listed) == 1 else "[list " + " ".join(token_text(t) for t in listed) + "]"
            out += [word, text]
            at += 2
            continue
        out.append(token_text(word[0]) if isinstance(word, list) and len(word) == 1 else
                   "[list " + " ".join(token_text(t) for t in word) + "]" if isinstance(word, list) else word)
        at += 1
    return " ".join(out)


def comment(text):
    return "\n".join("# " + line for line in wrap(text, 100))


def wrap(text, width):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}".strip()
    if current:
        lines.append(current)
    return lines


def check(text, name):
    """What integration's timer needs: no sourced helper, no path of this machine, numbers for every budget."""
    problems = []
    for number_, line in enumerate(text.split("\n"), 1):
        if BUILD_PATHS.search(line):
            problems.append(f"{name}:{number_}: path of the build machine: {line[:120]}")
    if SOURCE_COMMAND.search(text):
        problems.append(f"{name}: a source command")
    tcl = interpreter(lenient=False)
    with tempfile.NamedTemporaryFile("w", suffix=".sdc") as copy:
        copy.write(text)
        copy.flush()
        try:
            tcl.call("__source_file", copy.name)
        except tkinter.TclError as error:
            problems.append(f"{name}: does not read without the source's helper: {str(error)[:200]}")
            return problems
    lines = text.split("\n")
    for command, line, words in calls(tcl):
        if command in ("set_input_delay", "set_output_delay"):
            _, _, positional = parse(command, words)
            values = [w for w in positional if not isinstance(w, list)]
            if len(values) != 1 or number(values[0]) is None:
                problems.append(f"{name}:{line}: {command} without a number")
        if command in EXCEPTIONS:
            above = lines[line - 2].strip() if line >= 2 else ""
            if not above.startswith("#") or len(above) < 3:
                problems.append(f"{name}:{line}: {command} without a written reason")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the mode's constraints as written by the team")
    parser.add_argument("--written", required=True, help="the same constraints as the timer wrote them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True, help="first comment line of the hand-off file")
    parser.add_argument("--check-only", action="store_true")
    arguments = parser.parse_args()
    if arguments.check_only:
        problems = check(open(arguments.written).read(), arguments.written)
        for problem in problems:
            print(problem, file=sys.stderr)
        return 1 if problems else 0
    return run(arguments.source, arguments.written, arguments.out, arguments.title)


def run(source, written, out, title):
    """Writes the hand-off SDC, or reports every exception without a reason and returns 1."""
    arguments = argparse.Namespace(source=source, written=written, out=out, title=title)
    source_text = open(arguments.source).read()
    source_lines = source_text.split("\n")
    tcl = interpreter(lenient=True)
    tcl.call("__source_file", arguments.source)
    sources = [call for call in calls(tcl) if call[0] in EXCEPTIONS]

    written_text = open(arguments.written).read()
    problems = []
    output = [comment(arguments.title)]
    above = []
    for start, text in commands(written_text, tkinter.Tcl()):
        stripped = text.strip()
        if stripped.startswith("# generated-by") or stripped.startswith("# libraries"):
            continue
        words_tcl = interpreter(lenient=True)
        word = stripped.split(None, 1)[0] if stripped else ""
        if word not in EXCEPTIONS:
            output.append(text)
            above = above + [stripped] if stripped.startswith("#") else []
            continue

        # An exception that the flow added itself carries its reason directly above it in the written file.
        if own_reason(above):
            output.append(text)
            above = []
            continue
        above = []
        words_tcl.call("eval", stripped)
        written = calls(words_tcl)[0]
        command, _, words = written
        options, _, _ = parse(command, words)

        # Each object of the widest option goes to the first source call that covers it.
        option = max((o for o in SPLIT_OPTIONS if o in options), key=lambda o: len(options[o]), default=None)
        groups = {}
        if option is None:
            match = next((s for s in sources if covers(s, written, {})), None)
            if match is None:
                problems.append(f"{arguments.written}:{start}: no source call matches: {stripped[:120]}")
                continue
            groups[match[1]] = None
        else:
            for name in options[option]:
                match = next((s for s in sources if covers(s, written, {option: [name]})), None)
                if match is None:
                    problems.append(f"{arguments.written}:{start}: no source call matches {name[:120]}: {stripped[:120]}")
                    continue
                groups.setdefault(match[1], []).append(name)
        for line, names in groups.items():
            why = reason(source_lines, line)
            if not why:
                problems.append(f"{arguments.source}:{line}: {command} has no reason above it")
                continue
            output.append(comment(why))
            if len(groups) == 1:
                output.append(text)
            else:
                output.append(rebuild(command, words, option, names))

    result = "\n".join(output) + "\n"
    problems += check(result, arguments.out)
    if problems:
        for problem in problems:
            print(problem, file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
