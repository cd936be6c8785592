#!/usr/bin/env python3
"""Hop-by-hop comparison of the refine report's slacks with the scan-path slacks of the routed, extracted layout."""

import argparse
import math
import re
import sys

# The refine report has two forms. The present one times a latch's D pin as a stage of its own and gives hold at
# both corners, while the earlier one folds the latch stage into its hop.
SHARED_HEADERS = {
    "chains": ["chain", "scan_in", "scan_out", "length", "runs", "wirelength", "bounding_box", "crossings"],
    "unfixed": ["chain", "position", "object", "cause"],
    "wirelength budget": ["chain", "present", "cap", "length", "refused", "state"],
    "summary": ["figure", "value"],
}
FORM_HEADERS = {
    "earlier": {
        "latches": ["latch", "chain", "position", "cell", "clock_from", "reason"],
        "delay cells": ["chain", "position", "cells"],
        "hops": ["chain", "position", "from", "to", "edges", "length", "hold", "setup", "timed_hold", "timed_setup",
                 "error_hold", "error_setup"],
        "cross-clock hops": ["chain", "position", "timed_cross_hold"],
    },
    "present": {
        "latches": ["latch", "chain", "position", "cell", "clock_from", "timed_latch_hold", "timed_latch_slow_hold",
                    "timed_latch_setup", "reason"],
        "delay cells": ["chain", "position", "stage", "cells"],
        "hops": ["chain", "position", "from", "to", "edges", "length", "hold", "setup", "timed_hold",
                 "timed_slow_hold", "timed_setup", "error_hold", "error_setup"],
        "cross-clock hops": ["chain", "position", "timed_cross_hold", "timed_slow_cross_hold"],
    },
}
REPORT_SECTIONS = set(SHARED_HEADERS) | set(FORM_HEADERS["present"])
NEEDED_SECTIONS = ["chains", "latches", "delay cells", "unfixed", "hops", "summary"]
FLOP_EDGES = {"rr", "ff", "fr"}
PORT_EDGES = {"in", "out"}
LATER_ROUND_FIRST = 1000000
MARGIN_TOLERANCE = 0.005
LISTED_ERRORS = 20


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a number")
    return value


def integer(text, where):
    if not re.fullmatch(r"\d+", text):
        raise InputError(f"{where}: '{text}' is not a position")
    return int(text)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def raise_all(problems, what):
    if problems:
        shown = problems[:LISTED_ERRORS]
        more = len(problems) - len(shown)
        tail = f"\n  ... and {more} more" if more else ""
        raise InputError(f"{len(problems)} {what}:\n  " + "\n  ".join(shown) + tail)


# refine report

def read_report(path):
    lines = read_lines(path)
    if not lines[0].startswith("Scan chain report of "):
        raise InputError(f"{path}:1: not a scan chain report")
    sections = {}
    title = None
    for number_, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number_}"
        if not line.strip():
            title = None
            continue
        if title is None:
            if line not in REPORT_SECTIONS:
                raise InputError(f"{where}: unparsed line '{line}' outside a section")
            if line in sections:
                raise InputError(f"{where}: second '{line}' section")
            title = line
            sections[title] = {"header": None, "form": None, "rows": [], "line": number_}
            continue
        section = sections[title]
        if section["header"] is None:
            section["header"] = line.split()
            if title in SHARED_HEADERS:
                if section["header"] != SHARED_HEADERS[title]:
                    raise InputError(f"{where}: header of '{title}' is not {' '.join(SHARED_HEADERS[title])}")
                continue
            for form, headers in FORM_HEADERS.items():
                if section["header"] == headers[title]:
                    section["form"] = form
            if section["form"] is None:
                known = " nor ".join(f"'{' '.join(headers[title])}'" for headers in FORM_HEADERS.values())
                raise InputError(f"{where}: header of '{title}' is neither {known}")
            continue
        section["rows"].append((where, line))
    missing = [name for name in NEEDED_SECTIONS if name not in sections or sections[name]["header"] is None]
    if missing:
        raise InputError(f"{path}: no {', '.join(repr(name) for name in missing)} section (truncated report?)")

    forms = {title: section["form"] for title, section in sections.items() if section["form"]}
    if len(set(forms.values())) > 1:
        listed = ", ".join(f"'{title}' {form}" for title, form in sorted(forms.items()))
        raise InputError(f"{path}: sections of both report forms ({listed})")
    return sections, forms["hops"]


def report_chains(sections):
    chains = {}
    for where, line in sections["chains"]["rows"]:
        fields = line.split()
        if len(fields) < 9:
            raise InputError(f"{where}: unparsed chain row '{line}'")
        name, scan_in, scan_out, length = fields[:4]
        chains[name] = {"scan_in": scan_in, "scan_out": scan_out, "length": integer(length, where)}
    return chains


