# Nets of a DEF file, for the SWAP_ENABLE ECO's splice and wire comparison
import re

ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read(path):
    with open(path) as stream:
        return stream.read().split("\n")


def section(lines, name):
    """Index of the section's first line and of its END line."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    if start is None:
        raise SystemExit(f"FAIL swap_def: no {name} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def nets(lines):
    """Net name -> its lines, in the order of the NETS section."""
    start, end = section(lines, "NETS")
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if name is None:
            if not match:
                raise SystemExit(f"FAIL swap_def: unexpected line in NETS: {line[:80]}")
            name = match.group(1)
            entries[name] = []
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    return entries


def pins(entry):
    text = " ".join(entry)
    head = ROUTING.split(text, maxsplit=1)[0]
    return sorted(PIN.findall(head.split("+")[0]))


def wiring(entry):
    """The routing of a net as a sorted list of path elements, with '*' spelled out."""
    text = " ".join(entry)
    parts = ROUTING.split(text, maxsplit=1)
    if len(parts) < 3:
        return []
    body = parts[2].rstrip().rstrip(";")
    body = re.split(r"\+\s*(?:SOURCE|USE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", body)[0]
    elements = []
    for element in re.split(r"\bNEW\b", body):
        tokens = element.split()
        if not tokens:
            continue
        spelled = []
        previous = None
        index = 0
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                point = tokens[index + 1:close]
                if previous is not None:
                    point = [previous[k] if value == "*" and k < len(previous) else value for k, value in enumerate(point)]
                previous = point
                spelled.append("( " + " ".join(point) + " )")
                index = close + 1
            else:
                spelled.append(tokens[index])
                index += 1
        elements.append(" ".join(spelled))
    return sorted(elements)
