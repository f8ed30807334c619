#!/usr/bin/env python3
"""Hand-off constraints of ide_tx"""

import argparse
import bisect
import concurrent.futures
import glob
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
HELPER = "/opt/signoff/sdc.tcl"
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
DEFAULT_CORNERS = ["SS", "TT", "FF"]

# SDC commands that refer to nothing outside the netlist and the libraries
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow",
    "set_max_transition", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_propagated_clock", "set_sense",
    "set_timing_derate", "set_units", "set_wire_load_mode", "set_wire_load_model",
}
QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells",
    "get_clocks", "get_designs", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports",
}
PURE_TCL = {
    "concat", "expr", "format", "incr", "info", "join", "lappend", "lindex", "list", "llength",
    "lrange", "lsort", "set", "split", "string",
}
DELAY_COMMANDS = {"set_input_delay", "set_output_delay"}
DELAY_FLAGS = {"-rise", "-fall", "-max", "-min", "-add_delay"}
ARRIVAL_NAMES = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
REQUEST = re.compile(r"^\[\s*at_mean_arrival\s+([A-Za-z_][\w.]*)\s*\]$")


class NotUnderstood(Exception):
    pass


class Word:
    def __init__(self, text, start, end, kind, expand):
        self.text = text
        self.start = start
        self.end = end
        self.kind = kind
        self.expand = expand

    def body(self):
        offset = 3 if self.expand else 0
        if self.kind in ("brace", "quote"):
            return self.start + offset + 1, self.end - 1
        return self.start + offset, self.end

    def literal(self):
        return self.text[3:] if self.expand else self.text


class Command:
    def __init__(self, words, start, end):
        self.words = words
        self.start = start
        self.end = end


class Source:
    """One SDC file, split into Tcl commands with their offsets"""

    def __init__(self, path, label, text=None):
        self.path = path
        self.label = label
        self.text = Path(path).read_text() if text is None else text
        self.lines = [i for i, char in enumerate(self.text) if char == "\n"]

    def where(self, offset):
        return f"{self.label}:{bisect.bisect_left(self.lines, offset) + 1}"

    def fail(self, offset, message):
        raise NotUnderstood(f"{self.where(offset)}: {message}")

    def script(self, start, end):
        text = self.text
        commands = []
        i = start
        while i < end:
            char = text[i]
            if char in " \t\n;":
                i += 1
                continue
            if char == "\\" and text.startswith("\\\n", i):
                i += 2
                continue
            if char == "#":
                while i < end and text[i] != "\n":
                    i += 2 if text[i] == "\\" else 1
                continue
            words = []
            command_start = i
            while i < end:
                char = text[i]
                if char in " \t":
                    i += 1
                elif text.startswith("\\\n", i):
                    i += 2
                elif char in "\n;":
                    break
                else:
                    word, i = self.word(i, end)
                    words.append(word)
            commands.append(Command(words, command_start, i))
        return commands

    def word(self, i, end):
        text = self.text
        start = i
        expand = text.startswith("{*}", i) and i + 3 < end and text[i + 3] not in " \t\n;"
        if expand:
            i += 3
        if text[i] == "{":
            j, kind = self.close_brace(i, end), "brace"
        elif text[i] == '"':
            j, kind = self.close_quote(i, end), "quote"
        else:
            j, kind = self.bare(i, end), "bare"
        if kind != "bare" and j < end and text[j] not in " \t\n;" and not text.startswith("\\\n", j):
            self.fail(j, f"extra characters after the closing {kind}")
        return Word(text[start:j], start, j, kind, expand), j

    def close_brace(self, i, end):
        depth = 0
        while i < end:
            char = self.text[i]
            if char == "\\":
                i += 2
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return i + 1
            i += 1
        self.fail(i, "unbalanced braces")

    def close_quote(self, i, end):
        i += 1
        while i < end:
            char = self.text[i]
            if char == "\\":
                i += 2
            elif char == "[":
                i = self.close_bracket(i, end)
            elif char == '"':
                return i + 1
            else:
                i += 1
        self.fail(i, "unbalanced quotes")

    def close_bracket(self, i, end):
        start = i
        i += 1
        while i < end:
            char = self.text[i]
            if char == "\\":
                i += 2
            elif char == "[":
                i = self.close_bracket(i, end)
            elif char == "{" and self.text[i - 1] in " \t[":
                i = self.close_brace(i, end)
            elif char == '"' and self.text[i - 1] in " \t[":
                i = self.close_quote(i, end)
            elif char == "]":
                return i + 1
            else:
                i += 1
        self.fail(start, "unbalanced brackets")

    def bare(self, i, end):
        while i < end:
            char = self.text[i]
            if char == "\\":
                if self.text.startswith("\\\n", i):
                    return i
                i += 2
            elif char == "[":
                i = self.close_bracket(i, end)
            elif char in " \t\n;":
                return i
            else:
                i += 1
        return i

    # Command and variable substitutions in a span: ("command", start, end) or ("variable", name, offset)
    def substitutions(self, start, end):
        text = self.text
        found = []
        i = start
        while i < end:
            char = text[i]
            if char == "\\":
                i += 2
            elif char == "[":
                j = self.close_bracket(i, end)
                found.append(("command", i + 1, j - 1))
                i = j
            elif char == "$":
                match = re.compile(r"\{([^}]*)\}|((?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*)").match(text, i + 1)
                if not match:
                    self.fail(i, "a $ that names no variable")
                found.append(("variable", (match.group(1) or match.group(2)).lstrip(":"), i))
                i = match.end()
            else:
                i += 1
        return found


