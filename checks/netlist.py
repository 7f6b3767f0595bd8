import re
from pathlib import Path

ITEM = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


class NetlistError(Exception):
    pass


def constant_bits(width, base, digits):
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits.rjust(int(width), "0")
    else:
        bits = format(int(digits, 16 if base == "h" else 10), "b").rjust(int(width), "0")
    return [f"1'b{bit}" for bit in bits[-int(width):]]


class Netlist:
    """Flat structural Verilog of one top module: its ports, the cells with the bit on each pin, and
    the assignments between bits."""

    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
        if not body:
            raise NetlistError(f"{path} has no module {top}")
        self.ranges = {}
        self.inputs = {}
        self.outputs = {}
        self.cells = {}
        self.assigns = []
        statements = body.group(1).split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire|reg)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in re.findall(r"\\\S+|[\w$]+", names):
                    if msb is not None:
                        self.ranges[name] = (int(msb), int(lsb))
                    if kind == "input":
                        self.inputs[name] = self.ranges.get(name)
                    elif kind == "output":
                        self.outputs[name] = self.ranges.get(name)
                continue
            assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                left = self.bits(assignment.group(1))
                right = self.bits(assignment.group(2))
                if len(left) != len(right):
                    raise NetlistError(f"unequal widths in: {statement[:120]}")
                self.assigns.extend(zip(left, right))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"unparsed statement: {statement[:120]}")
            cell, name, connections = instance.groups()
            pins = {}
            starts = list(PIN.finditer(connections))
            for index, start in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(connections)
                expression = connections[start.end():end].strip().rstrip(",").strip()
                if not expression.endswith(")"):
                    raise NetlistError(f"unparsed pin {start.group(1)} of {name}")
                pins[start.group(1)] = self.bits(expression[:-1])
            self.cells[name] = (cell, pins)

    def bits(self, expression):
        """Bit names of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            expression = expression.strip("{} \n")
        result = []
        for match in ITEM.finditer(expression):
            name, high, low, width, base, digits = match.groups()
            if width:
                result.extend(constant_bits(width, base.lower(), digits))
            elif high is None and name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                result.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
            elif high is not None and low is not None:
                step = -1 if int(high) >= int(low) else 1
                result.extend(f"{name}[{i}]" for i in range(int(high), int(low) + step, step))
            elif high is not None:
                result.append(f"{name}[{high}]")
            else:
                result.append(name)
        return result

    def port_bits(self, ports):
        bits = []
        for name, span in ports.items():
            if span is None:
                bits.append(name)
            else:
                msb, lsb = span
                bits.extend(f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1))
        return bits

    def drivers(self, outputs_of):
        """Bit -> what drives it: ("cell", instance, pin), ("assign", bit) or ("port", bit)."""
        driven = {bit: ("port", bit) for bit in self.port_bits(self.inputs)}
        for name, (cell, pins) in self.cells.items():
            for pin in outputs_of(cell):
                for bit in pins.get(pin, []):
                    driven[bit] = ("cell", name, pin)
        for left, right in self.assigns:
            driven[left] = ("assign", right)
        return driven
