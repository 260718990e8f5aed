import json
import os
import re
import subprocess
import tempfile

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
]

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)")


def blackbox_stub(source):
    with open(source) as handle:
        text = re.sub(r"//.*", "", handle.read())
    name = re.search(r"\bmodule\s+(\w+)", text).group(1)
    header = text[: text.index(");") + 2]
    ports = [f"  {kind} {width or ''} {port}" for kind, width, port in PORT.findall(header)]
    return f"(* blackbox *)\nmodule {name} (\n" + ",\n".join(ports) + "\n);\nendmodule\n"


CONSTANT = re.compile(r"\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+")
IDENTIFIER = re.compile(r"(\\\S+|(?<![\w$.])[A-Za-z_][\w$]*)")
DECLARATION = re.compile(r"\b(?:wire|input|output|inout)\b(?:\s*\[[^\]]*\])?([^;]*);")


# OpenROAD names some tie cells after their own output net, which Yosys then
# cannot size in a concatenation. A copy gives such cells a suffix and declares
# every net that is used without a declaration.
def readable_copy(path, workdir):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.split(r"(?=\bmodule\b)", text)
    changed = False
    for number, body in enumerate(modules):
        header = re.match(r"\s*module\s+\S+\s*\(.*?\);", body, re.S)
        if header is None:
            continue
        declared = set()
        for names in DECLARATION.findall(body):
            declared.update(IDENTIFIER.findall(names))
        used = set()
        for expression in re.findall(r"\.\w+\s*\(([^()]*)\)", body):
            used.update(IDENTIFIER.findall(CONSTANT.sub(" ", expression)))
        missing = sorted(used - declared)
        if missing:
            changed = True
            extra = "".join(f"  wire {name}{' ' if name.startswith(chr(92)) else ''};\n" for name in missing)
            body = body[: header.end()] + "\n" + extra + body[header.end():]
        instance = re.compile(r"^(\s*(?!wire\b|input\b|output\b|inout\b|assign\b)[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)

        def rename(match):
            if match.group(2) not in declared:
                return match.group(0)
            name = match.group(2)
            suffixed = name + "_cell " if name.startswith(chr(92)) else name + "_cell"
            return match.group(1) + suffixed + match.group(3)

        renamed = instance.sub(rename, body)
        if renamed != body:
            changed = True
            body = renamed
        modules[number] = body
    if not changed:
        return path
    copy = os.path.join(workdir, "readable_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write("".join(modules))
    return copy


def buffered(graph, bits):
    bits = set(bits)
    pending = list(bits)
    while pending:
        bit = pending.pop()
        for cell, pin, _ in graph.loads.get(bit, []):
            if cell != "port" and BUFFER.match(graph.kind(cell)):
                output = graph.pin_bit(cell, "X")
                if output is not None and output not in bits:
                    bits.add(output)
                    pending.append(output)
    return bits


# DRIVERS AND LOADS BY NET BIT
class Netlist:

    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((net.get("hide_name", 0), name))
        self.driver = {}
        self.loads = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if not isinstance(bit, int):
                    continue
                if info["direction"] == "input":
                    self.driver[bit] = ("port", port, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", port, index))
        for cell, info in self.cells.items():
            directions = info.get("port_directions", {})
            for pin, bits in info["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (cell, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((cell, pin, index))

    def net_name(self, bit):
        if bit not in self.names:
            return f"<bit {bit}>"
        return sorted(self.names[bit])[0][1]

    def pin_bit(self, cell, pin, index=0):
        bit = self.cells[cell]["connections"][pin][index]
        return bit if isinstance(bit, int) else None

    def kind(self, cell):
        return self.cells[cell]["type"]


def load(netlists, top, blackboxes=(), workdir=None, flatten=False):
    workdir = workdir or tempfile.mkdtemp(prefix="netlist_")
    commands = [f"read_liberty -lib {path}" for path in LIBERTY]
    for index, source in enumerate(blackboxes):
        stub = os.path.join(workdir, f"blackbox{index}.v")
        with open(stub, "w") as handle:
            handle.write(blackbox_stub(source))
        commands.append(f"read_verilog -sv {stub}")
    sources = [readable_copy(path, workdir) for path in netlists]
    commands += [f"read_verilog -sv {path}" for path in sources]
    graph = os.path.join(workdir, "netlist.json")
    commands.append(f"hierarchy -top {top}")
    if flatten:
        commands.append("flatten")
    commands.append(f"write_json {graph}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("yosys could not read the netlist:\n" + result.stderr[-3000:])
    with open(graph) as handle:
        design = json.load(handle)
    graph = Netlist(design["modules"][top])
    graph.sources = sources
    return graph, design