def structure(source, command):
    """The conditions and bodies of an if or a foreach"""
    words = command.words
    if words[0].text == "foreach":
        if len(words) < 4 or len(words) % 2:
            source.fail(command.start, "a foreach without lists and a body")
        return [], [words[-1]]
    conditions = []
    bodies = []
    i = 1
    while True:
        if i >= len(words):
            source.fail(command.start, "an if without a condition")
        conditions.append(words[i])
        i += 2 if i + 1 < len(words) and words[i + 1].text == "then" else 1
        if i >= len(words):
            source.fail(command.start, "an if without a body")
        bodies.append(words[i])
        i += 1
        if i == len(words):
            return conditions, bodies
        if words[i].text == "elseif":
            i += 1
        elif words[i].text == "else" and i + 2 == len(words):
            bodies.append(words[i + 1])
            return conditions, bodies
        else:
            source.fail(words[i].start, "an if clause that is neither elseif nor a last else")


class Plan:
    """What one mode's files need: their probe text for the timer, and their rewrite once the arrivals are known"""

    def __init__(self, mode, sources):
        self.mode = mode
        self.sources = sources
        self.requests = {}
        self.edits = {source.label: [] for source in sources}
        self.probe_edits = {source.label: [] for source in sources}
        self.variables = {}
        for source in sources:
            self.walk(source, source.script(0, len(source.text)), nested=False)

    def new_request(self, clock):
        key = f"r{len(self.requests) + 1}"
        self.requests[key] = clock
        return key

    def walk(self, source, commands, nested):
        for command in commands:
            self.command(source, command, nested)

    def command(self, source, command, nested):
        words = command.words
        head = words[0]
        if head.expand or head.kind != "bare" or source.substitutions(head.start, head.end):
            source.fail(head.start, "a command whose name is computed")
        name = head.text.lstrip(":")
        if any(word.text == "-reference_pin" for word in words):
            source.fail(command.start, "a reference pin, which names a register of one layout")
        if name == "source":
            if nested:
                source.fail(command.start, "a source inside a block")
            if len(words) != 2 or words[1].literal() != HELPER:
                source.fail(command.start, f"source of a file other than {HELPER}, which the views cannot hold")
            self.edits[source.label].append((command.start, command.end, ("helper",)))
            return
        if name == "set" and len(words) == 3 and REQUEST.match(words[2].text) and not words[2].expand:
            if nested:
                source.fail(command.start, "an arrival request inside a block")
            variable = words[1].literal().lstrip(":")
            key = self.new_request(REQUEST.match(words[2].text).group(1))
            self.variables[variable] = key
            bracket = words[2]
            self.probe_edits[source.label].append(
                (bracket.start, bracket.end, f"[::views::arrival {key} {self.requests[key]}]"))
            self.edits[source.label].append((command.start, command.end, ("request", variable, key)))
            return
        if name == "set" and len(words) >= 2 and words[1].literal().lstrip(":") in self.variables:
            source.fail(command.start, "an arrival variable set a second time")
        if name in DELAY_COMMANDS and any(word.expand for word in words[1:]):
            self.delay(source, command, name)
            return
        if name == "if":
            self.branches(source, command)
            return
        if name == "foreach":
            conditions, bodies = structure(source, command)
            for word in words[1:-1]:
                self.arguments(source, word)
            self.block(source, bodies[0])
            return
        if name in SDC_COMMANDS or name in PURE_TCL or name == "error":
            for word in words[1:]:
                self.arguments(source, word)
            return
        source.fail(command.start, f"the command {name}, which this generator does not know to be free of the layout")

    def branches(self, source, command):
        conditions, bodies = structure(source, command)
        for word in conditions:
            self.expression(source, word)
        for word in bodies:
            self.block(source, word)

    def block(self, source, word):
        if word.kind != "brace" or word.expand:
            source.fail(word.start, "a body that is not in braces")
        start, end = word.body()
        self.walk(source, source.script(start, end), nested=True)

    def expression(self, source, word):
        if word.expand:
            source.fail(word.start, "an expanded condition")
        self.guard(source, word)
        start, end = word.body()
        self.substituted(source, start, end)

    def arguments(self, source, word):
        self.guard(source, word)
        if word.kind == "brace":
            return
        start, end = word.body()
        self.substituted(source, start, end)

    def guard(self, source, word):
        for name in ARRIVAL_NAMES:
            if name in word.text:
                source.fail(word.start, f"{name} in a form that this generator cannot resolve")
        for variable in self.variables:
            if re.search(r"\$\{?(::)?" + re.escape(variable) + r"\b", word.text):
                source.fail(word.start, f"${variable} outside the delay commands, where it cannot be resolved")

    def substituted(self, source, start, end):
        for kind, first, last in source.substitutions(start, end):
            if kind == "variable":
                if first in self.variables:
                    source.fail(last, f"${first} outside the delay commands, where it cannot be resolved")
                continue
            # A bus index in an unbraced name, as in scan_in[7], is kept as it is, as the timer does
            if re.fullmatch(r"[0-9*:]+", source.text[first:last]):
                continue
            for command in source.script(first, last):
                head = command.words[0]
                name = head.text.lstrip(":")
                if head.kind != "bare" or name not in QUERIES | PURE_TCL:
                    source.fail(command.start, f"the command {name} inside brackets")
                for word in command.words[1:]:
                    self.arguments(source, word)

    def delay(self, source, command, name):
        words = command.words[1:]
        expanded = [word for word in words if word.expand]
        if len(expanded) != 1:
            source.fail(command.start, f"{name} with more than one expanded word")
        word = expanded[0]
        variable = re.fullmatch(r"\$\{?((?:::)?[A-Za-z0-9_]+)\}?", word.literal())
        inline = REQUEST.match(word.literal())
        if variable and variable.group(1).lstrip(":") in self.variables:
            key = self.variables[variable.group(1).lstrip(":")]
        elif inline:
            key = self.new_request(inline.group(1))
            start = word.start + 3
            self.probe_edits[source.label].append((start, word.end, f"[::views::arrival {key} {self.requests[key]}]"))
        else:
            source.fail(word.start, f"{name} expands {word.literal()}, which is no arrival request")
        positional = []
        for other in words:
            if other is word:
                continue
            if other.kind == "bare" and other.text.startswith("-") and not NUMBER.match(other.text):
                if other.text not in DELAY_FLAGS:
                    source.fail(other.start, f"{name} {other.text} beside a clock arrival")
            else:
                self.arguments(source, other)
                positional.append(other)
        if len(positional) != 2 or positional[0].kind != "bare" or not NUMBER.match(positional[0].text):
            source.fail(command.start, f"{name} whose delay is not a plain number")
        line_start = source.text.rfind("\n", 0, command.start) + 1
        indent = source.text[line_start:command.start]
        self.edits[source.label].append(
            (command.start, command.end, ("delay", name, key, words, word, positional[0], indent)))


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def apply(text, edits, render):
    pieces = []
    last = 0
    for start, end, edit in sorted(edits, key=lambda item: item[0]):
        if start < last:
            raise NotUnderstood("overlapping rewrites")
        pieces.append(text[last:start])
        pieces.append(render(edit))
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def rewrite(plan, arrivals, unit):
    """Each file's text with the arrivals written in"""

    def render(edit):
        if edit[0] == "helper":
            return "# Each port delay below counts from the clock edge at the port and includes the clock's arrival"
        if edit[0] == "request":
            _, variable, key = edit
            found = arrivals[key]
            return (f"# {variable}: {found['clock']} at {found['pin']}, {number(found['early'])} {unit} early (-min), "
                    f"{number(found['late'])} {unit} late (-max)")
        _, name, key, words, expanded, delay, indent = edit
        found = arrivals[key]
        flags = {word.text for word in words if word.kind == "bare" and word.text in DELAY_FLAGS}
        sides = [side for side in ("-max", "-min") if side in flags] or ["-max", "-min"]
        sign = 1 if name == "set_input_delay" else -1
        lines = []
        for side in sides:
            shift = found["late"] if side == "-max" else found["early"]
            out = [name, "-clock", found["clock"]]
            if len(sides) == 2:
                out.append(side)
            for word in words:
                if word is expanded or (len(sides) == 2 and word.text in ("-max", "-min")):
                    continue
                out.append(number(float(delay.text) + sign * shift) if word is delay else word.text)
            lines.append(" ".join(out))
        return ("\n" + indent).join(lines)

    return {source.label: apply(source.text, plan.edits[source.label], render) for source in plan.sources}


