#!/usr/bin/env python3
"""List schedule of the junction solve on lane 0's units, and the step's cycle budget."""

import argparse
import heapq
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bts_model

FMA_UNITS = 3
FMA_LATENCY = 6
RCP_UNITS = 1
RCP_LATENCY = 10
STEP_LIMIT = 8999

LEAF = -1


class Tracer:
    """Stands in for the FP32 arithmetic and records each operation with the operations it reads."""

    def __init__(self):
        self.kinds = []
        self.inputs = []

    def operation(self, kind, *operands):
        self.kinds.append(kind)
        self.inputs.append(sorted({x for x in operands if x != LEAF}))
        return len(self.kinds) - 1

    def fma(self, a, b, c):
        return self.operation("fma", a, b, c)

    def mul(self, a, b):
        return self.operation("fma", a, b)

    def rcp(self, a):
        return self.operation("rcp", a)

    def neg(self, a):
        # a sign flip on an operand costs no operation
        return a


def dense_y_lowest_first(u, r, z, y, i, ar):
    """y_i with the lowest index innermost, so y_i+1 enters first (the order that misses the budget)."""
    value = z[i]
    for m in range(i + 1, bts_model.UNKNOWNS):
        value = ar.fma(ar.neg(u[i][m]), y[m], value)
    return ar.mul(value, r[i])


def lowest_first_solve(big_s, small_s, ar):
    size = bts_model.UNKNOWNS
    l = [[None] * size for _ in range(size)]
    u = [[None] * size for _ in range(size)]
    r = [None] * size
    for i in range(size):
        for j in range(i):
            l[i][j] = bts_model.dense_l(big_s, l, u, r, i, j, ar)
        for j in range(i, size):
            u[i][j] = bts_model.dense_u(big_s, l, u, i, j, ar)
        r[i] = ar.rcp(u[i][i])
    z = [None] * size
    for i in range(size):
        z[i] = bts_model.dense_z(small_s, l, z, i, ar)
    y = [None] * size
    for i in range(size - 1, -1, -1):
        y[i] = dense_y_lowest_first(u, r, z, y, i, ar)
    return y


def trace_dense_solve(order):
    tracer = Tracer()
    size = bts_model.UNKNOWNS
    big_s = [[LEAF] * size for _ in range(size)]
    small_s = [LEAF] * size
    if order == "newest-last":
        bts_model.dense_solve(big_s, small_s, tracer)
    else:
        lowest_first_solve(big_s, small_s, tracer)
    return tracer


def trace_forward_row():
    tracer = Tracer()
    previous = bts_model.ForwardRow([[LEAF] * 3 for _ in range(3)], [LEAF] * 3, [[LEAF] * 3 for _ in range(3)], [])
    bts_model.forward_row([LEAF] * 32, previous, tracer)
    return tracer


def trace_back_row():
    tracer = Tracer()
    block = [[LEAF] * 3 for _ in range(3)]
    bts_model.back_row(block, block, [LEAF] * 3, [LEAF] * 3, [LEAF] * 3, tracer)
    return tracer


def latency(kind):
    return FMA_LATENCY if kind == "fma" else RCP_LATENCY


def critical_paths(tracer):
    """Longest latency path from each operation's issue to the end of the graph."""
    count = len(tracer.kinds)
    successors = [[] for _ in range(count)]
    for op, inputs in enumerate(tracer.inputs):
        for source in inputs:
            successors[source].append(op)
    tail = [0] * count
    # operations were recorded in dependency order
    for op in range(count - 1, -1, -1):
        tail[op] = latency(tracer.kinds[op]) + max((tail[s] for s in successors[op]), default=0)
    return tail, successors


def list_schedule(tracer):
    """Greedy list schedule, highest remaining path first. Returns (length, issue cycle of each op)."""
    tail, successors = critical_paths(tracer)
    count = len(tracer.kinds)
    waiting = [len(inputs) for inputs in tracer.inputs]
    earliest = [0] * count
    issue = [None] * count
    units = {"fma": FMA_UNITS, "rcp": RCP_UNITS}
    pending = [(0, op) for op in range(count) if waiting[op] == 0]
    heapq.heapify(pending)
    ready = {"fma": [], "rcp": []}
    cycle = 0
    done = 0
    while done < count:
        while pending and pending[0][0] <= cycle:
            _, op = heapq.heappop(pending)
            heapq.heappush(ready[tracer.kinds[op]], (-tail[op], op))
        for kind, width in units.items():
            for _ in range(width):
                if not ready[kind]:
                    break
                _, op = heapq.heappop(ready[kind])
                issue[op] = cycle
                done += 1
                for successor in successors[op]:
                    earliest[successor] = max(earliest[successor], cycle + latency(kind))
                    waiting[successor] -= 1
                    if waiting[successor] == 0:
                        heapq.heappush(pending, (earliest[successor], successor))
        cycle += 1
    length = max(issue[op] + latency(tracer.kinds[op]) for op in range(count))
    return length, issue


