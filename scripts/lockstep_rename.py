#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KEPT = re.compile(r"^(sky130_fd_sc_hd__\w+|sky130_sram_1kbyte_1rw1r_32x256_8)$")
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")


def fail(message):
    print(f"lockstep_rename: {message}", file=sys.stderr)
    sys.exit(1)


def blank_comments_and_strings(text):
    """Same length as text, with comments and strings turned to spaces, so offsets still match."""
    out = list(text)
    i = 0
    while i < len(text):
        if text.startswith("//", i):
            end = text.find("\n", i)
            end = len(text) if end < 0 else end
        elif text.startswith("/*", i):
            end = text.find("*/", i + 2)
            if end < 0:
                fail("comment without an end")
            end += 2
        elif text[i] == '"':
            end = i + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            end += 1
        else:
            i += 1
            continue
        for k in range(i, end):
            if out[k] != "\n":
                out[k] = " "
        i = end
    return "".join(out)


def skip_space(code, i):
    while i < len(code) and code[i].isspace():
        i += 1
    return i


def skip_group(code, i):
    """From an opening parenthesis or bracket to just past its partner."""
    pairs = {"(": ")", "[": "]"}
    stack = [pairs[code[i]]]
    i += 1
    while i < len(code) and stack:
        if code[i] in pairs:
            stack.append(pairs[code[i]])
        elif code[i] == stack[-1]:
            stack.pop()
        i += 1
    if stack:
        fail("unbalanced brackets")
    return i


def declared_modules(code):
    return re.findall(r"\bmodule\s+(?:automatic\s+|static\s+)?([A-Za-z_][\w$]*)", code)


def is_instance(code, end):
    """An instantiation reads NAME [#(...)] INSTANCE [ranges] ( ... )."""
    i = skip_space(code, end)
    if i < len(code) and code[i] == "#":
        i = skip_space(code, i + 1)
        if i >= len(code) or code[i] != "(":
            return False
        i = skip_space(code, skip_group(code, i))
    name = IDENTIFIER.match(code, i)
    if not name:
        return False
    i = skip_space(code, name.end())
    while i < len(code) and code[i] == "[":
        i = skip_space(code, skip_group(code, i))
    return i < len(code) and code[i] == "("


def rename(text, names, prefix):
    code = blank_comments_and_strings(text)
    places = []
    for match in IDENTIFIER.finditer(code):
        word = match.group(0)
        if word not in names:
            continue
        before = code[:match.start()].rstrip()
        if re.search(r"\b(module|endmodule\s*:)$", before) or is_instance(code, match.end()):
            places.append(match.start())
    for start in reversed(places):
        text = text[:start] + prefix + text[start:]
    return text, len(places)


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with every module declared in them renamed.")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--list", type=Path, help="file list written for the simulator")
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z_]\w*", args.prefix):
        fail(f"prefix {args.prefix} is not an identifier")

    # MODULES OF THE COPY
    texts = {}
    names = set()
    for path in args.files:
        if not path.is_file():
            fail(f"no file {path}")
        texts[path] = path.read_text()
        for name in declared_modules(blank_comments_and_strings(texts[path])):
            if KEPT.match(name):
                fail(f"{path} declares {name}, which belongs to the kit and is never renamed")
            if name in names:
                fail(f"module {name} declared twice")
            names.add(name)
    if not names:
        fail("no module declared")

    # RENAMED COPIES
    args.out.mkdir(parents=True, exist_ok=True)
    written = []
    total = 0
    for path, text in texts.items():
        target = args.out / path.name
        if target in written:
            fail(f"two files named {path.name}")
        renamed, count = rename(text, names, args.prefix)
        _, missed = rename(renamed, names, args.prefix)
        if missed:
            fail(f"{path}: {missed} declarations or instances kept their names")
        target.write_text(renamed)
        written.append(target)
        total += count

    if args.list:
        args.list.write_text("".join(f"{path}\n" for path in written))
    print(f"lockstep_rename: {len(names)} modules, {total} names given the prefix {args.prefix} in {len(written)} files")


if __name__ == "__main__":
    main()
