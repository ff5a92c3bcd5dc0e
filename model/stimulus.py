import dataclasses

import numpy as np

from model.link import SYNC, START, SlotStream, pack_iq

FULL_SCALE = 32767.0
AIR_FACTOR = 4


def dbfs_power(level_dbfs):
    return FULL_SCALE ** 2 * 10.0 ** (level_dbfs / 10.0)


@dataclasses.dataclass
class Pim:
    branch: int = 0                            # receive stream index A0..B1
    product: int = 0                           # 0: T1^2 conj(T2), 1: T2^2 conj(T1)
    level_db: float = -20.0                    # relative to branch noise in the occupied bins
    delay: int = 0
    nco: int = 0                               # shift nco x 122.88 MHz / 2^32, as BAND_NCO
    phase: float = 0.3
    occupied: tuple = (-120, 120)              # signed bins over which the level is set


@dataclasses.dataclass
class Tone:
    branch: int = 0
    frequency: float = 0.0                     # cycles per sample, signed
    level_dbfs: float = -60.0
    phase: float = 0.0


@dataclasses.dataclass
class Scenario:
    frame_len: int = 40960
    frames: int = 4
    pre: int = 4096
    tail: int = 2048
    lead: int = 16
    seed: int = 1
    carrier_dbfs: float = -12.0
    carrier_bandwidth: float = 0.08            # occupied width over 61.44 MHz, at most 2/3
    carrier_offsets: tuple = (0.0, 0.0)
    noise_dbfs: tuple = (-70.0, -70.0, -70.0, -70.0)
    pims: tuple = ()
    tones: tuple = ()
    rx_stops: tuple = ()                       # (first slot, slots) with the clock stopped
    tx_stops: tuple = ()
    rx_glitches: tuple = ()                    # (slot, frame byte)
    tx_glitches: tuple = ()
    short_frames: tuple = ()                   # (frame, samples) to the next marker of both links

    def marker_slots(self):
        lengths = np.full(self.frames, self.frame_len, dtype=np.int64)
        for frame, samples in self.short_frames:
            if not 0 <= frame < self.frames or not 0 < samples < self.frame_len:
                raise ValueError(f"short frame {frame} of {samples} samples")
            lengths[frame] = samples
        return self.pre + np.concatenate([[0], np.cumsum(lengths)])


def band_limited(rng, count, bandwidth, offset, power):
    if not 0 < bandwidth <= 2 / 3 + 1e-12:
        raise ValueError("carrier width must lie between 0 and 40.96 MHz")
    spectrum = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    frequency = np.fft.fftfreq(count)
    distance = np.abs(((frequency - offset) + 0.5) % 1.0 - 0.5)
    spectrum[distance > bandwidth / 2] = 0
    signal = np.fft.ifft(spectrum)
    return signal * np.sqrt(power / np.mean(np.abs(signal) ** 2))


def quantize(signal):
    re = np.clip(np.rint(signal.real), -32767, 32767).astype(np.int64)
    im = np.clip(np.rint(signal.imag), -32767, 32767).astype(np.int64)
    return re, im


def white_noise(rng, count, level_dbfs):
    sigma = np.sqrt(dbfs_power(level_dbfs) / 2)
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def band_power_fraction(signal, low_bin, high_bin, points=1024):
    spectrum = np.abs(np.fft.fft(signal)) ** 2
    bins = np.round(np.fft.fftfreq(len(signal)) * points).astype(np.int64)
    inside = (bins >= low_bin) & (bins <= high_bin)
    return spectrum[inside].sum() / spectrum.sum()


def interpolate_periodic(signal, factor):
    count = len(signal)
    spectrum = np.fft.fft(signal)
    wide = np.zeros(count * factor, dtype=complex)
    half = (count + 1) // 2
    wide[:half] = spectrum[:half]
    wide[half - count:] = spectrum[half:]
    return np.fft.ifft(wide) * factor


