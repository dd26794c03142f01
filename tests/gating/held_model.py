#!/usr/bin/env python3
# usage: held_model.py NETLIST MODEL MODULE.GATE...
# Formal model of a netlist in generic gates (synthesis's front end, right after bit blasting), for the
# proof that a held gate never stops a change. Gates are named as the mutants name them
# (vl_select.g_warp.u_mask_gate), and a name covers every copy of a gate in a generate loop.
#
# Every flip-flop is clocked by clk. One behind a clock gate loads only when the gate's enable or test
# enable is high, and one of axi_clk only at every second edge, with a phase register of free start.
# A macro keeps its read data until a read, and a read returns a free value, as the macro's model does
# with the array left out. Each named gate gets an assertion that every flop behind it would load its
# own value whenever the gate is closed.

import fnmatch
import re
import sys

INSTANCE = re.compile(r"^  (\S+)\s+(\\\S+ |\S+)\s*\(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
FLOPS = {"$_DFF_P_", "$_DFFE_PP_"}
MACROS = {"fakeregfile_128x64", "fakeregfile_64x64"}


def pins(body):
    found = {}
    for line in body.split("\n"):
        match = PIN.match(line)
        if not match:
            raise ValueError("unread pin line: " + line)
        found[match.group(1)] = match.group(2).strip()
    return found


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    netlist, model, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    patterns = {}
    for name in names:
        labels = name.split(".")[1:]
        patterns[name] = "*." + "".join(f"{label}*." for label in labels[:-1]) + labels[-1] + ".u_cell"
    text = open(netlist).read()
    if "module vlane(" not in text:
        raise ValueError("no module vlane in " + netlist)

    gates = {}
    cells = []
    for match in INSTANCE.finditer(text):
        kind, name, body = match.group(1), match.group(2), match.group(3)
        connection = pins(body)
        cells.append((match.start(), match.end(), kind, name, connection))
        if kind.startswith("ICG"):
            gates[connection["GCLK"]] = {"name": plain(name), "clock": connection["CLK"],
                                         "enable": connection["ENA"], "test": connection["SE"], "flops": []}

    wires = []
    enables = []
    out = []
    last = 0
    count = 0
    for start, end, kind, name, connection in cells:
        out.append(text[last:start])
        last = end
        kind_name = plain(kind)
        if kind.startswith("ICG"):
            continue
        if kind_name in FLOPS:
            clock = connection["C"]
            terms = [connection["E"]] if "E" in connection else []
            if clock in gates:
                gate = gates[clock]
                gate["flops"].append((connection["D"], connection["Q"], connection.get("E")))
                if "index" not in gate:
                    gate["index"] = len(wires)
                    wires.append(gate)
                terms.append(f"formal_gate_{gate['index']}")
                clock = gate["clock"]
            if clock == "axi_clk":
                terms.append("formal_axi_phase")
            elif clock != "clk":
                raise ValueError(f"flop {name} on clock {clock}")
            if terms:
                enables.append(f"  wire formal_enable_{count} = " + " & ".join(f"({term} )" for term in terms) + ";")
                enable = f"formal_enable_{count}"
            else:
                enable = "1'b1"
            out.append(f"  \\$_DFFE_PP_ {name} (.C(clk), .D({connection['D']} ), .E({enable}), .Q({connection['Q']} ));\n")
            count += 1
            continue
        if kind_name in MACROS:
            if connection["rclk"] != "clk":
                raise ValueError(f"macro {name} reads on {connection['rclk']}")
            out.append(f"  formal_{kind_name} {name} (.clk(clk), .read_enable({connection['ren_in']} ), "
                       f".read_data({connection['rdata_out']} ));\n")
            continue
        out.append(text[start:end])
    out.append(text[last:])
    body = "".join(out)

    declarations = ["  input formal_check;", "  reg formal_axi_phase;",
                    "  always @(posedge clk) formal_axi_phase <= ~formal_axi_phase;"]
    for index, gate in enumerate(wires):
        declarations.append(f"  wire formal_gate_{index} = ({gate['enable']} ) | ({gate['test']} );")
    declarations += enables
    proved = 0
    matched = {name: 0 for name in names}
    for gate in gates.values():
        found = [name for name, pattern in patterns.items() if fnmatch.fnmatchcase(gate["name"], pattern)]
        if not found:
            continue
        for name in found:
            matched[name] += 1
        if not gate["flops"]:
            raise ValueError(f"gate {gate['name']} has no flop")
        same = " && ".join(f"({data} == {state} )" if load is None else f"(!({load} ) || ({data} == {state} ))"
                           for data, state, load in gate["flops"])
        label = re.sub(r"\W", "_", gate["name"])
        declarations.append(f"  always @* if (formal_check && !(({gate['enable']} ) | ({gate['test']} ))) "
                            f"held_{label}: assert ({same});")
        proved += 1
    unmatched = [name for name, number in matched.items() if not number]
    if unmatched:
        raise ValueError("no gate for " + " ".join(unmatched))

    body = body.replace("module vlane(", "module vlane(formal_check, ", 1)
    end = body.rindex("endmodule")
    body = body[:end] + "\n".join(declarations) + "\n" + body[end:]
    with open(model, "w") as handle:
        handle.write(body)
    print(f"{count} flops, {len(gates)} gates, {proved} of them asserted: "
          + ", ".join(f"{name} {number}" for name, number in matched.items()))


if __name__ == "__main__":
    main()
