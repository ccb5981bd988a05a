# ==============================================================================
# handoff_readback.py: hand-off views read back in KLayout and OpenSTA
# ==============================================================================
# Run as: python3 scripts/handoff_readback.py build/handoff [--work DIR]
#         [--jobs N] [--timeout S]
# Exits 1 when a view fails a check and 2 when the run cannot start.

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db

# ------------------------------------------------------------------------------
# Chip and views
# ------------------------------------------------------------------------------

TOP      = "asrc_chip"
DIE_UM   = 2593.08
PAD_UM   = 70.0
PAD_PINS = 64
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
MODES    = ("func", "shift", "mbist")

SEAL_RING = (39, 0)
PAD_TEXT  = (134, 25)
FILL = {
    "Activ":     (1, 22),
    "GatPoly":   (5, 22),
    "Metal1":    (8, 22),
    "Metal2":    (10, 22),
    "Metal3":    (30, 22),
    "Metal4":    (50, 22),
    "Metal5":    (67, 22),
    "TopMetal1": (126, 22),
    "TopMetal2": (134, 22),
}

# Kit views of each corner, with the chip model's nominal conditions and the
# capacitance scale of its SPEF against typical
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
CORNERS = {
    "slow": {"cells": ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C"),
             "sram": "slow_1p08V_125C", "voltage": 1.08, "temperature": 125.0, "scale": 1.12},
    "typ":  {"cells": ("sg13g2_stdcell_typ_1p20V_25C", "sg13g2_io_typ_1p2V_3p3V_25C"),
             "sram": "typ_1p20V_25C", "voltage": 1.20, "temperature": 25.0, "scale": 1.00},
    "fast": {"cells": ("sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C"),
             "sram": "fast_1p32V_m55C", "voltage": 1.32, "temperature": -40.0, "scale": 0.88},
}

# The chip model times the forwarded clock elem_clk against itself, and
# OpenSTA drops those two arcs with warning 1212. Their values also change
# from run to run. These are the only Liberty warnings accepted.
LIBERTY_ACCEPTED = {("1212", "elem_clk"): 2}

# Nets from a port to its pad cell have no wire, so no SPEF entry. Every other
# driven net with a load must be annotated in full.
PAD_MASTER = re.compile(r"sg13g2_IOPad")

results = []


def check(name, passed, detail=""):
    passed = bool(passed)
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""), flush=True)
    return passed


# ------------------------------------------------------------------------------
# Layout views in KLayout
# ------------------------------------------------------------------------------

def same_box(box, size):
    tolerance = 0.0005
    return (abs(box.left) < tolerance and abs(box.bottom) < tolerance
            and abs(box.right - size) < tolerance and abs(box.top - size) < tolerance)


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    check("gds top cell", [cell.name for cell in tops] == [TOP],
          " ".join(cell.name for cell in tops))
    if len(tops) != 1:
        return None
    top = tops[0]
    box = top.dbbox()
    check("gds die size", same_box(box, DIE_UM), f"{box}, {DIE_UM} um square expected")

    def layer_box(number, datatype):
        index = layout.find_layer(number, datatype)
        return db.DBox() if index is None else top.dbbox_per_layer(index)

    seal = layer_box(*SEAL_RING)
    check("gds seal ring", not seal.empty(), f"EdgeSeal {seal}")
    empty = [name for name, layer in FILL.items() if layer_box(*layer).empty()]
    check("gds fill", not empty, "no fill on " + " ".join(empty) if empty else f"{len(FILL)} layers")

    labels = collections.defaultdict(list)
    index = layout.find_layer(*PAD_TEXT)
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels[shape.text_string].append(shape.text_dpos)
    return {"box": box, "labels": labels}


