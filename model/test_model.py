# Kyoto-GDE model checks

import math
import os
import random
import re
import sys
import time
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kgde_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FAILURES = []
FIGURES = []


def check(condition, message):
    if not condition:
        FAILURES.append(message)
        print("    FAIL: " + message)
    return condition


def figure(text):
    FIGURES.append(text)
    print("    " + text)


def run(name, function):
    print("%s ..." % name)
    start = time.time()
    before = len(FAILURES)
    try:
        function()
    except Exception as error:
        FAILURES.append("%s raised %r" % (name, error))
        print("    FAIL: raised %r" % error)
        traceback.print_exc()
    state = "ok" if len(FAILURES) == before else "FAILED"
    print("    %s (%.1f s)" % (state, time.time() - start))


# Sine table and helpers

def test_sine_table():
    text = open(os.path.join(ROOT, "rtl", "kgde_sine_table.v")).read()
    quarter = {int(k): int(v) for k, v in re.findall(r"7'd(\d+): quarter = 8'd(\d+);", text)}
    check(len(quarter) == 65, "RTL quarter table has %d entries" % len(quarter))
    check(all(m.COS[k] == quarter[k] for k in range(65)), "COS differs from the RTL quarter table")
    check(min(m.COS) == -128 and max(m.COS) == 128, "COS range")
    check(all(m.SIN[i] == m.COS[(i - 64) % 256] for i in range(256)), "SIN relation")
    exact = all(abs(m.COS[i] - 128 * math.cos(2 * math.pi * i / 256)) <= 0.5 for i in range(256))
    check(exact, "COS rounding")
    power = [c * c + s * s for c, s in zip(m.COS, m.SIN)]
    figure("table power COS^2 + SIN^2: %d to %d (nominal 16384, %+.2f%% to %+.2f%%)"
           % (min(power), max(power), 100 * (min(power) / 16384 - 1), 100 * (max(power) / 16384 - 1)))


def test_helpers():
    check(m.round_shift(-3, 1) == -1 and m.round_shift(-2, 1) == -1 and m.round_shift(3, 1) == 2,
          "round half up")
    check(m.saturate(600, 10) == 511 and m.saturate(-600, 10) == -512, "saturation")
    word = m.pack_taps((1, -2, 3, -4, 5, -512))
    check(m.unpack_taps(word) == (1, -2, 3, -4, 5, -512), "tap word round trip")
    check(word & 0x3FF == 1, "h0_i in bits 9:0")
    check(m.unpack_estimate(m.pack_estimate(-5, 32767)) == (-5, 32767), "estimate word round trip")


# Fit engine

def test_fit_identity():
    nominal = (m.NOMINAL, 0)
    for b in (0, 1, 64, 127):
        taps = m.fit_taps(nominal, nominal, nominal, nominal, b)
        check(taps == m.IDENTITY_TAPS, "nominal estimates give %r at bin %d" % (taps, b))
    store = [m.NOMINAL_WORD] * m.POINTS
    check(all(m.fit_bin(store, b) == m.IDENTITY_WORD for b in range(m.BINS)), "nominal store")


def test_fit_gain():
    double = (32767, 0)
    taps = m.fit_taps(double, double, double, double, 10)
    check(taps == (128, 0, 0, 0, 0, 0), "flat gain 2 gives %r" % (taps,))
    half = (8192, 0)
    taps = m.fit_taps(half, half, half, half, 11)
    check(taps == (511, 0, 0, 0, 0, 0), "flat gain 1/2 saturates h0 to 511, got %r" % (taps,))
    zero = (0, 0)
    terms = m.fit_terms(zero, zero, zero, zero, 3)
    check(terms["v_c"] == (131071, 0), "M = 0 gives 131071")


