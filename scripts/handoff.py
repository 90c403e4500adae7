#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
HELPER = "/opt/signoff/sdc.tcl"
TIMING = ROOT / "scripts/handoff_timing.tcl"
SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SRAM_DIR = Path(PDK_ROOT) / "ihp-sg13g2/libs.ref/sg13g2_sram"
STDCELL_DIR = Path(FLOW_HOME) / "platforms/ihp-sg13g2/lib"
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
RESOLVE_CORNER = "slow"
TOLERANCE_NS = 0.001
SESSION_SECONDS = 3600

# corner: standard-cell and SRAM Liberty of the kit
KIT_CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM}_slow_1p08V_125C.lib"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C.lib", f"{SRAM}_typ_1p20V_25C.lib"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM}_fast_1p32V_m55C.lib"),
}

# wire capacitance of each corner's extraction against nominal, as sign-off scales it
WIRE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# what the flow writes for each level
LEVELS = {
    "grd_partition": {
        "views": "build/grd_partition/views/eco",
        "odb": "build/grd_partition/results/ihp-sg13g2/grd_partition/eco/6_final.odb",
        "logs": "build/grd_partition/logs/ihp-sg13g2/grd_partition/eco/views_eco_{corner}.log",
        "macros": [],
    },
    "grd_top": {
        "views": "build/grd_top/views",
        "odb": "build/grd_top/results/ihp-sg13g2/grd_top/eco/6_final.odb",
        "logs": "build/grd_top/logs/ihp-sg13g2/grd_top/base/views_{corner}.log",
        "macros": ["grd_partition"],
    },
}
# The partition's final netlist leaves out the antenna diodes, which its SPEF still names.
SPEF_ABSENT = ["ANTENNA_*"]


class HandoffError(Exception):
    pass


