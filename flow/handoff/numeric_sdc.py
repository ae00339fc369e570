#!/usr/bin/env python3
"""Hand-off constraints with port delays as numbers"""

import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

HELPER = re.compile(r"source\s+\S*/sdc\.tcl")
REFERENCE = re.compile(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]")
OBJECTS = re.compile(r"set\s+(\w+)\s+(\[get_ports\s.*\])")
DELAY = re.compile(r"(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(-?[0-9.]+)\s+(.+)")
UNLATCHED = re.compile(r"set_max_delay\s.*-ignore_clock_latency\s.*-from\s+\[get_ports\s+\{?([\w\s*\[\]]+?)\}?\]\s.*")
PORTS = re.compile(r"\[get_ports\s+\{?([\w\s\[\]]+?)\}?\]")
SIGNOFF_BLOCK = re.compile(r"if\s+\{.*SIGNOFF_MODE.*\}\s+\{")
GRADE_SOURCE = re.compile(
    r"^if \{\[info exists ::env\(PROJECT_DIR\)\]\} \{\n"
    r"\s*source \[file join \$::env\(PROJECT_DIR\) ([\w.\- ]+)\]\n"
    r"\} else \{\n"
    r"\s*source ([\w./\-]+)\n"
    r"\}\n", re.M)
GRADE_VALUE = re.compile(r"\$grade\((\w+)\)")
LEFTOVER = re.compile(r"\$|\{\*\}|at_mean_arrival|mean_clock_arrival|::env|^\s*(source|if|proc|set)\b")


def fail(message):
    sys.exit(f"numeric_sdc: {message}")


