#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import sys
from pathlib import Path

NAME = "gds_layers"
REMOVED = ("V7", "M8", "V8", "M9", "V9", "Pad")
REMOVED_WORD = re.compile(r"\b(V7|M8|V8|M9|V9|Pad)\b")


class CheckError(Exception):
    pass


def verdict(ok, text):
    print(f"{NAME}: {'PASS' if ok else 'FAIL'} {text}")
    sys.exit(0 if ok else 1)


# KIT LAYER NAMES

def kit_layers(kit):
    """(layer, datatype) pairs of the kit, each with the names that its
    KLayout technology and layer properties give it."""
    names = {}
    lyt = (kit / "KLayout" / "asap7.lyt").read_text()
    for name, layer, datatype in re.findall(r"'([^':]+?) : (\d+)/(\d+)'", lyt):
        names.setdefault((int(layer), int(datatype)), set()).add(name.strip())
    for name, layer, datatype in re.findall(r"<symbols>(\w+)='(\d+)/(\d+)'</symbols>", lyt):
        names.setdefault((int(layer), int(datatype)), set()).add(name)
    lyp = (kit / "KLayout" / "asap7.lyp").read_text()
    for block in re.findall(r"<properties>(.*?)</properties>", lyp, flags=re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), set()).add(name.group(1).split()[0])
    if not names:
        raise CheckError(f"no layer names found in the kit's KLayout files under {kit}")
    return names


def is_removed(name):
    return name.split(".")[0] in REMOVED


# GDS

def gds_layers(gds, names):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    above = {layer for (layer, _), labels in names.items() if any(is_removed(label) for label in labels)}
    used = []
    faults = []
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    for layer, datatype, index in layers:
        if top.bbox_per_layer(index).empty():
            continue
        labels = sorted(names.get((layer, datatype), ()))
        used.append(f"{layer}/{datatype}")
        if layer in above:
            shapes = sum(1 for _ in top.begin_shapes_rec(index))
            faults.append(f"{shapes} shapes on {layer}/{datatype} ({', '.join(labels) or 'above M7'})")
        elif not labels:
            faults.append(f"shapes on {layer}/{datatype}, a layer the kit does not name")
    if not used:
        raise CheckError(f"{gds} holds no shape")
    return top.name, used, faults


# DERIVATION FROM THE KIT

def read_removals(path):
    removals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\S+): (.+)", line)
        if not match:
            raise CheckError(f"{path}:{number}: unreadable line: {line}")
        removals.setdefault(match.group(1), []).append(match.group(2).strip())
    return removals


def derive_lef(text, listed):
    """The kit's technology LEF less the listed LAYER, VIA and VIARULE blocks."""
    kept = []
    block = []
    header = None
    used = set()
    for line in text.split("\n"):
        if header is None:
            match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
            if match:
                header = (match.group(1).lower(), match.group(2))
                block = [line]
            else:
                kept.append(line)
            continue
        block.append(line)
        if re.match(rf"^END\s+{re.escape(header[1])}\s*$", line):
            entry = f"{header[0]} {header[1]}"
            if entry in listed:
                names_layer = header[1] in REMOVED or any(
                    re.match(r"^\s+LAYER\s+(\S+)\s*;", inner) and inner.split()[1] in REMOVED for inner in block)
                if not names_layer:
                    raise CheckError(f"the list removes {entry}, which has nothing on V7 to Pad")
                used.add(entry)
            else:
                kept.extend(block)
            header = None
    return "\n".join(kept), used


def derive_lines(text, listed):
    kept = []
    used = set()
    for line in text.split("\n"):
        if line.strip() in listed:
            used.add(line.strip())
        else:
            kept.append(line)
    return "\n".join(kept), used


def derive_lyt(text, listed):
    used = set()
    for entry in re.findall(r"'[^']*? : \d+/\d+';?", text):
        if f"layer map {entry}" in listed:
            used.add(f"layer map {entry}")
            text = text.replace(entry, "", 1)
    text = text.replace(";')", "')")
    lines, more = derive_lines(text, listed)
    return lines, used | more


def derive_lyp(text, listed):
    used = set()
    kept = []
    start = 0
    for match in re.finditer(r"\n <properties>.*?\n </properties>", text, flags=re.S):
        kept.append(text[start:match.start()])
        name = re.search(r"<name>([^<]*)</name>", match.group(0))
        entry = "layer " + " ".join(name.group(1).split()) if name else ""
        if entry in listed:
            used.add(entry)
        else:
            kept.append(match.group(0))
        start = match.end()
    kept.append(text[start:])
    return "".join(kept), used


DERIVED = {
    "lef/asap7_tech_1x_201209.lef": derive_lef,
    "KLayout/asap7.lyt": derive_lyt,
    "KLayout/asap7.lyp": derive_lyp,
    "setRC.tcl": derive_lines,
    "openRoad/make_tracks.tcl": derive_lines,
}

# Rewritten tables whose derivation is not a plain removal of entries.
NOT_JUDGED = ("rcx_patterns.rules", "openlane/config.tcl")


def first_difference(expected, actual):
    for number, (left, right) in enumerate(zip(expected.split("\n"), actual.split("\n")), 1):
        if left != right:
            return f"line {number}: kit gives '{left.strip()[:60]}', platform has '{right.strip()[:60]}'"
    return f"the kit's text has {expected.count(chr(10)) + 1} lines, the platform's {actual.count(chr(10)) + 1}"


