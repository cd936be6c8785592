"""Mutation operators for planted faults, one fixed list for each kind of file."""

import re

STRING = re.compile(r'"(?:[^"\\]|\\.)*"')


def code_spans(text, kind):
    """Spans of a line that hold code rather than a string literal or a comment."""
    end = len(text)
    if kind == "cpp":
        comment = text.find("//")
        if comment >= 0:
            end = comment
    spans = []
    start = 0
    for literal in STRING.finditer(text, 0, end):
        spans.append((start, literal.start()))
        start = literal.end()
    spans.append((start, end))
    return spans


def in_code(text, kind, start, stop):
    return any(begin <= start and stop <= finish for begin, finish in code_spans(text, kind))


def replace_token(table, beside_string=True):
    """An operator that replaces one spaced token by its partner, e.g. ' < ' by ' >= '."""
    pattern = re.compile("|".join(re.escape(token) for token in sorted(table, key=len, reverse=True)))

    def sites(text, kind):
        result = []
        for match in pattern.finditer(text):
            if not in_code(text, kind, match.start(), match.end()):
                continue
            # "+" joining strings would only give a fault that does not build
            neighbours = text[match.start() - 1:match.start()] + text[match.end():match.end() + 1]
            if not beside_string and ('"' in neighbours or "'" in neighbours):
                continue
            result.append((match.start(), match.end(), table[match.group(0)]))
        return result
    return sites


def off_by_one(text, kind):
    result = []
    for match in re.finditer(r"(?<![\w.])(\d+)(?![\w.])", text):
        if in_code(text, kind, match.start(), match.end()):
            result.append((match.start(), match.end(), str(int(match.group(1)) + 1)))
    return result


def halve_float(text, kind):
    result = []
    for match in re.finditer(r"(?<![\w.])(\d+\.\d+)(?:e-?\d+)?(?![\w.])", text):
        if in_code(text, kind, match.start(), match.end()):
            value = float(match.group(0)) / 2
            result.append((match.start(), match.end(), repr(value)))
    return result


CALL = re.compile(r"\b([A-Za-z_]\w*)\(\s*([A-Za-z_][\w.]*|\d+)\s*,\s*([A-Za-z_][\w.]*|\d+)\s*\)")
KEYWORDS = {"if", "while", "for", "switch", "return", "sizeof", "catch"}


def swap_arguments(text, kind):
    result = []
    for match in CALL.finditer(text):
        if match.group(1) in KEYWORDS or match.group(2) == match.group(3):
            continue
        if in_code(text, kind, match.start(), match.end()):
            swapped = f"{match.group(1)}({match.group(3)}, {match.group(2)})"
            result.append((match.start(), match.end(), swapped))
    return result


def balanced(text):
    return all(text.count(left) == text.count(right) for left, right in ("()", "[]", "{}"))


CPP_STATEMENT = re.compile(
    r"^\s*(?:\+\+|--)?[A-Za-z_]\w*(?:(?:\.|->)[A-Za-z_]\w*|\[[^\]]*\])*"
    r"\s*(?:[-+*/|&^]?=(?!=)|\+\+|--|\()[^;]*;\s*$")
CPP_DECLARATION = re.compile(r"^\s*(?:const\s+|static\s+)?[A-Za-z_][\w:<>,]*[&*]?\s+[&*]?[A-Za-z_]\w*\s*[=({;]")


def drop_cpp_statement(text, kind):
    stripped = text.strip()
    if (CPP_STATEMENT.match(text) and not CPP_DECLARATION.match(text) and balanced(text)
            and not stripped.startswith(("return", "break", "continue", "throw", "delete", "case", "default"))):
        return [(0, len(text), "")]
    return []


TCL_STATEMENT = re.compile(r"^\s*(?:set|lappend|incr|append|unset|dict\s+(?:set|lappend|incr|unset))\s+\S")


def drop_tcl_statement(text, kind):
    if TCL_STATEMENT.match(text) and balanced(text) and not text.rstrip().endswith("\\"):
        return [(0, len(text), "")]
    return []


def drop_command(command):
    pattern = re.compile(rf"^\s*{command}\s")

    def sites(text, kind):
        if pattern.match(text) and not text.rstrip().endswith("\\"):
            return [(0, len(text), "")]
        return []
    return sites


def clock_fall_to_rise(text, kind):
    match = re.search(r"\s-clock_fall(?=\s)", text)
    if match and not text.rstrip().endswith("\\"):
        return [(match.start(), match.end(), "")]
    return []


def cut_period(text, kind):
    match = re.search(r"(?<=-period )(\d+(?:\.\d+)?)", text)
    if match:
        value = float(match.group(1)) / 2
        return [(match.start(), match.end(), f"{value:g}")]
    return []


RELATION = {" == ": " != ", " != ": " == ", " < ": " >= ", " >= ": " < ", " > ": " <= ", " <= ": " > "}
BOUNDARY = {" < ": " <= ", " <= ": " < ", " > ": " >= ", " >= ": " > "}
CONNECTIVE = {" && ": " || ", " || ": " && "}
SIGN = {" + ": " - ", " - ": " + "}

OPERATORS = {
    "cpp": {
        "negate_relation": replace_token(RELATION),
        "shift_boundary": replace_token(BOUNDARY),
        "swap_connective": replace_token(CONNECTIVE),
        "flip_sign": replace_token(SIGN, beside_string=False),
        "off_by_one": off_by_one,
        "halve_constant": halve_float,
        "swap_arguments": swap_arguments,
        "drop_statement": drop_cpp_statement,
    },
    "tcl": {
        "negate_relation": replace_token(dict(RELATION, **{" eq ": " ne ", " ne ": " eq "})),
        "shift_boundary": replace_token(BOUNDARY),
        "swap_connective": replace_token(CONNECTIVE),
        "flip_sign": replace_token(SIGN, beside_string=False),
        "off_by_one": off_by_one,
        "drop_statement": drop_tcl_statement,
    },
    "sdc": {
        "drop_case_analysis": drop_command("set_case_analysis"),
        "clock_fall_to_rise": clock_fall_to_rise,
        "cut_period": cut_period,
        "drop_port_delay": drop_command("set_(?:input|output)_delay"),
    },
}


def kind_of(path):
    suffix = path.rsplit(".", 1)[-1]
    return {"cpp": "cpp", "cc": "cpp", "hpp": "cpp", "tcl": "tcl", "sdc": "sdc"}.get(suffix)


def skipped(text, kind):
    """Blank lines, comments and preprocessor lines are never mutated."""
    stripped = text.strip()
    if not stripped or "\t" in text:
        return True
    if kind == "cpp":
        return stripped.startswith(("//", "#", "*", "/*"))
    return stripped.startswith("#")


def sites(text, kind):
    """Every (operator, start, stop, replacement) that applies to a line."""
    if skipped(text, kind):
        return []
    result = []
    for name, operator in OPERATORS[kind].items():
        for start, stop, replacement in operator(text, kind):
            result.append((name, start, stop, replacement))
    return result


def apply(text, start, stop, replacement):
    return text[:start] + replacement + text[stop:]
