#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some outputs turned into inner wires")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    start = text.index("module ")
    end = text.index(");", start)
    names = [name.strip() for name in text[text.index("(", start) + 1:end].split(",")]
    for port in args.port:
        if port not in names:
            raise SystemExit(f"netlist has no port {port}")
        names.remove(port)
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text,
                              count=1, flags=re.MULTILINE)
        if count != 1:
            raise SystemExit(f"port {port} is not an output")
    header = text[:text.index("(", start) + 1] + ",\n    ".join(names)
    Path(args.copy).write_text(header + text[end:])


if __name__ == "__main__":
    main()
