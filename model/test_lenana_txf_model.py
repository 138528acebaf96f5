"""Self-checks of the reference model against worked examples of the interface."""

import random

import lenana_txf_model as m


def loaded_model(pitch=0, last_row=0, entries=None, pilot_rows=16, training_rows=8, seed=1):
    rng = random.Random(seed)
    model = m.LenanaTxf()
    if entries is None:
        entries = [m.schedule_entry(fmt=m.FORMAT_16QAM, last=True)]
    for e, entry in enumerate(entries):
        assert model.axi_write(m.SCHEDULE_BASE + 8 * e, entry & 0xFFFFFFFF) == m.OKAY
        assert model.axi_write(m.SCHEDULE_BASE + 8 * e + 4, entry >> 32) == m.OKAY
    for r in range(pilot_rows):
        for w in range(2):
            assert model.axi_write(m.PILOT_BASE + 8 * r + 4 * w, rng.getrandbits(32)) == m.OKAY
    for r in range(training_rows):
        for w in range(16):
            assert model.axi_write(m.TRAINING_BASE + 64 * r + 4 * w, rng.getrandbits(32)) == m.OKAY
    assert model.axi_write(m.PILOT_PITCH, pitch) == m.OKAY
    assert model.axi_write(m.PILOT_LAST_ROW, last_row) == m.OKAY
    return model


def random_rows(count, seed=2):
    rng = random.Random(seed)
    return [rng.getrandbits(512) for _ in range(count)]


def test_info_and_reset_values():
    model = m.LenanaTxf()
    assert model.axi_read(m.INFO) == (m.OKAY, m.described_info())
    assert m.described_info() & 0xFFFFFF == 0x070813
    assert m.LenanaTxf(info=0x30070813).axi_read(m.INFO) == (m.OKAY, 0x30070813)
    assert model.axi_read(m.CTRL) == (m.OKAY, 0)
    assert model.axi_read(m.STATUS) == (m.OKAY, 0)
    assert model.axi_read(m.PILOT_PITCH) == (m.OKAY, 0x10)
    assert model.axi_read(m.PILOT_LAST_ROW) == (m.OKAY, 0xFF)
    assert m.DENSEST_PITCH == 8


def test_pitch_rules():
    model = m.LenanaTxf()
    assert model.axi_write(m.PILOT_PITCH, 7) == m.SLVERR
    assert model.axi_write(m.PILOT_PITCH, 1) == m.SLVERR
    assert model.axi_read(m.PILOT_PITCH) == (m.OKAY, 0x10)
    assert model.axi_write(m.PILOT_PITCH, 0x108) == m.OKAY
    assert model.axi_read(m.PILOT_PITCH) == (m.OKAY, 8)
    assert model.axi_write(m.PILOT_PITCH, 0x05, strb=0x2) == m.OKAY
    assert model.axi_read(m.PILOT_PITCH) == (m.OKAY, 8)
    assert model.axi_write(m.PILOT_PITCH, 0) == m.OKAY
    assert model.axi_write(m.PILOT_PITCH, 255) == m.OKAY
    assert model.axi_write(m.STATUS, 1) == m.SLVERR
    assert model.axi_write(m.INFO, 1) == m.SLVERR
    assert model.axi_read(0x014) == (m.SLVERR, 0)
    assert model.axi_write(0x3FC, 1) == m.SLVERR


def test_pilot_grid_example_at_pitch_12():
    model = loaded_model(pitch=12, last_row=0, entries=[m.schedule_entry(repeat=3, last=True)])
    model.push_rows(random_rows(4))
    model.axi_write(m.CTRL, 1)
    model.axi_write(m.CTRL, 0)
    grid = [[s for s in range(128) if (128 * d + s) % 12 == 0] for d in range(2)]
    assert grid[0] == list(range(0, 121, 12))
    assert grid[1] == list(range(4, 125, 12))
    model.axi_write(m.CTRL, 1)
    words = model.issue(limit=2)
    pilot_row = model.pilot[0]
    for d, word in enumerate(words):
        first_symbol = 0 if d == 0 else 11
        for n, s in enumerate(grid[d]):
            assert word.slots[s] == (pilot_row >> (4 * ((first_symbol + n) % 16))) & 0xF