def read_lef(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    check("lef macro", [cell.name for cell in tops] == [TOP], " ".join(cell.name for cell in tops))
    if len(tops) != 1:
        return None
    top = tops[0]
    outline = layout.find_layer("OUTLINE")
    size = db.DBox() if outline is None else top.dbbox_per_layer(outline)
    check("lef macro size", same_box(size, DIE_UM), f"{size}")

    # Pad openings on every pin layer, each named by the label inside it
    pads = []
    labels = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        for shape in top.shapes(index).each():
            if name.endswith(".PIN") and shape.is_box():
                box = shape.dbox
                if abs(box.width() - PAD_UM) < 0.0005 and abs(box.height() - PAD_UM) < 0.0005:
                    pads.append(box)
            elif name.endswith(".LABEL") and shape.is_text():
                labels.append((shape.text_string, shape.text_dpos))
    named = []
    for box in pads:
        inside = {text for text, position in labels if box.contains(position)}
        named.append((inside.pop() if len(inside) == 1 else None, box))
    unnamed = sum(1 for name, box in named if name is None)
    check("lef pad pins", len(pads) == PAD_PINS and not unnamed,
          f"{len(pads)} pads of {PAD_UM:g} um, {PAD_PINS} expected, {unnamed} without one name")
    return {"box": size, "pads": [(name, box) for name, box in named if name]}


def compare_layout(gds, lef, ports):
    check("lef size equals gds", gds["box"] == lef["box"], f"LEF {lef['box']}, GDS {gds['box']}")

    count = collections.Counter(name for name, box in lef["pads"])
    missing = sorted(set(ports) - set(count))
    extra = sorted(set(count) - set(ports) - SUPPLIES)
    supplies = {name: count.get(name, 0) for name in sorted(SUPPLIES)}
    check("lef pins match netlist", not missing and not extra and ports,
          f"{len(ports)} ports, missing {missing or 'none'}, extra {extra or 'none'}, supplies {supplies}")

    # Every LEF pad must carry the GDS label of the same name
    misplaced = [name for name, box in lef["pads"]
                 if not any(box.contains(position) for position in gds["labels"].get(name, []))]
    check("lef pads on gds labels", not misplaced, ", ".join(misplaced[:8]) or f"{len(lef['pads'])} pads")


# ------------------------------------------------------------------------------
# Timing views in OpenSTA
# ------------------------------------------------------------------------------

SESSION = r"""
foreach lib {@LIBS@} {
  read_liberty $lib
}
read_verilog {@NETLIST@}
link_design @TOP@
puts "@@ linked"
foreach port [get_ports *] {
  puts "@@ port [get_full_name $port] [get_property $port direction]"
}

puts "@@ phase spef"
read_spef {@SPEF@}

puts "@@ phase sdc"
read_sdc {@SDC@}
foreach clock [all_clocks] {
  puts "@@ clock [get_name $clock] [get_property $clock period]"
}

puts "@@ phase checks"
with_output_to_variable setup { report_checks -path_delay max -fields {slew capacitance} }
with_output_to_variable hold  { report_checks -path_delay min -fields {slew capacitance} }
set report [open {@REPORT@} w]
puts $report $setup
puts $report $hold
close $report
puts "@@ setup_paths [regexp -all {Startpoint:} $setup] [regexp -all {slack \(} $setup]"
puts "@@ hold_paths [regexp -all {Startpoint:} $hold] [regexp -all {slack \(} $hold]"
puts "@@ worst_setup [format %.3f [worst_slack -max]]"
puts "@@ worst_hold [format %.3f [worst_slack -min]]"

puts "@@ phase annotation"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section none
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    puts "@@ unannotated $count"
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    puts "@@ partial $count"
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "NULL" || $net eq ""} {
    puts "@@ driver floating $name"
    continue
  }
  set others {}
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin} {
      lappend others $other
    }
  }
  $iterator finish
  set ports [get_ports -quiet -of_objects $net]
  if {![llength $others] && ![llength $ports]} {
    puts "@@ driver floating $name"
  } elseif {[llength $ports] == 1 && [llength $others] <= 1 && [llength $pin] + [llength $others] == 1} {
    set pad [expr {[llength $pin] ? $pin : [lindex $others 0]}]
    puts "@@ driver port [get_full_name $ports] [get_property [$pad instance] ref_name]"
  } else {
    puts "@@ driver loaded $name"
  }
}

puts "@@ phase liberty"
read_liberty {@CHIP_LIB@}
foreach pin [get_lib_pins @TOP@/@TOP@/*] {
  puts "@@ libpin [get_name $pin] [get_property $pin direction]"
}
puts "@@ done"
"""


def session_script(views, work, platform, sram_lib, corner, mode):
    setup = CORNERS[corner]
    libs = [f"{platform}/lib/{name}.lib" for name in setup["cells"]]
    libs += [f"{sram_lib}/{sram}_{setup['sram']}.lib" for sram in SRAMS]
    fields = {
        "LIBS": " ".join(libs),
        "NETLIST": f"{views}/{TOP}.v",
        "TOP": TOP,
        "SPEF": f"{views}/{TOP}_{corner}.spef",
        "SDC": f"{views}/{TOP}_{mode}.sdc",
        "REPORT": f"{work}/checks_{corner}_{mode}.rpt",
        "CHIP_LIB": f"{views}/{TOP}_{corner}.lib",
    }
    text = SESSION
    for key, value in fields.items():
        text = text.replace("@" + key + "@", value)
    return text


def run_session(views, work, platform, sram_lib, corner, mode, timeout):
    script = os.path.join(work, f"sta_{corner}_{mode}.tcl")
    log = os.path.join(work, f"sta_{corner}_{mode}.log")
    with open(script, "w") as handle:
        handle.write(session_script(views, work, platform, sram_lib, corner, mode))
    start = time.time()
    try:
        run = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "1", script],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=timeout)
        output, code = run.stdout, run.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = f"time-out after {timeout} s"
    with open(log, "w") as handle:
        handle.write(output)
    return corner, mode, output, code, time.time() - start


