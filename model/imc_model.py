"""Bit-exact reference model of the Springer-IMC canceller.

Every value is a plain Python int, and a complex value is an (re, im) tuple.
The arithmetic is defined in the specification, section Arithmetic.

Stage functions (one channel, one block), for unit benches:

    afb_branch_sums(recent, coefs)      recent[n] = x[8t + 7 - n], n = 0..47
    rotate_fwd(u)                       16 branch sums -> rotated sums
    fft16_fwd(v)                        -> (X[0..15], sat)
    nrg(X)                              -> 32-bit negative-half energy
    detector(state, total, mode, thr_on, thr_off) -> (state, adapt)
    recip(q, recip_bits=7)              -> (r, m), 1/q ~ r * 2**-(m + 8)
    nlms_slot(d, line, taps, ...)       one canceller slot -> dict
    fft16_inv(y)                        -> w[0..15], no rounding of its own
    rotate_inv(w)                       -> (v[0..15], sat)
    sfb_outputs(history, coefs)         history[i] = v of block t - i -> (z[0..7], sat)

Segment model (four channels, one lock to the next clear):

    run_segment(samples, coefs=None, cfg_per_frame=None, tap_clr_frames=(),
                lanes=1, tap_bits=None, trace=None, channels=4,
                resume_clear=False, en_before=None) -> dict

    samples         list over slots n of four (i, q) tuples; an empty slot
                    is (0, 0) on every channel
    coefs           the 48 prototype values (default: the designed prototype,
                    read from rtl/coef_proto.vh)
    cfg_per_frame   {frame: {"en", "mu", "delta", "adapt_mode", "thr_on",
                    "thr_off", "ch_mask"}}; a frame or key not given takes the
                    reset value (RESET)
    tap_clr_frames  frames whose slots read their taps as zero
    lanes           1 (four taps) or 2 (eight taps)
    tap_bits        tap width (default TAP_BITS[lanes])
    trace           None, or a list that receives one dict per block and
                    channel with every intermediate value (see model/trace.py)
    channels        number of channels, 4 unless a unit bench wants fewer;
                    each sample tuple then holds that many (i, q) pairs
    recip_bits, acc_frac   the study's variants of the reciprocal table and
                    the filter sum; leave them at their defaults
    resume_clear    release 2.1: a frame whose "en" is 1 after a frame whose
                    "en" is 0 also reads its taps as zero
    en_before       release 2.1: CANC_EN as loaded at the last edge before
                    the lock, the "en" that frame 0 follows (default: frame
                    0's own, so frame 0 gets no clear from resume_clear)

    result["out"]   list over slots n of four (i, q) tuples: the output
                    presented for slot n, out[n] = z[n + 40]
    result["adapt"] list over frames f of the adapt flag
    result["nrg"]   list over blocks t of four nrg values
    result["sat"]   list over blocks t of four saturation masks (SAT_X,
                    SAT_E, SAT_TAP, SAT_V, SAT_Z); block t's X is formed in
                    frame t + 1, its e and taps in frame t + 2, and its v and
                    the z of synthesis block t in frame t + 3
    result["frames"] number of frames modelled
    result["tap_clr"] list over frames f of the tap clear of frame f
    result["en"]    list over frames f of cfg_en

Blocks -2 and -1 are all zero.  The output of the last 86 slots of a segment
is never presented in hardware, because the clear comes first; the model
computes it with empty slots after the end.
"""

import os
import re

# SCALING
U_SHIFT = 12                   # branch sum rounding
FFT_BITS = 20                  # working set of the FFT engine
FWD_SHIFTS = (1, 1, 1, 4)      # forward pass, per stage
INV_SHIFTS = (0, 0, 0, 0)      # inverse pass, per stage
V_SHIFT = 16                   # inverse rotation: Q1.15 and one halving
Z_SHIFT = 14                   # synthesis rounding
NRG_SHIFT = 3
DELAY = 40                     # out[n] = z[n + DELAY]
DELTA_SHIFT = 10               # delta = cfg_delta * 2**10
RECIP_BITS = 7                 # mantissa bits into the reciprocal table
TAP_BITS = {1: 16, 2: 16}

