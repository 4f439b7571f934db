#!/usr/bin/env python3
"""Bit-exact reference model of the Altair-BSE engine at its ports."""

import argparse
import math
import os
import random
import sys

OFFSETS = 20
CELLS_MAX = 256
PARTIAL_BITS = 11
ACC_MAX = (1 << 24) - 1
COUNT_MAX = 255
DEFAULT_CELLS = 256
DEFAULT_WINDOWS = 1


def ring_word(cells, windows):
    """Value of the 18-bit ring register for a grid of `cells` and `windows` per dump."""
    return ((windows & 0x3FF) << 8) | ((cells - 1) & 0xFF)


def decode_ring(word):
    cells = (word & 0xFF) + 1
    windows = (word >> 8) & 0x3FF
    return cells, windows


def wrap_partial(value):
    # Partials never leave 11 bits because a window is at most 20 ms long, so
    # a wrap here means the model itself is wrong.
    low = -(1 << (PARTIAL_BITS - 1))
    high = (1 << (PARTIAL_BITS - 1)) - 1
    if value < low or value > high:
        raise AssertionError("partial out of range: %d" % value)
    return value


def same_config(first, second):
    """A dump length of zero compares equal to one."""
    return (first[0] == second[0]
            and max(first[1], 1) == max(second[1], 1))


def signed6(value):
    value &= 0x3F
    return value - 64 if value & 0x20 else value


# HELD SCANS

WAITED_BIT = 37


def processing_cycle(accepted, previous, cells):
    """Cycle in which a cell taken in cycle `accepted` is processed, after a
    cell processed in cycle `previous` (None when no cell came since the last
    clear or rst_n)."""
    if previous is None:
        return accepted + 1
    if cells == 1:
        return previous + 8 if accepted + 1 < previous + 8 else accepted + 1
    if accepted + 1 <= previous + 4:
        return previous + 4
    if accepted + 1 < previous + 8:
        return previous + 8
    return accepted + 1


def zero_fill_cycles(accepted, previous, missing, cells):
    """Processing cycles of the zero-filled cells of a short millisecond whose
    ending corr_som was taken in cycle `accepted`."""
    cycles = []
    for _ in range(missing):
        previous = processing_cycle(accepted, previous, cells)
        cycles.append(previous)
    return cycles


def waited(last_cell_cycle, previous_taken):
    """Bit 37 of a dump's winner word, from the processing cycle of the dump's
    last cell and the cycle in which the previous dump's winner word was taken
    (None when no dump has run since rst_n)."""
    if previous_taken is None:
        return 0
    return 1 if previous_taken >= last_cell_cycle + 9 else 0


def with_waited(winner, bit):
    return (winner & ~(1 << WAITED_BIT)) | (bit << WAITED_BIT)


