#!/usr/bin/env python3
"""Self-checks of the reference model, the case generator and the junction schedule."""

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bts_model as model
import fp32
import gen_cases
import junction_schedule
from bts_model import BOUNDARY as B

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
value = fp32.to_float
LANES = gen_cases.LANES


def script(name, *arguments):
    return subprocess.run([sys.executable, os.path.join(HERE, name)] + list(arguments), capture_output=True,
                          text=True)


def worst_residual(config, data, result):
    """Largest |row residual| over the sum of |terms| of that row, cell and junction equations."""
    def block(values):
        return [[value(values[3 * a + b]) for b in range(3)] for a in range(3)]

    y = [value(v) for v in result.y]

    def junction(code):
        return y[3 * code:3 * code + 3] if model.is_junction(code) else [0.0] * 3

    worst = 0.0

    def account(terms, right):
        nonlocal worst
        scale = sum(abs(t) for t in terms) + abs(right)
        if scale:
            worst = max(worst, abs(sum(terms) - right) / scale)

    for p in config.used_pipes(LANES):
        n = config.cells[p]
        x = [[value(v) for v in row] for row in result.x[p]]
        for i, record in enumerate(data.cells[p]):
            a, b, c = block(record[0:9]), block(record[9:18]), block(record[18:27])
            left = x[i - 1] if i > 0 else junction(config.inlet[p])
            right = x[i + 1] if i < n - 1 else junction(config.outlet[p])
            for row in range(3):
                terms = [a[row][k] * left[k] + b[row][k] * x[i][k] + c[row][k] * right[k] for k in range(3)]
                account(terms, value(record[27 + row]))
    for j in range(model.JUNCTIONS):
        k_block = block(data.junctions[j][0])
        for row in range(3):
            terms = [k_block[row][k] * y[3 * j + k] for k in range(3)]
            for p in model.g_pipes(config, LANES):
                if config.outlet[p] == j:
                    g = block(data.g[p])
                    terms += [g[row][k] * value(result.x[p][-1][k]) for k in range(3)]
            account(terms, value(data.junctions[j][1][row]))
    return worst


class Solution(unittest.TestCase):
    def check_network(self, config, seed):
        data = gen_cases.step_data(config, seed)
        result = model.run_step(config, data, LANES)
        self.assertFalse(result.pivot)
        self.assertFalse(result.nonfinite)
        self.assertLess(worst_residual(config, data, result), 2e-6)

    def test_benchmark_network(self):
        self.check_network(gen_cases.BENCHMARK, 11)

    def test_loop_pipes_and_pipes_into_one_junction(self):
        for step in gen_cases.junctions():
            self.check_network(step.config, 12)

    def test_irregular_networks(self):
        for step in gen_cases.irregular() + gen_cases.uneven():
            if step.config is not None:
                self.check_network(step.config, 13)

    def test_residual_sees_a_wrong_solution(self):
        config = gen_cases.BENCHMARK
        data = gen_cases.step_data(config, 14)
        result = model.run_step(config, data, LANES)
        result.x[1][7][1] = fp32.mul(result.x[1][7][1], fp32.from_float(1.001))
        self.assertGreater(worst_residual(config, data, result), 2e-6)

    def test_infinite_pivot_of_one_cell_pipe(self):
        config = model.Config([1], [0])
        record = [0] * 32
        record[9:18] = [fp32.POS_INF, 0, 0, 0, fp32.ONE, 0, 0, 0, fp32.ONE]
        record[27:30] = [fp32.ONE] * 3
        identity = ([fp32.ONE, 0, 0, 0, fp32.ONE, 0, 0, 0, fp32.ONE], [0, 0, 0])
        result = model.run_step(config, model.StepData({0: [record]}, [identity] * 6, {}), LANES)
        self.assertTrue(result.pivot)
        self.assertFalse(result.nonfinite)
        self.assertEqual(result.beats, [0 | (fp32.ONE << 32) | (fp32.ONE << 64)])