# The product is formed on air at four times the sample rate, where even 40.96 MHz carriers
# leave it unfolded. It is then shifted by nco, cut to the receive band and decimated.
def air_product(t1, t2, product, nco, phase=0.0, start=0):
    u, v = (t1, t2) if product == 0 else (t2, t1)
    count = len(u)
    u = interpolate_periodic(np.asarray(u, dtype=complex), AIR_FACTOR)
    v = interpolate_periodic(np.asarray(v, dtype=complex), AIR_FACTOR)
    spectrum = np.fft.fft(u * u * np.conj(v))
    shift = 2 * (((int(nco) + 2**31) % 2**32) - 2**31) / 2**32          # cycles per receive sample
    frequency = np.fft.fftfreq(count * AIR_FACTOR) * AIR_FACTOR + shift
    spectrum[(frequency < -0.5) | (frequency >= 0.5)] = 0
    received = np.fft.ifft(spectrum)[::AIR_FACTOR]
    return received * np.exp(1j * (2 * np.pi * shift * (np.arange(count) - start) + phase))


def pim_signal(t1, t2, pim, count):
    product = air_product(t1, t2, pim.product, pim.nco, pim.phase)
    delayed = np.zeros(count, dtype=complex)
    delayed[pim.delay:] = product[:count - pim.delay]
    return delayed


def scale_pim(product, pim, noise_dbfs):
    low, high = pim.occupied
    occupied = high - low + 1
    in_range = np.mean(np.abs(product) ** 2) * band_power_fraction(product, low, high)
    target = dbfs_power(noise_dbfs) * occupied / 1024 * 10 ** (pim.level_db / 10)
    return product * np.sqrt(target / in_range)


def generate_samples(scenario, count, rng=None):
    rng = rng or np.random.default_rng(scenario.seed)
    carriers = [band_limited(rng, count, scenario.carrier_bandwidth, offset, dbfs_power(scenario.carrier_dbfs))
                for offset in scenario.carrier_offsets]
    tx = [quantize(c) for c in carriers]
    t1 = tx[0][0] + 1j * tx[0][1]
    t2 = tx[1][0] + 1j * tx[1][1]

    rx = [white_noise(rng, count, level) for level in scenario.noise_dbfs]
    n = np.arange(count)
    for tone in scenario.tones:
        amplitude = np.sqrt(dbfs_power(tone.level_dbfs))
        rx[tone.branch] = rx[tone.branch] + amplitude * np.exp(1j * (2 * np.pi * tone.frequency * n + tone.phase))
    for pim in scenario.pims:
        product = pim_signal(t1, t2, pim, count)
        rx[pim.branch] = rx[pim.branch] + scale_pim(product, pim, scenario.noise_dbfs[pim.branch])
    return [quantize(r) for r in rx], tx


def build_links(scenario):
    rng = np.random.default_rng(scenario.seed)
    markers = scenario.marker_slots()
    slots = int(markers[-1]) + scenario.tail
    rx, tx = generate_samples(scenario, slots + scenario.lead, rng)

    rx_words = np.stack([pack_iq(re[:slots], im[:slots]) for re, im in rx], axis=1)
    # transmit slot s carries the sample of common time s + lead
    tx_words = np.stack([pack_iq(re[scenario.lead:scenario.lead + slots], im[scenario.lead:scenario.lead + slots])
                         for re, im in tx], axis=1)

    rx_bytes = np.full(slots, SYNC, dtype=np.int64)
    tx_bytes = np.full(slots, SYNC, dtype=np.int64)
    rx_bytes[markers[markers < slots]] = START
    tx_markers = markers - scenario.lead
    tx_bytes[tx_markers[(tx_markers >= 0) & (tx_markers < slots)]] = START

    rx_flags = np.full(slots, "S", dtype="<U1")
    tx_flags = np.full(slots, "S", dtype="<U1")
    for flags, stops in ((rx_flags, scenario.rx_stops), (tx_flags, scenario.tx_stops)):
        for first, length in stops:
            flags[first:first + length] = "X"
    for flags, frame_bytes, glitches in ((rx_flags, rx_bytes, scenario.rx_glitches),
                                         (tx_flags, tx_bytes, scenario.tx_glitches)):
        for slot, value in glitches:
            flags[slot] = "G"
            frame_bytes[slot] = value
    return SlotStream(rx_flags, rx_bytes, rx_words), SlotStream(tx_flags, tx_bytes, tx_words), markers
