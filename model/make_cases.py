#!/usr/bin/env python3
# Globeflower-HBS bench case generator

import argparse
import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import globeflower_model as gm  # noqa: E402

COMMAND = "python3 model/make_cases.py"

# Script operations, as read by tb/globeflower_hbs_tb.sv
OP_END = 0x00
OP_WORD = 0x01
OP_EXPECT = 0x02
OP_WRITE = 0x03
OP_READ = 0x04
OP_COMMIT = 0x05
OP_WAIT_PENDING = 0x06
OP_SYNC = 0x07
OP_DRAINED = 0x08
OP_DELAY = 0x09
OP_GAPS = 0x0A
OP_DRAIN_MODE = 0x0B
OP_PERF = 0x0C
OP_RESET = 0x0D
OP_NOTE = 0x0E
OP_RACE = 0x0F
OP_WAIT_BEAT = 0x10
OP_SWEEP = 0x11
OP_DRAIN_CHECK = 0x12
OP_AXI_JITTER = 0x13
OP_COMMIT_RACE = 0x14
OP_CLEAR_RACE = 0x15
OP_TAKEN = 0x16
OP_COMMIT_HOLD = 0x17
OP_STATUS_POLL = 0x18
OP_IDLE_COMMIT = 0x19
OP_ROUND = 0x1A
OP_CAPACITY = 0x1B
OP_RULE1 = 0x1C

RESET_CORE = 1
RESET_CFG = 2
RESET_BOTH = 3

DRAIN_READY = 0
DRAIN_RANDOM = 1
DRAIN_HOLD = 2

EXPECT_EXACT = 0
EXPECT_EITHER = 1
EXPECT_CONTRAST = 2

# Word flags: the word opens a bin, and it does so while another bin is open
WORD_OPENS = 1
WORD_CLOSES_OPEN = 2

# Intake slot that a rule-1 word behind a commit is meant to land in
SLOT_ANY = 0
SLOT_FIRST = 1
SLOT_SECOND = 2

FIGURE_NONE = 0
FIGURE_WORKLOAD = 1
FIGURE_STRESS = 2

MIN_RESET_CORE = 16
MIN_RESET_CFG = 8


class Case:
    """Builds one bench script and its expected beats from the model."""

    def __init__(self, name):
        self.name = name
        self.model = gm.GlobeflowerModel()
        self.ops = []
        self.bins = []
        self.alternate = None
        self.contrast = None
        self.words = 0
        self.notes = []
        self.settled = True
        self.rendered = []

    # Script records
    def op(self, code, a=0, b=0, c=0, w=0):
        self.ops.append((code, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, w & ((1 << 96) - 1)))

    def note(self, text):
        self.notes.append(text)
        data = text.encode("ascii")[:12].ljust(12, b" ")
        self.op(OP_NOTE, a=len(self.notes) - 1, w=int.from_bytes(data, "big"))

    # Candidate stream
    def word(self, candidate):
        word = candidate.encode() if isinstance(candidate, gm.Candidate) else candidate
        flags = self.word_flags(word)
        tag = self.expect_slots() if self.model.opens(word) else None
        _, closed = self.model.push(word, tag)
        self.settled = False
        self.words += 1
        for rendered in closed:
            self.fill(rendered)
        self.op(OP_WORD, a=len(closed), b=flags, w=word)

    def word_flags(self, word):
        if not self.model.opens(word):
            return 0
        return WORD_OPENS | (WORD_CLOSES_OPEN if self.model.framer.open_bin is not None else 0)

    def expect_slots(self):
        """Reserves beat slots for the bin about to open and queues its expectation."""
        slot_a = len(self.bins)
        self.bins.append(None)
        slot_b = slot_a
        mode = EXPECT_EXACT
        other = None
        if self.alternate is not None:
            mode, other = EXPECT_EITHER, self.alternate
        elif self.contrast is not None:
            mode, other = EXPECT_CONTRAST, self.contrast
        if other is not None:
            slot_b = len(self.bins)
            self.bins.append(None)
        self.op(OP_EXPECT, a=slot_a, b=slot_b, c=mode)
        return (slot_a, slot_b, mode, other, len(self.ops) - 1)

    def fill(self, rendered):
        slot_a, slot_b, mode, alternate, expect_index = rendered.bin.tag
        self.rendered.append(rendered)
        self.bins[slot_a] = gm.drain_beats(rendered)
        passes_a = rendered.pass_count
        passes_b = passes_a
        if mode in (EXPECT_EITHER, EXPECT_CONTRAST):
            other = replace(rendered.bin, settings=alternate)
            other_rendered = gm.render_bin(other)
            self.bins[slot_b] = gm.drain_beats(other_rendered)
            passes_b = other_rendered.pass_count
        if mode == EXPECT_CONTRAST:
            assert self.bins[slot_b] != self.bins[slot_a], f"{self.name}: a bin renders alike on both sides of a commit"
        code, a, b, c, _ = self.ops[expect_index]
        self.ops[expect_index] = (code, a, b, c, passes_a | (passes_b << 32))

    def bin_words(self, bin_x, bin_y, candidates, close="last"):
        """Words of one bin; close is 'last', 'empty' or None (left open)."""
        for i, candidate in enumerate(candidates):
            last = int(close == "last" and i == len(candidates) - 1)
            self.word(replace(candidate, bin_x=bin_x, bin_y=bin_y, last=last, empty=0))
        if close == "empty" or (close == "last" and not candidates):
            self.word(gm.Candidate(bin_x=bin_x, bin_y=bin_y, empty=1))

    # Register access
    def write(self, addr, data, strobe=0xF, bound=0):
        resp = self.model.write(addr, data, strobe)
        self.op(OP_WRITE, a=addr, b=data, c=strobe | (resp << 4) | (bound << 16))

    def read(self, addr, mask=0xFFFFFFFF):
        """STATUS.idle is compared only once the stream has drained."""
        data, resp = self.model.read(addr)
        if addr == gm.ADDR_STATUS and not self.settled:
            mask &= ~gm.STATUS_IDLE
        self.op(OP_READ, a=addr, b=data, c=resp << 4, w=mask)

    def read_expect(self, addr, data, mask=0xFFFFFFFF, resp=gm.RESP_OKAY):
        self.op(OP_READ, a=addr, b=data, c=resp << 4, w=mask)

    def commit(self, wait=True, bound=0):
        """COMMIT.go; bins that open after this point use the new settings."""
        resp = self.model.write(gm.ADDR_COMMIT, 1)
        assert resp == gm.RESP_OKAY
        self.model.registers.live = gm.Settings.from_registers(self.model.registers.shadow)
        self.op(OP_COMMIT, a=int(wait), b=bound)
        if wait:
            self.model.registers.commit_pending = False

    def wait_pending(self, bound=0):
        self.model.registers.commit_pending = False
        self.op(OP_WAIT_PENDING, a=bound)

    def configure(self, settings):
        for addr, data in settings.register_writes():
            self.write(addr, data)
        self.commit()

    def race(self, addr, data, lead=0, idle=0):
        """Write and read of one address after idle cfg cycles, the read offered lead cycles ahead."""
        old, _ = self.model.read(addr)
        write_resp = self.model.write(addr, data)
        value, read_resp = self.model.read(addr)
        self.op(OP_RACE, a=addr, b=data, c=value,
                w=write_resp | (read_resp << 4) | (lead << 8) | (idle << 16) | (old << 32))

    def commit_race(self, addr, data, delay=0):
        """COMMIT.go with a write to a setting delay cfg cycles behind it, which is never part of that commit.

        The write is answered SLVERR while the commit is pending and OKAY after it, so the
        setting is written back to its old value once the commit is done.
        """
        old, _ = self.model.read(addr)
        resp = self.model.write(gm.ADDR_COMMIT, 1)
        assert resp == gm.RESP_OKAY
        registers = self.model.registers
        registers.live = gm.Settings.from_registers(registers.shadow)
        registers.commit_pending = False
        assert self.model.write(addr, data) == gm.RESP_OKAY
        new, _ = self.model.read(addr)
        registers.shadow[addr] = old
        registers.commit_pending = True
        self.op(OP_COMMIT_RACE, a=addr, b=data, c=new, w=old | (delay << 32))
        return old

    def clear_race(self, candidate, offset):
        """A word closing the open bin with a framing error, offset core cycles after a clear of bin_error starts."""
        word = candidate.encode()
        assert self.model.framer.open_bin is not None and self.model.opens(word), "the word must close an open bin"
        flags = self.word_flags(word)
        tag = self.expect_slots() if self.model.opens(word) else None
        _, closed = self.model.push(word, tag)
        self.settled = False
        self.words += 1
        for rendered in closed:
            self.fill(rendered)
        self.op(OP_CLEAR_RACE, a=len(closed), b=offset, c=flags, w=word)

    # Control
    def sync(self):
        self.op(OP_SYNC)

    def drained(self, bound=0):
        self.op(OP_DRAINED, a=bound)
        self.model.registers.idle = True
        self.settled = True

    def delay(self, cycles):
        self.op(OP_DELAY, a=cycles)

    def gaps(self, percent):
        self.op(OP_GAPS, a=percent)

    def drain_mode(self, mode, percent=0):
        self.op(OP_DRAIN_MODE, a=mode, b=percent)

    def axi_jitter(self, enable):
        self.op(OP_AXI_JITTER, a=int(enable))

    def drain_check(self, enable, latency=0):
        self.op(OP_DRAIN_CHECK, a=int(enable), b=latency)

    def perf(self, figure=FIGURE_NONE, exact=False):
        """Perf counters; exact asks for the model's stall count, for passes that issue back to back."""
        registers = self.model.registers
        self.op(OP_PERF, a=registers.perf_issued, b=registers.perf_stalled, c=figure | (int(exact) << 8))

    def reset(self, which, core_cycles=MIN_RESET_CORE, cfg_cycles=MIN_RESET_CFG):
        if which & RESET_CORE:
            self.model.reset_core()
            self.alternate = None
            self.settled = True
        self.op(OP_RESET, a=which, b=core_cycles, c=cfg_cycles)

    def wait_beat(self, expect_number, beat):
        self.op(OP_WAIT_BEAT, a=beat, b=expect_number)

    def sweep(self, which, addr, new, old, reset_value, read=False):
        """A reset in each half core cycle of one access; an address that the map lacks is answered SLVERR."""
        _, resp = self.model.read(addr)
        decode_error = int(resp == gm.RESP_SLVERR)
        self.op(OP_SWEEP, a=which, b=addr, c=new,
                w=old | (reset_value << 32) | (int(read) << 64) | (decode_error << 65))

    def taken(self, least, most=0):
        """Words of this case that the port must have taken by now, at least and at most (0 for no limit)."""
        self.op(OP_TAKEN, a=least, b=most)

    def commit_hold(self, number, last_word, addr):
        """Writes of a setting, answered SLVERR until bin number has issued its last drain read.

        last_word counts the case's words up to the last of that bin, which must all be taken by then.
        The write carries the shadow's own value, so the one answered OKAY once the commit is done
        changes nothing.
        """
        value, _ = self.model.read(addr)
        self.model.registers.commit_pending = False
        self.op(OP_COMMIT_HOLD, a=number, b=addr, c=last_word, w=value)

    def status_poll(self, number, from_beat, after):
        """STATUS read back to back from one beat of bin number until some cycles after its last beat."""
        self.op(OP_STATUS_POLL, a=number, b=from_beat, c=after)

    def idle_commit(self):
        """COMMIT.go to an idle block, with the run of cand_ready low measured around it."""
        assert self.model.framer.open_bin is None
        assert self.model.write(gm.ADDR_COMMIT, 1) == gm.RESP_OKAY
        self.model.registers.apply_commit()
        self.op(OP_IDLE_COMMIT)

    def round_mark(self):
        """Start of a backlog round, from which the bench counts words and cycles."""
        self.op(OP_ROUND, a=self.words)

    def capacity(self):
        """Words of the round that the port takes, with the drain held, before it stops: the block's capacity."""
        self.op(OP_CAPACITY)

    def rule1_hold(self, closed_number, fresh_number, fresh_word, slot, addr):
        """A rule-1 word behind a commit, then writes of a setting until the commit is seen done.

        fresh_word counts the case's words up to the rule-1 word, which closes bin closed_number and opens
        fresh_number. The bench raises drain_ready once the word is taken. slot is the intake slot that
        the round means the word to land in, judged against the capacity of the last probe.
        """
        value, _ = self.model.read(addr)
        self.model.registers.commit_pending = False
        self.op(OP_RULE1, a=closed_number, b=fresh_number, c=fresh_word, w=value | (addr << 32) | (slot << 48))

    def expect_count(self):
        return sum(1 for op in self.ops if op[0] == OP_EXPECT)

    # Output files
    def save(self, folder):
        self.op(OP_END)
        for index, beats in enumerate(self.bins):
            assert beats is not None, f"{self.name}: bin slot {index} never closed"
        header = f"// Generated by {COMMAND}; do not edit. Case {self.name}\n"
        script = folder / f"{self.name}_script.hex"
        with script.open("w") as out:
            out.write(header)
            for code, a, b, c, w in self.ops:
                out.write(f"{code:02x}{a:08x}{b:08x}{c:08x}{w:024x}\n")
        beats_file = folder / f"{self.name}_beats.hex"
        with beats_file.open("w") as out:
            out.write(header)
            for beats in self.bins:
                for data, last in beats:
                    out.write(f"{last:01x}{data:064x}\n")
        passes = self.model.registers.perf_issued
        print(f"{self.name}: {len(self.ops)} operations, {len(self.bins)} bins, "
              f"{len(self.bins) * gm.BEATS_PER_BIN} beats")
        return passes


