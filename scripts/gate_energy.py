#!/usr/bin/env python3
"""The energy rule of release 2.0's clock gates, group by group.

For each group that tests/gate_rates_tb.sv counts, the clock power that its
flops would save against the power of its gates:

  saving = flops x (clock-pin power + tree share) x (1 - enable rate)
           - gates x gate power

  flops            the group's flops in the final netlist, found by name
  clock-pin power  the mean of those flops' clock-pin power in the power run
                   (scripts/power_by_class.tcl, evaluation with the data
                   pins held), at the clock's 1 GHz: fJ a cycle = uW
  tree share       the clock buffers' and inverters' power over the clock
                   sinks (flops, clock gates, SRAMs); a closed gate also
                   stops the tree below it, so this is the upper figure
  enable rate      the gate's own enable (the entry's, in a bank)
  gate power       an ICGx2_ASAP7_75t_R clocked in every cycle: its clock
                   pin and internal energy at 1 GHz, --gate-uw (1.4 uW). The
                   internal power of the level's own clock gates in the same
                   run (the array's five in the tile, always open under the
                   virus) is printed beside it; their output nets' switching
                   is the gated tree's, not the gate's own

Decision: gate when the saving without the tree share is above zero.

usage: gate_energy.py RATES.log TILE_RUN SPINE_RUN [--gate-uw UW]
  RATES.log  the gate rates test's log (GATE lines)
  TILE_RUN   the folder of the tile's power run (instances and class files of u_tile_0)
  SPINE_RUN  the folder of the spine's power run
"""

import argparse
import gzip
import os
import re
import sys

# the flops of each group in the final netlists, by name (release 1.1's
# names, and 2.0's where its gates moved the registers into generate blocks)
GROUPS = {
    "queue.token_metadata": r"^u_queue\.((slot_base|tag)\[|g_meta_queue\[)",
    "results.descriptions": r"^u_results\.(entry_(port|slot|tag|last)\[|g_entry\[\d+\]\.stored_(port|slot|tag|last))",
    "results.entry_data": r"^u_results\.(entry_data\[|g_entry\[\d+\]\.stored_data)",
    "results.res_data": r"^u_results\.res_data\[",
    "regs.request": r"^u_regs\.request_(write|address|data)(\[|\$|$)",
    "regs.checked": r"^u_regs\.checked_(write|address|data|resp|target)(\[|\$|$)",
    "regs.staging": r"^u_regs\.(staging\[|g_staging\[)",
    "regs.response": r"^u_regs\.cfg_rsp_(rdata|resp)\[",
    "accumulate.total": r"^u_accumulate\.total\[",
    "array.pe_weights": r"^u_array\.g_column\[\d+\]\.g_cell\[\d+\]\.u_pe\.weight\[",
    "seq.loop": r"^u_seq\.(queue|head|token_head|token_final|group|slice|token|slice_beat|beat|pointer|block|first_slice|last_slice|last_group|last_token)(\[|\$|$)",
    "seq.heads": r"^u_seq\.((beat_heads|token_heads)\[|g_heads\[\d+\]\.stored_(beat|token))",
    "bridge.access": r"^u_bridge\.access_(write|address|wdata|strobe_full)(\[|\$|$)",
    "bridge.result": r"^u_bridge\.(resp|rdata)(\[|\$|$)",
    "axil.request_wdata": r"^u_axil\.(request_wdata|request_strobe_full)(\[|\$|$)",
    "axil.rdata": r"^u_axil\.rdata\[",
    "dispatch.copies": r"^u_dispatch\.((slices|groups)\[|g_copy\[\d+\]\.stored_(slices|groups))",
}
# groups clocked by clk_ctl, at half the core clock: their gate is clocked
# half as often
CONTROL_CLOCK = {"axil.request_wdata", "axil.rdata"}
# the groups that the release 2.0 RTL gates (the specification, Clock gates)
GATED_2_0 = {"queue.token_metadata", "results.descriptions", "results.entry_data", "results.res_data",
             "regs.request", "regs.checked", "regs.staging", "bridge.access", "bridge.result",
             "axil.request_wdata", "axil.rdata", "regs.response", "seq.heads", "dispatch.copies"}
RATE = re.compile(r"^GATE\s+(\S+)\s+(\S+)\s+flops\s+(\d+)\s+write_share\s+([0-9.]+)"
                  r"(?:\s+entries\s+(\d+)\s+entry_mean\s+([0-9.]+)\s+entry_max\s+([0-9.]+))?")
FIGURE = re.compile(r"^(CLASS|TOTAL)\s+(\S+)\s+(-?[0-9.]+) mW$")
COUNT = re.compile(r"^COUNT\s+flops (\d+)\s+clock_gates (\d+)\s+clock_buffers_inverters (\d+)\s+srams (\d+)")


def fail(message):
    print(f"FAIL  gate_energy  {message}")
    sys.exit(1)


