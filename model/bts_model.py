#!/usr/bin/env python3
"""Bit-exact reference model of the solver: configuration, one step, command packets and link beats."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32

LANES = 1
PIPES_PER_LANE = 4
CELLS_PER_LANE = 128
MAX_PIPES = 12
JUNCTIONS = 6
UNKNOWNS = 3 * JUNCTIONS
BAD_END = 6
BOUNDARY = 7

FORWARD_SLOT_CYCLES = 48
BACK_SLOT_CYCLES = 8
SLOT_GAP = 3

POS_ZERO = 0x00000000
MINUS_ONE = 0xBF800000

# command packets
MARKER = 0xD
PIPE_TABLE = 1
LANE_MAP = 2
JUNCTION_MAP = 3
STEP_START = 4
PAYLOAD_BEATS = {PIPE_TABLE: 2, LANE_MAP: 1, JUNCTION_MAP: 2, STEP_START: 0}

# status packets
STEP_DONE = 1
STEP_REFUSED = 2
PACKET_ERROR = 3

# configuration error bits
ERROR_PIPES = 1 << 0
ERROR_CELLS = 1 << 1
ERROR_LANE = 1 << 2
ERROR_END_CODE = 1 << 3
ERROR_NO_PIPE = 1 << 4
ERROR_BUSY = 1 << 5

COUNTER_MAX = 0xFFFF

# first bad pivot, status beat 1 [62:48]
LOCATION_JUNCTION = 1 << 13


# Configuration

def padded(values, fill):
    values = list(values or [])
    return values + [fill] * (MAX_PIPES - len(values))


class Config:
    """Pipe table, lane map and junction map, as the packets carry them (12 pipes)."""

    def __init__(self, cells=None, lane=None, inlet=None, outlet=None):
        self.cells = padded(cells, 0)
        self.lane = padded(lane, 0)
        self.inlet = padded(inlet, BOUNDARY)
        self.outlet = padded(outlet, BOUNDARY)

    def copy(self):
        return Config(self.cells, self.lane, self.inlet, self.outlet)

    def used_pipes(self, lanes=LANES):
        # fields of pipes beyond 4 * LANES are ignored
        return [p for p in range(PIPES_PER_LANE * lanes) if self.cells[p] != 0]

    def unbuilt_pipes(self, lanes=LANES):
        """Pipes beyond 4 * LANES with a cell count, which the host would send records for."""
        return [p for p in range(PIPES_PER_LANE * lanes, MAX_PIPES) if self.cells[p] != 0]

    def errors(self, lanes=LANES):
        used = self.used_pipes(lanes)
        unbuilt = self.unbuilt_pipes(lanes)
        bits = 0
        if not used and not unbuilt:
            bits |= ERROR_NO_PIPE
        for lane in range(lanes):
            if len([p for p in used if self.lane[p] == lane]) > PIPES_PER_LANE:
                bits |= ERROR_PIPES
        # cells are summed for every lane number of the map, built or not
        for lane in range(4):
            if sum(self.cells[p] for p in used if self.lane[p] == lane) > CELLS_PER_LANE:
                bits |= ERROR_CELLS
        if unbuilt or any(self.lane[p] >= lanes for p in used):
            bits |= ERROR_LANE
        if any(self.inlet[p] == BAD_END or self.outlet[p] == BAD_END for p in used):
            bits |= ERROR_END_CODE
        return bits

    def lane_pipes(self, lane, lanes=LANES):
        """Pipes of a lane in local index order, with the base cell slot of each."""
        pipes = [p for p in self.used_pipes(lanes) if self.lane[p] == lane]
        bases = []
        base = 0
        for p in pipes:
            bases.append(base)
            base += self.cells[p]
        return pipes, bases

    def __eq__(self, other):
        return (self.cells, self.lane, self.inlet, self.outlet) == (other.cells, other.lane, other.inlet, other.outlet)


def is_junction(code):
    return 0 <= code < JUNCTIONS


# Step data

class StepData:
    """One step's input: cell records (32 values), junction records (K, r) and G blocks, as bit patterns.

    cells[p][i] is the 32-value record of cell i of pipe p: values 0..8 A, 9..17 B, 18..26 C (row-major),
    27..29 d, 30..31 unused. junctions[j] = (K as 9 values, r as 3 values). g[p] is G_jp of pipe p
    (9 values) for a pipe whose outlet is a junction.
    """

    def __init__(self, cells, junctions, g):
        self.cells = cells
        self.junctions = junctions
        self.g = g


def block(values, first):
    return [[values[first + 3 * row + col] for col in range(3)] for row in range(3)]


def column(matrix, k):
    return [matrix[j][k] for j in range(3)]


def from_columns(columns):
    return [[columns[k][j] for k in range(3)] for j in range(3)]


# Forward row chains

def forward_b(a, c, b, ar=fp32):
    """b'_jk = fma(-a_j2, c_2k, fma(-a_j1, c_1k, fma(-a_j0, c_0k, b_jk)))"""
    fma, neg = ar.fma, ar.neg
    return [[fma(neg(a[j][2]), c[2][k], fma(neg(a[j][1]), c[1][k], fma(neg(a[j][0]), c[0][k], b[j][k])))
             for k in range(3)] for j in range(3)]