def verify(text, label):
    """Fail if the written file still needs anything outside the views"""
    source = Source(None, label, text)

    def visit(commands):
        for command in commands:
            name = command.words[0].text.lstrip(":")
            if name in ("source", "read_sdc", "include") or name in ARRIVAL_NAMES:
                source.fail(command.start, f"{name} is left in the written file")
            for word in command.words:
                if any(word_name in word.text for word_name in ARRIVAL_NAMES) or "-reference_pin" in word.text:
                    source.fail(word.start, "an arrival request is left in the written file")
            if name in ("if", "foreach"):
                for body in structure(source, command)[1]:
                    visit(source.script(*body.body()))

    visit(source.script(0, len(text)))


# Read the sign-off configuration, with its includes
def read_config(path, root):
    merged = {"mode": [], "corners": None, "vars": {}}
    pending = [Path(path)]
    while pending:
        current = pending.pop(0)
        with open(current if current.is_absolute() else root / current, "rb") as handle:
            data = tomllib.load(handle)
        included = data.get("include", [])
        pending.extend(Path(name) for name in ([included] if isinstance(included, str) else included))
        merged["mode"].extend(data.get("mode", []))
        merged["vars"].update(data.get("vars", {}))
        if "corners" in data:
            merged["corners"] = data["corners"]
    return merged


