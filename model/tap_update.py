# =============================================================================
# tap_update.py
# Bit-true model of the tap-update arithmetic
# =============================================================================

LAGS = 12
ELEMENTS = 4
STREAMS = 2
SET_WORDS = 97

# Number formats (fraction bits of each stored quantity)
CORRELATION_SHIFT = 14
PREDICTOR_FRACTION = 12
DIMENSIONLESS_FRACTION = 13
SOLUTION_FRACTION = 12
RECIPROCAL_FRACTION = 29
PIVOT_FLOOR = 16
TAP_SHIFT = 7

# Engine schedule, in clocks after the pe_last handshake in cycle h: word 0 is
# first offered in cycle h + SHADOW_FIRST_OFFER, and each further word
# SHADOW_WORD_GAP clocks after the cycle that took the one before it.
SHADOW_FIRST_OFFER = 16356
SHADOW_WORD_GAP = 8
SCHEDULE_CLOCKS = SHADOW_FIRST_OFFER + 23 * SHADOW_WORD_GAP


# -----------------------------------------------------------------------------
# Integer primitives
# -----------------------------------------------------------------------------

def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def narrow(accumulator, shift):
    """Round half up, shift right and saturate to 16 bits."""
    if shift > 0:
        accumulator = (accumulator + (1 << (shift - 1))) >> shift
    return saturate(accumulator)


def narrow_complex(accumulator, shift):
    return (narrow(accumulator[0], shift), narrow(accumulator[1], shift))


