"""Cycle-level model of the whole slice at its ports.

A stim line is (rst_n, cfg_rst_n, valid, block_start, pilot, word) and is sampled at the
clk edge of the same number. Configuration operations are (cycle, kind, arguments) with the
kinds W, R, H and B of the case files. Times on the configuration side are counted in clk
periods from clk edge 0.
"""

import math
from dataclasses import dataclass

import mce_model as model

CONTROL = 0x00
NOISE_FLOOR = 0x01
PILOT_X0 = 0x02
PILOT_Y0 = 0x06
STATUS = 0x10
REFRESH_COUNT = 0x11
APPLIED = 0x12

REGISTER_DEFAULTS = {CONTROL: 0x064, NOISE_FLOOR: 16, **{address: 0 for address in range(2, 10)}}
REGISTER_MASKS = {CONTROL: 0xFF, NOISE_FLOOR: 0xFFFF, **{address: 0xFFFFFFFF for address in range(2, 10)}}
READ_ONLY = (STATUS, REFRESH_COUNT, APPLIED)

GAP_IN_BLOCK = 1 << 0
EARLY_BLOCK_START = 1 << 1
VALID_OUTSIDE_BLOCK = 1 << 2
PILOT_IN_LOCK = 1 << 3
UNPAIRED_PILOT = 1 << 4
BAD_HEADER = 1 << 8
BAD_ADDRESS = 1 << 9
CORE_CONFIGURED = 1 << 16

WINDOW = 32
SAMPLE_DELAY = 2


@dataclass
class Timing:
    """Assumed delays of the clock-domain crossings, varied to find phase-dependent results. The
    running-flag hold is the interface specification's 32 clk cycles, give or take one."""
    cfg_period: float = 4.0 / 0.941
    cfg_phase: float = 0.0
    arrival: int = 4
    acknowledge: int = 12
    running_hold: int = 32
    running_sync: int = 2
    status_lag: int = 100
    read_slack: int = 12


TIMINGS = [
    Timing(),
    Timing(cfg_phase=0.45, arrival=3, acknowledge=8, running_hold=31, running_sync=2),
    Timing(cfg_phase=0.9, arrival=7, acknowledge=16, running_hold=33, running_sync=3),
    Timing(cfg_period=4.0 / 1.0, cfg_phase=0.2, arrival=5, acknowledge=12, running_hold=32),
    Timing(cfg_phase=0.7, arrival=10, acknowledge=24, running_hold=33, running_sync=3),
]


def level(stim, index, column):
    if index < 0:
        return 0
    return stim[min(index, len(stim) - 1)][column]


def core_in_reset(stim, n):
    return any(level(stim, n - i, 0) == 0 for i in range(SAMPLE_DELAY + 1))


def core_running_flag(stim, time, timing):
    """Running flag of the core at a time, low during reset and for the hold after it."""
    n = math.floor(time)
    for i in range(timing.running_hold + 1):
        if core_in_reset(stim, n - i):
            return False
    return n >= 0


def split_control(value):
    return value & 0xF, (value >> 4) & 7, (value >> 7) & 1


# configuration side

