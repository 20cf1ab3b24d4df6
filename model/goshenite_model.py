# ============================================================================
# goshenite_model.py
# Bit-exact reference model of Goshenite-RFN
# ============================================================================

import math
from dataclasses import dataclass, field

ELEMENTS = 16
SNAPSHOTS = 64
ENTRIES = 136
CHANNELS = 16
BEATS_IN = 128
BEATS_OUT = 68
FLOOR_LEVEL = 16
UNIT = 2047

BLOCK_ID = 0x52464E00
DROPS_MAX = 65535

ADDR_ID = 0x000
ADDR_ENABLE = 0x004
ADDR_BUSY = 0x008
ADDR_FLOOR = 0x00C
ADDR_CANCEL = 0x010
ADDR_DROPS = 0x014
ADDR_STATUS = 0x018
ADDR_WINDOW = 0x800

# Entry e of a burst is the pair (i, j), i <= j, numbered row by row.
ENTRY_PAIRS = [(i, j) for i in range(ELEMENTS) for j in range(i, ELEMENTS)]
ENTRY_INDEX = {pair: e for e, pair in enumerate(ENTRY_PAIRS)}


def entry_index(i, j):
    return ENTRY_INDEX[(i, j)]


# ----------------------------------------------------------------------------
# Number formats and rounding
# ----------------------------------------------------------------------------

def rne(x, s):
    if s == 0:
        return x
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat12(x):
    return max(-2047, min(2047, x))


def sat16(x):
    return max(-32767, min(32767, x))


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cshl(a, s):
    return (a[0] << s, a[1] << s)


def crne(a, s):
    return (rne(a[0], s), rne(a[1], s))


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class _Probe:
    """Largest magnitude seen before each saturation, and saturation counts."""

    def __init__(self):
        self.peaks = {}
        self.saturations = {}

    def see(self, stage, value):
        magnitude = abs(value)
        if magnitude > self.peaks.get(stage, 0):
            self.peaks[stage] = magnitude

    def sat(self, stage, value, limit):
        self.see(stage, value)
        if abs(value) > limit:
            self.saturations[stage] = self.saturations.get(stage, 0) + 1
        return max(-limit, min(limit, value))

    def csat(self, stage, a, limit):
        return (self.sat(stage, a[0], limit), self.sat(stage, a[1], limit))

    def accumulate(self, a):
        self.see("accumulator", a[0])
        self.see("accumulator", a[1])
        return a


# ----------------------------------------------------------------------------
# Normalization unit
# ----------------------------------------------------------------------------

def _seed(t):
    if t < 16:
        return UNIT
    return int(math.floor(8192.0 / math.sqrt(t + 0.5) + 0.5))


SEED_TABLE = [_seed(t) for t in range(64)]


def rsqrt_steps(n):
    if n < 0 or n >= 1 << 24:
        raise ValueError("rsqrt input out of range: %d" % n)

    # Exponent and mantissa
    if n == 0:
        e = 11
        m = 0
    else:
        e = 0
        m = n
        while m < 1 << 22:
            e += 1
            m <<= 2

    # Seed and one Newton step
    t = m >> 18
    y0 = SEED_TABLE[t]
    mt = m >> 12
    a = (y0 * y0) >> 11
    h = (mt * a) >> 11
    c = 3072 - h
    y = min((y0 * c) >> 11, UNIT)
    return {"n": n, "e": e, "m": m, "t": t, "y0": y0, "mt": mt, "a": a,
            "h": h, "c": c, "y": y}


def rsqrt(n):
    steps = rsqrt_steps(n)
    return steps["y"], steps["e"]


# ----------------------------------------------------------------------------
# Covariance and block exponent
# ----------------------------------------------------------------------------

def covariance(snapshots):
    if len(snapshots) != SNAPSHOTS:
        raise ValueError("a burst has 64 snapshots")
    result = []
    for i, j in ENTRY_PAIRS:
        real = 0
        imag = 0
        for x in snapshots:
            product = cmul(x[i], conj(x[j]))
            real += product[0]
            imag += product[1]
        result.append((real, imag))
    return result


def max_diagonal(R136):
    return max(R136[entry_index(i, i)][0] for i in range(ELEMENTS))


