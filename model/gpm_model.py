import dataclasses
import sys

# GEOMETRY TABLES

# (angleIdx, distanceIdx) for partition index 0 to 63
PARTITIONS = (
    (0, 1), (0, 3), (2, 0), (2, 1), (2, 2), (2, 3), (3, 0), (3, 1),
    (3, 2), (3, 3), (4, 0), (4, 1), (4, 2), (4, 3), (5, 0), (5, 1),
    (5, 2), (5, 3), (8, 1), (8, 3), (11, 0), (11, 1), (11, 2), (11, 3),
    (12, 0), (12, 1), (12, 2), (12, 3), (13, 0), (13, 1), (13, 2), (13, 3),
    (14, 0), (14, 1), (14, 2), (14, 3), (16, 1), (16, 3), (18, 1), (18, 2),
    (18, 3), (19, 1), (19, 2), (19, 3), (20, 1), (20, 2), (20, 3), (21, 1),
    (21, 2), (21, 3), (24, 1), (24, 3), (27, 1), (27, 2), (27, 3), (28, 1),
    (28, 2), (28, 3), (29, 1), (29, 2), (29, 3), (30, 1), (30, 2), (30, 3),
)

DIS_LUT = (
    8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8,
    -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8,
)

HADAMARD = (
    (1, 1, 1, 1),
    (1, -1, 1, -1),
    (1, 1, -1, -1),
    (1, -1, -1, 1),
)

NUM_POSITIONS = 16
NUM_OFFSETS = 13
NUM_SELECTED = 8
NUM_REGISTER_WORDS = 9
LEGAL_LOG2_SIZES = (3, 4)

CAUSE_ILLEGAL_SIZE = 1
CAUSE_EARLY_LAST = 2
CAUSE_LATE_LAST = 3

CAUSE_NAMES = {
    CAUSE_ILLEGAL_SIZE: "illegal size",
    CAUSE_EARLY_LAST: "early job_last",
    CAUSE_LATE_LAST: "late job_last",
}


def clip3(low, high, x):
    return max(low, min(high, x))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# CU GEOMETRY

def tile_count(log2w, log2h):
    return (1 << log2w) * (1 << log2h) // 16


def cu_beat_count(log2w, log2h):
    return 2 + 54 * tile_count(log2w, log2h)


def size_is_legal(log2w, log2h):
    return log2w in LEGAL_LOG2_SIZES and log2h in LEGAL_LOG2_SIZES


