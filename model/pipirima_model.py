from math import isqrt

CHANNELS = 12
FRAME_SAMPLES = 96
DATA_SYMBOLS = 32
PROBE_SYMBOLS = 16
FRAME_SYMBOLS = 48
BLOCK_FRAMES = 7
RING_SYMBOLS = 128
RING_LIMIT = 112
HISTORY = 16
TAPS = 16
WINDOW = 32
FEEDBACK = 16
DECISION_DELAY = 14
PROBE_WORD = 0xE4B13C96
AVERAGE_MAX = (1 << 32) - 1
SIGMA2_FLOOR = 16


# ARITHMETIC

def rshr(x, k):
    if k > 0:
        return (x + (1 << (k - 1))) >> k
    if k == 0:
        return x
    return x << -k


def sat(x, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return low if x < low else high if x > high else x


def sat16(x):
    return sat(x, 16)


def satu16(x):
    return 0 if x < 0 else 65535 if x > 65535 else x


def udiv16(a, b):
    if a >= b:
        return 65535
    return (a << 16) // b


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def conj16(a):
    return (a[0], sat16(-a[1]))


# CONSTELLATIONS

MODULATION_NAMES = {0: "BPSK", 1: "QPSK", 2: "8PSK", 3: "16QAM", 4: "64QAM"}
MODULATION_BITS = {0: 1, 1: 2, 2: 3, 3: 4, 4: 6}
QAM64_LEVELS = {(0, 0): 632, (0, 1): 1896, (1, 1): 3160, (1, 0): 4424}


def effective_modulation(mod):
    return mod if mod <= 4 else 0


def bits_per_symbol(mod):
    return MODULATION_BITS[effective_modulation(mod)]


def map_symbol(mod, code):
    bit = [(code >> i) & 1 for i in range(6)]
    mod = effective_modulation(mod)
    if mod == 0:
        return (-4096 if bit[0] else 4096, 0)
    if mod == 1:
        return (-2896 if bit[0] else 2896, -2896 if bit[1] else 2896)
    if mod == 2:
        big, small = (3784, 1567) if bit[2] == 0 else (1567, 3784)
        return (-big if bit[0] else big, -small if bit[1] else small)
    if mod == 3:
        re = 3886 if bit[1] else 1295
        im = 3886 if bit[3] else 1295
        return (-re if bit[0] else re, -im if bit[2] else im)
    re = QAM64_LEVELS[(bit[1], bit[2])]
    im = QAM64_LEVELS[(bit[4], bit[5])]
    return (-re if bit[0] else re, -im if bit[3] else im)


PROBE = [map_symbol(1, (PROBE_WORD >> (2 * k)) & 3) for k in range(PROBE_SYMBOLS)]


def slicer(mod, z):
    """Soft values (signed 4-bit) and hard-decision code of equalizer output z."""
    x, y = z
    mod = effective_modulation(mod)
    if mod == 0:
        metrics, shift = [x], 9
    elif mod == 1:
        metrics, shift = [x, y], 9
    elif mod == 2:
        metrics, shift = [x, y, abs(x) - abs(y)], 9
    elif mod == 3:
        metrics, shift = [x, 2590 - abs(x), y, 2590 - abs(y)], 8
    else:
        metrics = [x, 2528 - abs(x), abs(abs(x) - 2528) - 1264,
                   y, 2528 - abs(y), abs(abs(y) - 2528) - 1264]
        shift = 7
    soft = [sat(rshr(metric, shift), 4) for metric in metrics]
    code = 0
    for position, metric in enumerate(metrics):
        if metric < 0:
            code |= 1 << position
    return soft, code


# RECIPROCAL SQUARE ROOT

def _round_rsqrt_seed(i):
    # round(131072 / sqrt(16 + i)), halves up, in integers
    n = 131072 * 131072 // (16 + i)
    n = isqrt(n) + 2
    while (2 * n - 1) * (2 * n - 1) * (16 + i) > 4 * 131072 * 131072:
        n -= 1
    return n


def rsqrt_table():
    values = [_round_rsqrt_seed(i) for i in range(49)]
    seed = values[:48]
    delta = [values[i] - values[i + 1] for i in range(48)]
    return seed, delta


RSQRT_SEED, RSQRT_DELTA = rsqrt_table()


def rsqrt(d, seed=None, delta=None):
    """Mantissa u and shift k with 1/sqrt(d) close to u * 2^-k."""
    seed = RSQRT_SEED if seed is None else seed
    delta = RSQRT_DELTA if delta is None else delta
    if d <= 0 or d >= 1 << 48:
        raise ValueError("rsqrt operand out of range: %d" % d)
    t = -((32 - d.bit_length()) // 2)
    m = d >> (2 * t) if t >= 0 else d << (-2 * t)
    i = (m >> 26) - 16
    f = m & ((1 << 26) - 1)
    u = seed[i] - rshr(delta[i] * f, 26)
    return u, 30 + t


# SOLVER

def norm_shift(peak):
    if peak <= 0:
        return 0
    return peak.bit_length() - 14


def normalize(matrix, rhs_list):
    """Scale a Hermitian matrix (lower triangle used) and right-hand sides to Q1.14."""
    n = len(matrix)
    peak = max(matrix[i][i][0] for i in range(n))
    for rhs in rhs_list:
        for value in rhs:
            peak = max(peak, abs(value[0]), abs(value[1]))
    shift = norm_shift(peak)
    scaled = [[(sat16(rshr(matrix[i][j][0], shift)), sat16(rshr(matrix[i][j][1], shift)))
               for j in range(i + 1)] for i in range(n)]
    scaled_rhs = [[(sat16(rshr(v[0], shift)), sat16(rshr(v[1], shift))) for v in rhs] for rhs in rhs_list]
    return shift, scaled, scaled_rhs


def cholesky(matrix, seed=None, delta=None):
    """Lower factor (Q1.14, diagonal not stored), per-column (u, k) and the pivot-clamp flag."""
    n = len(matrix)
    factor = [[(0, 0)] * n for _ in range(n)]
    scales = []
    clamped = False
    for j in range(n):
        row_j = factor[j]
        d = 16384 * matrix[j][j][0]
        for q in range(j):
            d -= row_j[q][0] * row_j[q][0] + row_j[q][1] * row_j[q][1]
        if d < 1:
            d = 1
            clamped = True
        u, k = rsqrt(d, seed, delta)
        scales.append((u, k))
        for i in range(j + 1, n):
            row_i = factor[i]
            num_re = 16384 * matrix[i][j][0]
            num_im = 16384 * matrix[i][j][1]
            for q in range(j):
                a_re, a_im = row_i[q]
                b_re, b_im = row_j[q]
                num_re -= a_re * b_re + a_im * b_im
                num_im -= a_im * b_re - a_re * b_im
            row_i[j] = (sat16(rshr(num_re * u, k)), sat16(rshr(num_im * u, k)))
    return factor, scales, clamped


def forward_solve(factor, scales, rhs):
    n = len(rhs)
    result = []
    for j in range(n):
        acc_re = 4096 * rhs[j][0]
        acc_im = 4096 * rhs[j][1]
        row = factor[j]
        for q in range(j):
            product = cmul(row[q], result[q])
            acc_re -= product[0]
            acc_im -= product[1]
        u, k = scales[j]
        result.append((sat16(rshr(acc_re * u, k)), sat16(rshr(acc_im * u, k))))
    return result


def back_solve(factor, scales, rhs):
    n = len(rhs)
    result = [(0, 0)] * n
    for j in range(n - 1, -1, -1):
        acc_re = 16384 * rhs[j][0]
        acc_im = 16384 * rhs[j][1]
        for q in range(j + 1, n):
            product = cmul_conj(factor[q][j], result[q])
            acc_re -= product[0]
            acc_im -= product[1]
        u, k = scales[j]
        result[j] = (sat16(rshr(acc_re * u, k)), sat16(rshr(acc_im * u, k)))
    return result


def solve(matrix, rhs_list, seed=None, delta=None):
    """Normalize, factor and solve; returns the Q3.12 solutions and the pivot-clamp flag."""
    _, scaled, scaled_rhs = normalize(matrix, rhs_list)
    factor, scales, clamped = cholesky(scaled, seed, delta)
    solutions = [back_solve(factor, scales, forward_solve(factor, scales, rhs)) for rhs in scaled_rhs]
    return solutions, clamped


# CORRELATION STATE

def triangle_index(i, j):
    """Position of R[i][j], i <= j, in the stored upper triangle (by rows)."""
    return i * TAPS - i * (i - 1) // 2 + (j - i)


TRIANGLE = [(i, j) for i in range(TAPS) for j in range(i, TAPS)]


def regressor(history_points):
    """x[n][i] = s[32 + n - i]; history_points[e] is symbol 31 - e (zero symbols when not filtered)."""
    symbols = {}
    for e in range(15):
        symbols[31 - e] = history_points[e]
    for k in range(PROBE_SYMBOLS):
        symbols[32 + k] = PROBE[k]
    return [[symbols[32 + n - i] for i in range(TAPS)] for n in range(PROBE_SYMBOLS)]


def probe_terms(x, y0, y1):
    """Exact probe terms in units of 2^-24: C (upper triangle), pc_0, pc_1 and Py."""
    c = []
    for i, j in TRIANGLE:
        re = 0
        im = 0
        for n in range(PROBE_SYMBOLS):
            product = cmul_conj(x[n][i], x[n][j])
            re += product[0]
            im += product[1]
        c.append((re, im))
    pc = []
    for y in (y0, y1):
        column = []
        for i in range(TAPS):
            re = 0
            im = 0
            for n in range(PROBE_SYMBOLS):
                product = cmul_conj(x[n][i], y[n])
                re += product[0]
                im += product[1]
            column.append((re, im))
        pc.append(column)
    py = sum(v[0] * v[0] + v[1] * v[1] for y in (y0, y1) for v in y)
    return c, pc[0], pc[1], py


class CorrState:
    def __init__(self):
        self.valid = False
        self.exponent = 17
        self.adjust = 0
        self.r = [(0, 0)] * len(TRIANGLE)
        self.p0 = [(0, 0)] * TAPS
        self.p1 = [(0, 0)] * TAPS
        self.ey = 0
        self.w = 0
        self.forget = 0

    def copy(self):
        other = CorrState()
        other.__dict__.update(self.__dict__)
        return other


def corr_update(state, terms, forget):
    """One block-floating-point update; returns the new state (the old one is not changed)."""
    c, pc0, pc1, py = terms
    new = CorrState()
    if state.valid:
        old_exponent, adjust = state.exponent, state.adjust
        old_r, old_p0, old_p1, old_ey, old_w = state.r, state.p0, state.p1, state.ey, state.w
    else:
        old_exponent, adjust = 17, 0
        old_r = [(0, 0)] * len(TRIANGLE)
        old_p0 = old_p1 = [(0, 0)] * TAPS
        old_ey = old_w = 0
    exponent = min(31, max(17, old_exponent + adjust))
    applied = exponent - old_exponent

    def merge(v, t):
        return sat16(rshr(forget * v, 16 + applied) + rshr(t, exponent))

    new.r = [(merge(v[0], t[0]), merge(v[1], t[1])) for v, t in zip(old_r, c)]
    new.p0 = [(merge(v[0], t[0]), merge(v[1], t[1])) for v, t in zip(old_p0, pc0)]
    new.p1 = [(merge(v[0], t[0]), merge(v[1], t[1])) for v, t in zip(old_p1, pc1)]
    new.ey = merge(old_ey, py)
    new.w = merge(old_w, 1 << 29)
    peak = max(abs(new.ey), abs(new.w))
    for vector in (new.r, new.p0, new.p1):
        for v in vector:
            peak = max(peak, abs(v[0]), abs(v[1]))
    if peak >= 16384:
        new.adjust = 1
    elif peak < 4096 and exponent > 17:
        new.adjust = -1
    else:
        new.adjust = 0
    new.exponent = exponent
    new.forget = forget
    new.valid = True
    return new


def full_matrix(r):
    """Hermitian 16x16 from the stored upper triangle (lower triangle filled by conjugates)."""
    matrix = [[(0, 0)] * TAPS for _ in range(TAPS)]
    for (i, j), v in zip(TRIANGLE, r):
        matrix[i][j] = v
        matrix[j][i] = (v[0], -v[1])
    return matrix


# DOPPLER MEASURE

def doppler(h0, h1, x, y0, y1, sigma2_prev, forget_prev, average):
    """Returns (average, index, detail) after one measure between successive probes."""
    error_energy = 0
    power = 0
    for n in range(PROBE_SYMBOLS):
        for h, y in ((h0, y0), (h1, y1)):
            pred_re = 0
            pred_im = 0
            for i in range(TAPS):
                product = cmul(h[i], x[n][i])
                pred_re += product[0]
                pred_im += product[1]
            err_re = sat(rshr(4096 * y[n][0] - pred_re, 12), 18)
            err_im = sat(rshr(4096 * y[n][1] - pred_im, 12), 18)
            error_energy += err_re * err_re + err_im * err_im
            power += y[n][0] * y[n][0] + y[n][1] * y[n][1]
    eps = udiv16(error_energy, power)
    nu = udiv16(32 * 1024 * sigma2_prev, power)
    gain = udiv16(32768, 65536 + forget_prev)
    correction = rshr(gain * nu, 14)
    excess = min(64880, max(0, eps - correction))
    one_minus = 65536 - forget_prev
    den = 65536 - rshr(forget_prev * excess, 16)
    ratio = udiv16(excess, den)
    rho = min(rshr(ratio * one_minus * one_minus, 16), AVERAGE_MAX)
    average = average + rshr(rho - average, 3)
    index = doppler_index(average)
    detail = {"E_pred": error_energy, "P": power, "eps": eps, "nu": nu, "e": excess, "t": ratio, "rho": rho}
    return average, index, detail


def doppler_index(average):
    return min(max(average.bit_length() - 1 - 13, 0), 15)


def memory_limit(updates):
    """Upper bound on the forgetting factor after this many updates since the datapath reset."""
    return 65536 - (65536 >> min(updates, 16))


# CHANNEL ESTIMATE, NOISE VARIANCE, MMSE-DFE

def channel_estimate(state, seed=None, delta=None):
    (h0, h1), clamped = solve(full_matrix(state.r), [state.p0, state.p1], seed, delta)
    return h0, h1, clamped


def noise_variance(state, h0, h1):
    num = 4096 * state.ey
    for p, h in ((state.p0, h0), (state.p1, h1)):
        for i in range(TAPS):
            num -= cmul_conj(p[i], h[i])[0]
    num = max(0, num)
    return udiv16(num, 16384 * state.w)


def dfe_channel_matrix(h0, h1):
    """H[w][l], 32 window samples by 31 symbols (column l is symbol m + 14 - l)."""
    matrix = []
    for w in range(WINDOW):
        h = h1 if w % 2 == 0 else h0
        row = []
        for l in range(DECISION_DELAY + 1 + FEEDBACK):
            t = l - w // 2
            row.append(h[t] if 0 <= t < TAPS else (0, 0))
        matrix.append(row)
    return matrix


def dfe_system(h0, h1, sigma2):
    channel = dfe_channel_matrix(h0, h1)
    matrix = [[(0, 0)] * WINDOW for _ in range(WINDOW)]
    for w in range(WINDOW):
        for v in range(w + 1):
            re = 0
            im = 0
            for l in range(DECISION_DELAY + 1):
                product = cmul_conj(channel[v][l], channel[w][l])
                re += product[0]
                im += product[1]
            if w == v:
                re += 1024 * max(sigma2, SIGMA2_FLOOR)
            matrix[w][v] = (re, im)
            matrix[v][w] = (re, -im)
    rhs = [(4096 * channel[w][DECISION_DELAY][0], 4096 * channel[w][DECISION_DELAY][1]) for w in range(WINDOW)]
    return channel, matrix, rhs


def design_dfe(h0, h1, sigma2, seed=None, delta=None):
    """Feedforward taps c[0..31], feedback taps f[1..16] (as f[0..15]), success and pivot-clamp flags."""
    channel, matrix, rhs = dfe_system(h0, h1, sigma2)
    (x,), clamped = solve(matrix, [rhs], seed, delta)
    gain = 0
    for w in range(WINDOW):
        gain += cmul_conj(channel[w][DECISION_DELAY], x[w])[0]
    if gain <= 0:
        return None, None, False, clamped
    shift = 31 - gain.bit_length()
    normalized = gain << shift if shift >= 0 else gain >> -shift
    inverse = udiv16(1 << 30, normalized)
    unbiased = [(sat16(rshr(v[0] * inverse, 22 - shift)), sat16(rshr(v[1] * inverse, 22 - shift))) for v in x]
    forward = [conj16(v) for v in unbiased]
    feedback = []
    for j in range(1, FEEDBACK + 1):
        re = 0
        im = 0
        for w in range(WINDOW):
            product = cmul(forward[w], channel[w][DECISION_DELAY + j])
            re -= product[0]
            im -= product[1]
        feedback.append((sat16(rshr(re, 12)), sat16(rshr(im, 12))))
    return forward, feedback, True, clamped


# FILTER

def filter_symbol(forward, feedback, window, past):
    """z for one data symbol; window[w] is window sample w, past[j-1] is d[m-j]."""
    re = 0
    im = 0
    for w in range(WINDOW):
        product = cmul(forward[w], window[w])
        re += product[0]
        im += product[1]
    for j in range(FEEDBACK):
        product = cmul(feedback[j], past[j])
        re += product[0]
        im += product[1]
    return (sat16(rshr(re, 12)), sat16(rshr(im, 12)))


# REGISTERS

REG_ID = 0x00
REG_CAPABILITY = 0x01
REG_CONTROL = 0x02
REG_STATUS = 0x03
REG_RING_OVF = 0x04
REG_FRAME_SLIP = 0x05
REG_MAX_UPDATE_CYCLES = 0x06
REG_LAST_UPDATE_CYCLES = 0x07
REG_BIST_RESULT = 0x08
REG_BIST_CYCLES = 0x09
REG_MOD = 0x10
REG_FF_TABLE = 0x20
REG_DOPPLER_INDEX = 0x30
REG_DOPPLER_AVG = 0x40
REG_NOISE_VAR = 0x50

STATUS_RING_OVERFLOW = 1 << 0
STATUS_RX_OVERFLOW = 1 << 1
STATUS_PIVOT_CLAMP = 1 << 2
STATUS_DESIGN_FAIL = 1 << 3
STATUS_FRAME_SLIP = 1 << 4
STATUS_BIST_DONE = 1 << 5

CONTROL_DP_RESET = 1 << 0
CONTROL_LINK_RESET = 1 << 1
CONTROL_IRQ_ENABLE = 1 << 2


def ff_table_reset(k):
    return 65536 - 2048 * (k + 1)


def capability(lanes):
    return (6 if lanes == 1 else 12) | (lanes << 4)


# TIMING BOUNDS

class Timing:
    """Job durations in core cycles; the model runs with the fastest and the slowest legal values."""

    def __init__(self, name, update, symbol, packet_link, rx_latency, bist):
        self.name = name
        self.update = update
        self.symbol = symbol
        self.packet = packet_link * CORE_PER_LINK
        self.rx_latency = rx_latency
        self.bist = bist


CORE_PER_LINK = 2.3

# A hold reaches the link halves on the third clk_link edge, and their release needs the held state to come back
# through the core's synchronizer and three more edges, so a run of five edges leaves them held.
LINK_PULSE_EDGES = 5


def fast_timing(lanes=2):
    return Timing("fast", update=4000, symbol=48, packet_link=10, rx_latency=4, bist=10300)


def slow_timing(lanes=2):
    return Timing("slow", update=24000 if lanes == 1 else 12000, symbol=64, packet_link=12, rx_latency=20,
                  bist=16000)


# CHANNEL STATE

class Block:
    def __init__(self, mod, tag):
        self.mod = mod
        self.tag = tag
        self.values = [None] * (BLOCK_FRAMES * DATA_SYMBOLS)
        self.delivering = None
        self.abandoned = False


class Frame:
    def __init__(self, start, row, mod, block, tag):
        self.start = start
        self.row = row
        self.mod = mod
        self.block = block
        self.tag = tag
        self.received = 0
        self.skip = None
        self.next_m = 0
        self.running = False
        self.cut = False
        self.update = "none"
        self.protected = False

    def filter_work(self):
        return not self.cut and self.skip is not True and self.next_m < DATA_SYMBOLS

    def update_pending(self):
        return not self.cut and self.update != "done"


class ChannelModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.aligned = False
        self.position = 0
        self.count = 0
        self.ring = [[(0, 0), (0, 0)] for _ in range(RING_SYMBOLS)]
        self.frames = []
        self.current = None
        self.row = None
        self.block = None
        self.mod = 1
        self.trained = False
        self.corr = CorrState()
        self.h0 = [(0, 0)] * TAPS
        self.h1 = [(0, 0)] * TAPS
        self.sigma2 = 0
        self.average = 0
        self.index = 0
        self.updates = 0
        self.forward = None
        self.feedback = None
        self.history = [(0, 0)] * HISTORY
        self.readout_busy = False

    def sample(self, count, phase):
        return self.ring[count % RING_SYMBOLS][phase]


# LINK RECEIVER

class LinkReceiver:
    def __init__(self, channels):
        self.channels = channels
        self.held = False
        self.reset()

    def reset(self):
        self.waiting = True
        self.packet = None

    def byte(self, frame, data):
        if self.held:
            return None
        if frame:
            self.packet = [data]
            return None
        if self.packet is None:
            return None
        self.packet.append(data)
        if len(self.packet) < 5:
            return None
        header, i_high, i_low, q_high, q_low = self.packet
        self.packet = None
        if header & 0xC0 or (header & 15) >= self.channels:
            return None
        if self.waiting and not header & 0x10:
            return None
        i = ((i_high << 8) | i_low) - ((i_high & 0x80) << 9)
        q = ((q_high << 8) | q_low) - ((q_high & 0x80) << 9)
        frame_start = bool(header & 0x10)
        return header & 15, frame_start, frame_start and bool(header & 0x20), i, q


# CHIP

class Chip:
    """Sample packets and register accesses in, output packets and registers out, with job timing bounds."""

    def __init__(self, lanes=2, timing=None):
        self.lanes = lanes
        self.channel_count = 6 if lanes == 1 else 12
        self.timing = timing or fast_timing(lanes)
        self.now = 0.0
        self.sent = []
        self.decisions = []
        self.hazards = []
        self.events = []
        self.rx = LinkReceiver(self.channel_count)
        self.rx_fifo_paused = False
        self.rx_fifo_level = 0
        self.rx_tag = None
        self.datapath_held = False
        self.link_held = False
        self.link_stopped = False
        self.hold_waiting = False
        self.reset_registers()
        self.reset_datapath()

    # REGISTER FILE

    def reset_registers(self):
        self.control = 0
        self.status = 0
        self.ring_ovf = 0
        self.frame_slip = 0
        self.max_update_cycles = 0
        self.last_update_cycles = 0
        self.bist_result = 0
        self.bist_cycles = 0
        self.mod_reg = [1] * CHANNELS
        self.ff_table = [ff_table_reset(k) for k in range(16)]

    def read_register(self, address):
        if address == REG_ID:
            return 0x5048
        if address == REG_CAPABILITY:
            return capability(self.lanes)
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return self.status
        if address == REG_RING_OVF:
            return self.ring_ovf
        if address == REG_FRAME_SLIP:
            return self.frame_slip
        if address == REG_MAX_UPDATE_CYCLES:
            return self.max_update_cycles
        if address == REG_LAST_UPDATE_CYCLES:
            return self.last_update_cycles
        if address == REG_BIST_RESULT:
            return self.bist_result
        if address == REG_BIST_CYCLES:
            return self.bist_cycles
        if REG_MOD <= address < REG_MOD + CHANNELS:
            return self.mod_reg[address - REG_MOD]
        if REG_FF_TABLE <= address < REG_FF_TABLE + 16:
            return self.ff_table[address - REG_FF_TABLE]
        if REG_DOPPLER_INDEX <= address < REG_DOPPLER_INDEX + CHANNELS:
            return self.channels[address - REG_DOPPLER_INDEX].index
        if REG_DOPPLER_AVG <= address < REG_DOPPLER_AVG + CHANNELS:
            return self.channels[address - REG_DOPPLER_AVG].average >> 16
        if REG_NOISE_VAR <= address < REG_NOISE_VAR + CHANNELS:
            return self.channels[address - REG_NOISE_VAR].sigma2
        return 0

    def write_register(self, address, data):
        data &= 0xFFFF
        if address == REG_CONTROL:
            old = self.control
            self.control = data & 7
            if (old ^ self.control) & CONTROL_DP_RESET:
                self.set_datapath_reset(bool(self.control & CONTROL_DP_RESET))
            if (old ^ self.control) & CONTROL_LINK_RESET:
                self.set_link_reset(bool(self.control & CONTROL_LINK_RESET))
        elif address == REG_STATUS:
            self.status &= ~data & 0x3F
        elif address == REG_RING_OVF:
            self.ring_ovf &= ~data & 0xFFF
        elif address == REG_FRAME_SLIP:
            self.frame_slip &= ~data & 0xFFF
        elif address == REG_MAX_UPDATE_CYCLES:
            self.max_update_cycles = 0
        elif REG_MOD <= address < REG_MOD + CHANNELS:
            self.mod_reg[address - REG_MOD] = data & 7
        elif REG_FF_TABLE <= address < REG_FF_TABLE + 16:
            self.ff_table[address - REG_FF_TABLE] = data

    def irq(self):
        return int(bool(self.control & CONTROL_IRQ_ENABLE) and self.status != 0)

    # RESETS

    def reset_datapath(self):
        self.channels = [ChannelModel() for _ in range(CHANNELS)]
        self.update_queue = []
        self.solver_job = None
        self.filter_job = None
        self.round_robin = CHANNELS - 1
        self.readout_queue = []
        self.readout_job = None
        self.paused = []
        self.sent = [packet for packet in self.sent if packet[0] <= self.now]

    def _hold_fifos(self):
        # The link halves are held only on clk_link edges, so a hold taken while it stands still lasts until it runs.
        if self.link_stopped and (self.datapath_held or self.link_held):
            self.hold_waiting = True
        held = self.datapath_held or self.link_held or self.hold_waiting
        if held and not self.rx.held:
            self.rx.packet = None
        if not held and self.rx.held:
            self.rx.reset()
        self.rx.held = held

    def set_datapath_reset(self, asserted):
        if asserted:
            self.reset_datapath()
            self.datapath_held = True
        else:
            self.datapath_held = False
        self._hold_fifos()

    def set_link_reset(self, asserted):
        if asserted and not self.link_held:
            self._pause_readout()
            for channel in sorted({packet[1] for packet in self.paused}):
                self.events.append((self.now, "readout paused", channel))
        self.link_held = asserted
        if asserted:
            self.rx.reset()
        elif not self.link_stopped:
            self._resume_readout()
        self._hold_fifos()

    def _pause_readout(self):
        # The transmit FIFO is held or not drained, so the readout stops with its unsent packets and goes on later.
        self.paused += [packet for packet in self.sent if packet[0] > self.now]
        self.sent = [packet for packet in self.sent if packet[0] <= self.now]
        if self.readout_job is not None:
            self.readout_job = (float("inf"), self.readout_job[1])

    def _resume_readout(self):
        for k, (_, channel, packet, tag) in enumerate(self.paused):
            self.sent.append((self.now + (k + 1) * self.timing.packet, channel, packet, tag))
        if self.readout_job is not None:
            self.readout_job = (self.now + len(self.paused) * self.timing.packet, self.readout_job[1])
        self.paused = []

    def chip_reset(self):
        self.reset_registers()
        self.reset_datapath()
        self.datapath_held = False
        self.link_held = False
        self.hold_waiting = False
        self.rx.reset()
        self.rx.held = False

    def bist_begin(self):
        self.reset_datapath()
        self.datapath_held = True
        self.link_held = True
        self._hold_fifos()
        self.bist_result = 1 << 14

    def bist_end(self):
        self.datapath_held = False
        self.link_held = False
        self._hold_fifos()
        self.bist_result = 1 << 15
        self.bist_cycles = int(self.timing.bist)
        self.status |= STATUS_BIST_DONE

    # LINK CLOCK
    # While clk_link stands still no packet leaves. A hold taken meanwhile ends only once the clock runs again, and
    # until then the readout and the sample path wait.

    def stop_link_clock(self):
        self.link_stopped = True
        self._pause_readout()

    def pulse_link_clock(self, edges):
        # The run takes a waiting hold into the link halves and stops before their release, so no packet leaves.
        if not self.hold_waiting or edges > LINK_PULSE_EDGES:
            raise ValueError("a short run of clk_link needs a waiting hold and at most %d edges" % LINK_PULSE_EDGES)

    def start_link_clock(self):
        self.link_stopped = False
        self.hold_waiting = False
        self._hold_fifos()
        if not self.link_held:
            self._resume_readout()

    # LINK SIDE

    def link_byte(self, time, frame, data, tag=None):
        if frame:
            self.rx_tag = tag
        result = self.rx.byte(frame, data)
        if result is None:
            return
        if self.rx_fifo_paused:
            if self.rx_fifo_level >= 8:
                self.status |= STATUS_RX_OVERFLOW
                return
            self.rx_fifo_level += 1
        self.rx.waiting = False
        self.advance(time + self.timing.rx_latency)
        self.sample(*result, tag=self.rx_tag)

    def sample(self, channel, frame_start, block_start, i, q, tag=None):
        if self.datapath_held:
            return
        st = self.channels[channel]

        # Every sample is ignored, frame starts too, while an overflow protects the probe of the oldest update,
        # because the next write would land in the probe's first slot.
        if st.frames and st.frames[0].protected:
            return
        if not st.aligned:
            if not frame_start:
                return
            st.aligned = True
            st.position = 0
            self._start_frame(channel, block_start, False, tag)
        elif frame_start:
            slip = st.position != 0
            if slip:
                self.frame_slip |= 1 << channel
                self.status |= STATUS_FRAME_SLIP
                self.events.append((self.now, "frame slip", channel))
            st.position = 0
            self._start_frame(channel, block_start, slip, tag)
        elif st.position == 0:
            self._start_frame(channel, False, False, tag)
        phase = st.position & 1
        st.ring[st.count % RING_SYMBOLS][phase] = (i, q)
        st.position = (st.position + 1) % FRAME_SAMPLES
        st.current.received += 1
        if phase == 1:
            st.count += 1
            if self._backlog(st) >= RING_LIMIT:
                self._ring_overflow(channel)
        self._sequence(channel)
        self._dispatch()

    def _start_frame(self, channel, block_flag, slip, tag):
        st = self.channels[channel]
        if st.current is not None and st.current.received < FRAME_SAMPLES:
            self._cut(st.current)
        if block_flag:
            if st.block is not None and (st.row != BLOCK_FRAMES - 1 or slip):
                st.block.abandoned = True
            st.row = 0
            st.mod = self.mod_reg[channel]
            st.block = Block(st.mod, tag)
        elif slip:
            if st.block is not None:
                st.block.abandoned = True
            st.row = None
            st.block = None
        elif st.row is not None:
            st.row += 1
            if st.row == BLOCK_FRAMES:
                st.row = 0
                st.mod = self.mod_reg[channel]
                st.block = Block(st.mod, tag)
        frame = Frame(st.count, st.row, st.mod, st.block if st.row is not None else None, tag)
        st.frames.append(frame)
        st.current = frame

    def _cut(self, frame):
        frame.cut = True
        if frame.block is not None:
            frame.block.abandoned = True

    def _backlog(self, st):
        for frame in st.frames:
            if frame.filter_work():
                return st.count - (frame.start + frame.next_m)
            if frame.update_pending():
                return st.count - (frame.start + FRAME_SYMBOLS)
        return 0

    def _ring_overflow(self, channel):
        st = self.channels[channel]
        self.ring_ovf |= 1 << channel
        self.status |= STATUS_RING_OVERFLOW
        self.events.append((self.now, "ring overflow", channel))
        for frame in st.frames:
            if frame.update in ("queued", "running"):
                frame.protected = True
                continue
            if frame.update == "done":
                continue
            self._cut(frame)
        if st.block is not None:
            st.block.abandoned = True
        st.block = None
        st.row = None
        st.current = None
        st.aligned = False

    # JOB SEQUENCE OF A CHANNEL

    def _sequence(self, channel):
        st = self.channels[channel]
        while st.frames:
            frame = st.frames[0]
            if frame.running:
                return
            if frame.cut and frame.update in ("none", "done"):
                st.frames.pop(0)
                continue
            if frame.cut:
                return
            if frame.skip is None:
                frame.skip = not st.trained
                if frame.block is not None and frame.row == 0:
                    frame.block.delivering = not frame.skip
            if frame.filter_work():
                return
            if frame.update == "none":
                if frame.received == FRAME_SAMPLES:
                    frame.update = "queued"
                    self.update_queue.append((channel, frame))
                return
            if frame.update == "done":
                st.frames.pop(0)
                continue
            return

    def _filter_ready(self, channel):
        st = self.channels[channel]
        if not st.frames or st.readout_busy:
            return None
        frame = st.frames[0]
        if frame.running or frame.skip is None or not frame.filter_work():
            return None
        if frame.received < 2 * (frame.next_m + DECISION_DELAY) + 2:
            return None
        return frame

    # DISPATCH AND EVENT LOOP

    def _dispatch(self):
        if self.solver_job is None and self.update_queue:
            channel, frame = self.update_queue.pop(0)
            frame.update = "running"
            result = self._run_update(channel, frame)
            self.solver_job = (self.now + self.timing.update, channel, frame, result)
        if self.filter_job is None:
            for step in range(1, CHANNELS + 1):
                channel = (self.round_robin + step) % CHANNELS
                frame = self._filter_ready(channel)
                if frame is not None:
                    self.round_robin = channel
                    frame.running = True
                    result = self._run_filter(channel, frame)
                    self.filter_job = (self.now + self.timing.symbol, channel, frame, result)
                    break
        if self.readout_job is None and self.readout_queue and not (self.link_held or self.link_stopped):
            channel, block = self.readout_queue.pop(0)
            packets = self._packets(channel, block)
            for k, packet in enumerate(packets):
                self.sent.append((self.now + (k + 1) * self.timing.packet, channel, packet, block.tag))
            self.readout_job = (self.now + len(packets) * self.timing.packet, channel)

    def advance(self, time):
        while True:
            self._dispatch()
            pending = [job[0] for job in (self.solver_job, self.filter_job, self.readout_job) if job is not None]
            if not pending or min(pending) > time:
                break
            self.now = max(self.now, min(pending))
            if self.solver_job is not None and self.solver_job[0] <= self.now:
                job, self.solver_job = self.solver_job, None
                self._finish_update(*job[1:])
            elif self.filter_job is not None and self.filter_job[0] <= self.now:
                job, self.filter_job = self.filter_job, None
                self._finish_filter(*job[1:])
            else:
                job, self.readout_job = self.readout_job, None
                self.channels[job[1]].readout_busy = False
                self._sequence(job[1])
        self.now = max(self.now, time)

    def busy(self):
        return (self.solver_job is not None or self.filter_job is not None or self.readout_job is not None
                or bool(self.update_queue) or bool(self.readout_queue) or any(p[0] > self.now for p in self.sent))

    # UPDATE

    def _run_update(self, channel, frame):
        st = self.channels[channel]
        if frame.skip:
            history = [(0, 0)] * HISTORY
        else:
            history = st.history
        x = regressor(history)
        y0 = [st.sample(frame.start + 32 + n, 0) for n in range(PROBE_SYMBOLS)]
        y1 = [st.sample(frame.start + 32 + n, 1) for n in range(PROBE_SYMBOLS)]
        average, index = st.average, st.index
        detail = None
        if st.corr.valid:
            average, index, detail = doppler(st.h0, st.h1, x, y0, y1, st.sigma2, st.corr.forget, average)
        updates = st.updates + 1
        forget = min(self.ff_table[index], memory_limit(updates))
        corr = corr_update(st.corr, probe_terms(x, y0, y1), forget)
        h0, h1, clamp_estimate = channel_estimate(corr)
        sigma2 = noise_variance(corr, h0, h1)
        forward, feedback, ok, clamp_design = design_dfe(h0, h1, sigma2)
        return {"average": average, "index": index, "corr": corr, "h0": h0, "h1": h1, "sigma2": sigma2,
                "forward": forward, "feedback": feedback, "ok": ok,
                "clamp": clamp_estimate or clamp_design, "doppler": detail, "forget": forget, "updates": updates}

    def _finish_update(self, channel, frame, result):
        st = self.channels[channel]
        st.average = result["average"]
        st.index = result["index"]
        st.updates = result["updates"]
        st.corr = result["corr"]
        st.h0 = result["h0"]
        st.h1 = result["h1"]
        st.sigma2 = result["sigma2"]
        if result["ok"]:
            st.forward = result["forward"]
            st.feedback = result["feedback"]
            st.trained = True
        else:
            self.status |= STATUS_DESIGN_FAIL
        if result["clamp"]:
            self.status |= STATUS_PIVOT_CLAMP
        cycles = min(0xFFFF, int(self.timing.update))
        self.last_update_cycles = cycles
        self.max_update_cycles = max(self.max_update_cycles, cycles)
        frame.update = "done"
        self.events.append((self.now, "update", channel, frame.tag, dict(result)))
        self._sequence(channel)

    # FILTER

    def _run_filter(self, channel, frame):
        st = self.channels[channel]
        m = frame.next_m
        window = []
        for w in range(WINDOW):
            window.append(st.sample(frame.start + m + DECISION_DELAY - w // 2, 1 - (w & 1)))
        past = []
        for j in range(1, FEEDBACK + 1):
            past.append(st.history[j - 1] if j <= m else PROBE[16 + m - j])
        z = filter_symbol(st.forward, st.feedback, window, past)
        soft, code = slicer(frame.mod, z)
        return z, soft, code

    def _finish_filter(self, channel, frame, result):
        st = self.channels[channel]
        z, soft, code = result
        m = frame.next_m
        frame.running = False
        frame.next_m += 1
        st.history = [map_symbol(frame.mod, code)] + st.history[:HISTORY - 1]
        self.decisions.append((channel, frame.tag, m, code, frame.mod, z))
        block = frame.block
        if block is not None and block.delivering and not block.abandoned and not frame.cut:
            block.values[frame.row * DATA_SYMBOLS + m] = soft
            if frame.row == BLOCK_FRAMES - 1 and m == DATA_SYMBOLS - 1:
                st.readout_busy = True
                self.readout_queue.append((channel, block))
        self._sequence(channel)

    # DEINTERLEAVER READOUT

    @staticmethod
    def deinterleaved(block):
        values = []
        for column in range(DATA_SYMBOLS):
            for row in range(BLOCK_FRAMES):
                values.extend(block.values[row * DATA_SYMBOLS + column])
        return values

    def _packets(self, channel, block):
        values = self.deinterleaved(block)
        packets = []
        for k in range(0, len(values), 16):
            header = channel | (block.mod << 4) | (0x80 if k == 0 else 0)
            body = [(values[k + 2 * b] & 15) | ((values[k + 2 * b + 1] & 15) << 4) for b in range(8)]
            packets.append(bytes([header] + body))
        return packets


# STIMULUS SCRIPTS

SPI_WRITE_LINK = 140
SPI_READ_LINK = 180
SPI_SAMPLE_LINK = 50


def parse_stimulus(path):
    commands = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            op = line[0]
            if op == "fig":
                commands.append((op, line[1], int(line[2], 16)))
            elif op == "sym":
                commands.append((op,) + tuple(int(field) for field in line[1:]))
            else:
                commands.append((op,) + tuple(int(field, 16) for field in line[1:]))
    return commands


def format_command(command):
    op = command[0]
    fields = command[1:]
    if op == "fig":
        return "fig %s %x" % fields
    if op == "sym":
        return " ".join([op] + ["%d" % field for field in fields])
    if op in ("b", "x"):
        fields = fields[:3]
    return " ".join([op] + ["%x" % field for field in fields])


def is_reset_command(command):
    op = command[0]
    return op in ("rst", "bist") or (op == "w" and command[1] == REG_CONTROL
                                     and command[2] & (CONTROL_DP_RESET | CONTROL_LINK_RESET))


class Run:
    def __init__(self, chip):
        self.chip = chip
        self.reads = {}
        self.irqs = {}
        self.segments = 1
        self.packets = [[] for _ in range(CHANNELS)]
        self.hazards = chip.hazards
        self.end_link = 0


def run_stimulus(commands, timing, lanes=2):
    """Execute a stimulus script on the model; link time in link cycles, chip time in core cycles."""
    chip = Chip(lanes, timing)
    run = Run(chip)
    pauses = []
    segment_times = []
    link = 0.0
    pause_end = None
    bist_link = None

    def core(at):
        paused = 0.0
        for start, end in pauses:
            if at >= end:
                paused += end - start
            elif at > start:
                paused += at - start
        return (at - paused) * CORE_PER_LINK

    for index, command in enumerate(commands):
        op = command[0]
        if op in ("b", "x"):
            link += command[1]
        if pause_end is not None and link >= pause_end:
            chip.rx_fifo_paused = False
            chip.rx_fifo_level = 0
            pause_end = None
        if op == "b":
            chip.link_byte(core(link), command[2], command[3], command[4] if len(command) > 4 else None)
            link += 1
        elif op == "x":
            link += 1
        elif op == "i":
            link += command[1]
        elif op == "w":
            link += SPI_WRITE_LINK
            chip.advance(core(link))
            if is_reset_command(command):
                segment_times.append(chip.now)
            chip.write_register(command[1], command[2])
        elif op in ("r", "q", "fig"):
            address = command[2] if op == "fig" else command[1]
            chip.advance(core(link + SPI_SAMPLE_LINK))
            run.reads[index] = (chip.read_register(address), chip.busy())
            link += SPI_READ_LINK
        elif op == "sym":
            pass
        elif op == "c":
            link += 5 * command[3] + 20
        elif op == "rst":
            chip.advance(core(link))
            segment_times.append(chip.now)
            chip.chip_reset()
            link += command[1]
        elif op == "bist":
            chip.advance(core(link))
            segment_times.append(chip.now)
            chip.bist_begin()
            bist_link = link
            link += 4
        elif op == "bw":
            link = max(link, bist_link + timing.bist / CORE_PER_LINK)
            chip.advance(core(link))
            chip.bist_end()
        elif op == "ls":
            chip.advance(core(link))
            chip.stop_link_clock()
        elif op == "lp":
            chip.advance(core(link))
            chip.pulse_link_clock(command[2])
        elif op == "lr":
            link += command[1]
            chip.advance(core(link))
            chip.start_link_clock()
        elif op == "p":
            chip.advance(core(link))
            pauses.append((link, link + command[1]))
            pause_end = link + command[1]
            chip.rx_fifo_paused = True
        elif op == "irq":
            chip.advance(core(link))
            run.irqs[index] = chip.irq()
        elif op == "end":
            break
        else:
            raise ValueError("unknown stimulus command %r" % (command,))
    chip.advance(core(link))
    if chip.busy():
        run.hazards.append("%s timing: chip still busy at the end of the stimulus" % timing.name)
    run.end_link = link
    run.segments = len(segment_times) + 1
    for time, channel, packet, tag in sorted(chip.sent, key=lambda p: p[0]):
        segment = sum(1 for boundary in segment_times if boundary < time)
        run.packets[channel].append((segment, packet, tag))
    return run


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Run the Pipirima-HFD model on a stimulus script and print the "
                                                 "output packets (channel, segment, bytes) and register reads.")
    parser.add_argument("stimulus")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--timing", choices=("fast", "slow"), default="fast")
    args = parser.parse_args()
    commands = parse_stimulus(args.stimulus)
    timing = fast_timing(args.lanes) if args.timing == "fast" else slow_timing(args.lanes)
    run = run_stimulus(commands, timing, args.lanes)
    for index, (value, _) in sorted(run.reads.items()):
        print("read %s -> %04x" % (format_command(commands[index]), value))
    for channel in range(CHANNELS):
        for segment, packet, _ in run.packets[channel]:
            print("packet %d %d %s" % (channel, segment, packet.hex()))
    for hazard in run.hazards:
        print("hazard: %s" % hazard)


if __name__ == "__main__":
    main()
