#!/usr/bin/env python3
import argparse
import itertools
import json
import sys
import time

from oxidd.bdd import BDDFunction, BDDManager
from oxidd.util import BooleanOperator

SIDES = ("wr", "rd")
OTHER = {"wr": "rd", "rd": "wr"}

STEP_RESET, STEP_FLUSH, STEP_CLEAR, STEP_UP = 0b00, 0b01, 0b11, 0b10
STEP_NAMES = {STEP_RESET: "RESET", STEP_FLUSH: "FLUSH", STEP_CLEAR: "CLEAR", STEP_UP: "UP"}

# Every flop of the pair is named here with its register. The netlist must hold exactly these.
LINK_REGISTERS = [
    "u_{s}_reset_sync.sync_meta",
    "u_{s}_reset_sync.sync_q",
    "u_fifo.u_{s}_link.u_sync.sync_meta",
    "u_fifo.u_{s}_link.u_sync.sync_q",
    "u_fifo.u_{s}_link.step",
    "u_fifo.u_{s}_link.granted",
    "u_fifo.u_{s}_link.settled",
]
POINTER_REGISTERS = [
    "u_fifo.{s}_binary",
    "u_fifo.{s}_gray",
    "u_fifo.u_{s}_gray_sync.sync_meta",
    "u_fifo.u_{s}_gray_sync.sync_q",
    "u_fifo.{s}_binary_sync",
]


def log(message):
    print(message, flush=True)


# DIAGRAMS

class Diagrams:
    def __init__(self, names, threads):
        self.manager = BDDManager(1 << 26, 1 << 24, threads)
        self.names = list(names)
        self.index = dict(zip(self.names, self.manager.add_named_vars(self.names)))
        self.true = self.manager.true()
        self.false = self.manager.false()
        self.cubes = {}

    def var(self, name):
        return self.manager.var(self.index[name])

    def cube(self, names):
        key = tuple(sorted(names))
        if key not in self.cubes:
            result = self.true
            for name in key:
                result &= self.var(name)
            self.cubes[key] = result
        return self.cubes[key]

    def exist(self, names, function):
        return function.exists(self.cube(names)) if names else function

    def and_exist(self, first, second, names):
        return first.apply_exists(BooleanOperator.AND, second, self.cube(names))

    def let(self, mapping, function):
        pairs = [(self.index[name], value) for name, value in mapping.items()]
        return function.substitute(BDDFunction.make_substitution(pairs))

    def support(self, function):
        found = set()
        seen = set()
        stack = [function]
        while stack:
            node = stack.pop()
            level = node.node_var()
            if level is None or node in seen:
                continue
            seen.add(node)
            found.add(self.names[level])
            stack += [node.cofactor_true(), node.cofactor_false()]
        return found

    def count(self, function, width):
        # Assignments over width variables, for a function whose support lies among them.
        total = len(self.names)
        return function.sat_count(total) >> (total - width)

    def pick(self, function, names):
        values = function.pick_cube()
        return {name: bool(values[self.index[name]]) for name in names}


# NETLIST

class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.nets = {name: net["bits"] for name, net in module["netnames"].items()}
        self.drivers = {}
        self.flops = []
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
            if kind in ("$_DFF_P_", "$_DFF_PN0_"):
                self.flops.append({"cell": name, "kind": kind, "q": pins["Q"], "d": pins["D"],
                                   "clk": pins["C"], "reset": pins.get("R")})
            elif kind in GATES:
                self.drivers[pins["Y"]] = (kind, pins)
            else:
                raise SystemExit(f"netlist: cell {name} of type {kind} is not handled")


def xor(first, second):
    return ~first.equiv(second)


GATES = {
    "$_BUF_": lambda a: a["A"],
    "$_NOT_": lambda a: ~a["A"],
    "$_AND_": lambda a: a["A"] & a["B"],
    "$_NAND_": lambda a: ~(a["A"] & a["B"]),
    "$_OR_": lambda a: a["A"] | a["B"],
    "$_NOR_": lambda a: ~(a["A"] | a["B"]),
    "$_XOR_": lambda a: xor(a["A"], a["B"]),
    "$_XNOR_": lambda a: a["A"].equiv(a["B"]),
    "$_ANDNOT_": lambda a: a["A"] & ~a["B"],
    "$_ORNOT_": lambda a: a["A"] | ~a["B"],
    "$_MUX_": lambda a: (a["S"] & a["B"]) | (~a["S"] & a["A"]),
}


# MODEL