def test_fit_conditions():
    generator = random.Random(5)
    worst = 0.0
    checked = 0
    for _ in range(1000):
        b = generator.randrange(128)
        values = []
        for _k in range(4):
            gain = generator.uniform(0.8, 1.25)
            angle = generator.uniform(-0.15, 0.15)
            values.append((int(round(16384 * gain * math.cos(angle))),
                           int(round(16384 * gain * math.sin(angle)))))
        terms = m.fit_terms(*values, b)

        # Skip cases where a tap saturates
        exact = [terms["H0"][0] / 256, terms["H0"][1] / 256] + [h / 16 for h in terms["H1"] + terms["H2"]]
        if max(abs(value) for value in exact) > 511:
            continue
        checked += 1
        centre = math.pi * (b % 2)
        targets = ((centre, terms["v_c"]), (centre - math.pi / 2, terms["v_lo"]),
                   (centre + math.pi / 2, terms["v_hi"]))
        for theta, v in targets:
            response = m.fir_response(terms["taps"], theta)
            error = abs(response - complex(*v) / 16384.0)
            worst = max(worst, error)
    bound = math.sqrt(2) * (2 ** -9 + 2 ** -12)
    figure("FIR meets v_c, v_lo, v_hi to %.5f in %d unsaturated cases (rounding bound %.5f)"
           % (worst, checked, bound))
    check(worst <= bound, "fit conditions exceed the rounding bound")


# Leak step

def test_leak():
    difference = np.arange(-1023, 1024)
    worst = []
    for leak in range(16):
        d = difference.copy()
        writes = 0
        while np.any(d != 0):
            magnitude = np.abs(d)
            step = magnitude if leak == 0 else (magnitude + (1 << (leak - 1))) >> leak
            step = np.where(d == 0, 0, np.maximum(step, 1))
            new = d - np.sign(d) * step
            if not check(np.all(np.sign(new) * np.sign(d) >= 0), "leak %d passes the fit" % leak):
                break
            d = new
            writes += 1
        worst.append(writes)
    figure("writes to reach the fit from |d| = 1023, cfg_leak 0..15: %s" % worst)

    generator = random.Random(9)
    for _ in range(2000):
        old = tuple(generator.randrange(-512, 512) for _ in range(6))
        fit = tuple(generator.randrange(-512, 512) for _ in range(6))
        leak = generator.randrange(16)
        word = m.pack_taps(old)
        for _write in range(1100):
            new = m.leak_word(word, m.pack_taps(fit), leak)
            if new == word:
                break
            for o, n, f in zip(m.unpack_taps(word), m.unpack_taps(new), fit):
                if not check(min(o, f) <= n <= max(o, f), "word step leaves [old, fit]"):
                    return
            word = new
        check(m.unpack_taps(word) == fit, "word leak does not reach the fit")


# Partition

def stream(partition, frames, samples, tap_writes=None, marker_every=128):
    outputs = []
    for n, (i, q) in enumerate(samples):
        write = (tap_writes or {}).get(n)
        fields = {}
        if write:
            fields = {"tap_wr": 1, "tap_bin": write[0], "tap_data": write[1]}
        out = partition.step(rx_valid=1, rx_frame=int(frames[n]), rx_i=m.to_unsigned(i, 10),
                             rx_q=m.to_unsigned(q, 10), **fields)
        outputs.append(out)
    for _ in range(m.TX_LATENCY + 2):
        outputs.append(partition.step())
    return outputs


def tx_samples(outputs):
    return [(o.tx_frame, o.tx_i, o.tx_q) for o in outputs if o.tx_valid]


def test_pipeline_latency():
    partition = m.Partition(2, m.PartitionConfig(bypass=1))
    outputs = []
    for n in range(20):
        outputs.append(partition.step(rx_valid=int(n == 3), rx_frame=int(n == 3), rx_i=77, rx_q=5))
    valid = [n for n, o in enumerate(outputs) if o.tx_valid]
    check(valid == [3 + m.TX_LATENCY], "partition latency %r" % valid)
    check(outputs[valid[0]].tx_i == 77 and outputs[valid[0]].tx_frame == 1, "bypass sample")
    check(outputs[-1].tx_i == 77, "tx holds while tx_valid is low")
    figure("partition pin to pin %d cycles, top pin to pin %d cycles"
           % (m.TX_LATENCY, m.TX_LATENCY + 2))


