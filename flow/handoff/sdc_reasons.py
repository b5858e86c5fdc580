#!/usr/bin/env python3
"""Carry the reasons of a mode's constraints into its hand-off SDC."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

TAGGED = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
          "create_clock", "create_generated_clock"}
EXCEPTIONS = TAGGED - {"create_clock", "create_generated_clock"}
NAMED = {"set_case_analysis", "set_disable_timing", "set_logic_zero", "set_logic_one", "set_logic_dc"}
TAG = re.compile(r"\s*-comment \{reason:(\d+)\}")
OBJECTS = re.compile(r"\[get_(?:ports|pins|cells|nets)\s+(?:-\w+\s+)*\{?([^\]\}]*)\}?\]")


def statements(lines):
    """(first line index, text) of each command, with continuations joined."""
    found = []
    index = 0
    while index < len(lines):
        first = index
        text = lines[index].rstrip("\n")
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index].strip()
        index += 1
        if text.strip() and not text.lstrip().startswith("#"):
            found.append((first, text.strip()))
    return found


def reason_above(lines, first):
    """The nearest comment block above a command, within its paragraph."""
    index = first - 1
    while index >= 0 and lines[index].strip() and not lines[index].lstrip().startswith("#"):
        index -= 1
    block = []
    while index >= 0 and lines[index].lstrip().startswith("#"):
        block.insert(0, lines[index].rstrip("\n").strip())
        index -= 1
    return block


def flatten_file(path, root, out, reasons, named):
    lines = path.read_text().splitlines(keepends=True)
    for first, text in statements(lines):
        words = text.split()
        if words[0] == "source" and len(words) == 2 and not Path(words[1]).is_absolute():
            flatten_file(root / words[1], root, out, reasons, named)
            continue
        reason = reason_above(lines, first)
        if words[0] in TAGGED and "-comment" not in words and reason:
            reasons.append(reason)
            text += f" -comment {{reason:{len(reasons) - 1}}}"
        elif words[0] in NAMED:
            named.append({"command": words[0], "names": OBJECTS.findall(text), "reason": reason})
        out.append(text)


def mode_entry(config, mode):
    with open(config, "rb") as handle:
        modes = [entry for entry in tomllib.load(handle).get("mode", []) if entry["name"] == mode]
    if len(modes) != 1:
        raise SystemExit(f"{config}: no mode {mode}")
    return modes[0]


def flatten(arguments):
    root = Path(".").resolve()
    entry = mode_entry(arguments.config, arguments.mode)
    variables = {"SIGNOFF_MODE": arguments.mode, **entry.get("vars", {})}
    out = [f"set ::env({name}) {{{value}}}; set ::{name} {{{value}}}" for name, value in variables.items()]
    reasons = []
    named = []
    for name in entry["sdc"]:
        flatten_file(root / name, root, out, reasons, named)
    Path(arguments.output).write_text("\n".join(out) + "\n")
    Path(arguments.reasons).write_text(json.dumps({"reasons": reasons, "named": named}, indent=1))
    return 0


def annotate(arguments):
    table = json.loads(Path(arguments.reasons).read_text())
    raw = Path(arguments.raw).read_text().splitlines(keepends=True)
    body = []
    missing = []
    previous = None
    shown = []
    for first, text in statements(raw):
        command = text.split()[0]
        reason = None
        match = TAG.search(text)
        if match:
            reason = table["reasons"][int(match.group(1))]
            text = TAG.sub("", text)
        elif command in NAMED:
            names = set(OBJECTS.findall(text))
            for entry in table["named"]:
                if entry["command"] == command and names & set(entry["names"]) and entry["reason"]:
                    reason = entry["reason"]
            if reason is None:
                missing.append(text)
        elif command in EXCEPTIONS and "-comment" not in text:
            missing.append(text)
        # a clock's comment once, an exception's above each run that shares it
        repeated = reason in shown if command in TAGGED - EXCEPTIONS else reason == previous
        if reason and not repeated:
            body.append("")
            body.extend(reason)
            shown.append(reason)
        previous = reason
        body.append(text)
    if missing:
        for text in missing:
            print(f"no reason for: {text}", file=sys.stderr)
        return 1

    sources = ", ".join(mode_entry(arguments.config, arguments.mode)["sdc"])
    timed = f"{arguments.mode} mode at {arguments.corner}" if arguments.corner else f"{arguments.mode} mode"
    header = [f"# {Path(arguments.config).stem}, {timed}, as timed at sign-off. Written by",
              f"# flow/handoff from {sources}; do not edit.", ""]
    # Sign-off's session also enables the recovery, removal and clock gating
    # checks, which are timer settings rather than constraints.
    footer = ["", "# on-chip variation, as at sign-off", "set_operating_conditions -analysis_type on_chip_variation"]
    Path(arguments.output).write_text("\n".join(header + body + footer) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)
    for name in ("flatten", "annotate"):
        step = steps.add_parser(name)
        step.add_argument("--config", required=True, help="sign-off configuration of the level")
        step.add_argument("--mode", required=True)
        step.add_argument("--reasons", required=True)
        step.add_argument("--output", required=True)
        if name == "annotate":
            step.add_argument("--raw", required=True, help="write_sdc output of the tagged constraints")
            step.add_argument("--corner", default="", help="the one corner that the references were resolved at")
    arguments = parser.parse_args()
    return flatten(arguments) if arguments.step == "flatten" else annotate(arguments)


if __name__ == "__main__":
    sys.exit(main())
