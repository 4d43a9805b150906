import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import burgee_model as bm


def ovsf_tree(q, k):
    if q == 1:
        return [1]
    parent = ovsf_tree(q // 2, k // 2)
    if k % 2 == 0:
        return parent + parent
    return parent + [-c for c in parent]


def one_tap(value, antenna=0, tap=0):
    taps = [[(0, 0)] * 16 for _ in range(2)]
    taps[antenna][tap] = value
    return taps


def test_ovsf_rows_match_tree():
    for n in range(5):
        q = 1 << n
        for k in range(q):
            chips = [-1 if bm.ovsf_negative(q, k, m) else 1 for m in range(q)]
            assert chips == ovsf_tree(q, k), (q, k)


def test_ovsf_rows_by_hand():
    assert ovsf_tree(4, 1) == [1, 1, -1, -1]
    assert ovsf_tree(4, 2) == [1, -1, 1, -1]
    assert [bm.ovsf_negative(4, 3, m) for m in range(4)] == [False, True, True, False]


def test_one_tap_one_code():
    resp = bm.responses([(16, 0, 0)], 0, one_tap((100, 0)), 0)
    chips = resp[0][0]
    assert chips[0] == (0, 100)
    assert chips[1] == (-100, 0)
    assert chips[2] == (0, -100)
    assert chips[3] == (100, 0)
    assert chips[4] == (0, 100)
    assert all(c == (0, 0) for c in chips[16:])
    assert all(c == (0, 0) for c in resp[0][1])


def test_first_chip_rotation():
    plain = bm.responses([(16, 0, 0)], 0x0000, one_tap((100, 0)), 0)[0][0]
    flipped = bm.responses([(16, 0, 0)], 0x0001, one_tap((100, 0)), 0)[0][0]
    assert plain[0] == (0, 100)
    assert flipped[0] == (0, -100)
    assert plain[1:] == flipped[1:]


def test_symbol_offset_sf4():
    scrambling = 0b0000_0000_0010_0000
    resp = bm.responses(bm.columns_of([(4, 1)]), scrambling, one_tap((0, 50), tap=2), 0)
    column = resp[1][0]
    assert all(c == (0, 0) for p, c in enumerate(column) if not 6 <= p < 10)
    # m = 0 takes v(5) = j, as bit 4 of the code is clear
    assert column[6] == (-50, 0)
    # m = 1 takes v(6) = j^6 v'(6) = 1
    assert column[7] == (0, 50)
    # m = 2 takes v(7) = -j and an OVSF chip of -1
    assert column[8] == (-50, 0)


def test_sf1_uses_each_scrambling_chip():
    scrambling = 0xA5C3
    resp = bm.responses(bm.columns_of([(1, 0)]), scrambling, one_tap((7, 0)), 0)
    for s in range(16):
        i = s + 1
        phase = (i % 4 + 2 * ((scrambling >> s) & 1)) % 4
        assert resp[s][0][s] == bm.rotate((7, 0), phase)


def test_round_and_saturate():
    assert bm.round_shift(8, 4) == 1
    assert bm.round_shift(7, 4) == 0
    assert bm.round_shift(-8, 4) == 0
    assert bm.round_shift(-9, 4) == -1
    assert bm.round_shift(40000, 0) == 2047
    assert bm.round_shift(-40000, 3) == -2048
    assert bm.round_shift(5, 0) == 5


def test_saturation_case():
    taps = [[(2047, -2048)] * 16, [(-2048, 2047)] * 16]
    resp = bm.responses([(16, 0, 0)], 0xFFFF, taps, 0)
    values = [v for a in range(2) for c in resp[0][a] for v in c]
    assert 2047 in values and -2048 in values
    resp4 = bm.responses([(16, 0, 0)], 0xFFFF, taps, 4)
    values4 = [v for a in range(2) for c in resp4[0][a] for v in c]
    assert all(-2048 <= v <= 2047 for v in values4)
    assert 2047 not in values4


def test_lag0_hermitian():
    taps = [[((37 * w) % 200 - 100, (11 * w) % 90 - 45) for w in range(16)] for _ in range(2)]
    taps[1] = [(im, -re) for re, im in taps[0]]
    resp = bm.responses(bm.columns_of([(4, 2), (8, 1), (16, 9)]), 0x3C5A, taps, 2)
    count = len(resp)
    for i in range(count):
        for j in range(count):
            a = bm.gram_entry(resp, 0, i, j)
            b = bm.gram_entry(resp, 0, j, i)
            assert a == (b[0], -b[1])
        assert bm.gram_entry(resp, 0, i, i)[1] == 0


def test_gram_fits_31_bits():
    taps = [[(2047, 2047)] * 16 for _ in range(2)]
    resp = bm.responses([(1, 0, s) for s in range(2)], 0, taps, 0)
    re, im = bm.gram_entry(resp, 0, 0, 0)
    assert re == sum(r * r + q * q for a in range(2) for r, q in resp[0][a])
    assert -(1 << 30) <= re < (1 << 30)
    word = bm.pack_gram((-5, 3))
    assert word >> 32 == 0xFFFFFFFB and word & 0xFFFFFFFF == 3


def test_gram_addresses_cover_392():
    addresses = bm.gram_addresses(16, 1)
    assert len(addresses) == 392
    assert len(set(addresses)) == 392
    assert all(a >> 9 == 1 for a in addresses)


def job_accepted(codes, count=None, tag=3, extra=None, drop=0):
    frame = bm.job_frame(tag, codes, 0x1234, count)
    words = [w for w, _ in frame]
    if extra is not None:
        words.append(extra)
    if drop:
        words = words[:-drop]
    return bm.decode_job(words)[0]


def test_job_rules():
    assert job_accepted([(16, 3)])
    assert job_accepted([(16, k) for k in range(16)])
    assert job_accepted([(1, 0)])
    assert not job_accepted([(16, 3), (16, 3)])
    assert not job_accepted([(8, 0), (16, 0)])
    assert not job_accepted([(16, 1), (8, 0)])
    assert not job_accepted([(4, 4)])
    assert not job_accepted([])
    assert not job_accepted([(16, 0)] * 4, count=17)
    assert not job_accepted([(16, 1)], extra=0)
    assert not job_accepted([(16, k) for k in range(8)], drop=1)
    words = [bm.header_word(1, 1, 0), (5 << 4) | 0]
    assert not bm.decode_job(words)[0]
    words = [bm.header_word(1, 1, 0), (1 << 31) | (4 << 4) | 2]
    assert not bm.decode_job(words)[0]
    words = [bm.header_word(1, 2, 0), (0xFF << 16) | (4 << 12) | (0x80 | (4 << 4) | 1)]
    assert bm.decode_job(words)[0]
    assert bm.decode_job(words)[3] == [(16, 1), (16, 0)]


def feed_job(model, frame):
    events = []
    for word, last in frame:
        events += model.job_word(word, last)
    return events


def feed_set(model, frame):
    events = []
    for data, tag, last in frame:
        events += model.est_word(data, tag, last)
    return events


def test_pairing_table():
    taps = one_tap((10, 0))
    model = bm.Burgee()
    assert feed_job(model, bm.job_frame(5, [(16, 1)], 0)) == []
    assert feed_set(model, bm.estimate_frame(4, taps)) == []
    assert model.store is None
    events = feed_set(model, bm.estimate_frame(5, taps))
    assert [e[0] for e in events] == ["slot"]

    assert feed_set(model, bm.estimate_frame(7, taps)) == []
    events = feed_job(model, bm.job_frame(6, [(16, 1)], 0))
    assert events == [("reject",)]
    assert model.job_buffer is None and model.store["tag"] == 7

    events = feed_job(model, bm.job_frame(7, [(16, 1), (16, 1)], 0))
    assert events == [("reject",)]
    assert model.job_buffer is None and model.store is None
    assert model.rejects == 2

    assert feed_job(model, [(0x1234, False), (0x55, True)]) == []
    assert feed_set(model, bm.estimate_frame(8, taps, length=20)) == []
    assert model.store is None

    events = feed_job(model, bm.job_frame(0, [(16, 1)], 0))
    assert events == []
    events = feed_set(model, bm.estimate_frame(1, taps))
    assert events == [("reject",)]
    assert model.store["tag"] == 1


def test_tag_distance():
    taps = one_tap((10, 0))
    model = bm.Burgee()
    feed_job(model, bm.job_frame(2, [(16, 1)], 0))
    feed_set(model, bm.estimate_frame(10, taps))
    assert model.store is None
    events = feed_set(model, bm.estimate_frame(9, taps))
    assert events == [("reject",)]


def test_config_capture():
    model = bm.Burgee()
    model.ring_update(2)
    model.ring_update(6)
    model.core_reset()
    assert model.core_cfg == 6
    model.ring_reset()
    assert model.core_cfg == 4
    assert model.status == 4


def test_reject_count_holds():
    model = bm.Burgee()
    for count in range(1, 41):
        feed_job(model, [(bm.header_word(count & 15, 0, 0), True)])
        feed_set(model, bm.estimate_frame(count & 15, one_tap((10, 0))))
        model.ring_update(3)
        assert model.status == (min(count, 31) << 3) | 3, count
    model.core_reset()
    model.ring_update(3)
    assert model.status == 3


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except AssertionError as error:
                failed += 1
                print("FAIL", name, error)
    sys.exit(1 if failed else 0)