class Schedule(unittest.TestCase):
    def slots(self, counts):
        return model.issue_slots(counts)

    def test_four_equal_pipes_fill_every_slot(self):
        slots = self.slots([32, 32, 32, 32])
        self.assertEqual(len(slots), 128)
        self.assertEqual([s[0] for s in slots[:8]], [0, 1, 2, 3, 0, 1, 2, 3])

    def test_longest_pipe_of_43_fits(self):
        self.assertEqual(len(self.slots([43, 29, 28, 28])), 128)
        self.assertEqual(len(self.slots([28, 28, 29, 43])), 128)
        self.assertEqual(len(self.slots([44, 28, 28, 28])), 130)

    def test_single_pipe_rows_stand_three_slots_apart(self):
        slots = self.slots([3])
        self.assertEqual(slots, [(0, 0), None, None, (0, 1), None, None, (0, 2)])

    def test_back_sweep_walks_down(self):
        config = model.Config([2, 1], [0, 0])
        self.assertEqual(model.lane_slots(config, 0, sweep="back"), [(0, 1), (1, 0), None, (0, 0)])

    def test_merge_by_retirement_index(self):
        config = model.Config([2, 0, 0, 0, 1], [0, 0, 0, 0, 1])
        order = [(lane, index) for lane, index, _, _ in model.output_order(config, lanes=2)]
        self.assertEqual(order, [(0, 0), (1, 0), (0, 1)])


class Packets(unittest.TestCase):
    def status_kind(self, event):
        self.assertEqual(event[0], "status")
        return (event[1][0] >> 56) & 0xF, (event[1][0] >> 40) & 0x3F

    def test_config_errors(self):
        block = model.Block(2)
        cases = [
            (model.Config([10] * 5, [0] * 5), model.ERROR_PIPES),
            (model.Config([100, 29], [0, 0]), model.ERROR_CELLS),
            (model.Config([10, 10], [0, 2]), model.ERROR_LANE),
            (model.Config([10], [0], [6]), model.ERROR_END_CODE),
            (model.Config([0] * 12, [3] * 12), model.ERROR_NO_PIPE),
            (model.Config([0] * 8 + [5], [0] * 8 + [1]), model.ERROR_LANE),
            (model.Config([100, 100], [3, 3]), model.ERROR_CELLS | model.ERROR_LANE),
        ]
        for config, bits in cases:
            for beat in model.config_packets(config):
                self.assertIsNone(block.command(beat))
            self.assertEqual(self.status_kind(block.command(model.step_start_packet(1)[0])),
                             (model.STEP_REFUSED, bits))

    def test_one_lane_fields(self):
        # lanes and end codes of unused pipes are ignored, a used pipe outside lane 0 or a cell
        # count on pipe 4 is flagged
        block = model.Block(1)
        ignored = model.Config([0, 0, 0, 3], [2, 0, 0, 0, 3, 1], [6, B, B, B, 6], [6, B, B, B, 6])
        for beat in model.config_packets(ignored):
            block.command(beat)
        self.assertEqual(block.command(model.step_start_packet(1)[0]), ("start", 1))
        block = model.Block(1)
        for beat in model.config_packets(model.Config([0, 0, 0, 3], [0, 0, 0, 1])):
            block.command(beat)
        self.assertEqual(self.status_kind(block.command(model.step_start_packet(2)[0])),
                         (model.STEP_REFUSED, model.ERROR_LANE))
        block = model.Block(1)
        for beat in model.config_packets(model.Config([3] * 5, [0] * 5)):
            block.command(beat)
        self.assertEqual(self.status_kind(block.command(model.step_start_packet(3)[0])),
                         (model.STEP_REFUSED, model.ERROR_LANE))
        block = model.Block(1)
        for beat in model.config_packets(model.Config([0] * 12, [3] * 12, [6] * 12)):
            block.command(beat)
        self.assertEqual(self.status_kind(block.command(model.step_start_packet(3)[0])),
                         (model.STEP_REFUSED, model.ERROR_NO_PIPE))

    def test_busy(self):
        block = model.Block(2)
        for beat in model.config_packets(model.Config([3], [0])):
            block.command(beat)
        self.assertEqual(block.command(model.step_start_packet(7)[0]), ("start", 7))
        self.assertEqual(self.status_kind(block.command(model.step_start_packet(8)[0])),
                         (model.STEP_REFUSED, model.ERROR_BUSY))

    def test_malformed_headers(self):
        block = model.Block(2)
        for beat in (model.header(5, 1), model.header(model.LANE_MAP, 2), model.header(0, 0),
                     (0xE << 60) | (model.LANE_MAP << 56) | (1 << 48)):
            self.assertEqual(self.status_kind(block.command(beat)), (model.PACKET_ERROR, 0))
            # its payload beats go with it, uncounted
            self.assertIsNone(block.command(0x55))
        self.assertEqual(block.dropped_partial, 0)

    def test_dropped_partial_packets_and_shadow(self):
        block = model.Block(2)
        good = model.Config([4], [0])
        for beat in model.config_packets(good):
            block.command(beat)
        block.command(0x1)
        block.command(model.pipe_table_packet(model.Config([200]))[0])
        block.command(model.pipe_table_packet(model.Config([200]))[1])
        self.assertEqual(block.shadow, good)
        event = block.command(model.step_start_packet(3)[0])
        self.assertEqual(event, ("start", 3))
        data = gen_cases.step_data(good, 1)
        result, words = block.finish_step(model.asm_in_beats(good, data))
        self.assertEqual(words[0] >> 46 & 3, 3)
        self.assertEqual(words[1] & 0xFFFF, 2)
        block.command(model.step_start_packet(4)[0])
        result, words = block.finish_step(model.asm_in_beats(good, data))
        self.assertEqual((words[0] >> 46 & 3, words[1]), (0, 0))

    def test_core_reset_clears_configuration(self):
        block = model.Block(2)
        for beat in model.config_packets(model.Config([4], [0])):
            block.command(beat)
        block.command(model.step_start_packet(1)[0])
        block.core_reset()
        event = block.command(model.step_start_packet(2)[0])
        self.assertEqual(self.status_kind(event), (model.STEP_REFUSED, model.ERROR_NO_PIPE))
        self.assertEqual(event[1][0] >> 46 & 3, 3)

    def test_step_io_round_trip(self):
        config = gen_cases.BENCHMARK
        data = gen_cases.step_data(config, 5)
        link, outputs, status = model.step_io(config, data, LANES, tag=9)
        self.assertEqual(len(link), model.asm_in_count(config, LANES))
        self.assertTrue(all(beat < 1 << 256 for beat in link))
        self.assertTrue(all(beat < 1 << 96 for beat in outputs))
        self.assertEqual(len(outputs), 128)
        self.assertEqual(status[0] & 0xFFFF, 9)
        decoded = model.read_asm_in(config, link, LANES)
        self.assertEqual(decoded.cells, data.cells)
        self.assertEqual(decoded.g, data.g)