def shift_k(D):
    if D == 0:
        return 15
    k = 0
    while k < 15 and D << (k + 1) <= 32767:
        k += 1
    return k


def default_subspace(rank=2):
    U = [[(0, 0)] * rank for _ in range(ELEMENTS)]
    for b in range(rank):
        U[b][b] = (UNIT, 0)
    return U


# ----------------------------------------------------------------------------
# Tracker step
# ----------------------------------------------------------------------------

@dataclass
class StepResult:
    out: list
    k: int
    u_new: list
    floor: bool
    trace: dict = field(default_factory=dict)


def _squared_norm(column):
    return rne(sum(v[0] * v[0] + v[1] * v[1] for v in column), 4)


def _scale_column(probe, stage, column, n, rsqrt_log):
    steps = rsqrt_steps(n)
    rsqrt_log.append(steps)
    y = steps["y"]
    e = steps["e"]
    return [probe.csat(stage, crne((v[0] * y, v[1] * y), 13 - e), 2047)
            for v in column]


def _residual(probe, Qf, Ws):
    acc = (0, 0)
    for q, w in zip(Qf, Ws):
        acc = probe.accumulate(cadd(acc, cmul(conj(q), w)))
    p = probe.csat("p", crne(acc, 14), 2047)
    V = []
    for q, w in zip(Qf, Ws):
        acc = probe.accumulate(csub(cshl(w, 8), cmul(q, p)))
        V.append(probe.csat("V", crne(acc, 8), 2047))
    return p, V, _squared_norm(V)


def _gram_schmidt(probe, W, rank, trace):
    columns = [[W[i][b] for i in range(ELEMENTS)] for b in range(rank)]
    n = [_squared_norm(column) for column in columns]
    trace["n"] = n
    trace["rsqrt"] = []
    trace["attempts"] = []

    # Rule 1, no usable column
    if all(value < FLOOR_LEVEL for value in n):
        return None

    # Plan's column numbers: f and s are 1 or 2
    f = 1 if n[0] >= FLOOR_LEVEL else 2
    trace["f"] = f
    Qf = _scale_column(probe, "Q", columns[f - 1], n[f - 1], trace["rsqrt"])
    trace["Q"] = [Qf]
    if rank == 1:
        return [[Qf[i]] for i in range(ELEMENTS)]

    s = 3 - f
    trace["s"] = s
    Ws = columns[s - 1]
    for attempt in range(2):
        p, V, n_v = _residual(probe, Qf, Ws)
        usable = n_v >= FLOOR_LEVEL and n_v >= n[f - 1] >> 8
        trace["attempts"].append({"W_s": Ws, "p": p, "V": V, "n_v": n_v,
                                  "usable": usable})
        trace["p"] = p
        trace["V"] = V
        trace["n_v"] = n_v
        if usable:
            Qs = _scale_column(probe, "Q", V, n_v, trace["rsqrt"])
            trace["Q"].append(Qs)
            return [[Qf[i], Qs[i]] for i in range(ELEMENTS)]
        if attempt == 1:
            break

        # Rule 7, substitute the unit vector of the weakest row
        weights = [abs(q[0]) + abs(q[1]) for q in Qf]
        m = weights.index(min(weights))
        trace["m"] = m
        Ws = [(UNIT, 0) if i == m else (0, 0) for i in range(ELEMENTS)]

    # A second failure is treated as rule 1.
    trace["second_failure"] = True
    return None