def benchmark_config():
    return bts_model.Config(cells=[32] * 4, lane=[0] * 4)


def budget_rows(solve_length, row_path, back_path):
    config = benchmark_config()
    forward_slots = len(bts_model.lane_slots(config, 0, 1, "forward"))
    back_slots = len(bts_model.lane_slots(config, 0, 1, "back"))
    pipes = sum(1 for cells in config.cells if cells)
    schur_values = pipes * (9 + 21 + 21)
    copy_values = bts_model.UNKNOWNS * (bts_model.UNKNOWNS + 1)
    rows = [
        ("forward row slots", forward_slots * bts_model.FORWARD_SLOT_CYCLES,
         "%d slots (issue policy, 4 pipes of 32 cells) x %d cycles" % (forward_slots,
                                                                         bts_model.FORWARD_SLOT_CYCLES)),
        ("forward drain", 150, "allowance, row chain critical path %d plus bank read and write" % row_path),
        ("Schur accumulation", schur_values // 2,
         "%d pipes x (G 9, S_jj S_jk s_j 21 read, 21 written) values, 2 a store word" % pipes),
        ("copy of S and s to lane 0", copy_values // 2, "18 x 19 values, 2 a store word"),
        ("dense solve", solve_length, "list schedule, %d FMA units (latency %d), %d reciprocal (latency %d)"
         % (FMA_UNITS, FMA_LATENCY, RCP_UNITS, RCP_LATENCY)),
        ("y to the store", bts_model.UNKNOWNS // 2, "18 values, 2 a store word"),
        ("back row slots", back_slots * bts_model.BACK_SLOT_CYCLES,
         "%d slots x %d cycles" % (back_slots, bts_model.BACK_SLOT_CYCLES)),
        ("back drain", 50, "allowance, back row chain critical path %d plus output merge" % back_path),
    ]
    return rows


def format_table(rows):
    total = sum(cycles for _, cycles, _ in rows)
    rows = rows + [("total", total, "limit %d" % STEP_LIMIT)]
    widths = [max(len(str(row[column])) for row in rows + [("phase", "cycles", "source")]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(("phase", "cycles", "source"), widths)).rstrip(),
             rule]
    for phase, cycles, source in rows:
        lines.append("  ".join((phase.ljust(widths[0]), str(cycles).rjust(widths[1]), source)))
    lines.append(rule)
    return "\n".join(lines) + "\n", total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", choices=("newest-last", "lowest-first"), default="newest-last",
                        help="substitution order of y (newest-last is the model's)")
    parser.add_argument("--budget", type=int, default=1000, help="fail when the schedule is longer")
    parser.add_argument("--table", help="also write the budget table to this file")
    args = parser.parse_args()

    tracer = trace_dense_solve(args.order)
    fmas = tracer.kinds.count("fma")
    reciprocals = tracer.kinds.count("rcp")
    tail, _ = critical_paths(tracer)
    critical = max(tail)
    length, _ = list_schedule(tracer)
    issue_bound = max(-(-fmas // FMA_UNITS), -(-reciprocals // RCP_UNITS))
    print("order            %s" % args.order)
    print("operations       %d FMA, %d reciprocal" % (fmas, reciprocals))
    print("units            %d FMA (latency %d), %d reciprocal (latency %d)" % (FMA_UNITS, FMA_LATENCY, RCP_UNITS,
                                                                              RCP_LATENCY))
    print("issue bound      %d cycles" % issue_bound)
    print("critical path    %d cycles" % critical)
    print("schedule length  %d cycles" % length)

    row_path = max(critical_paths(trace_forward_row())[0])
    back_path = max(critical_paths(trace_back_row())[0])
    table, total = format_table(budget_rows(length, row_path, back_path))
    print()
    print(table, end="")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(table)

    if length > args.budget:
        print("FAIL schedule length %d exceeds the budget of %d cycles" % (length, args.budget))
        return 1
    print("PASS schedule length %d within the budget of %d cycles" % (length, args.budget))
    return 0


if __name__ == "__main__":
    sys.exit(main())