def optional_number(text, where):
    return None if text == "-" else number(text, where)


def report_latches(sections, form):
    width = len(FORM_HEADERS[form]["latches"])
    latches = {}
    for where, line in sections["latches"]["rows"]:
        fields = line.split(None, width - 1)
        if len(fields) != width:
            raise InputError(f"{where}: unparsed latch row '{line}'")
        latch = {"name": fields[0], "hold": None, "slow_hold": None, "setup": None}
        if form == "present":
            for key, text in zip(("hold", "slow_hold", "setup"), fields[5:8]):
                latch[key] = optional_number(text, where)
        key = (fields[1], integer(fields[2], where))
        if key in latches:
            raise InputError(f"{where}: second latch on {key[0]} hop {key[1]}")
        latches[key] = latch
    return latches


def report_cells(sections, form):
    cells = {}
    for where, line in sections["delay cells"]["rows"]:
        fields = line.split()
        if len(fields) != len(FORM_HEADERS[form]["delay cells"]):
            raise InputError(f"{where}: unparsed delay cell row '{line}'")
        stage = fields[2] if form == "present" else "hop"
        if stage not in ("hop", "latch"):
            raise InputError(f"{where}: unknown stage '{stage}'")
        key = (fields[0], integer(fields[1], where), stage)
        if key in cells:
            raise InputError(f"{where}: second {stage} stage row for {key[0]} hop {key[1]}")
        cells[key] = len(fields[-1].split(","))
    return cells


def report_unfixed(sections, latches):
    unfixed = {}
    for where, line in sections["unfixed"]["rows"]:
        fields = line.split()
        if len(fields) != 4:
            raise InputError(f"{where}: unparsed unfixed row '{line}'")
        if fields[1] == "-":
            continue
        chain, position = fields[0], integer(fields[1], where)
        latch = latches.get((chain, position))
        stage = "latch" if latch and latch["name"] == fields[2] else "hop"
        causes = unfixed.setdefault((chain, position, stage), [])
        if fields[3] not in causes:
            causes.append(fields[3])
    return {key: ",".join(causes) for key, causes in unfixed.items()}


def report_cross_clock(sections, form):
    if "cross-clock hops" not in sections:
        return
    width = len(FORM_HEADERS[form]["cross-clock hops"])
    for where, line in sections["cross-clock hops"]["rows"]:
        fields = line.split()
        if len(fields) != width:
            raise InputError(f"{where}: unparsed cross-clock row '{line}'")
        integer(fields[1], where)
        for text in fields[2:]:
            optional_number(text, where)


def report_summary(sections, form):
    figures = {}
    for where, line in sections["summary"]["rows"]:
        fields = line.split()
        if len(fields) != 2:
            raise InputError(f"{where}: unparsed summary row '{line}'")
        figures[fields[0]] = fields[1]
    needed = ["hops", "flops", "latches"] + (["unfixed_latch_stages"] if form == "present" else [])
    for figure in needed:
        if figure not in figures:
            raise InputError(f"summary of the report lacks '{figure}' (truncated report?)")
    return figures


def report_hops(sections, form):
    keys = FORM_HEADERS[form]["hops"][6:]
    hops = []
    for where, line in sections["hops"]["rows"]:
        fields = line.split()
        if len(fields) != len(FORM_HEADERS[form]["hops"]):
            raise InputError(f"{where}: unparsed hop row '{line}'")
        chain, position, source, target, edges = fields[:5]
        if edges not in FLOP_EDGES | PORT_EDGES:
            raise InputError(f"{where}: unknown edges '{edges}'")
        values = {}
        for key, text in zip(keys, fields[6:]):
            if key == "timed_slow_hold":
                values[key] = optional_number(text, where)
            elif text == "-":
                raise InputError(f"{where}: hop {chain} {position} has no {key} (is this a refine report?)")
            else:
                values[key] = number(text, where)
        values.setdefault("timed_slow_hold", None)
        hops.append({"chain": chain, "position": integer(position, where), "from": source, "to": target,
                     "edges": edges, "where": where, **values})
    return hops


# The report subtracts the margins from the predicted slacks only, and its error columns are predicted plus margin
# less timed, so each row gives the margin back. Every row must agree, or the columns mean something else. In the
# present form a latched hop is predicted as the worse of its two stages, and its error is taken against the worse
# of their timings.
def recover_margin(hops, latches, form, check):
    margins = []
    for hop in hops:
        timed = hop[f"timed_{check}"]
        latch = latches.get((hop["chain"], hop["position"]))
        if form == "present" and latch and latch[check] is not None:
            timed = min(timed, latch[check])
        margins.append(hop[f"error_{check}"] + timed - hop[check])
    if not margins:
        raise InputError("the report has no hops")
    low, high = min(margins), max(margins)
    if high - low > 2 * MARGIN_TOLERANCE:
        raise InputError(f"{check} margin differs between hops ({low:.3f} to {high:.3f} ps); "
                         f"error_{check} is not predicted plus margin less timed")
    return round((low + high) / 2, 2)


