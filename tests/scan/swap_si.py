import argparse
import re
import sys

from netlist import read_directions, read_netlist
from scan_chains import Design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("target")
    parser.add_argument("--with", dest="others", nargs="*", default=[], help="netlists of partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    args = parser.parse_args()

    cells = {}
    for path in args.cells:
        cells.update(read_directions(path))
    modules = read_netlist(args.netlist)
    for path in args.others:
        modules.update(read_netlist(path))
    design = Design(modules, cells, args.scan_in, "scan_out", "scan_en")
    chain = design.chain(args.top, f"{args.scan_in}[{args.chain}]")
    if len(chain.own) < 4:
        sys.exit(f"chain {args.chain} has {len(chain.own)} flops of {args.top}")
    # The first of the two then feeds itself and drops out of the chain.
    position = len(chain.own) // 2
    first, second = chain.own[position], chain.own[position + 1]

    text = open(args.netlist).read()
    found = {}
    for name in (first, second):
        instance = re.compile(r"\s\\?" + re.escape(name) + r"\s+\(")
        start = instance.search(text)
        if start is None:
            sys.exit(f"{args.netlist}: no instance {name}")
        end = text.index(";", start.end())
        si = re.search(r"\.SI\(([^()]*)\)", text[start.end():end])
        found[name] = (start.end() + si.start(1), start.end() + si.end(1), si.group(1))

    # the later span is replaced first, so the earlier offsets still hold
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(found.values())
    text = text[:b_start] + a_net + text[b_end:]
    text = text[:a_start] + b_net + text[a_end:]
    open(args.target, "w").write(text)
    print(f"chain {args.chain}: SI of {first} (position {position}) and {second} "
          f"(position {position + 1}) swapped")


if __name__ == "__main__":
    main()
