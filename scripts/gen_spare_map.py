"""Writes the spare cell map of a hearne_fdb database, normally the final one (run under openroad -python)."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import microns, read_block, stop

SPARE_NAME = re.compile(r"^spare_(?P<cluster>.+?)_(?:tie_|[A-Z])")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--out", required=True, help="map to write (CSV)")
    args = parser.parse_args()

    block = read_block(args.odb)
    rows = []
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if not match:
            continue
        box = inst.getBBox()
        ties = sorted({iterm.getNet().getName() for iterm in inst.getITerms()
                       if iterm.isInputSignal() and iterm.getNet() is not None
                       and iterm.getMTerm().getName() not in ("CLK", "SE", "SI")})
        rows.append((match.group("cluster"), inst.getName(), inst.getMaster().getName(),
                     microns(block, (box.xMin() + box.xMax()) // 2), microns(block, (box.yMin() + box.yMax()) // 2),
                     inst.getOrient(), " ".join(ties)))
    if not rows:
        stop(f"gen_spare_map: no spare cell in {args.odb}")

    rows.sort()
    clusters = sorted({row[0] for row in rows})
    with open(args.out, "w") as channel:
        stage = os.path.basename(os.path.dirname(os.path.abspath(args.odb)))
        channel.write(f"# Spare cells of {block.getName()}, written by scripts/gen_spare_map.py from the {stage} "
                      f"stage's database.\n")
        channel.write(f"# {len(rows)} cells in {len(clusters)} clusters; x and y are cell centres in um from the die origin;\n")
        channel.write("# tie is the net on the cell's inputs (flops: D), which a patch cuts.\n")
        channel.write("cluster,instance,master,x_um,y_um,orient,tie\n")
        for cluster, name, master, x, y, orient, tie in rows:
            channel.write(f"{cluster},{name},{master},{x:.3f},{y:.3f},{orient},{tie}\n")
    print(f"gen_spare_map: {len(rows)} cells in {len(clusters)} clusters written to {args.out}")


if __name__ == "__main__":
    main()