def test_initialization():
    partition = m.Partition(1, init_cycles=m.INIT_CYCLES)
    ready = None
    valid = 0
    for n in range(m.INIT_CYCLES + 20):
        out = partition.step(rx_valid=1, rx_frame=int(n % 128 == 0), rx_i=50,
                             tap_wr=int(n == 10), tap_bin=3, tap_data=0)
        valid += out.tx_valid
        if out.sts_ready and ready is None:
            ready = n
    check(ready == m.INIT_CYCLES, "sts_ready at cycle %r" % ready)
    check(valid == 20 - m.TX_LATENCY, "samples during initialization were not dropped")
    check(all(partition.banks[k][b] == m.IDENTITY_WORD for k in range(2) for b in range(128)),
          "tap write during initialization accepted")


def test_bin_sequencer():
    partition = m.Partition(1)
    frames = [1] + [0] * 127 + [0] + [0] * 127 + [1] + [0] * 9 + [1] + [0] * 20
    bins = []
    errors = 0
    for frame in frames:
        out = partition.step(rx_valid=1, rx_frame=frame)
        bins.append(partition.last_bin)
        errors += out.sts_frame_error
    for _ in range(5):
        errors += partition.step().sts_frame_error
    check(bins[128] == 0 and bins[255] == 127, "missing marker restarts at bin 0")
    check(bins[256] == 0 and bins[266] == 0 and bins[267] == 1, "markers give bin 0")
    check(errors == 2, "frame errors %d, expected 2 (missing, early)" % errors)


def reference_fir(frames, samples, taps_of_bin):
    history = {}
    count = 0
    result = []
    for frame, x in zip(frames, samples):
        b = 0 if frame or count == 0 else count
        count = (b + 1) % 128
        x1, x2 = history.get(b, ((0, 0), (0, 0)))
        result.append((frame,) + m.fir(taps_of_bin(b), x, x1, x2))
        history[b] = (x, x1)
    return result


def test_history_bypass():
    generator = random.Random(3)
    partition = m.Partition(1)
    taps = {}
    for b in range(128):
        word = m.pack_taps([generator.randrange(-512, 512) for _ in range(6)])
        taps[b] = m.unpack_taps(word)
        partition.banks[0][b] = word
    frames = []
    for _ in range(3000):
        frames.append(int(generator.random() < 0.15))
    frames[0] = 1
    samples = [(generator.randrange(-512, 512), generator.randrange(-512, 512)) for _ in frames]
    expected = reference_fir(frames, samples, lambda b: taps[b])
    got = tx_samples(stream(partition, frames, samples))
    check(got == expected, "history with back-to-back markers differs from the bin's last two samples")
    back_to_back = sum(1 for n in range(1, len(frames)) if frames[n] and frames[n - 1])
    figure("%d samples with %d back-to-back markers match the ideal history" % (len(frames), back_to_back))


def test_bank_swap():
    partition = m.Partition(1, m.PartitionConfig(leak=0))
    frames = ([1] + [0] * 127) * 4
    samples = [(100, 0)] * len(frames)
    fit = m.pack_taps((128, 0, 0, 0, 0, 0))
    other = m.pack_taps((64, 0, 0, 0, 0, 0))
    writes = {130: (5, other), 150: (5, fit)}
    got = tx_samples(stream(partition, frames, samples, writes))
    bin5 = [got[128 * f + 5][1] for f in range(4)]
    check(bin5 == [100, 100, 50, 50], "bin 5 outputs per frame %r" % bin5)
    bin200 = [got[128 * f + 70][1] for f in range(4)]
    check(bin200 == [100] * 4, "unwritten bin changed")
    low, high = partition.tap_macros()
    word = low[128 * partition.active[5] + 5] | (high[128 * partition.active[5] + 5] << 30)
    check(word == fit, "active bank word at address 128 k + b")

    partition = m.Partition(1, m.PartitionConfig(leak=0))
    frames = ([1] + [0] * 127) * 3
    samples = [(100, 0)] * len(frames)
    got = tx_samples(stream(partition, frames, samples, {10: (40, fit)}))
    outputs = [got[128 * f + 40][1] for f in range(3)]
    check(outputs == [100, 50, 50], "write waits for the next marker: %r" % outputs)