class ConfigSide:
    def __init__(self, stim, ops, timing):
        self.stim = stim
        self.ops = ops
        self.timing = timing
        self.arrivals = []
        self.reads = []
        self.op_times = []
        self.cfg_resets = []
        self.writes = []

    def edge_time(self, j):
        return (self.timing.cfg_phase + j) * self.timing.cfg_period

    def cfg_level(self, time):
        return level(self.stim, math.floor(time + 0.5), 1)

    def reset_registers(self):
        self.registers = dict(REGISTER_DEFAULTS)
        self.commands = 0
        self.cfg_status = 0
        self.dirty = False
        self.busy_until = -1.0
        self.expect_data = None
        self.response_pending = False

    def run(self, end_time):
        timing = self.timing
        self.reset_registers()
        running_seen = False
        was_reset = True
        op_index = 0
        op_free = 0.0
        hold_until = -1
        j = 0
        while True:
            time = self.edge_time(j)
            if time > end_time and op_index >= len(self.ops) and not self.response_pending:
                break

            # reset, released at the third edge
            if any(self.cfg_level(self.edge_time(j - i)) == 0 for i in range(3)):
                if not was_reset:
                    self.cfg_resets.append([time, None])
                self.reset_registers()
                was_reset = True
                running_seen = False
                j += 1
                continue
            if was_reset:
                if self.cfg_resets:
                    self.cfg_resets[-1][1] = time
                self.dirty = True
                was_reset = False
                ready_edge = j + 1

            seen = core_running_flag(self.stim, time - timing.running_sync * timing.cfg_period, timing)
            if seen and not running_seen:
                self.dirty = True
            running_seen = seen

            # a clear_status is dropped while the core is not seen running, so a break sampled after the release stays set
            if not seen:
                self.commands &= ~2

            # crossing to the core
            if self.dirty and running_seen and time >= self.busy_until:
                arrival = math.ceil(time) + timing.arrival
                self.arrivals.append((arrival, dict(self.registers), self.commands))
                self.commands = 0
                self.dirty = False
                self.busy_until = arrival + timing.acknowledge

            # packet words
            if j < ready_edge:
                pass
            elif self.response_pending:
                if j > hold_until:
                    self.response_pending = False
                    op_free = time
            elif self.expect_data is not None:
                self.write(self.expect_data, self.ops[op_index - 1][3], time)
                self.expect_data = None
                op_free = time
            else:
                while op_index < len(self.ops) and time > op_free and time > self.ops[op_index][0]:
                    _, kind, *arguments = self.ops[op_index]
                    self.op_times.append(time)
                    op_index += 1
                    if kind == 'B':
                        hold_until = j + arguments[0]
                        continue
                    if kind == 'W':
                        self.expect_data = arguments[0]
                    elif kind == 'H':
                        self.header_only(arguments[0])
                        op_free = time
                    elif kind == 'R':
                        self.read(op_index - 1, arguments[0], time)
                        self.response_pending = True
                        op_free = time
                    break
            j += 1
        return self

    def header_valid(self, word):
        return (word >> 24) in (1, 2) and ((word >> 8) & 0xFFFF) == 0

    def header_only(self, word):
        if not self.header_valid(word):
            self.cfg_status |= BAD_HEADER
        else:
            raise ValueError('a raw word must be a malformed header')

    def write(self, address, data, time):
        if address not in REGISTER_DEFAULTS:
            self.cfg_status |= BAD_ADDRESS
            return
        self.registers[address] = data & REGISTER_MASKS[address]
        self.writes.append((time, address))
        if address == CONTROL:
            self.commands |= (data >> 8) & 3
            if data & (1 << 9):
                self.cfg_status = 0
        self.dirty = True

    def read(self, index, address, time):
        if address in REGISTER_DEFAULTS:
            self.reads.append((index, time, address, self.registers[address], None))
        elif address in READ_ONLY:
            cfg_part = self.cfg_status if address == STATUS else 0
            self.reads.append((index, time, address, cfg_part, 'core'))
        else:
            self.cfg_status |= BAD_ADDRESS
            self.reads.append((index, time, address, 0, None))


# core

