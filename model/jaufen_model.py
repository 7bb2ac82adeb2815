import collections
import json
import pathlib

MODEL_DIR = pathlib.Path(__file__).resolve().parent
_DESIGN = json.loads((MODEL_DIR / "ifm_coefs.json").read_text())

COS_LUT = _DESIGN["cos_lut"]
DIPLEXER = {band: _DESIGN["coefs"][band] for band in ("rx", "tlm", "leak")}

CANCEL_TAPS_DEFAULT = 6
HEADER_BITS = [1, 0, 1, 0, 1, 0, 1, 0] + [(0x7E >> b) & 1 for b in range(8)]
HEADER_WORD = sum(bit << (15 - i) for i, bit in enumerate(HEADER_BITS))
NCO_BITS = 24
PERIOD_PS = 10000
MTX_HALF_PERIOD_PS = 10000
SPI_WRITE_LATENCY = 240

# REGISTER ADDRESSES
ID = 0x00
CTRL = 0x01
STATUS = 0x02
IRQ_ENABLE = 0x03
BIST_RESULT = 0x04
CANCEL_CFG = 0x05
PILOT_LO_FREQ = 0x06
PILOT_HI_FREQ = 0x08
PILOT_DUMP = 0x0A
TILT_BASE = 0x0B
LOSS_REF = 0x0C
LOSS_ALARM = 0x0D
AGC_BASE = 0x0E
AGC_SLOPE = 0x0F
AGC_GAIN = 0x10
TLM_TX_FREQ = 0x11
TLM_TX_AMP = 0x13
TLM_BIT_DIV = 0x14
UART_DIV = 0x15
TLM_FRAME_LEN = 0x16
TLM_RX_THRESH = 0x17
LOG_DIV = 0x18
LOG_PTR = 0x20
PILOT_LO_LEVEL = 0x21
PILOT_HI_LEVEL = 0x22
LOSS = 0x23
TILT = 0x24
TILT_INDEX = 0x25
AGC_GAIN_NOW = 0x26
LEAK_POWER = 0x27
ADC_OVR_COUNT = 0x28
TLM_TX_LEVEL = 0x29
TLM_RX_LEVEL = 0x2A
CANCEL_COEF = 0x30
CANCEL_TAPS = 0x3F
SHADOW_TABLE = 0x1000

# CTRL BITS
DP_RST = 1 << 0
MTX_RST = 1 << 1
ADAPT_EN = 1 << 2
LOG_EN = 1 << 3
AGC_MANUAL = 1 << 4
TLM_TX_EN = 1 << 5
TLM_RX_EN = 1 << 6
TABLE_SWAP = 1 << 8
BIST_START = 1 << 9

# STATUS BITS
FIFO_UNDERFLOW = 1 << 4
FIFO_OVERFLOW = 1 << 5
ADC_OVERRANGE = 1 << 6
UART_FRAMING = 1 << 7
TLM_RX_FRAME = 1 << 8
LOSS_ALARM_SEEN = 1 << 9
TABLE_ACTIVE = 1 << 11
TLM_TX_OVERFLOW = 1 << 12
TLM_RX_OVERFLOW = 1 << 13
STICKY_BITS = 0x37F7

RESET_VALUES = {
    ID: 0x4946,
    CTRL: DP_RST,
    CANCEL_CFG: 0x0800,
    PILOT_LO_FREQ: 0xCCCD,
    PILOT_LO_FREQ + 1: 0x004C,
    PILOT_HI_FREQ: 0x3333,
    PILOT_HI_FREQ + 1: 0x0073,
    PILOT_DUMP: 12,
    LOSS_REF: 160,
    LOSS_ALARM: 96,
    AGC_BASE: 256,
    AGC_SLOPE: 16,
    AGC_GAIN: 256,
    TLM_TX_FREQ: 0x3D71,
    TLM_TX_FREQ + 1: 0x000A,
    TLM_TX_AMP: 128,
    TLM_BIT_DIV: 1000,
    UART_DIV: 868,
    TLM_FRAME_LEN: 8,
    TLM_RX_THRESH: 4096,
    LOG_DIV: 10000,
}