# SCANDEF

def scandef_tokens(path):
    tokens = []
    for number_, line in enumerate(read_lines(path), start=1):
        if line.lstrip().startswith("#"):
            continue
        tokens.extend((token, f"{path}:{number_}") for token in line.split())
    return tokens


def read_scandef(path):
    tokens = scandef_tokens(path)
    index = 0

    def take(wanted=None):
        nonlocal index
        if index >= len(tokens):
            raise InputError(f"{path}: ends early (truncated SCANDEF?)")
        token, where = tokens[index]
        if wanted is not None and token != wanted:
            raise InputError(f"{where}: '{token}' where '{wanted}' was due")
        index += 1
        return token, where

    while True:
        token, where = take()
        if token == "SCANCHAINS":
            break
        if token not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
            raise InputError(f"{where}: unparsed statement '{token}'")
        while take()[0] != ";":
            pass
    count = integer(take()[0], where)
    take(";")

    parts = []
    while True:
        token, where = take()
        if token == "END":
            take("SCANCHAINS")
            break
        if token != "-":
            raise InputError(f"{where}: '{token}' where a chain was due")
        part = {"name": take()[0], "where": where, "start": None, "stop": None, "members": []}
        token, where = take()
        while token != ";":
            if token != "+":
                raise InputError(f"{where}: unparsed token '{token}' in {part['name']}")
            clause, where = take()
            if clause in ("START", "STOP"):
                first = take()[0]
                part[clause.lower()] = ("PIN", take()[0]) if first == "PIN" else (unescape(first), take()[0])
                token, where = take()
            elif clause in ("FLOATING", "ORDERED"):
                token, where = take()
                while token not in ("+", ";"):
                    take("(")
                    take("IN")
                    entry = take()[0]
                    take(")")
                    take("(")
                    take("OUT")
                    exit_pin = take()[0]
                    take(")")
                    part["members"].append({"name": unescape(token), "in": entry, "out": exit_pin,
                                            "ordered": clause == "ORDERED"})
                    token, where = take()
            else:
                raise InputError(f"{where}: unsupported clause '{clause}' in {part['name']}")
        if part["start"] is None or part["stop"] is None or not part["members"]:
            raise InputError(f"{part['where']}: {part['name']} lacks START, STOP or members")
        parts.append(part)
    if len(parts) != count:
        raise InputError(f"{path}: SCANCHAINS {count} but {len(parts)} chains")
    return join_parts(path, parts)


# Each physical chain is split at every domain, edge, segment and latch into parts <chain>_<n>, linked by START on
# the last member of the part before and STOP on the first member of the part after.
def join_parts(path, parts):
    grouped = {}
    for part in parts:
        match = re.fullmatch(r"(.+)_(\d+)", part["name"])
        if not match:
            raise InputError(f"{part['where']}: part name '{part['name']}' is not <chain>_<n>")
        grouped.setdefault(match.group(1), {})[int(match.group(2))] = part
    chains = {}
    for chain, numbered in grouped.items():
        if sorted(numbered) != list(range(len(numbered))):
            raise InputError(f"{path}: parts of {chain} are not numbered from 0 without gaps")
        ordered = [numbered[n] for n in range(len(numbered))]
        for before, after in zip(ordered, ordered[1:]):
            last, first = before["members"][-1], after["members"][0]
            if after["start"] != (last["name"], last["out"]) or before["stop"] != (first["name"], first["in"]):
                raise InputError(f"{path}: {before['name']} and {after['name']} are not linked by START and STOP")
        if ordered[0]["start"][0] != "PIN" or ordered[-1]["stop"][0] != "PIN":
            raise InputError(f"{path}: {chain} does not run from a port to a port")
        chains[chain] = {"scan_in": ordered[0]["start"][1], "scan_out": ordered[-1]["stop"][1],
                         "elements": [], "latches": {}, "flops": 0}
        for part in ordered:
            add_elements(path, chains[chain], part)
    return chains