def tracker_step(R136, U, rank=2):
    probe = _Probe()
    trace = {}

    # Shift and rounding
    D = max_diagonal(R136)
    k = shift_k(D)
    Rs = {}
    R12 = [[None] * ELEMENTS for _ in range(ELEMENTS)]
    for e, (i, j) in enumerate(ENTRY_PAIRS):
        shifted = cshl(R136[e], k)
        probe.see("Rs", shifted[0])
        probe.see("Rs", shifted[1])
        Rs[(i, j)] = shifted
        rounded = probe.csat("R12", crne(shifted, 4), 2047)
        R12[i][j] = rounded
        R12[j][i] = conj(rounded)
    trace["D"] = D
    trace["k"] = k
    trace["Rs"] = [Rs[pair] for pair in ENTRY_PAIRS]
    trace["R12"] = R12

    # W = R U
    W = []
    for i in range(ELEMENTS):
        row = []
        for b in range(rank):
            acc = (0, 0)
            for j in range(ELEMENTS):
                acc = probe.accumulate(cadd(acc, cmul(R12[i][j], U[j][b])))
            row.append(probe.csat("W", crne(acc, 13), 2047))
        W.append(row)
    trace["W"] = W

    # G = U^H W
    G = []
    for a in range(rank):
        row = []
        for b in range(rank):
            acc = (0, 0)
            for i in range(ELEMENTS):
                acc = probe.accumulate(cadd(acc, cmul(conj(U[i][a]), W[i][b])))
            row.append(probe.csat("G", crne(acc, 13), 2047))
        G.append(row)
    trace["G"] = G

    # Y rows and projected entries
    Y = []
    out = []
    for i in range(ELEMENTS):
        Yi = []
        for b in range(rank):
            acc = cshl(W[i][b], 9)
            for a in range(rank):
                acc = probe.accumulate(csub(acc, cmul(U[i][a], G[a][b])))
            Yi.append(probe.csat("Y", crne(acc, 9), 2047))
        Y.append(Yi)
        for j in range(i, ELEMENTS):
            acc = cshl(Rs[(i, j)], 5)
            for a in range(rank):
                acc = probe.accumulate(csub(acc, cmul(U[i][a], conj(W[j][a]))))
                acc = probe.accumulate(csub(acc, cmul(Yi[a], conj(U[j][a]))))
            out.append(probe.csat("out", crne(acc, 5), 32767))
    trace["Y"] = Y

    # Gram-Schmidt and the floor
    u_new = _gram_schmidt(probe, W, rank, trace)
    trace["peaks"] = probe.peaks
    trace["saturations"] = probe.saturations
    return StepResult(out=out, k=k, u_new=u_new, floor=u_new is None,
                      trace=trace)


# ----------------------------------------------------------------------------
# Stream and register packing
# ----------------------------------------------------------------------------

def pack_sample(x):
    return ((x[1] & 0xF) << 4) | (x[0] & 0xF)


def unpack_sample(byte):
    return (sign_extend(byte, 4), sign_extend(byte >> 4, 4))


def pack_beat(elements):
    word = 0
    for e, x in enumerate(elements):
        word |= pack_sample(x) << (8 * e)
    return word


def unpack_beat(word):
    return [unpack_sample((word >> (8 * e)) & 0xFF) for e in range(8)]


def snapshot_beats(snapshots):
    beats = []
    for x in snapshots:
        beats.append(pack_beat(x[0:8]))
        beats.append(pack_beat(x[8:16]))
    return beats


def pack_entry(v):
    return ((v[1] & 0xFFFF) << 16) | (v[0] & 0xFFFF)


def unpack_entry(word):
    return (sign_extend(word, 16), sign_extend(word >> 16, 16))


def output_beats(out, channel, k):
    tuser = (channel << 4) | k
    beats = []
    for b in range(BEATS_OUT):
        tdata = pack_entry(out[2 * b]) | (pack_entry(out[2 * b + 1]) << 32)
        beats.append((1 if b == BEATS_OUT - 1 else 0, tuser, tdata))
    return beats


def pack_subspace_entry(v):
    return ((v[1] & 0xFFF) << 12) | (v[0] & 0xFFF)


def unpack_subspace_entry(word):
    return (sign_extend(word, 12), sign_extend(word >> 12, 12))


def window_address(channel, row, column):
    return ADDR_WINDOW | (channel << 7) | (row << 3) | (column << 2)


# ----------------------------------------------------------------------------
# Transaction model of the block
# ----------------------------------------------------------------------------

class AmbiguousAccess(Exception):
    """A host access whose result depends on timing that the model lacks."""


