#!/usr/bin/env python3
# ==========================================================================
# handoff.py
# Judges the hand-off constraints, read-back and manifest
# ==========================================================================

import argparse
import datetime
import fnmatch
import hashlib
import json
import pathlib
import re
import subprocess
import sys

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


def finish(name):
    if failures:
        print(f"{name}: {len(failures)} checks failed")
        return 1
    print(f"{name}: every check passed")
    return 0


# --------------------------------------------------------------------------
# Tcl words
# --------------------------------------------------------------------------
# A hand-off SDC is read as Tcl, word by word. A word is text, a bracketed
# command of its own, or anything else that the reader would substitute,
# which a file that stands alone must not hold.
class Substitution(Exception):
    pass


def skip_space(text, at, separators):
    while at < len(text):
        if text.startswith("\\\n", at):
            at += 2
        elif text[at] in " \t" or text[at] in separators:
            at += 1
        else:
            break
    return at


def skip_comment(text, at):
    while at < len(text) and text[at] != "\n":
        at += 2 if text.startswith("\\\n", at) else 1
    return at


def read_braced(text, at):
    depth = 0
    start = at
    while at < len(text):
        char = text[at]
        if char == "\\":
            at += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:at], at + 1
        at += 1
    raise Substitution("a brace is not closed")


def read_file(text):
    """(line, words) for each command, or (line, problem) where a word would be substituted."""
    commands = []
    at = 0
    while True:
        at = skip_space(text, at, "\n;")
        if at >= len(text):
            return commands
        if text[at] == "#":
            at = skip_comment(text, at)
            continue
        line = text.count("\n", 0, at) + 1
        try:
            words, at = read_command(text, at, False)
            commands.append((line, words))
        except Substitution as problem:
            commands.append((line, problem))
            while at < len(text) and text[at] != "\n":
                at += 2 if text.startswith("\\\n", at) else 1


def read_bracket(text, at):
    """The one command inside a bracket, and the place after the bracket."""
    commands = []
    while True:
        at = skip_space(text, at, "\n;")
        if at >= len(text):
            raise Substitution("a bracket is not closed")
        if text[at] == "]":
            break
        words, at = read_command(text, at, True)
        commands.append(words)
    if len(commands) != 1:
        raise Substitution(f"{len(commands)} commands in one bracket")
    return commands[0], at + 1


def read_command(text, at, nested):
    words = []
    while True:
        at = skip_space(text, at, "")
        if at >= len(text) or text[at] in "\n;" or (nested and text[at] == "]"):
            return words, at
        word, at = read_word(text, at)
        words.append(word)


def read_word(text, at):
    if text.startswith("{*}", at) and at + 3 < len(text) and text[at + 3] not in " \t\n;]":
        raise Substitution("argument expansion {*}")
    if text[at] == "{":
        body, at = read_braced(text, at)
        return ("text", body), at
    if text[at] == "\"":
        raise Substitution("a quoted word")
    if text[at] == "[":
        command, end = read_bracket(text, at + 1)
        if end < len(text) and text[end] not in " \t\n;]" and not text.startswith("\\\n", end):
            raise Substitution("text joined to a bracket")
        return ("command", command), end
    if text[at] == "]":
        raise Substitution("a stray bracket")
    start = at
    while at < len(text) and text[at] not in " \t\n;]" and not text.startswith("\\\n", at):
        if text[at] == "$":
            name = re.match(r"\$\{?[\w:]*\}?", text[at:]).group(0)
            raise Substitution(f"variable {name}")
        if text[at] == "[":
            raise Substitution(f"command inside the word {text[start:at]}[")
        if text[at] == "\\":
            raise Substitution("a backslash escape")
        at += 1
    return ("text", text[start:at]), at


# --------------------------------------------------------------------------
# Constraint commands
# --------------------------------------------------------------------------
# Each command that write_sdc writes, with the kind of each option's value
# and of its leading positional value. Every other positional word names
# objects. Object queries take names and patterns only.
NUMBER = "number"
NUMBERS = "numbers"
NAME = "name"
OBJECTS = "objects"
CASE = "case"
PATHS = {option: OBJECTS for option in
         ["-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
          "-fall_through"]}

