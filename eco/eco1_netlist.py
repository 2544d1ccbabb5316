"""Gate-level netlists and cell functions for the functional ECO.

Reads the kit's Liberty for pin directions and functions, and flat Verilog as Yosys and OpenROAD write it.
Nets are simulated with random words: register, macro and port outputs are free variables, named alike in
both netlists, and scan_en is held at 0.
"""
import gzip
import os
import random
import re
from pathlib import Path

WIDTH = 8192
MASK = (1 << WIDTH) - 1


def kit_liberty(vts):
    """The kit's SS Liberty files of the given threshold flavours (L, R, SL), with the register files' views."""
    lib_dir = f"{os.environ['FLOW_HOME']}/platforms/asap7/lib/NLDM"
    files = []
    for vt in vts:
        for group in ("AO", "OA", "SIMPLE"):
            files.append(f"{lib_dir}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_211120.lib.gz")
        files.append(f"{lib_dir}/asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz")
        files.append(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
    return files + [f"{lib_dir}/fakeregfile_128x64.lib", f"{lib_dir}/fakeregfile_64x64.lib"]


def read_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


# liberty function to a python expression over the pin names

def function_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&|+^()*]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(MASK ^ {parse_unary()})"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            word = take()
            value = {"0": "0", "1": "MASK"}.get(word, f"p_{word}")
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return expression


