#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CELL = "sg13g2_IOPadTriOut16mA"
PDK = "ihp-sg13g2"
LIBERTY = {
    "slow": "sg13g2_io_slow_1p08V_3p0V_125C",
    "typ": "sg13g2_io_typ_1p2V_3p3V_25C",
    "fast": "sg13g2_io_fast_1p32V_3p6V_m40C",
}
MOS_SECTION = {"slow": "mos_ss", "typ": "mos_tt", "fast": "mos_ff"}
LIBERTY_LOAD_PF = 10.0

SDC = "constraints/mission.sdc"

# edge centres of the stimulus (ns): the enable drives the precharged pad low, the data toggles, then
# the enable drives the discharged pad high
ENABLE_RISE_LOW = 2.0
DATA_RISE, DATA_FALL = 22.0, 42.0
ENABLE_OFF, DATA_HIGH_IN_Z, ENABLE_RISE_HIGH = 60.0, 65.0, 70.0
SETTLED_AT, STOP = 88.0, 90.0

# a junction stays off within this margin outside its rail
RAIL_MARGIN = 0.3


class CheckError(Exception):
    pass


# liberty

def liberty_groups(path):
    """nested (name, args, attributes, children) groups of a Liberty file"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)

    def parse(position):
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                return attributes, children, position + 1
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                attributes[name] = value
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise CheckError(f"{path}: unexpected '{tokens[position]}' after {name}")
            close = tokens.index(")", position)
            args = [word.strip('"') for word in tokens[position + 1:close] if word != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                inner, nested, position = parse(position + 1)
                children.append((name, args, inner, nested))
            else:
                attributes.setdefault(name, []).append(args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return attributes, children, position

    attributes, children, _ = parse(0)
    if len(children) != 1 or children[0][0] != "library":
        raise CheckError(f"{path}: no single library group")
    return children[0]


def child(group, name, arg=None):
    found = [item for item in group[3] if item[0] == name and (arg is None or item[1][:1] == [arg])]
    if len(found) != 1:
        raise CheckError(f"{group[0]} {group[1]}: {len(found)} groups {name} {arg or ''}")
    return found[0]


def numbers(text):
    return [float(word) for word in re.split(r"[,\s]+", text.strip()) if word]


def table(group):
    first = numbers(group[2]["index_1"][0][0])
    second = numbers(group[2]["index_2"][0][0])
    rows = [numbers(row) for row in group[2]["values"][0]]
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise CheckError(f"{group[0]}: table shape does not match its indices")
    return first, second, rows


def interpolate(axis, value):
    """bracketing index pair and weight, extrapolating linearly past either end"""
    upper = next((i for i, point in enumerate(axis) if point >= value), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(group, slew, load):
    first, second, rows = table(group)
    i0, i1, u = interpolate(first, slew)
    j0, j1, v = interpolate(second, load)
    return ((1 - u) * (1 - v) * rows[i0][j0] + u * (1 - v) * rows[i1][j0]
            + (1 - u) * v * rows[i0][j1] + u * v * rows[i1][j1])


def read_liberty(corner, kit):
    path = kit / "libs.ref/sg13g2_io/lib" / f"{LIBERTY[corner]}.lib"
    library = liberty_groups(path)
    attributes = library[2]
    voltages = {args[0]: float(args[1]) for args in attributes.get("voltage_map", [])}
    for rail in ("vdd", "iovdd"):
        if rail not in voltages:
            raise CheckError(f"{path}: no voltage_map for {rail}")
    thresholds = {}
    for key in ("input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
                "output_threshold_pct_fall", "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
                "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall", "nom_temperature"):
        if key not in attributes:
            raise CheckError(f"{path}: no {key}")
        thresholds[key] = float(attributes[key])
    if float(attributes.get("slew_derate_from_library", 1)) != 1:
        raise CheckError(f"{path}: slew_derate_from_library is not 1")

    pad = child(child(library, "cell", CELL), "pin", "pad")
    arcs = {}
    for timing in (item for item in pad[3] if item[0] == "timing"):
        key = (timing[2]["related_pin"], timing[2].get("timing_type", "combinational"))
        arcs[key] = {name: child(timing, name) for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    for key in (("c2p", "combinational"), ("c2p_en", "three_state_enable")):
        if key not in arcs:
            raise CheckError(f"{path}: {CELL}/pad has no {key[1]} arc from {key[0]}")
    return {
        "path": path,
        "voltages": voltages,
        "thresholds": thresholds,
        "pin_capacitance": float(pad[2]["capacitance"]),
        "arcs": arcs,
    }


# deck

def patched_diodes(models, folder):
    """the kit's junction diodes without the transit time of darea and dperim"""
    source = models / "diodes.lib"
    try:
        text = source.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {source}: {error}")
    patched, count = re.subn(r"^(\.MODEL (?:darea|dperim) D \(.*?) tt=[0-9.Ee+-]+", r"\1", text, flags=re.M)
    if count != 2:
        raise CheckError(f"{source}: expected the transit time on darea and dperim, found {count}")
    target = folder / "diodes.lib"
    target.write_text(patched)
    return target


