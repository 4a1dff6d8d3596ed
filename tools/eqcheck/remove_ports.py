# Remove ports from a netlist copy
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    ports = set(sys.argv[3:])
    text = open(source).read()

    # Find the first module header
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {' '.join(sorted(missing))}")

    # Drop the ports from the header
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    # Keep their nets as wires, so their drivers stay
    for port in ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no declaration of {port}")

    open(target, "w").write(text)


main()