def view_files(level):
    return [f"{level}.gds", f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS] \
        + [f"{level}.v", f"{level}.spef"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# GDS content without the time stamps of the library and of each structure
def gds_digest(path):
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    start = index = 0
    while index + 4 <= len(data):
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4:
            break
        if data[index + 2] in (0x01, 0x05):
            digest.update(data[start:index + 4])
            digest.update(bytes(length - 4))
            start = index + length
        index += length
    digest.update(data[start:])
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        raise HandoffError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def kit_liberty(corner):
    stdcell, sram = KIT_CORNERS[corner]
    return [STDCELL_DIR / stdcell, SRAM_DIR / "lib" / sram]


def run_session(command, env, log, timeout=SESSION_SECONDS):
    environment = dict(os.environ, TMPDIR="/tmp", **{key: str(value) for key, value in env.items()})
    for name in ("SCAN_ENABLE_FREE", "TIMING_VIEW"):
        environment.pop(name, None)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except FileNotFoundError as error:
        raise HandoffError(f"cannot start {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise HandoffError(f"{command[0]} timed out after {timeout} s (see {log})")
    text = log.read_text()
    failure = re.search(r"^HANDOFF FAIL: (.*)$", text, re.M)
    if result.returncode or failure:
        reason = failure.group(1) if failure else f"exit {result.returncode}"
        raise HandoffError(f"{reason} (see {log})")
    return text


# collection
def collect(out):
    for level, places in LEVELS.items():
        source = ROOT / places["views"]
        target = out / level
        if target.exists():
            shutil.rmtree(target)
        target.mkdir(parents=True)
        for name in view_files(level):
            if not (source / name).is_file():
                raise HandoffError(f"missing view {source / name}")
            shutil.copy2(source / name, target / name)
        for mode in MODES:
            if not (ROOT / f"constraints/{level}.{mode}.sdc").is_file():
                raise HandoffError(f"missing constraints/{level}.{mode}.sdc")


# stand-alone constraints
def resolve(level, mode, out):
    places = LEVELS[level]
    work = out / "work" / f"{level}.{mode}"
    liberty = kit_liberty(RESOLVE_CORNER) + [out / macro / f"{macro}_{RESOLVE_CORNER}.lib" for macro in places["macros"]]
    run_session(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(TIMING)], {
        "HANDOFF_ROLE": "resolve", "HANDOFF_OUT": work / "resolve", "HANDOFF_ODB": ROOT / places["odb"],
        "HANDOFF_LIBERTY": " ".join(str(path) for path in liberty), "HANDOFF_SPEF": out / level / f"{level}.spef",
        "HANDOFF_SDC": ROOT / f"constraints/{level}.{mode}.sdc", "HANDOFF_HELPER": HELPER,
    }, work / "resolve.log")
    calls = []
    propagated = None
    for line in (work / "resolve/resolved.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "propagated":
            propagated = fields[1].split()
        else:
            calls.append(fields)
    if not propagated:
        raise HandoffError(f"{level} {mode}: no propagated clock in {work / 'resolve/resolved.tsv'}")
    return calls, propagated, [str(path) for path in liberty]


def standalone(level, mode, calls, propagated, header):
    text = (ROOT / f"constraints/{level}.{mode}.sdc").read_text()
    queue = list(calls)
    lines = []
    source = text.splitlines()
    index = 0
    while index < len(source):
        line = source[index]
        index += 1
        if re.fullmatch(rf"\s*source\s+{re.escape(HELPER)}\s*", line):
            continue
        opening = re.fullmatch(r"(\s*)if \{(!?)\[info exists ::env\((\w+)\)\]\} \{\s*", line)
        if opening:
            indent, negated, _ = opening.groups()
            body = []
            while index < len(source) and source[index] != f"{indent}}}":
                body.append(source[index])
                index += 1
            if index == len(source):
                raise HandoffError(f"{level} {mode}: unclosed block after '{line.strip()}'")
            index += 1
            # sign-off reads the constraints with neither variable set
            lines.append(f"{indent}# as sign-off reads it, with {opening.group(3)} unset")
            if negated:
                width = min(len(item) - len(item.lstrip()) for item in body if item.strip()) - len(indent)
                lines.extend(item[width:] if item.strip() else item for item in body)
            continue

        def answer(kind, clock):
            if not queue:
                raise HandoffError(f"{level} {mode}: more budget calls in the text than in the session")
            called, called_clock, value = queue.pop(0)
            if (called, called_clock) != (kind, clock):
                raise HandoffError(f"{level} {mode}: {kind} {clock} in the text, {called} {called_clock} in the session")
            return value

        caught = re.fullmatch(r"(\s*)catch \{set (\w+) \[mean_clock_arrival (\w+)\]\}\s*", line)
        if caught:
            indent, name, clock = caught.groups()
            lines.append(f"{indent}set {name} {answer('mean_clock_arrival', clock)}")
            continue
        line = re.sub(r"\[at_mean_arrival (\w+)\]",
                      lambda match: f"[list -clock {match.group(1)} -reference_pin "
                                    f"[get_pins {{{answer('at_mean_arrival', match.group(1))}}}]]", line)
        line = re.sub(r"\[mean_clock_arrival (\w+)\]", lambda match: answer("mean_clock_arrival", match.group(1)), line)
        lines.append(line)
    if queue:
        raise HandoffError(f"{level} {mode}: {len(queue)} budget calls of the session not found in the text")
    for line in lines:
        code = line.split("#", 1)[0]
        if re.search(r"^\s*source\b|::env|at_mean_arrival|mean_clock_arrival|clock_tree_built", code):
            raise HandoffError(f"{level} {mode}: unresolved line '{line.strip()}'")
    while lines and not lines[0].strip():
        lines.pop(0)
    while lines and not lines[-1].strip():
        lines.pop()
    lines += ["", "# clock trees", "# The layout's trees are timed as built.",
              f"set_propagated_clock [get_clocks {{{' '.join(propagated)}}}]"]
    return "\n".join(header + lines) + "\n"


def header_lines(level, mode, calls, liberty, provenance):
    clean = "clean" if provenance["clean"] else "with uncommitted changes"
    numbers = [f"{clock} {value} ns" for kind, clock, value in calls if kind == "mean_clock_arrival"]
    lines = [
        f"# {level}, {mode} mode: stand-alone constraints of the hand-off set, generated by scripts/handoff.py",
        f"# from constraints/{level}.{mode}.sdc at commit {provenance['commit'][:12]} (tree {clean}),",
        f"# on the final layout of {provenance['runs'][level]}.",
        "# The project's port budgets count from the mean clock arrival at the registers. Each budget",
        "# here names the register nearest that mean by -reference_pin, found on the final database",
        f"# with its SPEF and the {RESOLVE_CORNER} corner alone, so that every corner counts from that",
        "# register's own clock arrival. Liberty of that session:",
    ]
    lines += [f"#   {Path(path).name}" for path in liberty]
    if numbers:
        lines.append(f"# Numbers from the mean arrival at the {RESOLVE_CORNER} corner: {', '.join(numbers)}.")
    if "::env(" in (ROOT / f"constraints/{level}.{mode}.sdc").read_text():
        lines.append("# Tests of the flow's environment are resolved as sign-off reads them, with none set.")
    return lines + [""]


# check on the hand-off views
def check(level, mode, out, sdc, work):
    folder = out / level
    liberty = kit_liberty(RESOLVE_CORNER) + [out / macro / f"{macro}_{RESOLVE_CORNER}.lib"
                                             for macro in LEVELS[level]["macros"]]
    text = run_session(["sta", "-no_init", "-no_splash", "-exit", str(TIMING)], {
        "HANDOFF_ROLE": "check", "HANDOFF_OUT": work / "check", "HANDOFF_FOLDER": folder, "HANDOFF_DESIGN": level,
        "HANDOFF_NETLIST": folder / f"{level}.v", "HANDOFF_LIBERTY": " ".join(str(path) for path in liberty),
        "HANDOFF_SPEF": folder / f"{level}.spef", "HANDOFF_SDC": sdc, "HANDOFF_SPEF_ABSENT": " ".join(SPEF_ABSENT),
    }, work / "check.log")
    absent = re.search(r"^HANDOFF parasitics: (\d+) references", text, re.M)
    if not absent or not re.search(r"^HANDOFF read: ", text, re.M):
        raise HandoffError(f"{level} {mode}: the check's log lacks its result lines (see {work / 'check.log'})")
    return int(absent.group(1))


def read_timing(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        kind, name, *values = line.split("\t")
        rows[(kind, name)] = values
    if ("worst", "setup") not in rows:
        raise HandoffError(f"no worst slack in {path}")
    return rows


# Arrivals at the inputs and required times at the outputs are what the constraints set and must
# agree. Port slacks also depend on the netlist and are reported.
def compare(level, mode, work):
    project = read_timing(work / "resolve/timing.tsv")
    handoff = read_timing(work / "check/timing.tsv")
    if set(project) != set(handoff):
        raise HandoffError(f"{level} {mode}: ports differ between the database and the hand-off netlist: "
                           f"{sorted(set(project) ^ set(handoff))[:5]}")
    gaps = {"budget": [0.0, set()], "slack": [0.0, set()], "worst": [0.0, set()]}
    for key in sorted(project):
        kinds = ["worst"] if key[0] == "worst" else ["budget", "budget", "slack", "slack"]
        for kind, mine, theirs in zip(kinds, project[key], handoff[key]):
            if mine == "-" and theirs == "-":
                continue
            gap = abs(float(mine) - float(theirs)) if "-" not in (mine, theirs) else float("inf")
            gaps[kind][0] = max(gaps[kind][0], gap)
            if gap > TOLERANCE_NS:
                gaps[kind][1].add(key[1])
    return project, handoff, gaps


# one row for each set of ports with the same arrival or required time
def comparison_rows(level, mode, calls, project, handoff):
    references = {}
    for kind, clock, value in calls:
        if kind == "at_mean_arrival":
            references.setdefault(clock, value)
    rows = [[mode, "worst setup slack", project[("worst", "setup")][0], handoff[("worst", "setup")][0]],
            [mode, "worst hold slack", project[("worst", "hold")][0], handoff[("worst", "hold")][0]]]
    groups = {}
    for (kind, name), values in sorted(project.items()):
        if kind != "worst" and values[0] != "-":
            groups.setdefault((kind, values[0], values[1]), []).append(name)
    for (kind, late, early), names in sorted(groups.items(), key=lambda item: (item[0][0], item[1][0])):
        what = "arrival" if kind == "input" else "required"
        more = f" and {len(names) - 1} more" if len(names) > 1 else ""
        mine = handoff[(kind, names[0])]
        rows.append([mode, f"``{names[0]}``{more}, {what} max / min", f"{late} / {early}", f"{mine[0]} / {mine[1]}"])
    return rows, references


# provenance
def signoff_runs(level, odb_sha):
    found = []
    for report in sorted((ROOT / "build/signoff").glob("*/report.json")):
        try:
            data = json.loads(report.read_text())
        except (OSError, ValueError) as error:
            raise HandoffError(f"cannot read {report}: {error}")
        if data.get("name") != level:
            continue
        inputs = data.get("inputs", {})
        odbs = [path for path in inputs if path.endswith("/6_final.odb")]
        if odbs and inputs[odbs[0]] == odb_sha:
            found.append((report.parent.name, data.get("verdict"), inputs, data.get("figures", {})))
    return found


def csv_agreement(level, figures):
    rows = [line.split(",") for line in (ROOT / "runs/signoff.csv").read_text().splitlines()[1:] if line]
    mine = [(figure, value) for name, figure, value in rows if name == level]
    if not mine:
        return f"no row of {level} in runs/signoff.csv"
    equal = sum(1 for figure, value in mine
                if figure in figures and abs(float(value) - figures[figure]) <= 1e-5 * max(1.0, abs(figures[figure])))
    return f"{equal} of {len(mine)} figures of {level} in runs/signoff.csv equal this run's"


def named_runs(text):
    runs = {}
    for word in re.split(r"[\s,]+", text.strip()):
        if not word:
            continue
        level, _, name = word.rpartition("=")
        for each in ([level] if level else LEVELS):
            if each not in LEVELS:
                raise HandoffError(f"HANDOFF_RUN names an unknown level {each}")
            if level or each not in runs:
                runs[each] = name
    return runs


def provenance(run):
    status = git("status", "--porcelain").splitlines()
    given = named_runs(run)
    signed = {}
    runs = {}
    for level, places in LEVELS.items():
        signed[level] = signoff_runs(level, sha256(ROOT / places["odb"]))
        names = [name for name, verdict, _, _ in signed[level] if verdict == "PASS"]
        if level in given:
            runs[level] = f"run {given[level]}"
        else:
            runs[level] = f"the layout signed off in {', '.join(names)}" if names else "an unnamed run"
    return {"commit": git("rev-parse", "HEAD").strip(), "clean": not status,
            "changes": [line[3:] for line in status], "given": given, "runs": runs, "signed": signed}


# models behind the views
def liberty_reads(level):
    reads = {}
    for corner in CORNERS:
        log = ROOT / LEVELS[level]["logs"].format(corner=corner)
        if not log.is_file():
            raise HandoffError(f"missing log of the {corner} view: {log}")
        files = re.findall(rf"^read_liberty -corner {corner} (\S+)$", log.read_text(), re.M)
        if not files:
            raise HandoffError(f"no read_liberty line in {log}")
        reads[corner] = files
    return reads


def spef_reads(level):
    reads = {}
    for corner in CORNERS:
        log = ROOT / LEVELS[level]["logs"].format(corner=corner)
        files = re.findall(r"^read_spef (\S+)$", log.read_text(), re.M)
        if len(files) != 1:
            raise HandoffError(f"{len(files)} read_spef lines in {log}, one expected")
        # a build folder that was copied or moved keeps the log's old paths
        path = Path(files[0])
        if not path.is_file() and "/build/" in files[0]:
            path = ROOT / "build" / files[0].split("/build/", 1)[1]
        if not path.is_file():
            raise HandoffError(f"the {corner} view's parasitics {files[0]} are gone")
        with open(path, errors="replace") as handle:
            unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF\s*$", handle.read(20000), re.M)
        if not unit:
            raise HandoffError(f"no *C_UNIT in pF in {path}")
        reads[corner] = (path, float(unit.group(1)))
    return reads


def liberty_revision(path):
    text = Path(path).read_text(errors="replace")[:4000]
    match = re.search(r'revision\s*:\s*"?\$?(?:Revision:)?\s*([^";$]+)', text)
    return match.group(1).strip() if match else "not stated"


def sram_in_gds(path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise HandoffError(f"klayout module: {error}")
    kit = kdb.Layout()
    kit.read(str(SRAM_DIR / "gds" / f"{SRAM}.gds"))
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(SRAM)
    if cell is None:
        return "absent"

    def shapes(lay, top):
        count = 0
        for index in lay.layer_indexes():
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                count += 1
                iterator.next()
        return count

    own = shapes(layout, cell)
    reference = shapes(kit, kit.cell(SRAM))
    if own == reference:
        return f"the kit's full layout ({reference:,} shapes)"
    if own == 2 * reference:
        return f"the kit's full layout with every shape twice ({own:,} shapes against {reference:,})"
    if own < reference // 10:
        return f"an abstract ({own:,} shapes against the kit's {reference:,})"
    return f"a layout of {own:,} shapes against the kit's {reference:,}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def section(title, mark="="):
    return [title, mark * len(title), ""]


def manifest(out, facts):
    proof = facts["provenance"]
    lines = ["=================", "Hand-off manifest", "=================", "",
             "Generated by ``scripts/handoff.py`` (``make handoff``). The set holds ``grd_partition/`` and",
             "``grd_top/``. The check logs in ``work/`` are not part of it.", ""]
    lines += section("Source")
    changes = ", ".join(proof["changes"][:8]) + (", ..." if len(proof["changes"]) > 8 else "")
    tree = "clean" if proof["clean"] else f"not clean, {len(proof['changes'])} paths changed or untracked ({changes})"
    lines += table(["item", "value"], [
        ["commit", f"``{proof['commit']}``"],
        ["working tree", tree],
        *[[f"``{level}``", run + ("" if level in proof["given"] else " (HANDOFF_RUN unset)")]
          for level, run in proof["runs"].items()],
        ["written", time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime())],
    ])
    lines += section("Sign-off of the same layout")
    lines += ["Each row is a sign-off run under ``build/signoff`` whose recorded final database has the",
              "same SHA-256 as the database the views were written from. A GDS is compared without its",
              "time stamps where the digest differs.", ""]
    lines += table(["level", "run", "verdict", "inputs as signed off", "runs/signoff.csv"], facts["signoff"])
    lines += section("Files")
    lines += table(["file", "bytes", "SHA-256"], facts["files"])
    lines += section("Models behind the views")
    lines += ["Rows marked **estimate** rest on a model that is not the final one at that corner.", ""]
    lines += table(["view", "rests on", "status"], facts["models"])
    lines += section("Constraints")
    lines += ["The project's SDC sources the sign-off command's port budget procedures, which measure the",
              "mean clock arrival at the registers of the loaded layout. Each stand-alone SDC replaces them",
              f"by what they answered on the final database with its SPEF and the {RESOLVE_CORNER} corner alone: a",
              "reference register for each ``at_mean_arrival`` and a number for each",
              "``mean_clock_arrival``. It was then read in a fresh ``sta`` session on the hand-off netlist,",
              "SPEF and Liberty views, with the kit's standard-cell and SRAM Liberty, with nothing sourced",
              "and no environment variable read, and gave no message. Arrivals at the inputs and required",
              "times at the outputs are in ns from the clock edge at its source. Both sessions read the",
              "hand-off SPEF at nominal RC, so their slacks are not the sign-off figures. Sign-off measures",
              "the mean afresh at each corner with its own extraction and may pick another register within",
              "the clock's skew.", ""]
    lines += table(["level", "clock", "reference register"], facts["references"])
    lines += table(["level", "mode", "figure", "project SDC, database", "stand-alone SDC, hand-off views"],
                   facts["comparison"])
    lines += facts["checked"] + [""]
    (out / "MANIFEST.rst").write_text("\n".join(lines))


def build(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    proof = provenance(args.run)
    print("handoff: collecting the views")
    collect(out)
    facts = {"provenance": proof, "signoff": [], "files": [], "models": [], "references": [], "comparison": []}

    print("handoff: resolving the port budgets and checking the stand-alone constraints")
    jobs = [(level, mode) for level in LEVELS for mode in MODES]

    def one(job):
        level, mode = job
        work = out / "work" / f"{level}.{mode}"
        if work.exists():
            shutil.rmtree(work)
        calls, propagated, liberty = resolve(level, mode, out)
        sdc = out / level / f"{level}.{mode}.sdc"
        sdc.write_text(standalone(level, mode, calls, propagated, header_lines(level, mode, calls, liberty, proof)))
        absent = check(level, mode, out, sdc, work)
        return calls, absent, compare(level, mode, work)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(jobs, pool.map(one, jobs)))

    checked = []
    for (level, mode), (calls, absent, (project, handoff, gaps)) in results.items():
        rows, references = comparison_rows(level, mode, calls, project, handoff)
        facts["comparison"] += [[level] + row for row in rows]
        for clock, pin in references.items():
            facts["references"].append([level, f"``{clock}`` ({mode})", f"``{pin}``"])
        ports = len(project) - 2
        budget, slack, worst = (gaps[kind] for kind in ("budget", "slack", "worst"))
        checked.append(
            f"{level} {mode}: arrivals and required times of {ports} ports agree within "
            f"{budget[0] * 1000:.2f} ps, the worst setup and hold slack within {worst[0] * 1000:.2f} ps; port slacks "
            f"within {slack[0] * 1000:.2f} ps ({len(slack[1])} ports over {TOLERANCE_NS * 1000:.0f} ps); "
            f"{absent} SPEF references to cells that the netlist leaves out.")
        print(f"handoff: {checked[-1]}")
        for kind, what in (("budget", "arrivals or required times"), ("worst", "worst slacks")):
            if gaps[kind][1]:
                failed.append(f"{level} {mode}: {what} differ from the project SDC's by more than "
                              f"{TOLERANCE_NS * 1000:.0f} ps: {', '.join(sorted(gaps[kind][1])[:5])}")
    facts["checked"] = ["Every port's arrival or required time, both ways, its slacks and the worst slacks were "
                        f"compared, with at most {TOLERANCE_NS * 1000:.0f} ps allowed on the first and the last:", ""] \
        + [f"- {line}" for line in checked]

    print("handoff: provenance and models")
    for level, places in LEVELS.items():
        if not proof["signed"][level]:
            failed.append(f"{level}: no sign-off run under build/signoff on the database {places['odb']}")
        for name, verdict, inputs, figures in proof["signed"][level]:
            notes = []
            for path, recorded in sorted(inputs.items()):
                kind = Path(path).suffix
                if kind not in (".gds", ".lef", ".lib", ".sdc", ".odb"):
                    continue
                copies = [out / each / Path(path).name for each in LEVELS
                          if kind in (".lef", ".lib") and (out / each / Path(path).name).is_file()]
                if kind == ".gds":
                    current = out / ("grd_partition" if "grd_partition" in path else level)
                    current = current / f"{current.name}.gds"
                else:
                    current = copies[0] if copies else ROOT / path
                label = f"``{Path(path).name}``"
                if kind in (".gds", ".odb"):
                    label = f"{'grd_partition' if 'grd_partition' in path else level} {label}"
                if not current.is_file():
                    notes.append(f"{label} **missing**")
                    failed.append(f"{level}: {current} is missing")
                elif sha256(current) == recorded:
                    notes.append(f"{label} same")
                elif kind == ".gds" and (ROOT / path).is_file() and gds_digest(current) == gds_digest(ROOT / path):
                    notes.append(f"{label} same but for time stamps")
                else:
                    notes.append(f"{label} **differs**")
                    failed.append(f"{level}: {current} differs from {path} as signed off in {name}")
            facts["signoff"].append([level, name, verdict, ", ".join(notes), csv_agreement(level, figures)])
            if verdict != "PASS":
                failed.append(f"{level}: sign-off run {name} says {verdict}")

    for level in LEVELS:
        for name in view_files(level) + [f"{level}.{mode}.sdc" for mode in MODES]:
            path = out / level / name
            facts["files"].append([f"``{level}/{name}``", f"{path.stat().st_size:,}", f"``{sha256(path)}``"])

    corners = sorted(path.name for path in (SRAM_DIR / "lib").glob(f"{SRAM}_*.lib"))
    if len(corners) != 3:
        failed.append(f"the kit has {len(corners)} Liberty files of {SRAM}, three expected")
    sram_lef = (SRAM_DIR / "lef" / f"{SRAM}.lef").read_text()
    lef_kind = "an abstract (pins and obstructions)" if "OBS" in sram_lef else "pins only"
    for level in LEVELS:
        reads = liberty_reads(level)
        spefs = spef_reads(level)
        for corner in CORNERS:
            names = [Path(path).name for path in reads[corner]]
            sram = [name for name in names if name.startswith(SRAM)]
            spef, scale = spefs[corner]
            status = "final"
            if abs(scale - WIRE_SCALE[corner]) > 1e-6:
                status = f"**estimate**: wire capacitance {scale:g} times nominal"
                failed.append(f"{level} {corner} view: {spef} scales wire capacitance by {scale:g}, "
                              f"sign-off by {WIRE_SCALE[corner]:g}")
            temperatures = [re.search(r"_(m?\d+)C\.lib$", name) for name in (names[0], sram[0] if sram else "")]
            if all(temperatures) and temperatures[0].group(1) != temperatures[1].group(1):
                cells, memory = (match.group(1).replace("m", "-") for match in temperatures)
                status = f"**estimate**: the SRAM at {memory} C, the kit's nearest to the cells' {cells} C"
            if not sram or corner not in sram[0]:
                status = "**estimate**: SRAM model of another corner"
                failed.append(f"{level} {corner} view: SRAM Liberty {sram or 'none'}")
            for macro in LEVELS[level]["macros"]:
                if f"{macro}_{corner}.lib" not in names:
                    failed.append(f"{level} {corner} view: {macro} Liberty of another corner: {names}")
            revision = liberty_revision(reads[corner][0])
            facts["models"].append([f"``{level}_{corner}.lib``",
                                    f"{', '.join(names)} (standard cells revision {revision}); "
                                    f"parasitics ``{spef.parent.parent.name}/{spef.parent.name}/{spef.name}``, "
                                    f"wire capacitance {scale:g} times nominal", status])
        gds = sram_in_gds(out / level / f"{level}.gds")
        facts["models"].append([f"``{level}.gds``", f"``{SRAM}`` as {gds}",
                                "final" if "twice" not in gds else "final; duplicate shapes"])
        gated = len(re.findall(r"^\s*ANTENNAGATEAREA ", (out / level / f"{level}.lef").read_text(), re.M))
        facts["models"].append([f"``{level}.lef``", f"abstract of the layout, with the antenna gate area of {gated} "
                                f"pins; the kit's SRAM LEF is {lef_kind}", "final"])
        netlist = (out / level / f"{level}.v").read_text()
        diodes = len(re.findall(r"^\s*sg13g2_antennanp\s", netlist, re.M))
        fill = len(re.findall(r"^\s*sg13g2_fill_\d+\s", netlist, re.M))
        absent = max(count for (each, _), (_, count, _) in results.items() if each == level)
        facts["models"].append([f"``{level}.v``", f"{diodes:,} antenna diodes and {fill:,} fill cells in the netlist; "
                                f"{absent} references of ``{level}.spef`` to cells it leaves out",
                                "final" if not absent else "final; the SPEF names cells that the netlist lacks"])
    facts["models"].append([f"``{SRAM}``", f"the kit's Liberty at {len(corners)} corners: {', '.join(corners)}",
                            "no view rests on a typical-only SRAM model"])
    manifest(out, facts)
    print(f"handoff: wrote {out / 'MANIFEST.rst'}")
    for line in failed:
        print(f"HANDOFF FAIL: {line}")
    print("HANDOFF FAIL" if failed else "HANDOFF PASS")
    return 1 if failed else 0


# a case breaks one stand-alone SDC of a finished set, and its first line names the expected message
def case(args):
    case_file = Path(args.case)
    text = case_file.read_text()
    expected = re.search(r"^# handoff rejects: (.+)$", text, re.M)
    target = re.search(r"^# handoff case on: (\w+) (\w+)$", text, re.M)
    if not expected or not target:
        print(f"HANDOFF FAIL: {case_file} names no expected message or no level and mode")
        return 1
    level, mode = target.groups()
    if not args.set:
        print("HANDOFF FAIL: --case needs --set")
        return 1
    handoff_set = Path(args.set).resolve()
    for needed in (handoff_set / level / f"{level}.{mode}.sdc", handoff_set / "work" / f"{level}.{mode}" / "resolve"):
        if not needed.exists():
            print(f"HANDOFF FAIL: {needed} is missing; make the set first")
            return 1
    work = Path(args.out).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sdc = work / f"{level}.{mode}.sdc"
    with open(sdc, "w") as handle:
        subprocess.run(["sed", "-f", str(case_file), str(handoff_set / level / f"{level}.{mode}.sdc")],
                       stdout=handle, check=True)
    shutil.copytree(handoff_set / "work" / f"{level}.{mode}" / "resolve", work / "resolve")
    try:
        check(level, mode, handoff_set, sdc, work)
        _, _, gaps = compare(level, mode, work)
        for kind, what in (("budget", "arrivals or required times"), ("worst", "worst slacks")):
            if gaps[kind][1]:
                raise HandoffError(f"{level} {mode}: {what} differ from the project SDC's by more than "
                                   f"{TOLERANCE_NS * 1000:.0f} ps: {', '.join(sorted(gaps[kind][1])[:5])}")
    except HandoffError as error:
        message = str(error)
        if expected.group(1) in message:
            print(f"rejected as expected: {case_file}: {message}")
            return 0
        print(f"HANDOFF FAIL: {case_file} rejected without '{expected.group(1)}': {message}")
        return 1
    print(f"HANDOFF FAIL: the check accepted {case_file}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="collect the hand-off set of both levels")
    parser.add_argument("--out", default=str(ROOT / "build/handoff"))
    parser.add_argument("--run", default="", help="the run that built the layouts, as the records name it")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--case", help="a case to reject, with --set")
    parser.add_argument("--set", help="a finished hand-off folder, for --case")
    args = parser.parse_args()
    try:
        if args.case:
            return case(args)
        return build(args)
    except HandoffError as error:
        print(f"HANDOFF FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
