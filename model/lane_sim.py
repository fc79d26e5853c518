#!/usr/bin/env python3
"""Cycle-accurate model of one sweep lane running the compiled control words, checked against the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import random

import bts_model
import fp32
import lane_compiler as lc

WORDS = 256
# lanes of the block (the bench cases are written for it)
LANES = 1


class Lane:
    """Registers, SRAMs and units of one lane, advanced one clock at a time.

    Each call of cycle() evaluates what the control word of the cycle reads (operands, export
    ports, read registers) and then applies every register update of the clock edge, in the
    order the RTL does: write-backs, latches, staging lanes, the SRAM macros and the address
    registers.
    """

    def __init__(self, rf_size, contexts=lc.ROW_CONTEXTS):
        self.mem = {b: [[0] * 4 for _ in range(WORDS)] for b in lc.BANKS}
        self.addr = {b: 0 for b in lc.BANKS}
        self.write = {b: None for b in lc.BANKS}
        self.rd_out = {b: [0] * 4 for b in lc.BANKS}
        self.rq = {b: [0] * 4 for b in lc.BANKS}
        self.staging = {w: [0] * 4 for w in lc.STAGING}
        self.latch = {key: 0 for key in lc.LATCHES}
        self.rf_size = dict(rf_size)
        self.rf = {u: [0] * max(1, rf_size.get(u, 0)) for u in lc.UNITS}
        self.results = {u: {} for u in lc.UNITS}
        self.late = {u: 0 for u in lc.UNITS}
        self.contexts = [None] * contexts
        self.time = 0
        self.pivots = []
        self.y = [0] * 18
        self.back = False
        self.xreg = [[0] * 3 for _ in range(4)]
        self.retired = []
        self.rd_addr = {b: None for b in lc.BANKS}
        self.rq_addr = {b: None for b in lc.BANKS}
        self.y_out = []

    # SRAM image
    def load_record(self, slot, record):
        for value in range(32):
            bank, offset, position = lc.record_word(value)
            self.mem[bank][2 * slot + offset][position] = record[value] if value < 30 else 0

    def word(self, bank, address):
        return list(self.mem[bank][address % WORDS])

    # one clock
    def row(self, slot, stage):
        """Context of the row a field of the given stage belongs to, and that row's issue slot."""
        index = slot - stage
        if index < 0:
            return None, index
        return self.contexts[index % len(self.contexts)], index

    def register(self, unit, reg, index):
        return (reg + index) % self.rf_size[unit] if self.rf_size.get(unit) else 0

    def source(self, table, code, unit, reg, index, exports, results):
        source = table[code]
        kind = source[0]
        if kind == "yl":
            return self.inlet_values[source[1]]
        if kind == "xn":
            return self.next_values[source[1]]
        if kind == "byp":
            return results[source[1]]
        if kind == "rf":
            return self.rf[unit][self.register(unit, reg, index)]
        if kind == "x":
            return exports[(source[1], source[2])]
        if kind == "al":
            return self.latch[(unit, source[1])]
        if kind == "rq":
            return self.rq[source[1]][source[2]]
        return source[1]

    def address(self, context, mode, offset):
        if mode == lc.MODES["absolute"]:
            return offset
        cell = context["cell"]
        if mode == lc.MODES["prev"]:
            cell -= 1
        elif mode == lc.MODES["next"]:
            cell = context["base"] if context["last"] else cell + 1
        elif mode == lc.MODES["base"]:
            cell = context["base"]
        return (2 * cell + offset) % WORDS

    def cycle(self, bits, slot):
        """One clock of the lane under the packed control word bits."""
        f = lc.unpack_word(bits)
        t = self.time
        results = {u: self.results[u].pop(t, 0) for u in lc.UNITS}
        late = self.late
        self.late = results

        # inlet and pipe selectors
        context, _ = self.row(slot, f["YL_stage"])
        code = context["inlet"] if context is not None else 7
        self.inlet_values = self.y[3 * code:3 * code + 3] if code < 6 else [0, 0, 0]
        context, _ = self.row(slot, f["XN_stage"])
        self.next_values = list(self.xreg[context["pipe"]]) if context is not None else [0, 0, 0]

        # export ports read the register files
        exports = {}
        for unit in lc.UNITS:
            for port in range(2):
                stage = f["X_%s_%d_stage" % (unit, port)]
                index = slot - stage
                exports[(unit, port)] = self.rf[unit][self.register(unit, f["X_%s_%d_reg" % (unit, port)], index)]

        # every unit issues every cycle; results nobody reads are harmless
        for unit in lc.FMAS:
            stage = f[unit + "_stage"]
            context, index = self.row(slot, stage)
            a = self.source(lc.A_SOURCES, f[unit + "_a"], unit, f[unit + "_a_reg"], index, exports, results)
            b = self.source(lc.B_SOURCES, f[unit + "_b"], unit, 0, index, exports, results)
            c = self.source(lc.C_SOURCES, f[unit + "_c"], unit, f[unit + "_c_reg"], index, exports, results)
            first = f[unit + "_b_first"]
            if first and context is not None and context["first"]:
                b = lc.MINUS_ONE if first == 2 else lc.POS_ZERO
            if f[unit + "_negate"]:
                a = fp32.neg(a)
            self.results[unit][t + lc.FMA_LATENCY] = fp32.fma(a, b, c)
        operand = results[lc.RC_SOURCES[f["RC_a"]][1]]
        self.results["RC"][t + lc.RCP_LATENCY] = fp32.rcp(operand)
        if f["RC_issue"]:
            context, _ = self.row(slot, f["RC_stage"])
            if context is not None:
                self.pivots.append(operand)

        # clock edge: register files, latches, staging lanes
        for unit in lc.UNITS:
            if f[unit + "_wb"]:
                context, index = self.row(slot, f[unit + "_wb_stage"])
                if context is not None:
                    self.rf[unit][self.register(unit, f[unit + "_wb_reg"], index)] = results[unit]
        latched = {}
        for key in lc.LATCHES:
            if f["al_%s_%d" % key]:
                bank, position = lc.LATCHES[key]
                latched[key] = self.rq[bank][position]
        staged = {}
        for staging in lc.STAGING:
            for position in range(4):
                if f["wd_%s_%d_load" % (staging, position)]:
                    source = lc.LANE_SOURCES[f["wd_%s_%d_src" % (staging, position)]]
                    staged[(staging, position)] = late[source[1]]

        # SRAM macros see the address registers of the last cycle
        new_rq = {b: list(self.rd_out[b]) for b in lc.BANKS}
        for b in lc.BANKS:
            address = self.addr[b]
            old = list(self.mem[b][address])
            if self.write[b] is not None:
                self.mem[b][address] = list(self.staging[self.write[b]])
            self.rd_out[b] = old
        self.rq = new_rq
        for key, value in latched.items():
            self.latch[key] = value
        for j in range(3):
            if f["XW_%d" % j]:
                context, _ = self.row(slot, f["XW_%d_stage" % j])
                if context is not None:
                    self.xreg[context["pipe"]][j] = late["F%d" % j]
        for key, value in staged.items():
            self.staging[key[0]][key[1]] = value

        # address registers
        for b in lc.BANKS:
            self.write[b] = None
            op = f[b + "_op"]
            if not op:
                continue
            context, _ = self.row(slot, f[b + "_stage"])
            if context is None:
                continue
            self.addr[b] = self.address(context, f[b + "_mode"], f[b + "_offset"])
            if op == 2:
                self.write[b] = "E0B" if b == "E0" and f["E0_staging"] else b
                if self.back and b == "E1":
                    self.retired.append(context["cell"])
        self.time += 1


    def dense_cycle(self, word):
        """One clock of the lane under a decoded control word of the dense solve.

        Every operand read of the read registers is checked against the address the schedule
        meant, and every value read must have been computed.
        """
        t = self.time
        results = {u: self.results[u].pop(t, None) for u in lc.UNITS}
        late = self.late
        self.late = results
        for bank, address in word.expect:
            if self.rq_addr[bank] != address:
                raise RuntimeError("cycle %d: %s read register holds address %s, not %s"
                                   % (t, bank, self.rq_addr[bank], address))
        exports = {key: self.rf[key[0]][reg] for key, reg in word.x_regs.items()}

        def source(table, code, unit, reg):
            kind = table[code]
            if kind[0] == "byp":
                return results[kind[1]]
            if kind[0] == "rf":
                return self.rf[unit][reg]
            if kind[0] == "x":
                return exports[(kind[1], kind[2])]
            if kind[0] == "rq":
                return self.rq[kind[1]][kind[2]]
            if kind[0] == "yl":
                return 0
            if kind[0] == "k":
                return kind[1]
            raise RuntimeError("source %s in the dense solve" % (kind,))

        for index, op in enumerate(word.fma):
            unit = "F%d" % index
            if op is None:
                self.results[unit][t + lc.FMA_LATENCY] = None
                continue
            a = source(lc.A_SOURCES, op["a"], unit, op["a_reg"])
            b = source(lc.B_SOURCES_ALL, op["b"], unit, 0)
            if op["b_const"]:
                b = lc.MINUS_ONE if op["b_const"] == 2 else lc.POS_ZERO
            c = source(lc.C_SOURCES, op["c"], unit, op["c_reg"])
            if None in (a, b, c):
                raise RuntimeError("cycle %d: %s (%s) reads a value nobody computed" % (t, unit, op["why"]))
            if op["negate"]:
                a = fp32.neg(a)
            self.results[unit][t + lc.FMA_LATENCY] = fp32.fma(a, b, c)
        if word.rc is not None:
            index, check = word.rc
            operand = results["F%d" % index]
            self.results["RC"][t + lc.RCP_LATENCY] = fp32.rcp(operand)
            if check:
                self.pivots.append(operand)

        # clock edge
        for unit, reg in word.wb.items():
            if results[unit] is None:
                raise RuntimeError("cycle %d: write-back of %s without a result" % (t, unit))
            self.rf[unit][reg] = results[unit]
        if word.rc_wb is not None:
            self.rf["RC"][word.rc_wb] = results["RC"]
        if word.y is not None:
            self.y_out.append((t + 1, word.y[0], results["F%d" % word.y[1]]))
        staged = {key: late["F%d" % unit] for key, unit in word.lanes.items()}
        new_rq = {b: list(self.rd_out[b]) for b in lc.BANKS}
        new_addr = dict(self.rd_addr)
        for b in lc.BANKS:
            address = self.addr[b]
            old = list(self.mem[b][address])
            if self.write[b] is not None:
                self.mem[b][address] = list(self.staging[self.write[b]])
            self.rd_out[b] = old
            self.rd_addr[b] = address
        self.rq = new_rq
        self.rq_addr = new_addr
        for (staging, position), value in staged.items():
            self.staging[staging][position] = value
        for b in lc.BANKS:
            self.write[b] = None
        for b, (address, write, _) in word.banks.items():
            self.addr[b] = address
            if write:
                self.write[b] = b
        self.time += 1