class Model:
    def __init__(self, netlist, scope, depth, threads):
        self.net = netlist
        self.scope = scope
        self.depth = depth
        self.threads = threads
        self.pointer_bits = depth.bit_length()
        self.map_flops()
        self.declare()
        self.build_logic()
        self.build_events()

    def map_flops(self):
        by_q = {flop["q"]: flop for flop in self.net.flops}
        clocks = {self.net.ports["wr_clk"][0]: "wr", self.net.ports["rd_clk"][0]: "rd"}
        resets = {self.net.ports["wr_rst_n"][0]: "wr", self.net.ports["rd_rst_n"][0]: "rd"}
        names = [pattern.format(s=s) for pattern in LINK_REGISTERS for s in SIDES]
        if self.scope == "fifo":
            names += [pattern.format(s=s) for pattern in POINTER_REGISTERS for s in SIDES]
        self.registers = {}
        self.flops = {}
        for register in names:
            bits = self.net.nets.get(register)
            if bits is None:
                raise SystemExit(f"netlist: register {register} not found")
            variables = []
            for index, bit in enumerate(bits):
                flop = by_q.get(bit)
                if flop is None:
                    raise SystemExit(f"netlist: {register}[{index}] is not a flop output")
                variable = f"{register}[{index}]".replace(".", "/")
                flop["name"] = variable
                flop["side"] = clocks[flop["clk"]]
                flop["async"] = resets[flop["reset"]] if flop["reset"] is not None else None
                if flop["async"] is not None and flop["async"] != flop["side"]:
                    raise SystemExit(f"netlist: {variable} is reset from the other side")
                self.flops[variable] = flop
                variables.append(variable)
            self.registers[register] = variables
        if self.scope == "fifo":
            unnamed = [flop["cell"] for flop in self.net.flops if "name" not in flop]
            if unnamed:
                raise SystemExit(f"netlist: flops outside the register list: {unnamed}")

    def reg(self, pattern, side):
        return self.registers[pattern.format(s=side)]

    def declare(self):
        # Order follows the path of each status bit through the partner's synchroniser, and each pointer
        # bit through its Gray copy and synchroniser.
        order = []
        for side in SIDES:
            other = OTHER[side]
            order += [f"{side}_rst_n"] + self.reg("u_{s}_reset_sync.sync_meta", side) \
                + self.reg("u_{s}_reset_sync.sync_q", side) \
                + [self.reg("u_fifo.u_{s}_link.u_sync.sync_meta", other)[4],
                   self.reg("u_fifo.u_{s}_link.u_sync.sync_q", other)[4]]
        for bit in (1, 0):
            for side in SIDES:
                other = OTHER[side]
                order += [self.reg("u_fifo.u_{s}_link.step", side)[bit],
                          self.reg("u_fifo.u_{s}_link.u_sync.sync_meta", other)[2 + bit],
                          self.reg("u_fifo.u_{s}_link.u_sync.sync_q", other)[2 + bit],
                          self.reg("u_fifo.u_{s}_link.u_sync.sync_meta", side)[bit],
                          self.reg("u_fifo.u_{s}_link.u_sync.sync_q", side)[bit]]
        for side in SIDES:
            order += self.reg("u_fifo.u_{s}_link.granted", side) + self.reg("u_fifo.u_{s}_link.settled", side)
        self.ghosts = []
        if self.scope == "fifo":
            order += ["wr_en", "rd_en"]
            for bit in reversed(range(self.pointer_bits)):
                for side in SIDES:
                    order += [self.reg("u_fifo.{s}_binary", side)[bit], self.reg("u_fifo.{s}_gray", side)[bit],
                              self.reg("u_fifo.u_{s}_gray_sync.sync_meta", side)[bit],
                              self.reg("u_fifo.u_{s}_gray_sync.sync_q", side)[bit],
                              self.reg("u_fifo.{s}_binary_sync", side)[bit]]
            self.ghosts = [f"ghost_{reset}_{pointer}" for reset in SIDES for pointer in SIDES]
            order += self.ghosts
        if sorted(v for v in order if v in self.flops) != sorted(self.flops):
            raise SystemExit("model: variable order does not cover every flop")
        self.inputs = [v for v in order if v in ("wr_en", "rd_en")]
        self.state = [v for v in order if v not in self.inputs]
        self.next = {v: v + "'" for v in self.state}
        declared = []
        for v in order:
            declared.append(v)
            if v in self.next:
                declared.append(self.next[v])
        self.bdd = Diagrams(declared, self.threads)

    def var(self, name):
        return self.bdd.var(name)

    def build_logic(self):
        net = self.net
        bdd = self.bdd
        leaves = {}
        for variable, flop in self.flops.items():
            leaves[flop["q"]] = bdd.var(variable)
        for side in SIDES:
            leaves[net.ports[f"{side}_rst_n"][0]] = bdd.var(f"{side}_rst_n")
            if self.scope == "fifo":
                leaves[net.ports[f"{side}_en"][0]] = bdd.var(f"{side}_en")
        cache = {}

        def evaluate(bit):
            if bit == "0":
                return bdd.false
            if bit == "1":
                return bdd.true
            if bit in leaves:
                return leaves[bit]
            if bit in cache:
                return cache[bit]
            if bit not in net.drivers:
                raise SystemExit(f"netlist: bit {bit} has no driver in scope {self.scope}")
            kind, pins = net.drivers[bit]
            value = GATES[kind]({pin: evaluate(b) for pin, b in pins.items() if pin != "Y"})
            cache[bit] = value
            return value

        sys.setrecursionlimit(10000)
        self.d = {}
        for variable, flop in self.flops.items():
            value = evaluate(flop["d"])
            if flop["async"] is not None:
                value = bdd.var(f"{flop['async']}_rst_n") & value
            self.d[variable] = value
        self.signals = {}
        for side in SIDES:
            self.signals[f"{side}_link_up"] = evaluate(net.ports[f"{side}_link_up"][0])
            self.signals[f"{side}_clear"] = evaluate(net.nets[f"u_fifo.{side}_clear"][0])
        if self.scope == "fifo":
            self.signals["wr_full"] = evaluate(net.ports["wr_full"][0])
            self.signals["rd_empty"] = evaluate(net.ports["rd_empty"][0])
            self.signals["wr_push"] = evaluate(net.nets["u_fifo.wr_push"][0])
            self.signals["rd_pop"] = evaluate(net.nets["u_fifo.rd_pop"][0])

        # The link must not read anything outside its own registers and the reset ports.
        allowed = set(self.state) | set(self.inputs)
        for variable, function in self.d.items():
            stray = self.bdd.support(function) - allowed
            if stray:
                raise SystemExit(f"model: {variable} depends on {sorted(stray)} outside scope {self.scope}")

    # STATE PREDICATES

    def word(self, variables, value):
        result = self.bdd.true
        for index, variable in enumerate(variables):
            bit = self.var(variable)
            result &= bit if (value >> index) & 1 else ~bit
        return result

    def released(self, side):
        return self.var(f"{side}_rst_n")

    def consistent(self):
        # A reset port held low keeps its synchroniser flops at 0.
        result = self.bdd.true
        for side in SIDES:
            held = self.reg("u_{s}_reset_sync.sync_meta", side) + self.reg("u_{s}_reset_sync.sync_q", side)
            result &= self.released(side) | self.word(held, 0)
        return result

    def link_done(self):
        result = self.bdd.true
        steady_status = (STEP_UP << 2) | STEP_UP
        for side in SIDES:
            result &= self.released(side)
            result &= self.word(self.reg("u_{s}_reset_sync.sync_meta", side), 1)
            result &= self.word(self.reg("u_{s}_reset_sync.sync_q", side), 1)
            result &= self.word(self.reg("u_fifo.u_{s}_link.step", side), STEP_UP)
            result &= self.word(self.reg("u_fifo.u_{s}_link.granted", side), 0)
            result &= self.word(self.reg("u_fifo.u_{s}_link.settled", side), 1)
            result &= self.word(self.reg("u_fifo.u_{s}_link.u_sync.sync_meta", side), steady_status)
            result &= self.word(self.reg("u_fifo.u_{s}_link.u_sync.sync_q", side), steady_status)
        return result

    def pointers_clear(self):
        result = self.bdd.true
        for side in SIDES:
            for pattern in POINTER_REGISTERS:
                result &= self.word(self.reg(pattern, side), 0)
        return result

    def good(self):
        result = self.link_done()
        if self.scope == "fifo":
            result &= self.pointers_clear()
        return result

    def gray_to_binary(self, variables):
        bits = [None] * len(variables)
        top = len(variables) - 1
        bits[top] = self.var(variables[top])
        for index in reversed(range(top)):
            bits[index] = xor(bits[index + 1], self.var(variables[index]))
        return bits

    def occupancy_compare(self, minuend, subtrahend):
        # Occupancy (minuend - subtrahend) modulo 2^P, returned as bits, LSB first.
        bits = []
        borrow = self.bdd.false
        for a, b in zip(minuend, subtrahend):
            bits.append(xor(xor(a, b), borrow))
            borrow = (~a & b) | (~a & borrow) | (b & borrow)
        return bits

    def value_at_least(self, bits, limit):
        # Unsigned bits >= limit, by comparison from the MSB down.
        greater = self.bdd.false
        equal = self.bdd.true
        for index in reversed(range(len(bits))):
            if (limit >> index) & 1:
                equal &= bits[index]
            else:
                greater |= equal & bits[index]
                equal &= ~bits[index]
        return greater | equal

    def safety_checks(self):
        checks = {}
        link = {s: self.signals[f"{s}_link_up"] for s in SIDES}
        clear = {s: self.signals[f"{s}_clear"] for s in SIDES}
        checks["link up while own pointer clears"] = (link["wr"] & clear["wr"]) | (link["rd"] & clear["rd"])
        if self.scope != "fifo":
            return checks
        exist = self.bdd.exist
        written = self.gray_to_binary(self.reg("u_fifo.{s}_gray", "wr"))
        read = self.gray_to_binary(self.reg("u_fifo.{s}_gray", "rd"))
        occupancy = self.occupancy_compare(written, read)
        empty = self.word_of_bits_zero(occupancy)
        full_or_more = self.value_at_least(occupancy, self.depth)
        over = self.value_at_least(occupancy, self.depth + 1)
        can_push = exist(["wr_en"], self.signals["wr_push"])
        can_pop = exist(["rd_en"], self.signals["rd_pop"])
        ghost = {(r, p): self.var(f"ghost_{r}_{p}") for r in SIDES for p in SIDES}
        checks["push into a full FIFO"] = can_push & full_or_more
        checks["pop from an empty FIFO"] = can_pop & empty
        checks["occupancy above depth while a side is up"] = (link["wr"] | link["rd"]) & over
        checks["push before both pointers cleared since write reset"] = can_push & ~(ghost["wr", "wr"] & ghost["wr", "rd"])
        checks["pop before both pointers cleared since read reset"] = can_pop & ~(ghost["rd", "wr"] & ghost["rd", "rd"])
        live = {s: ~(self.word(self.reg("u_fifo.{s}_gray", s), 0) & self.word(self.reg("u_fifo.{s}_binary", s), 0))
                for s in SIDES}
        checks["push while the read side clears a pointer that is not zero"] = can_push & clear["rd"] & live["rd"]
        checks["pop while the write side clears a pointer that is not zero"] = can_pop & clear["wr"] & live["wr"]
        for side in SIDES:
            gray = self.reg("u_fifo.{s}_gray", side)
            binary = self.reg("u_fifo.{s}_binary", side)
            mismatch = self.bdd.false
            for index in range(len(gray)):
                expected = self.var(binary[index])
                if index + 1 < len(binary):
                    expected = xor(expected, self.var(binary[index + 1]))
                mismatch |= xor(expected, self.var(gray[index]))
            checks[f"{side} Gray and binary pointers differ while up"] = link[side] & mismatch
        return checks

    def observations(self):
        # Reachable or not, these are reported and do not fail the run.
        link = {s: self.signals[f"{s}_link_up"] for s in SIDES}
        clear = {s: self.signals[f"{s}_clear"] for s in SIDES}
        return {
            "write side up while the read side clears": link["wr"] & clear["rd"],
            "read side up while the write side clears": link["rd"] & clear["wr"],
        }

    def word_of_bits_zero(self, bits):
        result = self.bdd.true
        for bit in bits:
            result &= ~bit
        return result

    # EVENTS

    def build_events(self):
        # An event is a set of ticking clocks and a set of resets asserted at the same instant. A flop whose
        # input changes during the event takes the value before or after the change, per source.
        self.events = []
        for ticks in ((), ("wr",), ("rd",), ("wr", "rd")):
            for asserts in ((), ("wr",), ("rd",), ("wr", "rd")):
                if ticks or asserts:
                    self.events.append(self.make_event(ticks, asserts, traffic=True))
        for side in SIDES:
            self.events.append(self.make_release(side))
        self.released_events = [self.make_event(ticks, (), traffic=False)
                                for ticks in (("wr",), ("rd",), ("wr", "rd"))]

    def make_release(self, side):
        rst = f"{side}_rst_n"
        relation = ~self.var(rst) & self.var(self.next[rst])
        return {"name": f"release {side}", "ticks": (), "relation": relation, "changed": [rst]}

    def make_event(self, ticks, asserts, traffic):
        bdd = self.bdd
        nxt = self.next
        changed = []
        parts = []
        guard = bdd.true
        moving = set()
        for side in asserts:
            rst = f"{side}_rst_n"
            guard &= self.var(rst)
            changed.append(rst)
            moving.add(rst)
            parts.append(~self.var(nxt[rst]))
        for variable, flop in self.flops.items():
            if flop["side"] in ticks or (flop["async"] is not None and flop["async"] in asserts):
                changed.append(variable)
                moving.add(variable)
        for variable in changed:
            if variable not in self.flops:
                continue
            flop = self.flops[variable]
            if flop["async"] is not None and flop["async"] in asserts:
                parts.append(~self.var(nxt[variable]))
                continue
            function = self.d[variable]
            sources = sorted(v for v in self.bdd.support(function) if v in moving
                             and (self.side_of(v) != flop["side"] or self.is_async_source(v, flop["side"], asserts)))
            if len(sources) > 4:
                raise SystemExit(f"model: {variable} sees {len(sources)} changing sources in one event")
            choices = bdd.false
            for count in range(len(sources) + 1):
                for subset in itertools.combinations(sources, count):
                    value = bdd.let({v: self.var(nxt[v]) for v in subset}, function) if subset else function
                    choices |= self.var(nxt[variable]).equiv(value)
            parts.append(choices)
        if self.ghosts:
            for reset in SIDES:
                for pointer in SIDES:
                    ghost = f"ghost_{reset}_{pointer}"
                    if reset in asserts:
                        value = bdd.false
                    elif pointer in ticks:
                        value = self.var(ghost) | self.signals[f"{pointer}_clear"]
                    else:
                        continue
                    changed.append(ghost)
                    parts.append(self.var(nxt[ghost]).equiv(value))
        relation = guard
        for part in parts:
            relation &= part
        if self.inputs:
            if not traffic:
                relation &= ~self.var("wr_en") & ~self.var("rd_en")
            relation = bdd.exist(self.inputs, relation)
        name = "+".join([f"{s} edge" for s in ticks] + [f"{s} assert" for s in asserts])
        return {"name": name, "ticks": ticks, "relation": relation, "changed": changed}

    def side_of(self, variable):
        if variable in self.flops:
            return self.flops[variable]["side"]
        return variable.split("_")[0]

    def is_async_source(self, variable, side, asserts):
        # Own reset synchroniser flops fall at an instant that is asynchronous to the own clock.
        if side not in asserts:
            return False
        if variable == f"{side}_rst_n":
            return True
        flop = self.flops.get(variable)
        return flop is not None and flop["async"] == side

    # IMAGES

    def post(self, states, event):
        after = self.bdd.and_exist(event["relation"], states, event["changed"])
        return self.bdd.let({self.next[v]: self.var(v) for v in event["changed"]}, after)

    def pre(self, states, event):
        target = self.bdd.let({v: self.var(self.next[v]) for v in event["changed"]}, states)
        return self.bdd.and_exist(event["relation"], target, [self.next[v] for v in event["changed"]])

    def post_all(self, states, events):
        result = self.bdd.false
        for event in events:
            result |= self.post(states, event)
        return result

    def pre_all(self, states, events):
        result = self.bdd.false
        for event in events:
            result |= self.pre(states, event)
        return result

    def count(self, states):
        return self.bdd.count(states, len(self.state))

    def count_transitions(self, states, events):
        total = 0
        for event in events:
            pairs = event["relation"] & states
            total += self.bdd.count(pairs, len(self.state) + len(event["changed"]))
        return total

    def pick(self, states):
        return self.bdd.pick(states, self.state)

    def cube(self, assignment):
        result = self.bdd.true
        for variable in self.state:
            result &= self.var(variable) if assignment[variable] else ~self.var(variable)
        return result


