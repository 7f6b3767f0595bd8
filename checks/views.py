"""Reads the hand-off views as the chip's top level will, and times four copies at their boundary."""
import argparse
import os
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
# Pins that carry no timing arc by design (Wadmal-ACQ interface, Stream packets and Status word):
# reserved input bits that load nothing, constant status bits, and the asynchronous resets, whose
# only bounds lie inside the block.
UNTIMED = re.compile(r"(mac_in_tdata\[(4[89]|5\d)\]|mac_out_tdata\[(3[234]|6[012])\]|rst_(core|mac)_n)$")
SHARED = ("clk_core", "clk_mac", "scan_en", "test_mode")
COPIES = 4
CHANNEL_UM = 20.0


def result(passed, figure):
    print(f"CHECK views {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def read(path):
    if not os.path.isfile(path):
        result(False, f"missing view {path}")
    with open(path) as handle:
        return handle.read()


# ABSTRACT
def lef_pins(text):
    macro = re.search(r"^MACRO wadmal_acq\n(.*?)^END wadmal_acq", text, re.S | re.M)
    if not macro:
        result(False, "the LEF holds no macro wadmal_acq")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", body).group(1)
        use = re.search(r"USE (\w+) ;", body)
        pins[name] = (direction, use.group(1) if use else "SIGNAL")
    return float(size.group(1)), float(size.group(2)), pins


# TIMING MODEL
def liberty_arcs(text):
    cell = text.find('cell ("wadmal_acq")')
    if cell < 0:
        result(False, "a Liberty view holds no cell wadmal_acq")
    arcs = set()
    latency = {}
    for block in re.split(r'\n    pin\("', text[cell:])[1:]:
        name = block.split('"', 1)[0]
        for related, kind in re.findall(r'related_pin : "(\w+)";\s*timing_type : (\w+);', block):
            arcs.add((name, related, kind))
        values = re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\)", block)
        if values:
            latency[name] = sum(float(value) for _, value in values) / len(values)
    return arcs, latency


