#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


class CompareError(Exception):
    pass


# Liberty as written by write_timing_model: groups, simple and complex attributes
def parse_liberty(path):
    text = Path(path).read_text()
    tokens = []
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match or match.end() == at:
            if text[at:].strip():
                raise CompareError(f"{path}: unreadable text at offset {at}")
            break
        tokens.append(next(group for group in match.groups() if group is not None))
        at = match.end()
    root, index = group_body(tokens, 0, path)
    if index != len(tokens):
        raise CompareError(f"{path}: text after the library group")
    return root


def group_body(tokens, index, path):
    items = []
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            end = tokens.index(";", index)
            items.append(("attr", name, " ".join(tokens[index + 2:end]).strip('"')))
            index = end + 1
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            if tokens[end + 1] == "{":
                body, index = group_body(tokens, end + 2, path)
                if index >= len(tokens) or tokens[index] != "}":
                    raise CompareError(f"{path}: group {name} is not closed")
                items.append(("group", name, args, body))
                index += 1
            elif tokens[end + 1] == ";":
                items.append(("complex", name, args))
                index = end + 2
            else:
                raise CompareError(f"{path}: unparsed statement {name}({', '.join(args)}) {tokens[end + 1]}")
        else:
            raise CompareError(f"{path}: unparsed token {name!r} before {tokens[index + 1]!r}")
    return items, index


def groups(items, kind):
    return [item for item in items if item[0] == "group" and item[1] == kind]


def attribute(items, name):
    return next((item[2] for item in items if item[0] == "attr" and item[1] == name), None)


def pins(library):
    found = {}
    for top in groups(library, "library"):
        for cell in groups(top[3], "cell"):
            for pin in groups(cell[3], "pin") + [pin for bus in groups(cell[3], "bus") for pin in groups(bus[3], "pin")]:
                found[pin[2][0]] = pin[3]
    if not found:
        raise CompareError("no cell pins in the library")
    return found


def table_values(group):
    values = [float(value) for row in next(item[2] for item in group[3] if item[1] == "values") for value in row.split(",")]
    indexes = [item[2] for item in group[3] if item[0] == "complex" and item[1] == "index_1"]
    return values, ([float(value) for value in indexes[0][0].split(",")] if indexes else None)


def at_load(group, load):
    values, index = table_values(group)
    if index is None:
        return values[0]
    if len(index) != len(values):
        raise CompareError("a table's index and values differ in length")
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if load <= x1 or (x1, y1) == (index[-1], values[-1]):
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    return values[0]


# value of one arc: a constraint's larger edge, or a delay's larger (max) or smaller (min) edge
def arc(library, path, pin, related, kind, load=0.0):
    every = pins(library)
    if pin not in every:
        raise CompareError(f"{path}: no pin {pin}")
    edge = {"setup": ("setup_rising", ("rise_constraint", "fall_constraint")),
            "hold": ("hold_rising", ("rise_constraint", "fall_constraint")),
            "output_max": ("rising_edge", ("cell_rise", "cell_fall")),
            "output_min": ("rising_edge", ("cell_rise", "cell_fall")),
            "insertion_max": ("max_clock_tree_path", ("cell_rise", "cell_fall")),
            "insertion_min": ("min_clock_tree_path", ("cell_rise", "cell_fall"))}[kind]
    for timing in groups(every[pin], "timing"):
        if attribute(timing[3], "timing_type") != edge[0]:
            continue
        if kind.startswith("insertion") or attribute(timing[3], "related_pin") == related:
            values = [at_load(table, load) for table in timing[3] if table[0] == "group" and table[1] in edge[1]]
            if len(values) != 2:
                raise CompareError(f"{path}: {edge[0]} arc of {pin} lacks a rise or fall table")
            return min(values) if kind.endswith("_min") else max(values)
    raise CompareError(f"{path}: no {edge[0]} arc of {pin}" + ("" if kind.startswith("insertion") else f" to {related}"))


