#!/usr/bin/env python3
# ============================================================================
# compare_lef_pins.py
# Pins, pin order and outline of two abstracts
# ============================================================================

import argparse
import sys

SHOWN = 20


def statement(tokens, at):
    end = tokens.index(";", at)
    return tokens[at:end], end + 1


def read_port(tokens, at):
    port = []
    layer = None
    while tokens[at] != "END":
        words, at = statement(tokens, at)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON", "PATH", "VIA"):
            port.append((layer, words[0], tuple(normal(value) for value in words[1:])))
    return port, at + 1


def read_pin(tokens, at, name):
    pin = {"direction": None, "use": None, "ports": []}
    while not (tokens[at] == "END" and tokens[at + 1] == name):
        if tokens[at] == "PORT":
            port, at = read_port(tokens, at + 1)
            pin["ports"].append(port)
            continue
        words, at = statement(tokens, at)
        if words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = " ".join(words[1:])
    return pin, at + 2


def read_macro(tokens, at, name, abstract, path):
    while not (tokens[at] == "END" and tokens[at + 1] == name):
        if tokens[at] == "PIN":
            pin_name = tokens[at + 1]
            if pin_name in abstract["pins"]:
                sys.exit(f"compare_lef_pins: FAIL, {path} has pin {pin_name} twice")
            abstract["pins"][pin_name], at = read_pin(tokens, at + 2, pin_name)
            abstract["order"].append(pin_name)
        elif tokens[at] == "OBS":
            at += 1
            while tokens[at] != "END":
                at = statement(tokens, at)[1]
            at += 1
        else:
            words, at = statement(tokens, at)
            if words[0] in ("SIZE", "ORIGIN"):
                abstract[words[0].lower()] = tuple(normal(value) for value in words[1:])
    return at + 2


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_lef_pins: FAIL, {path} can't be read: {error.strerror}")
    tokens = " ".join(line.split("#", 1)[0] for line in text.splitlines()).replace(";", " ; ").split()

    abstract = {"macros": [], "size": None, "origin": None, "pins": {}, "order": []}
    at = 0
    try:
        while at < len(tokens):
            if tokens[at] == "MACRO":
                abstract["macros"].append(tokens[at + 1])
                at = read_macro(tokens, at + 2, tokens[at + 1], abstract, path)
            elif tokens[at] == "END":
                at += 2
            elif tokens[at] in ("UNITS", "PROPERTYDEFINITIONS"):
                at += 1
            else:
                at = statement(tokens, at)[1]
    except (IndexError, ValueError):
        sys.exit(f"compare_lef_pins: FAIL, {path} ends inside a statement or block")

    if len(abstract["macros"]) != 1:
        sys.exit(f"compare_lef_pins: FAIL, {path} holds {len(abstract['macros'])} macros, not one")
    if not abstract["order"] or abstract["size"] is None:
        sys.exit(f"compare_lef_pins: FAIL, {path} has no pins or no SIZE")
    for name, pin in abstract["pins"].items():
        if not any(pin["ports"]):
            sys.exit(f"compare_lef_pins: FAIL, pin {name} of {path} has no port shape")
    return abstract


# Numbers are compared as values, so that 216 and 216.000 are the same.
def normal(word):
    try:
        return f"{float(word):.4f}"
    except ValueError:
        return word


def shapes(pin):
    return sorted(sorted(port) for port in pin["ports"])


def compare(old, new, fields=("direction", "use")):
    differences = []
    if old["macros"] != new["macros"]:
        differences.append(f"macro {old['macros'][0]} against {new['macros'][0]}")
    for field in ("size", "origin"):
        if old[field] != new[field]:
            differences.append(f"{field.upper()} {show(old[field])} against {show(new[field])}")

    for name in old["order"]:
        if name not in new["pins"]:
            differences.append(f"pin {name} is missing from the new abstract")
    for name in new["order"]:
        if name not in old["pins"]:
            differences.append(f"pin {name} is not in the old abstract")

    common_old = [name for name in old["order"] if name in new["pins"]]
    common_new = [name for name in new["order"] if name in old["pins"]]
    for position, (before, after) in enumerate(zip(common_old, common_new)):
        if before != after:
            differences.append(f"pin order differs from position {position}: {before} against {after}")
            break

    for name in common_old:
        before, after = old["pins"][name], new["pins"][name]
        for field in fields:
            if before[field] != after[field]:
                differences.append(f"pin {name} {field.upper()} {before[field]} against {after[field]}")
        if shapes(before) != shapes(after):
            differences.append(f"pin {name} shapes {describe(before)} against {describe(after)}")
    return differences


def show(values):
    return " ".join(values) if values else "none"


def describe(pin):
    return "; ".join(" ".join([layer, kind, *values]) for port in shapes(pin) for layer, kind, values in port)


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and outline of two LEF abstracts.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--placed", action="store_true",
                        help="the new abstract is of a placed layout: pin USE is not compared")
    args = parser.parse_args()

    old = read_abstract(args.old)
    new = read_abstract(args.new)

    # The clock nets are marked as clocks by the clock tree stage, so a
    # placed layout gives its clock pins USE SIGNAL.
    fields = ("direction",) if args.placed else ("direction", "use")
    differences = compare(old, new, fields)
    print(f"{args.old}: {len(old['order'])} pins; {args.new}: {len(new['order'])} pins")
    for line in differences[:SHOWN]:
        print(f"FAIL {line}")
    if len(differences) > SHOWN:
        print(f"... and {len(differences) - SHOWN} more differences")
    if differences:
        print(f"compare_lef_pins: FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    print("compare_lef_pins: PASS, pins, pin order, SIZE and ORIGIN equal" + (", USE not compared" if args.placed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
