#!/usr/bin/env python3
import argparse
import re

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the block's own netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--top", required=True, help="name of the module written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as reader:
        text = reader.read()
    start = re.search(rf"^module\s+{re.escape(args.module)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{args.netlist}: no module {args.module}")
    body = text[start.start():text.index("endmodule", start.start())]

    declarations = []
    for direction, width, names in DECLARATION.findall(body):
        for name in names.split(","):
            declarations.append((direction, width.replace(" ", ""), name.strip()))
    if not declarations:
        raise SystemExit(f"{args.module}: no port declared")

    names = [name for _, _, name in declarations]
    lines = [f"module {args.top} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {args.module} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as writer:
        writer.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(names)} ports of {args.module}")


if __name__ == "__main__":
    main()
