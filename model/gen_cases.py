import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hag_model as hm  # noqa: E402

CASES = hm.ROOT / "tests" / "cases"

LINES = 6000
RAMP = 800                 # pedestal ramp from zero, slow enough for shift 7
FIRST_EVENT = 1500
LAST_PULSE = 5400
WINDOW = 10
WRAP_LINE = 3050           # the 32-bit stamp wraps here

# CHANNEL ROLES
SINGLE, SHORT, LONG = 2, 5, 9
CHARGE_HIGH, CHARGE_LOW = 17, 26
TOT_LIMIT, TOT_EXACT = 11, 20
STEP_UP, STEP_DOWN = 3, 28
DEAD_TIME, OWN_BIT = 6, 10
DISABLED = (13, 22)
SHIFT_ZERO, SHIFT_SEVEN = 4, 30

SLICE_LINES = (1550, 2100, 2150, 2600, 3000, 3001, 3500, 3800, 5600)
QUIET = (3130, 3720)       # designed coincidences, no random pulses


@dataclass
class Case:
    seed: int
    taps: int
    writes: list
    config: hm.Config
    samples: np.ndarray
    time0: int
    slice_lines: tuple
    events: list = field(default_factory=list)     # (line, channel, name)
    result: hm.Result = None


# REGISTERS

def lane_registers(part, lane):
    base = 0x800 + 0x100 * part + 0x10 * lane
    return base + 0x20, base + 0x24, base + 0x28, base + 0x2C


def pack_bytes(values):
    return sum((v & 0xFF) << 8 * k for k, v in enumerate(values))


def neighbour_masks():
    masks = [0] * hm.NUM_PMT
    for pmt in range(hm.NUM_PMT):
        for step in (-4, -1, 1, 4):
            other = pmt + step
            if 0 <= other < hm.NUM_PMT:
                masks[pmt] |= 1 << other

    # one-way pair: 29 sees 25, 25 does not see 29
    masks[25] &= ~(1 << 29)
    masks[29] |= 1 << 25

    # own bits, which the coincidence unit ignores
    masks[OWN_BIT] |= 1 << OWN_BIT
    masks[21] |= 1 << 21
    return masks


def build_writes(rng, taps):
    writes = []
    for part in range(hm.NUM_PART):
        enable = 0
        for lane in range(hm.LANES):
            channel = hm.LANES * part + lane
            if channel >= hm.NUM_PMT:
                continue
            threshold = rng.randint(24, 56)
            shift = rng.randint(2, 6)
            if channel == SHIFT_ZERO:
                shift = 0
            elif channel == SHIFT_SEVEN:
                shift = 7
            weights = [rng.randint(1, 20) for _ in range(8)]
            if rng.random() < 0.3:
                weights[rng.randint(1, taps - 1)] = rng.randint(-8, -1)
            if channel == CHARGE_HIGH:
                weights = [127] * 8
            elif channel == CHARGE_LOW:
                weights = [-128] * 8
            weights[taps:] = [rng.randint(-128, 127) for _ in range(8 - taps)]

            threshold_address, baseline_address, low_address, high_address = lane_registers(part, lane)
            writes.append((threshold_address, threshold))
            writes.append((baseline_address, shift))
            writes.append((low_address, pack_bytes(weights[0:4])))
            writes.append((high_address, pack_bytes(weights[4:8])))
            if channel not in DISABLED:
                enable |= 1 << lane
        writes.append((0x800 + 0x100 * part, enable))

    writes.append((0x00C, WINDOW))
    for pmt, mask in enumerate(neighbour_masks()):
        writes.append((0x080 + 4 * pmt, mask))
    for pmt in range(hm.NUM_PMT):
        weights = [rng.randint(-128, 127) for _ in range(3)]
        if pmt == 0:
            weights = [127, -128, 0]
        writes.append((0x100 + 4 * pmt, pack_bytes(weights)))
    writes.append((0x004, 0x11F))
    return writes


# SAMPLES