def expand(pattern, variables, root):
    for name in sorted(variables, key=len, reverse=True):
        pattern = pattern.replace(f"${name}", str(variables[name]))
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if f"${name}" in pattern:
            pattern = pattern.replace(f"${name}", os.environ[name])
    if "$" in pattern:
        raise NotUnderstood(f"{pattern}: an unknown variable")
    found = sorted(glob.glob(str(root / pattern)))
    if not found:
        raise NotUnderstood(f"{pattern}: no such file")
    return [Path(name) for name in found]


def modes(config_path, root):
    config = read_config(config_path, root)
    if not config["mode"]:
        raise NotUnderstood(f"{config_path} names no [[mode]], so the flow's SDC alone would be timed; name it there")
    found = []
    for entry in config["mode"]:
        files = [path for pattern in entry["sdc"] for path in expand(pattern, config["vars"], root)]
        corners = entry.get("corners", config["corners"] or DEFAULT_CORNERS)
        unknown = [corner for corner in corners if corner not in ROLES]
        if unknown:
            raise NotUnderstood(f"mode {entry['name']}: corners {unknown} have no view")
        found.append({"name": entry["name"], "files": files, "vars": entry.get("vars", {}), "corners": corners})
    return found


def liberty(arguments, signoff):
    """Each corner's Liberty files, with the sign-off's prepared copy in place of a kit file where it made one"""
    lists = {}
    for item in arguments:
        corner, _, files = item.partition("=")
        if not files.split():
            raise NotUnderstood(f"no Liberty files for the {corner} corner")
        lists[corner] = []
        for name in files.split():
            prepared = Path(str(signoff / "liberty") + str(Path(name).resolve()))
            lists[corner].append(str(prepared) if prepared.is_file() else name)
    if not lists:
        raise NotUnderstood("no Liberty files given")
    for corner, files in lists.items():
        taken = [name for name in files if name.startswith(str(signoff))]
        print(f"views_sdc: {corner} corner reads {len(files)} Liberty files, {len(taken)} as the sign-off prepared them")
    return lists


