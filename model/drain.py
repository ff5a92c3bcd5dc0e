import numpy as np

HEADER = 1
VALUE = 2
TRAILER = 3
MASK64 = (1 << 64) - 1


def frame_entries(window, frame):
    last = window.frames[-1] is frame
    header = (window.seq << 32) | (frame.index << 22) | (int(frame.index == 0) << 21) | (int(last) << 20) \
        | (window.bank << 19)
    entries = [(HEADER, header)]
    sums = frame.sums

    # values of rx-valid frames only
    if frame.valid:
        table = np.zeros((1024, 14), dtype=np.int64)
        for stream in range(4):
            table[:, 3 * stream] = sums.power[stream]
            table[:, 3 * stream + 1] = sums.cross_re[stream]
            table[:, 3 * stream + 2] = sums.cross_im[stream]
        table[:, 12] = sums.reference[0]
        table[:, 13] = sums.reference[1]
        entries += [(VALUE, int(v) & MASK64) for v in table.reshape(-1)]
    trailer = int(frame.valid) | (int(frame.valid and frame.ref_valid) << 1) | ((sums.segments & 0x7FF) << 2) \
        | ((sums.ref_segments & 0x7FF) << 13) | (min(sums.fft_saturations, 0xFFFF) << 24) \
        | (min(frame.synth_saturations, 0xFFFF) << 40)
    entries.append((TRAILER, trailer))
    return entries


def write_drain(path, windows):
    with open(path, "w") as handle:
        for window in windows:
            for frame in window.frames:
                if frame.sums is None:
                    handle.write(f"# window {window.seq} frame {frame.index}: content decided by receiver timing\n")
                    continue
                handle.write("".join(f"{kind} {payload:016x}\n" for kind, payload in frame_entries(window, frame)))