def read_grade(table, grade):
    """The table's entry for one grade, read by tclsh as the constraints read it"""
    script = "\n".join([f"set ::SPEED_GRADE {{{grade}}}", f"source {{{table}}}",
                        'foreach {key value} [array get grade] { puts "$key\t$value" }', ""])
    try:
        result = subprocess.run(["tclsh", "/dev/stdin"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot read {table}: {error}")
    if result.returncode != 0:
        reason = result.stderr.strip().splitlines()[0] if result.stderr.strip() else f"exit status {result.returncode}"
        fail(f"{table} at grade {grade}: {reason}")
    entry = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        try:
            float(value)
        except ValueError:
            fail(f"{table} at grade {grade}: {key} is '{value}', not a number")
        entry[key] = value
    if not entry:
        fail(f"{table} gives grade {grade} no entry")
    return entry


def resolve_grade(text, grade, root):
    """The constraints with the grade table's source block taken out and every $grade(NAME) a number"""
    sources = list(GRADE_SOURCE.finditer(text))
    uses = [line for line in text.splitlines() if not line.lstrip().startswith("#") and GRADE_VALUE.search(line)]
    if not sources:
        if uses:
            fail(f"'{uses[0].strip()}' reads a grade, but no grade table is sourced")
        if grade is not None:
            fail(f"grade {grade} given, but the constraints read no grade table")
        return text, None
    if len(sources) > 1:
        fail("the grade table is sourced more than once")
    source = sources[0]
    table = source.group(2)
    if Path(*source.group(1).split()) != Path(table) or Path(table).is_absolute():
        fail(f"the two branches source different grade tables: {source.group(1)} and {table}")
    if grade is None:
        fail(f"the constraints read the grade table {table}: give --grade")
    entry = read_grade(Path(root) / table, grade)

    def value(match):
        if match.group(1) not in entry:
            fail(f"grade {grade} of {table} has no entry {match.group(1)}")
        return entry[match.group(1)]

    lines = []
    for line in (text[:source.start()] + "@GRADE@\n" + text[source.end():]).splitlines():
        lines.append(line if line.lstrip().startswith("#") else GRADE_VALUE.sub(value, line))
    return "\n".join(lines) + "\n", table


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}: unreadable line '{line}'")
        clock, pin, *times = fields
        arrivals[clock] = dict(zip(("early", "late", "mean", "source_early", "source_late"), map(float, times)), pin=pin)
    if not arrivals:
        fail(f"{path} holds no clock")
    return arrivals


def logical_lines(text):
    """Lines with their backslash continuations joined, each beside its text as written"""
    lines = []
    joined = ""
    written = []
    for line in text.splitlines():
        written.append(line)
        if line.rstrip().endswith("\\"):
            joined += line.rstrip()[:-1].rstrip() + " "
            continue
        lines.append((joined + line.strip() if joined else line, "\n".join(written)))
        joined = ""
        written = []
    if written:
        fail("the constraints end inside a continued line")
    return lines


def arrival_comment(slow, fast, source_run):
    text = ("Every budget counts from the mean clock arrival at the port registers. Each delay below "
            f"was computed so on the routed layout of {source_run}, with its parasitics: the budget plus "
            "the reference arrival for an input, or minus it for an output. The reference is the "
            "register clock pin nearest the mean arrival, taken late for input max and output min and "
            "early otherwise, as the timer takes a reference pin. Max delays use the SS arrival and min "
            "delays the FF arrival, the corners of setup and hold at sign-off. ")
    if any(arrival["source_early"] or arrival["source_late"] for arrival in [*slow.values(), *fast.values()]):
        text += ("A clock generated on an inner pin brings that pin's arrival into every port delay on it, "
                 "so its delays count from there, with the other side's source arrival where the timer "
                 "gives the source path back as reconvergence credit, but not for an input whose paths "
                 "all ignore the clock latency. ")
    text += ("Outputs get no reconvergence credit against their own launching register, so they are "
             "pessimistic by up to the reference's early to late spread. Arrivals in ps:")
    lines = ["# Port delays against the clock tree"]
    lines += textwrap.wrap(text, 98, initial_indent="# ", subsequent_indent="# ", break_on_hyphens=False)
    for corner, arrivals in (("SS", slow), ("FF", fast)):
        for clock, arrival in arrivals.items():
            lines.append(f"#   {clock} at {corner}: early {arrival['early']:.3f}, late {arrival['late']:.3f}"
                         f" (mean of all registers {arrival['mean']:.3f}) at {arrival['pin']}")
            if arrival["source_early"] or arrival["source_late"]:
                lines.append(f"#     source pin early {arrival['source_early']:.3f}, late {arrival['source_late']:.3f}")
    return lines


def numeric_delay(command, clock, side, budget, objects, slow, fast, unlatched):
    if clock not in slow or clock not in fast:
        fail(f"no arrival of {clock} at both corners")
    sides = [side] if side else ["-max", "-min"]
    written = []
    for each in sides:
        arrival = slow[clock] if each == "-max" else fast[clock]
        late = (command == "set_input_delay") == (each == "-max")
        reference = arrival["late"] if late else arrival["early"]
        ports = PORTS.fullmatch(objects)
        if command == "set_input_delay" and each == "-max" and ports and set(ports.group(1).split()) <= unlatched:
            value = budget + reference
        elif command == "set_input_delay":
            value = budget + reference - arrival["source_early" if late else "source_late"]
        else:
            value = budget - reference + arrival["source_late" if late else "source_early"]
        written.append(f"{command} -clock {clock} {each} {value:.3f} {objects}")
    return written


def substitute(line, objects):
    return re.sub(r"\$(\w+)", lambda match: objects[match.group(1)] if match.group(1) in objects
                  else fail(f"unknown variable {match.group(0)} in '{line.strip()}'"), line)


def convert(text, slow, fast, source_run, generator_note, grade=None, table=None):
    lines = logical_lines(text)
    if not lines or not lines[0][0].startswith("# "):
        fail("the constraints do not begin with a title")
    title = f"{lines[0][0]}, speed grade {grade}" if grade else lines[0][0]
    out = [f"{title}, for hand-off"] + generator_note
    references = {}
    objects = {}
    in_signoff_block = False
    unlatched = set()
    for line, _ in lines:
        match = UNLATCHED.fullmatch(line.strip())
        if match:
            unlatched |= set(match.group(1).split())
    for line, written in lines[1:]:
        stripped = line.strip()
        if in_signoff_block and stripped == "}":
            in_signoff_block = False
            continue
        if in_signoff_block:
            line = line[2:] if line.startswith("  ") else line
        if not stripped or stripped.startswith("#"):
            out.append(line)
            continue
        if HELPER.fullmatch(stripped):
            continue
        if stripped == "@GRADE@":
            while out and out[-1].startswith("#"):
                out.pop()
            out += [f"# Speed grade {grade}",
                    f"# The period and port budgets of this grade in {table} stand below as numbers."]
            continue
        match = SIGNOFF_BLOCK.fullmatch(stripped)
        if match:
            if in_signoff_block:
                fail("nested sign-off blocks")
            while out and out[-1].startswith("#"):
                out.pop()
            out += ["# Test controls", "# Scan shift and test mode are held off, as at sign-off."]
            in_signoff_block = True
            continue
        match = REFERENCE.fullmatch(stripped)
        if match:
            if not references:
                out += arrival_comment(slow, fast, source_run)
            references[match.group(1)] = match.group(2)
            continue
        match = OBJECTS.fullmatch(stripped)
        if match:
            objects[match.group(1)] = match.group(2)
            continue
        match = DELAY.fullmatch(stripped)
        if match:
            command, variable, side, budget, targets = match.groups()
            if variable not in references:
                fail(f"{variable} is no clock reference in '{stripped}'")
            out += numeric_delay(command, references[variable], side, float(budget),
                                 substitute(targets, objects), slow, fast, unlatched)
            continue
        if in_signoff_block:
            written = "\n".join(part[2:] if part.startswith("  ") else part for part in written.split("\n"))
        out += substitute(written, objects).split("\n")
    if in_signoff_block:
        fail("the sign-off block does not end")
    out += ["", "# Propagated clocks",
            "# The port delays above include the tree's arrival, so they hold with propagated clocks only.",
            "set_propagated_clock [all_clocks]"]
    out = [line for at, line in enumerate(out) if line.strip() or (at and out[at - 1].strip())]
    for number, line in enumerate(out, 1):
        if not line.lstrip().startswith("#") and LEFTOVER.search(line):
            fail(f"line {number} still depends on something outside the file: '{line.strip()}'")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("constraints")
    parser.add_argument("--slow", required=True, help="clock arrivals at the slow corner")
    parser.add_argument("--fast", required=True, help="clock arrivals at the fast corner")
    parser.add_argument("--run", required=True, help="run folder whose layout gave the arrivals")
    parser.add_argument("--grade", help="speed grade, for constraints that read the grade table")
    parser.add_argument("--root", default=".", help="folder from which the grade table's path counts")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text, table = resolve_grade(Path(args.constraints).read_text(), args.grade, args.root)
    source = f"{args.constraints} at speed grade {args.grade} ({table})" if table else args.constraints
    note = textwrap.wrap(f"Written by flow/handoff/numeric_sdc.py from {source} and the clock "
                         f"arrivals of {args.run}. It reads no other file.", 98, initial_indent="# ",
                         subsequent_indent="# ", break_on_hyphens=False)
    text = convert(text, read_arrivals(args.slow), read_arrivals(args.fast), args.run, note, args.grade, table)
    Path(args.output).write_text(text)
    print(f"numeric_sdc: {args.output}")


if __name__ == "__main__":
    main()