# A lone flop is an element, a fixed segment is one ORDERED part, and a latch closes the ORDERED part of the element
# that clocks it. The hop behind a latch is the one into the next element, or into scan_out.
def add_elements(path, chain, part):
    members = part["members"]
    if not members[0]["ordered"]:
        for member in members:
            if member["in"] != "SI":
                raise InputError(f"{path}: {member['name']} in FLOATING {part['name']} has input {member['in']}")
            chain["elements"].append([member])
            chain["flops"] += 1
        return
    flops = [member for member in members if member["in"] == "SI"]
    latches = [member for member in members if member["in"] != "SI"]
    if not flops or len(latches) > 1 or (latches and members[-1] is not latches[0]):
        raise InputError(f"{path}: ORDERED {part['name']} is neither a segment nor a flop with its latch")
    chain["elements"].append(flops)
    chain["flops"] += len(flops)
    if latches:
        chain["latches"][len(chain["elements"])] = latches[0]


# routed corner reports

def read_corner(path, check):
    lines = read_lines(path)
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != "ladysmith_scan_timing\t1":
        raise InputError(f"{path}:1: not a scan timing report of version 1")
    keys, slacks, seen = {}, {}, []
    section, header = None, None
    for number_, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number_}"
        match = re.fullmatch(r"\[(\w+)\]", line)
        if match:
            due = ["corner", "endpoints", "end"][len(seen)] if len(seen) < 3 else None
            if match.group(1) != due:
                raise InputError(f"{where}: section [{match.group(1)}] where [{due}] was due")
            seen.append(due)
            section, header = due, None
            continue
        fields = line.split("\t")
        if section in ("corner", "endpoints") and header is None:
            wanted = ["key", "value"] if section == "corner" else ["endpoint", "kind", "slack_ps"]
            if fields != wanted:
                raise InputError(f"{where}: header of [{section}] is not {' '.join(wanted)}")
            header = line
            continue
        if section == "corner" and len(fields) == 2:
            keys[fields[0]] = fields[1]
        elif section == "endpoints" and len(fields) == 3 and fields[1] in ("si", "latch", "port"):
            endpoint, kind, slack = fields
            if slack != "untimed":
                try:
                    slack = float(slack)
                except ValueError:
                    slack = math.nan
                if not math.isfinite(slack):
                    raise InputError(f"{where}: unparsed row '{line}'")
            if endpoint in slacks:
                raise InputError(f"{where}: endpoint {endpoint} listed twice")
            slacks[endpoint] = slack
        else:
            raise InputError(f"{where}: unparsed line '{line}'")
    if seen != ["corner", "endpoints", "end"]:
        raise InputError(f"{path}: sections {', '.join(seen) or 'none'}, but corner, endpoints and end are needed "
                         "(truncated report?)")
    if keys.get("check") != check:
        raise InputError(f"{path}: a {keys.get('check', 'unnamed')} report where a {check} report was due")
    return keys, slacks


# change list

CONNECT = re.compile(r"\[\[\$block findInst (\{[^}]*\}|\S+)\] findITerm (\S+)\] "
                     r"(?:connect \[\$block findNet (\{[^}]*\}|\S+)\]|disconnect)$")
DELAY_NAME = re.compile(r"ladysmith_delay_(\d+)")
OTHER_CHANGES = [re.compile(pattern) for pattern in (
    r"#.*", r"", r"set db \[ord::get_db\]", r"set block \[ord::get_db_block\]",
    r"odb::dbInst_create \$block \[\$db findMaster \S+\] \S+", r"odb::dbNet_create \$block (\{[^}]*\}|\S+)",
    r"\[\$block findInst (\{[^}]*\}|\S+)\] (setLocation -?\d+ -?\d+|setPlacementStatus \w+|setOrient \w+)")]


def delay_cells_by_pin(path):
    nets = {}
    for number_, line in enumerate(read_lines(path), start=1):
        match = CONNECT.match(line)
        if match:
            instance, term, net = (unescape(text.strip("{}")) if text else None for text in match.groups())
            nets[(instance, term)] = net
        elif not any(pattern.fullmatch(line) for pattern in OTHER_CHANGES):
            raise InputError(f"{path}:{number_}: unparsed line '{line}'")
    loads = {}
    for (instance, term), net in nets.items():
        if net is not None and term != "Y":
            loads.setdefault(net, []).append((instance, term))

    cells, problems = {}, []
    for (instance, term), net in nets.items():
        match = DELAY_NAME.fullmatch(instance)
        if term != "Y" or not match:
            continue
        ends, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for load, load_term in loads.get(current, []):
                if DELAY_NAME.fullmatch(load) and load_term == "A":
                    queue.append(nets.get((load, "Y")))
                else:
                    ends.append(f"{load}/{load_term}")
        if len(ends) != 1:
            problems.append(f"{instance}: drives {', '.join(ends) or 'nothing the change list names'}")
        else:
            cells.setdefault(ends[0], []).append(int(match.group(1)))
    raise_all(problems, f"delay cells of {path} not traced to one scan endpoint")
    return cells


