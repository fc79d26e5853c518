#!/usr/bin/env python3
"""Schedule compiler of the sweep lane: row programs, control words and the generated control tables."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32

# Machine

FMA_LATENCY = 6
RCP_LATENCY = 10
READ_DELAY = 3
# Staging lanes load from a copy of each FMA result taken one cycle later (res_q in the RTL),
# which keeps the loads on the result registers low.
LANE_DELAY = 1
FORWARD_II = 48
SLOT_GAP = 3
BACK_II = 8
ROW_CONTEXTS = 8
MAX_TEMPLATE = {FORWARD_II: 189, BACK_II: 63}

FMAS = ("F0", "F1", "F2")
UNITS = FMAS + ("RC",)
LATENCY = {"F0": FMA_LATENCY, "F1": FMA_LATENCY, "F2": FMA_LATENCY, "RC": RCP_LATENCY}
BANKS = ("J0", "J1", "J2", "J3", "E0", "E1")
# Staging registers (write data) and the bank each one writes. E0 receives two words a row (C' and
# C'22 with g), so it has two.
STAGING = {"J0": "J0", "J1": "J1", "J2": "J2", "J3": "J3", "E0": "E0", "E0B": "E0", "E1": "E1"}

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
MINUS_ONE = 0xBF800000
PLUS_ONE = 0x3F800000


def record_word(value):
    """Bank, address offset and position of record value 0..31 in a cell slot."""
    word = value // 4
    return "J%d" % (word % 4), word // 4, value % 4


# C' and g of a slot: E0[2s] values 0..3, E1[2s] values 4..7, E0[2s+1] values 8..11
ELIM_WORDS = (("E0", 0), ("E1", 0), ("E0", 1))
# E of a slot: J0[2s], J1[2s], J2[2s] (value 4w+v, word 2 positions 1..3 zero)
E_WORDS = (("J0", 0), ("J1", 0), ("J2", 0))


def elim_place(index):
    bank, offset = ELIM_WORDS[index // 4]
    return bank, offset, index % 4


def staging_of(bank, offset):
    return "E0B" if (bank, offset) == ("E0", 1) else bank


def e_place(index):
    bank, offset = E_WORDS[index // 4]
    return bank, offset, index % 4


# The latch of F_j position m holds a_jm (or e_jm, G_jm): it copies a fixed read register position.
LATCHES = {("F%d" % j, m): record_word(3 * j + m)[0::2] for j in range(3) for m in range(3)}


# Operand sources of each port, in the order of their select codes. The RTL lists the same
# sources in the same order (bts_lane_operand.v).
EXPORT_SOURCES = [("x", u, k) for u in UNITS for k in range(2)]
A_SOURCES = ([("byp", u) for u in FMAS] + [("rf",)] + EXPORT_SOURCES + [("al", m) for m in range(3)]
             + [("yl", p) for p in range(3)] + [("xn", p) for p in range(3)])
B_SOURCES = ([("byp", u) for u in UNITS] + EXPORT_SOURCES
             + [("rq", b, p) for b in ("E0", "E1", "J0", "J1") for p in range(4)] + [("rq", "J2", 0)])
C_SOURCES = ([("byp", u) for u in FMAS] + [("rf",)] + EXPORT_SOURCES
             + [("rq", b, p) for b in ("J0", "J1", "J2", "J3") for p in range(4)]
             + [("rq", "E0", p) for p in (1, 2, 3)] + [("k", NEG_ZERO)])
RC_SOURCES = [("byp", u) for u in FMAS]
LANE_SOURCES = [("byp", u) for u in FMAS]
# The dense solve also reads J3 position 0 on B. The row programs are scheduled without it.
B_SOURCES_ALL = B_SOURCES + [("rq", "J3", 0)]


class Machine:
    """Operand sources of every unit port, and what each staging lane can load.

    A and C read their own unit's register file directly, every port can read any unit's file
    through that file's two export ports, B reaches every read register position that holds a
    previous row's value, and C the record positions of the Jacobian banks.
    """

    def __init__(self):
        self.export_ports = 2
        self.ports = {}
        for unit in FMAS:
            self.ports[(unit, "A")] = set(self.scheduler_view(A_SOURCES, unit))
            self.ports[(unit, "B")] = set(self.scheduler_view(B_SOURCES, unit))
            self.ports[(unit, "C")] = set(self.scheduler_view(C_SOURCES, unit))
        self.ports[("RC", "A")] = set(RC_SOURCES)
        self.staging = {(w, p): set(LANE_SOURCES) for w in STAGING for p in range(4)}

    @staticmethod
    def scheduler_view(sources, unit):
        view = []
        for s in sources:
            if s[0] == "rf":
                view.append(("rf", unit))
            elif s[0] == "x":
                view.append(("x", s[1]))
            elif s[0] == "al":
                view.append(("al", unit, s[1]))
            else:
                view.append(s)
        return view


# Program description

class Op:
    def __init__(self, name, kind, a=None, b=None, c=None, negate=False, units=None, outputs=()):
        self.name = name
        self.kind = kind
        self.a = a
        self.b = b
        self.c = c
        self.negate = negate
        self.units = units
        self.outputs = list(outputs)

    def operands(self):
        return [x for x in (self.a, self.b, self.c) if x is not None]


def res(name):
    return ("res", name)


def mem(bank, mode, offset, position, first=None):
    return ("mem", bank, mode, offset, position, first)


def const(bits):
    return ("k", bits)


def own(value):
    bank, offset, position = record_word(value)
    return mem(bank, "own", offset, position)


def forward_ops():
    """One forward row as an operation list (the chains of the reference model, in its order).

    A product of row j runs on F_j, whose latches hold row j of A; the factor and solve
    operations prefer F_j but may run on any FMA.
    """
    ops = []

    def fma(name, row, a, b, c, negate=True, outputs=()):
        units = ["F%d" % row]
        if not name.startswith("p"):
            units += [u for u in FMAS if u != units[0]]
        ops.append(Op(name, "fma", a, b, c, negate, units, outputs))
        return res(name)

    def mul(name, row, a, b, outputs=()):
        return fma(name, row, a, b, const(NEG_ZERO), False, outputs)

    def a_(j, m):
        return own(3 * j + m)

    def c_prev(m, k):
        bank, offset, position = elim_place(3 * m + k)
        return mem(bank, "prev", offset, position, POS_ZERO)

    def g_prev(m):
        bank, offset, position = elim_place(9 + m)
        return mem(bank, "prev", offset, position, POS_ZERO)

    def e_prev(m, k):
        bank, offset, position = e_place(3 * m + k)
        return mem(bank, "prev", offset, position, MINUS_ONE if m == k else POS_ZERO)

    b_new = {}
    h = {}
    w = {}
    for j in range(3):
        for k in range(3):
            acc = own(9 + 3 * j + k)
            for m in range(3):
                acc = fma("pb%d%d_%d" % (j, k, m), j, a_(j, m), c_prev(m, k), acc)
            b_new[j, k] = acc
        acc = own(27 + j)
        for m in range(3):
            acc = fma("ph%d_%d" % (j, m), j, a_(j, m), g_prev(m), acc)
        h[j] = acc
        for k in range(3):
            acc = fma("pw%d%d_0" % (j, k), j, a_(j, 0), e_prev(0, k), const(NEG_ZERO))
            for m in (1, 2):
                acc = fma("pw%d%d_%d" % (j, k, m), j, a_(j, m), e_prev(m, k), acc)
            w[j, k] = acc

    # factor of B'
    ops.append(Op("r0", "rcp", b_new[0, 0], units=["RC"]))
    l10 = mul("l10", 1, b_new[1, 0], res("r0"))
    l20 = mul("l20", 2, b_new[2, 0], res("r0"))
    u11 = fma("u11", 1, l10, b_new[0, 1], b_new[1, 1])
    u12 = fma("u12", 1, l10, b_new[0, 2], b_new[1, 2])
    t21 = fma("t21", 2, l20, b_new[0, 1], b_new[2, 1])
    ops.append(Op("r1", "rcp", u11, units=["RC"]))
    l21 = mul("l21", 2, t21, res("r1"))
    u22a = fma("u22a", 2, l20, b_new[0, 2], b_new[2, 2])
    u22 = fma("u22", 2, l21, u12, u22a)
    ops.append(Op("r2", "rcp", u22, units=["RC"]))

    # seven right-hand columns: C (three), h, W (three)
    for q in range(7):
        if q < 3:
            v = [own(18 + 3 * j + q) for j in range(3)]
            places = [elim_place(3 * j + q) for j in range(3)]
        elif q == 3:
            v = [h[j] for j in range(3)]
            places = [elim_place(9 + j) for j in range(3)]
        else:
            v = [w[j, q - 4] for j in range(3)]
            places = [e_place(3 * j + q - 4) for j in range(3)]
        z1 = fma("z1_%d" % q, 1, l10, v[0], v[1])
        z2a = fma("z2a_%d" % q, 2, l20, v[0], v[2])
        z2 = fma("z2_%d" % q, 2, l21, z1, z2a)
        x2 = mul("x2_%d" % q, 2, z2, res("r2"), outputs=[places[2]])
        x1a = fma("x1a_%d" % q, 1, u12, x2, z1)
        x1 = mul("x1_%d" % q, 1, x1a, res("r1"), outputs=[places[1]])
        x0b = fma("x0b_%d" % q, 0, b_new[0, 2], x2, v[0])
        x0a = fma("x0a_%d" % q, 0, b_new[0, 1], x1, x0b)
        mul("x0_%d" % q, 0, x0a, res("r0"), outputs=[places[0]])
    return ops


def back_ops():
    """One back row: x_j from g, E against y of the inlet and C' against the next cell's x.

    y of the inlet comes from y_in through the inlet selector, and the next cell's x (y of the
    outlet for the pipe's last cell) from the pipe's x registers through the pipe selector;
    each selector serves one row a cycle. The row leaves its x in the pipe's x registers and
    in the free elimination word of its slot (E1, odd address), where the output reader finds it.
    """
    ops = []
    for j in range(3):
        units = ["F%d" % j] + [u for u in FMAS if u != "F%d" % j]
        bank, offset, position = elim_place(9 + j)
        acc = mem(bank, "own", offset, position)
        for m in range(3):
            e_bank, e_offset, e_position = e_place(3 * j + m)
            ops.append(Op("e%d_%d" % (j, m), "fma", ("yl", m), mem(e_bank, "own", e_offset, e_position),
                          acc, True, units))
            acc = res("e%d_%d" % (j, m))
        for m in (2, 1, 0):
            c_bank, c_offset, c_position = elim_place(3 * j + m)
            name = "c%d_%d" % (j, m)
            outputs = [("E1", 1, j)] if m == 0 else []
            op = Op(name, "fma", ("xn", m), mem(c_bank, "own", c_offset, c_position), acc, True, units, outputs)
            op.x_out = j if m == 0 else None
            ops.append(op)
            acc = res(name)
    return ops


# Schur exchange: stream values in sequence order v lie in word w = v // 4 of a scratch area. Words
# 0 to 2 (G, in the layout of A) go to the odd address of slot 0 in J0, J1 and J2, where the latches
# find them, and words 3 to 7 to J3 addresses 0 to 4. Results in sequence order i lie in word
# i // 4 (see result_word).
SCHUR_KINDS = (0, 1, 2)


def stream_place(v):
    word = v // 4
    if word < 3:
        return "J%d" % word, 1, v % 4
    return "J3", word - 3, v % 4


def stream_value(v):
    bank, address, position = stream_place(v)
    return mem(bank, "absolute", address, position)


# Result word q goes to its own staging register and bank, so that the words never wait for one
# another: words 4 to 7 of slot 1 in J0 to J2, J3 beyond the stream's words, and E1 word 3 of slots
# 0 and 2.
RESULT_WORDS = (("E1", 1), ("J3", 5), ("J0", 3), ("J1", 3), ("J2", 3), ("E1", 5))


def result_word(q):
    return RESULT_WORDS[q]


def schur_ops(kind):
    """Chains of one pipe's Schur terms: kind 0 boundary inlet, 1 other junction, 2 loop pipe."""
    ops = []

    def link(name, row, g_index, m_ref, acc):
        ops.append(Op(name, "fma", stream_value(g_index), m_ref, acc, True, ["F%d" % row]))
        return res(name)

    def c_last(m, b):
        bank, offset, position = elim_place(3 * m + b)
        return mem(bank, "prev", offset, position)

    def e_last(m, b):
        bank, offset, position = e_place(3 * m + b)
        return mem(bank, "prev", offset, position)

    def g_last(m):
        bank, offset, position = elim_place(9 + m)
        return mem(bank, "prev", offset, position)

    def result(index):
        bank, address = result_word(index // 4)
        return [(bank, address, index % 4, "absolute")]

    s_first = 27 if kind == 1 else 18
    s_out = 18 if kind == 1 else 9
    for a in range(3):
        for b in range(3):
            acc = stream_value(9 + 3 * a + b)
            terms = [c_last] + ([e_last] if kind == 2 else [])
            for number, matrix in enumerate(terms):
                for m in range(3):
                    acc = link("jj%d%d_%d" % (a, b, 3 * number + m), a, 3 * a + m, matrix(m, b), acc)
            ops[-1].outputs = result(3 * a + b)
            if kind == 1:
                acc = stream_value(18 + 3 * a + b)
                for m in range(3):
                    acc = link("jk%d%d_%d" % (a, b, m), a, 3 * a + m, e_last(m, b), acc)
                ops[-1].outputs = result(9 + 3 * a + b)
        acc = stream_value(s_first + a)
        for m in range(3):
            acc = link("s%d_%d" % (a, m), a, 3 * a + m, g_last(m), acc)
        ops[-1].outputs = result(s_out + a)
    return ops


def schur_schedule(kind, sizes):
    schedule = Schedule(Machine(), schur_ops(kind), None)
    schedule.run()
    schedule.allocate(sizes)
    return schedule


# Reservations

class Tx:
    """Reservations made by one placement; undone together when it fails or is evicted."""

    def __init__(self):
        self.actions = []

    def add(self, undo):
        self.actions.append(undo)

    def undo(self):
        while self.actions:
            self.actions.pop()()


class Holder:
    """A register that keeps what its last event loaded, for uses from the event + delay on.

    Events sit in a modulo table when ii is set. An event's window runs from the cycle after it to
    its last use less the delay, and no other event of the same register may fall inside it.
    """

    def __init__(self, name, delay, ii):
        self.name = name
        self.delay = delay
        self.ii = ii
        self.events = []

    def last(self, e):
        return max([when - self.delay for when, _ in e["uses"]] + [e["tau"]])

    def distance(self, start, end):
        if self.ii:
            return (end - start) % self.ii
        return end - start

    def slot_free(self, tau):
        if self.ii:
            return all((e["tau"] - tau) % self.ii for e in self.events)
        return all(e["tau"] != tau for e in self.events)

    def inside_window(self, tau, skip=None):
        for e in self.events:
            if e is not skip and 1 <= self.distance(e["tau"], tau) <= self.last(e) - e["tau"]:
                return True
        return False

    def clear_range(self, start, end, skip=None):
        """True when no event lies in (start, end]."""
        if self.ii and end - start > self.ii - 1:
            return False
        for e in self.events:
            if e is not skip and 1 <= self.distance(start, e["tau"]) <= end - start:
                return False
        return True

    def find(self, content, when):
        edge = when - self.delay
        for e in self.events:
            if e["content"] == content and e["tau"] <= edge:
                if edge <= self.last(e) or self.clear_range(e["tau"], edge, skip=e):
                    return e
        return None

    def can_open(self, tau, edge):
        return self.slot_free(tau) and not self.inside_window(tau) and self.clear_range(tau, edge)

    def open(self, tau, content, tx, fixed=False):
        e = {"tau": tau, "content": content, "uses": [], "fixed": fixed, "support": Tx()}
        self.events.append(e)
        if fixed:
            tx.add(lambda: self.drop(e))
        return e

    def drop(self, e):
        if e in self.events:
            self.events.remove(e)
            e["support"].undo()

    def add_use(self, e, when, owner, tx):
        use = (when, owner)
        e["uses"].append(use)

        def undo():
            e["uses"].remove(use)
            if not e["uses"] and not e["fixed"]:
                self.drop(e)

        tx.add(undo)


class Table:
    """One entry a cycle (a unit's issue slot or a register file's export port), shared by owners
    that want the same value."""

    def __init__(self, ii):
        self.ii = ii
        self.entries = {}

    def key(self, tau):
        return tau % self.ii if self.ii else tau

    def get(self, tau):
        entry = self.entries.get(self.key(tau))
        return entry[0] if entry else None

    def take(self, tau, value, owner, tx):
        k = self.key(tau)
        entry = self.entries.get(k)
        if entry is not None and entry[0] != value:
            return False
        if entry is None:
            entry = (value, [])
            self.entries[k] = entry
        entry[1].append(owner)

        def undo():
            entry[1].remove(owner)
            if not entry[1]:
                del self.entries[k]

        tx.add(undo)
        return True


# Scheduler

class Placed:
    def __init__(self, op, unit, tau):
        self.op = op
        self.unit = unit
        self.tau = tau
        self.sources = {}
        self.ready = tau + LATENCY.get(unit, 0)


class Write:
    """SRAM write of one word whose values come from several operations."""

    def __init__(self, name, bank, offset, members, mode="own"):
        self.name = name
        self.kind = "write"
        self.bank = bank
        self.offset = offset
        self.mode = mode
        self.members = members
        self.units = [bank]
        self.outputs = []

    def operands(self):
        return [res(name) for _, name in self.members]


def writes_of(ops):
    """One write a word: outputs are (bank, offset, position) in the row's own slot, or with a
    fourth element "absolute" at address offset."""
    words = {}
    for op in ops:
        for output in op.outputs:
            mode = output[3] if len(output) > 3 else "own"
            words.setdefault((output[0], output[1], mode), []).append((output[2], op.name))
    return [Write("w%s_%d" % key[:2], key[0], key[1], sorted(members), key[2])
            for key, members in sorted(words.items())]


class Schedule:
    def __init__(self, machine, ops, ii):
        self.machine = machine
        self.order = list(ops) + writes_of(ops)
        self.ops = {op.name: op for op in self.order}
        self.ii = ii
        self.users = {name: [] for name in self.ops}
        for op in self.order:
            for ref in op.operands():
                if ref[0] == "res":
                    self.users[ref[1]].append(op.name)
        self.placed = {}
        self.tx = {}
        self.units = {u: Table(ii) for u in UNITS}
        self.exports = {(u, k): Table(ii) for u in UNITS for k in range(machine.export_ports)}
        self.inlet = Table(ii)
        self.pipe_sel = Table(ii)
        self.x_loads = {j: Table(ii) for j in range(3)}
        self.xn_uses = {}
        self.banks = {b: Holder(b, READ_DELAY, ii) for b in BANKS}
        self.latch_map = LATCHES
        self.latches = {key: Holder("al", 1, ii) for key in LATCHES}
        self.lanes = {(w, p): Holder("wd", 1, ii) for w in STAGING for p in range(4)}
        self.rf_uses = {}
        self.staged = {}
        self.word_span = 40
        self.fixed = {}
        self.reserved = {}
        self.fresh_reads = False

    # operand access
    def read_mem(self, bank, content, when, owner, tx):
        holder = self.banks[bank]
        edge = when - READ_DELAY
        e = holder.find(content, when)
        if e is not None and edge > holder.last(e) and self.fresh_reads:
            # a read right before the use keeps the windows short, which a short kernel needs
            if holder.can_open(edge, edge):
                e = holder.open(edge, content, tx)
        if e is None:
            low = 0
            if self.ii:
                low = max(low, edge - self.ii + 1)
            for tau in range(edge, low - 1, -1):
                if holder.can_open(tau, edge):
                    e = holder.open(tau, content, tx)
                    break
            if e is None:
                return False
        holder.add_use(e, when, owner, tx)
        return True

    def use_latch(self, key, content, when, owner, tx):
        holder = self.latches[key]
        e = holder.find(content, when)
        if e is None:
            bank, position = self.latch_map[key]
            edge = when - 1
            low = edge - self.ii + 1 if self.ii else 0
            for tau in range(edge, max(low, 0) - 1, -1):
                if not holder.can_open(tau, edge):
                    continue
                candidate = holder.open(tau, content, tx)
                if self.read_mem(bank, content, tau, ("latch", id(candidate)), candidate["support"]):
                    e = candidate
                    break
                holder.drop(candidate)
            if e is None:
                return False
        holder.add_use(e, when, owner, tx)
        return True

    def note_rf(self, name, tau, owner, tx):
        uses = self.rf_uses.setdefault(name, [])
        use = (tau, owner)
        uses.append(use)
        tx.add(lambda: uses.remove(use))

    def source(self, unit, port, ref, tau, owner, tx):
        sources = self.machine.ports[(unit, port)]
        kind = ref[0]
        if kind == "res":
            producer = self.placed.get(ref[1])
            if producer is None:
                return None
            if tau == producer.ready and ("byp", producer.unit) in sources:
                return ("byp", producer.unit)
            if tau <= producer.ready:
                return None
            if ("rf", producer.unit) in sources:
                self.note_rf(ref[1], tau, owner, tx)
                return ("rf", producer.unit, ref[1])
            if ("x", producer.unit) in sources:
                for k in range(self.machine.export_ports):
                    if self.exports[(producer.unit, k)].take(tau, (ref[1], tau), owner, tx):
                        self.note_rf(ref[1], tau, owner, tx)
                        return ("x", producer.unit, ref[1], k)
            return None
        if kind == "mem":
            _, bank, mode, offset, position, first = ref
            content = (mode, offset)
            if ("rq", bank, position) in sources and (first is None or port == "B"):
                mark = Tx()
                if self.read_mem(bank, content, tau, owner, mark):
                    tx.actions += mark.actions
                    return ("rq", bank, position, first)
                mark.undo()
            if first is None:
                for m in range(3):
                    key = (unit, m)
                    if ("al", unit, m) in sources and self.latch_map.get(key) == (bank, position):
                        mark = Tx()
                        if self.use_latch(key, content, tau, owner, mark):
                            tx.actions += mark.actions
                            return ("al", unit, m)
                        mark.undo()
            return None
        if kind == "k":
            return ref if ("k", ref[1]) in sources else None
        if kind == "yl":
            if ("yl", ref[1]) not in sources or not self.inlet.take(tau, tau, owner, tx):
                return None
            return ref
        if kind == "xn":
            if ("xn", ref[1]) not in sources or not self.pipe_sel.take(tau, tau, owner, tx):
                return None
            self.xn_uses.setdefault(ref[1], []).append(tau)
            tx.add(lambda m=ref[1], t=tau: self.xn_uses[m].remove(t))
            return ref
        raise ValueError(ref)

    # placement of one operation
    def try_op(self, op, unit, tau):
        if op.kind == "write":
            return self.try_write(op, tau)
        if self.units[unit].get(tau) is not None:
            return None
        tx = Tx()
        placed = Placed(op, unit, tau)
        if op.kind == "rcp":
            pairings = [(("A", op.a),)]
        else:
            pairings = [(("A", op.a), ("B", op.b), ("C", op.c)), (("A", op.b), ("B", op.a), ("C", op.c))]
        for pairing in pairings:
            ok = True
            for port, ref in pairing:
                choice = self.source(unit, port, ref, tau, op.name, tx)
                if choice is None:
                    ok = False
                    break
                placed.sources[port] = choice
            if ok and all(self.reachable_lane(unit, *out[:3]) for out in op.outputs) and self.word_span_ok(op, placed.ready):
                j = getattr(op, "x_out", None)
                if j is not None and not self.x_loads[j].take(placed.ready + LANE_DELAY, op.name, op.name, tx):
                    tx.undo()
                    placed.sources = {}
                    continue
                self.units[unit].take(tau, op.name, op.name, tx)
                return placed, tx
            tx.undo()
            placed.sources = {}
        return None

    def word_span_ok(self, op, ready):
        """The values of one SRAM word must reach their staging lanes within a short span."""
        for output in op.outputs:
            bank, offset = output[0], output[1]
            readies = [ready]
            for other in self.order:
                if other.name != op.name and other.name in self.placed and (bank, offset) in [o[:2] for o in other.outputs]:
                    readies.append(self.placed[other.name].ready)
            if max(readies) - min(readies) > self.word_span:
                return False
        return True

    def reachable_lane(self, unit, bank, offset, position):
        sources = self.machine.staging[(staging_of(bank, offset), position)]
        return ("byp", unit) in sources or ("x", unit) in sources

    def try_write(self, op, tau):
        holder = self.banks[op.bank]
        if not holder.can_open(tau, tau):
            return None
        members = [(position, self.placed.get(name)) for position, name in op.members]
        if any(p is None or tau < p.ready + LANE_DELAY for _, p in members):
            return None
        tx = Tx()
        holder.open(tau, None, tx, fixed=True)
        placed = Placed(op, op.bank, tau)
        for position, producer in members:
            how = self.load_lane(op, position, producer, tau, tx)
            if how is None:
                tx.undo()
                return None
            placed.sources[position] = how
        return placed, tx

    def load_lane(self, op, position, producer, tau, tx):
        staging = staging_of(op.bank, op.offset)
        lane = self.lanes[(staging, position)]
        sources = self.machine.staging[(staging, position)]
        content = (op.offset, producer.op.name)
        e = lane.find(content, tau + 1)
        if e is not None:
            lane.add_use(e, tau + 1, op.name, tx)
            return ("load",)
        candidates = []
        if ("byp", producer.unit) in sources:
            candidates.append(producer.ready + LANE_DELAY)
        if ("x", producer.unit) in sources:
            candidates += list(range(tau, producer.ready, -1))
        for load in candidates:
            if load > tau or not lane.can_open(load, tau):
                continue
            e = lane.open(load, content, tx)
            if load != producer.ready + LANE_DELAY:
                owner = ("lane", id(e))
                if not any(self.exports[(producer.unit, k)].take(load, (producer.op.name, load), owner, e["support"])
                           for k in range(self.machine.export_ports)):
                    lane.drop(e)
                    continue
                self.note_rf(producer.op.name, load, owner, e["support"])
            lane.add_use(e, tau + 1, op.name, tx)
            return ("byp", producer.unit, load) if load == producer.ready + LANE_DELAY else ("x", producer.unit, load)
        return None

    def commit(self, name, placed, tx):
        self.placed[name] = placed
        self.tx[name] = tx

    def evict(self, name):
        if name in self.fixed:
            raise RuntimeError("fixed operation %s evicted" % name)
        if name in self.placed:
            self.tx.pop(name).undo()
            del self.placed[name]

    def estart(self, op):
        tau = 0
        for ref in op.operands():
            if ref[0] == "res" and ref[1] in self.placed:
                tau = max(tau, self.placed[ref[1]].ready)
            elif ref[0] == "mem":
                tau = max(tau, READ_DELAY)
        return tau

    def heights(self):
        memo = {}

        def height(name):
            if name not in memo:
                op = self.ops[name]
                latency = 1 if op.kind == "write" else LATENCY[op.units[0]]
                memo[name] = latency + max([height(u) for u in self.users[name]] or [0])
            return memo[name]

        return {name: height(name) for name in self.ops}

    def place_at(self, op, tau, evicting):
        for unit in op.units:
            occupant = None
            if evicting and op.kind != "write":
                occupant = self.units[unit].get(tau)
                if occupant in self.fixed:
                    continue
                if occupant is not None:
                    old = self.placed[occupant]
                    self.evict(occupant)
            found = self.try_op(op, unit, tau)
            if found is not None:
                self.commit(op.name, *found)
                if occupant is not None:
                    self.evicted.add(occupant)
                return True
            if occupant is not None and not self.place_at_exact(old):
                self.evicted.add(occupant)
        return False

    def run(self, budget=30, jitter=None):
        """Iterative modulo scheduling: operations by height, each in the first free cycle of a
        window of ii cycles from its earliest start, else forced in and the occupant evicted."""
        heights = self.heights()
        if jitter:
            heights = {n: h + jitter(n) for n, h in heights.items()}
        rank = {op.name: index for index, op in enumerate(self.order)}
        unscheduled = set(self.ops)
        for bank, cycles in self.reserved.items():
            for tau in cycles:
                self.banks[bank].open(tau, ("reserved", 0), Tx(), fixed=True)
        for name in self.topological(self.fixed):
            unit, tau = self.fixed[name]
            found = self.try_op(self.ops[name], unit, tau)
            if found is None:
                raise RuntimeError("fixed operation %s does not fit at %d on %s" % (name, tau, unit))
            self.commit(name, *found)
            unscheduled.discard(name)
        previous = {}
        steps = budget * len(self.ops)
        window = self.ii or 64
        import time
        began = time.time()
        while unscheduled:
            steps -= 1
            if time.time() - began > 20:
                raise RuntimeError("time limit, %d unscheduled" % len(unscheduled))
            if steps < 0:
                raise RuntimeError("budget spent, %d unscheduled: %s" % (len(unscheduled), sorted(unscheduled)[:6]))
            name = max(unscheduled, key=lambda n: (heights[n], -rank[n]))
            op = self.ops[name]
            if any(ref[1] not in self.placed for ref in op.operands() if ref[0] == "res"):
                # a producer was evicted: take it first
                producer = next(ref[1] for ref in op.operands() if ref[0] == "res" and ref[1] not in self.placed)
                unscheduled.add(producer)
                name = producer
                op = self.ops[name]
            start = self.estart(op)
            self.evicted = set()
            done = False
            for tau in range(start, start + window):
                if self.place_at(op, tau, False):
                    done = True
                    break
            if not done:
                forced = start if name not in previous or start > previous[name] else previous[name] + 1
                for tau in range(forced, forced + 2 * window):
                    if self.place_at(op, tau, True):
                        done = True
                        break
            if not done:
                raise RuntimeError("no place for %s from %d" % (name, start))
            previous[name] = tau
            unscheduled.discard(name)
            unscheduled |= self.evicted
            # users placed against an earlier placement are checked again
            for user in self.users[name]:
                if user in self.placed and user not in self.fixed:
                    old = self.placed[user]
                    self.evict(user)
                    if not self.place_at_exact(old):
                        unscheduled.add(user)

    def topological(self, names):
        done = []
        for op in self.order:
            if op.name in names:
                done.append(op.name)
        return done

    def place_at_exact(self, old):
        found = self.try_op(old.op, old.unit, old.tau)
        if found is None:
            return False
        self.commit(old.op.name, *found)
        return True

    # reports
    def length(self):
        return max(p.ready for p in self.placed.values()) + 2

    def mem_events(self, mode):
        found = []
        for bank, holder in self.banks.items():
            for e in holder.events:
                if e["content"] is not None and e["content"][0] == mode:
                    found.append((bank, e["content"][1], e["tau"], holder.last(e)))
        return found

    def x_recurrence(self, gap):
        """Slack of each x register: the pipe's next row reads it gap cycles later at the earliest."""
        slack = {}
        for j, table in self.x_loads.items():
            for key, (name, owners) in table.entries.items():
                loaded = self.placed[name].ready + LANE_DELAY
                slack[("x", j)] = gap + min(self.xn_uses[j]) - loaded - 1
        return slack

    def recurrence(self, gap, mode="prev"):
        """Slack of every word that one row writes and the pipe's next row reads, gap cycles later."""
        slack = {}
        for name, placed in self.placed.items():
            if placed.op.kind != "write":
                continue
            key = (placed.op.bank, placed.op.offset)
            reads = [tau for bank, offset, tau, _ in self.mem_events(mode) if (bank, offset) == key]
            if reads:
                slack[key] = gap + min(reads) - placed.tau - 1
        return slack

    # register allocation
    def lifetimes(self):
        """(unit, first cycle held, last cycle read, value) of every value read from a register file."""
        spans = []
        for name, uses in self.rf_uses.items():
            if uses:
                placed = self.placed[name]
                spans.append((placed.unit, placed.ready + 1, max(t for t, _ in uses), name))
        return spans

    def max_live(self):
        live = {}
        for unit, start, end, _ in self.lifetimes():
            for t in range(start, end + 1):
                key = (unit, t % self.ii if self.ii else t)
                live[key] = live.get(key, 0) + 1
        return {u: max([n for (v, _), n in live.items() if v == u] + [0]) for u in UNITS}

    def allocate(self, sizes=None):
        """Rotating registers: row k reads register r of a file of size n at (r + k) mod n.

        Values are placed greedily by first cycle; a file grows by one register until every value
        fits next to the copies of the rows before and after it.
        """
        self.registers = {}
        self.rf_size = {}
        spans = self.lifetimes()
        reach = 1 + max([end - start for _, start, end, _ in spans] + [0]) // self.ii if self.ii else 0
        for unit in UNITS:
            mine = sorted((s, e, n) for u, s, e, n in spans if u == unit)
            size = max(1, self.max_live()[unit])
            if sizes is not None:
                size = sizes[unit]
            while True:
                done = {}
                for start, end, name in mine:
                    for r in range(size):
                        if all(not self.clash(r, start, end, rv, sv, ev, size, reach) for rv, sv, ev in done.values()):
                            done[name] = (r, start, end)
                            break
                    else:
                        break
                else:
                    break
                if sizes is not None:
                    raise RuntimeError("%s needs more than its %d registers" % (unit, size))
                size += 1
            self.rf_size[unit] = size if mine or sizes is not None else 0
            for name, (r, _, _) in done.items():
                self.registers[name] = r
        return self.rf_size

    def clash(self, r, start, end, rv, sv, ev, size, reach):
        for d in range(-reach, reach + 1):
            shift = d * (self.ii or 0)
            if (r - rv - d) % size == 0 and start <= ev + shift and sv + shift <= end:
                return True
        return False

    # control words
    def stage(self, tau):
        return tau // self.ii if self.ii else 0

    def kernel(self):
        """The control words of the template folded onto the kernel: one dict a cycle.

        Every field carries the stage of the row it belongs to (template cycle // ii), from which
        the lane finds the row's context and its register rotation.
        """
        ii = self.ii or self.length()
        words = [{"issue": {}, "wb": {}, "x": {}, "bank": {}, "latch": {}, "lane": {}, "yl": {}} for _ in range(ii)]

        def put(tau, kind, key, value):
            word = words[tau % ii]
            if key in word[kind]:
                raise RuntimeError("two %s fields for %s in cycle %d" % (kind, key, tau % ii))
            word[kind][key] = value

        for name, placed in self.placed.items():
            op = placed.op
            if op.kind == "write":
                staging = staging_of(op.bank, op.offset)
                put(placed.tau, "bank", op.bank, (self.stage(placed.tau), "write", op.mode, op.offset, staging))
                continue
            fields = {"stage": self.stage(placed.tau), "negate": op.negate}
            for port, choice in placed.sources.items():
                fields[port] = self.encode_source(choice, placed.tau)
            put(placed.tau, "issue", placed.unit, fields)
            if name in self.registers:
                put(placed.ready, "wb", placed.unit, (self.stage(placed.ready), self.registers[name]))
        for (unit, port), table in self.exports.items():
            for key, (value, owners) in table.entries.items():
                name, tau = value
                put(tau, "x", (unit, port), (self.stage(tau), self.registers[name]))
        for key, (tau, owners) in self.inlet.entries.items():
            put(tau, "yl", "inlet", self.stage(tau))
        for key, (tau, owners) in self.pipe_sel.entries.items():
            put(tau, "yl", "pipe", self.stage(tau))
        for j, table in self.x_loads.items():
            for key, (name, owners) in table.entries.items():
                tau = self.placed[name].ready + LANE_DELAY
                put(tau, "yl", "x%d" % j, self.stage(tau))
        for bank, holder in self.banks.items():
            for e in holder.events:
                if e["content"] is not None and e["content"][0] != "reserved":
                    mode, offset = e["content"]
                    put(e["tau"], "bank", bank, (self.stage(e["tau"]), "read", mode, offset, None))
        for key, holder in self.latches.items():
            for e in holder.events:
                put(e["tau"], "latch", key, self.stage(e["tau"]))
        for (staging, position), holder in self.lanes.items():
            for e in holder.events:
                offset, name = e["content"]
                unit = self.placed[name].unit
                how = self.staged_source(name, e["tau"])
                put(e["tau"], "lane", (staging, position), (self.stage(e["tau"]), how))
        return words

    def staged_source(self, name, tau):
        placed = self.placed[name]
        if tau == placed.ready + LANE_DELAY:
            return ("byp", placed.unit)
        for (unit, port), table in self.exports.items():
            entry = table.entries.get(tau % self.ii)
            if unit == placed.unit and entry and entry[0] == (name, tau):
                return ("x", unit, port)
        raise RuntimeError("no source for the staging load of %s" % name)

    def encode_source(self, choice, tau):
        kind = choice[0]
        if kind == "rf":
            return ("rf", self.registers[choice[2]])
        if kind == "x":
            return ("x", choice[1], choice[3])
        if kind == "rq":
            return choice
        return choice


# Programs

FORWARD_SEED = 67


def jitter_of(seed):
    import random
    rnd = random.Random(seed)
    table = {}

    def jitter(name):
        if name not in table:
            table[name] = rnd.uniform(0, 6) if seed else 0
        return table[name]

    return jitter


def forward_schedule(seed=None):
    """The forward row template: the modulo schedule of the recorded seed, registers allocated."""
    schedule = Schedule(Machine(), forward_ops(), FORWARD_II)
    schedule.run(jitter=jitter_of(FORWARD_SEED if seed is None else seed))
    slack = schedule.recurrence(SLOT_GAP * FORWARD_II)
    if min(slack.values()) < 0:
        raise RuntimeError("the template misses the row recurrence: %s" % slack)
    if schedule.length() > MAX_TEMPLATE[FORWARD_II]:
        raise RuntimeError("the forward template is %d cycles long" % schedule.length())
    schedule.allocate()
    return schedule


BACK_SEED = 0
OUTPUT_READ = 0


BACK_E_START = 4
BACK_C_START = BACK_E_START + 21


BACK_SHIFT = (-1, -1)


def back_placement(start=None, gap=None, shift=None):
    """Issue cycles of the back row, by construction.

    The E links of chain j issue at E + 6m and its C' links at C + 6k, and chain 2 is shifted
    by a cycle or two. C - E is odd, so the six issue cycles of every FMA fall in distinct
    kernel cycles; the shift of chain 2 keeps the two words of E0 (C'02 and C'22) apart.
    """
    start = BACK_E_START if start is None else start
    gap = BACK_C_START - BACK_E_START if gap is None else gap
    shift_e, shift_c = BACK_SHIFT if shift is None else shift
    fixed = {}
    for j in range(3):
        for m in range(3):
            fixed["e%d_%d" % (j, m)] = ("F%d" % j, start + (shift_e if j == 2 else 0) + 6 * m)
        for k, m in enumerate((2, 1, 0)):
            fixed["c%d_%d" % (j, m)] = ("F%d" % j, start + gap + (shift_c if j == 2 else 0) + 6 * k)
    return fixed


def back_schedule(sizes, seed=None, placement=None, output_read=None):
    """The back row template on the register files of the forward template."""
    schedule = Schedule(Machine(), back_ops(), BACK_II)
    schedule.reserved = {"E1": [OUTPUT_READ if output_read is None else output_read]}
    schedule.fixed = placement or back_placement()
    schedule.fresh_reads = True
    schedule.run(jitter=jitter_of(BACK_SEED if seed is None else seed))
    slack = schedule.x_recurrence(SLOT_GAP * BACK_II)
    if min(slack.values()) < 0:
        raise RuntimeError("the back template misses the row recurrence: %s" % slack)
    if schedule.length() > MAX_TEMPLATE[BACK_II]:
        raise RuntimeError("the back template is %d cycles long" % schedule.length())
    schedule.allocate(sizes)
    return schedule


def search_forward(seeds):
    """Seeds that give a template within the recurrence, by register count and length."""
    found = []
    for seed in range(seeds):
        try:
            schedule = forward_schedule(seed)
        except RuntimeError:
            continue
        found.append((sum(schedule.rf_size.values()), schedule.length(), seed, dict(schedule.rf_size)))
    return sorted(found)


# Dense solve of the junction system (lane 0)
#
# Step k of the LU updates columns k+1..18 of rows k+1..17 (column 18 is s, so the forward
# substitution is the trailing update of that column). A row slot takes one row through the
# triples g = k//3 .. 5 of columns 3g+1..3g+3, one triple a cycle on the three FMAs, with
# l_ik on A (from F0), u_kj of the pivot row on B and the running value on C. The first slot of
# a step is the next pivot row: it also writes its triples into the pivot area and sends its
# diagonal to the reciprocal. FMA 0 multiplies l = a r in the cycles a slot leaves it free.

DENSE_STEPS = 17
DENSE_SLOT_MIN = 4
DENSE_PRE = 7
PROLOGUE_MULS = 10
TO_LANE = FMA_LATENCY + LANE_DELAY
Y_REG = 6
FIFO_SIZE = {1: 8, 2: 7}
ORIGINAL_BANKS = ("J3", "J0", "J1", "J2", "J3")
EARLY_BANKS = ("J3", "J2", "J1", "J3", "J1")
LATE_BANKS = ("J3", "J3", "J2", "J1", "J3")
SWITCH_STEP = 5
WORK_BASE = 18
PIVOT_BASE = 64


def dense_shape(k):
    """First triple, idle cycle ahead of it and slot length of step k."""
    first = k // 3
    idle = 1 if k % 3 == 0 else 0
    return first, idle, max(idle + 6 - first, DENSE_SLOT_MIN)


def work_banks(step):
    if step == 0:
        return ORIGINAL_BANKS
    return EARLY_BANKS if step <= SWITCH_STEP else LATE_BANKS


def work_place(row, word, step):
    """Bank and address of word `word` (columns 4w..4w+3) of row `row` as step `step` reads it.

    The junction copy leaves row r in words 3..7 of slot r. Step 0 moves rows 1..17 to odd
    addresses of slots 18..102, five a row; the bank of each word follows one map up to step 5
    and another after it, so that no step's reads and writes meet in a bank.
    """
    if step == 0 or row == 0:
        return ORIGINAL_BANKS[word], 2 * row + (0 if word == 0 else 1)
    return work_banks(step)[word], 2 * (WORK_BASE + 5 * (row - 1) + word) + 1


def pivot_place(k, g):
    """Triple g of pivot row k: E1 for even k, J0 for odd k, odd addresses of slots 64..117."""
    return ("E1" if k % 2 == 0 else "J0"), 2 * (PIVOT_BASE + 6 * (k // 2) + g) + 1


def position_unit(k, p):
    """FMA of triple position p in step k. Steps k = 0 (mod 3) swap positions 0 and 1, so that
    column k+1 always falls to FMA 1 or 2, into whose file it goes for the next l, while FMA 0
    keeps the slot's first cycle free."""
    if k % 3 == 0 and p < 2:
        return 1 - p
    return p


def column_unit(k):
    return position_unit(k, k % 3)


def live_positions(k, g):
    return [p for p in range(3) if 3 * g + 1 + p > k]


def triple_words(k, g):
    return sorted({(3 * g + 1 + p) // 4 for p in live_positions(k, g)})


def kernel_free(k, read_banks, write_banks, delays):
    """True when the slots of step k, repeated every slot length, never meet in a bank, never
    disturb a read register that holds a word for two cycles, and never reload a staging lane
    before its word is written."""
    first, idle, length = dense_shape(k)
    accesses = []
    span = {}
    for g in range(first, 6):
        c = idle + g - first
        for w in triple_words(k, g):
            span.setdefault(w, [c, c])[1] = c
        accesses.append((c, pivot_place(k, g)[0], "pivot"))
    for w, (c0, c1) in span.items():
        accesses.append((c0, read_banks[w], ("read", w)))
        accesses.append((c1 + 10 + delays[w], write_banks[w], ("write", w)))
    if k == 0:
        accesses.append((0, "J3", "l"))
    seen = {}
    for offset, bank, what in accesses:
        if (offset % length, bank) in seen:
            return False
        seen[(offset % length, bank)] = what
    for w, (c0, c1) in span.items():
        for x in range(c0 + 1, c1 + 1):
            if seen.get((x % length, read_banks[w]), ("read", w)) != ("read", w):
                return False
    for w, (c0, c1) in span.items():
        window = set(x % length for x in range(c0 + 10, c1 + 11 + delays[w]))
        for other, (d0, d1) in span.items():
            if other != w and write_banks[other] == write_banks[w]:
                if any((c + 10) % length in window for c in range(d0, d1 + 1)):
                    return False
    return True


def write_delays():
    """Per step and word, 0 or 1 cycles that a word waits in its staging register."""
    import itertools
    table = []
    for k in range(DENSE_STEPS):
        reads, writes = work_banks(k), work_banks(k + 1)
        for delays in sorted(itertools.product((0, 1), repeat=5), key=sum):
            if kernel_free(k, reads, writes, delays):
                table.append(delays)
                break
        else:
            raise RuntimeError("no write delays for dense step %d" % k)
    return table


class DenseControl:
    """Decoded control of one execute cycle, as the lane's execute registers hold it."""

    def __init__(self):
        self.fma = [None, None, None]
        self.wb = {}
        self.rc = None
        self.rc_wb = None
        self.x_regs = {}
        self.banks = {}
        self.lanes = {}
        self.expect = []
        self.y = None
        self.held = {}

    def issue(self, unit, op, why):
        if self.fma[unit] is not None:
            raise RuntimeError("F%d issued twice (%s, %s)" % (unit, self.fma[unit]["why"], why))
        op["why"] = why
        self.fma[unit] = op

    def write_back(self, unit, reg):
        if unit in self.wb:
            raise RuntimeError("%s written back twice" % unit)
        self.wb[unit] = reg

    def hold(self, bank, why):
        if bank in self.banks:
            raise RuntimeError("bank %s accessed while %s is held" % (bank, why))
        self.held[bank] = why

    def access(self, bank, address, write, why):
        if bank in self.held:
            raise RuntimeError("bank %s accessed while %s is held (%s)" % (bank, self.held[bank], why))
        if bank in self.banks:
            raise RuntimeError("bank %s accessed twice (%s, %s)" % (bank, self.banks[bank][2], why))
        self.banks[bank] = (address, write, why)

    def port(self, name, reg):
        if self.x_regs.get(name, reg) != reg:
            raise RuntimeError("export port %s asked for two registers" % (name,))
        self.x_regs[name] = reg

    def lane(self, staging, position, unit):
        if (staging, position) in self.lanes:
            raise RuntimeError("staging lane %s.%d loaded twice" % (staging, position))
        self.lanes[(staging, position)] = unit


def fma_op(a, b, c, negate, a_reg=0, c_reg=0, b_const=0):
    return {"a": a, "b": b, "c": c, "negate": negate, "a_reg": a_reg, "c_reg": c_reg, "b_const": b_const}


A_CODE = {source: code for code, source in enumerate(A_SOURCES)}
B_CODE = {source: code for code, source in enumerate(B_SOURCES_ALL)}
C_CODE = {source: code for code, source in enumerate(C_SOURCES)}
NEGATIVE_ZERO = C_CODE[("k", NEG_ZERO)]


class StepConflict(RuntimeError):
    def __init__(self, step, text):
        RuntimeError.__init__(self, "step %d: %s" % (step, text))
        self.step = step


class DenseSchedule:
    """Control words of the dense solve, by cycle from the sequencer's first fetch.

    The fetch stage decides in cycle t what the execute stage does in t+3: the row slot and
    its triple, and whether FMA 0, when the slot leaves it free, multiplies the next l. Reads are
    decoded in t itself, staging loads and writes seven cycles after the issue. A slot starts
    when its l is in F0 by its first triple; the first slot of a step also waits the step's gap
    after the previous slot start. A multiply goes when its r is in the reciprocal's file and its
    column value in the FIFO of F1 or F2.
    """

    def __init__(self, gaps, delays):
        self.gaps = gaps
        self.delays = delays
        self.words = {}
        self.r_ready = {}
        self.mul_fetch = {}
        self.fifo = {unit: {"head": 0, "tail": 0, "ready": []} for unit in (1, 2)}
        self.peak = {1: 0, 2: 0}
        self.log = []
        self.last = None
        self.done = None

    def at(self, t):
        return self.words.setdefault(t, DenseControl())

    # column values wait in F1 or F2 for their multiply, first in first out
    def fifo_push(self, unit, ready):
        fifo = self.fifo[unit]
        reg = fifo["tail"] % FIFO_SIZE[unit]
        fifo["tail"] += 1
        fifo["ready"].append(ready)
        if fifo["tail"] - fifo["head"] > FIFO_SIZE[unit]:
            raise RuntimeError("F%d holds more than %d column values" % (unit, FIFO_SIZE[unit]))
        self.peak[unit] = max(self.peak[unit], fifo["tail"] - fifo["head"])
        return reg

    def fifo_ready(self, unit, t):
        fifo = self.fifo[unit]
        return fifo["head"] < fifo["tail"] and fifo["ready"][fifo["head"]] <= t

    def fifo_pop(self, unit):
        fifo = self.fifo[unit]
        reg = fifo["head"] % FIFO_SIZE[unit]
        fifo["head"] += 1
        return reg

    # l_ik = a_ik r_k on FMA 0
    def mul(self, t, k, row):
        u = t + READ_DELAY
        word = self.at(u)
        if k == 0:
            self.at(t).access("J3", 2 * row, False, "S%d,0" % row)
            word.expect.append(("J3", 2 * row))
            b = B_CODE[("rq", "J3", 0)]
        else:
            unit = column_unit(k - 1)
            reg = self.fifo_pop(unit)
            word.port(("F%d" % unit, 0), reg)
            b = B_CODE[("x", "F%d" % unit, 0)]
        word.port(("RC", 0), k % 4)
        word.issue(0, fma_op(A_CODE[("x", "RC", 0)], b, NEGATIVE_ZERO, False), "l%d,%d" % (row, k))
        self.at(u + FMA_LATENCY).write_back("F0", row)
        self.mul_fetch[(k, row)] = t

    # one triple of a row slot
    def triple(self, t, k, row, g, lookahead):
        u = t + READ_DELAY
        first, _, _ = dense_shape(k)
        live = live_positions(k, g)
        previous = set(triple_words(k, g - 1)) if g > first else set()
        for w in triple_words(k, g):
            if w not in previous:
                bank, address = work_place(row, w, k)
                self.at(t).access(bank, address, False, "row %d word %d" % (row, w))
                if g < 5 and w in triple_words(k, g + 1):
                    self.at(t + 1).hold(bank, "row %d word %d" % (row, w))
        pivot_bank, pivot_address = pivot_place(k, g)
        self.at(t).access(pivot_bank, pivot_address, False, "pivot %d triple %d" % (k, g))
        word = self.at(u)
        word.expect.append((pivot_bank, pivot_address))
        a_source = [(A_CODE[("rf",)], None), (A_CODE[("x", "F0", 0)], ("F0", 0)), (A_CODE[("x", "F0", 1)], ("F0", 1))]
        for p in live:
            unit = position_unit(k, p)
            column = 3 * g + 1 + p
            bank, address = work_place(row, column // 4, k)
            word.expect.append((bank, address))
            code, port = a_source[unit]
            if port:
                word.port(port, row)
            word.issue(unit, fma_op(code, B_CODE[("rq", pivot_bank, p)], C_CODE[("rq", bank, column % 4)], True,
                                    a_reg=row), "a%d,%d step %d" % (row, column, k))

        # column k+1: the reciprocal for the pivot row, the next column value for the others
        if g == first:
            unit = column_unit(k)
            if lookahead:
                self.at(u + FMA_LATENCY).rc = (unit, True)
                self.at(u + FMA_LATENCY + RCP_LATENCY).rc_wb = (k + 1) % 4
                self.r_ready[k + 1] = u + FMA_LATENCY + RCP_LATENCY + 1 - READ_DELAY
            elif k < DENSE_STEPS - 1:
                reg = self.fifo_push(unit, t + FMA_LATENCY + 1)
                self.at(u + FMA_LATENCY).write_back("F%d" % unit, reg)

        # staging loads and writes
        late = self.at(u + TO_LANE)
        for p in live:
            column = 3 * g + 1 + p
            bank, _ = work_place(row, column // 4, k + 1)
            late.lane(bank, column % 4, position_unit(k, p))
            if lookahead:
                late.lane(pivot_place(k + 1, g)[0], p, position_unit(k, p))
        following = set(triple_words(k, g + 1)) if g < 5 else set()
        for w in triple_words(k, g):
            if w not in following:
                bank, address = work_place(row, w, k + 1)
                self.at(u + TO_LANE + self.delays[k][w]).access(bank, address, True, "row %d word %d" % (row, w))
        if lookahead:
            # Step 0 still reads word 1 of its rows from J0, where the last pivot triple would meet
            # the read of the third row, so that triple waits two cycles in its staging register.
            delay = 2 if k == 0 and g == 5 else 0
            bank, address = pivot_place(k + 1, g)
            self.at(u + TO_LANE + delay).access(bank, address, True, "pivot %d triple %d" % (k + 1, g))

    # row 0 into the pivot triples of step 0, S00 into the reciprocal
    def prepass(self):
        def through(column):
            bank = ORIGINAL_BANKS[column // 4]
            return fma_op(A_CODE[("yl", 0)], 0, C_CODE[("rq", bank, column % 4)], False, b_const=2)

        for c in range(DENSE_PRE):
            u = c + READ_DELAY
            word = self.at(u)
            if c == 0:
                self.at(c).access("J3", 0, False, "row 0 word 0")
                word.expect.append(("J3", 0))
                word.issue(0, through(0), "S0,0")
                self.at(u + FMA_LATENCY).rc = (0, True)
                self.at(u + FMA_LATENCY + RCP_LATENCY).rc_wb = 0
                self.r_ready[0] = u + FMA_LATENCY + RCP_LATENCY + 1 - READ_DELAY
                continue
            g = c - 1
            previous = set(triple_words(0, g - 1)) if g > 0 else {0}
            for w in triple_words(0, g):
                if w not in previous:
                    bank, address = work_place(0, w, 0)
                    self.at(c).access(bank, address, False, "row 0 word %d" % w)
            late = self.at(u + TO_LANE)
            for p in range(3):
                column = 3 * g + 1 + p
                word.expect.append(work_place(0, column // 4, 0))
                word.issue(p, through(column), "S0,%d" % column)
                late.lane("E1", p, p)
            late.access(*pivot_place(0, g), True, "pivot 0 triple %d" % g)

    def build(self):
        self.prepass()
        mul_order = [(k, row) for k in range(DENSE_STEPS) for row in range(k + 1, 18)]
        slot_order = [(k, row) for k, row in mul_order]
        next_mul = 0
        next_slot = 0
        current = None
        step_last = None
        t = DENSE_PRE
        while True:
            # slot of this fetch cycle: slots of a step follow each other without a gap
            if current is not None and current[2] < current[3] - 1:
                current = current[:2] + (current[2] + 1, current[3])
            else:
                current = None
                k, row = slot_order[next_slot]
                _, idle, length = dense_shape(k)
                decided = self.mul_fetch.get((k, row))
                ready = decided is not None and t >= decided + 7 - idle
                if k == 0 and next_mul < PROLOGUE_MULS:
                    ready = False
                if row == k + 1 and k > 0 and t < step_last + self.gaps[k]:
                    ready = False
                if ready:
                    current = (k, row, 0, length)
                    step_last = t
                    next_slot += 1
                    if k == DENSE_STEPS - 1:
                        self.last = t
                elif row != k + 1:
                    raise RuntimeError("row %d of step %d not ready at its turn" % (row, k))

            # FMA 0 is free when no slot runs, in a slot's first cycle and past its triples
            free = True
            if current is not None:
                k, row, c, _ = current
                first, idle, _ = dense_shape(k)
                free = c == 0 or c >= idle + 6 - first
            if free and next_mul < len(mul_order):
                k, row = mul_order[next_mul]
                column_ready = k == 0 or self.fifo_ready(column_unit(k - 1), t)
                if self.r_ready.get(k, 1 << 30) <= t and column_ready:
                    self.mul(t, k, row)
                    next_mul += 1

            if current is not None:
                k, row, c, length = current
                first, idle, _ = dense_shape(k)
                self.log.append((t, k, row, c))
                if idle <= c < idle + 6 - first:
                    try:
                        self.triple(t, k, row, first + c - idle, row == k + 1)
                    except RuntimeError as error:
                        raise StepConflict(k, str(error))
                if k == DENSE_STEPS - 1 and c == length - 1:
                    break
            t += 1
        self.back(self.last)
        return self

    # back substitution, by column from y17, at fixed offsets from the last slot's fetch
    def back(self, start):
        u = start + READ_DELAY

        # y17 = z17 r17 on FMA 2
        issue = u + 17
        bank, address = pivot_place(17, 5)
        self.at(issue - READ_DELAY).access(bank, address, False, "z17")
        word = self.at(issue)
        word.expect.append((bank, address))
        word.port(("RC", 0), 17 % 4)
        word.issue(2, fma_op(A_CODE[("x", "RC", 0)], B_CODE[("rq", bank, 2)], NEGATIVE_ZERO, False), "y17")
        y17 = issue + FMA_LATENCY
        self.at(y17).write_back("F2", Y_REG)
        self.at(y17).y = (17, 2)

        # t_i = z_i into register i/3 of FMA i%3; one cycle is skipped where the last slot writes J1
        for i in range(16, -1, -1):
            issue = u + 1 + (16 - i) + (1 if i <= 7 else 0)
            bank, address = work_place(i, 4, i)
            self.at(issue - READ_DELAY).access(bank, address, False, "z%d" % i)
            word = self.at(issue)
            word.expect.append((bank, address))
            word.issue(i % 3, fma_op(A_CODE[("yl", 0)], 0, C_CODE[("rq", bank, 2)], False, b_const=2), "z%d" % i)
            self.at(issue + FMA_LATENCY).write_back("F%d" % (i % 3), i // 3)

        # window m: y_m is known at its start, t_{m-1} takes its last term and gives y_{m-1}
        for m in range(17, 0, -1):
            begin = y17 + 12 * (17 - m)
            unit = (m - 1) % 3
            column = m - 1
            bank, address = pivot_place(m - 1, column // 3)
            self.at(begin - READ_DELAY).access(bank, address, False, "u%d,%d" % (m - 1, m))
            word = self.at(begin)
            word.expect.append((bank, address))
            word.issue(unit, fma_op(A_CODE[("byp", "F%d" % (m % 3))], B_CODE[("rq", bank, column % 3)],
                                    C_CODE[("rf",)], True, c_reg=(m - 1) // 3), "t%d last" % (m - 1))
            word = self.at(begin + FMA_LATENCY)
            word.port(("RC", 0), (m - 1) % 4)
            word.issue(unit, fma_op(A_CODE[("byp", "F%d" % unit)], B_CODE[("x", "RC", 0)], NEGATIVE_ZERO, False),
                       "y%d" % (m - 1))
            self.at(begin + 2 * FMA_LATENCY).write_back("F%d" % unit, Y_REG)
            self.at(begin + 2 * FMA_LATENCY).y = (m - 1, unit)
            for i in range(m - 2, -1, -1):
                q = (m - 2 - i) // 2
                issue = begin + 1 + q + (1 if q >= 5 else 0)
                bank, address = pivot_place(i, column // 3)
                self.at(issue - READ_DELAY).access(bank, address, False, "u%d,%d" % (i, m))
                word = self.at(issue)
                word.expect.append((bank, address))
                owner = m % 3
                if i % 3 == owner:
                    code = A_CODE[("rf",)]
                else:
                    port = 0 if i % 3 == (owner + 1) % 3 else 1
                    code = A_CODE[("x", "F%d" % owner, port)]
                    word.port(("F%d" % owner, port), Y_REG)
                word.issue(i % 3, fma_op(code, B_CODE[("rq", bank, column % 3)], C_CODE[("rf",)], True,
                                         a_reg=Y_REG, c_reg=i // 3), "t%d,%d" % (i, m))
                self.at(issue + FMA_LATENCY).write_back("F%d" % (i % 3), i // 3)

            # r_{m-1} again, a window ahead (the file still holds r14..r17 from the LU)
            if m <= 14:
                issue = begin - 11
                helper = m % 3
                row = m - 1
                bank, address = work_place(row, row // 4, row)
                self.at(issue - READ_DELAY).access(bank, address, False, "u%d,%d" % (row, row))
                word = self.at(issue)
                word.expect.append((bank, address))
                word.issue(helper, fma_op(A_CODE[("yl", 0)], 0, C_CODE[("rq", bank, row % 4)], False, b_const=2),
                           "u%d,%d" % (row, row))
                self.at(issue + FMA_LATENCY).rc = (helper, True)
                self.at(issue + FMA_LATENCY + RCP_LATENCY).rc_wb = row % 4
        self.done = y17 + 12 * 17 + 2


def dense_schedule():
    """The schedule with the least gap ahead of each step that keeps every bank access apart."""
    delays = write_delays()
    gaps = [0] * DENSE_STEPS
    for _ in range(300):
        try:
            return DenseSchedule(gaps, delays).build()
        except StepConflict as conflict:
            gaps[conflict.step] += 1
    raise RuntimeError("no conflict-free dense schedule")


def dense_rom_verilog(schedule):
    """Step table of the dense sequencer: gap ahead of the step's first slot, and write delays."""
    lines = ["// generated by model/lane_compiler.py (dense solve step table), do not edit",
             "",
             "module bts_lane_dense_rom (",
             "  input  wire [4:0] step,",
             "  output reg  [3:0] gap,",
             "  output reg  [4:0] delay",
             ");",
             "",
             "  always @(*) begin",
             "    case (step)"]
    for k in range(DENSE_STEPS):
        delay = sum(bit << w for w, bit in enumerate(schedule.delays[k]))
        lines.append("      5'd%d: begin gap = 4'd%d; delay = 5'b%s; end" % (k, schedule.gaps[k], format(delay, "05b")))
    lines += ["      default: begin gap = 4'd0; delay = 5'b00000; end", "    endcase", "  end", "", "endmodule", ""]
    return "\n".join(lines)


# Control word layout (least significant field first)

STAGE_BITS = 3
REG_BITS = 5
MODES = {"own": 0, "prev": 1, "next": 2, "base": 3, "absolute": 4}
FIRST = {None: 0, POS_ZERO: 1, MINUS_ONE: 2}


def field_layout():
    fields = []
    for u in FMAS:
        fields += [(u + "_stage", STAGE_BITS), (u + "_a", 5), (u + "_a_reg", REG_BITS), (u + "_negate", 1),
                   (u + "_b", 5), (u + "_b_first", 2), (u + "_c", 5), (u + "_c_reg", REG_BITS),
                   (u + "_wb", 1), (u + "_wb_stage", STAGE_BITS), (u + "_wb_reg", REG_BITS)]
    fields += [("RC_issue", 1), ("RC_stage", STAGE_BITS), ("RC_a", 2), ("RC_wb", 1),
               ("RC_wb_stage", STAGE_BITS), ("RC_wb_reg", 3)]
    for u in UNITS:
        for k in range(2):
            fields += [("X_%s_%d_stage" % (u, k), STAGE_BITS), ("X_%s_%d_reg" % (u, k), REG_BITS)]
    for b in BANKS:
        fields += [(b + "_op", 2), (b + "_stage", STAGE_BITS), (b + "_mode", 3), (b + "_offset", 4)]
    fields += [("E0_staging", 1)]
    for u, m in sorted(LATCHES):
        fields += [("al_%s_%d" % (u, m), 1)]
    for w in STAGING:
        for p in range(4):
            fields += [("wd_%s_%d_load" % (w, p), 1), ("wd_%s_%d_src" % (w, p), 2)]
    fields += [("YL_stage", STAGE_BITS), ("XN_stage", STAGE_BITS)]
    for j in range(3):
        fields += [("XW_%d" % j, 1), ("XW_%d_stage" % j, STAGE_BITS)]
    return fields


def field_positions():
    positions = {}
    low = 0
    for name, width in field_layout():
        positions[name] = (low, width)
        low += width
    return positions, low


def source_code(table, source):
    if source[0] in ("yl", "xn"):
        return table.index((source[0], source[1]))
    if source[0] == "rq" and len(source) == 4:
        source = source[:3]
    if source[0] == "rf" and len(source) > 1:
        source = ("rf",)
    if source[0] == "al":
        source = ("al", source[2] if len(source) > 2 else source[1])
    return table.index(source)


def encode_word(word):
    """Field values of one kernel word."""
    values = {}
    for unit, fields in word["issue"].items():
        if unit == "RC":
            values.update({"RC_issue": 1, "RC_stage": fields["stage"], "RC_a": source_code(RC_SOURCES, fields["A"])})
            continue
        values[unit + "_stage"] = fields["stage"]
        values[unit + "_negate"] = int(bool(fields["negate"]))
        for port, table in (("A", A_SOURCES), ("B", B_SOURCES), ("C", C_SOURCES)):
            source = fields[port]
            values["%s_%s" % (unit, port.lower())] = source_code(table, source)
            if source[0] == "rf":
                values["%s_%s_reg" % (unit, port.lower())] = source[1]
            if port == "B" and source[0] == "rq":
                values[unit + "_b_first"] = FIRST[source[3]]
    for unit, (stage, reg) in word["wb"].items():
        values.update({unit + "_wb": 1, unit + "_wb_stage": stage, unit + "_wb_reg": reg})
    for (unit, port), (stage, reg) in word["x"].items():
        values.update({"X_%s_%d_stage" % (unit, port): stage, "X_%s_%d_reg" % (unit, port): reg})
    for bank, (stage, kind, mode, offset, staging) in word["bank"].items():
        values.update({bank + "_op": 1 if kind == "read" else 2, bank + "_stage": stage,
                       bank + "_mode": MODES[mode], bank + "_offset": offset})
        if bank == "E0" and kind == "write":
            values["E0_staging"] = int(staging == "E0B")
    for (unit, m) in word["latch"]:
        values["al_%s_%d" % (unit, m)] = 1
    for (staging, position), (stage, how) in word["lane"].items():
        values["wd_%s_%d_load" % (staging, position)] = 1
        values["wd_%s_%d_src" % (staging, position)] = source_code(LANE_SOURCES, how)
    if "inlet" in word["yl"]:
        values["YL_stage"] = word["yl"]["inlet"]
    if "pipe" in word["yl"]:
        values["XN_stage"] = word["yl"]["pipe"]
    for j in range(3):
        if "x%d" % j in word["yl"]:
            values.update({"XW_%d" % j: 1, "XW_%d_stage" % j: word["yl"]["x%d" % j]})
    return values


def pack_word(values):
    positions, width = field_positions()
    bits = 0
    for name, value in values.items():
        low, size = positions[name]
        if not 0 <= value < 1 << size:
            raise RuntimeError("field %s value %d does not fit %d bits" % (name, value, size))
        bits |= value << low
    return bits


def unpack_word(bits):
    positions, _ = field_positions()
    return {name: (bits >> low) & ((1 << size) - 1) for name, (low, size) in positions.items()}


def field_groups():
    """Ports of the ROM: consecutive fields of the word, least significant first."""
    groups = []
    for name, width in field_layout():
        if name[:2] in ("F0", "F1", "F2"):
            group = name[:2].lower()
        elif name.startswith("RC_"):
            group = "rc"
        elif name.startswith("X_"):
            group = "x"
        elif name.startswith("al_"):
            group = "latch"
        elif name.startswith("wd_"):
            group = "lane"
        elif name == "E0_staging":
            group = "e0_staging"
        elif name in ("YL_stage", "XN_stage") or name.startswith("XW_"):
            group = "pipe"
        else:
            group = "bank"
        if not groups or groups[-1][0] != group:
            groups.append((group, 0))
        groups[-1] = (group, groups[-1][1] + width)
    return groups


def rom_verilog(module, words, comment):
    """A ROM of packed control words indexed by the kernel cycle, with one output port a field group."""
    _, width = field_positions()
    depth_bits = max(1, (len(words) - 1).bit_length())
    digits = (width + 3) // 4
    groups = field_groups()
    lines = ["// generated by model/lane_compiler.py (%s), do not edit" % comment,
             "",
             "module %s (" % module,
             "  input  wire [%d:0] addr," % (depth_bits - 1)]
    for index, (group, size) in enumerate(groups):
        end = "," if index < len(groups) - 1 else ""
        lines.append("  output wire [%d:0] %s%s" % (size - 1, group, end))
    lines += [");", "", "  reg [%d:0] word;" % (width - 1), "", "  always @(*) begin", "    case (addr)"]
    for index, word in enumerate(words):
        lines.append("      %d'd%d: word = %d'h%0*x;" % (depth_bits, index, width, digits, pack_word(encode_word(word))))
    lines += ["      default: word = %d'h0;" % width, "    endcase", "  end", ""]
    low = 0
    for group, size in groups:
        lines.append("  assign %s = word[%d:%d];" % (group, low + size - 1, low))
        low += size
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def done_cycle(schedule):
    """Template cycle at which the row's last SRAM write has reached its macro."""
    writes = [p.tau for p in schedule.placed.values() if p.op.kind == "write"]
    return max(writes) + 2


def report(schedule, name):
    slack = schedule.recurrence(SLOT_GAP * schedule.ii)
    loads = {u: len(schedule.units[u].entries) for u in UNITS}
    lines = ["%s template: %d cycles, initiation interval %d, done at cycle %d"
             % (name, schedule.length(), schedule.ii, done_cycle(schedule)),
             "  issue slots used: " + ", ".join("%s %d" % (u, loads[u]) for u in UNITS),
             "  rotating registers: " + ", ".join("%s %d" % (u, schedule.rf_size[u]) for u in UNITS)]
    if slack and schedule.ii == FORWARD_II:
        lines.append("  recurrence slack (cycles) by word: "
                     + ", ".join("%s.%d %d" % (b, o, s) for (b, o), s in sorted(slack.items())))
    return "\n".join(lines)


def source_masks(kernels, dense):
    """Select codes that each FMA port takes in any program, as one bit a code.

    The operand muxes of the RTL build only these inputs; a code outside its mask reads the
    port's default value.
    """
    masks = {}
    for words in kernels:
        for word in words:
            values = encode_word(word)
            for unit in FMAS:
                for port in "abc":
                    name = "%s_%s" % (unit, port)
                    if name in values:
                        masks[name] = masks.get(name, 0) | 1 << values[name]
    for control in dense.words.values():
        for index, op in enumerate(control.fma):
            if op is not None:
                for port in "abc":
                    name = "F%d_%s" % (index, port)
                    masks[name] = masks.get(name, 0) | 1 << op[port]
    return {"%s_USED" % name.upper(): masks.get(name, 0) for name in
            ["%s_%s" % (unit, port) for unit in FMAS for port in "abc"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", action="store_true", help="write the ROM files into rtl/")
    parser.add_argument("--out", metavar="FOLDER", help="write the ROM files here instead of rtl/")
    parser.add_argument("--parameters", action="store_true", help="print the lane's RTL parameters")
    parser.add_argument("--search", type=int, metavar="N", help="try seeds 0..N-1 of the forward template")
    args = parser.parse_args()
    if args.search:
        for registers, length, seed, sizes in search_forward(args.search)[:10]:
            print("seed %d: %d registers %s, %d cycles" % (seed, registers, sizes, length))
        return 0
    forward = forward_schedule()
    back = back_schedule(forward.rf_size)
    schur = [schur_schedule(kind, forward.rf_size) for kind in SCHUR_KINDS]
    if args.parameters:
        values = {"PROLOGUE_MULS": PROLOGUE_MULS, "Y_REG": Y_REG}
        values.update({"F0_REGS": forward.rf_size["F0"], "F1_REGS": forward.rf_size["F1"],
                  "F2_REGS": forward.rf_size["F2"], "RC_REGS": forward.rf_size["RC"],
                  "FWD_DONE": done_cycle(forward), "BACK_DONE": done_cycle(back), "OUTPUT_READ": OUTPUT_READ})
        values.update({"SCHUR%d_DONE" % kind: done_cycle(s) for kind, s in zip(SCHUR_KINDS, schur)})
        for name, value in values.items():
            print("%s %d" % (name, value))
        kernels = [forward.kernel(), back.kernel()] + [s.kernel() for s in schur]
        for name, value in source_masks(kernels, dense_schedule()).items():
            print("%s 32'h%08x" % (name, value))
        return 0
    print(report(forward, "forward"))
    print(report(back, "back"))
    print("  x register slack (cycles): " + ", ".join("x%d %d" % (j, s) for (_, j), s in sorted(back.x_recurrence(SLOT_GAP * BACK_II).items())))
    for kind, schedule in zip(SCHUR_KINDS, schur):
        print("Schur program, inlet kind %d: %d cycles, %d FMAs" % (kind, len(schedule.kernel()), len(schedule.ops) - len(writes_of(schedule.order))))
    dense = dense_schedule()
    print("dense solve: %d cycles from dense_start to dense_done (LU to the last slot %d), gaps %s"
          % (dense.done + 3, dense.last, " ".join(str(g) for g in dense.gaps)))
    if args.write or args.out:
        root = args.out or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")
        os.makedirs(root, exist_ok=True)
        roms = [("bts_lane_rom_fwd", forward, "forward row kernel, seed %d" % FORWARD_SEED),
                ("bts_lane_rom_back", back, "back row kernel")]
        roms += [("bts_lane_rom_schur%d" % kind, schedule, "Schur program, inlet kind %d" % kind)
                 for kind, schedule in zip(SCHUR_KINDS, schur)]
        for name, schedule, comment in roms:
            path = os.path.join(root, name + ".v")
            with open(path, "w") as handle:
                handle.write(rom_verilog(name, schedule.kernel(), comment))
            print("wrote %s" % os.path.relpath(path))
        path = os.path.join(root, "bts_lane_dense_rom.v")
        with open(path, "w") as handle:
            handle.write(dense_rom_verilog(dense))
        print("wrote %s" % os.path.relpath(path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