def forward_h(a, g, d, ar=fp32):
    """h_j = fma(-a_j2, g_2, fma(-a_j1, g_1, fma(-a_j0, g_0, d_j)))"""
    fma, neg = ar.fma, ar.neg
    return [fma(neg(a[j][2]), g[2], fma(neg(a[j][1]), g[1], fma(neg(a[j][0]), g[0], d[j])))
            for j in range(3)]


def forward_w(a, e, ar=fp32):
    """w_jk = fma(-a_j2, e_2k, fma(-a_j1, e_1k, mul(-a_j0, e_0k))), so W = -A E"""
    fma, mul, neg = ar.fma, ar.mul, ar.neg
    return [[fma(neg(a[j][2]), e[2][k], fma(neg(a[j][1]), e[1][k], mul(neg(a[j][0]), e[0][k])))
             for k in range(3)] for j in range(3)]


class RowFactor:
    """Doolittle factors of B' without pivoting, with the reciprocals of the pivots."""

    def __init__(self, b, ar=fp32):
        fma, mul, rcp, neg = ar.fma, ar.mul, ar.rcp, ar.neg
        self.b01 = b[0][1]
        self.b02 = b[0][2]
        self.pivots = [b[0][0]]
        self.r0 = rcp(b[0][0])
        self.l10 = mul(b[1][0], self.r0)
        self.l20 = mul(b[2][0], self.r0)
        self.u11 = fma(neg(self.l10), b[0][1], b[1][1])
        self.u12 = fma(neg(self.l10), b[0][2], b[1][2])
        t21 = fma(neg(self.l20), b[0][1], b[2][1])
        self.pivots.append(self.u11)
        self.r1 = rcp(self.u11)
        self.l21 = mul(t21, self.r1)
        self.u22 = fma(neg(self.l21), self.u12, fma(neg(self.l20), b[0][2], b[2][2]))
        self.pivots.append(self.u22)
        self.r2 = rcp(self.u22)


def row_solve(f, v, ar=fp32):
    """Forward and back substitution of one right-hand column v with the row factors f."""
    fma, mul, neg = ar.fma, ar.mul, ar.neg
    z0 = v[0]
    z1 = fma(neg(f.l10), z0, v[1])
    z2 = fma(neg(f.l21), z1, fma(neg(f.l20), z0, v[2]))
    x2 = mul(z2, f.r2)
    x1 = mul(fma(neg(f.u12), x2, z1), f.r1)
    x0 = mul(fma(neg(f.b01), x1, fma(neg(f.b02), x2, z0)), f.r0)
    return [x0, x1, x2]


class ForwardRow:
    """C'_i, g_i and E_i of one eliminated cell, and the three reciprocal inputs of its factor."""

    def __init__(self, c_prime, g, e, pivots):
        self.c_prime = c_prime
        self.g = g
        self.e = e
        self.pivots = pivots


def first_row_inputs():
    """c = 0, g = 0 and e = -I ahead of cell 0."""
    zero_block = [[POS_ZERO] * 3 for _ in range(3)]
    minus_identity = [[MINUS_ONE if j == k else POS_ZERO for k in range(3)] for j in range(3)]
    return ForwardRow(zero_block, [POS_ZERO] * 3, minus_identity, [])