def check_cells(rows, traced, path):
    problems = []
    for row in rows:
        numbers = [number_ for pin in row["pins"] for number_ in traced.get(pin, [])]
        if len(numbers) != row["cells"]:
            what = "delay cells" if row["stage"] == "hop" else "latch stage cells"
            problems.append(f"{row['chain']} hop {row['position']}: {row['cells']} {what} in the report, "
                            f"{len(numbers)} at {','.join(row['pins'])} in {path}")
        row["later_rounds"] = any(number_ >= LATER_ROUND_FIRST for number_ in numbers)
    raise_all(problems, "stages whose delay cells differ between the report and the change list")


# matching

def match_hops(hops, report_chain_rows, report_latch_rows, scandef_chains):
    problems = []
    owners = {}
    by_chain = {}
    for hop in hops:
        by_chain.setdefault(hop["chain"], []).append(hop)

    for name in sorted(set(by_chain) | set(scandef_chains) | set(report_chain_rows)):
        if name not in scandef_chains:
            problems.append(f"{name}: in the report but not in the SCANDEF")
            continue
        if name not in by_chain or name not in report_chain_rows:
            problems.append(f"{name}: in the SCANDEF but without hops or a chain row in the report")
            continue
        chain, row = scandef_chains[name], report_chain_rows[name]
        if (row["scan_in"], row["scan_out"]) != (chain["scan_in"], chain["scan_out"]):
            problems.append(f"{name}: ports {row['scan_in']} {row['scan_out']} in the report, "
                            f"{chain['scan_in']} {chain['scan_out']} in the SCANDEF")
        if row["length"] != chain["flops"]:
            problems.append(f"{name}: {row['length']} flops in the report, {chain['flops']} in the SCANDEF")
        for position, latch in chain["latches"].items():
            if report_latch_rows.get((name, position), {}).get("name") != latch["name"]:
                problems.append(f"{name} hop {position}: latch {latch['name']} in the SCANDEF is not in the report")
        elements = chain["elements"]
        identities = {}
        for index, hop in enumerate(sorted(by_chain[name], key=lambda hop: hop["position"])):
            label = f"{hop['where']}: {name} hop {hop['position']}"
            if hop["position"] != index:
                problems.append(f"{label}: hop {index} is missing or listed twice")
                break
            if hop["position"] > len(elements):
                problems.append(f"{label}: no endpoint, the SCANDEF chain has only {len(elements)} elements")
                continue
            expected_from = chain["scan_in"] if index == 0 else identities.get(index - 1)
            if hop["from"] != expected_from:
                problems.append(f"{label}: from {hop['from']}, but the hop before ends at {expected_from}")
            if index == len(elements):
                if hop["to"] != chain["scan_out"]:
                    problems.append(f"{label}: to {hop['to']}, but the SCANDEF chain ends at {chain['scan_out']}")
                hop["endpoint"] = chain["scan_out"]
            else:
                if hop["to"] in (chain["scan_in"], chain["scan_out"]) or not hop["to"].isdigit():
                    problems.append(f"{label}: to {hop['to']}, but the SCANDEF has element {index + 1} of "
                                    f"{len(elements)} ({elements[index][0]['name']}) here")
                identities[index] = hop["to"]
                first = elements[index][0]["name"]
                if owners.setdefault(hop["to"], first) != first:
                    problems.append(f"{label}: element {hop['to']} is {first} here but {owners[hop['to']]} "
                                    "on another hop")
                hop["endpoint"] = f"{elements[index][0]['name']}/{elements[index][0]['in']}"
            hop["latch_pin"] = None
            if index in chain["latches"]:
                latch = chain["latches"][index]
                hop["latch_pin"] = f"{latch['name']}/{latch['in']}"
        else:
            if len(by_chain[name]) != len(elements) + 1:
                problems.append(f"{name}: {len(by_chain[name])} hops in the report, {len(elements)} elements "
                                f"and so {len(elements) + 1} hops in the SCANDEF")
    for (name, position), latch in report_latch_rows.items():
        chain = scandef_chains.get(name)
        if not chain or chain["latches"].get(position, {}).get("name") != latch["name"]:
            problems.append(f"{name} hop {position}: latch {latch['name']} of the report is not in the SCANDEF there")
    raise_all(problems, "hops that do not match the SCANDEF")