RESET = {"en": 1, "mu": 4, "delta": 4096, "adapt_mode": 0,
         "thr_on": 65536, "thr_off": 16384, "ch_mask": 0xF}

SAT_X = 1
SAT_E = 2
SAT_TAP = 4
SAT_V = 8
SAT_Z = 16

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROTO_INCLUDE = os.path.join(ROOT, "rtl", "coef_proto.vh")


# COMMON FUNCTIONS
def rnd(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev4(index):
    return int(f"{index:04b}"[::-1], 2)


def load_proto(path=PROTO_INCLUDE):
    coefs = [0] * 48
    pattern = re.compile(r"6'd(\d+):\s*coef_proto\s*=\s*16'h([0-9a-fA-F]{4});")
    found = 0
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                coefs[int(match.group(1))] = to_signed(int(match.group(2), 16), 16)
                found += 1
    if found != 48:
        raise ValueError(f"{path}: {found} coefficients, expected 48")
    return coefs


# TABLES
def _rotation_table():
    """Negated factors -exp(+j pi b / 16) in Q1.15; -1 is exact, +1 is not."""
    import math
    table = []
    for b in range(16):
        angle = math.pi * b / 16
        re_part = -math.cos(angle) * 32768
        im_part = -math.sin(angle) * 32768
        table.append((int(math.floor(re_part + 0.5)), int(math.floor(im_part + 0.5))))
    return table


ROT = _rotation_table()
TWIDDLE = [ROT[2 * p] for p in range(8)]   # -exp(+j 2 pi p / 16)


def recip_table(bits=RECIP_BITS):
    low = 1 << (bits - 1)
    return [min(255, ((1 << (bits + 8)) + (low + i)) // (2 * (low + i))) for i in range(low)]


RECIP = {RECIP_BITS: recip_table()}


# ANALYSIS
def afb_branch_sums(recent, coefs):
    """u_b = rnd(sum_r (-1)**r h[b + 16r] x[8t + 7 - b - 16r], 12)."""
    out = []
    for b in range(16):
        acc_re = 0
        acc_im = 0
        for r in range(3):
            n = b + 16 * r
            coef = coefs[n] if r != 1 else -coefs[n]
            acc_re += coef * recent[n][0]
            acc_im += coef * recent[n][1]
        out.append((rnd(acc_re, U_SHIFT), rnd(acc_im, U_SHIFT)))
    return out


def cmul_neg(value, factor, shift):
    """rnd((-value) * factor, shift), the product of the rotator and the FFT."""
    a = -value[0]
    b = -value[1]
    return (rnd(a * factor[0] - b * factor[1], shift), rnd(a * factor[1] + b * factor[0], shift))


def rotate_fwd(u):
    return [cmul_neg(u[b], ROT[b], 15) for b in range(16)]


def fft16(values, shifts, out_bits=None):
    """Radix-2 DIF, natural order in, bit-reversed order out, kernel exp(+j).

    Butterfly on (a, b) with twiddle index p:
        a' = rnd(a + b, s)
        b' = rnd((b - a) * T[p], 15 + s),  T[p] = -exp(+j 2 pi p / 16)
    The last stage saturates to out_bits when given.  Returns the natural
    order result and the saturation flag.
    """
    work = list(values)
    flag = False
    for stage in range(4):
        span = 8 >> stage
        shift = shifts[stage]
        last = stage == 3 and out_bits is not None
        for top in range(16):
            if top & span:
                continue
            bottom = top + span
            a = work[top]
            b = work[bottom]
            p = (top % span) << stage
            upper = (rnd(a[0] + b[0], shift), rnd(a[1] + b[1], shift))
            diff = (b[0] - a[0], b[1] - a[1])
            tw = TWIDDLE[p]
            lower = (rnd(diff[0] * tw[0] - diff[1] * tw[1], 15 + shift),
                     rnd(diff[0] * tw[1] + diff[1] * tw[0], 15 + shift))
            if last:
                parts = []
                for part in upper + lower:
                    value, hit = sat(part, out_bits)
                    flag |= hit
                    parts.append(value)
                upper = (parts[0], parts[1])
                lower = (parts[2], parts[3])
            work[top] = upper
            work[bottom] = lower
    return [work[bitrev4(k)] for k in range(16)], flag


def fft16_fwd(rotated):
    """X_k = rnd(sum_b u'_b exp(+j 2 pi k b / 16) / 16, 3), saturated to 16 bits."""
    return fft16(rotated, FWD_SHIFTS, 16)


def nrg(spectrum):
    total = 0
    for k in range(8, 16):
        total += spectrum[k][0] * spectrum[k][0] + spectrum[k][1] * spectrum[k][1]
    return rnd(total, NRG_SHIFT)


# DETECTOR
def detector(state, total, mode, thr_on, thr_off):
    """One block: state is the hysteresis state, total the counted channels' nrg sum."""
    threshold = thr_off if state else thr_on
    state = 1 if total >= threshold else 0
    if mode == 1:
        return state, 1
    if mode >= 2:
        return state, 0
    return state, state


# CANCELLER
def recip(q, recip_bits=RECIP_BITS):
    """Leading-one normalization and a table: 1/q ~ r * 2**-(m + 8)."""
    if q <= 0:
        q = 1
    m = q.bit_length() - 1
    top = recip_bits - 1
    mantissa = q >> (m - top) if m >= top else q << (top - m)
    table = RECIP.get(recip_bits)
    if table is None:
        table = RECIP[recip_bits] = recip_table(recip_bits)
    return table[mantissa - (1 << top)], m


def shift_round(value, shift):
    if shift <= 0:
        return value << (-shift)
    return rnd(value, shift)


def nlms_slot(d, line, taps, en=1, adapt=0, mu=RESET["mu"], delta=RESET["delta"],
              tap_clr=0, tap_bits=16, recip_bits=RECIP_BITS, acc_frac=None):
    """One canceller slot.

    d      desired sample X_k[t]
    line   stored reference X_{15-k}[t - i], i = 0..N-1; c = conj(line)
    taps   N complex taps, tap_bits wide, tap_bits - 2 fraction bits
    acc_frac  None for the exact filter sum; else each product is rounded to
              this many fraction bits first (study only)
    """
    frac = tap_bits - 2
    read = [(0, 0)] * len(taps) if tap_clr else list(taps)

    # filter: y = sum w_i conj(s_i)
    y_re = 0
    y_im = 0
    for (w_re, w_im), (s_re, s_im) in zip(read, line):
        p_re = w_re * s_re + w_im * s_im
        p_im = w_im * s_re - w_re * s_im
        if acc_frac is not None and acc_frac < frac:
            p_re = rnd(p_re, frac - acc_frac) << (frac - acc_frac)
            p_im = rnd(p_im, frac - acc_frac) << (frac - acc_frac)
        y_re += p_re
        y_im += p_im

    flags = 0
    if en:
        e_re, hit_re = sat(rnd((d[0] << frac) - y_re, frac), 16)
        e_im, hit_im = sat(rnd((d[1] << frac) - y_im, frac), 16)
        if hit_re or hit_im:
            flags |= SAT_E
    else:
        e_re, e_im = d

    power = 0
    for s_re, s_im in line:
        power += s_re * s_re + s_im * s_im
    q = power + (delta << DELTA_SHIFT)
    r, m = recip(q, recip_bits)
    ne = (e_re * r, e_im * r)
    shift = m + 8 + mu - frac

    # From release 5.1 a slot whose error saturates keeps its taps.
    skip = bool(en and adapt and flags & SAT_E)
    new = read
    terms = []
    if en and adapt and not skip:
        new = []
        for (w_re, w_im), (s_re, s_im) in zip(read, line):
            # ne * conj(c) = ne * s
            u_re = shift_round(ne[0] * s_re - ne[1] * s_im, shift)
            u_im = shift_round(ne[0] * s_im + ne[1] * s_re, shift)
            terms.append((u_re, u_im))
            t_re, hit_re = sat(w_re + u_re, tap_bits)
            t_im, hit_im = sat(w_im + u_im, tap_bits)
            if hit_re or hit_im:
                flags |= SAT_TAP
            new.append((t_re, t_im))

    return {"e": (e_re, e_im), "taps": new, "p": power, "q": q, "r": r, "m": m,
            "ne": ne, "shift": shift, "y": (y_re, y_im), "sat": flags, "skip": skip, "terms": terms}


# SYNTHESIS
def fft16_inv(spectrum):
    """w_b = sum_k Y_k exp(+j 2 pi k b / 16), on the same engine, no scaling."""
    return fft16(spectrum, INV_SHIFTS)[0]


def rotate_inv(w):
    out = []
    flag = False
    for b in range(16):
        re_part, im_part = cmul_neg(w[b], ROT[b], V_SHIFT)
        re_part, hit_re = sat(re_part, 16)
        im_part, hit_im = sat(im_part, 16)
        flag |= hit_re or hit_im
        out.append((re_part, im_part))
    return out, flag


def sfb_outputs(history, coefs):
    """z[8t + j] = rnd(sum_i sign * h[j + 8i] * v_b[t - i], 14), b = (j + 8i + 1) mod 16.

    The sign is -(-1)**((j + 8i + 1) div 16).  history[i] = v of block t - i.
    """
    out = []
    flag = False
    for j in range(8):
        acc_re = 0
        acc_im = 0
        for i in range(6):
            index = j + 8 * i + 1
            coef = coefs[j + 8 * i]
            if not (index >> 4) & 1:
                coef = -coef
            v = history[i][index & 15]
            acc_re += coef * v[0]
            acc_im += coef * v[1]
        re_part, hit_re = sat(rnd(acc_re, Z_SHIFT), 16)
        im_part, hit_im = sat(rnd(acc_im, Z_SHIFT), 16)
        flag |= hit_re or hit_im
        out.append((re_part, im_part))
    return out, flag


# CHANNEL
class Channel:
    """State of one partition from lock: history, delay lines, taps, v blocks."""

    def __init__(self, taps_per_band, tap_bits, recip_bits=RECIP_BITS, acc_frac=None):
        self.taps_per_band = taps_per_band
        self.tap_bits = tap_bits
        self.recip_bits = recip_bits
        self.acc_frac = acc_frac
        self.lines = [[(0, 0)] * taps_per_band for _ in range(8)]
        self.taps = [[(0, 0)] * taps_per_band for _ in range(8)]
        self.v_history = [[(0, 0)] * 16 for _ in range(6)]

    def analysis(self, recent, coefs, record=None):
        u = afb_branch_sums(recent, coefs)
        rotated = rotate_fwd(u)
        spectrum, hit = fft16_fwd(rotated)
        if record is not None:
            record.update(u=u, rotated=rotated, x=spectrum)
        return spectrum, hit

    def cancel(self, spectrum, cfg, adapt, tap_clr, record=None):
        flags = 0
        y = [(0, 0)] * 16
        slots = []
        for k in range(8):
            line = [spectrum[15 - k]] + self.lines[k][:-1]
            self.lines[k] = line
            slot = nlms_slot(spectrum[k], line, self.taps[k], en=cfg["en"], adapt=adapt,
                             mu=cfg["mu"], delta=cfg["delta"], tap_clr=tap_clr,
                             tap_bits=self.tap_bits, recip_bits=self.recip_bits,
                             acc_frac=self.acc_frac)
            self.taps[k] = slot["taps"]
            y[k] = slot["e"]
            flags |= slot["sat"]
            slots.append(slot)
        if record is not None:
            record["slots"] = slots
        return y, flags

    def synthesis(self, y, coefs, record=None):
        w = fft16_inv(y)
        v, hit_v = rotate_inv(w)
        self.v_history = [v] + self.v_history[:-1]
        z, hit_z = sfb_outputs(self.v_history, coefs)
        if record is not None:
            record.update(w=w, v=v, z=z)
        return z, (SAT_V if hit_v else 0) | (SAT_Z if hit_z else 0)


def frame_cfg(cfg_per_frame, frame):
    cfg = dict(RESET)
    if cfg_per_frame and frame in cfg_per_frame:
        for key, value in cfg_per_frame[frame].items():
            if key not in cfg:
                raise KeyError(f"unknown configuration key {key!r}")
            cfg[key] = value
    return cfg


def resume_frames(cfg_per_frame, frames, en_before=None):
    """Frames in which CANC_EN turns the canceller back on (release 2.1)."""
    previous = frame_cfg(cfg_per_frame, 0)["en"] if en_before is None else en_before
    found = []
    for frame in range(frames):
        en = frame_cfg(cfg_per_frame, frame)["en"]
        if en and not previous:
            found.append(frame)
        previous = en
    return found


def sat_frames(result, channels=4):
    """Channels whose partition raises sts_sat in each frame, as a bit mask.

    Block t's X saturates in frame t + 1, its e and taps in t + 2, and its v
    and z in t + 3.
    """
    masks = [0] * (len(result["sat"]) + 3)
    for block, flags in enumerate(result["sat"]):
        for ch in range(channels):
            for bits, frame in ((SAT_X, block + 1), (SAT_E | SAT_TAP, block + 2),
                                (SAT_V | SAT_Z, block + 3)):
                if flags[ch] & bits:
                    masks[frame] |= 1 << ch
    return masks


def sat_event(frame_mask, ch_mask, gated=True):
    """EVENTS.SAT from the channels that saturate: release 2.1 counts only
    those whose CH_MASK bit is 1, release 2.0 every channel."""
    return int(bool(frame_mask & (ch_mask if gated else 0xF)))


def run_segment(samples, coefs=None, cfg_per_frame=None, tap_clr_frames=(), lanes=1,
                tap_bits=None, trace=None, recip_bits=RECIP_BITS, acc_frac=None,
                channels=4, resume_clear=False, en_before=None):
    if coefs is None:
        coefs = load_proto()
    if lanes not in (1, 2):
        raise ValueError("lanes must be 1 or 2")
    if tap_bits is None:
        tap_bits = TAP_BITS[lanes]
    count = len(samples)
    blocks = (count - 1 + DELAY) // 8 + 1 if count else 0
    tap_clr_frames = set(tap_clr_frames)
    if resume_clear:
        tap_clr_frames |= set(resume_frames(cfg_per_frame, blocks + 2, en_before))
    units = [Channel(4 * lanes, tap_bits, recip_bits, acc_frac) for _ in range(channels)]

    def sample(n, ch):
        if 0 <= n < count:
            return samples[n][ch]
        return (0, 0)

    # detector on the all-zero blocks -2 and -1
    adapt = []
    state = 0
    for frame in (0, 1):
        cfg = frame_cfg(cfg_per_frame, frame)
        state, flag = detector(state, 0, cfg["adapt_mode"], cfg["thr_on"], cfg["thr_off"])
        adapt.append(flag)

    z = [[] for _ in range(channels)]
    energies = []
    saturation = []
    for t in range(blocks):
        frame = t + 2
        cfg = frame_cfg(cfg_per_frame, frame)
        records = [{"block": t, "channel": ch} if trace is not None else None
                   for ch in range(channels)]
        spectra = []
        flags = []
        for ch, unit in enumerate(units):
            recent = [sample(8 * t + 7 - n, ch) for n in range(48)]
            spectrum, hit = unit.analysis(recent, coefs, records[ch])
            spectra.append(spectrum)
            flags.append(SAT_X if hit else 0)
        block_nrg = [nrg(s) for s in spectra]
        energies.append(block_nrg)
        total = sum(value for ch, value in enumerate(block_nrg) if cfg["ch_mask"] >> ch & 1)
        state, flag = detector(state, total, cfg["adapt_mode"],
                               cfg["thr_on"], cfg["thr_off"])
        adapt.append(flag)
        clear = 1 if frame in tap_clr_frames else 0
        for ch, unit in enumerate(units):
            y, hit = unit.cancel(spectra[ch], cfg, flag, clear, records[ch])
            flags[ch] |= hit
            out, hit = unit.synthesis(y, coefs, records[ch])
            flags[ch] |= hit
            z[ch].extend(out)
            if trace is not None:
                records[ch].update(nrg=block_nrg[ch], adapt=flag, tap_clr=clear, cfg=cfg)
                trace.append(records[ch])
        saturation.append(flags)

    out = [tuple(z[ch][n + DELAY] for ch in range(channels)) for n in range(count)]
    frames = len(adapt)
    return {"out": out, "adapt": adapt, "nrg": energies, "sat": saturation,
            "frames": frames,
            "tap_clr": [int(frame in tap_clr_frames) for frame in range(frames)],
            "en": [frame_cfg(cfg_per_frame, frame)["en"] for frame in range(frames)]}