class Engine:
    """State of the engine as seen through its ports.

    Events go in through reset(), take_config() and accept(). Each accept()
    returns the dumps that it completed, each a list of 21 words.
    """

    def __init__(self, cells=DEFAULT_CELLS, windows=DEFAULT_WINDOWS):
        self.reset(cells, windows)

    # RESET AND CONFIGURATION

    def reset(self, cells=DEFAULT_CELLS, windows=DEFAULT_WINDOWS):
        self.before_first = 0
        self.missing = 0
        self.extra = 0
        self.pending = None
        self.last_taken = (cells, windows)
        self._apply(cells, windows)

    def take_config(self, cells, windows):
        if not 1 <= cells <= CELLS_MAX:
            raise ValueError("grid size out of range: %d" % cells)
        if same_config((cells, windows), self.last_taken):
            return
        self.last_taken = (cells, windows)
        if self.millisecond < 0:
            # Nothing accumulated since the last clear, so the configuration
            # applies at once.
            self._apply(cells, windows)
        else:
            self.pending = (cells, windows)

    def _apply(self, cells, windows):
        self.cells = cells
        self.windows = windows if windows != 0 else 1
        self.pending = None
        self.partial_i = [[0] * OFFSETS for _ in range(CELLS_MAX)]
        self.partial_q = [[0] * OFFSETS for _ in range(CELLS_MAX)]
        self.acc = [[0] * OFFSETS for _ in range(CELLS_MAX)]
        self.write_flag = [False] * OFFSETS
        self.millisecond = -1
        self.cell_count = 0
        self.next_dump = 20 * (self.windows + 1) - 1

    # CORRELATION INPUT

    def accept(self, som, i, q):
        dumps = []
        i = signed6(i)
        q = signed6(q)

        if som and self.pending is not None:
            # The period in progress is dropped without zero fill.
            self._apply(*self.pending)

        if self.millisecond < 0:
            if not som:
                self.before_first = min(self.before_first + 1, COUNT_MAX)
                return dumps
            self.millisecond = 0
            self.cell_count = 0
            self._process(i, q, dumps)
            return dumps

        if som:
            while self.cell_count < self.cells:
                self.missing = min(self.missing + 1, COUNT_MAX)
                self._process(0, 0, dumps)
            self.millisecond += 1
            self.cell_count = 0
            self._process(i, q, dumps)
            return dumps

        if self.cell_count >= self.cells:
            self.extra = min(self.extra + 1, COUNT_MAX)
            return dumps

        self._process(i, q, dumps)
        return dumps

    # ACCUMULATION

    def _process(self, i, q, dumps):
        cell = self.cell_count
        closing = self.millisecond % OFFSETS
        row_i = self.partial_i[cell]
        row_q = self.partial_q[cell]
        for offset in range(OFFSETS):
            row_i[offset] = wrap_partial(row_i[offset] + i)
            row_q[offset] = wrap_partial(row_q[offset] + q)

        energy = (row_i[closing] ** 2 + row_q[closing] ** 2) >> 4
        row_i[closing] = 0
        row_q[closing] = 0
        if self.millisecond >= OFFSETS:
            if self.write_flag[closing]:
                self.acc[cell][closing] = energy
            else:
                self.acc[cell][closing] = min(self.acc[cell][closing] + energy, ACC_MAX)

        self.cell_count += 1
        if cell == self.cells - 1:
            self.write_flag[closing] = False
            if self.millisecond == self.next_dump:
                dumps.append(self._dump())
                self.next_dump += 20 * self.windows

    # DUMP

    # Winner words leave bit 37 at 0, as for a host that takes every word at
    # once; with_waited() sets it for a timed stream.
    def _dump(self):
        words = []
        best = None
        for offset in range(OFFSETS):
            peak = 0
            peak_cell = 0
            total = 0
            for cell in range(self.cells):
                value = self.acc[cell][offset]
                total += value
                if value > peak:
                    peak = value
                    peak_cell = cell
            assert total < (1 << 32)
            words.append((total << 32) | (peak_cell << 24) | peak)
            if best is None or peak > best[0]:
                best = (peak, peak_cell, offset)

        peak, peak_cell, offset = best
        winner = (peak | (peak_cell << 24) | (offset << 32)
                  | (self.before_first << 40) | (self.missing << 48) | (self.extra << 56))
        words.append(winner)

        self.before_first = 0
        self.missing = 0
        self.extra = 0
        self.write_flag = [True] * OFFSETS
        return words


def run_events(events, cells=DEFAULT_CELLS, windows=DEFAULT_WINDOWS):
    """Runs a list of events and returns every dump in order.

    Events are ("corr", som, i, q), ("config", cells, windows) for a
    configuration that the engine has taken, and ("reset", cells, windows)
    for a compute reset with the ring's configuration.
    """
    engine = Engine(cells, windows)
    dumps = []
    for event in events:
        kind = event[0]
        if kind == "corr":
            dumps.extend(engine.accept(*event[1:]))
        elif kind == "config":
            engine.take_config(*event[1:])
        elif kind == "reset":
            engine.reset(*event[1:])
        else:
            raise ValueError("unknown event %r" % (kind,))
    return dumps, engine


# WORKLOAD VECTORS

def workload_stream(seed, cells, milliseconds):
    """Correlator output with noise and one planted signal.

    The noise is Gaussian with a standard deviation of 8 counts, clipped to
    6 bits. Cell 137 carries a signal of amplitude 5 with a slow carrier
    phase drift and 50 bps data whose bit edges fall on offset 7.
    """
    rng = random.Random(seed)
    signal_cell = 137 % cells
    data_bit = 1
    phase = 0.0
    stream = []
    for millisecond in range(milliseconds):
        if millisecond % 20 == 7:
            data_bit = rng.choice((1, -1))
        phase += 0.05
        for cell in range(cells):
            i = rng.gauss(0.0, 8.0)
            q = rng.gauss(0.0, 8.0)
            if cell == signal_cell:
                i += 5.0 * data_bit * math.cos(phase)
                q += 5.0 * data_bit * math.sin(phase)
            stream.append((1 if cell == 0 else 0, _clip6(i), _clip6(q)))
    return stream