def forward_row(record, previous, ar=fp32):
    a = block(record, 0)
    b = block(record, 9)
    c = block(record, 18)
    d = record[27:30]
    b_prime = forward_b(a, previous.c_prime, b, ar)
    h = forward_h(a, previous.g, d, ar)
    w = forward_w(a, previous.e, ar)
    f = RowFactor(b_prime, ar)
    c_prime = from_columns([row_solve(f, column(c, k), ar) for k in range(3)])
    g = row_solve(f, h, ar)
    e = from_columns([row_solve(f, column(w, k), ar) for k in range(3)])
    return ForwardRow(c_prime, g, e, f.pivots)


# Junction accumulation chains

def schur_block(g, m, s, ar=fp32):
    """S_ab = fma(-G_a2, M_2b, fma(-G_a1, M_1b, fma(-G_a0, M_0b, S_ab))), M = C' or E"""
    fma, neg = ar.fma, ar.neg
    return [[fma(neg(g[a][2]), m[2][b], fma(neg(g[a][1]), m[1][b], fma(neg(g[a][0]), m[0][b], s[a][b])))
             for b in range(3)] for a in range(3)]


def schur_loop(g, c_prime, e, s, ar=fp32):
    """Loop pipe: the three G C' terms, then the three G E terms, in one chain per element of S_jj."""
    fma, neg = ar.fma, ar.neg
    return [[fma(neg(g[a][2]), e[2][b], fma(neg(g[a][1]), e[1][b], fma(neg(g[a][0]), e[0][b],
             fma(neg(g[a][2]), c_prime[2][b], fma(neg(g[a][1]), c_prime[1][b], fma(neg(g[a][0]), c_prime[0][b],
                 s[a][b]))))))
             for b in range(3)] for a in range(3)]


def schur_rhs(g, g_vector, s, ar=fp32):
    """s_j,a = fma(-G_a2, g_2, fma(-G_a1, g_1, fma(-G_a0, g_0, s_j,a)))"""
    fma, neg = ar.fma, ar.neg
    return [fma(neg(g[a][2]), g_vector[2], fma(neg(g[a][1]), g_vector[1], fma(neg(g[a][0]), g_vector[0], s[a])))
            for a in range(3)]


def get_block(matrix, row, col):
    return [[matrix[3 * row + a][3 * col + b] for b in range(3)] for a in range(3)]


def put_block(matrix, row, col, values):
    for a in range(3):
        for b in range(3):
            matrix[3 * row + a][3 * col + b] = values[a][b]


def junction_system(config, data, last_rows, lanes=LANES, ar=fp32):
    """S and s after every pipe's Schur terms, pipes in increasing number."""
    big_s = [[POS_ZERO] * UNKNOWNS for _ in range(UNKNOWNS)]
    small_s = [POS_ZERO] * UNKNOWNS
    for j in range(JUNCTIONS):
        k_values, r_values = data.junctions[j]
        put_block(big_s, j, j, block(k_values, 0))
        small_s[3 * j:3 * j + 3] = r_values
    for p in config.used_pipes(lanes):
        outlet = config.outlet[p]
        inlet = config.inlet[p]
        if not is_junction(outlet):
            continue
        g = block(data.g[p], 0)
        row = last_rows[p]
        if inlet == outlet:
            put_block(big_s, outlet, outlet, schur_loop(g, row.c_prime, row.e, get_block(big_s, outlet, outlet), ar))
        else:
            put_block(big_s, outlet, outlet, schur_block(g, row.c_prime, get_block(big_s, outlet, outlet), ar))
            if is_junction(inlet):
                put_block(big_s, outlet, inlet, schur_block(g, row.e, get_block(big_s, outlet, inlet), ar))
        small_s[3 * outlet:3 * outlet + 3] = schur_rhs(g, row.g, small_s[3 * outlet:3 * outlet + 3], ar)
    return big_s, small_s


# Dense solve chains (m ascending in the factor and in z, newest unknown last in y)

def dense_u(big_s, l, u, i, j, ar=fp32):
    """u_ij = fma(-l_i,i-1, u_i-1,j, ... fma(-l_i0, u_0j, S_ij)), i <= j"""
    fma, neg = ar.fma, ar.neg
    value = big_s[i][j]
    for m in range(i):
        value = fma(neg(l[i][m]), u[m][j], value)
    return value


def dense_l(big_s, l, u, r, i, j, ar=fp32):
    """l_ij = mul(fma(-l_i,j-1, u_j-1,j, ... fma(-l_i0, u_0j, S_ij)), r_j), i > j"""
    fma, mul, neg = ar.fma, ar.mul, ar.neg
    value = big_s[i][j]
    for m in range(j):
        value = fma(neg(l[i][m]), u[m][j], value)
    return mul(value, r[j])


