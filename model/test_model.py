import cmath
import math
import os
import random
import subprocess
import sys
import tempfile
from pathlib import Path

import atr_model
import gen_cases
from atr_model import Channel, Receiver, chan_addr, recip_scale, run
from gen_cases import ctrl_word
from gen_roms import reciprocal


def carrier(pairs, freq, amplitude=100, phase=0.0):
    samples = []
    for t in range(pairs):
        turns = (freq / (1 << 32) * t) % 1.0
        value = amplitude * cmath.exp(1j * (2 * math.pi * turns + phase))
        samples.append((round(value.real), round(value.imag), 0, 0))
    return samples


def with_difference(samples, ratio):
    result = []
    for si, sq, _, _ in samples:
        delta = complex(si, sq) * ratio
        result.append((si, sq, round(delta.real), round(delta.imag)))
    return result


def single_channel_setup(freq, ctrl, lock_min=1000, ratio=16, period=8, word=0x40000000):
    return [(atr_model.REG_DEC_RATIO, ratio - 1), (atr_model.REG_INT_PERIOD, period - 1),
            (chan_addr(0, atr_model.CHAN_FREQ), freq),
            (chan_addr(0, atr_model.CHAN_CTRL), ctrl),
            (chan_addr(0, atr_model.CHAN_LOCK_MIN), lock_min)] + [
            (atr_model.table_addr(0, index), word) for index in range(256)]


# CHECKS

def phasor_errors(phasor):
    errors = []
    for index in range(256):
        angle = 2 * math.pi * index / 256
        want = (round(2047 * math.cos(angle)), round(2047 * math.sin(angle)))
        if phasor(index) != want:
            errors.append((index, phasor(index), want))
    return errors


def recip_errors(table, width, shift, low=-0.0056, high=0.0039):
    # The seed is floored, so the error runs from -0.56% to +0.39%.
    errors = []
    num = 1 << 20
    for den in range(1, 1 << width, 1 if width <= 16 else 251):
        zeros = width - den.bit_length()
        seed = ((den << zeros) >> (width - 8)) & 0x7F
        e = zeros - width - 8 + shift
        q = num * table[seed]
        got = q << e if e >= 0 else q >> -e
        want = num * (1 << shift) / den
        if not (1 + low) * want - 1 <= got <= (1 + high) * want:
            errors.append((den, got, want))
    return errors


# TESTS

def test_phasor_table():
    assert phasor_errors(atr_model.phasor) == []


def test_phasor_check_catches_swapped_quadrant():
    def wrong(index):
        c, s = atr_model.phasor(index)
        return (-c, s) if index >> 6 == 1 else (c, s)
    assert len(phasor_errors(wrong)) == 63


def test_recip_scale_error():
    assert recip_errors(reciprocal(), 16, 0) == []
    assert recip_errors(reciprocal(), 24, 12) == []


def test_recip_check_catches_shifted_table():
    shifted = reciprocal()[1:] + [255]
    assert recip_errors(shifted, 16, 0)


def test_recip_scale_floors_negative():
    assert recip_scale(5, 1, 16, 0) == 4
    assert recip_scale(-5, 1, 16, 0) == -5


def test_cic_gain_on_dc():
    channel = Channel()
    channel.ctrl = 3
    ratio = 8
    for pair in range(1, 5 * ratio + 1):
        channel.step(pair, (100, -50, 0, 0), pair % ratio == 0, False)
    zsi, zsq, _, _ = channel.last_z
    mixed_i = (100 * 2047) >> 11
    mixed_q = (-50 * 2047) >> 11
    assert abs(zsi - mixed_i * ratio ** 3 / 8) <= 2
    assert abs(zsq - mixed_q * ratio ** 3 / 8) <= 2


def test_z_saturates():
    channel = Channel()
    for pair in range(1, 41):
        channel.step(pair, (100, -100, 0, 0), pair % 8 == 0, False)
    assert channel.last_z[:2] == (32767, -32768)


def test_lock_window():
    freq = 0x0C000000
    locked = []
    for phase in (0.40, 0.52):
        periods = run({"channels": 1}, single_channel_setup(freq, 4), carrier(4 * 128, freq, phase=phase), [])
        locked.append(periods[-1]["lock_status"])
    assert locked == [1, 0]


def test_period_length():
    setup = single_channel_setup(0, 4, ratio=5, period=7)
    periods = run({"channels": 1}, setup, carrier(3 * 35 + 10, 0), [])
    assert [(p["first_pair"], p["last_pair"]) for p in periods] == [(1, 35), (36, 70), (71, 105)]