def test_enable_and_select():
    partition = m.Partition(2, m.PartitionConfig(enable=0, leak=0))
    frames = ([1] + [0] * 127) * 2
    samples = [(100, 0)] * len(frames)
    got = tx_samples(stream(partition, frames, samples, {3: (9, m.pack_taps((128, 0, 0, 0, 0, 0)))}))
    check(got[128 + 9][1] == 100, "tap write accepted with cfg_enable = 0")
    partition = m.Partition(2)
    partition.step(pref_load=1, pref_sel=2, pref_freq=1234)
    check(not any(c.loaded for c in partition.correlators), "pref_sel at or above CORRELATORS loaded")


# Top level

def test_points_and_sweep():
    for b in range(128):
        for p in range(2):
            check(m.freq_bin(m.to_unsigned(m.point_freq(b, p), 16)) == b, "freq bin of point (%d, %d)" % (b, p))
    freqs = [m.point_freq(k >> 1, k & 1) for k in range(256)]
    check(all(freqs[k + 1] - freqs[k] == 128 for k in range(255)), "points evenly spaced at clk / 512")
    check(all((m.point_freq(b, 1) + m.point_freq(b + 1, 0)) // 2 == 256 * (b - 64) + 128
              for b in range(127)), "edge midway between points")
    counts = []
    for c in (1, 2, 3):
        order = m.sweep_order(c)
        counts.append(len(order))
        covered = sorted(m.point_index(b, p) for dwell in order for b, p in dwell)
        check(covered == list(range(256)), "sweep at C = %d covers every point once" % c)
        check(all(len({p for _, p in d}) == 1 for d in order), "one parity per dwell")
        check(all(d[k + 1][0] - d[k][0] == 1 for d in order for k in range(len(d) - 1)), "adjacent bins")
    check(counts == [256, 128, 86], "dwell counts %r" % counts)
    figure("dwells per sweep for C = 1, 2, 3: %s" % counts)


def test_pilot_limit():
    worst = 0
    for c in (1, 2, 3):
        for dwell in m.sweep_order(c):
            freqs = [m.point_freq(b, p) for b, p in dwell]
            pilot_i, pilot_q = m.pilot_samples(freqs, 1024)
            worst = max(worst, int(np.max(np.abs(pilot_i))), int(np.max(np.abs(pilot_q))))
            check(m.pilot_sample(freqs, 77) == (int(pilot_i[77]), int(pilot_q[77])), "pilot sample")
    check(worst <= m.PILOT_LIMIT, "pilot reaches %d" % worst)
    figure("largest pilot component over every dwell and phase period: %d" % worst)


def test_queueing():
    progress = m.SweepProgress()
    for c in (1, 2, 3):
        progress.start()
        order = []
        per_dwell = []
        for dwell in m.sweep_order(c):
            ready = []
            for b, p in dwell:
                ready += progress.write(m.point_index(b, p))
            per_dwell.append(len(ready))
            order += ready
        check(sorted(order) == list(range(128)), "every bin queued once at C = %d" % c)
        check(order == sorted(order), "bins queued in order at C = %d" % c)
        figure("C = %d: at most %d bins queued by one dwell" % (c, max(per_dwell)))


def test_arbiter():
    scheduler = m.FitScheduler()
    for port, bins in ((0, [1, 2]), (2, [7]), (3, [9, 10, 11])):
        for b in bins:
            scheduler.push(port, b)
    grants = []
    for cycle in range(0, 64 * 8):
        grant = scheduler.tick(cycle)
        if grant:
            grants.append((cycle,) + grant)
    expected = [(0, 0, 1), (64, 2, 7), (128, 3, 9), (192, 0, 2), (256, 3, 10), (320, 3, 11)]
    check(not scheduler.full(3), "queue empty after its fits")
    for b in range(m.QUEUE_DEPTH):
        scheduler.push(1, b)
    check(scheduler.full(1), "queue of four bins is full")
    check(grants == expected, "grant order %r" % grants)
    arbiter = m.RoundRobinArbiter()
    sequence = [arbiter.grant([1, 1, 1, 1]) for _ in range(6)]
    check(sequence == [0, 1, 2, 3, 0, 1], "round robin over four ports %r" % sequence)