class Core:
    def __init__(self, stim, arrivals):
        self.stim = stim
        self.arrivals = {}
        for arrival in arrivals:
            self.arrivals.setdefault(arrival[0], []).append(arrival)
        self.smoothing = [None] * 64
        self.outputs = {}
        self.history = [(-1, 0, 0, 0)]
        self.events = []
        self.reset()

    def reset(self):
        self.config_received = False
        self.shadow = dict(REGISTER_DEFAULTS)
        self.new_stream = False
        self.new_output = False
        self.restart_pending = False
        self.active = None
        self.window = None
        self.number = 0
        self.capture = 'unlocked'
        self.pair_count = 0
        self.pilot_words = {}
        self.pending_bank = None
        self.pending_complete = None
        self.live = None
        self.side_queue = []
        self.status = 0
        self.refresh_count = 0
        self.applied_stream = 0
        self.applied_output = 0

    def record(self, n):
        status = self.status | (CORE_CONFIGURED if self.config_received else 0)
        entry = (status, self.refresh_count, self.applied_stream | (self.applied_output << 16))
        if entry != self.history[-1][1:]:
            self.history.append((n, *entry))

    def run(self, end):
        for n in range(end):
            if core_in_reset(self.stim, n):
                if not core_in_reset(self.stim, n - 1):
                    self.events.append((n, 'reset'))
                self.reset()
                for edge in [edge for edge in self.outputs if edge >= n]:
                    del self.outputs[edge]
                self.record(n)
                continue
            for _, registers, commands in self.arrivals.get(n, []):
                self.receive(n, registers, commands)
            # a swap releases the lock for a pilot window opening on the same edge
            self.ring_output_edge(n)
            self.input_edge(n)
            self.record(n)
        return self

    def receive(self, n, registers, commands):
        self.shadow = dict(registers)
        self.config_received = True
        self.new_stream = True
        self.new_output = True
        if commands & 1:
            self.restart_pending = True
        if commands & 2:
            self.status = 0
        self.events.append((n, 'receive', registers, commands))

    def stream_values(self):
        k, _, _ = split_control(self.shadow[CONTROL])
        return {'k': k, 'floor': self.shadow[NOISE_FLOOR],
                'pattern_x': [self.shadow[PILOT_X0 + i] for i in range(4)],
                'pattern_y': [self.shadow[PILOT_Y0 + i] for i in range(4)]}

    def input_edge(self, n):
        _, _, valid, block_start, pilot, word = self.stim[n]
        if self.window is not None:
            offset = n - self.window['open']
            if not valid:
                self.status |= GAP_IN_BLOCK
            elif block_start:
                self.status |= EARLY_BLOCK_START
            self.window_word(offset, word)
            if offset == WINDOW - 1:
                self.window_end(n)
            return
        if valid and block_start:
            self.open_window(n, pilot, word)
        elif valid:
            self.status |= VALID_OUTSIDE_BLOCK

    def open_window(self, n, pilot, word):
        self.number = (self.number + 1) & 0xFFFF
        kind = 'data'
        if self.capture == 'x_done':
            if pilot:
                kind = 'Y'
                self.capture = 'y'
            else:
                self.status |= UNPAIRED_PILOT
                self.capture = 'unlocked'
                self.events.append((n, 'unpaired', self.number))
        elif pilot and self.capture != 'unlocked':
            self.status |= PILOT_IN_LOCK
            self.events.append((n, 'pilot_in_lock', self.number))
        elif pilot and self.config_received:
            kind = 'X'
            self.capture = 'x'
            self.active = self.stream_values()
            if self.new_stream:
                self.applied_stream = self.number
                self.new_stream = False
            if self.restart_pending:
                self.pair_count = 0
                self.restart_pending = False
                self.events.append((n, 'restart', self.number))
        self.window = {'open': n, 'number': self.number, 'pilot': pilot, 'kind': kind}
        self.side_queue.append((n, self.number, pilot))
        self.events.append((n, 'window', self.number, pilot, kind))
        self.window_word(0, word)

    def window_word(self, offset, word):
        kind = self.window['kind']
        if kind in ('X', 'Y'):
            self.pilot_words[(kind, offset)] = word

    def window_end(self, n):
        kind = self.window['kind']
        self.window = None
        if kind == 'X':
            self.capture = 'x_done'
        elif kind == 'Y':
            self.refresh(n)

    def refresh(self, t0):
        self.capture = 'refresh'
        self.pair_count += 1
        c = self.pair_count
        active = self.active
        bank = []
        details = []
        for pair in range(32):
            weights = []
            for half in range(2):
                b = 2 * pair + half
                h = model.ls_estimate(self.pilot_words[('X', pair)], self.pilot_words[('Y', pair)], b,
                                      active['pattern_x'], active['pattern_y'])
                state = self.smoothing[b] or (None, None, None)
                hs, r, raw = model.smoothing_update(*state, h, c, active['k'])
                self.smoothing[b] = (hs, r, raw)
                w, stages = model.engine(hs, r[0], r[1], r[2], active['floor'], intermediates=True)
                weights.append(w)
                details.append((b, h, hs, r, stages))
            bank.append(tuple(weights))
        self.pending_bank = bank
        self.pending_complete = t0 + model.REFRESH_CYCLES
        self.events.append((t0, 'refresh', c, dict(active), details))

    def ring_output_edge(self, n):
        if not self.side_queue or self.side_queue[0][0] + model.RING_CYCLES != n:
            return
        opened, number, pilot = self.side_queue.pop(0)
        if self.pending_bank is not None and n >= self.pending_complete:
            self.live = self.pending_bank
            self.pending_bank = None
            self.refresh_count = (self.refresh_count + 1) & 0xFFFF
            self.capture = 'unlocked'
            self.events.append((n, 'swap', number, opened))
        if self.new_output:
            self.applied_output = number
            self.new_output = False
        _, scale, bypass = split_control(self.shadow[CONTROL])
        self.events.append((n, 'ring_out', number, opened, scale, bypass, self.live))
        first = opened + model.LATENCY
        for offset in range(WINDOW):
            word = self.stim[opened + offset][5]
            weights = self.live[offset] if self.live is not None else None
            self.outputs[first + offset] = (int(offset == 0), pilot,
                                            model.combine(weights, word, scale, bypass))

    def values_between(self, start, end):
        values = set()
        previous = self.history[0]
        for entry in self.history:
            if entry[0] <= start:
                previous = entry
            elif entry[0] <= end:
                values.add(entry[1:])
        values.add(previous[1:])
        return values


