#!/usr/bin/env python3
import os
import re
import shutil
import sys


def add_rect(lef, layer, rect):
    obstructions = lef.index("  OBS\n")
    match = re.compile(rf"    LAYER {layer}\b[^;]*;\n").search(lef, obstructions)
    if not match:
        sys.exit(f"views_damage: no {layer} obstruction")
    return lef[:match.end()] + f"      RECT {rect} ;\n" + lef[match.end():]


def drop_group(text, start, what):
    at = text.find(start)
    if at < 0:
        sys.exit(f"views_damage: {what} not found")
    depth, end = 0, text.index("{", at)
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if not depth:
                break
        end += 1
    return text[:at] + text[end + 1:]


def damage_views(source, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for name in os.listdir(source):
        if os.path.isfile(os.path.join(source, name)) and name not in ("lmq.lef", "lmq_func_FF.lib"):
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

    # LEF: ld_valid loses its pin, the reserved M6 track at 3.216 um is filled, and M3 gets a shape in the notch
    with open(os.path.join(source, "lmq.lef")) as file:
        lef = file.read()
    lef, count = re.subn(r"  PIN ld_valid\n.*?  END ld_valid\n", "", lef, flags=re.S)
    if count != 1:
        sys.exit("views_damage: pin ld_valid not found")
    lef = add_rect(lef, "M6", "0.000 3.168 205.200 3.264")
    lef = add_rect(lef, "M3", "150.000 100.000 151.000 101.000")
    with open(os.path.join(target, "lmq.lef"), "w") as file:
        file.write(lef)

    # Fast model: drain_data[0] loses its pin
    with open(os.path.join(source, "lmq_func_FF.lib")) as file:
        model = drop_group(file.read(), 'pin("drain_data[0]")', "pin drain_data[0]")
    with open(os.path.join(target, "lmq_func_FF.lib"), "w") as file:
        file.write(model)


def shift_arc(text, pin, timing_type, delta):
    at = text.find(f'pin("{pin}")')
    start = text.find(f"timing_type : {timing_type};", at)
    end = text.find("}\n      }", start)
    if at < 0 or start < 0 or end < 0:
        sys.exit(f"views_damage: {timing_type} of {pin} not found")
    shifted = re.sub(r'values\("([-\d.]+)"\)', lambda m: f'values("{float(m.group(1)) + delta:.5f}")',
                     text[start:end])
    return text[:start] + shifted + text[end:]


def damage_model(source, target):
    with open(source) as file:
        text = file.read()

    # ld_valid's setup moves 200 ps later, and its hold asks 20 ps less
    text = shift_arc(text, "ld_valid", "setup_rising", 200)
    text = shift_arc(text, "ld_valid", "hold_rising", -20)
    with open(target, "w") as file:
        file.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("views", "model"):
        sys.exit("usage: views_damage.py views SOURCE_DIR TARGET_DIR | model SOURCE_LIB TARGET_LIB")
    (damage_views if sys.argv[1] == "views" else damage_model)(sys.argv[2], sys.argv[3])
