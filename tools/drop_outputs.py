#!/usr/bin/env python3
"""Copy a gate netlist with some outputs of its top turned into inner wires: drop_outputs.py TOP [PORT..]"""
import re
import sys


def main():
    top, ports = sys.argv[1], set(sys.argv[2:])
    text = sys.stdin.read()
    head = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"drop_outputs: no module {top} in the netlist")
    if not ports:
        sys.stdout.write(text)
        return
    names = [name.strip() for name in head[1].split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    end = text.index("endmodule", head.end())
    body = text[head.end():end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_outputs: {port} of {top} is not declared as one output")
    sys.stdout.write(text[:head.start()] + f"module {top}({kept});" + body + text[end:])


if __name__ == "__main__":
    main()
