#!/usr/bin/env python3
# Switch record ECO netlist

import argparse
import random
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", re.M | re.S)
TAG = re.compile(r"\$_[A-Za-z0-9_]*$")
REGISTER = re.compile(rf"^{PREFIX}(df\w+)$")

# Instances of the new modules and the frozen register behind each of their input ports
# Every frozen signal is named by a cell and pin of the frozen netlist, so that the ECO stage
# takes whatever net the routed database has on that pin.
MODULES = {
    "ribs_switch_record": "u_ahb.u_switch_record",
    "ribs_core_resets": "u_ahb.u_core_resets",
}
PORT_SOURCES = {
    ("ribs_switch_record", "sel_source"): "u_select.sel_source[{}]",
    ("ribs_switch_record", "sel_valid"): "u_select.sel_valid",
    ("ribs_switch_record", "core_time"): "u_clkgen.core_time[{}]",
    ("ribs_switch_record", "target_req"): "u_ahb.u_div4_bridge.target_req",
    ("ribs_switch_record", "target_addr"): "u_ahb.u_div4_bridge.target_addr[{}]",
    ("ribs_core_resets", "core_ready"): "u_ahb.u_div4_bridge.u_ready_sync.stage2",
    ("ribs_core_resets", "word_addr"): "u_ahb.word_addr[{}]",
}

# Clock and reset ports take the net of a frozen register on the same clock and reset
CLOCK_SOURCES = {
    ("ribs_switch_record", "clk_div4"): ("clk_div4", "u_ahb.u_div4_bridge.target_req", "CLK"),
    ("ribs_switch_record", "rst_div4_n"): (None, "u_ahb.u_div4_bridge.target_req", "RESET_B"),
    ("ribs_core_resets", "hclk"): ("hclk", "u_ahb.ahb_hrdata[16]", "CLK"),
    ("ribs_core_resets", "rst_hclk_n"): (None, "u_ahb.ahb_hrdata[16]", "RESET_B"),
}

# Merge points
READ_CAPTURE = "u_ahb.u_div4_bridge.held_rdata[{}]"
READ_RETURN = "u_ahb.ahb_hrdata[{}]"
RESET_BITS = range(16, 20)
DECODE_INPUTS = [f"ahb_haddr[{bit}]" for bit in range(2, 13)] + ["ahb_hwrite"]

OR_CELL = PREFIX + "or2_1"
HOLD_CELL = PREFIX + "and2b_1"

# record_mapped (0x02C and 0x080 to 0x09F of the register block), mapped by hand and checked below
DECODE = [
    ("nor4_1", "high_zero", {"A": "ahb_haddr[12]", "B": "ahb_haddr[11]", "C": "ahb_haddr[10]", "D": "ahb_haddr[9]"}, "Y"),
    ("nor2_1", "middle_zero", {"A": "ahb_haddr[8]", "B": "ahb_haddr[6]"}, "Y"),
    ("and3_1", "count_ones", {"A": "ahb_haddr[5]", "B": "ahb_haddr[3]", "C": "ahb_haddr[2]"}, "X"),
    ("nor2_1", "count_zeros", {"A": "ahb_haddr[7]", "B": "ahb_haddr[4]"}, "Y"),
    ("and2_1", "count_word", {"A": "count_ones", "B": "count_zeros"}, "X"),
    ("and2b_1", "slot_words", {"A_N": "ahb_haddr[5]", "B": "ahb_haddr[7]"}, "X"),
    ("or2_1", "record_words", {"A": "count_word", "B": "slot_words"}, "X"),
    ("and3_1", "record_mapped", {"A": "high_zero", "B": "middle_zero", "C": "record_words"}, "X"),
]


def fail(text):
    sys.exit(f"eco netlist: {text}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """Name as the layout database keeps it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_cells(text):
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(body)})
    return cells


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    found = {match.group(1): read_cells(match.group(2)) for match in MODULE.finditer(text)}
    if not found:
        fail(f"no module in {path}")
    return found