def view(folder, level, corner):
    path = Path(folder) / f"{level}_{corner}.lib"
    if not path.is_file():
        raise CompareError(f"missing view {path}")
    return path, parse_liberty(path)


# session figures: ROLE PIN FIGURE VALUE [NOTES]
def read_sessions(folder, corner):
    figures = {}
    for role in ("hierarchical", "flat"):
        path = Path(folder) / corner / role / "arcs.txt"
        if not path.is_file():
            raise CompareError(f"missing {path}")
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) < 4 or words[0] != role or not re.fullmatch(r"-?\d+\.\d+", words[3]):
                raise CompareError(f"{path}: unparsed line '{line}'")
            figures[(role, words[1], words[2])] = float(words[3])
    return figures


def figure(figures, role, pin, name):
    if (role, pin, name) not in figures:
        raise CompareError(f"the {role} session gave no {name} of {pin}")
    return figures[(role, pin, name)]


def rows_for(args, corner):
    rows = []
    figures = read_sessions(args.sessions, corner)
    path, library = view(args.partition_views, "grd_partition", corner)
    for entry in args.partition_arcs:
        kind, pin = entry.split(":")
        instance, name = pin.split("/", 1)
        delta = {check: figure(figures, "hierarchical", pin, check) - figure(figures, "flat", pin, check)
                 for check in ("setup", "hold")}
        if kind == "input":
            for check in ("setup", "hold"):
                value = arc(library, path, name, "core_clk", check)
                rows.append([f"grd_partition {name}, {check}", corner, value, value + delta[check]])
            continue
        arc(library, path, name, "core_clk", "output_max")
        high, low = (figure(figures, "hierarchical", pin, f"view_arc_{side}") for side in ("max", "min"))
        rows.append([f"grd_partition register to {name}, setup", corner, high, high + delta["setup"]])
        rows.append([f"grd_partition register to {name}, hold", corner, low, low - delta["hold"]])
        for side, value in (("max", high), ("min", low)):
            shift = figure(figures, "flat", pin, f"clock_to_load_{side}") - figure(figures, "hierarchical", pin, f"clock_to_load_{side}")
            rows.append([f"grd_partition core_clk to {name}, {side}", corner, value, value + shift])
    path, library = view(args.top_views, "grd_top", corner)
    for entry in args.port_arcs:
        kind, port, clock = entry.split(":")
        if kind == "input":
            for check in ("setup", "hold"):
                rows.append([f"grd_top {port}, {check}", corner, arc(library, path, port, clock, check),
                             figure(figures, "flat", port, check)])
        else:
            for side in ("max", "min"):
                rows.append([f"grd_top {clock} to {port}, {side}", corner,
                             arc(library, path, port, clock, f"output_{side}", args.load),
                             figure(figures, "flat", port, f"clock_to_output_{side}")])
    return rows


def print_table(header, rows, out, left=(0,)):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if column in left else str(cell).rjust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in [header] + rows]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        Path(out).write_text(text)


def table(args):
    rows = []
    for corner in args.corners:
        rows += rows_for(args, corner)
    rows.sort(key=lambda row: (row[0], CORNERS.index(row[1])))
    print_table(["arc", "corner", "view (ns)", "flat (ns)", "flat - view (ps)"],
                [[name, corner, f"{value:.3f}", f"{flat:.3f}", f"{(flat - value) * 1000:+.0f}"]
                 for name, corner, value, flat in rows], args.out)


