import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import aps_model as model
from aps_model import (ADDRESS_SWATH, ADDRESS_WALK, ADDRESS_DECIMATION,
                       ADDRESS_TAPS, ADDRESS_CLEAR, ADDRESS_COEF)


# STREAM HELPERS

def config(presummer, *writes):
    tdata = 0
    for k, (address, data) in enumerate(writes):
        tdata |= ((1 << 31) | (address << 16) | (data & 0xFFFF)) << (32 * k)
    presummer.accept(2, 0, tdata)


def pulse(presummer, blocks, sample=(0, 0)):
    tdata = model.pack_beat([sample] * model.LANES)
    beats = blocks * model.BLOCK_WORDS
    for j in range(beats):
        presummer.accept(1 if j == 0 else 0, 1 if j == beats - 1 else 0, tdata)


def data_beats(presummer):
    return [value for marker, value in presummer.outputs
            if marker == model.MARK_BEAT and not (value >> 258) & 1]


# ARITHMETIC

def test_angle_table():
    assert model.ANGLES == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def test_round15():
    assert model.round15(16384) == 1
    assert model.round15(16383) == 0
    assert model.round15(-16384) == 0
    assert model.round15(-16385) == -1
    assert model.round15(49152) == 2
    assert model.round15(-49152) == -1


def test_saturation():
    assert model.sat16(32768) == 32767
    assert model.sat16(-32769) == -32768
    assert model.sat16(-32768) == -32768
    assert model.sat32(2 ** 31) == 2 ** 31 - 1
    assert model.sat32(-2 ** 31 - 1) == -2 ** 31


# PHASE CONVERSION AND MIXER

def test_quadrants():
    cos, sin = model.phase_to_cos_sin(1000)
    assert model.phase_to_cos_sin(1000 + 16384) == (-sin, cos)
    assert model.phase_to_cos_sin(1000 + 32768) == (-cos, -sin)
    assert model.phase_to_cos_sin(1000 + 49152) == (sin, -cos)


def test_phase_accuracy():
    for phase in range(0, 65536, 97):
        cos, sin = model.phase_to_cos_sin(phase)
        angle = 2 * math.pi * phase / 65536
        assert abs(cos - 32768 * math.cos(angle)) <= 16
        assert abs(sin - 32768 * math.sin(angle)) <= 16


def test_45_degree_saturation():
    assert model.rotate_exact((32767, 32767), 23170, 23170) == (46339, 0)
    assert model.rotate((32767, 32767), 23170, 23170) == (32767, 0)
    cos, sin = model.phase_to_cos_sin(8192)
    assert model.rotate_exact((32767, 32767), cos, sin)[0] > 46300
    assert model.rotate((32767, 32767), cos, sin)[0] == 32767


def test_r7_accumulator():
    assert model.sat32(3 * 0x7FFF * 32767) == 2 ** 31 - 1
    presummer = model.Presummer()
    config(presummer, (ADDRESS_DECIMATION, 2), (ADDRESS_TAPS, 3),
           (ADDRESS_COEF, 0x7FFF), (ADDRESS_COEF + 1, 0x7FFF), (ADDRESS_COEF + 2, 0x7FFF))
    for _ in range(3):
        pulse(presummer, 2, (32767, 0))
    rotated_q = model.rotate((32767, 0), *model.phase_to_cos_sin(0))[1]
    beats = data_beats(presummer)
    assert len(beats) == 32
    expected = (32767, model.round15(3 * 0x7FFF * rotated_q))
    assert all(lane == expected for lane in model.unpack_beat(beats[0]))
    assert presummer.stats['accumulator_saturated'] > 0


# CORRELATOR AND TRACKER

def test_correlation():
    assert model.correlate((16384, 0), (16384, 0)) == (16384, 0)
    assert model.correlate((0, 16384), (16384, 0)) == (0, 16384)
    assert model.correlate((-32768, -32768), (-32768, -32768)) == (131072, 0)


def test_vector_angle():
    error, magnitude = model.vector_angle(100000, 0)
    assert abs(error) <= 20 and abs(magnitude - 164676) <= 20
    assert abs(model.vector_angle(0, 100000)[0] - 16384) <= 20
    assert abs(model.vector_angle(0, -100000)[0] + 16384) <= 20
    assert abs(model.wrap(model.vector_angle(-100000, 0)[0] - 32768, 16)) <= 20
    assert abs(model.vector_angle(70711, 70711)[0] - 8192) <= 20


def test_loop_step():
    assert model.loop_step(0, 0, 100, 64, 32) == (12, 37)
    assert model.loop_step(0, 0, -100, 64, 32) == (65523, 65498)
    assert model.loop_step(65535, 65535, 0, 255, 255) == (65535, 65534)


# WALK CORRECTION AND STALLS