class Block:
    def __init__(self, rank=2):
        self.rank = rank
        self.reset()

    def reset(self):
        self.enable = 0xFFFF
        self.floor_bits = 0
        self.cancel_bits = 0
        self.drops = 0
        self.filled = False
        self.subspace = [default_subspace(self.rank) for _ in range(CHANNELS)]
        self.outputs = []
        self.bursts = []
        self.waited = 0

        # BUSY bookkeeping
        self.ingest_busy = [0] * CHANNELS
        self.unwaited = []
        self.unsettled = [0] * CHANNELS

        # Ingest framing
        self.beat_index = 0
        self.discarding = False
        self.burst_channel = 0
        self.burst_enabled = False
        self.burst_words = []

    # Snapshot stream

    def _drop(self, discard):
        self.drops = min(self.drops + 1, DROPS_MAX)
        if self.burst_enabled:
            self.ingest_busy[self.burst_channel] -= 1
        self.beat_index = 0
        self.burst_words = []
        self.discarding = discard

    def beat(self, tdata, tuser, tlast):
        if self.discarding:
            if tlast:
                self.discarding = False
            return

        if self.beat_index == 0:
            self.burst_channel = tuser
            self.burst_enabled = bool(self.enable >> tuser & 1)
            self.burst_words = []
            if self.burst_enabled:
                self.ingest_busy[tuser] += 1
        elif tuser != self.burst_channel:
            # The offending beat ends the discard when it carries tlast itself.
            self._drop(discard=not tlast)
            return

        if tlast and self.beat_index != BEATS_IN - 1:
            self._drop(discard=False)
            return
        if self.beat_index == BEATS_IN - 1 and not tlast:
            self._drop(discard=True)
            return

        self.burst_words.append(tdata)
        if self.beat_index < BEATS_IN - 1:
            self.beat_index += 1
            return

        self.beat_index = 0
        if self.burst_enabled:
            self.ingest_busy[self.burst_channel] -= 1
            self._run_step(self.burst_channel, self.burst_words)
        self.burst_words = []

    def _run_step(self, channel, words):
        snapshots = []
        for s in range(SNAPSHOTS):
            snapshots.append(unpack_beat(words[2 * s]) + unpack_beat(words[2 * s + 1]))
        R136 = covariance(snapshots)
        step = tracker_step(R136, self.subspace[channel], self.rank)
        if step.floor:
            self.floor_bits |= 1 << channel
        else:
            self.subspace[channel] = step.u_new
        self.outputs.extend(output_beats(step.out, channel, step.k))
        self.bursts.append({"channel": channel, "snapshots": snapshots,
                            "R136": R136, "step": step})
        self.unwaited.append((len(self.bursts) - 1, channel))

    # Waits

    def wait_bursts(self, count):
        if count > len(self.bursts):
            raise AmbiguousAccess("wait for %d bursts, only %d produced"
                                  % (count, len(self.bursts)))
        remaining = []
        for index, channel in self.unwaited:
            if index < count:
                self.unsettled[channel] += 1
            else:
                remaining.append((index, channel))
        self.unwaited = remaining
        self.waited = max(self.waited, count)

    def wait_cycles(self, cycles):
        pass

    # Host port

    def _pending(self, channel):
        unwaited = any(c == channel for _, c in self.unwaited)
        return unwaited or self.unsettled[channel] > 0

    def _require_settled(self, mask, what):
        for c in range(CHANNELS):
            if mask >> c & 1 and self._pending(c):
                raise AmbiguousAccess("%s of channel %d while its step may run"
                                      % (what, c))

    def _busy_bits(self):
        bits = 0
        for c in range(CHANNELS):
            if self.ingest_busy[c] > 0 or self._pending(c):
                bits |= 1 << c
        return bits

    def _read(self, address):
        address &= 0xFFC
        if address >= ADDR_WINDOW:
            channel = (address >> 7) & 0xF
            row = (address >> 3) & 0xF
            column = (address >> 2) & 1
            if column >= self.rank:
                return 0
            return pack_subspace_entry(self.subspace[channel][row][column])
        if address == ADDR_ID:
            return BLOCK_ID | self.rank
        if address == ADDR_ENABLE:
            return self.enable
        if address == ADDR_BUSY:
            return self._busy_bits()
        if address == ADDR_FLOOR:
            return self.floor_bits
        if address == ADDR_CANCEL:
            return self.cancel_bits
        if address == ADDR_DROPS:
            return self.drops
        if address == ADDR_STATUS:
            return 0 if self.filled else 1
        return 0

    def _check_read(self, address, mask):
        address &= 0xFFC
        if address >= ADDR_WINDOW:
            self._require_settled(1 << ((address >> 7) & 0xF), "subspace read")
        elif address in (ADDR_BUSY, ADDR_FLOOR, ADDR_CANCEL):
            self._require_settled(mask & 0xFFFF, "status read")
        elif address == ADDR_STATUS and mask & 1 and not self.filled:
            raise AmbiguousAccess("STATUS read during the fill, poll it instead")

    def host_read(self, address, mask=0xFFFFFFFF):
        self._check_read(address, mask)
        return self._read(address) & mask

    def poll(self, address, mask, value):
        address &= 0xFFC
        if address == ADDR_BUSY:
            # The generator polls BUSY for 0 only after it has waited for the
            # output of every enabled burst in flight, so the model treats
            # every step that has left its output as ended from then on.
            for _, channel in self.unwaited:
                if mask >> channel & 1:
                    raise AmbiguousAccess("BUSY poll before the output of "
                                          "channel %d was waited for" % channel)
            for c in range(CHANNELS):
                if mask >> c & 1 and not value >> c & 1:
                    if self.ingest_busy[c] > 0:
                        raise AmbiguousAccess("BUSY poll for 0 while channel %d "
                                              "is in ingest" % c)
                    self.unsettled[c] = 0
        elif address in (ADDR_FLOOR, ADDR_CANCEL):
            # Sticky bits: a poll for 1 ends once the pending step sets it.
            for c in range(CHANNELS):
                if mask >> c & 1 and self._pending(c) and not value >> c & 1:
                    raise AmbiguousAccess("poll for a clear bit of channel %d "
                                          "while its step may run" % c)
        elif address == ADDR_STATUS:
            if mask & 1 and not value & 1:
                self.filled = True
        elif address >= ADDR_WINDOW:
            self._require_settled(1 << ((address >> 7) & 0xF), "subspace poll")
        actual = self._read(address) & mask
        if actual != value & mask:
            raise AmbiguousAccess("poll of 0x%03X for 0x%08X would not end, "
                                  "model reads 0x%08X" % (address, value, actual))

    def host_write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address >= ADDR_WINDOW:
            channel = (address >> 7) & 0xF
            row = (address >> 3) & 0xF
            column = (address >> 2) & 1
            if self.ingest_busy[channel] > 0:
                raise AmbiguousAccess("subspace write while channel %d is in "
                                      "ingest" % channel)
            self._require_settled(1 << channel, "subspace write")
            if column < self.rank:
                self.subspace[channel][row][column] = unpack_subspace_entry(data)
            return
        if address == ADDR_ENABLE:
            self.enable = data & 0xFFFF
        elif address == ADDR_FLOOR:
            self._require_settled(data & 0xFFFF, "FLOOR clear")
            self.floor_bits &= ~data & 0xFFFF
        elif address == ADDR_CANCEL:
            self._require_settled(data & 0xFFFF, "CANCEL clear")
            self.cancel_bits &= ~data & 0xFFFF
        elif address == ADDR_DROPS:
            self.drops = 0

    def host_error(self, address, hsize, write):
        if hsize == 2:
            raise ValueError("a word transfer does not end in ERROR")

    # Case file commands

    def command(self, word):
        op = word >> 92
        address = (word >> 64) & 0xFFF
        mask = (word >> 32) & 0xFFFFFFFF
        data = word & 0xFFFFFFFF
        if op == 1:
            self.beat(word & ((1 << 64) - 1), (word >> 64) & 0xF, (word >> 68) & 1)
        elif op == 2:
            self.host_write(address, data)
        elif op == 3:
            actual = self.host_read(address, mask)
            if actual != data & mask:
                raise AmbiguousAccess("read of 0x%03X gives 0x%08X, case expects 0x%08X"
                                      % (address, actual, data & mask))
        elif op == 4:
            self.wait_bursts(data)
        elif op == 5:
            self.wait_cycles(data)
        elif op == 6:
            self.poll(address, mask, data)
        elif op == 7:
            self.host_error(address, (word >> 77) & 7, (word >> 76) & 1)
        elif op != 0:
            raise ValueError("unknown command %024x" % word)
        return op

    def replay(self, lines):
        for line in lines:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if self.command(int(line, 16)) == 0:
                break
        return ["%020x" % ((tlast << 72) | (tuser << 64) | tdata)
                for tlast, tuser, tdata in self.outputs]

    # Results

    def subspace_entry(self, channel, row, column):
        return self.subspace[channel][row][column]
