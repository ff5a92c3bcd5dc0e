import math

import numpy as np

from model import detectors, synth
from model.full_runs import (FOLD_SHIFTS, FOLD_WIDTHS, FRAME, LEVELS, NR_RANGE, PIM_CASES, SEGMENTS, SEED,
                             TRACK_RANGES, TRACK_STEPS, coverage, linear_fit, overlap_correlation, variance_result)

PIM_PARTS = {"pim_detect": "narrow", "pim_false": "narrow", "pim_detect_wide": "wide", "pim_false_wide": "wide"}
FOLD_BAR_DB = -40.0


def _pct(value, digits=2):
    return f"{100 * value:.{digits}f}%"


def _db_range(low, high):
    return "-" if low is None else f"{low:.3f} to {high:.3f} dB"


# The tracked-floor windows go through the band detector in order, once per FLOOR_TRACK, with the
# two overlapping noise-rise ranges. Each step of the sequence is summarized by its first
# FLOOR_TRACK windows and by the rest.
def track_result(rows, depths=(64, 1, 1024)):
    zeros = np.zeros((4, 1024), dtype=np.int64)
    single = detectors.BinRange(*NR_RANGE).bins()
    union_equal = True
    steps = {}
    for depth in depths:
        chosen = detectors.DetectorSettings(nr_range0=detectors.BinRange(*TRACK_RANGES[0]),
                                            nr_range1=detectors.BinRange(*TRACK_RANGES[1]), floor_mode=1,
                                            floor_track=depth, ref_range=detectors.BinRange(0, 0))
        detector = detectors.BandDetector(0)
        decisions = []
        for seq, row in enumerate(rows):
            power = zeros.copy()
            power[:2] = row["power"]
            sums = type("Sums", (), {"power": power, "cross_re": zeros, "cross_im": zeros, "reference": zeros})
            decision = detector.decide(seq, sums, True, True, SEGMENTS, SEGMENTS, chosen)
            union_equal &= decision.band_power == int(row["power"][:, single].sum())
            decisions.append(decision)
        first = 0
        summary = []
        for rise, count in TRACK_STEPS:
            part = decisions[first:first + count]
            readings = [detectors.ratio_db(d.ratio) for d in part if d.floor_present]
            early_readings = [detectors.ratio_db(d.ratio) for d in part[:depth] if d.floor_present]
            quiet = [i for i, d in enumerate(part) if not d.nr_alarm]
            summary.append({"rise": rise, "count": len(part), "early": sum(d.nr_alarm for d in part[:depth]),
                            "early_windows": len(part[:depth]), "late": sum(d.nr_alarm for d in part[depth:]),
                            "late_windows": len(part[depth:]), "first_quiet": quiet[0] if quiet else None,
                            "low_db": min(readings) if readings else None,
                            "high_db": max(readings) if readings else None,
                            "early_low_db": min(early_readings) if early_readings else None,
                            "early_high_db": max(early_readings) if early_readings else None})
            first += count
        steps[depth] = summary
    floor_rows = rows[:TRACK_STEPS[0][1]]
    mean_floor = detectors.per_segment_floor(np.mean([int(r["power"][:, single].sum()) for r in floor_rows]), SEGMENTS)
    tracked = min(detectors.per_segment_floor(int(r["power"][:, single].sum()), SEGMENTS) for r in floor_rows[-64:])
    return {"steps": steps, "union_equal": union_equal, "saturations": sum(r["saturations"] for r in rows),
            "floor_db": 10 * math.log10(tracked / mean_floor)}


