import argparse
import re
import sys


def remove_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"no module {top}")

    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"{top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # the removed outputs stay as wires, so that the cells that drove them still connect
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(remove_ports(text, arguments.top, arguments.ports))


if __name__ == "__main__":
    main()
