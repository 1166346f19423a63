#!/usr/bin/env python3
import argparse
import json
import re
import sys

PLAIN_FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_(R|L|SL)$")


class PatchError(Exception):
    pass


def plain_name(name, what):
    if not isinstance(name, str) or not name.strip():
        raise PatchError(f"{what}: expected a name, found {name!r}")
    # A Verilog escaped name (\a[0] followed by a space) is stored without the escape.
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    if re.search(r"\s", name):
        raise PatchError(f"{what}: name {name!r} holds white space")
    return name


# The layout tool's Tcl has no JSON reader, so each edit becomes one line of words (net, remove,
# add, connect, new_flop, removed_flop). The Tcl side splits on white space alone, so that names
# keep their brackets and backslashes as written. The patch's own bridges of the scan path around
# removed flops are left out, since the layout stage restitches the chains itself.
def patch_lines(patch):
    for key in ("remove_instances", "add_instances", "add_nets", "connect", "new_flops", "removed_flops"):
        if key not in patch:
            raise PatchError(f"no '{key}' list")
        if not isinstance(patch[key], list):
            raise PatchError(f"'{key}' is not a list")

    lines = []
    nets = [plain_name(n, "nets") for n in patch["add_nets"]]
    if len(set(nets)) != len(nets):
        raise PatchError("a new net is named twice")
    lines += [f"net {n}" for n in nets]

    removed = [plain_name(n, "remove") for n in patch["remove_instances"]]
    if len(set(removed)) != len(removed):
        raise PatchError("an instance is removed twice")
    lines += [f"remove {n}" for n in removed]

    masters = {}
    for entry in patch["add_instances"]:
        name = plain_name(entry.get("name"), "add")
        master = plain_name(entry.get("master"), f"add {name}")
        pins = entry.get("pins", {})
        if not isinstance(pins, dict):
            raise PatchError(f"add {name}: pins is not an object")
        if name in masters:
            raise PatchError(f"add {name}: added twice")
        masters[name] = master
        words = [name, master]
        for pin, net in sorted(pins.items()):
            words += [plain_name(pin, f"add {name}"), plain_name(net, f"add {name} pin {pin}")]
        lines.append("add " + " ".join(words))

    for entry in patch["connect"]:
        inst = plain_name(entry.get("instance"), "connect")
        pin = plain_name(entry.get("pin"), f"connect {inst}")
        net = plain_name(entry.get("to"), f"connect {inst} pin {pin}")
        lines.append(f"connect {inst} {pin} {net}")

    for flop in patch["new_flops"]:
        name = plain_name(flop.get("name"), "new_flops")
        if name not in masters:
            raise PatchError(f"new flop {name} is not among the added instances")
        if not PLAIN_FLOP.match(masters[name]):
            raise PatchError(f"new flop {name} is a {masters[name]}, not a DFFHQN")
        lines.append(f"new_flop {name}")

    for name in patch["removed_flops"]:
        name = plain_name(name, "removed_flops")
        if name not in removed:
            raise PatchError(f"removed flop {name} is not among the removed instances")
        lines.append(f"removed_flop {name}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="a netlist patch as plain lines for the layout scripts")
    parser.add_argument("patch")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.patch) as handle:
            patch = json.load(handle)
        lines = patch_lines(patch)
    except (OSError, ValueError, PatchError) as error:
        print(f"eco_patch_lines: {args.patch}: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = {word: sum(1 for line in lines if line.split()[0] == word) for word in
              ("net", "remove", "add", "connect", "new_flop", "removed_flop")}
    print("eco_patch_lines: " + ", ".join(f"{count} {word}" for word, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