def test_qpsk_bit_order_and_held_last_row():
    model = loaded_model(entries=[m.schedule_entry(fmt=m.FORMAT_QPSK, last=True)])
    rows = random_rows(3)
    model.push_rows(rows[:1])
    model.axi_write(m.CTRL, 1)
    assert model.issue() == []
    model.push_rows(rows[1:2])
    words = model.issue()
    assert len(words) == 2
    assert words[0].ctl == 0b0100
    assert words[1].ctl == 0b0100
    for s in range(128):
        assert words[0].slots[s] == (rows[0] >> (2 * s)) & 3
        assert words[1].slots[s] == (rows[0] >> (256 + 2 * s)) & 3
    model.push_rows(rows[2:])
    assert len(model.issue()) == 2


def test_schedule_repeat_last_and_insert():
    entries = [
        m.schedule_entry(insert=True, framing=True, row=3),
        m.schedule_entry(fmt=m.FORMAT_8QAM, repeat=2),
        m.schedule_entry(insert=True, row=5),
        m.schedule_entry(fmt=3, last=True),
    ]
    model = loaded_model(entries=entries)
    model.push_rows(random_rows(12))
    model.axi_write(m.CTRL, 1)
    words = model.issue(limit=12)
    ctls = [w.ctl for w in words]
    assert ctls[:6] == [0b1111, 0b0001, 0b0001, 0b0001, 0b0011, 0b0010]
    assert ctls[6] == 0b1111
    assert words[0].slots == m.slots_of(model.training[3])
    assert words[4].slots == m.slots_of(model.training[5])


def test_wrap_at_entry_127():
    entries = [m.schedule_entry(fmt=m.FORMAT_16QAM) for _ in range(128)]
    model = loaded_model(entries=entries)
    model.push_rows(random_rows(140))
    model.axi_write(m.CTRL, 1)
    words = model.issue(limit=130)
    starts = [n for n, w in enumerate(words) if w.ctl & 4]
    assert starts == [0, 128]


def test_cut_short_resumes_at_next_bit():
    model = loaded_model(pitch=9, entries=[m.schedule_entry(fmt=m.FORMAT_8QAM, repeat=9, last=True)])
    rows = random_rows(20)
    model.push_rows(rows)
    model.axi_write(m.CTRL, 1)
    first = model.issue(limit=3)
    position = model.position
    model.axi_write(m.CTRL, 0)
    assert model.axi_write(m.PILOT_PITCH, 0) == m.OKAY
    model.axi_write(m.CTRL, 1)
    second = model.issue(limit=1)
    assert len(first) == 3
    assert second[0].ctl == 0b0101
    for s in range(128):
        assert second[0].slots[s] == model._bits(position + 3 * s, 3)


def test_pilot_sequence_wraps_at_last_row():
    model = loaded_model(pitch=9, last_row=0, entries=[m.schedule_entry(repeat=7, last=True)])
    model.push_rows(random_rows(8))
    model.axi_write(m.CTRL, 1)
    words = model.issue(limit=4)
    symbols = []
    for d, word in enumerate(words):
        symbols += [word.slots[s] for s in range(128) if (128 * d + s) % 9 == 0]
    row = model.pilot[0]
    assert symbols == [(row >> (4 * (j % 16))) & 0xF for j in range(len(symbols))]


def test_table_byte_writes():
    model = loaded_model()
    before = model.schedule[0]
    assert model.axi_write(m.SCHEDULE_BASE + 4, 0xAABBCCDD, strb=0b0100) == m.OKAY
    assert model.schedule[0] == (before & ~(0xFF << 48)) | (0xBB << 48)
    assert model.axi_write(m.TRAINING_BASE + 64 * 2 + 60, 0x12345678, strb=0) == m.OKAY
    assert model.axi_write(m.CTRL, 1) == m.OKAY
    assert model.axi_write(m.SCHEDULE_BASE, 0) == m.SLVERR
    assert model.axi_read(m.PILOT_BASE) == (m.SLVERR, 0)
    assert model.axi_write(m.PILOT_PITCH, 12) == m.SLVERR


def test_core_reset_discards_rows():
    model = loaded_model(entries=[m.schedule_entry(fmt=m.FORMAT_16QAM, last=True)])
    rows = random_rows(6)
    model.push_rows(rows[:3])
    model.axi_write(m.CTRL, 1)
    assert len(model.issue()) == 2
    model.core_reset_assert()
    assert model.axi_read(m.STATUS) == (m.OKAY, 4)
    assert model.axi_read(m.SCHEDULE_BASE) == (m.SLVERR, 0)
    model.core_reset_release()
    model.push_rows(rows[3:])
    words = model.issue()
    assert len(words) == 2
    assert words[0].data == rows[3]
    assert words[0].ctl == 0b0110


