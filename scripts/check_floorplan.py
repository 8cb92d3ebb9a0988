#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets held against a placed database
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
CORE_CHAINS = 7
LENGTH_SPREAD = 0.05
CHANNEL_DEPTH_UM = 20.0
UTILIZATION_POINTS = 1.0
ASPECT_TOLERANCE = 0.005
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Planned edge of every port, first match wins.
PORT_EDGES = [
    ("s_axis_smp_", "west"),
    ("s_axis_cls_", "west"),
    ("m_axis_res_", "east"),
    ("s_axil_", "north"),
    ("core_clk", "north"),
    ("ctl_clk", "north"),
    ("core_rst_n", "north"),
    ("ctl_rst_n", "north"),
    ("scan_", "north"),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized database (1_synth.odb)")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    return parser.parse_args()


def read_settings(path):
    names = ["DICE_UTILIZATION", "DICE_ASPECT", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
    found = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(\S+)\s*$", line)
            if match and match.group(1) in names:
                found[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in found]
    if missing:
        raise RuntimeError(f"{path} does not set {', '.join(missing)}")
    return found


# ----------------------------------------------------------------------------
# Checks, run inside openroad -python
# ----------------------------------------------------------------------------
def load(odb, path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"cannot read {path}")
    return db.getChip().getBlock()


def area(master, dbu):
    return master.getWidth() * master.getHeight() / (dbu * dbu)


def check_outline(synth, placed, settings, failures):
    dbu = synth.getDbUnitsPerMicron()
    logic = sum(area(inst.getMaster(), dbu) for inst in synth.getInsts()
                if not inst.getMaster().isBlock()
                and not inst.getMaster().getName().startswith("sg13g2_buf_"))
    macros = sum(area(inst.getMaster(), dbu) for inst in synth.getInsts()
                 if inst.getMaster().isBlock())
    core = placed.getCoreArea()
    core_area = core.dx() * core.dy() / (dbu * dbu)
    if logic <= 0 or macros <= 0 or core_area <= 0:
        raise RuntimeError("synthesized or core area is empty")
    utilization = 100.0 * (logic + macros) / core_area
    target = float(settings["DICE_UTILIZATION"])
    print(f"utilization {utilization:.2f}% (logic {logic:.0f} um2, macros {macros:.0f} um2, "
          f"core {core_area:.0f} um2), target {target}%")
    if abs(utilization - target) > UTILIZATION_POINTS:
        failures.append(f"starting utilization {utilization:.2f}% is not {target}% within {UTILIZATION_POINTS} point")

    die = placed.getDieArea()
    aspect = die.dx() / die.dy()
    planned = float(settings["DICE_ASPECT"])
    print(f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, aspect {aspect:.4f}, planned {planned}")
    if abs(aspect / planned - 1.0) > ASPECT_TOLERANCE:
        failures.append(f"die aspect {aspect:.4f} is not {planned}")


def macros_of(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise RuntimeError("no macro in the placed database")
    return macros


def check_keepouts(block, failures):
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for inst in macros_of(block):
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
            failures.append(f"{inst.getName()} has no halo")
            continue
        box = inst.getBBox()
        wanted = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                  box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        covered = any(b.xMin() <= wanted[0] and b.yMin() <= wanted[1]
                      and b.xMax() >= wanted[2] and b.yMax() >= wanted[3] for b in blockages)
        if not covered:
            failures.append(f"{inst.getName()} has no placement blockage over its halo")
        for other in block.getInsts():
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            cell = other.getBBox()
            if (cell.xMin() < wanted[2] and cell.xMax() > wanted[0]
                    and cell.yMin() < wanted[3] and cell.yMax() > wanted[1]):
                failures.append(f"{other.getName()} lies in the keep-out of {inst.getName()}")
                break
    print(f"keep-outs checked on {len(macros_of(block))} macros")


def edge_of(box, die):
    edges = []
    if box.xMin() <= die.xMin():
        edges.append("west")
    if box.xMax() >= die.xMax():
        edges.append("east")
    if box.yMax() >= die.yMax():
        edges.append("north")
    if box.yMin() <= die.yMin():
        edges.append("south")
    return edges


def check_ports(block, failures):
    die = block.getDieArea()
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        planned = next((edge for prefix, edge in PORT_EDGES if name.startswith(prefix)), None)
        if planned is None:
            failures.append(f"port {name} has no planned edge")
            continue
        pins = list(bterm.getBPins())
        if len(pins) != 1:
            failures.append(f"port {name} has {len(pins)} pins")
            continue
        edges = edge_of(pins[0].getBBox(), die)
        if edges != [planned]:
            failures.append(f"port {name} is on {edges or 'no edge'}, planned {planned}")
        count += 1
    print(f"{count} ports checked against their edges")


def pin_side(inst):
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        if pin.yMin() <= box.yMin():
            sides.add("south")
        elif pin.yMax() >= box.yMax():
            sides.add("north")
        else:
            sides.add("inside")
    return sides


def check_macro_pins(block, failures):
    dbu = block.getDbUnitsPerMicron()
    depth = int(CHANNEL_DEPTH_UM * dbu)
    core = block.getCoreArea()
    macros = macros_of(block)
    for inst in macros:
        sides = pin_side(inst)
        if len(sides) != 1 or sides & {"inside"}:
            failures.append(f"{inst.getName()} has signal pins on {sorted(sides)}")
            continue
        box = inst.getBBox()
        if "north" in sides:
            strip = (box.xMin(), box.yMax(), box.xMax(), box.yMax() + depth)
        else:
            strip = (box.xMin(), box.yMin() - depth, box.xMax(), box.yMin())
        if strip[1] < core.yMin() or strip[3] > core.yMax():
            failures.append(f"{inst.getName()} ({inst.getOrient()}) turns its pins to the core edge")
            continue
        for other in macros:
            other_box = other.getBBox()
            if other is not inst and (other_box.xMin() < strip[2] and other_box.xMax() > strip[0]
                                      and other_box.yMin() < strip[3] and other_box.yMax() > strip[1]):
                failures.append(f"{inst.getName()} ({inst.getOrient()}) turns its pins to {other.getName()}")
                break
    print(f"pin edges checked on {len(macros)} macros")


def check_layers(odb, block, settings, failures):
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings[name] not in SIGNAL_LAYERS:
            failures.append(f"{name} is {settings[name]}, outside Metal1 to Metal5")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if layer == "TopMetal2" or (not supply and layer not in SIGNAL_LAYERS):
                    failures.append(f"port {bterm.getName()} has a pin on {layer}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2":
                    failures.append(f"supply net {net.getName()} uses TopMetal2")
                    break
        wire = net.getWire()
        if wire is not None:
            outside = wire_layers(odb, wire) - set(SIGNAL_LAYERS)
            if outside:
                failures.append(f"net {net.getName()} is routed on {sorted(outside)}")
    print("routing layers checked")


def wire_layers(odb, wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        if hasattr(driver, "getBPins"):
            return driver.getName()
        cell = driver.getInst()
        inputs = [iterm for iterm in cell.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        clock_input = cell.findITerm("CLK") if cell.findITerm("CLK") is not None else None
        if clock_input is None:
            if len(inputs) != 1:
                return None
            clock_input = inputs[0]
        net = clock_input.getNet()
    return None


def sole_successor(inst, domain):
    net = inst.findITerm("Q").getNet()
    if net is None:
        return None
    loads, ports = reach(net)
    loads = [iterm for iterm in loads if iterm.getMTerm().getName() != "SCD"]
    if ports or len(loads) != 1 or loads[0].getMTerm().getName() != "D":
        return None
    successor = loads[0].getInst()
    if domain.get(successor.getName()) != domain.get(inst.getName()):
        return None
    return successor


BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")


def reach(net):
    """Loads and ports of a net, looking through buffers and delay cells."""
    loads, ports, seen, pending = [], [], set(), [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            if BUFFER.match(cell.getMaster().getName()):
                pending.extend(out.getNet() for out in cell.getITerms() if out.isOutputSignal())
            else:
                loads.append(iterm)
    return loads, ports


def check_chains(block, failures):
    plain = [inst.getName() for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    if plain:
        failures.append(f"{len(plain)} flops are no scan flops, first {plain[0]}")
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    if not flops:
        raise RuntimeError("no scan flop in the placed database")
    domain = {inst.getName(): clock_of(inst) for inst in flops}
    unclocked = [name for name, clock in domain.items() if clock not in ("core_clk", "ctl_clk")]
    if unclocked:
        failures.append(f"{len(unclocked)} scan flops reach no clock port, first {unclocked[0]}")

    on_chain = set()
    lengths = {}
    for index in range(8):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            failures.append(f"chain {index} has no connected scan_in port")
            continue
        net = scan_in.getNet()
        chain = []
        ports = []
        while True:
            loads, ports = reach(net)
            following = [iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            if len(following) != 1:
                if len(following) > 1:
                    failures.append(f"chain {index} forks after {len(chain)} flops")
                break
            flop = following[0]
            if flop.getName() in on_chain:
                failures.append(f"chain {index} meets {flop.getName()} twice")
                break
            chain.append(flop)
            on_chain.add(flop.getName())
            net = flop.findITerm("Q").getNet()
        if not chain:
            failures.append(f"chain {index} holds no flop")
            continue
        if f"scan_out[{index}]" not in ports:
            failures.append(f"chain {index} does not end on scan_out[{index}]")
        clocks = {domain[flop.getName()] for flop in chain}
        wanted = "ctl_clk" if index == 0 else "core_clk"
        if clocks != {wanted}:
            failures.append(f"chain {index} holds flops of {sorted(str(c) for c in clocks)}, planned {wanted}")
        last = chain[-1]
        successor = sole_successor(last, domain)
        if successor is not None:
            failures.append(f"chain {index} ends on {last.getName()}, a stage that feeds only "
                            f"{successor.getName()}")
        lengths[index] = len(chain)
    missing = len(flops) - len(on_chain)
    if missing:
        failures.append(f"{missing} scan flops are on no chain")
    core_lengths = [lengths[index] for index in range(1, 1 + CORE_CHAINS) if index in lengths]
    if len(core_lengths) == CORE_CHAINS and max(core_lengths) > (1.0 + LENGTH_SPREAD) * min(core_lengths):
        failures.append(f"core_clk chains of {min(core_lengths)} to {max(core_lengths)} flops differ by more than 5%")
    print("chains: " + ", ".join(f"{index}: {length}" for index, length in sorted(lengths.items())))


def run_checks(arguments):
    import odb

    settings = read_settings(arguments.config)
    synth = load(odb, arguments.synth)
    placed = load(odb, arguments.placed)
    failures = []
    check_outline(synth, placed, settings, failures)
    check_keepouts(placed, failures)
    check_ports(placed, failures)
    check_macro_pins(placed, failures)
    check_layers(odb, placed, settings, failures)
    check_chains(placed, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    arguments = parse_arguments()
    try:
        import odb  # noqa: F401
    except ImportError:
        # Outside OpenROAD: run this file again inside it.
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            result = subprocess.run(command, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"floorplan check: cannot run openroad: {error}")
            return 2
        if result.returncode not in (0, 1):
            print(f"floorplan check: openroad ended with code {result.returncode}")
            return 2
        return result.returncode
    try:
        return run_checks(arguments)
    except Exception as error:  # any unread input is a failure
        print(f"floorplan check: cannot read: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