def run_timer(timer, script, environment, log):
    command = [timer, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def read_arrivals(path):
    arrivals = {}
    unit = None
    ended = False
    for number_of_line, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "unit" and len(fields) == 2:
            unit = fields[1]
        elif fields[0] == "arrival" and len(fields) == 7:
            found = {"clock": fields[2], "pin": fields[3], "early": float(fields[4]),
                     "late": float(fields[5]), "mean": float(fields[6])}
            if not all(math.isfinite(found[side]) for side in ("early", "late", "mean")):
                raise NotUnderstood(f"{path}:{number_of_line}: {fields[2]} does not reach {fields[3]} in this mode")
            arrivals[fields[1]] = found
        elif fields[0] == "end" and len(fields) == 1:
            ended = True
        else:
            raise NotUnderstood(f"{path}:{number_of_line}: unparsed line {line!r}")
    if not ended or unit is None:
        raise NotUnderstood(f"{path} is cut short")
    return arrivals, unit


def write(arguments):
    root = Path(arguments.root).resolve()
    views = Path(arguments.views).resolve()
    work = views / "work" / "sdc"
    work.mkdir(parents=True, exist_ok=True)
    libraries = liberty(arguments.liberty, Path(arguments.signoff).resolve())
    config_label = os.path.relpath(Path(arguments.config).resolve(), root)

    # Parse every mode's files before the first timer runs
    plans = []
    for mode in modes(arguments.config, root):
        sources = [Source(path, os.path.relpath(path, root)) for path in mode["files"]]
        plans.append((mode, Plan(mode["name"], sources)))
        print(f"views_sdc: mode {mode['name']} reads {', '.join(s.label for s in sources)} "
              f"and asks for {len(plans[-1][1].requests)} clock arrivals")
    for mode, plan in plans:
        folder = work / mode["name"]
        folder.mkdir(exist_ok=True)
        for source in plan.sources:
            probe = folder / Path(source.label).name
            probe.write_text(apply(source.text, plan.probe_edits[source.label], lambda edit: edit))

    # Measure the arrivals, one timer session a mode and corner
    tasks = []
    for mode, plan in plans:
        for corner in mode["corners"]:
            role = ROLES[corner]
            if role not in libraries:
                raise NotUnderstood(f"no Liberty list for the {role} corner")
            folder = work / f"{mode['name']}_{role}"
            folder.mkdir(exist_ok=True)
            variables = {"SIGNOFF_CORNER": corner, "SIGNOFF_ROLE": role, "SIGNOFF_MODE": mode["name"], **mode["vars"]}
            for variable, value in variables.items():
                if not re.fullmatch(r"[\w.+-]+", f"{variable}{value}"):
                    raise NotUnderstood(f"mode {mode['name']}: the variable {variable} = {value!r} is not a plain word")
            environment = {
                "VIEW_LIBERTY": " ".join(libraries[role]),
                "VIEW_ODB": str(Path(arguments.odb).resolve()),
                "VIEW_SPEF": str(views / f"{arguments.design}_{role}.spef"),
                "VIEW_ROOT": str(root),
                "VIEW_SDC_PROBES": " ".join(str(work / mode["name"] / Path(s.label).name) for s in plan.sources),
                "VIEW_SDC_VARS": " ".join(f"{name} {value}" for name, value in variables.items()),
                "VIEW_SDC_ARRIVALS": str(folder / "arrivals.tsv"),
            }
            tasks.append((mode, plan, corner, role, variables, folder, environment))
    failed = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {}
        for task in tasks:
            mode, plan, corner, role, variables, folder, environment = task
            if not plan.requests:
                continue
            (folder / "arrivals.tsv").unlink(missing_ok=True)
            print(f"views_sdc: measuring the clock arrivals of {mode['name']} at {corner}")
            futures[pool.submit(run_timer, "openroad", HERE / "views_sdc_arrival.tcl", environment, folder / "arrival.log")] = task
        for future in concurrent.futures.as_completed(futures):
            mode, plan, corner, role, variables, folder, environment = futures[future]
            if future.result() != 0:
                failed.append(f"{mode['name']} at {corner}: the timer failed, see {folder / 'arrival.log'}")
            else:
                print(f"views_sdc: measured {mode['name']} at {corner}")
    if failed:
        raise NotUnderstood("; ".join(failed))

    # Write each mode and corner's file
    manifest = []
    table = []
    for mode, plan, corner, role, variables, folder, environment in tasks:
        arrivals, unit = read_arrivals(folder / "arrivals.tsv") if plan.requests else ({}, "ps")
        missing = sorted(set(plan.requests) - set(arrivals))
        if missing:
            raise NotUnderstood(f"mode {mode['name']} at {corner}: arrival requests {missing} were never made, "
                                "so their port delays cannot be resolved")
        texts = rewrite(plan, arrivals, unit)
        name = f"{arguments.design}_{mode['name']}_{role}.sdc"
        lines = [f"# {arguments.design} constraints, {mode['name']} mode, {role} corner ({corner})",
                 f"# Generated by flow/lib/views_sdc.py from {config_label} and the routed block. Do not edit."]
        if arrivals:
            lines += ["# Port delays count from the clock edge at the port. Each one includes the",
                      "# clock's arrival at one register of the block at this corner (early for -min,",
                      "# late for -max), so the block must be timed with its clocks propagated."]
        for key in sorted(arrivals, key=lambda key: int(key[1:])):
            found = arrivals[key]
            lines.append(f"#   {found['clock']} at {found['pin']}: {number(found['early'])} {unit} early, "
                         f"{number(found['late'])} {unit} late")
            table.append("\t".join([mode["name"], corner, found["clock"], found["pin"], number(found["early"]),
                                    number(found["late"]), number(found["mean"])]))
        lines += ["", "# Name the mode and corner as the sign-off does"]
        for variable, value in variables.items():
            lines += [f"set ::{variable} {value}", f"set ::env({variable}) {value}"]
        for source in plan.sources:
            lines += ["", f"# From {source.label}", texts[source.label].rstrip("\n")]
        lines += ["", "# Time the block on its own clock tree",
                  "set_operating_conditions -analysis_type on_chip_variation",
                  "set_propagated_clock [all_clocks]", ""]
        text = "\n".join(lines)
        verify(text, name)
        (views / name).write_text(text)
        manifest.append("\t".join([mode["name"], corner, role, name]))
        print(f"views_sdc: wrote {views / name}")
    (work / "generated.tsv").write_text("\n".join(manifest) + "\n")
    (work / "arrivals.tsv").write_text(
        "mode\tcorner\tclock\tpin\tearly\tlate\tmean\n" + "\n".join(table) + ("\n" if table else ""))
    print(f"views_sdc: {len(manifest)} files, arrivals in {work / 'arrivals.tsv'}")

# Row kinds of the sign-off's timing facts; only slack, port and end are read
SIGNOFF_ROWS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "included", "loaded", "macro_pin", "nearest",
    "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink", "slack",
    "unannotated", "warning", "width", "worst",
}


