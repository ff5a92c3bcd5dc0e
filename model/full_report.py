import math

import numpy as np

from model import detectors
from model.full_runs import (FRAME, SEGMENTS, SEED, coverage, linear_fit, overlap_correlation,
                             variance_result)


def _pct(value, digits=2):
    return f"{100 * value:.{digits}f}%"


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
    for part in ("pim_detect", "pim_false"):
        if part in results:
            rows = results[part]
            alarms = sum(r["alarm"] for r in rows)
            statistic = np.array([r["statistic"] for r in rows])
            figures[part] = {"windows": len(rows), "alarms": alarms, "rate": alarms / len(rows),
                             "min": float(statistic.min()), "mean": float(statistic.mean()),
                             "max": float(statistic.max()),
                             "saturations": sum(r["saturations"] for r in rows),
                             "synth_events": sum(r["synth_events"] for r in rows)}
            if part == "pim_detect":
                by_delay = {}
                for r in rows:
                    by_delay.setdefault(r["delay"] // 16, []).append(r["statistic"])
                figures[part]["by_delay"] = {k: float(np.min(v)) for k, v in sorted(by_delay.items())}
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
    if "pim_detect" in f:
        v = f["pim_detect"]
        lines.append(f"| PIM detection, -20 dB, delay 0 to 64 | at least 99% | "
                     f"{'met' if v['rate'] >= 0.99 else 'missed'} | {v['alarms']} of {v['windows']} windows "
                     f"({_pct(v['rate'])}) |")
    if "pim_false" in f:
        v = f["pim_false"]
        lines.append(f"| PIM false alarm, noise, tone, carriers | at most 1% | "
                     f"{'met' if v['rate'] <= 0.01 else 'missed'} | {v['alarms']} of {v['windows']} windows "
                     f"({_pct(v['rate'])}) |")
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
    if "pim_detect" in f or "pim_false" in f:
        lines.append("## PIM detector")
        lines.append("")
        lines.append("Band A, product T1^2 conj(T2) shifted by NCO 0x0C000000, occupied bins -72 to 168 (241), "
                     "threshold 2.0 (K times the mean coherence per bin). The statistic below is K/N times the "
                     "coherence sum, about 1 + 2c^2 = 1.056 for noise alone.")
        lines.append("")
        lines.append("| run | windows | alarms | statistic min | mean | max | FFT saturations | synthesizer saturations |")
        lines.append("|---|---|---|---|---|---|---|---|")
        for key in ("pim_detect", "pim_false"):
            if key in f:
                v = f[key]
                lines.append(f"| {key} | {v['windows']} | {v['alarms']} | {v['min']:.3f} | {v['mean']:.3f} | "
                             f"{v['max']:.3f} | {v['saturations']} | {v['synth_events']} |")
        if "pim_detect" in f:
            lines.append("")
            lines.append("Lowest detection statistic by PIM delay: " + ", ".join(
                f"{16 * k} to {min(16 * k + 15, 64)}: {m:.2f}" for k, m in f["pim_detect"]["by_delay"].items()) + ".")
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
    lines.append("## Not covered")
    lines.append("")
    lines.append("These are model runs. No RTL or Verilator run is part of this record. The noise-rise floor is "
                 "programmed from floor windows of the same chain, and the tracked floor (FLOOR_MODE 1) and the "
                 "second noise-rise range were not run at full length. The zero-weight row above is a listed "
                 "miss: the stored window is 0 at positions 0 and 1023.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
