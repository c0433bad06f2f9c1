#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import itertools
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells(text):
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        yield match.group(1), text[start:position]


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    python = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b",
                    lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else f"values['{m.group(1)}']",
                    python)
    return bool(eval(python, {"values": values}))


def depends_on_data(expression, scan_enable):
    names = sorted(set(re.findall(r"\b[A-Za-z_][A-Za-z0-9_]*\b", expression)) - {"D", "SE"})
    for others in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, others), SE=scan_enable)
        if evaluate(expression, dict(values, D=False)) != evaluate(expression, dict(values, D=True)):
            return True
    return False


# The shift mode disables the scan flops' D-pin checks. A cell passes when its next state does not
# depend on D with SE high, and does with SE low.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", default="SDFH*")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    failures = 0
    checked = 0
    for path in arguments.liberty:
        for name, body in cells(read_text(path)):
            if not fnmatch.fnmatch(name, arguments.cells):
                continue
            state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body)
            if state is None:
                print(f"FAIL {name} no next_state in {path}")
                failures += 1
                continue
            checked += 1
            expression = state.group(1)
            shift_uses_data = depends_on_data(expression, True)
            capture_uses_data = depends_on_data(expression, False)
            if shift_uses_data or not capture_uses_data:
                print(f"FAIL {name} next_state \"{expression}\" in {path}: D read with SE high {shift_uses_data}, "
                      f"with SE low {capture_uses_data}")
                failures += 1
    if checked == 0:
        print(f"FAIL no cell matches {arguments.cells}")
        failures += 1
    print(f"{'FAIL' if failures else 'PASS'} scan_data_pin {checked} cells checked, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
