import argparse
import os
import random
import sys
import traceback

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import buffer_control as bc  # noqa: E402
from model import casefiles, images  # noqa: E402
from model.dsc import (  # noqa: E402
    CHUNK_BITS, CHUNK_WORDS, LINE_WIDTH, Pps, decode_frame, decode_slice, rate_control, required_size,
    rgb_to_ycocg, ycocg_to_rgb,
)
from model.encoder import EncoderOptions, SliceEncoder, encode_frame, picture_to_lines  # noqa: E402
from model.gen_cases import CASES, DEFAULT_SHORT, NO_TOOLS, TALL, tool_counts  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESET_REGISTERS = [
    0x04380008, 0x00000004, 0x00331000, 0x00000161,
    0x02000100, 0x04000300, 0x06000500, 0x08000700, 0x0A000900, 0x0C000B00, 0x0E000D00,
    0x41403020, 0x63625251, 0xA6958473, 0x00F9C8B7,
    0x00000017,
]


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# DECODER PIECES

def check_reset_registers(_):
    expect(Pps().registers() == RESET_REGISTERS, "reset parameter set does not match the register table")
    expect(Pps.from_registers(RESET_REGISTERS) == Pps(), "register decode of the reset values")
    expect(Pps.from_registers(TALL.registers()) == TALL, "register round trip of a changed set")


def check_colour(_):
    rng = random.Random(5)
    samples = [(r, g, b) for r in (0, 1, 254, 255) for g in (0, 128, 255) for b in (0, 77, 255)]
    samples += [(rng.randrange(256), rng.randrange(256), rng.randrange(256)) for _ in range(100000)]
    for rgb in samples:
        ycocg = rgb_to_ycocg(*rgb)
        expect(0 <= ycocg[0] <= 255 and 1 <= ycocg[1] <= 511 and 1 <= ycocg[2] <= 511, "range of %s" % (rgb,))
        expect(ycocg_to_rgb(*ycocg) == rgb, "colour round trip of %s" % (rgb,))
    expect(ycocg_to_rgb(0, 511, 256) == (128, 0, 0), "R is formed from B before B is clamped")
    expect(ycocg_to_rgb(255, 511, 0) == (255, 127, 255), "clamping of out-of-gamut values")


def check_required_size(_):
    table = {(0, 0, 0): 0, (-1, 0, 0): 1, (1, 0, 0): 2, (0, -2, 1): 2, (2, 0, 0): 3, (127, 0, 0): 8,
             (-128, 0, 0): 8, (-129, 0, 0): 9, (3, -4, 0): 3}
    for residuals, size in table.items():
        expect(required_size(residuals) == size, "required size of %s" % (residuals,))


def check_rate_control(_):
    pps = Pps()
    expect(rate_control(pps, 2, 0, 30, 0) == (2, 12), "range 0 caps qp at 2")
    expect(rate_control(pps, 3, 250, 30, 0) == (3, 262), "range 1 allows qp 3")
    expect(rate_control(pps, 0, 10, 3, 5) == (0, 0), "fullness clamps at 0, qp at min_qp")
    expect(rate_control(pps, 6, 0, 4, 0) == (2, 0), "flat qp drops to max_qp")
    expect(rate_control(pps, 4, 4090, 40, 26) == (9, 4096), "fullness clamps at rc_model_size")
    odd = Pps(min_qp=(9,) * 15, max_qp=(5,) * 15)
    expect(rate_control(odd, 7, 0, 18, 0) == (5, 0), "max_qp wins over min_qp")
    expect(rate_control(pps, 4, 600, 22, 0) == (4, 604), "tgt_offset_hi is exclusive")
    expect(rate_control(pps, 4, 600, 14, 26) == (4, 602), "group 26 has a 12 bit budget")