def test_short_period_refused():
    try:
        run({"channels": 1}, single_channel_setup(0, 4, ratio=2, period=11), carrier(64, 0), [])
    except ValueError:
        return
    raise AssertionError("a period of 22 pairs was modelled")


def test_shadow_write_acts_next_period():
    setup = single_channel_setup(0, 4, ratio=4, period=8)
    writes = [(40, atr_model.REG_DEC_RATIO, 7), (41, atr_model.REG_INT_PERIOD, 3)]
    periods = run({"channels": 1}, setup, carrier(32 * 2 + 32 * 3, 0), writes)
    assert [(p["R"], p["P"]) for p in periods] == [(4, 8), (4, 8), (8, 4), (8, 4), (8, 4)]


def test_freq_write_acts_next_period():
    setup = single_channel_setup(0x10000000, 4, ratio=4, period=8)
    writes = [(40, chan_addr(0, atr_model.CHAN_FREQ), 0x20000000)]
    periods = run({"channels": 1}, setup, carrier(4 * 32, 0x10000000), writes)
    assert [p["channels"][0]["SNAP"] for p in periods] == [0x1000, 0x1000, 0x2000, 0x2000]


def test_edge_write_placement():
    setup = single_channel_setup(0, 4, ratio=4, period=8)[:5]
    freq = chan_addr(0, atr_model.CHAN_FREQ)
    table = atr_model.table_addr(0, 7)
    cases = [(atr_model.REG_DEC_RATIO, 0xF, -1, 31), (atr_model.REG_INT_PERIOD, 0xF, 0, 32),
             (freq, 0xF, 0, 31), (freq, 0xF, 1, 32), (freq, 0x4, -3, 31), (freq, 0x4, -2, 32),
             (table, 0xF, 1, 31), (table, 0xF, 2, 32)]
    for addr, strobe, offset, pair in cases:
        writes = gen_cases.place_edge_writes(setup, [], [(1, offset, addr, 5, strobe)], 96)
        assert writes == [(pair, addr, 5, strobe)], (hex(addr), strobe, offset, writes)


def test_partial_run_write():
    setup = single_channel_setup(0x12345678, 4, ratio=4, period=8)
    writes = [(40, chan_addr(0, atr_model.CHAN_FREQ), 0xAABBCCDD, 0x4)]
    periods = run({"channels": 1}, setup, carrier(4 * 32, 0x12345678), writes)
    assert [p["channels"][0]["SNAP"] for p in periods] == [0x1234, 0x1234, 0x12BB, 0x12BB]


def test_run_clear():
    setup = single_channel_setup(0x12345678, 4, lock_min=100, ratio=4, period=8)
    samples = carrier(4 * 32, 0x12345678)
    whole = run({"channels": 1}, setup, samples, [])
    ends = []
    for pair in (63, 64, 65):
        stopped = run({"channels": 1}, setup, samples, [(pair, atr_model.REG_CTRL, 0)])
        assert stopped == whole[:len(stopped)]
        ends.append(len(stopped))
    assert ends == [1, 1, 2]


def test_run_clear_placement():
    offsets = (-3, -2, -1, 0, 6, 7, 20)
    assert [gen_cases.run_clear_pair(96, offset) for offset in offsets] == [95, 95, 96, 96, 96, 97, 97]


def test_register_field_limits():
    receiver = Receiver(1)
    receiver.write(atr_model.REG_DEC_RATIO, 0)
    receiver.write(chan_addr(0, atr_model.CHAN_CTRL), 0xFFFFFFFF)
    channel = receiver.channels[0]
    assert receiver.shadow_r == 2
    assert (channel.cic_shift, channel.kp_shift, channel.ki_shift, channel.loop_en) == (14, 31, 31, 1)


def test_loop_delay():
    channel = Channel()
    channel.freq_shadow = 0x01000000
    channel.ctrl = ctrl_word(4, loop_en=True)
    steps = []
    for pair in range(1, 41):
        before = channel.ph
        channel.step(pair, (0, 900, 0, 0), pair % 4 == 0, False)
        steps.append((channel.ph - before) & atr_model.MASK32)
    assert steps[:11] == [0x01000000] * 11
    assert steps[11] != 0x01000000


def test_locks_on_frequency():
    freq = 0x12345678
    ctrl = ctrl_word(4, 9, 5, True)
    periods = run({"channels": 1}, single_channel_setup(freq, ctrl), carrier(6 * 128, freq), [])
    assert all(p["channels"][0]["LOCKED"] for p in periods[1:])
    assert all(abs(p["channels"][0]["SNAP"] - (freq >> 16)) <= 1 for p in periods)