COMMANDS = {
    "current_design": dict(lead=NAME, objects=False),
    "set_units": dict(values={"-time": NAME, "-capacitance": NAME, "-resistance": NAME, "-voltage": NAME,
                              "-current": NAME, "-power": NAME, "-distance": NAME}, objects=False),
    "create_clock": dict(values={"-name": NAME, "-period": NUMBER, "-waveform": NUMBERS, "-comment": NAME},
                         flags={"-add"}),
    "create_generated_clock": dict(values={"-name": NAME, "-source": OBJECTS, "-master_clock": OBJECTS,
                                           "-divide_by": NUMBER, "-multiply_by": NUMBER, "-duty_cycle": NUMBER,
                                           "-edges": NUMBERS, "-edge_shift": NUMBERS, "-comment": NAME},
                                   flags={"-add", "-invert", "-combinational"}),
    "set_clock_groups": dict(values={"-name": NAME, "-group": OBJECTS, "-comment": NAME},
                             flags={"-logically_exclusive", "-physically_exclusive", "-asynchronous",
                                    "-allow_paths"}, objects=False),
    "set_propagated_clock": dict(),
    "set_clock_uncertainty": dict(lead=NUMBER, values={"-from": OBJECTS, "-to": OBJECTS, "-rise_from": OBJECTS,
                                                       "-fall_from": OBJECTS, "-rise_to": OBJECTS,
                                                       "-fall_to": OBJECTS},
                                  flags={"-setup", "-hold", "-rise", "-fall"}),
    "set_clock_latency": dict(lead=NUMBER, values={"-clock": OBJECTS},
                              flags={"-source", "-min", "-max", "-early", "-late", "-rise", "-fall"}),
    "set_clock_transition": dict(lead=NUMBER, flags={"-rise", "-fall", "-min", "-max"}),
    "set_input_delay": dict(lead=NUMBER, values={"-clock": OBJECTS, "-reference_pin": OBJECTS},
                            flags={"-rise", "-fall", "-min", "-max", "-add_delay", "-clock_fall",
                                   "-network_latency_included", "-source_latency_included"}),
    "set_output_delay": dict(lead=NUMBER, values={"-clock": OBJECTS, "-reference_pin": OBJECTS},
                             flags={"-rise", "-fall", "-min", "-max", "-add_delay", "-clock_fall",
                                    "-network_latency_included", "-source_latency_included"}),
    "set_max_delay": dict(lead=NUMBER, values=PATHS, flags={"-rise", "-fall", "-ignore_clock_latency",
                                                            "-reset_path"}, objects=False),
    "set_min_delay": dict(lead=NUMBER, values=PATHS, flags={"-rise", "-fall", "-ignore_clock_latency",
                                                            "-reset_path"}, objects=False),
    "set_false_path": dict(values=PATHS, flags={"-setup", "-hold", "-rise", "-fall", "-reset_path"},
                           objects=False),
    "set_multicycle_path": dict(lead=NUMBER, values=PATHS, flags={"-setup", "-hold", "-rise", "-fall", "-start",
                                                                  "-end", "-reset_path"}, objects=False),
    "set_case_analysis": dict(lead=CASE),
    "set_load": dict(lead=NUMBER, flags={"-min", "-max", "-rise", "-fall", "-pin_load", "-wire_load",
                                         "-subtract_pin_load"}),
    "set_driving_cell": dict(values={"-lib_cell": NAME, "-library": NAME, "-pin": NAME, "-from_pin": NAME,
                                     "-input_transition_rise": NUMBER, "-input_transition_fall": NUMBER,
                                     "-multiply_by": NUMBER},
                             flags={"-rise", "-fall", "-min", "-max", "-dont_scale", "-no_design_rule"}),
    "set_drive": dict(lead=NUMBER, flags={"-rise", "-fall", "-min", "-max"}),
    "set_input_transition": dict(lead=NUMBER, flags={"-rise", "-fall", "-min", "-max"}),
    "set_fanout_load": dict(lead=NUMBER),
    "set_timing_derate": dict(lead=NUMBER, flags={"-early", "-late", "-clock", "-data", "-cell_delay",
                                                  "-cell_check", "-net_delay", "-rise", "-fall"}),
    "set_max_transition": dict(lead=NUMBER, flags={"-clock_path", "-data_path", "-rise", "-fall"}),
    "set_max_capacitance": dict(lead=NUMBER),
    "set_max_fanout": dict(lead=NUMBER),
    "set_min_pulse_width": dict(lead=NUMBER, flags={"-high", "-low"}),
    "set_disable_timing": dict(values={"-from": NAME, "-to": NAME}),
    "set_sense": dict(values={"-type": NAME, "-clocks": OBJECTS},
                      flags={"-positive", "-negative", "-clock_leaf", "-stop_propagation"}),
    "set_clock_sense": dict(values={"-clocks": OBJECTS}, flags={"-positive", "-negative",
                                                               "-stop_propagation"}),
    "set_clock_gating_check": dict(values={"-setup": NUMBER, "-hold": NUMBER},
                                   flags={"-rise", "-fall", "-high", "-low"}),
}

QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks"}
CASE_VALUES = {"0", "1", "zero", "one", "rise", "rising", "fall", "falling"}


def is_number(word):
    return word[0] == "text" and re.fullmatch(r"-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?", word[1]) is not None


def is_option(word):
    return word[0] == "text" and word[1].startswith("-") and not is_number(word)


def check_objects(word, where):
    """A name, a pattern, an object query or a list of them."""
    if word[0] == "text":
        if not word[1].strip():
            fail(f"{where}: an empty object name")
        return
    verb, *arguments = word[1]
    if verb[0] != "text" or verb[1] not in QUERIES | {"list"}:
        shown = verb[1] if verb[0] == "text" else "a nested command"
        fail(f"{where}: [{shown} ...] is computed, not an object query")
        return
    for argument in arguments:
        if verb[1] == "list":
            check_objects(argument, where)
        elif argument[0] != "text" or argument[1].startswith("-"):
            fail(f"{where}: {verb[1]} takes an option or a computed word")


def check_value(kind, word, where, label):
    if kind == OBJECTS:
        check_objects(word, where)
    elif word[0] != "text":
        fail(f"{where}: {label} is computed")
    elif kind == NUMBER and not is_number(word):
        fail(f"{where}: {label} '{word[1]}' is not a number")
    elif kind == NUMBERS and not all(is_number(("text", part)) for part in word[1].split()):
        fail(f"{where}: {label} '{word[1]}' is not a list of numbers")
    elif kind == CASE and word[1] not in CASE_VALUES:
        fail(f"{where}: {label} '{word[1]}' is not a logic value")


def check_command(line, words, path):
    where = f"{path}:{line}"
    if not words:
        return None
    verb = words[0]
    if verb[0] != "text":
        fail(f"{where}: the command name is computed")
        return None
    name = verb[1]
    if name == "source":
        fail(f"{where}: source reads another file")
        return None
    if name not in COMMANDS:
        fail(f"{where}: {name} is not a constraint")
        return None
    rule = COMMANDS[name]
    values = rule.get("values", {})
    flags = rule.get("flags", set())
    positional = []
    at = 1
    while at < len(words):
        word = words[at]
        if is_option(word):
            option = word[1]
            if option in flags:
                at += 1
                continue
            if option not in values or at + 1 >= len(words):
                fail(f"{where}: {name} has an unknown option {option}")
                return name
            check_value(values[option], words[at + 1], where, f"{name} {option}")
            at += 2
            continue
        positional.append(word)
        at += 1
    lead = rule.get("lead")
    if lead:
        if not positional:
            fail(f"{where}: {name} has no value")
            return name
        check_value(lead, positional.pop(0), where, f"{name} value")
    if positional and not rule.get("objects", True):
        fail(f"{where}: {name} has stray words")
    for word in positional:
        check_objects(word, where)
    return name


def check_period(commands, clock, period, path):
    """The clock is declared once, with the grade's period."""
    periods = []
    for line, words in commands:
        if not isinstance(words, list) or not words or words[0] != ("text", "create_clock"):
            continue
        options = [word[1] if word[0] == "text" else "" for word in words]
        named = options.index("-name") + 1 if "-name" in options else None
        if named and named < len(options) and options[named] == clock and "-period" in options[:-1]:
            periods.append((line, options[options.index("-period") + 1]))
    if len(periods) != 1:
        fail(f"{path}: {len(periods)} create_clock commands of {clock}, not one")
    elif not is_number(("text", periods[0][1])) or abs(float(periods[0][1]) - period) > 0.001:
        fail(f"{path}:{periods[0][0]}: {clock} has the period {periods[0][1]}, not the grade's {period:g}")


