"""Stage-error estimator at clk_q, bit-exact against rtl/bsf_estimator.sv."""

from dataclasses import dataclass

# word formats (rtl/bsf_pkg.sv)
POS_FRAC = 16
VEL_INT = 12
INNOV_INT = 12
INNOV_FRAC = 8
GAIN_FRAC = 16
ERR_INT = 18
ERR_FRAC = 8
RPC_FRAC = 26
TRACK_WIDTH = 16
TRACK_FRAC = 8
ROW_FRAC = 6
ROW_INT = 9

# residual product of the tracking word: rows to 2^-20, ROW_PITCH to 2^-6 count and 15 bits
RESIDUAL_ROW_FRAC = 20
PITCH_FRAC = 6
PITCH_BITS = 15


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def shift_right(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def saturate(value, bits):
    half = 1 << (bits - 1)
    return max(-half, min(half - 1, value))


@dataclass
class Formats:
    pos_frac: int = POS_FRAC
    vel_int: int = VEL_INT
    innov_int: int = INNOV_INT
    innov_frac: int = INNOV_FRAC
    err_int: int = ERR_INT
    err_frac: int = ERR_FRAC
    rpc_frac: int = RPC_FRAC


@dataclass
class EstimatorConfig:
    stripe_start: int = 0
    step: int = 0
    row_pitch: int = 0
    rows_per_count: int = 0
    gain_p: int = 0
    gain_i: int = 0


class Estimator:
    """Loop, nominal and error registers; step() is one clk_q edge."""

    def __init__(self, formats=None):
        self.fmt = formats or Formats()
        self.pos_mask = (1 << (32 + self.fmt.pos_frac)) - 1
        self.velocity_limited = 0
        self.idle()

    def idle(self):
        self.state = "IDLE"
        self.pos = 0
        self.vel = 0
        self.nominal = 0
        self.anchor = 0
        self.count = 0
        self.sample = (0, 0)
        self.error = dict(start=0, e_int=0, frac=0, stamp=0, sat=0)
        self.track = 0
        self.track_valid = 0
        self.rows_exact = 0

    def enable(self, cfg):
        self.idle()
        self.cfg = cfg
        self.state = "ACQUIRE"

    def loop(self, valid, sample):
        f = self.fmt
        pred = (self.pos + self.vel) & self.pos_mask
        if not valid:
            return pred, self.vel
        innov = wrap((sample << f.pos_frac) - pred, 32 + f.pos_frac)
        innov = saturate(innov >> (f.pos_frac - f.innov_frac), f.innov_int + f.innov_frac)
        shift = GAIN_FRAC + f.innov_frac - f.pos_frac
        pos = (pred + shift_right(self.cfg.gain_p * innov, shift)) & self.pos_mask
        vel_sum = self.vel + shift_right(self.cfg.gain_i * innov, shift)
        vel = saturate(vel_sum, f.vel_int + f.pos_frac)
        self.velocity_limited += int(vel != vel_sum)
        return pos, vel

    def rows(self, nominal):
        f = self.fmt
        error = wrap(self.pos - nominal, 32 + f.pos_frac) >> (f.pos_frac - f.err_frac)
        error = saturate(error, f.err_int + f.err_frac)
        product = error * self.cfg.rows_per_count
        self.rows_exact = product
        point = f.err_frac + f.rpc_frac
        scaled = product >> (point - ROW_FRAC)
        limited = saturate(scaled, ROW_INT + ROW_FRAC)
        return limited >> ROW_FRAC, limited & ((1 << ROW_FRAC) - 1), int(limited != scaled), \
            self.residual(product, point, scaled, limited)

    def residual(self, product, point, scaled, limited):
        """Tracking word: the error below the fraction's LSB, in counts with 8 fraction bits."""
        if limited != scaled:
            return (1 << (TRACK_WIDTH - 1)) - 1 if scaled > 0 else -(1 << (TRACK_WIDTH - 1))
        rows = (product & ((1 << (point - ROW_FRAC)) - 1)) >> (point - RESIDUAL_ROW_FRAC)
        pitch = (self.cfg.row_pitch >> (self.fmt.pos_frac - PITCH_FRAC)) & ((1 << PITCH_BITS) - 1)
        return (rows * pitch) >> (RESIDUAL_ROW_FRAC + PITCH_FRAC - TRACK_FRAC)

    def step(self):
        """Registers at one clk_q edge from the values held during the cycle before it."""
        if self.state == "IDLE":
            return
        cfg = self.cfg
        start = 0
        if self.state in ("TRACK", "STREAM"):
            e_int, frac, sat, track = self.rows(self.nominal)
            if self.state == "TRACK":
                start = int(wrap((self.pos >> self.fmt.pos_frac) - cfg.stripe_start, 32) >= 0)
            streaming = self.state == "STREAM" or start
            self.error = dict(start=start, e_int=e_int if streaming else 0, frac=frac if streaming else 0,
                              stamp=self.pos >> self.fmt.pos_frac, sat=sat if streaming else 0)
            self.track = track if streaming else 0
            self.track_valid = int(streaming)

        # nominal: anchor every 257 cycles, rounded step in between
        if start or self.state == "STREAM":
            self.count += 1
            if self.count == 257:
                self.count = 0
                self.anchor = (self.anchor + 512 * cfg.row_pitch) & self.pos_mask
                self.nominal = self.anchor
            else:
                self.nominal = (self.nominal + cfg.step) & self.pos_mask
        else:
            self.anchor = (cfg.stripe_start << self.fmt.pos_frac) & self.pos_mask
            self.nominal = self.anchor
            self.count = 0
        if start:
            self.state = "STREAM"

        valid, sample = self.sample
        if self.state == "ACQUIRE":
            if valid:
                self.pos = (sample << self.fmt.pos_frac) & self.pos_mask
                self.vel = saturate(cfg.step, self.fmt.vel_int + self.fmt.pos_frac)
                self.state = "TRACK"
        else:
            self.pos, self.vel = self.loop(valid, sample)

    def capture(self, valid, sample):
        """Input register S, taken at the same edge as step()."""
        self.sample = (valid, sample & 0xFFFFFFFF)
