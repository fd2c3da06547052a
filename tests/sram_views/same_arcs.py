import re
import sys

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class ParseError(Exception):
    pass


def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"unreadable text at offset {position}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            found.append(token)
        position = match.end()
    return found


def value(token):
    """A quoted list of numbers becomes its numbers, anything else its text."""
    text = token.strip('"')
    try:
        return tuple(float(number) for number in text.replace(",", " ").split())
    except ValueError:
        return text


def parse(items, index, closing):
    """Groups as (name, arguments, attributes, groups) up to the closing token."""
    attributes, groups = [], []
    while items[index] != closing:
        name = items[index]
        if items[index + 1] == ":":
            end = index + 2
            while items[end] != ";":
                if items[end] in "{}":
                    raise ParseError(f"attribute {name} has no semicolon")
                end += 1
            attributes.append((name, tuple(value(token) for token in items[index + 2:end])))
            index = end + 1
        elif items[index + 1] == "(":
            end = items.index(")", index)
            arguments = tuple(value(token) for token in items[index + 2:end] if token != ",")
            if items[end + 1] == "{":
                inner_attributes, inner_groups, index = parse(items, end + 2, "}")
                groups.append((name, arguments, inner_attributes, inner_groups))
                index += 1
            else:
                attributes.append((name, arguments))
                index = end + 2 if items[end + 1] == ";" else end + 1
        else:
            raise ParseError(f"unexpected {name!r} after {' '.join(items[max(0, index - 4):index])}")
    return attributes, groups, index


def arcs(path):
    """Each timing group of the file by cell, pin, related pin and timing type, with its attributes and tables."""
    try:
        items = tokens(open(path).read()) + ["<end>"]
        _, library, _ = parse(items, 0, "<end>")
    except IndexError:
        sys.exit(f"{path}: cannot read its groups (the file ends inside one)")
    except (OSError, UnicodeDecodeError, ValueError, ParseError) as error:
        sys.exit(f"{path}: cannot read its groups ({error})")
    found = {}

    def walk(group, cell, pin):
        name, arguments, attributes, groups = group
        if name == "cell":
            cell = arguments
        elif name in ("pin", "bus", "bundle"):
            pin = arguments
        elif name == "timing":
            settings = dict(attributes)
            key = (cell, pin, settings.get("related_pin"), settings.get("timing_type"), settings.get("when"))
            found.setdefault(key, []).append((attributes, groups))
            return
        for inner in groups:
            walk(inner, cell, pin)

    for group in library:
        walk(group, None, None)
    return found


def describe(key):
    cell, pin, related, kind, when = key
    text = f"{cell[0]}/{pin[0]} from {related[0] if related else '?'} ({kind[0] if kind else 'combinational'})"
    return text + (f" when {when[0]}" if when else "")


def main():
    paths = sys.argv[1:]
    if not paths or len(paths) % 2:
        sys.exit("usage: same_arcs.py KIT_LIB VIEW_LIB [KIT_LIB VIEW_LIB ...]")
    compared = 0
    failures = []
    for kit_path, view_path in zip(paths[::2], paths[1::2]):
        kit, view = arcs(kit_path), arcs(view_path)
        count = sum(len(bodies) for bodies in kit.values())
        if count == 0:
            failures.append(f"{kit_path}: no timing group")
        for key in sorted(set(kit) | set(view), key=str):
            if key not in view:
                failures.append(f"{view_path}: no arc {describe(key)}")
            elif key not in kit:
                failures.append(f"{view_path}: arc {describe(key)} is not in the kit")
            elif kit[key] != view[key]:
                failures.append(f"{view_path}: arc {describe(key)} differs from the kit's")
        compared += count
        print(f"{view_path}: {count} timing arcs compared with {kit_path}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {compared} timing arcs equal the kit's")


main()
