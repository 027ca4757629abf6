#!/usr/bin/env python3
# RAID-6 controller reference model

import argparse
import random
import sys
from dataclasses import dataclass, field

# Field and line sizes
POLY = 0x11D
GENERATOR = 2
LINE_BITS = 512
LINE_BYTES = LINE_BITS // 8
LINE_MASK = (1 << LINE_BITS) - 1
BEATS = 16
ADDR_BITS = 40
STRIPE_BITS = 29
CHANNELS = 8
DATA_LINES = 6
P_POS = 6
Q_POS = 7

# Fabric opcodes
OP_READ = 0
OP_WRITE = 1
OP_CFG_WRITE = 2
OP_CFG_READ = 3

# Response status
OK = 0
CORRECTED = 1
REBUILT = 2
ERROR = 3
STATUS_NAMES = {OK: "ok", CORRECTED: "corrected", REBUILT: "rebuilt", ERROR: "error"}

# Channel states
HEALTHY = 0
ERASED = 1
REPLACED = 2
STATE_NAMES = {HEALTHY: "healthy", ERASED: "erased", REPLACED: "replaced"}

# Register addresses
REG_STRIPES = 0x000
REG_REBUILD = 0x001
REG_CHANNEL_BASE = 0x100
REG_CHANNEL_STRIDE = 0x10
STRIPES_DEFAULT = (1 << STRIPE_BITS) - 1
STRIPES_MASK = (1 << STRIPE_BITS) - 1

# Timing fields as (word, low bit, width, grade A default, grade B default)
TIMING_FIELDS = {
    "tRCD": (0, 0, 6, 13, 10),
    "tRP": (0, 6, 6, 13, 10),
    "tRAS": (0, 12, 7, 26, 20),
    "tRC": (0, 19, 7, 39, 29),
    "tRRD": (1, 0, 4, 2, 2),
    "tFAW": (1, 4, 6, 8, 8),
    "tCCD": (1, 10, 4, 2, 2),
    "tWTR": (1, 14, 6, 4, 3),
    "tRTW": (1, 20, 6, 8, 7),
    "tWRC": (2, 0, 7, 52, 40),
    "WL": (2, 7, 6, 12, 9),
    "RL": (2, 13, 6, 12, 9),
    "tXS": (2, 19, 10, 244, 183),
    "tREFI": (3, 0, 14, 3120, 2340),
    "tRFC": (3, 14, 10, 236, 177),
}


def timing_word_mask(word):
    mask = 0
    for field_word, low, width, _, _ in TIMING_FIELDS.values():
        if field_word == word:
            mask |= ((1 << width) - 1) << low
    return mask


def timing_defaults(grade):
    words = [0, 0, 0, 0]
    for field_word, low, _, default_a, default_b in TIMING_FIELDS.values():
        words[field_word] |= (default_b if grade else default_a) << low
    return words


TIMING_MASKS = [timing_word_mask(word) for word in range(4)]


# GF(2^8) arithmetic