def liberty_pin_at(path, line_number):
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
            if number == line_number:
                return pin
    return None


def judge_session(views, corner, mode, output, code, seconds):
    label = f"sta {corner} {mode}"
    phase = "link"
    warnings = collections.defaultdict(list)
    data = collections.defaultdict(list)
    for line in output.splitlines():
        if line.startswith("@@ phase "):
            phase = line.split()[2]
        elif line.startswith("@@ "):
            key, _, value = line[3:].partition(" ")
            data[key].append(value)
        elif line.startswith("Warning") or line.startswith("Error"):
            warnings[phase].append(line)

    finished = code == 0 and "done" in data and not any(line.startswith("Error") for line in output.splitlines())
    check(f"{label} run", finished, f"exit {code}, {seconds:.0f} s")
    if not finished:
        for line in [line for line in output.splitlines() if not line.startswith("@@")][-3:]:
            print(f"    {line}")
        return None

    check(f"{label} link", "linked" in data and not warnings["link"],
          f"{len(data['port'])} ports, {len(warnings['link'])} warnings")
    check(f"{label} spef read", not warnings["spef"],
          f"{len(warnings['spef'])} warnings" + (f", first: {warnings['spef'][0]}" if warnings["spef"] else ""))
    check(f"{label} sdc read", not warnings["sdc"] and data["clock"],
          f"{len(data['clock'])} clocks, {len(warnings['sdc'])} warnings"
          + (f", first: {warnings['sdc'][0]}" if warnings["sdc"] else ""))
    for kind in ("setup", "hold"):
        paths, slacks = (int(value) for value in data[f"{kind}_paths"][0].split())
        check(f"{label} {kind} path", paths > 0 and slacks > 0,
              f"{paths} paths, worst slack {data['worst_' + kind][0]} ns")

    drivers = collections.Counter(value.split()[0] for value in data["driver"])
    port_nets = {value.split()[1] for value in data["driver"] if value.startswith("port ")}
    odd_pads = [value for value in data["driver"]
                if value.startswith("port ") and not PAD_MASTER.match(value.split()[2])]
    loaded = [value.split()[1] for value in data["driver"] if value.startswith("loaded ")]
    partial = int(data["partial"][0]) if data["partial"] else -1
    check(f"{label} annotation",
          data["unannotated"] and partial == 0 and not loaded and not odd_pads
          and len(port_nets) <= len(data["port"]),
          f"unannotated drivers {data['unannotated'][0] if data['unannotated'] else 'unread'}"
          f" ({drivers['floating']} without load, {drivers['port']} on {len(port_nets)} port nets,"
          f" {len(loaded)} loaded), partially unannotated {partial}"
          + (f", first loaded: {loaded[0]}" if loaded else ""))

    chip_lib = f"{views}/{TOP}_{corner}.lib"
    accepted = collections.Counter()
    refused = []
    for line in warnings["liberty"]:
        found = re.match(r"Warning (\d+): \S+ line (\d+),", line)
        key = (found.group(1), liberty_pin_at(chip_lib, int(found.group(2)))) if found else None
        if key in LIBERTY_ACCEPTED and accepted[key] < LIBERTY_ACCEPTED[key]:
            accepted[key] += 1
        else:
            refused.append(line)
    check(f"{label} liberty read", not refused,
          f"{sum(accepted.values())} accepted warnings" + (f", refused: {refused[0]}" if refused else ""))

    directions = {"input": "input", "output": "output", "bidirect": "bidirect", "inout": "bidirect"}
    ports = dict(value.split() for value in data["port"])
    pins = dict(value.split() for value in data["libpin"])
    missing = sorted(name for name in ports if name not in pins)
    wrong = sorted(name for name in ports if name in pins and directions.get(pins[name]) != directions.get(ports[name]))
    extra = sorted(name for name in pins if name not in ports and name not in SUPPLIES and "[" not in name
                   and not any(port.startswith(name + "[") for port in ports))
    check(f"{label} liberty pins", ports and not missing and not wrong and not extra,
          f"{len(ports)} ports, missing {missing[:4] or 'none'}, direction {wrong[:4] or 'ok'},"
          f" extra {extra[:4] or 'none'}")
    return sorted(ports)


