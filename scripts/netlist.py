import json
import os
import re
import subprocess
import sys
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


# Both levels of a flow end in 6_final.v, so a copy takes the name of its first module.
def copy_name(workdir, prefix, text, path):
    first = re.search(r"\bmodule\s+(\S+?)\s*\(", text)
    return os.path.join(workdir, f"{prefix}_{first.group(1) if first else os.path.basename(path)[:-2]}.v")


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
    copy = copy_name(workdir, "readable", text, path)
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


STATEMENT = re.compile(r"^\s*(sg13g2_\w+|RM_IHP\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
FLOP = re.compile(r"sg13g2_s?df\w+$")
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}


# A flop whose output is a clock (the clock divider) is renamed to the
# cell's clock-source model, which has no Q delay. With the delay, its clock
# would reach the registers behind it together with their new data. A bench
# in test mode sets CLOCK_SOURCE_MODELS=0: the test clock mux then passes clk,
# the divider is only a scan flop, and without its Q delay it would race the
# next flop of its chain.
def clock_source_copy(path, workdir):
    if os.environ.get("CLOCK_SOURCE_MODELS", "1") == "0":
        return path
    with open(path) as handle:
        text = handle.read()
    cells = []
    loads = {}
    for match in STATEMENT.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        cells.append((match, pins))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((len(cells) - 1, pin))
    sources = []
    for number, (match, pins) in enumerate(cells):
        if not FLOP.match(match.group(1)):
            continue
        pending = [(pins.get("Q"), 0), (pins.get("Q_N"), 0)]
        seen = set()
        while pending:
            net, depth = pending.pop()
            if not net or net in seen or depth > 8:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                kind = cells[load][0].group(1)
                load_pins = cells[load][1]
                if FLOP.match(kind) or "lgcp" in kind or re.match(r"sg13g2_dl[hl]", kind) or kind.startswith("RM_IHP"):
                    if pin in CLOCK_PINS and not ("lgcp" in kind and pin == "GATE"):
                        sources.append(match)
                        pending = []
                        break
                    if "lgcp" in kind and pin == "CLK":
                        pending.append((load_pins.get("GCLK"), depth + 1))
                    continue
                for output in ("X", "Y"):
                    if output in load_pins:
                        pending.append((load_pins[output], depth + 1))
    if not sources:
        return path
    for match in reversed(sources):
        text = text[: match.start(1)] + match.group(1) + "_clock_source" + text[match.end(1):]
    copy = copy_name(workdir, "clock_source", text, path)
    with open(copy, "w") as handle:
        handle.write(text)
    print("clock-source flops: " + " ".join(match.group(2).strip() for match in sources), file=sys.stderr)
    return copy


# Readable copies for a simulator: netlist.py WORKDIR NETLIST...
if __name__ == "__main__":
    os.makedirs(sys.argv[1], exist_ok=True)
    print(" ".join(clock_source_copy(readable_copy(path, sys.argv[1]), sys.argv[1]) for path in sys.argv[2:]))