# ANALYSIS

def reachable_set(model, start, events):
    # Events are applied in turn to the whole set, which settles in far fewer passes than a
    # breadth-first search. Layers are rebuilt only when a trace is needed.
    reached = start
    passes = 0
    while True:
        before = reached
        for event in events:
            reached |= model.post(reached, event)
        passes += 1
        if reached == before:
            return reached, passes


def closure_back(model, target, events, within):
    reached = target
    while True:
        before = reached
        for event in events:
            reached |= model.pre(reached, event) & within
        if reached == before:
            return reached


def rings_back(model, target, events, within):
    # Ring k holds the states whose shortest path into target takes k events.
    rings = [target]
    reached = target
    while True:
        ring = model.pre_all(rings[-1], events) & within & ~reached
        if ring == model.bdd.false:
            return reached, rings
        reached |= ring
        rings.append(ring)


def trace_forward(model, start, rings, events):
    depth = next(k for k, ring in enumerate(rings) if ring & start != model.bdd.false)
    state = model.pick(rings[depth] & start)
    steps = [(None, state)]
    for index in reversed(range(depth)):
        for event in events:
            after = model.post(model.cube(state), event) & rings[index]
            if after != model.bdd.false:
                state = model.pick(after)
                steps.append((event["name"], state))
                break
        else:
            raise SystemExit("trace: no successor found")
    return steps


