import os

import numpy as np

from model.dsc import CHUNK_WORDS, LINE_WIDTH, Pps


def _read_words(path, digits):
    words = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if len(text) != digits:
                raise ValueError("%s line %d: expected %d hex digits" % (path, number, digits))
            words.append(int(text, 16))
    return words


def write_case(folder, pps, stream, picture):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "pps.hex"), "w") as handle:
        handle.writelines("%08x\n" % word for word in pps.registers())
    with open(os.path.join(folder, "stream.hex"), "w") as handle:
        for offset in range(0, len(stream), 4):
            handle.write(stream[offset:offset + 4].hex() + "\n")
    with open(os.path.join(folder, "pixels.hex"), "w") as handle:
        flat = picture.reshape(-1, 3)
        handle.writelines("%02x%02x%02x\n" % (r, g, b) for r, g, b in flat.tolist())


def read_pps(folder):
    return Pps.from_registers(_read_words(os.path.join(folder, "pps.hex"), 8))


def read_stream(folder):
    words = _read_words(os.path.join(folder, "stream.hex"), 8)
    return b"".join(word.to_bytes(4, "big") for word in words)


def read_pixels(folder, picture_height):
    words = _read_words(os.path.join(folder, "pixels.hex"), 6)
    if len(words) != picture_height * LINE_WIDTH:
        raise ValueError("%s: expected %d pixels, found %d" % (folder, picture_height * LINE_WIDTH, len(words)))
    values = np.array(words, dtype=np.uint32).reshape(picture_height, LINE_WIDTH)
    return np.stack([(values >> 16) & 0xFF, (values >> 8) & 0xFF, values & 0xFF], axis=-1).astype(np.uint8)


def stream_words(picture_height):
    return picture_height * CHUNK_WORDS