def test_loop_pulls_in_offset():
    freq = 0x30000000
    offset = 0x00040000
    ctrl = ctrl_word(4, 9, 5, True)
    periods = run({"channels": 1}, single_channel_setup(freq, ctrl), carrier(10 * 128, freq + offset, phase=1.0), [])
    last = periods[-1]["channels"][0]
    assert last["LOCKED"]
    assert abs(last["SNAP"] - ((freq + offset) >> 16)) <= 1


def test_pointing_error_recovered():
    freq = 0x2468ACE0
    ctrl = ctrl_word(4, 9, 5, True)
    coupling = cmath.exp(0.7j)
    correction = 0.9 * cmath.exp(-0.7j)
    word = (round(correction.real * 32768) & 0xFFFF) << 16 | (round(correction.imag * 32768) & 0xFFFF)
    samples = with_difference(carrier(6 * 128, freq, phase=0.4), (0.25 - 0.1j) * coupling)
    noise = 1
    for index, (si, sq, di, dq) in enumerate(samples):
        noise = (noise * 1103515245 + 12345) & 0x7FFFFFFF
        samples[index] = (si, sq + (noise >> 16) % 9 - 4, di, dq)
    last = run({"channels": 1}, single_channel_setup(freq, ctrl, word=word), samples, [])[-1]
    channel = last["channels"][0]
    assert channel["LOCKED"] and channel["WGT"] > 0

    # The mixer's floor adds -0.5 LSB to every mixed rail, an offset at the channel's own DC that
    # pulls the smaller difference rails by about 2% here.
    assert abs(channel["EAZ"] - 0.9 * 0.25 * 4096) < 0.04 * 922
    assert abs(channel["EEL"] + 0.9 * 0.1 * 4096) < 0.04 * 922
    assert abs(last["err_az"] - channel["EAZ"]) <= 0.006 * abs(channel["EAZ"]) + 1


def test_band_edge_index():
    receiver = Receiver(1)
    for word in range(256):
        receiver.write(atr_model.TABLE_BASE + 4 * word, (word + 1) << 20 | (word + 1) << 4)
    receiver.channels[0].hold.update(CORR_I=1 << 15, PWR_I=1 << 12)
    receiver.channels[0].snap = 0x7F80
    result = receiver.back_end()["channels"][0]
    assert (result["IDX"], result["WI"]) == (255, 256 << 4)
    receiver.channels[0].snap = 0x0000
    assert receiver.back_end()["channels"][0]["WI"] == 129 << 4


def test_muted_sum_gives_zero():
    ctrl = ctrl_word(4, 9, 5, True)
    samples = [(0, 0, di, dq) for di, dq, _, _ in carrier(4 * 128, 0x1000000, 300)]
    periods = run({"channels": 1}, single_channel_setup(0x1000000, ctrl, lock_min=0), samples, [])
    assert all((p["err_az"], p["err_el"], p["err_quality"], p["lock_status"]) == (0, 0, 0, 0) for p in periods)


def test_unwritten_table_word_is_reported():
    setup = single_channel_setup(0, 4)[:5]
    try:
        run({"channels": 1}, setup, carrier(128, 0), [])
    except KeyError:
        return
    raise AssertionError("read of an unwritten table word went unnoticed")


CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = Path(__file__).resolve().parent / "gen_cases.py"


def case_name(builder):
    return builder.__name__.removeprefix("case_")


def written_case(builder):
    # The case's own settings come from its builder, the results from replaying its files.
    case = builder(random.Random(0))
    gen_cases.copy_channels(case)
    setup, samples, writes, _ = gen_cases.load(CASES / case_name(builder))
    periods = run({"channels": gen_cases.case_channels(setup)}, setup, samples, writes)
    return case, setup, periods


def test_cases_replay():
    for builder in gen_cases.BUILDERS:
        expected, modelled = gen_cases.replay(CASES / case_name(builder))
        assert expected == modelled, case_name(builder)


def test_cases_follow_package():
    for builder in gen_cases.BUILDERS:
        setup, _, _, _ = gen_cases.load(CASES / case_name(builder))
        assert gen_cases.case_channels(setup) == atr_model.CHANNELS, case_name(builder)


def test_cases_pass_their_checks():
    if gen_cases.CHANNELS != atr_model.CHANNELS:
        raise AssertionError(f"run without {gen_cases.OVERRIDE}, the cases follow the package")
    for builder in gen_cases.BUILDERS:
        case, setup, periods = written_case(builder)
        assert gen_cases.check(case, setup, periods) == [], case_name(builder)
        if case.run_clears:
            _, samples, _, _ = gen_cases.load(CASES / case_name(builder))
            assert gen_cases.run_clear_problems(case, setup, samples, periods) == [], case_name(builder)


