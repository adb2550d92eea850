import argparse
import os
import sys
from collections import Counter
from dataclasses import replace

# keep numpy to one thread, the generator is single threaded anyway
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import images
from model.casefiles import write_case
from model.dsc import CHUNK_BITS, Pps, decode_frame
from model.encoder import encode_frame

DEFAULT_SHORT = Pps(picture_height=24)

TALL = Pps(
    slice_height=16,
    picture_height=48,
    initial_qp=15,
    initial_fullness=700,
    rc_model_size=1200,
    tgt_offset_hi=2,
    tgt_offset_lo=5,
    flatness_enable=1,
    flatness_qp=2,
    block_pred_enable=1,
    thresh=(40, 80, 120, 160, 200, 240, 280, 320, 360, 400, 440, 480, 520, 560),
    min_qp=(0, 0, 1, 1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 13, 15),
    max_qp=(3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15, 15),
    last_column=23,
)

NO_TOOLS = replace(DEFAULT_SHORT, flatness_enable=0, block_pred_enable=0)

# Bit offsets inside slice row 1, all in the row's second chunk. The first two throw a substream
# out of step for the rest of the slice, the last one changes only a few pixels.
CORRUPT_BITS = (480 + 15, 480 + 200, 480 + 470)


def tool_counts(trace):
    counts = Counter()
    qps = []
    previous_pred = None
    for entry in trace:
        if entry["group"] % 4 == 0:
            counts["flat"] += entry["flat"]
            if entry["block_pred"]:
                counts["block_pred"] += 1
                counts["vector%d" % (entry["vector"] + 3)] += 1
        counts["groups"] += 1
        qps.append(entry["qp"])
        if entry["ich"]:
            counts["ich"] += 1
        else:
            for mode in entry["modes"]:
                counts[mode] += 1
        if entry["next_qp"] != entry["qp"]:
            counts["qp_changes"] += 1
        if previous_pred is not None and entry["line"] + entry["group"] > 0:
            for c in range(3):
                if entry["pred_size"][c] > previous_pred[c]:
                    counts["pred_rise"] += 1
                elif entry["pred_size"][c] < previous_pred[c]:
                    counts["pred_fall"] += 1
        previous_pred = entry["pred_size"]
    counts["qp_min"] = min(qps)
    counts["qp_max"] = max(qps)
    return counts


def summary(name, counts, psnr, fill):
    vectors = sorted(int(key[6:]) for key in counts if key.startswith("vector"))
    return ("%-12s groups %5d flat %4d bp %4d vectors %s ich %4d midpoint %4d block %5d mmap %6d "
            "qp %d..%d qp_changes %d pred_rise %d pred_fall %d psnr %.1f dB words %s" % (
                name, counts["groups"], counts["flat"], counts["block_pred"],
                ",".join(str(v) for v in vectors) or "-", counts["ich"], counts["midpoint"],
                counts["block"], counts["mmap"], counts["qp_min"], counts["qp_max"], counts["qp_changes"],
                counts["pred_rise"], counts["pred_fall"], psnr, fill))


def psnr(picture, output):
    error = np.mean((picture.astype(float) - output.astype(float)) ** 2)
    return 99.0 if error == 0 else 10 * np.log10(255.0 ** 2 / error)


def make_case(root, name, pps, picture):
    stream, output, words_needed = encode_frame(picture, pps)
    trace = []
    decoded = decode_frame(stream, pps, trace)
    if not np.array_equal(decoded, output):
        raise SystemExit("%s: the decoder does not reproduce the encoder's reconstruction" % name)
    write_case(os.path.join(root, name), pps, stream, decoded)
    counts = tool_counts(trace)
    fill = "%d..%d/%d" % (min(words_needed), max(words_needed), pps.slice_height * 10)
    print(summary(name, counts, psnr(picture, decoded), fill), flush=True)
    return stream, decoded, counts


def make_corrupt(root, pps, stream, reference):
    data = bytearray(stream)
    base = pps.slice_height * CHUNK_BITS
    for offset in CORRUPT_BITS:
        bit = base + offset
        data[bit // 8] ^= 0x80 >> (bit % 8)
    decoded = decode_frame(bytes(data), pps)
    height = pps.slice_height
    if not np.array_equal(decoded[:height], reference[:height]) or \
            not np.array_equal(decoded[2 * height:], reference[2 * height:]):
        raise SystemExit("corrupt: slice rows 0 and 2 differ from short_a")
    if np.array_equal(decoded[height:2 * height], reference[height:2 * height]):
        raise SystemExit("corrupt: the flipped bits left slice row 1 unchanged")
    write_case(os.path.join(root, "corrupt"), pps, bytes(data), decoded)
    changed = int(np.count_nonzero(np.any(decoded != reference, axis=-1)))
    print("%-12s bits flipped at stream offsets %s, %d pixels of slice row 1 differ from short_a" % (
        "corrupt", ",".join(str(base + offset) for offset in CORRUPT_BITS), changed), flush=True)


CASES = ("short_a", "short_b", "short_c", "tall_slices", "noflat", "corrupt", "full_1080")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Regenerate the decoder test cases.")
    parser.add_argument("root", help="output folder, normally tests/cases")
    parser.add_argument("--only", nargs="*", choices=CASES, help="generate only these cases")
    args = parser.parse_args(argv)
    wanted = set(args.only or CASES)
    if "corrupt" in wanted:
        wanted.add("short_a")

    totals = Counter()
    results = {}
    plan = [
        ("short_a", DEFAULT_SHORT, lambda: images.natural(24, seed=11)),
        ("short_b", DEFAULT_SHORT, lambda: images.text_like(24, seed=12)),
        ("short_c", DEFAULT_SHORT, lambda: images.mixed(24, seed=13)),
        ("tall_slices", TALL, lambda: images.workload(48, seed=14)),
        ("noflat", NO_TOOLS, lambda: images.natural(24, seed=15, noise=3.0)),
        ("full_1080", Pps(), lambda: images.workload(1080, seed=16)),
    ]
    for name, pps, picture in plan:
        if name not in wanted:
            continue
        results[name] = make_case(args.root, name, pps, picture())
        totals.update({key: value for key, value in results[name][2].items() if key not in ("qp_min", "qp_max")})
        totals["qp_min"] = min(totals.get("qp_min", 15), results[name][2]["qp_min"])
        totals["qp_max"] = max(totals["qp_max"], results[name][2]["qp_max"])
    if "corrupt" in wanted:
        make_corrupt(args.root, DEFAULT_SHORT, results["short_a"][0], results["short_a"][1])

    if wanted >= set(CASES):
        missing = [tool for tool in ("flat", "block_pred", "ich", "midpoint", "block", "mmap", "qp_changes",
                                     "pred_rise", "pred_fall") if totals[tool] == 0]
        vectors = [key for key in totals if key.startswith("vector")]
        if len(vectors) < 4:
            missing.append("several block vectors")
        if totals["qp_max"] - totals["qp_min"] < 10:
            missing.append("a qp range of at least 10")
        if missing:
            raise SystemExit("tools never used by the case set: " + ", ".join(missing))
        print("every tool is used across the set (qp %d..%d, %d block vectors)" % (
            totals["qp_min"], totals["qp_max"], len(vectors)))
    else:
        print("tool coverage not checked: it needs the whole case set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