# Correlator

def unity(_frequency):
    return 1.0


def make_bench(correlators, response, loop_delay=300, dwell=2, marker_offset=37, residual_delay=0.0):
    partition = m.Partition(correlators, m.PartitionConfig(loop_delay=loop_delay, dwell=dwell))

    def analog(f):
        return response(f) * np.exp(-2j * np.pi * f * residual_delay)

    bench = m.LoopBench(partition, analog, loop_delay - 128, marker_offset)
    bench.align()
    return bench


def test_unity_loop():
    for c in (1, 2, 3):
        errors = []
        bench = make_bench(c, unity, dwell=3)
        for j in range(0, m.dwell_count(c), 5):
            freqs = [m.point_freq(b, p) for b, p in m.dwell_points(c, j)]
            for est in bench.run_dwell(freqs):
                check(est is not None and est[2] == 0, "unity loop estimate missing or in error")
                errors.append(abs(complex(est[0], est[1]) / 16384 - 1))
        figure("unity loop, C = %d, dwell 3: estimate error %.2f%% mean, %.2f%% worst"
               % (c, 100 * np.mean(errors), 100 * max(errors)))
        if c < 3:
            check(max(errors) < 0.025, "unity loop estimate far from 16384 at C = %d" % c)


def test_estimate_order():
    freq = m.point_freq(20, 0)
    partition = m.Partition(2, m.PartitionConfig(loop_delay=16, dwell=1))
    for k in range(2):
        partition.step(pref_load=1, pref_sel=k, pref_freq=m.to_unsigned(freq, 16))
    partition.step(pref_start=1)
    seen = []
    for n in range(128 * 8):
        out = partition.step(rx_valid=1, rx_frame=int(n % 128 == 0), rx_i=128)
        if out.est_valid:
            seen.append((partition.cycle, out.est_sel))
    check(len(seen) == 2 and seen[0][1] == 0 and seen[1][1] == 1 and seen[1][0] == seen[0][0] + 1,
          "estimates of one cycle leave lowest index first: %r" % seen)


def test_estimate_error():
    freq = m.point_freq(30, 1)
    results = []
    for error_frame in (1, 3, 6, 8):
        partition = m.Partition(1, m.PartitionConfig(loop_delay=300, dwell=2))
        partition.step(pref_load=1, pref_sel=0, pref_freq=m.to_unsigned(freq, 16))
        partition.step(pref_start=1)
        estimate = None
        for n in range(128 * 10):
            frame = int(n % 128 == 0)
            if n == 128 * error_frame + 60:
                frame = 1
            out = partition.step(rx_valid=1, rx_frame=frame, rx_i=100)
            if out.est_valid:
                estimate = out
        results.append(estimate.est_error)
    check(results == [0, 1, 1, 0], "est_error by frame of the error %r" % results)


def programmed_response(f):
    gain = 1.0 + 0.2 * math.cos(2 * math.pi * 6 * f + 0.3)
    angle = 0.4 * math.sin(2 * math.pi * 4 * f) + 0.2
    return gain * complex(math.cos(angle), math.sin(angle))


def run_sweep(bench, correlators):
    store = [m.NOMINAL_WORD] * m.POINTS
    progress = m.SweepProgress()
    queued = []
    for dwell in m.sweep_order(correlators):
        freqs = [m.point_freq(b, p) for b, p in dwell]
        for (b, p), est in zip(dwell, bench.run_dwell(freqs)):
            check(est is not None and est[2] == 0, "estimate of point (%d, %d)" % (b, p))
            store[m.point_index(b, p)] = m.pack_estimate(est[0], est[1])
            queued += progress.write(m.point_index(b, p))
    check(sorted(queued) == list(range(128)), "every bin queued")
    return store


