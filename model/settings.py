import dataclasses

FRAME_LEN_MIN = 40960
FRAME_LEN_MAX = 614400


@dataclasses.dataclass(frozen=True)
class Settings:
    frame_len: int = 614400
    window_len: int = 1
    fft_schedule: int = 0x3F0
    skew_window: int = 64
    band_product: tuple = (0, 1)
    band_nco: tuple = (0, 0)
    band_ref_delay: tuple = (0, 0)
    snapshot_stream: int = 0

    def segments_per_frame(self):
        return (self.frame_len - 1024) // 512 + 1


def _legal_frame_len(value):
    return value % 512 == 0 and FRAME_LEN_MIN <= value <= FRAME_LEN_MAX


def _set_band(values, band, value):
    values = list(values)
    values[band] = value
    return tuple(values)


# address: (field, band, check)
PENDING_REGISTERS = {
    0x010: ("frame_len", None, _legal_frame_len),
    0x014: ("window_len", None, lambda v: 1 <= v <= 1000),
    0x018: ("fft_schedule", None, lambda v: 0 <= v < 1024),
    0x01C: ("skew_window", None, lambda v: 0 <= v <= 256),
    0x020: ("band_product", 0, lambda v: v in (0, 1)),
    0x024: ("band_nco", 0, lambda v: 0 <= v < 2**32),
    0x028: ("band_ref_delay", 0, lambda v: 0 <= v <= 511),
    0x030: ("band_product", 1, lambda v: v in (0, 1)),
    0x034: ("band_nco", 1, lambda v: 0 <= v < 2**32),
    0x038: ("band_ref_delay", 1, lambda v: 0 <= v <= 511),
    0x040: ("snapshot_stream", None, lambda v: 0 <= v <= 5),
}
CONTROL = 0x004
COMMIT = 0x1


class RegisterFile:
    def __init__(self):
        self.pending = Settings()
        self.committed = None
        self.errors = []

    def write(self, address, data):
        if address == CONTROL:
            if data & COMMIT:
                self.committed = self.pending
            return True
        if address not in PENDING_REGISTERS:
            self.errors.append(("unmapped", address, data))
            return False
        if self.committed is not None:
            self.errors.append(("busy", address, data))
            return False
        field, band, check = PENDING_REGISTERS[address]
        if not check(data):
            self.errors.append(("illegal", address, data))
            return False
        if band is None:
            self.pending = dataclasses.replace(self.pending, **{field: data})
        else:
            self.pending = dataclasses.replace(self.pending, **{field: _set_band(getattr(self.pending, field), band, data)})
        return True

    def take_commit(self):
        committed, self.committed = self.committed, None
        return committed
