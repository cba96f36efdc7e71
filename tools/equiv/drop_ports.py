#!/usr/bin/env python3
"""Netlist copy without scan outputs"""

import re
import sys


def drop_ports(text, top, ports):
    """Return text with the named outputs of module top made internal wires."""
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        raise SystemExit("drop_ports: no module %s in the netlist" % top)
    end = text.find("endmodule", header.end())
    if end < 0:
        raise SystemExit("drop_ports: module %s has no end" % top)

    # Take the ports off the module's list
    listed = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in listed]
    if missing:
        raise SystemExit("drop_ports: %s has no port %s" % (top, ", ".join(missing)))
    kept = [name for name in listed if name not in ports]
    new_header = "module %s (%s);" % (top, ",\n    ".join(kept))

    # Declare each as a wire, so that every connection to it stays
    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            raise SystemExit("drop_ports: %s is no output of %s" % (port, top))

    return text[:header.start()] + new_header + body + text[end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: drop_ports.py NETLIST TOP COPY PORT...")
    netlist, top, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(netlist) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(drop_ports(text, top, ports))
    print("drop_ports: %s without %s, in %s" % (top, " ".join(ports), copy))


if __name__ == "__main__":
    main()