def edges(name, high, steps, slews):
    """source of tanh edges centred on the given (time, rising) steps, each 10-90% in its slew (ns)"""
    # Smooth edges set no breakpoints. At several PWL corners the first step after the corner failed to
    # converge in the pad, whatever the tolerances.
    terms = []
    for time, rising in steps:
        tau = slews["rise" if rising else "fall"] / (2 * math.atanh(0.8))
        sign = "+" if rising else "-"
        terms.append(f"{sign} 0.5 * (1 + tanh((time - {time:g}e-9) / {tau:.6g}e-9))")
    return f"B{name} {name} 0 V = {high} * ({' '.join(terms)})"


def build_deck(corner, load_pf, liberty, kit, models, diodes, slews):
    vdd = liberty["voltages"]["vdd"]
    iovdd = liberty["voltages"]["iovdd"]
    t = liberty["thresholds"]
    core_rise = vdd * t["input_threshold_pct_rise"] / 100
    core_fall = vdd * t["input_threshold_pct_fall"] / 100
    pad_rise = iovdd * t["output_threshold_pct_rise"] / 100
    pad_fall = iovdd * t["output_threshold_pct_fall"] / 100
    rise_low = iovdd * t["slew_lower_threshold_pct_rise"] / 100
    rise_high = iovdd * t["slew_upper_threshold_pct_rise"] / 100
    fall_low = iovdd * t["slew_lower_threshold_pct_fall"] / 100
    fall_high = iovdd * t["slew_upper_threshold_pct_fall"] / 100

    data = edges("c2p", vdd, [(DATA_RISE, True), (DATA_FALL, False), (DATA_HIGH_IN_Z, True)], slews["c2p"])
    enable = edges("en", vdd, [(ENABLE_RISE_LOW, True), (ENABLE_OFF, False), (ENABLE_RISE_HIGH, True)], slews["c2p_en"])

    def delay(name, trigger, edge, at, threshold, target, direction):
        start = f"td={at - 1:g}n"
        return (f"meas tran {name} trig v({trigger}) val={threshold} {start} {edge}=1"
                f" targ v(pad) val={target} {start} {direction}=1")

    def slew(name, at, direction):
        start = f"td={at - 1:g}n"
        first, last = (rise_low, rise_high) if direction == "rise" else (fall_high, fall_low)
        return f"meas tran {name} trig v(pad) val={first} {start} {direction}=1 targ v(pad) val={last} {start} {direction}=1"

    measures = [
        delay("data_rise", "c2p", "rise", DATA_RISE, core_rise, pad_rise, "rise"),
        delay("data_fall", "c2p", "fall", DATA_FALL, core_fall, pad_fall, "fall"),
        slew("data_rise_slew", DATA_RISE, "rise"),
        slew("data_fall_slew", DATA_FALL, "fall"),
        delay("enable_rise", "en", "rise", ENABLE_RISE_HIGH, core_rise, pad_rise, "rise"),
        delay("enable_fall", "en", "rise", ENABLE_RISE_LOW, core_rise, pad_fall, "fall"),
        slew("enable_rise_slew", ENABLE_RISE_HIGH, "rise"),
        slew("enable_fall_slew", ENABLE_RISE_LOW, "fall"),
        f"meas tran held_high find v(pad) at={ENABLE_RISE_LOW - 1:g}n",
        f"meas tran held_low find v(pad) at={ENABLE_RISE_HIGH - 1:g}n",
        f"meas tran settled find v(pad) at={SETTLED_AT:g}n",
        "meas tran pad_min min v(pad)",
        "meas tran pad_max max v(pad)",
        "meas tran ngate_min min v(xpad.ngate)",
        "meas tran pgate_max max v(xpad.pgate)",
    ]
    section = MOS_SECTION[corner]
    lines = [
        f"{CELL} into {load_pf:g} pF, {corner} corner",
        f".lib {models}/cornerMOSlv.lib {section}",
        f".lib {models}/cornerMOShv.lib {section}",
        f".include {diodes}",
        f".include {kit}/libs.ref/sg13g2_io/spice/sg13g2_io.spi",
        f".temp {liberty['thresholds']['nom_temperature']:g}",
        "",
        f"Vvdd vdd 0 {vdd}",
        "Vvss vss 0 0",
        f"Viovdd iovdd 0 {iovdd}",
        "Viovss iovss 0 0",
        data,
        enable,
        f"Xpad vss vdd iovss iovdd c2p en pad {CELL}",
        f"Cload pad 0 {load_pf:g}p",
        f".ic v(pad)={iovdd}",
        "",
        ".control",
        f"tran 10p {STOP}n",
        *measures,
        "quit",
        ".endc",
        ".end",
    ]
    return "\n".join(lines) + "\n", [measure.split()[2] for measure in measures]


