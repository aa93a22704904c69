#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "bist")
CORNERS = ("slow", "fast")

# the interface's minimum from the rise of rst_n to the first rising spi_sck edge (ns)
WINDOW_NS = 30.0

# registers that rst_n clears inside the spi side; every one must be among the endpoints
REGISTERS = ("bit_count", "shift", "miso_bit", "command", "request_toggle", "response_valid", "init_flag",
             "frame_match", "u_acknowledge_sync", "u_busy_sync", "u_bist_sync")
PREFIX = "u_control.u_spi_slave."

VALUE = r"(-?\d+\.\d+)"


class CheckError(Exception):
    pass


def judge_path(name, text):
    """Return (slack, window, insertion) of one endpoint's report, or raise CheckError."""
    if "No paths found" in text or "data arrival time" not in text:
        raise CheckError(f"{name}: no path from rst_n")
    if "recovery check against rising-edge clock spi_sck" not in text:
        raise CheckError(f"{name}: not a recovery check against spi_sck")
    arrival_part, required_part = text.split("data arrival time", 1)
    required_part = required_part.split("data required time", 1)[0]

    external = re.search(rf"^\s*{VALUE}\s+{VALUE}\s+[\^v]? ?input external delay", arrival_part, re.M)
    launch = re.search(rf"^\s*{VALUE}\s+{VALUE}\s+clock \S+ \((?:rise|fall) edge\)", arrival_part, re.M)
    if not external:
        raise CheckError(f"{name}: no input external delay line")
    start = float(external.group(2))
    if launch:
        start = float(launch.group(2)) + float(external.group(1))

    bound = re.search(rf"^\s*{VALUE}\s+{VALUE}\s+max_delay\s*$", required_part, re.M)
    edge = re.search(rf"^\s*{VALUE}\s+{VALUE}\s+clock spi_sck \(rise edge\)", required_part, re.M)
    if bound:
        base = float(bound.group(2))
    elif edge:
        base = float(edge.group(2))
    else:
        raise CheckError(f"{name}: the required time has neither a bound nor a spi_sck edge")
    window = base - start

    # the capture clock's path down to this register's clock pin
    instance = name.rsplit("/", 1)[0]
    clock_pin = re.search(rf"^\s*{VALUE}\s+{VALUE}\s+\^ {re.escape(instance)}/CLK ", required_part, re.M)
    if not clock_pin:
        raise CheckError(f"{name}: the required time leaves out the spi_sck tree")
    if "library recovery time" not in required_part:
        raise CheckError(f"{name}: no recovery time in the required time")
    insertion = float(clock_pin.group(2)) - (float(edge.group(2)) if edge else base)

    slack = re.search(rf"^\s*{VALUE}\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not slack:
        raise CheckError(f"{name}: no slack line")
    return float(slack.group(1)), window, insertion


def judge_log(path, corner):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    text = path.read_text()
    if not re.search(r"^== end$", text, re.M):
        raise CheckError(f"{path}: the report did not finish")
    count = re.search(rf"^== endpoints (\d+) {corner}$", text, re.M)
    if not count:
        raise CheckError(f"{path}: no endpoint count")
    blocks = re.split(r"^== path ", re.split(r"^== end$", text, flags=re.M)[0], flags=re.M)[1:]
    if len(blocks) != int(count.group(1)) or not blocks:
        raise CheckError(f"{path}: {len(blocks)} paths for {count.group(1)} endpoints")
    results = {}
    errors = []
    for block in blocks:
        name, body = block.split("\n", 1)
        try:
            results[name.strip()] = judge_path(name.strip(), body)
        except CheckError as error:
            errors.append(str(error))
    return results, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    failures = []
    lines = ["mode corner endpoints worst_slack_ns window_ns insertion_ns worst_endpoint"]
    for mode in MODES:
        for corner in CORNERS:
            path = args.folder / f"path_{mode}_{corner}.log"
            try:
                results, errors = judge_log(path, corner)
            except CheckError as error:
                failures.append(str(error))
                continue
            failures += [f"{mode} {corner} {error}" for error in errors]
            if not results:
                continue
            missing = [register for register in REGISTERS
                       if not any(name.startswith(PREFIX + register) for name in results)]
            if missing:
                failures.append(f"{mode} {corner}: no endpoint of {', '.join(missing)}")
            for name, (slack, window, insertion) in results.items():
                if window > WINDOW_NS + 1e-6:
                    failures.append(f"{mode} {corner} {name}: timed over {window:.3f} ns, above {WINDOW_NS} ns")
                if slack < 0.0:
                    failures.append(f"{mode} {corner} {name}: slack {slack:.4f} ns")
            worst = min(results, key=lambda name: results[name][0])
            slack, window, _ = results[worst]
            insertions = [result[2] for result in results.values()]
            lines.append(f"{mode} {corner} {len(results)} {slack:.4f} {window:.3f} "
                         f"{min(insertions):.3f}-{max(insertions):.3f} {worst}")

    report = "\n".join(lines) + "\n"
    (args.folder / "report.txt").write_text(report + "".join(f"fail: {f}\n" for f in failures))
    sys.stdout.write(report)
    for failure in failures[:20]:
        print(f"fail: {failure}")
    if len(failures) > 20:
        print(f"... {len(failures) - 20} more")
    if failures:
        print(f"SPI reset release: FAIL, {len(failures)} findings")
        return 1
    print("SPI reset release: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