def check_zero_slice(_):
    # With no bits set every residual is 0, so the whole slice is mid-grey. The sizes follow
    # the qp steps down from initial_qp 4: qp 4, 2, 1, 0, then 0 with the supergroup flags.
    pps = Pps(picture_height=8)
    trace = []
    lines = decode_slice(bytes(480), pps, trace)
    expect(all(pixel == (128, 256, 256) for line in lines for pixel in line), "zero slice is mid-grey")
    expect([entry["qp"] for entry in trace[:5]] == [4, 2, 1, 0, 0], "zero slice qp steps")
    expect([entry["bits"] for entry in trace[:9]] == [4, 12, 6, 9, 5, 3, 3, 3, 5], "zero slice bit counts")
    expect(trace[1]["pred_size"] == [1, 1, 1] and trace[3]["pred_size"] == [0, 1, 1], "pred size after qp drops")


def check_ones_slice(_):
    # All ones: flat and bp set, vector 7, then an ICH escape on index 31 of the reset history.
    # The data runs out in line 5, after which the decoder reads zeros.
    pps = Pps(picture_height=8)
    trace = []
    lines = decode_slice(b"\xff" * 480, pps, trace)
    expect(all(pixel == (0, 256, 256) for line in lines[:5] for pixel in line), "ones slice is black")
    expect(all(entry["ich"] and entry["indices"] == [31, 31, 31] for entry in trace if entry["line"] < 5),
           "ones slice is all ICH")
    expect(not trace[-1]["ich"] and trace[-1]["words_requested"] > 80, "reads past the slice return zeros")
    first = trace[0]
    expect(first["flat"] == 1 and first["qp"] == 6 and first["bits"] == 1 + 6 + 15,
           "first group: flat at qp 6, cap 6 escape, 15 index bits")
    expect(trace[4]["block_pred"] == 1 and trace[4]["vector"] == 7, "supergroup 1 reads bp and vector 7")


def check_slice_isolation(_):
    pps = Pps(picture_height=16)
    picture = images.natural(16, seed=3)
    stream, _, _ = encode_frame(picture, pps)
    reference = decode_frame(stream, pps)
    damaged = bytearray(stream)
    for index in range(0, 480):
        damaged[index] ^= 0x5A
    result = decode_frame(bytes(damaged), pps)
    expect(np.array_equal(result[8:], reference[8:]), "damage in slice row 0 reached slice row 1")


# ENCODER

