# usage: python3 flow/lib/merge_spef.py BASE ADDED OUT [NETS]
# Writes BASE with the nets of ADDED put in: every net that ADDED has replaces
# BASE's net of that name or is added. The tile's routing stage uses it to
# join the global route's parasitics of the signal nets (BASE) with the
# extraction of the clock nets that are routed in detail ahead of them
# (ADDED). Names that ADDED maps (*NAME_MAP) are written out in full, and its
# values are scaled to BASE's units. With NETS, a file of net names one to a
# line, only those nets are taken from ADDED, and each of them must be there.
# It stops on any line it does not parse.
import re
import sys

UNIT_SCALE = {
    "C": {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6},
    "R": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6},
}
HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
MAPPED = re.compile(r"\*(\d+)(?=$|[:\s])")


def fail(message):
    sys.exit(f"merge_spef: FAIL {message}")


def parse(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    header, header_fields, name_map, other, nets = [], {}, {}, [], []
    section = "header"
    net = None
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            text = line.strip()
            if not text or text.startswith("//"):
                (net["lines"] if net else header if section == "header" else other).append(line)
                continue
            key = text.split()[0]
            if key == "*D_NET":
                if net is not None:
                    fail(f"{path}:{number}: *D_NET inside net {net['name']}")
                fields = text.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: unparsed *D_NET line: {text}")
                net = {"name": fields[1], "cap": float(fields[2]), "lines": []}
                section = "net"
                continue
            if net is not None:
                if key == "*END":
                    nets.append(net)
                    net = None
                    continue
                if key in ("*CONN", "*CAP", "*RES", "*INDUC") or key in ("*I", "*P", "*N") or key[0].isdigit():
                    net["lines"].append(line)
                    continue
                fail(f"{path}:{number}: unparsed line in net {net['name']}: {text}")
            if section == "header" and key in HEADER_KEYS:
                header.append(line)
                header_fields[key] = text.split(None, 1)[1] if len(text.split()) > 1 else ""
                continue
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and MAPPED.fullmatch(key):
                fields = text.split()
                if len(fields) != 2:
                    fail(f"{path}:{number}: unparsed name map line: {text}")
                name_map[fields[0][1:]] = fields[1]
                continue
            if key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "other"
                other.append(line)
                continue
            if section == "other":
                other.append(line)
                continue
            fail(f"{path}:{number}: unparsed line: {text}")
    if net is not None:
        fail(f"{path}: net {net['name']} has no *END")
    for key in ("*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if key not in header_fields:
            fail(f"{path}: no {key} in the header")
    return {"header": header, "fields": header_fields, "map": name_map, "other": other, "nets": nets}


def unit(spef, kind):
    fields = spef["fields"][f"*{kind}_UNIT"].split()
    if len(fields) != 2 or fields[1].upper() not in UNIT_SCALE[kind]:
        fail(f"unknown *{kind}_UNIT {spef['fields'][f'*{kind}_UNIT']}")
    return float(fields[0]) * UNIT_SCALE[kind][fields[1].upper()]


def plain(name):
    return name.replace("\\", "")


def resolve(text, name_map, path):
    def name(match):
        if match.group(1) not in name_map:
            fail(f"{path}: *{match.group(1)} is not in its name map")
        return name_map[match.group(1)]
    return MAPPED.sub(name, text)


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: merge_spef.py BASE ADDED OUT [NETS]")
    base_path, added_path, out_path = sys.argv[1:4]
    wanted = None
    if len(sys.argv) == 5:
        try:
            with open(sys.argv[4]) as handle:
                wanted = {plain(line.strip()) for line in handle if line.strip()}
        except OSError as error:
            fail(f"{sys.argv[4]}: {error}")
    base = parse(base_path)
    added = parse(added_path)
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if base["fields"][key] != added["fields"][key]:
            fail(f"{key} differs: {base['fields'][key]} against {added['fields'][key]}")
    cap_scale = unit(added, "C") / unit(base, "C")
    res_scale = unit(added, "R") / unit(base, "R")
    if not added["nets"]:
        fail(f"{added_path}: no nets")

    def scaled(value, scale):
        return f"{float(value) * scale:.6g}"

    new_nets = {}
    for net in added["nets"]:
        name = resolve(net["name"], added["map"], added_path)
        if wanted is not None:
            if plain(name) not in wanted:
                continue
            wanted.discard(plain(name))
        lines = []
        section = None
        for line in net["lines"]:
            text = resolve(line.strip(), added["map"], added_path)
            fields = text.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = fields[0]
                lines.append(text)
            elif section == "*CAP" and fields[0].isdigit() and len(fields) in (3, 4):
                lines.append(" ".join(fields[:-1] + [scaled(fields[-1], cap_scale)]))
            elif section == "*RES" and fields[0].isdigit() and len(fields) == 4:
                lines.append(" ".join(fields[:-1] + [scaled(fields[-1], res_scale)]))
            elif section == "*CONN" and fields[0] in ("*I", "*P", "*N"):
                if "*L" in fields:
                    index = fields.index("*L") + 1
                    fields[index] = scaled(fields[index], cap_scale)
                lines.append(" ".join(fields))
            else:
                fail(f"{added_path}: unparsed line in net {name}: {text}")
        if name in new_nets:
            fail(f"{added_path}: net {name} twice")
        new_nets[name] = (net["cap"] * cap_scale, lines)

    if wanted:
        fail(f"{added_path}: {len(wanted)} nets of {sys.argv[4]} missing, first {sorted(wanted)[0]}")
    if not new_nets:
        fail(f"{added_path}: no nets taken")
    replaced = 0
    with open(out_path, "w") as out:
        out.write("\n".join(base["header"]) + "\n")
        if base["map"]:
            out.write("\n*NAME_MAP\n")
            out.write("".join(f"*{index} {name}\n" for index, name in base["map"].items()))
        if base["other"]:
            out.write("\n" + "\n".join(base["other"]) + "\n")
        for net in base["nets"]:
            name = resolve(net["name"], base["map"], base_path)
            if name in new_nets:
                replaced += 1
                continue
            out.write(f"\n*D_NET {net['name']} {net['cap']:.6g}\n")
            out.write("\n".join(line for line in net["lines"] if line.strip()) + "\n*END\n")
        for name, (cap, lines) in new_nets.items():
            out.write(f"\n*D_NET {name} {cap:.6g}\n")
            out.write("\n".join(lines) + "\n*END\n")
    print(f"merge_spef: {len(base['nets'])} nets from {base_path}, {len(new_nets)} from {added_path} "
          f"({replaced} replaced, {len(new_nets) - replaced} added), written to {out_path}")


main()