class Schedule:
    """Sample lines of every channel, and where random pulses may go."""

    def __init__(self, rng, config, taps):
        self.rng = rng
        self.config = config
        self.taps = taps
        self.samples = np.zeros((LINES, hm.NUM_PMT), dtype=np.int64)
        self.busy = [[] for _ in range(hm.NUM_PMT)]
        self.blocked = []                # (partition, first, last)
        self.events = []
        for channel in range(hm.NUM_PMT):
            pedestal = rng.randint(30, 90)
            ramp = np.arange(LINES) * pedestal // RAMP
            self.samples[:, channel] = np.minimum(ramp, pedestal)

    # Every pulse sample stays above threshold and the sample after the pulse
    # is the pedestal, so the closing sample leaves a settled restorer as it is.
    def over(self, channel):
        return self.config.threshold[channel] + 3

    def pulse(self, line, channel, shape, name=None, absolute=False):
        for k, value in enumerate(shape):
            if absolute:
                self.samples[line + k, channel] = value
            else:
                self.samples[line + k, channel] += value
        self.busy[channel].append((line - 100, line + len(shape) + 100))
        if name:
            self.events.append((line, channel, name))

    def step(self, line, channel, delta, name, settle):
        self.samples[line:, channel] += delta
        self.busy[channel].append((line - 100, line + settle))
        self.events.append((line, channel, name))

    def block(self, channel, first, last):
        self.blocked.append((channel // hm.LANES, first, last))

    def free(self, channel, line, length):
        first, last = line - 10, line + length + self.taps + 40
        if not (last < QUIET[0] or first > QUIET[1]):
            return False
        for start, end in self.busy[channel]:
            if not (last < start or first > end):
                return False
        for part, start, end in self.blocked:
            if part == channel // hm.LANES and not (last < start or first > end):
                return False
        return True

    def random_shape(self, channel):
        rng = self.rng
        threshold = self.over(channel)
        kind = rng.choices(["single", "short", "medium", "long"], [3, 3, 3, 1])[0]
        length = {"single": 1, "short": rng.randint(1, max(1, self.taps - 1)),
                  "medium": rng.randint(self.taps, 15), "long": rng.randint(16, 40)}[kind]
        amplitude = rng.randint(threshold + 10, 520)
        decay = rng.uniform(0.75, 0.95)
        return [max(threshold, int(amplitude * decay ** k)) for k in range(length)]


def design_events(schedule):
    taps = schedule.taps
    over = schedule.over

    # pulse shapes
    schedule.pulse(1500, SINGLE, [150], "one-sample pulse")
    short = max(1, taps // 2)
    schedule.pulse(1540, SHORT, [max(over(SHORT), 200 - 40 * k) for k in range(short)],
                   f"{short}-sample pulse, shorter than TAPS")
    schedule.pulse(1580, LONG, [max(over(LONG), 300 - 10 * k) for k in range(24)], "24-sample pulse")
    schedule.pulse(1620, CHARGE_HIGH, [1023] * 5, "ADC at 1023, charge saturates high", absolute=True)
    schedule.pulse(1660, CHARGE_LOW, [1023] * 5, "ADC at 1023, charge saturates low", absolute=True)
    for channel in DISABLED:
        schedule.pulse(1700, channel, [200, 150, 100], "pulse on a disabled channel")

    # time over threshold limit
    schedule.pulse(2000, TOT_LIMIT, [over(TOT_LIMIT) + 40] * 300, "300 samples over threshold")
    schedule.block(TOT_LIMIT, 1990, 2000 + 300 + 60)
    schedule.pulse(2420, TOT_EXACT, [over(TOT_EXACT) + 40] * 255, "255 samples over threshold")
    schedule.block(TOT_EXACT, 2410, 2420 + 255 + 60)

    # pedestal steps
    up = schedule.config.threshold[STEP_UP] + 50
    schedule.step(2800, STEP_UP, up, f"pedestal step of +{up}", settle=800)
    schedule.block(STEP_UP, 2790, 2800 + 300 + 60)
    schedule.step(2900, STEP_DOWN, -25, "pedestal step of -25", settle=500)

    # dead time
    schedule.pulse(3150, DEAD_TIME, [120], "dead time, first crossing")
    schedule.pulse(3150 + taps, DEAD_TIME, [120], "crossing exactly TAPS later")
    # With two taps a crossing one sample after another can't happen at all,
    # because the pulse must close on a sample below threshold first.
    if taps > 2:
        schedule.pulse(3250, DEAD_TIME, [120], "dead time, first crossing")
        schedule.pulse(3250 + taps - 1, DEAD_TIME, [120, 120], "over threshold TAPS-1 later, starts one later")

    # coincidence
    schedule.pulse(3300, OWN_BIT, [130], "hit, own bit in its neighbour mask")
    schedule.pulse(3300 + taps, OWN_BIT, [130], "second hit on the same PMT inside the window")
    schedule.pulse(3400, 14, [160, 90], "neighbour pair, first")
    schedule.pulse(3400 + WINDOW, 15, [160, 90], "neighbour exactly at the window")
    schedule.pulse(3450, 18, [160, 90], "neighbour pair, first")
    schedule.pulse(3450 + WINDOW + 1, 19, [160, 90], "neighbour one past the window")
    schedule.pulse(3500, 7, [180], "same time as channel 8 and a slice strobe")
    schedule.pulse(3500, 8, [180], "same time as channel 7 and a slice strobe")
    schedule.pulse(3550, 0, [140, 70], "same time as channel 1")
    schedule.pulse(3550, 1, [140, 70], "same time as channel 0")
    schedule.pulse(3600, 23, [200], "three-fold, first")
    schedule.pulse(3601, 24, [200], "three-fold, one cycle later")
    schedule.pulse(3602, 27, [200], "three-fold, two cycles later")
    schedule.pulse(3650, 25, [150], "one-way pair, seen")
    schedule.pulse(3653, 29, [150], "one-way pair, sees 25")
    schedule.pulse(3690, 29, [150], "one-way pair, seen only by itself")
    schedule.pulse(3693, 25, [150], "one-way pair, does not see 29")


def random_events(schedule):
    rng = schedule.rng
    for channel in range(hm.NUM_PMT):
        line = FIRST_EVENT + rng.randint(0, 200)
        while line < LAST_PULSE:
            shape = schedule.random_shape(channel)
            if schedule.free(channel, line, len(shape)):
                schedule.pulse(line, channel, shape)
            line += rng.randint(150, 500)


# CASE

def build_case(seed=1, taps=hm.TAPS):
    rng = random.Random(seed)
    writes = build_writes(rng, taps)
    config = hm.Config.from_writes(writes)
    schedule = Schedule(rng, config, taps)
    design_events(schedule)
    random_events(schedule)
    samples = np.clip(schedule.samples, 0, hm.SAMPLE_MAX)

    time0 = rng.randint(1, 0xFFFF) << 32 | (1 << 32) - WRAP_LINE
    case = Case(seed, taps, writes, config, samples, time0, SLICE_LINES, schedule.events)
    case.result = hm.simulate(config, samples.tolist(), time0, SLICE_LINES, taps=taps)

    early = [h for h in case.result.hits if h.line < FIRST_EVENT]
    if early:
        raise RuntimeError(f"records before line {FIRST_EVENT}: {early[:3]}")
    hazards = hm.light_load_hazards(case.result, SLICE_LINES)
    if hazards:
        raise RuntimeError("case is not at light load:\n" + "\n".join(hazards))
    return case


def reading_dependencies(case):
    """Alternative readings of the specification that change the expectations."""
    alternatives = {
        "1, closing sample of a pulse frozen": hm.Options(freeze_closing_sample=True),
        "2, saturated flag on the 255th sample itself": hm.Options(saturate_on_reach=True),
        "3, more than TAPS samples between crossings": hm.Options(dead_time_exclusive=True),
        "5, FULL_TIME after 64 words instead of 63": hm.Options(base_word_limit=64),
    }
    changes = []
    samples = case.samples.tolist()
    for name, options in alternatives.items():
        other = hm.simulate(case.config, samples, case.time0, case.slice_lines,
                            taps=case.taps, options=options)
        differing = sum(len(hm.compare_rings({r: case.result.rings[r]}, {r: other.rings[r]})) > 0
                        for r in range(hm.RINGS))
        if differing:
            changes.append(f"{name}: {differing} ring(s) differ")
    return changes


def drain_cycles(case):
    words = sum(len(w) for w in case.result.rings.values())
    headers = sum(-(-len(w) // hm.BURST_MAX) for w in case.result.rings.values())
    longest = max(len(s) for s in case.result.streams)
    return 512 + 2 * longest + words + headers


def write_case(case, out):
    out.mkdir(parents=True, exist_ok=True)
    (out / "model_cfg.hex").write_text("".join(f"{a:03x}{d:08x}\n" for a, d in case.writes))

    lines = []
    for row in case.samples.tolist():
        value = 0
        for channel, sample in enumerate(row):
            value |= sample << 10 * channel
        lines.append(f"{value:078x}\n")
    (out / "model_adc.hex").write_text("".join(lines))

    (out / "model_time.hex").write_text(f"{case.time0:012x}\n")
    (out / "model_slice.hex").write_text("".join(f"{line:08x}\n" for line in case.slice_lines))
    expect = []
    for ring in range(hm.RINGS):
        expect += [f"{ring:x}{word:016x}\n" for word in case.result.rings[ring]]
    (out / "model_expect.hex").write_text("".join(expect))
    (out / "model_summary.txt").write_text(summary(case))


def summary(case):
    result = case.result
    coincidences = sum(1 for _, c in result.coincidences if c.matched)
    full_time = sum(1 for w in result.packed if w >> 60 == hm.PK_FULL_TIME)
    text = [
        "Generated by model/gen_cases.py from the reference model. Do not edit; rerun the script.",
        "",
        f"seed                 {case.seed}",
        f"TAPS                 {case.taps}",
        f"register writes      {len(case.writes)}",
        f"sample lines         {len(case.samples)}",
        f"time_i at line 0     0x{case.time0:012x} (the low 32 bits wrap at line {WRAP_LINE})",
        f"slice strobes        {len(case.slice_lines)}",
        f"records              {len(result.hits)}",
        f"coincidences         {coincidences}",
        f"FULL_TIME words      {full_time}",
        f"drain cycles         {drain_cycles(case)}",
        "",
        "ring  words",
    ]
    text += [f"{ring:<4}  {len(result.rings[ring])}" for ring in range(hm.RINGS)]
    text += [
        "",
        "Files",
        "  model_cfg.hex      register writes in order, address (3 hex digits) then data (8)",
        "  model_adc.hex      adc_i for each cycle from line 0, channel c on bits 10c+9:10c",
        "  model_time.hex     time_i in the cycle of line 0",
        "  model_slice.hex    lines at which time_slice_i is high",
        "  model_expect.hex   ring number then the 64-bit word, in ring order for each ring",
        "",
        "Conditions the expectations rest on",
        "  adc_i is zero from reset until line 0 and holds the last line after it.",
        "  time_i advances by one every cycle, before line 0 as well.",
        "  time_slice_i is low except at the listed lines.",
        "  ro_ready_i is high throughout; no burst header reports a lost word.",
        "  Line 0 is applied in the cycle after the last register write has completed.",
        "  The testbench runs the drain cycles above after the last line.",
        "",
        "Designed events (line, channel)",
    ]
    text += [f"  {line:5}  {channel:2}  {name}" for line, channel, name in sorted(case.events)]
    changes = reading_dependencies(case)
    text += ["", "Interpretations (Reference model notes) whose other reading changes these expectations"]
    text += [f"  {change}" for change in changes] or ["  none"]
    return "\n".join(text) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the model's light-load case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args(argv)
    case = build_case(args.seed)
    write_case(case, args.out)
    counts = ", ".join(f"ring {r} {len(case.result.rings[r])}" for r in range(hm.RINGS))
    print(f"wrote {args.out}: {len(case.result.hits)} records, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
