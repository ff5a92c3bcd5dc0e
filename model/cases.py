import argparse
import dataclasses
import pathlib
import tomllib

from model import chain, detectors, snapshot, synth
from model.drain import write_drain
from model.stimulus import Pim, Scenario, Tone, build_links

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFINITIONS = ROOT / "tests" / "cases" / "model_cases.toml"
SETUP_SLOT = 16
REGISTERS = {"CONTROL": 0x004, "FRAME_LEN": 0x010, "WINDOW_LEN": 0x014, "FFT_SCHEDULE": 0x018,
             "SKEW_WINDOW": 0x01C, "BAND_A_PRODUCT": 0x020, "BAND_A_NCO": 0x024, "BAND_A_REF_DELAY": 0x028,
             "BAND_B_PRODUCT": 0x030, "BAND_B_NCO": 0x034, "BAND_B_REF_DELAY": 0x038, "SNAPSHOT_STREAM": 0x040,
             "BAND_A_REF_RANGE": 0x108, "BAND_B_REF_RANGE": 0x148}
REGISTERS.update({prefix + name: 0x100 + 0x40 * band + offset
                  for band, prefix in enumerate(("BAND_A_", "BAND_B_"))
                  for name, offset in (("NR_RANGE0", 0x00), ("NR_RANGE1", 0x04), ("FLOOR_MODE", 0x0C),
                                       ("FLOOR", 0x10), ("NR_THRESHOLD", 0x14), ("PIM_THRESHOLD", 0x18))})
BAND_A_NCO = 0x06000000                        # +2.88 MHz
BAND_B_NCO = 0xFC000000                        # -1.92 MHz


@dataclasses.dataclass
class Case:
    name: str
    description: str
    scenario: Scenario
    writes: list
    target: str = "ci"                         # ci, or full for the release target only
    snapshot: bool = False


def setup_writes(slot, frame_len, window_len, band_nco=(0, 0), band_delay=(0, 0), band_product=(0, 1),
                 schedule=0x3F0, ref_range=None, extra=()):
    writes = [(slot, REGISTERS["FRAME_LEN"], frame_len), (slot, REGISTERS["WINDOW_LEN"], window_len),
              (slot, REGISTERS["FFT_SCHEDULE"], schedule)]
    for band, prefix in enumerate(("BAND_A_", "BAND_B_")):
        writes.append((slot, REGISTERS[prefix + "PRODUCT"], band_product[band]))
        writes.append((slot, REGISTERS[prefix + "NCO"], band_nco[band]))
        writes.append((slot, REGISTERS[prefix + "REF_DELAY"], band_delay[band]))
        if ref_range is not None:
            bins = detectors.BinRange(*ref_range[band])
            writes.append((slot, REGISTERS[prefix + "REF_RANGE"], detectors.range_register(bins, False)))
    writes += [(slot, REGISTERS[register], value) for register, value in extra]
    writes.append((slot, REGISTERS["CONTROL"], 1))
    return writes


def base_scenario(**changes):
    definitions = tomllib.loads(DEFINITIONS.read_text())["defaults"]
    values = dict(frame_len=definitions["frame_len"], pre=definitions["pre"], tail=definitions["tail"],
                  lead=definitions["lead"], pims=tuple(Pim(**p) for p in definitions["pims"]),
                  tones=tuple(Tone(**t) for t in definitions["tones"]))
    values.update(changes)
    return Scenario(**values)


