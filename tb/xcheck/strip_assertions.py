#!/usr/bin/env python3
"""Copies RTL files for Icarus with their concurrent assertion statements blanked out."""

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(
    r"""(?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/)
      | (?P<string>"(?:\\.|[^"\\])*")
      | (?P<escaped>\\\S+)
      | (?P<word>[A-Za-z_$][A-Za-z0-9_$]*)
      | (?P<directive>`[A-Za-z_][A-Za-z0-9_]*)
      | (?P<number>[0-9][0-9_]*(?:\.[0-9_]+)?|'[sS]?[bodhBODH]?[0-9a-fA-FxXzZ?_]*)
      | (?P<other>.)""",
    re.VERBOSE | re.DOTALL,
)

# Words that belong to assertions alone. Any of them left outside a removed statement stops the copy.
ASSERTION_WORDS = {
    "assert", "assume", "cover", "restrict", "expect", "property", "endproperty", "sequence",
    "endsequence", "checker", "endchecker", "clocking", "endclocking",
    "$past", "$stable", "$rose", "$fell", "$changed", "$sampled",
}

# A removed statement must follow one of these, so that it is a whole item of a list of items or
# statements and never the body of an if, else, loop or event control.
ITEM_BOUNDARIES = {";", "begin", "end", "generate", "endgenerate", "endfunction", "endtask"}

CASE_WORDS = {"case", "casez", "casex", "randcase"}


class Unclassified(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group(), match.start(), match.end()))
    return tokens


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def statement_start(tokens, index):
    """Index of the first token of the assertion statement whose assert is at index."""
    start = index
    if index >= 2 and tokens[index - 1][1] == ":":
        if tokens[index - 2][0] != "word" or tokens[index - 2][1] in ASSERTION_WORDS:
            raise Unclassified("label before assert is not a plain name")
        start = index - 2
    previous = tokens[start - 1][1] if start > 0 else ""
    if previous in ITEM_BOUNDARIES:
        return start
    # a named block, begin : name or end : name
    if start >= 3 and tokens[start - 2][1] == ":" and tokens[start - 3][1] in ("begin", "end"):
        return start
    raise Unclassified(f"assertion follows '{previous}', not the end of an item")


def statement_end(tokens, index):
    """Index of the semicolon that closes the assertion statement whose assert is at index."""
    if index + 2 >= len(tokens) or tokens[index + 1][1] != "property" or tokens[index + 2][1] != "(":
        raise Unclassified("assert is not followed by property (")
    depth = 0
    for position in range(index + 2, len(tokens)):
        text = tokens[position][1]
        if text == "(":
            depth += 1
        elif text == ")":
            depth -= 1
            if depth == 0:
                if position + 1 < len(tokens) and tokens[position + 1][1] == ";":
                    return position + 1
                raise Unclassified("assertion has an action block or no closing semicolon")
    raise Unclassified("unbalanced parentheses in the property")


def strip(text):
    """Text with every concurrent assertion statement blanked, and the number removed."""
    tokens = tokenize(text)
    spans = []
    removed = set()
    case_depth = 0
    index = 0
    while index < len(tokens):
        word = tokens[index][1]
        if word in CASE_WORDS:
            case_depth += 1
        elif word == "endcase":
            case_depth -= 1
        elif word == "assert":
            try:
                if case_depth:
                    raise Unclassified("assertion inside a case statement")
                start = statement_start(tokens, index)
                end = statement_end(tokens, index)
            except Unclassified as error:
                raise Unclassified(f"line {line_of(text, tokens[index][2])}: {error}") from None
            spans.append((tokens[start][2], tokens[end][3]))
            removed.update(range(start, end + 1))
            index = end
        index += 1

    for position, token in enumerate(tokens):
        if position in removed:
            continue
        if token[1] in ASSERTION_WORDS:
            raise Unclassified(f"line {line_of(text, token[2])}: '{token[1]}' outside a concurrent assertion")
        if token[1] == "disable" and position + 1 < len(tokens) and tokens[position + 1][1] == "iff":
            raise Unclassified(f"line {line_of(text, token[2])}: 'disable iff' outside a concurrent assertion")

    # Blanking keeps every newline, so Icarus reports the original line numbers.
    pieces = []
    last = 0
    for begin, finish in spans:
        pieces.append(text[last:begin])
        pieces.append(re.sub(r"[^\n]", " ", text[begin:finish]))
        last = finish
    pieces.append(text[last:])
    return "".join(pieces), len(spans)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the copies, which keep their relative paths")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    for path in arguments.files:
        if path.is_absolute() or ".." in path.parts:
            sys.exit(f"strip_assertions: {path} is not a path below the current folder")
        text = path.read_text()
        try:
            stripped, count = strip(text)
        except Unclassified as error:
            sys.exit(f"strip_assertions: {path}, {error}")
        header = (f"// Generated by tb/xcheck/strip_assertions.py from {path}, "
                  f"{count} concurrent assertion statements blanked\n`line 1 \"{path}\" 0\n")
        copy = arguments.out / path
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(header + stripped)
        if count:
            print(f"strip_assertions: {path}, {count} concurrent assertion statements blanked")


if __name__ == "__main__":
    main()
