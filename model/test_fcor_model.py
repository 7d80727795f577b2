"""Unit tests of the reference model."""

import random

import pytest

import fcor_model as fm

# seed_reset of rows 0, 1, 64 and 127 as the package function gives them in the simulator
PACKAGE_SEEDS = {0: 0x07CE91E5906136, 1: 0x455B866AFF6B40, 64: 0xA885DDE61E0926, 127: 0x902125257BE637}

SYN = fm.FLAG_SYN
ACK = fm.FLAG_ACK


def place(key, seeds=None):
    value = fm.h3(key, seeds or fm.reset_seeds())
    return fm.shard_of(value), fm.set_of(value), fm.rows_of(value)


def keys_in_one_set(count, seed=5):
    rng = random.Random(seed)
    target = None
    found = []
    while len(found) < count:
        key = rng.getrandbits(128)
        shard, set_index, _ = place(key)
        if target is None:
            target = (shard, set_index)
        if (shard, set_index) == target:
            found.append(key)
    return found


def model_with(threshold=1, **registers):
    model = fm.Model()
    model.write(fm.REG_THRESHOLD, threshold, 0, 10)
    cycle = 20
    for name, value in registers.items():
        model.write(getattr(fm, "REG_" + name.upper()), value, cycle, cycle + 10)
        cycle += 20
    return model


# hashing

def test_seed_reset_matches_package():
    for row, value in PACKAGE_SEEDS.items():
        assert fm.seed_reset(row) == value


def test_table_hash_equals_bitwise_h3():
    rng = random.Random(1)
    seeds = fm.reset_seeds()
    hasher = fm.Hasher(seeds)
    for _ in range(200):
        a, b = rng.getrandbits(128), rng.getrandbits(128)
        assert hasher(a) == fm.h3(a, seeds)
        assert hasher(a ^ b) == hasher(a) ^ hasher(b)
    changed = hasher.with_row(9, 0x123)
    assert changed(1 << 9) == 0x123
    assert changed(1 << 10) == hasher(1 << 10)


def test_hash_fields():
    value = (0x3FF << 46) | (0x155 << 16) | 0xFFFF
    assert fm.shard_of(value) == 5
    assert fm.shard_of(0x2AAA) == 0 and fm.shard_of(0x2AAB) == 1
    assert fm.set_of(value) == 0x3F
    assert fm.rows_of(value) == (0x155, 0, 0, 0x3FF)
    assert fm.split_index(0x2F7) == (2, 0x3D, 3)


# counting

def test_counters_saturate_and_count_both_keys():
    model = fm.Model(epoch_start=10 ** 6)
    a, b = 0x11, 0x22
    for cycle in range(100, 100 + 70000):
        model.accept(cycle, a, b)
    result = model.result()
    shard, _, rows = place(a)
    assert result.counter(shard, 0, rows[0]) == (65535, 65535)
    shard, _, rows = place(b)
    low, high = result.counter(shard, 2, rows[2])
    assert low == high == 65535


def test_halving_at_each_tick_and_idle_epochs():
    # first expiry at cycle 300, then every 256 cycles
    model = fm.Model(epoch_start=300 - 65536)
    model.write(fm.REG_EPOCH_LEN, 10, 0, 20)
    assert fm.Model().epoch_start == 5
    key = 0xBEEF
    for cycle in range(100, 111):
        model.accept(cycle, key, key + 1)
    model.accept(305, key, key + 1)
    model.accept(1100, key, key + 1)
    result = model.result()
    shard, _, rows = place(key)
    assert result.ticks[:3] == [300, 556, 812]
    assert result.counter(shard, 1, rows[1], cycle=299) == (11, 11)
    assert result.counter(shard, 1, rows[1], cycle=300) == (5, 5)
    assert result.counter(shard, 1, rows[1], cycle=306) == (6, 6)
    # three ticks pass before cycle 1100: 6 -> 3 -> 1 -> 0, then one more
    assert result.counter(shard, 1, rows[1]) == (1, 1)


