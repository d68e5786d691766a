#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_frame.py : pin and outline DEF of a released layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")


class FrameError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
# The final DEF is large, so it is read line by line and only the header,
# die area, rows, fixed macros and pins are kept. Rows stay in, because the
# core outline is the box around them, and the macros, because a frame must
# hold some cell for the sign-off's comparison to read it.
def read_frame(path):
    header = {}
    die = None
    rows = []
    macros = []
    pins = []
    declared = None
    statement = None
    in_pins = False
    in_components = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if in_components:
                if text == "END COMPONENTS":
                    in_components = False
                    if statement is not None:
                        raise FrameError("the COMPONENTS section ends inside a component")
                    continue
                statement = (statement or []) + [line.rstrip("\n")]
                if text.endswith(";"):
                    if re.search(r"\+ FIXED \(", " ".join(statement)):
                        macros.append(statement)
                    statement = None
                continue
            if in_pins:
                if text == "END PINS":
                    in_pins = False
                    if statement is not None:
                        raise FrameError("the PINS section ends inside a pin")
                    continue
                if statement is None:
                    if not text.startswith("- "):
                        raise FrameError(f"unparsed line in PINS: {text[:80]}")
                    statement = []
                statement.append(line.rstrip("\n"))
                if text.endswith(";"):
                    pins.append(statement)
                    statement = None
                continue
            if text.startswith("#") or not text:
                continue
            words = text.split()
            if words[0] in HEADER_KEYS and words[0] not in header:
                header[words[0]] = line.rstrip("\n")
            elif words[0] == "DIEAREA":
                die = line.rstrip("\n")
            elif words[0] == "ROW":
                rows.append(line.rstrip("\n"))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "PINS":
                if declared is not None:
                    raise FrameError("the DEF has two PINS sections")
                declared = int(words[1])
                in_pins = True
            elif words[0] == "END" and words[1:] == ["DESIGN"]:
                break

    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise FrameError(f"the DEF has no {', '.join(missing)} line")
    if die is None:
        raise FrameError("the DEF has no DIEAREA")
    if not rows:
        raise FrameError("the DEF has no rows, so no core outline")
    if not macros:
        raise FrameError("the DEF has no fixed macros")
    if declared is None:
        raise FrameError("the DEF has no PINS section")
    if in_pins:
        raise FrameError("the PINS section has no END PINS")
    if len(pins) != declared:
        raise FrameError(f"PINS declares {declared} pins and holds {len(pins)}")
    return header, die, rows, macros, pins


def check_pin(statement):
    text = " ".join(line.strip() for line in statement)
    name = text.split()[1]
    if not re.search(r"\+ NET \S+", text):
        raise FrameError(f"pin {name} names no net")
    if not re.search(r"\+ DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)\b", text):
        raise FrameError(f"pin {name} has no direction")
    shapes = len(re.findall(r"\+ LAYER \S+( \+ \w+ \S+)* \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", text))
    places = len(re.findall(r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) [NSEWF]{1,2}\b", text))
    if not shapes:
        raise FrameError(f"pin {name} has no layer shape")
    if places != max(1, text.count("+ PORT")):
        raise FrameError(f"pin {name} is not placed")
    return name


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Writes the pins, die area, rows and macros of a final DEF as a DEF of their own.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the release")
    parser.add_argument("--release", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        header, die, rows, macros, pins = read_frame(args.def_path)
        names = [check_pin(statement) for statement in pins]
    except (OSError, ValueError, IndexError, FrameError) as error:
        print(f"pin_frame: FAIL {args.def_path}: {error}")
        return 1
    signals = sum(1 for statement in pins if "+ USE SIGNAL" in " ".join(statement))
    if not signals:
        print(f"pin_frame: FAIL {args.def_path}: no signal pins")
        return 1

    with open(args.output, "w") as out:
        out.write(f"# Generated by flow/pin_frame.py from the final DEF of release {args.release}\n")
        out.write(f"# (run {args.run}, commit {args.commit}): die area, rows, fixed macros and pins only.\n")
        for key in HEADER_KEYS:
            out.write(header[key] + "\n")
        out.write(die + "\n")
        for row in rows:
            out.write(row + "\n")
        out.write(f"COMPONENTS {len(macros)} ;\n")
        for statement in macros:
            out.write("\n".join(statement) + "\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for statement in pins:
            out.write("\n".join(statement) + "\n")
        out.write("END PINS\n")
        out.write("END DESIGN\n")
    print(f"pin_frame: {len(names)} pins ({signals} signal), {len(rows)} rows, {len(macros)} macros, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