def dense_z(small_s, l, z, i, ar=fp32):
    """z_i = fma(-l_i,i-1, z_i-1, ... fma(-l_i0, z_0, s_i))"""
    fma, neg = ar.fma, ar.neg
    value = small_s[i]
    for m in range(i):
        value = fma(neg(l[i][m]), z[m], value)
    return value


def dense_y(u, r, z, y, i, ar=fp32):
    """y_i = mul(fma(-u_i,i+1, y_i+1, ... fma(-u_i,17, y_17, z_i)), r_i), the newest unknown y_i+1 last"""
    fma, mul, neg = ar.fma, ar.mul, ar.neg
    value = z[i]
    for m in range(UNKNOWNS - 1, i, -1):
        value = fma(neg(u[i][m]), y[m], value)
    return mul(value, r[i])


def dense_solve(big_s, small_s, ar=fp32):
    """y of S y = s, and the 18 reciprocal inputs u_jj."""
    size = UNKNOWNS
    l = [[None] * size for _ in range(size)]
    u = [[None] * size for _ in range(size)]
    r = [None] * size
    for i in range(size):
        for j in range(i):
            l[i][j] = dense_l(big_s, l, u, r, i, j, ar)
        for j in range(i, size):
            u[i][j] = dense_u(big_s, l, u, i, j, ar)
        r[i] = ar.rcp(u[i][i])
    z = [None] * size
    for i in range(size):
        z[i] = dense_z(small_s, l, z, i, ar)
    y = [None] * size
    for i in range(size - 1, -1, -1):
        y[i] = dense_y(u, r, z, y, i, ar)
    return y, [u[i][i] for i in range(size)]


# Back row chain

def back_row(c_prime, e, g, x_next, y_inlet, ar=fp32):
    """x_j = fma(-c'_j0, xn_0, fma(-c'_j1, xn_1, fma(-c'_j2, xn_2,
              fma(-e_j2, yL_2, fma(-e_j1, yL_1, fma(-e_j0, yL_0, g_j))))))"""
    fma, neg = ar.fma, ar.neg
    return [fma(neg(c_prime[j][0]), x_next[0], fma(neg(c_prime[j][1]), x_next[1], fma(neg(c_prime[j][2]), x_next[2],
            fma(neg(e[j][2]), y_inlet[2], fma(neg(e[j][1]), y_inlet[1], fma(neg(e[j][0]), y_inlet[0], g[j]))))))
            for j in range(3)]


# Row issue policy

def issue_slots(counts):
    """Slot sequence of one lane: local pipe index and its row number (0, 1, ..), or None for an empty slot.

    Each slot takes the eligible pipe with the most rows left (ties to the lowest local index). A pipe is
    eligible when its previous row is at least SLOT_GAP slots back. Forward and back use the same sequence.
    """
    # A back slot held because the output buffer has no room is not counted here: the lane's slot
    # index stands still, so back-pressure delays the sequence but never changes it.
    left = list(counts)
    last = [None] * len(counts)
    slots = []
    while any(left):
        index = len(slots)
        eligible = [k for k in range(len(counts)) if left[k] and (last[k] is None or index - last[k] >= SLOT_GAP)]
        if not eligible:
            slots.append(None)
            continue
        pick = max(eligible, key=lambda k: (left[k], -k))
        slots.append((pick, counts[pick] - left[pick]))
        left[pick] -= 1
        last[pick] = index
    return slots


def lane_slots(config, lane, lanes=LANES, sweep="forward"):
    """(pipe, cell) per slot of one lane, None for an empty slot. The back sweep walks cells n-1 down to 0."""
    pipes, bases = config.lane_pipes(lane, lanes)
    result = []
    for slot in issue_slots([config.cells[p] for p in pipes]):
        if slot is None:
            result.append(None)
            continue
        local, row = slot
        n = config.cells[pipes[local]]
        cell = row if sweep == "forward" else n - 1 - row
        result.append((pipes[local], cell))
    return result


def output_order(config, lanes=LANES):
    """(lane, retirement index, pipe, cell) of every asm_out beat in link order."""
    retired = [[slot for slot in lane_slots(config, lane, lanes, "back") if slot is not None] for lane in range(lanes)]
    order = []
    for index in range(max(len(rows) for rows in retired)):
        for lane in range(lanes):
            if index < len(retired[lane]):
                pipe, cell = retired[lane][index]
                order.append((lane, index, pipe, cell))
    return order