def command_sdc(arguments):
    path = pathlib.Path(arguments.sdc)
    if not path.is_file():
        fail(f"{path}: missing")
        return finish("handoff sdc")
    commands = read_file(path.read_text())

    counts = {}
    for line, words in commands:
        if isinstance(words, Substitution):
            fail(f"{path}:{line}: {words}")
            continue
        name = check_command(line, words, path)
        if name:
            counts[name] = counts.get(name, 0) + 1

    designs = [words[1][1] for _, words in commands
               if isinstance(words, list) and len(words) == 2 and words[0] == ("text", "current_design") and words[1][0] == "text"]
    if designs != [arguments.design]:
        fail(f"{path}: current_design is {designs or 'missing'}, not {arguments.design}")
    for needed in ["create_clock", "set_input_delay", "set_output_delay"]:
        if not counts.get(needed):
            fail(f"{path}: no {needed}")
    if arguments.clock:
        check_period(commands, arguments.clock, arguments.period, path)
    if not failures:
        summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
        passed(f"{path.name} stands alone: {summary}")
    return finish("handoff sdc")


# --------------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------------
SECTIONS = ["units", "setup", "slack", "paths"]
FINDING = re.compile(r"Warning: There (?:are|is) (\d+) (.+?)\.")
MESSAGE = re.compile(r"(Warning|Error)( \d+)?: (.*)")


def read_sections(path, needed):
    if not path.is_file():
        fail(f"{path}: missing report")
        return {}
    sections = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        opened = re.fullmatch(r"begin (\w+)", line)
        closed = re.fullmatch(r"end (\w+)", line)
        if opened and current is None:
            current = opened.group(1)
            sections[current] = []
        elif closed and closed.group(1) == current:
            current = None
        elif current is not None:
            sections[current].append(line)
        elif number > 1:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if current is not None:
        fail(f"{path}: section {current} has no end")
        del sections[current]
    for name in needed:
        if name not in sections:
            fail(f"{path}: missing section {name}")
    return sections


def check_log(path, allowed):
    if not path.is_file():
        fail(f"{path}: missing log")
        return
    let_pass = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = MESSAGE.match(line)
        if not match:
            continue
        code = (match.group(2) or "").strip()
        if match.group(1) == "Warning" and code in allowed:
            let_pass[code] = let_pass.get(code, 0) + 1
            continue
        fail(f"{path}:{number}: {line.strip()}")
    for code, count in sorted(let_pass.items()):
        passed(f"{path.name}: {count} warnings {code} let pass")


def check_setup(lines, allowed, where):
    """check_setup findings, each a count and its names, against the list let pass."""
    finding = None
    findings = []
    for line in lines:
        match = FINDING.fullmatch(line.strip())
        if match and not line.startswith(" "):
            finding = [match.group(2), int(match.group(1)), []]
            findings.append(finding)
        elif line.startswith("  ") and finding is not None:
            finding[2].append(line.strip())
        elif line.strip():
            fail(f"{where}: unparsed line '{line}'")
    if not findings:
        passed(f"{where}: no unconstrained endpoint, unclocked register or missing delay")
    for kind, count, names in findings:
        if len(names) != count:
            fail(f"{where}: {kind}: {count} counted, {len(names)} listed")
        held = [name for name in names
                if not any(fnmatch.fnmatchcase(f"{kind}:{name}", pattern) for pattern in allowed)]
        if held:
            fail(f"{where}: {count} {kind}: {' '.join(held[:8])}{' ...' if len(held) > 8 else ''}")
        else:
            passed(f"{where}: {count} {kind}, each let pass: {' '.join(names)}")