# Settings
def portrait_settings():
    """Focus near the subject and radii of 2 to 24 pixels over the background depths."""
    gain = tuple(min(4095, 256 + 24 * i) for i in range(32))
    profile = []
    for ring in range(32):
        level = 150 + 3 * ring + (24 if ring % 6 in (2, 3) else 0)
        profile.append(min(255, level))
    profile[30] = 200
    profile[31] = 96
    return gm.Settings(
        focus_depth=0x2000, coc_gain=0x0200, radius_min=32, radius_max=384,
        centre_x=2016, centre_y=1512, cat_eye_gain=2, opacity=0xE0,
        gain=gain, profile=tuple(profile))


def random_settings(rng):
    """Settings over the full range of every field."""
    return gm.Settings(
        focus_depth=rng.randrange(1 << 16),
        coc_gain=rng.choice([0, rng.randrange(1 << 16), rng.randrange(0x100, 0x800)]),
        radius_min=rng.choice([0, 16, rng.randrange(1 << 9)]),
        radius_max=rng.choice([511, rng.randrange(1 << 9), rng.randrange(16, 400)]),
        centre_x=rng.randrange(1 << 13),
        centre_y=rng.randrange(1 << 13),
        cat_eye_gain=rng.choice([0, 255, rng.randrange(256)]),
        opacity=rng.choice([0, 255, rng.randrange(256)]),
        gain=tuple(rng.choice([0, 4095, rng.randrange(4096)]) for _ in range(32)),
        profile=tuple(rng.choice([0, 255, rng.randrange(256)]) for _ in range(32)))


def directed_settings():
    """Radius = |depth - 0x8000| / 128 in q4, down to one pixel, no cat-eye."""
    return gm.Settings(
        focus_depth=0x8000, coc_gain=0x0200, radius_min=16, radius_max=511,
        centre_x=2016, centre_y=1512, cat_eye_gain=0, opacity=0xFF,
        gain=tuple(256 + 8 * i for i in range(32)),
        profile=tuple(255 - 5 * i for i in range(32)))


def depth_for_radius(radius, behind=True):
    """Depth that gives radius (q4) under directed_settings."""
    return 0x8000 + radius * 128 if behind else 0x8000 - radius * 128


# Candidates
def highlight(rng, pos_x, pos_y, depth):
    clipped = rng.randrange(32)
    channels = []
    for _ in range(3):
        channels.append(1023 if rng.random() < 0.5 else rng.randrange(500, 1024))
    return gm.Candidate(pos_x=pos_x, pos_y=pos_y, depth=depth,
                        red=channels[0], green=channels[1], blue=channels[2], clipped=clipped)


def portrait_candidate(rng, settings):
    """A highlight over the bin and an 8-pixel margin, radius 2 to 24 pixels."""
    pos_x = rng.randrange(-32, 160)
    pos_y = rng.randrange(-32, 96)
    if rng.random() < 0.1:
        depth = settings.focus_depth - rng.randrange(0, settings.focus_depth)
    else:
        radius_px = 2 + 22 * rng.random() ** 1.3
        distance = int(radius_px * 16 * 65536 / settings.coc_gain)
        depth = min(0xFFFF, settings.focus_depth + distance + rng.randrange(-40, 40))
    return highlight(rng, pos_x, pos_y, depth)


def random_candidate(rng):
    pos_x = rng.choice([rng.randrange(-256, 256), rng.randrange(-40, 170)])
    pos_y = rng.choice([rng.randrange(-256, 256), rng.randrange(-40, 110)])
    candidate = gm.Candidate(
        pos_x=pos_x, pos_y=pos_y, depth=rng.choice([rng.randrange(1 << 16), rng.randrange(0x7000, 0x9000)]),
        red=rng.randrange(1024), green=rng.randrange(1024), blue=rng.randrange(1024),
        clipped=rng.randrange(32), reserved=rng.randrange(512))
    return candidate


def image_bins(rng, count):
    return [(rng.randrange(126), rng.randrange(189)) for _ in range(count)]


# Near window
def folds_inside(dx, dy, inv_r2):
    """Disc test on offsets folded to nine bits, as a near test that never fired would leave it."""
    d2 = (abs(dx) & 511) ** 2 + (abs(dy) & 511) ** 2
    return gm.round_shift(d2 * inv_r2, 19) < 32