# ------------------------------------------------------------------------------
# Text checks
# ------------------------------------------------------------------------------

def liberty_corner(views, corner):
    path = f"{views}/{TOP}_{corner}.lib"
    with open(path) as handle:
        text = handle.read(4000)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    setup = CORNERS[corner]
    passed = (voltage is not None and temperature is not None
              and abs(float(voltage.group(1)) - setup["voltage"]) < 1e-6
              and abs(float(temperature.group(1)) - setup["temperature"]) < 1e-6)
    check(f"liberty {corner} conditions", passed,
          f"{voltage.group(1) if voltage else 'none'} V, {temperature.group(1) if temperature else 'none'} C")


def spef_capacitance(path, nets=2000):
    # Total capacitance of the first nets, as C_UNIT times the *D_NET figures
    unit = None
    total = 0.0
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                scale, name = line.split()[1:3]
                unit = float(scale) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                count += 1
                if count == nets:
                    break
    return None if unit is None or not count else total * unit


def spef_scales(views):
    reference = spef_capacitance(f"{views}/{TOP}_typ.spef")
    for corner, setup in CORNERS.items():
        value = spef_capacitance(f"{views}/{TOP}_{corner}.spef")
        ratio = value / reference if value and reference else None
        check(f"spef {corner} scale", ratio is not None and abs(ratio - setup["scale"]) < 0.001,
              f"{ratio:.4f} of typical, {setup['scale']} expected" if ratio else "no nets read")


def sdc_modes(views):
    texts = {}
    for mode in MODES:
        with open(f"{views}/{TOP}_{mode}.sdc") as handle:
            texts[mode] = handle.read()
    same = [f"{a}={b}" for i, a in enumerate(MODES) for b in MODES[i + 1:] if texts[a] == texts[b]]
    check("sdc modes differ", not same, " ".join(same) or " ".join(MODES))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back.")
    parser.add_argument("views")
    parser.add_argument("--work", default=None)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work or views + "_readback")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
    sram_lib = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")

    expected = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
    expected += [f"{TOP}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += [f"{TOP}_{mode}.sdc" for mode in MODES]
    missing = [name for name in expected if not os.path.isfile(os.path.join(views, name))]
    if missing:
        print(f"handoff_readback: missing views in {views}: {' '.join(missing)}", file=sys.stderr)
        return 2
    for path in (platform, sram_lib):
        if not os.path.isdir(path):
            print(f"handoff_readback: {path} not found", file=sys.stderr)
            return 2
    os.makedirs(work, exist_ok=True)
    start = time.time()

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sessions = [pool.submit(run_session, views, work, platform, sram_lib, corner, mode, args.timeout)
                    for corner in CORNERS for mode in MODES]

        gds = read_gds(f"{views}/{TOP}.gds")
        lef = read_lef(f"{views}/{TOP}.lef")
        for corner in CORNERS:
            liberty_corner(views, corner)
        spef_scales(views)
        sdc_modes(views)

        ports = None
        for future in sessions:
            session_ports = judge_session(views, *future.result())
            if session_ports and ports is None:
                ports = session_ports

    if gds and lef:
        compare_layout(gds, lef, ports or [])
    else:
        check("lef against gds", False, "a layout view could not be read")

    failed = results.count(False)
    print(f"readback: {time.time() - start:.0f} s, session logs in {work}")
    print(f"{results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
