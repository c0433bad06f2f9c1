#!/usr/bin/env python3
import argparse
import os
import sys

ROOTS = ["G0", "G1", "G2", "H", "core_clk"]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
STEP_NAMES = {
    "tree": "tree builder's result, before the tree hook",
    "balanced": "macro clock buffers in, tree rebalanced, before repair",
    "rerun": "end of the rerun tree step, to compare with cts",
    "cts": "repaired tree (4_cts)",
    "grt-est": "global route database, placement estimate",
    "grt": "global route (5_1_grt)",
    "route-est": "detailed route database, placement estimate",
    "route": "detailed route, extracted (6_final)",
    "eco": "timing ECO stage, extracted (7_eco)",
}
SKEW_LIMIT = 60.0
SKEW_TARGET = 50.0                  # the limit less the 10 ps kept for the release


def fail(message):
    sys.exit(f"skew_steps: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_session(path, step, corner):
    if not os.path.isfile(path):
        fail(f"no session output {path}")
    skews = {}
    paths = {}
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            if fields[0] == "skew" and len(fields) == 9:
                if fields[1] != step or fields[3] != corner:
                    fail(f"{where}: {fields[1]} at {fields[3]}, expected {step} at {corner}")
                skews[fields[2]] = {
                    "skew": number(fields[4], where),
                    "early": number(fields[5], where),
                    "late": number(fields[6], where),
                    "registers": int(number(fields[7], where)),
                }
            elif fields[0] == "path" and len(fields) == 13:
                key = (fields[2], fields[4])
                paths.setdefault(key, {"sink": fields[5], "stages": []})
                paths[key]["stages"].append(fields[6:])
            else:
                fail(f"{where}: unreadable line")
    missing = [root for root in ROOTS if root not in skews]
    if missing:
        fail(f"{path}: no skew of {', '.join(missing)}")
    for root in ROOTS:
        for side in ("earliest", "latest"):
            if (root, side) not in paths:
                fail(f"{path}: no tree path of the {side} {root} sink")
    return skews, paths


def path_lines(path):
    lines = [f"    {path['sink']}"]
    for name, master, x, y, arrival_in, arrival_out, distance in path["stages"]:
        lines.append(f"      {name:<34} {master:<22} ({x:>6}, {y:>6})  in {arrival_in:>6}  out {arrival_out:>6}"
                     f"  to next pin {distance:>6} um")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--paths", required=True)
    options = parser.parse_args()
    steps = options.steps.split()
    corners = options.corners.split()

    results = {}
    for step in steps:
        for corner in corners:
            results[step, corner] = read_session(os.path.join(options.sessions, f"{step}_{corner}.tsv"), step, corner)

    # TABLE
    with open(options.table + ".new", "w") as table:
        table.write("step\troot\tcorner\tskew_ps\tlatency_min_ps\tlatency_max_ps\tregisters\n")
        for step in steps:
            for root in ROOTS:
                for corner in corners:
                    row = results[step, corner][0][root]
                    table.write(f"{step}\t{root}\t{CORNER_NAMES.get(corner, corner)}\t{row['skew']:.1f}\t"
                                f"{row['early']:.1f}\t{row['late']:.1f}\t{row['registers']}\n")
    os.replace(options.table + ".new", options.table)

    # SUMMARY
    text = []
    width = max(len(step) for step in steps)
    for corner in corners:
        name = CORNER_NAMES.get(corner, corner)
        text.append(f"Register skew at {name} (ps), latency of the core domain (ps)")
        text.append(f"  {'step':<{width}}  " + "  ".join(f"{root:>8}" for root in ROOTS) + "   latency")
        for step in steps:
            skews = results[step, corner][0]
            core = skews["core_clk"]
            text.append(f"  {step:<{width}}  " + "  ".join(f"{skews[root]['skew']:>8.1f}" for root in ROOTS)
                        + f"   {core['early']:.1f} to {core['late']:.1f}")
        text.append("")
    text.append("Steps")
    for step in steps:
        text.append(f"  {step:<{width}}  {STEP_NAMES.get(step, '')}")
    text.append("")

    if "rerun" in steps and "cts" in steps:
        worst = max(abs(results["rerun", corner][0][root]["skew"] - results["cts", corner][0][root]["skew"])
                    for corner in corners for root in ROOTS)
        verdict = "stands for" if worst <= 1.0 else "does NOT stand for"
        text.append(f"The rerun tree step differs from the layout's repaired tree by {worst:.1f} ps of skew at most,")
        text.append(f"so its tree and balanced steps {verdict} the layout.")
        text.append("")

    over = [(step, root, CORNER_NAMES.get(corner, corner), results[step, corner][0][root]["skew"])
            for step in steps for corner in corners for root in ROOTS
            if results[step, corner][0][root]["skew"] > SKEW_TARGET]
    text.append(f"Rows over {SKEW_TARGET:.0f} ps (limit {SKEW_LIMIT:.0f} ps less 10 ps kept):")
    text.extend(f"  {step} {root} {corner} {skew:.1f} ps" for step, root, corner, skew in over)
    if not over:
        text.append("  none")
    text.append("")

    for corner in corners:
        text.append(f"Earliest and latest core_clk sinks at {CORNER_NAMES.get(corner, corner)}")
        for step in steps:
            skews, paths = results[step, corner]
            core = skews["core_clk"]
            text.append(f"  {step:<{width}}  {paths['core_clk', 'earliest']['sink']} {core['early']:.1f}  "
                        f"{paths['core_clk', 'latest']['sink']} {core['late']:.1f}")
        text.append("")
    with open(options.text, "w") as output:
        output.write("\n".join(text))

    # TREE PATHS
    lines = []
    for step in steps:
        for corner in corners:
            paths = results[step, corner][1]
            for root in ROOTS:
                skew = results[step, corner][0][root]["skew"]
                lines.append(f"{step} {root} {CORNER_NAMES.get(corner, corner)}: skew {skew:.1f} ps")
                for side in ("earliest", "latest"):
                    lines.append(f"  {side}")
                    lines.extend(path_lines(paths[root, side]))
            lines.append("")
    with open(options.paths, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
