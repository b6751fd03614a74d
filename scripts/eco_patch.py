#!/usr/bin/env python3
"""Functional ECO patch: the changed logic of a resynthesized netlist put into a routed database.

Both netlists come as dumps of the OpenROAD database (flow/eco_functional.tcl). Registers, ports and
macros have the same names in both, and the new netlist has exactly one new register. Every net
gets a signature from one bit-parallel random simulation of both netlists from the same register
states and inputs, and every equality that the patch rests on is then proved by SAT. A net of the
new netlist that the new register does not reach is proved equal (or inverse) to a database net
of its signature from the leaves up, and stands for it in every later proof, so that each proof
stays local to the changed logic.

A point of replacement is a first net on a path from the new register whose function, with the
register at its reset value of 0, is that of a database net m whose loads lead only to points
that the register reaches in the new netlist too. Synthesis maps the changed module anew, so the
new netlist's logic behind such a point rarely exists in the database. The point is therefore
built from m itself, gated by the register: m & (QN | h) where setting the register only clears
the net, m | (!QN & h) where it only sets it, with h an OR or an AND of a few register outputs and
nets near m, picked from the lanes and proved, each failed proof adding its counterexample as a
lane. A point without such a form takes a copy of the new netlist's cone, down to nets that the
database has, and logic that several copies share is copied once. The loads of m move to the new
net, and gates left without a load are removed.

Every register input and output port that the new register or a changed cell reaches is then
proved equal to the new netlist by SAT, with register outputs and inputs free and scan_en at 0.
Points at register inputs are left to these proofs, because the points in front of them usually
give them the new function already. A register input that differs, or whose proof is undecided,
gets a point of its own against the patched netlist, and the script fails if any such point is
left after four rounds.

Usage: eco_patch.py BASE.net ECO.net PATCH.tcl REPORT LIBERTY...
"""

import gzip
import re
import sys
import time
from collections import defaultdict

import numpy
import pycosat

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SMALLEST_SIDE = 16
UNOBSERVED_PINS = {"CLK", "clk", "SE", "SI"}
PIN_IO = {}


# Liberty
BRACE = re.compile(r"[{}]")


def block_end(text, position):
    """End of the group whose opening brace ends just before position."""
    depth = 1
    while depth:
        brace = BRACE.search(text, position)
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return position