def test_estimate_window_between_lanes():
    model = model_with(threshold=3)
    key = 0x77
    model.accept(100, key, 0x1)
    model.accept(150, 0x2, key)
    model.accept(300, key, 0x3)
    result = model.result()
    assert result.estimate(0, 0) == (1, 2)
    assert result.estimate(1, 1) == (1, 2)
    assert result.estimate(2, 0) == (3, 3)
    assert result.lookup(2, 0) == "yes"
    assert result.lookup(0, 0) == "no"


def test_source_equal_to_destination_counts_twice():
    model = model_with(threshold=2)
    model.accept(100, 0x5, 0x5)
    model.accept(300, 0x6, 0x7)
    result = model.result()
    shard, _, rows = place(0x5)
    assert result.counter(shard, 3, rows[3]) == (2, 2)
    assert result.estimate(0, 0) == (1, 2)
    assert result.estimate(0, 1) == (1, 2)
    assert result.lookup(0, 0) == result.lookup(0, 1) == "maybe"
    assert result.status(shard, "LOOKUPS") == (0, 2)
    assert result.status(shard, "PROMOTIONS") == (0, 1)


def test_single_lane_orders_source_first():
    model = fm.Model(lanes=1)
    model.write(fm.REG_THRESHOLD, 2, 0, 10)
    model.accept(100, 0x5, 0x5)
    result = model.result()
    assert result.estimate(0, 0) == (1, 1)
    assert result.estimate(0, 1) == (2, 2)


# key table and contexts

def test_promotion_replaces_the_way_not_used_last():
    a, b, c = keys_in_one_set(3)
    shard, set_index, _ = place(a)
    model = model_with(threshold=1)
    model.accept(100, a, 0x1000)
    model.accept(200, b, 0x1001)
    model.accept(300, b, 0x1002)
    model.accept(400, c, 0x1003)
    result = model.result()
    assert result.key_table(shard, set_index) == {(c, b)}
    certain, possible = result.promotions(shard)
    assert {(k, i) for k, i, _ in certain if k in (a, b, c)} == {(a, 0), (b, 1), (c, 3)}
    assert certain == possible


def test_syn_flood_alert_and_window_clear():
    model = model_with(threshold=1, syn_min=3, window_len=5)
    key = 0xCAFE
    for n in range(12):
        model.accept(100 + 100 * n, key, 0x9000 + n, flags=SYN, time=n)
    result = model.result()
    alerts = [e.alert for e in result.alerts]
    assert all(e.certain for e in result.alerts)
    assert [(a.time, a.syn, a.syn_flood, a.empty_flood) for a in alerts] == [(2, 3, True, False), (7, 3, True, False)]
    assert result.contexts(key) == {fm.Context(2, 0, 0, 2, False)}
    assert fm.Alert.from_data(alerts[0].data) == alerts[0]


def test_empty_flood_and_ack_saturation_in_alert():
    model = model_with(threshold=1, empty_min=3, window_len=200)
    key = 0xD00D
    for n in range(300):
        model.accept(100 + 100 * n, key, 0x9000 + n, flags=ACK, time=n)
    alert = model.result().alerts[0].alert
    assert (alert.time, alert.ack, alert.empty_flood, alert.syn_flood) == (2, 3, True, False)
    context = fm.Context(0, 300, 0, 10, False)
    assert fm.Alert(key, 0, 0, min(context.ack, 255), 0, False, True).data >> 176 & 0xFF == 255


# alert checks

def alerting_model():
    model = model_with(threshold=1, syn_min=2, window_len=4)
    key = 0xF00
    for n in range(12):
        model.accept(100 + 100 * n, key, 0x9000 + n, flags=SYN, time=n)
    return model.result()