# Forward sweep of one lane

def forward_program(seed=None):
    """Packed control words, register file sizes and length of the forward template."""
    schedule = lc.forward_schedule(seed)
    words = [lc.pack_word(lc.encode_word(word)) for word in schedule.kernel()]
    return words, schedule.rf_size, schedule.length()


def run_forward(lane, counts, bases, program):
    """Issue the lane's rows slot by slot and run until the last row has finished."""
    words, rf_size, length = program
    lane.back = False
    lane.contexts = [None] * len(lane.contexts)
    slots = bts_model.issue_slots(counts)
    total = len(slots) * lc.FORWARD_II + length
    for t in range(total):
        slot, phase = divmod(t, lc.FORWARD_II)
        if phase == 0:
            entry = slots[slot] if slot < len(slots) else None
            context = None
            if entry is not None:
                local, row = entry
                context = {"cell": bases[local] + row, "first": row == 0, "last": row == counts[local] - 1,
                           "base": bases[local], "pipe": local, "inlet": 7}
            lane.contexts[slot % len(lane.contexts)] = context
        lane.cycle(words[phase], slot)
    return total


def back_program():
    """Packed control words of the back template (on the forward template's register files)."""
    forward = lc.forward_schedule()
    schedule = lc.back_schedule(forward.rf_size)
    words = [lc.pack_word(lc.encode_word(word)) for word in schedule.kernel()]
    return words, schedule.rf_size, schedule.length()


