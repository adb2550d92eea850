import numpy as np

WIDTH = 80

# 3 x 5 glyphs, one string of 15 bits per character, rows top first
GLYPHS = {
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "H": "101101111101101", "L": "100100100100111",
    "N": "110101101101101", "O": "010101101101010", "P": "110101110100100", "R": "110101110101101",
    "S": "011100010001110", "T": "111010010010010", "U": "101101101101111", "0": "111101101101111",
    "1": "010110010010111", "2": "110001010100111", "4": "101101111001001", "7": "111001010010010",
}


def _smooth_field(rng, height, scale):
    y, x = np.mgrid[0:height, 0:WIDTH].astype(float)
    field = np.zeros((height, WIDTH))
    for _ in range(4):
        fy, fx = rng.uniform(0.2, 1.5, 2) * (2 * np.pi / scale)
        phase = rng.uniform(0, 2 * np.pi)
        field += rng.uniform(0.3, 1.0) * np.sin(fy * y + fx * x + phase)
    return field / 4.0


def _finish(picture):
    return np.clip(np.rint(picture), 0, 255).astype(np.uint8)


def natural(height, seed, noise=0.8):
    """Smooth colour gradients with hard-edged objects, fine periodic texture and sensor noise."""
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:WIDTH].astype(float)
    picture = np.zeros((height, WIDTH, 3))

    # sky and ground gradients
    base = rng.uniform(60, 190, 3)
    slope = rng.uniform(-1.2, 1.2, 3)
    for c in range(3):
        picture[..., c] = base[c] + slope[c] * x + 40 * _smooth_field(rng, height, 90)

    # objects
    for _ in range(max(3, height // 10)):
        colour = rng.uniform(0, 255, 3)
        top = rng.integers(0, height)
        left = rng.integers(0, WIDTH)
        if rng.random() < 0.5:
            bottom = min(height, top + rng.integers(3, 14))
            right = min(WIDTH, left + rng.integers(4, 30))
            shade = 1.0 + 0.004 * (x[top:bottom, left:right] - left)
            picture[top:bottom, left:right] = colour * shade[..., None]
        else:
            radius = rng.uniform(3, 10)
            mask = (y - top) ** 2 + (x - left) ** 2 < radius ** 2
            picture[mask] = colour

    # fabric texture with a horizontal period of 3 to 10 pixels
    for _ in range(max(1, height // 40)):
        period = int(rng.integers(3, 11))
        top = rng.integers(0, height)
        bottom = min(height, top + rng.integers(4, 12))
        left = rng.integers(0, WIDTH // 2)
        right = min(WIDTH, left + rng.integers(20, 60))
        pattern = rng.uniform(-30, 30, (period, 3))
        for column in range(left, right):
            picture[top:bottom, column] += pattern[(column - left) % period]

    picture += rng.normal(0, noise, picture.shape)
    return _finish(picture)


def text_like(height, seed):
    """Dark glyphs on flat panels, a title bar and a palette of repeated colours."""
    rng = np.random.default_rng(seed)
    palette = np.array([
        [250, 250, 250], [20, 20, 24], [30, 60, 160], [200, 40, 40], [240, 240, 200], [90, 90, 90],
        [0, 150, 70], [255, 200, 0],
    ], dtype=float)
    picture = np.empty((height, WIDTH, 3))
    picture[:] = palette[0]

    # panels and title bar
    picture[:, 60:] = palette[4]
    picture[0:4, :] = palette[2]
    for _ in range(height // 8):
        top = rng.integers(4, height)
        picture[top:top + 2, 60:] = palette[rng.integers(5, 8)]

    # text lines
    characters = list(GLYPHS)
    for top in range(5, height - 5, 7):
        ink = palette[1] if rng.random() < 0.7 else palette[rng.integers(2, 4)]
        left = 2 + int(rng.integers(0, 3))
        while left + 3 <= 58:
            if rng.random() < 0.15:
                left += 3
                continue
            glyph = GLYPHS[characters[rng.integers(len(characters))]]
            for row in range(5):
                for column in range(3):
                    if glyph[3 * row + column] == "1":
                        picture[top + row, left + column] = ink
            left += 4

    # icons on the side panel
    for top in range(6, height - 4, 9):
        colour = palette[rng.integers(2, 8)]
        picture[top:top + 4, 64:68] = colour
        picture[top + 1:top + 3, 65:67] = palette[0]
        picture[top:top + 4, 70:78] = palette[1] if rng.random() < 0.5 else palette[5]

    return _finish(picture)


def mixed(height, seed):
    """Colour bars, a checkerboard, a ramp and a noisy photo patch side by side."""
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:WIDTH].astype(float)
    picture = np.zeros((height, WIDTH, 3))
    bars = np.array([[192, 192, 192], [192, 192, 0], [0, 192, 192], [0, 192, 0], [192, 0, 192],
                     [192, 0, 0], [0, 0, 192], [16, 16, 16]], dtype=float)
    top = height // 3
    for index in range(8):
        picture[:top, 10 * index:10 * index + 10] = bars[index]

    middle = 2 * height // 3
    checker = ((x[top:middle] // 4 + y[top:middle] // 4) % 2)[..., None]
    picture[top:middle, :40] = np.where(checker[:, :40] > 0, [230, 230, 230], [40, 40, 60])
    for c, weight in enumerate((3.0, 2.0, 1.0)):
        picture[top:middle, 40:, c] = np.clip(weight * (x[top:middle, 40:] - 40) * 2 + 20, 0, 255)

    patch = 128 + 60 * _smooth_field(rng, height - middle, 30)
    for c in range(3):
        picture[middle:, :, c] = patch * (0.6 + 0.2 * c) + rng.normal(0, 6, patch.shape)
    return _finish(picture)


def workload(height, seed):
    """A tall column of natural content with text and graphics bands."""
    rng = np.random.default_rng(seed)
    picture = natural(height, seed)
    band = 0
    while band < height:
        size = int(rng.integers(24, 72))
        kind = rng.integers(0, 5)
        if kind == 0:
            picture[band:band + size] = text_like(size, seed + band)[:height - band]
        elif kind == 1:
            picture[band:band + size] = mixed(size, seed + band)[:height - band]
        band += size + int(rng.integers(24, 96))
    return picture
