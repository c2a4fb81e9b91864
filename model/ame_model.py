import dataclasses

VECTOR_BITS = 18
VECTOR_MIN = -(1 << (VECTOR_BITS - 1))
VECTOR_MAX = (1 << (VECTOR_BITS - 1)) - 1
SAMPLE_MAX = 1023
GROUP_SAMPLES = 12

PASS_SHIFTS = (0, 2, 4)
SIGNALLING_BITS = (2, 1, 2)

FILTER = (
    (0, 0, 64, 0, 0, 0),
    (1, -3, 63, 4, -2, 1),
    (1, -5, 62, 8, -3, 1),
    (2, -8, 60, 13, -4, 1),
    (3, -10, 58, 17, -5, 1),
    (3, -11, 52, 26, -8, 2),
    (2, -9, 47, 31, -10, 3),
    (3, -11, 45, 34, -10, 3),
    (3, -11, 40, 40, -11, 3),
    (3, -10, 34, 45, -11, 3),
    (3, -10, 31, 47, -9, 2),
    (2, -8, 26, 52, -11, 3),
    (1, -5, 17, 58, -10, 3),
    (1, -4, 13, 60, -8, 2),
    (1, -3, 8, 62, -5, 1),
    (1, -2, 4, 63, -3, 1),
)

HADAMARD = (
    (1, 1, 1, 1),
    (1, -1, 1, -1),
    (1, 1, -1, -1),
    (1, -1, -1, 1),
)


