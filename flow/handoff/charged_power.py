#!/usr/bin/env python3
"""The power of each instance that the sign-off run's drop analysis charged.

Taken from the sign-off run of the level, which must have been made on the
layout being handed over: its recorded checksum of the layout must equal
the file's. The table gives each instance with its cell, the power that the
power check found for it on the workload, and the power that the drop
analysis of each rail charged, which adds the macros' own figures and, for a
hardened block, the power of that block's own run.

usage: charged_power.py NAME SIGNOFF_RUN LAYOUT.def OUT.tsv
"""

import hashlib
import json
import os
import re
import sys

WATTS = re.compile(r'^set ::so::watts \[list (.*)\]$', flags=re.MULTILINE)
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')


def fail(name, message):
    print(f"FAIL  {name}_charged_power  {message}")
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def charged(name, path):
    """Instance to watts, from one rail's script of the drop analysis."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(name, f"cannot read {path}: {error}")
    found = WATTS.search(text)
    if not found:
        fail(name, f"{path} holds no list of charged power")
    words = [re.sub(r"\\(.)", r"\1", word) for word in QUOTED.findall(found.group(1))]
    if not words or len(words) % 2:
        fail(name, f"{path}: the list of charged power has {len(words)} words")
    watts = {}
    for instance, value in zip(words[0::2], words[1::2]):
        try:
            watts[instance] = float(value)
        except ValueError:
            fail(name, f"{path}: {instance} is charged '{value}'")
    return watts


def main():
    if len(sys.argv) != 5:
        print("usage: charged_power.py NAME SIGNOFF_RUN LAYOUT.def OUT.tsv")
        sys.exit(2)
    name, run, layout, out_path = sys.argv[1:]

    # the run must be of this layout
    try:
        report = json.load(open(os.path.join(run, "report.json")))
    except (OSError, ValueError) as error:
        fail(name, f"no sign-off report in {run}: {error}")
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        fail(name, f"the sign-off run in {run} records no {layout}")
    if recorded != checksum(layout):
        fail(name, f"the sign-off run in {run} was made on another {layout}; run the sign-off again")
    figures = report.get("figures", {})
    for figure in ("power_mw", "ir_drop_pct"):
        if figure not in figures:
            fail(name, f"the sign-off run in {run} has no figure {figure}")

    # the power check's own table
    power = {}
    try:
        stream = open(os.path.join(run, "power", "instances.tsv"))
    except OSError as error:
        fail(name, f"no instance table in {run}: {error}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(name, f"{run}/power/instances.tsv has an unknown header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(name, f"{run}/power/instances.tsv: a line that is not read: {line.strip()}")
            power[fields[0]] = (fields[1], float(fields[-1]))

    rails = {rail: charged(name, os.path.join(run, "ir", f"{rail}.tcl")) for rail in ("VDD", "VSS")}
    unknown = sorted(set(rails["VDD"]) - set(power))
    if unknown:
        fail(name, f"{len(unknown)} charged instances are not in the power table, such as {unknown[0]}")

    with open(out_path, "w") as out:
        out.write(f"# {name}: power charged by the drop analysis of the sign-off run in {run}\n")
        out.write(f"# layout {layout} sha256 {recorded}\n")
        out.write(f"# verdict {report.get('verdict')}, power_mw {figures['power_mw']:.3f}, "
                  f"ir_drop_pct {figures['ir_drop_pct']:.4f}\n")
        out.write("instance\tcell\tpower_w\tcharged_vdd_w\tcharged_vss_w\n")
        for instance in sorted(power):
            cell, total = power[instance]
            vdd = rails["VDD"].get(instance, 0.0)
            vss = rails["VSS"].get(instance, 0.0)
            out.write(f"{instance}\t{cell}\t{total:.6g}\t{vdd:.6g}\t{vss:.6g}\n")
    print(f"{name}_charged_power  {len(power)} instances, {sum(rails['VDD'].values()) * 1e3:.2f} mW charged on VDD, "
          f"{sum(rails['VSS'].values()) * 1e3:.2f} mW on VSS")


if __name__ == "__main__":
    main()