def layers_until(model, start, events, target):
    layers = [start]
    reached = start
    while layers[-1] & target == model.bdd.false:
        frontier = model.post_all(layers[-1], events) & ~reached
        if frontier == model.bdd.false:
            break
        reached |= frontier
        layers.append(frontier)
    return layers


def until(model, stay, target, events):
    # States with a path inside stay that reaches target.
    result = target
    while True:
        grown = result | (stay & model.pre_all(result, events))
        if grown == result:
            return result
        result = grown


def fair_avoiding(model, bad, events):
    # States with an infinite path inside bad on which both clocks tick infinitely often.
    by_clock = {s: [e for e in events if s in e["ticks"]] for s in SIDES}
    result = bad
    while True:
        shrunk = bad
        for side in SIDES:
            shrunk &= until(model, bad, bad & model.pre_all(result, by_clock[side]), events)
        if shrunk == result:
            return result
        result = shrunk


def round_step(model, bad, target, events):
    # States with a path inside bad that ends in target and on which both clocks tick.
    by_clock = {s: [e for e in events if s in e["ticks"]] for s in SIDES}
    both = [e for e in events if len(e["ticks"]) == 2]
    after_wr = until(model, bad, bad & model.pre_all(target, by_clock["wr"]), events)
    after_rd = until(model, bad, bad & model.pre_all(target, by_clock["rd"]), events)
    entry = model.pre_all(target, both) | model.pre_all(after_wr, by_clock["rd"]) \
        | model.pre_all(after_rd, by_clock["wr"])
    return until(model, bad, bad & entry, events)