# Whole step

class StepResult:
    def __init__(self):
        self.config = None
        self.forward = {}
        self.x = {}
        self.y = None
        self.big_s = None
        self.small_s = None
        self.pivot = False
        self.pivot_location = 0
        self.nonfinite = False
        self.order = []
        self.beats = []


def pivot_key(pipe, cell, pivot):
    """Bits [62:49] of the location: JUNCTION, pipe, cell or junction index k, pivot."""
    return (pipe << 9) | (cell << 2) | pivot


def location_field(key):
    return (key << 1) | 1


def first_bad_pivot(forward, dense_pivots):
    """Location field of the smallest bad pivot, or 0.

    Rows are searched in increasing pipe number, cell and pivot, and the dense solve only when no
    row met a bad pivot, which is the order of the key.
    """
    for pipe in sorted(forward):
        for cell, row in enumerate(forward[pipe]):
            for pivot, value in enumerate(row.pivots):
                if fp32.is_bad_pivot(value):
                    return location_field(pivot_key(pipe, cell, pivot))
    for k, value in enumerate(dense_pivots):
        if fp32.is_bad_pivot(value):
            return location_field(LOCATION_JUNCTION | (k << 2))
    return 0


def run_step(config, data, lanes=LANES):
    result = StepResult()
    result.config = config
    used = config.used_pipes(lanes)

    # forward sweep
    for p in used:
        rows = []
        previous = first_row_inputs()
        for i in range(config.cells[p]):
            previous = forward_row(data.cells[p][i], previous)
            rows.append(previous)
            result.pivot |= any(fp32.is_bad_pivot(value) for value in previous.pivots)
        result.forward[p] = rows

    # junction system
    last_rows = {p: result.forward[p][-1] for p in used}
    result.big_s, result.small_s = junction_system(config, data, last_rows, lanes)
    result.y, dense_pivots = dense_solve(result.big_s, result.small_s)
    result.pivot |= any(fp32.is_bad_pivot(value) for value in dense_pivots)
    result.pivot_location = first_bad_pivot(result.forward, dense_pivots)
    result.nonfinite |= any(fp32.is_nonfinite(value) for value in result.y)

    # back sweep
    for p in used:
        n = config.cells[p]
        y_inlet = junction_value(result.y, config.inlet[p])
        x_next = junction_value(result.y, config.outlet[p])
        x = [None] * n
        for i in range(n - 1, -1, -1):
            row = result.forward[p][i]
            x[i] = back_row(row.c_prime, row.e, row.g, x_next, y_inlet)
            x_next = x[i]
        result.x[p] = x

    # output order
    result.order = output_order(config, lanes)
    for lane, index, pipe, cell in result.order:
        values = result.x[pipe][cell]
        result.nonfinite |= any(fp32.is_nonfinite(value) for value in values)
        result.beats.append(values[0] | (values[1] << 32) | (values[2] << 64))
    return result


def junction_value(y, code):
    if is_junction(code):
        return y[3 * code:3 * code + 3]
    return [POS_ZERO] * 3


# Assembly link beats

def pack(values):
    beat = 0
    for index, value in enumerate(values):
        beat |= (value & 0xFFFFFFFF) << (32 * index)
    return beat


def unpack(beat, count):
    return [(beat >> (32 * index)) & 0xFFFFFFFF for index in range(count)]


def g_pipes(config, lanes=LANES):
    return [p for p in config.used_pipes(lanes) if is_junction(config.outlet[p])]


def asm_in_count(config, lanes=LANES):
    return 4 * sum(config.cells[p] for p in config.used_pipes(lanes)) + 2 * JUNCTIONS + 2 * len(g_pipes(config, lanes))


def asm_in_beats(config, data, lanes=LANES, extra=None):
    """Cell records, junction records and G records as 256-bit beats.

    extra, if given, is a 256-bit pattern placed in the bits the block ignores (junction and G beat 1
    above bit 127 or 31, cell values 30 and 31), to show that they are ignored.
    """
    beats = []
    for p in config.used_pipes(lanes):
        for record in data.cells[p]:
            values = list(record[:30]) + ([POS_ZERO, POS_ZERO] if extra is None else unpack(extra, 8)[6:8])
            for q in range(4):
                beats.append(pack(values[8 * q:8 * q + 8]))
    for j in range(JUNCTIONS):
        k_values, r_values = data.junctions[j]
        beats.append(pack(k_values[:8]))
        tail = pack([k_values[8]] + list(r_values))
        if extra is not None:
            tail |= extra & ~((1 << 128) - 1)
        beats.append(tail)
    for p in g_pipes(config, lanes):
        beats.append(pack(data.g[p][:8]))
        tail = data.g[p][8]
        if extra is not None:
            tail |= extra & ~0xFFFFFFFF
        beats.append(tail)
    return beats


