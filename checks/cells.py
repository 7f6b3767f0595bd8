import os
import re
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "FLOW_HOME is not set")) / "platforms" / "asap7" / "verilog"
STDCELL = KIT / "stdcell"
LOGIC_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
CELL = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(?:L|SL|R)(\s)", re.M)
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")


class SetupError(Exception):
    pass


def kit_file(name):
    path = STDCELL / name
    if not path.exists():
        raise SetupError(f"kit model {path} is missing")
    return path


# KIT PORTS
def cell_ports():
    """Module name -> (ports in order, output ports) for every kit cell."""
    ports = {}
    for name in LOGIC_FILES + [SEQUENTIAL_FILE]:
        text = kit_file(name).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            outputs = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                outputs.update(word.strip() for word in declaration.split(","))
            ports[match.group(1)] = ([word.strip() for word in match.group(2).split(",")], outputs)
    return ports


# NETLIST COPY
def simulation_netlist(netlist, out):
    """Copy of the netlist on RVT names, the models being the same for every Vt. Sequential cells
    get a _sim suffix and a model of ours, and cells without pins (taps, fill) are dropped."""
    text = Path(netlist).read_text()
    text = re.sub(r"^\s*\w+\s+[\w\\$.\[\]]+\s*\(\s*\);\n", "", text, flags=re.M)
    used = set()

    def rename(match):
        base = match.group(2)
        if SEQUENTIAL.match(base):
            used.add(base)
            return f"{match.group(1)}{base}_sim{match.group(3)}"
        return f"{match.group(1)}{base}_ASAP7_75t_R{match.group(3)}"

    text = CELL.sub(rename, text)
    Path(out).write_text(text)
    return sorted(used)


# SEQUENTIAL MODELS
# Icarus wraps the kit cell and delays its output by 10 ps. In zero-delay simulation a flop behind a
# deeper clock tree branch would otherwise capture its neighbour's new value.
def icarus_models(cells, ports):
    lines = ["`timescale 1ns/1ps"]
    for base in cells:
        kit_name = f"{base}_ASAP7_75t_R"
        if kit_name not in ports:
            raise SetupError(f"no kit model for {kit_name}")
        order, outputs = ports[kit_name]
        inputs = [port for port in order if port not in outputs]
        lines.append(f"module {base}_sim ({', '.join(order)});")
        lines.append(f"  output {', '.join(sorted(outputs))};")
        lines.append(f"  input {', '.join(inputs)};")
        delay = "" if base.startswith("ICG") else " #0.01"
        connections = []
        for port in order:
            if port in outputs:
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign{delay} {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {kit_name} kit ({', '.join(connections)});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Verilator reads the kit's sequential tables but evaluates them without the event order of a
# four-state simulator, so flops are written here as plain edge-triggered processes.
VERILATOR_BODIES = {
    "SDFH": "  always @(posedge CLK) QN <= ~(SE ? SI : D);",
    "DFFHQN": "  always @(posedge CLK) QN <= ~D;",
    "DFFASRHQN": ("  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!SETN) QN <= 1'b0;\n"
                  "    else if (!RESETN) QN <= 1'b1;\n"
                  "    else QN <= ~D;"),
    "ICG": ("  reg open;\n"
            "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n"
            "  assign GCLK = CLK & open;"),
}


def verilator_models(cells, ports):
    lines = []
    for base in cells:
        family = re.match(r"[A-Z]+", base).group(0)
        if family not in VERILATOR_BODIES:
            raise SetupError(f"no Verilator model for {base}")
        order, outputs = ports[f"{base}_ASAP7_75t_R"]
        inputs = [port for port in order if port not in outputs]
        kind = "output" if family == "ICG" else "output reg"
        lines.append(f"module {base}_sim ({', '.join(order)});")
        lines.append(f"  {kind} {', '.join(sorted(outputs))};")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(VERILATOR_BODIES[family])
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


# BANK MODEL
# The kit's model ORs new data into the word and has a specify block that Icarus cannot parse. The
# copy writes the word and drops the block.
def bank_model(out):
    source = KIT / "fakeram7_64x21.v"
    if not source.exists():
        raise SetupError(f"kit model {source} is missing")
    text = source.read_text()
    text, specify = re.subn(r"^\s*specify.*?endspecify\s*$", "", text, flags=re.M | re.S)
    text, write = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if specify != 1 or write != 1:
        raise SetupError(f"{source} is not laid out as expected")
    Path(out).write_text(text)


# The RTL instantiates the LVT clock gate, and the kit models only RVT names.
CLOCK_GATE = """module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R kit (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
"""


def prepare(netlist, folder, simulator):
    """Files for a gate-level run of the netlist, written into folder."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    ports = cell_ports()
    copy = folder / "netlist.v"
    used = simulation_netlist(netlist, copy)
    models = folder / "sequential.v"
    bank = folder / "fakeram7_64x21.v"
    bank_model(bank)
    logic = [kit_file(name) for name in LOGIC_FILES] + [kit_file("empty.v")]
    if simulator == "icarus":
        models.write_text(icarus_models(used, ports))
        return [copy, models, bank, kit_file(SEQUENTIAL_FILE)] + logic
    models.write_text(verilator_models(used, ports))
    return [copy, models, bank] + logic


def prepare_rtl(folder):
    """Models of the kit cells that the RTL instantiates, for Icarus."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    bank = folder / "fakeram7_64x21.v"
    bank_model(bank)
    gate = folder / "clock_gate.v"
    gate.write_text(CLOCK_GATE)
    return [bank, gate, kit_file(SEQUENTIAL_FILE)]
