#!/usr/bin/env python3
"""Bad floorplan case: the old revision tie of a metal-only ECO reaches the read mux again."""

import argparse
import re
import sys

STUB = re.compile(r"^- (u_csr\.u_revision\.g_bit\\\[(\d+)\\\]\.g_(?:zero|one)\.u_tie)_stub\b")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = re.split(r"(?<=;)\n", text[start:end])

    stubs = {}
    for index, statement in enumerate(statements):
        found = STUB.match(statement.strip())
        if found:
            stubs[found.group(2)] = (index, found.group(1))
    if len(stubs) != 1:
        sys.exit(f"eco revision case: {len(stubs)} stub nets of revision ties in {args.def_path}, not one")
    bit, (stub_index, tie) = next(iter(stubs.items()))

    # Every load of the bit's net moves onto the stub, so the old tie drives them
    want = f"- u_csr.revision\\[{bit}\\] "
    revision = [index for index, statement in enumerate(statements) if statement.strip().startswith(want)]
    if len(revision) != 1:
        sys.exit(f"eco revision case: no net u_csr.revision[{bit}] in {args.def_path}")
    head, _, tail = statements[revision[0]].partition("+")
    loads = [(cell, pin) for cell, pin in CONNECTION.findall(head) if not cell.startswith("spare_")]
    if not loads:
        sys.exit(f"eco revision case: u_csr.revision[{bit}] has no load")
    for cell, pin in loads:
        head = head.replace(f"( {cell} {pin} )", "")
    statements[revision[0]] = head + ("+" + tail if tail else "")
    stub = statements[stub_index]
    split = stub.index(f"( {tie} ")
    statements[stub_index] = stub[:split] + " ".join(f"( {cell} {pin} )" for cell, pin in loads) + " " + stub[split:]

    with open(args.out, "w") as out:
        out.write(text[:start] + "\n".join(statements) + text[end:])
    print(f"eco revision case: {tie} drives {', '.join(f'{cell}/{pin}' for cell, pin in loads)} on its stub net")


if __name__ == "__main__":
    main()
