#!/usr/bin/env python3
"""Late kit update on a copy of the kit"""

import argparse
import gzip
import importlib.util
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOL = "eco/kit_update.py"

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
VT_FLAVOURS = ("RVT", "LVT", "SLVT")
CELL_LIBRARIES = ("asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                  "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                  "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                  "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
SRAM_LIBRARIES = ("fakeram_256x64.lib", "fakeregfile_64x64.lib")

LOWER_FACTOR = 1.08
UPPER_FACTOR = 1.05
FACTORS = f"wire capacitance x{LOWER_FACTOR} on M1 to M3 and x{UPPER_FACTOR} on M4 to M7"

# Global-route demand of the block splits about evenly between M2 to M3 and M4 to M7, and clock nets use M4 to M7.
SIGNAL_FACTOR = 1.065
CLOCK_FACTOR = UPPER_FACTOR


class UpdateError(Exception):
    pass


def progress(text):
    print(f"kit_update: {text}", flush=True)


def layer_factor(layer):
    if 1 <= layer <= 3:
        return LOWER_FACTOR
    if 4 <= layer <= 7:
        return UPPER_FACTOR
    return None


def inside(path, folder):
    return os.path.commonpath([path, folder]) == folder


def load_ban_rule():
    path = os.path.join(ROOT, "scripts/check_targets.py")
    spec = importlib.util.spec_from_file_location("check_targets", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.banned_cells


def corner_libraries(corner):
    return [name.format(vt=vt, corner=corner) for vt in VT_FLAVOURS for name in CELL_LIBRARIES]


# Liberty

# The patterns start with the word itself and the line start is checked apart, because a pattern
# anchored at every line start is some thirty times slower on these files.
CELL_HEAD = re.compile(rb'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[ \t]*(\r?\n)(?=([ \t]*))')
ANY_CELL = re.compile(rb"cell\s*\(")


def at_line_start(text, position):
    return not text[text.rfind(b"\n", 0, position) + 1:position].strip()


def mark_cells(text, banned, source):
    names = []
    marked = []

    def mark(match):
        if not at_line_start(match.string, match.start()):
            return match.group(0)
        name = match.group(1).decode()
        names.append(name)
        if name not in banned:
            return match.group(0)
        marked.append(name)
        return match.group(0) + match.group(3) + b"dont_use : true ;" + match.group(2)

    text = CELL_HEAD.sub(mark, text)
    heads = sum(at_line_start(text, match.start()) for match in ANY_CELL.finditer(text))
    if not names or heads != len(names):
        raise UpdateError(f"{source}: parsed {len(names)} of {heads} cell groups")
    return text, names, marked


def update_liberty(platform, lib_out, banned):
    source_dir = os.path.join(platform, "lib/NLDM")
    marked_by_corner = {}
    lists = {}
    for corner, view in CORNERS:
        marked_by_corner[corner] = set()
        paths = []
        for name in corner_libraries(corner):
            source = os.path.join(source_dir, name)
            opener = gzip.open if name.endswith(".gz") else open
            with opener(source, "rb") as handle:
                text = handle.read()
            text, names, marked = mark_cells(text, banned, source)
            target = name[:-3] if name.endswith(".gz") else name
            with open(os.path.join(lib_out.stage, target), "wb") as handle:
                handle.write(text)
            marked_by_corner[corner].update(marked)
            paths.append(os.path.join(lib_out.final, target))
            progress(f"lib/{target}: {len(marked)} of {len(names)} cells marked dont_use")

        # copy the SRAM views
        for name in SRAM_LIBRARIES:
            shutil.copyfile(os.path.join(source_dir, name), os.path.join(lib_out.stage, name))
            paths.append(os.path.join(lib_out.final, name))
            progress(f"lib/{name}: copied unchanged")
        lists[view] = paths

    # Every corner must mark the same cells, or one of the copies was not read the way the ban was derived.
    reference = marked_by_corner["SS"]
    for corner, marked in marked_by_corner.items():
        if marked != reference:
            raise UpdateError(f"corner {corner} marks {len(marked)} cells, SS marks {len(reference)}: "
                              f"{' '.join(sorted(marked ^ reference)[:6])}")
    return lists, reference


# extraction rules

SECTION = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
TABLE = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+$")
OVERUNDER_TABLE = re.compile(r"Metal (\d+) OVER \d+ UNDER \d+$")
DIST = re.compile(r"DIST count (\d+) width \S+$")


def scale_token(token, factor):
    value = float(token)
    return token if value == 0 else f"{value * factor:.6g}"


def scale_rules(source, target):
    with open(source) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("Extraction Rules"):
        raise UpdateError(f"{source}: first line is not the OpenRCX title")
    section = table = None
    rows = None
    scaled = {}
    zero = {}
    kept = {}
    output = [lines[0], f"# generated by {TOOL} from the installed kit {source} with coupling and fringe "
                        f"capacitance x{LOWER_FACTOR} on M1 to M3 and x{UPPER_FACTOR} on M4 to M7, "
                        f"M8 and above and every resistance unchanged"]
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        where = f"{source}:{number}"

        # data line of an open table
        if rows:
            fields = text.split()
            try:
                [float(field) for field in fields]
            except ValueError:
                raise UpdateError(f"{where}: data line '{text}' of Metal {table[0]} {table[1]} does not parse")
            if table[1] != "RESOVER":
                if len(fields) != 4:
                    raise UpdateError(f"{where}: Metal {table[0]} {table[1]} line has {len(fields)} columns, "
                                      f"expected distance, coupling, fringe and resistance")
                factor = layer_factor(table[0])
                if factor:
                    fields[1] = scale_token(fields[1], factor)
                    fields[2] = scale_token(fields[2], factor)
                    line = " ".join(fields)
                    scaled[table[0]] = scaled.get(table[0], 0) + 1
                    zero[table[0]] = zero.get(table[0], 0) + (float(fields[1]) == float(fields[2]) == 0)
                else:
                    kept[table[0]] = kept.get(table[0], 0) + 1
            rows -= 1
            output.append(line)
            continue

        # table boundaries
        if rows == 0:
            if text != "END DIST":
                raise UpdateError(f"{where}: expected END DIST after the rows of Metal {table[0]} {table[1]}")
            rows = table = None
        elif match := SECTION.match(text):
            section = (int(match.group(1)), match.group(2))
            table = None
        elif match := TABLE.match(text) or OVERUNDER_TABLE.match(text):
            kind = match.group(2) if match.re is TABLE else "OVERUNDER"
            table = (int(match.group(1)), kind)
            if table != section:
                raise UpdateError(f"{where}: table '{text}' outside its section (open section {section})")
        elif match := DIST.match(text):
            if table is None:
                raise UpdateError(f"{where}: DIST outside a Metal table")
            rows = int(match.group(1))
        elif text.startswith(("Metal", "DIST", "END DIST")) or re.match(r"[-+.\d]", text):
            raise UpdateError(f"{where}: unparsed line '{text}'")
        output.append(line)
    if rows is not None:
        raise UpdateError(f"{source}: ends inside the table of Metal {table[0]} {table[1]}")

    for layer in range(1, 8):
        if not scaled.get(layer):
            raise UpdateError(f"{source}: no capacitance line of Metal {layer} found")
        progress(f"rcx_patterns.rules: Metal {layer}: {scaled[layer]} lines x{layer_factor(layer)} "
                 f"({zero[layer]} of them all zero)")
    for layer in sorted(kept):
        progress(f"rcx_patterns.rules: Metal {layer}: {kept[layer]} lines unchanged")
    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")


# layer RC for estimates

LAYER_RC = re.compile(r"^(set_layer_rc -layer M(\d+) .*-capacitance )(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc -(signal|clock) .*-capacitance )(\S+)(.*)$")


def scale_layer_rc(source, target):
    with open(source) as handle:
        lines = handle.read().splitlines()
    output = [f"# generated by {TOOL} from the installed kit {source} with {FACTORS}, resistance unchanged",
              "# M1 keeps the kit's 1e-10 placeholder unscaled because it stands for a negative fitted value."]
    layers = set()
    wires = set()
    for line in lines:
        if match := LAYER_RC.match(line):
            layer, value = int(match.group(2)), float(match.group(3))
            factor = layer_factor(layer)
            if factor and not (layer == 1 and value < 1e-6):
                line = f"{match.group(1)}{value * factor:.5E}{match.group(4)}"
            layers.add(layer)
        elif match := WIRE_RC.match(line):
            kind, value = match.group(2), float(match.group(3))
            factor = SIGNAL_FACTOR if kind == "signal" else CLOCK_FACTOR
            if kind == "signal":
                output.append(f"# Signal takes x{SIGNAL_FACTOR}, the mean of both factors, because its global-route "
                              f"demand splits about evenly between M2 to M3 and M4 to M7. Clock takes "
                              f"x{CLOCK_FACTOR} because clock nets route on M4 to M7.")
            line = f"{match.group(1)}{value * factor:.5E}{match.group(4)}"
            wires.add(kind)
        output.append(line)
    missing = [f"M{layer}" for layer in range(1, 8) if layer not in layers]
    missing += [f"set_wire_rc -{kind}" for kind in ("signal", "clock") if kind not in wires]
    if missing:
        raise UpdateError(f"{source}: no capacitance found for {', '.join(missing)}")
    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    progress("setRC.tcl: M1 to M7 and both wire estimates scaled")


# outputs

class Folder:
    """Written into stage, named by the final path"""

    def __init__(self, stage, final):
        self.stage = stage
        self.final = final
        os.makedirs(stage, exist_ok=True)


def previous_output(path):
    if not os.listdir(path):
        return True
    try:
        with open(os.path.join(path, "banned_cells.txt")) as handle:
            return handle.readline().startswith(f"# generated by {TOOL}")
    except OSError:
        return False


def write_update(platform, top):
    lib_dir = os.path.join(platform, "lib/NLDM")
    lib_out = Folder(os.path.join(top.stage, "lib"), os.path.join(top.final, "lib"))

    # scale the capacitance
    scale_rules(os.path.join(platform, "rcx_patterns.rules"), os.path.join(top.stage, "rcx_patterns.rules"))
    scale_layer_rc(os.path.join(platform, "setRC.tcl"), os.path.join(top.stage, "setRC.tcl"))

    # derive the ban
    flops, compound = load_ban_rule()(lib_dir)
    banned = flops | compound
    progress(f"banned: {len(flops)} drive-1 sequential cells, {len(compound)} SLVT AOI and OAI cells "
             f"of four or more inputs")

    # mark the Liberty copies
    lists, marked = update_liberty(platform, lib_out, banned)
    absent = sorted(banned - marked)
    progress(f"marked in every corner: {len(marked & flops)} sequential and {len(marked & compound)} compound cells")
    progress(f"{len(absent)} banned cells are in no library the flow reads: {' '.join(absent)}")
    if not marked & flops or not marked & compound:
        raise UpdateError("no banned cell found in the Liberty copies")

    # write the file lists
    for view, paths in lists.items():
        with open(os.path.join(lib_out.stage, f"{view}.txt"), "w") as handle:
            handle.write(" ".join(paths) + "\n")
    with open(os.path.join(lib_out.stage, "files.mk"), "w") as handle:
        handle.write(f"# generated by {TOOL} from the installed kit {platform} with banned cells marked dont_use "
                     f"and {FACTORS}\n")
        for view, paths in lists.items():
            handle.write(f"KIT_UPDATE_{view.upper()}_LIB_FILES = {' '.join(paths)}\n")
        handle.write(f"KIT_UPDATE_RCX_RULES = {os.path.join(top.final, 'rcx_patterns.rules')}\n")
        handle.write(f"KIT_UPDATE_RC_TCL = {os.path.join(top.final, 'setRC.tcl')}\n")
        handle.write(f"KIT_UPDATE_BANNED_CELLS = {os.path.join(top.final, 'banned_cells.txt')}\n")

    # write the ban list
    with open(os.path.join(top.stage, "banned_cells.txt"), "w") as handle:
        handle.write(f"# generated by {TOOL} from the installed kit {lib_dir}, the cells that the kit update bans "
                     f"(it also scales {FACTORS})\n")
        handle.write("".join(f"{name}\n" for name in sorted(banned)))


def run(platform, out):
    # check the folders
    real_platform = os.path.realpath(platform)
    real_out = os.path.realpath(out)
    if inside(real_out, real_platform) or inside(real_platform, real_out):
        raise UpdateError(f"output {out} overlaps the installed kit {platform}")
    if inside(real_out, os.path.realpath(ROOT)) and not inside(real_out, os.path.realpath(os.path.join(ROOT, "build"))):
        raise UpdateError(f"output {out} lies in the repository outside build/")
    if os.path.exists(out) and not (os.path.isdir(out) and previous_output(out)):
        raise UpdateError(f"{out} exists and holds no earlier output of {TOOL}")

    # check the inputs
    lib_dir = os.path.join(platform, "lib/NLDM")
    inputs = [os.path.join(lib_dir, name) for corner, _ in CORNERS for name in corner_libraries(corner)]
    inputs += [os.path.join(lib_dir, name) for name in SRAM_LIBRARIES]
    inputs += [os.path.join(platform, "rcx_patterns.rules"), os.path.join(platform, "setRC.tcl")]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise UpdateError(f"{len(missing)} input(s) missing from the kit: {' '.join(missing)}")
    progress(f"kit {platform}, {len(inputs)} inputs found")

    stage = out.rstrip("/") + ".partial"
    if os.path.exists(stage):
        shutil.rmtree(stage)
    try:
        write_update(platform, Folder(stage, out))
    except BaseException:
        shutil.rmtree(stage, ignore_errors=True)
        raise

    # Replace the earlier output only now, so a failed run never leaves a half-written folder in use.
    if os.path.exists(out):
        shutil.rmtree(out)
    os.rename(stage, out)
    progress(f"done, output in {out}")


def main():
    parser = argparse.ArgumentParser(description="Apply the late kit update to a copy of the installed kit")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--platform", help="installed ASAP7 platform (default $FLOW_HOME/platforms/asap7)")
    args = parser.parse_args()
    platform = args.platform
    if not platform:
        if not os.environ.get("FLOW_HOME"):
            sys.exit("kit_update: error: FLOW_HOME is not set, give --platform")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    try:
        run(os.path.abspath(platform), os.path.abspath(args.out))
    except (UpdateError, RuntimeError, OSError) as error:
        sys.exit(f"kit_update: error: {error}")


if __name__ == "__main__":
    main()