# TOP LEVEL
def buses(pins):
    widths = {}
    for name, (direction, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = widths.setdefault(base, [direction, None])
        if index is not None:
            entry[1] = max(entry[1] or 0, index)
    return widths


def top_netlist(widths):
    ports, lines, nets = [], [], []
    for base, (direction, high) in sorted(widths.items()):
        kind = "input" if direction == "INPUT" else "output"
        rng = f"[{high}:0] " if high is not None else ""
        names = [base] if base in SHARED else [f"u{copy}_{base}" for copy in range(COPIES)]
        for name in names:
            ports.append(name)
            lines.append(f"  {kind} {rng}{name};")
    for copy in range(COPIES):
        connections = ", ".join(f".{base}({base if base in SHARED else f'u{copy}_{base}'})" for base in sorted(widths))
        nets.append(f"  wadmal_acq u{copy} ({connections});")
    return "module wadmal_quad (" + ", ".join(ports) + ");\n" + "\n".join(lines + nets) + "\nendmodule\n"


def port_name(port, copy):
    base = re.sub(r"\[\d+\]$", "", port)
    return port if base in SHARED else f"u{copy}_{port}"


def top_constraints(sdc, latency):
    """The hand-off SDC's port constraints for each copy. A budget that counts from a register's clock
    arrival counts from the copy's clock pin plus the model's mean clock tree latency."""
    lines, ports_in, ports_out, skipped = [], set(), set(), 0
    for line in sdc.replace("\\\n", " ").splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        command = line.split()[0]
        if command in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis") \
                and "get_pins" not in line:
            lines.append(line)
            continue
        ports = re.findall(r"\[get_ports \{([^}]+)\}\]", line)
        if command in ("set_input_delay", "set_output_delay") and ports:
            value = float(line.split()[1])
            clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", line).group(1)
            if "-reference_pin" in line:
                value += latency[clock] if command == "set_input_delay" else -latency[clock]
            options = re.sub(r"-reference_pin \[get_pins \{[^}]+\}\]\s*", "", " ".join(line.split()[2:]))
            options = options[: options.rfind("[get_ports")].strip()
            for copy in range(COPIES):
                names = " ".join(port_name(port, copy) for port in ports[-1].split())
                lines.append(f"{command} {value:.4f} {options} [get_ports {{{names}}}]")
            (ports_in if command == "set_input_delay" else ports_out).update(ports[-1].split())
            continue
        if command in ("set_load", "set_max_delay", "set_false_path") and ports and "get_pins" not in line \
                and "get_cells" not in line and "get_clocks" not in line:
            for copy in range(COPIES):
                lines.append(re.sub(r"\[get_ports \{([^}]+)\}\]",
                                    lambda m: "[get_ports {" + " ".join(port_name(p, copy) for p in m.group(1).split()) + "}]",
                                    line))
            continue
        skipped += 1
    # The chip's own setting: the two clocks are asynchronous.
    lines.append("set_clock_groups -asynchronous -group [get_clocks clk_core] -group [get_clocks clk_mac]")
    return "\n".join(lines) + "\n", ports_in, ports_out, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="views")
    parser.add_argument("--out", default="build/checks/views")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    width, height, pins = lef_pins(read(os.path.join(args.views, "wadmal_acq.lef")))
    sdc = read(os.path.join(args.views, "wadmal_acq_func.sdc"))
    read(os.path.join(args.views, "wadmal_acq_shift.sdc"))
    widths = buses(pins)
    with open(os.path.join(args.out, "wadmal_quad.v"), "w") as handle:
        handle.write(top_netlist(widths))

    failures, figures, reference = [], [], None
    for corner in CORNERS:
        arcs, latency = liberty_arcs(read(os.path.join(args.views, f"wadmal_acq_{corner}.lib")))
        signal = {name for name, (_, use) in pins.items() if use not in ("POWER", "GROUND")}
        named = {name for name, _, _ in arcs} | set(latency)
        for clock in ("clk_core", "clk_mac"):
            if clock not in latency:
                failures.append(f"{corner}: no clock tree latency on {clock}")
        if reference is None:
            reference = arcs
        elif arcs != reference:
            failures.append(f"{corner}: {len(arcs ^ reference)} arcs differ from SS")
        constraints, ports_in, ports_out, skipped = top_constraints(sdc, latency)
        for port in sorted(ports_in):
            kinds = {kind for name, _, kind in arcs if name == port}
            if not {"setup_rising", "hold_rising"} <= kinds and not UNTIMED.match(port):
                failures.append(f"{corner}: {port} has a budget but no setup and hold arcs")
        for port in sorted(ports_out):
            if not any(name == port and kind == "rising_edge" for name, _, kind in arcs) and not UNTIMED.match(port):
                failures.append(f"{corner}: {port} has a budget but no clock-to-output arc")
        unmodelled = sorted(name for name in signal - named - {"scan_en", "test_mode"} if not UNTIMED.match(name))
        if unmodelled:
            failures.append(f"{corner}: {len(unmodelled)} pins without an arc, such as {unmodelled[0]}")
        constraint_file = os.path.join(args.out, f"wadmal_quad_{corner}.sdc")
        with open(constraint_file, "w") as handle:
            handle.write(constraints)

        # FRESH SESSION
        environment = dict(os.environ, VIEWS_DIR=args.views, VIEWS_CORNER=corner, VIEWS_OUT=args.out,
                           VIEWS_CHANNEL=str(CHANNEL_UM), VIEWS_COPIES=str(COPIES))
        log = os.path.join(args.out, f"sta_{corner}.log")
        with open(log, "w") as handle:
            status = subprocess.run([args.openroad, "-no_splash", "-exit", "checks/views.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
        text = open(log).read()
        summary = re.search(r"^VIEWS (.*)$", text, re.M)
        if status or not summary:
            failures.append(f"{corner}: the session did not finish, see {log}")
            continue
        unconstrained = [name for name in re.findall(r"^UNCONSTRAINED (\S+)$", text, re.M)
                         if not UNTIMED.search(name)]
        if unconstrained:
            failures.append(f"{corner}: {len(unconstrained)} unconstrained endpoints, such as {unconstrained[0]}")
        fields = summary.group(1).split()
        if fields[1] != "0":
            failures.append(f"{corner}: {summary.group(1)}")
        figures.append(f"{corner} {summary.group(1)}")
        print(f"{corner}: {len(arcs)} arcs, latency clk_core {latency.get('clk_core', 0):.1f} ps, "
              f"clk_mac {latency.get('clk_mac', 0):.1f} ps, {skipped} internal constraints left to the models")

    for line in figures:
        print(line)
    if failures:
        result(False, f"{len(failures)} problems: " + "; ".join(failures[:4]))
    result(True, f"four copies read and timed at SS, TT and FF, {len(pins)} pins, {figures[0]}")


if __name__ == "__main__":
    main()