def worst_rounds(model, start, bad, events, limit):
    # Largest k such that a path from start completes k rounds without reaching the good set.
    current = bad
    rounds = 0
    while rounds < limit:
        current = bad & round_step(model, bad, current, events)
        if (current & start) == model.bdd.false:
            return rounds
        rounds += 1
    return None


def trace_to(model, layers, target):
    # Walks back through the reachability layers from a state in target.
    for depth, layer in enumerate(layers):
        hit = layer & target
        if hit != model.bdd.false:
            break
    else:
        return None
    state = model.pick(hit)
    steps = [(None, state)]
    for index in reversed(range(depth)):
        here = model.cube(state)
        for event in model.events:
            before = layers[index] & model.pre(here, event)
            if before != model.bdd.false:
                state = model.pick(before)
                steps.append((event["name"], state))
                break
        else:
            raise SystemExit("trace: no predecessor found")
    steps.reverse()
    # Shift the event names so that each step shows the event that led into it.
    names = [name for name, _ in steps]
    states = [state for _, state in steps]
    return list(zip([None] + names[:-1], states))


def fair_loop(model, state, stay, events, limit=200):
    # A path from state inside stay on which both clocks tick, closed into a loop.
    by_clock = {s: [e for e in events if s in e["ticks"]] for s in SIDES}
    path = []
    anchor = state
    anchor_index = 0
    current = state
    for _ in range(limit):
        for side in SIDES:
            goal = stay & model.pre_all(stay, by_clock[side])
            current, steps = walk_to(model, current, goal, stay, events)
            path += steps
            current, step = step_into(model, current, stay, by_clock[side])
            path.append(step)
        reach = forward_within(model, model.cube(current), stay, events)
        if reach & model.cube(anchor) != model.bdd.false:
            current, steps = walk_to(model, current, model.cube(anchor), stay, events)
            path += steps
            break
        anchor = current
        anchor_index = len(path)
    return path, anchor_index


