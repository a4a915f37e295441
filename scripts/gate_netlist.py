"""Flat gate-level netlists of the feed arbiter: reading, cell views and clock-controller queries."""

import glob
import os
import re
import subprocess

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ["fakeregfile_128x64", "fakeram_256x64", "fakeregfile_64x64"]
OCC_INSTANCES = ["u_occ_core", "u_occ_dec"]
OCC_PORTS = {"u_occ_core": "clk_core", "u_occ_dec": "clk_dec"}
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.kind = "cell"

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_masters():
    masters = {}
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs = [lef for lef in lefs if "_SRAM_" not in lef]
    lefs += [os.path.join(PLATFORM, "lef", macro + ".lef") for macro in MACROS]
    for lef in lefs:
        if not os.path.exists(lef):
            raise CheckError(f"missing LEF {lef}")
        master = None
        pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                    master.kind = "macro"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None:
                    if words[1] == "CLOCK":
                        master.clock_pins.add(pin)
                    elif words[1] in ("POWER", "GROUND"):
                        master.pins.pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None

    # the macros' LEF marks no clock pin, their Liberty does
    for macro in MACROS:
        library = os.path.join(PLATFORM, "lib", "NLDM", macro + ".lib")
        if not os.path.exists(library):
            raise CheckError(f"missing Liberty {library}")
        text = open(library).read()
        for match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)", text):
            if re.search(r"clock\s*:\s*true", match.group(2)):
                masters[macro].clock_pins.add(match.group(1))
    return masters


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        if not match:
            raise CheckError(f"unparsed identifier {text!r}")
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


