#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

STORE_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
LEFT_OUT = {"sky130_sram_2kbyte_1rw1r_32x512_8"}
SLEW_LIMITED_BUSES = ("addr0", "addr1", "wmask0")
ANTENNA_GATE_AREA = "0.06"


def fail(message):
    print(f"macros: {message}", file=sys.stderr)
    sys.exit(1)


def find_views(kit):
    lef_dir, lib_dir, gds_dir = kit / "lef", kit / "lib", kit / "gds"
    for folder in (lef_dir, lib_dir, gds_dir):
        if not folder.is_dir():
            fail(f"no folder {folder}")

    macros = {}
    for lef in sorted(lef_dir.glob("*.lef")):
        name = lef.stem
        if name in LEFT_OUT:
            continue
        gds = gds_dir / f"{name}.gds"
        if not gds.is_file():
            fail(f"{name} has a LEF but no GDS")
        libs = {}
        for lib in sorted(lib_dir.glob(f"{name}_*.lib")):
            corner = lib.stem[len(name) + 1:]
            libs[corner] = str(lib)
        if not libs:
            fail(f"{name} has no Liberty view")
        macros[name] = {"lef": str(lef), "gds": str(gds), "lib": libs}

    if STORE_MACRO not in macros:
        fail(f"{STORE_MACRO} is missing from {kit}")
    return macros


# LIBERTY WITHOUT THE PIN SLEW LIMIT
def relax_liberty(source, target):
    text = source.read_text()
    pattern = re.compile(r"(bus\((\w+)\)\{[^{}]*?)\n\s*max_transition\s*:\s*0\.04\s*;")
    removed = []

    def drop(match):
        removed.append(match.group(2))
        return match.group(1)

    text = pattern.sub(drop, text)
    if sorted(removed) != sorted(SLEW_LIMITED_BUSES):
        fail(f"{source.name}: expected the 0.04 ns limit on {', '.join(SLEW_LIMITED_BUSES)}, "
             f"found it on {', '.join(removed) or 'none'}")
    if re.search(r"max_transition\s*:\s*0\.04\s*;", text):
        fail(f"{source.name}: a 0.04 ns limit is left outside the address and mask buses")
    target.write_text(text)
    return removed


# LEF WITH ANTENNA GATE AREA ON INPUTS
def add_antenna_area(source, target):
    lines = source.read_text().splitlines(keepends=True)
    if any("ANTENNA" in line for line in lines):
        fail(f"{source.name} already has antenna values")
    out = []
    inputs = 0
    for line in lines:
        out.append(line)
        if re.fullmatch(r"\s*DIRECTION\s+INPUT\s*;\s*", line):
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
            inputs += 1
    pins = sum(1 for line in lines if re.match(r"\s*PIN\s", line))
    if inputs == 0 or inputs >= pins:
        fail(f"{source.name}: {inputs} input pins of {pins}")
    target.write_text("".join(out))
    return inputs


def write_lists(macros, out):
    (out / "macros.json").write_text(json.dumps(macros, indent=2) + "\n")

    def words(key):
        return " \\\n    ".join(macros[name][key] for name in sorted(macros))

    store = macros[STORE_MACRO]
    typical = store["lib"]["TT_1p8V_25C"]
    (out / "macros.mk").write_text(
        f"MACRO_NAMES := {' '.join(sorted(macros))}\n"
        f"MACRO_LEFS := \\\n    {words('lef')}\n"
        f"MACRO_GDS := \\\n    {words('gds')}\n"
        f"STORE_MACRO := {STORE_MACRO}\n"
        f"STORE_LEF := {store['lef']}\n"
        f"STORE_GDS := {store['gds']}\n"
        f"STORE_LIB := {typical}\n"
    )
    (out / "macros.tcl").write_text(
        f"set macro_names {{{' '.join(sorted(macros))}}}\n"
        f"set macro_lefs {{{' '.join(macros[name]['lef'] for name in sorted(macros))}}}\n"
        f"set macro_gds {{{' '.join(macros[name]['gds'] for name in sorted(macros))}}}\n"
        f"set store_macro {STORE_MACRO}\n"
        f"set store_lef {store['lef']}\n"
        f"set store_lib {typical}\n"
    )


def main():
    parser = argparse.ArgumentParser(description="List the kit's SRAM macros and make run-time copies of the store macro's views.")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--pdk", default=os.environ.get("PDK", "sky130A"))
    parser.add_argument("--out", default="build/macros")
    args = parser.parse_args()

    if not args.pdk_root:
        fail("PDK_ROOT is not set")
    kit = Path(args.pdk_root) / args.pdk / "libs.ref" / "sky130_sram_macros"
    macros = find_views(kit)

    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)

    store = macros[STORE_MACRO]
    if list(store["lib"]) != ["TT_1p8V_25C"]:
        fail(f"{STORE_MACRO} now has the views {', '.join(store['lib'])}; derates assume a typical view only")
    lib = out / f"{STORE_MACRO}_TT_1p8V_25C.lib"
    lef = out / f"{STORE_MACRO}.lef"
    buses = relax_liberty(Path(store["lib"]["TT_1p8V_25C"]), lib)
    inputs = add_antenna_area(Path(store["lef"]), lef)
    store["lib"]["TT_1p8V_25C"] = str(lib)
    store["lef"] = str(lef)

    write_lists(macros, out)
    print(f"macros: {len(macros)} macros in {out}; {STORE_MACRO}: slew limit dropped on "
          f"{', '.join(buses)}, antenna area on {inputs} inputs")


if __name__ == "__main__":
    main()