# hold arcs of every input of two sets of views, and the clock insertion
def holds(args):
    rows = []
    for corner in args.corners:
        before, after = (view(folder, args.level, corner) for folder in (args.before, args.after))
        changes = []
        for name, body in sorted(pins(before[1]).items()):
            if not any(attribute(timing[3], "timing_type") == "hold_rising" for timing in groups(body, "timing")):
                continue
            changes.append(arc(after[1], after[0], name, args.clock, "hold") - arc(before[1], before[0], name, args.clock, "hold"))
        if not changes:
            raise CompareError(f"{before[0]}: no hold_rising arc")
        insertion = [arc(after[1], after[0], args.clock, None, kind) - arc(before[1], before[0], args.clock, None, kind)
                     for kind in ("insertion_min", "insertion_max")]
        rows.append([corner, str(len(changes)), f"{min(changes) * 1000:+.1f}", f"{statistics.mean(changes) * 1000:+.1f}",
                     f"{max(changes) * 1000:+.1f}", f"{insertion[0] * 1000:+.1f} / {insertion[1] * 1000:+.1f}"])
    print_table(["corner", "hold arcs", "least change (ps)", "mean (ps)", "most (ps)", "insertion min / max (ps)"],
                rows, args.out)


# worst hold of the top's sign-off at the partitions' pins: checks at their inputs, and paths
# that start at their outputs
def pin_holds(args):
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            folders = sorted((Path(args.signoff) / "timing" / mode).glob(f"{corner}_*"))
            if len(folders) != 1 or not (folders[0] / "sta.tsv").is_file():
                raise CompareError(f"no single sign-off timing folder of {mode} at {corner} in {args.signoff}")
            worst = {"input": None, "output": None}
            count = 0
            for line in (folders[0] / "sta.tsv").read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7 or not re.fullmatch(r"-?\d+(\.\d*)?(e-?\d+)?", fields[4]):
                    raise CompareError(f"{folders[0] / 'sta.tsv'}: unparsed row '{line}'")
                side, role, _, value, end, start = fields[1:]
                if side != "min" or role != "hold":
                    continue
                count += 1
                for kind, pin in (("input", end), ("output", start)):
                    if re.fullmatch(args.instances + r"/[^/]+", pin) and (worst[kind] is None or float(value) < worst[kind][0]):
                        worst[kind] = (float(value), start, end)
            if not count:
                raise CompareError(f"{folders[0] / 'sta.tsv'}: no hold row")
            for kind in ("input", "output"):
                if worst[kind] is None:
                    raise CompareError(f"{mode} {corner}: no hold path at a partition {kind}")
                value, start, end = worst[kind]
                rows.append([mode, corner, kind, f"{value:.3f}", f"{start} -> {end}"])
    print_table(["mode", "corner", "partition pins", "worst hold (ns)", "path"], rows, args.out, left=(0, 1, 2, 4))


def main():
    parser = argparse.ArgumentParser(description="timing views against flat timing, and hold arcs of two sets of views")
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("table")
    compare.add_argument("--sessions", required=True)
    compare.add_argument("--partition-views", required=True)
    compare.add_argument("--top-views", required=True)
    compare.add_argument("--partition-arcs", nargs="+", required=True, help="input:INSTANCE/PIN or output:INSTANCE/PIN")
    compare.add_argument("--port-arcs", nargs="+", required=True, help="input:PORT:CLOCK or output:PORT:CLOCK")
    compare.add_argument("--load", type=float, default=0.010, help="the top's output load in pF")
    compare.add_argument("--corners", nargs="+", default=list(CORNERS))
    compare.add_argument("--out")
    change = commands.add_parser("holds")
    change.add_argument("--level", default="grd_partition")
    change.add_argument("--clock", default="core_clk")
    change.add_argument("--before", required=True)
    change.add_argument("--after", required=True)
    change.add_argument("--corners", nargs="+", default=list(CORNERS))
    change.add_argument("--out")
    pins_of = commands.add_parser("pins")
    pins_of.add_argument("--signoff", required=True, help="a sign-off output folder of the top")
    pins_of.add_argument("--instances", default=r"u_partition\d+", help="regular expression of the partition instances")
    pins_of.add_argument("--modes", nargs="+", default=["func"])
    pins_of.add_argument("--corners", nargs="+", default=list(CORNERS))
    pins_of.add_argument("--out")
    args = parser.parse_args()
    try:
        {"table": table, "holds": holds, "pins": pin_holds}[args.command](args)
    except (CompareError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"VIEW-COMPARE FAIL: {error}")
        return 1
    print("VIEW-COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