def check_encoder_round_trip(_):
    pictures = [
        (Pps(picture_height=8), images.natural(8, seed=31)),
        (DEFAULT_SHORT, images.text_like(24, seed=32)),
        (NO_TOOLS, images.mixed(24, seed=33)),
        (Pps(picture_height=16, slice_height=16, initial_qp=15, flatness_qp=0), images.natural(16, seed=34, noise=6.0)),
        (Pps(picture_height=8), np.random.default_rng(35).integers(0, 256, (8, LINE_WIDTH, 3), dtype=np.uint8)),
        (Pps(picture_height=8), np.zeros((8, LINE_WIDTH, 3), dtype=np.uint8)),
    ]
    for pps, picture in pictures:
        stream, output, words_needed = encode_frame(picture, pps, EncoderOptions(lambda_scales=(1.0, 16.0)))
        expect(max(words_needed) <= pps.slice_height * 10, "a slice needs more than its mux words")
        expect(len(stream) == pps.picture_height * CHUNK_BITS // 8, "stream length")
        trace = []
        decoded = decode_frame(stream, pps, trace)
        expect(np.array_equal(decoded, output), "decoder output differs from the encoder's reconstruction")
        counts = tool_counts(trace)
        if not pps.flatness_enable:
            expect(counts["flat"] == 0, "flat used with flatness disabled")
        if not pps.block_pred_enable:
            expect(counts["block_pred"] == 0, "block prediction used while disabled")


def check_encoder_fit(_):
    # Every bit that the decoder parses must come from the slice's own mux words.
    pps = Pps(picture_height=8)
    picture = np.random.default_rng(36).integers(0, 256, (8, LINE_WIDTH, 3), dtype=np.uint8)
    encoder = SliceEncoder(pps)
    data, recon, needed = encoder.encode(picture_to_lines(picture))
    expect(needed <= 80, "noise slice needs %d mux words" % needed)
    expect(len(data) == 480, "slice length")
    expect(decode_slice(data, pps) == recon, "noise slice round trip")


# BUFFER CONTROL

def check_writer_choice(_):
    expect(bc.writer_buffer(None, None) == 0, "first frame goes to A")
    expect(bc.writer_buffer(0, None) == 1, "D = A gives B")
    expect(bc.writer_buffer(0, 1) == 2, "D = A, N = B gives C")
    expect(bc.writer_buffer(2, 0) == 1, "D = C, N = A gives B")
    expect(bc.writer_buffer(1, 1) == 0, "D = N = B gives A")
    expect(bc.next_sequence(0) == 1 and bc.next_sequence(254) == 255 and bc.next_sequence(255) == 1,
           "sequence numbers wrap from 255 to 1")
    expect(bc.rows_written(1079, 8) == 134 and bc.rows_written(1080, 8) == 135, "slice rows from lines")


def check_acceptance(_):
    # writer at exactly the panel rate: any written row is enough
    expect(bc.accept_written(1, 135, 100, 100), "writer at panel rate, one row")
    expect(not bc.accept_written(0, 135, 100, 0), "no row written")
    # writer at half the panel rate needs (R + 1) / 2 rows
    expect(not bc.accept_written(67, 135, 100, 67 * 200), "half rate, 67 rows")
    expect(bc.accept_written(68, 135, 100, 68 * 200), "half rate, 68 rows")
    # a 1/120 s source with 200 of 1080 lines written at a 240 Hz panel frame start
    expect(not bc.accept_written(25, 135, 100, 25 * 200), "slow source torn on its first refresh")
    expect(bc.accept_written(3, 3, 100, 10 ** 9), "all rows written")


def check_frame_choice(_):
    control = bc.Control()
    expect(bc.frame_choice(control, 100, 0) is None, "black after reset")

    buffer = bc.start_frame(control, 135)
    expect(buffer == 0, "first frame in A")
    control.buffers[0].rows_written = 10
    expect(bc.frame_choice(control, 100, 10 * 100) == 0, "A read while written")
    expect(bc.frame_choice(control, 100, 10 * 300) is None, "A too slow, nothing else valid")

    bc.finish_frame(control)
    expect(control.newest == 0 and control.buffers[0].sequence == 1, "A completes as sequence 1")
    control.displayed = bc.frame_choice(control, 100, 0)
    expect(control.displayed == 0, "N shown")
    expect(bc.frame_choice(control, 100, 0) == 0, "D repeats")

    expect(bc.start_frame(control, 135) == 1, "next frame in B")
    control.buffers[1].rows_written = 2
    expect(bc.frame_choice(control, 100, 2 * 1000) == 0, "slow B rejected, A repeats")
    control.buffers[1].rows_written = 134
    expect(bc.frame_choice(control, 100, 134 * 100) == 1, "B nearly done is taken")

    # abandoned frame: B stops at 40 rows, restart goes to C (D = A, N = A)
    control.buffers[1].rows_written = 40
    expect(bc.start_frame(control, 135) == 1, "restart with D = N = A reuses B")
    control.displayed = 1
    expect(bc.start_frame(control, 135) == 2, "restart while B is displayed goes to C")


def check_row_check(_):
    control = bc.Control()
    expect(bc.row_check(control, 0) == (None, False, None), "black without a frame")

    control.buffers[0] = bc.Buffer(valid=True, complete=True, rows_written=135, sequence=1, rows_per_frame=135)
    control.buffers[1] = bc.Buffer(valid=True, complete=False, rows_written=60, sequence=0, rows_per_frame=135)
    control.newest = 0
    control.writing = 1
    control.displayed = 1
    expect(bc.row_check(control, 59) == (1, False, 1), "row 59 of B is written")
    expect(bc.row_check(control, 60) == (0, True, 0), "row 60 missing: fall back to N")
    control.displayed = 0
    expect(bc.row_check(control, 61) == (0, False, 0), "N is complete")
    expect(bc.writer_buffer(control.displayed, control.newest) == 1, "writer keeps off the fallback")

    control = bc.Control()
    control.buffers[0] = bc.Buffer(valid=True, complete=False, rows_written=3, sequence=0, rows_per_frame=135)
    control.displayed = 0
    control.writing = 0
    expect(bc.row_check(control, 3) == (None, True, None), "first frame falls behind: black and underrun")


def check_display_hold(_):
    control = bc.Control()
    expect(bc.read_control(control) == 0 and not control.display_hold, "CONTROL resets to 0")
    bc.write_control(control, 0xFFFFFFFF)
    expect(bc.read_control(control) == 1, "only bit 0 of CONTROL is written")
    bc.write_control(control, 0xFFFFFFFE)
    expect(bc.read_control(control) == 0, "bits above 0 are ignored")

    # no D: the hold changes nothing
    bc.write_control(control, 1)
    bc.send_commit(control)
    bc.take_commit(control)
    expect(bc.frame_choice(control, 100, 0) is None, "black without D under the hold")
    bc.start_frame(control, 135)
    control.buffers[0].rows_written = 10
    expect(bc.frame_choice(control, 100, 10 * 100) == 0, "frame read while written taken without D")
    control.displayed = 0
    bc.finish_frame(control)

    # D held against N and against a frame read while written
    bc.start_frame(control, 135)
    bc.finish_frame(control)
    expect(control.newest == 1 and bc.frame_choice(control, 100, 0) == 0, "N not taken under the hold")
    expect(bc.start_frame(control, 135) == 2, "writer keeps off D and N under the hold")
    control.buffers[2].rows_written = 134
    expect(bc.frame_choice(control, 100, 134 * 100) == 0, "frame read while written not taken under the hold")
    bc.finish_frame(control)
    expect(control.sequence == 3 and control.buffers[2].sequence == 3, "frames complete under the hold")

    # a write between the send and the take changes only the staged bit
    bc.write_control(control, 0)
    bc.send_commit(control)
    bc.write_control(control, 1)
    bc.take_commit(control)
    expect(not control.display_hold and bc.read_control(control) == 1, "a commit carries the bit staged when it was sent")
    bc.send_commit(control)
    bc.take_commit(control)

    # staged only, then taken by a commit
    bc.write_control(control, 0)
    expect(bc.frame_choice(control, 100, 0) == 0 and bc.read_control(control) == 0, "staged 0 is not active")
    bc.send_commit(control)
    bc.take_commit(control)
    expect(bc.frame_choice(control, 100, 0) == 2, "first decision after the hold takes N")

    # ring_rst_n clears the staged bit only, rst_n the active bit only
    control.displayed = 2
    bc.write_control(control, 1)
    bc.send_commit(control)
    bc.take_commit(control)
    bc.ring_reset(control)
    expect(control.display_hold and bc.read_control(control) == 0, "ring_rst_n leaves the active hold")
    bc.write_control(control, 1)
    control = bc.functional_reset(control)
    expect(not control.display_hold and bc.read_control(control) == 1, "rst_n leaves the staged bit")
    bc.send_commit(control)
    bc.take_commit(control)
    expect(control.display_hold and bc.frame_choice(control, 100, 0) is None, "hold after rst_n, no D")

    # fallback under the hold: the row check is unchanged and the new D is held
    control.buffers[0] = bc.Buffer(valid=True, complete=True, rows_written=135, sequence=1, rows_per_frame=135)
    control.buffers[1] = bc.Buffer(valid=True, complete=False, rows_written=1, sequence=0, rows_per_frame=135)
    control.newest = 0
    control.writing = 1
    control.displayed = 1
    expect(bc.row_check(control, 1) == (0, True, 0), "fallback to N under the hold")
    control.displayed = 0
    control.buffers[1].rows_written = 135
    bc.finish_frame(control)
    expect(control.newest == 1 and bc.frame_choice(control, 100, 0) == 0, "fallback buffer held")
    control.buffers[0] = bc.Buffer(valid=True, complete=False, rows_written=1, sequence=0, rows_per_frame=135)
    control.newest = None
    control.writing = 0
    expect(bc.row_check(control, 1) == (None, True, None), "black fallback without N under the hold")

    # Each tile takes its own commit, so a decision between the commits of
    # two tiles splits the panel.
    tiles = [bc.Control(), bc.Control()]
    for tile in tiles:
        bc.start_frame(tile, 135)
        bc.finish_frame(tile)
        tile.displayed = 0
        bc.start_frame(tile, 135)
        bc.finish_frame(tile)
        bc.write_control(tile, 1)
        bc.send_commit(tile)
    bc.take_commit(tiles[0])
    expect([bc.frame_choice(tile, 100, 0) for tile in tiles] == [0, 1], "decision between the commits of two tiles")

    # default off: choices as without CONTROL
    control = bc.Control()
    bc.write_control(control, 1)
    bc.start_frame(control, 135)
    bc.finish_frame(control)
    expect(bc.frame_choice(control, 100, 0) == 0, "a staged hold alone changes no choice")


def check_rate_buffer(_):
    expect(bc.rate_entries_per_row(8) == 60 and bc.rate_entry_base(3, 16) == 360, "entries per slice row")
    expect(bc.fetch_fits(124, 0) and not bc.fetch_fits(125, 0), "fetch only below released + 128")
    expect(bc.word_readable(5, 6, False, False) and not bc.word_readable(6, 6, False, False),
           "a word is read only once written")
    expect(bc.word_readable(6, 6, False, True), "frozen buffers read freely")
    expect(bc.decision_delay(23) == 69, "decision delay of tile 23")


# CASES

def check_cases(root):
    for name in CASES:
        folder = os.path.join(root, name)
        expect(os.path.isdir(folder), "case %s is missing" % name)
        pps = casefiles.read_pps(folder)
        expect(pps.geometry_legal(), "%s: illegal geometry" % name)
        stream = casefiles.read_stream(folder)
        expect(len(stream) == pps.picture_height * CHUNK_WORDS * 4, "%s: stream.hex length" % name)
        pixels = casefiles.read_pixels(folder, pps.picture_height)
        expect(np.array_equal(decode_frame(stream, pps), pixels), "%s: pixels.hex differs from the decoder" % name)

    short = [casefiles.read_pps(os.path.join(root, name)) for name in ("short_a", "short_b", "short_c", "corrupt")]
    expect(all(pps == short[0] for pps in short), "short cases do not share one parameter set")
    expect(short[0] == DEFAULT_SHORT, "short_a does not use the reset parameter set")
    expect(casefiles.read_pps(os.path.join(root, "full_1080")) == Pps(), "full_1080 parameter set")
    expect(casefiles.read_pps(os.path.join(root, "noflat")).registers()[3] == 0x60, "noflat TOOLS")

    reference = casefiles.read_pixels(os.path.join(root, "short_a"), 24)
    damaged = casefiles.read_pixels(os.path.join(root, "corrupt"), 24)
    expect(np.array_equal(reference[:8], damaged[:8]) and np.array_equal(reference[16:], damaged[16:]),
           "corrupt: slice rows 0 and 2 differ from short_a")
    expect(not np.array_equal(reference[8:16], damaged[8:16]), "corrupt: slice row 1 is unchanged")
    a = casefiles.read_stream(os.path.join(root, "short_a"))
    b = casefiles.read_stream(os.path.join(root, "corrupt"))
    changed = [index for index in range(len(a)) if a[index] != b[index]]
    expect(changed and 480 <= changed[0] and changed[-1] < 960, "corrupt: flipped bits outside slice row 1")


CHECKS = [
    check_reset_registers, check_colour, check_required_size, check_rate_control, check_zero_slice,
    check_ones_slice, check_slice_isolation, check_encoder_round_trip, check_encoder_fit,
    check_writer_choice, check_acceptance, check_frame_choice, check_row_check, check_display_hold, check_rate_buffer,
    check_cases,
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Self-checks of the reference model and the test cases.")
    parser.add_argument("--cases", default=os.path.join(REPOSITORY, "tests", "cases"),
                        help="case folder to check (default tests/cases)")
    args = parser.parse_args(argv)

    failures = 0
    for check in CHECKS:
        try:
            check(args.cases)
            print("PASS %s" % check.__name__[6:], flush=True)
        except Exception as error:
            failures += 1
            print("FAIL %s: %s" % (check.__name__[6:], error), flush=True)
            if not isinstance(error, AssertionError):
                traceback.print_exc()
    print("%d of %d checks failed" % (failures, len(CHECKS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
