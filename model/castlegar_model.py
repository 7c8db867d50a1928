#!/usr/bin/env python3
"""Bit-exact reference model of Castlegar-DFE, one step per engine period."""

from collections import Counter
from dataclasses import dataclass
import sys

# sizes
ECHO_TAPS = 6
ECHO_DEPTH = 512
LONG_REACH_DEPTH = 1024
REVISION = 0x01
FF_TAPS = 24
FF_MAIN_TAP = 8
FB_TAPS = 16
WINDOWS = 4
TEMPLATE_LENGTH = 8
ONE = 1 << 22
FB_INDEX_BASE = 32
ECHO_INDEX_BASE = 64
ECHO_INDEX_STRIDE = 16

# register addresses
ID = 0x000
CONTROL = 0x004
STEP_BLIND = 0x008
STEP_DD = 0x00C
LOCK_ENTER = 0x010
LOCK_EXIT = 0x014
LINE = 0x018
LEVELS = 0x01C
SYNC_THRESHOLD = 0x020
TIP_REGION = 0x024
PORCH_REGION = 0x028
EDGES = 0x02C
TEMPLATE01 = 0x030
TEMPLATE23 = 0x034
TEMPLATE45 = 0x038
TEMPLATE67 = 0x03C
ECHO_DELAY0 = 0x040
COMMIT = 0x060
STATUS = 0x064
LINE_ERROR = 0x068
CONFIG_LANDED = 0x06C
COEF_LANDED = 0x070
COEF_BASE = 0x400

# CONTROL bits
ADAPT_ENABLE = 1 << 0
LOCK_ENABLE = 1 << 1
CLEAR_OVERRUN = 1 << 2

REGISTER_DEFAULTS = {
    CONTROL: 0x00000000,
    STEP_BLIND: 0x000B0B0B,
    STEP_DD: 0x000D0D0D,
    LOCK_ENTER: 0x00010000,
    LOCK_EXIT: 0x00040000,
    LINE: 0x00040640,
    LEVELS: 0x000002CD,
    SYNC_THRESHOLD: 0x00000366,
    TIP_REGION: 0x0050000C,
    PORCH_REGION: 0x00C80078,
    EDGES: 0x005A0000,
    TEMPLATE01: 0x03EC0000,
    TEMPLATE23: 0x038803C4,
    TEMPLATE45: 0x03060342,
    TEMPLATE67: 0x02CF02DE,
    ECHO_DELAY0: 0x00000200,
    ECHO_DELAY0 + 4: 0x00000200,
    ECHO_DELAY0 + 8: 0x00000200,
    ECHO_DELAY0 + 12: 0x00000200,
}

REGISTER_MASKS = {
    CONTROL: 0x00001F77,
    STEP_BLIND: 0x001F1F1F,
    STEP_DD: 0x001F1F1F,
    LOCK_ENTER: 0xFFFFFFFF,
    LOCK_EXIT: 0xFFFFFFFF,
    LINE: 0x0FFF0FFF,
    LEVELS: 0x03FF03FF,
    SYNC_THRESHOLD: 0x000003FF,
    TIP_REGION: 0x0FFF0FFF,
    PORCH_REGION: 0x0FFF0FFF,
    EDGES: 0x0FFF0FFF,
    TEMPLATE01: 0x03FF03FF,
    TEMPLATE23: 0x03FF03FF,
    TEMPLATE45: 0x03FF03FF,
    TEMPLATE67: 0x03FF03FF,
}

DELAY_MIN = 16
LOCK_MIN_SAMPLES = 32

# ID[31:16] of each echo depth, base and long reach
MACRO_CODES = {ECHO_DEPTH: 0xCA5D, LONG_REACH_DEPTH: 0xCA5E}


def check_depth(depth):
    if depth not in MACRO_CODES:
        raise ValueError(f'no build with an echo depth of {depth}')
    return depth


def register_defaults(depth=ECHO_DEPTH):
    """Reset values of the configuration registers, whose delays reset to the depth."""
    defaults = dict(REGISTER_DEFAULTS)
    for window in range(WINDOWS):
        defaults[ECHO_DELAY0 + 4 * window] = check_depth(depth)
    return defaults