def run_back(lane, counts, bases, inlets, outlets, y, program):
    """Back sweep: x registers start as y of each pipe's outlet, rows walk from cell n-1 down."""
    words, rf_size, length = program
    lane.back = True
    lane.y = list(y)
    lane.retired = []
    lane.contexts = [None] * len(lane.contexts)
    for k, code in enumerate(outlets):
        lane.xreg[k] = list(y[3 * code:3 * code + 3]) if code < 6 else [0, 0, 0]
    slots = bts_model.issue_slots(counts)
    total = len(slots) * lc.BACK_II + length
    for t in range(total):
        slot, phase = divmod(t, lc.BACK_II)
        if phase == 0:
            entry = slots[slot] if slot < len(slots) else None
            context = None
            if entry is not None:
                local, row = entry
                context = {"cell": bases[local] + counts[local] - 1 - row, "first": False, "last": False,
                           "base": bases[local], "pipe": local, "inlet": inlets[local]}
            lane.contexts[slot % len(lane.contexts)] = context
        lane.cycle(words[phase], slot)
    return total


def back_outputs(lane):
    """x of each retired row, in retirement order."""
    return [lane.word("E1", 2 * cell + 1)[:3] for cell in lane.retired]


def schur_program(kind):
    """Packed control words of the Schur program of an inlet kind."""
    forward = lc.forward_schedule()
    schedule = lc.schur_schedule(kind, forward.rf_size)
    words = [lc.pack_word(lc.encode_word(word)) for word in schedule.kernel()]
    return words, schedule.rf_size, schedule.length()


