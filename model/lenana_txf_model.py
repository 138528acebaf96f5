"""Bit-exact reference model of Lenana-TXF at its ports, without cycle timing."""

import json
import pathlib
import re

OKAY = 0
SLVERR = 2

XBAR_WINDOW = 19
DENSEST_PITCH = max(-(-128 // (XBAR_WINDOW - 1)), 8)
LATENCY = 7

CTRL = 0x000
STATUS = 0x004
PILOT_PITCH = 0x008
PILOT_LAST_ROW = 0x00C
INFO = 0x010

SCHEDULE_BASE = 0x0400
PILOT_BASE = 0x0800
TRAINING_BASE = 0x1000

# INFO bits 23:0; bits 31:24 (REVISION) follow the base-layer set and the metal revision of the layout,
# so the model takes the whole value from the design description's TXF_INFO (see described_info).
INFO_PARAMETERS = (LATENCY << 16) | (DENSEST_PITCH << 8) | XBAR_WINDOW
DESIGN_JSON = pathlib.Path(__file__).resolve().parent.parent / "design.json"


def described_info(design=DESIGN_JSON):
    """INFO as the bench define TXF_INFO of a design description states it, such as 32'h2007_0813."""
    stated = json.loads(pathlib.Path(design).read_text())["bench"].get("defines", {}).get("TXF_INFO")
    found = re.fullmatch(r"32'h([0-9a-fA-F_]+)", stated or "")
    if not found:
        raise ValueError(f"{design}: no INFO value of the form 32'hXXXX_XXXX (bench define TXF_INFO): {stated!r}")
    value = int(found.group(1).replace("_", ""), 16)
    if value & 0xFFFFFF != INFO_PARAMETERS:
        raise ValueError(f"{design}: TXF_INFO {value:#010x} does not end in the model's {INFO_PARAMETERS:06x}")
    return value

ROW_BITS = 512
SLOTS = 128

FORMAT_QPSK = 0
FORMAT_8QAM = 1
FORMAT_16QAM = 2
FORMAT_INSERTED = 3


def schedule_entry(insert=False, framing=False, fmt=FORMAT_16QAM, last=False,
                   repeat=0, row=0, reserved=0):
    """Pack a rate schedule entry. `reserved` lands in bits 7:5 and 63:22."""
    value = int(insert) | (int(framing) << 1) | ((fmt & 3) << 2) | (int(last) << 4)
    value |= (repeat & 0xFF) << 8
    value |= (row & 0x3F) << 16
    value |= reserved & ((0x7 << 5) | (((1 << 42) - 1) << 22))
    return value


def strobe_mask(strb):
    mask = 0
    for lane in range(4):
        if strb >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


class Word:
    """One issued word: 128 four-bit slots and the four lane_ctl bits."""

    def __init__(self, slots, ctl):
        self.slots = slots
        self.ctl = ctl

    @property
    def data(self):
        value = 0
        for s, symbol in enumerate(self.slots):
            value |= symbol << (4 * s)
        return value

    @property
    def lane_data(self):
        return self.data

    @property
    def lane_ctl(self):
        return self.ctl * 0x1111

    @property
    def lane_valid(self):
        return 0xF

    def __eq__(self, other):
        return self.slots == other.slots and self.ctl == other.ctl

    def __repr__(self):
        return f"Word(ctl={self.ctl:x}, data={self.data:0128x})"


class LenanaTxf:
    """Registers, tables, gearbox stream and framer of one Lenana-TXF.

    Words are issued as fast as the stream allows: an enable period issues
    words until a data word finds its rows missing, or until `issue` is told to
    stop after some count. Draining is instant, so the framer is idle again as
    soon as ENABLE falls.

    Time passes only in `issue`. A data word that it finds without its rows
    holds the framer and sets STATUS.UNDERRUN, and the framer stays held until
    rows are pushed or it leaves the enable period. Collect the words before a
    STATUS read or a CTRL write, as the bench does when it replays a case, or
    the model reads the flag as it was before those words.
    """

    def __init__(self, info=None):
        self.info = described_info() if info is None else info
        self.schedule = [None] * 128
        self.pilot = [None] * 256
        self.training = [None] * 64
        self.core_in_reset = False
        self.underrun = False
        self.held = False
        self._reset_registers()
        self._reset_stream()
        self.active = False

    # resets

    def _reset_registers(self):
        self.enable = 0
        self.pitch = 0x10
        self.last_row = 0xFF

    def _reset_stream(self):
        self.rows = []
        self.position = 0

    def cfg_reset(self):
        self._reset_registers()
        self.active = False
        self.held = False

    def core_reset_assert(self):
        self.core_in_reset = True
        self.active = False
        self.held = False
        self.underrun = False
        self._reset_stream()

    def core_reset_release(self):
        self.core_in_reset = False
        self._leave_idle()

    def core_reset(self):
        self.core_reset_assert()
        self.core_reset_release()

    # enable periods

    def _leave_idle(self):
        if self.active or not self.enable or self.core_in_reset:
            return
        self.active = True
        self.held = False
        self.shadow_pitch = self.pitch
        self.shadow_last_row = self.last_row
        self.entry = 0
        self.remaining = None
        self._new_superframe()

    def _new_superframe(self):
        self.sf_start = True
        self.data_word = 0
        self.pilot_index = 0

    @property
    def running(self):
        return self.active

    @property
    def status(self):
        draining = 0
        return (int(self.running) | (draining << 1) | (int(self.core_in_reset) << 2)
                | (int(self.underrun) << 3))

    # AXI4-Lite

    def _table_allowed(self):
        return not self.enable and not self.running and not self.core_in_reset

    def _table_word(self, addr):
        """Return (table, index, shift, width) for a table address."""
        if SCHEDULE_BASE <= addr < PILOT_BASE:
            offset = addr - SCHEDULE_BASE
            return self.schedule, offset >> 3, 32 * ((offset >> 2) & 1), 64
        if PILOT_BASE <= addr < TRAINING_BASE:
            offset = addr - PILOT_BASE
            return self.pilot, offset >> 3, 32 * ((offset >> 2) & 1), 64
        offset = addr - TRAINING_BASE
        return self.training, offset >> 6, 32 * ((offset >> 2) & 15), 512

    def axi_write(self, addr, data, strb=0xF):
        addr &= 0x1FFC
        mask = strobe_mask(strb)
        if addr >= SCHEDULE_BASE:
            if not self._table_allowed():
                return SLVERR
            table, index, shift, _ = self._table_word(addr)
            row = table[index] if table[index] is not None else 0
            row = (row & ~(mask << shift)) | ((data & mask) << shift)
            if strb:
                table[index] = row
            return OKAY
        if addr == CTRL:
            if strb & 1:
                # A held framer sets the flag in the cycle of the clear too, and the set wins.
                if (data >> 1) & 1 and not self.held:
                    self.underrun = False
                self.enable = data & 1
                if self.enable:
                    self._leave_idle()
                else:
                    self.active = False
                    self.held = False
            return OKAY
        if addr in (PILOT_PITCH, PILOT_LAST_ROW):
            if self.enable or self.running:
                return SLVERR
            current = self.pitch if addr == PILOT_PITCH else self.last_row
            value = ((current & ~mask) | (data & mask)) & 0xFF
            if addr == PILOT_PITCH and 1 <= value < DENSEST_PITCH:
                return SLVERR
            if addr == PILOT_PITCH:
                self.pitch = value
            else:
                self.last_row = value
            return OKAY
        return SLVERR

    def axi_read(self, addr):
        addr &= 0x1FFC
        if addr >= SCHEDULE_BASE:
            if not self._table_allowed():
                return SLVERR, 0
            table, index, shift, _ = self._table_word(addr)
            row = table[index]
            if row is None:
                raise ValueError(f"read of an unloaded table row at {addr:#06x}")
            return OKAY, (row >> shift) & 0xFFFFFFFF
        registers = {
            CTRL: self.enable,
            STATUS: self.status,
            PILOT_PITCH: self.pitch,
            PILOT_LAST_ROW: self.last_row,
            INFO: self.info,
        }
        if addr in registers:
            return OKAY, registers[addr]
        return SLVERR, 0

    # stream

    def push_rows(self, rows):
        if self.core_in_reset:
            return
        self.rows.extend(rows)
        self.held = False

    def _bits(self, start, count):
        row = start // ROW_BITS
        window = self.rows[row] | (self.rows[row + 1] << ROW_BITS)
        return (window >> (start % ROW_BITS)) & ((1 << count) - 1)

    # framer

    def _pilot_symbol(self, j):
        j %= 16 * (self.shadow_last_row + 1)
        row = self.pilot[j // 16]
        if row is None:
            raise ValueError(f"pilot row {j // 16} used but never loaded")
        return (row >> (4 * (j % 16))) & 0xF

    def _pilot_slots(self):
        pitch = self.shadow_pitch
        if pitch == 0:
            return set()
        base = SLOTS * self.data_word
        return {s for s in range(SLOTS) if (base + s) % pitch == 0}

    def _next_word(self):
        """Build the next word, or return None when its rows are missing."""
        entry = self.schedule[self.entry]
        if entry is None:
            raise ValueError(f"schedule entry {self.entry} used but never loaded")
        if self.remaining is None:
            self.remaining = ((entry >> 8) & 0xFF) + 1
        insert = entry & 1
        framing = (entry >> 1) & 1
        fmt = (entry >> 2) & 3
        row = (entry >> 16) & 0x3F

        if insert:
            training = self.training[row]
            if training is None:
                raise ValueError(f"training row {row} used but never loaded")
            slots = [(training >> (4 * s)) & 0xF for s in range(SLOTS)]
            ctl = FORMAT_INSERTED | (int(self.sf_start) << 2) | (framing << 3)
            bits = 0
        else:
            fmt = min(fmt, FORMAT_16QAM)
            bps = 2 + fmt
            pilots = self._pilot_slots()
            bits = bps * (SLOTS - len(pilots))
            if len(self.rows) < self.position // ROW_BITS + 2:
                return None
            data = self._bits(self.position, bits)
            slots = []
            k = 0
            j = self.pilot_index
            for s in range(SLOTS):
                if s in pilots:
                    slots.append(self._pilot_symbol(j))
                    j += 1
                else:
                    slots.append((data >> (bps * k)) & ((1 << bps) - 1))
                    k += 1
            ctl = fmt | (int(self.sf_start) << 2)

        return Word(slots, ctl), bits, 0 if insert else len(pilots)

    def _advance(self, bits, pilots, insert):
        entry = self.schedule[self.entry]
        self.sf_start = False
        self.position += bits
        if not insert:
            self.data_word += 1
            self.pilot_index += pilots
        self.remaining -= 1
        if self.remaining == 0:
            self.remaining = None
            if (entry >> 4) & 1 or self.entry == 127:
                self.entry = 0
                self._new_superframe()
            else:
                self.entry += 1

    def issue(self, limit=None):
        """Issue words of the current enable period until blocked or `limit` words."""
        words = []
        while self.active and (limit is None or len(words) < limit):
            result = self._next_word()
            if result is None:
                self.held = True
                self.underrun = True
                break
            word, bits, pilots = result
            insert = self.schedule[self.entry] & 1
            self._advance(bits, pilots, insert)
            words.append(word)
        return words


def slots_of(data):
    return [(data >> (4 * s)) & 0xF for s in range(SLOTS)]
