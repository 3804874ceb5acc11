#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bank_latency.py
# Hand-off table of every bank's latency by phase
# ------------------------------------------------------------------------------
import argparse
import hashlib
import re
import shutil
import sys
import textwrap
from pathlib import Path

BANKS = 8
PHASES = 128
LIMIT = 13

parser = argparse.ArgumentParser()
parser.add_argument("log", type=Path, help="bench log of test=latency")
parser.add_argument("--out", type=Path, default=Path("build/own_checks/latency/bank_latency.rst"))
parser.add_argument("--copy", type=Path, help="committed copy of the table")
parser.add_argument("--netlist", type=Path, action="append", default=[],
                    help="routed netlist that the run simulated, top first")
parser.add_argument("--commit", help="commit of the netlists' build")
parser.add_argument("--run", help="name of the build run")
args = parser.parse_args()
if args.netlist and not args.commit:
    parser.error("--netlist needs --commit")

# ==============================================================================
# Bench log
# ==============================================================================
problems = []
latency = {}
figures = {}
passed = False
bank_line = re.compile(r"latency bank (\d+): (\d+) at (\d+) phases, other latencies at phase((?: \d+=\d+)*)$")

log_lines = args.log.read_text().splitlines() if args.log.is_file() else []
if not args.log.is_file():
    problems.append(f"no bench log {args.log}")

netlists = []
for netlist in args.netlist:
    if netlist.is_file():
        content = netlist.read_bytes()
        module = re.search(rb"^module\s+(\S+)", content, re.M)
        netlists.append((module[1].decode() if module else "none", netlist,
                         hashlib.sha256(content).hexdigest()[:16]))
    else:
        problems.append(f"no netlist {netlist}")

for text in log_lines:
    if text.startswith("latency bank "):
        match = bank_line.match(text)
        if not match:
            problems.append(f"unparsed line: {text}")
            continue
        bank, usual, count = int(match[1]), int(match[2]), int(match[3])
        others = dict(tuple(map(int, pair.split("="))) for pair in match[4].split())
        if count + len(others) != PHASES:
            problems.append(f"bank {bank} has {count + len(others)} of {PHASES} phases")
        latency[bank] = [others.get(phase, usual) for phase in range(PHASES)]
    elif text.startswith("FIGURE latency_"):
        name, value = text.split()[1:3]
        figures[name] = int(value)
    elif text == "BENCH PASS":
        passed = True

if not passed:
    problems.append("the bench run did not end with BENCH PASS")

# ==============================================================================
# Checks
# ==============================================================================
# A missing input leaves no table to write.
missing = [bank for bank in range(BANKS) if bank not in latency]
if missing:
    problems.append(f"no latency for banks {missing}")
if missing or len(netlists) != len(args.netlist):
    print(*[f"problem: {p}" for p in problems], sep="\n")
    print("RESULT FAIL " + "; ".join(p for p in problems if p.startswith("no ")))
    sys.exit(1)

columns = [latency[bank] for bank in range(BANKS)]
spread = max(max(values) - min(values) for values in zip(*columns))
worst = max(max(values) for values in columns)
if spread != 0:
    problems.append(f"latency differs between banks by up to {spread} cycles at one phase")
if worst > LIMIT:
    problems.append(f"uncontended latency reaches {worst} cycles (at most {LIMIT})")
if figures.get("latency_bank_spread") != spread or figures.get("latency_uncontended_max") != worst:
    problems.append(f"the bench's figures {figures} disagree with its table")

# ==============================================================================
# Table: phases grouped by the latency of every bank
# ==============================================================================
groups = {}
for phase, values in enumerate(zip(*columns)):
    groups.setdefault(values, []).append(phase)


def ranges(phases):
    spans = []
    for phase in phases:
        if spans and phase == spans[-1][1] + 1:
            spans[-1][1] = phase
        else:
            spans.append([phase, phase])
    return ", ".join(str(a) if a == b else f"{a} to {b}" for a, b in spans)


def ruled_table(heading, rows):
    widths = [max(len(row[i]) for row in rows + [heading]) for i in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(heading), rule, *[line(row) for row in rows], rule, ""]


header = ["Arrival phases"] + [f"u_bank_{bank}" for bank in range(BANKS)]
rows = [[ranges(phases)] + [str(value) for value in values] for values, phases in sorted(groups.items())]

# The netlist run names its netlists and their commit ahead of the table.
title = "Bank latency by arrival phase"
source = "the bench's test=latency log"
preface = []
if netlists:
    title = "Bank latency by arrival phase on the routed netlists"
    source = "the bench's test=latency log on the routed netlists"
    built = f"at commit ``{args.commit}``" + (f" in {args.run}" if args.run else "")
    preface = [
        textwrap.fill(f"The latency run was simulated on the routed netlists listed below, built {built}. "
                      f"Every bank instance is the bank's netlist and every SRAM its simulation model. "
                      f"The simulation has no delays, and ``scan_en`` and ``test_mode`` are held at 0.", 76),
        "",
        *ruled_table(["Module", "Netlist", "SHA-256, first 16 digits"],
                     [[module, f"``{path}``", digest] for module, path, digest in netlists]),
    ]

table = [
    f".. Generated by scripts/bank_latency.py from {source}. Do not edit.",
    "",
    "=" * len(title), title, "=" * len(title),
    "",
    *preface,
    textwrap.fill(f"The bench's ``test=latency`` run sends one descriptor at a time to every bank at "
                  f"each of the {PHASES} arrival phases. The uncontended latency of each bank, in "
                  f"``clk`` cycles from the accepting edge to the response at the port, is listed "
                  f"below by phase.", 76),
    "",
    *ruled_table(header, rows),
    textwrap.fill(f"The largest latency is {worst} cycles (at most {LIMIT}), and the largest difference "
                  f"between banks at one phase is {spread}.", 76),
    "",
]
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(table))
if args.copy:
    shutil.copyfile(args.out, args.copy)

print("\n".join(table[5:]))
for problem in problems:
    print(f"problem: {problem}")
verdict = "FAIL" if problems else "PASS"
print(f"RESULT {verdict} latency {min(min(c) for c in columns)} to {worst} cycles in {BANKS} banks, spread {spread}")
sys.exit(1 if problems else 0)