# The earlier form gives a latched hop one row that covers both pins. The present form gives the hop its SI pin
# alone and the latch's D pin a row of its own, with the latch stage's timing and cells.
def stage_rows(hops, latches, cells, unfixed, margins, form):
    rows = []
    for hop in sorted(hops, key=lambda hop: (hop["chain"], hop["position"])):
        key = (hop["chain"], hop["position"])
        row = {"chain": hop["chain"], "position": hop["position"], "stage": "hop", "edges": hop["edges"],
               "pins": [hop["endpoint"]], "cells": cells.pop((*key, "hop"), 0), "unfixed": unfixed.get((*key, "hop")),
               "predicted_hold": hop["hold"] + margins["hold"], "predicted_setup": hop["setup"] + margins["setup"],
               "timed_hold": hop["timed_hold"], "timed_setup": hop["timed_setup"],
               "timed_slow_hold": hop["timed_slow_hold"], "latched": hop["latch_pin"] is not None}
        rows.append(row)
        if not hop["latch_pin"]:
            continue
        if form == "earlier":
            row["pins"].append(hop["latch_pin"])
            continue
        latch = latches[key]
        rows.append({"chain": hop["chain"], "position": hop["position"], "stage": "latch", "edges": hop["edges"],
                     "pins": [hop["latch_pin"]], "cells": cells.pop((*key, "latch"), 0),
                     "unfixed": unfixed.get((*key, "latch")), "predicted_hold": None, "predicted_setup": None,
                     "timed_hold": latch["hold"], "timed_setup": latch["setup"],
                     "timed_slow_hold": latch["slow_hold"], "latched": True})
    if cells:
        stray = ", ".join(f"{chain} hop {position} ({stage})" for chain, position, stage in sorted(cells))
        raise InputError(f"delay cells in the report on no hop or latch stage of the SCANDEF: {stray}")
    return rows


def chain_endpoints(scandef_chains):
    endpoints = {}
    for name, chain in scandef_chains.items():
        for index, element in enumerate(chain["elements"]):
            for offset, member in enumerate(element):
                endpoints[f"{member['name']}/{member['in']}"] = "hop" if offset == 0 else "segment"
        for latch in chain["latches"].values():
            endpoints[f"{latch['name']}/{latch['in']}"] = "hop"
        endpoints[chain["scan_out"]] = "hop"
    return endpoints


def routed_slacks(rows, endpoints, corners):
    problems = []
    for label, (path, slacks) in corners.items():
        for endpoint in sorted(endpoints):
            if endpoint not in slacks:
                problems.append(f"{endpoint}: not in {path}")
            elif slacks[endpoint] == "untimed":
                problems.append(f"{endpoint}: untimed in {path}")
    raise_all(problems, "chain endpoints without a routed slack")
    for row in rows:
        for label, (path, slacks) in corners.items():
            row[f"routed_{label}"] = min(slacks[pin] for pin in row["pins"])


# output

def fmt(value):
    return "-" if value is None else f"{value:.2f}"


def difference(row, key, base):
    if row[key] is None or row[base] is None:
        return None
    return row[key] - row[base]


def table_columns(form):
    columns = ["chain", "position", "endpoint", "stage", "edges", "cells", "later_rounds", "unfixed",
               "predicted_hold", "predicted_setup", "timed_hold", "timed_setup", "timed_slow_hold", "routed_hold",
               "routed_setup", "routed_minus_timed_hold", "routed_minus_timed_setup", "routed_minus_predicted_hold",
               "routed_minus_predicted_setup"]
    if form == "earlier":
        columns = [column for column in columns if column not in ("stage", "timed_slow_hold")]
    return columns


def write_table(out, rows, form):
    columns = table_columns(form)
    print("\t".join(columns), file=out)
    for row in rows:
        cells = {"chain": row["chain"], "position": str(row["position"]), "endpoint": ",".join(row["pins"]),
                 "stage": row["stage"], "edges": row["edges"], "cells": str(row["cells"]),
                 "later_rounds": "yes" if row["later_rounds"] else "no", "unfixed": row["unfixed"] or "-"}
        for key in ("predicted_hold", "predicted_setup", "timed_hold", "timed_setup", "timed_slow_hold",
                    "routed_hold", "routed_setup"):
            cells[key] = fmt(row[key])
        for check in ("hold", "setup"):
            cells[f"routed_minus_timed_{check}"] = fmt(difference(row, f"routed_{check}", f"timed_{check}"))
            cells[f"routed_minus_predicted_{check}"] = fmt(difference(row, f"routed_{check}", f"predicted_{check}"))
        print("\t".join(cells[column] for column in columns), file=out)