def forward_within(model, start, stay, events):
    reached = start
    while True:
        grown = reached | (stay & model.post_all(reached, events))
        if grown == reached:
            return reached
        reached = grown


def walk_to(model, state, goal, stay, events):
    if model.cube(state) & goal != model.bdd.false:
        return state, []
    layers = [model.cube(state)]
    reached = layers[0]
    while reached & goal == model.bdd.false:
        frontier = stay & model.post_all(layers[-1], events) & ~reached
        if frontier == model.bdd.false:
            raise SystemExit("trace: goal not reachable")
        layers.append(frontier)
        reached |= frontier
    target = model.pick(layers[-1] & goal)
    steps = [target]
    names = []
    for index in reversed(range(len(layers) - 1)):
        here = model.cube(steps[-1])
        for event in events:
            before = layers[index] & model.pre(here, event)
            if before != model.bdd.false:
                names.append(event["name"])
                steps.append(model.pick(before))
                break
    steps.reverse()
    names.reverse()
    return target, list(zip(names, steps[1:]))


def step_into(model, state, stay, events):
    for event in events:
        after = model.post(model.cube(state), event) & stay
        if after != model.bdd.false:
            chosen = model.pick(after)
            return chosen, (event["name"], chosen)
    raise SystemExit("trace: no fair step")


def describe(model, state):
    def value(variables):
        return sum(int(state[v]) << i for i, v in enumerate(variables))

    fields = []
    for side in SIDES:
        link = f"u_fifo.u_{side}_link"
        status = value(model.reg(link.replace(side, "{s}") + ".u_sync.sync_meta", side))
        synced = value(model.reg(link.replace(side, "{s}") + ".u_sync.sync_q", side))
        step = value(model.reg("u_fifo.u_{s}_link.step", side))
        text = (f"{side}: rst_n={int(state[side + '_rst_n'])}"
                f" sync={value(model.reg('u_{s}_reset_sync.sync_meta', side))}"
                f"{value(model.reg('u_{s}_reset_sync.sync_q', side))}"
                f" step={STEP_NAMES[step]} granted={value(model.reg('u_fifo.u_{s}_link.granted', side))}"
                f" settled={value(model.reg('u_fifo.u_{s}_link.settled', side))}"
                f" meta={status:05b} q={synced:05b}")
        if model.scope == "fifo":
            other = OTHER[side]
            width = model.pointer_bits
            text += (f" binary={value(model.reg('u_fifo.{s}_binary', side))}"
                     f" gray={value(model.reg('u_fifo.{s}_gray', side)):0{width}b}"
                     f" partner_gray={value(model.reg('u_fifo.u_{s}_gray_sync.sync_meta', other)):0{width}b}"
                     f"/{value(model.reg('u_fifo.u_{s}_gray_sync.sync_q', other)):0{width}b}"
                     f" partner_binary={value(model.reg('u_fifo.{s}_binary_sync', other))}"
                     f" cleared_since_reset={''.join(str(int(state[f'ghost_{side}_{p}'])) for p in SIDES)}")
        fields.append(text)
    cube = model.cube(state)
    flags = []
    for name in ("wr_link_up", "rd_link_up", "wr_clear", "rd_clear"):
        function = model.bdd.exist(model.inputs, model.signals[name] & cube) if model.inputs else model.signals[name] & cube
        flags.append(f"{name}={int(function != model.bdd.false)}")
    return "  " + "\n  ".join(fields) + "\n  " + " ".join(flags)


