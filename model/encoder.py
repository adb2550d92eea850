from dataclasses import dataclass

import numpy as np

from model.dsc import (
    BIT_DEPTH, CODED_WIDTH, GROUPS_PER_LINE, HALF, HISTORY_RESET, HISTORY_SIZE, LINE_WIDTH,
    MAX_VALUE, MUX_WORD_BITS, MUX_WORDS_PER_LINE, REFILL_LEVEL,
    clamp, group_budget, max_sizes, predicted_size, prefix_cap, push_history, qlevels,
    rate_control, required_size, rgb_to_ycocg, ycocg_to_rgb,
)

WEIGHT = (1.0, 0.5, 0.5)


class SliceOverflow(Exception):
    pass


@dataclass
class EncoderOptions:
    reserve: int = 240          # bits kept back for the substream look-ahead
    overspend: int = 800        # bits the slice may run ahead of its share early on
    vectors_tried: int = 2
    lambda_scales: tuple = (1.0, 2.0, 4.0, 8.0, 16.0, 32.0, 64.0, 128.0)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        if width:
            self.value = self.value << width | (value & ((1 << width) - 1))
            self.length += width

    def word(self, index):
        start = index * MUX_WORD_BITS
        if start >= self.length:
            return 0
        end = start + MUX_WORD_BITS
        if end <= self.length:
            return self.value >> (self.length - end) & ((1 << MUX_WORD_BITS) - 1)
        tail = self.length - start
        return (self.value & ((1 << tail) - 1)) << (MUX_WORD_BITS - tail)


def assemble_slice(writers, usage, slice_height):
    """Place the substream bits into mux words in the order the decoder asks for them."""
    words = slice_height * MUX_WORDS_PER_LINE
    owner = []
    fullness = [0, 0, 0]

    def request(k):
        owner.append(k)
        fullness[k] += MUX_WORD_BITS

    for k in range(3):
        request(k)
    for used in usage:
        for k in range(3):
            fullness[k] -= used[k]
            if fullness[k] < 0:
                raise RuntimeError("substream FIFO underflow in the encoder's model")
        for k in range(3):
            if fullness[k] < REFILL_LEVEL:
                request(k)

    taken = [0, 0, 0]
    needed = 0
    data = bytearray(words * 6)
    for index, k in enumerate(owner[:words]):
        data[6 * index:6 * index + 6] = writers[k].word(taken[k]).to_bytes(6, "big")
        if taken[k] * MUX_WORD_BITS < writers[k].length:
            needed = index + 1
        taken[k] += 1
    for k in range(3):
        if writers[k].length > taken[k] * MUX_WORD_BITS:
            raise SliceOverflow("substream %d needs %d bits, %d fit" % (k, writers[k].length,
                                                                        taken[k] * MUX_WORD_BITS))
    return bytes(data), needed


class CoderState:
    __slots__ = ("qp", "fullness", "last_size", "last_qlevel", "cur", "prev", "history", "consumed")

    def copy(self):
        other = CoderState()
        other.qp = self.qp
        other.fullness = self.fullness
        other.last_size = list(self.last_size)
        other.last_qlevel = list(self.last_qlevel)
        other.cur = [list(plane) for plane in self.cur]
        other.prev = self.prev
        other.history = self.history
        other.consumed = self.consumed
        return other


@dataclass
class ComponentCode:
    size: int
    residuals: list
    recon: list
    distortion: float
    bits: int
    carry: float


@dataclass
class GroupCode:
    fields: list
    usage: tuple
    distortion: float


def quantize(error, level):
    if level == 0:
        return error
    magnitude = (abs(error) + (1 << (level - 1)) - 1) >> level
    return magnitude if error >= 0 else -magnitude


