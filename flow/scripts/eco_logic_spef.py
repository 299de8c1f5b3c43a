#!/usr/bin/env python3
"""SPEF of the start with the nets that an ECO changed taken from a placement estimate"""
import argparse
import re

MAP_LINE = re.compile(r"(\*\d+)\s+(\S+)$")
INDEX = re.compile(r"\*\d+")


def read_blocks(path):
    """Name map and D_NET blocks of a SPEF, the blocks as lists of lines"""
    names = {}
    header = []
    blocks = []
    block = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                block = [line]
                blocks.append(block)
            elif block is not None:
                block.append(line)
                if line.startswith("*END"):
                    block = None
            else:
                header.append(line)
                match = MAP_LINE.match(line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
    return names, header, blocks


def unit(header, key):
    """Size of a SPEF unit in farads or ohms"""
    prefixes = {"F": 1e-15, "P": 1e-12, "N": 1e-9, "U": 1e-6, "M": 1e-3, "K": 1e3}
    for line in header:
        if line.startswith("*" + key):
            _, number, name = line.split()
            base = name[-1] if key == "C_UNIT" else name[-3:]
            prefix = name[:-len(base)] if name[:-len(base)] else None
            if key == "R_UNIT":
                prefix = name[:-3] or None
            return float(number) * (prefixes[prefix] if prefix else 1.0)
    raise RuntimeError("no %s in the SPEF" % key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="extracted SPEF of the start")
    parser.add_argument("--estimate", required=True, help="placement estimate of the patched design")
    parser.add_argument("--nets", required=True, help="file of changed and new net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {line.strip().replace("\\", "") for line in handle if line.strip()}

    def name_of(names, line):
        index = line.split()[1]
        return names.get(index, index).replace("\\", "")

    dropped = 0
    taken = 0
    with open(args.out, "w") as out:
        names, header, blocks = read_blocks(args.spef)
        args_header = header
        out.writelines(header)
        for block in blocks:
            if name_of(names, block[0]) in wanted:
                dropped += 1
            else:
                out.writelines(block)
        # The estimate's own name map is written out into its blocks, and
        # its values are scaled to the start's units
        names, header, blocks = read_blocks(args.estimate)
        scale = {"C": unit(header, "C_UNIT") / unit(args_header, "C_UNIT"),
                 "R": unit(header, "R_UNIT") / unit(args_header, "R_UNIT")}
        for block in blocks:
            if name_of(names, block[0]) not in wanted:
                continue
            taken += 1
            section = None
            for line in block:
                line = INDEX.sub(lambda match: names.get(match.group(0), match.group(0)), line)
                fields = line.split()
                if fields and fields[0] in ("*CAP", "*RES", "*CONN"):
                    section = fields[0]
                elif fields and fields[0] == "*D_NET":
                    line = "%s %s %g\n" % (fields[0], fields[1], float(fields[2]) * scale["C"])
                elif section in ("*CAP", "*RES") and len(fields) >= 3 and not fields[0].startswith("*"):
                    fields[-1] = "%g" % (float(fields[-1]) * scale["C" if section == "*CAP" else "R"])
                    line = " ".join(fields) + "\n"
                out.write(line)
    print("eco_logic_spef: %d nets of the start dropped, %d taken from the estimate" % (dropped, taken))


if __name__ == "__main__":
    main()