def print_trace(model, title, steps):
    log(f"COUNTEREXAMPLE {title}")
    for index, (event, state) in enumerate(steps):
        log(f"step {index}: {event or 'start'}")
        log(describe(model, state))


# REPLAY

def read_run(path):
    # Events of a simulator run, each with its inputs and the register values after it.
    runs = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "EVENT":
            fields = dict(word.split("=") for word in words if "=" in word)
            name = " ".join(word for word in words[1:] if "=" not in word)
            runs.append({"event": name, "inputs": fields, "registers": {}})
        elif words[0] == "STATE":
            for word in words[1:]:
                register, bits = word.split("=")
                runs[-1]["registers"][register] = bits
    return runs


def replay(model, path):
    runs = read_run(path)
    if len(runs) < 2:
        log(f"replay: no events in {path}")
        return 1
    by_name = {event["name"]: event for event in model.events}
    plain = [v for v in model.state if v not in model.ghosts]
    index = model.bdd.index
    counts = {}
    mismatches = 0
    both_up = 0
    moves = {"pushes": 0, "pops": 0}
    previous = None
    for number, run in enumerate(runs):
        values = {}
        for register, variables in model.registers.items():
            bits = run["registers"][register]
            if set(bits) - {"0", "1"}:
                raise SystemExit(f"replay: {register} is {bits} at event {number}")
            for position, variable in enumerate(variables):
                values[variable] = bits[len(bits) - 1 - position] == "1"
        for side in SIDES:
            values[f"{side}_rst_n"] = run["inputs"][f"{side}_rst_n"] == "1"
        if previous is not None:
            name = run["event"]
            counts[name] = counts.get(name, 0) + 1
            event = by_name[name]
            now = model.bdd.true
            before = model.bdd.true
            for variable in plain:
                now &= model.var(variable) if values[variable] else ~model.var(variable)
                before &= model.var(variable) if previous[variable] else ~model.var(variable)
            allowed = model.bdd.exist(model.ghosts, model.post(before, event)) & now
            wrong = [] if allowed != model.bdd.false else ["not a successor in the model"]
            if event["ticks"]:
                arguments = [(index[v], previous[v]) for v in plain]
                arguments += [(index[f"{side}_en"], run["inputs"][f"{side}_en"] == "1")
                              for side in SIDES if f"{side}_en" in index]
                for variable, flop in model.flops.items():
                    expected = model.d[variable].eval(arguments) if flop["side"] in event["ticks"] else previous[variable]
                    if expected != values[variable]:
                        wrong.append(f"{variable} is {int(values[variable])}, model gives {int(expected)}")
            if wrong:
                mismatches += 1
                if mismatches <= 10:
                    log(f"replay mismatch at event {number} ({name}): " + "; ".join(wrong[:4]))
            arguments = [(index[v], values[v]) for v in plain]
            if all(model.signals[f"{side}_link_up"].eval(arguments) for side in SIDES):
                both_up += 1
            for side, action in (("wr", "pushes"), ("rd", "pops")):
                if side in event["ticks"] and model.scope == "fifo":
                    pointer = model.reg("u_fifo.{s}_binary", side)
                    old = sum(previous[v] << i for i, v in enumerate(pointer))
                    new = sum(values[v] << i for i, v in enumerate(pointer))
                    if new == (old + 1) % (1 << len(pointer)):
                        moves[action] += 1
        previous = values
    summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
    log(f"replay: {len(runs) - 1} events ({summary}), both sides up after {both_up}, "
        f"{moves['pushes']} pushes, {moves['pops']} pops, {mismatches} mismatches")
    return 1 if mismatches else 0