def read_asm_in(config, beats, lanes=LANES):
    """StepData from the link beats of a step (the inverse of asm_in_beats)."""
    position = 0
    cells = {}
    for p in config.used_pipes(lanes):
        records = []
        for _ in range(config.cells[p]):
            values = []
            for q in range(4):
                values += unpack(beats[position], 8)
                position += 1
            records.append(values)
        cells[p] = records
    junctions = []
    for _ in range(JUNCTIONS):
        k_values = unpack(beats[position], 8)
        tail = unpack(beats[position + 1], 4)
        position += 2
        junctions.append((k_values + tail[:1], tail[1:4]))
    g = {}
    for p in g_pipes(config, lanes):
        g[p] = unpack(beats[position], 8) + unpack(beats[position + 1], 1)
        position += 2
    return StepData(cells, junctions, g)


# Command and status packets

def header(opcode, payload, fields=0):
    return (MARKER << 60) | (opcode << 56) | (payload << 48) | (fields & ((1 << 48) - 1))


def config_packets(config):
    """PIPE_TABLE, LANE_MAP and JUNCTION_MAP packets of a configuration."""
    return pipe_table_packet(config) + lane_map_packet(config) + junction_map_packet(config)


def pipe_table_packet(config):
    low = sum(config.cells[k] << (8 * k) for k in range(7))
    high = sum(config.cells[7 + k] << (8 * k) for k in range(5))
    return [header(PIPE_TABLE, 2), low, high]


def lane_map_packet(config):
    return [header(LANE_MAP, 1), sum(config.lane[p] << (2 * p) for p in range(MAX_PIPES))]


def junction_map_packet(config):
    beats = [header(JUNCTION_MAP, 2)]
    for half in range(2):
        beat = 0
        for k in range(6):
            p = 6 * half + k
            beat |= (config.inlet[p] << (6 * k)) | (config.outlet[p] << (6 * k + 3))
        beats.append(beat)
    return beats


def step_start_packet(tag):
    return [header(STEP_START, 0, tag & 0xFFFF)]


def status_packet(kind, tag=0, errors=0, pivot=False, nonfinite=False, core_reset=False, fabric_reset=False,
                  dropped_partial=0, dropped_status=0, cycles=0, location=0, stalled=False):
    first = (MARKER << 60) | (kind << 56) | (1 << 48)
    first |= (int(core_reset) << 47) | (int(fabric_reset) << 46) | ((errors & 0x3F) << 40)
    first |= (int(pivot) << 39) | (int(nonfinite) << 38) | (tag & 0xFFFF)
    if kind == STEP_DONE:
        first |= int(stalled) << 37
    if kind != STEP_DONE or not pivot:
        location = 0
    second = ((location & 0x7FFF) << 48) | (min(cycles, COUNTER_MAX) << 32)
    second |= (min(dropped_status, COUNTER_MAX) << 16) | min(dropped_partial, COUNTER_MAX)
    return [first, second]


def step_io(config, data, lanes=LANES, tag=0, core_reset=False, fabric_reset=False, dropped_partial=0,
            stalled=False):
    """asm_in beats (256-bit ints), expected asm_out beats (96-bit ints) and status words of one step.

    The configuration must be free of errors. The status words are those of an undisturbed run, with
    the solve cycles given as 0. STALLED is set when the caller says asm_out was held back in the step.
    """
    result = run_step(config, data, lanes)
    status = status_packet(STEP_DONE, tag, 0, result.pivot, result.nonfinite, core_reset, fabric_reset,
                           dropped_partial, location=result.pivot_location, stalled=stalled)
    return asm_in_beats(config, data, lanes), result.beats, status


