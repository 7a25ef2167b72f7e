#!/usr/bin/env python3
"""Write doc/integration_figures.rst from one run's build folder and make signoff log."""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "doc", "integration_figures.rst")
HELPER = os.path.join(ROOT, "scripts", "integration_figures.tcl")
RELEASES = {
    "1.5": {"variant": "eco", "config": "brg", "patch": None},
    "1.4": {"variant": "eco2", "config": "brg_eco2", "patch": "eco/eco2/te_both.patch"},
    "1.3": {"variant": "eco", "config": "brg", "patch": None},
}
FINAL_ODB = "flow/results/asap7/brg/eco/6_final.odb"
REPORT = "signoff/brg/report.json"
PATCH = None
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "pix_clk", "dsi_clk")
NUMBER = r"(-?\d+(?:\.\d+)?)"


class Missing(Exception):
    pass


def find_one(lines, pattern, record):
    """The one line of the log that matches, as a match object."""
    found = [match for match in map(re.compile(pattern).match, lines) if match]
    if not found:
        raise Missing(f"no {record} in the log")
    if len(found) > 1:
        raise Missing(f"{record} appears {len(found)} times in the log, so the run is ambiguous")
    return found[0]


def check_final(path, record):
    if not path.endswith(FINAL_ODB):
        raise Missing(f"{record} ran on {path}, not on the final database")


def command(lines, script, record):
    """The make command that ran a script, its continued lines joined, and the index of its last line."""
    pattern = re.compile(rf".*scripts/{re.escape(script)}\b")
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if not found:
        raise Missing(f"no command of the {record} in the log")
    if len(found) > 1:
        raise Missing(f"the command of the {record} appears {len(found)} times in the log, so the run is ambiguous")
    end = found[0]
    start = end
    while start > 0 and lines[start - 1].endswith("\\"):
        start -= 1
    text = " ".join(line.rstrip("\\").strip() for line in lines[start:end + 1])
    return text, end


def setting(text, name, record):
    match = re.search(rf"(?:^|\s){name}=(\S+)", text)
    if match is None:
        raise Missing(f"the command of the {record} sets no {name}")
    return match.group(1)


# make clock-report (scripts/clock_final_report.tcl)

def clock_report(lines):
    figures = {}
    sinks = {}
    for corner in CORNERS:
        record = f"clock report at {corner} (make clock-report)"
        start = find_one(lines, rf"Clock tree at {corner}: (\S+) with (\S+)$", record)
        check_final(start.group(1), record)
        first = lines.index(start.string)
        end = next((index for index in range(first + 1, len(lines))
                    if re.match(rf"CLOCK_REPORT (PASS|FAIL) \({corner}\)", lines[index])), None)
        if end is None:
            raise Missing(f"{record} has no CLOCK_REPORT result line")
        section = lines[first:end]
        counted = next((re.match(r"Sinks: (\d+) register, latch and macro clock pins, (\d+) of them on macros\.$", line)
                        for line in section if line.startswith("Sinks:")), None)
        if counted is None:
            raise Missing(f"{record} has no count of sinks")
        sinks[corner] = (int(counted.group(1)), int(counted.group(2)))
        row = re.compile(rf"(\w+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s+{NUMBER}\s+(\w+)$")
        for line in section:
            match = row.match(line)
            if match and match.group(1) in CLOCKS:
                figures[match.group(1), corner] = match.groups()[1:]
        for clock in CLOCKS:
            if (clock, corner) not in figures:
                raise Missing(f"{record} has no row for {clock}")
    return figures, sinks


# make hold-area (scripts/hold_area.tcl)

HOLD_RISKS = (
    ("band buses (fakeram7_256x256 inputs)", "band buses, at fakeram7_256x256 inputs"),
    ("ingress FIFO (fakeregfile_64x64 inputs)", "ingress FIFO, at fakeregfile_64x64 inputs"),
    ("scan-in (SI pins, lockup latch D pins)", "scan-in, at SI pins and lockup latch D pins"),
    ("  of them at a change of clock domain", "of the scan-in cells, at a change of clock domain"),
    ("remainder", "remainder"),
)