def identity(echo_taps=ECHO_TAPS, depth=ECHO_DEPTH):
    return MACRO_CODES[check_depth(depth)] << 16 | REVISION << 8 | echo_taps


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def coefficient_index(group, tap, window=0):
    """Bus index of a coefficient: group is 'ff', 'fb' or 'echo'."""
    if group == 'ff':
        return tap
    if group == 'fb':
        return FB_INDEX_BASE + tap - 1
    return ECHO_INDEX_BASE + ECHO_INDEX_STRIDE * window + tap


def coefficient_address(group, tap, window=0):
    return COEF_BASE + 4 * coefficient_index(group, tap, window)


def to_q22(value):
    return int(round(value * ONE))


@dataclass(frozen=True)
class Steps:
    ff: int
    fb: int
    echo: int


@dataclass(frozen=True)
class Config:
    """Configuration set as the core holds it after a commit."""
    adapt_enable: bool
    lock_enable: bool
    clear_overrun: bool
    slicer_shift: int
    centring_shift: int
    step_blind: Steps
    step_dd: Steps
    lock_enter: int
    lock_exit: int
    line_length: int
    sync_offset: int
    tip_level: int
    blank_level: int
    sync_threshold: int
    tip_start: int
    tip_end: int
    porch_start: int
    porch_end: int
    fall_start: int
    rise_start: int
    template: tuple
    echo_delay: tuple

    @classmethod
    def from_registers(cls, registers):
        def steps(word):
            return Steps(field(word, 0, 5), field(word, 8, 5), field(word, 16, 5))

        control = registers[CONTROL]
        template = []
        for address in (TEMPLATE01, TEMPLATE23, TEMPLATE45, TEMPLATE67):
            word = registers[address]
            template += [signed(field(word, 0, 10), 10), signed(field(word, 16, 10), 10)]
        return cls(
            adapt_enable=bool(control & ADAPT_ENABLE),
            lock_enable=bool(control & LOCK_ENABLE),
            clear_overrun=bool(control & CLEAR_OVERRUN),
            slicer_shift=field(control, 4, 3),
            centring_shift=field(control, 8, 5),
            step_blind=steps(registers[STEP_BLIND]),
            step_dd=steps(registers[STEP_DD]),
            lock_enter=registers[LOCK_ENTER],
            lock_exit=registers[LOCK_EXIT],
            line_length=field(registers[LINE], 0, 12),
            sync_offset=field(registers[LINE], 16, 12),
            tip_level=signed(field(registers[LEVELS], 0, 10), 10),
            blank_level=signed(field(registers[LEVELS], 16, 10), 10),
            sync_threshold=signed(registers[SYNC_THRESHOLD], 10),
            tip_start=field(registers[TIP_REGION], 0, 12),
            tip_end=field(registers[TIP_REGION], 16, 12),
            porch_start=field(registers[PORCH_REGION], 0, 12),
            porch_end=field(registers[PORCH_REGION], 16, 12),
            fall_start=field(registers[EDGES], 0, 12),
            rise_start=field(registers[EDGES], 16, 12),
            template=tuple(template),
            echo_delay=tuple(registers[ECHO_DELAY0 + 4 * w] for w in range(WINDOWS)),
        )

    @classmethod
    def defaults(cls, depth=ECHO_DEPTH):
        return cls.from_registers(register_defaults(depth))


class RegisterFile:
    """Fabric copy of the configuration registers, as software reads it."""

    def __init__(self, echo_taps=ECHO_TAPS, depth=ECHO_DEPTH):
        self.echo_taps = echo_taps
        self.depth = depth
        self.values = register_defaults(depth)

    def write(self, address, data):
        if address not in self.values:
            return
        # a delay takes the whole word as unsigned, never its low bits alone
        if ECHO_DELAY0 <= address < ECHO_DELAY0 + 4 * WINDOWS:
            data = clamp(data & 0xFFFFFFFF, DELAY_MIN, self.depth)
        else:
            data &= REGISTER_MASKS[address]
        self.values[address] = data

    def read(self, address):
        if address == ID:
            return identity(self.echo_taps, self.depth)
        return self.values[address]

    def config(self):
        return Config.from_registers(self.values)