@dataclasses.dataclass
class Header:
    log2w: int
    log2h: int
    groups: int
    rows: int
    cu_x: int
    cu_y: int
    lambda_: int
    predictors: tuple
    tag: int

    @property
    def width(self):
        return 8 << self.log2w

    @property
    def height(self):
        return 8 << self.log2h

    @property
    def subblocks(self):
        return (self.width // 4) * (self.height // 4)

    @property
    def words(self):
        return self.groups * self.rows


@dataclasses.dataclass
class Candidate:
    vectors: tuple
    six: bool
    last: bool
    identifier: int

    @property
    def points(self):
        return 3 if self.six else 2


@dataclasses.dataclass
class Result:
    identifier: int
    costs: tuple
    bits: tuple
    best: int
    clamped: bool
    new_best: bool
    last: bool
    tag: int


@dataclasses.dataclass
class VectorBeat:
    mvx: int
    mvy: int
    index: int
    last: bool
    tag: int


# arithmetic

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def wrap18(value):
    return to_signed(value, VECTOR_BITS)


def clip3(low, high, value):
    return max(low, min(high, value))


def round_vector(value, shift):
    if shift == 0:
        return value
    offset = 1 << (shift - 1)
    return wrap18(((value + offset - int(value >= 0)) >> shift) << shift)


def golomb_length(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def estimate_bits(vectors, predictors, points, pass_index):
    shift = PASS_SHIFTS[pass_index]
    differences = []
    for point in range(points):
        differences.append([wrap18(round_vector(vectors[point][c], shift) - round_vector(predictors[point][c], shift)) for c in range(2)])

    bits = SIGNALLING_BITS[pass_index]
    for point in range(points):
        for c in range(2):
            difference = differences[point][c]
            if point > 0:
                difference = wrap18(difference - differences[0][c])
            bits += golomb_length(difference >> shift)
    return bits


# subblock vectors

def bandwidth(value):
    return ((max(0, value) - min(0, value)) >> 11) + 9


def subblock_vectors(points, six, width, height):
    log2_width = width.bit_length() - 1
    log2_height = height.bit_length() - 1
    dhor_x = (points[1][0] - points[0][0]) << (7 - log2_width)
    dver_x = (points[1][1] - points[0][1]) << (7 - log2_width)
    if six:
        dhor_y = (points[2][0] - points[0][0]) << (7 - log2_height)
        dver_y = (points[2][1] - points[0][1]) << (7 - log2_height)
    else:
        dhor_y = -dver_x
        dver_y = dhor_x

    horizontal_ok = bandwidth(4 * (2048 + dhor_x)) * bandwidth(4 * dver_x) <= 165
    vertical_ok = bandwidth(4 * dhor_y) * bandwidth(4 * (2048 + dver_y)) <= 165
    fallback = not (horizontal_ok and vertical_ok)

    vectors = []
    for sy in range(height // 4):
        for sx in range(width // 4):
            x = width // 2 if fallback else 4 * sx + 2
            y = height // 2 if fallback else 4 * sy + 2
            scaled_x = (points[0][0] << 7) + dhor_x * x + dhor_y * y
            scaled_y = (points[0][1] << 7) + dver_x * x + dver_y * y
            mvx = clip3(VECTOR_MIN, VECTOR_MAX, (scaled_x + 64 - int(scaled_x >= 0)) >> 7)
            mvy = clip3(VECTOR_MIN, VECTOR_MAX, (scaled_y + 64 - int(scaled_y >= 0)) >> 7)
            vectors.append((mvx, mvy))
    return vectors, fallback


# prediction

def reference_block(window, groups, rows, x0, y0):
    columns = GROUP_SAMPLES * groups
    clamped = x0 < 0 or x0 + 8 > columns - 1 or y0 < 0 or y0 + 8 > rows - 1
    block = []
    for j in range(9):
        line = window[clip3(0, rows - 1, y0 + j)]
        block.append([line[clip3(0, columns - 1, x0 + i)] for i in range(9)])
    return block, clamped


def interpolate(block, xfrac, yfrac):
    taps = FILTER[xfrac]
    horizontal = [[sum(taps[k] * block[j][c + k] for k in range(6)) >> 2 for c in range(4)] for j in range(9)]

    taps = FILTER[yfrac]
    prediction = []
    for r in range(4):
        line = []
        for c in range(4):
            vertical = sum(taps[k] * horizontal[r + k][c] for k in range(6)) >> 6
            line.append(clip3(0, SAMPLE_MAX, (vertical + 8) >> 4))
        prediction.append(line)
    return prediction


def satd4x4(residual):
    left = [[sum(HADAMARD[m][r] * residual[r][n] for r in range(4)) for n in range(4)] for m in range(4)]
    total = 0
    for m in range(4):
        for n in range(4):
            total += abs(sum(left[m][c] * HADAMARD[n][c] for c in range(4)))
    return (total + 1) >> 1


def predict_subblock(header, window, sx, sy, vector):
    mvx, mvy = vector
    x0 = header.cu_x + 4 * sx + (mvx >> 4) - 2
    y0 = header.cu_y + 4 * sy + (mvy >> 4) - 2
    block, clamped = reference_block(window, header.groups, header.rows, x0, y0)
    return interpolate(block, mvx & 15, mvy & 15), clamped


def predict_pass(header, window, points, six):
    vectors, _ = subblock_vectors(points, six, header.width, header.height)
    columns = header.width // 4
    predictions = []
    clamped = False
    for index, vector in enumerate(vectors):
        prediction, subblock_clamped = predict_subblock(header, window, index % columns, index // columns, vector)
        predictions.append(prediction)
        clamped = clamped or subblock_clamped
    return predictions, vectors, clamped


def pass_satd(header, original, predictions):
    columns = header.width // 4
    total = 0
    for index, prediction in enumerate(predictions):
        sx = index % columns
        sy = index // columns
        residual = [[original[4 * sy + r][4 * sx + c] - prediction[r][c] for c in range(4)] for r in range(4)]
        total += satd4x4(residual)
    return total


# cu search

def evaluate_cu(header, candidates, window, original):
    results = []
    best_cost = None
    best_vectors = None
    for candidate in candidates:
        costs = []
        bits = []
        pass_vectors = []
        clamped = False
        for pass_index, shift in enumerate(PASS_SHIFTS):
            points = [[round_vector(candidate.vectors[p][c], shift) for c in range(2)] for p in range(candidate.points)]
            predictions, vectors, pass_clamped = predict_pass(header, window, points, candidate.six)
            satd = pass_satd(header, original, predictions)
            pass_bits = estimate_bits(candidate.vectors, header.predictors, candidate.points, pass_index)
            costs.append(satd + ((header.lambda_ * pass_bits + 128) >> 8))
            bits.append(pass_bits)
            pass_vectors.append(vectors)
            clamped = clamped or pass_clamped

        best = costs.index(min(costs))
        new_best = best_cost is None or costs[best] < best_cost
        if new_best:
            best_cost = costs[best]
            best_vectors = pass_vectors[best]
        results.append(Result(candidate.identifier, tuple(costs), tuple(bits), best, clamped, new_best, candidate.last, header.tag))

    read_out = []
    for index, (mvx, mvy) in enumerate(best_vectors):
        read_out.append(VectorBeat(mvx, mvy, index, index == len(best_vectors) - 1, header.tag))
    return results, read_out


def search_cu(header, candidates, window, original):
    results, read_out = evaluate_cu(header, candidates, window, original)
    return [pack_result(result) for result in results], [pack_vector(beat) for beat in read_out]


def run_stream(cand_beats, ref_beats, org_beats):
    result_beats = []
    vector_beats = []
    ref_position = 0
    org_position = 0
    position = 0
    while position < len(cand_beats):
        if not cand_beats[position] >> 159:
            position += 1
            continue
        header = unpack_header(cand_beats[position])
        position += 1
        candidates = []
        while position < len(cand_beats) and not cand_beats[position] >> 159:
            candidate = unpack_candidate(cand_beats[position])
            candidates.append(candidate)
            position += 1
            if candidate.last:
                break

        ref_position = find_fill(ref_beats, ref_position, header.tag, unpack_reference_fill)
        words = [unpack_reference_fill(beat)[0] for beat in ref_beats[ref_position:ref_position + header.words]]
        ref_position += header.words
        org_position = find_fill(org_beats, org_position, header.tag, unpack_original_fill)
        lanes = [unpack_original_fill(beat)[0] for beat in org_beats[org_position:org_position + 2 * header.subblocks]]
        org_position += 2 * header.subblocks

        window = assemble_window(words, header.groups, header.rows)
        original = assemble_original(lanes, header.width, header.height)
        results, read_out = search_cu(header, candidates, window, original)
        result_beats.extend(results)
        vector_beats.extend(read_out)
    return result_beats, vector_beats


# the unit drops fill beats until a marked first beat with the cu's tag
def find_fill(beats, position, tag, unpack):
    while position < len(beats):
        _, first, beat_tag = unpack(beats[position])
        if first and beat_tag == tag:
            return position
        position += 1
    raise ValueError("no fill with tag %d" % tag)


# fill layouts

def window_words(window, groups, rows):
    words = []
    for r in range(rows):
        for g in range(groups):
            words.append(window[r][GROUP_SAMPLES * g:GROUP_SAMPLES * (g + 1)])
    return words


def assemble_window(words, groups, rows):
    window = []
    for r in range(rows):
        line = []
        for g in range(groups):
            line.extend(words[r * groups + g])
        window.append(line)
    return window


def original_lanes(original, width, height):
    lanes = []
    for sy in range(height // 4):
        for sx in range(width // 4):
            for pair in (0, 2):
                upper = original[4 * sy + pair][4 * sx:4 * sx + 4]
                lower = original[4 * sy + pair + 1][4 * sx:4 * sx + 4]
                lanes.append(upper + lower)
    return lanes


def assemble_original(lanes, width, height):
    original = [[0] * width for _ in range(height)]
    columns = width // 4
    for index, beat in enumerate(lanes):
        subblock = index // 2
        row = 4 * (subblock // columns) + 2 * (index % 2)
        column = 4 * (subblock % columns)
        original[row][column:column + 4] = beat[0:4]
        original[row + 1][column:column + 4] = beat[4:8]
    return original


# beat packing

def insert(beat, value, lsb, width):
    mask = (1 << width) - 1
    if value < 0:
        value &= mask
    if value > mask:
        raise ValueError("value %d does not fit %d bits" % (value, width))
    return beat | (value << lsb)


def extract(beat, lsb, width):
    return (beat >> lsb) & ((1 << width) - 1)


def pack_header(header):
    beat = 1 << 159
    beat = insert(beat, header.log2w, 0, 2)
    beat = insert(beat, header.log2h, 2, 2)
    beat = insert(beat, header.groups, 4, 3)
    beat = insert(beat, header.rows, 7, 7)
    beat = insert(beat, header.cu_x, 14, 7)
    beat = insert(beat, header.cu_y, 21, 7)
    beat = insert(beat, header.lambda_, 28, 16)
    for point in range(3):
        for c in range(2):
            beat = insert(beat, header.predictors[point][c], 44 + 36 * point + 18 * c, 18)
    beat = insert(beat, header.tag, 152, 4)
    return beat


def unpack_header(beat):
    predictors = tuple(tuple(to_signed(extract(beat, 44 + 36 * point + 18 * c, 18), 18) for c in range(2)) for point in range(3))
    return Header(
        log2w=extract(beat, 0, 2),
        log2h=extract(beat, 2, 2),
        groups=extract(beat, 4, 3),
        rows=extract(beat, 7, 7),
        cu_x=extract(beat, 14, 7),
        cu_y=extract(beat, 21, 7),
        lambda_=extract(beat, 28, 16),
        predictors=predictors,
        tag=extract(beat, 152, 4),
    )


def pack_candidate(candidate):
    beat = 0
    for point in range(3):
        for c in range(2):
            beat = insert(beat, candidate.vectors[point][c], 36 * point + 18 * c, 18)
    beat = insert(beat, int(candidate.six), 108, 1)
    beat = insert(beat, int(candidate.last), 109, 1)
    beat = insert(beat, candidate.identifier, 110, 16)
    return beat


def unpack_candidate(beat):
    vectors = tuple(tuple(to_signed(extract(beat, 36 * point + 18 * c, 18), 18) for c in range(2)) for point in range(3))
    return Candidate(
        vectors=vectors,
        six=bool(extract(beat, 108, 1)),
        last=bool(extract(beat, 109, 1)),
        identifier=extract(beat, 110, 16),
    )


def pack_reference_fill(samples, first, tag):
    beat = 0
    for index, sample in enumerate(samples):
        beat = insert(beat, sample, 10 * index, 10)
    beat = insert(beat, int(first), 120, 1)
    beat = insert(beat, tag, 121, 4)
    return beat


def unpack_reference_fill(beat):
    samples = [extract(beat, 10 * index, 10) for index in range(GROUP_SAMPLES)]
    return samples, bool(extract(beat, 120, 1)), extract(beat, 121, 4)


def pack_original_fill(lanes, first, tag):
    beat = 0
    for lane, sample in enumerate(lanes):
        beat = insert(beat, sample, 16 * lane, 10)
    beat = insert(beat, int(first), 15, 1)
    beat = insert(beat, tag, 11, 4)
    return beat


def unpack_original_fill(beat):
    lanes = [extract(beat, 16 * lane, 10) for lane in range(8)]
    return lanes, bool(extract(beat, 15, 1)), extract(beat, 11, 4)


def pack_result(result):
    beat = insert(0, result.identifier, 0, 16)
    for pass_index in range(3):
        beat = insert(beat, result.costs[pass_index], 16 + 27 * pass_index, 27)
        beat = insert(beat, result.bits[pass_index], 97 + 8 * pass_index, 8)
    beat = insert(beat, result.best, 121, 2)
    beat = insert(beat, int(result.clamped), 123, 1)
    beat = insert(beat, int(result.new_best), 124, 1)
    beat = insert(beat, int(result.last), 125, 1)
    beat = insert(beat, result.tag, 126, 4)
    return beat


def unpack_result(beat):
    return Result(
        identifier=extract(beat, 0, 16),
        costs=tuple(extract(beat, 16 + 27 * pass_index, 27) for pass_index in range(3)),
        bits=tuple(extract(beat, 97 + 8 * pass_index, 8) for pass_index in range(3)),
        best=extract(beat, 121, 2),
        clamped=bool(extract(beat, 123, 1)),
        new_best=bool(extract(beat, 124, 1)),
        last=bool(extract(beat, 125, 1)),
        tag=extract(beat, 126, 4),
    )


def pack_vector(vector):
    beat = insert(0, vector.mvx, 0, 18)
    beat = insert(beat, vector.mvy, 18, 18)
    beat = insert(beat, vector.index, 36, 8)
    beat = insert(beat, int(vector.last), 44, 1)
    beat = insert(beat, vector.tag, 45, 4)
    return beat


def unpack_vector(beat):
    return VectorBeat(
        mvx=to_signed(extract(beat, 0, 18), 18),
        mvy=to_signed(extract(beat, 18, 18), 18),
        index=extract(beat, 36, 8),
        last=bool(extract(beat, 44, 1)),
        tag=extract(beat, 45, 4),
    )


def reference_fill_beats(window, header):
    words = window_words(window, header.groups, header.rows)
    return [pack_reference_fill(word, index == 0, header.tag) for index, word in enumerate(words)]


def original_fill_beats(original, header):
    lanes = original_lanes(original, header.width, header.height)
    return [pack_original_fill(beat, index == 0, header.tag) for index, beat in enumerate(lanes)]