def test_walk_correction():
    beats = [[(8 * j + k, -(8 * j + k)) for k in range(8)] for j in range(32)]
    word = model.corrected_word(beats, 32, 11, 0)
    assert word[0] == (11, -11) and word[4] == (15, -15) and word[5] == (16, -16) and word[7] == (18, -18)
    assert model.corrected_word(beats, 32, 11, 30)[4] == (255, -255)
    assert model.corrected_word(beats, 32, 11, 30)[5] == (0, 0)
    assert model.corrected_word(beats, 32, 255, 0) == [(255, -255)] + [(0, 0)] * 7


def test_falling_walk_stall():
    presummer = model.Presummer()
    config(presummer, (ADDRESS_WALK, 24))
    pulse(presummer, 2)
    config(presummer, (ADDRESS_WALK, 0))
    pulse(presummer, 2)
    assert presummer.stats['walk_stall'] == 2
    config(presummer, (ADDRESS_WALK, 3))
    pulse(presummer, 2)
    assert presummer.stats['walk_stall'] == 2


# FILTER SCHEDULE

def test_filter_schedule():
    presummer = model.Presummer()
    presummer.decimation, presummer.taps = 2, 4
    presummer.coef = list(range(1, 17))
    taps = [presummer.filter_taps(i) for i in range(6)]
    assert taps[0] == [(0, 1, True, False), None]
    assert taps[2] == [(2, 3, False, False), (0, 1, True, False)]
    assert taps[3] == [(3, 4, False, True), (1, 2, False, False)]
    assert taps[4] == [(0, 1, True, False), (2, 3, False, False)]
    assert taps[5] == [(1, 2, False, False), (3, 4, False, True)]


def test_change_waits_for_boundary():
    presummer = model.Presummer()
    config(presummer, (ADDRESS_DECIMATION, 2), (ADDRESS_TAPS, 4), (ADDRESS_COEF, 100))
    for _ in range(3):
        pulse(presummer, 2)
    config(presummer, (ADDRESS_DECIMATION, 8), (ADDRESS_TAPS, 1))
    pulse(presummer, 2)
    assert presummer.decimation == 2 and presummer.schedule_index == 3
    pulse(presummer, 2)
    assert presummer.decimation == 8 and presummer.schedule_index == 0
    assert presummer.stats['windows_discarded'] == 1


# STATUS BITS

def test_clear_takes_data_bits():
    presummer = model.Presummer()
    presummer.status = 0b1110
    config(presummer, (ADDRESS_CLEAR, model.ERROR_OUTSIDE_PULSE))
    assert presummer.status == 0b1010
    config(presummer, (ADDRESS_CLEAR, 0))
    assert presummer.status == 0b1010
    config(presummer, (ADDRESS_CLEAR, 0xFFF0))
    assert presummer.status == 0b1010
    config(presummer, (ADDRESS_CLEAR, 0xF))
    assert presummer.status == 0
    assert presummer.stats['error_clears'] == 4


def test_clear_in_two_lanes():
    presummer = model.Presummer()
    presummer.status = 0b1111
    config(presummer, (ADDRESS_CLEAR, model.ERROR_CONFIG_IN_PULSE), (ADDRESS_WALK, 3),
           (ADDRESS_CLEAR, model.ERROR_CLAMP))
    assert presummer.status == 0b0110
    assert presummer.stats['error_clears'] == 1


def test_clear_and_error_in_one_beat():
    presummer = model.Presummer()
    presummer.status = model.ERROR_CLAMP | model.ERROR_PULSE_LENGTH
    config(presummer, (ADDRESS_SWATH, 40), (ADDRESS_CLEAR, 0xF))
    assert presummer.status == model.ERROR_CLAMP
    config(presummer, (ADDRESS_CLEAR, model.ERROR_CLAMP), (ADDRESS_SWATH, 1))
    assert presummer.status == model.ERROR_CLAMP
    config(presummer, (ADDRESS_CLEAR, model.ERROR_CLAMP))
    assert presummer.status == 0


def test_clear_inside_pulse_dropped():
    presummer = model.Presummer()
    presummer.status = model.ERROR_OUTSIDE_PULSE
    presummer.accept(1, 0, 0)
    config(presummer, (ADDRESS_CLEAR, 0xF))
    assert presummer.status == model.ERROR_OUTSIDE_PULSE | model.ERROR_CONFIG_IN_PULSE
    assert presummer.stats['error_clears'] == 0


def test_check_point():
    clear = (1 << 31) | (ADDRESS_CLEAR << 16) | model.ERROR_OUTSIDE_PULSE
    records = [(model.MARK_BEAT, 0), (model.MARK_STATUS, 0),
               (model.MARK_BEAT, (2 << 257) | clear), (model.MARK_STATUS, 0)]
    presummer = model.run(records)
    statuses = [value for marker, value in presummer.outputs if marker == model.MARK_STATUS]
    assert statuses == [model.ERROR_OUTSIDE_PULSE, 0, 0]


def test_config_inside_pulse_dropped():
    presummer = model.Presummer()
    presummer.accept(1, 0, 0)
    config(presummer, (ADDRESS_WALK, 7))
    assert presummer.status == model.ERROR_CONFIG_IN_PULSE
    assert presummer.shadow.walk == 0


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith('test_')]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f'FAIL {name} {error}')
    print(f'{len(tests) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