# whole slice

def read_field(entry, address):
    status, count, applied = entry
    return {STATUS: status, REFRESH_COUNT: count, APPLIED: applied}[address]


def simulate(stim, ops, timing=Timing()):
    """Outputs by edge, reads as (op index, value, mask), and the core for inspection."""
    end = len(stim)
    config = ConfigSide(stim, ops, timing).run(end)
    core = Core(stim, config.arrivals).run(end)
    reads = []
    for index, time, address, cfg_part, source in config.reads:
        if source is None:
            reads.append((index, cfg_part, 0xFFFFFFFF))
            continue
        values = {read_field(entry, address)
                  for entry in core.values_between(time - timing.status_lag, time + timing.read_slack)}
        for _, reset_end in config.cfg_resets:
            if reset_end is not None and time - timing.status_lag <= reset_end <= time:
                values.add(0)
        if address == STATUS:
            values = {(value & ~(BAD_HEADER | BAD_ADDRESS)) | cfg_part for value in values}
        first = min(values)
        mask = 0xFFFFFFFF
        for value in values:
            mask &= ~(value ^ first)
        reads.append((index, first & mask, mask))
    return core.outputs, reads, core, config


def simulate_all(stim, ops, timings=TIMINGS):
    """Outputs that every timing agrees on, each read with the bits that every timing agrees on,
    and the core and configuration side of every timing."""
    outputs, reads, core, config = simulate(stim, ops, timings[0])
    variants = [(core, config)]
    for timing in timings[1:]:
        other_outputs, other_reads, other_core, other_config = simulate(stim, ops, timing)
        variants.append((other_core, other_config))
        if other_outputs != outputs:
            edges = sorted(set(outputs) ^ set(other_outputs)) or \
                sorted(edge for edge in outputs if outputs[edge] != other_outputs[edge])
            raise ValueError(f'outputs depend on the crossing timing {timing}, first at edge {edges[0]}')
        merged = []
        for (index, value, mask), (_, other_value, other_mask) in zip(reads, other_reads):
            mask &= other_mask & ~(value ^ other_value)
            merged.append((index, value & mask, mask))
        reads = merged
    return outputs, reads, variants