class FirstBadPivot(unittest.TestCase):
    class Row:
        def __init__(self, pivots):
            self.pivots = pivots

    def rows(self, count, bad):
        """Forward rows with good pivots, and the (cell, pivot) pairs of bad set to zero."""
        rows = [self.Row([fp32.ONE] * 3) for _ in range(count)]
        for cell, pivot in bad:
            rows[cell].pivots[pivot] = 0
        return rows

    def step(self, config, bad):
        data = gen_cases.pivot_data(config, 21, bad)
        return model.run_step(config, data, LANES)

    def test_interface_examples(self):
        result = self.step(gen_cases.PIVOT_NETWORK, {(2, 5): {1: gen_cases.ZERO}})
        self.assertTrue(result.pivot)
        self.assertEqual(result.pivot_location, 0x082B)
        forward = {0: self.rows(1, [(0, 0)]), 3: self.rows(128, [(127, 2)])}
        good = [fp32.ONE] * model.UNKNOWNS
        self.assertEqual(model.first_bad_pivot(forward, good), 0x0001)
        self.assertEqual(model.first_bad_pivot({3: forward[3]}, good), 0x0FFD)
        dense = list(good)
        dense[17] = 0
        self.assertEqual(model.first_bad_pivot({1: self.rows(8, [])}, dense), 0x4089)
        dense[0] = fp32.QNAN
        self.assertEqual(model.first_bad_pivot({1: self.rows(8, [])}, dense), 0x4001)
        self.assertEqual(model.first_bad_pivot({1: self.rows(8, [(7, 2)])}, dense), 0x043D)

    def test_status_beat_one(self):
        block = model.Block(LANES)
        config = gen_cases.PIVOT_NETWORK
        for beat in model.config_packets(config):
            block.command(beat)
        block.command(model.step_start_packet(1)[0])
        data = gen_cases.pivot_data(config, 22, {(2, 5): {1: gen_cases.ZERO}})
        result, words = block.finish_step(model.asm_in_beats(config, data))
        self.assertEqual(words[0] >> 39 & 1, 1)
        self.assertEqual(words[1], 0x082B000000000000)

        # a refused step and a malformed header after it carry 0
        block.command(model.step_start_packet(2)[0])
        event = block.command(model.step_start_packet(3)[0])
        self.assertEqual(event[1][0] >> 56 & 0xF, model.STEP_REFUSED)
        self.assertEqual(event[1][1] >> 48, 0)
        event = block.command(model.header(0, 0))
        self.assertEqual(event[1][0] >> 56 & 0xF, model.PACKET_ERROR)
        self.assertEqual(event[1][1] >> 48, 0)

        # the running step's own pivots, none
        data = gen_cases.pivot_data(config, 23, {})
        result, words = block.finish_step(model.asm_in_beats(config, data))
        self.assertEqual((words[0] >> 39 & 1, words[1] >> 48), (0, 0))

    def test_stalled_flag(self):
        first = model.status_packet(model.STEP_DONE, 1, core_reset=True, fabric_reset=True)[0]
        self.assertEqual(first, 0xD101C00000000001)
        first = model.status_packet(model.STEP_DONE, 1, core_reset=True, fabric_reset=True, stalled=True)[0]
        self.assertEqual(first, 0xD101C02000000001)
        for kind in (model.STEP_REFUSED, model.PACKET_ERROR):
            self.assertEqual(model.status_packet(kind, stalled=True)[0] >> 37 & 1, 0)

        # the flag belongs to its own step
        block = model.Block(LANES)
        config = gen_cases.RESET_NETWORK
        data = gen_cases.pivot_data(config, 25, {})
        beats = model.asm_in_beats(config, data)
        commands = model.config_packets(config) + model.step_start_packet(1) + model.step_start_packet(2)
        outputs, words, taken, results = block.run(commands, beats + beats, stalled=[False, True])
        self.assertEqual([w >> 37 & 1 for w in words[0::2]], [0, 1])
        event = block.command(model.header(0, 0))
        self.assertEqual(event[1][0] >> 37 & 1, 0)
        outputs, words, taken, results = block.run(model.step_start_packet(3), beats)
        self.assertEqual(words[0] >> 37 & 1, 0)
        self.assertEqual(model.step_io(config, data, tag=3, stalled=True)[2], [words[0] | 1 << 37, words[1]])

    def test_order_of_issue_plays_no_part(self):
        config = model.Config([8, 8, 8, 20], [0] * 4, [B, 1, 2, 3], [1, 2, 3, 4])
        slots = model.lane_slots(config, 0)
        self.assertLess(slots.index((3, 0)), slots.index((0, 5)))
        result = self.step(config, {(3, 0): {0: gen_cases.ZERO}, (0, 5): {0: gen_cases.NAN}})
        self.assertEqual(result.pivot_location, 0x0029)

    def test_lowest_pivot_of_a_cell(self):
        result = self.step(gen_cases.PIVOT_NETWORK, {(1, 2): {1: gen_cases.ZERO, 2: gen_cases.INFINITE}})
        self.assertEqual(result.pivot_location, 0x0413)

    def test_pipe_number_behind_unused_pipes(self):
        config = model.Config([0, 10, 0, 12], [0] * 4, [B] * 4, [B, 0, B, 0])
        result = self.step(config, {(3, 1): {0: gen_cases.ZERO}})
        self.assertEqual(result.pivot_location, 0x0C09)

    def test_junction_only_with_pipe_zero_unused(self):
        steps = [step for step in gen_cases.pivots() if step.location == 0x4089]
        self.assertEqual(len(steps), 1)
        result = model.run_step(steps[0].config, steps[0].data, LANES)
        self.assertTrue(result.pivot)
        self.assertEqual(result.pivot_location, 0x4089)

    def test_each_kind_of_bad_pivot(self):
        kinds = [gen_cases.ZERO, gen_cases.TINY, gen_cases.INFINITE, gen_cases.NAN]
        for kind in kinds:
            for pivot in range(3):
                if kind == gen_cases.TINY and pivot == 2:
                    continue
                result = self.step(gen_cases.PIVOT_NETWORK, {(3, 6): {pivot: kind}})
                self.assertEqual(result.pivot_location, model.location_field((3 << 9) | (6 << 2) | pivot),
                                 "%s pivot %d" % (kind, pivot))

    def test_valid_bit_is_pivot(self):
        for step in gen_cases.pivots() + gen_cases.pivot_resets():
            if step.data is None:
                continue
            result = model.run_step(step.config, step.data, LANES)
            self.assertEqual(result.pivot_location & 1, int(result.pivot))
            self.assertEqual(result.pivot_location, step.location)

    def test_core_reset_clears_location(self):
        block = model.Block(LANES)
        config = gen_cases.RESET_NETWORK
        for beat in model.config_packets(config):
            block.command(beat)
        block.command(model.step_start_packet(1)[0])
        block.core_reset()
        for beat in model.config_packets(config):
            block.command(beat)
        block.command(model.step_start_packet(2)[0])
        data = gen_cases.pivot_data(config, 24, {})
        result, words = block.finish_step(model.asm_in_beats(config, data))
        self.assertEqual(words[0] >> 47 & 1, 1)
        self.assertEqual(words[1] >> 48, 0)