def hold_area(lines):
    record = "hold-cell area (make hold-area)"
    text, start = command(lines, "hold_area.tcl", record)
    check_final(setting(text, "BRG_ODB", record), record)
    section = lines[start:]
    end = next((index for index, line in enumerate(section) if re.match(r"HOLD_AREA (PASS|FAIL)$", line)), None)
    if end is None:
        raise Missing(f"{record} has no HOLD_AREA result line")
    section = section[:end + 1]
    patterns = {
        "cells": rf"hold_cells (\d+) \(delay cells (\d+)\)$",
        "area": rf"hold_area_um2 {NUMBER}$",
        "cell_area": rf"cell_area_um2 {NUMBER}$",
        "share": rf"hold_area_pct {NUMBER} \(limit {NUMBER}\)$",
    }
    figures = {}
    for name, pattern in patterns.items():
        match = next((re.match(pattern, line) for line in section if re.match(pattern, line)), None)
        if match is None:
            raise Missing(f"{record} has no line {pattern.split()[0]}")
        figures[name] = match.groups()
    rows = []
    for label, text in HOLD_RISKS:
        pattern = re.escape(label) + rf"\s+(\d+)\s+{NUMBER}\s+{NUMBER}$"
        match = next((re.match(pattern, line) for line in section if re.match(pattern, line)), None)
        if match is None:
            raise Missing(f"{record} has no row for {label.strip()}")
        rows.append((text,) + match.groups())
    figures["rows"] = rows
    spare_lines = [line for line in section if line.startswith("spare_cells")]
    figures["spares"] = None
    if spare_lines:
        pattern = (rf"spare_cells (\d+) area_um2 {NUMBER}, the (\d+) other than tie cells \({NUMBER} um2\) "
                   rf"in cell_area_um2 and none in hold_cells$")
        match = re.match(pattern, spare_lines[0])
        if len(spare_lines) > 1 or match is None:
            raise Missing(f"{record} has a spare-cell line that does not read as expected: {spare_lines[0]}")
        figures["spares"] = match.groups()
    used_lines = [line for line in section if line.startswith("used_spares")]
    figures["used"] = None
    if used_lines:
        match = re.match(rf"used_spares (\d+) area_um2 {NUMBER}, not among spare_cells, in cell_area_um2 "
                         rf"and none in hold_cells$", used_lines[0])
        if len(used_lines) > 1 or match is None:
            raise Missing(f"{record} has a used-spare line that does not read as expected: {used_lines[0]}")
        figures["used"] = match.groups()
    elif PATCH:
        raise Missing(f"{record} has no used_spares line, which a metal-only release needs")
    figures["verdict"] = section[-1]
    return figures


# make spares (scripts/check_spares.tcl)

def spare_groups(lines):
    """make spares: the groups, the used spares by group and kind, and the verdict."""
    record = "spare groups (make spares)"
    text, start = command(lines, "check_spares.tcl", record)
    check_final(setting(text, "BRG_CHECK_ODB", record), record)
    patch = re.search(r"(?:^|\s)BRG_SPARE_PATCH=(\S+)", text)
    if PATCH and (patch is None or not patch.group(1).endswith(PATCH)):
        raise Missing(f"{record} ran without the patch {PATCH}")
    if not PATCH and patch is not None:
        raise Missing(f"{record} ran with the patch {patch.group(1)}, which this release does not have")
    section = lines[start + 1:]
    end = next((index for index, line in enumerate(section) if re.match(r"CHECK_SPARES (PASS|FAIL)", line)), None)
    if end is None:
        raise Missing(f"{record} has no CHECK_SPARES result line")
    verdict = section[end]

    groups = []
    used = []
    for line in section[:end]:
        if re.match(r"(PASS|FAIL)  group ", line):
            match = re.match(rf"(PASS|FAIL)  group (\S+) +at \({NUMBER}, {NUMBER}\) um, (\d+) cells, (\S+?)(: .*)?$", line)
            if match is None:
                raise Missing(f"{record} has a group line that does not read as expected: {line}")
            groups.append(match.groups())
        elif re.match(r"(PASS|FAIL)  used ", line):
            match = re.match(r"(PASS|FAIL)  used (spare_(.+)_[a-z0-9]+_\d+) \((\S+)\): .+$", line)
            if match is None:
                raise Missing(f"{record} has a used-spare line that does not read as expected: {line}")
            used.append(match.groups())
    if not groups:
        raise Missing(f"{record} lists no group")
    tags = {group[1] for group in groups}
    for _, name, tag, _ in used:
        if tag not in tags:
            raise Missing(f"{record} lists the used spare {name} of a group it does not list")
    if PATCH and not used:
        raise Missing(f"{record} lists no used spare, although it ran with the patch")

    if verdict.startswith("CHECK_SPARES PASS"):
        counted = re.match(r"CHECK_SPARES PASS: (\d+) cells in (\d+) groups(?:, (\d+) in use as (\S+) has them)?$",
                           verdict)
        if counted is None:
            raise Missing(f"{record} has a result line that does not read as expected: {verdict}")
        cells, group_count, in_use, _ = counted.groups()
        if int(group_count) != len(groups) or int(cells) != sum(int(group[4]) for group in groups):
            raise Missing(f"{record} counts {cells} cells in {group_count} groups, not those of its group lines")
        if int(in_use or 0) != len(used):
            raise Missing(f"{record} counts {in_use or 0} spares in use but lists {len(used)}")
    return groups, used, verdict


