CHIPS = 63
ROWS = 63
COLUMNS = 16
SETS = 8
SET_WORDS = 128
TABLE_WORDS = SETS * SET_WORDS
SEQUENCE_WORD = 64
BANDS = 12
CAL_WORDS = 256 * BANDS
ACC_BITS = 28
PIXEL_MAX = 4095


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


# row drive

def drive_word(seq_bits, chip):
    word = 0
    for row in range(ROWS):
        if seq_bits[(chip - row) % CHIPS]:
            word |= 1 << row
    return word


# decoder

def decode_band(samples, kernel, lanes=16):
    passes = -(-ROWS // lanes)
    result = []
    for column in range(COLUMNS):
        for p in range(passes):
            base = p * lanes

            # lane i reads tap i, which holds h[(t - i) mod 63] at step t
            taps = [kernel[-i % CHIPS] for i in range(CHIPS)]
            acc = [0] * lanes
            for t in range(CHIPS):
                sample = samples[(base + t) % CHIPS][column]
                for i in range(lanes):
                    acc[i] = signed(acc[i] + sample * taps[i], ACC_BITS)
                taps = taps[-1:] + taps[:-1]

            for i in range(lanes):
                if base + i < ROWS:
                    result.append(acc[i])
    return result


def decode_band_direct(samples, kernel):
    result = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            total = sum(samples[k][column] * kernel[(k - row) % CHIPS] for k in range(CHIPS))
            result.append(signed(total, ACC_BITS))
    return result


def scale(acc, shift):
    if shift > 0:
        acc += 1 << (shift - 1)
    return saturate(acc >> shift, -32768, 32767)


# correction

def correct(d, offset, gain):
    product = (d - 64 * offset) * gain
    return saturate((product + 64) >> 7, 0, PIXEL_MAX)


def cal_word(band, column, row):
    return 256 * band + 16 * column + row // 4, row % 4


def cal_entry(word, field):
    entry = (word >> (16 * field)) & 0xFFFF
    return signed(entry, 8), entry >> 8


def pack_cal_word(entries):
    word = 0
    for field, (offset, gain) in enumerate(entries):
        word |= ((gain & 0xFF) << 8 | (offset & 0xFF)) << (16 * field)
    return word


# ingress beats

def beats_of_band(samples):
    beats = []
    for k in range(CHIPS):
        for j in range(4):
            beat = 0
            for i in range(4):
                beat |= (samples[k][4 * j + i] & 0xFFF) << (12 * i)
            beats.append(beat)
    return beats


# monitor and hop

def monitor_scores(listen_samples, sequences):
    scores = []
    for seq_bits in sequences:
        sums = [0] * COLUMNS
        for k in range(CHIPS):
            code = 1 if seq_bits[k] else -1
            for column in range(COLUMNS):
                sign = 1 if listen_samples[k][column] >= 0 else -1
                sums[column] += sign * code
        scores.append(sum(abs(value) for value in sums))
    return scores


def hop_decision(scores, active, hysteresis, valid_mask, freeze):
    candidates = [s for s in range(len(scores)) if valid_mask >> s & 1]
    if freeze or not candidates:
        return active
    quietest = min(candidates, key=lambda s: (scores[s], s))
    if quietest != active and scores[quietest] + hysteresis < scores[active]:
        return quietest
    return active


def hop_boundary(active, since, scores, hysteresis, set_valid, fetched=0xFF, freeze=False, force=None,
                 holdoff=0):
    # since counts the boundaries since the last change of the active set and is
    # None while nothing is held (after core reset), scores is None after an
    # incomplete listen slot, fetched is SET_VALID as the monitor last took it
    if since is not None:
        since += 1

    if force is not None and set_valid >> force & 1:
        if force != active:
            return force, 0, False
        return active, since, False

    if scores is None:
        return active, since, False
    quietest = hop_decision(scores, active, hysteresis, set_valid & fetched, freeze)
    if quietest == active:
        return active, since, False
    if since is not None and since <= holdoff:
        return active, since, True
    return quietest, 0, False


# code table

def set_words(kernel, seq_bits):
    words = [0] * SET_WORDS
    for tap, value in enumerate(kernel):
        words[tap] = value & 0x3FF
    for k, bit in enumerate(seq_bits):
        if bit:
            words[SEQUENCE_WORD + k // 16] |= 1 << (k % 16)
    return words


def table_kernel(table, index):
    base = SET_WORDS * index
    return [signed(table[base + tap], 10) for tap in range(CHIPS)]


def table_sequence(table, index):
    base = SET_WORDS * index + SEQUENCE_WORD
    return [table[base + k // 16] >> (k % 16) & 1 for k in range(CHIPS)]


# engine

def pixels_of_band(samples, kernel, shift, cal_words, band):
    decoded = decode_band(samples, kernel)
    pixels = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            address, field = cal_word(band, column, row)
            offset, gain = cal_entry(cal_words[address], field)
            d = scale(decoded[ROWS * column + row], shift)
            pixels.append(correct(d, offset, gain))
    return pixels
