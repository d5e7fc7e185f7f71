#!/usr/bin/env python3
"""Usage: view_figures.py VIEWS [--timing FINAL_TIMING]"""

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


class ViewError(Exception):
    pass


def fail(path, line, message):
    raise ViewError(f"{path}:{line}: {message}")


def port_group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def interpolate(axis, values, x):
    if len(axis) != len(values) or len(axis) < 2:
        raise ValueError("table and index differ in length")
    low = 0
    while low < len(axis) - 2 and x > axis[low + 1]:
        low += 1
    x0, x1 = axis[low], axis[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


# liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path, text):
    pattern = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|\n|[ \t\r]+|[^\s(){}:;,"]+', re.S)
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            fail(path, line, f"unreadable text {text[position:position + 20]!r}")
        token = match.group()
        if token == "\n":
            yield "newline", token, line
        elif token.startswith('"'):
            yield "word", token[1:-1], line
        elif token in "(){}:;,":
            yield token, token, line
        elif not (token.startswith("/*") or token.startswith("\\") or token.isspace()):
            yield "word", token, line
        line += token.count("\n")
        position = match.end()
    yield "end", "", line


class LibertyParser:
    def __init__(self, path):
        self.path = path
        self.tokens = list(liberty_tokens(path, path.read_text()))
        self.index = 0

    def peek(self, newlines=False):
        while not newlines and self.tokens[self.index][0] == "newline":
            self.index += 1
        return self.tokens[self.index]

    def take(self, kind, newlines=False):
        token = self.peek(newlines)
        if token[0] != kind:
            fail(self.path, token[2], f"expected {kind}, found {token[1] or token[0]!r}")
        self.index += 1
        return token

    def arguments(self):
        self.take("(")
        values = []
        while self.peek()[0] != ")":
            values.append(self.take("word")[1])
            if self.peek()[0] == ",":
                self.take(",")
        self.take(")")
        return values

    def parse(self):
        kind, name, line = self.take("word")
        group = self.group(name, line)
        self.take("end")
        return group

    def group(self, name, line):
        group = Group(name, self.arguments(), line)
        self.take("{")
        while self.peek()[0] != "}":
            _, key, key_line = self.take("word")
            if self.peek()[0] == ":":
                self.take(":")
                group.simple[key] = self.take("word")[1]
                # the writer leaves the semicolon off some attributes, so
                # the end of the line also closes one
                ending = self.peek(newlines=True)[0]
                if ending == ";":
                    self.take(";")
                elif ending not in ("newline", "}", "end"):
                    fail(self.path, key_line, f"attribute {key} has more than one value")
            elif self.peek()[0] == "(":
                start = self.index
                self.arguments()
                if self.peek()[0] == "{":
                    self.index = start
                    group.groups.append(self.group(key, key_line))
                else:
                    self.index = start
                    group.complex.setdefault(key, []).append(self.arguments())
                    if self.peek(newlines=True)[0] == ";":
                        self.take(";")
            else:
                fail(self.path, key_line, f"statement {key} is neither attribute nor group")
        self.take("}")
        return group


def unit_scale(path, text, units):
    match = re.fullmatch(r"([\d.]+)\s*([a-zA-Z]+)", text)
    if not match or match.group(2).lower() not in units:
        fail(path, 1, f"unit {text!r} not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(path, line, text):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        fail(path, line, f"table {text!r} holds a value that is not a number")


def read_liberty(path, load):
    library = LibertyParser(path).parse()
    if library.kind != "library":
        fail(path, library.line, "no library group")
    time = unit_scale(path, library.simple.get("time_unit", ""), {"ps": 1.0, "ns": 1000.0})
    capacitance = library.complex.get("capacitive_load_unit")
    if not capacitance or len(capacitance[0]) != 2:
        fail(path, library.line, "no capacitive_load_unit")
    cap_scale = unit_scale(path, "".join(capacitance[0]), {"ff": 1.0, "pf": 1000.0})

    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.args[0]] = template.simple.get("variable_1")
    cells = [cell for cell in library.children("cell") if cell.args == ["npd"]]
    if len(cells) != 1:
        fail(path, library.line, f"{len(cells)} cells named npd")
    cell = cells[0]

    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        if bus.children("timing"):
            fail(path, bus.line, f"bus {bus.args[0]} carries timing of its own")
        pins += bus.children("pin")
    unknown = {group.kind for group in cell.groups} - {"pin", "bus"}
    if unknown:
        fail(path, cell.line, f"cell groups {sorted(unknown)} not understood")

    figures = {"latency": {}, "groups": {}, "pins": {pin.args[0] for pin in pins}}
    for pin in pins:
        name = pin.args[0]
        direction = pin.simple.get("direction")
        if direction not in ("input", "output", "inout"):
            fail(path, pin.line, f"pin {name} has no direction")
        group = figures["groups"].setdefault(port_group(name), {
            "direction": direction, "pins": 0, "cap": 0.0, "setup": None, "hold": None, "output": None})
        group["pins"] += 1
        group["cap"] = max(group["cap"], float(pin.simple.get("capacitance", 0)) * cap_scale)
        for timing in pin.children("timing"):
            kind = timing.simple.get("timing_type", "combinational")
            tables = {}
            for table in timing.groups:
                if table.kind not in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                      "rise_constraint", "fall_constraint"):
                    fail(path, table.line, f"table {table.kind} not understood")
                values = numbers(path, table.line, ",".join(sum(table.complex.get("values", []), [])))
                if table.args == ["scalar"]:
                    if len(values) != 1:
                        fail(path, table.line, "scalar table with more than one value")
                    tables[table.kind] = ("scalar", values)
                else:
                    variable = templates.get(table.args[0])
                    if variable != "total_output_net_capacitance":
                        fail(path, table.line, f"table over {variable} not understood")
                    axis = numbers(path, table.line, ",".join(sum(table.complex.get("index_1", []), [])))
                    tables[table.kind] = ([value * cap_scale for value in axis], values)

            def worst(kinds, pick=max):
                found = []
                for kind_name in kinds:
                    if kind_name not in tables:
                        fail(path, timing.line, f"{kind} arc of {name} has no {kind_name}")
                    axis, values = tables[kind_name]
                    if axis == "scalar":
                        found.append(values[0] * time)
                    else:
                        try:
                            found.append(interpolate(axis, values, load) * time)
                        except ValueError as error:
                            fail(path, timing.line, str(error))
                return pick(found)

            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge in ("rise", "fall"):
                    figures["latency"][edge, kind[:3]] = worst([f"cell_{edge}"])
                continue
            if timing.simple.get("related_pin") is None:
                fail(path, timing.line, f"{kind} arc of {name} has no related_pin")
            if kind in ("setup_rising", "hold_rising"):
                key = kind.split("_")[0]
                value = worst(["rise_constraint", "fall_constraint"])
            elif kind == "rising_edge":
                key = "output"
                value = worst(["cell_rise", "cell_fall"])
            else:
                fail(path, timing.line, f"timing_type {kind} of {name} not understood")
            group[key] = value if group[key] is None else max(group[key], value)
    return figures


# lef

def read_lef(path):
    statements = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.split("#")[0].strip()
        if text:
            statements.append((number, text.rstrip(";").split()))

    size = None
    pins = {}
    pin = None
    layer = None
    macros = 0
    context = []
    for number, words in statements:
        keyword = words[0]
        where = context[-1][0] if context else "top"
        if keyword == "END":
            if not context:
                if words[1:] != ["LIBRARY"]:
                    fail(path, number, "END outside any block")
                continue
            closed, name = context.pop()
            if name and words[1:] != [name]:
                fail(path, number, f"END {' '.join(words[1:])} closes {closed} {name}")
            if closed == "pin":
                pin = None
            layer = None
            continue
        if where == "top":
            if keyword == "MACRO":
                macros += 1
                context.append(("macro", words[1]))
            elif keyword == "UNITS":
                context.append(("units", "UNITS"))
            elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                fail(path, number, f"{keyword} not understood")
        elif where == "units":
            if keyword != "DATABASE":
                fail(path, number, f"{keyword} not understood in UNITS")
        elif where == "macro":
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    fail(path, number, "SIZE not understood")
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
                context.append(("pin", words[1]))
            elif keyword == "OBS":
                context.append(("obs", None))
            elif keyword == "ORIGIN":
                if [float(value) for value in words[1:3]] != [0.0, 0.0]:
                    fail(path, number, "origin other than 0 0")
            elif keyword not in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                fail(path, number, f"{keyword} not understood in MACRO")
        elif where == "pin":
            if keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                context.append(("port", None))
            elif keyword not in ("DIRECTION", "SHAPE") and not keyword.startswith("ANTENNA"):
                fail(path, number, f"{keyword} not understood in PIN")
        elif where == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer and len(words) == 5:
                pin["rects"].append((layer, *[float(value) for value in words[1:]]))
            else:
                fail(path, number, f"{' '.join(words)} not understood in PORT")
        elif where == "obs":
            if keyword not in ("LAYER", "RECT"):
                fail(path, number, f"{keyword} not understood in OBS")
    if context:
        fail(path, len(statements), f"file ends inside {context[-1][0]}")
    if macros != 1 or size is None:
        fail(path, 1, f"{macros} macros, size {'found' if size else 'missing'}")

    width, height = size
    edges = {edge: {"pins": 0, "layers": set()} for edge in "NSEW"}
    supplies = {}
    for name, pin in pins.items():
        if not pin["rects"]:
            fail(path, 1, f"pin {name} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = sorted({rect[0] for rect in pin["rects"]})
            continue
        touched = set()
        for layer, x0, y0, x1, y1 in pin["rects"]:
            for edge, on in (("W", x0 <= 0), ("E", x1 >= width), ("S", y0 <= 0), ("N", y1 >= height)):
                if on:
                    touched.add(edge)
                    edges[edge]["layers"].add(layer)
        if len(touched) != 1:
            fail(path, 1, f"pin {name} lies on edges {sorted(touched) or 'none'}")
        edges[touched.pop()]["pins"] += 1
    return {"size": size, "pins": set(pins), "signals": sum(edge["pins"] for edge in edges.values()),
            "edges": edges, "supplies": supplies}


# sdc

SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
                "set_case_analysis", "set_timing_derate", "set_input_transition",
                "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_false_path",
                "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
                "set_disable_timing", "set_clock_latency", "set_clock_transition"}


def read_sdc(path):
    figures = {"period": None, "drivers": {}, "loads": {}, "delays": {}, "references": set()}
    port = r"\[get_ports \{([^{}]+)\}\]$"
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in SDC_COMMANDS:
            fail(path, number, f"{command} not understood")
        if command == "create_clock":
            match = re.match(r"create_clock -name clk_core -period ([\d.]+) ", text)
            if not match:
                fail(path, number, "clock not understood")
            figures["period"] = float(match.group(1))
        elif command == "set_driving_cell":
            match = re.match(r"set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? (.*?)" + port, text)
            if not match:
                fail(path, number, "driving cell not understood")
            driver = f"{match.group(1)}/{match.group(2)}"
            transition = re.findall(r"-input_transition_\w+ ([\d.]+)", match.group(3))
            if transition:
                driver += f" (input transition {max(float(value) for value in transition):g} ps)"
            figures["drivers"].setdefault(driver, set()).add(match.group(4))
        elif command == "set_load":
            match = re.match(r"set_load -pin_load ([\d.]+) " + port, text)
            if not match:
                fail(path, number, "load not understood")
            figures["loads"].setdefault(float(match.group(1)), set()).add(match.group(2))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(command + r" ([\d.-]+) -clock \[get_clocks \{clk_core\}\] -(min|max) .*" + port, text)
            if not match:
                fail(path, number, f"{command} not understood")
            reference = re.search(r"-reference_pin \[get_pins \{([^{}]+)\}\]", text)
            figures["references"].add(reference.group(1) if reference else "clk_core")
            if match.group(2) == "max":
                group = port_group(match.group(3))
                delay = figures["delays"].get(group)
                figures["delays"][group] = max(delay or 0.0, float(match.group(1)))
    if figures["period"] is None or not figures["drivers"] or not figures["loads"]:
        fail(path, 1, "clock, port driver or port load missing")
    return figures


# final timing report

def read_timing(path):
    lines = path.read_text().splitlines()
    modes = {}
    mode = None
    corner = None
    index = 0
    while index < len(lines):
        text = lines[index]
        if text.startswith("mode "):
            mode = text.split()[1]
            modes.setdefault(mode, {"latency": {}, "paths": []})
            corner = None
        elif re.match(r"corner \S+ setup wns", text):
            corner = text.split()[1]
        elif text.startswith("clock tree at "):
            if mode is None:
                fail(path, index + 1, "clock tree before any mode line")
            corner = text.split()[-1]
            edge = None
            for follow in lines[index + 1:index + 25]:
                if re.match(r"(rise|fall) -> ", follow):
                    edge = follow.split()[0]
                match = re.match(r"\s*([\d.]+)\s+([\d.]+) latency$", follow)
                if match and edge:
                    modes[mode]["latency"][corner, edge] = (float(match.group(1)), float(match.group(2)))
            if (corner, "rise") not in modes[mode]["latency"] or (corner, "fall") not in modes[mode]["latency"]:
                fail(path, index + 1, f"no rise and fall latency for {corner}")
        elif text.startswith("Startpoint: "):
            if mode is None:
                fail(path, index + 1, "path before any mode line")
            block = []
            while index < len(lines) and "slack (" not in lines[index]:
                block.append(lines[index])
                index += 1
            if index == len(lines):
                fail(path, len(lines), "path without slack")
            block.append(lines[index])
            modes[mode]["paths"].append(read_path(path, index + 1, block, corner))
        index += 1
    if set(modes) != set(MODES):
        fail(path, 1, f"modes {sorted(modes)} in the report, expected {list(MODES)}")
    return modes


# A session of one corner prints no Corner line, so the report's own corner
# line stands in for it.
def read_path(path, line, block, corner=None):
    text = "\n".join(block)
    fields = dict(re.findall(r"^(Startpoint|Endpoint|Path Type|Corner): (\S+)", text, re.M))
    if corner and "Corner" not in fields:
        fields["Corner"] = corner
    if len(fields) != 4:
        fail(path, line, "path header not understood")
    labels = ("clock clk_core", "clock network delay", "input external delay", "library setup time",
              "library hold time", "data arrival time", "slack")
    times = {}
    for entry in block:
        match = re.match(r"\s*(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+[v^]?\s*(" + "|".join(labels) + ")", entry)
        if match:
            delay = float(match.group(1)) if match.group(1) else None
            times.setdefault(match.group(3), []).append((delay, float(match.group(2))))
    head = text.split("Path Group:")[0]
    start_port = re.search(r"Startpoint: \S+ \(input port", head) is not None
    end_port = re.search(r"Endpoint: \S+\s+\(output port", head) is not None
    result = {"start": fields["Startpoint"], "end": fields["Endpoint"], "corner": fields["Corner"],
              "check": "setup" if fields["Path Type"] == "max" else "hold", "port": None}
    try:
        result["slack"] = times["slack"][0][1]
        arrival = times["data arrival time"][0][1]
        if start_port:
            data = arrival - times["input external delay"][0][1]
            capture = times["clock network delay"][-1][0]
            if result["check"] == "setup":
                result["figure"] = data - capture - times["library setup time"][0][0]
            else:
                result["figure"] = capture - data + times["library hold time"][0][0]
            result["port"] = fields["Startpoint"]
        elif end_port:
            result["figure"] = arrival - times["clock clk_core"][0][1]
            result["port"] = fields["Endpoint"]
    except (KeyError, TypeError) as error:
        fail(path, line, f"path from {fields['Startpoint']} not understood ({error})")
    return result


# report

def show(value, width=9):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("--timing", type=pathlib.Path)
    args = parser.parse_args()

    try:
        lef = read_lef(args.views / "npd.lef")
        sdcs = {mode: read_sdc(args.views / f"npd_{mode}.sdc") for mode in MODES}
        libraries = {}
        for mode in MODES:
            load = max(sdcs[mode]["loads"])
            for corner in CORNERS:
                library = libraries[mode, corner] = read_liberty(args.views / f"npd_{mode}_{corner}.lib", load)
                if library["pins"] != lef["pins"]:
                    differ = sorted(library["pins"] ^ lef["pins"])
                    raise ViewError(f"npd_{mode}_{corner}.lib and npd.lef differ in pins {', '.join(differ[:5])}")
            if libraries[mode, "SS"]["groups"].keys() != libraries[mode, "FF"]["groups"].keys():
                raise ViewError(f"npd_{mode}_SS.lib and npd_{mode}_FF.lib differ in their ports")
        timing = read_timing(args.timing) if args.timing else None
    except (OSError, ViewError) as error:
        sys.exit(f"view_figures: {error}")

    width, height = lef["size"]
    supplies = ", ".join(f"{name} on {'/'.join(layers)}" for name, layers in sorted(lef["supplies"].items()))
    print(f"npd.lef: {width:.3f} x {height:.3f} um, {lef['signals']} signal pins, supplies {supplies}")
    for edge in "NSEW":
        layers = "/".join(sorted(lef["edges"][edge]["layers"])) or "-"
        print(f"  {edge}  {lef['edges'][edge]['pins']:4d} pins  {layers}")

    for mode in MODES:
        sdc = sdcs[mode]
        drivers = "; ".join(f"{driver} on {len(ports)} inputs" for driver, ports in sdc["drivers"].items())
        loads = "; ".join(f"{load:g} fF on {len(ports)} outputs" for load, ports in sdc["loads"].items())
        print(f"npd_{mode}.sdc: clk_core period {sdc['period']:g} ps, port driver {drivers}, "
              f"port load {loads}; the Liberty models leave out both")
        print(f"  port delays count from the clock at {', '.join(sorted(sdc['references']))}")

    for mode in MODES:
        load = max(sdcs[mode]["loads"])
        print(f"\n{mode}: Liberty models npd_{mode}_SS.lib and npd_{mode}_FF.lib "
              f"(ps, fF; clock-to-output at {load:g} fF; delay is the port delay of npd_{mode}.sdc)")
        for corner in CORNERS:
            latency = libraries[mode, corner]["latency"]
            if len(latency) == 4:
                print(f"  clk_core latency {corner}: "
                      + ", ".join(f"{edge} min {latency[edge, 'min']:.1f} max {latency[edge, 'max']:.1f}"
                                  for edge in ("rise", "fall")))
            else:
                print(f"  clk_core latency {corner}: not in the model")
        print(f"  {'group':14s} {'dir':6s} {'pins':>4s} {'delay':>7s} {'cap':>6s}"
              + "".join(f" {'setup ' + corner:>9s} {'hold ' + corner:>9s} {'c2o ' + corner:>9s}"
                        for corner in CORNERS))
        groups = libraries[mode, "SS"]["groups"]
        for name in sorted(groups, key=lambda name: (groups[name]["direction"], name)):
            group = groups[name]
            row = f"  {name:14s} {group['direction']:6s} {group['pins']:4d} " \
                  f"{show(sdcs[mode]['delays'].get(name), 7)} {show(group['cap'], 6)}"
            for corner in CORNERS:
                figures = libraries[mode, corner]["groups"][name]
                row += "".join(f" {show(figures[key])}" for key in ("setup", "hold", "output"))
            print(row)

        if timing is None:
            continue
        report = timing[mode]
        print(f"{mode}: {args.timing.name} (port driver, load and derates included, latency without derates)")
        for corner in CORNERS:
            if (corner, "rise") in report["latency"]:
                print(f"  clk_core latency {corner}: "
                      + ", ".join(f"{edge} min {report['latency'][corner, edge][0]:.1f} "
                                  f"max {report['latency'][corner, edge][1]:.1f}" for edge in ("rise", "fall")))
            else:
                print(f"  clk_core latency {corner}: not in the report")
        found = set()
        for path in report["paths"]:
            if path["port"] is None or path["corner"] not in CORNERS:
                continue
            found.add(port_group(path["port"]))
            kind = path["check"] if path["port"] == path["start"] else "c2o"
            print(f"  {path['port']:14s} {kind} {path['corner']} {path['figure']:.1f} "
                  f"(to {path['end']}, slack {path['slack']:.1f})")
        timed = {name for name, group in groups.items() if group["setup"] is not None or group["output"] is not None}
        missing = sorted(timed - found)
        print(f"  no path in the report for {', '.join(missing)}")


if __name__ == "__main__":
    main()