def near_window_events(rendered_bins):
    """Evaluated pixels at which the near test of one disc alone decides the coverage.

    The other disc covers the pixel, one offset of this disc is beyond 511 and the other is
    not, and the offsets folded to nine bits land inside this disc. Returns
    {(disc, axis): {(tile_col, tile_row, lane): count}}.
    """
    events = {(disc, axis): {} for disc in ("main", "eye") for axis in ("x", "y")}
    for rendered in rendered_bins:
        for splat in rendered.passes:
            sprite = rendered.sprites[splat.sprite_index]
            discs = {"main": (sprite.cx, sprite.cy), "eye": (sprite.ex, sprite.ey)}
            for tile_col in range(gm.TILE_COLUMNS):
                x = tile_col * gm.TILE_WIDTH + splat.column
                for y in gm.pass_rows(splat.row_group):
                    inside = {disc: gm.disc_ring(x, y, ux, uy, sprite.inv_r2) is not None
                              for disc, (ux, uy) in discs.items()}
                    for disc, (ux, uy) in discs.items():
                        other = "eye" if disc == "main" else "main"
                        dx = x * 16 + 8 - ux
                        dy = y * 16 + 8 - uy
                        if not inside[other] or not folds_inside(dx, dy, sprite.inv_r2):
                            continue
                        if abs(dx) <= 511 < abs(dy):
                            axis = "y"
                        elif abs(dy) <= 511 < abs(dx):
                            axis = "x"
                        else:
                            continue
                        key = (tile_col, y // gm.TILE_HEIGHT, y % gm.LANES)
                        table = events[(disc, axis)]
                        table[key] = table.get(key, 0) + 1
    return events


def far_disc_settings(rng):
    """Radii of 25 to 32 pixels and a cat-eye disc drawn almost onto the image centre."""
    settings = random_settings(rng)
    return replace(settings,
                   radius_min=rng.randrange(400, 512), radius_max=rng.randrange(512),
                   cat_eye_gain=rng.randrange(232, 256),
                   centre_x=rng.randrange(64, 8000), centre_y=rng.randrange(64, 4000),
                   opacity=rng.randrange(256), profile=tuple(rng.randrange(256) for _ in range(32)))


def far_disc_bins(rng, settings):
    """Bins at and beside the image centre, each with sprites over the whole S7.2 range.

    In the bin that holds the centre the cat-eye disc covers the bin while the main disc may
    lie far above, below or beside it. One bin to the side and two bins up or down, the
    cat-eye disc lies far away while the main disc covers. Only sprites that issue passes
    are kept.
    """
    centre_bin_x = settings.centre_x // gm.BIN_WIDTH
    centre_bin_y = settings.centre_y // gm.BIN_HEIGHT
    bins = [(centre_bin_x, centre_bin_y), (centre_bin_x + 1, centre_bin_y), (centre_bin_x - 1, centre_bin_y),
            (centre_bin_x, centre_bin_y + 2), (centre_bin_x, centre_bin_y - 2)]
    result = []
    for bin_x, bin_y in bins:
        candidates = []
        while len(candidates) < 8:
            candidate = replace(random_candidate(rng),
                                pos_x=rng.choice([rng.randrange(-256, 256), rng.randrange(-256, -120),
                                                  rng.randrange(120, 256)]),
                                pos_y=rng.choice([rng.randrange(-256, 256), rng.randrange(-256, -100),
                                                  rng.randrange(100, 256)]))
            if not gm.setup_sprite(candidate, bin_x, bin_y, settings).outside:
                candidates.append(candidate)
        result.append((bin_x, bin_y, candidates))
    return result


# Rim of the near window
RIM_LOW = 496
RIM_HIGH = 507


def rim_settings(rng):
    """Radius 511 (inv_r2 64) with the cat-eye disc on the main one, and visible outer rings."""
    settings = random_settings(rng)
    profile = list(settings.profile)
    for ring in range(28, 32):
        profile[ring] = rng.randrange(0x40, 0x100)
    return replace(settings, radius_min=511, radius_max=rng.randrange(512), cat_eye_gain=0,
                   opacity=rng.randrange(0x30, 0x70), profile=tuple(profile))


def rim_candidates(rng):
    """Sprites that put a pixel of every tile and lane 496 to 504 sixteenths from the centre on one axis.

    Only a disc of radius 511 reaches that far, and 507 is the largest offset that it
    covers, so these pixels are lost by a near window that is even slightly narrower
    than the specification's 511. Positions are in steps of four sixteenths.
    """
    candidates = []

    def sprite(cx, cy):
        return replace(random_candidate(rng), pos_x=cx // 4, pos_y=cy // 4, reserved=0)

    # Reach the rim in x, through each tile's column offsets
    for tile_col in range(gm.TILE_COLUMNS):
        for tile_row in range(gm.TILE_ROWS):
            for sign in (1, -1):
                x = tile_col * gm.TILE_WIDTH + rng.randrange(gm.TILE_WIDTH)
                y = tile_row * gm.TILE_HEIGHT + rng.randrange(gm.TILE_HEIGHT)
                offset = rng.choice([504, 504, 500, 496])
                candidates.append(sprite(x * 16 + 8 - sign * offset, y * 16 + 8 + rng.choice([-8, -4, 0, 4, 8])))

    # Reach the rim in y, through each lane's row offsets
    for tile_col in range(gm.TILE_COLUMNS):
        for tile_row in range(gm.TILE_ROWS):
            for lane in range(gm.LANES):
                for sign in (1, -1):
                    x = tile_col * gm.TILE_WIDTH + rng.randrange(gm.TILE_WIDTH)
                    y = tile_row * gm.TILE_HEIGHT + lane + gm.LANES * rng.randrange(gm.ROW_GROUPS)
                    offset = rng.choice([504, 504, 500, 496])
                    candidates.append(sprite(x * 16 + 8 + rng.choice([-8, -4, 0, 4, 8]), y * 16 + 8 - sign * offset))
    rng.shuffle(candidates)
    return candidates


def rim_events(rendered_bins):
    """Covered pixels whose offset from a disc centre lies on the rim, as {(disc, axis): {(tile_col, tile_row, lane): count}}."""
    events = {(disc, axis): {} for disc in ("main", "eye") for axis in ("x", "y")}
    for rendered in rendered_bins:
        for splat in rendered.passes:
            sprite = rendered.sprites[splat.sprite_index]
            discs = {"main": (sprite.cx, sprite.cy), "eye": (sprite.ex, sprite.ey)}
            for x, y in splat.covered:
                key = (x // gm.TILE_WIDTH, y // gm.TILE_HEIGHT, y % gm.LANES)
                for disc, (ux, uy) in discs.items():
                    for axis, offset in (("x", x * 16 + 8 - ux), ("y", y * 16 + 8 - uy)):
                        if RIM_LOW <= abs(offset) <= RIM_HIGH:
                            table = events[(disc, axis)]
                            table[key] = table.get(key, 0) + 1
    return events


def workload_summary(rendered_bins):
    """Prints the radius mix and the passes that could meet a hazard."""
    sprites = [sprite for rendered in rendered_bins for sprite in rendered.sprites]
    low = 0
    for high in (2, 4, 8, 12, 16, 20, 24, 32):
        group = [sprite for sprite in sprites if low * 16 < sprite.r <= high * 16]
        issuing = [sprite for sprite in group if not sprite.outside]
        passes = sum(gm.ROW_GROUPS * len(sprite.columns()) for sprite in issuing)
        print(f"  radius over {low} to {high} pixels: {len(group)} sprites, {len(issuing)} with passes, "
              f"{passes} passes")
        low = high
    single = [sprite for sprite in sprites if not sprite.outside and len(sprite.columns()) == 1]
    same_column = sum(1 for rendered in rendered_bins for i in range(2, rendered.pass_count)
                      if rendered.passes[i].column == rendered.passes[i - 2].column)
    print(f"  one-column sprites {len(single)} (box at bin column 0: "
          f"{sum(1 for sprite in single if sprite.x0 == 0)}), passes on the column of the pass two ahead "
          f"{same_column}")
    counts = overlap_summary(rendered_bins)
    print(f"  overlap_1 {counts[0]}, overlap_2 {counts[1]}, stall cycles {counts[2]}")


# Cases
def case_workload(folder):
    rng = random.Random(1001)
    case = Case("workload")
    settings = portrait_settings()
    case.note("workload")
    case.configure(settings)
    case.drain_check(True, 64)
    for bin_x, bin_y in image_bins(rng, 48):
        case.bin_words(bin_x, bin_y, [portrait_candidate(rng, settings) for _ in range(16)])
    case.drained()
    case.drain_check(False)
    case.perf(figure=FIGURE_WORKLOAD)
    workload_summary(case.rendered)
    case.save(folder)


def single_column_sprites(bin_x, bin_y, rows, column_edge="left", radius=16, depth=None):
    """Sprites clipped to the bin's west or east pixel column, centred on the given rows (q4)."""
    depth = depth_for_radius(radius) if depth is None else depth
    offset = radius - 12
    candidates = []
    for i, cy in enumerate(rows):
        cx = -offset if column_edge == "left" else 31 * 16 + 16 + offset - 4
        candidates.append(gm.Candidate(pos_x=cx // 4, pos_y=cy // 4, depth=depth,
                                       red=200 + 100 * i, green=900 - 150 * i, blue=300 + 50 * i,
                                       clipped=3 * i))
    return candidates


def overlap_summary(rendered_bins):
    """Hazards that the stall controller meets in these bins, with back-to-back issue.

    Gives the passes with overlap_1 and with overlap_2, the stall cycles, and the pairs of
    consecutive passes that both overlap, each in another tile.
    """
    ahead_1 = ahead_2 = stalled = tile_pairs = 0
    for rendered in rendered_bins:
        trace = gm.run_stall_controller(rendered.passes)
        tiles = []
        for i, (overlap_1, overlap_2) in enumerate(trace.overlaps):
            ahead_1 += overlap_1
            ahead_2 += overlap_2
            found = set()
            for n, bit in ((1, overlap_1), (2, overlap_2)):
                if bit:
                    found.update(gm.overlap_tiles(rendered.passes[i], rendered.passes[i - n]))
            tiles.append(found)
        tile_pairs += sum(1 for i in range(1, len(tiles)) if tiles[i - 1] and tiles[i] and tiles[i] != tiles[i - 1])
        stalled += trace.stalled
    return ahead_1, ahead_2, stalled, tile_pairs


def check_overlaps(case, start, label, ahead_2=None, stalled=None, tile_pairs=None):
    """Holds a directed section of the stalls case to the hazards it was written for."""
    counts = overlap_summary(case.rendered[start:])
    print(f"  {label}: overlap_1 {counts[0]}, overlap_2 {counts[1]}, stall cycles {counts[2]}, "
          f"overlaps in two tiles one pass apart {counts[3]}")
    # Consecutive passes always alternate row groups, so no pass can overlap the one just ahead
    assert counts[0] == 0, label
    for want, seen in ((ahead_2, counts[1]), (stalled, counts[2]), (tile_pairs, counts[3])):
        if want is not None:
            assert want(seen), f"{label}: {counts}"
    return len(case.rendered)


def case_stalls(folder):
    rng = random.Random(1002)
    case = Case("stalls")
    case.note("stalls")
    case.configure(directed_settings())
    case.drain_check(True, 64)

    # Three single-column sprites on one pixel of tile (0, 0), in row group 0 and then 1
    case.note("one pixel x3")
    start = 0
    case.bin_words(1, 1, single_column_sprites(1, 1, [8, 8, 8]))
    case.bin_words(1, 2, single_column_sprites(1, 2, [8 + 16 * 3] * 4))
    case.bin_words(1, 3, single_column_sprites(1, 3, [24, 24, 24], column_edge="right"))
    case.bin_words(1, 4, single_column_sprites(1, 4, [8 + 16 * 13] * 5, column_edge="right"))
    case.drained()
    case.perf()
    start = check_overlaps(case, start, "one pixel x3", ahead_2=lambda n: n == 11, stalled=lambda n: n == 11)

    # Columns 0, 1, 0, 1, 0, 1, whose passes never meet a pass two ahead on the same column
    case.note("cols 010101")
    pair = [gm.Candidate(pos_x=3, pos_y=2, depth=depth_for_radius(16),
                         red=300 + 200 * i, green=500, blue=700 - 100 * i, clipped=i) for i in range(3)]
    case.bin_words(2, 1, pair)
    case.bin_words(2, 2, [replace(c, pos_y=c.pos_y + 4 * 5) for c in pair] * 2)
    case.drained()
    case.perf()
    start = check_overlaps(case, start, "cols 010101", ahead_2=lambda n: n == 0)

    # Row groups 0, 1, 0, 1 on one column, each pass sharing a pixel with the one two ahead
    case.note("groups 0101")
    case.bin_words(2, 5, single_column_sprites(2, 5, [32] * 6))
    case.bin_words(2, 6, single_column_sprites(2, 6, [16 * 14] * 5, column_edge="right"))
    case.drained()
    case.perf()
    start = check_overlaps(case, start, "groups 0101", ahead_2=lambda n: n == 18, stalled=lambda n: n == 9)

    # Columns 0, 0, 1, 0
    case.note("cols 0010")
    singles = single_column_sprites(2, 3, [8, 8])
    both = gm.Candidate(pos_x=3, pos_y=2, depth=depth_for_radius(16), red=800, green=100, blue=400, clipped=5)
    case.bin_words(2, 3, singles + [both])
    case.bin_words(2, 4, single_column_sprites(2, 4, [8 + 16 * 9] * 2) + [replace(both, pos_y=2 + 4 * 9)] * 2)
    case.drained()
    case.perf()
    start = check_overlaps(case, start, "cols 0010", ahead_2=lambda n: n == 2)

    # Overlaps in two tiles one cycle apart
    case.note("two tiles")
    for first_row in (1, 5, 9, 2):
        rows = [8 + 16 * (first_row + 2 * k) for k in range(3)]
        case.bin_words(3, first_row, single_column_sprites(3, first_row, rows, radius=128))
        case.bin_words(4, first_row, single_column_sprites(4, first_row, rows, "right", radius=128))
    rows = [8 + 16 * r for r in (2, 10, 4, 12)]
    case.bin_words(5, 1, single_column_sprites(5, 1, rows, radius=128))
    case.drained()
    case.perf()
    start = check_overlaps(case, start, "two tiles", tile_pairs=lambda n: n >= 8)

    # Clustered small sprites
    case.note("clusters")
    for index in range(10):
        centre_x = rng.choice([rng.randrange(-4, 4), rng.randrange(0, 128), rng.randrange(124, 132)])
        centre_y = rng.randrange(0, 64)
        candidates = []
        for _ in range(rng.randrange(12, 33)):
            radius = rng.choice([16, 16, 20, 24, 32])
            candidates.append(gm.Candidate(
                pos_x=centre_x + rng.randrange(-3, 4), pos_y=centre_y + rng.randrange(-3, 4),
                depth=depth_for_radius(radius, rng.random() < 0.5) + rng.randrange(-60, 60),
                red=rng.randrange(1024), green=rng.randrange(1024), blue=rng.randrange(1024),
                clipped=rng.randrange(32)))
        case.bin_words(6, index, candidates)
    case.drained()
    case.drain_check(False)
    case.perf()
    start = check_overlaps(case, start, "clusters")

    # Clusters again under valid gaps and back pressure
    case.note("gaps")
    case.gaps(30)
    case.drain_mode(DRAIN_RANDOM, 40)
    for index in range(6):
        centre_x = rng.randrange(0, 128)
        centre_y = rng.randrange(0, 64)
        candidates = []
        for _ in range(rng.randrange(8, 20)):
            radius = rng.choice([16, 24, 32])
            candidates.append(gm.Candidate(
                pos_x=centre_x + rng.randrange(-6, 7), pos_y=centre_y + rng.randrange(-4, 5),
                depth=depth_for_radius(radius) + rng.randrange(-60, 60),
                red=rng.randrange(1024), green=rng.randrange(1024), blue=rng.randrange(1024),
                clipped=rng.randrange(32)))
        case.bin_words(7, index, candidates)
    case.drained()
    case.perf()
    start = check_overlaps(case, start, "gaps")

    # Three sprites on one pixel of every row at both edges, so that every row of the edge tiles sees a hazard
    case.note("every row")
    case.gaps(0)
    case.drain_mode(DRAIN_READY)
    for bin_y, edge in ((8, "left"), (9, "right")):
        rows = [8 + 16 * y for y in range(gm.BIN_HEIGHT) for _ in range(3)]
        case.bin_words(8, bin_y, single_column_sprites(8, bin_y, rows, column_edge=edge))
    case.drained()
    case.perf()
    check_overlaps(case, start, "every row", ahead_2=lambda n: n == 64)
    case.save(folder)


def stress_settings():
    """Directed radii with a low opacity, so that every hit of a stacked pixel still changes it."""
    return replace(directed_settings(), opacity=0x38)


def edge_sprite(rng, edge, row, radius):
    """A small sprite clipped to the bin's west or east pixel column, centred on one bin row.

    Its box is that column alone, so its two passes name one tile-local column (0 or 7)
    and the next such sprite starts on the same column.
    """
    cx = 12 - radius if edge == "west" else 496 + radius
    cy = 16 * row + 8 + rng.choice([-4, 0, 0, 4])
    return gm.Candidate(pos_x=cx // 4, pos_y=cy // 4,
                        depth=depth_for_radius(radius) + rng.randrange(-60, 60),
                        red=rng.randrange(1024), green=rng.randrange(1024), blue=rng.randrange(1024),
                        clipped=rng.randrange(32))


def stress_section(case, start, label, per_bin):
    """Prints the stall share of one section and checks it against the model's count."""
    counts = overlap_summary(case.rendered[start:])
    passes = sum(rendered.pass_count for rendered in case.rendered[start:])
    assert counts[0] == 0, label
    assert counts[2] == sum(per_bin), f"{label}: {counts[2]} stall cycles, {per_bin} expected"
    print(f"  {label}: {passes} passes, overlap_2 {counts[1]}, stall cycles {counts[2]} "
          f"({100.0 * counts[2] / passes:.3f}%)")
    case.perf(exact=True)
    return len(case.rendered)


def case_stress(folder):
    rng = random.Random(1012)
    case = Case("stress")
    case.note("stress")
    case.configure(stress_settings())
    case.drain_check(True, 64)

    # Stack sixteen one-pixel sprites on one pixel a bin, over every tile row and both row groups
    case.note("one pixel")
    start = 0
    rows = [(0, "west"), (3, "east"), (6, "west"), (9, "east"), (12, "west"), (15, "east"), (5, "west"), (10, "east")]
    for index, (row, edge) in enumerate(rows):
        case.bin_words(index, 140, [edge_sprite(rng, edge, row, 16) for _ in range(16)])
    case.drained()
    start = stress_section(case, start, "one pixel", [15] * len(rows))

    # Stack forty sprites on one pixel, in three sorter passes that keep the last column
    case.note("sorter")
    for index, (row, edge) in enumerate([(2, "west"), (13, "east")]):
        radii = [rng.choice([16, 20, 24]) for _ in range(40)]
        case.bin_words(index, 141, [edge_sprite(rng, edge, row, radius) for radius in radii])
    case.drained()
    start = stress_section(case, start, "sorter", [39, 39])

    # Scatter sprites of one to three rows over a three-row window, so that most share a pixel with the one ahead
    case.note("window")
    expected = []
    for index in range(6):
        edge = "west" if index % 2 == 0 else "east"
        first = rng.randrange(0, 14)
        candidates = [edge_sprite(rng, edge, first + rng.randrange(3), rng.choice([16, 24, 32, 40]))
                      for _ in range(16)]
        case.bin_words(index, 142, candidates)
        expected.append(gm.stall_cycles(case.rendered[-1].passes))
    case.drained()
    start = stress_section(case, start, "window", expected)

    # Alternate the row groups on one column in depth order, so that no pass shares a pixel with the one two ahead
    case.note("near miss")
    for index, (row, edge) in enumerate([(1, "west"), (9, "east")]):
        candidates = [edge_sprite(rng, edge, row + k % 2, 16) for k in range(16)]
        case.bin_words(index, 143, [replace(c, pos_y=(16 * (row + k % 2) + 8) // 4, depth=depth_for_radius(16) + k)
                                    for k, c in enumerate(candidates)])
    case.drained()
    stress_section(case, start, "near miss", [0, 0])
    case.drain_check(False)
    case.perf(figure=FIGURE_STRESS, exact=True)
    case.save(folder)


def case_drain(folder):
    rng = random.Random(1003)
    case = Case("drain")
    settings = portrait_settings()
    case.note("drain")
    case.configure(settings)

    # Empty bin on an idle block, then back to back
    case.note("rate")
    case.drain_check(True, 64)
    case.bin_words(10, 10, [], close="empty")
    case.drained()
    for index in range(8):
        case.bin_words(index, 20, [], close="empty")
    for index in range(4):
        case.bin_words(index, 21, [portrait_candidate(rng, settings) for _ in range(4)])
    case.drained()
    case.drain_check(False)

    # Back pressure
    case.note("pressure")
    for percent in (20, 60, 90):
        case.drain_mode(DRAIN_RANDOM, percent)
        for index in range(3):
            case.bin_words(index, 30 + percent // 10, [portrait_candidate(rng, settings) for _ in range(6)])
        case.drained()

    # Ready held low until the FIFO is full
    case.note("hold")
    case.drain_mode(DRAIN_HOLD)
    case.bin_words(40, 40, [portrait_candidate(rng, settings) for _ in range(3)])
    case.bin_words(41, 40, [portrait_candidate(rng, settings) for _ in range(3)])
    case.delay(600)
    case.drain_mode(DRAIN_READY)
    case.drained()
    case.perf()
    case.save(folder)


def case_framing(folder):
    rng = random.Random(1004)
    case = Case("framing")
    settings = portrait_settings()
    case.note("framing")
    case.configure(settings)
    case.drain_mode(DRAIN_RANDOM, 20)
    case.gaps(20)

    # Frame with empty bins
    case.note("empty bins")
    case.bin_words(0, 0, [portrait_candidate(rng, settings) for _ in range(5)])
    case.bin_words(1, 0, [], close="empty")
    case.bin_words(2, 0, [portrait_candidate(rng, settings) for _ in range(5)])
    case.bin_words(3, 0, [], close="empty")
    case.bin_words(3, 0, [], close="empty")
    case.word(gm.Candidate(bin_x=4, bin_y=0, empty=1, last=1))
    case.bin_words(5, 0, [portrait_candidate(rng, settings) for _ in range(3)], close="empty")
    case.drained()
    case.read(gm.ADDR_STATUS)

    # Missing last flag
    case.note("missing last")
    case.bin_words(0, 1, [portrait_candidate(rng, settings) for _ in range(4)], close=None)
    case.bin_words(1, 1, [portrait_candidate(rng, settings) for _ in range(4)])
    case.drained()
    case.read(gm.ADDR_STATUS)
    case.write(gm.ADDR_STATUS, gm.STATUS_BIN_ERROR)
    case.read(gm.ADDR_STATUS)
    case.bin_words(2, 1, [portrait_candidate(rng, settings) for _ in range(2)], close=None)
    case.bin_words(3, 1, [], close="empty")
    case.bin_words(4, 1, [portrait_candidate(rng, settings) for _ in range(1)], close=None)
    case.bin_words(4, 2, [portrait_candidate(rng, settings) for _ in range(20)], close=None)
    case.bin_words(4, 3, [portrait_candidate(rng, settings) for _ in range(2)])
    case.drained()
    case.read(gm.ADDR_STATUS)
    case.write(gm.ADDR_STATUS, 0xFFFFFFFF, strobe=0x1)
    case.read(gm.ADDR_STATUS)

    # Framing errors offered around a write that clears bin_error
    case.note("clear race")
    case.gaps(0)
    case.drain_mode(DRAIN_READY)
    case.bin_words(0, 12, [portrait_candidate(rng, settings)], close=None)
    case.bin_words(1, 12, [portrait_candidate(rng, settings)], close=None)
    case.sync()
    for step, offset in enumerate(range(-4, 29)):
        case.clear_race(replace(portrait_candidate(rng, settings), bin_x=2 + step, bin_y=12), offset)
    case.word(gm.Candidate(bin_x=2 + step, bin_y=12, empty=1))
    case.drained()
    case.write(gm.ADDR_STATUS, gm.STATUS_BIN_ERROR)
    case.read(gm.ADDR_STATUS)
    case.gaps(20)
    case.drain_mode(DRAIN_RANDOM, 20)

    # Several sorter passes, equal depths, saturated count
    case.note("groups")
    candidates = [portrait_candidate(rng, settings) for _ in range(40)]
    for i in range(5, 25):
        candidates[i] = replace(candidates[i], depth=candidates[4].depth)
    case.bin_words(6, 6, candidates)
    case.bin_words(7, 6, [portrait_candidate(rng, settings) for _ in range(17)])
    case.bin_words(8, 6, [portrait_candidate(rng, settings) for _ in range(16)])
    big = []
    for i in range(300):
        candidate = portrait_candidate(rng, settings)
        big.append(replace(candidate, depth=settings.focus_depth + 60000 if i % 3 else 0))
    case.bin_words(9, 6, big)

    # Sprites outside the bin, reserved bits set
    case.note("outside")
    outside = [replace(random_candidate(rng), pos_x=rng.choice([-256, -200, 200, 255]))
               for _ in range(10)]
    outside += [replace(random_candidate(rng), pos_y=rng.choice([-256, -150, 150, 255]))
                for _ in range(10)]
    case.bin_words(10, 6, outside)
    case.bin_words(255, 255, [random_candidate(rng) for _ in range(8)])
    case.bin_words(0, 255, [random_candidate(rng) for _ in range(8)], close="empty")
    case.drained()
    case.perf()
    case.save(folder)


def case_config(folder):
    rng = random.Random(1005)
    case = Case("config")
    case.note("config")

    # Reset values
    case.note("reset values")
    for addr in [gm.ADDR_ID, gm.ADDR_STATUS, gm.ADDR_COMMIT, gm.ADDR_PERF_ISSUED, gm.ADDR_PERF_STALLED]:
        case.read(addr)
    for addr in gm.SETTING_REGISTERS:
        case.read(addr)
    for i in range(32):
        case.read(gm.ADDR_GAIN + 4 * i)
        case.read(gm.ADDR_PROFILE + 4 * i)

    # Decode errors
    case.note("slverr")
    for addr in [0x001, 0x002, 0x013, 0x00C, 0x028, 0x03C, 0x048, 0x080, 0x0FC, 0x180, 0x280, 0x300, 0xFFC]:
        case.read(addr)
        case.write(addr, 0x12345678)
    for addr in [gm.ADDR_ID, gm.ADDR_PERF_ISSUED, gm.ADDR_PERF_STALLED]:
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)

    # Unlisted words one address bit away from a listed register
    # An address compare with one bit stuck would alias such a word onto the register.
    case.note("neighbours")
    registers = gm.RegisterFile()
    listed = {word for word in range(1024) if registers.read(4 * word)[1] == gm.RESP_OKAY}
    neighbours = sorted({word ^ (1 << bit) for word in listed for bit in range(10)} - listed)
    for word in neighbours:
        case.read(4 * word)
        case.write(4 * word, 0xFFFFFFFF)
    for addr in gm.SETTING_REGISTERS:
        case.read(addr)

    # Field masks and byte strobes
    case.note("masks")
    for addr in list(gm.SETTING_REGISTERS) + [gm.ADDR_GAIN + 4 * 7, gm.ADDR_PROFILE + 4 * 31]:
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
        for strobe in (0x1, 0x2, 0x4, 0x8, 0x5, 0x0):
            case.write(addr, rng.randrange(1 << 32), strobe=strobe)
            case.read(addr)

    # Tables with no traffic, then a commit
    case.note("tables")
    case.axi_jitter(True)
    settings = portrait_settings()
    case.configure(settings)
    for addr, _ in settings.register_writes():
        case.read(addr)
    case.read(gm.ADDR_STATUS)

    # Two writes, and a read racing a write
    case.note("races")
    case.write(gm.ADDR_FOCUS_DEPTH, 0x1111)
    case.write(gm.ADDR_FOCUS_DEPTH, 0x2000)
    case.read(gm.ADDR_FOCUS_DEPTH)
    for addr in [gm.ADDR_FOCUS_DEPTH, gm.ADDR_OPACITY, gm.ADDR_GAIN + 4 * 3, gm.ADDR_PROFILE + 4 * 9,
                 gm.ADDR_IMAGE_CENTRE]:
        old, _ = case.model.read(addr)
        case.race(addr, rng.randrange(1 << 32))
        case.write(addr, old)
    case.race(gm.ADDR_ID, 0)
    case.read(gm.ADDR_ID)

    # Reads offered one to three cycles ahead of a write, right behind another access and after a pause
    for lead, idle in ((1, 0), (2, 0), (3, 0), (1, 12), (2, 12), (1, 40)):
        addr = gm.ADDR_GAIN + 4 * rng.randrange(32)
        old, _ = case.model.read(addr)
        case.race(addr, rng.randrange(1 << 32), lead=lead, idle=idle)
        case.write(addr, old)

    # Commit to an idle block, then a bin at once
    case.note("idle commit")
    shifted = replace(settings, opacity=0x90, profile=tuple(reversed(settings.profile)))
    for addr, data in shifted.register_writes():
        if case.model.read(addr)[0] != data:
            case.write(addr, data)
    old_opacity = case.commit_race(gm.ADDR_OPACITY, 0x33)
    case.bin_words(12, 34, [portrait_candidate(rng, shifted) for _ in range(6)])
    case.wait_pending()
    case.write(gm.ADDR_OPACITY, old_opacity)
    case.drained()

    # Writes that reach an idle commit during and after its profile load
    for delay in (0, 1, 2, 3, 5, 8, 12):
        case.commit_race(gm.ADDR_FOCUS_DEPTH, 0x4000 + delay, delay=delay)
        case.wait_pending()
        case.write(gm.ADDR_FOCUS_DEPTH, shifted.focus_depth)
    case.bin_words(13, 34, [portrait_candidate(rng, shifted) for _ in range(3)])
    case.drained()
    case.read(gm.ADDR_STATUS)

    # Commit answered while drain_ready is held low
    case.note("commit held")
    case.drain_mode(DRAIN_HOLD)
    case.bin_words(0, 3, [portrait_candidate(rng, shifted) for _ in range(4)], close=None)
    case.bin_words(1, 3, [portrait_candidate(rng, shifted) for _ in range(4)])
    case.sync()
    case.delay(400)
    case.read(gm.ADDR_STATUS)
    case.write(gm.ADDR_STATUS, gm.STATUS_BIN_ERROR)
    case.write(gm.ADDR_STATUS, 0)
    case.read_expect(gm.ADDR_STATUS, 0, mask=gm.STATUS_BIN_ERROR | gm.STATUS_COMMIT_PENDING)
    third = replace(settings, focus_depth=0x3000, gain=tuple(reversed(settings.gain)), cat_eye_gain=9)
    for addr, data in third.register_writes():
        if case.model.read(addr)[0] != data:
            case.write(addr, data)
    case.commit(wait=False, bound=64)
    case.read_expect(gm.ADDR_STATUS, gm.STATUS_COMMIT_PENDING, mask=gm.STATUS_COMMIT_PENDING)
    case.write(gm.ADDR_FOCUS_DEPTH, 0x7777)
    case.write(gm.ADDR_PROFILE + 4 * 5, 0x12)
    case.write(gm.ADDR_COMMIT, 1)
    case.read(gm.ADDR_FOCUS_DEPTH)
    case.read(gm.ADDR_PROFILE + 4 * 5)
    case.read(gm.ADDR_ID)
    case.read(gm.ADDR_GAIN + 4 * 2)
    case.write(gm.ADDR_STATUS, gm.STATUS_BIN_ERROR)
    case.read_expect(gm.ADDR_STATUS, gm.STATUS_COMMIT_PENDING, mask=gm.STATUS_COMMIT_PENDING | gm.STATUS_BIN_ERROR)
    case.delay(200)
    case.read_expect(gm.ADDR_STATUS, gm.STATUS_COMMIT_PENDING, mask=gm.STATUS_COMMIT_PENDING)
    case.bin_words(2, 3, [portrait_candidate(rng, third) for _ in range(4)])
    case.drain_mode(DRAIN_READY)
    case.wait_pending()
    case.drained()
    case.read(gm.ADDR_STATUS)
    case.perf()
    case.read(gm.ADDR_PERF_ISSUED)
    case.save(folder)


def case_commit(folder):
    rng = random.Random(1006)
    case = Case("commit")
    base = portrait_settings()
    case.note("commit")
    case.configure(base)
    case.gaps(25)

    # Commit racing the stream
    case.note("race stream")
    current = base
    for round_ in range(3):
        following = replace(random_settings(rng), radius_min=32, radius_max=384,
                            focus_depth=base.focus_depth, coc_gain=base.coc_gain)
        for addr, data in following.register_writes():
            if case.model.read(addr)[0] != data:
                case.write(addr, data)
        case.alternate = following
        for index in range(6):
            case.bin_words(index, 50 + round_, [portrait_candidate(rng, current) for _ in range(rng.randrange(1, 9))])
        case.alternate = None
        if round_ == 0:
            old_opacity = case.commit_race(gm.ADDR_OPACITY, following.opacity ^ 0x5A)
        else:
            case.commit(wait=False)
        for index in range(3):
            case.bin_words(index + 6, 50 + round_, [portrait_candidate(rng, following) for _ in range(5)])
        case.wait_pending(bound=20000)
        if round_ == 0:
            case.write(gm.ADDR_OPACITY, old_opacity)
        current = following
    case.drained()

    # Commit between bins of a paused stream
    case.note("paused")
    case.gaps(0)
    for index in range(3):
        case.bin_words(index, 60, [portrait_candidate(rng, current) for _ in range(6)])
    case.sync()
    current = replace(current, profile=tuple(reversed(current.profile)), opacity=0xC0)
    for addr, data in current.register_writes():
        if case.model.read(addr)[0] != data:
            case.write(addr, data)
    case.commit(wait=False)
    for index in range(3):
        case.bin_words(index + 3, 60, [portrait_candidate(rng, current) for _ in range(6)])
    case.wait_pending(bound=20000)
    case.drained()

    # Commit while bin n drains, bin n+1 with one candidate
    case.note("last reads")
    profiles = [base.profile, tuple((p * 7 + 40) & 0xFF for p in base.profile)]
    for step, beat in enumerate(list(range(92, 128)) + [127, 127]):
        profile = profiles[(step + 1) % 2]
        for i, entry in enumerate(profile):
            if case.model.read(gm.ADDR_PROFILE + 4 * i)[0] != entry:
                case.write(gm.ADDR_PROFILE + 4 * i, entry)
        case.bin_words(step % 64, 70, [portrait_candidate(rng, current) for _ in range(3)])
        case.wait_beat(case.expect_count() - 1, beat)
        if step >= 36:
            case.delay(20 * (step - 35))
        case.commit(wait=False)
        after = replace(current, profile=profile)
        single = portrait_candidate(rng, after)
        case.bin_words(step % 64, 71, [replace(single, depth=after.focus_depth + 1200, pos_x=64, pos_y=32)])
        case.wait_pending(bound=4000)
        current = after
    case.drained()

    # Bin offered together with the commit
    case.note("together")
    for step in range(6):
        profile = profiles[step % 2]
        for i, entry in enumerate(profile):
            if case.model.read(gm.ADDR_PROFILE + 4 * i)[0] != entry:
                case.write(gm.ADDR_PROFILE + 4 * i, entry)
        after = replace(current, profile=profile)
        case.alternate = after
        case.bin_words(step, 72, [portrait_candidate(rng, current) for _ in range(2)])
        case.alternate = None
        case.commit(wait=False)
        case.wait_pending(bound=4000)
        current = after
    case.drained()
    case.perf()
    case.save(folder)


def commit_settings():
    """Portrait settings at OPACITY 0xFF and 0x60.

    The cat-eye disc is left out, since far from the image centre it would clip most sprites to nothing.
    """
    base = replace(portrait_settings(), cat_eye_gain=0)
    return {0xFF: replace(base, opacity=0xFF), 0x60: replace(base, opacity=0x60)}


def inside_candidate(rng, settings):
    """A portrait highlight centred inside the bin, so that its sprite covers pixels."""
    return replace(portrait_candidate(rng, settings), pos_x=rng.randrange(8, 120), pos_y=rng.randrange(8, 56))


def case_commit_backlog(folder):
    rng = random.Random(1013)
    case = Case("commit_backlog")
    case.note("commit_backlog")
    settings = commit_settings()
    case.configure(settings[0xFF])

    # Seven closed bins and an open one behind a held drain, then COMMIT
    case.note("backlog")
    case.write(gm.ADDR_OPACITY, 0x60)
    case.drain_mode(DRAIN_HOLD)
    case.contrast = settings[0x60]
    for index in range(7):
        case.bin_words(index, 60, [inside_candidate(rng, settings[0xFF]) for _ in range(4)])
    case.bin_words(8, 61, [inside_candidate(rng, settings[0xFF]) for _ in range(6)])
    holding = case.expect_count() - 1
    last_word = case.words
    case.delay(1400)
    case.taken(29, 33)
    case.commit(wait=False)
    case.read_expect(gm.ADDR_STATUS, gm.STATUS_COMMIT_PENDING, mask=gm.STATUS_COMMIT_PENDING)
    case.contrast = settings[0xFF]
    case.bin_words(9, 61, [inside_candidate(rng, settings[0x60]) for _ in range(4)])
    case.drain_mode(DRAIN_READY)
    case.commit_hold(holding, last_word, gm.ADDR_OPACITY)
    case.drained()

    # Backlogs of 26 to 31 words that fill the block, ending at different points of the framing
    # Each round gives the closed bins, then the words of a bin left open that the port takes before the commit
    # and those that it holds back. A closed bin of two words last waits in the intake.
    rounds = [
        ([2, 3, 3, 3, 3, 3, 3, 3, 3], 0, 0),
        ([3, 3, 3, 3, 3, 3, 3, 3, 2], 1, 5),
        ([2, 4, 4, 4, 4, 4, 4, 2], 0, 0),
        ([4, 4, 4, 4, 4, 3, 3], 3, 2),
        ([4, 4, 4, 4, 4, 4, 4, 2], 0, 0),
        ([5, 5, 5, 5, 5, 3], 3, 4),
    ]
    current = 0x60
    for round_, (sizes, open_words, held_words) in enumerate(rounds):
        following = 0xFF if current == 0x60 else 0x60
        backlog = sum(sizes) + open_words
        case.note(f"round {round_}")
        case.write(gm.ADDR_OPACITY, following)
        case.drain_mode(DRAIN_HOLD)
        case.contrast = settings[following]
        start = case.words
        for index, size in enumerate(sizes):
            case.bin_words(index, 70 + round_, [inside_candidate(rng, settings[current]) for _ in range(size)])
        if open_words:
            candidates = [inside_candidate(rng, settings[current]) for _ in range(open_words + held_words)]
            case.bin_words(16, 70 + round_, candidates)
        holding = case.expect_count() - 1
        last_word = case.words
        case.delay(1400)
        case.taken(start + backlog, start + backlog + held_words - 1 if open_words else 0)
        case.commit(wait=False)
        case.contrast = settings[current]
        case.bin_words(17, 70 + round_, [inside_candidate(rng, settings[following]) for _ in range(3)])
        case.drain_mode(DRAIN_READY)
        case.commit_hold(holding, last_word, gm.ADDR_OPACITY)
        case.drained()
        print(f"  round {round_}: backlog of {backlog} words, bins {sizes}, "
              f"{open_words} words of an open bin taken and {held_words} held")
        current = following
    case.contrast = None
    case.read(gm.ADDR_STATUS)
    case.perf()
    case.save(folder)


def case_commit_idle(folder):
    rng = random.Random(1014)
    case = Case("commit_idle")
    case.note("commit_idle")
    settings = commit_settings()
    case.configure(settings[0xFF])

    # Commit between the words of an open bin, STATUS read around the last beat of that bin
    current = 0xFF
    for round_, from_beat in enumerate([104, 108, 112, 116, 120, 124]):
        following = 0xFF if current == 0x60 else 0x60
        case.note(f"round {round_}")
        case.write(gm.ADDR_OPACITY, following)
        case.drain_mode(DRAIN_HOLD)
        case.contrast = settings[following]
        case.bin_words(round_, 0x50, [inside_candidate(rng, settings[current]) for _ in range(3)])
        case.bin_words(round_, 0x51, [inside_candidate(rng, settings[current]) for _ in range(2)], close=None)
        holding = case.expect_count() - 1
        case.taken(case.words, case.words)
        case.commit(wait=False)
        case.bin_words(round_, 0x51, [inside_candidate(rng, settings[current])])
        case.contrast = settings[current]
        case.bin_words(round_, 0x52, [inside_candidate(rng, settings[following]) for _ in range(3)])
        case.read_expect(gm.ADDR_STATUS, gm.STATUS_COMMIT_PENDING, mask=gm.STATUS_COMMIT_PENDING)
        case.delay(200)
        case.drain_mode(DRAIN_READY)
        case.status_poll(holding, from_beat, 40)
        case.wait_pending()
        case.drained()
        current = following

    # Commit to an idle block
    case.note("idle commit")
    case.contrast = None
    case.read(gm.ADDR_STATUS)
    case.write(gm.ADDR_OPACITY, 0xFF if current == 0x60 else 0x60)
    case.idle_commit()
    case.bin_words(7, 0x50, [inside_candidate(rng, case.model.registers.live) for _ in range(3)])
    case.drained()
    case.read(gm.ADDR_STATUS)
    case.perf()
    case.save(folder)


# Backlogs of commit_rule1: the closed bins ahead of bin 16, which is open at the port when COMMIT is latched,
# and rounds of (words of bin 16 before the commit, after it, words of the rule-1 bin, intended slot).
# The probes find that the block holds 30, 31 and 47 words of these backlogs with the drain held. A rule-1 word
# with one word fewer ahead of it fills the intake's second slot, and with two or more fewer it lands in the first.
RULE1_BACKLOGS = [
    ([4, 4, 4, 4, 4, 4, 4], [(1, 0, 1, SLOT_SECOND)]),
    ([5, 5, 5, 5, 5, 3], [(1, 1, 3, SLOT_SECOND), (1, 0, 1, SLOT_FIRST)]),
    ([6, 6, 6, 6], [(2, 0, 3, SLOT_FIRST), (22, 0, 1, SLOT_SECOND)]),
]
RULE1_PROBE_WORDS = 40


def case_commit_rule1(folder):
    rng = random.Random(1015)
    case = Case("commit_rule1")
    case.note("commit_rule1")
    settings = commit_settings()
    case.configure(settings[0xFF])
    case.gaps(0)
    case.drain_mode(DRAIN_READY)
    current = 0xFF
    number = 0
    for probe, (sizes, rounds) in enumerate(RULE1_BACKLOGS):

        # Probe the block's capacity for this backlog with a long bin 16
        case.note(f"probe {probe}")
        case.contrast = None
        case.drain_mode(DRAIN_HOLD)
        case.round_mark()
        for index, size in enumerate(sizes):
            case.bin_words(index, 0x60 + probe, [inside_candidate(rng, settings[current]) for _ in range(size)])
        case.bin_words(16, 0x60 + probe, [inside_candidate(rng, settings[current]) for _ in range(RULE1_PROBE_WORDS)])
        case.capacity()
        case.drain_mode(DRAIN_READY)
        case.drained()

        # Commit with bin 16 open at the port, then a word of bin 17
        for before, after, fresh, slot in rounds:
            following = 0xFF if current == 0x60 else 0x60
            row = 0x70 + number
            case.note(f"round {number}")
            case.write(gm.ADDR_OPACITY, following)
            case.drain_mode(DRAIN_HOLD)
            case.contrast = settings[following]
            case.round_mark()
            for index, size in enumerate(sizes):
                case.bin_words(index, row, [inside_candidate(rng, settings[current]) for _ in range(size)])
            case.bin_words(16, row, [inside_candidate(rng, settings[current]) for _ in range(before)], close=None)
            closed_number = case.expect_count() - 1
            case.delay(800)
            case.taken(case.words, case.words)
            case.commit(wait=False)
            case.bin_words(16, row, [inside_candidate(rng, settings[current]) for _ in range(after)], close=None)
            case.contrast = settings[current]
            fresh_word = case.words + 1
            open_bin = case.model.framer.open_bin
            assert open_bin is not None and (open_bin.bin_x, open_bin.bin_y) == (16, row)
            case.bin_words(17, row, [inside_candidate(rng, settings[following]) for _ in range(fresh)])
            fresh_number = case.expect_count() - 1

            # Give a single-word rule-1 bin a following bin, so that the port always has a word to refuse
            if fresh == 1:
                case.bin_words(18, row, [inside_candidate(rng, settings[following]) for _ in range(2)])
            case.rule1_hold(closed_number, fresh_number, fresh_word, slot, gm.ADDR_OPACITY)
            case.drained()

            # Check bin_error, then clear it
            case.read(gm.ADDR_STATUS)
            case.write(gm.ADDR_STATUS, gm.STATUS_BIN_ERROR)
            print(f"  round {number}: bins {sizes}, bin 16 with {before} words before the commit and {after} after, "
                  f"a rule-1 bin of {fresh} words meant for the {'second' if slot == SLOT_SECOND else 'first'} slot")
            current = following
            number += 1
    case.contrast = None
    case.read(gm.ADDR_STATUS)
    case.perf()
    case.save(folder)


def stream_segment(case, rng, settings, bins, row):
    for index in range(bins):
        count = rng.randrange(1, 12)
        case.bin_words(index, row, [portrait_candidate(rng, settings) for _ in range(count)])


def case_reset_core(folder):
    rng = random.Random(1007)
    case = Case("reset_core")
    settings = portrait_settings()
    case.note("reset_core")
    case.configure(settings)
    case.gaps(20)
    case.drain_mode(DRAIN_RANDOM, 25)
    for round_ in range(5):
        case.note(f"round {round_}")
        stream_segment(case, rng, settings, 5, 80 + round_)
        case.delay(rng.randrange(100, 1500))
        length = MIN_RESET_CORE if round_ % 2 == 0 else rng.randrange(17, 60)
        case.reset(RESET_CORE, length, 1)

        # Candidate and register access in the first cycles after the reset
        case.bin_words(1, 90 + round_, [portrait_candidate(rng, case.model.registers.live) for _ in range(3)])
        case.read(gm.ADDR_STATUS)
        case.read(gm.ADDR_FOCUS_DEPTH)
        case.read(gm.ADDR_PROFILE + 4 * 31)
        case.read(gm.ADDR_PERF_STALLED)
        case.drained()
        case.perf()
        case.configure(settings)

    # Core reset while a commit waits for a held drain
    case.note("pending")
    case.drain_mode(DRAIN_HOLD)
    stream_segment(case, rng, settings, 2, 99)
    case.sync()
    case.delay(300)
    case.write(gm.ADDR_OPACITY, 0x40)
    case.commit(wait=False)
    case.read_expect(gm.ADDR_STATUS, gm.STATUS_COMMIT_PENDING, mask=gm.STATUS_COMMIT_PENDING)
    case.reset(RESET_CORE, MIN_RESET_CORE, 1)
    case.drain_mode(DRAIN_READY)
    case.read(gm.ADDR_STATUS)
    case.read(gm.ADDR_OPACITY)
    case.write(gm.ADDR_OPACITY, 0x55)
    case.read(gm.ADDR_OPACITY)
    case.commit()
    case.bin_words(3, 99, [portrait_candidate(rng, case.model.registers.live) for _ in range(3)])
    case.drained()
    case.perf()
    case.save(folder)


def case_reset_cfg(folder):
    rng = random.Random(1008)
    case = Case("reset_cfg")
    settings = portrait_settings()
    case.note("reset_cfg")
    case.axi_jitter(True)
    case.configure(settings)
    case.gaps(15)
    case.drain_mode(DRAIN_RANDOM, 15)
    for round_ in range(5):
        case.note(f"round {round_}")
        stream_segment(case, rng, settings, 4, 100 + round_)
        case.delay(rng.randrange(50, 800))
        length = MIN_RESET_CFG if round_ % 2 == 0 else rng.randrange(9, 30)
        case.reset(RESET_CFG, 1, length)

        # First access after the reset, settings kept
        case.read(gm.ADDR_FOCUS_DEPTH)
        case.read(gm.ADDR_PROFILE + 4 * round_)
        case.read(gm.ADDR_ID)
        case.write(gm.ADDR_GAIN + 4 * round_, settings.gain[round_])
    case.drained()
    case.perf()

    # Both resets together in mid-traffic
    case.note("both")
    for round_ in range(3):
        stream_segment(case, rng, settings, 4, 110 + round_)
        case.delay(rng.randrange(50, 800))
        case.reset(RESET_BOTH, MIN_RESET_CORE, MIN_RESET_CFG)
        case.read(gm.ADDR_STATUS)
        case.read(gm.ADDR_FOCUS_DEPTH)
        case.configure(settings)
    stream_segment(case, rng, settings, 3, 120)
    case.drained()
    case.perf()
    case.save(folder)


def case_reset_sweep(folder):
    rng = random.Random(1009)
    case = Case("reset_sweep")
    case.note("reset_sweep")

    # Sweep each reset over one access
    for which in (RESET_CORE, RESET_CFG, RESET_BOTH):
        for read in (False, True):
            case.note(f"sweep {which} {'r' if read else 'w'}")
            addr = gm.ADDR_PROFILE + 4 * rng.randrange(32) if read else gm.ADDR_FOCUS_DEPTH
            old = 0x5A if read else 0x1234
            new = 0xA5 if read else 0x4321
            reset_value, _ = gm.RegisterFile().read(addr)
            case.sweep(which, addr, new, old, reset_value, read)
            if which & RESET_CORE:
                case.model.reset_core()

    # Sweep the core reset over accesses that the register map answers SLVERR
    for addr, read in ((0x00C, True), (0x0FC, False)):
        case.note(f"slverr {'r' if read else 'w'} {addr:03x}")
        case.sweep(RESET_CORE, addr, 0x6789, 0, 0, read)
        case.model.reset_core()

    # Traffic after the sweeps
    case.note("traffic")
    settings = portrait_settings()
    case.configure(settings)
    stream_segment(case, rng, settings, 3, 130)
    case.drained()
    case.reset(RESET_BOTH, MIN_RESET_CORE, MIN_RESET_CFG)
    case.bin_words(1, 131, [portrait_candidate(rng, case.model.registers.live) for _ in range(3)])
    case.drained()
    case.perf()
    case.save(folder)


def case_random(folder, seed):
    rng = random.Random(2000 + seed)
    case = Case(f"random_{seed}")
    case.note(f"random {seed}")
    case.axi_jitter(True)
    settings = random_settings(rng)
    case.configure(settings)
    for round_ in range(6):
        case.note(f"round {round_}")
        case.gaps(rng.choice([0, 10, 50]))
        case.drain_mode(DRAIN_RANDOM, rng.choice([0, 10, 50, 80]))
        for index in range(rng.randrange(3, 7)):
            bin_x, bin_y = rng.randrange(256), rng.randrange(256)
            count = rng.choice([0, 1, rng.randrange(2, 17), rng.randrange(17, 40)])
            close = rng.choice(["last"] * 6 + ["empty", None])
            candidates = [random_candidate(rng) for _ in range(count)]
            if close is None and not candidates:
                close = "empty"
            case.bin_words(bin_x, bin_y, candidates, close)
        if case.model.framer.open_bin is not None:
            open_bin = case.model.framer.open_bin
            case.word(gm.Candidate(bin_x=open_bin.bin_x, bin_y=open_bin.bin_y, empty=1))
        following = random_settings(rng)
        for addr, data in following.register_writes():
            case.write(addr, data)
        case.alternate = following
        case.bin_words(rng.randrange(256), rng.randrange(256), [random_candidate(rng) for _ in range(4)])
        case.alternate = None
        case.commit(wait=False)
        case.wait_pending(bound=40000)
        case.drained(bound=40000)
        case.read(gm.ADDR_STATUS)
        case.write(gm.ADDR_STATUS, gm.STATUS_BIN_ERROR)
        case.perf()

    # Discs far outside the bin beside discs over it, with random profiles and opacity
    case.note("far discs")
    start = len(case.rendered)
    for _ in range(2):
        settings = far_disc_settings(rng)
        case.configure(settings)
        for bin_x, bin_y, candidates in far_disc_bins(rng, settings):
            case.write(gm.ADDR_OPACITY, rng.randrange(256))
            case.commit()
            case.bin_words(bin_x, bin_y, candidates)
        case.drained(bound=40000)
        case.perf()
    events = near_window_events(case.rendered[start:])
    for (disc, axis), table in events.items():
        print(f"  {disc} disc beyond the near window in {axis}: {sum(table.values())} pixels "
              f"in {len(table)} of 32 tile lanes")
    assert all(len(table) >= 24 for table in events.values()), "far discs miss too many tile lanes"

    # Cover pixels on the rim of the near window in every tile lane
    case.note("rim")
    start = len(case.rendered)
    case.configure(rim_settings(rng))
    candidates = rim_candidates(rng)
    for index in range(0, len(candidates), 8):
        case.bin_words(rng.randrange(256), rng.randrange(256), candidates[index:index + 8])
    case.drained(bound=40000)
    case.perf()
    events = rim_events(case.rendered[start:])
    for (disc, axis), table in events.items():
        print(f"  {disc} disc on the rim of the near window in {axis}: {sum(table.values())} pixels "
              f"in {len(table)} of 32 tile lanes")
    assert all(len(table) == 32 for table in events.values()), "rim pixels miss a tile lane"
    case.save(folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()
    print(f"writing cases to {folder}")
    case_workload(folder)
    case_stalls(folder)
    case_stress(folder)
    case_drain(folder)
    case_framing(folder)
    case_config(folder)
    case_commit(folder)
    case_commit_backlog(folder)
    case_commit_idle(folder)
    case_commit_rule1(folder)
    case_reset_core(folder)
    case_reset_cfg(folder)
    case_reset_sweep(folder)
    for seed in (1, 2):
        case_random(folder, seed)


if __name__ == "__main__":
    main()
