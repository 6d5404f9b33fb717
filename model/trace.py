"""Unit-level dump of one slot of one bench run, for debugging the RTL against the model.
Usage: python3 model/trace.py <run> <slot index> [steps]; files go to build/model/trace/<run>/<slot>/."""

import sys

import limonite_model as model
from make_cases import REPOSITORY, build

TRACE = REPOSITORY / "build" / "model" / "trace"


def write(folder, name, lines):
    with open(folder / name, "w") as stream:
        for line in lines:
            stream.write(line + "\n")


def slot_lines(run, slot):
    settings = slot["settings"]
    return [
        f"start cycle {slot['start']}",
        f"record cycles {slot['start'] + 4496} to {slot['start'] + 4518}",
        f"tag {slot['tag']:02X}",
        f"count {slot['count']}",
        f"short {int(slot['count'] < model.SLOT_SAMPLES)} extra {int(slot['extra'])} "
        f"off_grid {int(slot['off_grid'])} dropped {int(slot['dropped'])}",
        f"set {settings['number']} unique_word {settings['unique_word']:016X} "
        f"threshold_1 {settings['threshold_1']:04X} threshold_2 {settings['threshold_2']:04X} "
        f"llr_scale {settings['llr_scale']}",
        f"content {run.descriptions.get(slot['start'], '')}",
    ]


def sample_lines(slot):
    lines = ["# address I Q (as captured, zero at and above the count) in_time"]
    masked_i = model.mask_samples(slot["samples_i"], slot["count"])
    masked_q = model.mask_samples(slot["samples_q"], slot["count"])
    for address in range(model.SLOT_SAMPLES):
        in_time = ""
        if address < model.DETECTOR_SAMPLES:
            in_time = f" {int(slot['arrived_in_time'][address])}"
        lines.append(f"{address} {masked_i[address]} {masked_q[address]}{in_time}")
    return lines


def detector_lines(detection):
    lines = ["# offset C_I C_Q P"]
    for offset, (c_i, c_q), power in zip(model.OFFSETS, detection["correlations"], detection["powers"]):
        lines.append(f"{offset:+d} {c_i} {c_q} {power}")
    lines += [
        f"arrivals {detection['count']}",
        f"arrival_1 offset {detection['offset_1']:+d} gain {detection['gain_1'][0]} "
        f"{detection['gain_1'][1]} power {detection['power_1']}",
        f"arrival_2 offset {detection['offset_2']:+d} gain {detection['gain_2'][0]} "
        f"{detection['gain_2'][1]} power {detection['power_2']}",
        f"ratio {detection['ratio']}",
    ]
    return lines


def llr_lines(llr):
    lines = ["# symbol llr_I llr_Q soft_byte"]
    if llr is None:
        return lines + ["pass not run: arrival not valid"]
    for n, (llr_i, llr_q) in enumerate(zip(*llr)):
        lines.append(f"{n} {llr_i} {llr_q} {model.llr_byte(llr_i, llr_q):02X}")
    return lines


def decision_lines(llr, steps):
    lines = ["# step survivor_word_half_0 survivor_word_half_1 then the 64 metrics after the step"]
    if llr is None:
        return lines + ["pass not run: arrival not valid"]
    decisions, history = model.viterbi_decisions(*llr, keep_metrics=True)
    lines.append("start " + " ".join(str(metric) for metric in model.start_metrics()))
    for step in range(min(steps, model.SYMBOLS)):
        half_0, half_1 = model.survivor_words(decisions[step])
        metrics = " ".join(str(metric) for metric in history[step])
        lines.append(f"{step} {half_0:08X} {half_1:08X} {metrics}")
    return lines


def bit_lines(bits, crc_ok, words):
    lines = [f"crc_ok {int(crc_ok)}"]
    lines += [f"word {index} {word:08X}" for index, word in enumerate(words)]
    lines.append("bits " + "".join(str(bit) for bit in bits))
    return lines


def residual_lines(result):
    lines = ["# address v_I v_Q residual_I residual_Q (values written, before masking)"]
    for address in range(model.SLOT_SAMPLES):
        lines.append(f"{address} {result['regenerated_i'][address]} {result['regenerated_q'][address]} "
                     f"{result['residual_i'][address]} {result['residual_q'][address]}")
    return lines


def trace(run_name, slot_index, steps=16):
    run, simulation = build(run_name)
    slot = simulation.slots[slot_index]
    result = slot["result"]
    folder = TRACE / run_name / str(slot_index)
    folder.mkdir(parents=True, exist_ok=True)

    write(folder, "slot.txt", slot_lines(run, slot))
    write(folder, "samples.txt", sample_lines(slot))
    write(folder, "detector.txt", detector_lines(result["detection"]))
    write(folder, "strong_llr.txt", llr_lines(result["strong_llr"]))
    write(folder, "strong_decisions.txt", decision_lines(result["strong_llr"], steps))
    write(folder, "strong_bits.txt", bit_lines(result["strong_bits"], result["strong_crc"],
                                               result["strong_words"]))
    a, b = result["a"], result["b"]
    write(folder, "estimate.txt", [
        f"A {a[0]} {a[1]}",
        f"B {b[0]} {b[1]}",
        f"gain {result['strong_gain'][0]} {result['strong_gain'][1]}",
        f"change {result['strong_change'][0]} {result['strong_change'][1]}",
    ])
    write(folder, "residual.txt", residual_lines(result))
    write(folder, "weak_gain.txt", [
        f"C {result['weak_correlation'][0]} {result['weak_correlation'][1]}",
        f"gain {result['weak_gain'][0]} {result['weak_gain'][1]}",
    ])
    write(folder, "weak_llr.txt", llr_lines(result["weak_llr"]))
    write(folder, "weak_decisions.txt", decision_lines(result["weak_llr"], steps))
    write(folder, "weak_bits.txt", bit_lines(result["weak_bits"], result["weak_crc"],
                                             result["weak_words"]))
    write(folder, "record.txt", [f"{index} {word:08X}" for index, word in enumerate(result["record"])])
    return folder


def main(arguments):
    if len(arguments) < 2:
        print(__doc__.splitlines()[1])
        return 2
    steps = int(arguments[2]) if len(arguments) > 2 else 16
    folder = trace(arguments[0], int(arguments[1]), steps)
    print(f"trace written to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
