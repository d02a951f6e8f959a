#!/usr/bin/env python3
# ==========================================================================
# drop_port.py  Turn output ports of a netlist into wires
# ==========================================================================
"""Usage: drop_port.py TOP NETLIST_IN NETLIST_OUT PORT...

Takes the named outputs off the port list of module TOP in a non-ANSI gate
netlist and declares them as wires, so that their drivers stay in place.
"""
import re
import sys


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    top, source, target, ports = argv[0], argv[1], argv[2], set(argv[3:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_port.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_port.py: {top} has no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port)
        body, count = re.subn(pattern, r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_port.py: no output declaration of {port} in {top}")

    with open(target, "w") as handle:
        handle.write(text[:header.start()])
        handle.write(f"module {top} (\n    {kept});")
        handle.write(body)
        handle.write(text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