def test_check_accepts_the_expected_stream_and_fails_on_bad_input():
    result = alerting_model()
    expected = [e.alert.data for e in result.alerts]
    assert len(expected) == 3
    assert result.check_alerts(expected, drops={s: 0 for s in range(6)}) == []
    assert result.check_alerts(expected[1:]) != []
    assert result.check_alerts(expected + expected[:1]) != []
    wrong = fm.Alert.from_data(expected[0])._replace(syn=9).data
    assert result.check_alerts([wrong] + expected[1:]) != []


def test_backpressure_drop_then_raise_again():
    result = alerting_model()
    shard = result.alerts[0].shard
    first = result.alerts[0].alert
    again = first._replace(time=first.time + 1, syn=first.syn + 1)
    rest = [e.alert for e in result.alerts[1:]]
    assert result.check_alerts([again] + rest, drops={shard: 1}, backpressure=True) == []
    assert result.check_alerts([again] + rest, drops={shard: 2}, backpressure=True) != []
    assert result.check_alerts([again] + rest, backpressure=False) != []


# register writes during traffic

def test_threshold_write_window_gives_possible_alerts():
    model = fm.Model()
    model.write(fm.REG_SYN_MIN, 1, 0, 10)
    key = 0xABC
    for n in range(8):
        model.accept(100 + 10 * n, key, 0x5000 + n, flags=SYN, time=n)
    model.write(fm.REG_THRESHOLD, 4, 115, 145)
    result = model.result()
    times = sorted(e.alert.time for e in result.alerts)
    assert times == [3, 4, 5]
    assert not any(e.certain for e in result.alerts)
    for time in times:
        alert = next(e.alert for e in result.alerts if e.alert.time == time)
        assert result.check_alerts([alert]) == []
    assert result.check_alerts([]) != []


def test_register_read_windows():
    model = fm.Model()
    first = model.read(fm.REG_THRESHOLD, 5, 8)
    model.write(fm.REG_THRESHOLD, 77, 10, 30)
    during = model.read(fm.REG_THRESHOLD, 12, 40)
    after = model.read(fm.REG_THRESHOLD, 50, 60)
    ident = model.read(fm.REG_ID, 50, 60)
    model.accept(400, 0x1, 0x2)
    shard, _, rows = place(0x1)
    address = fm.REG_SHARD_BASE + fm.SHARD_SPAN * shard + 0x1000 + 0x400 * 3 + rows[3]
    counter = model.read(address, 450, 470)
    settled = model.read(address, 600, 640)
    conflicts = model.read(fm.REG_SHARD_BASE + 2, 600, 640)
    result = model.result()
    assert result.read_allowed(first).values == {1024}
    assert result.read_allowed(during).values == {1024, 77}
    assert result.read_allowed(after).values == {77}
    assert 0x46434F52 in result.read_allowed(ident)
    assert (result.read_allowed(counter).low, result.read_allowed(counter).high) == (0, 1)
    assert (result.read_allowed(settled).low, result.read_allowed(settled).high) == (1, 1)
    assert result.read_allowed(conflicts) is None


def test_epoch_len_write_at_an_expiry_gives_two_schedules():
    model = fm.Model(epoch_start=300 - 65536)
    model.write(fm.REG_EPOCH_LEN, 300, 0, 20)
    model.write(fm.REG_EPOCH_LEN, 500, 590, 610)
    model.idle_until(2000)
    with pytest.raises(fm.AmbiguousSchedule):
        model.result()
    schedules = sorted(r.ticks[:4] for r in model.results())
    assert schedules == [[300, 600, 900, 1400], [300, 600, 1100, 1600]]


def test_command_line(tmp_path, capsys):
    stimulus = tmp_path / "case.stim"
    stimulus.write_text("write 0x3 1 0 10\nwrite 0x4 1 20 30\n"
                        "desc 100 0x10 0x20 0x02 0 7\ncounter 0 0 0\nread 0x0 40 50\n")
    assert fm.main([str(stimulus)]) == 0
    out = capsys.readouterr().out
    assert "alert certain" in out and "time 7" in out
    stimulus.write_text("desc 100 0x10\n")
    assert fm.main([str(stimulus)]) == 1
