#!/usr/bin/env python3

import argparse
import re
import sys


def chain_cells(order, chain):
    cells = []
    with open(order) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "chain" or len(fields) != 7:
                continue
            if int(fields[0]) == chain:
                cells.append(fields[5])
    return cells


# An instance starts on a line of its own with the cell name and ends at ");".
def find_instance(lines, name):
    head = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(")
    for index, line in enumerate(lines):
        if head.match(line):
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return index, end
    sys.exit("FAIL break_chain: instance %s not in the netlist" % name)


def pin_net(lines, span, pin):
    pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
    for index in range(span[0], span[1] + 1):
        match = pattern.search(lines[index])
        if match:
            return index, match.group(1)
    sys.exit("FAIL break_chain: no pin %s" % pin)


def set_pin(lines, span, pin, net):
    index, old = pin_net(lines, span, pin)
    lines[index] = lines[index].replace("." + pin + "(" + old + ")", "." + pin + "(" + net + ")")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("order")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--mode", choices=["cut", "swap"], default="cut")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.readlines()
    cells = chain_cells(arguments.order, arguments.chain)
    if len(cells) < 8:
        sys.exit("FAIL break_chain: chain %d has %d cells" % (arguments.chain, len(cells)))
    middle = len(cells) // 2

    if arguments.mode == "cut":
        # The cell in the middle of the chain takes a constant in place of its scan input.
        span = find_instance(lines, cells[middle])
        set_pin(lines, span, "SI", "1'b0")
        print("chain %d cut at position %d (%s)" % (arguments.chain, middle, cells[middle]))
    else:
        # Two neighbours joined by a plain net change places: A B C becomes B A C. The chain keeps
        # its length and inversion, so only the check of each cell in place can see it.
        for position in range(middle, len(cells) - 2):
            first = find_instance(lines, cells[position])
            second = find_instance(lines, cells[position + 1])
            third = find_instance(lines, cells[position + 2])
            first_out = pin_net(lines, first, "QN")[1]
            second_out = pin_net(lines, second, "QN")[1]
            if pin_net(lines, second, "SI")[1] == first_out and pin_net(lines, third, "SI")[1] == second_out:
                first_in = pin_net(lines, first, "SI")[1]
                set_pin(lines, second, "SI", first_in)
                set_pin(lines, first, "SI", second_out)
                set_pin(lines, third, "SI", first_out)
                print("chain %d: positions %d and %d swapped (%s, %s)" % (arguments.chain, position, position + 1,
                                                                        cells[position], cells[position + 1]))
                break
        else:
            sys.exit("FAIL break_chain: no neighbours joined by a plain net in chain %d" % arguments.chain)

    with open(arguments.output, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
