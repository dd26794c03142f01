import json
import os
import re
import shutil

BLOCK_WORDS = re.compile(r"\bbegin\b(\s*:\s*(\w+))?|\bend\b(?!\w)")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
GATE = re.compile(r"^([ \t]*)vl_clock_gate\s+(\w+)\s*\(", re.M)
KINDS = ("on", "off", "late")


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


# span and text of the expression on one pin of an instance
def pin(text, start, end, name):
    match = re.compile(r"\.%s\s*\(" % name).search(text, start, end)
    if not match:
        raise ValueError("no pin " + name)
    close_at = balanced(text, match.end() - 1)
    return match.end(), close_at - 1, text[match.end():close_at - 1].strip()


def gates_of(path):
    text = open(path).read()
    found = []
    for match in GATE.finditer(text):
        modules = list(MODULE.finditer(text, 0, match.start()))
        if not modules:
            raise ValueError(f"clock gate outside a module in {path}")
        stack = []
        for word in BLOCK_WORDS.finditer(text, modules[-1].end(), match.start()):
            if word.group(0).startswith("begin"):
                stack.append(word.group(2) or "")
            elif stack:
                stack.pop()
        close_at = balanced(text, match.end() - 1)
        found.append({
            "file": path,
            "module": modules[-1].group(1),
            "path": ".".join([label for label in stack if label] + [match.group(2)]),
            "indent": match.group(1),
            "line_start": match.start(),
            "enable": pin(text, match.end() - 1, close_at, "enable"),
            "clock": pin(text, match.end() - 1, close_at, "clk")[2],
        })
    return found


def design_files(folder):
    return json.load(open(os.path.join(folder, "design.json")))["files"]


# gates of one copy that the other lacks, by module and block path; a gate of a generate loop is one gate
def added_gates(release, base):
    old = {(gate["module"], gate["path"]) for path in design_files(base) for gate in gates_of(path)}
    return [gate for path in design_files(release) for gate in gates_of(path)
            if (gate["module"], gate["path"]) not in old]


def name_of(gate):
    return f"{gate['module']}.{gate['path']}"


def mutate(text, gate, kind):
    start, end, expression = gate["enable"]
    if kind == "on":
        return text[:start] + "1'b1" + text[end:]
    if kind == "off":
        return text[:start] + "1'b0" + text[end:]
    if kind != "late":
        raise ValueError("no mutant kind " + kind)
    indent = gate["indent"]
    late = (f"{indent}logic mutant_enable_late;\n\n"
            f"{indent}always_ff @(posedge {gate['clock']}) begin\n"
            f"{indent}  mutant_enable_late <= {expression};\n"
            f"{indent}end\n\n")
    text = text[:start] + "mutant_enable_late" + text[end:]
    return text[:gate["line_start"]] + late + text[gate["line_start"]:]


# a copy of a source folder whose design file names the copy; returns the copy's name for a file of the original
def copy_sources(release, folder):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(release, folder)
    prefix = os.path.normpath(release) + "/"

    def moved(path):
        return os.path.join(folder, path[len(prefix):]) if path.startswith(prefix) else path

    design = json.load(open(os.path.join(release, "design.json")))
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    with open(os.path.join(folder, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
    return moved


# every gate of the list changed the same way in the copy, later spans first so that earlier ones stay valid
def edit_copy(gates, kind, moved):
    for path in sorted({gate["file"] for gate in gates}):
        text = open(path).read()
        for gate in sorted((gate for gate in gates if gate["file"] == path), key=lambda gate: -gate["line_start"]):
            text = mutate(text, gate, kind)
        with open(moved(path), "w") as handle:
            handle.write(text)
