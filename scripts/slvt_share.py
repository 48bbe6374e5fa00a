#!/usr/bin/env python3
import argparse
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="percent of the cells")
    parser.add_argument("--suffix", default="_SL")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"FAIL slvt-share: cannot read the netlist: {error}")
        return 1
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

    # A statement ends at a semicolon, except that endmodule has none.
    modules = 0
    cells = 0
    slvt = 0
    for statement in text.replace("endmodule", ";endmodule;").split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement == "endmodule":
            continue
        if statement.startswith("module"):
            modules += 1
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            print(f"FAIL slvt-share: cannot read '{statement[:80]}' in {args.netlist}")
            return 1
        master = match.group(1)
        if PHYSICAL.match(master):
            continue
        cells += 1
        slvt += master.endswith(args.suffix)

    if modules != 1 or cells == 0:
        print(f"FAIL slvt-share: {args.netlist} holds {modules} modules and {cells} cells, not one flat module")
        return 1
    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt-share: {slvt:,} of {cells:,} cells are SLVT ({share:.1f}%), limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
