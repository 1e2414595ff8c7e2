# ------------------------------------------------------------------------------
# codebook.py
# Band unit codes: encoding and reference decoding
# ------------------------------------------------------------------------------

# Code length by count of leading zeros
CODE_LENGTH = (2, 4, 5, 7, 9, 11, 15, 15, 26)

VALUE_MAX = 32767
RUN_MAX   = 148

# Offsets added to the code's field, by count of leading zeros
RUN_BASE   = {1: 1, 4: 5, 7: 21}
VALUE_BASE = {2: 2, 3: 4, 5: 8, 6: 24}


# ==== Encoding ================================================================

def value_code(value):
    sign = "1" if value < 0 else "0"
    magnitude = abs(value)
    if magnitude == 0 or magnitude > VALUE_MAX:
        raise ValueError(f"value {value} cannot be coded")

    if magnitude == 1:
        return "1" + sign
    if magnitude < 4:
        return "001" + sign + format(magnitude - 2, "01b")
    if magnitude < 8:
        return "0001" + sign + format(magnitude - 4, "02b")
    if magnitude < 24:
        return "000001" + sign + format(magnitude - 8, "04b")
    if magnitude < 152:
        return "0000001" + sign + format(magnitude - 24, "07b")
    return ("000000001" + sign + format(magnitude >> 8, "07b") + "1"
            + format(magnitude & 0xFF, "08b"))


def run_code(run):
    if run < 1 or run > RUN_MAX:
        raise ValueError(f"run {run} cannot be coded")

    if run < 5:
        return "01" + format(run - 1, "02b")
    if run < 21:
        return "00001" + format(run - 5, "04b")
    return "00000001" + format(run - 21, "07b")


def unit_codes(values):
    """Codes of one unit as (bits, coefficients) pairs, in stream order.

    Every value takes its shortest code and every zero run one code where it
    fits.
    """
    codes = []
    count = len(values)
    index = 0
    while index < count:
        value = int(values[index])
        if value != 0:
            codes.append((value_code(value), 1))
            index += 1
            continue

        end = index
        while end < count and values[end] == 0:
            end += 1
        run = end - index
        while run > 0:
            piece = min(run, RUN_MAX)
            codes.append((run_code(piece), piece))
            run -= piece
        index = end
    return codes


def encode_unit(values):
    return "".join(bits for bits, _ in unit_codes(values))


# ==== Decoding ================================================================

class UnitResult:
    __slots__ = ("values", "error", "codes", "bits_used")

    def __init__(self, values, error, codes, bits_used):
        self.values = values
        self.error = error
        self.codes = codes
        self.bits_used = bits_used


def decode_unit(bits, count):
    """Decode `count` coefficients from the available bits of one unit.

    Every decode error ends the unit and leaves its remaining coefficients
    zero, so the error kind does not change the result.
    """
    values = [0] * count
    available = len(bits)
    position = 0
    produced = 0
    codes = 0
    error = False

    while produced < count:
        zeros = 0
        while zeros < 9 and position + zeros < available and bits[position + zeros] == "0":
            zeros += 1
        if zeros == 9 or position + zeros >= available:
            error = True
            break

        length = CODE_LENGTH[zeros]
        if position + length > available:
            error = True
            break

        body = bits[position + zeros + 1:position + length]
        position += length
        codes += 1

        # Runs
        if zeros in (1, 4, 7):
            run = int(body, 2) + RUN_BASE[zeros]
            if run > count - produced:
                error = True
                break
            produced += run
            continue

        # Values
        negative = body[0] == "1"
        if zeros == 0:
            magnitude = 1
        elif zeros == 8:
            if body[8] != "1":
                error = True
                break
            magnitude = int(body[1:8], 2) * 256 + int(body[9:17], 2)
        else:
            magnitude = int(body[1:], 2) + VALUE_BASE[zeros]
        values[produced] = -magnitude if negative else magnitude
        produced += 1

    return UnitResult(values, error, codes, position)
