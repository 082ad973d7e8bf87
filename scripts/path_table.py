#!/usr/bin/env python3
"""Sorts the failing endpoints of a placed level by pipeline stage and by cause.

Reads the table that flow/path_table.tcl writes and prints a reStructuredText table with the count
and worst slack of each stage and cause.
"""
import argparse
import csv
import re
import sys

# register or pin name patterns against the stage of the specification's stage table
TOP_STAGES = [
    (r"^in_data|^in_valid|^u_input_feeder\.(in_data_q|in_valid_q)", "input register"),
    (r"^u_input_feeder\.(fill|read_pointer|write_pointer|read_valid|started)", "feeder control"),
    (r"^u_input_feeder\.u_", "feeder macros"),
    (r"^u_input_feeder\.", "1 feeder window"),
    (r"^u_gradient_reduce\.u_accumulators\.tap_q", "1 broadcast"),
    (r"^u_tile_\d\./(tap_in|sym_)", "2 tile inputs"),
    (r"^u_tile_\d\./dly_in", "8 delayed window"),
    (r"^u_tile_\d\./cfg_mode", "7 mode copy"),
    (r"^u_tile_\d\./rst_n", "reset"),
    (r"^u_delay_line\.u_", "delay macros"),
    (r"^u_delay_line\.", "7 delay line"),
    (r"^u_gradient_reduce\.u_pair_", "11 pair sums"),
    (r"^u_gradient_reduce\.u_quad_", "12 quad sums"),
    (r"^u_gradient_reduce\.u_eight", "13 eight-way sum"),
    (r"^u_gradient_reduce\.u_accumulators\.(accumulator_q|u_accumulator_gate)", "14 accumulators"),
    (r"^u_axi_regfile\.(adapt_q|step_q|mode_q|hold_q|start_q|start_valid_q)", "core settings"),
    (r"^u_axi_regfile\.", "axi"),
    (r"^out_|^valid_q", "5 output"),
    (r"^u_reset_control\.", "reset"),
    (r"^scan_", "scan"),
]
TILE_STAGES = [
    (r"^u_filter\.(tap_q|symbol_q|symbol_valid_q)", "2 tap and window registers"),
    (r"^u_filter\.product", "3 filter products"),
    (r"^u_filter\.sum", "4 filter sums"),
    (r"^u_filter\.(out_q|out_valid_q)|^u_filter\.u_out_gate", "5 output"),
    (r"^u_error\.(square|stage6)", "6 squares"),
    (r"^u_error\.(distance|stage7|mode_q)", "7 ring and radius"),
    (r"^u_error\.error", "8 error"),
    (r"^u_gradient\.delayed", "8 delayed window"),
    (r"^u_gradient\.product", "9 gradient products"),
    (r"^u_gradient\.grad", "10 gradient output"),
    (r"^grad_out|^out_data|^scan_", "10 ports"),
]


def stage_of(name, stages):
    for pattern, stage in stages:
        if re.search(pattern, name):
            return stage
    return "other"


def cause_of(row, args):
    arrival = float(row["arrival"])
    wire = float(row["wire_delay"])
    if "regfile" in (row["start_kind"], row["end_kind"]):
        return "macro access"
    if float(row["distance_um"]) >= args.strip_um or wire >= args.wire_share * arrival:
        return "wire"
    if int(row["max_fanout"]) >= args.fanout:
        return "fanout"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--level", choices=["lane_tile", "pol_tracker"], required=True)
    parser.add_argument("--strip-um", type=float, default=60.0)
    parser.add_argument("--wire-share", type=float, default=0.3)
    parser.add_argument("--fanout", type=int, default=24)
    parser.add_argument("--failing-below", type=float, default=0.0)
    args = parser.parse_args()
    stages = TOP_STAGES if args.level == "pol_tracker" else TILE_STAGES

    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "slack" not in rows[0]:
        sys.exit(f"path_table: {args.table} has no endpoints or no slack column")

    groups = {}
    unknown = []
    for row in rows:
        slack = float(row["slack"])
        if slack >= args.failing_below:
            continue
        stage = stage_of(row["endpoint"], stages)
        if stage == "other":
            unknown.append(row["endpoint"])
        key = (stage, cause_of(row, args))
        entry = groups.setdefault(key, {"count": 0, "worst": slack, "example": row})
        entry["count"] += 1
        if slack <= entry["worst"]:
            entry["worst"] = slack
            entry["example"] = row
    if unknown:
        sys.exit(f"path_table: no stage for {len(unknown)} endpoints, such as {unknown[:5]}")

    def order(key):
        number = re.match(r"\d+", key[0])
        return (int(number.group()) if number else 99, key)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("stage", "cause", "endpoints", "worst (ps)", "worst path", "cells", "wire (ps)", "distance (um)"):
        print(f"   {'*' if heading == 'stage' else ' '} - {heading}")
    for key in sorted(groups, key=order):
        entry = groups[key]
        row = entry["example"]
        start = row["startpoint"].split("$")[0]
        end = row["endpoint"].split("$")[0]
        cells = [key[0], key[1], str(entry["count"]), f"{entry['worst']:+.1f}", f"``{start}`` to ``{end}``",
                 row["cells"], row["wire_delay"], row["distance_um"]]
        for index, cell in enumerate(cells):
            print(f"   {'*' if index == 0 else ' '} - {cell}")
    total = sum(entry["count"] for entry in groups.values())
    print()
    print(f"{total} endpoints below {args.failing_below:+.1f} ps")


if __name__ == "__main__":
    main()