def signoff_figures(folder, run, mode, signed, period):
    """Worst setup and hold slack of the mode at SS in ps, from a sign-off run that read the same
    layout, constraints and views at the grade's period."""
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        fail(f"{path}: no sign-off figures")
        return None
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as problem:
        fail(f"{path}: unreadable ({problem})")
        return None
    if report.get("name") != run:
        fail(f"{path}: a sign-off run of {report.get('name')}, not {run}")

    # An input is known by the longest tail of its path that the run names,
    # at least its folder and name, since the build folder may lie
    # elsewhere. An ECO's run reads the release's files of the same name too.
    inputs = report.get("inputs", {})
    for name in signed:
        parts = pathlib.Path(name).parts
        best = 0
        matches = []
        for key, value in inputs.items():
            key_parts = pathlib.Path(key).parts
            tail = 0
            while tail < min(len(parts), len(key_parts)) and parts[-1 - tail] == key_parts[-1 - tail]:
                tail += 1
            if tail >= 2 and tail > best:
                best, matches = tail, [(key, value)]
            elif tail >= 2 and tail == best:
                matches.append((key, value))
        shown = "/".join(parts[-2:])
        if not matches:
            fail(f"{path}: the sign-off run names no {shown}")
        elif len(matches) > 1:
            fail(f"{path}: {name} matches several inputs of the run: {', '.join(key for key, _ in matches)}")
        elif not pathlib.Path(name).is_file():
            fail(f"{name}: missing")
        elif sha256(name) != matches[0][1]:
            fail(f"{path}: {name} differs from the {matches[0][0]} that the sign-off run read")
    signed_period = report.get("figures", {}).get("period_core_clk_ns")
    if not isinstance(signed_period, (int, float)):
        fail(f"{path}: no figure period_core_clk_ns")
    elif abs(signed_period * 1000 - period) > 0.001:
        fail(f"{path}: a sign-off run at a core_clk period of {signed_period * 1000:g} ps, "
             f"not the grade's {period:g} ps")
    figures = {}
    for check in ["setup", "hold"]:
        name = f"{check}_slack_{mode}_SS_ns"
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            fail(f"{path}: no figure {name}")
            return None
        figures[check] = value * 1000
    return figures


def command_readback(arguments):
    report = pathlib.Path(arguments.report)
    label = f"{arguments.level} {arguments.session}"
    check_log(pathlib.Path(arguments.log), set(arguments.allow_message))
    sections = read_sections(report, SECTIONS)

    units = [line.split() for line in sections.get("units", [])]
    if ["time", "1ps"] not in units:
        fail(f"{report}: the time unit is not 1ps")
    if "setup" in sections:
        check_setup(sections["setup"], arguments.allow_finding, f"{label} check_setup")

    def read_slack(section):
        slack = {}
        for line in sections.get(section, []):
            match = re.fullmatch(r"(setup|hold)_slack (-?\d+\.\d+)", line)
            if match:
                slack[match.group(1)] = (float(match.group(2)), None)
            else:
                fail(f"{report}: unparsed {section} line '{line}'")
        return slack

    slack = read_slack("slack")
    signoff = signoff_figures(arguments.figures, arguments.run, arguments.mode, arguments.signed,
                              arguments.period)
    tolerance = arguments.period * arguments.tolerance_percent / 100

    rows = []
    for check in ["setup", "hold"]:
        ours = slack.get(check, (None,))[0]
        theirs = signoff.get(check) if signoff else None
        if ours is None:
            fail(f"{report}: no {check} slack")
        if ours is None or theirs is None:
            rows.append((check, ours, theirs, None, "FAIL"))
            continue
        difference = ours - theirs
        verdict = "pass" if abs(difference) <= tolerance else "FAIL"
        rows.append((check, ours, theirs, difference, verdict))
        message = (f"{label} {check} slack at SS {ours:.2f} ps, sign-off {theirs:.2f} ps, "
                   f"{difference:+.2f} ps, tolerance {tolerance:g} ps")
        if verdict == "pass":
            passed(message)
        else:
            fail(message)

    def shown(value, form):
        return "-" if value is None else format(value, form)

    summary = pathlib.Path(arguments.summary)
    with summary.open("w") as out:
        out.write(f"Read-back {arguments.session} of {pathlib.Path(arguments.sdc).name}, mode {arguments.mode}, "
                  f"at SS, against the sign-off run in {arguments.figures}\n")
        out.write(f"core_clk period {arguments.period:g} ps, tolerance {arguments.tolerance_percent:g}% of it\n")
        out.write(f"{'check':<6} {'handoff_ps':>11} {'signoff_ps':>11} {'difference_ps':>14} "
                  f"{'tolerance_ps':>13} verdict\n")
        for check, ours, theirs, difference, verdict in rows:
            out.write(f"{check:<6} {shown(ours, '11.2f')} {shown(theirs, '11.2f')} "
                      f"{shown(difference, '+14.2f')} {tolerance:13g} {verdict}\n")
        out.write(f"checks failed: {len(failures)}\n")
        for message in failures:
            out.write(f"  {message}\n")
        out.write("libraries:\n")
        for lib in arguments.libs:
            out.write(f"  {lib}\n")
    return finish(f"handoff read-back {label}")