def equalized(taps, b, freq, response):
    return complex(m.fir_response(taps, m.frame_phase(freq))) * response(freq / 65536.0)


def test_equalization_loop():
    delay = 2.5
    bench = make_bench(2, programmed_response, loop_delay=300, dwell=3, residual_delay=delay)
    store = run_sweep(bench, 2)

    def total(f):
        return programmed_response(f) * np.exp(-2j * np.pi * f * delay)

    estimate_errors = []
    for k in range(256):
        freq = m.point_freq(k >> 1, k & 1)
        est = complex(*m.unpack_estimate(store[k])) / 16384.0
        estimate_errors.append(abs(est / total(freq / 65536.0) - 1))
    figure("estimates against 16384 x response: %.2f%% mean, %.2f%% worst"
           % (100 * np.mean(estimate_errors), 100 * max(estimate_errors)))
    check(max(estimate_errors) < 0.03, "estimates far from the response")

    taps = [m.unpack_taps(m.fit_bin(store, b)) for b in range(128)]
    centre, edges, jumps, bounds = [], [], [], []
    step_bound = 2 * math.sqrt(2) * (2 ** -9 + 2 ** -12)
    for b in range(128):
        middle = 256 * (b - 64)
        centre.append(abs(equalized(taps[b], b, middle, total) - 1))
        edges.append(abs(equalized(taps[b], b, middle - 128, total) - 1))
        edges.append(abs(equalized(taps[b], b, middle + 128, total) - 1))
        if b < 127:
            left = equalized(taps[b], b, middle + 128, total)
            right = equalized(taps[b + 1], b + 1, middle + 128, total)
            jumps.append(abs(left - right))
            bounds.append(step_bound * abs(total((middle + 128) / 65536.0)))
    figure("equalized response at bin centre: |E - 1| %.2f%% mean, %.2f%% worst"
           % (100 * np.mean(centre), 100 * max(centre)))
    figure("equalized response at bin edges: |E - 1| %.2f%% mean, %.2f%% worst"
           % (100 * np.mean(edges), 100 * max(edges)))
    check(max(centre) < 0.03 and max(edges) < 0.03, "equalized response far from 1")
    figure("R9 inner edges: largest step %.5f, bound 2 sqrt(2) (2^-9 + 2^-12) |R| = %.5f to %.5f"
           % (max(jumps), min(bounds), max(bounds)))
    check(all(j <= bound for j, bound in zip(jumps, bounds)), "R9 edge step exceeds the bound")

    # Flip s on odd bins to show the phase convention matters
    flipped = []
    for b in range(1, 128, 2):
        wrong = taps[b][:2] + tuple(-h for h in taps[b][2:4]) + taps[b][4:]
        for freq in (256 * (b - 64) - 128, 256 * (b - 64) + 128):
            flipped.append(abs(equalized(wrong, b, freq, total) - 1))
    figure("odd bins with s = +1 instead: edge |E - 1| up to %.1f%%" % (100 * max(flipped)))

    # Write the fit through the partition with leak 0
    partition = m.Partition(1, m.PartitionConfig(leak=0))
    for b in range(128):
        partition.step(tap_wr=1, tap_bin=b, tap_data=m.pack_taps(taps[b]))
        for _ in range(15):
            partition.step()
    partition.step(rx_valid=1, rx_frame=1)
    check(all(partition.active_word(b) == m.pack_taps(taps[b]) for b in range(128)),
          "taps written with leak 0 are not the fit after a marker")


def neighbour_study(correlators, points, dwell):
    alone = make_bench(correlators, unity, dwell=dwell)
    together = make_bench(correlators, unity, dwell=dwell)
    freqs = [m.point_freq(b, p) for b, p in points]
    single = alone.run_dwell(freqs[:1])[0]
    products_single = alone.partition.correlators[0].products
    joint = together.run_dwell(freqs)[0]
    products_joint = together.partition.correlators[0].products
    est_error = abs(complex(joint[0] - single[0], joint[1] - single[1])) / abs(complex(single[0], single[1]))
    frame_error = (abs(complex(*products_joint[0]) - complex(*products_single[0]))
                   / abs(complex(*products_single[0])))
    return est_error, frame_error