def header_lines(args, margins, func_hold, form, figures):
    hold_note = ("refine's timed hold is the lower of the shift and functional modes (-func_sdc), while the routed "
                 "hold is shift mode only, so a hop held back by the functional mode shows a positive routed minus "
                 "timed hold" if func_hold else
                 "refine's timed hold is taken as shift mode only (-no_func_sdc given)")
    if form == "earlier":
        form_notes = ["# earlier report form: a hop with a latch takes the worse of its two endpoints"]
    else:
        rounds = f", {figures['rounds']} rounds" if "rounds" in figures else ""
        form_notes = [
            f"# present report form{rounds}: a hop's figures are its SI pin or port alone, and a latch's D pin has "
            "a row of stage latch with the cells between the launching flop and the latch",
            "# a latched hop's predicted slack is the worse of its two stages, while its routed slack is the SI pin's",
        ]
    return [
        f"# refine report {args.report}",
        f"# SCANDEF {args.scandef}",
        f"# change list {args.changes}",
        f"# routed hold {args.hold}, routed setup {args.setup}",
        f"# predicted = the report's hold and setup with the margins added back (hold {margins['hold']:g} ps, "
        f"setup {margins['setup']:g} ps, recovered from its error columns), so every slack here is raw",
        "# timed = refine's last timing before routing, estimated parasitics; routed = judge slack after routing "
        "and extraction, after the stock repair",
        f"# {hold_note}",
        *form_notes,
        "# differences are routed minus the other, in ps, and '-' where either side has no figure",
        "# later_rounds = yes where a later refine round put cells on the stage, and a hop's predicted slack is then "
        "its timed slack plus those cells' delays, not the hop model's",
    ]


def statistics_rows(groups):
    rows = [["group", "hops", "difference", "worst", "mean", "best"]]
    for label, members in groups:
        if not members:
            rows.append([label, "0", "-", "-", "-", "-"])
            continue
        for name, key, base in (("routed - timed hold", "routed_hold", "timed_hold"),
                                ("routed - predicted hold", "routed_hold", "predicted_hold"),
                                ("routed - timed setup", "routed_setup", "timed_setup"),
                                ("routed - predicted setup", "routed_setup", "predicted_setup")):
            values = [value for value in (difference(row, key, base) for row in members) if value is not None]
            if values:
                rows.append([label, str(len(values)), name, fmt(min(values)), fmt(sum(values) / len(values)),
                             fmt(max(values))])
    return rows


