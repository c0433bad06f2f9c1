#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

GROUPS = ["macros", "macro figures", "registers", "clock tree and gates", "other logic", "hold buffers"]
CLOCK_NAMES = re.compile(r"^(clkbuf_|macro_clkbuf_|u_root_|u_stagger_|u_delay_)")


def group_of(instance, cell, macros):
    if cell in macros:
        return "macros"
    if cell.startswith("ICG") or CLOCK_NAMES.match(instance):
        return "clock tree and gates"
    if re.match(r"^(SDF|DFF|DLL|DHL)", cell):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("limits", help="the limits file with [power] macro_mw")
    parser.add_argument("--label", default="power")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        sys.exit(f"{args.limits}: no [power] macro_mw entries")

    watts = dict.fromkeys(GROUPS, 0.0)
    counts = dict.fromkeys(GROUPS, 0)
    added_mw = 0.0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{args.instances}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.instances}:{number}: {len(fields)} fields, {len(header)} expected")
            instance, cell = fields[0], fields[1]
            if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            group = group_of(instance, cell, macro_mw)
            watts[group] += float(fields[total_column])
            counts[group] += 1
            if group == "macros":
                added_mw += macro_mw[cell]

    # The table holds the macros' power from their views. The limits' per-macro figures, which
    # the check adds to its total, get a row of their own.
    milliwatts = {group: watts[group] * 1000.0 for group in GROUPS}
    milliwatts["macro figures"] = added_mw
    print(f"{'group':24s} {'instances':>9s} {args.label + ' mW':>10s}")
    for group in GROUPS:
        print(f"{group:24s} {counts[group]:9d} {milliwatts[group]:10.1f}")
    print(f"{'total':24s} {sum(counts.values()):9d} {sum(milliwatts.values()):10.1f}")


if __name__ == "__main__":
    main()
