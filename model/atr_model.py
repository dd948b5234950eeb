import re
from collections import deque
from pathlib import Path

from gen_roms import reciprocal, sine_quarter


def package_value(name):
    text = (Path(__file__).resolve().parent.parent / "rtl" / "atr_pkg.sv").read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in rtl/atr_pkg.sv")
    return int(match.group(1))


CHANNELS_PER_PART = package_value("CHANNELS_PER_PART")
CHANNELS = 4 * CHANNELS_PER_PART
LOOP_DELAY = 8
LOCK_LEVEL = 8

MASK32 = (1 << 32) - 1
MASK18 = (1 << 18) - 1
MASK23 = (1 << 23) - 1

SINE = sine_quarter()
RECIP = reciprocal()

# REGISTER MAP
REG_CTRL = 0x0004
REG_DEC_RATIO = 0x0008
REG_INT_PERIOD = 0x000C
CHAN_BASE = 0x1000
CHAN_STRIDE = 0x40
TABLE_BASE = 0x8000
TABLE_STRIDE = 0x400

CHAN_FREQ = 0x0
CHAN_CTRL = 0x4
CHAN_LOCK_MIN = 0x8


def chan_addr(channel, offset):
    return CHAN_BASE + CHAN_STRIDE * channel + offset


def table_addr(table, word):
    return TABLE_BASE + TABLE_STRIDE * table + 4 * word


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def phasor(index):
    quadrant = index >> 6
    a = index & 63
    near = SINE[a]
    far = SINE[64 - a]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


def recip_scale(num, den, width, shift):
    if not 1 <= den < (1 << width):
        raise ValueError(f"recip_scale denominator {den} outside 1..2^{width}-1")
    zeros = width - den.bit_length()
    mant = den << zeros
    seed = (mant >> (width - 8)) & 0x7F
    q = num * RECIP[seed]
    e = zeros - width - 8 + shift
    return q << e if e >= 0 else q >> -e


