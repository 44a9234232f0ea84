#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import textwrap
import tomllib

MODES = ("func", "shift")
SLOW, TYPICAL, FAST = "ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"
CORNERS = (SLOW, TYPICAL, FAST)
LAYERS = ("met1", "met2", "met3", "met4")
STRIPS = ("south strip", "north strip")
CENTRAL_STRIP = "central strip"
SESSIONS = (("func", SLOW, "setup"), ("func", FAST, "hold"), ("shift", SLOW, "setup"), ("shift", FAST, "hold"))
BANK_CHANNELS = 6
ECO_LINE = re.compile(r"^eco: (\d+) cells added, (\d+) resized, (\d+) moved, (\d+) removed", re.M)
METAL_LINE = re.compile(r"^eco: (\d+) spares taken, (\d+) cells cut, (\d+) nets to route$", re.M)
UTILIZATION_LINE = re.compile(r"^utilization: ([0-9.]+) % \(cells [0-9.]+ um2, taps [0-9.]+ um2, macros [0-9.]+ um2, "
                              r"core [0-9.]+ um2\)$", re.M)
BASE, COMPACT = "base", "swe_radon_compact"
CYCLE_NS = 12.0
STACK = ("li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")
SPARE_REGIONS = {"strip": "strips", "channel": "bank channels", "central": "central channel", "end": "end regions"}
SPARE_ROLES = ("gate", "flop", "tie")
PATH_FIELDS = ("rank", "slack", "check", "start", "end", "start_x", "start_y", "start_region", "end_x", "end_y",
               "end_region", "launch", "capture", "data", "levels", "distance", "west", "east")


class Missing(Exception):
    """A figure whose source is absent or cannot be read."""


# SOURCES
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"{path}: cannot be read ({error.strerror})")


