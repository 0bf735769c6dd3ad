#!/usr/bin/env python3
"""Write a faulty copy of a scan chain list for the scan shift simulation to reject.

Three faults, each in its own chain:
  chain 3   its last flop is left out, so the list is one flop shorter than the netlist
  chain 9   every inversion flag is flipped, so the chain should invert and does not
  chain 0   its first two flops trade places, which only the probe of the first flop sees
"""

import argparse
import sys

SHORTENED = 3
FLIPPED = 9
SWAPPED = (0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--chains", required=True, help="chain list written by the layout")
    parser.add_argument("--output", required=True)
    parser.add_argument("--expected", required=True, help="lines that the rejection must print")
    args = parser.parse_args()

    header = []
    chains = {}
    with open(args.chains) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                header.append(line)
                continue
            fields = line.split()
            chains.setdefault(int(fields[0]), []).append(fields)

    def kind(flops):
        return "non-inverting" if flops[0][4] == "1" else "inverting"

    # one flop short
    length = len(chains[SHORTENED])
    polarity = kind(chains[SHORTENED])
    chains[SHORTENED].pop()
    expected = [f"chain {SHORTENED} FAIL: listed length {length - 1} {polarity}, measured {length} {polarity}",
                "1 scan flops of the netlist are in no chain"]

    # inversion flags flipped
    length = len(chains[FLIPPED])
    polarity = kind(chains[FLIPPED])
    for fields in chains[FLIPPED]:
        fields[4] = "1" if fields[4] == "0" else "0"
    expected.append(f"chain {FLIPPED} FAIL: listed length {length} {kind(chains[FLIPPED])}, "
                    f"measured {length} {polarity}")

    # two flops swapped
    chain, position = SWAPPED
    flops = chains[chain]
    flops[position][2], flops[position + 1][2] = flops[position + 1][2], flops[position][2]
    expected += [f"chain {chain} FAIL: 0 of", f"chain {chain} position {position} holds"]

    expected.append("SCAN SHIFT FAIL: 3 of 16 chains")

    with open(args.output, "w") as out:
        out.writelines(header)
        for number in sorted(chains):
            for fields in chains[number]:
                out.write(" ".join(fields) + "\n")
    with open(args.expected, "w") as out:
        out.write("\n".join(expected) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
