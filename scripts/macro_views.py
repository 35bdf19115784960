#!/usr/bin/env python3
"""Run-time copies of the macros' Liberty views without their power groups."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

MACROS = ["fakeram7_2048x39", "fakeregfile_64x64"]
POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def skip_comment_or_string(text, index):
    """Index after a comment or quoted string that starts at index, else index."""
    if text.startswith("/*", index):
        end = text.find("*/", index + 2)
        return len(text) if end < 0 else end + 2
    if text[index] == '"':
        position = index + 1
        while position < len(text) and text[position] != '"':
            position += 2 if text[position] == "\\" else 1
        return position + 1
    return index


def group_end(text, opening):
    """Index after the brace that closes the group opened at index opening."""
    depth = 0
    index = opening
    while index < len(text):
        after = skip_comment_or_string(text, index)
        if after != index:
            index = after
            continue
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"group at offset {opening} is never closed")


def groups(text):
    """Every group as (name, argument, start, body start, end), in order, nested ones too."""
    found = []
    header = re.compile(r"([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{")
    index = 0
    while index < len(text):
        after = skip_comment_or_string(text, index)
        if after != index:
            index = after
            continue
        match = header.match(text, index)
        if match and (index == 0 or not (text[index - 1].isalnum() or text[index - 1] == "_")):
            end = group_end(text, match.end() - 1)
            found.append((match.group(1), match.group(2).strip().strip('"'), index, match.end(), end))
            index = match.end()
            continue
        index += 1
    return found


def strip_power(text):
    """The text without power groups and leakage attributes, and how many of each went."""
    removed = {name: 0 for name in POWER_GROUPS + POWER_ATTRIBUTES}
    spans = []
    for name, argument, start, body, end in groups(text):
        if name in POWER_GROUPS and not any(a <= start < b for a, b in spans):
            spans.append((start, end))
            removed[name] += 1
    for name in POWER_ATTRIBUTES:
        for match in re.finditer(rf"(?<![\w]){name}\s*:\s*[^;]*;", text):
            spans.append((match.start(), match.end()))
            removed[name] += 1
    pieces = []
    last = 0
    for start, end in sorted(spans):
        # Take the whole line when the item stood alone on it
        line_start = text.rfind("\n", 0, start) + 1
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end
        if not text[line_start:start].strip() and not text[end:line_end].strip():
            start, end = line_start, min(line_end + 1, len(text))
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    return "".join(pieces), removed


def outline(text):
    """Pins, buses and timing groups by their path of group names, each timing group with its text."""
    found = groups(text)
    items = []
    for index, (name, argument, start, body, end) in enumerate(found):
        if name not in ("pin", "bus", "bundle", "timing"):
            continue
        path = [f"{n}({a})" for n, a, s, b, e in found[:index] if s < start < e]
        path.append(f"{name}({argument})")
        if name == "timing":
            items.append((" / ".join(path), " ".join(text[body:end].split())))
        else:
            items.append((" / ".join(path), ""))
    return items


def power_left(text):
    names = [name for name, *_ in groups(text) if name in POWER_GROUPS]
    for name in POWER_ATTRIBUTES:
        names += re.findall(rf"(?<![\w]){name}\s*:", text)
    return names


STA_SCRIPT = """
read_liberty {library}
set cell [get_lib_cells {cell}]
foreach pin [get_lib_pins -of_objects $cell] {{
  puts "pin [get_full_name $pin] [get_property $pin direction]"
}}
foreach arc [concat {{*}}[get_timing_edges -of_objects $cell]] {{
  puts "arc [$arc full_name] [$arc role] when=[$arc when] arcs=[llength [$arc timing_arcs]]"
}}
read_verilog {netlist}
link_design holder
report_power -instances [get_cells u_macro] -digits 6
"""


def sta_view(library, cell, folder):
    """Pins, arcs and the instance's power as sta reads them."""
    netlist = folder / f"{cell}_holder.v"
    netlist.write_text(f"module holder ();\n  {cell} u_macro ();\nendmodule\n")
    script = folder / f"{cell}_{library.parent.name}.tcl"
    script.write_text(STA_SCRIPT.format(library=library, cell=cell, netlist=netlist))
    result = subprocess.run(["sta", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    if result.returncode != 0 or re.search(r"^Error", output, re.M):
        raise RuntimeError(f"sta could not read {library}:\n{output[-2000:]}")
    pins = sorted(line for line in output.splitlines() if line.startswith("pin "))
    arcs = sorted(line for line in output.splitlines() if line.startswith("arc "))
    power = None
    for line in output.splitlines():
        words = line.split()
        if words and words[-1] == "u_macro" and len(words) == 5:
            power = [float(word) for word in words[:4]]
    if power is None:
        raise RuntimeError(f"no power line for u_macro from sta on {library}:\n{output[-2000:]}")
    return pins, arcs, power


def check(results, name, ok, detail=""):
    print(f"{'pass' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
    if not ok:
        results.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", help="folder of the kit's views (default: the asap7 platform's NLDM folder)")
    parser.add_argument("--out", default="build/views")
    args = parser.parse_args()

    if args.source:
        source = pathlib.Path(args.source)
    elif os.environ.get("FLOW_HOME"):
        source = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    else:
        sys.exit("FAIL  FLOW_HOME is not set and no --source was given")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = []
    for cell in MACROS:
        original_path = source / f"{cell}.lib"
        copy_path = out / f"{cell}.lib"
        if not original_path.is_file():
            check(failures, f"{cell}: kit view", False, f"{original_path} missing")
            continue
        original = original_path.read_text()
        try:
            stripped, removed = strip_power(original)
        except ValueError as error:
            check(failures, f"{cell}: kit view read", False, str(error))
            continue
        copy_path.write_text(stripped)
        print(f"{cell}: removed " + ", ".join(f"{count} {name}" for name, count in removed.items()))

        # Structure of the text
        left = power_left(stripped)
        check(failures, f"{cell}: no power groups left", not left, " ".join(sorted(set(left))))
        before = outline(original)
        after = outline(stripped)
        lost = [path for path, body in before if (path, body) not in after]
        pin_count = sum(1 for path, body in before if not body)
        timing_count = sum(1 for path, body in before if body)
        check(failures, f"{cell}: every pin and timing group kept", pin_count > 0 and timing_count > 0
              and not lost and len(before) == len(after),
              f"{pin_count} pins and buses, {timing_count} timing groups"
              + (f", changed: {' '.join(lost[:3])}" if lost else ""))

        # The same as sta reads it
        with tempfile.TemporaryDirectory(dir=out) as scratch:
            folder = pathlib.Path(scratch)
            for sub in ("kit", "copy"):
                (folder / sub).mkdir()
            try:
                kit_pins, kit_arcs, kit_power = sta_view(original_path.resolve(), cell, folder / "kit")
                copy_pins, copy_arcs, copy_power = sta_view(copy_path.resolve(), cell, folder / "copy")
            except (RuntimeError, subprocess.TimeoutExpired, FileNotFoundError) as error:
                check(failures, f"{cell}: read by sta", False, str(error))
                continue
        check(failures, f"{cell}: read by sta", True)
        check(failures, f"{cell}: sta sees the same pins and arcs",
              kit_pins == copy_pins and kit_arcs == copy_arcs and kit_arcs,
              f"{len(copy_pins)} pins, {len(copy_arcs)} arcs (kit {len(kit_pins)}, {len(kit_arcs)})")
        check(failures, f"{cell}: no power of its own", copy_power[3] == 0.0,
              f"{copy_power[3]:g} W in the copy, {kit_power[3]:g} W in the kit's view")

    print(f"macro views: {len(failures)} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
