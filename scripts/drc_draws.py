#!/usr/bin/env python3
import json
import math
import os
import re
import sys

WINDOWS = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
STOCK = re.compile(r"(\d+) markers lie in (\d+) rules that stock blocks break too")
LAYOUT_FILES = ["build/flow/final.def", "build/flow/final.gds"]
TARGET = 0.95


def fail(message):
    sys.exit(f"drc_draws: {message}")


def seed_of(folder):
    name = os.path.basename(os.path.normpath(folder))
    return name[1:] if re.fullmatch(r"s\d+", name) else name


def read_draw(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    drc = report.get("checks", {}).get("drc") if isinstance(report, dict) else None
    if not isinstance(drc, dict):
        fail(f"{path}: no drc check")
    notes = " | ".join(drc.get("notes", []))
    windows = WINDOWS.search(notes)
    if not windows:
        fail(f"{path}: no count of the windows read")
    stock = STOCK.search(notes)
    figures = drc.get("figures", {})
    try:
        judged = int(figures["drc_violations"]["value"])
        stock_markers = int(figures["drc_stock_markers"]["value"])
        seconds = float(drc["seconds"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: no judged or stock marker count, or no run time")
    if stock_markers and not stock:
        fail(f"{path}: {stock_markers} stock markers but no count of their rules")
    return {
        "seed": seed_of(folder),
        "verdict": f"{report.get('verdict', '?')}/{drc.get('status', '?')}",
        "status": drc.get("status"),
        "read": int(windows.group(1)),
        "windows": int(windows.group(2)),
        "judged": judged,
        "stock": stock_markers,
        "rules": int(stock.group(2)) if stock else 0,
        "seconds": seconds,
        "layout": layout_of(path, report),
    }


# A draw must name the hashes of the layout it read, so that draws of another layout never count.
def layout_of(path, report):
    inputs = report.get("inputs", {})
    missing = [name for name in LAYOUT_FILES if not inputs.get(name)]
    if missing:
        fail(f"{path}: no hash of {', '.join(missing)} among the inputs read")
    return tuple(inputs[name] for name in LAYOUT_FILES)


def main():
    folders = sys.argv[1:]
    if folders[:1] == ["--layout"]:
        LAYOUT_FILES[:] = folders[1:3]
        folders = folders[3:]
    if not folders:
        fail("no draw folders given")
    draws = [read_draw(folder) for folder in folders]

    seeds = [draw["seed"] for draw in draws]
    repeated = sorted({seed for seed in seeds if seeds.count(seed) > 1})
    if repeated:
        fail(f"seed drawn twice: {', '.join(repeated)}")
    if len({draw["windows"] for draw in draws}) != 1:
        fail("the draws divide the die into different windows")
    if len({draw["layout"] for draw in draws}) != 1:
        fail("the draws read different layouts (final DEF or GDS)")

    header = ("seed", "verdict", "windows", "judged", "stock markers", "stock rules", "run time")
    rows = [(draw["seed"], draw["verdict"], f"{draw['read']} of {draw['windows']}", str(draw["judged"]),
             f"{draw['stock']:,}", str(draw["rules"]), f"{draw['seconds']:.0f} s") for draw in draws]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # COVERAGE
    # Each draw reads its windows at random, so a window escapes all draws with the product of its
    # chances to escape each one.
    total = draws[0]["windows"]
    escape = math.prod(1 - draw["read"] / total for draw in draws)
    print(f"\nExpected coverage of the die: {100 * (1 - escape):.1f}% "
          f"(about {round(total * (1 - escape))} of {total} windows) after {len(draws)} "
          f"draw{'s' if len(draws) > 1 else ''}")
    mean_share = sum(draw["read"] for draw in draws) / len(draws) / total
    if escape > 1 - TARGET and mean_share > 0:
        needed = math.ceil(math.log(1 - TARGET) / math.log(1 - mean_share))
        print(f"{needed} draws of {mean_share * total:.0f} windows are needed for {TARGET:.0%}")

    failed = [draw["seed"] for draw in draws if draw["status"] != "pass" or draw["judged"]]
    if failed:
        print(f"\nFAIL drc_draws: judged markers or a failed check in draw {', '.join(failed)}")
        sys.exit(1)
    print(f"\nPASS drc_draws: no judged marker in {len(draws)} draw{'s' if len(draws) > 1 else ''}")


if __name__ == "__main__":
    main()