def product(a, b, conjugate_a=False, conjugate_b=False):
    a_re, a_im = a
    b_re, b_im = b
    if conjugate_a:
        a_im = -a_im
    if conjugate_b:
        b_im = -b_im
    return (a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def scaled(value, shift):
    return (value[0] << shift, value[1] << shift)


def zero_block(rows=ELEMENTS, columns=ELEMENTS):
    return [[(0, 0) for _ in range(columns)] for _ in range(rows)]


def identity_block():
    one = 1 << PREDICTOR_FRACTION
    return [[(one, 0) if row == column else (0, 0) for column in range(ELEMENTS)]
            for row in range(ELEMENTS)]


def block_product(preload, preload_shift, terms, shift, subtract=False):
    """Narrow preload << preload_shift plus or minus the sum of X Y over (X, Y, hermitian) terms."""
    rows = len(preload)
    columns = len(preload[0])
    result = zero_block(rows, columns)
    for row in range(rows):
        for column in range(columns):
            accumulator = scaled(preload[row][column], preload_shift)
            for left, right, hermitian in terms:
                for inner in range(ELEMENTS):
                    if hermitian:
                        term = product(left[inner][row], right[inner][column], conjugate_a=True)
                    else:
                        term = product(left[row][inner], right[inner][column])
                    if subtract:
                        term = (-term[0], -term[1])
                    accumulator = add(accumulator, term)
            result[row][column] = narrow_complex(accumulator, shift)
    return result


# -----------------------------------------------------------------------------
# Set unpacking and correlation
# -----------------------------------------------------------------------------

def adjoint(block):
    """Conjugate transpose of a 4x4 block, the negated part saturated to 16 bits."""
    return [[(block[column][row][0], saturate(-block[column][row][1])) for column in range(ELEMENTS)]
            for row in range(ELEMENTS)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def channel_blocks(words):
    """g[t][i][j]: path estimate of stream t, chip lag i, element j = 2a + p."""
    channel = [[[None] * ELEMENTS for _ in range(LAGS)] for _ in range(STREAMS)]
    for stream in range(STREAMS):
        for antenna in range(2):
            for tap in range(2 * LAGS):
                word = words[1 + 24 * (2 * stream + antenna) + tap]
                element = 2 * antenna + tap % 2
                channel[stream][tap // 2][element] = (signed16(word >> 16), signed16(word))
    return channel


def correlation(channel, noise_variance):
    lags = []
    for lag in range(LAGS):
        block = zero_block()
        for row in range(ELEMENTS):
            for column in range(ELEMENTS):
                accumulator = (0, 0)
                if lag == 0 and row == column:
                    accumulator = (noise_variance << CORRELATION_SHIFT, 0)
                for stream in range(STREAMS):
                    for index in range(lag, LAGS):
                        term = product(channel[stream][index][row],
                                       channel[stream][index - lag][column],
                                       conjugate_b=True)
                        accumulator = add(accumulator, term)
                block[row][column] = narrow_complex(accumulator, CORRELATION_SHIFT)
        lags.append(block)
    return lags


def right_hand_side(channel, decision_delay):
    """c[l][j][t] = g[t][d - l][j] where 0 <= d - l <= 11, else zero."""
    blocks = []
    for lag in range(LAGS):
        block = zero_block(ELEMENTS, STREAMS)
        source = decision_delay - lag
        if 0 <= source < LAGS:
            for stream in range(STREAMS):
                for element in range(ELEMENTS):
                    block[element][stream] = channel[stream][source][element]
        blocks.append(block)
    return blocks


# -----------------------------------------------------------------------------
# Reciprocal and elimination
# -----------------------------------------------------------------------------

def reciprocal(pivot):
    """Floor the pivot and return (m, e) with 1/pivot close to m * 2**(e - 29)."""
    pivot = max(pivot, PIVOT_FLOOR)
    exponent = 0
    while (pivot << exponent) < (1 << 14):
        exponent += 1
    mantissa = ((1 << RECIPROCAL_FRACTION) - 1) // (pivot << exponent)
    return mantissa, exponent


def eliminate(matrix, right_blocks):
    """Gauss-Jordan elimination of M X = B for each (B, fraction, hermitian) of right_blocks.

    The work array holds the columns of M right of the pivot and the columns of
    each B. An entry keeps the units of M or B until its row is pivoted, and
    then carries the fraction bits of its column.
    """
    columns = []
    for column in range(ELEMENTS):
        columns.append((DIMENSIONLESS_FRACTION, [matrix[row][column] for row in range(ELEMENTS)]))
    for block, fraction, transpose in right_blocks:
        width = ELEMENTS if transpose else len(block[0])
        for column in range(width):
            if transpose:
                values = [adjoint(block)[row][column] for row in range(ELEMENTS)]
            else:
                values = [block[row][column] for row in range(ELEMENTS)]
            columns.append((fraction, values))

    for pivot in range(ELEMENTS):
        mantissa, exponent = reciprocal(columns[pivot][1][pivot][0])
        multipliers = columns[pivot][1][:]
        for fraction, values in columns[pivot + 1:]:
            # Pivot row scaled by the reciprocal
            shift = RECIPROCAL_FRACTION - exponent - fraction
            pivot_value = narrow_complex(product(values[pivot], (mantissa, 0)), shift)
            values[pivot] = pivot_value

            # Other rows
            for row in range(ELEMENTS):
                if row == pivot:
                    continue
                shift = fraction if row > pivot else DIMENSIONLESS_FRACTION
                term = product(multipliers[row], pivot_value)
                accumulator = scaled(values[row], shift)
                accumulator = (accumulator[0] - term[0], accumulator[1] - term[1])
                values[row] = narrow_complex(accumulator, shift)

    results = []
    position = ELEMENTS
    for block, fraction, transpose in right_blocks:
        width = ELEMENTS if transpose else len(block[0])
        result = zero_block(ELEMENTS, width)
        for column in range(width):
            for row in range(ELEMENTS):
                result[row][column] = columns[position + column][1][row]
        position += width
        results.append(result)
    return results


# -----------------------------------------------------------------------------
# Block Levinson (Whittle) recursion
# -----------------------------------------------------------------------------

def solve(lags, rhs):
    """Solution f of the block-Toeplitz system T f = c, f[l][j][t] in the solution format."""
    identity = identity_block()
    forward = [identity]
    backward = [identity]
    forward_error = lags[0]
    backward_error = lags[0]
    solution = []

    for order in range(LAGS):
        last = order == LAGS - 1

        # Forward mismatch of order n, residual of the solution of order n - 1
        mismatch = None
        if not last:
            terms = [(lags[order + 1 - i], forward[i], True) for i in range(order + 1)]
            mismatch = block_product(zero_block(), 0, terms, PREDICTOR_FRACTION)
        terms = [(lags[order - i], solution[i], True) for i in range(order)]
        residual = block_product(rhs[order], SOLUTION_FRACTION, terms, SOLUTION_FRACTION,
                                 subtract=True)

        # Backward elimination and the solution of order n
        right = [(residual, SOLUTION_FRACTION, False)]
        if not last:
            right.append((mismatch, PREDICTOR_FRACTION, False))
        eliminated = eliminate(backward_error, right)
        step = eliminated[0]
        old_solution = solution + [zero_block(ELEMENTS, STREAMS)]
        solution = [block_product(old_solution[index], PREDICTOR_FRACTION,
                                  [(backward[order - index], step, False)], PREDICTOR_FRACTION)
                    for index in range(order + 1)]
        if last:
            break
        forward_gain = eliminated[1]

        # Forward elimination
        backward_gain = eliminate(forward_error, [(mismatch, PREDICTOR_FRACTION, True)])[0]

        # Error powers of order n + 1
        forward_error = block_product(forward_error, PREDICTOR_FRACTION,
                                      [(mismatch, forward_gain, True)], PREDICTOR_FRACTION,
                                      subtract=True)
        backward_error = block_product(backward_error, PREDICTOR_FRACTION,
                                       [(mismatch, backward_gain, False)], PREDICTOR_FRACTION,
                                       subtract=True)

        # Predictors of order n + 1, pairs (i, n + 1 - i) from the old blocks
        old_forward = forward + [zero_block()]
        old_backward = backward + [zero_block()]
        new_forward = [identity]
        new_backward = [identity]
        for index in range(1, order + 2):
            new_forward.append(block_product(old_forward[index], PREDICTOR_FRACTION,
                                             [(old_backward[order + 1 - index], forward_gain, False)],
                                             PREDICTOR_FRACTION, subtract=True))
            new_backward.append(block_product(old_backward[index], PREDICTOR_FRACTION,
                                              [(old_forward[order + 1 - index], backward_gain, False)],
                                              PREDICTOR_FRACTION, subtract=True))
        forward = new_forward
        backward = new_backward
    return solution


# -----------------------------------------------------------------------------
# Shadow words and tap quantization
# -----------------------------------------------------------------------------

def shadow_words(words, decision_delay):
    """The 24 unquantized tap words in shadow order, index 2 * lag + stream."""
    channel = channel_blocks(words)
    lags = correlation(channel, words[0] & 0xFFFF)
    solution = solve(lags, right_hand_side(channel, decision_delay))
    result = []
    for lag in range(LAGS):
        for stream in range(STREAMS):
            # The filter applies w = conj(f) without a conjugate
            result.append([(solution[lag][element][stream][0],
                            saturate(-solution[lag][element][stream][1]))
                           for element in range(ELEMENTS)])
    return result


def quantize(value):
    return saturate((value + (1 << (TAP_SHIFT - 1))) >> TAP_SHIFT, 8)


def update_taps(words, decision_delay):
    """taps[t][l][j] = (re, im), 8-bit values as the tap store writes them."""
    if len(words) != SET_WORDS:
        raise ValueError("a set is 97 words")
    if not 0 <= decision_delay <= 22:
        raise ValueError("decision delay is 0 to 22")
    shadow = shadow_words(words, decision_delay)
    taps = [[None] * LAGS for _ in range(STREAMS)]
    for index, word in enumerate(shadow):
        lag, stream = divmod(index, 2)
        taps[stream][lag] = [(quantize(re), quantize(im)) for re, im in word]
    return taps


def update_clocks(ready):
    """U for a tap store whose shadow_ready is ready(k) in cycle h + k."""
    offset = SHADOW_FIRST_OFFER
    for word in range(24):
        while not ready(offset):
            offset += 1
        if word < 23:
            offset += SHADOW_WORD_GAP
    return offset


def shadow_data(word):
    """The 128-bit shadow_data value of one shadow word."""
    value = 0
    for element, (re, im) in enumerate(word):
        value |= (((re & 0xFFFF) << 16) | (im & 0xFFFF)) << (32 * element)
    return value