def read_run(folder, label):
    classes = {}
    counts = None
    path = os.path.join(folder, f"class_{label}.txt")
    try:
        for line in open(path):
            found = FIGURE.match(line)
            if found:
                classes[found.group(2)] = float(found.group(3))
            found = COUNT.match(line)
            if found:
                counts = [int(value) for value in found.groups()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if counts is None:
        fail(f"{path} has no counts")
    rows = []
    path = os.path.join(folder, f"instances_{label}.tsv.gz")
    with gzip.open(path, "rt") as stream:
        next(stream)
        for line in stream:
            name, kind, internal, switching, leakage, total, pin = line.rstrip("\n").split("\t")
            rows.append((name.replace("\\", ""), kind, float(internal), float(total), float(pin) if pin else None))
    flops, gates, buffers, srams = counts
    tree_share = classes["clock_buffers_inverters"] / (flops + gates + srams)
    gate_power = [internal for name, kind, internal, total, pin in rows if kind == "gate"]
    return rows, tree_share, gate_power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rates")
    parser.add_argument("tile_run")
    parser.add_argument("spine_run")
    parser.add_argument("--gate-uw", type=float, default=1.4)
    options = parser.parse_args()

    rates = {}
    for line in open(options.rates):
        found = RATE.match(line)
        if found:
            level, name, flops, share, entries, mean, highest = found.groups()
            rates[name] = (level, int(flops), float(share), int(entries or 1),
                           float(mean) if mean else float(share), float(highest) if highest else float(share))
    if not rates:
        fail(f"{options.rates} holds no GATE line")

    runs = {"tile": read_run(options.tile_run, "mma_tb_dut_u_tile_0"),
            "spine": read_run(options.spine_run, "mma_tb_dut")}
    gate_uw = {}
    for level, (rows, tree_share, gate_power) in runs.items():
        gate_uw[level] = options.gate_uw
        measured = (f"internal power of its {len(gate_power)} clock gates in the run: mean "
                    f"{1e3 * sum(gate_power) / len(gate_power):.3f} uW, highest {1e3 * max(gate_power):.3f} uW"
                    if gate_power else "no clock gate in the run")
        print(f"{level}: tree share {1e3 * tree_share:.3f} uW a clock sink; gate counted at {gate_uw[level]:.3f} uW; {measured}")
    print()
    print(f"{'group':22s} {'level':6s} {'flops':>5s} {'gates':>5s} {'rate':>7s} {'pin uW':>7s} "
          f"{'saving mW':>10s} {'+tree mW':>9s} {'gates mW':>9s} {'net mW':>8s} {'net+tree':>9s}  decision")
    totals = {"tile": [0.0, 0.0], "spine": [0.0, 0.0]}
    gated = {"tile": [0.0, 0.0], "spine": [0.0, 0.0]}
    for name, pattern in GROUPS.items():
        if name not in rates:
            fail(f"no rate for {name} in {options.rates}")
        level, rtl_flops, share, entries, mean, highest = rates[name]
        rows, tree_share, gate_power = runs[level]
        matcher = re.compile(pattern)
        flops = [row for row in rows if row[1] == "register" and matcher.search(row[0])]
        if not flops:
            print(f"{name:22s} {level:6s} no flops of this name in the netlist")
            continue
        pin_mw = sum(row[4] for row in flops) / len(flops)
        rate = mean if entries > 1 else share
        saving = len(flops) * pin_mw * (1.0 - rate)
        tree = len(flops) * tree_share * (1.0 - rate)
        cost = entries * gate_uw[level] / 1e3 * (0.5 if name in CONTROL_CLOCK else 1.0)
        net = saving - cost
        decision = "gate" if net > 0 else "no gate"
        totals[level][0] += max(net, 0.0)
        totals[level][1] += max(net + tree, 0.0)
        if name in GATED_2_0:
            gated[level][0] += net
            gated[level][1] += net + tree
        if (net > 0) != (name in GATED_2_0):
            decision += " (2.0 gates it)" if name in GATED_2_0 else " (2.0 does not gate it)"
        print(f"{name:22s} {level:6s} {len(flops):5d} {entries:5d} {rate:7.4f} {1e3 * pin_mw:7.3f} "
              f"{saving:10.3f} {tree:9.3f} {cost:9.3f} {net:8.3f} {net + tree:9.3f}  {decision}")
    print()
    for title, table in (("every group the rule gates", totals), ("the groups that 2.0 gates", gated)):
        for level, (low, high) in table.items():
            print(f"expected saving, {title}, {level}: {low:.3f} to {high:.3f} mW"
                  + (f" (x8 tiles: {8 * low:.3f} to {8 * high:.3f} mW)" if level == "tile" else ""))
        cluster_low = 8 * table["tile"][0] + table["spine"][0]
        cluster_high = 8 * table["tile"][1] + table["spine"][1]
        print(f"expected saving, {title}, cluster: {cluster_low:.3f} to {cluster_high:.3f} mW")


if __name__ == "__main__":
    main()
