#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# BOUNDS
# The model carries the block's sign-off figures, so a model figure may lie on the optimistic side of the block's
# only by what reading an output's table at the SDC's load loses to interpolation (Antbird-LMQ integration notes,
# section Timing models). Pessimism beyond 10 ps and 5% of the block's clock and data path would cost the core
# margin for nothing, and fails too.
OPTIMISM_PS = 0.5
DERATE = 0.05
MARGIN_PS = 10.0

# Sign of model less block when the model is the more pessimistic
PESSIMISTIC = {
    # a larger setup requirement asks the core's data to arrive earlier
    "setup": 1,
    # a larger hold requirement asks the core's data to stay longer after the edge
    "hold": 1,
    # a later clock-to-output arrival leaves the core less of the cycle
    "output": 1,
}


def fail(message):
    print(f"FAIL model_check: {message}")
    sys.exit(1)


def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("table with fewer than two points or a mismatched index")
    at = 1
    while at < len(index) - 1 and load > index[at]:
        at += 1
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def model_figure(pins, port, check, clock, load):
    if port not in pins:
        raise ValueError(f"the model has no pin {port}")
    wanted = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}[check]
    figures = []
    for timing in pins[port].find("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != wanted:
            continue
        for table in timing.groups:
            if check == "output" and table.kind in ("cell_rise", "cell_fall"):
                index = liberty.numbers(table.attributes["index_1"][0])
                figures.append(interpolate(index, liberty.numbers(table.attributes["values"][0]), load))
            elif check != "output" and table.kind in ("rise_constraint", "fall_constraint"):
                values = liberty.numbers(table.attributes["values"][0])
                if len(values) != 1:
                    raise ValueError(f"{port} {check} is not a scalar constraint")
                figures.append(values[0])
    if not figures:
        raise ValueError(f"the model has no {check} arc of {port} to {clock}")
    return max(figures)


def output_loads(sdc_path):
    loads = {}
    with open(sdc_path) as file:
        for line in file:
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
            if match:
                loads[match.group(2)] = float(match.group(1))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", nargs="+", required=True, help="block figures, one file a corner")
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=model.lib")
    parser.add_argument("--sdc", required=True, help="the mode's SDC, for the output loads")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        models = {}
        for item in options.lib:
            corner, path = item.split("=", 1)
            models[corner] = liberty.pins(liberty.read(path))
        loads = output_loads(options.sdc)
        rows = []
        for path in options.figures:
            with open(path) as file:
                rows += list(csv.DictReader(file, delimiter="\t"))
    except (OSError, ValueError) as error:
        fail(f"cannot read the inputs ({error})")
    if not rows:
        fail("no block figures")

    lines = [f"{'corner':<7}{'port':<15}{'check':<8}{'clock':<9}{'model ps':>10}{'block ps':>10}"
             f"{'diff ps':>10}{'lower ps':>10}{'upper ps':>10}  result"]
    over = []
    for row in rows:
        corner, port, check, clock = row["corner"], row["port"], row["check"], row["clock"]
        if corner not in models:
            fail(f"no model given for corner {corner}")
        if check not in PESSIMISTIC:
            fail(f"{corner} {port}: unknown check {check}")
        if check == "output" and port not in loads:
            fail(f"the SDC sets no load on {port}")
        try:
            model = model_figure(models[corner], port, check, clock, loads.get(port, 0.0))
        except (KeyError, ValueError) as error:
            fail(f"{corner} {port} {check}: {error}")
        block = float(row["block_ps"])
        lower = -OPTIMISM_PS
        upper = MARGIN_PS + DERATE * float(row["path_ps"])
        difference = model - block
        pessimism = PESSIMISTIC[check] * difference
        result = "ok"
        if pessimism < lower:
            result = "OPTIMISTIC"
            over.append(f"{corner} {port} {check} optimistic by {-pessimism:.1f} ps (bound {OPTIMISM_PS:g})")
        elif pessimism > upper:
            result = "PESSIMISTIC"
            over.append(f"{corner} {port} {check} pessimistic by {pessimism:.1f} ps (bound {upper:.1f})")
        lines.append(f"{corner:<7}{port:<15}{check:<8}{clock:<9}{model:>10.1f}{block:>10.1f}"
                     f"{round(difference, 1) + 0.0:>10.1f}{lower:>10.1f}{upper:>10.1f}  {result}")

    used = sorted({loads[row["port"]] for row in rows if row["check"] == "output"})
    lines.append("")
    lines.append(f"bounds: the model may be {OPTIMISM_PS:g} ps more optimistic than the block, and {MARGIN_PS:g} ps + "
                 f"{DERATE:.0%} of the block's clock and data path more pessimistic")
    lines.append(f"outputs read at the SDC's load of {', '.join(f'{load:g}' for load in used)} fF")
    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if over:
        fail("model and block differ beyond the bounds: " + "; ".join(over))
    print("PASS model_check")


if __name__ == "__main__":
    main()
