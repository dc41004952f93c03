import math
import sys
from collections import Counter

LANES = 8
BLOCK_WORDS = 16
MAX_BLOCKS = 32
MAX_WORDS = MAX_BLOCKS * BLOCK_WORDS
MAX_TAPS = 16
NO_BEAT = 0xFFFFF

MARK_END = 0x0
MARK_BEAT = 0x1
MARK_STATUS = 0x2
MARK_STALL = 0x4
MARK_RESET = 0x5

ADDRESS_SWATH = 0x00
ADDRESS_WALK = 0x01
ADDRESS_DECIMATION = 0x02
ADDRESS_TAPS = 0x03
ADDRESS_KP = 0x04
ADDRESS_KI = 0x05
ADDRESS_THRESHOLD = 0x06
ADDRESS_CLEAR = 0x07
ADDRESS_COEF = 0x10

ERROR_CONFIG_IN_PULSE = 1
ERROR_PULSE_LENGTH = 2
ERROR_OUTSIDE_PULSE = 4
ERROR_CLAMP = 8

ANGLES = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(14)]


# ARITHMETIC

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def round15(value):
    return (value + (1 << 14)) >> 15


# PHASE CONVERSION AND MIXER

_cos_sin_cache = {}


def phase_to_cos_sin(phase):
    phase &= 0xFFFF
    if phase in _cos_sin_cache:
        return _cos_sin_cache[phase]
    quadrant = ((phase + 8192) >> 14) & 3
    z = wrap(phase - 16384 * quadrant, 16)
    x, y = 19895, 0
    for i in range(14):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        x, y, z = wrap(x, 18), wrap(y, 18), wrap(z, 18)
    cos, sin = [(x, y), (-y, x), (-x, -y), (y, -x)][quadrant]
    result = (sat16(cos), sat16(sin))
    _cos_sin_cache[phase] = result
    return result


def rotate_exact(sample, cos, sin):
    i, q = sample
    return round15(i * cos + q * sin), round15(q * cos - i * sin)


def rotate(sample, cos, sin):
    i, q = rotate_exact(sample, cos, sin)
    return sat16(i), sat16(q)


# CORRELATOR AND TRACKER ARITHMETIC

def correlate(current, previous):
    a_i, a_q = current
    b_i, b_q = previous
    return (a_i * b_i + a_q * b_q) >> 14, (a_q * b_i - a_i * b_q) >> 14


def vector_angle(x_sum, y_sum):
    if x_sum < 0:
        x, y, z = -x_sum, -y_sum, 32768
    else:
        x, y, z = x_sum, y_sum, 0
    for i in range(10):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        x, y, z = wrap(x, 28), wrap(y, 28), wrap(z, 16)
    return wrap(z, 16), x


def loop_step(rate, phase, error, kp, ki):
    rate = (rate + ((error * ki) >> 8)) & 0xFFFF
    phase = (phase + rate + ((error * kp) >> 8)) & 0xFFFF
    return rate, phase


# WALK CORRECTION

def corrected_word(beats, words, shift, word):
    samples = []
    for k in range(LANES):
        source = LANES * word + k + shift
        beat = source >> 3
        samples.append(beats[beat][source & 7] if beat < words else (0, 0))
    return samples


# BEAT PACKING

def unpack_beat(tdata):
    lanes = []
    for k in range(LANES):
        word = (tdata >> (32 * k)) & 0xFFFFFFFF
        lanes.append((wrap(word, 16), wrap(word >> 16, 16)))
    return lanes