def _case(entry, defaults):
    merged = dict(defaults)
    merged.update(entry)
    frame_len = merged["frame_len"]
    scenario = Scenario(
        frame_len=frame_len, frames=merged["frames"], pre=merged["pre"], tail=merged["tail"], lead=merged["lead"],
        seed=merged["seed"], carrier_bandwidth=merged.get("carrier_width_mhz", 4.9152) / synth.SAMPLE_RATE_MHZ,
        pims=tuple(Pim(**p) for p in merged["pims"]),
        tones=tuple(Tone(**t) for t in merged["tones"]),
        short_frames=tuple((f["frame"], f["samples"]) for f in merged.get("short_frames", [])))
    markers = scenario.marker_slots()

    def slot(position):
        return int(markers[position["frame"]]) + position["offset"]

    scenario = dataclasses.replace(
        scenario,
        rx_stops=tuple((slot(s), s["slots"]) for s in merged.get("rx_stops", [])),
        tx_stops=tuple((slot(s), s["slots"]) for s in merged.get("tx_stops", [])),
        rx_glitches=tuple((slot(g), g["byte"]) for g in merged.get("rx_glitches", [])),
        tx_glitches=tuple((slot(g), g["byte"]) for g in merged.get("tx_glitches", [])))
    extra = [(w["register"], w["value"]) for w in merged.get("setup", [])]
    writes = setup_writes(SETUP_SLOT, frame_len, merged["window_len"], merged["band_nco"], merged["band_ref_delay"],
                          merged["band_product"], merged["fft_schedule"], merged.get("ref_range"), extra)
    writes += [(slot(w), REGISTERS[w["register"]], w["value"]) for w in merged.get("writes", [])]
    target = merged.get("target", "ci")
    if target not in ("ci", "full"):
        raise ValueError(f"case {merged['name']}: target must be ci or full")
    return Case(merged["name"], merged["description"], scenario, writes, target, merged.get("snapshot", False))


def case_list(path=DEFINITIONS):
    definitions = tomllib.loads(pathlib.Path(path).read_text())
    return [_case(entry, definitions["defaults"]) for entry in definitions["case"]]


def window_line(window):
    frames, ref_frames, segs, ref_segs = window.counts()
    return (f"WINDOW seq={window.seq} valid={int(window.valid)} ref_valid={int(window.ref_valid)} "
            f"frames={frames} ref_frames={ref_frames} segs={segs} ref_segs={ref_segs} close={window.close_slot}\n")


def write_expected(path, windows):
    mask = (1 << 56) - 1
    with open(path, "w") as handle:
        for window in windows:
            handle.write(window_line(window))
            if window.valid:
                values = window.sums.values().reshape(-1)
                handle.write("".join(f"{int(v) & mask:014x}\n" for v in values))


def detector_settings(window):
    return [detectors.chain_settings(window.settings, band) for band in range(2)]


def write_decisions(path, windows, decisions):
    with open(path, "w") as handle:
        for window, pair in zip(windows, decisions):
            for band, decision in zip("AB", pair):
                line = f"DETECT seq={window.seq} band={band} flags={decision.flags():02x}"
                if window.valid:
                    line += (f" ratio={decision.ratio:08x} coherence0={decision.coherence[0]:08x}"
                             f" coherence1={decision.coherence[1]:08x} floor={decision.floor:08x}")
                handle.write(line + "\n")


def write_case(case, out):
    directory = pathlib.Path(out) / case.name
    directory.mkdir(parents=True, exist_ok=True)
    rx_stream, tx_stream, _ = build_links(case.scenario)
    windows, stream = chain.run(rx_stream, tx_stream, case.writes)
    decisions = detectors.decide_windows(windows, detector_settings)
    with open(directory / "case.txt", "w") as handle:
        handle.write(f"frame_len = {case.scenario.frame_len}\n")
        handle.write(f"tx_lead = {case.scenario.lead}\n")
        handle.write(f"seed = {case.scenario.seed}\n")
        handle.write(f"target = {case.target}\n")
        handle.write(f"description = {case.description}\n")
    rx_stream.write(directory / "rx.txt")
    tx_stream.write(directory / "tx.txt")
    with open(directory / "regs.txt", "w") as handle:
        for slot, address, data in case.writes:
            handle.write(f"{slot} {address:03x} {data:08x}\n")
    write_expected(directory / "expected.txt", windows)
    write_drain(directory / "drain.txt", windows)
    write_decisions(directory / "detect.txt", windows, decisions)
    if case.snapshot:
        snapshot.write(directory, windows, decisions, stream, case.writes)
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out")
    parser.add_argument("--case", action="append")
    parser.add_argument("--list", choices=("ci", "full"), help="print the names of the cases of one target")
    args = parser.parse_args()
    if args.list:
        print(" ".join(case.name for case in case_list() if case.target == args.list))
        return
    if not args.out:
        parser.error("--out is required unless --list is given")
    for case in case_list():
        if args.case and case.name not in args.case:
            continue
        windows = write_case(case, args.out)
        print(case.name)
        for window in windows:
            print("  " + window_line(window).strip())


if __name__ == "__main__":
    main()