class Liberty:
    """Pin directions and output functions of the kit's cells."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.outputs = {}
        self.functions = {}
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            master, body = match.groups()
            for pin, pin_body in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{8}\}', body, re.S):
                if re.search(r'direction\s*:\s*"?output', pin_body):
                    self.outputs.setdefault(master, set()).add(pin)
                    function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                    if function:
                        self.functions[(master, pin)] = function.group(1)

    def is_output(self, master, pin):
        return pin in self.outputs.get(master, ())


def evaluate(expression, values, mask):
    """Value of a Liberty function over bit-parallel inputs."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|+*()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            value = mask & ~atom()
        elif token == "(":
            value = either()
            take()
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask & ~value
        return value

    def both():
        value = atom()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            value &= atom()
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            value |= both()
        return value

    return either()


class Frozen:
    """The frozen flat netlist: registers by name, nets with their driver and loads."""

    def __init__(self, cells, liberty):
        self.cells = cells
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if liberty.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {TAG.sub("", name): name for name, (master, _) in cells.items()
                          if REGISTER.match(master)}

    def register(self, base):
        if base not in self.registers:
            fail(f"no register {base} in the frozen netlist")
        return self.registers[base]

    def net(self, name, pin):
        return self.cells[name][1][pin]

    def reader(self, net):
        """First cell pin that reads a net, by name order, so that reruns agree."""
        loads = sorted(self.loads.get(net, []))
        if not loads:
            fail(f"nothing reads {net} in the frozen netlist")
        return loads[0]


def port_bits(text, module):
    """Ports of a module netlist with their widths."""
    body = MODULE.search(text[text.index(f"module {module}"):]).group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        size = int(width[1:].split(":")[0]) + 1 if width else 0
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    return ports


def constant_cells(cells, liberty):
    """Tie cells and the buffers behind them, which only drive constant outputs."""
    constant_nets = set()
    dropped = set()
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in cells.items():
            if name in dropped:
                continue
            inputs = [net for pin, net in pins.items() if not liberty.is_output(master, pin)]
            if master == PREFIX + "conb_1" or (master.startswith(PREFIX + "buf_") and all(net in constant_nets for net in inputs)):
                dropped.add(name)
                constant_nets.update(net for pin, net in pins.items() if liberty.is_output(master, pin))
                changed = True
    return dropped, constant_nets


class Script:
    def __init__(self):
        self.lines = []

    def comment(self, text):
        self.lines.append("")
        self.lines.append(f"# {text}")

    def command(self, *words):
        self.lines.append(" ".join(words))


def brace(name):
    return "{" + escaped(name) + "}"


def find_decode_net(frozen, inputs):
    """A frozen net that computes to_div4 or its complement from the address and write inputs."""
    count = len(inputs)
    mask = (1 << (1 << count)) - 1
    values = {}
    for index, name in enumerate(inputs):
        pattern = 0
        for word in range(1 << count):
            if word >> index & 1:
                pattern |= 1 << word
        values[name] = pattern

    def bit(name):
        return values[f"ahb_haddr[{name}]"] if isinstance(name, int) else values[name]

    def low(*bits):
        result = mask
        for number in bits:
            result &= mask & ~bit(number)
        return result

    in_regs = low(12, 11, 10, 9, 8)
    regs_mapped = 0
    for address in range(1 << count):
        words = sum(((address >> (number - 2)) & 1) << (number - 2) for number in range(2, 8))
        if words <= 10 or (words >> 4) == 1:
            regs_mapped |= 1 << address
    regs_mapped &= in_regs
    in_srctab = low(12, 11) & bit(10)
    in_log = bit(12)
    to_div4 = regs_mapped | in_srctab | (in_log & ~values["ahb_hwrite"] & mask)

    # Evaluate every net whose fan-in holds only these inputs
    known = dict(values)
    progress = True
    while progress:
        progress = False
        for name, (master, pins) in frozen.cells.items():
            inputs_of = {pin: net for pin, net in pins.items() if not frozen.liberty.is_output(master, pin)}
            if not inputs_of or not all(net in known for net in inputs_of.values()):
                continue
            for pin, net in pins.items():
                if frozen.liberty.is_output(master, pin) and net not in known:
                    function = frozen.liberty.functions.get((master, pin))
                    if function is None:
                        continue
                    known[net] = evaluate(function, {p: known[n] for p, n in inputs_of.items()}, mask)
                    progress = True
    matches = sorted((0 if value == to_div4 else 1, net) for net, value in known.items()
                     if net not in values and value in (to_div4, mask & ~to_div4))
    return matches, values, mask


