"""Print a netlist patch (JSON) as a Tcl dictionary, for layout scripts that have no JSON reader."""

import json
import sys


def word(text):
    # braces keep the backslashes of escaped names as they are
    if "{" in text or "}" in text or text.endswith("\\"):
        sys.exit(f"patch: name {text!r} cannot be passed to Tcl")
    return "{" + text + "}"


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{word(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, (int, float)):
        return str(value)
    if value is None:
        return "{}"
    return word(value)


with open(sys.argv[1]) as source:
    patch = json.load(source)
print(tcl(patch)[1:-1])