def test_r10_cancellation():
    worst_even = 0.0
    worst_single = 1.0
    channelizer = m.Channelizer()
    one = [abs(channelizer.response(offset / 1024.0)) for offset in (3, 5)]
    two = [abs(channelizer.response(offset / 1024.0)) for offset in (7, 9)]
    figure("Hann 256 channelizer gain for a tone one bin away %.3f to %.3f, two bins away %.4f to %.4f"
           % (min(one), max(one), min(two), max(two)))
    for b in (10, 63, 100):
        for p in (0, 1):
            for dwell in (1, 2, 4):
                est_error, frame_error = neighbour_study(2, [(b, p), (b + 1, p)], dwell)
                worst_even = max(worst_even, est_error)
                worst_single = min(worst_single, frame_error)
    figure("R10 two tones one bin apart: residual over 2, 4, 16 frames at most %.3f%%" % (100 * worst_even))
    figure("R10 one frame alone: neighbour changes the product by at least %.1f%%" % (100 * worst_single))
    check(worst_even < 0.01, "neighbour tone does not cancel over an even number of frames")
    check(worst_single > 0.1, "neighbour tone cancels over one frame")

    worst_two = 0.0
    for b in (9, 60, 99):
        for p in (0, 1):
            for dwell in (1, 2):
                est_error, _ = neighbour_study(3, [(b, p), (b + 1, p), (b + 2, p)], dwell)
                worst_two = max(worst_two, est_error)
    figure("C = 3, tones two bins apart: correlator 0 error up to %.2f%% (no cancellation)" % (100 * worst_two))


# Studies