def check_decode(values, mask):
    """Evaluate the hand-mapped record_mapped against its definition."""
    known = dict(values)
    for master, output, pins, _ in DECODE:
        function = {
            "nor4_1": lambda v: mask & ~(v["A"] | v["B"] | v["C"] | v["D"]),
            "nor2_1": lambda v: mask & ~(v["A"] | v["B"]),
            "and3_1": lambda v: v["A"] & v["B"] & v["C"],
            "and2_1": lambda v: v["A"] & v["B"],
            "and2b_1": lambda v: (mask & ~v["A_N"]) & v["B"],
            "or2_1": lambda v: v["A"] | v["B"],
        }[master]
        known[output] = function({pin: known[net] for pin, net in pins.items()})
    expected = 0
    for address in range(mask.bit_length()):
        word = address & 0x3F
        if (address >> 6) & 0x1F == 0 and (word == 11 or word >> 3 == 0b100):
            expected |= 1 << address
    if known["record_mapped"] != expected:
        fail("the mapped record_mapped differs from 0x02C and 0x080 to 0x09F")

CONE_DEPTH = 8
ALL = (1 << 64) - 1
MERGE_CELL = PREFIX + "a21o_1"
INVERTER_CELL = PREFIX + "inv_4"


def evaluate_net(frozen, net, env, overrides, depth):
    """Value of a frozen net over 64 random patterns, its cone cut at registers, ports and depth."""
    if net in overrides:
        return overrides[net]
    if net in env:
        return env[net]
    driver = frozen.driver.get(net)
    if driver is None or depth == 0 or REGISTER.match(frozen.cells[driver[0]][0]):
        env[net] = random.Random(f"{env['seed']}:{net}").getrandbits(64)
        return env[net]
    master, pins = frozen.cells[driver[0]]
    function = frozen.liberty.functions.get((master, driver[1]))
    if function is None:
        env[net] = random.Random(f"{env['seed']}:{net}").getrandbits(64)
        return env[net]
    inputs = {pin: evaluate_net(frozen, other, env, overrides, depth - 1) for pin, other in pins.items()
              if not frozen.liberty.is_output(master, pin)}
    env[net] = evaluate(function, inputs, ALL)
    return env[net]


def cone(frozen, net, depth):
    """Nets of a register input's cone, to a depth, with their depth."""
    found = {}
    pending = [(net, 0)]
    while pending:
        current, level = pending.pop()
        if current in found and found[current] <= level:
            continue
        found[current] = level
        driver = frozen.driver.get(current)
        if driver is None or level == depth or REGISTER.match(frozen.cells[driver[0]][0]):
            continue
        master, pins = frozen.cells[driver[0]]
        for pin, other in pins.items():
            if not frozen.liberty.is_output(master, pin):
                pending.append((other, level + 1))
    return found


def find_enable(frozen, registers, loaded):
    """The one net shared by the registers' input cones that, when low, holds each register
    (loaded returns None) or clears it, and when high loads it (from data that is not its own
    output, or the value that loaded gives)."""
    cones = [cone(frozen, frozen.net(register, "D"), 4) for register in registers]
    shared = set(cones[0]).intersection(*cones[1:])
    passing = []
    for net in sorted(shared):
        if net not in frozen.driver:
            continue
        for active_high in (True, False):
            hold, load = (0, ALL) if active_high else (ALL, 0)
            if all(loads_when(frozen, register, net, hold, load, loaded) for register in registers):
                passing.append((sum(found[net] for found in cones), net, active_high))
    if not passing:
        fail(f"no enable found for {registers[0]} and the others")
    return sorted(passing)[0][1:]


