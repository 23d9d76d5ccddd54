#!/usr/bin/env python3
"""Copies an RTL file with edits that find their place by the text they change.

Every edit must match exactly one place, so that a changed source stops the
run instead of moving the edit elsewhere.
"""

import argparse
import re
import sys


class EditError(Exception):
    pass


def loose(text):
    return r"\s+".join(re.escape(word) for word in text.split())


def replace_once(text, pattern, new, what):
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        raise EditError(f"{what}: {len(found)} matches, one expected")
    match = found[0]
    return text[:match.start()] + match.expand(new) + text[match.end():]


def block_end(text, start):
    """Position just after the 'end' that closes the 'begin' ending at start."""
    depth = 1
    for token in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return start + token.end(), start + token.start()
    raise EditError("a begin without its end")


def reset_stuck(text, signal, whole_block):
    header = re.compile(r"if\s*\(\s*!\s*rst_n\s*\)\s*begin\b")
    blocks = []
    for match in header.finditer(text):
        reset_end, reset_body_end = block_end(text, match.end())
        reset_body = text[match.end():reset_body_end]
        other = re.match(r"\s*else\s+begin\b", text[reset_end:])
        if not other:
            continue
        other_start = reset_end + other.end()
        other_end, other_body_end = block_end(text, other_start)
        if re.search(rf"^\s*{re.escape(signal)}\s*<=", reset_body, re.M):
            blocks.append((match.start(), match.end(), reset_body_end, other_start, other_body_end, other_end))
    if len(blocks) != 1:
        raise EditError(f"reset of {signal}: {len(blocks)} reset blocks, one expected")
    start, body_start, body_end, other_start, other_body_end, end = blocks[0]
    reset_body = text[body_start:body_end]
    other_body = text[other_start:other_body_end]
    if whole_block:
        stuck = "if (!1'b1) begin" + reset_body + "end else begin" + other_body + "end"
    else:
        # the other branch runs first, and the reset then overrides every
        # register of the block but SIGNAL
        kept = re.sub(rf"^[ \t]*{re.escape(signal)}\s*<=[^;]*;[ \t]*\n", "", reset_body, flags=re.M)
        stuck = "begin" + other_body + "end\n" + "    if (!rst_n) begin" + kept + "end"
    return text[:start] + stuck + text[end:]


def find_branch(text, condition, statement):
    """The condition's span and the statement's span in the one branch
    'if (CONDITION) begin' whose body holds STATEMENT."""
    branch = re.compile(r"if\s*\(\s*(" + loose(condition) + r")\s*\)\s*begin\b")
    places = []
    for match in branch.finditer(text):
        _, body_end = block_end(text, match.end())
        body = text[match.end():body_end]
        for found in re.finditer(loose(statement), body):
            places.append((match.span(1), (match.end() + found.start(), match.end() + found.end())))
    if len(places) != 1:
        raise EditError(f"'{statement}' in '{condition}': {len(places)} places, one expected")
    return places[0]


def assignment_dropped(text, condition, statement, index):
    _, (start, end) = find_branch(text, condition, statement)
    return text[:start] + f"if (!({index})) " + text[start:end] + text[end:]


def condition_stuck(text, condition, statement, value):
    (start, end), _ = find_branch(text, condition, statement)
    return text[:start] + value + text[end:]


def after_header(text, insert):
    header = re.search(r"\bmodule\s+\w+\b.*?\)\s*;[ \t]*\n", text, re.S)
    if not header:
        raise EditError("no module header")
    return text[:header.end()] + "\n" + insert + text[header.end():]


def before_end(text, insert):
    ends = list(re.finditer(r"^endmodule\b", text, re.M))
    if len(ends) != 1:
        raise EditError(f"{len(ends)} endmodule lines, one expected")
    return text[:ends[0].start()] + insert + "\n" + text[ends[0].start():]


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="exact text, any run of blanks matching any other")
    parser.add_argument("--substitute", nargs=2, action="append", default=[], metavar=("PATTERN", "NEW"),
                        help="a Python regular expression and its replacement")
    parser.add_argument("--after-header", action="append", default=[], metavar="FILE",
                        help="text that goes right after the module's port list")
    parser.add_argument("--before-end", action="append", default=[], metavar="FILE",
                        help="text that goes right before the module's endmodule")
    parser.add_argument("--reset-lost", action="append", default=[], metavar="SIGNAL",
                        help="the condition of the 'if (!rst_n)' block that resets SIGNAL is stuck at 1 "
                             "for SIGNAL alone, which takes the other branch's value in reset too")
    parser.add_argument("--reset-stuck", action="append", default=[], metavar="SIGNAL",
                        help="that condition is stuck at 1 for every register of the block")
    parser.add_argument("--assignment-dropped", nargs=3, action="append", default=[],
                        metavar=("CONDITION", "STATEMENT", "INDEX"),
                        help="in the branch 'if (CONDITION)' that holds STATEMENT, the statement "
                             "does not take place while INDEX (such as 'bank == 0') holds")
    parser.add_argument("--condition-stuck", nargs=3, action="append", default=[],
                        metavar=("CONDITION", "STATEMENT", "VALUE"),
                        help="the condition of that branch is VALUE")
    args = parser.parse_args()

    text = open(args.source).read()
    original = text
    try:
        for signal in args.reset_lost:
            text = reset_stuck(text, signal, False)
        for signal in args.reset_stuck:
            text = reset_stuck(text, signal, True)
        for condition, statement, index in args.assignment_dropped:
            text = assignment_dropped(text, condition, statement, index)
        for condition, statement, value in args.condition_stuck:
            text = condition_stuck(text, condition, statement, value)
        for old, new in args.replace:
            text = replace_once(text, loose(old), new.replace("\\", "\\\\"), f"'{old}'")
        for pattern, new in args.substitute:
            text = replace_once(text, pattern, new, f"'{pattern}'")
        for name in args.after_header:
            text = after_header(text, open(name).read())
        for name in args.before_end:
            text = before_end(text, open(name).read())
    except EditError as error:
        sys.exit(f"mutate: {args.source}: {error}")
    if text == original:
        sys.exit(f"mutate: {args.source}: nothing changed")
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
