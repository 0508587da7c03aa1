"""Judith-BSF reference model at clk_h slot level, bit-exact at the ports."""

import zlib
from dataclasses import dataclass, field

from estimator import Estimator, EstimatorConfig

SKEW_DEPTH = 6
ROWS_HELD = 1024
BLANK = [0] * 32
COMMIT_WINDOW = 128
SYNC = 0xB5F
TYPE_FRAME = 1
TYPE_END = 2
TYPE_TRAILER = 3

REGISTERS = {
    "CTRL": 0x000, "COMMIT": 0x004, "STRIPE_START": 0x040, "STEP": 0x044, "ROW_PITCH": 0x048,
    "ROWS_PER_COUNT": 0x04C, "GAIN_P": 0x050, "GAIN_I": 0x054, "MARGINS": 0x058, "STRIPE_ROWS": 0x05C,
    "OFFSET01": 0x060, "OFFSET23": 0x064, "DELAY0": 0x070, "DELAY1": 0x074, "DELAY2": 0x078, "DELAY3": 0x07C,
}
RESET_VALUES = {REGISTERS["MARGINS"]: (16 << 16) | 32}


@dataclass
class ConfigH:
    enable: int = 0
    offsets: tuple = (0, 0, 0, 0)
    delays: tuple = (0,) * 32
    start_margin: int = 32
    back_margin: int = 16
    stripe_rows: int = 0


def decode(registers, skew_depth=SKEW_DEPTH):
    """Running configuration of both domains from a register file (address -> value)."""
    def reg(name):
        address = REGISTERS[name]
        return registers.get(address, RESET_VALUES.get(address, 0))

    offsets = tuple((reg(name) >> shift) & 0x1FF for name in ("OFFSET01", "OFFSET23") for shift in (0, 16))
    delays = tuple(min((reg(f"DELAY{c // 8}") >> (4 * (c % 8))) & 0xF, skew_depth - 1) for c in range(32))
    config_h = ConfigH(enable=reg("CTRL") & 1, offsets=offsets, delays=delays,
                       start_margin=reg("MARGINS") & 0x3FF, back_margin=(reg("MARGINS") >> 16) & 0x3FF,
                       stripe_rows=reg("STRIPE_ROWS") & 0xFFFFFF)
    config_q = EstimatorConfig(stripe_start=reg("STRIPE_START"), step=reg("STEP"), row_pitch=reg("ROW_PITCH"),
                               rows_per_count=reg("ROWS_PER_COUNT") & 0x3FFFFFF, gain_p=reg("GAIN_P") & 0xFFFF,
                               gain_i=reg("GAIN_I") & 0xFFFF)
    return config_h, config_q


def interpolate(a, b, fraction):
    return (64 * a + (b - a) * fraction + 32) >> 6


def doses(row):
    return [(row >> (4 * c)) & 0xF for c in range(32)]


def pack(values):
    return sum(d << (4 * c) for c, d in enumerate(values))


@dataclass
class Slot:
    kind: str                     # "row", "overhead" or "end"
    index: int = 0                # link row j, or frame number of the header
    lanes: list = field(default_factory=lambda: [0] * 32)
    first: bool = False
    stamp: int = 0
    underruns: int = 0
    flags: int = 0


@dataclass
class Phase:
    """Stimulus of one enable-to-disable run, time 0 at sample 0's launch edge."""
    registers: dict
    stage: list                   # (valid, pos) per clk_q cycle
    offer: list                   # 0/1 per clk_h cycle
    rows: list                    # 128-bit bitmap rows
    events: list = field(default_factory=list)   # (clk_q index, [(address, data), ...]) ending in a commit


class Block:
    """State that lives across stripes: the skew FIFOs (SRAM contents never show through the window)."""

    def __init__(self, skew_depth=SKEW_DEPTH):
        self.skew_depth = skew_depth
        self.fifo = [[0] * 32 for _ in range(skew_depth)]
        self.taps = [0] * 32

    def run(self, phase):
        return Stripe(self, phase).run()