def aligned(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def worst(rows, key):
    values = [row[key] for row in rows if row[key] is not None]
    return fmt(min(values)) if values else "-"


def summary_lines(rows, form, segment_endpoints, extra_endpoints):
    hops = [row for row in rows if row["stage"] == "hop"]
    stages = [row for row in rows if row["stage"] == "latch"]
    flop_hops = [hop for hop in hops if hop["edges"] in FLOP_EDGES]
    port_hops = [hop for hop in hops if hop["edges"] in PORT_EDGES]

    # In the present form a latched hop's predicted slack covers both stages but its routed slack is the SI pin's,
    # so only the earlier form leaves it among the hops that measure the model.
    later = {(row["chain"], row["position"]) for row in rows if row["later_rounds"]}
    model_only = [hop for hop in flop_hops if (hop["chain"], hop["position"]) not in later
                  and not (form == "present" and hop["latched"])]
    groups = [("flop to flop", flop_hops), ("flop to flop, model only", model_only),
              ("port", port_hops), ("all", hops)]
    if form == "present":
        groups.append(("latch stage", stages))

    lines = [f"hops matched: {len(hops)} ({len(flop_hops)} flop to flop, {len(port_hops)} port, "
             f"{sum(1 for hop in hops if hop['latched'])} through a latch)"]
    lines.append(f"hops with later-round cells: {sum(1 for hop in hops if hop['later_rounds'])}")
    if form == "present":
        lines.append(f"latch stages: {len(stages)}, {sum(1 for row in stages if row['cells'])} with cells, "
                     f"{sum(1 for row in stages if row['later_rounds'])} with later-round cells, "
                     f"{sum(1 for row in stages if row['unfixed'])} unfixed")
    lines.append(f"segment-internal endpoints (no hop, present in both reports): {segment_endpoints}")
    lines.append(f"reported endpoints on no chain of the SCANDEF: {len(extra_endpoints)}"
                 + (f" ({', '.join(sorted(extra_endpoints)[:5])}{' ...' if len(extra_endpoints) > 5 else ''})"
                    if extra_endpoints else ""))
    slow_hold = f", timed slow hold {worst(hops, 'timed_slow_hold')}" if form == "present" else ""
    lines.append(f"worst hop slack: predicted hold {worst(hops, 'predicted_hold')}, timed hold "
                 f"{worst(hops, 'timed_hold')}{slow_hold}, routed hold {worst(hops, 'routed_hold')}, predicted setup "
                 f"{worst(hops, 'predicted_setup')}, timed setup {worst(hops, 'timed_setup')}, routed setup "
                 f"{worst(hops, 'routed_setup')} ps")
    if stages:
        lines.append(f"worst latch stage slack: timed hold {worst(stages, 'timed_hold')}, timed slow hold "
                     f"{worst(stages, 'timed_slow_hold')}, routed hold {worst(stages, 'routed_hold')}, timed setup "
                     f"{worst(stages, 'timed_setup')}, routed setup {worst(stages, 'routed_setup')} ps")
    lines.append("")
    lines.extend(aligned(statistics_rows(groups)))
    lines.append("")

    # Latch stages rank beside the hops here, since their D pins lose hold to routing as SI pins do.
    lines.append("hops that lost the most hold slack from refine's timing to the routed layout")
    ranked = [row for row in rows if difference(row, "routed_hold", "timed_hold") is not None]
    table = [["chain", "position", "endpoint", "edges", "cells", "timed_hold", "routed_hold", "difference"]]
    for row in sorted(ranked, key=lambda row: (row["routed_hold"] - row["timed_hold"], row["chain"],
                                               row["position"], row["stage"]))[:5]:
        table.append([row["chain"], str(row["position"]), ",".join(row["pins"]), row["edges"], str(row["cells"]),
                      fmt(row["timed_hold"]), fmt(row["routed_hold"]), fmt(row["routed_hold"] - row["timed_hold"])])
    lines.extend(aligned(table))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="refine report (refine_report.txt)")
    parser.add_argument("--scandef", required=True, help="SCANDEF written by refine (4_cts.scandef)")
    parser.add_argument("--hold", required=True, help="the judge's fast-corner hold report (FF.rpt)")
    parser.add_argument("--setup", required=True, help="the judge's slow-corner setup report (SS.rpt)")
    parser.add_argument("--changes", required=True,
                        help="refine's change list (refine_changes.tcl), which ties the delay cells of the report's "
                             "hops and latch stages to their pins and marks the later rounds'")
    parser.add_argument("--table", help="write the per-hop table here instead of before the summary")
    parser.add_argument("--no-func-sdc", action="store_true",
                        help="refine ran without -func_sdc, so its timed hold is shift mode only")
    args = parser.parse_args()

    try:
        sections, form = read_report(args.report)
        hops = report_hops(sections, form)
        figures = report_summary(sections, form)
        if len(hops) != int(figures["hops"]):
            raise InputError(f"{args.report}: {len(hops)} hop rows, but its summary counts {figures['hops']}")
        latches = report_latches(sections, form)
        if len(latches) != int(figures["latches"]):
            raise InputError(f"{args.report}: {len(latches)} latch rows, but its summary counts {figures['latches']}")
        margins = {check: recover_margin(hops, latches, form, check) for check in ("hold", "setup")}
        cells = report_cells(sections, form)
        unfixed = report_unfixed(sections, latches)
        latch_stages = sum(1 for chain, position, stage in unfixed if stage == "latch")
        if form == "present" and latch_stages != int(figures["unfixed_latch_stages"]):
            raise InputError(f"{args.report}: {latch_stages} unfixed latch stages, but its summary counts "
                             f"{figures['unfixed_latch_stages']}")
        report_cross_clock(sections, form)
        scandef_chains = read_scandef(args.scandef)
        match_hops(hops, report_chains(sections), latches, scandef_chains)
        rows = stage_rows(hops, latches, cells, unfixed, margins, form)

        corners = {"hold": read_corner(args.hold, "hold"), "setup": read_corner(args.setup, "setup")}
        endpoints = chain_endpoints(scandef_chains)
        routed_slacks(rows, endpoints, {check: (path, corners[check][1])
                                        for check, path in (("hold", args.hold), ("setup", args.setup))})
        reported = set(corners["hold"][1]) | set(corners["setup"][1])
        extra_endpoints = reported - set(endpoints)

        # The report names elements by id only, so the hop to pin match rests on the SCANDEF order. The delay cells
        # of every stage, traced through the change list to their pins, confirm it.
        traced = delay_cells_by_pin(args.changes)
        stray = set(traced) - {pin for row in rows for pin in row["pins"]}
        if stray:
            raise InputError(f"{args.changes}: delay cells drive {', '.join(sorted(stray))}, "
                             "which is no hop or latch stage endpoint of the SCANDEF")
        check_cells(rows, traced, args.changes)
    except InputError as error:
        print(f"hop_error: error: {error}", file=sys.stderr)
        sys.exit(2)

    header = header_lines(args, margins, not args.no_func_sdc, form, figures)
    for line in header:
        print(line)
    if args.table:
        with open(args.table, "w") as handle:
            for line in header:
                print(line, file=handle)
            write_table(handle, rows, form)
    else:
        print()
        write_table(sys.stdout, rows, form)
    print()
    for line in summary_lines(rows, form, sum(1 for kind in endpoints.values() if kind == "segment"),
                              extra_endpoints):
        print(line)


if __name__ == "__main__":
    main()
