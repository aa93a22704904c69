#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
import tomllib

CORNERS = [("slow", "slow_1p08V_125C", "max RC"), ("typ", "typ_1p20V_25C", "nominal RC"),
           ("fast", "fast_1p32V_m40C", "min RC")]
MODES = ["func", "shift", "bist"]
SIGNOFF_CONFIG = ["signoff/blanes_corr.toml"]


def entries(eco=False, part="blanes_corr", build="build"):
    """(file, content, corner or mode, made from)"""
    rows = [
        (f"{part}.gds", "final GDS with seal ring and density fill", "", f"{build}/flow/7_final.gds"),
        (f"{part}.v", "final netlist, routed, with bond pads and antenna diodes", "",
         f"{build}/flow/7_final.odb"),
        (f"{part}_scan.v", "scan-inserted netlist, routed, with the chains that the metal-only change joined", "",
         f"{build}/flow/7_final.odb") if eco else
        (f"{part}_scan.v", "scan-inserted netlist, placed with stitched chains", "", f"{build}/flow/4_stitch.odb"),
        (f"{part}.lef", "abstract of the die", "", f"{build}/flow/7_final.odb"),
    ]
    for corner, name, rc in CORNERS:
        rows.append((f"{part}_{corner}.lib", "timing model, func constraints", name,
                     f"{build}/flow/7_final.odb, {part}_{corner}.spef"))
    for corner, name, rc in CORNERS:
        rows.append((f"{part}_{corner}.spef", "parasitics of every routed net", f"{rc}, for {name}",
                     f"{build}/flow/7_final.odb"))
    for mode in MODES:
        rows.append((f"{part}_{mode}.sdc", "constraints, propagated clocks", mode, f"constraints/{mode}.sdc"))
    rows += [
        ("bondpad_70x70.lib", "one-pin timing view of the bond pad", "every corner", "signoff/views/bondpad_70x70.lib"),
        ("bondpad_70x70.v", "simulation model of the bond pad", "", "signoff/views/bondpad_70x70.v"),
        ("pinout.rst", "pinout in CQFP-64 order", "", f"{build}/flow/7_final.def, constraints/mission.sdc"),
        (f"{part}_ir_em.rpt", "static drop and supply electromigration at 1.25 x peak power", "func",
         f"the whole sign-off run's ir folder on {build}/flow/7_final.def"),
        (f"{part}_scan_chains.txt", "shift order of every chain", "shift", f"{build}/flow/scan_chains.txt"),
        (f"{part}_scan.rpt", "scan chains and their shift simulation on the final netlist", "shift",
         f"{build}/flow/scan_chains.txt, {build}/flow/7_final.v"),
        (f"{part}_bist_clean.log", "memory BIST on the final netlist, clean macros", "bist",
         f"{build}/flow/7_final.v"),
        (f"{part}_bist_stuck.log", "memory BIST on the final netlist, one stuck data bit", "bist",
         f"{build}/flow/7_final.v"),
        ("load_abstract.log", "LEF and Liberty loaded beside the kit's", "every corner", "this folder"),
        ("load_netlist.log", "netlist linked, SPEF and SDC read", "every mode and corner", "this folder"),
        ("load_scan.log", "scan-inserted netlist linked, shift SDC read", "shift", "this folder"),
        ("load_timing.log", "final netlist timed with the SPEF and SDC in sign-off's timer", "every mode and corner",
         "this folder"),
        (f"{part}_spares.txt", "spare cells with their places, free, used or freed", "",
         f"{build}/flow/7_final.odb, {build}/eco/eco_freed.txt" if eco else f"{build}/flow/7_final.odb"),
    ]
    if eco:
        rows += [
            (f"{part}_changed_masks.rpt", "layers of the final GDS that differ from release 1.2's", "",
             f"{build}/base/7_final.gds, {build}/flow/7_final.gds"),
            (f"{part}_eco_record.rst", "cells put to use with group, copy, output net, length and slack", "",
             f"{build}/eco/eco_cells.txt, {build}/eco/reports/8_route_nets.rpt, {build}/flow/7_final.v"),
        ]
    return rows