def test_case_checks_catch_faults():
    case, setup, periods = written_case(gen_cases.case_workload)
    weak = case.never_locked[0]
    periods[-1]["lock_status"] |= 1 << weak
    assert f"channel {weak} locks" in gen_cases.check(case, setup, periods)

    case, setup, periods = written_case(gen_cases.case_band_edges)
    dropped = atr_model.table_addr(0, 126)
    problems = gen_cases.check(case, [(addr, data) for addr, data in setup if addr != dropped], periods)
    assert any("lacks words [126]" in problem for problem in problems)

    case, setup, periods = written_case(gen_cases.case_midperiod)
    case.run_writes = [(pair, addr, data) for pair, addr, data in case.run_writes
                       if addr != atr_model.REG_INT_PERIOD]
    assert gen_cases.check(case, setup, periods) == ["INT_PERIOD is not written in mid-period"]

    case, setup, periods = written_case(gen_cases.case_status_edges)
    periods[3]["lock_status"] = periods[2]["lock_status"]
    assert gen_cases.check(case, setup, periods) == [f"LOCK_STATUS unchanged at the period ending at pair {periods[3]['last_pair']}",
                                                     f"LOCK_STATUS unchanged at the period ending at pair {periods[4]['last_pair']}"]

    # A table write of the word's own value
    case, setup, periods = written_case(gen_cases.case_table_edges)
    _, samples, _, _ = gen_cases.load(CASES / "table_edges")
    case.edge_writes = [gen_cases.unpack_edge_write(word) for word in gen_cases.read_hex(CASES / "table_edges" / "edge_writes.hex")]
    period, offset, addr, _, strobe = case.edge_writes[1]
    case.edge_writes[1] = (period, offset, addr, dict(setup)[addr], strobe)
    periods = run({"channels": gen_cases.CHANNELS}, setup, samples,
                  gen_cases.place_edge_writes(setup, case.run_writes, case.edge_writes, len(samples)))
    problems = gen_cases.hidden_edge_writes(case, setup, samples, periods)
    assert problems == [f"write to 0x{addr:04X} at L +2 of period 2 gives the same results in the other period"], problems

    # A clear placed one edge late, and a restart that a kept state would not change
    case, setup, periods = written_case(gen_cases.case_run_edges)
    _, samples, _, _ = gen_cases.load(CASES / "run_edges")
    case.run_clears = [(3, 7)]
    placement = gen_cases.run_clear_pair
    gen_cases.run_clear_pair = lambda last, offset: last
    try:
        problems = gen_cases.run_clear_problems(case, setup, samples, periods)
    finally:
        gen_cases.run_clear_pair = placement
    assert problems == ["RUN clear at L +7 of period 3 leaves 2 merged errors, 3 expected"], problems
    case, setup, periods = written_case(gen_cases.case_muted_sum)
    _, samples, _, _ = gen_cases.load(CASES / "muted_sum")
    case.run_clears = [(2, 0)]
    assert gen_cases.run_clear_problems(case, setup, samples, periods) == [
        "a restart after the RUN clear at L +0 of period 2 that keeps the channels' state gives the same first merged error"]

    case, setup, periods = written_case(gen_cases.case_saturation)
    for period in periods:
        period["MEAN_AZ"] = max(-32767, min(32767, period["MEAN_AZ"]))
        period["MEAN_EL"] = max(-32767, min(32767, period["MEAN_EL"]))
    assert gen_cases.check(case, setup, periods) == ["no merged error saturates"]


def generate(folder, channels_per_part):
    environment = dict(os.environ, ATR_CHANNELS_PER_PART=str(channels_per_part), TMPDIR="/tmp")
    command = [sys.executable, str(GENERATOR)] + ([str(folder)] if folder else [])
    return subprocess.run(command, env=environment, capture_output=True, text=True, timeout=300)


def test_generator_at_every_size():
    with tempfile.TemporaryDirectory() as scratch:
        for channels_per_part in range(2, 6):
            result = generate(Path(scratch) / str(channels_per_part), channels_per_part)
            assert result.returncode == 0, f"{channels_per_part} per partition:\n{result.stdout}{result.stderr}"
            assert result.stdout.startswith(f"{4 * channels_per_part} channels\n")


def test_generator_refuses_bad_override():
    for value in ("6", "1", "two"):
        result = generate(None, value)
        assert result.returncode != 0 and "ATR_CHANNELS_PER_PART" in result.stderr, value
    other = 3 if atr_model.CHANNELS_PER_PART != 3 else 4
    result = generate(None, other)
    assert result.returncode != 0 and "outside tests/cases" in result.stderr


def main():
    failed = 0
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"ok    {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
