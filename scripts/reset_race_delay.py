#!/usr/bin/env python3
# ============================================================================
# reset_race_delay.py
# Late D inputs on the coefficient enable flops
# ============================================================================

import argparse
import re
import sys

# u_fetch.coef_we and u_fetch.coef_en[n], under any suffix that synthesis
# gives a register ($_SDFF_PN0_, _reg), but not u_fetch.coef_enable
WRITE_ENABLE = r"u_fetch\.coef_we"
MACRO_ENABLE = r"u_fetch\.coef_en(?:_reg)?\[\d+\]"
REGISTER_NAME = re.compile(r"^\\?(?:{}(?:_reg)?|{})(?:\$\S*)?$".format(WRITE_ENABLE, MACRO_ENABLE))

FLOP_CELL = re.compile(r"^sg13g2_s?df")

TOP = "dice"
MODULE = re.compile(r"^[ \t]*module[ \t]+(\\\S+|[A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
D_PIN = re.compile(r"\.D\s*\(\s*")


def fail(message):
    print(f"reset_race_delay: {message}", file=sys.stderr)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Route the D pins of u_fetch.coef_we and u_fetch.coef_en through delayed wires")
    parser.add_argument("netlist", help="gate-level netlist")
    parser.add_argument("--output", help="copy with the delayed wires (without it only the probe is written)")
    parser.add_argument("--delay-ps", type=int, default=300, help="added delay in ps (300)")
    parser.add_argument("--probe", help="testbench include that binds the coef_we D pin and its source")
    return parser.parse_args()


def instance_end(text, start):
    # An escaped name may hold ')' or ';', so step over escaped names.
    position = start
    while position < len(text):
        char = text[position]
        if char == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
        elif char == ";":
            return position
        else:
            position += 1
    fail("netlist ends inside an instance")


def read_net(text, position):
    if text[position] == "\\":
        end = position
        while not text[end].isspace():
            end += 1
        name = text[position:end]
        close = end
        while text[close].isspace():
            close += 1
    else:
        close = text.index(")", position)
        name = text[position:close].strip()
        end = position + len(name)
    if text[close] != ")":
        fail(f"D pin connection {text[position:close + 1]!r} is not a single net")
    if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)$", name):
        fail(f"D pin is tied to {name!r}, not to a net")
    return name, position, end


def late_name(net):
    if net.startswith("\\"):
        return net + "_late"
    if "[" in net:
        return "\\" + net + "_late"
    return net + "_late"


def spaced(net):
    # An escaped name ends at white space.
    return net + " " if net.startswith("\\") else net


def module_at(text, position):
    module = None
    for match in MODULE.finditer(text, 0, position):
        module = match.group(1)
    return module


def find_registers(text):
    # The testbench reaches the nets as dut.<net>, so the registers must lie
    # in the top module of a flat netlist.
    registers = []
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        if not REGISTER_NAME.match(name):
            continue
        # The final netlist holds tie cells named after their register
        # (u_fetch.coef_en[0]$_SDFF_PN0__2616, sg13g2_tiehi): flops only.
        if not FLOP_CELL.match(match.group(1)):
            continue
        module = module_at(text, match.start())
        if module != TOP:
            fail(f"instance {name} lies in module {module}, not in {TOP}")
        end = instance_end(text, match.end())
        pin = D_PIN.search(text, match.end(), end)
        if pin is None:
            fail(f"instance {name} ({match.group(1)}) has no D pin")
        net, net_start, net_end = read_net(text, pin.end())
        registers.append({"name": name, "cell": match.group(1), "start": match.start(),
                          "net": net, "net_start": net_start, "net_end": net_end})
    plain = [register["name"].lstrip("\\").split("$")[0] for register in registers]
    if not any(name.startswith("u_fetch.coef_we") for name in plain):
        fail("no register instance of u_fetch.coef_we")
    if not any(name.startswith("u_fetch.coef_en") for name in plain):
        fail("no register instance of u_fetch.coef_en")
    return registers


def line_start(text, position):
    return text.rfind("\n", 0, position) + 1


def attribute_start(text, position):
    # Declarations go above the attributes that belong to the instance.
    start = line_start(text, position)
    while start > 0:
        previous = line_start(text, start - 1)
        if text[previous:start].strip().startswith("(*"):
            start = previous
        else:
            break
    return start


def add_delays(text, registers, delay_ps):
    # The copy carries its own time unit, because a netlist without one
    # takes the unit of whichever file Icarus read before it.
    delay_ns = f"{delay_ps / 1000:.3f}"
    for register in sorted(registers, key=lambda item: item["start"], reverse=True):
        late = late_name(register["net"])
        text = text[:register["net_start"]] + spaced(late) + text[register["net_end"]:]
        block = (f"  wire {spaced(late)};\n"
                 f"  assign #({delay_ns}) {spaced(late)} = {spaced(register['net'])};\n")
        start = attribute_start(text, register["start"])
        text = text[:start] + block + text[start:]
        register["late"] = late
    return "`timescale 1ns/1ps\n" + text


def write_probe(path, registers):
    write_enable = [register for register in registers
                    if register["name"].lstrip("\\").startswith("u_fetch.coef_we")]
    if len(write_enable) != 1:
        fail(f"{len(write_enable)} register instances of u_fetch.coef_we, one expected")
    register = write_enable[0]
    pin = register.get("late", register["net"])
    with open(path, "w") as out:
        out.write(f"// {register['name']} ({register['cell']})\n")
        out.write(f"assign coef_we_pin = dut.{spaced(pin)};\n")
        out.write(f"assign coef_we_source = dut.{spaced(register['net'])};\n")


def main():
    arguments = parse_arguments()
    if arguments.delay_ps < 0:
        fail("the delay must not be negative")
    try:
        with open(arguments.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error}")

    registers = find_registers(text)
    if arguments.output:
        text = add_delays(text, registers, arguments.delay_ps)
        with open(arguments.output, "w") as out:
            out.write(text)
    if arguments.probe:
        write_probe(arguments.probe, registers)

    for register in registers:
        target = f" -> {register['late']} after {arguments.delay_ps} ps" if "late" in register else ""
        print(f"reset_race_delay: {register['name']} D {register['net']}{target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