# --------------------------------------------------------------------------
# Manifest
# --------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    state = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or state.returncode:
        fail("git cannot name the commit")
        return "unknown"
    return head.stdout.strip() + ("-dirty" if state.stdout.strip() else "")


def command_manifest(arguments):
    folder = pathlib.Path(arguments.folder)
    entries = []
    # A copy is dated by its build file, and a file that the hand-off wrote
    # by itself. Each names the file that it came from.
    for pair, copied in [(pair, True) for pair in arguments.copied] + [(pair, False) for pair in arguments.written]:
        name, _, source = pair.partition("=")
        path = folder / name
        if not path.is_file():
            fail(f"{path}: missing from the package")
            continue
        dated = pathlib.Path(source) if copied else path
        written = datetime.datetime.fromtimestamp(dated.stat().st_mtime, datetime.timezone.utc)
        origin = source if copied else f"from {source}" if source else "read-back"
        entries.append((name, path.stat().st_size, sha256(path), written.strftime("%Y-%m-%d %H:%M:%S"), origin))

    listed = {entry[0] for entry in entries} | {arguments.output}
    for path in sorted(folder.iterdir()):
        if path.name not in listed:
            fail(f"{path}: in the package but not in the manifest")

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    lines = [
        f"Hand-off package of {arguments.level}, {arguments.grade} MHz grade"
        + (f", {arguments.build}" if arguments.build else ""),
        f"grade             {arguments.grade} MHz, core_clk period {arguments.period:g} ps",
        f"commit            {commit()}",
        f"run               {now}, {arguments.command}",
        f"sign-off figures  {arguments.figures}",
        "",
        f"{'file':<28} {'bytes':>11}  {'sha256':<64}  {'written (UTC)':<19}  source",
    ]
    for name, size, digest, written, origin in entries:
        lines.append(f"{name:<28} {size:>11}  {digest}  {written:<19}  {origin}")
    if failures:
        return finish("handoff manifest")
    for name in arguments.comparisons:
        lines += ["", *(folder / name).read_text().splitlines()]
    (folder / arguments.output).write_text("\n".join(lines) + "\n")
    passed(f"{folder / arguments.output}: {len(entries)} files")
    return finish("handoff manifest")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="action", required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc")
    sdc.add_argument("--design", required=True)
    sdc.add_argument("--clock")
    sdc.add_argument("--period", type=float)

    readback = commands.add_parser("readback")
    readback.add_argument("--level", required=True)
    readback.add_argument("--run", required=True)
    readback.add_argument("--mode", required=True)
    readback.add_argument("--session", required=True)
    readback.add_argument("--sdc", required=True)
    readback.add_argument("--libs", nargs="+", required=True)
    readback.add_argument("--report", required=True)
    readback.add_argument("--log", required=True)
    readback.add_argument("--figures", required=True)
    readback.add_argument("--signed", nargs="+", required=True)
    readback.add_argument("--period", type=float, required=True)
    readback.add_argument("--tolerance-percent", type=float, required=True)
    readback.add_argument("--allow-message", nargs="*", default=[])
    readback.add_argument("--allow-finding", nargs="*", default=[])
    readback.add_argument("--summary", required=True)

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--folder", required=True)
    manifest.add_argument("--level", required=True)
    manifest.add_argument("--grade", required=True)
    manifest.add_argument("--build", default="")
    manifest.add_argument("--period", type=float, required=True)
    manifest.add_argument("--command", required=True)
    manifest.add_argument("--figures", required=True)
    manifest.add_argument("--output", default="MANIFEST.txt")
    manifest.add_argument("--copied", nargs="+", required=True)
    manifest.add_argument("--written", nargs="+", required=True)
    manifest.add_argument("--comparisons", nargs="+", required=True)

    arguments = parser.parse_args()
    if arguments.action == "sdc" and bool(arguments.clock) != (arguments.period is not None):
        parser.error("--clock and --period go together")
    if arguments.action == "sdc":
        return command_sdc(arguments)
    if arguments.action == "readback":
        return command_readback(arguments)
    return command_manifest(arguments)


if __name__ == "__main__":
    sys.exit(main())
