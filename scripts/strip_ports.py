#!/usr/bin/env python3
"""Turn output ports of a netlist's module into plain wires: strip_ports.py IN OUT MODULE PORT..."""
import re
import sys


def main():
    source, target, module, *ports = sys.argv[1:]
    text = open(source).read()
    head = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"{source}: no module {module}")
    end = text.index("endmodule", head.end())
    body = text[head.end():end]
    names = [name.strip() for name in head[1].split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{source}: {module} has no port {port}")
        names.remove(port)
        body, count = re.subn(rf"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", body)
        if count != 1:
            sys.exit(f"{source}: {port} of {module} is not declared once as an output")
    header = f"module {module}({', '.join(names)});"
    open(target, "w").write(text[:head.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
