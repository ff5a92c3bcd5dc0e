import dataclasses

FRAME_LEN_MIN = 40960
FRAME_LEN_MAX = 614400
SNAPSHOT_FRAME_LEN_MIN = 87040                 # SRAM under 70% busy with a snapshot running
REF_RANGE_LIMIT = 409                          # decimator passband edge in signed bins
REF_RANGE_RESET = 0x00780388                   # -120 to 120
NR_RANGE0_RESET = 0x80B4034C                   # enabled, -180 to 180
FLOOR_MODE_RESET = 0x00400000                  # programmed floor, FLOOR_TRACK 64
NR_THRESHOLD_RESET = 0x0001FECA                # 3 dB, Q16
PIM_THRESHOLD_RESET = 0x00020000               # 2.0, Q16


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
    ref_range: tuple = (REF_RANGE_RESET, REF_RANGE_RESET)
    nr_range0: tuple = (NR_RANGE0_RESET, NR_RANGE0_RESET)
    nr_range1: tuple = (0, 0)
    floor_mode: tuple = (FLOOR_MODE_RESET, FLOOR_MODE_RESET)
    floor: tuple = (0, 0)
    nr_threshold: tuple = (NR_THRESHOLD_RESET, NR_THRESHOLD_RESET)
    pim_threshold: tuple = (PIM_THRESHOLD_RESET, PIM_THRESHOLD_RESET)

    def segments_per_frame(self):
        return (self.frame_len - 1024) // 512 + 1


def _legal_frame_len(value):
    return value % 512 == 0 and FRAME_LEN_MIN <= value <= FRAME_LEN_MAX


def _signed10(value):
    value &= 0x3FF
    return value - 1024 if value & 0x200 else value


def legal_ref_range(word):
    low, high = _signed10(word), _signed10(word >> 16)
    return -REF_RANGE_LIMIT <= low <= high <= REF_RANGE_LIMIT


def legal_nr_range(word):
    return (0 <= word < 2**32 and word & 0x7C00FC00 == 0
            and _signed10(word) <= _signed10(word >> 16))


def legal_floor_mode(word):
    return 0 <= word < 2**32 and word & 0xF800FFFE == 0 and 1 <= word >> 16 <= 1024


def _word(value):
    return 0 <= value < 2**32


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
    0x108: ("ref_range", 0, legal_ref_range),
    0x148: ("ref_range", 1, legal_ref_range),
}
# detector block of band b at 0x100 + 0x40 b, REF_RANGE above
PENDING_REGISTERS.update({0x100 + 0x40 * band + offset: (field, band, check)
                          for band in (0, 1)
                          for offset, field, check in ((0x00, "nr_range0", legal_nr_range),
                                                       (0x04, "nr_range1", legal_nr_range),
                                                       (0x0C, "floor_mode", legal_floor_mode), (0x10, "floor", _word),
                                                       (0x14, "nr_threshold", _word),
                                                       (0x18, "pim_threshold", _word))})
CONTROL = 0x004
COMMIT = 0x1
ARM = 0x2


class RegisterFile:
    def __init__(self):
        self.pending = Settings()
        self.committed = None
        self.committed_frame_len = Settings().frame_len
        self.errors = []

    # An arm is checked against the last accepted commit, and a refused CONTROL write does nothing.
    def write(self, address, data):
        if address == CONTROL:
            if data & ARM and self.committed_frame_len < SNAPSHOT_FRAME_LEN_MIN:
                self.errors.append(("snapshot", address, data))
                return False
            if data & COMMIT:
                self.committed = self.pending
                self.committed_frame_len = self.pending.frame_len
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
