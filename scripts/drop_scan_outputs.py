#!/usr/bin/env python3
"""Copy of a flat netlist with scan_out turned into an inner wire."""

import re
import sys
from pathlib import Path

# The RTL ties scan_out low and the stitching drives it, so equivalence
# compares the design without this port.
PORT = "scan_out"


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()
    header = re.search(r"^module \S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_scan_outputs: no module header in {source}")
    ports = [p.strip() for p in header.group(1).split(",")]
    if PORT not in ports:
        sys.exit(f"drop_scan_outputs: {source} has no port {PORT}")
    kept = ",\n    ".join(p for p in ports if p != PORT)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{PORT};", rf"\1wire\2 {PORT};", text, flags=re.M)
    if count != 1:
        sys.exit(f"drop_scan_outputs: {count} declarations of {PORT}")
    Path(target).write_text(text)


if __name__ == "__main__":
    main()