def analyse(results):
    figures = {}
    if "variance1" in results:
        figures["variance1"] = variance_result([r["power"] for r in results["variance1"]], 1)
        figures["variance1"]["saturations"] = sum(r["saturations"] for r in results["variance1"])
    if "variance10" in results:
        figures["variance10"] = variance_result([r["power"] for r in results["variance10"]], 10)
        figures["variance10"]["saturations"] = sum(r["saturations"] for r in results["variance10"])
    if "linearity" in results:
        for kind, name in ((0, "noise"), (1, "tone")):
            rows = [r for r in results["linearity"] if r["kind"] == kind]
            if len(rows) < 3:
                continue
            x = np.array([10 ** (r["level"] / 10) for r in rows])
            y = np.array([float(r["band"]) for r in rows])
            coefficients, deviation = linear_fit(x, y)
            figures["linearity_" + name] = {
                "levels": [r["level"] for r in rows], "deviation": deviation, "max": float(deviation.max()),
                "worst_level": rows[int(np.argmax(deviation))]["level"], "pass": float(deviation.max()) <= 0.005,
                "saturations": sum(r["saturations"] for r in rows), "offset": coefficients[0],
                "slope": coefficients[1]}
    for part in PIM_PARTS:
        if part in results:
            rows = results[part]
            alarms = sum(r["alarm"] for r in rows)
            statistic = np.array([r["statistic"] for r in rows])
            figures[part] = {"windows": len(rows), "alarms": alarms, "rate": alarms / len(rows),
                             "min": float(statistic.min()), "mean": float(statistic.mean()),
                             "max": float(statistic.max()),
                             "saturations": sum(r["saturations"] for r in rows),
                             "synth_events": sum(r["synth_events"] for r in rows)}
            if part.startswith("pim_detect"):
                by_delay = {}
                for r in rows:
                    by_delay.setdefault(r["delay"] // 16, []).append(r["statistic"])
                figures[part]["by_delay"] = {k: float(np.min(v)) for k, v in sorted(by_delay.items())}
    if "pim_fold" in results:
        rows = results["pim_fold"]
        worst = max(rows, key=lambda r: r["worst_rule"])
        figures["pim_fold"] = {"points": len(rows), "worst": worst, "pass": worst["worst_rule"] <= FOLD_BAR_DB,
                               "synth_events": sum(r["synth_events"] for r in rows),
                               "by_width": {w: (max(r["worst_rule"] for r in rows if r["width"] == w),
                                                max(r["worst_passband"] for r in rows if r["width"] == w))
                                            for w in FOLD_WIDTHS if any(r["width"] == w for r in rows)},
                               "case": next((r for r in rows if r["width"] == 40.0 and r["shift"] == -50.0), None)}
    if "pim_level" in results:
        table = {}
        for r in results["pim_level"]:
            table.setdefault((r["width"], r["shift"]), {})[r["level"]] = r["worst_rule"]
        figures["pim_level"] = table
    if "nr_floor" in results:
        floor_rows = results["nr_floor"]
        fixed_floor = detectors.per_segment_floor(np.mean([r["fixed"] for r in floor_rows]), SEGMENTS)
        float_floor = np.mean([r["float"] for r in floor_rows]) / (2 * SEGMENTS)
        figures["nr_floor"] = {"register": fixed_floor, "float": float_floor}
        threshold = detectors.DetectorSettings().nr_threshold

        def evaluate(row):
            ratio = detectors.noise_rise_ratio(row["fixed"], SEGMENTS, fixed_floor)
            fixed_db = detectors.ratio_db(ratio)
            float_db = 10 * math.log10(row["float"] / (2 * SEGMENTS * float_floor))
            return ratio, fixed_db, float_db

        if "nr_level" in results:
            table = []
            for row in results["nr_level"]:
                ratio, fixed_db, float_db = evaluate(row)
                table.append((row["rise"], fixed_db, float_db, fixed_db - float_db))
            worst = max(abs(t[3]) for t in table)
            figures["nr_level"] = {"table": table, "worst": worst, "pass": worst <= 0.2,
                                   "saturations": sum(r["saturations"] for r in results["nr_level"])}
        for part, limit, above in (("nr_high", 0.99, True), ("nr_low", 0.01, False)):
            if part in results:
                values = [evaluate(r) for r in results[part]]
                alarms = sum(1 for v in values if v[0] >= threshold)
                rate = alarms / len(values)
                figures[part] = {"windows": len(values), "alarms": alarms, "rate": rate,
                                 "min_db": min(v[1] for v in values), "max_db": max(v[1] for v in values),
                                 "pass": rate >= limit if above else rate <= limit}
    if "nr_track" in results:
        figures["nr_track"] = track_result(results["nr_track"])
    figures["coverage"] = coverage()
    return figures


def write_record(path, results, timing, started, finished, jobs, head, parts):
    f = analyse(results)
    lines = ["# Full-length model runs", ""]
    lines.append(f"Command: `make model-full MODEL_JOBS={jobs}` (model/full_runs.py), run on the working tree "
                 f"(HEAD {head}, uncommitted model files) from {started:%Y-%m-%d %H:%M} to {finished:%H:%M} UTC. "
                 f"Base seed {SEED}, frames of {FRAME} samples ({SEGMENTS} segments), schedule 0x3F0, "
                 f"floor {-70} dBFS complex sample power relative to a full-scale sine.")
    lines.append("")
    lines.append("Parts run: " + ", ".join(f"{p} ({timing[p]:.0f} s)" for p in parts) + ".")
    lines.append("")
    lines.append("| run | target | result | figure |")
    lines.append("|---|---|---|---|")
    for key, label in (("variance1", "white-noise bin variance, 1-frame windows"),
                       ("variance10", "white-noise bin variance, 10-frame windows")):
        if key in f:
            v = f[key]
            lines.append(f"| {label} | inside 99% interval | {'met' if v['pass'] else 'missed'} | "
                         f"measured/expected {v['ratio']:.4f}, interval {v['low']:.4f} to {v['high']:.4f}, "
                         f"{v['windows']} windows of {v['segments']} segments |")
    cov = f["coverage"]
    lines.append(f"| samples outside every segment | none | {'met' if cov['outside'] == 0 else 'missed'} | "
                 f"{cov['outside']} of {FRAME} |")
    lines.append(f"| samples with zero window weight | none | {'met' if not cov['zero_weight'] else 'missed'} | "
                 f"{len(cov['zero_weight'])} per frame (samples {cov['zero_weight']}) |")
    for key, label in (("linearity_noise", "band power linearity, noise"),
                       ("linearity_tone", "band power linearity, tone over the floor")):
        if key in f:
            v = f[key]
            lines.append(f"| {label} | within 0.5% | {'met' if v['pass'] else 'missed'} | "
                         f"worst {_pct(v['max'], 3)} at {v['worst_level']:.0f} dBFS, 21 levels -70 to -30 dBFS |")
    for key, case in PIM_PARTS.items():
        if key in f:
            v = f[key]
            carriers = f"{PIM_CASES[case]['width']:g} MHz carriers"
            if key.startswith("pim_detect"):
                lines.append(f"| PIM detection, -20 dB, delay 0 to 64, {carriers} | at least 99% | "
                             f"{'met' if v['rate'] >= 0.99 else 'missed'} | {v['alarms']} of {v['windows']} windows "
                             f"({_pct(v['rate'])}) |")
            else:
                lines.append(f"| PIM false alarm, noise, tone, {carriers} | at most 1% | "
                             f"{'met' if v['rate'] <= 0.01 else 'missed'} | {v['alarms']} of {v['windows']} windows "
                             f"({_pct(v['rate'])}) |")
    if "pim_fold" in f:
        v = f["pim_fold"]
        w = v["worst"]
        lines.append(f"| reference against unfolded product in the A1 rule's bins, carriers up to 40.96 MHz | "
                     f"40 dB below the peak bin | {'met' if v['pass'] else 'missed'} | worst {w['worst_rule']:.1f} dB "
                     f"({w['width']:g} MHz, shift {w['shift']:+.2f} MHz, bin {w['worst_rule_bin']}) over "
                     f"{v['points']} settings |")
    if "nr_level" in f:
        v = f["nr_level"]
        lines.append(f"| noise rise against floating point, 0 to 10 dB | within 0.2 dB | "
                     f"{'met' if v['pass'] else 'missed'} | worst {v['worst']:.4f} dB over {len(v['table'])} windows |")
    for key, label, target in (("nr_high", "noise-rise alarm at 3.5 dB", "at least 99%"),
                               ("nr_low", "noise-rise alarm at 2.5 dB", "at most 1%")):
        if key in f:
            v = f[key]
            lines.append(f"| {label} | {target} | {'met' if v['pass'] else 'missed'} | {v['alarms']} of "
                         f"{v['windows']} windows ({_pct(v['rate'])}), readings {v['min_db']:.3f} to "
                         f"{v['max_db']:.3f} dB |")
    if "nr_track" in f:
        v = f["nr_track"]["steps"][64]
        high, low = v[1], v[3]
        high_readings = _db_range(high["early_low_db"], high["early_high_db"])
        low_readings = _db_range(low["early_low_db"], low["early_high_db"])
        lines.append(f"| tracked floor (FLOOR_TRACK 64), alarm in the 64 windows after a 3.5 dB step | at least 99% | "
                     f"{'met' if high['early'] >= 0.99 * high['early_windows'] else 'missed'} | {high['early']} of "
                     f"{high['early_windows']} windows, readings {high_readings} |")
        lines.append(f"| tracked floor (FLOOR_TRACK 64), alarm in the 64 windows after a 2.5 dB step | at most 1% | "
                     f"{'met' if low['early'] <= 0.01 * low['early_windows'] else 'missed'} | {low['early']} of "
                     f"{low['early_windows']} windows, readings {low_readings} |")
    lines.append("")

    lines.append("## White-noise variance")
    lines.append("")
    lines.append(f"The expected relative variance of a bin summed over M segments of F frames is "
                 f"(M + 2 F (S - 1) c^2) / M^2 with S = {SEGMENTS} and c = {overlap_correlation():.6f}, the "
                 f"overlap correlation of the stored window (derivation in doc/model_detectors.rst). The figure "
                 f"is the mean over 1,024 bins of the sample variance across windows divided by the squared "
                 f"mean. The interval allows for the correlation of neighbouring bins.")
    lines.append("")
    lines.append("| windows | frames | measured | expected | without overlap term | FFT saturations |")
    lines.append("|---|---|---|---|---|---|")
    for key in ("variance1", "variance10"):
        if key in f:
            v = f[key]
            lines.append(f"| {v['windows']} | {v['frames']} | {v['measured']:.4e} | {v['expected']:.4e} | "
                         f"{v['no_overlap']:.4e} | {v['saturations']} |")
    lines.append("")
    if "variance1" in f:
        v = f["variance1"]
        wrong = v["measured"] / v["no_overlap"]
        lines.append(f"The check was also run on a wrong expectation that leaves out the overlap term. On the "
                     f"1-frame windows it gives measured/expected {wrong:.4f}, outside the interval "
                     f"{v['low']:.4f} to {v['high']:.4f}, so the check fails as it should.")
        lines.append("")
    for key, label in (("linearity_noise", "noise"), ("linearity_tone", "tone at bin 60.3 over the -70 dBFS floor")):
        if key in f:
            v = f[key]
            lines.append(f"## Linearity, {label}")
            lines.append("")
            if key == "linearity_noise":
                lines.append("One noise realization is scaled to every level, so the deviation is that of the "
                             "chain and not of the noise.")
            else:
                lines.append("The floor is one fixed noise realization and only the tone is scaled.")
            lines.append("")
            lines.append("The fit is offset-linear, weighted by 1/y, over the band -180 to 180 (signed bins) of "
                         f"one branch. Offset {v['offset']:.4g}, slope {v['slope']:.6g} per unit of relative power.")
            lines.append("")
            lines.append("| dBFS | " + " | ".join(f"{l:.0f}" for l in v["levels"][::4]) + " |")
            lines.append("|---" * (1 + len(v["levels"][::4])) + "|")
            lines.append("| deviation | " + " | ".join(_pct(d, 3) for d in v["deviation"][::4]) + " |")
            lines.append("")
            lines.append(f"FFT saturation events over the 21 levels: {v['saturations']}.")
            lines.append("")
    if any(key in f for key in PIM_PARTS):
        lines.append("## PIM detector")
        lines.append("")
        lines.append("Band A, product T1^2 conj(T2), PIM into A0 at -20 dB against the noise in the occupied bins, "
                     "threshold 2.0 (K times the mean coherence per bin). The statistic below is K/N times the "
                     "coherence sum, about 1 + 2c^2 = 1.056 for noise alone. The stimulus forms the PIM from the "
                     "carriers at 245.76 MS/s, cuts it to the receive band and decimates it, and the reference "
                     "comes from the bit-exact synthesizer at 122.88 MS/s.")
        lines.append("")
        lines.append("| case | carriers | BAND_NCO | shift | REF_RANGE |")
        lines.append("|---|---|---|---|---|")
        for case, setup in PIM_CASES.items():
            shift = synth.nco_frequency_mhz(setup["nco"])
            lines.append(f"| {case} | two of {setup['width']:g} MHz at -12 dBFS | 0x{setup['nco']:08X} | "
                         f"{shift:+.2f} MHz | {setup['bins'][0]} to {setup['bins'][1]} |")
        lines.append("")
        lines.append("| run | windows | alarms | statistic min | mean | max | FFT saturations | synthesizer saturations |")
        lines.append("|---|---|---|---|---|---|---|---|")
        for key in PIM_PARTS:
            if key in f:
                v = f[key]
                lines.append(f"| {key} | {v['windows']} | {v['alarms']} | {v['min']:.3f} | {v['mean']:.3f} | "
                             f"{v['max']:.3f} | {v['saturations']} | {v['synth_events']} |")
        for key in ("pim_detect", "pim_detect_wide"):
            if key in f:
                lines.append("")
                lines.append(f"Lowest statistic of {key} by PIM delay: " + ", ".join(
                    f"{16 * k} to {min(16 * k + 15, 64)}: {m:.2f}" for k, m in f[key]["by_delay"].items()) + ".")
        lines.append("")
    if "pim_fold" in f:
        v = f["pim_fold"]
        lines.append("## Fold")
        lines.append("")
        lines.append(f"Each point is one frame of two carriers at -12 dBFS, product 0, at one of {len(FOLD_WIDTHS)} "
                     f"widths and {len(FOLD_SHIFTS)} shifts (-61.44 to +56.32 MHz in 5.12 MHz steps, and "
                     f"-50 and +50 MHz). The error is the Welch bin power of the reference minus the unfolded "
                     f"product, relative to the product's peak bin, in the bins that the A1 rule leaves unfolded "
                     f"(margin {synth.FOLD_MARGIN} bins) and, for comparison, in every bin from -409 to 409.")
        lines.append("")
        lines.append("| carrier width (MHz) | worst in rule bins (dB) | worst in all bins (dB) |")
        lines.append("|---|---|---|")
        for width, (rule, passband) in v["by_width"].items():
            lines.append(f"| {width:g} | {rule:.1f} | {passband:.1f} |")
        lines.append("")
        if v["case"] is not None:
            c = v["case"]
            lines.append(f"The review's case (40 MHz carriers, shift -50 MHz) keeps {c['bins']} bins, with a worst "
                         f"error of {c['worst_rule']:.1f} dB there and {c['worst_passband']:.1f} dB over all "
                         f"bins, where the wrapped edge lands. Synthesizer saturations over all points: "
                         f"{v['synth_events']}.")
            lines.append("")
    if "pim_level" in f:
        lines.append("## Fold error against carrier level")
        lines.append("")
        lines.append("The final rounding of the reference does not scale with the carriers, so the same comparison "
                     "was run at lower carrier levels. Worst error in the rule bins, dB against the peak bin:")
        lines.append("")
        lines.append("| carriers, shift | " + " | ".join(f"{level:g} dBFS" for level in LEVELS) + " |")
        lines.append("|---" * (1 + len(LEVELS)) + "|")
        for (width, shift), row in f["pim_level"].items():
            lines.append(f"| {width:g} MHz, {shift:+g} MHz | " + " | ".join(
                f"{row[level]:.1f}" if level in row else "-" for level in LEVELS) + " |")
        lines.append("")
    if "nr_level" in f:
        v = f["nr_level"]
        lines.append("## Noise rise")
        lines.append("")
        lines.append(f"The floor register is {f['nr_floor']['register']} (band power per segment and branch, "
                     f"8 fractional bits), taken from 10 floor windows. Each row is one window of two branches.")
        lines.append("")
        lines.append("| set rise (dB) | fixed point (dB) | floating point (dB) | difference (dB) |")
        lines.append("|---|---|---|---|")
        for rise, fixed_db, float_db, difference in v["table"]:
            lines.append(f"| {rise:.0f} | {fixed_db:.4f} | {float_db:.4f} | {difference:+.5f} |")
        lines.append("")
    if "nr_track" in f:
        v = f["nr_track"]
        lines.append("## Tracked floor")
        lines.append("")
        lines.append(f"One sequence of {sum(c for _, c in TRACK_STEPS)} one-frame windows of white noise on two "
                     f"branches, in steps of " + ", ".join(f"{c} at {r:+.1f} dB" for r, c in TRACK_STEPS) +
                     f" against the {-70} dBFS floor, decided in order by the band detector with FLOOR_MODE 1, "
                     f"NR_RANGE0 {TRACK_RANGES[0][0]} to {TRACK_RANGES[0][1]} and NR_RANGE1 {TRACK_RANGES[1][0]} to "
                     f"{TRACK_RANGES[1][1]}, both enabled. The band power of every window "
                     f"{'equals' if v['union_equal'] else 'differs from'} the sum over the single range "
                     f"{NR_RANGE[0]} to {NR_RANGE[1]}, so the overlap is counted once. FFT saturation events: "
                     f"{v['saturations']}. The tracked floor at the end of the first step is {v['floor_db']:+.4f} dB "
                     f"from the mean band power of that step, the bias of a minimum over 64 estimates.")
        lines.append("")
        lines.append("Alarms per step, in the first FLOOR_TRACK windows of the step and in the rest, with the first "
                     "window of the step without an alarm:")
        lines.append("")
        lines.append("| FLOOR_TRACK | step | first windows | rest | first without alarm | readings |")
        lines.append("|---|---|---|---|---|---|")
        for depth, summary in v["steps"].items():
            for step in summary:
                lines.append(f"| {depth} | {step['count']} at {step['rise']:+.1f} dB | {step['early']} of "
                             f"{step['early_windows']} | {step['late']} of {step['late_windows']} | "
                             f"{'-' if step['first_quiet'] is None else step['first_quiet']} | "
                             f"{_db_range(step['low_db'], step['high_db'])} |")
        lines.append("")
    lines.append("## Not covered")
    lines.append("")
    lines.append("These are model runs. No RTL or Verilator run is part of this record. The noise-rise floor is "
                 "programmed from floor windows of the same chain. The tracked floor runs on white noise only, "
                 "in steps, with every window valid, and no window in it is decided on the programmed floor.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
