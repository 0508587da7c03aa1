#!/usr/bin/env python3
"""The outline and pins of a block's LEF, as a canonical text.

    lef_abstract.py BLOCK.lef [--header TEXT]      prints the abstract
    lef_abstract.py BLOCK.lef --compare REF.txt    exits 1 unless equal

The abstract keeps the macro's CLASS, ORIGIN, SIZE and SYMMETRY, and for every
pin its name, DIRECTION, USE and each PORT's LAYER and RECT lines, in the
file's order. Obstructions, antenna figures and properties are left out, so a
block implemented again with the same ports, pins and outline gives the same
abstract. Lines starting with # in a reference are comments.
"""
import sys


def abstract(path):
    lines = []
    macro = None
    pin = None
    in_port = False
    in_obs = False
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and macro is None:
                macro = words[1]
                lines.append("MACRO " + macro)
                continue
            if macro is None:
                continue
            if key == "OBS":
                in_obs = True
                continue
            if in_obs:
                if key == "END" and len(words) == 1:
                    in_obs = False
                continue
            if pin is None:
                if key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
                    lines.append(" ".join(words).rstrip(";").strip())
                elif key == "PIN":
                    pin = words[1]
                    lines.append("PIN " + pin)
                elif key == "END" and len(words) > 1 and words[1] == macro:
                    lines.append("END " + macro)
                    return lines
                continue
            if key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
                continue
            if key == "PORT":
                in_port = True
                lines.append("  PORT")
                continue
            if in_port:
                if key == "END":
                    in_port = False
                elif key in ("LAYER", "RECT", "POLYGON"):
                    lines.append("    " + " ".join(words).rstrip(";").strip())
                continue
            if key in ("DIRECTION", "USE"):
                lines.append("  " + " ".join(words).rstrip(";").strip())
    raise SystemExit(f"lef_abstract: {path}: no complete MACRO")


def main():
    args = sys.argv[1:]
    if not args:
        raise SystemExit(__doc__)
    lines = abstract(args[0])
    if len(lines) < 4:
        raise SystemExit(f"lef_abstract: {args[0]}: too few lines in the abstract")
    if "--compare" in args:
        reference = args[args.index("--compare") + 1]
        with open(reference) as handle:
            expected = [line.rstrip("\n") for line in handle if not line.startswith("#")]
        pins = sum(1 for line in lines if line.startswith("PIN "))
        if lines == expected:
            print(f"lef_abstract: {args[0]} equals {reference}: outline and {pins} pins")
            return
        for index, (got, want) in enumerate(zip(lines, expected)):
            if got != want:
                print(f"lef_abstract: first difference at line {index + 1}: '{got}' against '{want}'")
                break
        else:
            print(f"lef_abstract: {len(lines)} lines against {len(expected)}")
        raise SystemExit(1)
    if "--header" in args:
        print("# " + args[args.index("--header") + 1])
    print("\n".join(lines))


if __name__ == "__main__":
    main()
