#!/usr/bin/env python3
# Power intent of the final top netlist

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
UNKNOWN = None
MOST_INPUTS = 12


class CheckError(Exception):
    pass


def log(message):
    print(f"power_intent: {message}", flush=True)


# Find the kit's cell LEF and its typical Liberty, the newest release of each group
def kit_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow_home, "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for threshold in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_{group}_{threshold}_TT_nldm_[0-9]*.lib*")))
            if not found:
                raise CheckError(f"no typical Liberty for {group} {threshold} in {kit}")
            libraries.append(found[-1])
    if not lefs:
        raise CheckError(f"no cell LEF in {kit}")
    return lefs, libraries


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# UPF

def upf_words(command):
    words = []
    position = 0
    while position < len(command):
        if command[position].isspace():
            position += 1
        elif command[position] == "{":
            depth = 0
            start = position
            while True:
                if command[position] == "{":
                    depth += 1
                elif command[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
                if position == len(command):
                    raise CheckError(f"unbalanced braces in UPF command '{command}'")
            words.append(command[start + 1:position])
            position += 1
        else:
            start = position
            while position < len(command) and not command[position].isspace():
                position += 1
            words.append(command[start:position])
    return words


def read_upf(path):
    lines = []
    for line in read_text(path).splitlines():
        if line.strip().startswith("#"):
            continue
        lines.append(line)
    text = "\n".join(lines).replace("\\\n", " ")

    # Split into commands at newlines outside braces
    commands = []
    depth = 0
    current = []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "\n" and depth == 0:
            commands.append("".join(current))
            current = []
        else:
            current.append(character)
    commands.append("".join(current))
    return [upf_words(command) for command in commands if command.strip()]


def options(words):
    found = {}
    index = 2
    while index < len(words):
        key = words[index]
        if not key.startswith("-"):
            raise CheckError(f"unexpected word '{key}' in UPF command {words[0]} {words[1]}")

        # A state is written either as -state NAME {BODY} or as -state {NAME BODY}
        if key == "-state" and index + 1 < len(words) and len(words[index + 1].split()) == 1:
            if index + 2 >= len(words):
                raise CheckError(f"state {words[index + 1]} of {words[1]} has no body")
            found.setdefault(key, []).append(f"{words[index + 1]} {words[index + 2]}")
            index += 3
        elif index + 1 < len(words) and not words[index + 1].startswith("-"):
            found.setdefault(key, []).append(words[index + 1])
            index += 2
        else:
            found.setdefault(key, []).append("")
            index += 1
    return found


class PowerIntent:
    def __init__(self, path):
        self.supply_ports = []
        self.supply_sets = {}
        self.domains = {}
        self.isolation = []
        self.states = {}
        for words in read_upf(path):
            command = words[0]
            if command == "create_supply_port":
                self.supply_ports.append(words[1])
            elif command == "create_supply_set":
                functions = dict(function.split() for function in options(words).get("-function", []))
                self.supply_sets[words[1]] = functions
            elif command == "create_power_domain":
                settings = options(words)
                supply = dict(entry.split() for entry in settings.get("-supply", []))
                self.domains[words[1]] = {
                    "scope": "-include_scope" in settings,
                    "elements": " ".join(settings.get("-elements", [])).split(),
                    "primary": supply.get("primary"),
                }
            elif command == "set_isolation":
                settings = options(words)
                self.isolation.append({name: values[0] for name, values in settings.items()})
            elif command == "add_power_state":
                settings = options(words)
                for state in settings.get("-state", []):
                    name, _, body = state.partition(" ")
                    body_words = upf_words(body)
                    expression = ""
                    for index, word in enumerate(body_words):
                        if word == "-logic_expr" and index + 1 < len(body_words):
                            expression = body_words[index + 1]
                    self.states.setdefault(words[1], {})[name] = expression

    def supply(self, domain, function):
        supply_set = self.domains[domain]["primary"]
        if supply_set not in self.supply_sets:
            raise CheckError(f"domain {domain} has no defined primary supply set")
        functions = self.supply_sets[supply_set]
        if function not in functions:
            raise CheckError(f"supply set {supply_set} has no {function} function")
        return functions[function]


# Kit and partition views

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                macro[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macro[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and pin is None:
                    macro = None
    return macros


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            state = re.search(r"\b(?:ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            functions = {}
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():pin_end])
                if function:
                    functions[pin.group(1)] = function.group(1)
            cells[match.group(1)] = {"state": state.groups() if state else None, "functions": functions}
    return cells


# Liberty functions in three-valued logic

class Function:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot read Liberty function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def either(self):
        terms = [self.both()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.both())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def both(self):
        terms = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.exclusive())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.unary()])
        node = self.primary()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def primary(self):
        token = self.take()
        if token == "(":
            node = self.either()
            if self.take() != ")":
                raise CheckError("unbalanced parentheses in a Liberty function")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"unexpected '{token}' in a Liberty function")
        return ("pin", token)

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind, operands = node
        if kind == "const":
            return operands
        if kind == "pin":
            return values.get(operands, UNKNOWN)
        results = [self.evaluate(values, child) for child in operands]
        if kind == "not":
            return UNKNOWN if results[0] is UNKNOWN else 1 - results[0]
        if kind == "and":
            if 0 in results:
                return 0
            return UNKNOWN if UNKNOWN in results else 1
        if kind == "or":
            if 1 in results:
                return 1
            return UNKNOWN if UNKNOWN in results else 0
        if UNKNOWN in results:
            return UNKNOWN
        return sum(results) % 2