def liberty_cells(paths):
    """Each cell's pins with direction and function, and whether it holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end():block_end(text, match.end())]
            sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[match.group(1)] = (sequential, pins)
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python function of masked integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()'&|01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M^{primary()})"
        if token == "(":
            value = expression()
            take()
        else:
            value = {"1": "M", "0": "0"}.get(token, token)
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value}^{product()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{exclusive()})"
        return value

    return eval(f"lambda {', '.join(['M', *inputs])}: {expression()}")


FUNCTIONS = {}


def gate_function(cells, master, output):
    key = (master, output)
    if key not in FUNCTIONS:
        pins = cells[master][1]
        inputs = sorted(pin for pin, (direction, function) in pins.items() if direction == "input")
        FUNCTIONS[key] = (inputs, compile_function(pins[output][1], inputs))
    return FUNCTIONS[key]


def is_output(master, pin):
    return PIN_IO.get((master, pin)) == "OUTPUT"


# Netlists
class Netlist:
    """Cells, pins and nets of a dump: P port io net, C cell master x y, T pin io net."""

    def __init__(self, cells, path=None):
        self.cells = cells
        self.master = {}
        self.location = {}
        self.pins = {}
        self.ports = {}
        if path:
            self.read(path)
        self.index()

    def read(self, path):
        current = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "P":
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "C":
                    current = fields[1]
                    self.master[current] = fields[2]
                    self.location[current] = (int(fields[3]), int(fields[4]))
                    self.pins[current] = {}
                else:
                    pin, io, net = fields[1:4]
                    PIN_IO[(self.master[current], pin)] = io
                    self.pins[current][pin] = net

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, (io, net) in self.ports.items():
            if io == "INPUT":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                if is_output(self.master[inst], pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.logic = {}
        for inst, master in self.master.items():
            sequential, pins = self.cells.get(master, (True, {}))
            outputs = [pin for pin, (direction, function) in pins.items() if direction == "output"]
            if self.pins.get(inst) and not sequential and outputs \
                    and all(pins[pin][1] is not None for pin in outputs):
                self.logic[inst] = outputs
        self.order = self.topological()

    def driving_cell(self, net):
        return self.driver.get(net, ("", ""))[0]

    def inputs(self, inst):
        return [(pin, net) for pin, net in self.pins[inst].items() if pin not in self.logic[inst]]

    def topological(self):
        computed = {net for net, (inst, pin) in self.driver.items() if inst in self.logic}
        waiting = {}
        users = defaultdict(list)
        ready = []
        for inst in self.logic:
            missing = {net for pin, net in self.inputs(inst) if net in computed}
            waiting[inst] = len(missing)
            for net in missing:
                users[net].append(inst)
            if not missing:
                ready.append(inst)
        order = []
        while ready:
            inst = ready.pop()
            order.append(inst)
            for pin in self.logic[inst]:
                for user in users.pop(self.pins[inst].get(pin), []):
                    waiting[user] -= 1
                    if not waiting[user]:
                        ready.append(user)
        if len(order) != len(self.logic):
            stuck = [inst for inst in self.logic if waiting[inst]]
            raise SystemExit(f"eco_patch: {len(stuck)} gates in a loop or on an undriven net, first {stuck[:3]}")
        return order

    def observed(self):
        """Register, clock gate and macro inputs and output ports, by name."""
        points = {}
        for inst, pins in self.pins.items():
            if inst in self.logic:
                continue
            for pin, net in pins.items():
                if pin not in UNOBSERVED_PINS and not is_output(self.master[inst], pin):
                    points[f"{inst}/{pin}"] = net
        # The chains' outputs are tied low in the RTL and stitched in the layout
        for port, (io, net) in self.ports.items():
            if io == "OUTPUT" and not port.startswith("scan_out"):
                points[f"port {port}"] = net
        return points


# Stimulus
# Each lane gives every register bus one of five kinds of value: independent bits, mostly 0,
# mostly 1, a value shared by every bus at the same bit index, or that shared value with a few
# bits flipped. Fields of one kind in different entries then compare equal in many lanes, and
# long conjunctions of mostly-set bits come true.
class Stimulus:
    def __init__(self, seed):
        self.generator = numpy.random.default_rng(seed)
        self.common = {}
        self.modes = {}
        self.values = {}

    def bits(self, probability):
        array = self.generator.random(WIDTH) < probability
        return int.from_bytes(numpy.packbits(array).tobytes(), "big")

    def leaf(self, key):
        if key in self.values:
            return self.values[key]
        match = re.search(r"^(.*)\[(\d+)\](\$\w+)?(/\w+)?$", key.replace("\\", ""))
        bus, index = (match.group(1) + (match.group(4) or ""), int(match.group(2))) if match else (key, None)
        if bus not in self.modes:
            lanes = self.generator.integers(0, 5, WIDTH)
            self.modes[bus] = [int.from_bytes(numpy.packbits(lanes == mode).tobytes(), "big") for mode in range(5)]
        independent, low, high, shared, noisy = self.modes[bus]
        value = (self.bits(0.5) & independent) | (self.bits(1 / 16) & low) | (self.bits(15 / 16) & high)
        if index is None:
            value |= self.bits(0.5) & (shared | noisy)
        else:
            if index not in self.common:
                self.common[index] = self.bits(0.5)
            common = self.common[index]
            value |= (common & shared) | ((common ^ self.bits(1 / 64)) & noisy)
        self.values[key] = value
        return value


def simulate(netlist, stimulus, forced=None, constants=None):
    """Signatures of every net; leaves are register and macro outputs and inputs."""
    forced = forced or {}
    constants = constants or {}
    value = {}
    for net, (inst, pin) in netlist.driver.items():
        if inst == "port":
            value[net] = constants[pin] if pin in constants else stimulus.leaf(f"port {pin}")
        elif inst not in netlist.logic:
            key = f"{inst}/{pin}"
            value[net] = forced[key] if key in forced else stimulus.leaf(key)
    for inst in netlist.order:
        pins = netlist.pins[inst]
        for output in netlist.logic[inst]:
            if output not in pins:
                continue
            inputs, function = gate_function(netlist.cells, netlist.master[inst], output)
            value[pins[output]] = function(MASK, *(value.get(pins.get(pin), 0) for pin in inputs)) & MASK
    return value


# Proofs
# Two nets with one signature may still differ on stimulus that the lanes never hit, so each
# equality that the patch relies on is proved by SAT over both cones down to the shared leaves.
# A side whose netlist has a parent holds only its own cells and reads every other net there.
class Prover:
    def __init__(self, netlists, constants, fixed, candidates, local=False):
        self.netlists = netlists
        self.parents = {}
        self.candidates = candidates
        self.alias = {}
        self.local = local
        self.cuts = set()
        self.settled = set()
        self.cut_tries = 0
        self.cut_unknown = 0
        self.variables = {}
        self.clauses = {}
        self.tables = {}
        self.constant_units = [[self.variable(("leaf", f"port {port}")) * (1 if value else -1)]
                               for port, value in constants.items()]
        self.reset_units = [[self.variable(("leaf", key))] for key in fixed]
        self.proofs = 0

    def add(self, side, netlist, parent=None):
        self.netlists[side] = netlist
        if parent:
            self.parents[side] = parent
        for key in [key for key in self.clauses if key[0] == side]:
            del self.clauses[key]
        for key in [key for key in self.variables if key[0] == side]:
            del self.variables[key]

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = len(self.variables) + 1
        return self.variables[key]

    def owner(self, side, net):
        """The side whose cell drives a net, and that cell and pin."""
        while True:
            driver = self.netlists[side].driver.get(net)
            if driver or side not in self.parents:
                return side, driver or ("", "")
            side = self.parents[side]

    def net_variable(self, side, net):
        if side == "eco" and net in self.alias:
            other, inverted = self.alias[net]
            return -self.net_variable("base", other) if inverted else self.net_variable("base", other)
        side, (inst, pin) = self.owner(side, net)
        if inst == "port":
            return self.variable(("leaf", f"port {pin}"))
        if inst not in self.netlists[side].logic:
            return self.variable(("leaf", f"{inst}/{pin}"))
        return self.variable((side, net))

    def table(self, master, output, cells):
        key = (master, output)
        if key not in self.tables:
            inputs, function = gate_function(cells, master, output)
            rows = []
            for row in range(1 << len(inputs)):
                bits = [(row >> position) & 1 for position in range(len(inputs))]
                rows.append((bits, function(1, *bits) & 1))
            self.tables[key] = (inputs, rows)
        return self.tables[key]

    def gate_clauses(self, side, inst):
        key = (side, inst)
        if key not in self.clauses:
            netlist = self.netlists[side]
            pins = netlist.pins[inst]
            clauses = []
            for output in netlist.logic[inst]:
                if output not in pins:
                    continue
                inputs, rows = self.table(netlist.master[inst], output, netlist.cells)
                variables = [self.net_variable(side, pins[pin]) for pin in inputs]
                out = self.net_variable(side, pins[output])
                for bits, result in rows:
                    clause = [-variable if bit else variable for variable, bit in zip(variables, bits)]
                    clauses.append(clause + [out if result else -out])
            self.clauses[key] = clauses
        return self.clauses[key]

    def cone(self, side, net, stops=frozenset()):
        gates = set()
        stack = [(side, net)]
        while stack:
            start_side, current = stack.pop()
            if start_side == "eco" and current in self.alias:
                start_side, current = "base", self.alias[current][0]
            if start_side == "base" and current in stops and (start_side, current) != (side, net):
                continue
            owner, (inst, pin) = self.owner(start_side, current)
            netlist = self.netlists[owner]
            if inst in netlist.logic and (owner, inst) not in gates:
                gates.add((owner, inst))
                stack.extend((owner, input_net) for input_pin, input_net in netlist.inputs(inst))
        return gates

    def settle(self, net):
        """Cut points of the new netlist's cone of a net, proved from the leaves up."""
        eco = self.netlists["eco"]
        order = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen or current in self.settled:
                continue
            seen.add(current)
            inst = eco.driving_cell(current)
            if inst not in eco.logic or current in self.alias:
                continue
            stack.append((current, True))
            stack.extend((input_net, False) for pin, input_net in eco.inputs(inst))
        self.settled.update(seen)
        for current in order:
            candidate = self.candidates.get(current)
            if candidate is None:
                continue
            self.cut_tries += 1
            if self.equal(("base", candidate[0]), ("eco", current), False, candidate[1], limit=CUT_EFFORT):
                self.alias[current] = candidate
                self.cuts.add(candidate[0])
            elif self.model is None:
                self.cut_unknown += 1

    def equal(self, left, right, reset, inverted=False, limit=0):
        """True when two nets, each (side, net), are equal (or inverse) for every leaf value."""
        for side, net in (left, right):
            if side == "eco" and net not in self.settled:
                self.settle(net)
        self.proofs += 1

        # A local prover first tries with the proved cut points as free inputs, which can only
        # miss an equality, and then with the whole cones
        for stops in ([self.cuts, frozenset()] if self.local else [frozenset()]):
            clauses = self.constant_units + (self.reset_units if reset else [])
            gates = self.cone(*left, stops) | self.cone(*right, stops)
            for owner, inst in sorted(gates):
                clauses.extend(self.gate_clauses(owner, inst))
            first = self.net_variable(*left)
            second = self.net_variable(*right)
            if inverted:
                second = -second
            clauses += [[first, second], [-first, -second]]
            solution = pycosat.solve(clauses, prop_limit=limit)
            if solution == "UNSAT":
                break
        self.model = solution if isinstance(solution, list) else None
        return solution == "UNSAT"