def read_slacks(path, rows):
    """Paths with their slacks (ns), and the ports, from a table of timing facts"""
    slacks = {}
    ports = set()
    unannotated = None
    ended = False
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            problem = None
            if ended:
                problem = "a line after the end"
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    problem = "a slack row that does not parse"
                else:
                    try:
                        slack = float(fields[4])
                    except ValueError:
                        problem = "a slack that is no number"
                    if problem is None:
                        key = (fields[1], fields[2], fields[5], fields[6], fields[3] == "1")
                        slacks.setdefault(key, []).append(slack)
            elif kind == "port":
                if len(fields) < 3:
                    problem = "a port row that does not parse"
                else:
                    ports.add(fields[1])
            elif kind == "unannotated" and rows == "views":
                if len(fields) != 2 or not fields[1].isdigit():
                    problem = "an annotation row that does not parse"
                else:
                    unannotated = int(fields[1])
            elif kind == "end" and len(fields) == 1:
                ended = True
            elif rows != "signoff" or kind not in SIGNOFF_ROWS:
                problem = "an unknown row"
            if problem:
                raise NotUnderstood(f"{path}:{number_of_line}: {problem}: {line.rstrip()!r}")
    if not ended:
        raise NotUnderstood(f"{path} is cut short")
    return {key: sorted(values) for key, values in slacks.items()}, ports, unannotated