def loads_when(frozen, register, net, hold, load, loaded):
    """Whether a register holds (or clears) with the net at hold, and loads with it at load."""
    data = frozen.net(register, "D")
    own = frozen.net(register, "Q")
    for seed in range(4):
        own_value = evaluate_net(frozen, own, {"seed": seed}, {}, CONE_DEPTH)
        expected = loaded({"seed": seed}, register)
        held = evaluate_net(frozen, data, {"seed": seed}, {net: hold}, CONE_DEPTH)
        taken = evaluate_net(frozen, data, {"seed": seed}, {net: load}, CONE_DEPTH)
        if expected is None:
            again = evaluate_net(frozen, data, {"seed": seed}, {net: load, own: ALL & ~own_value}, CONE_DEPTH)
            if held != own_value or taken != again:
                return False
        elif held != 0 or taken != expected:
            return False
    return True


def add_enable(script, frozen, name, enable):
    """A net that is high while the registers load: the enable's own driver, or a new inverter."""
    net, active_high = enable
    driver, driver_pin = frozen.driver[net]
    if active_high:
        return ("eco_join", driver, driver_pin)
    script.command("eco_cell", INVERTER_CELL, brace(name))
    script.command("eco_net", brace(name + "_net"))
    script.command("eco_join", brace(name), "A", brace(driver), driver_pin)
    script.command("eco_pin", brace(name), "Y", brace(name + "_net"))
    return ("eco_pin", name + "_net")


def add_merge(script, name, register, enable, value):
    """Take value into a register whenever the enable is high: D becomes D | (enable & value)."""
    script.command("eco_cell", MERGE_CELL, brace(name))
    script.command("eco_net", brace(name + "_net"))
    if enable[0] == "eco_join":
        script.command("eco_join", brace(name), "A1", brace(enable[1]), enable[2])
    else:
        script.command("eco_pin", brace(name), "A1", brace(enable[1]))
    script.command("eco_pin", brace(name), "A2", brace(value))
    script.command("eco_join", brace(name), "B1", brace(register), "D")
    script.command("eco_pin", brace(name), "X", brace(name + "_net"))
    script.command("eco_rewire", brace(register), "D", brace(name + "_net"))