def fan_out(netlist, nets):
    """Gates whose outputs depend on any of the nets, and those nets and outputs."""
    reached = set(nets)
    gates = set()
    for inst in netlist.order:
        if any(net in reached for pin, net in netlist.inputs(inst)):
            gates.add(inst)
            reached.update(netlist.pins[inst][pin] for pin in netlist.logic[inst] if pin in netlist.pins[inst])
    return gates, reached


def prove_patch(base, eco, patched, constants, known=None):
    """Register inputs and output ports that the new register or the patch reaches, proved by SAT.

    Register outputs and inputs are free, and nothing is taken from simulation: signatures only
    propose the cut points, each of which is proved before it stands in for a net. Known cut points
    (new net to database net, proved on the database) are taken where no changed cell reaches the
    database net. Returns the points proved, those that differ and those left undecided, and the
    prover, whose cut points hold in the patched netlist.
    """
    stimuli = [Stimulus(1), Stimulus(3)]
    eco_values = [simulate(eco, stimulus, constants=constants) for stimulus in stimuli]
    patched_values = [simulate(patched, stimulus, constants=constants) for stimulus in stimuli]

    # Points reached from the new register in the new netlist, or from changed cells in the patched one
    changed = [inst for inst, pins in patched.pins.items()
               if base.pins.get(inst) != pins or base.master.get(inst) != patched.master[inst]]
    starts = {net for inst in changed for pin, net in patched.pins[inst].items()
              if is_output(patched.master[inst], pin)}
    new_outputs = {eco.pins[inst]["QN"] for inst in eco.pins
                   if inst not in eco.logic and inst not in base.pins and "QN" in eco.pins[inst]}
    eco_reached = fan_out(eco, new_outputs)[1]
    patched_reached = fan_out(patched, starts)[1]
    eco_points = eco.observed()
    patched_points = patched.observed()
    keys = sorted(key for key, net in eco_points.items()
                  if net in eco_reached or patched_points.get(key) in patched_reached)

    # Cut points from both stimuli, dependent nets included
    by_value = defaultdict(list)
    for net, value in patched_values[0].items():
        by_value[value].append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (transparent(patched.master.get(patched.driving_cell(net), "")), net))
    candidates = {}
    for net, value in eco_values[0].items():
        ones = value.bit_count()
        if eco.driving_cell(net) not in eco.logic or min(ones, WIDTH - ones) < SMALLEST_SIDE:
            continue
        for inverted in (False, True):
            flip = MASK if inverted else 0
            other = next((other for other in by_value.get(value ^ flip, [])
                          if patched_values[1][other] == eco_values[1][net] ^ flip), None)
            if other is not None:
                candidates[net] = (other, inverted)
                break
    prover = Prover({"base": patched, "eco": eco}, constants, [], candidates, local=True)
    for net, (other, inverted) in (known or {}).items():
        if other in patched.driver and other not in patched_reached:
            prover.alias[net] = (other, inverted)
            prover.cuts.add(other)

    proved, differing, undecided = [], [], []
    for key in keys:
        if key not in patched_points:
            differing.append(key)
        elif prover.equal(("base", patched_points[key]), ("eco", eco_points[key]), False, limit=PROOF_EFFORT):
            proved.append(key)
        elif prover.model is None:
            undecided.append(key)
        else:
            differing.append(key)
    return proved, differing, undecided, prover


