#!/usr/bin/env python3
"""One constraints file for each mode of a level, as its sign-off reads them.

Takes the [[mode]] tables of the level's sign-off configuration, joins each
mode's SDC files in their order, and sets SIGNOFF_MODE ahead of them, as the
sign-off run does, since a file read in several modes chooses its mode by it.

usage: mode_sdc.py CONFIG.toml PREFIX
writes PREFIX_MODE.sdc for each mode and prints their names
"""

import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        print("usage: mode_sdc.py CONFIG.toml PREFIX")
        sys.exit(2)
    config, prefix = sys.argv[1:]
    with open(config, "rb") as stream:
        modes = tomllib.load(stream).get("mode", [])
    if not modes:
        print(f"FAIL  mode_sdc  {config} has no [[mode]]")
        sys.exit(1)
    for mode in modes:
        extra = sorted(set(mode) - {"name", "sdc"})
        if extra:
            print(f"FAIL  mode_sdc  mode {mode.get('name')} of {config} has {', '.join(extra)}, which this copy leaves out")
            sys.exit(1)
        path = f"{prefix}_{mode['name']}.sdc"
        with open(path, "w") as out:
            out.write(f"# mode {mode['name']} as the sign-off of {config} reads it: {' '.join(mode['sdc'])}\n")
            out.write(f"set ::env(SIGNOFF_MODE) {mode['name']}\n")
            for sdc in mode["sdc"]:
                out.write(f"\n# {sdc}\n")
                with open(sdc) as source:
                    out.write(source.read())
        print(path)


if __name__ == "__main__":
    main()
