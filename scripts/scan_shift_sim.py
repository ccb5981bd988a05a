# ==============================================================================
# scan_shift_sim.py: shift simulation of every scan chain
# ==============================================================================

# Run as: python3 scripts/scan_shift_sim.py DESIGN.odb | NETLIST.v
# Exits 1 on a broken chain, a wrong or unknown bit, a missing file, a failed
# build or a time-out.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_sim import CELL_MODELS, Failure, run, sram_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "netsim", "scan")
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")


CHAINS = 8
Q_DELAY_NS = 0.1
WRITE_TIMEOUT = 600
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 1800

FLOP = re.compile(r"sg13g2_s?df\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "tri", "supply0", "supply1"}


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if text.startswith("{") or text.startswith("1'") or not text:
        return None
    return text


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        if len(re.findall(r"^\s*module\s", text, flags=re.M)) != 1:
            raise Failure(f"{path}: exactly one module expected in a flat netlist")

        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in KEYWORDS:
                continue
            if first == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.add(f"assign {left.strip()}", "assign", {"A": net_name(right), "X": net_name(left)})
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise Failure(f"{path}: cannot read statement '{statement[:80]}'")
            cell, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, flags=re.S):
                pins[pin.group(1)] = net_name(pin.group(2))
            self.add(name.lstrip("\\").strip(), cell, pins)

    def add(self, name, cell, pins):
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in OUTPUT_PINS or (cell == "assign" and pin == "X"):
                self.driver[net] = (name, pin)
            elif pin != "pad":
                self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        if instance not in self.pins:
            raise Failure(f"instance {instance} not in the netlist")
        net = self.pins[instance].get(pin)
        if net is None:
            raise Failure(f"{instance}/{pin} is not connected")
        return net


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def pass_through(cell):
    if cell == "assign" or BUFFER.match(cell):
        return "X", 0
    if INVERTER.match(cell):
        return "Y", 1
    return None, 0