class SliceEncoder:
    def __init__(self, pps, options=None):
        self.pps = pps
        self.options = options or EncoderOptions()
        self.height = pps.slice_height
        self.groups = self.height * GROUPS_PER_LINE
        self.flatness = bool(pps.flatness_enable)
        self.block_pred = bool(pps.block_pred_enable)
        self._plan()

    # BIT PLAN

    def _plan(self):
        pps = self.pps
        flag_bits = []
        budget_sum = []
        total = 0
        for index in range(self.groups):
            group = index % GROUPS_PER_LINE
            bits = 0
            if group % 4 == 0:
                bits += pps.flatness_enable
                if group >= 4:
                    bits += pps.block_pred_enable
            flag_bits.append(bits)
            total += group_budget(group)
            budget_sum.append(total)
        self.flag_bits = flag_bits
        self.budget_sum = budget_sum

        # minimal tail: flags and three prefix bits a group
        tail = [0] * (self.groups + 1)
        for index in range(self.groups - 1, -1, -1):
            tail[index] = tail[index + 1] + flag_bits[index] + 3
        self.minimal_tail = tail

    def _set_reserve(self, reserve):
        capacity = self.height * MUX_WORDS_PER_LINE * MUX_WORD_BITS
        self.usable = capacity - reserve
        total = self.budget_sum[-1]
        limit = []
        for index in range(self.groups):
            share = self.budget_sum[index] / total
            slack = self.options.overspend * (1.0 - share)
            limit.append(self.usable * share + slack)
        self.limit = limit

    def completion_cost(self, index, qp, fullness, last_size, last_qlevel):
        """Bits that coding every group from index on with zero residuals takes."""
        pps = self.pps
        total = 0
        last_size = list(last_size)
        last_qlevel = list(last_qlevel)
        for position in range(index, self.groups):
            group = position % GROUPS_PER_LINE
            level = qlevels(qp)
            limit = max_sizes(level)
            bits = self.flag_bits[position]
            for c in range(3):
                pred = predicted_size(last_size[c], last_qlevel[c], level[c], limit[c])
                bits += 3 * pred + (1 if prefix_cap(c, limit[c], pred) > 0 else 0)
                last_size[c] = 0
                last_qlevel[c] = level[c]
            total += bits
            qp, fullness = rate_control(pps, qp, fullness, bits, group)
        return total

    def feasible(self, index, state, bits, qp_used, sizes_after, levels_after, group):
        qp, fullness = rate_control(self.pps, qp_used, state.fullness, bits, group)
        used = state.consumed + bits
        if index + 1 == self.groups:
            return used <= self.usable
        # The closed form below ignores qp rising on the way, so the exact walk is run once the
        # margin is under 200 bits.
        rest = self.minimal_tail[index + 1] + 3 * (sum(sizes_after) + sum(levels_after))
        if used + rest + 200 <= self.usable:
            return True
        return used + self.completion_cost(index + 1, qp, fullness, sizes_after, levels_after) <= self.usable

    # COMPONENTS

    def _run(self, state, c, x0, original, level, mode, size):
        """Quantize three values with MMAP (mode None), block prediction (a vector) or "midpoint"."""
        plane = state.cur[c]
        prev = state.prev[c] if state.prev is not None else None
        high = MAX_VALUE[c]
        low_res = -(1 << (size - 1)) if size else 0
        high_res = (1 << (size - 1)) - 1 if size else 0
        residuals = []
        recon = []
        distortion = 0.0
        left = plane[x0 - 1] if x0 else None
        for i in range(3):
            x = x0 + i
            if mode == "midpoint":
                predictor = HALF[c]
            elif mode is not None:
                predictor = plane[x - mode - 3]
            elif prev is None:
                predictor = left if x else HALF[c]
            elif x == 0:
                predictor = prev[0]
            else:
                b = prev[x]
                corner = prev[x - 1]
                predictor = clamp(left + b - corner, min(left, b), max(left, b))
            residual = quantize(original[i] - predictor, level)
            if size is not None:
                residual = clamp(residual, low_res, high_res)
            value = clamp(predictor + (residual << level), 0, high)
            residuals.append(residual)
            recon.append(value)
            distortion += (original[i] - value) ** 2
            left = value
        return residuals, recon, distortion * WEIGHT[c]

    def carry_cost(self, c, size, level):
        # A size that predicts max_size again locks the component into midpoint coding, whose
        # residuals stay large for values far from mid-grey, so that state is charged extra.
        trapped = size > 0 and size + level >= BIT_DEPTH[c]
        return 3.0 * size + (20.0 if trapped else 0.0)

    def _component(self, c, size, run, level, limit, pred):
        residuals, recon, distortion = run
        unary = size - pred
        prefix = unary + (1 if unary < prefix_cap(c, limit, pred) else 0)
        carry = self.carry_cost(c, required_size(residuals), level)
        return ComponentCode(size, residuals, recon, distortion, prefix + 3 * size, carry)

    def code_component(self, state, c, x0, original, level, limit, pred, block_vector, lam, cap=None):
        run = self._run(state, c, x0, original, level, block_vector, None)
        size = max(required_size(run[0]), pred)
        if cap is not None and size > cap:
            size = max(cap, pred)
            if size < limit:
                run = self._run(state, c, x0, original, level, block_vector, size)
        if size < limit:
            return self._component(c, size, run, level, limit, pred)

        candidates = [self._component(c, limit, self._run(state, c, x0, original, level, "midpoint", limit),
                                      level, limit, pred)]
        if pred < limit:
            run = self._run(state, c, x0, original, level, block_vector, limit - 1)
            candidates.append(self._component(c, limit - 1, run, level, limit, pred))
        else:
            run = self._run(state, c, x0, original, level, "midpoint", limit - 1)
            candidates.append(self._component(c, limit, run, level, limit, pred))
        return min(candidates, key=lambda comp: comp.distortion + lam * (comp.bits + comp.carry))

    # GROUPS

    def code_group(self, state, index, original, flat, block_vector, lam):
        pps = self.pps
        group = index % GROUPS_PER_LINE
        x0 = 3 * group
        flags = []
        if group % 4 == 0:
            if pps.flatness_enable:
                flags.append((flat, 1))
            if group >= 4 and pps.block_pred_enable:
                flags.append((1 if block_vector is not None else 0, 1))
                if block_vector is not None:
                    flags.append((block_vector, 3))
        flag_bits = sum(width for _, width in flags)

        qp_used = pps.flatness_qp if flat else state.qp
        level = qlevels(qp_used)
        limit = max_sizes(level)
        pred = [predicted_size(state.last_size[c], state.last_qlevel[c], level[c], limit[c]) for c in range(3)]

        planes = [[original[i][c] for i in range(3)] for c in range(3)]

        # natural coding and a few narrower size limits
        natural = [self.code_component(state, c, x0, planes[c], level[c], limit[c], pred[c], block_vector, lam)
                   for c in range(3)]
        choices = []
        seen = set()
        for narrowing in (0, 1, 2, 4, 16):
            if narrowing:
                comps = [self.code_component(state, c, x0, planes[c], level[c], limit[c], pred[c], block_vector,
                                             lam, max(pred[c], natural[c].size - narrowing))
                         if natural[c].size > pred[c] else natural[c] for c in range(3)]
            else:
                comps = natural
            key = tuple(comp.size for comp in comps)
            if key in seen:
                continue
            seen.add(key)
            choices.append(("normal", comps, flag_bits + sum(comp.bits for comp in comps),
                            sum(comp.distortion for comp in comps), sum(comp.carry for comp in comps)))

        # ICH escape
        indices, distortion = self._history_match(state.history, original)
        ich_bits = flag_bits + prefix_cap(0, limit[0], pred[0]) + 15
        carried = sum(self.carry_cost(c, state.last_size[c], state.last_qlevel[c]) for c in range(3))
        choices.append(("ich", indices, ich_bits, distortion, carried))

        # Bits spent past the planned share make every bit dearer, doubling the price each 32 bits.
        # An ICH group keeps the old sizes, so the carried sizes are charged to both choices.
        def score(choice):
            over = state.consumed + choice[2] - self.limit[index]
            price = lam * 2.0 ** min(12.0, max(0.0, over) / 32.0)
            return choice[3] + price * (choice[2] + choice[4])

        zero = [self.zero_component(state, c, x0, planes[c], level[c], limit[c], pred[c], block_vector)
                for c in range(3)]
        choices.append(("zero", zero, flag_bits + sum(z.bits for z in zero), sum(z.distortion for z in zero), 0))
        choices.sort(key=score)

        # the zero group is the step that completion_cost assumes, so it is always tried last
        choices.append(choices[[choice[0] for choice in choices].index("zero")])

        for rank, (kind, payload, bits, _, _) in enumerate(choices):
            if rank:
                self.fallbacks += 1
            if kind == "ich":
                sizes_after, levels_after = state.last_size, state.last_qlevel
            else:
                sizes_after = [required_size(comp.residuals) for comp in payload]
                levels_after = level
            if self.feasible(index, state, bits, qp_used, sizes_after, levels_after, group):
                return self._apply(state, index, kind, payload, bits, flags, qp_used, level, limit, pred,
                                   block_vector, original)
        return None

    def _history_match(self, history, original):
        indices = []
        distortion = 0.0
        for pixel in original:
            best = None
            for index, entry in enumerate(history):
                cost = (WEIGHT[0] * (entry[0] - pixel[0]) ** 2 + WEIGHT[1] * (entry[1] - pixel[1]) ** 2
                        + WEIGHT[2] * (entry[2] - pixel[2]) ** 2)
                if best is None or cost < best[0]:
                    best = (cost, index)
            indices.append(best[1])
            distortion += best[0]
        return indices, distortion

    def _apply(self, state, index, kind, payload, bits, flags, qp_used, level, limit, pred, block_vector, original):
        group = index % GROUPS_PER_LINE
        x0 = 3 * group
        fields = [list(flags), [], []]

        if kind == "ich":
            cap = prefix_cap(0, limit[0], pred[0])
            fields[0].append(((1 << cap) - 1, cap))
            for i in payload:
                fields[0].append((i, 5))
            pixels = [state.history[i] for i in payload]
            for i in range(3):
                for c in range(3):
                    state.cur[c][x0 + i] = pixels[i][c]
        else:
            for c in range(3):
                comp = payload[c]
                cap = prefix_cap(c, limit[c], pred[c])
                unary = comp.size - pred[c]
                if unary < cap:
                    fields[c].append((((1 << unary) - 1) << 1, unary + 1))
                else:
                    fields[c].append(((1 << unary) - 1, unary))
                for residual in comp.residuals:
                    fields[c].append((residual, comp.size))
                for i in range(3):
                    state.cur[c][x0 + i] = comp.recon[i]
                state.last_size[c] = required_size(comp.residuals)
                state.last_qlevel[c] = level[c]
            pixels = [(state.cur[0][x0 + i], state.cur[1][x0 + i], state.cur[2][x0 + i]) for i in range(3)]

        usage = tuple(sum(width for _, width in fields[k]) for k in range(3))
        if sum(usage) != bits:
            raise RuntimeError("group bit count mismatch")
        state.qp, state.fullness = rate_control(self.pps, qp_used, state.fullness, bits, group)
        state.history = push_history(state.history, pixels)
        state.consumed += bits
        distortion = sum(WEIGHT[c] * (pixels[i][c] - original[i][c]) ** 2 for i in range(3) for c in range(3))
        return GroupCode(fields, usage, distortion)

    def zero_component(self, state, c, x0, original, level, limit, pred, block_vector):
        mode = "midpoint" if pred == limit else block_vector
        residuals, recon, distortion = self._run(state, c, x0, original, level, mode, 0)
        prefix = 1 if prefix_cap(c, limit, pred) > 0 else 0
        return ComponentCode(pred, residuals, recon, distortion, prefix + 3 * pred, 0.0)

    # SUPERGROUPS

    def _options(self, line_pixels, supergroup):
        options = [(0, None)]
        if self.flatness:
            options.append((1, None))
        if self.block_pred and supergroup >= 1:
            start = 12 * supergroup
            end = min(start + 12, CODED_WIDTH)
            scores = []
            for vector in range(8):
                distance = vector + 3
                sad = 0
                for x in range(start, end):
                    for c in range(3):
                        sad += abs(line_pixels[x][c] - line_pixels[x - distance][c])
                scores.append((sad, vector))
            scores.sort()
            for _, vector in scores[:self.options.vectors_tried]:
                options.append((0, vector))
            if self.flatness:
                options.append((1, scores[0][1]))
        return options

    def _lambda(self, qp):
        step = 1 << qlevels(qp)[0]
        return self.scale * max(1.0, 0.6 * step * step)

    def encode(self, lines):
        """Encode one slice given as slice_height lines of 81 (Y, Co, Cg) pixels."""
        reserve = self.options.reserve
        while True:
            self._set_reserve(reserve)
            try:
                return self._search(lines)
            except SliceOverflow:
                reserve += MUX_WORD_BITS
                if reserve > 20 * MUX_WORD_BITS:
                    raise

    def _search(self, lines):
        # Find the smallest lambda scale at which no group had to fall back from its best choice
        # to stay within the slice, so that the bits are spread over the slice by rate and distortion.
        scales = self.options.lambda_scales
        results = {}

        def attempt(position):
            if position not in results:
                self.scale = scales[position]
                self.fallbacks = 0
                result = self._encode(lines)
                results[position] = (self.fallbacks, result)
            return results[position][0]

        low, high = 0, len(scales) - 1
        if attempt(low) == 0:
            return results[low][1]
        if attempt(high) > 0:
            return min(results.values(), key=lambda item: item[0])[1]
        while high - low > 1:
            middle = (low + high) // 2
            if attempt(middle) == 0:
                high = middle
            else:
                low = middle
        return results[high][1]

    def _encode(self, lines):
        pps = self.pps
        state = CoderState()
        state.qp = pps.initial_qp
        state.fullness = pps.initial_fullness
        state.last_size = [0, 0, 0]
        state.last_qlevel = [0, 0, 0]
        state.prev = None
        state.consumed = 0
        codes = []
        recon_lines = []

        for line in range(self.height):
            state.cur = [[0] * CODED_WIDTH for _ in range(3)]
            state.history = [HISTORY_RESET] * HISTORY_SIZE
            for supergroup in range(7):
                groups = range(4 * supergroup, min(4 * supergroup + 4, GROUPS_PER_LINE))
                lam = self._lambda(state.qp)
                best = None
                for flat, vector in self._options(lines[line], supergroup):
                    trial = state.copy()
                    results = []
                    cost = 0.0
                    for group in groups:
                        index = line * GROUPS_PER_LINE + group
                        original = lines[line][3 * group:3 * group + 3]
                        code = self.code_group(trial, index, original, flat if group == groups[0] else 0,
                                               vector, lam)
                        if code is None:
                            break
                        results.append(code)
                        cost += code.distortion + lam * sum(code.usage)
                    else:
                        if best is None or cost < best[0]:
                            best = (cost, trial, results)
                if best is None:
                    raise RuntimeError("no legal coding for supergroup %d of line %d" % (supergroup, line))
                state = best[1]
                codes.extend(best[2])
            recon_lines.append([(state.cur[0][x], state.cur[1][x], state.cur[2][x]) for x in range(CODED_WIDTH)])
            state.prev = state.cur

        writers = [BitWriter(), BitWriter(), BitWriter()]
        for code in codes:
            for k in range(3):
                for value, width in code.fields[k]:
                    writers[k].put(value, width)
        data, needed = assemble_slice(writers, [code.usage for code in codes], self.height)
        return data, recon_lines, needed


def picture_to_lines(picture):
    lines = []
    for row in picture:
        pixels = [rgb_to_ycocg(int(r), int(g), int(b)) for r, g, b in row]
        pixels.append(pixels[-1])
        lines.append(pixels)
    return lines


def encode_frame(picture, pps, options=None):
    """Encode an RGB picture (picture_height x 80 x 3).

    Returns the stream, the output that the encoder tracked, and for each slice the number of
    mux words that hold bits the decoder parses.
    """
    height = pps.slice_height
    if picture.shape != (pps.picture_height, LINE_WIDTH, 3):
        raise ValueError("picture must be %d x %d x 3" % (pps.picture_height, LINE_WIDTH))
    encoder = SliceEncoder(pps, options)
    lines = picture_to_lines(picture)
    stream = bytearray()
    output = np.zeros_like(picture)
    words_needed = []
    for row in range(pps.picture_height // height):
        data, recon, needed = encoder.encode(lines[row * height:(row + 1) * height])
        stream += data
        words_needed.append(needed)
        for line, pixels in enumerate(recon):
            for x in range(LINE_WIDTH):
                output[row * height + line, x] = ycocg_to_rgb(*pixels[x])
    return bytes(stream), output, words_needed
