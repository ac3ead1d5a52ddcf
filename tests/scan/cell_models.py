import re
import sys
from pathlib import Path

# The kit has models of its RVT cells only. The LVT and SLVT cells do the
# same, so every module is written again under their names, and the kit's
# ifdefs keep its primitives to one copy. empty.v holds the cells without
# function.
FLAVOURS = ("R", "L", "SL")

# Without delays, a flop whose clock passes a clock gate or more buffers
# than its neighbour's can sample data that have already changed. Each flop
# output gets 20 ps, so that every flop samples before any output moves and
# no result hangs on the simulator's order of events.
FLOP = re.compile(r"^module S?DF\w+_ASAP7_75t_R\b", re.M)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?, int_fwire_IQN?)\);", re.M)


def main():
    folder, target = Path(sys.argv[1]), Path(sys.argv[2])
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    if not all(source.is_file() for source in sources) or len(sources) < 2:
        sys.exit(f"no cell models in {folder}")
    pieces = []
    for source in sources:
        for module in re.split(r"(?=^`timescale)", source.read_text(), flags=re.M):
            if FLOP.search(module):
                module, count = FLOP_OUTPUT.subn(r"\1buf #(0.02) (\2);", module)
                if count != 1:
                    sys.exit(f"{source.name}: no single flop output in {module[:200]}")
            pieces.append(module)
    text = "".join(pieces)
    flops = len(re.findall(r"buf #\(0\.02\)", text))
    flavours = [re.sub(r"^(module \w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text, flags=re.M)
                for flavour in FLAVOURS]
    target.write_text("\n".join(flavours))
    print(f"{len(sources)} files, {flops} flops with an output delay, flavours {' '.join(FLAVOURS)}")


if __name__ == "__main__":
    main()