def byte_merge(old, data, strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return (old & ~mask) | (data & mask)


class Channel:
    def __init__(self):
        self.freq = 0
        self.ctrl = 0
        self.lock_min = 0x7FFF
        self.freq_shadow = 0
        self.ph = 0
        self.integ = [[0, 0, 0] for _ in range(4)]
        self.comb = [[0, 0, 0] for _ in range(4)]
        self.loop_integ = 0
        self.corr = 0
        self.pending = deque()
        self.lcnt = 0
        self.acc = [0, 0, 0, 0]
        self.clipped = 0
        self.snap = 0
        self.hold = {"CORR_I": 0, "CORR_Q": 0, "PWR_I": 0, "PWR_Q": 0, "LOCKED": 0, "ZSAT": 0}
        self.last_z = (0, 0, 0, 0)

    # CONTROL FIELDS
    @property
    def cic_shift(self):
        return min(self.ctrl & 0xF, 14)

    @property
    def kp_shift(self):
        return (self.ctrl >> 8) & 0x1F

    @property
    def ki_shift(self):
        return (self.ctrl >> 16) & 0x1F

    @property
    def loop_en(self):
        return (self.ctrl >> 24) & 1

    @property
    def locked(self):
        return int(self.lcnt >= LOCK_LEVEL)

    def load_shadow(self):
        self.freq_shadow = self.freq

    def step(self, pair, sample, dec, dump):
        si, sq, di, dq = sample

        # loop correction in effect for this pair
        while self.pending and self.pending[0][0] <= pair:
            self.corr = self.pending.popleft()[1]
        freq = (self.freq_shadow + self.corr) & MASK32

        # NCO and mixer
        c, s = phasor(self.ph >> 24)
        mixed = (
            (si * c + sq * s) >> 11,
            (sq * c - si * s) >> 11,
            (di * c + dq * s) >> 11,
            (dq * c - di * s) >> 11,
        )

        # CIC integrators
        for rail, m in enumerate(mixed):
            i1, i2, i3 = self.integ[rail]
            self.integ[rail] = [(i1 + m) & MASK32, (i2 + i1) & MASK32, (i3 + i2) & MASK32]

        if dec:
            self.decimate(pair)

        if dump:
            self.snap = freq >> 16
            self.hold = {
                "CORR_I": self.acc[0],
                "CORR_Q": self.acc[1],
                "PWR_I": self.acc[2],
                "PWR_Q": self.acc[3],
                "LOCKED": self.locked,
                "ZSAT": self.clipped,
            }
            self.acc = [0, 0, 0, 0]
            self.clipped = 0

        self.ph = (self.ph + freq) & MASK32

    def decimate(self, pair):
        # CIC combs
        z = []
        for rail in range(4):
            u = (self.integ[rail][2] >> self.cic_shift) & MASK18
            u_prev, c1_prev, c2_prev = self.comb[rail]
            c1 = (u - u_prev) & MASK18
            c2 = (c1 - c1_prev) & MASK18
            c3 = (c2 - c2_prev) & MASK18
            self.comb[rail] = [u, c1, c2]
            z.append(sat16(signed(c3, 18)))
            self.clipped += z[-1] != signed(c3, 18)
        zsi, zsq, zdi, zdq = z
        self.last_z = tuple(z)

        # carrier loop
        if self.loop_en:
            pd = zsq & MASK32
            self.loop_integ = (self.loop_integ + (pd << self.ki_shift)) & MASK32
            new_corr = (self.loop_integ + (pd << self.kp_shift)) & MASK32
        else:
            self.loop_integ = 0
            new_corr = 0
        self.pending.append((pair + LOOP_DELAY, new_corr))

        # lock detector
        good = zsi > self.lock_min and zsi > 2 * abs(zsq)
        self.lcnt = min(self.lcnt + 1, 15) if good else max(self.lcnt - 1, 0)

        # correlator
        tci = (zdi * zsi + zdq * zsq) >> 16
        tcq = (zdq * zsi - zdi * zsq) >> 16
        tpi = (zsi * zsi) >> 16
        tpq = (zsq * zsq) >> 16
        self.acc[0] = signed(self.acc[0] + tci, 25)
        self.acc[1] = signed(self.acc[1] + tcq, 25)
        self.acc[2] = (self.acc[2] + tpi) & MASK23
        self.acc[3] = (self.acc[3] + tpq) & MASK23


class Receiver:
    def __init__(self, channels=CHANNELS):
        self.channels = [Channel() for _ in range(channels)]
        self.running = 0
        self.dec_ratio = 7
        self.int_period = 31
        self.tables = [dict() for _ in range(channels)]
        self.shadow_r = 0
        self.shadow_p = 0
        self.load_shadows()

    def load_shadows(self):
        self.shadow_r = max(self.dec_ratio & 0x3F, 1) + 1
        self.shadow_p = (self.int_period & 0xFF) + 1
        for channel in self.channels:
            channel.load_shadow()

    def write(self, addr, data, strobe=0xF):
        addr &= 0xFFFC
        count = len(self.channels)

        if addr >= TABLE_BASE:
            table = (addr - TABLE_BASE) // TABLE_STRIDE
            word = (addr >> 2) & 0xFF
            if table < count:
                old = self.tables[table].get(word)
                if old is None and strobe != 0xF:
                    raise ValueError(f"partial write to unwritten word {word} of table {table}")
                self.tables[table][word] = byte_merge(old or 0, data, strobe)
            return

        if addr >= CHAN_BASE:
            index = (addr - CHAN_BASE) // CHAN_STRIDE
            offset = (addr - CHAN_BASE) % CHAN_STRIDE
            if index >= count:
                return
            channel = self.channels[index]
            if offset == CHAN_FREQ:
                channel.freq = byte_merge(channel.freq, data, strobe)
            elif offset == CHAN_CTRL:
                channel.ctrl = byte_merge(channel.ctrl, data, strobe) & 0x011F1F0F
            elif offset == CHAN_LOCK_MIN:
                channel.lock_min = byte_merge(channel.lock_min, data, strobe) & 0x7FFF
        elif addr == REG_CTRL:
            self.running = byte_merge(self.running, data, strobe) & 1
        elif addr == REG_DEC_RATIO:
            self.dec_ratio = byte_merge(self.dec_ratio, data, strobe) & 0x3F
        elif addr == REG_INT_PERIOD:
            self.int_period = byte_merge(self.int_period, data, strobe) & 0xFF
        if not self.running:
            self.load_shadows()

    def table_word(self, table, word):
        try:
            value = self.tables[table][word]
        except KeyError:
            raise KeyError(f"table {table} word {word} is read but was never written") from None
        return signed(value >> 16, 16), signed(value, 16)

    def back_end(self):
        results = []
        total_az = 0
        total_el = 0
        total_weight = 0
        lock_status = 0

        for number, channel in enumerate(self.channels):
            hold = channel.hold
            snap = channel.snap

            # table read and interpolation
            index = (snap >> 8) ^ 0x80
            frac = snap & 0xFF
            i0, q0 = self.table_word(number, index)
            i1, q1 = self.table_word(number, min(index + 1, 255))
            wi = i0 + (((i1 - i0) * frac) >> 8)
            wq = q0 + (((q1 - q0) * frac) >> 8)

            # rotation
            corr_i = hold["CORR_I"]
            corr_q = hold["CORR_Q"]
            az = (corr_i * wi - corr_q * wq) >> 15
            el = (corr_i * wq + corr_q * wi) >> 15
            assert -(1 << 26) <= az < (1 << 26) and -(1 << 26) <= el < (1 << 26)

            # normalization
            pwr_i = hold["PWR_I"]
            pwr_q = hold["PWR_Q"]
            power = max(pwr_i + pwr_q, 1)
            eaz = sat16(recip_scale(az, power, 24, 12))
            eel = sat16(recip_scale(el, power, 24, 12))

            # C/N0 weight
            signal = pwr_i - pwr_q if pwr_i > pwr_q else 0
            noise = max(2 * pwr_q, 1)
            snr = recip_scale(signal, noise, 24, 4)
            weight = min(snr, 4095) if hold["LOCKED"] else 0

            total_az += weight * eaz
            total_el += weight * eel
            total_weight += weight
            lock_status |= hold["LOCKED"] << number

            results.append({
                "SNAP": snap, "IDX": index, "FRAC": frac,
                "CORR_I": corr_i, "CORR_Q": corr_q, "PWR_I": pwr_i, "PWR_Q": pwr_q,
                "LOCKED": hold["LOCKED"], "ZSAT": hold["ZSAT"], "WI": wi, "WQ": wq, "AZ": az, "EL": el,
                "EAZ": eaz, "EEL": eel, "SNR": snr, "WGT": weight,
            })

        # merged error
        assert -(1 << 31) <= total_az < (1 << 31) and -(1 << 31) <= total_el < (1 << 31)
        assert total_weight < (1 << 16)
        if total_weight == 0:
            mean_az = mean_el = quality = 0
        else:
            mean_az = recip_scale(total_az, total_weight, 16, 0)
            mean_el = recip_scale(total_el, total_weight, 16, 0)
            quality = min(total_weight >> 4, 255)

        return {
            "lock_status": lock_status,
            "err_az": sat16(mean_az),
            "err_el": sat16(mean_el),
            "err_quality": quality,
            "SA": total_az,
            "SE": total_el,
            "SW": total_weight,
            "MEAN_AZ": mean_az,
            "MEAN_EL": mean_el,
            "channels": results,
        }


def run(config, setup_writes, samples, run_writes):
    """Return one merged result per completed period.

    config: {"channels": N}, optional. setup_writes: (addr, data) pairs issued
    while RUN is 0. samples: (SI, SQ, DI, DQ) per pair. run_writes:
    (pair_index, addr, data) or (pair_index, addr, data, strobe), each landing
    in its register after that pair. A write that clears CTRL.RUN ends the run
    there: no later pair is counted, and when its pair closed a period, that
    period's merged error is dropped.
    """
    receiver = Receiver((config or {}).get("channels", CHANNELS))
    for addr, data in setup_writes:
        receiver.write(addr, data)
    receiver.write(REG_CTRL, 1)
    writes = writes_by_pair(run_writes)

    periods = []
    block_count = 0
    dec_count = 0
    period_start = 1
    for pair, sample in enumerate(samples, start=1):
        if block_count == 0 and dec_count == 0 and receiver.shadow_r * receiver.shadow_p < 24:
            raise ValueError(f"period from pair {pair} has R * P below 24, its results are unspecified")
        block_count += 1
        dec = block_count == receiver.shadow_r
        dump = dec and dec_count + 1 == receiver.shadow_p
        if dec:
            block_count = 0
            dec_count += 1

        for channel in receiver.channels:
            channel.step(pair, sample, dec, dump)

        if dump:
            result = receiver.back_end()
            result["first_pair"] = period_start
            result["last_pair"] = pair
            result["R"] = receiver.shadow_r
            result["P"] = receiver.shadow_p
            periods.append(result)
            receiver.load_shadows()
            dec_count = 0
            period_start = pair + 1

        for write in writes.get(pair, ()):
            receiver.write(*write)

        if not receiver.running:
            if dump:
                periods.pop()
            break

    return periods


def writes_by_pair(run_writes):
    writes = {}
    for pair_index, *write in run_writes:
        writes.setdefault(pair_index, []).append(write)
    return writes


def period_bounds(setup_writes, run_writes, limit):
    """List (first_pair, last_pair, R, P) of the periods within limit pairs.

    The sample counter does not depend on the samples, so this gives the
    period grid before any signal exists.
    """
    receiver = Receiver()
    for addr, data in setup_writes:
        receiver.write(addr, data)
    receiver.write(REG_CTRL, 1)
    writes = writes_by_pair(run_writes)

    bounds = []
    first = 1
    while True:
        length = receiver.shadow_r * receiver.shadow_p
        last = first + length - 1
        if last > limit:
            return bounds
        for pair in range(first, last):
            for write in writes.get(pair, ()):
                receiver.write(*write)
        bounds.append((first, last, receiver.shadow_r, receiver.shadow_p))
        receiver.load_shadows()
        for write in writes.get(last, ()):
            receiver.write(*write)
        first = last + 1