def number(text, source, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Missing(f"{source}: {what} is not a number ({text!r})")


def read_tsv(path):
    return [line.split("\t") for line in read_text(path).splitlines() if line.strip()]


class Report:
    """One sign-off report.json."""

    def __init__(self, path):
        self.path = path
        try:
            self.data = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise Missing(f"{path}: not JSON ({error})")
        for key in ("name", "verdict", "figures", "checks", "inputs"):
            if key not in self.data:
                raise Missing(f"{path}: no '{key}'")
        self.run = os.path.basename(os.path.dirname(os.path.abspath(path)))

    def failure(self, check):
        """Why a check gave no figures: its status and the first words of its first item that did not pass."""
        entry = self.data["checks"].get(check, {})
        status = entry.get("status")
        if status in ("pass", "n/a", None):
            raise Missing(f"{self.path}: the {check} check has status {status}, yet its figures are absent")
        for item in entry.get("items", []):
            if item.get("status") not in ("pass", "n/a"):
                return status, item.get("text", "").split(": ")[0]
        return status, "no item says why"

    def figure(self, key):
        value = self.data["figures"].get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Missing(f"{self.path}: no figure {key}")
        return float(value)

    def item(self, check, name, pattern):
        for entry in self.data["checks"].get(check, {}).get("items", []):
            if entry.get("name") == name:
                match = re.match(pattern, entry.get("text", ""))
                if not match:
                    raise Missing(f"{self.path}: item {check} {name} does not read as expected: {entry.get('text')!r}")
                return match.groups()
        raise Missing(f"{self.path}: no item {check} {name}")

    def layout_sum(self):
        found = [value for key, value in self.data["inputs"].items() if re.search(r"pnr(_[0-9a-z]+)?/final\.def$", key)]
        if len(found) != 1:
            raise Missing(f"{self.path}: {len(found)} routed DEF inputs, not one")
        return found[0]


def read_congestion(path):
    usage, boxes, hottest, hottest_usage = {}, {}, None, {}
    overflow, worst, routed_nets, database = None, None, None, None
    for fields in read_tsv(path):
        kind = fields[0]
        if kind == "database" and len(fields) == 2:
            database = fields[1]
        elif kind == "usage" and len(fields) == 5:
            usage[(fields[1], fields[2])] = (number(fields[3], path, "routed length"), number(fields[4], path, "free length"))
        elif kind == "region" and len(fields) == 6:
            boxes[fields[1]] = tuple(number(value, path, "region corner") for value in fields[2:6])
        elif kind == "hottest" and len(fields) == 6:
            hottest = (tuple(number(value, path, "tile corner") for value in fields[1:5]), fields[5])
        elif kind == "hottest_usage" and len(fields) == 4:
            hottest_usage[fields[1]] = (number(fields[2], path, "routed length"), number(fields[3], path, "free length"))
        elif kind == "overflow" and len(fields) == 3:
            overflow = (int(number(fields[1], path, "gcells")), int(number(fields[2], path, "tracks")))
        elif kind == "overflow_worst" and len(fields) == 7:
            worst = (fields[1:5], fields[5], fields[6])
        elif kind == "global_route" and len(fields) == 2:
            routed_nets = int(number(fields[1], path, "routed nets"))
        else:
            raise Missing(f"{path}: unread line {chr(9).join(fields)!r}")
    if database is None:
        raise Missing(f"{path}: no database")
    # A layout of several macro rows has a central channel, bank channels and mouths in each row,
    # and a strip between each two rows.
    channels = sorted(name for name in boxes if name.startswith("channel "))
    centrals = sorted(name for name in boxes if name.startswith("central channel"))
    mouths = sorted(name for name in boxes if " mouth of " in name)
    strips = [name for name in boxes if name.endswith(" strip")]
    rows = len(centrals)
    if "block" not in boxes or rows == 0 or len(channels) != BANK_CHANNELS * rows \
            or any(name not in boxes for name in STRIPS) or len(strips) != rows + 1 \
            or (rows == 2 and CENTRAL_STRIP not in boxes) or (mouths and len(mouths) != 2 * (len(channels) + rows)):
        raise Missing(f"{path}: regions {sorted(boxes)}, not the block, a central channel and {BANK_CHANNELS} bank "
                      "channels in each macro row, a strip below, between and above the rows, and either no mouth or "
                      "both of every channel")
    for region in boxes:
        for layer in LAYERS:
            if (region, layer) not in usage:
                raise Missing(f"{path}: no {layer} usage of {region}")
            if usage[(region, layer)][1] <= 0:
                raise Missing(f"{path}: {region} has no free {layer} track")
    if hottest is None or set(hottest_usage) != set(LAYERS):
        raise Missing(f"{path}: no hottest tile")
    if overflow is None or routed_nets is None:
        raise Missing(f"{path}: no global route result")
    if overflow[0] > 0 and worst is None:
        raise Missing(f"{path}: overflow without its worst gcell")
    return {"usage": usage, "boxes": boxes, "channels": channels, "centrals": centrals, "mouths": mouths,
            "hottest": hottest, "hottest_usage": hottest_usage, "overflow": overflow, "worst": worst,
            "routed_nets": routed_nets, "database": database}


def read_paths(path, mode, corner, check):
    session, values, paths = None, {}, []
    for fields in read_tsv(path):
        if fields[0] == "session":
            session = fields[1:]
        elif fields[0] in ("wns", "tns") and len(fields) == 2:
            values[fields[0]] = number(fields[1], path, fields[0])
        elif fields[0] in ("database", "parasitics") and len(fields) == 2:
            values[fields[0]] = fields[1]
        elif fields[0] == "path" and len(fields) == len(PATH_FIELDS) + 1:
            entry = dict(zip(PATH_FIELDS, fields[1:]))
            for key in ("slack", "start_x", "start_y", "end_x", "end_y", "data", "distance", "west", "east"):
                entry[key] = number(entry[key], path, key)
            for key in ("launch", "capture"):
                entry[key] = None if entry[key] == "port" else number(entry[key], path, key)
            paths.append(entry)
        else:
            raise Missing(f"{path}: unread line {chr(9).join(fields)!r}")
    if session != [mode, corner, check]:
        raise Missing(f"{path}: session {session}, not {mode} {corner} {check}")
    for key in ("wns", "tns", "parasitics"):
        if key not in values:
            raise Missing(f"{path}: no {key}")
    if len(paths) != 3:
        raise Missing(f"{path}: {len(paths)} paths, not 3")
    return {**values, "paths": paths}


def read_layout_sum(path):
    sums = {}
    for line in read_text(path).splitlines():
        parts = line.split()
        if len(parts) == 2:
            sums[parts[1]] = parts[0]
    if "final.def" not in sums:
        raise Missing(f"{path}: no sum of final.def")
    return sums


def read_clock_tree(figures_dir):
    """Flop skew and mean insertion at each corner, from the clock tree check's tables."""
    tree = {}
    for index, corner in enumerate(CORNERS, 1):
        path = os.path.join(figures_dir, f"clock_tree_{index}.tsv")
        fields = read_text(path).strip().split("\t")
        if len(fields) != 11 or fields[0] != corner:
            raise Missing(f"{path}: not the clock tree row of {corner}")
        try:
            tree[corner] = {"mean": float(fields[3]), "skew": float(fields[5])}
        except ValueError:
            raise Missing(f"{path}: does not parse")
    return tree


POWER_UNITS = ("Lanes", "Adder tree", "Bank pin registers", "Read capture", "Slope broadcast", "SRAM pin buffers",
               "Ingress", "Running maximum", "Peak search")
POWER_UNIT_KEYS = {"Lanes": "lanes", "Adder tree": "adder tree", "Bank pin registers": "bank pins",
                   "Read capture": "read capture", "Slope broadcast": "slope broadcast",
                   "SRAM pin buffers": "SRAM pin drive", "Ingress": "ingress", "Running maximum": "running maximum",
                   "Peak search": "peak search"}


def read_power(path, report):
    """The power breakdown of the revision's sign-off run (scripts/power_breakdown.py)."""
    try:
        breakdown = json.loads(read_text(path))
    except json.JSONDecodeError:
        raise Missing(f"{path}: does not parse")
    for key in ("power_mw", "groups", "units", "gates", "registers", "macro_estimate_mw"):
        if key not in breakdown:
            raise Missing(f"{path}: no {key}")
    if breakdown["power_mw"] is None or abs(breakdown["power_mw"] - report.figure("power_mw")) > 1e-6:
        raise Missing(f"{path}: not the breakdown of the sign-off report's power")
    for unit in POWER_UNIT_KEYS.values():
        if unit not in breakdown["units"]:
            raise Missing(f"{path}: no unit {unit}")
    return breakdown


def power_text(revision, *groups):
    return f"{sum(revision['power']['groups'][group]['total_mw'] for group in groups):.2f}"


def read_utilization(path):
    """The placement's utilization in percent, from the one line that the flow's reports write."""
    matches = UTILIZATION_LINE.findall(read_text(path))
    if len(matches) != 1:
        raise Missing(f"{path}: {len(matches)} lines 'utilization: NN.NN % (cells ..., taps ..., macros ..., core ...)', not one")
    return number(matches[0], path, "utilization")


def read_eco_log(path):
    matches = ECO_LINE.findall(read_text(path))
    if not matches:
        raise Missing(f"{path}: no line 'eco: N cells added, N resized, N moved, N removed'")
    return dict(zip(("added", "resized", "moved", "removed"), (int(value) for value in matches[-1])))


def read_metal_log(path):
    matches = METAL_LINE.findall(read_text(path))
    if len(matches) != 1:
        raise Missing(f"{path}: {len(matches)} lines 'eco: N spares taken, N cells cut, N nets to route', not one")
    return dict(zip(("spares", "cut", "nets"), (int(value) for value in matches[0])))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_changes(path):
    """The layout step's comparison of a metal-only revision's DEF with its start (eco/def_diff.py)."""
    patterns = {
        "cells": r"cells: (\d+) before, (\d+) after, (\d+) added, (\d+) removed, (\d+) resized, (\d+) moved",
        "nets": r"nets: (\d+) with changed connections, (\d+) with changed wiring",
        "rerouted": r"  rerouted (\S+)",
        "layers_head": r"layers changed \(shapes removed, added\):",
        "layer": r"  (\w+) (\d+) (\d+)",
        "layers": r"layers: (.+)",
        "pass": r"PASS wiring changed only on the (\d+) nets that the change touched",
        "spares": r"spares taken: (\d+)((?:, \d+ \S+ \(\w+\))*)",
        "others": r"other cells with changed connections: (\d+)",
    }
    found = {"rerouted": [], "layer": []}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        for kind, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match and (kind != "layer" or "layers_head" in found):
                break
        else:
            raise Missing(f"{path}:{number}: unread line {line!r}")
        if kind in ("rerouted", "layer"):
            found[kind].append(match.groups())
        elif kind in found:
            raise Missing(f"{path}:{number}: a second line of its kind {line!r}")
        else:
            found[kind] = match.groups()
    for kind in patterns:
        if kind not in found:
            raise Missing(f"{path}: no line of the form {patterns[kind]!r}")
    before, after, added, removed, resized, moved = (int(value) for value in found["cells"])
    connections, rerouted = (int(value) for value in found["nets"])
    names = [unescape(name) for (name,) in found["rerouted"]]
    if len(names) != rerouted or int(found["pass"][0]) != rerouted:
        raise Missing(f"{path}: {len(names)} rerouted nets listed against {rerouted} with changed wiring")
    layers = {name: (int(removed_shapes), int(added_shapes)) for name, removed_shapes, added_shapes in found["layer"]}
    if sorted(layers) != sorted(found["layers"][0].split()):
        raise Missing(f"{path}: the layers line does not name the layers of the table")
    taken = [(int(count), kind, region) for count, kind, region in re.findall(r", (\d+) (\S+) \((\w+)\)", found["spares"][1])]
    if sum(count for count, _, _ in taken) != int(found["spares"][0]):
        raise Missing(f"{path}: the spares taken by kind do not add up")
    order = sorted(layers, key=lambda name: (STACK.index(name) if name in STACK else len(STACK), name))
    return {"before": before, "after": after, "added": added, "removed": removed, "resized": resized, "moved": moved,
            "connections": connections, "rerouted": names, "layers": [(name, *layers[name]) for name in order],
            "taken": taken, "others": int(found["others"][0])}


def read_spares(path):
    """The flow's listing of spare cells: cluster, region, instance and role on each line."""
    clusters = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or fields[3] not in SPARE_ROLES \
                or not fields[2].startswith(f"spare_{fields[0]}_"):
            raise Missing(f"{path}:{number}: unread line {line!r}")
        cluster, region, name, role = fields
        entry = clusters.setdefault(int(cluster), {"region": region, "cells": []})
        if entry["region"] != region:
            raise Missing(f"{path}:{number}: cluster {cluster} lies in both {entry['region']} and {region}")
        entry["cells"].append((name.split("_", 2)[2], role))
    if not clusters:
        raise Missing(f"{path}: no spare cells")
    for cluster, entry in clusters.items():
        if [role for _, role in entry["cells"]].count("tie") != 1:
            raise Missing(f"{path}: cluster {cluster} has no single tie cell")
    return clusters


def run_commit(runs, name, path, report):
    """The commit of a sign-off run's row, whose figures must be the report's own."""
    for row in runs:
        if row.get("run") != name:
            continue
        if not row.get("commit"):
            raise Missing(f"{path}: run {name} has no commit")
        checks = (("WNS ns", "setup_slack_ns", 3), ("hold WNS ns", "hold_slack_ns", 3), ("cell area um2", "cell_area_um2", 0))
        for column, key, digits in checks:
            if row.get(column) and round(report.figure(key), digits) != round(float(row[column]), digits):
                raise Missing(f"{report.path}: {key} {report.figure(key)} is not the {row[column]} of run {name} in {path}, "
                              "so the report is of another run")
        return row["commit"]
    raise Missing(f"{path}: no run {name}")


# REVISION
def read_revision(name, figures_dir, report_path, eco_log, notes, runs, runs_path, spares, changes):
    if name not in notes:
        raise Missing(f"notes: no section [{name}]")
    note = notes[name]
    for key in ("description", "worst_path"):
        if not str(note.get(key, "")).strip():
            raise Missing(f"notes: [{name}] has no {key}")
    if bool(note.get("release")) != bool(note.get("release_def")):
        raise Missing(f"notes: [{name}] needs both release and release_def, or neither")
    if bool(note.get("signoff_run")) == bool(note.get("signoff_commit")):
        raise Missing(f"notes: [{name}] needs either signoff_run, a row of the run table, or signoff_commit")

    report = Report(report_path)
    revision = {"name": name, "note": note, "report": report, "figures_dir": figures_dir}
    if note.get("signoff_run"):
        revision["signoff_commit"] = run_commit(runs, note["signoff_run"], runs_path, report)
    else:
        revision["signoff_commit"] = note["signoff_commit"]
    revision["commit"] = read_text(os.path.join(figures_dir, "commit")).strip()
    if not revision["commit"]:
        raise Missing(f"{figures_dir}/commit: empty")
    revision["layout"] = read_layout_sum(os.path.join(figures_dir, "layout.sum"))
    revision["signed_layout"] = report.layout_sum()
    revision["congestion"] = read_congestion(os.path.join(figures_dir, "congestion.tsv"))
    if not note.get("placement"):
        place_log = os.path.join(os.path.dirname(revision["congestion"]["database"]), "place.log")
        revision["utilization"] = read_utilization(place_log)
    revision["clock_tree"] = read_clock_tree(figures_dir)
    # A sign-off run whose power or IR check gave no figures leaves those rows missing, with
    # the check's status and reason; make figures writes power.missing in place of the breakdown.
    revision["missing"] = {}
    for check, key in (("power", "power_mw"), ("ir", "ir_drop_pct")):
        if key not in report.data["figures"]:
            status, reason = report.failure(check)
            revision["missing"][check] = (status, reason)
    power_path = os.path.join(figures_dir, "power.json")
    if "power" in revision["missing"]:
        if os.path.exists(power_path) or not os.path.exists(os.path.join(figures_dir, "power.missing")):
            raise Missing(f"{figures_dir}: the sign-off run has no power, so power.missing must stand in for power.json")
        revision["power"] = None
    else:
        revision["power"] = read_power(power_path, report)
    revision["sessions"] = {(mode, corner): read_paths(os.path.join(figures_dir, f"paths-{mode}-{corner}.tsv"), mode, corner, check)
                            for mode, corner, check in SESSIONS}

    failed = [check for check, entry in report.data["checks"].items() if entry.get("status") not in ("pass", "n/a")]
    verdict = report.data["verdict"] + (f" ({', '.join(failed)})" if failed else "")
    signoff = {"verdict": verdict, "placed_cells": report.figure("placed_cells"), "die_area": report.figure("die_area_um2"),
               "clock_skew": report.figure("clock_skew_ns"), "clock_slew": report.figure("clock_slew_ps"),
               "power": None if "power" in revision["missing"] else report.figure("power_mw")}
    for mode in MODES:
        for corner in CORNERS:
            signoff[("setup", mode, corner)] = report.figure(f"setup_slack_{mode}_{corner}_ns")
            signoff[("hold", mode, corner)] = report.figure(f"hold_slack_{mode}_{corner}_ns")
    for corner in CORNERS:
        signoff[("insertion", corner)] = report.figure(f"clock_arrival_clk_func_{corner}_ns")
        signoff[("port_skew", corner)] = number(report.item("clocks", f"port_skew/func/{corner}/clk", r"([-0-9.eE+]+) ns")[0],
                                                report_path, "port skew")
    signoff["slew_pin"] = report.item("clocks", f"slew/func/{TYPICAL}", r"[0-9.]+ ps \(at most [0-9.]+\), (\S+?);")[0]
    if "ir" not in revision["missing"]:
        for net in ("VPWR", "VGND"):
            percent, millivolts = report.item("ir", f"drop/{net}", r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV")
            signoff[("ir", net)] = (number(percent, report_path, "IR drop"), number(millivolts, report_path, "IR drop"))
    if "power" not in revision["missing"]:
        signoff["power_run"] = report.item("power", "total", r"[0-9.]+ mW on the run (\S+), mode (\S+), corner (\S+)$")
    if spares:
        revision["spares"] = read_spares(spares)
        revision["spares_path"] = spares
    if changes and eco_log == "none":
        raise Missing(f"{changes}: a metal-only change needs its layout log")
    if eco_log != "none":
        signoff["nets_rerouted"] = report.figure("nets_rerouted")
        revision["eco_log"] = eco_log
        if changes:
            signoff["changed_cells"] = ("eco_cells_changed", f"{report.figure('eco_cells_changed'):.0f}")
            revision["metal"] = read_metal_log(eco_log)
            revision["changes"] = read_changes(changes)
            revision["changes_path"] = changes
            revision["eco"] = {key: revision["changes"][key] for key in ("added", "resized", "moved", "removed")}
        else:
            signoff["changed_cells"] = ("eco_changed_pct", f"{report.figure('eco_changed_pct'):.2f}%")
            revision["eco"] = read_eco_log(eco_log)
    revision["signoff"] = signoff
    return revision


# FORMATS
def ns(value):
    return f"{value:.3f}"


def triple(values):
    return " / ".join(ns(value) for value in values)


def usage_of(pair):
    routed, free = pair
    return 100.0 * routed / free


def short_sum(value):
    return value[:8]


def worst_region(congestion, names, layer):
    return max(names, key=lambda name: usage_of(congestion["usage"][(name, layer)]))


def channel_usage(congestion, layer):
    usage = congestion["usage"]
    worst = worst_region(congestion, congestion["channels"], layer)
    central = worst_region(congestion, congestion["centrals"], layer)
    central_text = f"{usage_of(usage[(central, layer)]):.1f}"
    if len(congestion["centrals"]) > 1:
        central_text += f" ({central})"
    return f"{usage_of(usage[('block', layer)]):.1f} / {central_text} / {usage_of(usage[(worst, layer)]):.1f} ({worst})"


def central_strip_usage(congestion, layer):
    if CENTRAL_STRIP not in congestion["boxes"]:
        return "none (one macro row)"
    return f"{usage_of(congestion['usage'][(CENTRAL_STRIP, layer)]):.1f}"


def mouth_usage(congestion, layer):
    if not congestion["mouths"]:
        return "not measured"
    worst = worst_region(congestion, congestion["mouths"], layer)
    return f"{usage_of(congestion['usage'][(worst, layer)]):.1f} ({worst})"


def hottest_text(congestion):
    (x0, y0, x1, y1), region = congestion["hottest"]
    tile = congestion["hottest_usage"]
    total = 100.0 * sum(tile[layer][0] for layer in LAYERS) / sum(tile[layer][1] for layer in LAYERS)
    layer = max(LAYERS, key=lambda name: usage_of(tile[name]))
    return f"{total:.0f}% ({layer} {usage_of(tile[layer]):.0f}%) at ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}), {region}"


def utilization_text(revision):
    text = f"{revision['utilization']:.2f}"
    placement = revision["note"].get("placement")
    return f"{text} ({placement}'s placement)" if placement else text


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def overflow_text(congestion):
    gcells, tracks = congestion["overflow"]
    if gcells == 0:
        return "0"
    corners, excess, region = congestion["worst"]
    x0, y0 = (float(value) for value in corners[:2])
    return f"{plural(tracks, 'track')} on {plural(gcells, 'gcell')}, worst at ({x0:.1f}, {y0:.1f}) in the {region}"


def figure_rows(revisions):
    """(figure, source, one value for each revision)."""
    rows = []

    def add(figure, source, value, needs=None):
        def cell(revision):
            if needs in revision["missing"]:
                return f"missing (sign-off {needs} check: {revision['missing'][needs][0]})"
            return value(revision)
        rows.append((figure, source, [cell(revision) for revision in revisions]))

    add("Sign-off verdict", "sign-off", lambda r: r["report"].data["verdict"])
    add("Die area (um2)", "sign-off", lambda r: f"{r['signoff']['die_area']:,.0f}")
    add("Starting utilization (%)", "placement log", utilization_text)
    add("Placed cells", "sign-off", lambda r: f"{r['signoff']['placed_cells']:,.0f}")
    add("Spare cells / clusters", "spare listing",
        lambda r: f"{spare_count(r['spares'])} / {len(r['spares'])}" if "spares" in r else "none")
    add("Cells added / resized / moved / removed", "layout log",
        lambda r: eco_cells_text(r) if "eco" in r else "none (own layout)")
    add("Changed cells, sign-off goal", "sign-off",
        lambda r: " ".join(r["signoff"]["changed_cells"]) if "changed_cells" in r["signoff"] else "none (own layout)")
    add("Nets rerouted", "sign-off",
        lambda r: f"{r['signoff']['nets_rerouted']:,.0f}" if "nets_rerouted" in r["signoff"] else "none (own layout)")
    for mode in MODES:
        for check in ("setup", "hold"):
            add(f"{check.capitalize()} slack, {mode}, ss / tt / ff (ns)", "sign-off",
                lambda r, mode=mode, check=check: triple(r["signoff"][(check, mode, corner)] for corner in CORNERS))
    add("Clock insertion, ss / tt / ff (ns)", "sign-off",
        lambda r: triple(r["signoff"][("insertion", corner)] for corner in CORNERS))
    add("Clock skew (ns)", "sign-off", lambda r: ns(r["signoff"]["clock_skew"]))
    add("Flop clock skew, ss / tt / ff (ns)", "clock tree check",
        lambda r: triple(r["clock_tree"][corner]["skew"] for corner in CORNERS))
    add("Flop insertion, mean, ss / tt / ff (ns)", "clock tree check",
        lambda r: triple(r["clock_tree"][corner]["mean"] for corner in CORNERS))
    add("Port register skew, ss / tt / ff (ns)", "sign-off",
        lambda r: triple(r["signoff"][("port_skew", corner)] for corner in CORNERS))
    add("Worst clock leaf slew at tt (ps)", "sign-off", lambda r: f"{r['signoff']['clock_slew']:.1f}")
    for net in ("VPWR", "VGND"):
        add(f"IR drop on {net}, % / mV", "sign-off",
            lambda r, net=net: f"{r['signoff'][('ir', net)][0]:.3f} / {r['signoff'][('ir', net)][1]:.1f}", "ir")
    add("Power behind the IR drop (mW)", "sign-off", lambda r: f"{r['signoff']['power']:.1f}", "power")
    add("Power: SRAM Liberty + estimates (mW)", "power breakdown",
        lambda r: f"{r['power']['groups']['SRAM Liberty']['total_mw']:.2f} + {r['power']['macro_estimate_mw']:.1f}", "power")
    add("Power: clock buffers / gates (mW)", "power breakdown",
        lambda r: f"{power_text(r, 'clock buffers')} / {power_text(r, 'clock gates')}", "power")
    add("Power: registers / logic (mW)", "power breakdown",
        lambda r: f"{power_text(r, 'registers')} / {power_text(r, 'logic')}", "power")
    for unit in POWER_UNITS:
        add(f"Power: {unit.lower()}, registers and logic (mW)", "power breakdown",
            lambda r, unit=unit: f"{r['power']['units'][POWER_UNIT_KEYS[unit]]['total_mw']:.2f}", "power")
    add("Registers behind clock gates / all", "power breakdown",
        lambda r: f"{sum(gate['registers'] for gate in r['power']['gates']):,} / "
                  f"{sum(entry['registers'] for entry in r['power']['registers'].values()):,}", "power")
    add("Free-running registers that reload their value", "power breakdown",
        lambda r: f"{sum(entry['reloading'] for entry in r['power']['registers'].values()):,.0f}", "power")
    add("Global route overflow", "figures", lambda r: overflow_text(r["congestion"]))
    for layer in LAYERS:
        add(f"{layer} usage, block / central / worst bank channel (%)", "figures",
            lambda r, layer=layer: channel_usage(r["congestion"], layer))
    for layer in LAYERS:
        add(f"{layer} usage, south / north strip (%)", "figures",
            lambda r, layer=layer: " / ".join(f"{usage_of(r['congestion']['usage'][(strip, layer)]):.1f}" for strip in STRIPS))
    if any(CENTRAL_STRIP in r["congestion"]["boxes"] for r in revisions):
        for layer in LAYERS:
            add(f"{layer} usage, central strip (%)", "figures",
                lambda r, layer=layer: central_strip_usage(r["congestion"], layer))
    if any(r["congestion"]["mouths"] for r in revisions):
        for layer in LAYERS:
            add(f"{layer} usage, worst channel mouth (%)", "figures",
                lambda r, layer=layer: mouth_usage(r["congestion"], layer))
    add("Hottest tile", "figures", lambda r: hottest_text(r["congestion"]))
    for mode in MODES:
        add(f"Setup WNS / TNS at ss, {mode} (ns)", "figures",
            lambda r, mode=mode: f"{ns(r['sessions'][(mode, SLOW)]['wns'])} / {ns(r['sessions'][(mode, SLOW)]['tns'])}")
    for mode in MODES:
        add(f"Hold WNS at ff, {mode} (ns)", "figures", lambda r, mode=mode: ns(r["sessions"][(mode, FAST)]["wns"]))
    return rows


def eco_cells_text(revision):
    text = " / ".join(str(revision["eco"][key]) for key in ("added", "resized", "moved", "removed"))
    return text + " (DEF comparison)" if "changes" in revision else text


def spare_count(clusters):
    return sum(role != "tie" for entry in clusters.values() for _, role in entry["cells"])


def spare_rows(clusters):
    """(region, clusters, gates, flops, ties) in the order of the listing, and the total."""
    counts = {}
    for entry in clusters.values():
        row = counts.setdefault(entry["region"], [0, 0, 0, 0])
        row[0] += 1
        for _, role in entry["cells"]:
            row[1 + SPARE_ROLES.index(role)] += 1
    rows = [[SPARE_REGIONS.get(region, region)] + [f"{value:,}" for value in row] for region, row in counts.items()]
    totals = [sum(row[index] for row in counts.values()) for index in range(4)]
    return rows + [["all"] + [f"{value:,}" for value in totals]]


def spare_kinds_text(clusters):
    kinds = {}
    for entry in clusters.values():
        for kind, role in entry["cells"]:
            if role != "tie":
                kinds[kind] = kinds.get(kind, 0) + 1
    if all(count == len(clusters) for count in kinds.values()):
        return (f"Every cluster holds one spare of each of these {len(kinds)} kinds and one tie cell: "
                + ", ".join(literal(kind) for kind in kinds) + ".")
    return "The spares by kind: " + ", ".join(f"{count} {literal(kind)}" for kind, count in kinds.items()) + "."


def spare_section(revisions):
    """One table for each distinct spare listing, with the revisions that share it."""
    listings = []
    for revision in revisions:
        if "spares" not in revision:
            continue
        for listing in listings:
            if listing[0] == revision["spares"]:
                listing[1].append(revision)
                break
        else:
            listings.append((revision["spares"], [revision]))
    parts = []
    for clusters, owners in listings:
        names = " and ".join(owner["name"] for owner in owners)
        sources = ", ".join(owner["spares_path"] for owner in owners)
        text = (f"The spare cells of {names} come from the flow's listing, which make figures copies from beside "
                f"each routed layout ({sources}). There are {len(clusters)} clusters with "
                f"{spare_count(clusters):,} spares and {len(clusters)} tie cells. " + spare_kinds_text(clusters))
        header = ["Region", "Clusters", "Spare gates", "Spare flops", "Tie cells"]
        parts.append((f"Spare cells of {names}", paragraph(text), header, spare_rows(clusters)))
    return parts


def metal_section(revision):
    changes, metal = revision["changes"], revision["metal"]
    taken = ", ".join(f"{count} {literal(kind)} in the {SPARE_REGIONS.get(region, region)}"
                      for count, kind, region in changes["taken"]) or "none"
    start = revision["note"].get("placement") or "its start"
    text = (f"{revision['name']} changes the routed layout of {start} in metal only. The layout step compares "
            f"its DEF with the snapshot's ({revision['changes_path']}, written by eco/def_diff.py): "
            f"{changes['before']:,} cells before and {changes['after']:,} after, with {changes['added']} added, "
            f"{changes['removed']} removed, {changes['resized']} resized and {changes['moved']} moved. "
            f"Connections changed on {changes['connections']} nets and wiring on {len(changes['rerouted'])}, "
            f"and sign-off counts {revision['signoff']['nets_rerouted']:.0f} nets rerouted. "
            f"The layout log ({revision['eco_log']}) gives {plural(metal['spares'], 'spare')} taken into use "
            f"({taken}) and {plural(metal['cut'], 'cell')} cut out of use. "
            f"The wiring changed on these layers, each of which is a mask made again:")
    rows = [[literal(name), str(removed), str(added)] for name, removed, added in changes["layers"]]
    nets = [literal(name) for name in changes["rerouted"]]
    return paragraph(text), ["Layer", "Shapes removed", "Shapes added"], rows, nets


def change_rows(base, compact):
    """(figure, source, base, compact, change in percent of the base) of the derivative."""
    rows = [("Die area (um2)", "sign-off", lambda r: r["signoff"]["die_area"], "{:,.0f}"),
            ("Starting utilization (%)", "placement log", lambda r: r["utilization"], "{:.2f}")]
    for layer in LAYERS:
        rows.append((f"{layer} usage over the block (%)", "figures",
                     lambda r, layer=layer: usage_of(r["congestion"]["usage"][("block", layer)]), "{:.1f}"))
    for label, corner in zip(("ss", "tt", "ff"), CORNERS):
        rows.append((f"Flop insertion, mean at {label} (ns)", "clock tree check",
                     lambda r, corner=corner: r["clock_tree"][corner]["mean"], "{:.3f}"))
    rows += [("Power behind the IR drop (mW)", "sign-off", lambda r: r["signoff"]["power"], "{:.1f}"),
             ("Placed cells", "sign-off", lambda r: r["signoff"]["placed_cells"], "{:,.0f}")]
    table = []
    for figure, source, value, style in rows:
        before, after = value(base), value(compact)
        if before == 0:
            raise Missing(f"{base['name']}: {figure} is zero, so no change can be given")
        table.append([figure, source, style.format(before), style.format(after), f"{100.0 * (after - before) / before:+.1f}"])
    return table


# COST AGAINST THE BASE
def table_numbers(text, what):
    values = re.findall(r"-?[0-9][0-9,]*(?:\.[0-9]+)?", text)
    if not values:
        raise Missing(f"figure table: {what} reads {text!r}, no number")
    return [float(value.replace(",", "")) for value in values]


def cost_section(header, rows, notes, name):
    """(title, text, header, rows) of a revision's area, cells, processing cycles, power and energy over the
    processing time against the base, read from the figure table so that a merged column is compared with the
    base's column as it stands."""
    note = notes[name]
    base_note = notes.get(BASE, {})
    for owner, entry in ((name, note), (BASE, base_note)):
        if not isinstance(entry.get("process_cycles"), int) or not str(entry.get("process_cycles_run", "")).strip():
            raise Missing(f"notes: [{owner}] needs process_cycles and process_cycles_run")
    columns = {column: index for index, column in enumerate(header)}
    base_column = columns.get(BASE)
    own_column = columns.get(name) or columns.get(f"{name} (provisional)")
    if base_column is None or own_column is None:
        raise Missing(f"figure table: no column of {BASE} and of {name}")
    by_figure = {row[0]: row for row in rows}

    def numbers(figure, column):
        if figure not in by_figure:
            raise Missing(f"figure table: no row {figure!r}")
        return table_numbers(by_figure[figure][column], f"{figure} of {header[column]}")

    def figures_of(column, cycles):
        area, cells_placed = numbers("Die area (um2)", column)[0], numbers("Placed cells", column)[0]
        if by_figure.get("Power behind the IR drop (mW)", [""] * len(header))[column].startswith("missing"):
            return [area, cells_placed, cycles] + [None] * 6
        power = numbers("Power behind the IR drop (mW)", column)[0]
        sram = sum(numbers("Power: SRAM Liberty + estimates (mW)", column))
        cells = sum(numbers("Power: clock buffers / gates (mW)", column)) + sum(numbers("Power: registers / logic (mW)", column))
        region_ns = cycles * CYCLE_NS
        return [area, cells_placed, cycles, power, sram, cells,
                power * region_ns * 1e-6, sram * region_ns * 1e-6, cells * region_ns * 1e-6]

    labels = [("Die area (um2)", "sign-off", "{:,.0f}"), ("Placed cells", "sign-off", "{:,.0f}"),
              ("Processing cycles, full region (``process_cycles``)", "workload run", "{:,.0f}"),
              ("Power at tt on the workload (mW)", "sign-off", "{:.1f}"),
              ("SRAMs, Liberty and estimate (mW)", "power breakdown", "{:.1f}"),
              ("Standard cells (mW)", "power breakdown", "{:.1f}"),
              ("Energy over processing time at tt (uJ)", "power x processing cycles", "{:.2f}"),
              ("SRAMs, energy over processing time (uJ)", "power x processing cycles", "{:.2f}"),
              ("Standard cells, energy over processing time (uJ)", "power x processing cycles", "{:.2f}")]
    before = figures_of(base_column, base_note["process_cycles"])
    after = figures_of(own_column, note["process_cycles"])
    table = []
    for (label, source, style), old, new in zip(labels, before, after):
        if old is None or new is None:
            table.append([label, source, "missing" if old is None else style.format(old),
                          "missing" if new is None else style.format(new), "none"])
        else:
            table.append([label, source, style.format(old), style.format(new), f"{100.0 * (new - old) / old:+.1f}"])
    text = (f"{name} against the base, from the columns of the table above. The power is sign-off's on the "
            "workload at tt, with each SRAM's estimate added, and the standard cells are the clock tree, "
            "registers and logic of the power breakdown. The power is the average of the workload run, "
            "loading included. The energy rows are that power over a full region's processing time, "
            f"``process_cycles`` of 64 speeds at {CYCLE_NS:.1f} ns a cycle, from the region's last beat to its "
            "result. They are not the energy of a region in sustained use, whose period is "
            "``2,048 + process_cycles`` cycles (interface specification, section Throughput). "
            "The cycles are those of "
            f"{base_note['process_cycles_run']} for the base and of {note['process_cycles_run']} for {name}. "
            "The change is the revision's figure less the base's, in percent of the base's figure. "
            "A power that sign-off did not give leaves the power and energy rows missing.")
    return (f"Cost of {name} against the base", paragraph(text), ["Figure", "Source", BASE, column_name_of(name, note),
                                                                 "Change (%)"], table)


def missing_text(revision):
    """Which sign-off checks of a revision gave no figures, and why."""
    causes = {}
    for check, cause in revision["missing"].items():
        causes.setdefault(cause, []).append(check)
    parts = [f"the {' and '.join(checks)} {'check' if len(checks) == 1 else 'checks'} ended with status {status} ({reason})"
             for (status, reason), checks in causes.items()]
    return (f"In the sign-off run of {revision['name']} " + " and ".join(parts) +
            ", so its rows that rest on those checks are missing, and so is its power breakdown." if parts else "")


def column_name_of(name, note):
    return name + (" (provisional)" if note.get("provisional") else "")


def usage_blocks(revisions):
    """The region boxes of each outline and the usage of each revision, as rst lines."""
    outlines = []
    for revision in revisions:
        boxes = revision["congestion"]["boxes"]
        for outline in outlines:
            if outline[0] == boxes:
                outline[1].append(revision["name"])
                break
        else:
            outlines.append((boxes, [revision["name"]]))
    lines = []
    for boxes, names in outlines:
        lines += [f"{', '.join(names)}:", "",
                  rst_table(["Region", "West (um)", "South (um)", "East (um)", "North (um)"],
                            [[name] + [f"{value:.2f}" for value in box] for name, box in boxes.items()]), ""]
    for revision in revisions:
        congestion = revision["congestion"]
        usage_rows = [[region] + [f"{usage_of(congestion['usage'][(region, layer)]):.1f}" for layer in LAYERS]
                      for region in congestion["boxes"]]
        usage_rows.append(["hottest tile"] + [f"{usage_of(congestion['hottest_usage'][layer]):.1f}" for layer in LAYERS])
        lines += [f"{column_name(revision)}, with {congestion['routed_nets']:,} nets in the fresh global route:", "",
                  rst_table(["Region"] + list(LAYERS), usage_rows), ""]
    return lines


def cost_sections(header, rows, notes, revisions):
    return [cost_section(header, rows, notes, revision["name"]) for revision in revisions
            if revision["note"].get("against") == BASE]


def run_rows(revisions):
    rows = []
    for revision in revisions:
        report = revision["report"]
        figures_def = revision["layout"]["final.def"]
        if figures_def == revision["signed_layout"]:
            layout = f"DEF {short_sum(figures_def)}, as signed off"
        else:
            layout = f"DEF {short_sum(figures_def)}, not the signed-off {short_sum(revision['signed_layout'])}"
        rows.append([revision["name"], os.path.dirname(report.path), revision["note"].get("signoff_run") or "none yet",
                     revision["signoff_commit"], revision["signoff"]["verdict"], revision["figures_dir"],
                     revision["commit"], layout])
    return rows


def column_name(revision):
    return column_name_of(revision["name"], revision["note"])


def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join(" --- " for _ in header) + "|"]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    return "\n".join(lines)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def title(text, mark):
    return f"{text}\n{mark * len(text)}"


def literal(text):
    return f"``{text}``"


# DOCUMENTS
def paragraph(text):
    return textwrap.fill(text, 90, break_on_hyphens=False, break_long_words=False)


def bullet(text):
    return textwrap.fill(text, 90, initial_indent="* ", subsequent_indent="  ", break_on_hyphens=False,
                         break_long_words=False)


def per_revision(revisions, value):
    """One value if every revision has it, else each with its revision's name."""
    values = [value(revision) for revision in revisions]
    if len(set(values)) == 1:
        return f"{values[0]} in every revision"
    return ", ".join(f"{text} ({revision['name']})" for text, revision in zip(values, revisions))


def figures_documents(revisions, command, notes):
    header = ["Figure", "Source"] + [column_name(revision) for revision in revisions]
    rows = [[figure, source] + values for figure, source, values in figure_rows(revisions)]
    run_header = ["Revision", "Sign-off run", "Run table row", "Commit", "Verdict", "Figures run", "Commit",
                  "Layout measured"]
    runs = run_rows(revisions)
    described = ", ".join(f"{revision['name']} ({revision['note']['description']})" for revision in revisions)
    provisional = [f"{revision['name']} {revision['note']['provisional']}" for revision in revisions
                   if revision["note"].get("provisional")]

    intro = (f"These are the figures of the revisions of ``swe_radon`` that chip integration needs: {described}. "
             "Each figure comes from one of two runs of its revision. Sign-off figures come from the revision's "
             "sign-off report, with the row of runs/runs.csv that records the run and the commit it ran at. "
             "Where the run table has no row yet, the commit is that of the scripts that made the run, as "
             "runs/figures-notes.toml gives it. "
             "Congestion and timing figures come from flow/congestion.tcl and flow/paths.tcl, run by make "
             "figures on the revision's routed database at the commit given. The flop skew and insertion at "
             "each corner come from the clock tree check (checks/clock_tree.tcl) of the same database, "
             "which make signoff runs.")
    if provisional:
        intro += " The figures of " + " and ".join(provisional) + "."

    rst = [title("Figures by revision", "="), "", f"Generated by ``{command}`` (scripts/figures.py).", "",
           paragraph(intro), "", title("Runs", "-"), "", rst_table(run_header, runs), "",
           paragraph("The verdict names the checks that did not pass. The layout measured is the routed DEF "
                     "beside the database that make figures read, compared with the one that the sign-off "
                     "report lists."), "",
           title("Figures", "-"), "", rst_table(header, rows), "",
           "Notes on the figures:", "",
           bullet("Sign-off extracts its own parasitics, while flow/paths.tcl reads the flow's SPEF of each "
                  "corner, so their slacks differ. The worst paths are listed in runs/paths.rst."),
           bullet("Overflow comes from a fresh global route of each revision's placement with the flow's layer "
                  "adjustments, because the late changes reroute only their touched nets and their logs hold "
                  "no figure for the whole block."),
           bullet("The starting utilization is the area of cells, taps and macros over the core area, as the "
                  "placement's log (place.log beside the routed database) gives it. A late change keeps the "
                  "placement of the revision it changes, so it shows that revision's figure."),
           bullet("Usage is routed wire length over free track length, because every revision is "
                  "detail-routed while the global router saw only part of the late changes, so the drawn wires "
                  "are the one measure they share. Free tracks are those of each layer's preferred direction, "
                  "less those that a supply wire, a supply via or a macro takes. The south and north strips "
                  "span the core's width below and above the macro row."),
           bullet("The hottest tile is the 27.6 um square with the highest usage over met1 to met4, among tiles "
                  "that keep at least a quarter of their tracks."),
           bullet("The worst clock leaf slew at tt is at " +
                  per_revision(revisions, lambda revision: literal(revision["signoff"]["slew_pin"])) + "."),
           bullet("The IR drop rests on the power of the run " +
                  per_revision(revisions, lambda revision: "/".join(revision["signoff"]["power_run"])
                               if "power_run" in revision["signoff"] else "none") +
                  ", with each SRAM's estimate added, so it is an upper estimate.")]
    rst += [bullet(missing_text(revision)) for revision in revisions if revision["missing"]] + [""]

    comparison = None
    by_name = {revision["name"]: revision for revision in revisions}
    if BASE in by_name and COMPACT in by_name:
        base = by_name[BASE]
        compact_header = ["Figure", "Source", column_name(base), column_name(by_name[COMPACT]), "Change (%)"]
        compact_rows = change_rows(base, by_name[COMPACT])
        layout = f"DEF {short_sum(base['layout']['final.def'])}"
        if base["note"].get("release"):
            if not base["layout"]["final.def"].startswith(base["note"]["release_def"]):
                raise Missing(f"{BASE}: measured {layout}, not release {base['note']['release']}'s "
                              f"DEF {base['note']['release_def']}")
            layout = f"release {base['note']['release']}'s layout, {layout}"
        comparison = (paragraph(f"The compact derivative against the base ({layout}), with the sources of the table "
                                "above. The change is the derivative's figure less the base's, in percent of "
                                "the base's figure."), compact_header, compact_rows)
        rst += [title("Compact derivative against the base", "-"), "", comparison[0], "",
                rst_table(compact_header, compact_rows), ""]

    costs = cost_sections(header, rows, notes, revisions)
    for heading, cost_text, cost_header, cost_table in costs:
        rst += [title(heading, "-"), "", cost_text, "", rst_table(cost_header, cost_table), ""]

    spares = spare_section(revisions)
    for heading, spare_text, spare_header, spare_table in spares:
        rst += [title(heading, "-"), "", spare_text, "", rst_table(spare_header, spare_table), ""]
    metal = [(revision, metal_section(revision)) for revision in revisions if "changes" in revision]
    for revision, (metal_text, layer_header, layer_rows, nets) in metal:
        rst += [title(f"Metal-only change of {revision['name']}", "-"), "", metal_text, "",
                rst_table(layer_header, layer_rows), "", "Nets whose wiring changed:", ""] + [f"* {net}" for net in nets] + [""]

    rst += [title("Usage by region", "-"), "",
            paragraph("Routed wire length over free track length in percent, for each channel of the macro row, "
                      "the strips below and above it, and the hottest tile. The regions are found from the "
                      "placed banks in each outline:"), ""]
    rst += usage_blocks(revisions)

    markdown = [f"Generated by `{command}` (scripts/figures.py).", "",
                markdown_table(run_header, runs), "", markdown_table(header, rows), ""]
    if comparison:
        markdown += ["## Compact derivative against the base", "", comparison[0], "",
                     markdown_table(comparison[1], comparison[2]), ""]
    for heading, cost_text, cost_header, cost_table in costs:
        markdown += [f"## {heading}", "", cost_text.replace("``", "`"), "",
                     markdown_table(cost_header, [[cell.replace("``", "`") for cell in row] for row in cost_table]), ""]
    for heading, spare_text, spare_header, spare_table in spares:
        markdown += [f"## {heading}", "", spare_text.replace("``", "`"), "", markdown_table(spare_header, spare_table), ""]
    for revision, (metal_text, layer_header, layer_rows, nets) in metal:
        markdown += [f"## Metal-only change of {revision['name']}", "", metal_text.replace("``", "`"), "",
                     markdown_table(layer_header, [[cell.replace("``", "`") for cell in row] for row in layer_rows]), "",
                     "Nets whose wiring changed:", ""] + [f"- {net.replace('``', '`')}" for net in nets] + [""]
    return "\n".join(rst), "\n".join(markdown)

# MERGE
# A revision measured alone joins the tables as they stand: its column is added, or replaces
# its earlier one, and its own sections are added or replaced, while every other column and
# section keeps the text of the run that made it.
RST_RULE = re.compile(r"=+( +=+)+")


def rst_table_at(lines, start):
    """(end, header, rows) of the simple table whose first rule is lines[start]."""
    spans = [match.span() for match in re.finditer(r"=+", lines[start])]
    starts = [first for first, _ in spans] + [None]

    def cells(line):
        return [line[starts[index]:starts[index + 1]].strip() for index in range(len(spans))]

    if start + 2 >= len(lines) or lines[start + 2] != lines[start]:
        raise Missing(f"rst table at line {start + 1}: no rule under its header")
    for end in range(start + 3, len(lines)):
        if lines[end] == lines[start]:
            return end, cells(lines[start + 1]), [cells(line) for line in lines[start + 3:end]]
    raise Missing(f"rst table at line {start + 1}: no closing rule")


def markdown_table_at(lines, start):
    """(end, header, rows) of the markdown table that starts at lines[start]."""
    def cells(line):
        return [cell.strip() for cell in line.strip()[1:-1].split(" | ")]

    end = start
    while end + 1 < len(lines) and lines[end + 1].startswith("|"):
        end += 1
    header, rows = cells(lines[start]), [cells(line) for line in lines[start + 2:end + 1]]
    if any(len(row) != len(header) for row in rows):
        raise Missing(f"markdown table at line {start + 1}: rows of another width than the header")
    return end, header, rows


def absent_figure(figure):
    """What an older column shows in a row that its run did not have."""
    return "none (one macro row)" if CENTRAL_STRIP in figure else "not measured"


def merge_rows(header, rows, new_header, new_rows):
    """Joins the new columns (after the first two, Figure and Source) into the table by the first cell."""
    columns = new_header[2:]
    merged_header = list(header) + [column for column in columns if column not in header]
    index = {column: position for position, column in enumerate(merged_header)}
    merged = []
    for row in rows:
        merged.append(row + ["not measured"] * (len(merged_header) - len(row)))
    by_figure = {row[0]: row for row in merged}
    previous = None
    for new_row in new_rows:
        row = by_figure.get(new_row[0])
        if row is None:
            row = [new_row[0], new_row[1]] + [absent_figure(new_row[0])] * (len(merged_header) - 2)
            position = merged.index(by_figure[previous]) + 1 if previous in by_figure else len(merged)
            merged.insert(position, row)
            by_figure[row[0]] = row
        for offset, column in enumerate(columns):
            row[index[column]] = new_row[2 + offset]
        previous = new_row[0]
    return merged_header, merged


def replace_rows(header, rows, new_rows):
    """Replaces the rows whose first cell a new row has, and adds the others at the end."""
    by_key = {row[0]: position for position, row in enumerate(rows)}
    merged = [list(row) for row in rows]
    for row in new_rows:
        if row[0] in by_key:
            merged[by_key[row[0]]] = row
        else:
            merged.append(row)
    return header, merged


def merge_note(lines, names, command, code="``"):
    """The line after 'Generated by' that names the revisions merged in, one line for each merge."""
    text = f"The {'column' if len(names) == 1 else 'columns'} of {', '.join(names)} joined these tables by {code}{command}{code}."
    marker = "joined these tables by"
    generated = next((position for position, line in enumerate(lines) if line.startswith("Generated by ")), None)
    if generated is None:
        raise Missing("no line 'Generated by'")
    kept = [line for line in lines if not (marker in line and any(f" {name}" in line.split(marker)[0] for name in names))]
    generated = next(position for position, line in enumerate(kept) if line.startswith("Generated by "))
    position = generated + 1
    while position < len(kept) and marker in kept[position]:
        position += 1
    kept.insert(position, text)
    return kept


def rst_sections(lines):
    """Positions of the section titles underlined with '-'."""
    return [position for position in range(len(lines) - 1)
            if lines[position] and re.fullmatch(r"-+", lines[position + 1]) and len(lines[position + 1]) == len(lines[position])]


def replace_rst_section(lines, heading, body, before=None):
    """Puts the section in place of one of the same title, else ahead of the section 'before' or at the end."""
    block = [heading, "-" * len(heading), ""] + body
    titles = rst_sections(lines)
    for number, position in enumerate(titles):
        if lines[position] == heading:
            end = titles[number + 1] if number + 1 < len(titles) else len(lines)
            return lines[:position] + block + lines[end:]
    for position in titles:
        if lines[position] == before:
            return lines[:position] + block + lines[position:]
    return lines + block


def merge_rst(text, revisions, command, notes, new_header, new_rows, new_runs, sections, usage):
    names = [revision["name"] for revision in revisions]
    lines = merge_note(text.split("\n"), names, command)

    # Runs and figures tables
    tables = [position for position, line in enumerate(lines) if RST_RULE.fullmatch(line)]
    starts, position = [], 0
    for start in tables:
        if start >= position:
            end, _, _ = rst_table_at(lines, start)
            starts.append(start)
            position = end + 1
    if len(starts) < 2:
        raise Missing("rst: no runs and figures tables")
    figures_start = starts[1]
    figures_end, header, rows = rst_table_at(lines, figures_start)
    merged_header, merged = merge_rows(header, rows, new_header, new_rows)
    lines[figures_start:figures_end + 1] = rst_table(merged_header, merged).split("\n")
    runs_end, runs_header, runs = rst_table_at(lines, starts[0])
    lines[starts[0]:runs_end + 1] = rst_table(*replace_rows(runs_header, runs, new_runs)).split("\n")

    # Revisions named in the opening paragraph
    opening = next(position for position, line in enumerate(lines) if line.startswith("These are the figures"))
    closing = lines.index("", opening)
    paragraph_text = " ".join(lines[opening:closing])
    for revision in revisions:
        described = f"{revision['name']} ({revision['note']['description']})"
        earlier = re.compile(rf" {re.escape(revision['name'])} \([^)]*\)")
        if earlier.search(paragraph_text):
            paragraph_text = earlier.sub(lambda match: " " + described, paragraph_text, count=1)
        else:
            paragraph_text = re.sub(r"\)\. Each figure comes", lambda match: f"), {described}. Each figure comes",
                                    paragraph_text, count=1)
    lines[opening:closing] = paragraph(paragraph_text).split("\n")

    # One note for each merged revision after the notes on the figures
    notes_head = lines.index("Notes on the figures:")
    end = notes_head + 2
    while end < len(lines) and lines[end].strip():
        end += 1
    bullets = []
    for revision in revisions:
        note_text = f"In {revision['name']} the worst clock leaf slew at tt is at {literal(revision['signoff']['slew_pin'])}"
        if "power_run" in revision["signoff"]:
            note_text += (f", and the IR drop rests on the power of the run {'/'.join(revision['signoff']['power_run'])}, "
                          "with each SRAM's estimate added.")
        else:
            note_text += ". " + missing_text(revision)
        bullets += bullet(note_text).split("\n")
    kept, skip = [], False
    for line in lines[notes_head + 2:end]:
        if line.startswith("* "):
            skip = any(line.startswith(f"* In {name} ") for name in names)
        if not skip:
            kept.append(line)
    lines[notes_head + 2:end] = kept + bullets

    for heading, body_text, table_header, table in sections:
        lines = replace_rst_section(lines, heading, [body_text, "", rst_table(table_header, table), ""],
                                    before="Usage by region")

    # Usage by region stays last: the merged revisions' outlines and usage go at its end.
    titles = rst_sections(lines)
    if not titles or lines[titles[-1]] != "Usage by region":
        raise Missing("rst: the last section is not 'Usage by region'")
    blocks, block = [], []
    for line in lines[titles[-1]:]:
        if line == "" and block:
            blocks.append(block)
            block = []
        elif line != "":
            block.append(line)
    if block:
        blocks.append(block)
    kept, drop = [], False
    for block in blocks:
        first = block[0]
        if drop:
            drop = False
            continue
        if any(first == f"{name}:" or first.startswith(f"{name}, with ") or first.startswith(f"{name} (provisional), with ")
               for name in names):
            drop = True
            continue
        kept.append(block)
    tail = []
    for block in kept:
        tail += block + [""]
    lines = lines[:titles[-1]] + tail + usage
    return "\n".join(line.rstrip() for line in lines).rstrip("\n") + "\n"


def merge_markdown(text, revisions, command, new_header, new_rows, new_runs, sections):
    names = [revision["name"] for revision in revisions]
    lines = merge_note(text.split("\n"), names, command, code="`")
    starts = [position for position, line in enumerate(lines)
              if line.startswith("|") and (position == 0 or not lines[position - 1].startswith("|"))]
    if len(starts) < 2:
        raise Missing("markdown: no runs and figures tables")
    end, header, rows = markdown_table_at(lines, starts[1])
    lines[starts[1]:end + 1] = markdown_table(*merge_rows(header, rows, new_header, new_rows)).split("\n")
    end, header, rows = markdown_table_at(lines, starts[0])
    lines[starts[0]:end + 1] = markdown_table(*replace_rows(header, rows, new_runs)).split("\n")
    for heading, body_text, table_header, table in sections:
        block = [f"## {heading}", "", body_text.replace("``", "`"), "", markdown_table(table_header, table), ""]
        if f"## {heading}" in lines:
            start = lines.index(f"## {heading}")
            end = next((position for position in range(start + 1, len(lines)) if lines[position].startswith("## ")),
                       len(lines))
            lines[start:end] = block
        else:
            lines = [line for line in lines] + ([""] if lines and lines[-1] else []) + block
    return "\n".join(lines).rstrip("\n") + "\n"


def merge_paths(text, revisions, command):
    names = [revision["name"] for revision in revisions]
    lines = merge_note(text.split("\n"), names, command)
    new = paths_document(revisions, command).split("\n")
    new_titles = rst_sections(new)
    for number, position in enumerate(new_titles):
        end = new_titles[number + 1] if number + 1 < len(new_titles) else len(new)
        body = new[position + 3:end]
        lines = replace_rst_section(lines, new[position], body)
    return "\n".join(line.rstrip() for line in lines).rstrip("\n") + "\n"


def merge_documents(revisions, command, notes, paths):
    header = ["Figure", "Source"] + [column_name(revision) for revision in revisions]
    rows = [[figure, source] + values for figure, source, values in figure_rows(revisions)]
    runs = run_rows(revisions)
    rst_text, markdown_text, paths_text = (read_text(path) for path in paths)

    # The cost against the base reads the base's column as the tables hold it.
    markdown_lines = markdown_text.split("\n")
    starts = [position for position, line in enumerate(markdown_lines)
              if line.startswith("|") and (position == 0 or not markdown_lines[position - 1].startswith("|"))]
    if len(starts) < 2:
        raise Missing(f"{paths[1]}: no runs and figures tables")
    _, old_header, old_rows = markdown_table_at(markdown_lines, starts[1])
    merged_header, merged_rows = merge_rows(old_header, old_rows, header, rows)
    sections = [cost_section(merged_header, merged_rows, notes, revision["name"]) for revision in revisions
                if revision["note"].get("against") == BASE]
    sections += spare_section(revisions)
    return (merge_rst(rst_text, revisions, command, notes, header, rows, runs, sections, usage_blocks(revisions)),
            merge_markdown(markdown_text, revisions, command, header, rows, runs, sections),
            merge_paths(paths_text, revisions, command))



def place(entry, side):
    return f"({entry[side + '_x']:.1f}, {entry[side + '_y']:.1f}) {entry[side + '_region']}"


def clocks(entry):
    launch = "port" if entry["launch"] is None else ns(entry["launch"])
    capture = "port" if entry["capture"] is None else ns(entry["capture"])
    return f"{launch} / {capture}"


def paths_document(revisions, command):
    lines = [title("Worst paths by revision", "="), "", f"Generated by ``{command}`` (scripts/figures.py).", "",
             paragraph("Each session loads one corner with that corner's SPEF from the flow's extraction and one mode's "
             "SDC: setup at ss_100C_1v60 and hold at ff_n40C_1v95, in the functional and the shift mode. "
             "Places are pin centres in um. Clock times are the arrivals at the launching and capturing clock "
             "pins, and the data time runs from the launching clock pin to the endpoint. The distance adds up "
             "the Manhattan lengths of the net hops along the path. The paragraph headed Reading that closes "
             "each revision is written by hand in runs/figures-notes.toml."), ""]
    header = ["Slack (ns)", "Check", "Startpoint", "Endpoint", "From", "To", "Clock launch / capture (ns)",
              "Data (ns)", "Levels", "Distance (um)"]
    for revision in revisions:
        lines += [title(column_name(revision), "-"), ""]
        summary = []
        for mode in MODES:
            slow = revision["sessions"][(mode, SLOW)]
            fast = revision["sessions"][(mode, FAST)]
            summary.append([mode, ns(slow["wns"]), ns(slow["tns"]), ns(fast["wns"])])
        database = revision["sessions"][("func", SLOW)]["database"]
        lines += [paragraph(f"Database {literal(database)} (DEF {short_sum(revision['layout']['final.def'])}), "
                            f"measured at commit {revision['commit']}."), "",
                  rst_table(["Mode", "Setup WNS at ss (ns)", "Setup TNS at ss (ns)", "Hold WNS at ff (ns)"], summary), ""]
        for mode, corner, check in SESSIONS:
            session = revision["sessions"][(mode, corner)]
            rows = [[ns(entry["slack"]), entry["check"], literal(entry["start"]), literal(entry["end"]),
                     place(entry, "start"), place(entry, "end"), clocks(entry), ns(entry["data"]), entry["levels"],
                     f"{entry['distance']:.0f}"] for entry in session["paths"]]
            lines += [f"Three worst {check} paths, {mode} mode, {corner} ({literal(os.path.basename(session['parasitics']))}):", "",
                      list_table(header, rows, [6, 8, 22, 22, 12, 12, 8, 6, 5, 6]), ""]
        lines += [paragraph("**Reading.** " + " ".join(revision["note"]["worst_path"].split())), ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Figure tables of the revisions for chip integration.")
    parser.add_argument("--notes", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--revision", nargs=4, action="append", required=True,
                        metavar=("NAME", "FIGURES_DIR", "SIGNOFF_REPORT", "ECO_LOG"))
    parser.add_argument("--spares", nargs=2, action="append", default=[], metavar=("NAME", "LISTING"),
                        help="the flow's spare listing of a revision")
    parser.add_argument("--changes", nargs=2, action="append", default=[], metavar=("NAME", "LISTING"),
                        help="the DEF comparison of a metal-only revision")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--markdown", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--merge", action="store_true",
                        help="join the revisions' columns and sections into the three documents as they stand")
    arguments = parser.parse_args()

    failures = []
    try:
        notes = tomllib.loads(read_text(arguments.notes))
        with open(arguments.runs, newline="") as handle:
            runs = list(csv.DictReader(handle))
    except (Missing, tomllib.TOMLDecodeError, OSError) as error:
        print(f"figures: {error}", file=sys.stderr)
        return 1

    names = [name for name, _, _, _ in arguments.revision]
    spares, changes = dict(arguments.spares), dict(arguments.changes)
    for name in sorted((set(spares) | set(changes)) - set(names)):
        failures.append(f"{name}: a listing is given for a revision that is not measured")
    revisions = []
    for name, figures_dir, report, eco_log in arguments.revision:
        try:
            revisions.append(read_revision(name, figures_dir, report, eco_log, notes, runs, arguments.runs,
                                           spares.get(name), changes.get(name)))
        except Missing as error:
            failures.append(f"{name}: {error}")
    if revisions and not failures:
        # Layouts with as many macro rows must find regions of the same names.
        first_of_rows = {}
        for revision in revisions:
            first = first_of_rows.setdefault(len(revision["congestion"]["centrals"]), revision)
            if list(revision["congestion"]["boxes"]) != list(first["congestion"]["boxes"]):
                failures.append(f"{revision['name']}: regions {list(revision['congestion']['boxes'])} are not those of "
                                f"{first['name']}")

        # Layouts in one outline must find the same regions, box for box.
        first_of_outline = {}
        for revision in revisions:
            boxes = revision["congestion"]["boxes"]
            first = first_of_outline.setdefault(boxes["block"], revision)
            if boxes != first["congestion"]["boxes"]:
                failures.append(f"{revision['name']}: regions differ from those of {first['name']}, in the same outline")

    # The late changes keep another revision's placement, which must be listed too.
    by_name = {revision["name"]: revision for revision in revisions}
    for revision in revisions:
        placement = revision["note"].get("placement")
        if not placement:
            continue
        if arguments.merge and placement not in by_name:
            failures.append(f"{revision['name']}: keeps the placement of {placement}, so it cannot be measured alone")
            continue
        if placement not in by_name or "utilization" not in by_name[placement]:
            failures.append(f"{revision['name']}: keeps the placement of {placement}, which is not measured here")
            continue
        revision["utilization"] = by_name[placement]["utilization"]
    if failures:
        for failure in failures:
            print(f"figures: {failure}", file=sys.stderr)
        print("figures: nothing written", file=sys.stderr)
        return 1

    try:
        if arguments.merge:
            rst, markdown, paths = merge_documents(revisions, arguments.command, notes,
                                                   (arguments.rst, arguments.markdown, arguments.paths))
        else:
            rst, markdown = figures_documents(revisions, arguments.command, notes)
            paths = paths_document(revisions, arguments.command)
    except Missing as error:
        print(f"figures: {error}", file=sys.stderr)
        print("figures: nothing written", file=sys.stderr)
        return 1
    for path, text in ((arguments.rst, rst), (arguments.markdown, markdown), (arguments.paths, paths)):
        with open(path, "w") as handle:
            handle.write(text)
        print(f"figures: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