# make scan-timing (scripts/scan_free_timing.tcl)

def scan_timing(lines):
    record = "scan-mode timing (make scan-timing)"
    text, _ = command(lines, "scan_free_timing.tcl", record)
    check_final(setting(text, "BRG_ODB", record), record)
    figures = {}
    for corner in CORNERS:
        match = find_one(lines, rf"corner {corner}: setup WNS {NUMBER} ps, hold WNS {NUMBER} ps, "
                                rf"registers without scan_clk (\d+)$", f"{record} at {corner}")
        verdict = find_one(lines, rf"SCAN_TIMING (PASS|FAIL) \({corner}\)$", f"{record} result at {corner}")
        figures[corner] = match.groups() + (verdict.group(1),)
    return figures


# make scan-shift (tests/scan_shift/run.sh)

def scan_shift(lines):
    record = "scan shift simulation (make scan-shift)"
    database = find_one(lines, r"- database: (\S+)$", f"database of the {record}")
    check_final(database.group(1), record)
    chains = {}
    for line in lines:
        match = re.match(r"- chain (\d+): (\d+) flops, (inverted|true), (\d+) bits checked$", line)
        if match:
            if match.group(1) in chains:
                raise Missing(f"{record} reports chain {match.group(1)} twice")
            chains[match.group(1)] = match.groups()[1:]
    if not chains:
        raise Missing(f"no chain results of the {record} in the log")
    verdict = find_one(lines, r"(SCAN_SHIFT (PASS|FAIL).*)$", f"{record} result")
    return chains, verdict.group(1)


# signoff run --record, in the log and in its report

def signoff_figures_line(lines):
    match = find_one(lines, r"figures: (.*)$", "sign-off figures line")
    printed = {}
    for item in match.group(1).split():
        name, _, value = item.partition("=")
        try:
            printed[name] = float(value)
        except ValueError:
            raise Missing(f"sign-off figure {name} in the log is not a number: {value}")
    return printed


