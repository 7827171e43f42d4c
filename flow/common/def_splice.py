# ============================================================================
# def_splice.py : the ECO's routed nets put into the ECO's DEF
# ============================================================================
#
# python3 def_splice.py ECO_DEF ROUTED_DEF NETS OUT_DEF
#
# ECO_DEF is the database after the ECO's repair, written before its route:
# the listed nets have no wires, every other net keeps its own. ROUTED_DEF is
# eco_route.py's scratch result, in which the listed nets are routed and the
# others are special. OUT_DEF is ECO_DEF with the listed nets' entries taken
# from ROUTED_DEF, and ROUTED_DEF's via definitions (those of ECO_DEF and any
# that the router made). A listed net missing from either DEF, a net whose pins
# differ between them, a listed net without routing or an ECO_DEF via that
# the routed DEF lost or changed stops the splice.

import re
import sys

START = re.compile(r"^\s*- (\S+)")


def sections(lines, name):
    """Index of the section's header line and of its END line."""
    head = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(head, len(lines)) if lines[i].startswith(f"END {name}"))
    return head, end


def entries(lines, head, end):
    """Entries of a section: {name: (first, last)} line indices, inclusive."""
    found = {}
    i = head + 1
    while i < end:
        match = START.match(lines[i])
        if not match:
            sys.exit(f"def_splice: line {i + 1} starts no entry: {lines[i].strip()}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        found[match.group(1)] = (first, i)
        i += 1
    return found


def pins(text):
    """An entry's pins and attributes ahead of its routing, in one spacing."""
    return " ".join(text.split("+ ROUTED")[0].rstrip().rstrip(";").split())


def main():
    eco_def, routed_def, net_file, out_def = sys.argv[1:5]
    with open(eco_def) as f:
        eco = f.read().split("\n")
    with open(routed_def) as f:
        routed = f.read().split("\n")
    with open(net_file) as f:
        names = [line.strip() for line in f if line.strip()]

    # Via definitions: the routed DEF's must hold every one of the ECO DEF's
    eco_vias = sections(eco, "VIAS")
    routed_vias = sections(routed, "VIAS")
    eco_via = {name: eco[a:b + 1] for name, (a, b) in entries(eco, *eco_vias).items()}
    routed_via = {name: routed[a:b + 1] for name, (a, b) in entries(routed, *routed_vias).items()}
    for name, text in eco_via.items():
        if routed_via.get(name) != text:
            sys.exit(f"def_splice: via {name} differs or is missing in {routed_def}")

    eco_nets = entries(eco, *sections(eco, "NETS"))
    routed_nets = entries(routed, *sections(routed, "NETS"))
    replace = {}
    for name in names:
        if name not in eco_nets or name not in routed_nets:
            sys.exit(f"def_splice: net {name} is missing in one of the DEFs")
        a, b = eco_nets[name]
        c, d = routed_nets[name]
        old = "\n".join(eco[a:b + 1])
        new = "\n".join(routed[c:d + 1])
        if "+ ROUTED" in old:
            sys.exit(f"def_splice: net {name} is routed in {eco_def}")
        if "+ ROUTED" not in new:
            sys.exit(f"def_splice: net {name} has no routing in {routed_def}")
        if pins(old) != pins(new):
            sys.exit(f"def_splice: net {name} has other pins in {routed_def}")
        replace[a] = (b, routed[c:d + 1])

    out = []
    i = 0
    while i < len(eco):
        if i == eco_vias[0]:
            out.extend(routed[routed_vias[0]:routed_vias[1] + 1])
            i = eco_vias[1] + 1
            continue
        if i in replace:
            last, text = replace[i]
            out.extend(text)
            i = last + 1
            continue
        out.append(eco[i])
        i += 1
    with open(out_def, "w") as f:
        f.write("\n".join(out))
    print(f"def_splice: {len(replace)} nets spliced, "
          f"{len(routed_via) - len(eco_via)} vias added, into {out_def}")


if __name__ == "__main__":
    main()