def simulate(deck_path, names, timeout):
    environment = dict(os.environ, PDK=PDK, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", deck_path.name], cwd=deck_path.parent, env=environment,
                             capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("ngspice not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{deck_path.name}: no result within {timeout} s")
    output = run.stdout + run.stderr
    deck_path.with_suffix(".log").write_text(output)
    # a failed measurement is reported below by name
    for fault in re.finditer(r"^.*(Error|could not find|unknown subckt|[Cc]an't find).*$", output, flags=re.M):
        if "measure" not in fault.group(0):
            raise CheckError(f"{deck_path.name}: {fault.group(0).strip()}")
    if run.returncode != 0:
        raise CheckError(f"{deck_path.name}: ngspice exited {run.returncode}")
    stopped = re.search(r"^.*(Timestep too small|simulation\(s\) aborted|without convergence).*$", output, flags=re.M)
    if stopped:
        raise CheckError(f"{deck_path.name}: {stopped.group(0).strip()}")
    values = {}
    for name in names:
        found = re.search(rf"^{name}\s*=\s*([-+0-9.eE]+)", output, flags=re.M)
        if not found:
            raise CheckError(f"{deck_path.name}: measurement {name} missing (see {deck_path.with_suffix('.log')})")
        values[name] = float(found.group(1))
    return values


def check_levels(values, iovdd, name):
    faults = []
    if values["pad_min"] < -RAIL_MARGIN or values["ngate_min"] < -RAIL_MARGIN:
        faults.append(f"pad or NMOS gate at {min(values['pad_min'], values['ngate_min']):.3f} V, below iovss")
    if values["pad_max"] > iovdd + RAIL_MARGIN or values["pgate_max"] > iovdd + RAIL_MARGIN:
        faults.append(f"pad or PMOS gate at {max(values['pad_max'], values['pgate_max']):.3f} V, above iovdd")
    if values["held_low"] > 0.1 * iovdd or values["held_high"] < 0.9 * iovdd:
        faults.append("pad lost its held level while in high impedance")
    if values["settled"] < 0.9 * iovdd:
        faults.append(f"pad at {values['settled']:.3f} V at the end")
    if faults:
        raise CheckError(f"{name}: " + "; ".join(faults))


# layout timing

def path_reports(path):
    """paths of a report_checks log, by (check, pad pin, pad edge): startpoint, group, slew, edge and
    arrival at the pad pin, the pad's delay and edge, the required time and the slack"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not re.search(r"^== end$", text, flags=re.M):
        raise CheckError(f"{path}: the timing run did not finish")
    paths = {}
    for section in re.split(r"^== ", text, flags=re.M)[1:-1]:
        check, pin, edge = section.split()[:3]
        found = []
        for block in re.split(r"^Startpoint: ", section, flags=re.M)[1:]:
            start = block.split()[0]
            group = re.search(r"^Path Group: (.+)$", block, flags=re.M)
            arrival = re.search(rf"^\s+([0-9.]+)\s+[-0-9.]+\s+([0-9.]+) ([v^]) pad_e_spi_miso/{pin} \(", block, flags=re.M)
            pad = re.search(r"^\s+\d+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+ ([v^]) pad_e_spi_miso/pad \(", block, flags=re.M)
            required = re.search(r"^\s+([-0-9.]+)\s+data required time", block, flags=re.M)
            slack = re.search(r"^\s+([-0-9.]+)\s+slack", block, flags=re.M)
            if not (group and arrival and pad and required and slack):
                raise CheckError(f"{path}: a {check} path to spi_miso through {pin} ({edge}) could not be read")
            found.append({
                "start": start, "group": group.group(1), "slew": float(arrival.group(1)),
                "arrival": float(arrival.group(2)), "pin_edge": "rise" if arrival.group(3) == "^" else "fall",
                "pad_delay": float(pad.group(1)), "pad_edge": "rise" if pad.group(2) == "^" else "fall",
                "required": float(required.group(1)), "slack": float(slack.group(1)),
            })
        if not found:
            raise CheckError(f"{path}: no {check} path to spi_miso through {pin} ({edge})")
        paths[(check, pin, edge)] = found
    for check in ("max", "min"):
        for pin in ("c2p", "c2p_en"):
            for edge in ("rise", "fall"):
                if (check, pin, edge) not in paths:
                    raise CheckError(f"{path}: no section for {check} {pin} {edge}")
    return paths


def derates():
    """the constraints' early and late derates"""
    try:
        text = Path(SDC).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {SDC}: {error}")
    found = {}
    for side in ("early", "late"):
        value = re.search(rf"^set_timing_derate -{side} ([0-9.]+)", text, flags=re.M)
        if not value:
            raise CheckError(f"{SDC}: no {side} derate")
        found[side] = float(value.group(1))
    return found


def layout_slews(paths):
    """worst slew at each pad input and input edge on the setup paths, ns"""
    slews = {}
    for pin in ("c2p", "c2p_en"):
        for edge in ("rise", "fall"):
            seen = [path["slew"] for (check, name, _), found in paths.items() if check == "max" and name == pin
                    for path in found if path["pin_edge"] == edge]
            if seen:
                slews.setdefault(pin, {})[edge] = max(seen)
    # setup paths end on the enable's rise alone, and the simulated enable has the same slew both ways
    slews["c2p_en"].setdefault("fall", slews["c2p_en"]["rise"])
    if set(slews["c2p"]) != {"rise", "fall"}:
        raise CheckError("the setup paths do not give the data input's slew on both edges")
    return slews


def timed_path(corner, check, pin, path, timed, simulated, liberty, slews, factors):
    """a reported path with the pad's Liberty delay replaced by the simulated one, derated as the
    constraints derate cells"""
    pad_edge = path["pad_edge"]
    if pin == "c2p":
        arc, kind, slew = "data", "combinational", slews["c2p"][pad_edge]
    elif path["pin_edge"] == "rise":
        arc, kind, slew = "enable", "three_state_enable", slews["c2p_en"]["rise"]
    else:
        arc = None
    item = {
        "corner": corner, "check": check, "pin": pin, "edge": pad_edge, "start": path["start"],
        "group": path["group"], "arrival_at_pad": path["arrival"], "liberty_pad_delay": path["pad_delay"],
        "required": path["required"], "liberty_slack": path["slack"],
    }
    # the pad released to high impedance leaves a capacitive load where it was, so that arc is not simulated
    if arc is None:
        return item
    derate = factors["late" if check == "max" else "early"]

    def slack(pad_delay):
        arrival = path["arrival"] + pad_delay
        return path["required"] - arrival if check == "max" else arrival - path["required"]

    simulated_delay = timed[f"{arc}_{pad_edge}"] * 1e9
    item["simulated_pad_delay"] = derate * simulated_delay
    item["slack"] = slack(item["simulated_pad_delay"])
    # Liberty at its last load plus the simulated rise from there keeps what the kit's characterization
    # holds beyond the netlist (wiring in the predriver, above all)
    if LIBERTY_LOAD_PF in simulated:
        table_delay = lookup(liberty["arcs"][(pin, kind)][f"cell_{pad_edge}"], slew, LIBERTY_LOAD_PF)
        increase = simulated_delay - simulated[LIBERTY_LOAD_PF][f"{arc}_{pad_edge}"] * 1e9
        item["anchored_pad_delay"] = derate * (table_delay + increase)
        item["anchored_slack"] = slack(item["anchored_pad_delay"])
    return item


def main():
    parser = argparse.ArgumentParser(description=f"transient of {CELL} against its Liberty tables")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--loads", default="10,10.25", help="pF on the pad, comma separated; the last is timed")
    parser.add_argument("--slew", type=float, default=0.1, help="10-90%% input slew without a path report, ns")
    parser.add_argument("--paths", help="folder of path_CORNER.log from scripts/miso_path.tcl")
    parser.add_argument("--out", default="build/miso")
    parser.add_argument("--kit", help="the kit's folder (default: $PDK_ROOT/ihp-sg13g2)")
    parser.add_argument("--models", help="ngspice model folder (default: the kit's)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each transient")
    parser.add_argument("--kit-diodes", action="store_true", help="the kit's diode models unchanged")
    args = parser.parse_args()

    if not args.kit and not os.environ.get("PDK_ROOT"):
        print("FAIL PDK_ROOT is not set and no --kit is given")
        return 1
    kit = Path(args.kit or os.path.join(os.environ["PDK_ROOT"], PDK)).resolve()
    models = Path(args.models).resolve() if args.models else kit / "libs.tech/ngspice/models"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    corners = [corner for corner in args.corners.split(",") if corner]
    loads = [float(load) for load in args.loads.split(",") if load]

    rows, budget = [], []
    try:
        for corner in corners:
            if corner not in LIBERTY:
                raise CheckError(f"unknown corner {corner}")
        if not models.is_dir():
            raise CheckError(f"no model folder {models}")
        spiceinit = kit / "libs.tech/ngspice/.spiceinit"
        if not spiceinit.is_file():
            raise CheckError(f"no {spiceinit}")
        shutil.copy(spiceinit, out / ".spiceinit")
        diodes = models / "diodes.lib" if args.kit_diodes else patched_diodes(models, out)
        factors = derates() if args.paths else None

        for corner in corners:
            liberty = read_liberty(corner, kit)
            iovdd = liberty["voltages"]["iovdd"]
            paths = path_reports(Path(args.paths) / f"path_{corner}.log") if args.paths else None
            if paths:
                slews = layout_slews(paths)
            else:
                slews = {pin: {"rise": args.slew, "fall": args.slew} for pin in ("c2p", "c2p_en")}
            print(f"{corner}: {liberty['path'].name}, vdd {liberty['voltages']['vdd']:g} V, iovdd {iovdd:g} V, "
                  f"{liberty['thresholds']['nom_temperature']:g} C, pad pin {liberty['pin_capacitance'] * 1000:.1f} fF, "
                  f"input slews c2p {slews['c2p']['rise']:.3f}/{slews['c2p']['fall']:.3f} ns, "
                  f"c2p_en {slews['c2p_en']['rise']:.3f}/{slews['c2p_en']['fall']:.3f} ns (rise/fall)")

            simulated = {}
            for load in loads:
                deck, names = build_deck(corner, load, liberty, kit, models, diodes.resolve(), slews)
                deck_path = out / (f"{corner}_{load:g}".replace(".", "p") + "pF.sp")
                deck_path.write_text(deck)
                values = simulate(deck_path, names, args.timeout)
                check_levels(values, iovdd, deck_path.name)
                simulated[load] = values
                for arc, pin, kind in (("data", "c2p", "combinational"), ("enable", "c2p_en", "three_state_enable")):
                    tables = liberty["arcs"][(pin, kind)]
                    for edge in ("rise", "fall"):
                        # a positive unate data edge follows its input edge; both enable edges start on its rise
                        slew = slews[pin][edge if arc == "data" else "rise"]
                        rows.append({
                            "corner": corner,
                            "load_pf": f"{load:g}",
                            "arc": f"{pin} {edge}",
                            "input_slew_ns": f"{slew:.3f}",
                            "delay_ns": f"{values[f'{arc}_{edge}'] * 1e9:.3f}",
                            "liberty_delay_ns": f"{lookup(tables[f'cell_{edge}'], slew, LIBERTY_LOAD_PF):.3f}",
                            "slew_ns": f"{values[f'{arc}_{edge}_slew'] * 1e9:.3f}",
                            "liberty_slew_ns": f"{lookup(tables[f'{edge}_transition'], slew, LIBERTY_LOAD_PF):.3f}",
                        })

            if paths:
                timed = simulated[loads[-1]]
                for (check, pin, _), found in sorted(paths.items()):
                    for path in found:
                        budget.append(timed_path(corner, check, pin, path, timed, simulated, liberty, slews, factors))
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    with open(out / "results.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"\nsimulated against Liberty at {LIBERTY_LOAD_PF:g} pF and the same input slew (ns)")
    print(f"{'corner':6} {'load pF':>7} {'arc':12} {'in slew':>7} {'delay':>7} {'Liberty':>7} {'slew':>7} {'Liberty':>7}")
    for row in rows:
        print(f"{row['corner']:6} {row['load_pf']:>7} {row['arc']:12} {row['input_slew_ns']:>7} {row['delay_ns']:>7} "
              f"{row['liberty_delay_ns']:>7} {row['slew_ns']:>7} {row['liberty_slew_ns']:>7}")

    missed = [item for item in budget
              if min(item.get(key, 0) for key in ("liberty_slack", "slack", "anchored_slack")) < 0]
    if budget:
        with open(out / "budget.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(max(budget, key=len)))
            writer.writeheader()
            writer.writerows(budget)
        print(f"\nspi_miso with the pad's delay at {loads[-1]:g} pF, derated (ns): as timed from Liberty, simulated,"
              f" and Liberty at {LIBERTY_LOAD_PF:g} pF plus the simulated increase (anchor)")
        print(f"{'corner':6} {'check':5} {'through':7} {'edge':4} {'group':10} {'at pad':>7} {'Liberty':>7} {'sim':>7} "
              f"{'anchor':>7} {'required':>8} {'slack':>7} {'sim':>7} {'anchor':>7}  start")
        for item in budget:
            cells = [f"{item[key]:7.3f}" if key in item else f"{'-':>7}"
                     for key in ("simulated_pad_delay", "anchored_pad_delay", "slack", "anchored_slack")]
            print(f"{item['corner']:6} {item['check']:5} {item['pin']:7} {item['edge']:4} {item['group']:10} "
                  f"{item['arrival_at_pad']:7.3f} {item['liberty_pad_delay']:7.3f} {cells[0]} {cells[1]} "
                  f"{item['required']:8.3f} {item['liberty_slack']:7.3f} {cells[2]} {cells[3]}  {item['start']}")
    if missed:
        print(f"FAIL: {len(missed)} spi_miso paths miss their required time")
        return 1
    print(f"PASS: {len(rows)} arcs simulated" + (f", {len(budget)} spi_miso paths within their required time" if budget else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