def main():
    parser = argparse.ArgumentParser(description="Write the switch record's cells, nets and merges for the ECO stage")
    parser.add_argument("--frozen", required=True, help="frozen flat netlist")
    parser.add_argument("--patched", required=True, help="patched flat netlist")
    parser.add_argument("--new-cells", required=True, help="the new modules built alone")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    liberty = Liberty(options.liberty)
    frozen = Frozen(next(iter(read_netlist(options.frozen).values())), liberty)
    patched_cells = next(iter(read_netlist(options.patched).values()))
    patched_registers = {TAG.sub("", name): name for name, (master, _) in patched_cells.items() if REGISTER.match(master)}
    with open(options.new_cells) as handle:
        new_text = handle.read()
    new_modules = {match.group(1): read_cells(match.group(2)) for match in MODULE.finditer(new_text)}

    script = Script()
    script.lines.append("# Switch record ECO netlist")
    script.lines.append("# Written by scripts/eco_netlist.py from the new modules built alone and the frozen and")
    script.lines.append("# patched flat netlists; make eco-switch-script writes it again.")
    counts = {"cells": 0, "nets": 0, "registers": 0, "left out": 0}
    record_nets = {}
    reset_nets = {}

    for module, prefix in MODULES.items():
        cells = new_modules.get(module)
        if cells is None:
            fail(f"{options.new_cells} holds no module {module}")
        ports = port_bits(new_text, module)
        dropped, constant_nets = constant_cells(cells, liberty)
        counts["left out"] += len(dropped)

        def flat_net(net):
            if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
                base = re.sub(r"\[\d+\]$", "", net)
                if ports[base][0] == "input":
                    return None
            return f"{prefix}.{net}"

        # Cells, registers under their flat names and in their scan twins
        script.comment(f"Cells of {prefix}")
        names = {}
        for name, (master, pins) in sorted(cells.items()):
            if name in dropped:
                continue
            if REGISTER.match(master):
                base = f"{prefix}.{TAG.sub('', name)}"
                if base not in patched_registers:
                    fail(f"register {base} is not in the patched netlist")
                names[name] = patched_registers[base]
                master = master.replace(PREFIX + "df", PREFIX + "sdf")
                counts["registers"] += 1
            else:
                names[name] = f"{prefix}.{name}"
            script.command("eco_cell", master, brace(names[name]))
            counts["cells"] += 1

        # Nets inside the module and at its outputs
        script.comment(f"Nets of {prefix}")
        nets = set()
        for name, (master, pins) in cells.items():
            if name in dropped:
                continue
            for net in pins.values():
                if flat_net(net) is not None and net not in constant_nets:
                    nets.add(net)
        for net in sorted(nets):
            script.command("eco_net", brace(flat_net(net)))
            counts["nets"] += 1

        # Connections, with each input port taken from its frozen register
        script.comment(f"Connections of {prefix}")
        for name, (master, pins) in sorted(cells.items()):
            if name in dropped:
                continue
            for pin, net in sorted(pins.items()):
                base = re.sub(r"\[\d+\]$", "", net)
                index = re.search(r"\[(\d+)\]$", net)
                if (module, base) in CLOCK_SOURCES:
                    clock, reference, reference_pin = CLOCK_SOURCES[(module, base)]
                    source = frozen.register(reference)
                    if clock:
                        script.command("eco_clock", clock, brace(names[name]), pin, brace(source))
                    else:
                        script.command("eco_join", brace(names[name]), pin, brace(source), reference_pin)
                elif (module, base) in PORT_SOURCES:
                    register = PORT_SOURCES[(module, base)].format(index.group(1) if index else "")
                    script.command("eco_join", brace(names[name]), pin, brace(frozen.register(register)), "Q")
                elif net in constant_nets:
                    fail(f"{name}/{pin} reads a constant")
                else:
                    script.command("eco_pin", brace(names[name]), pin, brace(flat_net(net)))
                    if base == "record_rdata" and liberty.is_output(master, pin):
                        record_nets[int(index.group(1))] = flat_net(net)
                    if base == "resets_rdata" and liberty.is_output(master, pin):
                        reset_nets[int(index.group(1))] = flat_net(net)

        # Check that each clock and reset reference shares its net with the new registers in the patched netlist
        for (owner, port), (clock, reference, reference_pin) in CLOCK_SOURCES.items():
            if owner != module:
                continue
            reference_net = patched_cells[frozen.register(reference)][1][reference_pin]
            for name, (master, pins) in cells.items():
                if REGISTER.match(master) and name not in dropped:
                    for pin, net in pins.items():
                        if net == port and patched_cells[names[name]][1][pin] != reference_net:
                            fail(f"{names[name]}/{pin} is not on the net of {reference}/{reference_pin}")

    if sorted(record_nets) != list(range(32)):
        fail(f"record_rdata has {len(record_nets)} driven bits, not 32")
    if sorted(reset_nets) != list(RESET_BITS):
        fail(f"resets_rdata drives bits {sorted(reset_nets)}, not 16 to 19")

    # Merge the record into the data that the clk_div4 bridge captures, behind its capture enable
    capture_registers = [frozen.register(READ_CAPTURE.format(bit)) for bit in range(32)]
    capture = find_enable(frozen, capture_registers, lambda env, register: None)
    script.comment(f"Record read data into u_ahb.u_div4_bridge.held_rdata while {capture[0]} is "
                   f"{'high' if capture[1] else 'low'}, which loads it")
    capture_high = add_enable(script, frozen, "u_ahb.record_capture", capture)
    counts["cells"] += 0 if capture[1] else 1
    for bit, register in enumerate(capture_registers):
        add_merge(script, f"u_ahb.record_merge_{bit}", register, capture_high, record_nets[bit])
        counts["cells"] += 1
        counts["nets"] += 1

    # Merge CORE_RESETS into the returned word, behind the condition that returns read data
    return_registers = [frozen.register(READ_RETURN.format(bit)) for bit in range(32)]
    select = frozen.register("u_ahb.target_div2")

    def returned(env, register):
        bit = return_registers.index(register)
        chosen = evaluate_net(frozen, frozen.net(select, "Q"), env, {}, CONE_DEPTH)
        div2 = evaluate_net(frozen, frozen.net(frozen.register(f"u_ahb.u_div2_bridge.held_rdata[{bit}]"), "Q"), env, {}, CONE_DEPTH)
        div4 = evaluate_net(frozen, frozen.net(frozen.register(f"u_ahb.u_div4_bridge.held_rdata[{bit}]"), "Q"), env, {}, CONE_DEPTH)
        return (chosen & div2) | (~chosen & div4 & ALL)

    condition = find_enable(frozen, return_registers, returned)
    script.comment(f"CORE_RESETS into u_ahb.ahb_hrdata[19:16] while {condition[0]} is "
                   f"{'high' if condition[1] else 'low'}, which returns read data")
    condition_high = add_enable(script, frozen, "u_ahb.resets_return", condition)
    counts["cells"] += 0 if condition[1] else 1
    for bit in RESET_BITS:
        add_merge(script, f"u_ahb.resets_merge_{bit}", return_registers[bit], condition_high, reset_nets[bit])
        counts["cells"] += 1
        counts["nets"] += 1

    # Widen the clk_div4 decode by record_mapped
    matches, values, mask = find_decode_net(frozen, DECODE_INPUTS)
    if not matches:
        fail("no frozen net computes to_div4 or its complement from the address")
    check_decode(values, mask)
    inverted, decode_net = matches[0]
    decode_driver = frozen.driver[decode_net]
    script.comment(f"record_mapped into to_div4, whose {'complement' if inverted else 'value'} is {decode_net}")
    for master, output, pins, out_pin in DECODE:
        name = f"u_ahb.record_mapped_{output}"
        script.command("eco_cell", PREFIX + master, brace(name))
        script.command("eco_net", brace(name + "_net"))
        for pin, net in sorted(pins.items()):
            if net in values:
                reader, reader_pin = frozen.reader(net)
                script.command("eco_join", brace(name), pin, brace(reader), reader_pin)
            else:
                script.command("eco_pin", brace(name), pin, brace(f"u_ahb.record_mapped_{net}_net"))
        script.command("eco_pin", brace(name), out_pin, brace(name + "_net"))
        counts["cells"] += 1
        counts["nets"] += 1
    widen = "u_ahb.record_decode"
    script.command("eco_cell", HOLD_CELL if inverted else OR_CELL, brace(widen))
    script.command("eco_net", brace(widen + "_net"))
    script.command("eco_take_loads", brace(decode_driver[0]), decode_driver[1], brace(widen + "_net"))
    if inverted:
        script.command("eco_pin", brace(widen), "A_N", brace("u_ahb.record_mapped_record_mapped_net"))
        script.command("eco_join", brace(widen), "B", brace(decode_driver[0]), decode_driver[1])
    else:
        script.command("eco_pin", brace(widen), "B", brace("u_ahb.record_mapped_record_mapped_net"))
        script.command("eco_join", brace(widen), "A", brace(decode_driver[0]), decode_driver[1])
    script.command("eco_pin", brace(widen), "X", brace(widen + "_net"))
    counts["cells"] += 1
    counts["nets"] += 1

    with open(options.out, "w") as handle:
        handle.write("\n".join(script.lines) + "\n")
    print(f"eco netlist: {counts['cells']} cells ({counts['registers']} registers) and {counts['nets']} nets "
          f"into {options.out}, {counts['left out']} cells of constant outputs left out, "
          f"to_div4 widened at {decode_net}")


if __name__ == "__main__":
    main()