class Library:
    """Pin directions and output functions of every cell in the given Liberty files."""

    def __init__(self, files):
        self.inputs = {}
        self.outputs = {}
        self.functions = {}
        self.sequential = set()
        self.compiled = {}
        for path in files:
            self._read(read_text(path))

    def _read(self, text):
        closing, stack = {}, []
        for brace in re.finditer(r"[{}]", text):
            if brace.group() == "{":
                stack.append(brace.start())
            else:
                closing[stack.pop()] = brace.start()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():closing[match.end() - 1]]
            inputs, outputs, functions = [], [], {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                pin_body = self._group(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                if direction == "input":
                    inputs.append(pin.group(1))
                else:
                    outputs.append(pin.group(1))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                bus_body = self._group(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                (outputs if direction and direction.group(1) == "output" else inputs).append(bus.group(1) + "[*]")
            self.inputs[name] = inputs
            self.outputs[name] = outputs
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or re.search(r"\bclock_gating_integrated_cell", body) \
                    or not functions and outputs:
                self.sequential.add(name)
            else:
                self.functions[name] = functions

    @staticmethod
    def _group(text, open_brace):
        depth = 0
        for index in range(open_brace, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[open_brace + 1:index]
        raise ValueError("unbalanced Liberty group")

    def evaluator(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            expression = function_expression(self.functions[cell][pin])
            arguments = ", ".join(f"p_{name}" for name in self.inputs[cell])
            self.compiled[key] = eval(f"lambda {arguments}: {expression}", {"MASK": MASK})
        return self.compiled[key]


class Netlist:
    """A flat netlist: instances with their master and pin connections, and the nets' drivers and loads."""

    def __init__(self, path, library, instances=None, ports=None):
        self.library = library
        self.instances = {}
        self.ports = {}
        if path is None:
            self.instances, self.ports = instances, ports
        else:
            self._read(read_text(path))
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = ["Y"] if master == "ASSIGN" else library.outputs.get(master)
            if outputs is None and not pins:
                continue
            if outputs is None:
                raise ValueError(f"{path}: no Liberty for {master} ({name})")
            for pin, net in pins.items():
                if pin in outputs or (pin.split("[")[0] + "[*]") in outputs:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))

    def rename_instance(self, old_name, new_name):
        master, pins = self.instances.pop(old_name)
        self.instances[new_name] = (master, pins)
        for net, (instance, pin) in list(self.driver.items()):
            if instance == old_name:
                self.driver[net] = (new_name, pin)
        for net, items in self.loads.items():
            if any(instance == old_name for instance, _ in items):
                self.loads[net] = [(new_name if instance == old_name else instance, pin) for instance, pin in items]

    def _read(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
        statements = self._statements(module)[1:]
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                declaration = words[1]
                bits = None
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
                if width:
                    high, low, declaration = int(width.group(1)), int(width.group(2)), width.group(3)
                    bits = range(min(high, low), max(high, low) + 1)
                for name in [n.strip() for n in declaration.split(",") if n.strip()]:
                    name = self._name(name)
                    for bit in (bits if bits is not None else [None]):
                        self.ports[name if bit is None else f"{name}[{bit}]"] = keyword
            elif keyword in ("wire", "reg", "module", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, right = [self._name(side.strip()) for side in words[1].split("=", 1)]
                self.instances[f"assign:{left}"] = ("ASSIGN", {"A": right, "Y": left})
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError(f"unparsed statement: {statement[:120]}")
                master, name, body = match.group(1), self._name(match.group(2)), match.group(3)
                self.instances[name] = (master, self._pins(body))

    def _pins(self, body):
        pins = {}
        for match in re.finditer(r"\.(\w+)\s*\(", body):
            start, depth, index, escaped = match.end(), 1, match.end(), False
            while depth:
                character = body[index]
                if escaped:
                    escaped = not character.isspace()
                elif character == "\\":
                    escaped = True
                elif character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                index += 1
            content = body[start:index - 1].strip()
            if not content:
                continue
            if content.startswith("{"):
                nets = [self._name(part) for part in self._split(content[1:content.rindex("}")])]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{match.group(1)}[{bit}]"] = net
            else:
                pins[match.group(1)] = self._name(content)
        return pins

    @staticmethod
    def _split(text):
        parts, current, escaped = [], [], False
        for character in text:
            if escaped:
                escaped = not character.isspace()
                current.append(character)
            elif character == "\\":
                escaped = True
                current.append(character)
            elif character == ",":
                parts.append("".join(current).strip())
                current = []
            else:
                current.append(character)
        parts.append("".join(current).strip())
        return [part for part in parts if part]

    @staticmethod
    def _statements(module):
        statements, current, escaped = [], [], False
        for character in module:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
            elif character == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(character)
        return statements

    @staticmethod
    def _name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].strip()
        return re.sub(r"\s+\[", "[", text)


def random_word():
    """A quarter of the bits uniform, and the rest mostly 0 or mostly 1, so that wide enables and counters near
    their ends also switch."""
    quarter = WIDTH // 4
    uniform = random.getrandbits(quarter)
    sparse = random.getrandbits(quarter) & random.getrandbits(quarter) & random.getrandbits(quarter)
    sparser = sparse & random.getrandbits(quarter) & random.getrandbits(quarter)
    dense = random.getrandbits(quarter) | random.getrandbits(quarter) | random.getrandbits(quarter)
    return uniform | sparse << quarter | sparser << (2 * quarter) | dense << (3 * quarter)


ASSIGN_FUNCTION = {"ASSIGN": {"Y": lambda p_A: p_A}}


class Simulator:
    """Random-word values of a netlist's nets; free variables are shared through the given table."""

    def __init__(self, netlist, variables, constants=None):
        self.netlist = netlist
        self.variables = variables
        self.values = {}
        self.constants = constants or {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = random_word()
        return self.variables[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, waiting = self._try(current)
            if waiting:
                stack.extend(waiting)
            else:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def _try(self, net):
        if net in ("1'b0", "1'h0"):
            return 0, None
        if net in ("1'b1", "1'h1"):
            return MASK, None
        if net in self.constants:
            return self.constants[net], None
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0, None
        instance, pin = driver
        if instance == "":
            return self.variable(("port", net)), None
        master, pins = self.netlist.instances[instance]
        library = self.netlist.library
        if master == "ASSIGN":
            source = pins["A"]
            if source in self.values:
                return self.values[source], None
            return None, [source]
        if master in library.sequential or master not in library.functions or pin not in library.functions[master]:
            return self.variable(("output", instance, pin)), None
        arguments, waiting = [], []
        for input_pin in library.inputs[master]:
            source = pins.get(input_pin)
            if source is None:
                arguments.append(0)
            elif source in self.values:
                arguments.append(self.values[source])
            else:
                waiting.append(source)
        if waiting:
            return None, waiting
        return library.evaluator(master, pin)(*arguments), None