class Stripe:
    """One phase, edge by edge on clk_h; every step reads the values held in the cycle before the edge."""

    def __init__(self, block, phase):
        self.block = block
        self.phase = phase
        registers = dict(phase.registers)
        self.config_h, config_q = decode(registers, block.skew_depth)
        self.pending = []
        for index, writes in phase.events:
            registers.update(writes)
            self.pending.append((2 * index + COMMIT_WINDOW, decode(registers, block.skew_depth)))
        self.est = Estimator()
        self.est.enable(config_q)
        self.crossing = dict(self.est.error)
        self.written = []
        self.skid = []
        self.accepted = 0
        self.offered = phase.offer[0]
        self.ready = int(self.config_h.enable)
        self.slots = {}
        self.slot = None
        self.sequencer = "wait"
        self.next_row = self.frame = self.in_frame = 0
        self.start_edge = self.end_edge = self.rows_at_start = None
        self.config_q_edge = self.config_q_next = None
        self.sticky = dict(late=0, stale=0, sat=0, underrun=0)
        self.frame_underruns = self.underruns = self.frames_sent = 0
        self.crc = 0
        cycles_q = len(phase.stage)
        self.out = dict(link=[(0, 0, 0)] * (4 * cycles_q), dfl=[(0, 0)] * cycles_q, ready=[0] * (2 * cycles_q),
                        rows=[(0, 0, 0)] * cycles_q)
        self.out["ready"][0] = self.ready

    def run(self):
        # C loads at odd edges and the estimator at even ones, so C never sees an E of the same edge
        for k in range(1, 2 * len(self.phase.stage)):
            self.staging(k)
            self.skew(k)
            self.bitmap(k)
            if k % 2:
                self.crossing = dict(self.est.error)
            self.sequence(k)
            if k % 2 == 0:
                self.estimator(k)
            self.out["ready"][k] = self.ready
        status = sum(self.sticky[name] << i for i, name in enumerate(("late", "stale", "sat", "underrun")))
        self.out["summary"] = dict(status=status, underruns=min(self.underruns, 0xFFFF), frames=self.frames_sent,
                                   start_edge=self.start_edge, end_edge=self.end_edge,
                                   rows_at_start=self.rows_at_start, velocity_limited=self.est.velocity_limited)
        return self.out

    def staging(self, k):
        """Staging register at edge a+5, link words after clk_f edges 2a+12 and 2a+13."""
        slot = self.slots.pop(k - 5, None)
        if slot is None:
            return
        if slot.kind == "row":
            fifo, taps = self.block.fifo, self.block.taps
            row = pack(fifo[taps[c]][c] for c in range(32))
            words = [(1, 0, row & (2**64 - 1)), (1, 0, row >> 64)]
            for _, _, data in words:
                self.crc = zlib.crc32(data.to_bytes(8, "little"), self.crc)
        else:
            trailer = ((SYNC << 52) | (TYPE_TRAILER << 48) | (min(slot.underruns, 255) << 40)
                       | (slot.flags << 36) | self.crc)
            kind = TYPE_END if slot.kind == "end" else TYPE_FRAME
            header = (SYNC << 52) | (kind << 48) | ((slot.index & 0xFFFF) << 32) | slot.stamp
            words = [(0, 0, 0) if slot.first else (1, 0, trailer), (1, 1, header)]
            self.crc = zlib.crc32(header.to_bytes(8, "little"))
        for i, word in enumerate(words):
            if 2 * k + 2 + i < len(self.out["link"]):
                self.out["link"][2 * k + 2 + i] = word

    def skew(self, k):
        """Skew FIFOs at edge a+4: row slots shift, overhead slots load the taps, the first one clears."""
        slot = self.slots.get(k - 4)
        block = self.block
        if slot is None:
            return
        if slot.kind == "row":
            block.fifo = [slot.lanes] + block.fifo[:-1]
            return
        block.taps = list(self.config_h.delays)
        if slot.first:
            block.fifo = [[0] * 32 for _ in range(block.skew_depth)]

    def bitmap(self, k):
        """Skid buffer, writer limit and registered bm_ready."""
        config = self.config_h
        valid = self.accepted < self.offered
        accept = valid and self.ready
        if self.slot is None or self.sequencer == "wait":
            limit_row = 0
        else:
            limit_row = self.slot.index if self.slot.kind == "row" else self.next_row
        limit = limit_row + self.crossing["e_int"] + ROWS_HELD - 2 * config.back_margin
        if self.skid and config.enable and len(self.written) < limit:
            self.written.append(self.skid.pop(0))
        if accept:
            self.skid.append(self.phase.rows[self.accepted])
            self.accepted += 1
        self.ready = int(config.enable and len(self.skid) <= 1 and not self.stripe_ended())
        if k < len(self.phase.offer):
            self.offered += self.phase.offer[k]

    def stripe_ended(self):
        return self.config_h.stripe_rows != 0 and self.accepted >= self.config_h.stripe_rows

    def estimator(self, k):
        est = self.est
        if self.end_edge is not None and k > self.end_edge:
            est.idle()
        else:
            est.step()
            if self.config_q_edge is not None and k > self.config_q_edge:
                est.cfg = self.config_q_next
                self.config_q_edge = None
            est.capture(*self.phase.stage[k // 2 - 1])
        self.out["dfl"][k // 2] = (est.track_valid, est.track)
        self.out["rows"][k // 2] = (est.error["e_int"], est.error["frac"], est.rows_exact)

    def sequence(self, k):
        """Slot whose address cycle begins at edge k."""
        config = self.config_h
        slot = None
        if self.sequencer == "wait" and config.enable and self.crossing["start"]:
            self.sequencer = "stream"
            self.start_edge = k
            self.rows_at_start = len(self.written)
            highest = max(offset + self.crossing["e_int"] for offset in config.offsets)
            self.sticky["late"] = int(self.rows_at_start <= highest + 1 + config.start_margin)
            slot = Slot("overhead", first=True, stamp=self.crossing["stamp"])
        elif self.sequencer == "stream":
            self.in_frame = (self.in_frame + 1) % 257
            if self.in_frame == 0:
                slot = self.overhead(k)
            else:
                slot = self.row_slot()
        if slot is not None:
            self.slots[k] = slot
        self.slot = slot

    def overhead(self, k):
        self.frame += 1
        if self.pending and self.pending[0][0] - COMMIT_WINDOW <= k < self.pending[0][0]:
            raise ValueError(f"frame boundary at clk_h {k} inside a commit window")
        if self.pending and k >= self.pending[0][0]:
            self.config_h, self.config_q_next = self.pending.pop(0)[1]
            self.config_q_edge = k
        flags = sum(self.sticky[name] << i for i, name in enumerate(("underrun", "late", "stale", "sat")))
        slot = Slot("overhead" if self.config_h.enable else "end", index=self.frame, stamp=self.crossing["stamp"],
                    underruns=self.frame_underruns, flags=flags)
        self.frame_underruns = 0
        self.frames_sent += 1
        if not self.config_h.enable:
            self.sequencer = "stopped"
            self.end_edge = k
        return slot

    def row_slot(self):
        j = self.next_row
        self.next_row += 1
        crossing, config = self.crossing, self.config_h
        slot = Slot("row", index=j)
        count = len(self.written)
        bottom = count - ROWS_HELD + config.back_margin
        self.sticky["sat"] |= crossing["sat"]
        for g in range(4):
            row = j + crossing["e_int"] + config.offsets[g]
            if row + 1 >= count:
                slot.underruns = 1
            elif 0 <= row < bottom:
                self.sticky["stale"] = 1
            else:
                a = doses(self.written[row]) if row >= 0 else BLANK
                b = doses(self.written[row + 1]) if row + 1 >= 0 else BLANK
                for c in range(8 * g, 8 * g + 8):
                    slot.lanes[c] = interpolate(a[c], b[c], crossing["frac"])
        self.sticky["underrun"] |= slot.underruns
        self.frame_underruns += slot.underruns
        self.underruns += slot.underruns
        return slot