class InputPort:
    """Sample acceptance of the engine, one call per core cycle."""

    def __init__(self):
        self.phase = 0
        self.period = 0
        self.accepted = []
        self.overrun = False
        self.drops = 0
        self.frozen = 0

    def clock(self, valid, sample):
        """Returns True when this cycle ends a period."""
        if self.phase % 2 == 0:
            if valid:
                self.accepted.append(sample)
                self.phase += 1
            else:
                self.frozen += 1
            return False
        if valid:
            self.overrun = True
            self.drops += 1
        self.phase = (self.phase + 1) % 4
        if self.phase == 0:
            self.period += 1
            return True
        return False

    def pause(self):
        """The stream stops until the engine waits in phase 0."""
        if len(self.accepted) % 2:
            raise ValueError('pause with an odd number of accepted samples')
        if self.phase == 3:
            self.phase = 0
            self.period += 1
        return self.period


class CastlegarModel:
    """The engine, stepped one output period at a time."""

    def __init__(self, config=None, echo_taps=ECHO_TAPS, depth=ECHO_DEPTH):
        self.echo_taps = echo_taps
        self.depth = check_depth(depth)
        self.config = config or Config.defaults(depth)
        self.ff = [0] * FF_TAPS
        self.ff[FF_MAIN_TAP] = ONE
        self.fb = [0] * (FB_TAPS + 1)
        self.echo = [[0] * echo_taps for _ in range(WINDOWS)]
        self.period = 0
        self.config_landed = 0
        self.coef_landed = 0
        self.config_history = []

        # sample histories, indexed by sample number
        self.x = []
        self.y = []
        self.d = []
        self.error = []
        self.mode = []
        self.adapt = []
        self.training = []
        self.echo_data = [[None] for _ in range(WINDOWS)]

        # echo SRAMs, each written with d(n) at n mod depth
        self.sram = [[0] * depth for _ in range(WINDOWS)]

        # partial sums of outputs in flight
        self.sums = {}

        # error unit and lock detector state
        self.count = 0
        self.aligned = False
        self.locked = False
        self.line_sum = 0
        self.line_samples = 0
        self.line_error = 0
        self.edge_sum = 0
        self.edge_open = False
        self.edge_ends = {}

        # results
        self.timing_errors = []
        self.line_log = []
        self.events = Counter()

    # fabric-side changes, applied before the period they land in

    def land_config(self, config):
        self.config = config
        self.config_landed = self.period
        self.config_history.append((self.period, config))

    def preload(self, index, value):
        value = signed(value, 24)
        if 0 <= index < FF_TAPS:
            self.ff[index] = value
        elif FB_INDEX_BASE <= index < FB_INDEX_BASE + FB_TAPS:
            self.fb[index - FB_INDEX_BASE + 1] = value
        else:
            window, tap = self.echo_position(index)
            self.echo[window][tap] = value
        self.coef_landed = self.period

    def coefficient(self, index):
        if 0 <= index < FF_TAPS:
            return self.ff[index]
        if FB_INDEX_BASE <= index < FB_INDEX_BASE + FB_TAPS:
            return self.fb[index - FB_INDEX_BASE + 1]
        window, tap = self.echo_position(index)
        return self.echo[window][tap]

    def echo_position(self, index):
        window, tap = divmod(index - ECHO_INDEX_BASE, ECHO_INDEX_STRIDE)
        if index < ECHO_INDEX_BASE or window >= WINDOWS or tap >= self.echo_taps:
            raise ValueError(f'no coefficient at index {index}')
        return window, tap

    # one engine period

    def run_period(self, x_even, x_odd):
        m = self.period
        self.x += [x_even, x_odd]

        if m >= 1:
            self.combiner(m - 1)
            line_end, training, e_fixed = self.error_unit(m - 1)
            self.lock_detector(m - 1, line_end, training, e_fixed)

        self.feedforward(m)
        self.feedback(m)
        self.echo_canceller(m)

        if m >= 2:
            self.timing_error(m - 2)
            self.update(m - 2)

        self.period += 1

    def run(self, samples, changes=()):
        """Runs every complete period of samples.

        changes holds (period, kind, argument) with kind 'config' (a Config)
        or 'preload' (index, value), applied in the order given.
        """
        pending = sorted(changes, key=lambda change: change[0])
        position = 0
        for m in range(len(samples) // 2):
            while position < len(pending) and pending[position][0] <= m:
                self.apply(pending[position])
                position += 1
            self.run_period(samples[2 * m], samples[2 * m + 1])
        return self

    def apply(self, change):
        period, kind, argument = change
        if period != self.period:
            raise ValueError(f'change for period {period} applied in period {self.period}')
        if kind == 'config':
            self.land_config(argument)
        else:
            self.preload(*argument)

    # filters

    def sample(self, index):
        return self.x[index] if index >= 0 else 0

    def data(self, index):
        return self.d[index] if index >= 0 else 0

    def accumulate(self, n, value):
        self.sums[n] = self.sums.get(n, 0) + value

    def feedforward(self, m):
        x_even, x_odd = self.x[2 * m], self.x[2 * m + 1]
        for j in range(FF_TAPS // 2):
            even_tap = self.ff[2 * j] >> 10
            odd_tap = self.ff[2 * j + 1] >> 10
            self.accumulate(m + j, even_tap * x_odd + odd_tap * x_even)

    def feedback(self, m):
        self.accumulate(m, (self.fb[1] >> 10) * self.data(m - 1))
        older = self.data(m - 2)
        for k in range(2, FB_TAPS + 1):
            self.accumulate(m + k - 2, (self.fb[k] >> 10) * older)

    def echo_canceller(self, m):
        for w in range(WINDOWS):
            r = self.echo_data[w][m]
            if r is not None:
                for k in range(self.echo_taps):
                    self.accumulate(m + k, (self.echo[w][k] >> 10) * r)

            # SRAM read for the next period, a forced zero while the period
            # count, which saturates at the depth, is below D - 1
            delay = self.config.echo_delay[w]
            if delay > self.depth:
                raise ValueError(f'delay {delay} beyond the echo depth {self.depth}')
            written = min(m, self.depth)
            address = (m + 1 - delay) % self.depth
            self.echo_data[w].append(self.sram[w][address] if written >= delay - 1 else None)

    # combiner and error unit

    def combiner(self, n):
        total = self.sums.pop(n, 0)
        y = (total + 2048) >> 12
        if y > 511:
            self.events['y_high'] += 1
            y = 511
        elif y < -512:
            self.events['y_low'] += 1
            y = -512
        self.y.append(y)

    def slice(self, y):
        g = self.config.slicer_shift
        if g == 0:
            return y
        level = ((y + (1 << (g - 1))) >> g) << g
        if level > 512 - (1 << g):
            self.events['slice_high'] += 1
            return 512 - (1 << g)
        if level <= -512:
            self.events['slice_low'] += 1
            return -512
        return level

    def region(self, count):
        """Training region of a count: (name, fixed reference) or (None, 0)."""
        cfg = self.config
        if cfg.fall_start <= count <= cfg.fall_start + 7:
            return 'fall', cfg.template[count - cfg.fall_start]
        if cfg.rise_start <= count <= cfg.rise_start + 7:
            return 'rise', cfg.template[7 - (count - cfg.rise_start)]
        if cfg.tip_start <= count < cfg.tip_end:
            return 'tip', cfg.tip_level
        if cfg.porch_start <= count < cfg.porch_end:
            return 'porch', cfg.blank_level
        return None, 0

    def error_unit(self, n):
        cfg = self.config
        y = self.y[n]
        previous_y = self.y[n - 1] if n >= 1 else 0

        # line counter, aligned by a detect until it reaches the sync offset
        # by counting, where the sync of its line did not come
        previous_count = self.count
        if y < cfg.sync_threshold and previous_y >= cfg.sync_threshold:
            self.count = cfg.sync_offset
            self.aligned = True
        else:
            if previous_count + 1 >= cfg.line_length:
                self.count = 0
            else:
                self.count = previous_count + 1
            if self.count == cfg.sync_offset:
                self.aligned = False
        line_end = self.count != previous_count + 1

        # data and errors in the mode of this sample
        decided = self.locked
        self.mode.append(decided)
        self.d.append(self.slice(y) if decided else y)
        for memory in self.sram:
            memory[n % self.depth] = self.d[n]
        if self.aligned:
            region, reference = self.region(self.count)
        else:
            region, reference = None, 0
            self.events['unaligned'] += 1
        training = region is not None
        e_fixed = reference - y if training else 0
        if region in ('tip', 'porch') and decided:
            e = self.slice(y) - y
        else:
            e = e_fixed
        self.error.append(e)
        self.training.append(training)
        self.adapt.append(training and cfg.adapt_enable)

        # edge sum for the timing error
        if region in ('fall', 'rise'):
            self.edge_sum += e_fixed
            self.edge_open = True
            start = cfg.fall_start if region == 'fall' else cfg.rise_start
            if self.count - start == 7:
                self.edge_ends[n] = (1 if region == 'fall' else -1, self.edge_sum)
                self.edge_sum = 0
                self.edge_open = False
        elif not self.aligned:
            # an edge left open when the count lost its alignment is dropped
            self.edge_sum = 0
            self.edge_open = False
        elif self.edge_open:
            # the sum is kept for the next edge, since E is cleared only by a result
            self.events['edge_left_early'] += 1
            self.edge_open = False

        return line_end, training, e_fixed

    def lock_detector(self, n, line_end, training, e_fixed):
        cfg = self.config
        if line_end:
            total, samples = self.line_sum, self.line_samples
            if samples >= LOCK_MIN_SAMPLES:
                self.line_error = total
                if not self.locked:
                    if cfg.lock_enable and total < cfg.lock_enter:
                        self.locked = True
                elif total > cfg.lock_exit or not cfg.lock_enable:
                    self.locked = False
            else:
                self.events['short_line'] += 1
            self.line_log.append((n, total, samples, self.locked))
            self.line_sum = 0
            self.line_samples = 0
        if not self.aligned:
            # a line whose sync is missing is never judged
            self.line_sum = 0
            self.line_samples = 0
        elif training:
            self.line_sum += e_fixed * e_fixed
            self.line_samples += 1

    def timing_error(self, n):
        edge = self.edge_ends.pop(n, None)
        if edge is None:
            return
        polarity, total = edge
        shift = self.config.centring_shift
        centring = (self.ff[7] - self.ff[9]) >> shift if shift else 0
        te = polarity * total + centring
        if te > 2047:
            self.events['te_high'] += 1
            te = 2047
        elif te < -2048:
            self.events['te_low'] += 1
            te = -2048
        self.timing_errors.append((n, te))

    # sign-data LMS, on the boundary into the next period

    def step(self, coefficient, delta, data):
        value = coefficient + delta if data >= 0 else coefficient - delta
        if value > (1 << 23) - 1:
            self.events['coef_high'] += 1
            return (1 << 23) - 1
        if value < -(1 << 23):
            self.events['coef_low'] += 1
            return -(1 << 23)
        return value

    def update(self, n):
        if not self.adapt[n]:
            return
        steps = self.config.step_dd if self.mode[n] else self.config.step_blind
        scaled = self.error[n] << 13
        v_ff = scaled >> steps.ff
        v_fb = scaled >> steps.fb
        v_echo = scaled >> steps.echo

        for k in range(FF_TAPS):
            if k != FF_MAIN_TAP:
                self.ff[k] = self.step(self.ff[k], v_ff, self.sample(2 * n + 1 - k))
        for k in range(1, FB_TAPS + 1):
            self.fb[k] = self.step(self.fb[k], v_fb, self.data(n - k))
        for w in range(WINDOWS):
            taps = self.echo[w]
            history = self.echo_data[w]
            for k in range(self.echo_taps):
                r = history[n - k] if n - k >= 0 else None
                if r is not None:
                    taps[k] = self.step(taps[k], v_echo, r)


def self_check():
    """Checks the model against the worked statements of the specification."""
    failures = []
    checks = [0]

    def expect(name, got, wanted):
        checks[0] += 1
        if got != wanted:
            failures.append(f'{name}: got {got}, expected {wanted}')

    # defaults decode
    cfg = Config.defaults()
    expect('template', cfg.template, (0, -20, -60, -120, -190, -250, -290, -305))
    expect('tip level', cfg.tip_level, -307)
    expect('sync threshold', cfg.sync_threshold, -154)
    expect('line', (cfg.line_length, cfg.sync_offset), (1600, 4))
    expect('steps', (cfg.step_blind, cfg.step_dd), (Steps(11, 11, 11), Steps(13, 13, 13)))

    # ID and the echo bank follow the tap count, and ID carries the revision
    expect('ID', RegisterFile().read(ID), 0xCA5D0106)
    expect('ID of the long reach', RegisterFile(depth=LONG_REACH_DEPTH).read(ID), 0xCA5E0106)
    for taps in (6, 8, 10):
        expect(f'ID at {taps} taps', RegisterFile(taps).read(ID), 0xCA5D0100 | taps)
        model = CastlegarModel(echo_taps=taps)
        last = coefficient_index('echo', taps - 1, WINDOWS - 1)
        model.preload(last, 0x123456)
        expect(f'last echo tap at {taps} taps', model.coefficient(last), 0x123456)
        try:
            model.preload(coefficient_index('echo', taps, 0), 1)
            expect(f'echo tap {taps} at {taps} taps', 'accepted', 'rejected')
        except ValueError:
            expect(f'echo tap {taps} at {taps} taps', 'rejected', 'rejected')

    # delay reset value and clamp of the whole word
    clamps = {
        ECHO_DEPTH: ((0, 16), (15, 16), (16, 16), (100, 100), (512, 512), (513, 512), (1023, 512),
                     (1024, 512), (0x800, 512), (0xFFFFFFFF, 512)),
        LONG_REACH_DEPTH: ((15, 16), (16, 16), (513, 513), (1022, 1022), (1023, 1023), (1024, 1024),
                           (1025, 1024), (0x800, 1024), (0x00010010, 1024), (0xFFFFFFFF, 1024)),
    }
    for depth, table in clamps.items():
        registers = RegisterFile(depth=depth)
        expect(f'delay reset at depth {depth}', [registers.read(ECHO_DELAY0 + 4 * w) for w in range(WINDOWS)],
               [depth] * WINDOWS)
        expect(f'core delays at depth {depth}', CastlegarModel(depth=depth).config.echo_delay, (depth,) * WINDOWS)
        for written, read in table:
            registers.write(ECHO_DELAY0, written)
            expect(f'delay {written:#x} at depth {depth}', registers.read(ECHO_DELAY0), read)

    # Each window reads d(n - D) through its SRAM, with forced zeros before
    # sample 0, and the period count that judges them saturates at the depth.
    samples = [((53 * i) % 1024) - 512 for i in range(2 * 2600)]
    for depth in (ECHO_DEPTH, LONG_REACH_DEPTH):
        delays = (16, depth // 2 + 1, depth - 1, depth)
        model = CastlegarModel(Config.from_registers({
            **register_defaults(depth), **{ECHO_DELAY0 + 4 * w: delays[w] for w in range(WINDOWS)}}),
            depth=depth)
        model.run(samples)
        for w, delay in enumerate(delays):
            wanted = [model.d[n - delay] if n >= delay else None for n in range(model.period + 1)]
            wrong = [n for n, (got, value) in enumerate(zip(model.echo_data[w], wanted)) if got != value]
            expect(f'first wrong r(n) at delay {delay}, depth {depth}', wrong[:1], [])

        # a delay changed to the depth after the pointer has wrapped twice
        model = CastlegarModel(Config.from_registers({**register_defaults(depth), ECHO_DELAY0: 16}),
                               depth=depth)
        change = 2 * depth + 40
        for m in range(change + 8):
            if m == change:
                model.land_config(Config.defaults(depth))
            model.run_period(samples[2 * m], samples[2 * m + 1])
        expect(f'delay of {depth} after two wraps', model.echo_data[0][change + 1:],
               model.d[change + 1 - depth:change + 9 - depth])

    # a write after a commit changes the fabric copy only
    registers = RegisterFile()
    registers.write(TIP_REGION, 0x0050000C)
    model = CastlegarModel()
    model.land_config(registers.config())
    registers.write(TIP_REGION, 0x003C001E)
    expect('fabric copy after a write', registers.read(TIP_REGION), 0x003C001E)
    expect('core set after a write', (model.config.tip_start, model.config.tip_end), (12, 80))
    model.land_config(registers.config())
    expect('core set after the next commit', (model.config.tip_start, model.config.tip_end), (30, 60))

    # slicer
    model = CastlegarModel()
    for g, y, wanted in ((0, 511, 511), (3, 511, 504), (3, -512, -512), (7, 511, 384),
                         (7, 300, 256), (1, -307, -306), (4, -307, -304)):
        model.config = Config.from_registers({**REGISTER_DEFAULTS, CONTROL: g << 4})
        expect(f'slice g={g} y={y}', model.slice(y), wanted)

    # a main tap of 1.0 passes the input through, delayed by the main tap
    samples = [((37 * i) % 1024) - 512 for i in range(400)]
    model = CastlegarModel().run(samples)
    expect('pass-through', model.y, [samples[2 * n - 7] if 2 * n >= 7 else 0 for n in range(199)])

    # rounding half up and saturation
    model = CastlegarModel()
    model.preload(FF_MAIN_TAP, to_q22(0.5))
    model.run([0, 0, 0, 0, 0, 0, 0, 3, 0, -3, 0, 5, 0] + [0] * 12)
    expect('round half up', model.y[7:10], [2, -1, 3])
    model = CastlegarModel()
    model.preload(FF_MAIN_TAP, to_q22(1.5))
    model.run([0, 0, 0, 0, 0, 0, 0, 341, 0, -342, 0, 340] + [0] * 12)
    expect('saturation', model.y[7:10], [511, -512, 510])

    # lock detector: lines under 32 training samples change nothing
    model = CastlegarModel(Config.from_registers({
        **REGISTER_DEFAULTS, CONTROL: LOCK_ENABLE, LOCK_ENTER: 1000, LOCK_EXIT: 2000}))
    model.aligned = True

    def line(samples, error, first_of_next=None):
        for _ in range(samples):
            model.lock_detector(0, False, True, error)
        model.lock_detector(0, True, first_of_next is not None, first_of_next or 0)
        return model.locked, model.line_error

    model.lock_detector(0, False, True, 40)
    expect('short line at start', line(30, 1), (False, 0))
    expect('enter on 32 samples', line(32, 1, 5), (True, 32))
    expect('short line keeps lock', line(10, 100), (True, 32))
    expect('31 samples are short', line(31, 7, 3), (True, 32))
    expect('line end sample starts the line', line(31, 2), (True, 9 + 31 * 4))
    expect('exit on 32 samples', line(32, 8), (False, 32 * 64))
    expect('no saturation', line(4095, -1023), (False, 4095 * 1023 * 1023))

    # centring term and edge polarity
    model = CastlegarModel()
    for polarity, total, shift, c7, c9, wanted in ((1, 100, 12, 0.25, -0.125, 484),
                                                   (-1, 100, 12, 0.25, -0.125, 284),
                                                   (1, -30, 10, -0.25, 0.0, -1054),
                                                   (1, -30, 0, -0.25, 0.0, -30),
                                                   (-1, -2000, 1, 0.5, 0.0, 2047)):
        model.config = Config.from_registers({**REGISTER_DEFAULTS, CONTROL: shift << 8})
        model.ff[7], model.ff[9] = to_q22(c7), to_q22(c9)
        model.edge_ends[0] = (polarity, total)
        model.timing_error(0)
        expect(f'te P={polarity} E={total} shift={shift}', model.timing_errors[-1][1], wanted)

    for failure in failures:
        print('FAIL', failure)
    print(f'model self-check: {checks[0] - len(failures)} passed, {len(failures)} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(self_check())