class Cases(unittest.TestCase):
    def names(self):
        return sorted(gen_cases.CASES)

    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            run = script("gen_cases.py", "--out", folder)
            self.assertEqual(run.returncode, 0, run.stderr)
            for name in self.names():
                for file in ("index", "cmd", "asm_in", "asm_out", "sts"):
                    with open(os.path.join(folder, name, file + ".hex")) as fresh:
                        with open(os.path.join(CASES, name, file + ".hex")) as committed:
                            self.assertEqual(fresh.read(), committed.read(), "%s/%s.hex" % (name, file))

    def test_model_reproduces_each_case(self):
        for name in self.names():
            run = script("bts_model.py", os.path.join(CASES, name), "--check", "--lanes", str(LANES))
            self.assertEqual(run.returncode, 0, name + "\n" + run.stdout)

    def test_check_fails_on_a_changed_beat(self):
        with tempfile.TemporaryDirectory() as folder:
            case = os.path.join(folder, "small")
            shutil.copytree(os.path.join(CASES, "small"), case)
            path = os.path.join(case, "asm_out.hex")
            with open(path) as handle:
                lines = handle.readlines()
            lines[2] = "%024x\n" % (int(lines[2], 16) ^ 1)
            with open(path, "w") as handle:
                handle.writelines(lines)
            run = script("bts_model.py", case, "--check", "--lanes", str(LANES))
            self.assertNotEqual(run.returncode, 0)
            self.assertIn("MISMATCH", run.stdout)


class JunctionSchedule(unittest.TestCase):
    def test_row_operation_counts(self):
        forward = junction_schedule.trace_forward_row()
        back = junction_schedule.trace_back_row()
        self.assertEqual((forward.kinds.count("fma"), forward.kinds.count("rcp")), (134, 3))
        self.assertEqual((back.kinds.count("fma"), back.kinds.count("rcp")), (18, 0))

    def test_model_order_meets_budget(self):
        run = script("junction_schedule.py")
        self.assertEqual(run.returncode, 0, run.stdout)
        self.assertIn("2262 FMA, 18 reciprocal", run.stdout)
        self.assertIn("critical path    594 cycles", run.stdout)

    def test_lowest_first_order_fails(self):
        run = script("junction_schedule.py", "--order", "lowest-first")
        self.assertNotEqual(run.returncode, 0)
        self.assertIn("FAIL", run.stdout)

    def test_tight_budget_fails(self):
        run = script("junction_schedule.py", "--budget", "900")
        self.assertNotEqual(run.returncode, 0)


if __name__ == "__main__":
    unittest.main()