def test_underrun_set_by_a_held_data_word():
    model = loaded_model(entries=[m.schedule_entry(fmt=m.FORMAT_16QAM, last=True)])
    rows = random_rows(6)
    model.push_rows(rows[:4])
    model.axi_write(m.CTRL, 1)
    assert model.axi_read(m.STATUS) == (m.OKAY, 1)
    assert len(model.issue(limit=2)) == 2
    assert model.axi_read(m.STATUS) == (m.OKAY, 1)
    assert len(model.issue()) == 1
    assert model.axi_read(m.STATUS) == (m.OKAY, 9)

    # sticky while the framer runs again and after it stops
    model.push_rows(rows[4:])
    assert len(model.issue()) == 2
    assert model.axi_read(m.STATUS) == (m.OKAY, 9)
    model.axi_write(m.CTRL, 0)
    assert model.axi_read(m.STATUS) == (m.OKAY, 8)


def test_underrun_clear():
    model = loaded_model(entries=[m.schedule_entry(fmt=m.FORMAT_QPSK, last=True)])
    model.push_rows(random_rows(3))
    model.axi_write(m.CTRL, 1)
    model.issue()
    assert model.held

    # a clear while the framer is held loses to the set, with or without ENABLE
    assert model.axi_write(m.CTRL, 3) == m.OKAY
    assert model.axi_read(m.STATUS) == (m.OKAY, 9)
    assert model.axi_write(m.CTRL, 2) == m.OKAY
    assert model.axi_read(m.STATUS) == (m.OKAY, 8)

    # no clear without byte lane 0 or without bit 1
    assert model.axi_write(m.CTRL, 0xFFFF_FFFF, strb=0xE) == m.OKAY
    assert model.axi_write(m.CTRL, 0) == m.OKAY
    assert model.axi_read(m.STATUS) == (m.OKAY, 8)
    assert model.axi_write(m.CTRL, 0x0000_0002, strb=0x1) == m.OKAY
    assert model.axi_read(m.STATUS) == (m.OKAY, 0)
    assert model.axi_read(m.CTRL) == (m.OKAY, 0)

    # a clear while words flow, then an enable that comes straight back to a held word
    model.push_rows(random_rows(4, seed=3))
    assert model.axi_write(m.CTRL, 3) == m.OKAY
    assert model.axi_read(m.CTRL) == (m.OKAY, 1)
    assert len(model.issue(limit=3)) == 3
    assert model.axi_write(m.CTRL, 3) == m.OKAY
    assert model.axi_read(m.STATUS) == (m.OKAY, 1)
    model.issue()
    assert model.axi_read(m.STATUS) == (m.OKAY, 9)


def test_inserted_words_never_set_underrun():
    model = loaded_model(entries=[m.schedule_entry(insert=True, framing=True, row=1, last=True)])
    model.axi_write(m.CTRL, 1)
    words = model.issue(limit=50)
    assert len(words) == 50
    assert model.axi_read(m.STATUS) == (m.OKAY, 1)


def test_underrun_and_resets():
    model = loaded_model()
    model.axi_write(m.CTRL, 1)
    model.issue()
    assert model.axi_read(m.STATUS) == (m.OKAY, 9)
    model.cfg_reset()
    assert model.axi_read(m.STATUS) == (m.OKAY, 8)
    model.core_reset_assert()
    assert model.axi_read(m.STATUS) == (m.OKAY, 4)
    model.core_reset_release()
    assert model.axi_read(m.STATUS) == (m.OKAY, 0)

    # a core reset while enabled clears it, and the restarted framer sets it again
    model.axi_write(m.CTRL, 1)
    model.issue()
    model.core_reset()
    assert model.axi_read(m.STATUS) == (m.OKAY, 1)
    model.issue()
    assert model.axi_read(m.STATUS) == (m.OKAY, 9)


def test_described_info_refuses_a_description_without_it():
    import json
    import tempfile
    from pathlib import Path

    with tempfile.TemporaryDirectory() as folder:
        design = Path(folder) / "design.json"
        for defines, message in (({}, "no INFO value"), ({"TXF_INFO": "32'h2007_0814"}, "does not end in")):
            design.write_text(json.dumps({"bench": {"defines": defines}}))
            try:
                m.described_info(design)
            except ValueError as error:
                assert message in str(error)
            else:
                raise AssertionError(f"{defines} accepted")


if __name__ == "__main__":
    count = 0
    for name, check in sorted(globals().items()):
        if name.startswith("test_") and callable(check):
            check()
            count += 1
    print(f"{count} passed, 0 failed")

