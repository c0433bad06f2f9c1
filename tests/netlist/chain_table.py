#!/usr/bin/env python3

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: chain_table.py CHAIN_ORDER CHAINS_TXT CELLS_SVH")
    order, table_path, cells_path = sys.argv[1:]

    chains = {}
    cells = []
    with open(order) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("chain\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit("FAIL chain-order line %d: %d columns, expected 7" % (number, len(fields)))
            chain, position, group, load, unload, instance, register = fields
            chain = int(chain)
            position = int(position)
            inversion = int(load) ^ int(unload)
            entry = chains.setdefault(chain, {"cells": 0, "inversion": inversion})
            if position != entry["cells"]:
                sys.exit("FAIL chain-order line %d: chain %d position %d out of sequence" % (number, chain, position))
            if inversion != entry["inversion"]:
                sys.exit("FAIL chain-order line %d: chain %d load and unload disagree" % (number, chain))
            entry["cells"] += 1
            cells.append((chain, position, int(load), instance))

    if not chains:
        sys.exit("FAIL chain-order file %s holds no cell" % order)
    with open(table_path, "w") as table:
        for chain in sorted(chains):
            table.write("%d %d %d\n" % (chain, chains[chain]["cells"], chains[chain]["inversion"]))

    # Netlist names are escaped identifiers, which end at the space before the pin.
    with open(cells_path, "w") as output:
        for chain, position, load, instance in cells:
            output.write('    check_cell(%d, %d, 1\'b%d, dut.\\%s .QN, "%s");\n' % (chain, position, load, instance,
                                                                                 instance))
    print("%d chains, %d cells" % (len(chains), len(cells)))


if __name__ == "__main__":
    main()
