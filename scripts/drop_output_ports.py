#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError(f"module {top} not found")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)

    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body)
        if count != 1:
            raise ValueError(f"{port} is not declared once as an output of {top}")

    return text[:header.start(1)] + kept + text[header.end(1):header.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with outputs of its top turned into wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    try:
        text = drop_ports(text, arguments.top, arguments.port)
    except ValueError as error:
        sys.exit(f"drop_output_ports: {error}")
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
