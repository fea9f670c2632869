import numpy as np


def clamp(values):
    return np.clip(values, 0, 255)


def rgb_to_ycbcr(rgb):
    r = (rgb >> 16) & 0xFF
    g = (rgb >> 8) & 0xFF
    b = rgb & 0xFF
    y = clamp((54 * r + 183 * g + 19 * b + 128) >> 8)
    cb = clamp(((-29 * r - 99 * g + 128 * b + 128) >> 8) + 128)
    cr = clamp(((128 * r - 116 * g - 12 * b + 128) >> 8) + 128)
    return y, cb, cr


def ycbcr_to_rgb(y, cb, cr):
    u = cb - 128
    v = cr - 128
    r = clamp((256 * y + 403 * v + 128) >> 8)
    g = clamp((256 * y - 48 * u - 120 * v + 128) >> 8)
    b = clamp((256 * y + 475 * u + 128) >> 8)
    return (r << 16) | (g << 8) | b


def subsample(chroma):
    return (chroma[..., 0::2] + chroma[..., 1::2] + 1) >> 1


def unpack_taps(word, taps):
    fields = []
    for t in range(taps - 1):
        field = (word >> (8 * t)) & 0xFF
        fields.append(field - 256 if field & 0x80 else field)
    fields.append(64 - sum(fields))
    return fields


def scale_line(y, cb, cr, out_width, hstep, hinit, coef_words, taps):
    """One source line of 4:4:4 luma and 4:2:2 chroma to line-buffer words."""
    src_width = y.shape[-1]
    first = -((taps - 1) >> 1)

    index = np.arange(out_width, dtype=np.int64)
    x = hinit + index * hstep
    n = x >> 16
    phase = (x >> 11) & 31
    table = np.array([unpack_taps(int(w), taps) for w in coef_words], dtype=np.int64)
    acc = np.zeros(out_width, dtype=np.int64)
    for t in range(taps):
        source = np.clip(n + first + t, 0, src_width - 1)
        acc += table[phase, t] * y[source]
    y_out = clamp((acc + 32) >> 6)

    pair = np.arange(out_width // 2, dtype=np.int64)
    xc = (hinit + 2 * pair * hstep) >> 1
    m = xc >> 16
    q = (xc >> 11) & 31
    last = src_width // 2 - 1
    m0 = np.clip(m, 0, last)
    m1 = np.clip(m + 1, 0, last)
    cb_out = (cb[m0] * (32 - q) + cb[m1] * q + 16) >> 5
    cr_out = (cr[m0] * (32 - q) + cr[m1] * q + 16) >> 5

    words = (cr_out << 24) | (cb_out << 16) | (y_out[1::2] << 8) | y_out[0::2]
    return words


def scale_frame(frame, setting, coef_words, taps):
    """Horizontal path of a partition: one source frame to its line-buffer words."""
    y, cb, cr = rgb_to_ycbcr(frame.astype(np.int64))
    cb = subsample(cb)
    cr = subsample(cr)
    lines = [scale_line(y[k], cb[k], cr[k], setting["out_width"], setting["hstep"],
                        setting["hinit"], coef_words, taps)
             for k in range(frame.shape[0])]
    return np.array(lines, dtype=np.int64)


def blend_fields(upper, lower, phase):
    result = np.zeros_like(upper)
    for shift in (0, 8, 16, 24):
        a = (upper >> shift) & 0xFF
        b = (lower >> shift) & 0xFF
        result |= ((a * (32 - phase) + b * phase + 16) >> 5) << shift
    return result


def picture_line_source(k, setting):
    y = setting["vinit"] + k * setting["vstep"]
    s = y >> 16
    s1 = min(s + 1, setting["src_height"] - 1)
    return s, s1, (y >> 11) & 31


def words_to_rgb(words):
    y0 = words & 0xFF
    y1 = (words >> 8) & 0xFF
    cb = (words >> 16) & 0xFF
    cr = (words >> 24) & 0xFF
    left = ycbcr_to_rgb(y0, cb, cr)
    right = ycbcr_to_rgb(y1, cb, cr)
    pixels = np.empty(2 * words.shape[-1], dtype=np.int64)
    pixels[0::2] = left
    pixels[1::2] = right
    return pixels


def border_frame(setting):
    shape = (setting["v_active"], 2 * setting["h_active"])
    return np.full(shape, setting["border"], dtype=np.int64)


def place_picture(buffer_lines, setting):
    """Vertical path: interpolate, convert back and place on the active area."""
    frame = border_frame(setting)
    column = 2 * setting["pic_cycle"]
    for k in range(setting["pic_height"]):
        s, s1, phase = picture_line_source(k, setting)
        words = blend_fields(buffer_lines[s], buffer_lines[s1], phase)
        pixels = words_to_rgb(words)
        frame[setting["pic_line"] + k, column:column + pixels.size] = pixels
    return frame


def output_frame(frame, setting, coef_words, taps):
    if setting.get("border_only"):
        return border_frame(setting)
    buffer_lines = scale_frame(frame, setting, coef_words, taps)
    return place_picture(buffer_lines, setting)