class Block:
    """Command parser, shadow and active configuration and status packets of the block.

    Steps run to completion as soon as their link beats are given, so BUSY is only seen when the
    caller sets running itself. The model has no clock, so the caller says which steps had asm_out
    held back (STALLED).
    """

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.core_reset()
        self.fabric_reset()

    def core_reset(self):
        self.shadow = Config()
        self.active = Config()
        self.running = False
        self.state = "idle"
        self.opcode = None
        self.payload = []
        self.expected = 0
        self.dropped_partial = 0
        self.dropped_status = 0
        self.core_reset_seen = True

    def fabric_reset(self):
        # the core parser drops its partial packet and waits for a header
        if self.state == "packet":
            self.count_partial()
        self.state = "idle"
        self.fabric_reset_seen = True

    def count_partial(self):
        self.dropped_partial = min(self.dropped_partial + 1, COUNTER_MAX)

    def status(self, kind, tag=0, errors=0, pivot=False, nonfinite=False, location=0, stalled=False):
        words = status_packet(kind, tag, errors, pivot, nonfinite, self.core_reset_seen, self.fabric_reset_seen,
                              self.dropped_partial, self.dropped_status, location=location, stalled=stalled)
        self.core_reset_seen = False
        self.fabric_reset_seen = False
        self.dropped_partial = 0
        self.dropped_status = 0
        return words

    def command(self, beat):
        """Take one cmd_in beat. Returns None, ("status", words) or ("start", tag)."""
        if beat >> 63 == 0:
            if self.state == "packet":
                self.payload.append(beat)
                if len(self.payload) == self.expected:
                    self.state = "idle"
                    return self.take(self.opcode, self.payload, 0)
            elif self.state == "idle":
                self.count_partial()
            return None

        # header, ending any partial packet
        if self.state == "packet":
            self.count_partial()
        self.state = "idle"
        opcode = (beat >> 56) & 0xF
        count = (beat >> 48) & 0xFF
        if beat >> 60 != MARKER or opcode not in PAYLOAD_BEATS or count != PAYLOAD_BEATS[opcode]:
            # malformed: drop it with every payload beat up to the next header
            self.state = "discard"
            return ("status", self.status(PACKET_ERROR))
        if count == 0:
            return self.take(opcode, [], beat & 0xFFFF)
        self.state = "packet"
        self.opcode = opcode
        self.payload = []
        self.expected = count
        return None

    def take(self, opcode, payload, tag):
        shadow = self.shadow
        if opcode == PIPE_TABLE:
            for k in range(7):
                shadow.cells[k] = (payload[0] >> (8 * k)) & 0xFF
            for k in range(5):
                shadow.cells[7 + k] = (payload[1] >> (8 * k)) & 0xFF
        elif opcode == LANE_MAP:
            for p in range(MAX_PIPES):
                shadow.lane[p] = (payload[0] >> (2 * p)) & 3
        elif opcode == JUNCTION_MAP:
            for half in range(2):
                for k in range(6):
                    shadow.inlet[6 * half + k] = (payload[half] >> (6 * k)) & 7
                    shadow.outlet[6 * half + k] = (payload[half] >> (6 * k + 3)) & 7
        elif opcode == STEP_START:
            if self.running:
                return ("status", self.status(STEP_REFUSED, tag, ERROR_BUSY))
            errors = shadow.errors(self.lanes)
            if errors:
                return ("status", self.status(STEP_REFUSED, tag, errors))
            self.active = shadow.copy()
            self.running = True
            self.tag = tag
            return ("start", tag)
        return None

    def finish_step(self, beats, stalled=False):
        """Run the started step on its link beats. Returns (result, status words)."""
        data = read_asm_in(self.active, beats, self.lanes)
        result = run_step(self.active, data, self.lanes)
        self.running = False
        return result, self.status(STEP_DONE, self.tag, 0, result.pivot, result.nonfinite, result.pivot_location,
                                   stalled)

    def run(self, commands, link_beats, stalled=()):
        """Feed command beats in order, each started step taking its link beats from link_beats.

        stalled holds one flag for each step started here, in order, and a missing flag is False.
        Returns (asm_out beats, status words, link beats taken, step results).
        """
        outputs = []
        statuses = []
        results = []
        taken = 0
        for beat in commands:
            event = self.command(beat)
            if event is None:
                continue
            if event[0] == "status":
                statuses += event[1]
                continue
            count = asm_in_count(self.active, self.lanes)
            if taken + count > len(link_beats):
                raise ValueError("step needs %d link beats, %d left" % (count, len(link_beats) - taken))
            stall = bool(stalled[len(results)]) if len(results) < len(stalled) else False
            result, words = self.finish_step(link_beats[taken:taken + count], stall)
            taken += count
            outputs += result.beats
            statuses += words
            results.append(result)
        return outputs, statuses, taken, results