def transparent(master):
    return master.startswith("BUF") or master.startswith("HB")


def overlay(cells, gates):
    """A netlist of a few gates, given as (name, master, pins), whose other nets are its parent's."""
    netlist = Netlist(cells)
    for name, master, pins in gates:
        netlist.master[name] = master
        netlist.pins[name] = dict(pins)
    netlist.index()
    netlist.driver = {net: driver for net, driver in netlist.driver.items() if driver[0] != "port"}
    return netlist


# Gates of the templates
# They are SLVT because most of them land in the one-cycle compare of the window, where the base
# had under 20 ps of setup slack to give.
OR_GATES = {2: "OR2x2_ASAP7_75t_SL", 3: "OR3x1_ASAP7_75t_SL", 4: "OR4x1_ASAP7_75t_SL", 5: "OR5x1_ASAP7_75t_SL"}
AND_GATES = {2: "AND2x2_ASAP7_75t_SL", 3: "AND3x1_ASAP7_75t_SL", 4: "AND4x1_ASAP7_75t_SL", 5: "AND5x1_ASAP7_75t_SL"}
AND_OR_GATE = "AO21x1_ASAP7_75t_SL"
OR_AND_GATE = "OA21x2_ASAP7_75t_SL"
INVERTER = "INVx1_ASAP7_75t_SL"
MOST_LITERALS = 6
MOST_ATTEMPTS = 24
POOL_DEPTH = 3
CUT_EFFORT = 2000000
PROOF_EFFORT = 50000000