def tile_raster_indices(log2w, log2h):
    """Raster index of sample i of tile j, as a list per tile."""
    width = 1 << log2w
    tiles_across = width // 4
    tiles = []
    for j in range(tile_count(log2w, log2h)):
        x0 = 4 * (j % tiles_across)
        y0 = 4 * (j // tiles_across)
        tiles.append([(y0 + i // 4) * width + x0 + i % 4 for i in range(16)])
    return tiles


# WEIGHTS

def weights(partition, log2w, log2h):
    width = 1 << log2w
    height = 1 << log2h
    angle, distance = PARTITIONS[partition]

    hw_ratio = height // width
    disp_x = angle
    disp_y = (angle + 8) % 32
    part_flip = 0 if 13 <= angle <= 27 else 1
    if angle % 16 == 8 or (angle % 16 != 0 and hw_ratio >= 1):
        shift_hor = 0
    else:
        shift_hor = 1

    if shift_hor == 0:
        step = (distance * height) >> 3
        offset_x = -width >> 1
        offset_y = (-height >> 1) + (step if angle < 16 else -step)
    else:
        step = (distance * width) >> 3
        offset_x = (-width >> 1) + (step if angle < 16 else -step)
        offset_y = -height >> 1

    result = []
    for y in range(height):
        for x in range(width):
            weight_idx = ((((x + offset_x) << 1) + 1) * DIS_LUT[disp_x]
                          + (((y + offset_y) << 1) + 1) * DIS_LUT[disp_y])
            weight_idx_l = 32 + weight_idx if part_flip else 32 - weight_idx
            result.append(clip3(0, 8, (weight_idx_l + 4) >> 3))
    return result


# EVALUATION

def round10(prediction):
    return clip3(0, 1023, (prediction + 8) >> 4)


def abs_differences(source, prediction):
    return [abs(s - round10(p)) for s, p in zip(source, prediction)]


def sad_tables(source, preds_a, preds_b, weight_map):
    """SAD_A and SAD_B of one shortlist position, indexed by offset."""
    weight_b = [8 - w for w in weight_map]
    sad_a = [sum(w * d for w, d in zip(weight_map, abs_differences(source, p)))
             for p in preds_a]
    sad_b = [sum(w * d for w, d in zip(weight_b, abs_differences(source, p)))
             for p in preds_b]
    return sad_a, sad_b


def best_two(sads):
    """Lowest and second lowest offset, ties to the lower offset."""
    first = min(range(len(sads)), key=lambda k: (sads[k], k))
    second = min((k for k in range(len(sads)) if k != first),
                 key=lambda k: (sads[k], k))
    return first, second


# RANKING

def rank(scores):
    """Positions that go on to refinement, best first, ties to the lower position."""
    order = sorted(range(len(scores)), key=lambda s: (scores[s], s))
    return order[:NUM_SELECTED]


# REFINEMENT

def blend(pred_a, pred_b, weight_map):
    return [clip3(0, 1023, (a * w + b * (8 - w) + 64) >> 7)
            for a, b, w in zip(pred_a, pred_b, weight_map)]


def hadamard(block):
    """4x4 transform of a block given as four rows."""
    rows = [[sum(h * v for h, v in zip(basis, row)) for basis in HADAMARD]
            for row in block]
    return [[sum(HADAMARD[u][r] * rows[r][v] for r in range(4)) for v in range(4)]
            for u in range(4)]


def satd(tile_differences):
    """SATD of one tile, differences given in tile sample order (16 values)."""
    block = [tile_differences[4 * r:4 * r + 4] for r in range(4)]
    total = sum(abs(c) for row in hadamard(block) for c in row)
    return (total + 1) >> 1


def distortion(source, pred_a, pred_b, weight_map, log2w, log2h):
    blended = blend(pred_a, pred_b, weight_map)
    diff = [s - b for s, b in zip(source, blended)]
    return sum(satd([diff[i] for i in tile])
               for tile in tile_raster_indices(log2w, log2h))


# COST AND DECISION

@dataclasses.dataclass
class Registers:
    lambda_value: int = 0
    split_bits: list = dataclasses.field(default_factory=lambda: [0] * NUM_POSITIONS)
    offset_bits: list = dataclasses.field(default_factory=lambda: [0] * NUM_OFFSETS)

    @classmethod
    def from_words(cls, words):
        """LAMBDA, SPLIT_BITS0..3, OFFSET_BITS0..3 as 32-bit words."""
        split = [(words[1 + b // 4] >> (8 * (b % 4))) & 0xFF for b in range(NUM_POSITIONS)]
        offset = [(words[5 + b // 4] >> (8 * (b % 4))) & 0xFF for b in range(NUM_OFFSETS)]
        return cls(words[0] & 0xFFFF, split, offset)

    @classmethod
    def mixed(cls, old, new, taken):
        """Set with word i from new where bit i of taken is set, the other words from old."""
        words = [n if (taken >> i) & 1 else o
                 for i, (o, n) in enumerate(zip(old.words(), new.words()))]
        return cls.from_words(words)

    def words(self):
        def pack(values, i):
            return sum(v << (8 * b) for b, v in enumerate(values[4 * i:4 * i + 4]))
        return ([self.lambda_value]
                + [pack(self.split_bits, i) for i in range(4)]
                + [pack(self.offset_bits, i) for i in range(4)])


def rate(registers, position, ka, kb):
    return (registers.split_bits[position]
            + registers.offset_bits[ka] + registers.offset_bits[kb])


def cost(d, r, lambda_value):
    return d + ((lambda_value * r + 128) >> 8)


@dataclasses.dataclass
class Candidate:
    position: int
    ka: int
    kb: int
    distortion: int
    rate: int
    cost: int

    def order_key(self):
        return (self.cost, self.position, self.ka, self.kb)


def decide(candidates):
    return min(candidates, key=Candidate.order_key)


def recost(candidates, registers):
    """The same candidates under other register values; their distortions stay."""
    result = []
    for c in candidates:
        r = rate(registers, c.position, c.ka, c.kb)
        result.append(Candidate(c.position, c.ka, c.kb, c.distortion, r,
                                cost(c.distortion, r, registers.lambda_value)))
    return result


# RECORDS

def result_record(tag, merge_a, merge_b, position, partition, ka, kb, cost_value):
    return ((tag << 48) | (merge_a << 44) | (merge_b << 41) | (position << 37)
            | (partition << 31) | (ka << 27) | (kb << 23) | cost_value)


def error_record(tag, cause):
    return (tag << 48) | (1 << 47) | cause


def record_fields(record):
    fields = {"tag": record >> 48, "error": (record >> 47) & 1}
    if fields["error"]:
        fields["cause"] = record & 0x7FFFFF
        return fields
    fields.update(merge_a=(record >> 44) & 7, merge_b=(record >> 41) & 7,
                  position=(record >> 37) & 15, partition=(record >> 31) & 63,
                  ka=(record >> 27) & 15, kb=(record >> 23) & 15,
                  cost=record & 0x7FFFFF)
    return fields


# JOB FORMAT

@dataclasses.dataclass
class Job:
    tag: int
    log2w: int
    log2h: int
    partitions: list
    merge_a: int
    merge_b: int
    source: list      # 10-bit samples, CU raster order
    preds_a: list     # 13 pictures of signed 16-bit samples
    preds_b: list


@dataclasses.dataclass
class Descriptor:
    tag: int
    log2w: int
    log2h: int
    partitions: list
    merge_a: int = 0
    merge_b: int = 0


def parse_descriptor(beat0, beat1=None):
    descriptor = Descriptor(
        tag=beat0 & 0xFFFF,
        log2w=(beat0 >> 16) & 7,
        log2h=(beat0 >> 20) & 7,
        partitions=[(beat0 >> (32 + 6 * s)) & 63 for s in range(NUM_POSITIONS)])
    if beat1 is not None:
        descriptor.merge_a = beat1 & 7
        descriptor.merge_b = (beat1 >> 4) & 7
    return descriptor


def unpack_picture(words, log2w, log2h):
    picture = [0] * ((1 << log2w) << log2h)
    for j, tile in enumerate(tile_raster_indices(log2w, log2h)):
        for i, index in enumerate(tile):
            picture[index] = (words[2 * j + i // 8] >> (16 * (i % 8))) & 0xFFFF
    return picture


def parse_job(words):
    """Job from the data words of one complete, legal CU."""
    descriptor = parse_descriptor(words[0], words[1])
    log2w, log2h = descriptor.log2w, descriptor.log2h
    picture_beats = 2 * tile_count(log2w, log2h)

    def picture(n):
        start = 2 + n * picture_beats
        return unpack_picture(words[start:start + picture_beats], log2w, log2h)

    source = [v & 0x3FF for v in picture(0)]
    preds = [[to_signed16(v) for v in picture(1 + n)] for n in range(2 * NUM_OFFSETS)]
    return Job(descriptor.tag, log2w, log2h, descriptor.partitions,
               descriptor.merge_a, descriptor.merge_b, source,
               preds[:NUM_OFFSETS], preds[NUM_OFFSETS:])


def pack_descriptor(tag, log2w, log2h, partitions, merge_a, merge_b,
                    ignored0=0, ignored1=0):
    """Both descriptor words; ignored0 and ignored1 fill the ignored bits."""
    beat0 = (tag & 0xFFFF) | ((log2w & 7) << 16) | ((log2h & 7) << 20)
    beat0 |= ignored0 & ((0x1FF << 23) | (1 << 19))
    for s, partition in enumerate(partitions):
        beat0 |= (partition & 63) << (32 + 6 * s)
    beat1 = (merge_a & 7) | ((merge_b & 7) << 4)
    beat1 |= ignored1 & ~0x77 & ((1 << 128) - 1)
    return [beat0, beat1]


def pack_picture(picture, log2w, log2h):
    """Beats of one picture; values are taken as 16-bit fields."""
    words = []
    for tile in tile_raster_indices(log2w, log2h):
        for half in range(2):
            words.append(sum((picture[tile[8 * half + i]] & 0xFFFF) << (16 * i)
                             for i in range(8)))
    return words


def pack_job(job, ignored0=0, ignored1=0, source_fields=None):
    """Data words of one CU; source_fields overrides the source with raw 16-bit fields."""
    words = pack_descriptor(job.tag, job.log2w, job.log2h, job.partitions,
                            job.merge_a, job.merge_b, ignored0, ignored1)
    words += pack_picture(source_fields or job.source, job.log2w, job.log2h)
    for picture in job.preds_a + job.preds_b:
        words += pack_picture(picture, job.log2w, job.log2h)
    return words


def with_last(words):
    """Beats as (data, job_last) with job_last on the final word only."""
    return [(word, i == len(words) - 1) for i, word in enumerate(words)]


# ONE CU

@dataclasses.dataclass
class Evaluation:
    weight_maps: list
    sad_a: list       # [position][offset]
    sad_b: list
    best_a: list      # [position] -> (kA1, kA2)
    best_b: list
    scores: list
    selected: list
    candidates: list
    decision: Candidate


def evaluate(job, registers):
    weight_maps = [weights(n, job.log2w, job.log2h) for n in job.partitions]

    # Offset search per position
    sad_a, sad_b, best_a, best_b, scores = [], [], [], [], []
    for weight_map in weight_maps:
        table_a, table_b = sad_tables(job.source, job.preds_a, job.preds_b, weight_map)
        sad_a.append(table_a)
        sad_b.append(table_b)
        best_a.append(best_two(table_a))
        best_b.append(best_two(table_b))
        scores.append(table_a[best_a[-1][0]] + table_b[best_b[-1][0]])

    selected = rank(scores)

    # Four pairings of each selected position
    candidates = []
    for s in selected:
        (ka1, ka2), (kb1, kb2) = best_a[s], best_b[s]
        for ka, kb in ((ka1, kb1), (ka1, kb2), (ka2, kb1), (ka2, kb2)):
            d = distortion(job.source, job.preds_a[ka], job.preds_b[kb],
                           weight_maps[s], job.log2w, job.log2h)
            r = rate(registers, s, ka, kb)
            candidates.append(Candidate(s, ka, kb, d, r, cost(d, r, registers.lambda_value)))

    return Evaluation(weight_maps, sad_a, sad_b, best_a, best_b, scores,
                      selected, candidates, decide(candidates))


def job_record(job, decision):
    return result_record(job.tag, job.merge_a, job.merge_b, decision.position,
                         job.partitions[decision.position], decision.ka,
                         decision.kb, decision.cost)


def run_cu(job, registers):
    return job_record(job, evaluate(job, registers).decision)


# FRAMING

def split_cus(beats):
    """Group (data, job_last) beats into CUs, each closed by job_last."""
    cus, current = [], []
    for data, last in beats:
        current.append(data)
        if last:
            cus.append(current)
            current = []
    return cus


def frame_fault(words):
    """Error cause of one framed CU, or 0 for a well-formed one."""
    descriptor = parse_descriptor(words[0])
    # A job_last on beat 0 of an illegal descriptor counts as an illegal size,
    # because the size codes are checked on that beat before framing applies.
    if not size_is_legal(descriptor.log2w, descriptor.log2h):
        return CAUSE_ILLEGAL_SIZE
    expected = cu_beat_count(descriptor.log2w, descriptor.log2h)
    if len(words) < expected:
        return CAUSE_EARLY_LAST
    if len(words) > expected:
        return CAUSE_LATE_LAST
    return 0


def run_stream(beats, snapshots):
    """Local records of a job stream, one per CU; snapshots holds one Registers per CU."""
    records = []
    for index, words in enumerate(split_cus(beats)):
        cause = frame_fault(words)
        if cause:
            records.append(error_record(words[0] & 0xFFFF, cause))
        else:
            records.append(run_cu(parse_job(words), snapshots[index]))
    return records


# CASE FILES

def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def read_beats(path):
    beats = []
    for word in read_hex_words(path):
        if (word >> 129) & 1:
            break
        beats.append((word & ((1 << 128) - 1), bool((word >> 128) & 1)))
    return beats


def read_snapshots(path):
    words = read_hex_words(path)
    return [Registers.from_words(words[i:i + 9]) for i in range(0, len(words), 9)]


def main(argv):
    if len(argv) != 2:
        print("usage: gpm_model.py CASE_PREFIX  (reads CASE_PREFIX.beats, .regs, .records)")
        return 2
    prefix = argv[1]
    records = run_stream(read_beats(prefix + ".beats"), read_snapshots(prefix + ".regs"))
    expected = read_hex_words(prefix + ".records")
    mismatches = 0
    for index in range(max(len(records), len(expected))):
        got = f"{records[index]:016x}" if index < len(records) else "none"
        want = f"{expected[index]:016x}" if index < len(expected) else "none"
        if got != want:
            mismatches += 1
            print(f"cu {index}: model {got} file {want}")
    print(f"{prefix}: {len(records)} records, {mismatches} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