def gf_mul_slow(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= POLY
    return product


GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value = gf_mul_slow(_value, GENERATOR)
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return GF_EXP[255 - GF_LOG[a]]


def gf_pow(a, n):
    if a == 0:
        return 0 if n else 1
    return GF_EXP[(GF_LOG[a] * n) % 255]


# Build one byte table per constant so a whole line multiplies with bytes.translate
MUL_TABLES = [bytes(gf_mul(c, x) for x in range(256)) for c in range(256)]


def line_mul(coefficient, line):
    if coefficient == 0:
        return 0
    raw = line.to_bytes(LINE_BYTES, "little")
    return int.from_bytes(raw.translate(MUL_TABLES[coefficient]), "little")


def q_coefficients():
    return [gf_pow(GENERATOR, i) for i in range(DATA_LINES)]


def parity_p(data_lines):
    p = 0
    for line in data_lines:
        p ^= line
    return p


def parity_q(data_lines, coefficients):
    q = 0
    for i, line in enumerate(data_lines):
        q ^= line_mul(coefficients[i], line)
    return q


def solve_stripe(lines, coefficients):
    """Fill in the unknown lines (None) of a stripe from two data lines lost at most."""
    lines = list(lines)
    lost_data = [pos for pos in range(DATA_LINES) if lines[pos] is None]
    has_p = lines[P_POS] is not None
    has_q = lines[Q_POS] is not None
    if len(lost_data) > 2 or (len(lost_data) == 2 and not (has_p and has_q)) \
            or (len(lost_data) == 1 and not (has_p or has_q)):
        raise ValueError("too many unknown lines to solve")

    # Rebuild one data line from P, or from Q when P is lost
    if len(lost_data) == 1:
        x = lost_data[0]
        known = [j for j in range(DATA_LINES) if j != x]
        if lines[P_POS] is not None:
            value = lines[P_POS]
            for j in known:
                value ^= lines[j]
        else:
            value = lines[Q_POS]
            for j in known:
                value ^= line_mul(coefficients[j], lines[j])
            value = line_mul(gf_inv(coefficients[x]), value)
        lines[x] = value

    # Solve the 2x2 system for two data lines
    if len(lost_data) == 2:
        x, y = lost_data
        known = [j for j in range(DATA_LINES) if j not in lost_data]
        p_sum = lines[P_POS]
        q_sum = lines[Q_POS]
        for j in known:
            p_sum ^= lines[j]
            q_sum ^= line_mul(coefficients[j], lines[j])
        divisor = gf_inv(coefficients[x] ^ coefficients[y])
        lines[x] = line_mul(divisor, q_sum ^ line_mul(coefficients[y], p_sum))
        lines[y] = p_sum ^ lines[x]

    # Recompute lost parity from the complete data
    if lines[P_POS] is None:
        lines[P_POS] = parity_p(lines[:DATA_LINES])
    if lines[Q_POS] is None:
        lines[Q_POS] = parity_q(lines[:DATA_LINES], coefficients)
    return lines


# SEC-DED (40,32)

def secded_columns():
    weight_three = [value for value in range(256) if bin(value).count("1") == 3]
    return sorted(weight_three, reverse=True)[:32]


SECDED_COLUMNS = secded_columns()


def secded_masks(columns):
    masks = [0] * 8
    for bit, column in enumerate(columns):
        for j in range(8):
            if column >> j & 1:
                masks[j] |= 1 << bit
    return masks


def secded_syndrome_table(columns):
    table = {column: bit for bit, column in enumerate(columns)}
    for j in range(8):
        table[1 << j] = 32 + j
    return table


SECDED_MASKS = secded_masks(SECDED_COLUMNS)
SECDED_SYNDROMES = secded_syndrome_table(SECDED_COLUMNS)

BEAT_GOOD = 0
BEAT_CORRECTED = 1
BEAT_UNCORRECTABLE = 3


def secded_check(data):
    check = 0
    for j in range(8):
        check |= (bin(data & SECDED_MASKS[j]).count("1") & 1) << j
    return check


def secded_encode(data):
    return (secded_check(data) << 32) | (data & 0xFFFFFFFF)


def secded_decode(beat):
    """Return (data, kind) for a 40-bit beat."""
    data = beat & 0xFFFFFFFF
    syndrome = (beat >> 32) ^ secded_check(data)
    if syndrome == 0:
        return data, BEAT_GOOD
    bit = SECDED_SYNDROMES.get(syndrome)
    if bit is None:
        return data, BEAT_UNCORRECTABLE
    if bit < 32:
        data ^= 1 << bit
    return data, BEAT_CORRECTED


def encode_line(line):
    return tuple(secded_encode(line >> (32 * k) & 0xFFFFFFFF) for k in range(BEATS))


def decode_line(beats):
    """Return (line, kind) where kind is the worst beat's result."""
    line = 0
    worst = BEAT_GOOD
    for k, beat in enumerate(beats):
        data, kind = secded_decode(beat)
        line |= data << (32 * k)
        worst = max(worst, kind)
    return line, worst


ZERO_BEATS = encode_line(0)


# Stripe map

def rotation(stripe):
    r = 0
    for low in range(0, STRIPE_BITS, 3):
        r ^= stripe >> low & 7
    return r


def position_channel(stripe, position):
    r = rotation(stripe)
    if position == P_POS:
        return r
    if position == Q_POS:
        return (r + 1) % CHANNELS
    return (r + 2 + position) % CHANNELS


def stripe_channels(stripe):
    return [position_channel(stripe, pos) for pos in range(CHANNELS)]


def map_address(addr):
    """Return (stripe, data index, rotation, data channel)."""
    stripe, index = divmod(addr, DATA_LINES)
    return stripe, index, rotation(stripe), position_channel(stripe, index)


@dataclass
class Response:
    tag: int
    status: int
    data: int = 0

    def __str__(self):
        return f"tag {self.tag:#04x} {STATUS_NAMES[self.status]} data {self.data:#x}"


class StripeLost(Exception):
    pass


@dataclass
class ChannelRegisters:
    grade_request: int = 0
    grade: int = 0
    timing_a: list = field(default_factory=lambda: timing_defaults(0))
    timing_b: list = field(default_factory=lambda: timing_defaults(1))


class RaimModel:
    """Transaction-level model of raim_top at its fabric port and DRAM contents."""

    def __init__(self, stripes=STRIPES_DEFAULT, instant_grade_change=True, hold_writes=False,
                 coefficients=None, log=None):
        self.coefficients = list(coefficients) if coefficients else q_coefficients()
        self.instant_grade_change = instant_grade_change
        self.hold_writes = hold_writes
        self.log = log
        self.power_on(stripes)

    # Reset behaviour

    def power_on(self, stripes=STRIPES_DEFAULT):
        self.stripes = stripes & STRIPES_MASK
        self.dram = [dict() for _ in range(CHANNELS)]
        self.state = [HEALTHY] * CHANNELS
        self.rebuild_pointer = 0
        self.registers = [ChannelRegisters() for _ in range(CHANNELS)]
        self.change_order = []
        self.changes_in_progress = {}
        self.entries = {}

    def reset_fabric(self):
        """rst_fab_n alone: uncommitted stripe entries are dropped, all else is kept."""
        dropped = sorted(self.entries)
        self.entries = {}
        self._note(f"fabric reset drops entries of stripes {dropped}")
        return dropped

    def reset_channel(self, channel):
        """rst_ch_n[c] alone: the channel is erased and its registers return to defaults."""
        self.registers[channel] = ChannelRegisters()
        self.changes_in_progress.pop(channel, None)
        self._set_state(channel, ERASED)

    def replace_dimm(self, channel):
        """Put a new, empty DIMM on a channel (contents read as zero)."""
        self.dram[channel] = {}

    # Fabric requests

    def request(self, op, addr, tag, data=0):
        if not 0 <= tag < 256:
            raise ValueError(f"tag {tag} out of range")
        if not 0 <= addr < (1 << ADDR_BITS):
            raise ValueError(f"address {addr:#x} out of range")
        if not 0 <= data <= LINE_MASK:
            raise ValueError("data wider than a line")
        if op == OP_READ:
            status, value = self._read(addr)
        elif op == OP_WRITE:
            status, value = self._write(addr, data)
        elif op == OP_CFG_WRITE:
            status, value = self._config_write(addr & 0xFFF, data & 0xFFFFFFFF)
        elif op == OP_CFG_READ:
            status, value = self._config_read(addr & 0xFFF)
        else:
            raise ValueError(f"opcode {op} not defined")
        if status == ERROR:
            value = 0
        return Response(tag, status, value)

    def read(self, addr, tag=0):
        return self.request(OP_READ, addr, tag)

    def write(self, addr, data, tag=0):
        return self.request(OP_WRITE, addr, tag, data)

    def config_write(self, register, value, tag=0):
        return self.request(OP_CFG_WRITE, register, tag, value)

    def config_read(self, register, tag=0):
        return self.request(OP_CFG_READ, register, tag)

    # Channel availability

    def _replaced_unavailable(self, channel, stripe):
        return self.state[channel] == REPLACED and stripe >= self.rebuild_pointer

    def unavailable_for_read(self, stripe):
        return {c for c in range(CHANNELS)
                if self.state[c] == ERASED or self._replaced_unavailable(c, stripe)
                or c in self.changes_in_progress}

    def unavailable_for_write(self, stripe):
        # A write waits for a grade change to end, so only erased and unbuilt lines are skipped
        return {c for c in range(CHANNELS)
                if self.state[c] == ERASED or self._replaced_unavailable(c, stripe)}

    # DRAM access

    def dram_beats(self, channel, stripe):
        return self.dram[channel].get(stripe, ZERO_BEATS)

    def inject_fault(self, channel, stripe, beat, bits):
        """Flip the given bits (40-bit mask) of one stored beat."""
        if not 0 <= beat < BEATS or not 0 < bits < (1 << 40):
            raise ValueError("beat or bit mask out of range")
        beats = list(self.dram_beats(channel, stripe))
        beats[beat] ^= bits
        self.dram[channel][stripe] = tuple(beats)

    def _dram_write(self, channel, stripe, line):
        self.dram[channel][stripe] = encode_line(line)

    def _dram_read(self, channel, stripe):
        """Return (line, partition status); an uncorrectable beat erases the channel."""
        line, kind = decode_line(self.dram_beats(channel, stripe))
        if kind == BEAT_UNCORRECTABLE:
            self._note(f"uncorrectable beat on channel {channel} stripe {stripe}")
            self._set_state(channel, ERASED)
        return line, kind

    def _read_positions(self, stripe, positions, known, lost, unavailable):
        """Read stripe positions into known, moving those with an uncorrectable beat to lost."""
        channels = stripe_channels(stripe)
        for pos in positions:
            if pos in known or pos in lost:
                continue
            line, kind = self._dram_read(channels[pos], stripe)
            if kind == BEAT_UNCORRECTABLE:
                lost.add(pos)
                unavailable.add(channels[pos])
            else:
                known[pos] = line

    def _rebuild_lines(self, stripe, targets, unavailable, full=False):
        """Rebuild target positions from the rest of the stripe; raise StripeLost past two unknowns."""
        channels = stripe_channels(stripe)
        known = {}
        while True:
            lost = {pos for pos in range(CHANNELS) if channels[pos] in unavailable}
            if len(lost) > 2:
                raise StripeLost()
            lost_data = [pos for pos in lost if pos < DATA_LINES]
            needed = [pos for pos in range(DATA_LINES) if pos not in lost]

            # Choose the parity that the solve needs
            if full or len(lost_data) == 2:
                needed += [P_POS, Q_POS]
            elif len(lost_data) == 1:
                needed.append(P_POS if P_POS not in lost else Q_POS)
            needed = [pos for pos in needed if pos not in lost]
            before = len(lost)
            self._read_positions(stripe, needed, known, lost, unavailable)
            if len(lost) == before:
                break

        # Solve with every line that was not read left unknown
        lines = [known.get(pos) for pos in range(CHANNELS)]
        solved = solve_stripe(lines, self.coefficients)
        return {pos: solved[pos] for pos in targets}

    # Reads

    def _read(self, addr):
        if addr >= DATA_LINES * self.stripes:
            return ERROR, 0
        stripe, index = divmod(addr, DATA_LINES)

        # Serve a hit on a pending write from the buffer
        entry = self.entries.get(stripe)
        if entry is not None and index in entry:
            return OK, entry[index]

        unavailable = self.unavailable_for_read(stripe)
        channels = stripe_channels(stripe)

        # Read the line itself while its channel is available
        if channels[index] not in unavailable:
            line, kind = self._dram_read(channels[index], stripe)
            if kind != BEAT_UNCORRECTABLE:
                return (CORRECTED if kind == BEAT_CORRECTED else OK), line
            unavailable.add(channels[index])
            if sum(1 for c in channels if c in unavailable) >= 3:
                return ERROR, 0

        # Rebuild it from the other lines of the stripe
        try:
            rebuilt = self._rebuild_lines(stripe, [index], unavailable)
        except StripeLost:
            return ERROR, 0
        return REBUILT, rebuilt[index]

    # Writes

    def _write(self, addr, data):
        if addr >= DATA_LINES * self.stripes:
            return ERROR, 0
        stripe, index = divmod(addr, DATA_LINES)

        # Refuse what the design would hold back with ready low
        entry = self.entries.get(stripe, {})
        held_lines = sum(len(e) for e in self.entries.values())
        if index not in entry and (held_lines >= 64 or (not entry and len(self.entries) >= 64)):
            raise RuntimeError("64 pending lines or stripe entries are already held, commit first")
        entry[index] = data
        self.entries[stripe] = entry
        if not self.hold_writes:
            self.commit(stripe)
        return OK, 0

    def commit(self, stripe=None):
        """Close and commit the held entry of one stripe, or of every stripe."""
        stripes = sorted(self.entries) if stripe is None else [stripe]
        for s in stripes:
            entry = self.entries.pop(s, None)
            if entry:
                self._commit_entry(s, entry)

    def _commit_entry(self, stripe, entry):
        channels = stripe_channels(stripe)
        unavailable = self.unavailable_for_write(stripe)

        # Compute parity directly from a full stripe
        if len(entry) == DATA_LINES:
            new_lines = [entry[i] for i in range(DATA_LINES)]
            new_lines.append(parity_p(new_lines))
            new_lines.append(parity_q(new_lines[:DATA_LINES], self.coefficients))
            for pos in range(CHANNELS):
                if channels[pos] not in unavailable:
                    self._dram_write(channels[pos], stripe, new_lines[pos])
            return

        # Read old data of each pending line and the old parity
        known = {}
        lost = {pos for pos in range(CHANNELS) if channels[pos] in unavailable}
        self._read_positions(stripe, sorted(entry) + [P_POS, Q_POS], known, lost, unavailable)

        # Rebuild old data that lies on an unavailable channel
        missing = [i for i in sorted(entry) if i not in known]
        if missing:
            try:
                known.update(self._rebuild_lines(stripe, missing, unavailable, full=True))
            except StripeLost:
                self._note(f"stripe {stripe}: old data of {missing} lost, those writes dropped")
                for i in missing:
                    del entry[i]

        # Fold every delta into P and Q
        p_delta = 0
        q_delta = 0
        for i, new in entry.items():
            delta = known[i] ^ new
            p_delta ^= delta
            q_delta ^= line_mul(self.coefficients[i], delta)
            if channels[i] not in unavailable:
                self._dram_write(channels[i], stripe, new)
        if channels[P_POS] not in unavailable and P_POS in known:
            self._dram_write(channels[P_POS], stripe, known[P_POS] ^ p_delta)
        if channels[Q_POS] not in unavailable and Q_POS in known:
            self._dram_write(channels[Q_POS], stripe, known[Q_POS] ^ q_delta)

    # Rebuild sequencer

    def rebuild_running(self):
        return any(state == REPLACED for state in self.state)

    def advance_rebuild(self, count=None):
        """Rebuild count stripes (all remaining when None); return the new pointer."""
        end = self.stripes if count is None else min(self.stripes, self.rebuild_pointer + count)
        if not self.rebuild_running():
            return self.rebuild_pointer

        # The unknown lines of a stripe at the pointer are whole channels, the same for every stripe, so a pass that
        # cannot rebuild the next stripe ends there whether or not that stripe holds anything
        if len(self.unavailable_for_read(self.rebuild_pointer)) > 2:
            self._end_rebuild_pass(self.rebuild_pointer)
            return self.rebuild_pointer

        # Visit only stripes that hold anything, because absent lines read as zero everywhere
        candidates = set(self.entries)
        for contents in self.dram:
            candidates.update(contents)
        for stripe in sorted(s for s in candidates if self.rebuild_pointer <= s < end):
            if not self.rebuild_running():
                break
            self.rebuild_pointer = stripe
            if not self._rebuild_stripe(stripe):
                self._end_rebuild_pass(stripe)
                return self.rebuild_pointer
        if self.rebuild_running():
            self.rebuild_pointer = end
        self._check_rebuild_done()
        return self.rebuild_pointer

    def _rebuild_stripe(self, stripe):
        """Rebuild the replaced channels' lines of one stripe; return False when it has three unknown lines."""
        self.commit(stripe)
        channels = stripe_channels(stripe)
        targets = [pos for pos in range(CHANNELS) if self.state[channels[pos]] == REPLACED]
        unavailable = self.unavailable_for_read(stripe)
        try:
            rebuilt = self._rebuild_lines(stripe, targets, unavailable, full=True)
        except StripeLost:
            return False
        for pos in targets:
            if self.state[channels[pos]] == REPLACED:
                self._dram_write(channels[pos], stripe, rebuilt[pos])
        return True

    def _end_rebuild_pass(self, stripe):
        """A stripe with three unknown lines ends the pass: the pointer stays, replaced channels return to erased."""
        self.rebuild_pointer = stripe
        for c in range(CHANNELS):
            if self.state[c] == REPLACED:
                self.state[c] = ERASED
        self._note(f"rebuild of stripe {stripe} has three unknown lines, the pass ends and its channels are erased")
        self._start_changes()

    def _check_rebuild_done(self):
        if self.rebuild_running() and self.rebuild_pointer >= self.stripes:
            for c in range(CHANNELS):
                if self.state[c] == REPLACED:
                    self.state[c] = HEALTHY
            self._note("rebuild done")
            self._start_changes()

    # Channel state and grade changes

    def _set_state(self, channel, state):
        if state == REPLACED and self.state[channel] != REPLACED:
            self.rebuild_pointer = 0
        self.state[channel] = state
        self._note(f"channel {channel} {STATE_NAMES[state]}")
        self._check_rebuild_done()
        self._start_changes()

    def _change_wanted(self, channel):
        registers = self.registers[channel]
        return channel not in self.changes_in_progress and registers.grade_request != registers.grade

    def _start_changes(self):
        started = True
        while started:
            started = False
            healthy_blocked = False
            for channel in self.change_order:
                if not self._change_wanted(channel):
                    continue
                if self.state[channel] == HEALTHY:
                    if healthy_blocked:
                        continue
                    healthy_blocked = True
                    others_healthy = all(self.state[c] == HEALTHY for c in range(CHANNELS) if c != channel)
                    if self.changes_in_progress or not others_healthy:
                        continue
                grade = self.registers[channel].grade_request
                self.changes_in_progress[channel] = grade
                self._note(f"grade change of channel {channel} to {'AB'[grade]} starts")
                if self.instant_grade_change:
                    self.finish_grade_change(channel)
                started = True
                break

    def finish_grade_change(self, channel):
        grade = self.changes_in_progress.pop(channel)
        self.registers[channel].grade = grade
        self._note(f"grade change of channel {channel} done")
        self._start_changes()

    def grade_change_pending(self, channel):
        registers = self.registers[channel]
        return channel in self.changes_in_progress or registers.grade_request != registers.grade

    # Configuration registers

    def _decode_channel_register(self, register):
        if not REG_CHANNEL_BASE <= register < REG_CHANNEL_BASE + CHANNELS * REG_CHANNEL_STRIDE:
            return None, None
        channel, offset = divmod(register - REG_CHANNEL_BASE, REG_CHANNEL_STRIDE)
        if offset in (0x2, 0x3) or offset > 0xB:
            return None, None
        return channel, offset

    def _config_write(self, register, value):
        if register == REG_STRIPES:
            self.stripes = value & STRIPES_MASK
            self._check_rebuild_done()
            return OK, 0
        if register == REG_REBUILD:
            return ERROR, 0
        channel, offset = self._decode_channel_register(register)
        if channel is None:
            return ERROR, 0
        registers = self.registers[channel]
        if offset == 0x0:
            # Make the channel the youngest in the order of changes, on every write
            registers.grade_request = value & 1
            if channel in self.change_order:
                self.change_order.remove(channel)
            self.change_order.append(channel)
            self._start_changes()
            return OK, 0
        if offset == 0x1:
            state = value & 3
            if state == 3:
                return ERROR, 0
            if state != self.state[channel]:
                self._set_state(channel, state)
            return OK, 0
        timing = registers.timing_a if offset < 0x8 else registers.timing_b
        word = (offset - 4) % 4
        timing[word] = value & TIMING_MASKS[word]
        return OK, 0

    def _config_read(self, register):
        if register == REG_STRIPES:
            return OK, self.stripes
        if register == REG_REBUILD:
            running = 1 if self.rebuild_running() else 0
            return OK, (running << 31) | (self.rebuild_pointer & STRIPES_MASK)
        channel, offset = self._decode_channel_register(register)
        if channel is None:
            return ERROR, 0
        registers = self.registers[channel]
        if offset == 0x0:
            return OK, registers.grade_request | (int(self.grade_change_pending(channel)) << 4)
        if offset == 0x1:
            return OK, self.state[channel]
        timing = registers.timing_a if offset < 0x8 else registers.timing_b
        return OK, timing[(offset - 4) % 4]

    # Inspection

    def stripe_lines(self, stripe):
        """Decoded DRAM lines of a stripe in order D0 to D5, P, Q."""
        return [decode_line(self.dram_beats(c, stripe))[0] for c in stripe_channels(stripe)]

    def _note(self, text):
        if self.log:
            self.log(text)


# Self-test

class SelfTest:
    def __init__(self, seed, fault):
        self.random = random.Random(seed)
        self.fault = fault
        self.passed = 0
        self.failed = 0
        self.planted = set()

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"  FAIL {name} {detail}")
        return condition

    def section(self, title, function):
        before = self.failed
        print(f"selftest: {title} ...", flush=True)
        function()
        print(f"selftest: {title} {'pass' if self.failed == before else 'FAIL'}", flush=True)

    def coefficients(self):
        coefficients = q_coefficients()
        if self.fault == "gf-coefficient":
            coefficients[3] ^= 0x01
        return coefficients

    def model(self, **options):
        return RaimModel(coefficients=self.coefficients(), **options)

    def random_line(self):
        return self.random.getrandbits(LINE_BITS)

    # Field arithmetic

    def test_field(self):
        for a in range(256):
            for b in range(256):
                if gf_mul(a, b) != gf_mul_slow(a, b):
                    self.check("gf_mul table", False, f"{a:#x} * {b:#x}")
                    return
        self.check("gf_mul table", True)
        self.check("2 * 0x80 reduces by 0x11D", gf_mul(0x80, 2) == 0x1D)
        self.check("g^8", gf_pow(2, 8) == 0x1D)
        self.check("g has order 255", len({gf_pow(2, n) for n in range(255)}) == 255)
        self.check("inverses", all(gf_mul(a, gf_inv(a)) == 1 for a in range(1, 256)))
        line = self.random_line()
        raw = line.to_bytes(LINE_BYTES, "little")
        expected = int.from_bytes(bytes(gf_mul_slow(0x8E, byte) for byte in raw), "little")
        self.check("line_mul byte lanes", line_mul(0x8E, line) == expected)

    # Stripe parity written through the model

    def independent_q(self, data_lines):
        # Evaluate Q by Horner's rule with the slow multiply, byte by byte
        q = bytearray(LINE_BYTES)
        raws = [line.to_bytes(LINE_BYTES, "little") for line in data_lines]
        for k in range(LINE_BYTES):
            value = 0
            for i in reversed(range(DATA_LINES)):
                value = gf_mul_slow(value, GENERATOR) ^ raws[i][k]
            q[k] = value
        return int.from_bytes(bytes(q), "little")

    def test_parity(self):
        for trial in range(40):
            full = trial % 2 == 1
            model = self.model(hold_writes=full)
            stripe = self.random.randrange(1 << 20)
            data_lines = [self.random_line() for _ in range(DATA_LINES)]

            # Write twice so the second pass takes the read-modify-write path with real old data
            for _ in range(2):
                for i in self.random.sample(range(DATA_LINES), DATA_LINES):
                    data_lines[i] = self.random_line()
                    model.write(stripe * DATA_LINES + i, data_lines[i])
                model.commit()
            lines = model.stripe_lines(stripe)
            good = all(decode_line(model.dram_beats(c, stripe))[1] == BEAT_GOOD
                       for c in range(CHANNELS))
            self.check("check bits of every stored beat", good, f"stripe {stripe}")
            self.check("data lines stored", lines[:DATA_LINES] == data_lines, f"stripe {stripe}")
            self.check("P", lines[P_POS] == parity_p(data_lines), f"stripe {stripe} full {full}")
            self.check("Q", lines[Q_POS] == self.independent_q(data_lines),
                       f"stripe {stripe} full {full}")

    # Erasure rebuild

    def test_erasures(self):
        coefficients = self.coefficients()
        patterns = [(a,) for a in range(CHANNELS)]
        patterns += [(a, b) for a in range(CHANNELS) for b in range(a + 1, CHANNELS)]
        for trial in range(20):
            data_lines = [self.random_line() for _ in range(DATA_LINES)]
            stripe = data_lines + [parity_p(data_lines), self.independent_q(data_lines)]
            for pattern in patterns:
                damaged = [None if pos in pattern else stripe[pos] for pos in range(CHANNELS)]
                solved = solve_stripe(damaged, coefficients)
                if not self.check("solve", solved == stripe, f"erased positions {pattern}"):
                    return
        print(f"  {20 * len(patterns)} erasure patterns solved")

        # Read every line through the fabric with one and two channels erased
        for pattern in patterns:
            model = self.model()
            base = self.random.randrange(1 << 20) * DATA_LINES
            data_lines = [self.random_line() for _ in range(DATA_LINES)]
            for i in range(DATA_LINES):
                model.write(base + i, data_lines[i])
            for channel in pattern:
                model.config_write(REG_CHANNEL_BASE + REG_CHANNEL_STRIDE * channel + 1, ERASED)
            lost_channels = set(pattern)
            for i in range(DATA_LINES):
                response = model.read(base + i, tag=i)
                _, _, _, channel = map_address(base + i)
                expected_status = REBUILT if channel in lost_channels else OK
                self.check("degraded read data", response.data == data_lines[i],
                           f"channels {pattern} line {i}")
                self.check("degraded read status", response.status == expected_status,
                           f"channels {pattern} line {i} {response}")

        # Three erased channels lose the stripe
        model = self.model()
        model.write(60, self.random_line())
        for channel in (0, 3, 5):
            model.config_write(REG_CHANNEL_BASE + REG_CHANNEL_STRIDE * channel + 1, ERASED)
        self.check("three unknown lines", model.read(60).status == ERROR)

    # SEC-DED

    def test_secded(self):
        # Derive the columns again here and check the model's tables against them
        largest = sorted((v for v in range(256) if bin(v).count("1") == 3), reverse=True)[:32]
        self.check("first columns", largest[:4] == [0xE0, 0xD0, 0xC8, 0xC4])
        self.check("last column", largest[31] == 0x4A)
        self.check("columns are the 32 largest with three bits", SECDED_COLUMNS == largest)
        self.check("every check bit used", all(any(c >> j & 1 for c in largest) for j in range(8)))

        def reference_check(data):
            check = 0
            for bit, column in enumerate(largest):
                if data >> bit & 1:
                    check ^= column
            return check

        single = 0
        double = 0
        for trial in range(200):
            data = self.random.getrandbits(32)
            beat = secded_encode(data)
            self.check("encoder", beat == reference_check(data) << 32 | data, f"data {data:#010x}")
            self.check("clean beat", secded_decode(beat) == (data, BEAT_GOOD), f"data {data:#010x}")
            for bit in range(40):
                result = secded_decode(beat ^ (1 << bit))
                single += 1
                if not self.check("single-bit error corrected", result == (data, BEAT_CORRECTED),
                                  f"data {data:#010x} bit {bit}"):
                    return
            for low in range(40):
                for high in range(low + 1, 40):
                    double += 1
                    if secded_decode(beat ^ (1 << low) ^ (1 << high))[1] != BEAT_UNCORRECTABLE:
                        self.check("double-bit error flagged", False, f"bits {low} {high}")
                        return
        self.check("double-bit errors flagged", True)
        print(f"  {single} single-bit and {double} double-bit errors decoded")

    # Stripe map

    def test_stripe_map(self):
        self.check("rotation folds every group", rotation(0o1234567012) == 1 ^ 2 ^ 3 ^ 4 ^ 5 ^ 6 ^ 7 ^ 0 ^ 1 ^ 2)
        for _ in range(1000):
            stripe = self.random.randrange(STRIPES_DEFAULT)
            self.check("eight distinct channels", sorted(stripe_channels(stripe)) == list(range(8)))
        for stride in (1, 16, 64, 4096):
            counts = [0] * CHANNELS
            for n in range(4096):
                counts[map_address(n * stride)[3]] += 1
            share = max(counts) * CHANNELS / 4096
            print(f"  stride {stride}: busiest channel takes {share:.3f} of an even share")
            self.check("stride spread", share <= 1.05, f"stride {stride} counts {counts}")

    # Controller behaviour

    def test_registers(self):
        model = self.model()
        self.check("STRIPES default", model.config_read(REG_STRIPES).data == STRIPES_DEFAULT)
        self.check("REBUILD default", model.config_read(REG_REBUILD).data == 0)
        self.check("CH_TA0 default", model.config_read(0x104).data == 13 | 13 << 6 | 26 << 12 | 39 << 19)
        self.check("CH_TB3 default of channel 7", model.config_read(0x100 + 16 * 7 + 0xB).data == 2340 | 177 << 14)
        self.check("undefined register read", model.config_read(0x102).status == ERROR)
        self.check("undefined register write", model.config_write(0x180, 1).status == ERROR)
        self.check("map write of 3", model.config_write(0x101, 3).status == ERROR)
        self.check("map unchanged", model.config_read(0x101).data == HEALTHY)
        self.check("timing write keeps field bits", model.config_write(0x105, 0xFFFFFFFF).status == OK
                   and model.config_read(0x105).data == 0x03FFFFFF)
        model.config_write(REG_STRIPES, 10)
        self.check("address range", model.read(59).status == OK and model.read(60).status == ERROR)
        self.check("write out of range", model.write(60, 5).status == ERROR)

    def test_faults(self):
        model = self.model()
        line = self.random_line()
        model.write(0, line)
        _, _, _, channel = map_address(0)
        model.inject_fault(channel, 0, 3, 1 << 7)
        response = model.read(0)
        self.check("single-bit fault corrected", (response.status, response.data) == (CORRECTED, line))
        model.inject_fault(channel, 0, 5, 0b11 << 30)
        response = model.read(0)
        self.check("uncorrectable beat rebuilt", (response.status, response.data) == (REBUILT, line),
                   str(response))
        self.check("uncorrectable beat erases", model.state[channel] == ERASED)

        # Write a line whose channel is erased, then replace and rebuild the channel
        new_line = self.random_line()
        model.write(0, new_line)
        self.check("write to erased line", model.read(0).data == new_line)
        model.reset_fabric()
        self.check("fabric reset keeps the erasure", model.read(0).status == REBUILT)
        model.replace_dimm(channel)
        model.config_write(REG_CHANNEL_BASE + REG_CHANNEL_STRIDE * channel + 1, REPLACED)
        self.check("rebuild running", model.config_read(REG_REBUILD).data >> 31 == 1)
        model.config_write(REG_STRIPES, 100)
        model.advance_rebuild()
        self.check("rebuild done", model.state[channel] == HEALTHY
                   and model.config_read(REG_REBUILD).data == 100)
        response = model.read(0)
        self.check("rebuilt line served", (response.status, response.data) == (OK, new_line))

        # A stripe with three unknown lines ends the pass, at the start and in the middle
        for middle in (False, True):
            model = self.model()
            model.config_write(REG_STRIPES, 8)
            lines = [self.random_line() for _ in range(48)]
            for addr, value in enumerate(lines):
                model.write(addr, value)
            first, second, third = 1, 4, 6
            model.config_write(REG_CHANNEL_BASE + REG_CHANNEL_STRIDE * second + 1, ERASED)
            if not middle:
                model.reset_channel(third)
            model.replace_dimm(first)
            model.config_write(REG_CHANNEL_BASE + REG_CHANNEL_STRIDE * first + 1, REPLACED)
            if middle:
                model.advance_rebuild(3)
                model.reset_channel(third)
            model.advance_rebuild()
            stop = 3 if middle else 0
            self.check("pass ends at three unknown lines", model.config_read(REG_REBUILD).data == stop
                       and model.state[first] == ERASED, f"middle {middle}")
            lost = [addr for addr in range(48) if map_address(addr)[3] == first]
            self.check("unbuilt lines return error", all(model.read(addr).status == ERROR for addr in lost),
                       f"middle {middle}")

            # A new pass with two unknown lines runs to the end
            model.config_write(REG_CHANNEL_BASE + REG_CHANNEL_STRIDE * second + 1, HEALTHY)
            model.config_write(REG_CHANNEL_BASE + REG_CHANNEL_STRIDE * first + 1, REPLACED)
            model.advance_rebuild()
            self.check("new pass rebuilds", model.state[first] == HEALTHY
                       and model.config_read(REG_REBUILD).data == 8
                       and all(model.read(addr) == Response(0, OK, lines[addr]) for addr in lost),
                       f"middle {middle}")

    def test_grade_changes(self):
        model = self.model(instant_grade_change=False)
        for channel in (2, 5):
            model.config_write(0x100 + 16 * channel + 1, ERASED)
            model.config_write(0x100 + 16 * channel + 1, REPLACED)
        model.config_write(0x100 + 16 * 1, 1)
        model.config_write(0x100 + 16 * 2, 1)
        model.config_write(0x100 + 16 * 5, 1)
        self.check("replaced channels change together", sorted(model.changes_in_progress) == [2, 5])
        self.check("healthy change waits", model.config_read(0x110).data == 0x11)
        model.finish_grade_change(2)
        model.finish_grade_change(5)
        model.advance_rebuild()
        self.check("healthy change starts after the rebuild", list(model.changes_in_progress) == [1])
        model.finish_grade_change(1)
        self.check("grades", [model.registers[c].grade for c in (1, 2, 5)] == [1, 1, 1])

        # Withdraw a waiting change, then reverse one in progress
        model.config_write(0x100 + 16 * 3 + 1, ERASED)
        model.config_write(0x100 + 16 * 4, 1)
        model.config_write(0x100 + 16 * 4, 0)
        self.check("restoring write withdraws", model.config_read(0x140).data == 0x00)
        model.config_write(0x100 + 16 * 3 + 1, HEALTHY)
        self.check("withdrawn change never starts", 4 not in model.changes_in_progress)
        model.config_write(0x100 + 16 * 4, 1)
        model.config_write(0x100 + 16 * 4, 0)
        self.check("write during a change reads back", model.config_read(0x140).data == 0x10)
        model.finish_grade_change(4)
        self.check("channel moves to the grade last written",
                   model.changes_in_progress.get(4) == 0 and model.registers[4].grade == 1)
        model.finish_grade_change(4)
        self.check("bit 4 clears at the grade last written",
                   model.config_read(0x140).data == 0x00 and model.registers[4].grade == 0)

    def test_held_writes(self):
        model = self.model(hold_writes=True)
        old = [self.random_line() for _ in range(DATA_LINES)]
        for i in range(DATA_LINES):
            model.write(600 + i, old[i])
        model.commit()
        model.write(600, 1)
        model.write(601, 2)
        self.check("pending read", model.read(600).data == 1)
        _, _, _, channel = map_address(602)
        model.config_write(0x100 + 16 * channel + 1, ERASED)
        self.check("degraded read ignores the open entry", model.read(602).data == old[2])
        dropped = model.reset_fabric()
        self.check("fabric reset drops the open entry", dropped == [100] and model.read(600).data == old[0])

    def test_random_traffic(self):
        # Drive random traffic and failures and compare every read with a flat memory
        model = self.model(hold_writes=True, instant_grade_change=False)
        stripes = 24
        model.config_write(REG_STRIPES, stripes)
        committed = {}
        pending = {}
        reads = 0
        rebuilt_reads = [0, 0, 0]
        for step in range(6000):
            choice = self.random.random()
            addr = self.random.randrange(stripes * DATA_LINES)
            down = [c for c in range(CHANNELS) if model.state[c] != HEALTHY]
            if choice < 0.35:
                value = self.random_line()
                model.write(addr, value)
                pending[addr] = value
            elif choice < 0.70:
                stripe, index, _, channel = map_address(addr)
                expected = pending.get(addr, committed.get(addr, 0))
                rebuilt = addr not in pending and channel in model.unavailable_for_read(stripe)
                lost_lines = len(model.unavailable_for_read(stripe))
                response = model.read(addr)
                reads += 1
                if rebuilt:
                    rebuilt_reads[lost_lines] += 1
                ok = self.check("random read data", response.data == expected,
                                f"step {step} addr {addr} {response}")
                ok &= self.check("random read status",
                                 response.status == REBUILT if rebuilt else response.status in (OK, CORRECTED),
                                 f"step {step} addr {addr} {response}")
                if not ok:
                    return
            elif choice < 0.80:
                model.commit()
                committed.update(pending)
                pending.clear()
            elif choice < 0.83 and len(set(down) | set(model.changes_in_progress)) < 2:
                channel = self.random.choice([c for c in range(CHANNELS)
                                              if c not in down and c not in model.changes_in_progress])
                kind = self.random.randrange(3)
                if kind == 0:
                    model.config_write(REG_CHANNEL_BASE + REG_CHANNEL_STRIDE * channel + 1, ERASED)
                elif kind == 1:
                    model.reset_channel(channel)
                else:
                    # Plant a double-bit error and read it at once so the erasure is not latent
                    stripe = self.random.randrange(stripes)
                    index = [s for s in range(DATA_LINES) if position_channel(stripe, s) == channel]
                    if index:
                        model.commit()
                        committed.update(pending)
                        pending.clear()
                        model.inject_fault(channel, stripe, self.random.randrange(BEATS), 0b101 << 9)
                        line_addr = stripe * DATA_LINES + index[0]
                        response = model.read(line_addr)
                        self.check("planted fault rebuilt",
                                   (response.status, response.data) == (REBUILT, committed.get(line_addr, 0)),
                                   f"step {step} {response}")
            elif choice < 0.86 and down:
                channel = self.random.choice(down)
                if model.state[channel] == ERASED:
                    model.replace_dimm(channel)
                    model.config_write(REG_CHANNEL_BASE + REG_CHANNEL_STRIDE * channel + 1, REPLACED)
            elif choice < 0.90:
                model.advance_rebuild(self.random.randrange(1, 8))
            elif choice < 0.93:
                channel = self.random.randrange(CHANNELS)
                model.config_write(REG_CHANNEL_BASE + REG_CHANNEL_STRIDE * channel, self.random.randrange(2))
            elif choice < 0.96:
                if model.changes_in_progress:
                    model.finish_grade_change(self.random.choice(list(model.changes_in_progress)))
            elif choice < 0.97:
                model.reset_fabric()
                pending.clear()
            else:
                stripe = self.random.randrange(stripes)
                channel = self.random.randrange(CHANNELS)
                beat = self.random.randrange(BEATS)
                if (channel, stripe, beat) not in self.planted:
                    self.planted.add((channel, stripe, beat))
                    model.inject_fault(channel, stripe, beat, 1 << self.random.randrange(40))
            # Count entries that the rebuild sequencer committed on its way
            for held in [a for a in pending if a // DATA_LINES not in model.entries]:
                committed[held] = pending.pop(held)
            unavailable_most = max(len(model.unavailable_for_read(s)) for s in range(stripes))
            if not self.check("at most two unavailable", unavailable_most <= 2, f"step {step}"):
                return

        # Finish every change and rebuild, then check parity of every stripe
        model.commit()
        committed.update(pending)
        while model.changes_in_progress:
            model.finish_grade_change(next(iter(model.changes_in_progress)))
        for channel in range(CHANNELS):
            if model.state[channel] == ERASED:
                model.replace_dimm(channel)
                model.config_write(REG_CHANNEL_BASE + REG_CHANNEL_STRIDE * channel + 1, REPLACED)
        model.advance_rebuild()
        self.check("all channels healthy", model.state == [HEALTHY] * CHANNELS, str(model.state))
        for stripe in range(stripes):
            lines = model.stripe_lines(stripe)
            data = [committed.get(stripe * DATA_LINES + i, 0) for i in range(DATA_LINES)]
            self.check("stripe data after rebuild", lines[:DATA_LINES] == data, f"stripe {stripe}")
            self.check("stripe parity after rebuild",
                       lines[P_POS] == parity_p(data) and lines[Q_POS] == self.independent_q(data),
                       f"stripe {stripe}")
        print(f"  6000 random steps, {reads} reads checked, {rebuilt_reads[1]} rebuilt with one"
              f" and {rebuilt_reads[2]} with two lines unavailable")
        self.check("degraded reads exercised", min(rebuilt_reads[1:]) > 20, str(rebuilt_reads))

    def run(self):
        self.section("GF(2^8) arithmetic", self.test_field)
        self.section("P and Q of random stripes", self.test_parity)
        self.section("single and double erasures", self.test_erasures)
        self.section("SEC-DED (40,32)", self.test_secded)
        self.section("stripe map", self.test_stripe_map)
        self.section("configuration registers", self.test_registers)
        self.section("faults, erasure and rebuild", self.test_faults)
        self.section("grade changes", self.test_grade_changes)
        self.section("held writes and fabric reset", self.test_held_writes)
        self.section("random traffic and failures", self.test_random_traffic)
        print(f"selftest: {self.passed} passed, {self.failed} failed")
        return self.failed == 0


def corrupt_secded_column():
    # Give data bit 5 the column of data bit 4, as a wrong table would
    global SECDED_COLUMNS, SECDED_MASKS, SECDED_SYNDROMES
    SECDED_COLUMNS = list(SECDED_COLUMNS)
    SECDED_COLUMNS[5] = SECDED_COLUMNS[4]
    SECDED_MASKS = secded_masks(SECDED_COLUMNS)
    SECDED_SYNDROMES = secded_syndrome_table(SECDED_COLUMNS)


def main(argv=None):
    parser = argparse.ArgumentParser(description="lenok-raim reference model")
    parser.add_argument("--selftest", action="store_true", help="check the algebra and the model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=["gf-coefficient", "secded-column"],
                        help="corrupt one coefficient or one check column to show the self-test fails")
    args = parser.parse_args(argv)
    if not args.selftest:
        parser.print_help()
        return 2
    if args.fault == "secded-column":
        corrupt_secded_column()
    return 0 if SelfTest(args.seed, args.fault).run() else 1


if __name__ == "__main__":
    sys.exit(main())
