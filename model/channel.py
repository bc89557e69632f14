import random


def clip8(value):
    return max(-128, min(127, value))


def random_bits(rng, count):
    return [rng.getrandbits(1) for _ in range(count)]


def repeated_bits(pattern, count):
    return [pattern[k % len(pattern)] for k in range(count)]


def levels(bits):
    return [2 * bit - 1 for bit in bits]


def media_noise(rng, count, sigma):
    return [rng.gauss(0.0, sigma) for _ in range(count)]


def reader_samples(bits, response, rng, sigma, cursor=0, common=None):
    """Signed 8-bit samples of one reader: sum of response[i] a(k + cursor - i) plus noise."""
    a = levels(bits)
    count = len(a)
    samples = []
    for k in range(count):
        value = 0.0
        for i, tap in enumerate(response):
            position = k + cursor - i
            if 0 <= position < count:
                value += tap * a[position]
        value += rng.gauss(0.0, sigma)
        if common is not None:
            value += common[k]
        samples.append(clip8(round(value)))
    return samples


def equalize(raw0, raw1, coefficients, taps=10):
    """2D equalizer output y(k) = sum of c_qj xq(k + CUR - j) >> 8.

    With 128 on each cursor tap the output is the mean of the two readers.
    """
    cursor = taps // 2
    count = len(raw0)
    output = []
    for k in range(count):
        total = 0
        for q, raw in enumerate((raw0, raw1)):
            for j in range(taps):
                position = k + cursor - j
                if 0 <= position < count:
                    total += coefficients[q * taps + j] * raw[position]
        output.append(clip8((total + 128) >> 8))
    return output


def port_words(samples):
    """One 16-bit port word a step, the older sample in bits 7:0."""
    return [(samples[2 * s] & 0xFF) | (samples[2 * s + 1] & 0xFF) << 8 for s in range(len(samples) // 2)]


class Detector:
    """16-state radix-4 Viterbi detector for a 5-tap target g0 to g4 (g0 on the newest bit)."""

    def __init__(self, target):
        self.target = list(target)
        self.expected = []
        for state in range(16):
            row = []
            for choice in range(4):
                bits = [choice & 1, choice >> 1, state & 1, (state >> 1) & 1, (state >> 2) & 1, state >> 3]
                a = levels(bits)
                first = sum(self.target[i] * a[4 - i] for i in range(5))
                second = sum(self.target[i] * a[5 - i] for i in range(5))
                row.append((first, second))
            self.expected.append(row)

    def run(self, samples):
        """Survivor words, best states and full-traceback decisions (two bits a step, [0] older)."""
        steps = len(samples) // 2
        metrics = [0] * 16
        words = []
        best_states = []
        for s in range(steps):
            y0, y1 = samples[2 * s], samples[2 * s + 1]
            updated = [0] * 16
            word = 0
            for state in range(16):
                base = (state & 3) << 2
                best = None
                for choice, (r0, r1) in enumerate(self.expected[state]):
                    metric = metrics[base | choice] + (y0 - r0) ** 2 + (y1 - r1) ** 2
                    if best is None or metric < best:
                        best = metric
                        winner = choice
                updated[state] = best
                word |= winner << (2 * state)
            lowest = min(updated)
            metrics = [metric - lowest for metric in updated]
            words.append(word)
            best_states.append(metrics.index(0))

        decisions = [0] * steps
        state = best_states[-1] if steps else 0
        for s in reversed(range(steps)):
            decisions[s] = state >> 2
            choice = (words[s] >> (2 * state)) & 3
            state = (state & 3) << 2 | choice
        return words, best_states, decisions


def new_rng(seed):
    return random.Random(seed)