def pack_beat(lanes):
    tdata = 0
    for k, (i, q) in enumerate(lanes):
        tdata |= (((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)) << (32 * k)
    return tdata


def pack_rates(rates):
    tdata = 0
    for m, rate in enumerate(rates):
        tdata |= (rate & 0xFFFF) << (16 * m)
    return tdata


# CONFIGURATION

class Registers:
    def __init__(self):
        self.swath_blocks = 2
        self.walk = 0
        self.decimation = 2
        self.taps = 2
        self.kp = 0
        self.ki = 0
        self.threshold = 0
        self.coef = [0] * MAX_TAPS

    def copy(self):
        other = Registers()
        other.__dict__.update(self.__dict__)
        other.coef = list(self.coef)
        return other


def clamp(value, low, high):
    return min(high, max(low, value)), not low <= value <= high


class Pulse:
    def __init__(self, number, registers, shift, valid, taps):
        self.number = number
        self.blocks = registers.swath_blocks
        self.words = self.blocks * BLOCK_WORDS
        self.shift = shift
        self.lag = (shift >> 3) + 1
        self.kp = registers.kp
        self.ki = registers.ki
        self.threshold = registers.threshold
        self.valid = valid
        self.taps = taps                   # per filter phase: None or (tap, coef, start, dump)
        self.dump = next((phase for phase, tap in enumerate(taps) if tap and tap[3]), None)
        self.beats = []
        self.indices = []                  # input index of each beat, None for a pad beat
        self.issued = 0
        self.sums = [[0, 0] for _ in range(LANES)]

    def beat_index(self, beat):
        if beat < len(self.indices):
            return self.indices[beat]
        return None


# MODEL

class Presummer:
    def __init__(self):
        self.outputs = []
        self.bank = []
        self.loop = []
        self.stats = Counter()
        self.input_count = 0
        self.previous = [[(0, 0)] * LANES for _ in range(MAX_WORDS)]
        self.accumulators = [[[(0, 0)] * LANES for _ in range(MAX_WORDS)] for _ in range(2)]
        self.restart()

    def restart(self):
        self.shadow = Registers()
        self.decimation = 2
        self.taps = 2
        self.coef = [0] * MAX_TAPS
        self.filter_pending = False
        self.schedule_index = 0
        self.open_windows = 0
        self.status = 0
        self.phase = [0] * MAX_BLOCKS
        self.rate = [0] * MAX_BLOCKS
        self.pending = [[0] * MAX_BLOCKS, [0] * MAX_BLOCKS]
        self.pulse = None
        self.dropping = False
        self.pulse_count = 0
        self.last_words = None
        self.tail = 0

    # RECORDS IN

    def reset(self, cycles):
        self.outputs.append((MARK_STATUS, self.status))
        self.outputs.append((MARK_RESET, cycles))
        self.bank.append((MARK_RESET, cycles))
        self.loop.append((MARK_RESET, cycles))
        self.stats['resets'] += 1
        self.restart()

    def accept(self, tuser, tlast, tdata):
        index = self.input_count
        self.input_count += 1

        if tuser & 2:
            self.free_slot()
            if self.pulse is not None or self.dropping:
                self.status |= ERROR_CONFIG_IN_PULSE
                self.stats['config_dropped'] += 1
                return
            self.configure(tdata)
            return

        if self.dropping:
            self.free_slot()
            self.stats['beats_dropped'] += 1
            if tlast:
                self.dropping = False
            return

        if self.pulse is None:
            if not tuser & 1:
                self.free_slot()
                self.status |= ERROR_OUTSIDE_PULSE
                self.stats['beats_outside'] += 1
                return
            self.open_pulse()

        pulse = self.pulse
        self.take_beat(unpack_beat(tdata), index)
        received = len(pulse.beats)
        if tlast and received < pulse.words:
            self.status |= ERROR_PULSE_LENGTH
            while len(pulse.beats) < pulse.words:
                self.stats['pad_beats'] += 1
                self.take_beat([(0, 0)] * LANES, None)
            self.close_pulse()
        elif received == pulse.words:
            if not tlast:
                self.status |= ERROR_PULSE_LENGTH
                self.dropping = True
            self.close_pulse()

    def check_point(self):
        self.outputs.append((MARK_STATUS, self.status))
        self.stats['status_checks'] += 1

    def finish(self, stall_record=False):
        if stall_record:
            self.outputs.append((MARK_STALL, self.stall_cycles()))
        self.outputs.append((MARK_STATUS, self.status))

    def stall_cycles(self):
        return self.stats['walk_stall'] + self.stats['pad_beats']

    # CONFIGURATION BEATS

    def configure(self, tdata):
        errors = 0
        clear = 0
        cleared = False
        for k in range(LANES):
            word = (tdata >> (32 * k)) & 0xFFFFFFFF
            if not word >> 31:
                continue
            address = (word >> 16) & 0xFF
            data = word & 0xFFFF
            flagged = False
            if address == ADDRESS_SWATH:
                self.shadow.swath_blocks, flagged = clamp(data & 0x3F, 2, MAX_BLOCKS)
            elif address == ADDRESS_WALK:
                self.shadow.walk = data & 0xFFF
            elif address == ADDRESS_DECIMATION:
                self.shadow.decimation, flagged = clamp(data & 0xF, 2, 8)
                self.filter_pending = True
            elif address == ADDRESS_TAPS:
                self.shadow.taps, flagged = clamp(data & 0x1F, 1, MAX_TAPS)
                self.filter_pending = True
            elif address == ADDRESS_KP:
                self.shadow.kp = data & 0xFF
            elif address == ADDRESS_KI:
                self.shadow.ki = data & 0xFF
            elif address == ADDRESS_THRESHOLD:
                self.shadow.threshold = data
            elif address == ADDRESS_CLEAR:
                clear |= data & 0xF
                cleared = True
            elif ADDRESS_COEF <= address < ADDRESS_COEF + MAX_TAPS:
                self.shadow.coef[address - ADDRESS_COEF] = wrap(data, 16)
                self.filter_pending = True
            if flagged:
                errors |= ERROR_CLAMP
                self.stats['clamped_writes'] += 1

        # a clear takes only the bits of its data, and an error of the same beat is kept
        if cleared:
            self.stats['error_clears'] += 1
        self.status = (self.status & ~clear) | errors

    # PULSE FRAMING

    def open_pulse(self):
        registers = self.shadow.copy()
        words = registers.swath_blocks * BLOCK_WORDS
        bins = words * LANES
        shift = registers.walk
        if shift >= bins:
            shift = bins - 1
            self.status |= ERROR_CLAMP
            self.stats['walk_clamped'] += 1

        first = self.last_words is None
        swath_change = not first and words != self.last_words
        boundary = self.filter_pending and (self.schedule_index + 1) % self.decimation == 0
        if first or swath_change or boundary:
            self.stats['windows_discarded'] += self.open_windows
            if self.filter_pending:
                self.apply_filter()
            self.schedule_index = 0
        else:
            self.schedule_index += 1
        if swath_change:
            self.stats['swath_changes'] += 1

        taps = self.filter_taps(self.schedule_index)
        self.open_windows = sum(1 for tap in taps if tap and not tap[3])
        pulse = Pulse(self.pulse_count, registers, shift, not (first or swath_change), taps)
        self.pulse_count += 1
        self.last_words = words

        # tail words beyond the new pulse's lag slots hold the input
        stall = max(0, self.tail - pulse.lag)
        self.tail -= stall
        self.stats['walk_stall'] += stall
        self.pulse = pulse

    def apply_filter(self):
        self.decimation = self.shadow.decimation
        self.taps = self.shadow.taps
        if self.taps > 2 * self.decimation:
            self.taps = 2 * self.decimation
            self.status |= ERROR_CLAMP
            self.stats['taps_clamped'] += 1
        self.coef = list(self.shadow.coef)
        self.filter_pending = False
        self.stats['filter_changes'] += 1

    def filter_taps(self, index):
        period = 2 * self.decimation
        taps = []
        for start in (0, self.decimation):
            if index < start:
                taps.append(None)
                continue
            tap = (index - start) % period
            if tap >= self.taps:
                taps.append(None)
                continue
            taps.append((tap, self.coef[tap], tap == 0, tap == self.taps - 1))
        return taps

    def take_beat(self, lanes, index):
        pulse = self.pulse
        beat = len(pulse.beats)
        pulse.beats.append(lanes)
        pulse.indices.append(index)
        if beat >= pulse.lag:
            self.issue(pulse, beat - pulse.lag)
        else:
            self.free_slot()

    def close_pulse(self):
        pulse = self.pulse
        self.tail = pulse.words - pulse.issued
        while pulse.issued < pulse.words:
            self.issue(pulse, pulse.issued)
        self.pulse = None

    def free_slot(self):
        if self.tail:
            self.tail -= 1

    # CORRECTED WORDS

    def issue(self, pulse, word):
        assert word == pulse.issued
        pulse.issued += 1
        block = word // BLOCK_WORDS

        # header ahead of the block 1 advance
        if word == 0 and pulse.dump is not None:
            self.emit_header(pulse)

        # tracker advances, one block ahead
        if word % BLOCK_WORDS == 0 and block + 1 < pulse.blocks:
            self.advance(block + 1, pulse.number, pulse)
        if word == BLOCK_WORDS * (pulse.blocks - 1):
            self.advance(0, pulse.number + 1, pulse)

        # walk correction and mixer
        cos, sin = phase_to_cos_sin(self.phase[block])
        rotated = []
        for sample in corrected_word(pulse.beats, pulse.words, pulse.shift, word):
            exact = rotate_exact(sample, cos, sin)
            result = (sat16(exact[0]), sat16(exact[1]))
            if result != exact:
                self.stats['mixer_saturated'] += 1
                if sample == (32767, 32767):
                    self.stats['mixer_saturated_full_scale'] += 1
            rotated.append(result)

        # correlator and previous-pulse store
        if pulse.valid:
            for k in range(LANES):
                product = correlate(rotated[k], self.previous[word][k])
                pulse.sums[k][0] += product[0]
                pulse.sums[k][1] += product[1]
            if word % BLOCK_WORDS == BLOCK_WORDS - 1:
                self.close_block(pulse, block, word)
        self.previous[word] = rotated

        # azimuth filter
        for phase, tap in enumerate(pulse.taps):
            if tap is None:
                continue
            _, coef, start, dump = tap
            stored = self.accumulators[phase][word]
            updated = []
            for k in range(LANES):
                base = (0, 0) if start else stored[k]
                exact = (base[0] + coef * rotated[k][0], base[1] + coef * rotated[k][1])
                result = (sat32(exact[0]), sat32(exact[1]))
                if result != exact:
                    self.stats['accumulator_saturated'] += 1
                updated.append(result)
            self.accumulators[phase][word] = updated
            if dump:
                self.emit_data(pulse, word, updated)

    def close_block(self, pulse, block, word):
        x_sum = sum(part[0] for part in pulse.sums)
        y_sum = sum(part[1] for part in pulse.sums)
        pulse.sums = [[0, 0] for _ in range(LANES)]
        error, magnitude = vector_angle(x_sum, y_sum)
        self.stats['blocks_measured'] += 1
        if magnitude < 1024 * pulse.threshold:
            self.stats['blocks_below_threshold'] += 1
            return
        self.pending[pulse.number % 2][block] = error
        completing = pulse.beat_index(word + pulse.lag)
        self.loop.append((MARK_BEAT, (block << 20) | (NO_BEAT if completing is None else completing)))
        self.stats['corrections'] += 1

    def advance(self, block, number, gains):
        parity = number % 2
        error = self.pending[parity][block]
        self.pending[parity][block] = 0
        self.rate[block], self.phase[block] = loop_step(
            self.rate[block], self.phase[block], error, gains.kp, gains.ki)

    # OUTPUT BEATS

    def emit_header(self, pulse):
        rates = [self.rate[m] if m < pulse.blocks else 0 for m in range(MAX_BLOCKS)]
        self.outputs.append((MARK_BEAT, (3 << 257) | pack_rates(rates[:16])))
        self.outputs.append((MARK_BEAT, (2 << 257) | pack_rates(rates[16:])))
        self.stats['output_pulses'] += 1

    def emit_data(self, pulse, word, accumulators):
        lanes = []
        for acc_i, acc_q in accumulators:
            exact = (round15(acc_i), round15(acc_q))
            result = (sat16(exact[0]), sat16(exact[1]))
            if result != exact:
                self.stats['output_saturated'] += 1
            lanes.append(result)
        last = 1 if word == pulse.words - 1 else 0
        self.outputs.append((MARK_BEAT, (last << 256) | pack_beat(lanes)))

        earliest = pulse.beat_index(word + pulse.lag - 1)
        completing = pulse.beat_index(word + pulse.lag)
        earliest = NO_BEAT if earliest is None else earliest
        completing = NO_BEAT if completing is None else completing
        self.bank.append((MARK_BEAT, (earliest << 20) | completing))


# CASE FILES

def record_line(marker, value):
    return f'{(marker << 260) | value:066x}'


def read_records(path):
    records = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith('//'):
                continue
            value = int(line, 16)
            marker = value >> 260
            if marker == MARK_END:
                break
            records.append((marker, value & ((1 << 260) - 1)))
    return records


def write_records(path, records, banner):
    with open(path, 'w') as handle:
        handle.write(f'// {banner}\n')
        for marker, value in records:
            handle.write(record_line(marker, value) + '\n')
        handle.write(record_line(MARK_END, 0) + '\n')


def run(records, stall_record=False):
    model = Presummer()
    for marker, value in records:
        if marker == MARK_BEAT:
            model.accept((value >> 257) & 3, (value >> 256) & 1, value & ((1 << 256) - 1))
        elif marker == MARK_RESET:
            model.reset(value & 0xFFFF)
        elif marker == MARK_STATUS:
            model.check_point()
        else:
            raise ValueError(f'unknown input marker {marker}')
    model.finish(stall_record)
    return model


def main(arguments):
    if len(arguments) != 2:
        sys.exit('usage: aps_model.py NAME.in.hex OUTPUT_PREFIX')
    source, prefix = arguments
    model = run(read_records(source))
    banner = f'generated by python3 model/aps_model.py from {source}'
    write_records(f'{prefix}.out.hex', model.outputs, banner)
    write_records(f'{prefix}.bank.hex', model.bank, banner)
    write_records(f'{prefix}.loop.hex', model.loop, banner)


if __name__ == '__main__':
    main(sys.argv[1:])