WRITE_MASKS = {
    IRQ_ENABLE: 0x3FFF,
    CANCEL_CFG: 0x0F1F,
    PILOT_LO_FREQ: 0xFFFF,
    PILOT_LO_FREQ + 1: 0x00FF,
    PILOT_HI_FREQ: 0xFFFF,
    PILOT_HI_FREQ + 1: 0x00FF,
    PILOT_DUMP: 0x000F,
    TILT_BASE: 0x01FF,
    LOSS_REF: 0x00FF,
    LOSS_ALARM: 0x00FF,
    AGC_BASE: 0x0FFF,
    AGC_SLOPE: 0x00FF,
    AGC_GAIN: 0x0FFF,
    TLM_TX_FREQ: 0xFFFF,
    TLM_TX_FREQ + 1: 0x00FF,
    TLM_TX_AMP: 0x00FF,
    TLM_BIT_DIV: 0xFFFF,
    UART_DIV: 0xFFFF,
    TLM_FRAME_LEN: 0x003F,
    TLM_RX_THRESH: 0xFFFF,
    LOG_DIV: 0xFFFF,
}


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def binary_to_gray(value):
    return value ^ (value >> 1)


def gray_to_binary(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result


def log_level(magnitude):
    if magnitude == 0:
        return 0
    exponent = magnitude.bit_length() - 1
    if exponent >= 3:
        fraction = (magnitude >> (exponent - 3)) & 7
    else:
        fraction = (magnitude << (3 - exponent)) & 7
    return min(255, 8 * exponent + fraction)


def table_coefficients(table, index):
    coefficients = []
    for q in range(4):
        word = table[4 * index + q]
        coefficients.append(signed(word, 16))
        coefficients.append(signed(word >> 16, 16))
    return tuple(coefficients)


class Signal:
    __slots__ = ("values",)

    def __init__(self):
        self.values = []

    def __call__(self, n):
        return self.values[n] if n >= 0 else 0

    def append(self, value):
        self.values.append(value)

    def recent(self, newest, count):
        # newest first, 0 before cycle 0
        oldest = newest - count + 1
        if newest < 0:
            return [0] * count
        if oldest >= 0:
            part = self.values[oldest:newest + 1]
        else:
            part = [0] * (-oldest) + self.values[:newest + 1]
        part.reverse()
        return part


class Registers:
    def __init__(self):
        self.words = dict(RESET_VALUES)
        self.status = 0

    def write(self, address, data):
        data &= 0xFFFF
        if address == CTRL:
            if data & BIST_START:
                raise NotImplementedError("the model does not run the self-test")
            pending = self.words[CTRL] & TABLE_SWAP
            self.words[CTRL] = (data & 0x7F) | pending | (data & TABLE_SWAP)
        elif address == STATUS:
            self.status &= ~(data & STICKY_BITS)
        elif address in WRITE_MASKS:
            self.words[address] = data & WRITE_MASKS[address]

    def field(self, address):
        return self.words.get(address, 0)

    def control(self, bit):
        return bool(self.words[CTRL] & bit)

    def clear_swap(self):
        self.words[CTRL] &= ~TABLE_SWAP

    def wide(self, address):
        return self.field(address) | (self.field(address + 1) << 16)

    @property
    def bulk_delay(self):
        return self.field(CANCEL_CFG) & 0x1F

    @property
    def mu_shift(self):
        return (self.field(CANCEL_CFG) >> 8) & 0xF

    @property
    def pilot_dump(self):
        return clamp(self.field(PILOT_DUMP), 4, 14)

    @property
    def tilt_base(self):
        return signed(self.field(TILT_BASE), 9)

    @property
    def bit_div(self):
        return max(16, self.field(TLM_BIT_DIV))

    @property
    def uart_div(self):
        return max(8, self.field(UART_DIV))

    @property
    def frame_len(self):
        return clamp(self.field(TLM_FRAME_LEN), 1, 32)

    @property
    def log_div(self):
        return max(16, self.field(LOG_DIV))


class LeakCanceller:
    def __init__(self, taps):
        self.taps = taps
        self.weights = [0] * taps
        self.weight_history = []
        self.error = Signal()
        self.sign = Signal()
        self.output = Signal()

    def step(self, n, adc, dac, regs):
        taps = self.taps
        delay = regs.bulk_delay
        mu = regs.mu_shift
        weights = self.weights
        self.weight_history.append(weights)

        reference = dac.recent(n - delay - 2, taps)
        error = (adc(n) << 15) - sum(w * x for w, x in zip(weights, reference))
        self.error.append(error)
        self.sign.append(1 if error >= 0 else -1)

        if regs.control(ADAPT_EN):
            late_sign = self.sign(n - 3) if n >= 3 else 1
            aligned = dac.recent(n - 3 - delay - 2, taps)
            self.weights = [saturate(w + late_sign * (x >> mu), 16) for w, x in zip(weights, aligned)]

        self.output.append(saturate((self.error(n - 4) + (1 << 14)) >> 15, 12))


class Diplexer:
    LINE_OFFSET = 7

    def __init__(self):
        self.length = len(DIPLEXER["rx"])
        self.bands = {band: Signal() for band in DIPLEXER}
        self.leak_sum = 0
        self.leak_power = Signal()
        self.leak_pending = None
        self.leak_value = 0

    def step(self, n, cancelled):
        line = cancelled.recent(n - self.LINE_OFFSET, self.length)
        for band, coefficients in DIPLEXER.items():
            total = sum(h * x for h, x in zip(coefficients, line))
            self.bands[band].append(saturate((total + (1 << 11)) >> 12, 12))

        leak = self.bands["leak"](n)
        self.leak_sum += leak * leak
        if n % 1024 == 1023:
            self.leak_pending = (n + 3, min(65535, self.leak_sum >> 16))
            self.leak_sum = 0
        if self.leak_pending and self.leak_pending[0] == n:
            self.leak_value = self.leak_pending[1]
            self.leak_pending = None
        self.leak_power.append(self.leak_value)


class PilotDetector:
    def __init__(self, frequency_address):
        self.frequency_address = frequency_address
        self.sum_i = 0
        self.sum_q = 0
        self.pending = None
        self.level = Signal()
        self.strobe = Signal()
        self.value = 0

    def step(self, n, received, regs):
        dump = regs.pilot_dump
        window = 1 << dump
        phase = (n * regs.wide(self.frequency_address)) % (1 << NCO_BITS)
        index = phase >> (NCO_BITS - 6)
        sample = received(n)
        self.sum_i += sample * COS_LUT[index]
        self.sum_q += sample * COS_LUT[(index - 16) % 64]

        if n % window == window - 1:
            in_phase = abs(self.sum_i >> dump)
            quadrature = abs(self.sum_q >> dump)
            magnitude = max(in_phase, quadrature) + (min(in_phase, quadrature) >> 1)
            self.pending = (n + 6, log_level(magnitude))
            self.sum_i = 0
            self.sum_q = 0

        strobe = bool(self.pending and self.pending[0] == n)
        if strobe:
            self.value = self.pending[1]
            self.pending = None
        self.level.append(self.value)
        self.strobe.append(strobe)


class CableMonitor:
    def __init__(self):
        self.loss = Signal()
        self.tilt = Signal()
        self.index = Signal()
        self.change = Signal()
        self.alarm = Signal()
        self.next_loss = 0
        self.next_tilt = 0
        self.next_index = 0
        self.next_change = False
        self.next_alarm = False

    def step(self, n, low, high, regs):
        self.loss.append(self.next_loss)
        self.tilt.append(self.next_tilt)
        self.index.append(self.next_index)
        self.change.append(self.next_change)
        self.alarm.append(self.next_alarm)

        # loss and tilt at u+1, index and alarm at u+2
        self.next_change = False
        if low.strobe(n - 1):
            raw = clamp(self.tilt(n) - regs.tilt_base, 0, 63)
            if abs(raw - self.index(n)) >= 2:
                self.next_index = raw
                self.next_change = True
            self.next_alarm = self.loss(n) > regs.field(LOSS_ALARM)
        if low.strobe(n):
            self.next_loss = clamp(regs.field(LOSS_REF) - high.level(n), 0, 255)
            self.next_tilt = clamp(low.level(n) - high.level(n), -256, 255)


class TiltTable:
    FETCH_CYCLES = 7

    def __init__(self, active, shadow):
        self.tables = [list(shadow), list(active)]
        self.active = 1
        self.coefficients = (0,) * 8
        self.coefficient_history = []
        self.active_history = Signal()
        self.busy_until = -1
        self.held = False
        self.swap_fetch_at = None
        self.load = None
        self.fetches = []
        self.swaps = []

    def write_shadow(self, word, half, data):
        table = self.tables[1 - self.active]
        shift = 16 * half
        table[word] = (table[word] & ~(0xFFFF << shift)) | ((data & 0xFFFF) << shift)

    def begin_fetch(self, n, index):
        self.busy_until = n + self.FETCH_CYCLES - 1
        self.load = (n + self.FETCH_CYCLES, table_coefficients(self.tables[self.active], index))
        self.held = False
        self.fetches.append((n, index, self.active))

    def step(self, n, index, change, regs):
        if self.swap_fetch_at == n:
            self.active ^= 1
        if self.load and self.load[0] == n:
            self.coefficients = self.load[1]
            self.load = None
        self.coefficient_history.append(self.coefficients)
        self.active_history.append(self.active)

        trigger = n == 0 or change
        idle = n > self.busy_until
        if self.swap_fetch_at == n:
            self.swap_fetch_at = None
            self.begin_fetch(n, index)
        elif idle and regs.control(TABLE_SWAP):
            # A swap wins over a trigger in the same idle cycle, and the fetch after the flip serves it.
            self.swap_fetch_at = n + 1
            self.held = self.held or trigger
            self.swaps.append(n)
            regs.clear_swap()
        elif idle and (trigger or self.held):
            self.begin_fetch(n, index)
        elif trigger:
            self.held = True


class SlopeEqualizer:
    def __init__(self):
        self.output = Signal()

    def step(self, n, received, coefficient_history):
        h = coefficient_history[n - 4] if n >= 4 else (0,) * 8
        taps = h[:8] + h[6::-1]
        line = received.recent(n - 6, 15)
        total = sum(g * x for g, x in zip(taps, line))
        self.output.append(saturate((total + (1 << 13)) >> 14, 12))


class Agc:
    def __init__(self):
        self.gain = Signal()
        self.output = Signal()
        self.next_gain = 0

    def step(self, n, equalized, loss, regs):
        self.gain.append(self.next_gain)
        if regs.control(AGC_MANUAL):
            self.next_gain = regs.field(AGC_GAIN)
        else:
            self.next_gain = clamp(regs.field(AGC_BASE) + ((loss(n) * regs.field(AGC_SLOPE)) >> 4), 0, 4095)
        product = equalized(n - 2) * self.gain(n - 2)
        self.output.append(saturate((product + 128) >> 8, 12))


class TransmitFifo:
    DEPTH = 8
    START_FILL = 4
    FIRST_WRITE_EDGE = 2

    def __init__(self, words, start_ps):
        if start_ps % 5000 == 0:
            raise ValueError("mtx_clk edges must not meet clk_sample edges")
        self.words = words
        self.start_ps = start_ps
        self.edge = 0
        self.memory = [(0, 0)] * self.DEPTH
        self.write_pointer = 0
        self.read_sync = [0, 0]
        self.even = 0
        self.odd = 0
        self.write_sync_first = 0
        self.write_sync_second = 0
        self.read_pointer = Signal()
        self.read_pointer_now = 0
        self.running = False
        self.phase = 0
        self.held_odd = 0
        self.next_tx = 0
        self.tx = Signal()
        self.fill = Signal()
        self.start_cycle = None
        self.raised = 0

    def word(self, i):
        return signed(self.words[i], 12) if i < len(self.words) else 0

    def mtx_edges_before(self, n):
        # Edges r = 0 and 1 only clock the reset synchronizers, which hold mtx_clk logic until
        # edge 1 has passed, so the first write (edge 2) carries an E captured in reset.
        while self.start_ps + MTX_HALF_PERIOD_PS * self.edge < PERIOD_PS * n:
            i = self.edge
            rising_count = i // 2
            if i % 2 == 0:
                if rising_count >= self.FIRST_WRITE_EDGE:
                    used = (self.write_pointer - gray_to_binary(self.read_sync[1])) % 16
                    if used >= self.DEPTH:
                        self.raised |= FIFO_OVERFLOW
                    else:
                        self.memory[self.write_pointer % self.DEPTH] = (self.odd, self.even)
                        self.write_pointer = (self.write_pointer + 1) % 16
                    edge_cycle = (self.start_ps + MTX_HALF_PERIOD_PS * i) // PERIOD_PS
                    self.read_sync = [binary_to_gray(self.read_pointer(edge_cycle)), self.read_sync[0]]
                    self.even = self.word(i)
            elif i >= 2 * self.FIRST_WRITE_EDGE - 1:
                self.odd = self.word(i)
            self.edge += 1

    def step(self, n):
        self.mtx_edges_before(n)
        self.write_sync_second = self.write_sync_first
        self.write_sync_first = binary_to_gray(self.write_pointer)
        read_pointer = self.read_pointer_now
        self.read_pointer.append(read_pointer)
        fill = (gray_to_binary(self.write_sync_second) - read_pointer) % 16
        self.fill.append(fill)
        self.tx.append(self.next_tx)

        if not self.running:
            self.next_tx = 0
            if fill >= self.START_FILL:
                self.running = True
                self.phase = 0
                if self.start_cycle is None:
                    self.start_cycle = n + 1
        elif self.phase == 0:
            if fill >= 1:
                odd, even = self.memory[read_pointer % self.DEPTH]
                self.next_tx = even
                self.held_odd = odd
                self.read_pointer_now = (read_pointer + 1) % 16
                self.phase = 1
            else:
                self.next_tx = 0
                self.raised |= FIFO_UNDERFLOW
                self.running = False
        else:
            self.next_tx = self.held_odd
            self.phase = 0


class UartLine:
    def __init__(self, characters, divider):
        self.changes = []
        for start, data, bad_stop in characters:
            bits = [0] + [(data >> b) & 1 for b in range(8)] + [0 if bad_stop else 1]
            for b, bit in enumerate(bits):
                self.changes.append((start + b * divider, bit))
            self.changes.append((start + 10 * divider, 1))
        self.changes.sort()
        self.cursor = 0
        self.level = 1
        self.levels = Signal()

    def level_during(self, cycle):
        while len(self.levels.values) <= cycle:
            x = len(self.levels.values)
            while self.cursor < len(self.changes) and self.changes[self.cursor][0] <= x:
                self.level = self.changes[self.cursor][1]
                self.cursor += 1
            self.levels.append(self.level)
        return self.levels(cycle) if cycle >= 0 else 1


class TelemetryTransmitter:
    def __init__(self, line):
        self.line = line
        self.receiving = False
        self.start = 0
        self.shift = 0
        self.store_next = None
        self.buffer = collections.deque()
        self.level = Signal()
        self.received = []
        self.framing_errors = 0
        self.false_starts = 0
        self.raised = 0
        self.idle_from = 0
        self.frame = None
        self.frames = []
        self.carrier = Signal()

    def uart_receiver(self, n, regs):
        u = self.line.level_during(n - 2)
        divider = regs.uart_div
        if not self.receiving:
            if u == 0:
                self.receiving = True
                self.start = n
                self.shift = 0
            return
        offset = n - self.start - divider // 2
        if offset < 0 or offset % divider:
            return
        bit = offset // divider
        if bit == 0:
            if u == 1:
                self.receiving = False
                self.false_starts += 1
        elif bit <= 8:
            self.shift |= u << (bit - 1)
        else:
            self.receiving = False
            if u == 0:
                self.raised |= UART_FRAMING
                self.framing_errors += 1
            elif len(self.buffer) >= 256:
                self.raised |= TLM_TX_OVERFLOW
            else:
                self.store_next = self.shift

    def framer(self, n, regs):
        length = regs.frame_len
        if self.frame is None and n >= self.idle_from and regs.control(TLM_TX_EN) and len(self.buffer) >= length:
            payload = [self.buffer[i] for i in range(length)]
            bits = list(HEADER_BITS)
            for data in payload:
                bits += [(data >> b) & 1 for b in range(8)]
            bit_div = regs.bit_div
            first = n + 4
            end = first + len(bits) * bit_div
            self.frame = {"start": first, "end": end, "bits": bits, "bit_div": bit_div, "length": length}
            self.idle_from = first + (len(bits) + 8) * bit_div
            self.frames.append({"f": n, "start": first, "end": end, "payload": payload})

    def step(self, n, regs):
        if self.store_next is not None:
            self.buffer.append(self.store_next)
            self.received.append(self.store_next)
            self.store_next = None
        if self.frame and n == self.frame["end"]:
            for _ in range(self.frame["length"]):
                self.buffer.popleft()
            self.frame = None
        self.level.append(len(self.buffer))

        self.uart_receiver(n, regs)
        self.framer(n, regs)

        carrier = 0
        frame = self.frame
        if frame and frame["start"] <= n < frame["end"]:
            elapsed = n - frame["start"]
            if frame["bits"][elapsed // frame["bit_div"]]:
                phase = (elapsed * regs.wide(TLM_TX_FREQ)) % (1 << NCO_BITS)
                carrier = (COS_LUT[phase >> (NCO_BITS - 6)] * regs.field(TLM_TX_AMP)) >> 8
        self.carrier.append(carrier)


class TelemetryReceiver:
    ENVELOPE_TAPS = 16

    def __init__(self):
        self.envelope = Signal()
        self.decision = Signal()
        self.timer = 0
        self.bits = []
        self.hunting = True
        self.header = 0
        self.payload = []
        self.payload_bits = 0
        self.buffer = collections.deque()
        self.level = Signal()
        self.frames = []
        self.raised = 0
        self.uart_busy_until = 0
        self.sent = []

    def deframer(self, n, bit, regs):
        if self.hunting:
            self.header = ((self.header << 1) | bit) & 0xFFFF
            if self.header == HEADER_WORD:
                self.hunting = False
                self.payload = []
                self.payload_bits = 8 * regs.frame_len
            return
        self.payload.append(bit)
        if len(self.payload) % 8 == 0:
            data = sum(b << i for i, b in enumerate(self.payload[-8:]))
            if len(self.buffer) >= 256:
                self.raised |= TLM_RX_OVERFLOW
            else:
                self.buffer.append(data)
        if len(self.payload) == self.payload_bits:
            payload = [sum(b << i for i, b in enumerate(self.payload[k:k + 8])) for k in range(0, self.payload_bits, 8)]
            self.frames.append((n, payload))
            self.raised |= TLM_RX_FRAME
            self.hunting = True
            self.header = 0

    def uart_transmitter(self, n, regs):
        if n >= self.uart_busy_until and self.buffer:
            data = self.buffer.popleft()
            self.sent.append((n, data))
            self.uart_busy_until = n + 10 * regs.uart_div

    def step(self, n, telemetry_band, regs):
        if not regs.control(TLM_RX_EN):
            self.envelope.append(0)
            self.decision.append(False)
            self.level.append(len(self.buffer))
            return
        envelope = sum(abs(x) for x in telemetry_band.recent(n - 2, self.ENVELOPE_TAPS))
        decision = envelope > regs.field(TLM_RX_THRESH)
        self.envelope.append(envelope)
        self.decision.append(decision)

        if decision != self.decision(n - 1):
            self.timer = regs.bit_div // 2
        elif self.timer == 0:
            self.bits.append((n, int(decision)))
            self.deframer(n, int(decision), regs)
            self.timer = regs.bit_div - 1
        else:
            self.timer -= 1

        self.uart_transmitter(n, regs)
        self.level.append(len(self.buffer))


class HistoryLog:
    ENTRIES = 1024

    def __init__(self):
        self.ring = [0] * self.ENTRIES
        self.pointer = 0
        self.snapshots = []

    def due(self, n, regs):
        return regs.control(LOG_EN) and (n + 1) % regs.log_div == 0

    def record(self, n, regs, fields):
        value = n & 0xFFFFFFFF
        value |= fields["pilot_lo"] << 32
        value |= fields["pilot_hi"] << 40
        value |= fields["loss"] << 48
        value |= (clamp(fields["tilt"], -128, 127) & 0xFF) << 56
        value |= fields["gain"] << 64
        value |= fields["leak_power"] << 80
        value |= fields["index"] << 96
        value |= int(fields["alarm"]) << 102
        value |= fields["table_active"] << 103
        value |= int(regs.control(ADAPT_EN)) << 104
        for k, weight in enumerate(fields["weights"]):
            value |= ((weight >> 4) & 0xFFF) << (128 + 12 * k)
        self.ring[self.pointer] = value
        self.snapshots.append((n, self.pointer, value))
        self.pointer = (self.pointer + 1) % self.ENTRIES

    def word(self, entry, bank, quarter):
        return (self.ring[entry] >> (64 * bank + 16 * quarter)) & 0xFFFF


class JaufenModel:
    def __init__(self, tilt_active, tilt_shadow, config_writes, mtx_words, mtx_start_ps,
                 uart_characters=(), spi_writes=(), cancel_taps=CANCEL_TAPS_DEFAULT):
        if not 6 <= cancel_taps <= 10:
            raise ValueError("CANCEL_TAPS must be 6 to 10")
        self.cancel_taps = cancel_taps
        self.regs = Registers()
        for address, data in config_writes:
            self.regs.write(address, data)
        if self.regs.control(DP_RST) or self.regs.control(MTX_RST):
            raise ValueError("the configuration must end with DP_RST and MTX_RST cleared")

        self.runtime_writes = collections.defaultdict(list)
        for start, address, data in spi_writes:
            self.runtime_writes[start + SPI_WRITE_LATENCY].append((address, data))

        self.n = 0
        self.adc = Signal()
        self.ovr_count = 0
        self.dac = Signal()
        self.mrx = Signal()
        self.canceller = LeakCanceller(cancel_taps)
        self.diplexer = Diplexer()
        self.pilot_lo = PilotDetector(PILOT_LO_FREQ)
        self.pilot_hi = PilotDetector(PILOT_HI_FREQ)
        self.monitor = CableMonitor()
        self.tilt = TiltTable(tilt_active, tilt_shadow)
        self.equalizer = SlopeEqualizer()
        self.agc = Agc()
        self.fifo = TransmitFifo(mtx_words, mtx_start_ps)
        self.uart_line = UartLine(uart_characters, self.regs.field(UART_DIV))
        self.tlm_tx = TelemetryTransmitter(self.uart_line)
        self.tlm_rx = TelemetryReceiver()
        self.history = HistoryLog()

    def apply_runtime_writes(self, n):
        for address, data in self.runtime_writes.pop(n, ()):
            if self.regs.control(DP_RST):
                raise NotImplementedError("the model does not run the datapath out of a runtime DP_RST")
            if address == CTRL and data & MTX_RST:
                raise NotImplementedError("runtime transmit resets are not part of the bit-exact cases")
            if SHADOW_TABLE <= address < SHADOW_TABLE + 0x200:
                self.tilt.write_shadow((address >> 1) & 0xFF, address & 1, data)
            else:
                self.regs.write(address, data)

    def step(self, adc_word, ovr):
        n = self.n
        regs = self.regs
        self.apply_runtime_writes(n)

        # DATAPATH RESET
        # DP_RST clears the datapath asynchronously in the cycle in which its write takes effect, so
        # mrx_data and dac_data are 0 from that cycle on. The model stops there.
        if regs.control(DP_RST):
            self.adc.append(0)
            self.dac.append(0)
            self.mrx.append(0)
            self.n += 1
            return

        # CAPTURE
        self.adc.append(signed(adc_word, 12))
        if ovr:
            regs.status |= ADC_OVERRANGE
            self.ovr_count = min(0xFFFF, self.ovr_count + 1)

        # TRANSMIT SIDE
        self.fifo.step(n)
        self.dac.append(saturate(self.fifo.tx(n - 1) + self.tlm_tx.carrier(n - 1), 12) if n else 0)

        # RECEIVE CHAIN
        self.canceller.step(n, self.adc, self.dac, regs)
        self.diplexer.step(n, self.canceller.output)
        received = self.diplexer.bands["rx"]
        self.pilot_lo.step(n, received, regs)
        self.pilot_hi.step(n, received, regs)
        self.monitor.step(n, self.pilot_lo, self.pilot_hi, regs)
        if self.monitor.alarm(n):
            regs.status |= LOSS_ALARM_SEEN
        self.tilt.step(n, self.monitor.index(n), self.monitor.change(n), regs)
        self.equalizer.step(n, received, self.tilt.coefficient_history)
        self.agc.step(n, self.equalizer.output, self.monitor.loss, regs)
        self.mrx.append(self.agc.output(n - 1))

        # TELEMETRY
        self.tlm_tx.step(n, regs)
        self.tlm_rx.step(n, self.diplexer.bands["tlm"], regs)
        for unit in (self.fifo, self.tlm_tx, self.tlm_rx):
            regs.status |= unit.raised
            unit.raised = 0

        # HISTORY
        if self.history.due(n, regs):
            self.history.record(n, regs, self.snapshot_fields(n))
        self.n += 1

    def snapshot_fields(self, n):
        return {
            "pilot_lo": self.pilot_lo.level(n),
            "pilot_hi": self.pilot_hi.level(n),
            "loss": self.monitor.loss(n),
            "tilt": self.monitor.tilt(n),
            "gain": self.agc.gain(n),
            "leak_power": self.diplexer.leak_power(n),
            "index": self.monitor.index(n),
            "alarm": self.monitor.alarm(n),
            "table_active": self.tilt.active_history(n),
            "weights": self.canceller.weight_history[n],
        }

    def status(self):
        return self.regs.status | (TABLE_ACTIVE if self.tilt.active else 0)

    def read(self, address):
        n = self.n - 1
        if address == STATUS:
            return self.status()
        if address == LOG_PTR:
            return self.history.pointer
        if address == PILOT_LO_LEVEL:
            return self.pilot_lo.level(n)
        if address == PILOT_HI_LEVEL:
            return self.pilot_hi.level(n)
        if address == LOSS:
            return self.monitor.loss(n)
        if address == TILT:
            return self.monitor.tilt(n) & 0xFFFF
        if address == TILT_INDEX:
            return self.monitor.index(n)
        if address == AGC_GAIN_NOW:
            return self.agc.gain(n)
        if address == LEAK_POWER:
            return self.diplexer.leak_power(n)
        if address == ADC_OVR_COUNT:
            return self.ovr_count
        if address == TLM_TX_LEVEL:
            return len(self.tlm_tx.buffer)
        if address == TLM_RX_LEVEL:
            return len(self.tlm_rx.buffer)
        if CANCEL_COEF <= address < CANCEL_COEF + 10:
            k = address - CANCEL_COEF
            return self.canceller.weights[k] & 0xFFFF if k < self.cancel_taps else 0
        if address == CANCEL_TAPS:
            return self.cancel_taps
        if address == CTRL:
            return self.regs.words[CTRL]
        return self.regs.field(address)