def _clip6(value):
    return max(-32, min(31, int(round(value))))


def write_workload(folder, seed, cells, windows, milliseconds, command):
    stream = workload_stream(seed, cells, milliseconds)
    engine = Engine(cells, windows)
    dumps = []
    for som, i, q in stream:
        dumps.extend(engine.accept(som, i & 0x3F, q & 0x3F))

    os.makedirs(folder, exist_ok=True)
    stimulus_path = os.path.join(folder, "workload_stimulus.hex")
    expected_path = os.path.join(folder, "workload_expected.hex")
    with open(stimulus_path, "w") as handle:
        handle.write("// %s\n" % command)
        handle.write("// {som, i[5:0], q[5:0]} for each correlation, %d cells, %d ms\n"
                     % (cells, milliseconds))
        for som, i, q in stream:
            handle.write("%04x\n" % ((som << 12) | ((i & 0x3F) << 6) | (q & 0x3F)))
    with open(expected_path, "w") as handle:
        handle.write("// %s\n" % command)
        handle.write("// %d dumps of 21 words, N = %d, D = %d\n" % (len(dumps), cells, windows))
        for words in dumps:
            for word in words:
                handle.write("%016x\n" % word)
    return stream, dumps


# SELF CHECKS

def self_check():
    """Closed-form cases that the model must reproduce."""
    results = []

    def expect(name, seen, wanted):
        results.append(seen == wanted)
        if seen != wanted:
            print("FAIL %s: seen %r, wanted %r" % (name, seen, wanted))

    # Signal only in the first 20 ms after a clear: offset 19's window of
    # ms 0 to 19 is complete but must be discarded.
    engine = Engine(4, 1)
    dumps = []
    for millisecond in range(40):
        for cell in range(4):
            value = 31 if (cell == 3 and millisecond < 20) else 0
            dumps.extend(engine.accept(1 if cell == 0 else 0, value, 0))
    expect("first dump count", len(dumps), 1)
    winner = dumps[0][20]
    expect("first dump winner offset", (winner >> 32) & 0x1F, 0)
    expect("first dump winner cell", (winner >> 24) & 0xFF, 3)
    expect("first dump winner peak", winner & 0xFFFFFF, (19 * 31) ** 2 >> 4)
    expect("first dump offset 19", dumps[0][19], 0)

    # Full scale everywhere: 328 windows of 51200 saturate, 327 do not.
    for windows, peak in ((327, 327 * 51200), (328, ACC_MAX)):
        engine = Engine(2, windows)
        dumps = []
        for millisecond in range(20 * (windows + 1)):
            for cell in range(2):
                dumps.extend(engine.accept(1 if cell == 0 else 0, 0x20, 0x20))
        expect("D=%d dumps" % windows, len(dumps), 1)
        expect("D=%d peak" % windows, dumps[0][0] & 0xFFFFFF, peak)
        expect("D=%d sum" % windows, dumps[0][0] >> 32, 2 * peak)

    # Data bit edges on offsets 3 and 11 in two cells of equal amplitude,
    # and a copy of the second cell at a higher index.
    def bit_sign(millisecond, edge):
        return 1 if ((millisecond - edge) // 20) % 2 == 0 else -1

    engine = Engine(8, 2)
    dumps = []
    for millisecond in range(60):
        for cell in range(8):
            i = 0
            if cell == 2:
                i = 20 * bit_sign(millisecond, 4)
            elif cell in (5, 7):
                i = 20 * bit_sign(millisecond, 12)
            dumps.extend(engine.accept(1 if cell == 0 else 0, i & 0x3F, 0))
    winner = dumps[0][20]
    expect("tie offset", (winner >> 32) & 0x1F, 3)
    expect("tie cell", (winner >> 24) & 0xFF, 2)
    expect("tie offset 11 cell", (dumps[0][11] >> 24) & 0xFF, 5)
    expect("tie peaks", dumps[0][3] & 0xFFFFFF, dumps[0][11] & 0xFFFFFF)

    # Framing counters.
    engine = Engine(3, 1)
    for _ in range(5):
        engine.accept(0, 1, 1)
    engine.accept(1, 1, 1)
    engine.accept(1, 1, 1)
    for _ in range(7):
        engine.accept(0, 1, 1)
    expect("before first", engine.before_first, 5)
    expect("missing", engine.missing, 2)
    expect("extra", engine.extra, 5)

    # Counters stop at 255: 300 missing cells and 512 extra correlations.
    engine = Engine(256, 1)
    engine.accept(1, 0, 0)
    engine.accept(1, 0, 0)
    engine.accept(1, 0, 0)
    for _ in range(256 + 512):
        engine.accept(0, 0, 0)
    expect("missing stops", engine.missing, COUNT_MAX)
    expect("extra stops", engine.extra, COUNT_MAX)

    # A short last millisecond before a dump. Cell 0 of the next period
    # replaces the old total of offset 0, so the second dump holds one
    # window of energy there, not two.
    for short in (1, 2, 3):
        engine = Engine(4, 1)
        dumps = []
        for millisecond in range(61):
            cells = 4 - short if millisecond in (39, 59) else 4
            for cell in range(cells):
                dumps.extend(engine.accept(1 if cell == 0 else 0, 31 if cell == 0 else 0, 0))
        expect("short by %d dumps" % short, len(dumps), 2)
        expect("short by %d missing" % short, (dumps[1][20] >> 48) & 0xFF, short)
        expect("short by %d offset 0" % short, dumps[1][0] & 0xFFFFFF, (20 * 31) ** 2 >> 4)

    # The corr_som that applies a new configuration starts m = 0. Data bits
    # change sign at m = 7, 27, 47, so the matching window closes at m = 26
    # and offset 6 wins.
    engine = Engine(3, 5)
    for millisecond in range(13):
        for cell in range(3):
            engine.accept(1 if cell == 0 else 0, 5, 5)
    engine.take_config(1, 1)
    dumps = []
    for millisecond in range(40):
        dumps.extend(engine.accept(1, (20 * bit_sign(millisecond, 7)) & 0x3F, 0))
    expect("alignment dumps", len(dumps), 1)
    expect("alignment offset", (dumps[0][20] >> 32) & 0x1F, 6)
    expect("alignment peak", dumps[0][20] & 0xFFFFFF, 400 ** 2 >> 4)

    # A dump length of zero is taken as one.
    engine = Engine(2, 0)
    dumps_at = []
    for millisecond in range(80):
        for cell in range(2):
            if engine.accept(1 if cell == 0 else 0, 1, 1):
                dumps_at.append(millisecond)
    expect("zero dump length", dumps_at, [39, 59, 79])

    # D = 0 and D = 1 written over each other change nothing. I = 8 in
    # cell 2 up to m = 24 and the update after it, so offset k holds
    # 4 * min(20, 24 - k)^2 at the dump after m = 39 and 4 * (4 - k)^2 at
    # the one after m = 59. A clear would leave nothing.
    first_peaks = [4 * min(20, 24 - offset) ** 2 for offset in range(OFFSETS)]
    second_peaks = [4 * max(0, 4 - offset) ** 2 for offset in range(OFFSETS)]
    for cells, windows, written in ((4, 1, 0), (5, 0, 1)):
        name = "D=%d over D=%d" % (written, windows)
        engine = Engine(cells, windows)
        dumps_at = []
        dumps = []
        for millisecond in range(60):
            if millisecond == 25:
                engine.take_config(cells, written)
            for cell in range(cells):
                value = 8 if (cell == 2 and millisecond < 25) else 0
                new = engine.accept(1 if cell == 0 else 0, value, 0)
                dumps_at.extend([millisecond] * len(new))
                dumps.extend(new)
        expect(name + " dumps", dumps_at, [39, 59])
        expect(name + " pending", engine.pending, None)
        if len(dumps) == 2:
            expect(name + " first peaks", [word & 0xFFFFFF for word in dumps[0][:OFFSETS]], first_peaks)
            expect(name + " first sums", [word >> 32 for word in dumps[0][:OFFSETS]], first_peaks)
            expect(name + " second peaks", [word & 0xFFFFFF for word in dumps[1][:OFFSETS]],
                   second_peaks)
            expect(name + " winner", dumps[0][20], (2 << 24) | 1600)

    # D = 0 over D = 2 restarts: the update after m = 29 clears the cell 1
    # totals, and D = 0 counts as one window from the next corr_som.
    engine = Engine(4, 2)
    for millisecond in range(30):
        for cell in range(4):
            engine.accept(1 if cell == 0 else 0, 31 if cell == 1 else 0, 0)
    engine.take_config(4, 0)
    dumps_at = []
    dumps = []
    for millisecond in range(40):
        for cell in range(4):
            new = engine.accept(1 if cell == 0 else 0, 8 if cell == 2 else 0, 0)
            dumps_at.extend([millisecond] * len(new))
            dumps.extend(new)
    expect("D=0 over D=2 dumps", dumps_at, [39])
    if dumps:
        expect("D=0 over D=2 words", dumps[0][:OFFSETS], [(1600 << 32) | (2 << 24) | 1600] * OFFSETS)
    expect("ring word", ring_word(256, 1), 0x1FF)

    # Processing cycles: the first cell after a clear, cells taken early in
    # the four-cycle rhythm, a cell offered a few cycles late, a long gap, and
    # a one-cell grid.
    expect("first cell", processing_cycle(500, None, 4), 501)
    expect("early cell", processing_cycle(101, 100, 4), 104)
    expect("cell in P' + 3", processing_cycle(103, 100, 4), 104)
    expect("late cells", [processing_cycle(a, 100, 4) for a in (104, 105, 106)], [108] * 3)
    expect("cell after a gap", processing_cycle(107, 100, 4), 108)
    expect("cell after a long gap", processing_cycle(130, 100, 4), 131)
    expect("one-cell grid", [processing_cycle(a, 100, 1) for a in (101, 106, 107, 120)],
           [108, 108, 108, 121])
    expect("zero fill", zero_fill_cycles(101, 100, 2, 4), [104, 108])

    # Bit 37: a ready host, the last free cycle P + 8, the first held one
    # P + 9, and the first dump after rst_n.
    last_cell = processing_cycle(1001, 1000, 4)
    expect("ready host", waited(last_cell, 950), 0)
    expect("taken in P + 7", waited(last_cell, last_cell + 7), 0)
    expect("taken in P + 8", waited(last_cell, last_cell + 8), 0)
    expect("taken in P + 9", waited(last_cell, last_cell + 9), 1)
    expect("held long", waited(last_cell, last_cell + 2000), 1)
    expect("first dump after rst_n", waited(last_cell, None), 0)
    last_cell = zero_fill_cycles(2001, 2000, 3, 4)[-1]
    expect("zero-filled last cell", last_cell, 2012)
    expect("zero-filled, taken in P + 8", waited(last_cell, 2020), 0)
    expect("zero-filled, taken in P + 9", waited(last_cell, 2021), 1)
    winner = dumps[0][OFFSETS] if dumps else 0
    expect("bit 37 set", with_waited(winner, 1), winner | (1 << 37))
    expect("bit 37 cleared", with_waited(with_waited(winner, 1), 0), winner)
    expect("ring decode", decode_ring(ring_word(1, 1023)), (1, 1023))

    return results.count(True), results.count(False)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)

    workload = sub.add_parser("workload", help="write the workload vectors")
    workload.add_argument("--out", default="tests/cases")
    workload.add_argument("--seed", type=int, default=1)
    workload.add_argument("--cells", type=int, default=256)
    workload.add_argument("--windows", type=int, default=1)
    workload.add_argument("--milliseconds", type=int, default=100)

    sub.add_parser("check", help="run the closed-form checks")

    args = parser.parse_args(argv)
    if args.command == "workload":
        command = ("python3 model/altair_bse_model.py workload --out %s --seed %d --cells %d "
                   "--windows %d --milliseconds %d"
                   % (args.out, args.seed, args.cells, args.windows, args.milliseconds))
        stream, dumps = write_workload(args.out, args.seed, args.cells, args.windows,
                                       args.milliseconds, command)
        print("%d correlations, %d dumps" % (len(stream), len(dumps)))
        for number, words in enumerate(dumps):
            winner = words[20]
            print("dump %d: offset %d cell %d peak %d" % (
                number, (winner >> 32) & 0x1F, (winner >> 24) & 0xFF, winner & 0xFFFFFF))
        return 0

    passed, failed = self_check()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