def test_reference_stall():
    errors = []
    for b in (0, 17, 64, 127):
        for p in (0, 1):
            freq = m.point_freq(b, p)
            for dwell in (1, 2, 3):
                count = 1 << dwell
                phases = [128 * n * freq for n in range(count)]
                stalled = [phase - (256 * freq if n >= count // 2 else 0) for n, phase in enumerate(phases)]
                samples = [m.table_lookup(ph & 0xFFFF) for ph in phases]
                good = m.correlate(samples, phases, dwell)
                bad = m.correlate(samples, stalled, dwell)
                angle = math.degrees(math.atan2(bad[1], bad[0]) - math.atan2(good[1], good[0]))
                angle = (angle + 180) % 360 - 180
                errors.append((abs(angle), abs(complex(*bad)) / abs(complex(*good))))
    per_sample = {round(math.degrees(2 * math.pi * m.to_signed(256 * m.point_freq(b, p), 16) / 65536))
                  for b in range(128) for p in range(2)}
    figure("reference stopped 256 cycles: per-sample phase error %s degrees" % sorted(per_sample))
    figure("stopped halfway through the dwell: estimate phase error %.1f to %.1f degrees, magnitude %.3f to %.3f"
           % (min(e[0] for e in errors), max(e[0] for e in errors),
              min(e[1] for e in errors), max(e[1] for e in errors)))


def test_settling():
    channelizer = m.Channelizer()
    loop_delay = 300
    results = {}
    for dwell in (1, 2, 4):
        for settle in (0, 1, 2):
            results[(dwell, settle)] = []
    for b in (5, 64, 120):
        for p in (0, 1):
            freq = m.point_freq(b, p)
            for offset in range(0, 128, 4):
                c0 = 1000
                origin = c0 + loop_delay
                first = origin + offset
                markers = [first + 128 * n for n in range(40)]
                signal_start = markers[0] - 512
                n = np.arange(markers[-1] - signal_start + 1)
                time_index = signal_start + n - (c0 + loop_delay - 128)
                index = ((np.maximum(time_index, 0) * freq) & 0xFFFF) >> 8
                tone = np.where(time_index >= 0, m.COS_ARRAY[index] + 1j * m.SIN_ARRAY[index], 0)
                x_i, x_q = channelizer.quantize(channelizer.frames(tone, signal_start, markers))
                samples = [(int(x_i[k, b]), int(x_q[k, b])) for k in range(len(markers))]
                phases = [(t - origin) * freq for t in markers]
                for dwell in (1, 2, 4):
                    count = 1 << dwell
                    steady = complex(*m.correlate(samples[20:20 + count], phases[20:20 + count], dwell))
                    for settle in (0, 1, 2):
                        est = complex(*m.correlate(samples[settle:settle + count],
                                                   phases[settle:settle + count], dwell))
                        results[(dwell, settle)].append(abs(est - steady) / abs(steady))
    for dwell in (1, 2, 4):
        parts = ["%d settling: %.2f%% worst, %.2f%% mean"
                 % (settle, 100 * max(results[(dwell, settle)]), 100 * np.mean(results[(dwell, settle)]))
                 for settle in (0, 1, 2)]
        figure("Hann 256 window, dwell %d: %s" % (dwell, "; ".join(parts)))
    check(max(results[(1, 2)]) < 0.01, "two settling frames leave a transient")


# Case files

def case_lines(name):
    path = os.path.join(ROOT, "tests", "cases", name)
    with open(path) as handle:
        lines = handle.read().splitlines()
    check(lines[0].startswith("// generated by tests/cases/gen_cases.py"), "%s header" % name)
    return [line for line in lines if line and not line.startswith("//")]


def test_case_files():
    lines = case_lines("fit.hex")
    for line in lines:
        p0, p1, lower, upper = [m.unpack_estimate(int(line[8 * k:8 * k + 8], 16)) for k in range(4)]
        b = int(line[32:34], 16)
        if not check(m.pack_taps(m.fit_taps(p0, p1, lower, upper, b)) == int(line[34:], 16), "fit.hex " + line):
            break
    count = len(lines)
    lines = case_lines("leak.hex")
    for line in lines:
        old, fit, leak, new = int(line[0:15], 16), int(line[15:30], 16), int(line[30], 16), int(line[31:], 16)
        if not check(m.leak_word(old, fit, leak) == new, "leak.hex " + line):
            break
    count += len(lines)
    lines = case_lines("fir.hex")
    for line in lines:
        taps = m.unpack_taps(int(line[0:15], 16))
        x0, x1, x2, y = [m.unpack_sample(int(line[15 + 5 * k:20 + 5 * k], 16)) for k in range(4)]
        if not check(m.fir(taps, x0, x1, x2) == y, "fir.hex " + line):
            break
    count += len(lines)
    figure("case files agree with the model: %d vectors" % count)


def main():
    start = time.time()
    tests = [
        ("sine table", test_sine_table),
        ("rounding and words", test_helpers),
        ("fit: nominal gives identity", test_fit_identity),
        ("fit: flat gain", test_fit_gain),
        ("fit: FIR meets its three conditions", test_fit_conditions),
        ("leak step", test_leak),
        ("partition latency", test_pipeline_latency),
        ("initialization", test_initialization),
        ("bin sequencer", test_bin_sequencer),
        ("history bypass", test_history_bypass),
        ("bank swap at markers", test_bank_swap),
        ("enable and correlator select", test_enable_and_select),
        ("points and sweep order", test_points_and_sweep),
        ("pilot limit", test_pilot_limit),
        ("fit queueing", test_queueing),
        ("round-robin arbiter", test_arbiter),
        ("unity loop estimates", test_unity_loop),
        ("estimate order", test_estimate_order),
        ("estimate error flag", test_estimate_error),
        ("loop with response and delay", test_equalization_loop),
        ("neighbour tones (R10)", test_r10_cancellation),
        ("reference stall study", test_reference_stall),
        ("settling study", test_settling),
        ("case files", test_case_files),
    ]
    for name, function in tests:
        run(name, function)
    print()
    print("figures:")
    for text in FIGURES:
        print("  " + text)
    print()
    if FAILURES:
        print("FAIL: %d checks failed in %.0f s" % (len(FAILURES), time.time() - start))
        for text in FAILURES:
            print("  " + text)
        return 1
    print("PASS: all checks passed in %.0f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