def platform_origin(kit, platform):
    removals = read_removals(platform / "removed.txt")
    faults = []
    for file, derive in DERIVED.items():
        listed = set(removals.get(file, []))
        for entry in listed:
            if derive is not derive_lef and not REMOVED_WORD.search(entry):
                faults.append(f"{file}: listed removal '{entry}' names no layer above M7")
        expected, used = derive((kit / file).read_text(), listed)
        actual = (platform / file).read_text()
        if expected != actual:
            faults.append(f"{file} is not the kit's less the listed entries, {first_difference(expected, actual)}")
        for entry in sorted(listed - used):
            faults.append(f"{file}: listed removal '{entry}' not found in the kit")
        for number, line in enumerate(actual.split("\n"), 1):
            if REMOVED_WORD.search(line) and not line.lstrip().startswith("#"):
                faults.append(f"{file}:{number} still names a removed layer: {line.strip()[:60]}")
                break

    same = 0
    for path in sorted(platform.rglob("*")):
        if path.is_dir():
            continue
        relative = path.relative_to(platform).as_posix()
        if relative in DERIVED or relative in NOT_JUDGED or relative == "removed.txt":
            continue
        original = kit / relative
        if not original.exists():
            faults.append(f"{relative} is not in the kit")
        elif not filecmp.cmp(path, original, shallow=False):
            faults.append(f"{relative} differs from the kit's")
        else:
            same += 1
    listed = sum(len(entries) for file, entries in removals.items() if file in DERIVED)
    return listed, same, faults


def stream_technology(lyt, kit, platform):
    """The technology that streamed the GDS must be the platform's, with
    only its LEF list filled in, and each LEF it reads the platform's tech
    LEF or a kit file."""
    faults = []
    template = (platform / "KLayout" / "asap7.lyt").read_text().split("\n")
    actual = lyt.read_text().split("\n")
    if len(template) != len(actual):
        return [f"{lyt} has {len(actual)} lines, the platform's technology {len(template)}"]
    lefs = []
    for number, (left, right) in enumerate(zip(template, actual), 1):
        if "<lef-files>" in left and "<lef-files>" in right:
            lefs = re.findall(r"<lef-files>([^<]+)</lef-files>", right)
        elif left != right:
            faults.append(f"{lyt}:{number} differs from the platform's technology: '{right.strip()[:60]}'")
    if not lefs:
        faults.append(f"{lyt} lists no LEF")
    technology = platform / "lef" / "asap7_tech_1x_201209.lef"
    for lef in lefs:
        path = (lyt.parent / lef).resolve()
        if not path.exists():
            faults.append(f"{lyt} reads a missing LEF {lef}")
        elif path.name == technology.name:
            if not filecmp.cmp(path, technology, shallow=False):
                faults.append(f"{lyt} reads a technology LEF other than the platform's: {path}")
        elif not (kit / "lef" / path.name).exists() or not filecmp.cmp(path, kit / "lef" / path.name, shallow=False):
            faults.append(f"{lyt} reads {path}, which is not the kit's")
    return faults


def main():
    flow_dir = Path(os.environ.get("FLOW_DIR", "build/flow"))
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("--gds", type=Path, default=flow_dir / "final.gds")
    parser.add_argument("--kit", type=Path, default=flow_home / "platforms" / "asap7")
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("PLATFORM_DIR", "build/platform/asap7_7m")))
    parser.add_argument("--stream-lyt", type=Path, default=flow_dir / "klayout.lyt")
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.stream_lyt, arguments.kit / "KLayout" / "asap7.lyt",
                 arguments.platform / "removed.txt"):
        if not path.exists():
            verdict(False, f"missing input {path}")

    try:
        names = kit_layers(arguments.kit)
        top, used, gds_faults = gds_layers(arguments.gds, names)
        listed, same, origin_faults = platform_origin(arguments.kit, arguments.platform)
        origin_faults += stream_technology(arguments.stream_lyt, arguments.kit, arguments.platform)
    except CheckError as error:
        verdict(False, str(error))
    except ImportError as error:
        verdict(False, f"no klayout module in {sys.executable}: {error}")
    except (OSError, RuntimeError, UnicodeDecodeError) as error:
        verdict(False, f"could not read the inputs: {error}")

    print(f"{NAME}: {arguments.gds} ({top}) has shapes on {len(used)} layers: {' '.join(used)}")
    print(f"{NAME}: {', '.join(NOT_JUDGED)} rewritten by the platform step, not judged here")
    for fault in gds_faults + origin_faults:
        print(f"{NAME}: {fault}")
    if gds_faults or origin_faults:
        verdict(False, f"{len(gds_faults)} layers of the GDS above M7 or unnamed, "
                       f"{len(origin_faults)} faults in the platform's derivation from the kit")
    verdict(True, f"no shape above M7 on the {len(used)} layers of the GDS; technology LEF, lyt, lyp, setRC "
                  f"and tracks are the kit's less {listed} listed entries, {same} other platform files equal the kit's, "
                  f"the stream technology is the platform's")


if __name__ == "__main__":
    main()