def main():
    base_path, eco_path, patch_path, report_path = sys.argv[1:5]
    cells = liberty_cells(sys.argv[5:])
    base = Netlist(cells, base_path)
    eco = Netlist(cells, eco_path)
    report = open(report_path, "w")

    def say(text):
        print(f"eco_patch: {text}")
        report.write(text + "\n")

    # New registers
    def registers(netlist):
        return {inst for inst in netlist.master if inst not in netlist.logic and netlist.pins.get(inst)}

    added = sorted(registers(eco) - registers(base))
    say(f"registers: {len(registers(eco))} in the new netlist, {len(added)} new: {' '.join(added)}")
    if len(added) != 1 or not eco.master[added[0]].startswith("DFFHQN"):
        raise SystemExit("eco_patch: the patch takes exactly one new register, a DFFHQN")
    register = added[0]
    new_output = eco.pins[register]["QN"]
    register_net = f"{register}_qn"
    for inst in added:
        PIN_IO[(re.sub(r"^DFFHQN", "SDFH", eco.master[inst]), "D")] = "INPUT"
    constants = {"scan_en": 0}

    # Signatures with the new register free, at reset (state 0, QN 1) and set
    stimulus = Stimulus(1)
    reset_key = {f"{register}/QN": MASK}
    base_value = simulate(base, stimulus, constants=constants)
    eco_value = simulate(eco, stimulus, constants=constants)
    eco_reset = simulate(eco, stimulus, forced=reset_key, constants=constants)
    eco_set = simulate(eco, stimulus, forced={f"{register}/QN": 0}, constants=constants)

    base_points = base.observed()
    eco_points = eco.observed()
    differing = [key for key, net in eco_points.items()
                 if key in base_points and eco_reset[net] != base_value[base_points[key]]]
    if differing:
        raise SystemExit(f"eco_patch: {len(differing)} points differ with the new register at reset, "
                         f"first {differing[:5]}")

    # Nets that the new register reaches in the new netlist
    dependent = {new_output}
    for inst in eco.order:
        if any(net in dependent for pin, net in eco.inputs(inst)):
            dependent.update(eco.pins[inst][pin] for pin in eco.logic[inst] if pin in eco.pins[inst])
    reached_points = {key for key, net in eco_points.items() if net in dependent}
    changed = sum(1 for key in reached_points
                  if key in base_points and eco_value[eco_points[key]] != base_value[base_points[key]])
    say(f"observed points: {len(eco_points)}, {len(reached_points)} reached by the new register, "
        f"{changed} seen to change")

    # Database nets that lead to a point that the new register does not reach
    outside = {net for key, net in base_points.items() if key not in reached_points}
    for net, loads in base.loads.items():
        if any(inst != "port" and inst not in base.logic and pin in ("SE", "SI") for inst, pin in loads):
            outside.add(net)
    for inst in reversed(base.order):
        if any(base.pins[inst].get(pin) in outside for pin in base.logic[inst]):
            outside.update(net for pin, net in base.inputs(inst))

    # Database nets by signature, the one nearest its logic first
    by_value = defaultdict(list)
    for net, value in base_value.items():
        by_value[value].append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (transparent(base.master.get(base.driving_cell(net), "")), net))

    def constant(value):
        return value in (0, MASK)

    def telling(value):
        ones = value.bit_count()
        return min(ones, WIDTH - ones) >= SMALLEST_SIDE

    # Cut points: a net of the new netlist that the register does not reach stands in the proofs
    # for the database net of the same or the inverse signature, once that equality is proved on
    # its own from the cut points below it. Without them every proof had to show two differently built window
    # compares equal, and a template search took hours. Signatures of a second stimulus weed out
    # the pairs that one stimulus alone matched by chance.
    second = Stimulus(3)
    base_second = simulate(base, second, constants=constants)
    eco_second = simulate(eco, second, constants=constants)
    candidates = {}
    for net, value in eco_value.items():
        if net not in dependent and eco.driving_cell(net) in eco.logic and telling(value):
            for inverted in (False, True):
                flip = MASK if inverted else 0
                other = next((other for other in by_value.get(value ^ flip, [])
                              if base_second[other] == eco_second[net] ^ flip), None)
                if other is not None:
                    candidates[net] = (other, inverted)
                    break
    prover = Prover({"base": base, "eco": eco}, constants, [f"{register}/QN"], candidates)

    # Database nets equal to a net of the new netlist, or to its inverse at the cost of an inverter.
    # A constant comes only from a tie cell, and a signature that many nets share is not tried.
    found = {}

    def equal_in(values, side, net, inverted):
        key = (side, net, inverted)
        if key not in found:
            value = eco_value[net] ^ (MASK if inverted else 0)
            nets = values.get(value, [])
            if constant(value):
                nets = [] if inverted else [other for other in nets
                                            if base.master.get(base.driving_cell(other), "").startswith("TIE")]
            found[key] = next((other for other in nets[:8]
                               if prover.equal((side, other), ("eco", net), False, inverted)), None)
        return found[key]

    def roots(net):
        value = eco_reset[net]
        if constant(value) or not telling(value) or len(by_value.get(value, [])) > 8:
            return []
        nets = [other for other in by_value.get(value, [])
                if not transparent(base.master.get(base.driving_cell(other), ""))]
        return [other for other in nets if prover.equal(("base", other), ("eco", net), True)]

    # Points of replacement, in order from the new register
    # A database net that the new netlist also keeps unchanged, beside the changed one, is no
    # target, since some of its loads still want the old function
    kept_unchanged = {other for other, inverted in candidates.values()}
    eco_inputs = set(eco_points.values())
    points = {}
    open_path = {new_output: True}
    for inst in eco.order:
        from_new = any(open_path.get(net) for pin, net in eco.inputs(inst))
        for pin in eco.logic[inst]:
            net = eco.pins[inst].get(pin)
            if net is None:
                continue
            targets = roots(net) if from_new else []
            unchanged = net not in eco_inputs and any(target in kept_unchanged for target in targets)
            if targets and not unchanged and not any(target in outside for target in targets):
                points[net] = targets
                open_path[net] = False
            else:
                open_path[net] = from_new
    unreached = [key for key, net in eco_points.items() if open_path.get(net)]
    if unreached:
        raise SystemExit(f"eco_patch: no point of replacement in front of {unreached[:5]}")
    say(f"nets reached by the new register: {len(dependent)}, points of replacement: {len(points)}; "
        f"cut points {len(prover.alias)} proved of {prover.cut_tries} tried ({prover.cut_unknown} undecided), "
        f"{len(candidates)} candidates")

    # Template at a point: the database net m kept, and gated by the new register.
    # Where setting the register only clears the net, it becomes m & (QN | h); where it only sets
    # it, m | (!QN & h). h is an OR or an AND of a few literals (register outputs that the new
    # netlist's net reads, and nets near m, either way round), picked from the lanes. Each failed
    # proof gives one more lane, from its counterexample.
    def inverses_in(netlist):
        found = {}
        for inst in netlist.logic:
            if netlist.master[inst].startswith("INV") and "Y" in netlist.pins[inst]:
                found.setdefault(netlist.pins[inst]["A"], netlist.pins[inst]["Y"])
        return found

    def inverse_literal(net, inverse_of):
        if net in inverse_of:
            return [], inverse_of[net]
        name = "patch_inverse_" + re.sub(r"\W", "_", net)
        return [(f"{name}_cell", INVERTER, {"A": net, "Y": name})], name

    def combine(kind, inputs, output, prefix):
        """An OR or AND of the inputs on output, five inputs a gate at most."""
        gates = []
        table = OR_GATES if kind == "or" else AND_GATES
        while len(inputs) > 5:
            part = f"{prefix}_{kind}_{len(gates)}"
            gates.append((f"{part}_cell", table[5], {**dict(zip("ABCDE", inputs[:5])), "Y": part}))
            inputs = [part, *inputs[5:]]
        if len(inputs) == 1:
            return gates, inputs[0]
        gates.append((f"{prefix}_{kind}_cell", table[len(inputs)], {**dict(zip("ABCDE", inputs)), "Y": output}))
        return gates, output

    def literal_pool(net, kept, netlist, values_set, checker):
        pool = {}
        for side, inst in sorted(checker.cone("eco", net)):
            if side != "eco":
                continue
            for pin, input_net in eco.inputs(inst):
                driver, driver_pin = eco.driver.get(input_net, ("", ""))
                if driver in netlist.pins and driver not in netlist.logic and driver_pin in netlist.pins[driver]:
                    pool[netlist.pins[driver][driver_pin]] = True
                # Database nets that stand for nets of the cone, such as a decoded write select,
                # which no few register outputs can stand for
                elif input_net in checker.alias:
                    pool[checker.alias[input_net][0]] = True
        layer = [kept]
        for depth in range(POOL_DEPTH):
            following = []
            for current in layer:
                inst = netlist.driving_cell(current)
                if inst in netlist.logic:
                    following.extend(input_net for pin, input_net in netlist.inputs(inst))
            for current in following:
                if telling(values_set.get(current, 0)):
                    pool[current] = True
            layer = following
        values = {}
        for literal in pool:
            if literal in values_set:
                values[literal] = values_set[literal]
                values[("inverse", literal)] = MASK ^ values_set[literal]
        return values

    def pick(kind, values, zero, cover):
        """Literals whose OR (or AND) is 1 on every cover lane and 0 on every zero lane."""
        chosen = []
        if kind == "or":
            usable = [literal for literal, value in values.items() if not value & zero and value & cover]
            while cover:
                if len(chosen) == MOST_LITERALS:
                    return None
                best = max(usable, key=lambda literal: ((values[literal] & cover).bit_count(), isinstance(literal, str)),
                           default=None)
                if best is None or not values[best] & cover:
                    return None
                chosen.append(best)
                cover &= ~values[best]
        else:
            usable = [literal for literal, value in values.items() if value & cover == cover]
            while zero:
                if len(chosen) == MOST_LITERALS:
                    return None
                best = max(usable, key=lambda literal: ((zero & ~values[literal]).bit_count(), isinstance(literal, str)),
                           default=None)
                if best is None or not zero & ~values[best]:
                    return None
                chosen.append(best)
                zero &= values[best]
        return chosen

    # The reference is the database, or the last patched netlist for a point behind other
    # replacements, with its nets' values at the register set. Since the template is the kept net
    # while the register is clear, only its value with the register set matters. Proofs against a
    # patched netlist go to the prover of its own proofs, whose cut points hold there.
    def template(net, targets, number, reference=("base", base, base_value), checker=prover):
        side, netlist, values_set = reference
        kept = targets[0]
        at_reset = values_set[kept]
        at_set = eco_set[net]
        support = literal_pool(net, kept, netlist, values_set, checker)
        inverse_of = inverses_in(netlist)
        extra = []
        prefix = f"patch_{number}"
        setting = [("patch_register_inverter", INVERTER, {"A": register_net, "Y": "patch_read_set"}),
                   (register, "SDFHx1_ASAP7_75t_L", {"QN": register_net})]

        def lane_of(output_side, output):
            values = set(checker.model)
            leaf_values = {}
            for literal in support:
                name = literal if isinstance(literal, str) else literal[1]
                bit = checker.net_variable(side, name) in values
                leaf_values[literal] = bit if isinstance(literal, str) else not bit
            return (leaf_values, checker.net_variable("eco", net) in values,
                    checker.net_variable(output_side, output) in values)

        if at_set == at_reset:
            if checker.equal((side, kept), ("eco", net), False):
                return []
            leaf_values, new_value, old_value = lane_of(side, kept)
            extra.append((leaf_values, new_value))
            modes = ["and"] if old_value else ["or"]
        elif at_set & ~at_reset == 0:
            modes = ["and"]
        elif at_reset & ~at_set == 0:
            modes = ["or"]
        else:
            return None

        for mode in modes:
            for kind in ("or", "and"):
                lanes = list(extra)
                for attempt in range(MOST_ATTEMPTS):
                    if mode == "and":
                        zero, cover = at_reset & ~at_set, at_reset & at_set
                    else:
                        zero, cover = ~at_reset & ~at_set & MASK, ~at_reset & at_set
                    values = dict(support)
                    for index, (leaf_values, new_value) in enumerate(lanes):
                        bit = 1 << (WIDTH + index)
                        if new_value:
                            cover |= bit
                        else:
                            zero |= bit
                        for literal in values:
                            if leaf_values.get(literal):
                                values[literal] |= bit
                    chosen = pick(kind, values, zero, cover)
                    if chosen is None:
                        break
                    gates = []
                    inputs = []
                    for literal in chosen:
                        if isinstance(literal, str):
                            inputs.append(literal)
                        else:
                            inverter, inverted = inverse_literal(literal[1], inverse_of)
                            gates += inverter
                            inputs.append(inverted)
                    output = f"{prefix}_out"
                    if mode == "and" and kind == "or":
                        more, either = combine("or", [register_net, *inputs], f"{prefix}_gate", prefix)
                        gates += more + [(f"{prefix}_and_cell", AND_GATES[2], {"A": kept, "B": either, "Y": output})]
                    elif mode == "and":
                        more, both = combine("and", inputs, f"{prefix}_all", prefix)
                        gates += more + [(f"{prefix}_or_and_cell", OR_AND_GATE,
                                          {"A1": register_net, "A2": both, "B": kept, "Y": output})]
                    else:
                        more, term = combine(kind, inputs, f"{prefix}_term", prefix)
                        gates += more + [(f"{prefix}_and_or_cell", AND_OR_GATE,
                                          {"A1": "patch_read_set", "A2": term, "B": kept, "Y": output})]
                    trial = overlay(cells, gates + setting)
                    checker.add("trial", trial, side)
                    if checker.equal(("trial", output), ("eco", net), False):
                        return gates
                    lanes.append(lane_of("trial", output)[:2])
        return None

    # The cells of a patched netlist that differ from the database, and the gates behind them, for
    # the prover, which takes every other net from the database. A database gate that reads a
    # changed net must come along, or the prover would read the database's version of its output.
    def changes(patched):
        netlist = Netlist(cells)
        changed = [inst for inst, pins in patched.pins.items()
                   if base.pins.get(inst) != pins or base.master.get(inst) != patched.master[inst]]
        starts = {net for inst in changed for pin, net in patched.pins[inst].items()
                  if is_output(patched.master[inst], pin)}
        for inst in set(changed) | fan_out(patched, starts)[0]:
            netlist.master[inst] = patched.master[inst]
            netlist.pins[inst] = dict(patched.pins[inst])
        netlist.index()
        netlist.driver = {net: driver for net, driver in netlist.driver.items() if driver[0] != "port"}
        return netlist

    # The patch, built afresh from its items each round
    def build(items):
        patched = Netlist(cells)
        patched.master = dict(base.master)
        patched.location = base.location
        patched.ports = base.ports
        patched.pins = {inst: dict(pins) for inst, pins in base.pins.items()}
        new_cells = []
        # Copied logic that serves several points is copied once
        shared = {}
        moves = []
        taken = {}

        def add_cell(name, master, pins):
            if name in patched.pins:
                if patched.master[name] != master or patched.pins[name] != dict(pins):
                    raise SystemExit(f"eco_patch: two different cells named {name}")
                return
            patched.master[name] = master
            patched.pins[name] = dict(pins)
            new_cells.append(name)

        add_cell(register, re.sub(r"^DFFHQN", "SDFH", eco.master[register]), {"QN": register_net})
        uses_set = False
        for item in items:
            kind, net, targets = item[:3]
            if kind == "template":
                for name, master, pins in item[3]:
                    add_cell(name, master, pins)
                    uses_set |= "patch_read_set" in pins.values()
                output = item[3][-1][2]["Y"]
            else:
                output = copy_cone(item, add_cell, shared)
            if kind == "register":
                patched.pins[register]["D"] = output
            if output is None:
                continue
            for target in targets:
                if target in taken:
                    raise SystemExit(f"eco_patch: {target} is the point of {taken[target]} and {net}")
                taken[target] = net
                for inst, pin in base.loads.get(target, []):
                    if inst == "port":
                        raise SystemExit(f"eco_patch: port {pin} is on {target}, which would lose its loads")
                    moves.append((inst, pin, output))
                    patched.pins[inst][pin] = output
        if uses_set:
            add_cell("patch_register_inverter", INVERTER, {"A": register_net, "Y": "patch_read_set"})

        # Gates left without a load
        patched.index()
        removed = []
        candidates = [base.driving_cell(target) for target in taken]
        while candidates:
            inst = candidates.pop()
            if inst not in base.logic or inst not in patched.pins:
                continue
            if any(patched.loads.get(patched.pins[inst].get(pin)) for pin in base.logic[inst]):
                continue
            for pin, net in patched.pins[inst].items():
                if pin not in base.logic[inst]:
                    patched.loads[net].remove((inst, pin))
                    candidates.append(patched.driving_cell(net))
            del patched.pins[inst]
            removed.append(inst)
        patched.index()
        return patched, new_cells, moves, removed

    # Copy of the new logic behind a net, down to nets that the database (or the last patched
    # netlist) already has
    def copy_cone(item, add_cell, shared):
        kind, net, targets, reference, number = item
        names = {**shared, new_output: register_net}

        # A database net holds its proved function in a patched netlist only outside the changes
        def unchanged(other):
            if other is None or reference[0] == "base" or other not in prover.netlists[reference[0]].driver:
                return other
            return None

        inverters = {}
        order = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in names:
                continue
            cut = None
            if reference and reference[0] != "base":
                cut = equal_in(reference[1], reference[0], current, False)
            if cut is None and current in prover.alias and not prover.alias[current][1]:
                cut = unchanged(prover.alias[current][0])
            if cut is None and current not in dependent:
                cut = unchanged(equal_in(by_value, "base", current, False))
            if cut is not None:
                names[current] = cut
                continue
            if current not in dependent and unchanged(equal_in(by_value, "base", current, True)):
                other = equal_in(by_value, "base", current, True)
                names[current] = inverters.setdefault(other, f"patch_{number}_inverted_{len(inverters)}")
                continue
            inst = eco.driving_cell(current)
            if inst not in eco.logic:
                raise SystemExit(f"eco_patch: {current} has no equal in the database and no gate to copy")
            waiting = [input_net for pin, input_net in eco.inputs(inst) if input_net not in names]
            if waiting:
                stack.append(current)
                stack.extend(waiting)
                continue
            for pin in eco.logic[inst]:
                if pin in eco.pins[inst]:
                    names[eco.pins[inst][pin]] = f"patch_{number}_net_{len(order)}_{pin}"
            order.append(inst)
        for other, inverted in inverters.items():
            add_cell(f"{inverted}_cell", INVERTER, {"A": other, "Y": inverted})
        for index, inst in enumerate(order):
            add_cell(f"patch_{number}_cell_{index}", eco.master[inst],
                     {pin: names[input_net] for pin, input_net in eco.pins[inst].items()})
        shared.update(names)
        return names[net]

    items = []
    templates = 0
    numbers = len(points)
    # A point at a register input is left to the proofs below, since the replacements in front of
    # it often give it the new function already, and otherwise it is patched against the patched
    # netlist, which has those replacements to build on
    register_inputs = set(eco_points.values())
    for number, (net, targets) in enumerate(points.items()):
        if net in register_inputs:
            continue
        begin = time.time()
        gates = template(net, targets, number)
        print(f"eco_patch: point {number} at {net}: {'kept' if gates == [] else 'template' if gates else 'copy'} "
              f"in {time.time() - begin:.1f} s", flush=True)
        if gates == []:
            continue
        if gates is not None:
            items.append(("template", net, targets, gates))
            templates += 1
        else:
            items.append(("copy", net, targets, ("base", by_value), number))
    numbers += 1
    items.append(("register", eco.pins[register]["D"], [], ("base", by_value), numbers))
    say(f"points: {templates} by template, {sum(1 for item in items if item[0] == 'copy')} by copy")

    # The new register's input, and register inputs where the database's own logic after a
    # replacement does not give the new function: those take the new logic at the point itself,
    # built against the last patched netlist. Random stimulus missed 42 of them in run
    # eco-functional-3, so every round is settled by proofs alone.
    for attempt in range(4):
        patched, new_cells, moves, removed = build(items)
        proved, differing, undecided, checker = prove_patch(base, eco, patched, constants, prover.alias)
        wrong = differing + undecided
        registers_proved = sum(1 for key in proved if not key.startswith("port "))
        say(f"proofs against the new netlist, round {attempt}: {registers_proved} register inputs and "
            f"{len(proved) - registers_proved} ports proved, {len(differing)} differ, {len(undecided)} undecided; "
            f"{len(new_cells)} cells added, {len(removed)} removed")
        if not wrong:
            break
        side = f"patched_{attempt}"
        prover.add(side, changes(patched), "base")
        patched_by_value = defaultdict(list)
        for net, value in simulate(patched, stimulus, constants=constants).items():
            patched_by_value[value].append(net)
        patched_set = simulate(patched, stimulus, forced={f"{register}/QN": 0}, constants=constants)
        for key in wrong:
            target = base_points[key]
            while transparent(base.master.get(base.driving_cell(target), "")):
                target = base.pins[base.driving_cell(target)]["A"]
            items = [item for item in items if target not in item[2]]
            numbers += 1
            begin = time.time()
            gates = template(eco_points[key], [target], numbers, ("base", patched, patched_set), checker)
            print(f"eco_patch: point {numbers} at {eco_points[key]}: {'template' if gates else 'copy'} "
                  f"in {time.time() - begin:.1f} s", flush=True)
            if gates:
                items.append(("template", eco_points[key], [target], gates))
            else:
                items.append(("copy", eco_points[key], [target], (side, patched_by_value), numbers))
    if differing:
        raise SystemExit(f"eco_patch: the patched database differs from the new netlist at {len(differing)} "
                         f"points, first {differing[:8]}")
    if undecided:
        raise SystemExit(f"eco_patch: {len(undecided)} points of the patched database are undecided, "
                         f"first {undecided[:8]}")

    # Places: the middle of the database cells that each new cell is wired to
    def centre(points):
        return (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))

    place = {}
    for name in new_cells:
        neighbours = []
        for pin, net in patched.pins[name].items():
            for inst, _ in [patched.driver.get(net, ("", ""))] + patched.loads.get(net, []):
                if inst in base.pins:
                    neighbours.append(base.location[inst])
        if neighbours:
            place[name] = centre(neighbours)
    for _ in range(8):
        for name in new_cells:
            if name not in place:
                near = [place[other] for other in place
                        if other in patched.pins and set(patched.pins[name].values()) & set(patched.pins[other].values())]
                if near:
                    place[name] = centre(near)
    for name in new_cells:
        place.setdefault(name, centre(list(base.location.values())))

    # Tcl for the database
    new_nets = sorted({net for name in new_cells for pin, net in patched.pins[name].items()
                       if is_output(patched.master[name], pin)})
    with open(patch_path, "w") as patch:
        patch.write("# Generated by scripts/eco_patch.py from the routed database and the ECO netlist\n")
        for net in new_nets:
            patch.write(f"eco_net {{{net}}}\n")
        for name in new_cells:
            x, y = place[name]
            patch.write(f"eco_cell {{{name}}} {patched.master[name]} {x} {y}\n")
            for pin, net in sorted(patched.pins[name].items()):
                patch.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")
        for inst, pin, net in moves:
            patch.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
        for inst in removed:
            patch.write(f"eco_remove {{{inst}}}\n")
        patch.write(f"set eco_new_registers [list {{{register}}}]\n")

    say(f"proofs: {prover.proofs}")
    say(f"cells added: {len(new_cells)} (one register); removed: {len(removed)}; loads moved: {len(moves)}")
    for item in items:
        say(f"{item[0]} at {item[1]}: {' '.join(item[2]) if item[2] else 'register input'}")
    report.close()


if __name__ == "__main__":
    main()
