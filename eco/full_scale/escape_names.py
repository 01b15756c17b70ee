"""Escape the brackets in the ECO's instance and net names, as the flow's own names have them.

Yosys writes a register such as u_control.start_time[2][4] as an escaped identifier, and the flow's database keeps
its brackets escaped (u_control.start_time\\[2\\]\\[4\\]$_DFFE_PP_). The ECO's cells and nets came in with bare
brackets, which the timer reads as bus bits: the SPEF that the flow writes then names pins and nets that the timer
cannot find (STA-1648, STA-1650), and their wires go untimed. Every ECO instance and net with a bare bracket gets
the flow's form. The script fails on a name that would clash with another.

Run with: openroad -no_init -python -exit eco/full_scale/escape_names.py --in IN.odb --out OUT.odb [--prefix eco_]
"""
import argparse
import re
import sys

import odb


def fail(message):
    print(f"escape names: FAIL {message}")
    sys.exit(1)


def escaped(name):
    """The name with every bare bracket escaped"""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.source)
    if db is None or db.getChip() is None:
        fail(f"cannot read {args.source}")
    block = db.getChip().getBlock()

    renamed = {"instances": 0, "nets": 0}
    for kind, objects, find in (("instances", block.getInsts(), block.findInst), ("nets", block.getNets(), block.findNet)):
        for item in list(objects):
            name = item.getName()
            if not name.startswith(args.prefix) or escaped(name) == name:
                continue
            if find(escaped(name)) is not None:
                fail(f"{escaped(name)} exists already")
            item.rename(escaped(name))
            renamed[kind] += 1
    print(f"escape names: {renamed['instances']} instances and {renamed['nets']} nets renamed")
    odb.write_db(db, args.out)
    print(f"escape names: written to {args.out}")


if __name__ == "__main__":
    main()