def scan_loads(netlist, start, ends):
    found = []
    pending = [(start, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            output, inverts = pass_through(cell)
            if output and pin == "A":
                onward = netlist.pins[instance].get(output)
                if onward:
                    pending.append((onward, parity ^ inverts))
            elif (SCAN_FLOP.match(cell) and pin == "SCD") or (LATCH.match(cell) and pin == "D"):
                found.append((instance, parity))
            elif instance in ends and pin == "A1":
                found.append((instance, parity))
    return found


def driving_mux(netlist, net):
    for _ in range(16):
        if net not in netlist.driver:
            return None
        instance, _pin = netlist.driver[net]
        cell = netlist.cells[instance]
        if MUX.match(cell):
            return instance
        output, inverts = pass_through(cell)
        if not output or inverts:
            return None
        net = netlist.net(instance, "A")
    return None


def trace_chains(netlist):
    ends = {}
    for index in range(CHAINS):
        net = netlist.net(f"u_pad_elem_out_{index}", "c2p")
        mux = driving_mux(netlist, net)
        if mux is None:
            raise Failure(f"no scan-out mux in front of elem_out[{index}]")
        ends[mux] = index

    chains = []
    for index in range(CHAINS):
        net = netlist.net(f"u_pad_elem_out_{16 + index}", "p2c")
        flops = []
        latches = 0
        parity = 0
        visited = set()
        while True:
            found = scan_loads(netlist, net, ends)
            where = f"chain {index} after {len(flops)} flops, net {net}"
            if not found:
                raise Failure(f"{where}: no scan input follows, the chain is cut")
            if len(found) > 1:
                names = ", ".join(instance for instance, _ in found[:4])
                raise Failure(f"{where}: {len(found)} scan inputs follow ({names})")
            instance, inverts = found[0]
            parity ^= inverts
            if instance in ends:
                if ends[instance] != index:
                    raise Failure(f"{where}: runs into scan_out[{ends[instance]}]")
                break
            if instance in visited:
                raise Failure(f"{where}: loops back to {instance}")
            visited.add(instance)
            if SCAN_FLOP.match(netlist.cells[instance]):
                flops.append(instance)
            else:
                latches += 1
            net = netlist.net(instance, "Q")
        chains.append({"flops": flops, "latches": latches, "inverted": parity})
    return chains


# ------------------------------------------------------------------------------
# Simulation models
# ------------------------------------------------------------------------------

def kit_ports(module):
    with open(CELL_MODELS[0]) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, flags=re.S | re.M)
    if not match:
        raise Failure(f"no kit model for {module}")
    ports = [port.strip() for port in match.group(1).split(",")]
    outputs = set()
    for declaration in re.finditer(r"^\s*output\s+([^;]*);", match.group(2), flags=re.M):
        outputs.update(name.strip() for name in declaration.group(1).split(","))
    return ports, outputs


# Behind a deeper zero-delay clock branch, Icarus lets a flop sample the new Q
# of the flop in front of it, so every flop drives Q through 100 ps here. SDF
# annotation does not serve, because Icarus splits escaped names at each dot.
def delayed_flop(module):
    ports, outputs = kit_ports(module)
    lines = [f"module {module}_delayed ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {'output' if port in outputs else 'input'} {port};")
    for port in sorted(outputs):
        lines.append(f"  wire cell_{port};")
        lines.append(f"  assign #{Q_DELAY_NS} {port} = cell_{port};")
    connections = ", ".join(f".{port}({'cell_' + port if port in outputs else port})" for port in ports)
    lines.append(f"  {module} u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def simulation_sources(netlist, source):
    with open(source) as handle:
        text = handle.read()
    flop_cells = sorted({cell for cell in netlist.cells.values() if FLOP.match(cell)})
    for cell in flop_cells:
        text = re.sub(rf"^(\s*){cell}(\s)", rf"\1{cell}_delayed\2", text, flags=re.M)
    netlist_copy = os.path.join(BUILD, "asrc_chip_sim.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text)

    # Bond pads have no model; they carry only the pad net.
    models = ["`timescale 1ns/10ps"]
    models += [delayed_flop(cell) for cell in flop_cells]
    for cell in sorted({cell for cell in netlist.cells.values() if cell.startswith("bondpad_")}):
        models.append(f"module {cell} (pad);\n  inout pad;\nendmodule")
    model_file = os.path.join(BUILD, "simulation_cells.v")
    with open(model_file, "w") as handle:
        handle.write("\n\n".join(models) + "\n")

    sources = [BENCH, model_file, netlist_copy] + CELL_MODELS
    for macro in sorted({cell for cell in netlist.cells.values() if cell.startswith("RM_IHPSG13_")}):
        sources.extend(sram_models(macro))
    return sorted(set(sources), key=sources.index)


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

def write_netlist(database):
    netlist = os.path.join(BUILD, "asrc_chip.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = os.path.join(BUILD, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    seconds = run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                  os.path.join(BUILD, "write_netlist.log"), WRITE_TIMEOUT, "openroad write_verilog")
    if not os.path.isfile(netlist):
        raise Failure("openroad wrote no netlist")
    print(f"netlist: {netlist} ({seconds:.0f} s)")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed .odb, or a flat Verilog netlist")
    design = os.path.abspath(parser.parse_args().design)
    os.makedirs(BUILD, exist_ok=True)

    for path in [design, BENCH] + CELL_MODELS:
        if not os.path.isfile(path):
            raise Failure(f"{path} not found")

    netlist_path = write_netlist(design) if design.endswith(".odb") else design
    netlist = Netlist(netlist_path)

    # Chain lengths come from the netlist: each chain is followed from its
    # scan-in pad through SCD pins, lockup latches and buffers to its pad mux.
    chains = trace_chains(netlist)
    stitched = {flop for chain in chains for flop in chain["flops"]}
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    print(f"{'chain':<7}{'flops':>7}{'lockups':>9}{'inverting':>11}")
    for index, chain in enumerate(chains):
        print(f"{index:<7}{len(chain['flops']):>7}{chain['latches']:>9}{'yes' if chain['inverted'] else 'no':>11}")
    unstitched = sorted(scan_flops - stitched)
    if unstitched:
        raise Failure(f"{len(unstitched)} scan flops on no chain, first {unstitched[0]}")
    print(f"scan flops: {len(scan_flops)}, all on a chain")

    sources = simulation_sources(netlist, netlist_path)
    for path in sources:
        if not os.path.isfile(path):
            raise Failure(f"{path} not found")
    executable = os.path.join(BUILD, "scan_shift.vvp")
    seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", executable] + sources,
                  os.path.join(BUILD, "build.log"), BUILD_TIMEOUT, "iverilog")
    print(f"build: {seconds:.0f} s")

    log = os.path.join(BUILD, "sim.log")
    plusargs = [f"+length{index}={len(chain['flops'])}" for index, chain in enumerate(chains)]
    seconds = run(["vvp", "-n", executable] + plusargs, log, RUN_TIMEOUT, "vvp")
    print(f"simulation: {seconds:.0f} s")

    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith(("PASS", "FAIL", "     ", "SCAN SHIFT")):
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT")]
    passed = [line for line in lines if line.startswith("PASS chain")]
    if not verdicts or not verdicts[-1].startswith("SCAN SHIFT PASS") or len(passed) != CHAINS:
        raise Failure(f"shift simulation failed, see {log}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
    print("PASS scan shift")