def signoff_files():
    """{key: path} of the sign-off configuration's [files], with its [vars] put in"""
    with open(SIGNOFF_CONFIG[0], "rb") as handle:
        settings = tomllib.load(handle)
    files = {}
    for key, path in settings.get("files", {}).items():
        for name, value in settings.get("vars", {}).items():
            path = path.replace(f"${name}", value)
        files[key] = path
    return files


def signoff_inputs(handoff, report, part):
    """The files that sign-off reads, with their checksums here and in a sign-off report, and the hand-off files"""
    files = signoff_files()
    with open(report) as handle:
        recorded = json.load(handle).get("inputs", {})
    lines = [f"files that sign-off reads ({SIGNOFF_CONFIG[0]}, [files]) and in the report {report}"]
    for key, checks in (("gds", "drc and lvs"),
                        ("def", "the layout and timing checks, and equiv by the netlist that sign-off writes from it"),
                        ("synth", "equiv, as the reference")):
        path = files.get(key, "")
        if not os.path.isfile(path):
            lines.append(f"  files.{key}: {path or 'not set'} is missing")
            continue
        value = digest(path)
        seen = recorded.get(path)
        state = ("the same file" if seen == value else f"sha256 {seen[:16]}, another file" if seen
                 else "not among its inputs")
        lines.append(f"  files.{key} {path}  sha256 {value[:16]}  in the report: {state}; read by {checks}")
    gds = os.path.join(handoff, f"{part}.gds")
    same = os.path.isfile(files.get("gds", "")) and digest(gds) == digest(files["gds"])
    lines.append(f"  {part}.gds is {'the same content as' if same else 'not the same content as'} files.gds")
    lines.append(f"  {part}.v and {part}_scan.v are not read by sign-off, which proves a netlist that it "
                 "writes itself from files.def")
    return lines


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run on the layout")
    parser.add_argument("--base", help="base of a metal-only change: its DEF, whose checksum the manifest gives")
    parser.add_argument("--part", default="blanes_corr", help="the part, whose name the views' files carry")
    parser.add_argument("--build", default="build", help="the part's build folder")
    arguments = parser.parse_args()
    eco = arguments.base is not None
    part, build = arguments.part, arguments.build
    SIGNOFF_CONFIG[0] = f"signoff/{part}.toml"
    rows = entries(eco, part, build)

    head = git("rev-parse", "--short", "HEAD")
    if head is None:
        print("manifest: no git commit to name", file=sys.stderr)
        return 1
    if git("status", "--porcelain", "--untracked-files=no"):
        head += " with uncommitted changes"

    missing = [row[0] for row in rows if not os.path.isfile(os.path.join(arguments.handoff, row[0]))]
    if not os.path.isfile(arguments.signoff):
        missing.append(arguments.signoff)
    if missing:
        print(f"manifest: missing {', '.join(missing)}", file=sys.stderr)
        return 1

    lines = [
        "Blanes-CORR hand-off manifest" + ("" if part == "blanes_corr" else f" ({part})"),
        "",
        f"layout: {arguments.layout}, sha256 {digest(arguments.layout)[:16]}",
        f"layout run: {arguments.run or 'not given'}",
        f"layout commit: {arguments.commit or 'not recorded'}",
        f"hand-off scripts at commit: {head}",
    ]
    if eco:
        if not os.path.isfile(arguments.base):
            print(f"manifest: missing {arguments.base}", file=sys.stderr)
            return 1
        lines.append(f"metal-only change on the base {arguments.base}, sha256 {digest(arguments.base)[:16]}"
                     f" (release 1.2, checked by make base)")
    lines.append("")
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'file':{width}}  sha256 (16)       corner or mode                  content; made from")
    for name, content, scope, source in rows:
        lines.append(f"{name:{width}}  {digest(os.path.join(arguments.handoff, name))[:16]}  {scope or '-':30}  "
                     f"{content}; {source}")
    lines.append("")
    lines += signoff_inputs(arguments.handoff, arguments.signoff, part)
    output = os.path.join(arguments.handoff, "manifest.txt")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
