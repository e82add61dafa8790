# ----------------------------------------------------------------------------
# def_swap_pins.py  Two instance pins of a DEF trade their nets
# ----------------------------------------------------------------------------

"""Copy of a DEF in which two instance pins trade nets, as a planted fault."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("first", help="INSTANCE/PIN")
    parser.add_argument("second", help="INSTANCE/PIN")
    args = parser.parse_args()

    pins = [tuple(item.rsplit("/", 1)) for item in (args.first, args.second)]
    marks = ["( %s %s )" % pin for pin in pins]
    holder = "\0SWAP\0"
    found = [0, 0]
    in_nets = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            if in_nets:
                for index, mark in enumerate(marks):
                    count = line.count(mark)
                    found[index] += count
                    if count:
                        line = line.replace(mark, holder + str(index))
                line = line.replace(holder + "0", marks[1]).replace(holder + "1", marks[0])
            target.write(line)
    for mark, count in zip(marks, found):
        if count != 1:
            sys.exit("def_swap_pins: %s found %d times in the nets of %s" % (mark, count, args.source))
    print("def_swap_pins: %s and %s trade nets in %s" % (args.first, args.second, args.target))


if __name__ == "__main__":
    main()