def check_recovery(model, args, started):
    bdd = model.bdd
    failed = []
    good = model.good()
    both_released = model.released("wr") & model.released("rd")

    # Any flop values with at least one reset asserted, then any events, then the release that leaves both
    # sides released. From there the clocks run on.
    start = model.consistent() & ~both_released
    reached, _ = reachable_set(model, start, model.events)
    log(f"recovery start: {model.count(start)} states with a reset asserted, {model.count(reached)} reachable, "
        f"{model.count_transitions(reached, model.events)} transitions ({time.time() - started:.0f} s)")
    releases = [event for event in model.events if event["name"].startswith("release")]
    after_release = model.post_all(reached, releases) & both_released
    log(f"states just after the last release: {model.count(after_release)}")

    left = model.post_all(good, model.released_events) & ~good
    if left != bdd.false:
        failed.append("good state left")
        print_trace(model, "good state left", [(None, model.pick(good & model.pre_all(left, model.released_events)))])

    bad = both_released & ~good
    stuck = fair_avoiding(model, bad, model.released_events) & after_release
    if stuck != bdd.false:
        failed.append("no recovery")
        log(f"states that never recover: {model.count(stuck)}")
        state = model.pick(stuck)
        prefix = trace_to(model, layers_until(model, start, model.events, model.cube(state)), model.cube(state))
        loop, anchor = fair_loop(model, state, fair_avoiding(model, bad, model.released_events),
                                 model.released_events)
        print_trace(model, "no recovery", prefix + loop)
        log(f"the last step returns to step {len(prefix) - 1 + anchor}, and both clocks tick on the way")
        return failed

    log(f"recovery: every path with both clocks running reaches the good state ({time.time() - started:.0f} s)")
    if not args.skip_bound:
        rounds = worst_rounds(model, after_release, bad, model.released_events, args.round_limit)
        if rounds is None:
            failed.append("round bound")
            log(f"bound: more than {args.round_limit} rounds")
        else:
            log(f"bound: at most {rounds} rounds without reaching the good state, "
                f"so it is reached within {rounds + 1} rounds ({time.time() - started:.0f} s)")
    return failed


def check_safety(model, args, started):
    bdd = model.bdd
    failed = []
    consistent = model.consistent()

    # Power-up: any flop values with both resets asserted and every cleared flag low.
    start = consistent & ~model.released("wr") & ~model.released("rd")
    for ghost in model.ghosts:
        start &= ~model.var(ghost)
    log(f"safety start: {model.count(start)} power-up states")
    if args.forward:
        reached, _ = reachable_set(model, start, model.events)
        log(f"reachable from power-up: {model.count(reached)} states, "
            f"{model.count_transitions(reached, model.events)} transitions ({time.time() - started:.0f} s)")

    # The states that can reach a failing state are collected backwards, which stays small where the set
    # reached forward from power-up does not. Each check is searched alone only when one fails.
    checks = model.safety_checks()
    any_check = bdd.false
    for predicate in checks.values():
        any_check |= predicate
    reaching = closure_back(model, any_check & consistent, model.events, consistent)
    if reaching & start == bdd.false:
        for name in checks:
            log(f"safety pass: never {name}")
        log(f"safety: {model.count(reaching)} states lead to one of the {len(checks)} checks, none at power-up "
            f"({time.time() - started:.0f} s)")
    else:
        for name, predicate in checks.items():
            reaching, rings = rings_back(model, predicate & consistent, model.events, consistent)
            hit = reaching & start
            if hit == bdd.false:
                log(f"safety pass: never {name}")
            else:
                failed.append(name)
                log(f"safety FAIL: {name}, reached from {model.count(hit)} power-up states")
                print_trace(model, name, trace_forward(model, start, rings, model.events))

    for name, predicate in model.observations().items():
        reaching = closure_back(model, predicate & consistent, model.events, consistent)
        log(f"observed: {name}: {'reachable' if reaching & start != bdd.false else 'never'}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fhp_handshake_pair")
    parser.add_argument("--scope", choices=("link", "fifo"), default="link")
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", choices=("recovery", "safety"))
    parser.add_argument("--skip-bound", action="store_true")
    parser.add_argument("--round-limit", type=int, default=200)
    parser.add_argument("--forward", action="store_true")
    parser.add_argument("--replay", metavar="RUN_LOG")
    args = parser.parse_args()

    started = time.time()
    model = Model(Netlist(args.netlist, args.top), args.scope, args.depth, args.threads)
    log(f"scope {args.scope}: {len(model.flops)} flops, {len(model.state)} state bits, "
        f"{len(model.events)} events, {len(model.released_events)} events with both resets released")
    for register, variables in model.registers.items():
        log(f"  register {register}: {len(variables)} bits, clock {model.flops[variables[0]]['side']}")
    if args.replay:
        return replay(model, args.replay)

    failed = []
    if args.only != "safety":
        failed += check_recovery(model, args, started)
    if args.only != "recovery":
        failed += check_safety(model, args, started)
    log(f"time {time.time() - started:.0f} s")
    if failed:
        log("RESULT FAIL: " + "; ".join(failed))
        return 1
    log("RESULT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