def compare(signoff_path, views_path, tolerance, table):
    """Differences between the sign-off's port slacks and the views'; returns the problems and a summary"""
    problems = []
    reference, reference_ports, _ = read_slacks(signoff_path, "signoff")
    candidate, candidate_ports, unannotated = read_slacks(views_path, "views")
    if unannotated:
        problems.append(f"{unannotated} nets have no parasitics in the views' SPEF")
    if reference_ports != candidate_ports:
        problems.append(f"the ports differ: {sorted(reference_ports ^ candidate_ports)[:10]}")

    # A path belongs to a port when it starts or ends at one
    def port_paths(slacks, ports):
        return {key for key in slacks if key[4] or key[3] in ports}

    keys = port_paths(reference, reference_ports) | port_paths(candidate, candidate_ports)
    touched = set()
    largest = 0.0
    counts = {"max": 0, "min": 0}
    worst = {}
    with open(table, "w") as out:
        out.write("side\trole\tendpoint\tstart\tsign-off slack\tviews slack\tdifference (ps)\n")
        for key in sorted(keys):
            side, role, endpoint, start, at_port = key
            if key not in reference or key not in candidate or len(reference[key]) != len(candidate[key]):
                where = "the sign-off" if key not in reference else "the views"
                problems.append(f"{side} {role} from {start} to {endpoint} has no counterpart in {where}")
                continue
            touched.update(pin for pin in (start, endpoint if at_port else None) if pin in reference_ports)
            for theirs, ours in zip(reference[key], candidate[key]):
                difference = (ours - theirs) * 1000
                counts[side] += 1
                largest = max(largest, abs(difference))
                if side not in worst or ours < worst[side][0]:
                    worst[side] = (ours, endpoint if at_port else start)
                if abs(difference) > tolerance:
                    problems.append(f"{side} {role} from {start} to {endpoint}: {ours * 1000:.3f} ps in the views, "
                                    f"{theirs * 1000:.3f} ps in the sign-off")
                out.write(f"{side}\t{role}\t{endpoint}\t{start}\t{theirs:.6f}\t{ours:.6f}\t{difference:.3f}\n")
    if not counts["max"] or not counts["min"]:
        problems.append("no port paths to compare")
    summary = (f"{counts['max']} setup and {counts['min']} hold paths at {len(touched)} ports, "
               f"largest difference {largest:.3f} ps")
    for side, label in (("max", "setup"), ("min", "hold")):
        if side in worst:
            summary += f", worst {label} {worst[side][0] * 1000:.1f} ps at {worst[side][1]}"
    return problems, summary


def timer_problems(log):
    problems = []
    for line in Path(log).read_text(errors="replace").splitlines():
        if re.match(r"^\s*(\[?ERROR|Error)", line):
            problems.append(line.strip())
        elif re.match(r"^\s*(\[?WARNING|Warning)", line):
            problems.append(line.strip())
    return problems