def schur_stream(kind, g, s_jj, s_jk, s_j):
    values = list(g) + list(s_jj) + (list(s_jk) if kind == 1 else []) + list(s_j)
    return values + [0] * (len(values) % 2)


def run_schur(lane, kind, local, base, cells, stream, program):
    """Write the stream into the scratch words, run the program once, read the results back."""
    words, rf_size, length = program
    for v, value in enumerate(stream):
        bank, address, position = lc.stream_place(v)
        lane.mem[bank][address][position] = value
    lane.back = False
    lane.contexts = [None] * len(lane.contexts)
    lane.contexts[0] = {"cell": base + cells, "first": False, "last": False, "base": base, "pipe": local,
                        "inlet": 7}
    for t in range(len(words)):
        lane.cycle(words[t], 0)
    for t in range(4):
        lane.cycle(0, 0)
    count = 21 if kind == 1 else 12
    results = []
    for i in range(count):
        bank, address = lc.result_word(i // 4)
        results.append(lane.mem[bank][address][i % 4])
    return results, len(words)


# Dense solve of the junction system on lane 0

def dense_image(big_s, small_s):
    """Words 3..7 of slots 0..17 as the junction copy leaves them: (bank, address) -> values."""
    image = {}
    for r in range(bts_model.UNKNOWNS):
        values = list(big_s[r]) + [small_s[r], 0]
        for w in range(5):
            image[lc.work_place(r, w, 0)] = values[4 * w:4 * w + 4]
    return image


def run_dense(big_s, small_s, schedule, lane=None):
    """y by index, the reciprocal inputs, and (cycle, index, value) of every y output."""
    lane = lane or Lane(lc.forward_schedule().rf_size)
    lane.y_out = []
    lane.pivots = []
    start = lane.time
    for (bank, address), values in dense_image(big_s, small_s).items():
        lane.mem[bank][address] = list(values)
    for t in range(schedule.done + 1):
        lane.dense_cycle(schedule.words.get(t) or lc.DenseControl())
    # the units go on computing, so nothing of the solve is left unknown for the next program
    for unit in lc.UNITS:
        lane.results[unit] = {t: 0 if v is None else v for t, v in lane.results[unit].items()}
    lane.late = {unit: 0 if v is None else v for unit, v in lane.late.items()}
    y = [None] * bts_model.UNKNOWNS
    for _, index, value in lane.y_out:
        if y[index] is not None:
            raise RuntimeError("y%d leaves twice" % index)
        y[index] = value
    outputs = [(cycle - start, index, value) for cycle, index, value in lane.y_out]
    return y, lane.pivots, outputs


def dense_flags(pivots, y):
    return any(fp32.is_bad_pivot(v) for v in pivots), any(fp32.is_nonfinite(v) for v in y)


def check_dense(big_s, small_s, schedule, lane=None):
    """Number of mismatches against the reference solve (values and both flags)."""
    y_ref, pivots_ref = bts_model.dense_solve(big_s, small_s)
    y, pivots, _ = run_dense(big_s, small_s, schedule, lane)
    errors = sum(1 for got, want in zip(y, y_ref) if got != want)
    errors += dense_flags(pivots, y) != dense_flags(pivots_ref, y_ref)
    return errors


SPECIAL_VALUES = (0x00000000, 0x80000000, 0x00000001, 0x80400000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F812345,
                  0x7F7FFFFF, 0x00800000)


def dense_system(seed):
    """A diagonally dominant system. Seeds 1 (mod 4) get a few special values anywhere, seeds 3 (mod 4)
    an infinity in s alone (a non-finite y with good pivots), and every fifth seed a bad S00."""
    rng = random.Random(seed)
    big_s = [[fp32.from_float(rng.uniform(-0.5, 0.5)) for _ in range(18)] for _ in range(18)]
    for i in range(18):
        big_s[i][i] = fp32.from_float(rng.uniform(5.0, 8.0) * rng.choice((-1.0, 1.0)))
    small_s = [fp32.from_float(rng.uniform(-10.0, 10.0)) for _ in range(18)]
    if seed % 4 == 3:
        small_s[rng.randrange(18)] = rng.choice((0x7F800000, 0xFF800000))
    elif seed % 2:
        for _ in range(rng.randint(1, 4)):
            i, j = rng.randrange(18), rng.randrange(19)
            value = rng.choice(SPECIAL_VALUES)
            if j == 18:
                small_s[i] = value
            else:
                big_s[i][j] = value
    if seed % 5 == 0:
        big_s[0][0] = rng.choice((0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000))
    return big_s, small_s


def check_forward(lane, config, data, lane_index, lanes=LANES):
    """Compare the lane's banks with the reference rows. Returns the number of mismatched values."""
    pipes, bases = config.lane_pipes(lane_index, lanes)
    errors = 0
    for p, base in zip(pipes, bases):
        previous = bts_model.first_row_inputs()
        for i in range(config.cells[p]):
            row = bts_model.forward_row(data.cells[p][i], previous)
            previous = row
            s = base + i
            c_flat = [row.c_prime[j][k] for j in range(3) for k in range(3)] + list(row.g)
            e_flat = [row.e[j][k] for j in range(3) for k in range(3)]
            expect = {("E0", 2 * s): c_flat[0:4], ("E1", 2 * s): c_flat[4:8], ("E0", 2 * s + 1): c_flat[8:12],
                      ("J0", 2 * s): e_flat[0:4], ("J1", 2 * s): e_flat[4:8], ("J2", 2 * s): e_flat[8:9] + [0, 0, 0]}
            for (bank, address), values in expect.items():
                got = lane.word(bank, address)
                for position, value in enumerate(values):
                    if got[position] != value:
                        errors += 1
                        if errors <= 5:
                            print("pipe %d cell %d %s[%d].%d: %08x, expected %08x"
                                  % (p, i, bank, address, position, got[position], value))
    return errors


def case_steps(name):
    """(config, data) of every step of a case of gen_cases.py that carries link data."""
    import gen_cases
    return [(step.config, step.data) for step in getattr(gen_cases, name)() if step.data is not None]


BANK_NUMBER = {b: i for i, b in enumerate(lc.BANKS)}


class LaneRun:
    """Forward and back sweep of one lane of a step, with the reference model's y."""

    def __init__(self, config, data, lane_index, forward, back, schur_programs, result=None, dense=None):
        self.config = config
        self.pipes, self.bases = config.lane_pipes(lane_index, LANES)
        self.counts = [config.cells[p] for p in self.pipes]
        self.inlets = [config.inlet[p] for p in self.pipes]
        self.outlets = [config.outlet[p] for p in self.pipes]
        self.lane_index = lane_index
        self.result = result or bts_model.run_step(config, data, LANES)
        self.lane = Lane(forward[1])
        for p, base in zip(self.pipes, self.bases):
            for i, record in enumerate(data.cells[p]):
                self.lane.load_record(base + i, record)
        self.initial = {b: [list(w) for w in self.lane.mem[b]] for b in lc.BANKS}
        self.forward_cycles = run_forward(self.lane, self.counts, self.bases, forward)
        self.after_forward = {b: [list(w) for w in self.lane.mem[b]] for b in lc.BANKS}
        self.pivot = any(fp32.is_bad_pivot(a) for a in self.lane.pivots)

        # one Schur exchange a pipe, inlet kinds 0, 1, 2, 1, on values of a fixed seed
        values = random.Random(1000 + lane_index)
        self.exchanges = []
        for local in range(len(self.pipes)):
            kind = (0, 1, 2, 1)[local]
            numbers = [fp32.from_float(values.uniform(-4.0, 4.0)) for _ in range(30)]
            stream = schur_stream(kind, numbers[0:9], numbers[9:18], numbers[18:27], numbers[27:30])
            results, _ = run_schur(self.lane, kind, local, self.bases[local], self.counts[local], stream,
                                   schur_programs[kind])
            self.exchanges.append((kind, local, stream, results + [0] * (len(results) % 2)))
        self.forward_pivot = self.pivot
        self.dense = None
        if dense is not None and lane_index == 0:
            self.dense = run_dense(self.result.big_s, self.result.small_s, dense, self.lane)
        self.back_cycles = run_back(self.lane, self.counts, self.bases, self.inlets, self.outlets,
                                    self.result.y, back)
        self.outputs = back_outputs(self.lane)

    def expected_outputs(self):
        rows = [slot for slot in bts_model.lane_slots(self.config, self.lane_index, LANES, sweep="back") if slot]
        return [self.result.x[pipe][cell] for pipe, cell in rows]


# the bench counts the cycles of the dense solve from its start pulse, three ahead of the model's
DENSE_OFFSET = 3


def write_dense_vectors(folder, big_s, small_s, dense, done, header):
    """S|s words for jw_*, then every y output (cycle, index, value), the done cycle and the flags."""
    y, pivots, outputs = dense
    words = sorted(dense_image(big_s, small_s).items(), key=lambda item: (item[0][1], item[0][0]))
    pivot, nonfinite = dense_flags(pivots, y)
    with open(os.path.join(folder, "dense.hex"), "w") as handle:
        handle.write(header)
        handle.write("%036x\n" % ((len(words) << 32) | (len(outputs) << 16) | (done + DENSE_OFFSET)))
        handle.write("%036x\n" % ((int(pivot) << 1) | int(nonfinite)))
        for (bank, address), values in words:
            handle.write("%036x\n" % ((int(bank[1]) << 136) | (address << 128) | bts_model.pack(values)))
        for cycle, index, value in outputs:
            handle.write("%036x\n" % (((cycle + DENSE_OFFSET) << 48) | (index << 32) | value))


def write_vectors(folder, run, forward_done, back_done, dense_done=None):
    """Stimulus and expected results of one lane's forward and back sweep for the unit testbench."""
    beats = []
    for p, base in zip(run.pipes, run.bases):
        for i in range(run.config.cells[p]):
            s = base + i
            values = [run.initial[lc.record_word(v)[0]][2 * s + lc.record_word(v)[1]][lc.record_word(v)[2]]
                      for v in range(32)]
            for q in range(4):
                beats.append(((q % 2) << 264) | ((2 * s + q // 2) << 256) | bts_model.pack(values[8 * q:8 * q + 8]))
    expect = []
    for s in range(sum(run.counts)):
        for bank in lc.BANKS:
            for address in (2 * s, 2 * s + 1):
                if bank == "E1" and address % 2:
                    continue
                value = bts_model.pack(run.after_forward[bank][address])
                expect.append((BANK_NUMBER[bank] << 136) | (address << 128) | value)
    outputs = [bts_model.pack(x) for x in run.outputs]
    slots = bts_model.issue_slots(run.counts)
    last = max(i for i, entry in enumerate(slots) if entry is not None)
    done = 3 + last * lc.FORWARD_II + forward_done
    cells = sum(run.counts[k] << (8 * k) for k in range(len(run.counts)))
    base_field = sum(run.bases[k] << (7 * k) for k in range(len(run.bases)))
    codes = sum(run.inlets[k] << (3 * k) for k in range(len(run.inlets)))
    codes |= sum(run.outlets[k] << (12 + 3 * k) for k in range(len(run.outlets)))
    nonfinite = any(fp32.is_nonfinite(v) for x in run.outputs for v in x)
    if run.dense is not None:
        nonfinite = nonfinite or dense_flags(run.dense[1], run.dense[0])[1]
    header = "// generated by model/lane_sim.py, lane %d of a step\n" % run.lane_index
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        handle.write(header)
        for word in (len(run.pipes), cells, base_field, len(beats), len(expect), done, int(run.pivot),
                     codes, len(outputs), int(nonfinite), len(run.exchanges)):
            handle.write("%08x\n" % word)
    with open(os.path.join(folder, "load.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%068x\n" % beat for beat in beats)
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%036x\n" % word for word in expect)
    with open(os.path.join(folder, "y.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%08x\n" % v for v in run.result.y)
    with open(os.path.join(folder, "out.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%024x\n" % word for word in outputs)
    if run.dense is not None:
        write_dense_vectors(folder, run.result.big_s, run.result.small_s, run.dense, dense_done, header)
    with open(os.path.join(folder, "schur.hex"), "w") as handle:
        handle.write(header)
        for kind, local, stream, results in run.exchanges:
            handle.write("%016x\n" % ((kind << 48) | (local << 32) | (len(stream) // 2 << 16) | len(results) // 2))
            for v in range(0, len(stream), 2):
                handle.write("%016x\n" % (stream[v] | (stream[v + 1] << 32)))
            for v in range(0, len(results), 2):
                handle.write("%016x\n" % (results[v] | (results[v + 1] << 32)))
    return len(beats), len(expect), len(outputs)


def case_steps(name):
    """(config, data) of every step of a case of gen_cases.py that carries link data."""
    import gen_cases
    return [(step.config, step.data) for step in getattr(gen_cases, name)() if step.data is not None]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=["workload"], help="cases of model/gen_cases.py")
    parser.add_argument("--corrupt", type=int, help="flip the product sign of F0 in this kernel cycle (the check must fail)")
    parser.add_argument("--vectors", metavar="FOLDER", help="write testbench vectors of one step of the first case")
    parser.add_argument("--step", type=int, default=0, help="step of the vectors")
    parser.add_argument("--dense-vectors", metavar="FOLDER", help="write dense solve vectors of one made-up system")
    parser.add_argument("--seed", type=int, default=1, help="system of --dense-vectors (odd seeds carry special values)")
    parser.add_argument("--systems", type=int, default=40, help="made-up systems the dense solve is checked on")
    parser.add_argument("--lane", type=int, default=0, help="lane of the vectors")
    args = parser.parse_args()
    forward = forward_program()
    back = back_program()
    schur = {kind: schur_program(kind) for kind in lc.SCHUR_KINDS}
    dense = lc.dense_schedule()
    if args.corrupt is not None:
        low, _ = lc.field_positions()[0]["F0_negate"]
        forward[0][args.corrupt] ^= 1 << low
    if args.dense_vectors:
        big_s, small_s = dense_system(args.seed)
        os.makedirs(args.dense_vectors, exist_ok=True)
        header = "// generated by model/lane_sim.py, dense solve of system %d\n" % args.seed
        write_dense_vectors(args.dense_vectors, big_s, small_s, run_dense(big_s, small_s, dense), dense.done, header)
        print("wrote the dense solve of system %d into %s" % (args.seed, args.dense_vectors))
        return 0
    if args.vectors:
        config, data = case_steps(args.cases[0])[args.step]
        run = LaneRun(config, data, args.lane, forward, back, schur, dense=dense)
        counts = write_vectors(args.vectors, run, lc.done_cycle(lc.forward_schedule()), back[2], dense.done)
        print("wrote %d load beats, %d expected words and %d output rows into %s" % (counts + (args.vectors,)))
        return 0
    failures = 0
    for name in args.cases:
        for number, (config, data) in enumerate(case_steps(name)):
            result = bts_model.run_step(config, data, LANES)
            for lane_index in range(LANES):
                pipes, _ = config.lane_pipes(lane_index, LANES)
                if not pipes:
                    continue
                run = LaneRun(config, data, lane_index, forward, back, schur, result, dense)
                schur_errors = check_schur(run)
                errors = check_forward(_forward_view(run), config, data, lane_index)
                expected = run.expected_outputs()
                back_errors = sum(1 for got, want in zip(run.outputs, expected) if got != want)
                back_errors += abs(len(run.outputs) - len(expected))
                dense_text = ""
                if run.dense is not None:
                    y, pivots, _ = run.dense
                    dense_errors = sum(1 for got, want in zip(y, result.y) if got != want)
                    y_ref, pivots_ref = bts_model.dense_solve(result.big_s, result.small_s)
                    dense_errors += dense_flags(pivots, y) != dense_flags(pivots_ref, y_ref)
                    dense_text = "; dense %d cycles, %d mismatches" % (dense.done, dense_errors)
                    failures += dense_errors
                print("%s step %d lane %d: %d rows, forward %d cycles, %d mismatched values; Schur %d mismatched "
                      "exchanges%s; back %d cycles, %d mismatched rows"
                      % (name, number, lane_index, sum(run.counts), run.forward_cycles, errors, schur_errors,
                         dense_text, run.back_cycles, back_errors))
                failures += errors + back_errors + schur_errors
    dense_errors = 0
    for seed in range(args.systems):
        big_s, small_s = dense_system(seed)
        dense_errors += check_dense(big_s, small_s, dense)
    print("dense solve of %d made-up systems (special values in odd ones): %d mismatches, %d cycles"
          % (args.systems, dense_errors, dense.done))
    failures += dense_errors
    print("LANE MODEL %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


def check_schur(run):
    """Compare each exchange with the reference chains on the pipe's last row."""
    errors = 0
    for kind, local, stream, results in run.exchanges:
        p = run.pipes[local]
        last = run.result.forward[p][-1]
        g = bts_model.block(stream[0:9], 0)
        s_jj = bts_model.block(stream[9:18], 0)
        if kind == 2:
            jj = bts_model.schur_loop(g, last.c_prime, last.e, s_jj)
        else:
            jj = bts_model.schur_block(g, last.c_prime, s_jj)
        expect = [jj[a][b] for a in range(3) for b in range(3)]
        if kind == 1:
            jk = bts_model.schur_block(g, last.e, bts_model.block(stream[18:27], 0))
            expect += [jk[a][b] for a in range(3) for b in range(3)]
        first = 27 if kind == 1 else 18
        expect += bts_model.schur_rhs(g, last.g, stream[first:first + 3])
        if results[:len(expect)] != expect:
            errors += 1
    return errors


def _forward_view(run):
    view = Lane(run.lane.rf_size)
    view.mem = run.after_forward
    return view


if __name__ == "__main__":
    sys.exit(main())
