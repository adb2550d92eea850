from dataclasses import dataclass, field

BUFFER_COUNT = 3
BUFFER_NAMES = "ABC"
RATE_BUFFER_ENTRIES = 128
ENTRY_BITS = 64
WORD_ENTRIES = 4


@dataclass
class Buffer:
    valid: bool = False
    complete: bool = False
    rows_written: int = 0
    sequence: int = 0
    rows_per_frame: int = 0       # from the buffer's own parameter copy


@dataclass
class Control:
    buffers: list = field(default_factory=lambda: [Buffer() for _ in range(BUFFER_COUNT)])
    displayed: object = None      # D, None for black
    newest: object = None         # N
    writing: object = None        # W while a frame is in progress
    sequence: int = 0
    staged_hold: bool = False     # CONTROL display_hold on the ring side
    sent_hold: bool = False       # the bit sent with the last commit
    display_hold: bool = False    # active display_hold, loaded by every commit that is taken


# WRITER

def writer_buffer(displayed, newest):
    """Buffer that a new column frame is written to: the lowest index that is neither D nor N."""
    for buffer in range(BUFFER_COUNT):
        if buffer != displayed and buffer != newest:
            return buffer
    raise AssertionError("three buffers always leave one free")


def rows_written(global_lines, slice_height):
    return global_lines // slice_height


def next_sequence(sequence):
    return 1 if sequence >= 255 else sequence + 1


def frame_complete(rows, rows_per_frame, words_written, words_per_frame):
    return rows >= rows_per_frame and words_written >= words_per_frame


def start_frame(control, rows_per_frame):
    """Writer side of a chunk with the frame flag. The previous frame, if incomplete, is abandoned."""
    buffer = writer_buffer(control.displayed, control.newest)
    control.buffers[buffer] = Buffer(valid=True, complete=False, rows_written=0, sequence=0,
                                     rows_per_frame=rows_per_frame)
    control.writing = buffer
    return buffer


def finish_frame(control):
    buffer = control.writing
    control.sequence = next_sequence(control.sequence)
    control.buffers[buffer].complete = True
    control.buffers[buffer].sequence = control.sequence
    control.newest = buffer
    control.writing = None
    return buffer


# READER

def accept_written(rows, rows_per_frame, panel_row_period, elapsed):
    """Read while written: the writer, at its mean row period so far, stays a slice row ahead to the end.

    rows is L, the slice rows written, elapsed is T_L, the time from the frame start to the L-th row,
    and panel_row_period is Tp, all times in the same unit.
    """
    if rows < 1:
        return False
    return rows * (rows_per_frame - 1) * panel_row_period >= (rows_per_frame - rows) * elapsed


def panel_row_period(slice_height, line_period):
    return slice_height * line_period


def frame_choice(control, panel_row_period_value, elapsed):
    """Buffer shown in the next panel frame, decided at fsync_frame. None means black."""
    displayed = control.displayed
    if control.display_hold and displayed is not None and control.buffers[displayed].valid:
        return displayed
    writing = control.writing
    if writing is not None:
        buffer = control.buffers[writing]
        if not buffer.complete and accept_written(buffer.rows_written, buffer.rows_per_frame,
                                                  panel_row_period_value, elapsed):
            return writing
    newest = control.newest
    if newest is not None and control.buffers[newest].valid and newest != control.displayed:
        return newest
    if displayed is not None and control.buffers[displayed].valid:
        return displayed
    return None


def row_check(control, row):
    """Decision at the first fsync_line of slice row `row`: (buffer to read or None, underrun, new D)."""
    displayed = control.displayed
    if displayed is None:
        return None, False, None
    buffer = control.buffers[displayed]
    if buffer.complete or buffer.rows_written > row:
        return displayed, False, displayed
    newest = control.newest
    if newest is not None and control.buffers[newest].valid and newest != displayed:
        return newest, True, newest
    return None, True, None


# CONTROL

def write_control(control, value):
    """Register write to CONTROL: bit 0 is staged, the other bits are ignored."""
    control.staged_hold = bool(value & 1)


def read_control(control):
    return 1 if control.staged_hold else 0


def send_commit(control):
    """A write to COMMIT that starts a commit sends the staged bit with the parameter set."""
    control.sent_hold = control.staged_hold


def take_commit(control):
    """A commit taken by the functional side, accepted or refused, loads the bit that it carries."""
    control.display_hold = control.sent_hold


def ring_reset(control):
    control.staged_hold = False


def functional_reset(control):
    """rst_n: no buffer is valid, D and N are none and the hold is off. The staged bit stays."""
    return Control(staged_hold=control.staged_hold, sent_hold=control.sent_hold)


# FRAME STORE AND RATE BUFFER

def word_readable(address, words_written, complete, frozen):
    return complete or frozen or words_written > address


def rate_entries_per_row(slice_height):
    return 60 * slice_height // 8


def rate_entry_base(row, slice_height):
    return row * rate_entries_per_row(slice_height)


def fetch_fits(entry, released):
    """A word (4 entries) may be written to the rate buffer only below released + 128."""
    return entry + WORD_ENTRIES <= released + RATE_BUFFER_ENTRIES


def decision_delay(tile_column, fixed_latency=0):
    """clk_fast cycles from an fsync pulse to the sample of global progress in this tile."""
    return 3 * tile_column + fixed_latency