def load_report(build):
    path = os.path.join(build, REPORT)
    if not os.path.isfile(path):
        raise Missing(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise Missing(f"sign-off report {path} has no '{key}'")
    expected = os.path.basename(os.path.dirname(REPORT))
    if report["name"] != expected:
        raise Missing(f"sign-off report {path} is of the configuration {report['name']}, not {expected}")
    return report


def same_run(build, report, printed):
    """The database is the one the report read, and the log printed the report's figures."""
    odb = os.path.join(build, FINAL_ODB)
    if not os.path.isfile(odb):
        raise Missing(f"no final database {odb}")
    recorded = next((digest for name, digest in report["inputs"].items() if name.endswith(FINAL_ODB)), None)
    if recorded is None:
        raise Missing(f"the sign-off report lists no input {FINAL_ODB}")
    digest = hashlib.sha256()
    with open(odb, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        raise Missing(f"{odb} is not the database that the sign-off report read")
    for name, value in printed.items():
        if name not in report["figures"]:
            raise Missing(f"the log's sign-off figure {name} is not in the report")
        if not math.isclose(value, report["figures"][name], rel_tol=1e-4, abs_tol=1e-9):
            raise Missing(f"the log's sign-off figure {name}={value} is not the report's "
                          f"{report['figures'][name]}, so the log is of another run")


def figure(report, name):
    if name not in report["figures"]:
        raise Missing(f"sign-off report has no figure {name}")
    return report["figures"][name]


def item_text(report, check, name, pattern):
    items = report["checks"].get(check, {}).get("items", [])
    text = next((item["text"] for item in items if item["name"] == name), None)
    if text is None:
        raise Missing(f"sign-off report has no item {check}/{name}")
    match = re.match(pattern, text)
    if match is None:
        raise Missing(f"sign-off item {check}/{name} does not read as expected: {text}")
    return match.groups()


def signoff(report):
    figures = {"verdict": report["verdict"]}
    figures["power"] = item_text(report, "power", "total", rf"{NUMBER} mW on the run (\S+), mode (\w+), corner (\w+)$")
    figures["power_groups"] = [(label, figure(report, f"{name}_power_mw")) for label, name in
                               (("clock network", "clock"), ("sequential cells", "sequential"),
                                ("combinational cells", "combinational"), ("macros", "macro"))]
    figures["total_mw"] = figure(report, "power_mw")
    figures["ir"] = {}
    for net in ("VDD", "VSS"):
        figures["ir"][net] = item_text(
            report, "ir", f"drop/{net}",
            rf"{NUMBER} % \(at most {NUMBER}\), {NUMBER} mV at (\S+) \({NUMBER}, {NUMBER}\)$")
    figures["arrivals"] = []
    for mode, clocks in (("func", CLOCKS), ("shift", ("scan_clk",))):
        for clock in clocks:
            for corner in CORNERS:
                mean = figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns")
                spread = item_text(report, "clocks", f"port_skew/{mode}/{corner}/{clock}",
                                   rf"{NUMBER} ns \(at most {NUMBER}\), \S+ at {NUMBER}, mean {NUMBER}; "
                                   rf"(\d+) of (\d+) port registers over$")
                figures["arrivals"].append((clock, mode, corner, mean, spread))
    return figures


# final database: scan chains, supply straps and pins, port loads

def database(build):
    odb = os.path.join(build, FINAL_ODB)
    environment = dict(os.environ, BRG_ODB=odb)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", HELPER]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise Missing("openroad is not on PATH, so the final database cannot be read")
    except subprocess.TimeoutExpired:
        raise Missing(f"{os.path.basename(HELPER)} did not finish reading {odb} in 30 minutes")
    lines = result.stdout.splitlines()
    failure = next((line for line in lines if line.startswith("FIGURES FAIL")), None)
    if failure or "FIGURES DONE" not in lines or result.returncode != 0:
        tail = failure or " / ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        raise Missing(f"{os.path.basename(HELPER)} did not read {odb}: {tail}")

    chains, lockups, masters, loads = [], defaultdict(list), [], defaultdict(list)
    straps, pins = defaultdict(list), defaultdict(list)
    chained_spares, used = defaultdict(list), {}
    totals = die = spares = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "chain":
            chains.append((words[1], int(words[3]), int(words[5])))
        elif kind == "lockup":
            lockups[words[1]].append(words[2:])
        elif kind == "chain_spare":
            match = re.match(r"chain_spare (\d+) (spare_\S+) (\S+)$", line)
            if match is None:
                raise Missing(f"unreadable chained-spare line from {os.path.basename(HELPER)}: {line}")
            chained_spares[match.group(1)].append(match.group(2))
        elif kind == "spare_used":
            match = re.match(r"spare_used (spare_\S+) (\S+)$", line)
            if match is None:
                raise Missing(f"unreadable used-spare line from {os.path.basename(HELPER)}: {line}")
            used[match.group(1)] = match.group(2)
        elif kind == "scan_flops":
            totals = (int(words[1]), int(words[3]), int(words[5]))
        elif kind == "scan_master":
            masters.append((words[1], int(words[2])))
        elif kind == "spare_cells":
            match = re.match(rf"spare_cells (\d+) area_um2 {NUMBER} flops (\d+) ties (\d+)$", line)
            if match is None:
                raise Missing(f"unreadable spare-cell line from {os.path.basename(HELPER)}: {line}")
            spares = (int(match.group(1)), float(match.group(2)), int(match.group(3)), int(match.group(4)))
        elif kind == "load":
            loads[words[1]].append(words[2:])
        elif kind == "strap":
            straps[words[2], words[1]].append(tuple(map(float, words[4:8])))
        elif kind == "pin":
            pins[words[1], words[2]].append(tuple(map(float, words[3:7])))
        elif kind == "die":
            die = tuple(map(float, words[1:5]))
    if not chains or totals is None:
        raise Missing(f"no scan chain traced in {odb}")
    if spares is None:
        raise Missing(f"no count of spare cells in {odb}")
    for chain, names in chained_spares.items():
        for name in names:
            if name not in used:
                raise Missing(f"{name} is on chain {chain} of {odb} but not counted as a used spare")
    for chain, latches in lockups.items():
        for latch in latches:
            if "?" in latch:
                raise Missing(f"lockup latch {latch[0]} of chain {chain} has no clock domain on one side")
    if not straps:
        raise Missing(f"no supply straps in {odb}")
    if not pins:
        raise Missing(f"no supply pin shapes in {odb}")
    return {"chains": chains, "lockups": lockups, "totals": totals, "masters": masters, "loads": loads,
            "straps": straps, "pins": pins, "die": die, "spares": spares, "used": used,
            "chained_spares": chained_spares}


def layer_number(layer):
    digits = re.sub(r"\D", "", layer)
    return int(digits) if digits else 0


def spacing(centres):
    """Pitch of evenly spaced centres, or the range of their spacings."""
    steps = sorted({round(b - a, 4) for a, b in zip(centres, centres[1:])})
    if not steps:
        return "single"
    if len(steps) == 1:
        return f"{steps[0]:g}"
    return f"{steps[0]:g} to {steps[-1]:g}, uneven"


def strap_rows(straps):
    rows = []
    for (layer, net), boxes in sorted(straps.items(), key=lambda entry: (layer_number(entry[0][0]), entry[0][1])):
        vertical = Counter((y1 - y0) > (x1 - x0) for x0, y0, x1, y1 in boxes).most_common(1)[0][0]
        widths = sorted({round((x1 - x0) if vertical else (y1 - y0), 4) for x0, y0, x1, y1 in boxes})
        centres = sorted({round((x0 + x1) / 2 if vertical else (y0 + y1) / 2, 4) for x0, y0, x1, y1 in boxes})
        rows.append((layer, net, "vertical" if vertical else "horizontal",
                     ", ".join(f"{width:g}" for width in widths), spacing(centres),
                     f"{len(centres):,}", f"{len(boxes):,}", f"{centres[0]:g}"))
    return rows


def pin_rows(pins):
    rows = []
    for (net, layer), boxes in sorted(pins.items()):
        widths = sorted({round(x1 - x0, 4) for x0, y0, x1, y1 in boxes})
        centres = sorted({round((x0 + x1) / 2, 4) for x0, y0, x1, y1 in boxes})
        steps = {round(b - a, 4) for a, b in zip(centres, centres[1:])}
        if len(steps) == 1:
            positions = f"{centres[0]:g} + {steps.pop():g} k, k = 0 to {len(centres) - 1}"
        else:
            positions = ", ".join(f"{centre:g}" for centre in centres)
        bottoms = sorted({y0 for x0, y0, x1, y1 in boxes})
        tops = sorted({y1 for x0, y0, x1, y1 in boxes})
        span = (f"{bottoms[0]:g} to {tops[0]:g}" if len(bottoms) == 1 and len(tops) == 1
                else f"{bottoms[0]:g} to {tops[-1]:g}, uneven")
        rows.append((net, layer, str(len(boxes)), ", ".join(f"{width:g}" for width in widths), positions, span))
    return rows


def short(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def spare_text(layout):
    count, area, flops, _ = layout["spares"]
    if count == 0:
        return "The database has no spare cells."
    text = f"The database contains {count:,} spare cells (spare_*, {area:.2f} um2), {flops:,} of them SDFH flops."
    chain_of = {name: chain for chain, names in layout["chained_spares"].items() for name in names}
    used_flops = sorted(name for name, master in layout["used"].items() if master.startswith("SDFH"))
    if not used_flops:
        return text + " None is in use, and they are left out of the counts above."
    placed = ", ".join(f"{name} (chain {chain_of[name]})" if name in chain_of else f"{name} (on no chain)"
                       for name in used_flops)
    return (text + f" A used spare flop is a register like any other and is counted above: {placed}. "
            f"The other {flops - len(used_flops):,} spare flops are on no chain and are left out.")


def kinds(masters):
    counted = sorted(Counter(short(master) for master in masters).items())
    return ", ".join(kind if number == 1 else f"{number} {kind}" for kind, number in counted)


# RST

def list_table(title, header, rows, widths=None):
    text = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        text.append(f"   :widths: {' '.join(map(str, widths))}")
    text.append("")
    for row in [header] + list(rows):
        for index, cell in enumerate(row):
            cell = str(cell)
            if cell == "":
                raise Missing(f"empty cell in table '{title}'")
            text.append(f"   {'*' if index == 0 else ' '} - {cell}")
    text.append("")
    return text


def part(name, lines):
    return [f".. begin {name}", ""] + lines + [f".. end {name}", ""]


def ps(value):
    return f"{float(value) * 1000:.1f}"


def render(args, clocks, layout, shift, timing, hold, power, spares):
    run = args.run
    text = [
        f".. Generated by scripts/integration_figures.py from run {run} (commit {args.commit}), "
        f"release {args.release}.",
        "   Do not edit by hand: run the script again on the run's records.",
        f"   Build folder: {os.path.abspath(args.build)}",
        f"   Log: {os.path.abspath(args.log)}",
        "",
    ]

    clock_figures, clock_sinks = clocks
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            count, first, last, skew, macros, slew, verdict = clock_figures[clock, corner]
            macros = "none" if macros == "-" else macros.replace("-", " to ")
            rows.append((clock, corner, f"{int(count):,}", first, last, skew, macros, slew, verdict))
    counts = sorted(set(clock_sinks.values()))
    if len(counts) == 1:
        counted = (f"Every corner counts {counts[0][0]:,} sinks, {counts[0][1]} of them macro clock pins.")
    else:
        counted = "Sinks counted: " + ", ".join(
            f"{total:,} at {corner} ({macro} on macros)" for corner, (total, macro) in clock_sinks.items()) + "."
    text += part("clock_insertion", list_table(
        f"Clock insertion on the final layout, run {run} (make clock-report)",
        ("clock", "corner", "sinks", "earliest (ps)", "latest (ps)", "skew (ps)", "macro clock pins (ps)",
         "clock-pin slew (ps)", "verdict"), rows) + [counted, ""])

    rows = []
    for clock, mode, corner, mean, spread in power["arrivals"]:
        farthest, limit, _, _, over, registers = spread
        rows.append((clock, mode, corner, ps(mean), registers, ps(farthest), ps(limit)))
    text += part("clock_arrival", list_table(
        f"Mean clock arrival at the registers, run {run} (sign-off report)",
        ("clock", "mode", "corner", "mean arrival (ps)", "port registers",
         "farthest port register from the mean (ps)", "limit (ps)"), rows))

    loads = layout["loads"]
    rows = []
    for port in ("core_clk", "pix_clk", "dsi_clk", "scan_clk", "scan_mode"):
        cells = loads.get(port)
        if not cells:
            raise Missing(f"no cell on port {port} in the final database")
        rows.append((port, str(len(cells)), ", ".join(f"{name} ({master}, {pin})" for name, master, pin in cells)))
    text += part("port_cells", list_table(
        f"Cells on the clock and scan_mode pins, run {run} (final database)",
        ("pin", "cells", "cell (master, pin)"), rows, widths=(15, 10, 75)))

    shift_chains, shift_verdict = shift
    rows = []
    for chain, flops, inversions in layout["chains"]:
        latches = layout["lockups"].get(chain, [])
        latch_text = ", ".join(f"{name} ({master}), {source} to {target}" for name, master, source, target in latches)
        polarity = "inverted" if inversions % 2 else "true"
        if chain not in shift_chains:
            raise Missing(f"make scan-shift in the log has no result for chain {chain}")
        simulated_flops, simulated, bits = shift_chains[chain]
        spare_flops = ", ".join(layout["chained_spares"].get(chain, [])) or "none"
        rows.append((chain, f"{flops:,}", spare_flops, latch_text or "none", f"{inversions:,}", polarity,
                     f"{simulated}, {bits} bits checked" if int(simulated_flops) == flops
                     else f"{simulated}, on {int(simulated_flops):,} flops"))
    scan_flops, chained, chain_count = layout["totals"]
    masters = ", ".join(f"{master} {count:,}" for master, count in sorted(layout["masters"]))
    text += part("scan_chains", list_table(
        f"Scan chains, run {run} (final database; last column from make scan-shift)",
        ("chain", "flops", "spare flops among them", "lockup latch, launching clock to next", "inversions",
         "scan_out against scan_in", "make scan-shift"), rows)
        + [f"{chained:,} of the database's {scan_flops:,} SDFH scan flops are on the {chain_count} chains "
           f"({masters}).", "", spare_text(layout), "",
           f"make scan-shift on the same database: ``{shift_verdict}``.", ""])

    rows = [(corner,) + tuple(timing[corner]) for corner in CORNERS]
    text += part("scan_timing", list_table(
        f"Scan-mode timing with scan_en free, run {run} (make scan-timing)",
        ("corner", "setup WNS (ps)", "hold WNS (ps)", "registers without scan_clk", "result"), rows))

    text += part("supply_straps", list_table(
        f"Supply straps and rails, run {run} (final database)",
        ("layer", "net", "direction", "width (um)", "pitch (um)", "count", "shapes", "first centre (um)"),
        strap_rows(layout["straps"])))
    die = layout["die"]
    if die is None:
        raise Missing("no die area in the final database")
    text += part("supply_pins", list_table(
        f"Supply pin shapes, run {run} (final database)",
        ("net", "layer", "shapes", "width (um)", "x of centre (um)", "y (um)"), pin_rows(layout["pins"]))
        + [f"The die spans {die[0]:g} to {die[2]:g} um in x and {die[1]:g} to {die[3]:g} um in y.", ""])

    _, workload, mode, corner = power["power"]
    rows = [(f"total, bench run {workload}, mode {mode}, corner {corner}", f"{power['total_mw']:.2f}")]
    rows += [(label, f"{value:.2f}") for label, value in power["power_groups"]]
    text += part("power", list_table(
        f"Power, run {run} (sign-off report)", ("part", "power (mW)"), rows))
    rows = []
    for net, (percent, limit, millivolts, where, x, y) in power["ir"].items():
        rows.append((net, f"{float(percent):.2f}", millivolts, limit, f"{where} ({x}, {y})"))
    text += part("ir_drop", list_table(
        f"Static IR drop, run {run} (sign-off report, verdict {power['verdict']})",
        ("rail", "drop (%)", "drop (mV)", "limit (%)", "worst point (x, y in um)"), rows))

    rows = [(text_label, f"{int(cells):,}", area, share) for text_label, cells, area, share in hold["rows"]]
    total_cells, delay_cells = hold["cells"]
    rows.append(("all hold buffers and delay cells", f"{int(total_cells):,}", hold["area"][0], hold["share"][0]))
    if hold["spares"] is None:
        spare_note = ("The log's hold-area run has no spare-cell row, so any spare cells in it were counted "
                      "as ordinary cells.")
    else:
        _, _, counted, counted_area = hold["spares"]
        share = 100.0 * float(counted_area) / float(hold["cell_area"][0])
        label = "spare cells, not hold cells" if hold["used"] is None else "unused spare cells, not hold cells"
        rows.append((label, f"{int(counted):,}", counted_area, f"{share:.2f}"))
        spare_note = "The standard-cell area includes the spare cells other than tie cells."
    if hold["used"] is not None:
        used_count, used_area = hold["used"]
        if int(used_count) != len(layout["used"]):
            raise Missing(f"make hold-area counts {used_count} spares in use, the final database "
                          f"{len(layout['used'])}, so the log is of another database")
        share = 100.0 * float(used_area) / float(hold["cell_area"][0])
        rows.append(("spare cells in use, not hold cells", f"{int(used_count):,}", used_area, f"{share:.2f}"))
        spare_note = "The standard-cell area includes the spare cells other than tie cells, in use or not."
    text += part("hold_area", list_table(
        f"Hold cells by what they protect, run {run} (make hold-area)",
        ("hold cells", "cells", "area (um2)", "share of standard-cell area (%)"), rows)
        + [f"Delay cells (HB) are {int(delay_cells):,} of the {int(total_cells):,}. The standard-cell area is "
           f"{hold['cell_area'][0]} um2, and the limit is {hold['share'][1]}% (``{hold['verdict']}``). "
           + spare_note, ""])

    groups, used, verdict = spares
    logged = {name for _, name, _, _ in used}
    if logged != set(layout["used"]):
        raise Missing(f"make spares in the log has {len(logged)} spares in use and the final database "
                      f"{len(layout['used'])}, not the same ones, so the log is of another database")
    total = sum(int(group[4]) for group in groups)
    if total != layout["spares"][0]:
        raise Missing(f"make spares in the log counts {total} spare cells and the final database "
                      f"{layout['spares'][0]}, so the log is of another database")
    by_group = defaultdict(list)
    for _, _, tag, master in used:
        by_group[tag].append(master)
    rows = []
    for result, tag, x, y, cells, serves, problem in groups:
        masters = by_group.get(tag, [])
        in_use = f"{len(masters)} ({kinds(masters)})" if masters else "0"
        rows.append((tag, serves, x, y, cells, in_use, result + (problem or "")))
    ties = layout["spares"][3]
    if used:
        where = ", ".join(f"{len(masters)} in {tag}" for tag, masters in by_group.items())
        summary = (f"{len(used)} of the {total:,} spare cells are in use ({where}), as {PATCH} has them, "
                   f"and {total - len(used):,} are left, {ties} of them tie cells.")
    else:
        summary = f"None of the {total:,} spare cells is in use. {ties} of them are tie cells."
    text += part("spare_groups", list_table(
        f"Spare groups on the final layout, run {run} (make spares)",
        ("group", "serves", "x of centre (um)", "y of centre (um)", "cells", "in use", "check"), rows)
        + [summary, "", f"make spares on the same database: ``{verdict}``.", ""])
    return "\n".join(text).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the run's build folder")
    parser.add_argument("--log", required=True, help="the run's make signoff log")
    parser.add_argument("--run", required=True, help="run name, for example r14")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--output", default=OUTPUT, help="file to write (default doc/integration_figures.rst)")
    parser.add_argument("--release", default="1.5", choices=sorted(RELEASES),
                        help="1.5 and 1.3 read the eco database and brg's report, 1.4 the eco2 database and "
                             "brg_eco2's")
    args = parser.parse_args()

    global FINAL_ODB, REPORT, PATCH
    release = RELEASES[args.release]
    FINAL_ODB = f"flow/results/asap7/brg/{release['variant']}/6_final.odb"
    REPORT = f"signoff/{release['config']}/report.json"
    PATCH = release["patch"]

    try:
        if not os.path.isdir(args.build):
            raise Missing(f"no build folder {args.build}")
        if not os.path.isfile(args.log):
            raise Missing(f"no log {args.log}")
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
        report = load_report(args.build)
        same_run(args.build, report, signoff_figures_line(lines))
        clocks = clock_report(lines)
        hold = hold_area(lines)
        timing = scan_timing(lines)
        shift = scan_shift(lines)
        power = signoff(report)
        layout = database(args.build)
        spares = spare_groups(lines)
        text = render(args, clocks, layout, shift, timing, hold, power, spares)
    except Missing as error:
        print(f"integration_figures: {error}. Nothing was written.", file=sys.stderr)
        return 1

    handle, temporary = tempfile.mkstemp(dir=os.path.dirname(args.output), suffix=".rst")
    with os.fdopen(handle, "w") as output:
        output.write(text)
    os.chmod(temporary, 0o644)
    os.replace(temporary, args.output)
    shown = os.path.relpath(args.output, ROOT) if args.output == OUTPUT else args.output
    print(f"wrote {shown} from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