def check(arguments):
    views = Path(arguments.views).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    signoff = Path(arguments.signoff).resolve()
    libraries = liberty(arguments.liberty, signoff)
    if arguments.sdc:
        entries = [item.split(":", 2) for item in arguments.sdc]
    else:
        manifest = views / "work" / "sdc" / "generated.tsv"
        entries = []
        for line in manifest.read_text().splitlines():
            mode, corner, role, name = line.split("\t")
            entries.append((mode, corner, name))
    if not entries:
        raise NotUnderstood("no constraint files to check")

    # Time each file in a plain timer session with the views alone
    tasks = []
    for mode, corner, name in entries:
        role = ROLES[corner]
        folder = out / f"{mode}_{role}"
        folder.mkdir(exist_ok=True)
        (folder / "slacks.tsv").unlink(missing_ok=True)
        environment = {
            "VIEW_DIR": str(views),
            "VIEW_LIBERTY": " ".join(libraries[role]),
            "VIEW_DESIGN": arguments.design,
            "VIEW_NETLIST": str(views / f"{arguments.design}.v"),
            "VIEW_SPEF": str(views / f"{arguments.design}_{role}.spef"),
            "VIEW_SDC_FILE": str(views / name),
            "VIEW_SLACKS": str(folder / "slacks.tsv"),
        }
        tasks.append((mode, corner, name, folder, environment))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {}
        for task in tasks:
            mode, corner, name, folder, environment = task
            print(f"views_sdc: timing {name} for {mode} at {corner}")
            futures[pool.submit(run_timer, "sta", HERE / "views_sdc_check.tcl", environment, folder / "sta.log")] = task
        for future in concurrent.futures.as_completed(futures):
            results[futures[future][:3]] = future.result()
            print(f"views_sdc: timed {futures[future][2]}")

    # Compare each with the sign-off
    failed = 0
    for mode, corner, name, folder, environment in tasks:
        problems = timer_problems(folder / "sta.log")
        if results[(mode, corner, name)] != 0:
            problems.insert(0, f"sta stopped with status {results[(mode, corner, name)]}")
        summary = ""
        reference = signoff / "timing" / mode / corner / "sta.tsv"
        if not reference.is_file():
            problems.append(f"the sign-off's report {reference} is missing")
        elif not problems:
            try:
                found, summary = compare(reference, folder / "slacks.tsv", arguments.tolerance, folder / "compare.tsv")
                problems += found
            except (NotUnderstood, OSError) as error:
                problems.append(str(error))
        verdict = "fail" if problems else "pass"
        print(f"views_sdc: {name} against {reference.parent}: {summary or 'not compared'}: {verdict}")
        for problem in problems[:20]:
            print(f"views_sdc:   {problem}")
        if len(problems) > 20:
            print(f"views_sdc:   and {len(problems) - 20} more, see {folder / 'compare.tsv'}")
        failed += bool(problems)
    if failed:
        raise NotUnderstood(f"{failed} of {len(tasks)} constraint files differ from the sign-off or did not run")
    print(f"views_sdc: all {len(tasks)} constraint files match the sign-off within {arguments.tolerance} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("modes", help="print the configuration's modes")
    listing.add_argument("--config", required=True)
    listing.add_argument("--root", default=".")
    writing = commands.add_parser("write", help="write each mode and corner's SDC into the views")
    writing.add_argument("--config", required=True)
    writing.add_argument("--root", default=".")
    writing.add_argument("--views", required=True)
    writing.add_argument("--odb", required=True)
    writing.add_argument("--signoff", required=True, help="the sign-off's output folder, for its Liberty")
    writing.add_argument("--design", default="ide_tx")
    writing.add_argument("--liberty", action="append", default=[], help="CORNER=FILES")
    writing.add_argument("--jobs", type=int, default=3)
    checking = commands.add_parser("check", help="time each written SDC with the views alone against the sign-off")
    checking.add_argument("--views", required=True)
    checking.add_argument("--signoff", required=True, help="the sign-off's output folder")
    checking.add_argument("--out", required=True)
    checking.add_argument("--design", default="ide_tx")
    checking.add_argument("--liberty", action="append", default=[], help="CORNER=FILES")
    checking.add_argument("--tolerance", type=float, required=True, help="ps")
    checking.add_argument("--sdc", action="append", default=[], help="MODE:CORNER:FILE instead of the written list")
    checking.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    try:
        if arguments.command == "modes":
            print(" ".join(mode["name"] for mode in modes(arguments.config, Path(arguments.root).resolve())))
        elif arguments.command == "write":
            write(arguments)
        else:
            check(arguments)
    except (NotUnderstood, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"views_sdc: error: {error}")


if __name__ == "__main__":
    main()