def split_top(text, separator):
    parts = []
    depth = 0
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.aliases = {}
        self.module = None
        self.read(path)
        self.connect()

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:expression.rindex("}")], ","):
                bits += self.bits(part)
            return bits
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "")
            if constant.group(2) == "h":
                digits = "".join(format(int(digit, 16), "04b") for digit in digits)
            digits = digits.rjust(width, "0")[-width:]
            return ["1'b" + digit for digit in digits]
        name = identifier(expression)
        if name in self.widths and not name.endswith("]"):
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def read(self, path):
        if not os.path.exists(path):
            raise CheckError(f"missing netlist {path}")
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, flags=re.M)
        if len(modules) != 1:
            raise CheckError(f"{path} holds {len(modules)} modules, not one flat module")
        self.module = modules[0]
        body = text[text.index("module"):]
        for statement in split_top(body, ";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule")):
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, words[1] if len(words) > 1 else "")
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.bits(left), self.bits(right)):
                    self.aliases[target] = source
            elif keyword in ("supply0", "supply1"):
                continue
            else:
                self.instance(statement)

    def declare(self, keyword, text):
        match = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", text, flags=re.S)
        if match:
            msb, lsb, names = int(match.group(1)), int(match.group(2)), match.group(3)
        else:
            msb = lsb = None
            names = text
        for name in split_top(names, ","):
            name = identifier(name)
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if keyword in ("input", "output", "inout"):
                if msb is None:
                    self.ports[name] = keyword
                else:
                    step = -1 if msb >= lsb else 1
                    for index in range(msb, lsb + step, step):
                        self.ports[f"{name}[{index}]"] = keyword

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise CheckError(f"unparsed statement {statement[:120]!r}")
        master_name, name, connections = match.group(1), identifier(match.group(2)), match.group(3)
        master = self.masters.get(master_name)
        if master is None:
            raise CheckError(f"no LEF view of {master_name} ({name})")
        instance = Instance(name, master)
        for connection in split_top(connections, ","):
            connection = connection.strip()
            if not connection:
                continue
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)$", connection, flags=re.S)
            if not pin_match:
                raise CheckError(f"unparsed connection {connection[:120]!r} of {name}")
            pin, expression = pin_match.group(1), pin_match.group(2)
            bits = self.bits(expression)
            if pin in master.pins:
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                elif bits:
                    raise CheckError(f"{name}/{pin} takes {len(bits)} bits")
                continue
            indices = sorted((int(key[len(pin) + 1:-1]) for key in master.pins if key.startswith(pin + "[")), reverse=True)
            if not indices:
                raise CheckError(f"{master_name} has no pin {pin}")
            if len(indices) != len(bits):
                raise CheckError(f"{name}/{pin} takes {len(bits)} bits for {len(indices)} pins")
            for index, bit in zip(indices, bits):
                instance.pins[f"{pin}[{index}]"] = bit
        self.instances[name] = instance

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def connect(self):
        self.drivers = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.resolve(name)] = ("port", name)
            else:
                self.loads.setdefault(self.resolve(name), []).append(("port", name))
        for instance in self.instances.values():
            for pin, net in list(instance.pins.items()):
                net = self.resolve(net)
                instance.pins[pin] = net
                if net.startswith("1'b"):
                    continue
                if instance.master.pins.get(pin) == "OUTPUT":
                    if net in self.drivers:
                        raise CheckError(f"net {net} has several drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def port_net(self, port):
        return self.resolve(port)


def register_name(instance):
    """The RTL register of a flop instance, without the cell type suffix that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def kind_of(master):
    """Role of a cell on a clock or scan path."""
    name = master.name
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith("INV"):
        return "inverter"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flop"
    if name.startswith(("DLL", "DHL")):
        return "latch"
    if master.kind == "macro":
        return "macro"
    return "logic"


def sinks_through_tree(netlist, net):
    """Clock pins reached from a net through buffers, inverters and clock gates."""
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in netlist.loads.get(current, []):
            if load == "port":
                continue
            role = kind_of(load.master)
            if role in ("buffer", "inverter"):
                pending += [load.pins[out] for out in load.master.outputs() if out in load.pins]
            elif role == "gate" and pin == "CLK":
                pending.append(load.pins.get("GCLK"))
            elif pin in load.master.clock_pins:
                sinks.append((load, pin))
    return sinks


def in_occ(name, occ):
    return name.startswith(occ + ".") or name.startswith(occ + "/")


def occ_outputs(netlist):
    """The output net of each clock controller.

    Flattening leaves the controller's cells named after it (u_occ_core.* or u_occ_core/*). Its output is the net
    of the one such cell whose output reaches a register, latch or SRAM clock pin outside the controller through
    buffers, inverters and clock gates only.
    """
    outputs = {}
    for occ in OCC_INSTANCES:
        found = []
        for instance in netlist.instances.values():
            if not in_occ(instance.name, occ):
                continue
            for pin in instance.master.outputs():
                net = instance.pins.get(pin)
                if net is None:
                    continue
                if any(not in_occ(sink.name, occ) for sink, _ in sinks_through_tree(netlist, net)):
                    found.append((instance, pin, net))
        if len(found) != 1:
            names = ", ".join(f"{instance.name}/{pin}" for instance, pin, _ in found) or "none"
            raise CheckError(f"{occ}: {len(found)} cells drive the clock tree ({names}), not one")
        outputs[occ] = found[0]
    return outputs


def read_netlist(path, masters=None):
    return Netlist(path, masters or read_masters())


def netlist_from(design, directory):
    """A netlist path for a .v, or one written by openroad from a .odb into the checks folder."""
    if not os.path.exists(design):
        raise CheckError(f"missing {design}")
    if design.endswith(".v"):
        return design
    if not design.endswith(".odb"):
        raise CheckError(f"{design} is neither a netlist (.v) nor a database (.odb)")
    os.makedirs(directory, exist_ok=True)
    netlist = os.path.join(directory, os.path.basename(design)[:-4] + ".v")
    if os.path.exists(netlist) and os.path.getmtime(netlist) > os.path.getmtime(design):
        return netlist
    log = netlist + ".log"
    environment = dict(os.environ, NETLIST_ODB=os.path.abspath(design), NETLIST_OUT=os.path.abspath(netlist))
    script = os.path.join(REPOSITORY, "scripts", "write_netlist.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise CheckError(f"openroad could not write {netlist} from {design}, see {log}")
    return netlist


def flavours(modules, names):
    return [re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module) for flavour in names for module in modules]


def write_models(path, sources, chunks):
    newest = max(os.path.getmtime(source) for source in sources + [os.path.abspath(__file__)])
    if os.path.exists(path) and os.path.getmtime(path) > newest:
        return
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        handle.write("\n".join(chunks) + "\n")
    os.replace(temporary, path)


def simulation_models(directory, register_delay=False):
    """Cell models for Icarus: the kit's RVT files where they lie, and LVT and SLVT run-time copies of them.

    With register_delay the flops and latches of all three flavours come from a run-time copy whose outputs change
    1 ps after the clock, so that a zero-delay clock tree of uneven depth cannot race the data of a chain.
    """
    stdcell = os.path.join(PLATFORM, "verilog", "stdcell")
    originals = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_*.v")))
    originals.append(os.path.join(stdcell, "empty.v"))
    sequential = [path for path in originals if "_SEQ_" in path]
    if len(originals) != 6 or len(sequential) != 1:
        raise CheckError(f"the kit's cell models are missing from {stdcell}")
    os.makedirs(directory, exist_ok=True)
    module_pattern = re.compile(r"^module\s.*?^endmodule", flags=re.M | re.S)

    in_place = [path for path in originals if not register_delay or path not in sequential]
    modules = [module for path in in_place for module in module_pattern.findall(open(path).read())]
    copies = [os.path.join(directory, "asap7_lvt_slvt_logic.v" if register_delay else "asap7_lvt_slvt.v")]
    write_models(copies[0], in_place, ["`timescale 1ns/10ps"] + flavours(modules, ("L", "SL")))

    if register_delay:
        text = open(sequential[0]).read()
        primitives = {}
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        registers = []
        for module in module_pattern.findall(text):
            name = re.match(r"module\s+(\w+)", module).group(1)
            if name.startswith(("DFF", "SDF", "DLL", "DHL")):
                module, count = re.subn(r"\bbuf \((QN?), ", r"buf #(0.001) (\1, ", module)
                if count != 1:
                    raise CheckError(f"{name} has {count} output buffers in its model")
            registers.append(module)
        if len(primitives) < 5 or len(registers) < 20:
            raise CheckError(f"unexpected contents of {sequential[0]}")
        copies.append(os.path.join(directory, "asap7_registers_1ps.v"))
        write_models(copies[1], sequential,
                     ["`timescale 1ns/1ps"] + list(primitives.values()) + flavours(registers, ("R", "L", "SL")))

    models = sorted(glob.glob(os.path.join(REPOSITORY, "rtl", "models", "*.v")))
    if len(models) != len(MACROS):
        raise CheckError("the SRAM simulation models are missing from rtl/models")
    return in_place + copies + models


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed, see {log}")
    return open(log).read()


def verilog_name(netlist, net):
    """A hierarchical reference to a net of the netlist under the testbench's dut."""
    vector = re.match(r"^([A-Za-z_][\w$]*)\[(\d+)\]$", net)
    if vector and vector.group(1) in netlist.widths:
        return f"dut.{net}"
    return f"dut.\\{net} "


def guarded(label, function):
    """Runs a check; anything that stops it is a failure with its cause."""
    try:
        return function()
    except CheckError as error:
        print(f"{label}: FAIL could not run: {error}")
    except Exception as error:
        print(f"{label}: FAIL could not run: {type(error).__name__}: {error}")
    return 1
