#!/usr/bin/env python3
"""File list of a simulation: a level's RTL from its design file, the models of its SRAMs from the [[macro]]
entries of its sign-off configuration, its bench and files of its bench folder.

tools/sim_files.py [--rtl] [--models] [--bench] [--tb NAME]... [--sources] DESIGN_FILE SIGNOFF_CONFIG
"""

import argparse
import glob
import json
import os
import string
import sys
import tomllib


def fail(message):
    sys.exit(f"sim_files.py: {message}")


def read_configuration(path, chain):
    if path in chain:
        fail(f"{path} includes itself")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {path}: {error}")
    chain.append(path)
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        read_configuration(name, chain)
    return chain


def expand(pattern, variables):
    # Paths may hold *, environment variables and [vars] entries, as in the sign-off command.
    text = string.Template(pattern).safe_substitute(variables)
    if "$" in text:
        fail(f"unknown variable in {pattern}")
    if any(mark in text for mark in "*?["):
        names = sorted(glob.glob(text))
        if not names:
            fail(f"no file matches {pattern}")
        return names
    return [text]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design_file")
    parser.add_argument("config")
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--models", action="store_true")
    parser.add_argument("--bench", action="store_true")
    parser.add_argument("--tb", action="append", default=[], metavar="NAME")
    parser.add_argument("--sources", action="store_true",
                        help="every file read, with the bench's include folders and the configurations, for a checksum")
    options = parser.parse_args()

    if not os.path.isfile(options.design_file):
        fail(f"no design file {options.design_file} (make design-file, w256-patch or metal-patch writes a level's)")
    with open(options.design_file) as handle:
        design = json.load(handle)
    chain = read_configuration(options.config, [])

    # Configuration chain: variables and macros
    variables = dict(os.environ)
    macros = {}
    design_key = None
    for path in chain:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        variables.update(config.get("vars", {}))
        design_key = design_key or config.get("design")
        for macro in config.get("macro", []):
            macros.setdefault(macro["name"], []).extend(macro.get("model", []))

    # The check simulates the design file that it is given, which should be the one that sign-off judges.
    if design_key:
        named = string.Template(design_key).safe_substitute(variables)
        if os.path.normpath(named) != os.path.normpath(options.design_file):
            print(f"note: {options.config} names the design file {named}, and {options.design_file} is simulated",
                  file=sys.stderr)

    rtl = [f"+incdir+{folder}" for folder in design.get("inc", [])] + design["files"]

    models = []
    for name in design.get("macros", []):
        if not macros.get(name):
            fail(f"{options.config} gives no model of macro {name}")
        for pattern in macros[name]:
            models += expand(pattern, variables)

    bench = design["bench"]
    bench_lines = [f"+incdir+{folder}" for folder in bench["inc"]] + bench["files"]
    if not bench["files"]:
        fail(f"{options.design_file} names no bench file")
    bench_folder = os.path.dirname(bench["files"][0])
    tb_files = [os.path.join(bench_folder, name) for name in options.tb]

    lines = []
    if options.rtl:
        lines += rtl
    if options.models:
        lines += models
    if options.bench:
        lines += bench_lines
    lines += tb_files

    files = [line for line in lines if not line.startswith("+incdir+")]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        fail("missing " + " ".join(missing))

    if options.sources:
        folders = [line.removeprefix("+incdir+") for line in lines if line.startswith("+incdir+")]
        for folder in folders:
            files += sorted(glob.glob(os.path.join(folder, "*.sv")) + glob.glob(os.path.join(folder, "*.svh")))
        lines = [options.design_file] + chain + list(dict.fromkeys(files))

    print("\n".join(lines))


if __name__ == "__main__":
    main()