# Case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def read_case(folder):
    index = read_hex(os.path.join(folder, "index.hex"))
    steps = []
    position = 0
    while index[position] != 0:
        steps.append(tuple(index[position:position + 4]))
        position += 4
    files = {name: read_hex(os.path.join(folder, name + ".hex")) for name in ("cmd", "asm_in", "asm_out", "sts")}
    return steps, files


def print_trace(config, lanes, out):
    for sweep, cycles in (("forward", FORWARD_SLOT_CYCLES), ("back", BACK_SLOT_CYCLES)):
        for lane in range(lanes):
            slots = lane_slots(config, lane, lanes, sweep)
            pipes, _ = config.lane_pipes(lane, lanes)
            empty = sum(slot is None for slot in slots)
            out.write("lane %d %s: %d slots, %d empty\n" % (lane, sweep, len(slots), empty))
            out.write("  slot  cycle  pipe local  cell\n")
            for index, slot in enumerate(slots):
                if slot is None:
                    out.write("%6d %6d     -     -     -\n" % (index, index * cycles))
                else:
                    out.write("%6d %6d %5d %5d %5d\n" % (index, index * cycles, slot[0], pipes.index(slot[0]),
                                                         slot[1]))


def print_order(result, out):
    out.write("  beat  lane   row  pipe  cell  x2       x1       x0\n")
    for number, ((lane, index, pipe, cell), beat) in enumerate(zip(result.order, result.beats)):
        out.write("%6d %5d %5d %5d %5d  %08x %08x %08x\n" % (number, lane, index, pipe, cell, beat >> 64,
                                                            (beat >> 32) & 0xFFFFFFFF, beat & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder written by gen_cases.py (tests/cases/NAME)")
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--trace", action="store_true", help="print the row slot sequence of every lane")
    parser.add_argument("--order", action="store_true", help="print the asm_out beats in link order")
    parser.add_argument("--check", action="store_true", help="compare with the case's expected files")
    args = parser.parse_args()

    steps, files = read_case(args.case)
    block_model = Block(args.lanes)
    offsets = {"cmd": 0, "asm_in": 0, "asm_out": 0, "sts": 0}
    mismatches = 0
    for number, counts in enumerate(steps):
        commands = files["cmd"][offsets["cmd"]:offsets["cmd"] + counts[0]]
        link = files["asm_in"][offsets["asm_in"]:offsets["asm_in"] + counts[1]]
        outputs, statuses, taken, results = block_model.run(commands, link)
        expected_out = files["asm_out"][offsets["asm_out"]:offsets["asm_out"] + counts[2]]
        expected_sts = files["sts"][offsets["sts"]:offsets["sts"] + counts[3]]
        for name, count in zip(("cmd", "asm_in", "asm_out", "sts"), counts):
            offsets[name] += count

        flags = ""
        for result in results:
            flags += " pivot=%d nonfinite=%d location=%04x" % (result.pivot, result.nonfinite, result.pivot_location)
        print("step %d: %d cmd, %d asm_in, %d asm_out, %d sts%s" % ((number,) + counts + (flags,)))
        for result in results:
            if args.trace:
                print_trace(result.config, args.lanes, sys.stdout)
            if args.order:
                print_order(result, sys.stdout)
        if args.check:
            problems = []
            if taken != counts[1]:
                problems.append("took %d link beats" % taken)
            if outputs != expected_out:
                wrong = sum(a != b for a, b in zip(outputs, expected_out)) + abs(len(outputs) - len(expected_out))
                problems.append("%d asm_out beats differ" % wrong)
            if statuses != expected_sts:
                problems.append("status %s, expected %s" % (" ".join("%016x" % w for w in statuses),
                                                            " ".join("%016x" % w for w in expected_sts)))
            for problem in problems:
                print("  MISMATCH " + problem)
            mismatches += len(problems)
    for name in offsets:
        if offsets[name] != len(files[name]):
            print("MISMATCH %s.hex has %d words, index covers %d" % (name, len(files[name]), offsets[name]))
            mismatches += 1
    if args.check:
        print("CHECK %s" % ("PASS" if mismatches == 0 else "FAIL"))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