# Netlist

class Netlist:
    def __init__(self, path, macros):
        self.tokens = [token for token in TOKEN.findall(read_text(path)) if not token.startswith(("/*", "//"))]
        self.position = 0
        self.macros = macros
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.drivers = {}
        self.loads = {}
        self.read_module()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("the netlist ends inside a module")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}' but found '{token}'")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def read_module(self):
        self.take("module")
        self.module = self.name(self.take())
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword in ("assign", "supply0", "supply1", "reg", "always", "initial", "generate"):
                raise CheckError(f"netlist: module {self.module} has a '{keyword}' statement")
            else:
                self.instance()
        self.take("endmodule")
        if self.peek() is not None:
            raise CheckError("netlist: more than one module, but a flat top module was expected")

    def declaration(self):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name(self.take())
            if bounds is not None:
                self.ranges[name] = bounds
            if kind != "wire":
                self.ports[name] = kind
                for bit in self.bits(name):
                    if kind == "input":
                        self.drivers[bit] = ("port", bit)
                    elif kind == "output":
                        self.loads.setdefault(bit, []).append(("port", bit))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if "'" in token:
            width, _, value = token.partition("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return [f"constant {digit}" for digit in digits.zfill(int(width))[-int(width):]]
        if token.startswith("\\"):
            return [token[1:]]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return self.bits(token)

    def instance(self):
        cell = self.name(self.take())
        name = self.name(self.take())
        if cell not in self.macros:
            raise CheckError(f"netlist: no LEF macro for cell {cell} of instance {name}")
        macro = self.macros[cell]
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name(self.take())
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if pin in macro:
                pin_bits = [pin]
            else:
                indices = sorted((int(key[len(pin) + 1:-1]) for key in macro
                                  if key.startswith(pin + "[") and key.endswith("]")), reverse=True)
                if not indices:
                    raise CheckError(f"netlist: cell {cell} has no pin {pin} ({name})")
                pin_bits = [f"{pin}[{index}]" for index in indices]
            if nets and len(nets) != len(pin_bits):
                raise CheckError(f"netlist: {name} pin {pin} has {len(pin_bits)} bits but {len(nets)} nets")
            for pin_bit, net in zip(pin_bits, nets):
                pins[pin_bit] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        index = len(self.instances)
        self.instances.append((cell, name, pins))
        for pin, net in pins.items():
            if macro[pin]["use"] in ("POWER", "GROUND"):
                continue
            direction = macro[pin]["direction"]
            if direction == "OUTPUT":
                if net in self.drivers:
                    raise CheckError(f"netlist: net {net} has two drivers")
                self.drivers[net] = (index, pin)
            else:
                self.loads.setdefault(net, []).append((index, pin))


# Checks

class Checker:
    def __init__(self, netlist, macros, cells, intent, modes):
        self.netlist = netlist
        self.macros = macros
        self.cells = cells
        self.intent = intent
        self.modes = modes
        self.failures = 0
        self.cones = {}

    def fail(self, message):
        self.failures += 1
        log(f"FAIL {message}")

    def function(self, cell, pin):
        text = self.cells.get(cell, {}).get("functions", {}).get(pin)
        return Function(text) if text is not None else None

    # Find the registers, ports, ECC-domain pins and unreadable drivers in the fan-in of a net. A net
    # is marked while its fan-in is followed, so that a combinational loop shows as a register.
    def cone(self, net, ecc_instances):
        if net in self.cones:
            return self.cones[net]
        self.cones[net] = ({f"loop at {net}"}, set(), set(), set())
        registers, ports, ecc_pins, unknown = set(), set(), set(), set()
        driver = self.netlist.drivers.get(net)
        if net.startswith("constant "):
            pass
        elif driver is None:
            unknown.add(f"undriven net {net}")
        elif driver[0] == "port":
            ports.add(driver[1])
        else:
            cell, name, pins = self.netlist.instances[driver[0]]
            function = self.function(cell, driver[1])
            if name in ecc_instances:
                ecc_pins.add(f"{name}/{driver[1]}")
            elif self.cells.get(cell, {}).get("state"):
                registers.add(name)
            elif function is None:
                unknown.add(f"{name} ({cell}), which has no function")
            else:
                for pin in sorted(function.pins() & set(pins)):
                    more = self.cone(pins[pin], ecc_instances)
                    registers |= more[0]
                    ports |= more[1]
                    ecc_pins |= more[2]
                    unknown |= more[3]
        self.cones[net] = (registers, ports, ecc_pins, unknown)
        return self.cones[net]

    # Value of a net under the constants and register states of a power state
    def value(self, net, constants, registers, memo):
        if net in constants:
            return constants[net]
        if net.startswith("constant "):
            return int(net[-1])
        if net in memo:
            return memo[net]
        memo[net] = UNKNOWN
        driver = self.netlist.drivers.get(net)
        result = UNKNOWN
        if driver is not None and driver[0] != "port":
            cell, name, pins = self.netlist.instances[driver[0]]
            function = self.function(cell, driver[1])
            state = self.cells.get(cell, {}).get("state")
            if function is None:
                pass
            elif state is None:
                inputs = {pin: self.value(pins[pin], constants, registers, memo) for pin in function.pins() if pin in pins}
                result = function.evaluate(inputs)
            elif name in registers:
                result = function.evaluate({state[0]: registers[name], state[1]: 1 - registers[name]})
        memo[net] = result
        return result

    def supplies(self, ecc_domain, aon_domain):
        log("supply connections of every cell")
        aon = {"POWER": self.intent.supply(aon_domain, "power"), "GROUND": self.intent.supply(aon_domain, "ground")}
        ecc = {"POWER": self.intent.supply(ecc_domain, "power"), "GROUND": self.intent.supply(ecc_domain, "ground")}
        log(f"always-on cells on {aon['POWER']} and {aon['GROUND']}, {ecc_domain} on {ecc['POWER']} and {ecc['GROUND']}")
        if aon["POWER"] == ecc["POWER"]:
            self.fail(f"the two domains share the power net {aon['POWER']}")
        if aon["GROUND"] != ecc["GROUND"]:
            self.fail(f"the domains have different grounds ({aon['GROUND']}, {ecc['GROUND']}) but VSS is shared")
        for port in self.intent.supply_ports:
            if self.netlist.ports.get(port) is None:
                self.fail(f"supply port {port} of the power intent is not a port of the netlist")
        elements = set(self.intent.domains[ecc_domain]["elements"])
        checked = 0
        for cell, name, pins in self.netlist.instances:
            expected = ecc if name in elements else aon
            for pin, attributes in self.macros[cell].items():
                use = attributes["use"]
                if use not in ("POWER", "GROUND"):
                    continue
                checked += 1
                net = pins.get(pin)
                if net != expected[use]:
                    self.fail(f"{name} ({cell}) {pin} is on {net or 'no net'}, not {expected[use]}")
        log(f"{checked} supply pins read")
        for element in elements:
            if not any(name == element for _, name, _ in self.netlist.instances):
                self.fail(f"element {element} of {ecc_domain} is not in the netlist")

    def isolation(self, ecc_domain, aon_domain):
        strategies = [entry for entry in self.intent.isolation if entry.get("-domain") == ecc_domain]
        if len(strategies) != 1:
            raise CheckError(f"the power intent has {len(strategies)} isolation strategies on {ecc_domain}, not one")
        strategy = strategies[0]
        if strategy.get("-applies_to") != "outputs":
            self.fail(f"isolation on {ecc_domain} applies to {strategy.get('-applies_to')}, not outputs")
        if strategy.get("-location") != "parent":
            self.fail(f"isolation on {ecc_domain} stands in {strategy.get('-location')}, not in the parent")
        if strategy.get("-isolation_supply") != self.intent.domains[aon_domain]["primary"]:
            self.fail(f"isolation on {ecc_domain} is supplied by {strategy.get('-isolation_supply')}, not the always-on set")
        clamp = int(strategy.get("-clamp_value", "x")) if strategy.get("-clamp_value") in ("0", "1") else None
        signal = strategy.get("-isolation_signal")
        sense = {"high": 1, "low": 0}.get(strategy.get("-isolation_sense"))
        if clamp is None or signal is None or sense is None:
            raise CheckError("the isolation strategy needs a clamp value of 0 or 1, a signal and a sense")
        log(f"isolation clamps every output of {ecc_domain} to {clamp} while {signal} is {strategy['-isolation_sense']}")

        # Find the isolation register and the ports behind the isolation signal
        elements = set(self.intent.domains[ecc_domain]["elements"])
        if signal not in self.netlist.drivers:
            raise CheckError(f"isolation signal {signal} is not a driven net of the netlist")
        registers, ports, ecc_pins, unknown = self.cone(signal, elements)
        if len(registers) != 1 or ecc_pins or unknown:
            raise CheckError(f"isolation signal {signal} does not come from one register and ports alone "
                             f"(registers {sorted(registers)}, others {sorted(ecc_pins | unknown)})")
        register = next(iter(registers))
        sources = [f"register {register}"] + [f"port {port}" for port in sorted(ports)]
        log(f"isolation signal {signal} comes from {', '.join(sources)}")
        if len(sources) > MOST_INPUTS:
            raise CheckError(f"isolation signal {signal} depends on {len(sources)} registers and ports, too many to try")

        # The signal must follow the register for some value of the ports
        follows = False
        for values in self.assignments([register] + sorted(ports)):
            flipped = dict(values, **{register: 1 - values[register]})
            if self.evaluate(signal, register, values) != self.evaluate(signal, register, flipped):
                follows = True
                break
        if not follows:
            self.fail(f"isolation signal {signal} does not depend on register {register}")

        # Read the mode states of the always-on domain
        ecc_set = self.intent.domains[ecc_domain]["primary"]
        states = self.intent.states.get(aon_domain, {})
        for mode in self.modes:
            if mode not in states:
                self.fail(f"the power intent gives no state for mode {mode} on {aon_domain}")
        conditions = {}
        state_ports = set(ports)
        for mode, expression in states.items():
            held = {}
            supply = None
            for term in expression.split("&&"):
                left, equal, right = term.partition("==")
                if not equal:
                    raise CheckError(f"cannot read the state expression '{expression}' of {mode}")
                left, right = left.strip(), right.strip()
                if left == ecc_set:
                    supply = right
                elif left in self.intent.supply_sets or left in self.intent.domains:
                    continue
                elif right in ("0", "1", "1'b0", "1'b1"):
                    held[left] = int(right[-1])
                else:
                    raise CheckError(f"cannot read the term '{term.strip()}' of state {mode}")
            if supply not in ("ON", "OFF"):
                raise CheckError(f"state {mode} does not give the state of {ecc_set}")

            # A held net may come only from the isolation register and ports
            for net in held:
                if net not in self.netlist.drivers:
                    raise CheckError(f"state {mode} names {net}, which is not a driven net of the netlist")
                sources, more, ecc_pins, unknown = self.cone(net, elements)
                others = (sources - {register}) | ecc_pins | unknown
                if others:
                    raise CheckError(f"state {mode} holds {net}, which comes from {sorted(others)} "
                                     f"and not only from {register} and ports")
                state_ports |= more
            conditions[mode] = (supply, held)
        if not any(supply == "OFF" for supply, _ in conditions.values()):
            self.fail(f"no state of {aon_domain} has {ecc_set} off")

        # Try every value of the register and ports in each state. A state may leave the register
        # free, as long as the isolation signal takes one value throughout it.
        names = [register] + sorted(state_ports)
        if len(names) > MOST_INPUTS:
            raise CheckError(f"the isolation signal and the mode states depend on {len(names)} registers and ports, "
                             "too many to try")
        for mode, (supply, held) in sorted(conditions.items()):
            shown = ", ".join(f"{net} = {value}" for net, value in sorted(held.items()))
            met = [values for values in self.assignments(names)
                   if all(self.evaluate(net, register, values) == wanted for net, wanted in held.items())]
            if not met:
                self.fail(f"state {mode} ({shown}) is met by no value of {', '.join(names)}")
                continue
            wanted = sense if supply == "OFF" else 1 - sense
            if {self.evaluate(signal, register, values) for values in met} != {wanted}:
                self.fail(f"state {mode} has {ecc_set} {supply.lower()} but does not hold {signal} at {wanted}")
            free = [name for name in names if len({values[name] for values in met}) > 1]
            log(f"state {mode}: {ecc_set} {supply}, {shown}" + "".join(f", {name} free" for name in free))

        # Follow every output of each element to its loads
        reference = (signal, sense, register, ports)
        self.enables = {}
        clamps = 0
        for cell, name, pins in self.netlist.instances:
            if name not in elements:
                continue
            outputs = [pin for pin, attributes in self.macros[cell].items()
                       if attributes["direction"] == "OUTPUT" and attributes["use"] not in ("POWER", "GROUND")]
            log(f"{name}: {len(outputs)} outputs")
            for pin in sorted(outputs):
                net = pins.get(pin)
                if net is None:
                    continue
                for load in self.netlist.loads.get(net, []):
                    if load[0] == "port":
                        self.fail(f"{name}/{pin} reaches port {load[1]} without a clamp")
                        continue
                    load_cell, load_name, load_pins = self.netlist.instances[load[0]]
                    if load_name in elements:
                        continue
                    if self.clamp(load_cell, load_name, load_pins, load[1], clamp, reference,
                                  elements, f"{name}/{pin}"):
                        clamps += 1
        log(f"{clamps} clamps checked on {len(self.enables)} enable nets")
        for enable, (difference, count) in sorted(self.enables.items()):
            if difference is not None:
                log(f"{count} clamps on enable {enable} differ from {signal}")

    # Every assignment of 0 and 1 to the named inputs
    @staticmethod
    def assignments(names):
        for values in itertools.product((0, 1), repeat=len(names)):
            yield dict(zip(names, values))

    # Value of a net for one value of the isolation register and of each port
    def evaluate(self, net, register, values):
        ports = {name: value for name, value in values.items() if name != register}
        return self.value(net, ports, {register: values[register]}, {})

    # Compare a clamp's closing with the isolation signal over every value of their inputs
    def difference(self, enable, closed, reference, enable_ports):
        signal, sense, register, ports = reference
        names = [register] + sorted(ports | enable_ports)
        if len(names) > MOST_INPUTS:
            return f"enable {enable} depends on {len(names)} registers and ports, too many to compare with {signal}"
        for values in self.assignments(names):
            shown = ", ".join(f"{name} = {value}" for name, value in values.items())
            level = self.evaluate(signal, register, values)
            gate = self.evaluate(enable, register, values)
            if UNKNOWN in (level, gate):
                return f"enable {enable} or isolation signal {signal} is unknown at {shown}"
            if (level == sense) != (gate == closed):
                state = "closed" if gate == closed else "open"
                return (f"enable {enable} differs from the isolation signal {signal}, "
                        f"since the clamp is {state} with {signal} at {level} ({shown})")
        return None

    def clamp(self, cell, name, pins, data_pin, clamp, reference, elements, source):
        outputs = [pin for pin, attributes in self.macros[cell].items()
                   if attributes["direction"] == "OUTPUT" and attributes["use"] == "SIGNAL"]
        inputs = [pin for pin, attributes in self.macros[cell].items()
                  if attributes["direction"] == "INPUT" and attributes["use"] == "SIGNAL"]
        if len(outputs) != 1 or len(inputs) != 2 or self.cells.get(cell, {}).get("state"):
            self.fail(f"{source} reaches {name} ({cell}), which is not a two-input clamp gate")
            return False
        function = self.function(cell, outputs[0])
        enable_pin = next(pin for pin in inputs if pin != data_pin)
        if function is None or enable_pin not in pins:
            self.fail(f"{source} reaches {name} ({cell}), whose function or enable is missing")
            return False

        # The gate must give the clamp value with its enable closed and the data with it open
        closed = [value for value in (0, 1) if all(function.evaluate({data_pin: data, enable_pin: value}) == clamp
                                                      for data in (0, 1))]
        opened = [value for value in (0, 1) if all(function.evaluate({data_pin: data, enable_pin: value}) == data
                                                      for data in (0, 1))]
        if len(closed) != 1 or len(opened) != 1:
            self.fail(f"{source} reaches {name} ({cell}), which does not clamp to {clamp}")
            return False

        # The enable must come from the isolation register and from no ECC-domain pin
        enable = pins[enable_pin]
        register = reference[2]
        registers, enable_ports, ecc_pins, unknown = self.cone(enable, elements)
        if registers != {register} or ecc_pins or unknown:
            self.fail(f"clamp {name} of {source} has its enable from registers {sorted(registers)} "
                      f"and from {sorted(ecc_pins | unknown)}, not from {register} alone")
            return False

        # The clamp must close exactly where the isolation signal is active. Buffers and inverter
        # pairs between the signal and the gate pass, because only the logic function is compared.
        if enable not in self.enables:
            difference = self.difference(enable, closed[0], reference, enable_ports)
            if difference is not None:
                self.fail(f"clamp {name} of {source}: {difference}")
            self.enables[enable] = [difference, 0]
        self.enables[enable][1] += 1
        return self.enables[enable][0] is None


def main():
    parser = argparse.ArgumentParser(description="Checks the power intent against the top level's netlist with supply pins")
    parser.add_argument("--netlist", required=True, help="flat top-level netlist with supply pins")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the partition's abstract")
    parser.add_argument("--modes", nargs="+", required=True, help="the modes that the power intent must give states for")
    arguments = parser.parse_args()

    try:
        log(f"power intent {arguments.upf}")
        intent = PowerIntent(arguments.upf)
        scoped = [name for name, domain in intent.domains.items() if domain["scope"]]
        switched = [name for name, domain in intent.domains.items() if domain["elements"]]
        if len(scoped) != 1 or len(switched) != 1:
            raise CheckError(f"expected one always-on domain and one domain of elements, found {sorted(intent.domains)}")
        log(f"domains: {scoped[0]} (always on), {switched[0]} ({' '.join(intent.domains[switched[0]]['elements'])})")
        kit_lefs, kit_libraries = kit_files()
        log(f"reading {len(kit_lefs) + len(arguments.lef)} LEF and {len(kit_libraries)} Liberty files")
        macros = read_lef(kit_lefs + arguments.lef)
        cells = read_liberty(kit_libraries)
        log(f"netlist {arguments.netlist}")
        netlist = Netlist(arguments.netlist, macros)
        log(f"module {netlist.module}: {len(netlist.instances)} instances")
        checker = Checker(netlist, macros, cells, intent, arguments.modes)
        checker.supplies(switched[0], scoped[0])
        checker.isolation(switched[0], scoped[0])
    except (CheckError, OSError, KeyError, ValueError) as error:
        log(f"FAIL {error}")
        log("result FAIL")
        return 1
    if checker.failures:
        log(f"result FAIL ({checker.failures} failures)")
        return 1
    log("result PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
